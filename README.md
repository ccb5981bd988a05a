# kosice-asrc

kosice-asrc is a four-channel asynchronous sample-rate converter and multibit
sigma-delta DAC modulator in IHP SG13G2. Four 24-bit TDM channels at 32 to
192 kHz are resampled to 384 kHz by a 64-phase, 128-tap polyphase filter with
linear interpolation between phases, raised to 6.144 MHz by two halfbands and
a CIC, and drive 32 unit DAC elements through four fifth-order, nine-level
noise shapers with data-weighted averaging. The chip `asrc_chip` is one flat
level with 64 pads, eight SRAM macros and a 115 MHz core clock.

![routed asrc_chip with seal ring and fill, run R5](runs/layout_route.png)

## Status

The design is **not signed off**. The last `make signoff` from a clean
checkout is run R5 (commit 00425e4). It built the chip from the RTL to the
GDS with seal ring and fill and ran every check in the func, shift and
mbist modes at the slow, typical and fast corners. Its verdict was
SIGNOFF FAIL. 24 checks passed, among them DRC, LVS, IR drop, equivalence,
gate-level simulation with the memory test, crossings and the goals.
routing, clocks and electrical stayed open on their listed rows. slack
failed only because its listed setup row was no longer needed (setup was
met) while hold stayed open, and record failed because `runs/signoff.csv`
still held R2's figures. Both were renewed from R5's build after the run
(section below). The misses that remain stand in
`signoff/pending` with their figures and causes, and `runs/r5_signoff.rst`
gives the run in full. The table compares the targets with what R5
measured; bench figures come from the same run.

| target | specification | measured | where | state |
|---|---|---|---|---|
| core clock | 115 MHz (8.695 ns) at slow corner | setup met in every mode and corner, worst +0.487 ns at slow | R5 slack | met |
| hold | 50 ps uncertainty | -0.017 ns at three endpoints at the fast corner (a scan input of the engine, two result-buffer flops), -0.095 ns at one scan enable pin in shift mode (slow) | R5 slack | open |
| mclk, tdm_bclk, spi_sclk | 40.69, 40.69, 100 ns | met in setup and hold at every corner | R5 slack | met |
| element outputs | 18 ns against elem_clk into 10 pF | output setup and hold met at every corner; the 10 pF load lies past the bidirectional and tristate pads' tables, which end at 10 pF | R5 slack, electrical | open (kit tables) |
| scan | 8 chains within 5%, shift at 25 MHz | 8 chains of 913 to 914 flops (0.1%), flush through every chain passes; shift-mode setup met, hold -0.095 ns at one scan enable pin | R5 slack, `make scan-shift` | open in hold |
| memory test | march at 115 MHz, netlist simulation, BIST mode at both corners | march passes on the routed netlist from four start states (gatesim); every SRAM's read data is captured directly in flops; mbist-mode setup met, hold -0.017 ns at the same three endpoints as func (fast) | R5 gatesim, slack, `make sram-capture` | open in hold |
| clock trees | fanout 8, slew 150 ps typical | 14 of 7,312 clock pins over 150 ps, worst 228 ps; core_clk skew 0.802 ns and insertion 3.08 ns against budgets of 0.35 and 2.8 ns (specification section 9.1) | R5 clocks, `make clock-trees` | open |
| frame latency | at most 160 core cycles | 142 | R5 bench | met |
| underruns | 0 | 0 | R5 bench | met |
| frames checked | at least 128 | 136, bit-exact against the models | R5 bench | met |
| core | square, 56% utilization | 1,804.80 x 1,806.84 um, 56% at the floorplan | R5 placement | met |
| die | at most 6,724,100 um2 | 2,593.08 um square, 6,724,064 um2 | R5 goals | met |
| cells | about 32,000 | 48,765 logic cells (specification section 8.1.1 gives them by unit) | R5 size | over the estimate |
| routing | Metal1 to Metal5, no overflow, no DRC | 0 overflow, 0 router violations, 3.22 m of wire | R5 routing | met but for the pads' TopMetal2 pins (tool row) |
| IR drop | at most 3% per rail | 0.33% on VDD and on VSS at 39.8 mW (workload) | R5 ir, power | met |
| DRC, LVS | kit decks, no waiver | DRC clean with the main, extra and density rules (the 823 Pad.fR markers where a bond pad meets its I/O cell lie inside the pad black boxes and are not counted); LVS 24 of 24 | R5 drc, lvs | met |
| seal ring, fill | kit seal ring, density rules | seal ring at the die edge; Activ 41.6%, GatPoly 19.6%, Metal1 to TopMetal2 40.3 to 47.5% | R5 drc, `make density` | met |
| electrical | Liberty slew, capacitance and fanout limits | 36 pins over slew at slow (worst 3.96 ns on halfband nets that routing lengthened), 7 internal pins over capacitance | R5 electrical | open |
| coverage | 90% lines and branches | 97.2% lines, 95.6% branches | R5 coverage | met |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 | R5 mutants | met |

### Closed in this round

- Placement follows the data flow. Each unit starts global placement from
  its band, the capture flops are fixed at their SRAM pins, and the
  floorplan check fails a unit that leaves its band (runs P4 and R5,
  `runs/p4_unit_placement.rst`). Slow-corner setup went from -2.644 ns (R2)
  to met, and the routed wire from 3.39 m to 3.22 m.
- The global-route estimate follows the extraction (`flow/set_rc.tcl`, run
  E1), so ideas are judged at global route with figures that hold.
- Each domain reset has a buffered tree (`flow/reset_tree.tcl`), and hold is
  repaired at all three corners with the tester inputs timed in the capture
  view. Shift-mode hold went from -1.627 ns to -0.095 ns.
- The static configuration words into the MCLK domain are bounded by one
  MCLK period, which ended a 45-cell rebuffer chain on the tracker's rate.
- Every SRAM's read data is captured directly in flops
  (`make sram-capture`), the cells are given by unit in the specification,
  and the concurrent requests at the ports and registers are in
  `doc/interface.rst` with the bench runs that show them.

### Open

- Hold misses by 0.017 ns at three endpoints and by 0.095 ns at one scan
  enable pin, and 36 pins are over their slew limit after routing. Both
  need the scripted repair stage on the routed database, which is not yet
  part of `make signoff`.
- Fourteen clock pins are over 150 ps at the typical corner, and the stock
  trees miss the insertion and skew budgets of specification section 9.1.
  A tree builder of the project's own met them on placement estimates but
  broke test-mode hold (run P5) and is not used.
- The element and MISO pads carry their 10 pF board load past the end of
  their Liberty tables (+0.05 ns by extrapolation against 17.9 ns of
  output slack), and the board driver of every inout port is held to its
  1.2 pF limit. These stay listed.
- `routing`: the router check counts the ports' pin shapes on the TopMetal2
  bond pads as routing above Metal5. Tried again in R5 with signoff 1.6d:
  unchanged. It stays as a row whose reason starts with `tool:`.
- After R5, `runs/signoff.csv` was renewed from R5's build with `signoff
  run --record`, and `signoff/pending` was renewed to R5's misses. A
  `signoff run --only` of slack, clocks, electrical, routing and record on
  R5's build then gave SIGNOFF PARTIAL with those four groups open on their
  listed rows and record passing.
- The own check `make clock-trees` misses its budgets (listed), and the
  scripted repair stage on the routed database is not yet written into
  `make signoff`.

## Release 1.0

Release 1.0 is this commit, tagged v1.0. Its design (RTL, constraints,
flow and sign-off configuration) is that of commit 00425e4, which run R5
built and judged from a clean checkout; the commits since change only the
records, the documents and the lists that R5 renewed. The chip is **not
signed off**: the release carries the misses listed above and in
`signoff/pending`. `make handoff` built the hand-off views from R5's
database and read each back (`doc/integration.rst`, section 6).

## RTL freeze

The RTL is frozen at commit ad1a7b2. One change followed, from a failing
test: `frame_ctrl` counts every result that it writes, also in the cycle of
a core soft reset (commit 3894767, `tests/unit/interface`). Later RTL
changes need a reason from a report, a review finding or a failing test,
written in their commit message.

## Using the repository

| command | what it does |
|---|---|
| `make test` | unit benches in tests/unit, then `signoff run` of lock, design, the top-level bench, coverage and mutants (the goals need the layout and run in `make signoff`) |
| `make place LANES=4` | ORFS synthesis, pad ring, floorplan, power grid, scan and placement under build/flow/lanes4 |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan and scan targets held against the placed database |
| `make ci` | all of the above, as `.ci/run` calls it |
| `make vectors` | regenerates the coefficient image and bench vectors from model/ |
| `make route` | the flow from synthesis to the routed database (ORFS, variant `base`) |
| `make eco` | repair round on the routed database (`flow/eco.tcl`), then the final database, netlist, SPEF and GDS in the flow variant `eco` |
| `make gds` | seal ring and fill on the final GDS (`6_final_filled.gds`) |
| `make signoff` | the flow, the GDS, `signoff run` with every check, then the own checks below against `signoff/pending` (several hours) |
| `make scan-shift` | flush through every scan chain of the final netlist (Icarus) |
| `make reset-xcheck` | four-state RTL simulation: no control output unknown after a minimum-length reset |
| `make clock-trees` | insertion delay and skew per clock, one corner a session |
| `make grid-current` | current in every grid segment and via against the technology LEF's DC limits |
| `make density` | the kit's density deck on the filled GDS |
| `make sram-capture` | every SRAM read data pin reaches a flop through no logic gate |
| `make picture` | placed picture coloured by unit (`runs/layout_place.png`) |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF per corner and SDC per mode in build/handoff, read back in KLayout and OpenSTA |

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
| tb/ | top-level self-checking bench |
| tests/unit/ | unit benches against the models |
| tests/cases/ | generated vectors and coefficient image, with their generators |
| constraints/ | the SDC, one file read with the mode |
| flow/ | ORFS configuration, pad order, floorplan, power grid and scan hooks |
| signoff/ | sign-off configuration, locked limits, signoff/pending |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table, run records, layout picture |
