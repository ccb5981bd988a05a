# kosice-asrc

kosice-asrc is a four-channel asynchronous sample-rate converter and multibit
sigma-delta DAC modulator in IHP SG13G2. Four 24-bit TDM channels at 32 to
192 kHz are resampled to 384 kHz by a 64-phase, 128-tap polyphase filter with
linear interpolation between phases, raised to 6.144 MHz by two halfbands and
a CIC, and drive 32 unit DAC elements through four fifth-order, nine-level
noise shapers with data-weighted averaging. The chip `asrc_chip` is one flat
level with 64 pads, eight SRAM macros and a 115 MHz core clock.

![placed asrc_chip](runs/layout_place.png)

The design is **not signed off**. It has been taken through synthesis and
placement. Clock trees, routing, the GDS with seal ring and fill, and the
full `signoff run` are the next work. The table below compares the targets
with what has been measured. Runs are described in `runs/`. Bench figures
come from `make bench` (`signoff run --only lock,design,bench`) at commit
f5bfe3f and again on the latest commit. Placement figures come from run P3
at commit 7fd46e0.

| target | specification | measured | where | state |
|---|---|---|---|---|
| core clock | 115 MHz (8.695 ns) at slow corner | WNS +0.64 ns, TNS 0, placement parasitics, ideal clocks | P3 | open until routed |
| mclk, tdm_bclk, spi_sclk | 40.69, 40.69, 100 ns | +4.66, +15.99, +3.51 ns | P3 | open until routed |
| element outputs | 18 ns against elem_clk into 10 pF | +13.45 ns | P3 | open until routed |
| hold | 50 ps uncertainty, fast corner | -0.23 ns at SRAM inputs before the clock tree | P3 | open |
| constraints | budgets, uncertainty, derates, every endpoint constrained | early sdc, constrained, exceptions PASS | P3, `make early` | met at placement |
| frame latency | at most 160 core cycles | 142 | bench workload | met (RTL) |
| underruns | 0 | 0 | bench workload | met (RTL) |
| frames checked | at least 128 | 136, bit-exact against the models | bench workload | met (RTL) |
| core | square, 56% utilization | 1,801.44 x 1,806.84 um, 56.1% | P3 | met |
| die | priced on area | 2,593.08 um square | P3 | |
| cells | about 32,000 (ceiling 64,000) | 48,593 logic cells at LANES 4, 68,126 at LANES 8 | P3, S3 | over the estimate |
| pads | 16 a side, supplies per side | 64 pads against the pin order | `make check-floorplan` | met |
| layers | signals Metal1 to Metal5, grid TopMetal1/2, Metal5 over SRAMs | signals Metal2 to Metal5, straps on every SRAM | `make check-floorplan` | met at placement |
| scan | 8 chains within 5%, shift at 25 MHz | 8 x 910 flops, spread 0.0%; shift timing not run | P3 | open |
| memory test | march at 115 MHz, netlist simulation, BIST mode at both corners | passes on RTL (5,132 cycles); netlist and BIST timing not run | bench mbist, tests/unit/mbist | open |
| IR drop | at most 3% per rail | not measured | | open |
| seal ring, fill, DRC, LVS | kit decks, no waiver | not built | | open |
| coverage | 90% lines and branches | PASS | `make bench` on the latest commit | met |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 16 of 20 | `make bench` on the latest commit | met |

Every check that CI runs passes, so `tb/pending` and `signoff/pending` are
absent. The checks that need a routed database (gate-level simulation,
equivalence, crossings, structure, slack with extracted parasitics, clock
trees, power, IR drop, routing, antennas, DRC and LVS) have not been run, and
none of them counts as met. The known weak points are listed below.

- Units are not placed in the bands that the floorplan plans. Lanes sit in
  the outer bands and the MCLK back end fills the middle of the lane band
  (`runs/p3_placement.rst`).
- The worst core_clk path runs from the last written history index through
  the window check into the 32-bit window-error counter (7.43 ns).
- Fast-corner hold fails by 0.23 ns at the SRAM data inputs before the clock
  tree; the SRAM clock branch that covers it is not built yet.
- The cell count is about 1.5 times the planned 32,000.
- Four bench runs load coefficients with SCLK at 20 ns, above the specified
  10 MHz, to keep the runs short. The workload run uses every clock at its
  stated period.
- The idle cycles around BIST_EN are asserted only in the MBIST unit bench,
  because the top-level bench does not reach inside the chip. High impedance
  on spi_miso is not seen by the two-state simulator.
- The resampler's linear interpolation between 64 phases bounds the output
  error at 8.4e-3 of full scale in the coherent worst case (-41.6 dBFS,
  specification section 1.2); the model's SQNR figures are for the back end.

## Using the repository

| command | what it does |
|---|---|
| `make test` | unit benches in tests/unit, then `signoff run` of lock, design, the top-level bench, coverage, mutants and goals |
| `make place LANES=4` | ORFS synthesis, pad ring, floorplan, power grid, scan and placement under build/flow/lanes4 |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan and scan targets held against the placed database |
| `make ci` | all of the above, as `.ci/run` calls it |
| `make vectors` | regenerates the coefficient image and bench vectors from model/ |
| `make signoff` | the whole sign-off run (not yet able to pass: routing and GDS are not built) |

`build/` should be a link to a folder outside the checkout, for example
`ln -s /var/cache/kosice-asrc/build build`.

Tools needed: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
read_slang, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, the IHP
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
