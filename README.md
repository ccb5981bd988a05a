# kosice-asrc

kosice-asrc is a four-channel asynchronous sample-rate converter and multibit
sigma-delta DAC modulator in IHP SG13G2. Four 24-bit TDM channels at 32 to
192 kHz are resampled to 384 kHz by a 64-phase, 128-tap polyphase filter with
linear interpolation between phases, raised to 6.144 MHz by two halfbands and
a CIC, and drive 32 unit DAC elements through four fifth-order, nine-level
noise shapers with data-weighted averaging. The chip `asrc_chip` is one flat
level with 64 pads, eight SRAM macros and a 115 MHz core clock.

![routed asrc_chip with seal ring and fill](runs/layout_route.png)

The design is **not signed off**. It has been taken through every stage to
the GDS with seal ring and fill, and one `make signoff` from a clean
checkout ran every check in the func, shift and mbist modes at the slow,
typical and fast corners (run R2, commit cfb01eb; its database is the same
as run R1's at commit caabbc6, stage for stage). Its verdict was SIGNOFF
FAIL: 24 checks passed, routing, slack, clocks and electrical failed, and
record had no `runs/signoff.csv` yet, which has since been written. All six
of the project's own checks passed. The misses stand in
`signoff/pending` with their figures and causes, and closing them is the
next work. The RTL is frozen at commit ad1a7b2 (see below). The table
compares the targets with what R2 measured; bench figures come from
`make bench` on the latest commit.

| target | specification | measured | where | state |
|---|---|---|---|---|
| core clock | 115 MHz (8.695 ns) at slow corner | setup -2.64 ns in func and mbist at slow (13 endpoints, lane 1 multiplier); +1.99 ns typical, +3.55 ns fast | R2 slack | open |
| hold | 50 ps uncertainty | func/mbist: -0.072 ns fast, -0.017 ns typical at SRAM pins; shift: -1.63 ns slow at the TDM input pads | R2 slack | open |
| mclk, tdm_bclk, spi_sclk | 40.69, 40.69, 100 ns | no setup miss in these domains; the reported setup misses end on core_clk registers of lanes 0 and 1 | R2 slack | met in setup |
| element outputs | 18 ns against elem_clk into 10 pF | output setup and hold met at every corner; the 10 pF load is above the pads' Liberty capacitance limits (1.2 pF, 2.19 pF on the bidirectional pads) | R2 slack, electrical | open |
| scan | 8 chains within 5%, shift at 25 MHz | 8 chains of 913 to 914 flops (0.1%); shift setup +3.46 ns; flush through every chain passes | R2, `make scan-shift` | shift hold open |
| memory test | march at 115 MHz, netlist simulation, BIST mode at both corners | mbist run passes on the final netlist (gatesim); mbist timing as func | R2 gatesim, slack | open with func timing |
| clock trees | fanout 8, slew 150 ps typical | 455 ps at 73 lane 1 clock pins; port skew met | R2 clocks | open |
| frame latency | at most 160 core cycles | 142 | bench workload | met (RTL) |
| underruns | 0 | 0 | bench workload | met (RTL) |
| frames checked | at least 128 | 136, bit-exact against the models | bench workload | met (RTL) |
| core | square, 56% utilization | 1,804.80 x 1,806.84 um, 56.1% at floorplan, 60.6% routed | R2 placement | met |
| die | priced on area | 2,593.08 um square | R2 | |
| cells | about 32,000 (ceiling 64,000) | 48,765 logic cells, 59,564 placed with tree and repair buffers | R2 size | over the estimate |
| routing | Metal1 to Metal5, no overflow, no DRC | 0 overflow, 0 router violations, 3.39 m of wire | R1, R2 routing | met but for the pads' TopMetal2 pins (tool row) |
| IR drop | at most 3% per rail | 0.27% VDD, 0.25% VSS at 39.5 mW (workload) | R2 ir | met |
| DRC, LVS | kit decks, no waiver | DRC clean with main, extra and density rules (the 823 Pad.fR markers where a bond pad meets its I/O cell are the kit's, not counted); LVS 24 of 24 | R2 drc, lvs | met |
| seal ring, fill | kit seal ring, density rules | seal ring at the die edge; Activ 41.5%, GatPoly 19.6%, Metal1 to TopMetal2 40 to 47.5% | R2 density, `make density` | met |
| coverage | 90% lines and branches | 97.2% lines, 95.6% branches | `make bench` | met |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 | `make bench` | met |

What R2 found, with its cause, is in `runs/r2_signoff.rst` and in
`signoff/pending`. The main points are below.

- Setup at the slow corner fails in lane 1's multiplier. After detailed
  routing several of its nets carry 240 to 300 fF with slews up to 3 ns,
  which the global-route estimate (+0.09 ns) did not show. Repair on the
  routed database is the next step.
- Shift-mode hold fails at the TDM and SPI input pads, whose 1 ns tester
  hold is shorter than the clock insertion delay. The flow does not time
  these inputs against core_clk.
- The element pads' 10 pF board load is above the bidirectional pads'
  1.2 pF Liberty limit, and 73 clock pins in lane 1 see 455 ps of slew.
- The router's check counts the ports' pin shapes on the TopMetal2 bond
  pads as signal routing above Metal5, which every pad-ring chip has. No
  signal wire above Metal5 was routed. This stays as a row whose reason
  starts with `tool:`.
- The cell count is about 1.5 times the planned 32,000.
- Four bench runs load coefficients with SCLK at 20 ns, above the specified
  10 MHz, to keep the runs short. The workload run uses every clock at its
  stated period.
- The idle cycles around BIST_EN are asserted only in the MBIST unit bench,
  because the top-level bench does not reach inside the chip.
- The resampler's linear interpolation between 64 phases bounds the output
  error at 8.4e-3 of full scale in the coherent worst case (-41.6 dBFS,
  specification section 1.2).

## RTL freeze

The RTL is frozen at commit ad1a7b2. Later RTL changes need a reason from a
report, a review finding or a failing test, written in their commit
message.

## Using the repository

| command | what it does |
|---|---|
| `make test` | unit benches in tests/unit, then `signoff run` of lock, design, the top-level bench, coverage, mutants and goals |
| `make place LANES=4` | ORFS synthesis, pad ring, floorplan, power grid, scan and placement under build/flow/lanes4 |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan and scan targets held against the placed database |
| `make ci` | all of the above, as `.ci/run` calls it |
| `make vectors` | regenerates the coefficient image and bench vectors from model/ |
| `make finish` | the flow from synthesis to the routed database and the flow's GDS |
| `make gds` | seal ring and fill on the flow's GDS (`6_final_filled.gds`) |
| `make signoff` | the flow, the GDS, `signoff run` with every check, then the own checks below against `signoff/pending` (several hours) |
| `make scan-shift` | flush through every scan chain of the final netlist (Icarus) |
| `make reset-xcheck` | four-state RTL simulation: no control output unknown after a minimum-length reset |
| `make clock-trees` | insertion delay and skew per clock, one corner a session |
| `make grid-current` | current in every grid segment and via against the technology LEF's DC limits |
| `make density` | the kit's density deck on the filled GDS |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC in build/handoff |

`build/` should be a link to a folder outside the checkout, for example
`ln -s /var/cache/kosice-asrc/build build`.

Tools needed: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
read_slang, Verilator 5, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3 with NumPy, the IHP
SG13G2 kit under `$PDK_ROOT`, and the machine's `signoff` command, which is the
project's sign-off. Only SIGNOFF PASS is signed off. `scripts/install_tools.sh`
installs the Debian and Python packages and stops when a tool that is not a
package is missing.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| model/ | coefficient generator and bit-exact Python models |
| tb/ | top-level self-checking bench, tb/pending |
| tests/unit/ | unit benches against the models |
| tests/cases/ | generated vectors and coefficient image, with their generators |
| constraints/ | the SDC, one file read with the mode |
| flow/ | ORFS configuration, pad order, floorplan, power grid and scan hooks |
| signoff/ | sign-off configuration, locked limits, signoff/pending |
| doc/ | specification, interface, design review |
| runs/ | run table, run records, layout picture |
