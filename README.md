# kosice-asrc

kosice-asrc is a four-channel asynchronous sample-rate converter and multibit
sigma-delta DAC modulator in IHP SG13G2. Four 24-bit TDM channels at 32 to
192 kHz are resampled to 384 kHz by a 64-phase, 128-tap polyphase filter with
linear interpolation between phases, raised to 6.144 MHz by two halfbands and
a CIC, and drive 32 unit DAC elements through four fifth-order, nine-level
noise shapers with data-weighted averaging. The chip `asrc_chip` is one flat
level with 64 pads, eight SRAM macros and a 115 MHz core clock.

![routed asrc_chip with seal ring and fill, run R19](runs/layout_route.png)

## Status

The design is **not signed off**. The last layout that ran through sign-off
is that of run R19 (`runs/r19_signoff.rst`), a `make signoff` of commit
5e5676b from a clone into an empty build folder, every stage rebuilt. R21
ran `make signoff` again on R19's layout at commit 54a3594, which renews
two figures of `runs/signoff.csv` and lists the core_clk insertion miss in
`signoff/pending`. Its verdict was SIGNOFF OPEN, which is not signed off:
27 checks passed, among them DRC, LVS, IR drop, equivalence, gate-level
simulation with the memory test, crossings, clocks, slack in every mode
and corner, the goals and `record`, and routing and electrical failed only
on their listed rows. Of the project checks, six passed and `make
clock-trees` missed on its listed row. `make handoff` built the hand-off
views from R19's layout and read them back: 98 checks passed and none
failed (`doc/integration.rst`, section 6).

R19's layout breaks the kit's rule TM2.bR on the core ring, which sign-off
does not show (known issues below). Commit a6f725a spaces the ring's two
lines 5.0 um apart. Run R22, a `make signoff` of that commit from a clone
into an empty build folder, routed with no overflow and no router
violation, and then stopped with an error in the last rounds of its repair
round, where an incremental global route ended with congestion (GRT-0116),
before its GDS and sign-off (`runs/r22_signoff.rst`). Run E9 repeated
that round and traced the error to one track of overflow on one Metal4
edge (open items below). The project check `make tm2-space`
(`scripts/check_tm2_space.py`), which `make signoff` runs on the filled
GDS, measures the rule where the deck does not: it reports R19's two
markers on a GDS of R19's floorplan and ring, and none on a filled GDS
made from R22's routed database, which the repair round does not change
on TopMetal2. Until a layout of a6f725a
or later runs through sign-off, the figures below are R19's and the ring
spacing of the delivered layout is 3.0 um.

The resampler unit bench (`tests/unit/resampler`) checks results whose
exact sum lies on half an output LSB. The top-level bench's random and
tone inputs reach that case in about one result in 2^19, so a lane whose
accumulator starts one LSB off on the first tap is caught by the unit
bench alone, at four and eight lanes.

### Known issues

- `asrc_chip:drc:rule/TM2.bR`: 2 markers on R19's GDS, at (1295.52,
  377.12) and (1295.52, 2215.96), where the core ring's two 10 um
  TopMetal2 lines run 3.0 um apart along the south and north core edges
  against the 5.0 um that the rule asks for. Sign-off's DRC passed on that
  GDS: the kit's deck checks the rule as a separation between TopMetal2
  and its parts wider than 5 um, which on a two-line probe reports a wide
  line beside a narrow one but not two wide lines. `make tm2-space`
  reports both markers, at these places, on a GDS of R19's floorplan and
  ring. The flow spaces the ring 5.0 um from commit a6f725a on; no layout
  with that ring has run through sign-off yet.

The table compares the targets with what R19 measured, bench figures
included.

| target | specification | measured | where | state |
|---|---|---|---|---|
| core clock | 115 MHz (8.695 ns) at slow corner | setup met in every mode and corner; the worst path of any clock is +0.055 ns at slow (`spi_mosi`), the worst core_clk path is +0.47 ns (`hist_writer` index into a `frame_ctrl` counter) | R19 slack | met |
| hold | 50 ps uncertainty | met in every mode and corner, worst +0.040 ns at fast in shift mode (a TDM sample register into the history write data), +0.068 ns in func mode (`spi_mosi`) | R19 slack | met |
| TDM inputs | 16 ns after the falling edge of BCLK, 2 ns hold, at 24.576 MHz | setup +0.220 ns at slow; hold +1.32 ns at slow; in shift mode the tester's 1 ns hold +0.47 ns at slow | R19 slack, OpenSTA | met |
| SPI | 45 ns in after the falling edge, 50 ns out, at 10 MHz | `spi_mosi` setup +0.055 ns at slow, hold +0.068 ns at fast; `spi_miso` +38.85 ns at slow | R19 slack, OpenSTA | met, with thin margins |
| mclk, tdm_bclk, spi_sclk | 40.69, 40.69, 100 ns | met in setup and hold at every corner | R19 slack | met |
| element outputs | 18 ns against elem_clk into 10 pF | output setup and hold met at every corner (setup +17.23 ns at slow, hold +0.23 ns at fast); the 10 pF load lies past the bidirectional and tristate pads' tables, which end at 10 pF | R19 slack, electrical | open (kit tables) |
| scan | 8 chains within 5%, shift at 25 MHz | 8 chains of 913 to 914 flops (0.1%); flush through every chain passes; shift mode met in setup and hold at every corner | R19 slack, floorplan-final, `make scan-shift` | met |
| memory test | march at 115 MHz, netlist simulation, BIST mode at both corners | march passes on the routed netlist from four start states (gatesim); every SRAM's read data is captured directly in flops (`make sram-capture`); mbist mode met in setup and hold at every corner | R19 gatesim, slack, `make sram-capture` | met |
| clock trees | fanout 8, slew 150 ps typical; budgets of specification section 9.1 | at slow, latest register and register skew: core_clk 3.067 / 0.237 ns, mclk 2.603 / 0.278 ns, tdm_bclk 2.460 / 0.192 ns, spi_sclk 1.842 / 0.018 ns; SRAM lead 1.243 ns (0.8 to 1.5); no clock pin over 150 ps at slow (worst 106 ps), fanout at most 8 | R19 clocks, `make clock-trees` | open (core_clk insertion over 2.8 ns, listed) |
| frame latency | at most 160 core cycles | 142 | R19 bench | met |
| underruns | 0 | 0 | R19 bench | met |
| frames checked | at least 128 | 136, bit-exact against the models | R19 bench | met |
| core | square, 56% utilization | 1,804.80 x 1,806.84 um, 56% at the floorplan | R19 placement | met |
| unit bands | each unit's registers at least half within 20 um of its band (specification section 8.2) | all 15 units; the centre unit holds 62.6% (474 of 757), at placement and on the final database | R19 `make check-floorplan`, `make floorplan-final` | met |
| die | at most 6,724,100 um2 | 2,593.08 um square, 6,724,064 um2 | R19 goals | met |
| cells | about 32,000 | 48,902 logic cells (specification section 8.1.1 gives them by unit at RTL freeze) | R19 size | over the estimate |
| routing | Metal1 to Metal5, no overflow, no DRC | 0 overflow, 0 router violations, 3.21 m of wire | R19 routing | met but for the pads' TopMetal2 pins (tool row) |
| IR drop | at most 3% per rail | 0.28% on VDD, 0.24% on VSS at 40.5 mW (workload) | R19 ir, power | met |
| DRC, LVS | kit decks, no waiver | DRC clean with the main, extra and density rules (the 823 Pad.fR markers where a bond pad meets its I/O cell lie inside the pad black boxes and are not counted); LVS 24 of 24; TopMetal2 rule TM2.bR broken twice on the core ring, which the deck does not show | R19 drc, lvs | open (TM2.bR, known issues) |
| seal ring, fill | kit seal ring, density rules | seal ring at the die edge; density deck passes on the filled GDS | R19 drc, `make density` | met |
| electrical | Liberty slew, capacitance and fanout limits | no pin over slew; over capacitance only the 32 element ports and 9 pads at the board load | R19 electrical | open (board load) |
| coverage | 90% lines and branches | 97.3% lines, 95.8% branches | R19 coverage | met |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 | R19 mutants | met |

### Open

- `make clock-trees` misses the core_clk insertion budget on R19's
  layout: the latest core_clk register arrives at 3.067 ns at the slow
  corner against 2.8 ns, while the skew (0.237 ns), the SRAM lead and
  every other budget of specification section 9.1 are met. The row is
  listed in `signoff/pending`. Traced on R22's tree stage
  (`runs/e10_tree_stage.rst`): the tree builder counts the clock gates'
  inputs among the macro sinks and hangs them on SRAM leaves 153 to 549 um
  away, and each clock pad drives the 1.0 to 1.4 mm wire to its root
  buffers alone (0.70 ns edge on core_clk). From commit 792467a the tree
  stage puts a buffer beside each clock pad and moves each gate off its
  SRAM leaf, with a buffer of its own. On R22's placement the latest
  core_clk register then comes to 2.626 ns on the placement estimate
  (R22: 2.900 ns), and in run E10, routed, to 2.520 ns with the late
  derate before the repair round (R22: 3.040 ns). No layout with that tree
  has reached its final database yet: E10's repair round stopped on a
  router error (GRT-0183) in its first global route. E12, the same with
  the tree builder's non-default rules taken off at the round's start (as
  `flow/eco.tcl` now does), routed with no router violation, and after
  that routing its latest core_clk register stood at 2.794 ns at the slow
  corner, with a register skew of 0.521 ns for the last rounds to close.
  After the first of them the register spread was 0.366 ns on the round's
  measure, the latest register unchanged, setup +0.106 ns at slow and hold
  -0.030 ns at fast; E12 was stopped in the second, before its final
  database.
  The round's balance also measures the latest core_clk register 0.19 ns
  later in its second pass than in its first (E10, E11), which lifts the
  tree again; overshoot of its delay chains is not the cause, and the
  placement estimate of the nets that it splits, the likely one, was not
  checked.
- R22's repair round stopped with GRT-0116. Run E9 traced it to the
  incremental global route of the nets that the second of its last rounds
  changed, which left one track of overflow on one Metal4 vertical edge,
  after the hold repair had put a delay cell inside `u_hist3`'s placement
  blockage and the legalizer had moved it 152.6 um. A fresh global route
  at the start of the round did not change it. The round is not mended
  for it yet.
- The element and MISO pads carry their 10 pF board load past the end of
  their Liberty tables (+0.05 ns by extrapolation), and the board driver of
  every inout port is held to its 1.2 pF limit. These stay listed.
- `routing`: the router check counts the ports' pin shapes on the TopMetal2
  bond pads as routing above Metal5. Tried again in R17 to R21 with signoff
  1.6d: unchanged. It stays as a row whose reason starts with `tool:`.
- `spi_mosi` is met by +0.055 ns of setup at the slow corner and +0.068 ns
  of hold at the fast corner, against R15's +0.069 ns and +0.025 ns: 0.014
  ns less setup and 0.043 ns more hold. Its window is 1.64 ns wide at the
  slow corner after the 3 ns uncertainty, and the pad alone takes 0.82 ns
  there. The repair round places its hold delay on placement estimates,
  and in R20 the routed wires then left 0.19 ns of slow-corner hold
  missing on `u_spi.address_q[0]`, which the last rounds could not repair
  within their 0.02 ns setup margin. In E10 the round's first hold repair
  left the same endpoint at -0.164 ns at the slow corner (RSZ-0064), and
  in E12 the first routing left it at -0.308 ns; the first of E12's last
  rounds repaired it to +0.050 ns on the extracted wires, before routing.
- In R19 the fanout cones of `tdm_fsync` and `tdm_sdata` hold four and one
  hold delay cells (`sg13g2_dlygate4sd3_1`) before their registers, and the
  repair round puts two buffers (0.18 ns) at the functional input of the
  tdm_bclk multiplexer for the TDM input setup. They stay in the layout.
- In R10 the round's balance buffers came out slower once routed than the
  round had measured them, which was not traced. On R15's layout the
  opposite was traced: the placement estimate of the nets that the balance
  splits read slower than the routed wires (`runs/r18_signoff.rst`,
  specification section 9). The last rounds now balance again on the
  extracted wires, whichever way the estimate errs.
- `scripts/clock_tree_report.tcl` (`make clock-trees`) and the project's
  other OpenSTA scripts read the kit's standard-cell Liberty (revision
  0.1.4), while the flow and sign-off read the flow platform's copy
  (revision 0.1.3). On R18's final database, with sign-off's extraction and
  constraints, the worst TDM input setup reads +0.012 ns with the kit's
  copy against +0.137 ns with the platform's. The clock tree figures above
  come from the kit's copy; sign-off's own clock checks pass on the
  platform's.
- `runs/signoff.csv` holds R19's power and count of excepted endpoints,
  R17's setup and hold slack and R11's other figures, which R19 met within
  2%.

## Release 1.1

Release 1.1 is commit 35ce9b0, tagged v1.1. Its design (RTL, constraints,
flow and sign-off configuration) is that of commit 5a15220, which run R7
built and judged. The commits since then, with runs R8 to R20, are not
released. The chip is **not signed off**: the release carries the misses
that its README and `signoff/pending` list. `make handoff` built the
hand-off views from R7's database for the release, and again from R12's
database, and read each back (`doc/integration.rst`, section 6).

## RTL freeze

The RTL is frozen at commit ad1a7b2. Three changes followed, each from a
failing test named in its commit message: `frame_ctrl` counts every result
that it writes, also in the cycle of a core soft reset (commit 3894767,
`tests/unit/interface`); `hist_writer` takes a frame one cycle later where a
waiting write is issued (commit f6c28c2, `tests/unit/resampler`); and
`hist_writer` takes no new frame while a write waits outside a memory test
(commit 6c14e6c, test `stalled` in `tests/unit/resampler`). Later RTL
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
| `make tm2-space` | the kit's rule TM2.bR between two TopMetal2 lines wider than 5 um, which the kit's deck does not report, on the filled GDS |
| `make picture` | placed picture coloured by unit (`runs/layout_place.png`) |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF per corner and SDC per mode in build/handoff, read back in KLayout and OpenSTA |

Every change to the layout is made by the flow's stages and its repair
round (`flow/eco.tcl`, a stage of `make eco` and `make signoff`); no ECO or
metal patch stands outside them.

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
| tests/unit/ | unit benches against the models, and drawn cases for the layout check `scripts/check_tm2_space.py` (`tests/unit/layout`) |
| tests/cases/ | generated vectors and coefficient image, with their generators |
| constraints/ | the SDC, one file read with the mode |
| flow/ | ORFS configuration, pad order, floorplan, power grid and scan hooks |
| signoff/ | sign-off configuration, locked limits, signoff/pending |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table, run records, layout picture |
