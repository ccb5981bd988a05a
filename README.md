# kosice-asrc

kosice-asrc is a four-channel asynchronous sample-rate converter and multibit
sigma-delta DAC modulator in IHP SG13G2. Four 24-bit TDM channels at 32 to
192 kHz are resampled to 384 kHz by a 64-phase, 128-tap polyphase filter with
linear interpolation between phases, raised to 6.144 MHz by two halfbands and
a CIC, and drive 32 unit DAC elements through four fifth-order, nine-level
noise shapers with data-weighted averaging. The chip `asrc_chip` is one flat
level with 64 pads, eight SRAM macros and a 115 MHz core clock.

![routed asrc_chip with seal ring and fill, run R15](runs/layout_route.png)

## Status

The design is **not signed off**. The last `make signoff` run is R15
(`runs/r15_signoff.rst`), of commit 9ac28a7. It reused the flow stages up to
routing of R14, a `make signoff` from a clone of 0e020b7 into an empty build
folder, since no input of those stages differs between the two commits, and
ran the repair round, the GDS with seal ring and fill and every check in the
func, shift and mbist modes at the slow, typical and fast corners. R15 times
the TDM inputs and `spi_mosi` from the falling edge that launches them, and
its RTL takes a TDM frame one cycle later where a waiting history write is
issued. Its verdict was SIGNOFF FAIL on `record` alone: 26 checks passed,
among them DRC, LVS, IR drop, equivalence, gate-level simulation with the
memory test, crossings, clocks, slack in every mode and corner, and the
goals; routing and electrical stayed open on their listed rows; and `record`
failed because R15 moved the setup slack (0.474 to 0.069 ns) and the count
of excepted endpoints (18,357 to 18,367) away from R11's figures in
`runs/signoff.csv`. Those figures were then renewed from R15 with `signoff
run --record` of the parasitics, slack and exceptions checks, and `record`
passed against the renewed file in a run of those checks. Of the project
checks, six passed and `make clock-trees` missed the core_clk skew budget
(0.398 ns against 0.35 ns), which was then listed in `signoff/pending`;
`make signoff` ended with an error for that miss. The table compares the
targets with what R15 measured, bench figures included.

| target | specification | measured | where | state |
|---|---|---|---|---|
| core clock | 115 MHz (8.695 ns) at slow corner | setup met in every mode and corner; the worst path of any clock is +0.069 ns at slow (`spi_mosi`), the worst core_clk path is +0.43 ns (`u_frame_ctrl` underrun counter) | R15 slack | met |
| hold | 50 ps uncertainty | met in every mode and corner, worst +0.025 ns at fast (`spi_mosi` into the SPI address register) | R15 slack | met |
| TDM inputs | 16 ns after the falling edge of BCLK, 2 ns hold, at 24.576 MHz | setup +0.120 ns at slow; hold +1.36 ns at slow; in shift mode the tester's 1 ns hold +0.70 ns at slow | R15 slack, OpenSTA | met |
| SPI | 45 ns in after the falling edge, 50 ns out, at 10 MHz | `spi_mosi` setup +0.069 ns at slow, hold +0.025 ns at fast; `spi_miso` +39.10 ns at slow | R15 slack | met, with thin margins |
| mclk, tdm_bclk, spi_sclk | 40.69, 40.69, 100 ns | met in setup and hold at every corner | R15 slack | met |
| element outputs | 18 ns against elem_clk into 10 pF | output setup and hold met at every corner (setup +17.44 ns at slow, hold +0.214 ns at fast); the 10 pF load lies past the bidirectional and tristate pads' tables, which end at 10 pF | R15 slack, electrical | open (kit tables) |
| scan | 8 chains within 5%, shift at 25 MHz | 8 chains of 913 to 914 flops (0.11%), flush through every chain passes; shift mode met in setup and hold at every corner, port registers within 0.833 ns of their mean (1.2 allowed) | R15 slack, clocks, `make scan-shift` | met |
| memory test | march at 115 MHz, netlist simulation, BIST mode at both corners | march passes on the routed netlist from four start states (gatesim); every SRAM's read data is captured directly in flops (`make sram-capture`); mbist mode met in setup and hold at every corner | R15 gatesim, slack, `make sram-capture` | met |
| clock trees | fanout 8, slew 150 ps typical; budgets of specification section 9.1 | no clock pin over 150 ps at typical (worst 66 ps) or at slow (worst 129 ps); at slow core_clk 2.714 / 0.398 ns (skew budget 0.35 missed), mclk 2.661 / 0.381 ns, tdm_bclk 2.307 / 0.096 ns, spi_sclk 1.585 / 0.018 ns; SRAM lead 0.924 ns (0.8 to 1.5) | R15 clocks, `make clock-trees` | open (core_clk skew, listed) |
| frame latency | at most 160 core cycles | 142 | R15 bench | met |
| underruns | 0 | 0 | R15 bench | met |
| frames checked | at least 128 | 136, bit-exact against the models | R15 bench | met |
| core | square, 56% utilization | 1,804.80 x 1,806.84 um, 56% at the floorplan | R15 placement | met |
| die | at most 6,724,100 um2 | 2,593.08 um square, 6,724,064 um2 | R15 goals | met |
| cells | about 32,000 | 48,966 logic cells (specification section 8.1.1 gives them by unit at RTL freeze) | R15 size | over the estimate |
| routing | Metal1 to Metal5, no overflow, no DRC | 0 overflow, 0 router violations, 3.26 m of wire | R15 routing | met but for the pads' TopMetal2 pins (tool row) |
| IR drop | at most 3% per rail | 0.31% on VDD, 0.40% on VSS at 39.4 mW (workload) | R15 ir, power | met |
| DRC, LVS | kit decks, no waiver | DRC clean with the main, extra and density rules (the 823 Pad.fR markers where a bond pad meets its I/O cell lie inside the pad black boxes and are not counted); LVS 24 of 24 | R15 drc, lvs | met |
| seal ring, fill | kit seal ring, density rules | seal ring at the die edge; density deck passes on the filled GDS | R15 drc, `make density` | met |
| electrical | Liberty slew, capacitance and fanout limits | no pin over slew; over capacitance only the 32 element ports and 9 pads at the board load | R15 electrical | open (board load) |
| coverage | 90% lines and branches | 97.3% lines, 95.8% branches | R15 coverage | met |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 | R15 mutants | met |

### Closed in this round

- The TDM inputs and `spi_mosi` are timed from the falling edge that
  launches them (36.345 ns and 95 ns against the sampling rising edge) and
  meet setup and hold at every corner in R15. Three flow changes got there
  (`runs/r15_signoff.rst`): the test clock inputs of the tdm_bclk and
  spi_sclk multiplexers come from the first buffer after the core_clk pad,
  so that the tester's 1 ns hold needs no delay cells in the functional
  path; buffers that the setup repair strings in series after the tree are
  removed and the repair runs again; and the repair round delays the
  tdm_bclk tree by 0.25 ns at its multiplexer's functional input.
- `hist_writer` takes a new frame only in a cycle in which no waiting
  history write is issued, so word N - 1 no longer gets frame N's samples
  after a memory test or a busy history (tests `resumed` and `freed` in
  `tests/unit/resampler/tb_resampler.sv`).

### Closed earlier

- Placement follows the data flow. Each unit starts global placement from
  its band, the capture flops are fixed at their SRAM pins, and the
  floorplan check fails a unit that leaves its band (runs P4 and R5,
  `runs/p4_unit_placement.rst`). Slow-corner setup went from -2.644 ns (R2)
  to met.
- The global-route estimate follows the extraction (`flow/set_rc.tcl`, run
  E1), so ideas are judged at global route with figures that hold.
- Each domain reset has a buffered tree (`flow/reset_tree.tcl`), and hold is
  repaired at all three corners with the tester inputs timed in the capture
  view. The SDC had dropped the capture clock's arrival on `scan_en`, so no
  view timed it for hold; that is fixed (run E2).
- A repair round on the routed database (`flow/eco.tcl`, `make eco`, run
  E2) repairs slew, capacitance, slow clock pins, setup and hold on the
  extracted wires and routes the changed nets again. It is part of
  `make signoff`. After routing it buffers the driver of any net still over
  its slew or capacitance limit, and repairs hold again where routing left
  less than 0.03 ns (R12: from +0.013 to +0.051 ns at the fast corner).
- In R12 the clock trees met every insertion and skew budget of
  specification section 9.1, and the SRAM clock pins led the registers by
  0.935 ns. In R15 the core_clk skew is over its budget (Open). The trunk is buffered every 200 um, wide clock nets are split to
  the fanout limit, the test multiplexers take their functional clock from
  the first buffer after the pad, and the repair round balances each tree
  on the extracted wires, buffers slow clock gate inputs, and delays the
  register subtrees where the SRAM lead is short of 0.9 ns (runs E3, X3,
  X4, R10, R11, E6, R12).
- Every SRAM's read data is captured directly in flops
  (`make sram-capture`), the cells are given by unit in the specification,
  and the concurrent requests at the ports and registers are in
  `doc/interface.rst` with the bench runs that show them.

### Open

- The element and MISO pads carry their 10 pF board load past the end of
  their Liberty tables (+0.05 ns by extrapolation), and the board driver of
  every inout port is held to its 1.2 pF limit. These stay listed.
- `routing`: the router check counts the ports' pin shapes on the TopMetal2
  bond pads as routing above Metal5. Tried again in R13, R14 and R15 with
  signoff 1.6d: unchanged. It stays as a row whose reason starts with
  `tool:`.
- `spi_mosi` is met by only +0.069 ns of setup at the slow corner and
  +0.025 ns of hold at the fast corner. Its window is 1.64 ns wide at the
  slow corner after the 3 ns uncertainty, and the pad alone takes 0.82 ns
  there.
- The repair round still adds seven delay cells at the registers that
  sample `tdm_fsync` and one on `tdm_sdata`, for the capture view's hold
  with its 0.15 ns margin. They are needed only on the round's estimates:
  once the lead step's buffer joins the core_clk pad net, the round
  estimates that net at 0.334 pF against 0.203 pF extracted, and the
  capture clock reads about 0.42 ns late. On the routed wires of R15 every path
  through them keeps at least 1.16 ns of hold at slow and 0.57 ns at fast,
  and at least 1.33 ns of setup, and none of them lies on the paths that
  set the TDM setup slack. They stay in the layout.
- `make clock-trees` misses one budget in R15: the core_clk register skew
  is 0.398 ns at slow against 0.35 ns. The earliest registers are the
  capture flops of `u_coef2` (about 2.3 ns), which the round's balance did
  not delay, for a reason not traced, and the lead step then moved the
  register tree 0.124 ns later to reach an SRAM lead of 0.924 ns. Sign-off
  meets setup and hold on every core_clk path (worst setup +0.43 ns). The
  miss is listed in `signoff/pending`.
- In R10 the round's balance buffers came out slower once routed than the
  round had measured them, which was not traced.
- `runs/signoff.csv` holds R15's setup slack, hold slack and count of
  excepted endpoints, and R11's other figures, which R15 met within 2%.

## Release 1.1

Release 1.1 is commit 35ce9b0, tagged v1.1. Its design (RTL, constraints,
flow and sign-off configuration) is that of commit 5a15220, which run R7
built and judged. The commits since then, with runs R8 to R15, are not
released. The chip is **not signed off**: the release carries the misses
that its README and `signoff/pending` list. `make handoff` built the
hand-off views from R7's database for the release, and again from R12's
database, and read each back (`doc/integration.rst`, section 6).

## RTL freeze

The RTL is frozen at commit ad1a7b2. Two changes followed, each from a
failing test: `frame_ctrl` counts every result that it writes, also in the
cycle of a core soft reset (commit 3894767, `tests/unit/interface`), and
`hist_writer` takes a new frame only in a cycle in which no waiting write
is issued (commit f6c28c2, `tests/unit/resampler`). Later RTL changes need
a reason from a report, a review finding or a failing test, written in
their commit message.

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
