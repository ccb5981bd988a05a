###############################################
R10 and R11: sign-off with the shorter trees
###############################################

Runs R10 and R11 are ``make signoff`` at 8 threads, each from a clone of
its commit into an empty build folder, with the clock trees built with a
trunk buffer every 200 um instead of 100 um. Trial X2
(``runs/e3_clock_balance.rst``) had met every insertion budget that way
but left an SPI root net with 16 loads, an SRAM lead of 0.789 ns and 14
clock pins over 150 ps at the slow corner. Trials X3 and X4 ran the tree
stage alone on R8's placement, which the flow rebuilds unchanged, and were
judged with ``scripts/clock_tree_report.tcl`` on placement estimates.

1 Cause
=======

Three faults of X2 had causes in the tree builder's output:

- The spi_sclk tree of 90 registers came out with one level fewer, and its
  root buffer drove all 16 leaf buffers.
- The mclk pad feeds the test clock multiplexer and the forwarded clock
  pad, and the spi_sclk pad feeds its multiplexer and a copy of it that the
  tree builder made. For two sinks the tree builder puts a root buffer
  midway between them, so the multiplexer input ran out to that buffer and
  back, and its last wire of 740 to 900 um was left uncut:

  .. code-block:: text

     wire6923/A                 sg13g2_buf_16  arr 0.528  at 1078,1814
     clkbuf_0_mclk_in/A         sg13g2_buf_16  arr 0.761  at 1759,1787
     clkbuf_1_0_0_mclk_in/A     sg13g2_buf_16  arr 0.907  at 1570,1780
     u_core/u_mclk_mux.u_cell/A0  sg13g2_mux2_2  arr 1.356  at 1305,1300

  These lines are from the routed wires of X3, slow corner. From the first
  buffer after the pad to the multiplexer took 0.83 ns.
- Nine of the twelve functional SRAM clock pins had a sink buffer from the
  tree stage, where the estimate read their edges over 0.12 ns, and each
  such buffer delays an SRAM clock that must lead the registers.

2 Fixes and tree-stage trials
=============================

``flow/clock_sinks.tcl`` gained three steps that run after the tree builder,
ahead of the sink buffers (specification section 9). Every clock net with
more than eight loads is split into groups of at most eight. Each test
multiplexer's functional input moves up its branch to the earliest buffer
or pad that is no more than 100 um farther from it than its own driver,
and the branch buffers left with only dummy loads are removed. A clock pin
of a multiplexer, gate, latch or register more than 600 um from its driver
gets a buffer every 400 um on the way. The SRAM clock pins, functional and
BIST, get sink buffers only in the repair round, on the extracted wires.

The first chains put a buffer every 200 um on every slow clock pin, buffer
inputs inside the trees included. They made every tree 0.3 to 0.5 ns longer
(core_clk 2.988 ns, mclk 3.777 ns at the tree stage), because a buffer
every 200 um is slower than the wire that it cuts. Chains to multiplexer,
gate, latch and register pins alone still made the mclk multiplexer input
0.28 ns later. X3 is commit 62bae8f, X4 commit 50f3934. The table gives the
figures at the tree stage, slow corner, on placement estimates.

======================  ======  ======  ======  ======
Figure                  X2      X3      X4      budget
======================  ======  ======  ======  ======
core_clk insertion ns   2.721   2.721   2.721   2.8
core_clk skew ns        0.364   0.365   0.365   0.35
mclk insertion ns       3.107   3.159   2.787   3.0
spi_sclk insertion ns   2.236   2.283   1.932   2.5
widest clock net        16      8       8       8
SRAM lead ns            0.663   0.713   0.713   0.8
clock pins over 150 ps  6       5       5       0
======================  ======  ======  ======  ======

The repair round (``flow/eco.tcl``) changed too. The core_clk balance
window fell from 0.25 to 0.20 ns, a delayed subtree must keep 0.15 ns of
room (0.1 before, where one buffer took 0.14 ns once routed), and the
scan_clk balance delays a multiplexer's test input where it can, so the
functional clock behind it keeps its arrival. The last repair after
routing also repairs hold on the extracted wires where it is below 0.03
ns at any corner. In X2 hold fell from 0.149 to 0.003 ns at the fast
corner in routing, on scan paths into an SRAM collar.

3 R10
=====

R10 was cloned at commit 62bae8f at 03:07 and stayed at that commit to its
verdict. Its tree stage gave the same lines as X3 (2 fanout buffers, 5
wire buffers, 17 sink buffers). The last repair took one round:

.. code-block:: text

   eco after  fast setup   3.624 tns    0.000 hold   0.010 tns   0.000
   eco last repair 1: hold 0.010 ns, repaired to 0.060 ns on the extracted wires
   eco after  fast setup   3.624 tns    0.000 hold   0.060 tns   0.000

Its verdict was:

.. code-block:: text

   SIGNOFF FAIL asrc_chip (not signed off): 26 passed; failed: record;
   open: routing, electrical; not applicable: lock, frozen, rebuilt,
   levels, faults

   fail excepted_endpoints 18367, recorded as 18387 (within 0.02)
   fail wire_length_um 3.2019e+06, recorded as 3.2734e+06 (within 6.55e+04)

``record`` compares with R9's figures in ``runs/signoff.csv``. The shorter
trees took 2.2% of the wire away, and 20 fewer endpoints lie under timing
exceptions. Routing and electrical failed only on their listed rows.
Setup was +0.577 ns and hold +0.060 ns, shift-mode port skew 0.643 ns.

``make clock-trees`` missed on R10. The balance buffers ahead of some
subtrees came out slower once routed than the round had measured them:

.. code-block:: text

   eco_clock_delay8149/A       sg13g2_buf_2   arr 2.461 slew 0.358
   clkbuf_6_55_0_u_core/clk_mclk/A  sg13g2_buf_16  arr 2.739

One sg13g2_buf_2 there takes 0.28 ns with the slow edge of a 370 um wire
at its input, and such subtrees became the latest registers of their
clocks. core_clk ended at 0.365 ns of skew, mclk at 0.507 ns and 3.175 ns
of insertion, and the SRAM lead at 0.756 ns.

4 R11
=====

R11 was cloned at commit 50f3934 at 04:32 and stayed at that commit to its
verdict. Its tree stage moved both multiplexer inputs:

.. code-block:: text

   Clock multiplexer u_core/u_mclk_mux.u_cell: A0 moved from clknet_1_0_0_mclk_in to net6922
   Clock multiplexer u_core/u_sclk_mux.u_cell: A0 moved from clknet_1_1_0_spi_sclk_in to net6924

Hold fell to -0.004 ns at the fast corner in routing, and the last repair
mended it on the extracted wires:

.. code-block:: text

   eco last repair 1: hold -0.004 ns, repaired to 0.066 ns on the extracted wires
   eco after  fast setup   3.671 tns    0.000 hold   0.065 tns   0.000

Its verdict was:

.. code-block:: text

   SIGNOFF FAIL asrc_chip (not signed off): 26 passed; failed: record;
   open: routing, electrical; not applicable: lock, frozen, rebuilt,
   levels, faults

   fail excepted_endpoints: 18357, recorded as 18387 (within 0.02)
   fail setup_slack_ns: 0.47386, recorded as 0.66142 (within 0.174)

Against R9's recorded figures, setup fell by 0.188 ns, 0.014 ns more than
the 2% of the period that ``record`` allows, and 30 fewer endpoints lie
under timing exceptions. The worst setup path is the same in R10 and R11,
from ``u_regs.ctrl_q[1]`` to ``u_frame_ctrl/underrun_count[30]``, and
still has +0.474 ns. Routing and electrical failed only on their listed
rows. Every other check passed, among them DRC, LVS, IR drop (0.30%),
gate-level simulation with the march, equivalence, crossings, clocks and
the goals. Hold was +0.065 ns (shift mode, fast corner, into an SRAM
collar's scan input), output hold at the element pins +0.237 ns at fast,
and shift-mode port skew 0.581 ns against 1.2 ns.

``make clock-trees`` met every insertion and skew budget at the slow corner
for the first time. It still misses on the SRAM lead (0.763 ns against 0.8
ns) and on one clock pin over 150 ps at slow, the clock input of lane 1's
clock gate at 174 ps, which no sink buffer serves. The round's sink buffers,
which now also serve the slow SRAM clock pins (BIST pins included) on the
routed wires, took 36 clock pins in R10 and 37 in R11, and the mean SRAM
arrival came later than in X2 (1.616 against 1.549 ns). The other own
checks passed (scan flush through all eight chains, four-state reset,
grid current, floorplan, density, SRAM capture), and ``make signoff``
exited with status 2 for the ``record`` item. ``make handoff`` on R11's
build afterwards read every view back (98 checks passed, none failed), and
OpenSTA on the hand-off views gave sign-off's worst slacks (+0.474 ns
setup, +0.065 ns hold). ``scripts/test_results.py`` renewed
``runs/test_results.rst`` from R11.

After the run, ``signoff run --record`` on R11's build renewed
``runs/signoff.csv``, and ``signoff/pending`` was renewed to R11's
misses. Commit daa9e32 then tidied ``flow/clock_sinks.tcl`` without a change
of behaviour: the tree stage on R8's placement at 6 threads gives the same
database with it as with 50f3934 (``4_1_cts.odb`` sha1 81a282eea58c).

5 Before and after
==================

The table below compares R9 with R10 and R11 as sign-off and
``make clock-trees`` measured them (clock figures at the slow corner).

======================================  ============  ============  ============
Figure                                  R9            R10           R11
======================================  ============  ============  ============
setup, slow (ns)                        +0.661        +0.577        +0.474
hold, worst over modes (ns)             +0.005        +0.060        +0.065
element output hold, fast (ns)          +0.72         +0.433        +0.237
shift-mode port skew (ns, max 1.2)      0.812         0.643         0.581
worst clock pin slew, typical (ps)      61            47            42
clock pins over 150 ps at slow          7             1             1
core_clk insertion (ns, max 2.8)        2.848         2.642         2.543
core_clk skew (ns, max 0.35)            0.280         0.365         0.287
mclk insertion (ns, max 3.0)            3.657         3.175         2.580
mclk skew (ns, max 0.40)                0.366         0.507         0.249
tdm_bclk skew (ns, max 0.30)            0.177         0.173         0.159
spi_sclk insertion (ns, max 2.5)        2.443         1.819         1.567
SRAM lead (ns, 0.8 to 1.5)              1.058         0.756         0.763
routed wire (m)                         3.27          3.20          3.23
cell area (um2)                         1,036,576     1,028,758     1,029,458
power at the workload (mW)              40.0          39.4          39.3
IR drop, worst rail                     0.33%         0.33%         0.30%
DRC, LVS                                clean         clean         clean
own checks passed                       6 of 7        6 of 7        6 of 7
======================================  ============  ============  ============

6 Not checked
=============

X3 and X4 were judged on placement estimates only. R10 and R11 differ only
in the moved multiplexer inputs, yet their balance steps ended far apart
(mclk skew 0.507 against 0.249 ns), because the round works on each run's
own routed trees. Why a balance buffer came out twice as slow once routed
as the round measured it was not traced further. The narrower core_clk
window and the longer room were not tried apart from the other changes. The SRAM lead is below its window in R10 and R11. Sign-off
found no hold miss at the SRAM pins in either run, but the 0.8 ns margin of
specification section 9.1 is not held.
