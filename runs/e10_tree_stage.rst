#####################################################################
T3, E9 to E12: the core_clk tree stage and R22's repair round
#####################################################################

R19's layout misses the core_clk insertion budget of specification section
9.1 (latest register at 3.067 ns at the slow corner against 2.8 ns), and
R22, the first layout with the 5.0 um core ring, stopped in its repair
round with GRT-0116. These runs trace both on R22's databases. None of
them is a sign-off run: they start from R22's placed or routed database
(commit a6f725a, whose placement is the same by hash as that of every
later commit's CI run), in build folders of their own.

Figures marked "placement estimate" come from ``scripts/clock_tree_report.tcl``
(``make clock-trees``' script) on a tree stage database, at the slow corner
without derates. The repair round's own figures (``eco ...`` lines) carry
the SDC's late derate of 1.05 on clock arrivals.

1 R22's tree stage
==================

On R22's ``4_cts.odb`` (placement estimate):

.. code-block:: text

   core_clk  flops    3167   2.349   2.900   2.603    0.551
   core_clk  SRAM     24     1.611   1.991   1.878    0.380
   core_clk  pad                                          1774   2.349   2.724   2.511    0.375
   core_clk  u_core/g_lane[0].u_lane/u_clock_gate.u_cell  307    2.674   2.699   2.685    0.024
   core_clk  u_core/g_lane[1].u_lane/u_clock_gate.u_cell  306    2.720   2.748   2.735    0.028
   core_clk  u_core/g_lane[2].u_lane/u_clock_gate.u_cell  306    2.495   2.645   2.623    0.150
   core_clk  u_core/g_lane[3].u_lane/u_clock_gate.u_cell  306    2.858   2.900   2.875    0.042
   core_clk  u_core/u_coef_engine/u_clock_gate.u_cell     168    2.645   2.692   2.667    0.047
   FAIL core_clk insertion 2.900 ns over its budget of 2.800 ns
   FAIL core_clk skew 0.551 ns over its budget of 0.350 ns
   FAIL SRAM lead 0.726 ns outside 0.800 to 1.500 ns

The latest register is ``u_core/g_lane[3].u_lane/coefficient_q[10]``. Two
causes show on its clock path and on the tree's nets:

* The tree builder counts the clock inputs of clock gates and multiplexers
  among the macro sinks. Its core_clk tree for macros took 33 sinks: the 24
  SRAM clock pins, the five gates and four multiplexer inputs, clustered
  in groups of up to four within 1569 um. Each gate shares a leaf with SRAM
  clock pins, and the leaf buffer stands by the macros: lane 0's gate
  153 um from its leaf buffer, lane 1's 348 um, lane 2's 253 um, lane 3's
  549 um and the engine's 474 um. Lane 3's gate output switches 2.18 ns
  after the clock edge at the port, and its four-level gated tree takes
  0.6 ns more.
* The tree's root buffers stand at the centre of their sinks. The core_clk
  pad, on the west edge, drove 0.27 pF (its two root buffers 1.43 and
  1.45 mm away and the wire to them) with a 0.70 ns edge, and the pad and
  the root buffer took 0.29 and 0.69 ns. The mclk, tdm_bclk and spi_sclk
  pads drove 1.0 to 1.1 mm with edges of 0.44 to 0.48 ns.

The register tree below its root buffer, nine levels of ``sg13g2_buf_16``
at 0.12 to 0.16 ns each, reaches its registers at 2.349 to 2.724 ns on
its own.

2 T3: tree stage trials on R22's placement
==========================================

Each trial ran the tree stage (``do-cts``, 3 or 4 threads) on R22's
``3_place.odb`` with one change, and was read as above:

=====================================  ========  ========  =========
trial                                  latest    skew      SRAM lead
                                       (ns)      (ns)      (ns)
=====================================  ========  ========  =========
R22 as built                           2.900     0.551     0.726
macro clusters within 60 um            2.851     0.432     0.546
macro clusters within 150 um           3.038     0.620     0.545
buffer beside each clock pad           2.781     0.549     0.727
pad buffers and gates off SRAM leaves  2.626     0.395     0.660
=====================================  ========  ========  =========

With the macro clusters within 60 um the gates hang directly on upper
nets of the macro tree, with 112 to 385 um of wire, and the macro tree
gets later (SRAM clock pins at 2.04 to 2.22 ns), so the SRAM lead falls.
The pad buffer takes the core_clk pad's delay from 0.29 to 0.14 ns and
its edge to 0.13 ns, but the root buffer at the end of the 1.4 mm wire
still takes 0.57 ns with that wire on the placement estimate. With the
gates moved to the net above their leaf, each with a ``sg13g2_buf_8``
beside it (the feed of run R20), the gated
branches reach their registers at 2.277 to 2.626 ns against 2.232 to
2.607 ns for the registers without a gate. The last row is commit
792467a. The SRAM lead is the repair round's to set (specification
section 9).

3 E10: commit 792467a from R22's placement
==========================================

E10 ran commit 792467a's tree stage on R22's placed database and routed
it (``do-grt``, ``do-route``, 7 threads), then ran the repair round
(``flow/eco.tcl``, 8 threads).

Global routing ended with no overflow. Its timing repair left setup at
-0.103 ns (``u_tdm.frame_index[6]``, from ``tdm_fsync``; R22: +0.042 ns)
and needed 118 hold buffers (R22: 219). Detailed routing ended with no
violation. Before the repair round:

.. code-block:: text

   eco before slow setup  -0.182 tns   -0.924 hold  -0.104 tns  -0.661 slew 14+69   cap 2+69    fanout 19+0
   eco before fast setup   1.182 tns    0.000 hold  -0.060 tns  -0.431 slew 0+69    cap 0+69    fanout 19+0
   eco balance core_clk latest 2.520 ns, target 2.320 ns, 98 subtrees delayed with 216 buffers
   eco balance mclk     latest 2.743 ns, target 2.443 ns, 37 subtrees delayed with 38 buffers
   eco balance core_clk latest 2.713 ns, target 2.513 ns, 104 subtrees delayed with 166 buffers
   eco lead core_clk SRAM mean 1.711 ns, register mean 2.463 ns, lead 0.752 ns, shift 0.116 ns, 6 subtrees delayed with 6 buffers
   eco tdm_bclk input slack -0.154 ns, latest 2.196 ns, delay 0.304 ns with 3 buffers

On the routed wires the latest core_clk register came to 2.520 ns with
the derate (2.40 ns without), against R22's 3.040 ns. The balance's first
pass then made the clock's latest register later by itself: the second
pass measured 2.713 ns and lifted the tree again. Run E11, the round up
to its first report with a trial change, took out every balance buffer
that took its subtree past the room below the latest register (6 of
216): the second
pass still measured 2.715 ns, so overshoot of the delay chains is not what
moves the latest register. Each net that the balance splits is estimated
from placement afterwards, slower than its extracted wire (specification
section 9), and that is the likely cause; it was not checked.

E10's round then stopped in its first global route, after the repairs and
their legalization, on a net of the tree builder's non-default rule:

.. code-block:: text

   [ERROR GRT-0183] Net clknet_0_core_clk_in: heap underflow during 3D maze routing.
   Error: eco.tcl, 723 GRT-0183

``clknet_0_core_clk_in`` is the macro tree's root net, to which the
multiplexer test inputs are moved and on which the capture clock's
balance puts its delay. The tree builder gives its root and trunk nets a
non-default rule (47 nets in E10, 44 in R22). Run E12 ran E10's round
again with the rule taken off every net at its start.

With the rule off, E12's first global route and detailed routing passed
(no router violation after its antenna rounds), and the round's own
figures after that routing were:

.. code-block:: text

   eco after  slow setup   0.181 tns    0.000 hold  -0.308 tns  -0.464 slew 0+69    cap 1+69    fanout 19+0
   eco after  fast setup   1.304 tns    0.000 hold  -0.170 tns  -0.969 slew 0+69    cap 0+69    fanout 19+0
   eco register spread core_clk 0.550 ns, window 0.300 ns
   eco balance core_clk latest 2.910 ns, target 2.610 ns, 19 subtrees delayed with 23 buffers
   eco last repair 1: hold -0.308 ns, repaired to 0.050 ns on the extracted wires

The hold miss is ``spi_mosi`` into ``u_spi.address_q[0]`` (-0.308 ns at
slow, -0.170 ns at fast), the endpoint that R20 could not repair; the
first of the last rounds repaired it to +0.050 ns on the extracted wires,
before its routing. On that database (``6_1_fill.odb`` after the first
routing, with the round's slow-corner extraction):

.. code-block:: text

   core_clk  flops    3167   2.274   2.794   2.534    0.521
   core_clk  SRAM     24     1.220   1.788   1.557    0.568
   core_clk  pad                                          1774   2.463   2.794   2.642    0.331
   core_clk  u_core/g_lane[0].u_lane/u_clock_gate.u_cell  307    2.274   2.307   2.287    0.034
   core_clk  u_core/g_lane[3].u_lane/u_clock_gate.u_cell  306    2.327   2.486   2.427    0.160
   core_clk  u_core/u_coef_engine/u_clock_gate.u_cell     168    2.435   2.455   2.446    0.020
   The SRAM clock pins lead the core_clk registers by 0.976 ns (means).
   FAIL core_clk skew 0.521 ns over its budget of 0.350 ns

The latest core_clk register is 2.794 ns against the 2.8 ns budget (R22,
one round later: 3.392 ns), and the gated branches now come before the
registers without a gate, which the balance lifted. The skew is for the
last rounds to close. The first of them delayed 19 subtrees with 23
buffers, repaired hold on the extracted wires, and routed the 35 nets that
it changed with no router violation. After it:

.. code-block:: text

   eco after  slow setup   0.106 tns    0.000 hold   0.135 tns   0.000 slew 0+69    cap 0+69    fanout 21+0
   eco after  fast setup   1.241 tns    0.000 hold  -0.030 tns  -0.066 slew 0+69    cap 0+69    fanout 21+0
   eco register spread core_clk 0.366 ns, window 0.300 ns
   eco balance core_clk latest 2.910 ns, target 2.610 ns, 1 subtrees delayed with 1 buffers
   eco last repair 2: hold 0.025 ns, repaired to 0.046 ns on the extracted wires
   eco last repair 2: nets rerouted 16

The latest core_clk register held at 2.910 ns with the derate (2.77 ns
without) through the first of the last rounds, where R22's rose from
3.523 to 3.537 ns, and the second round's incremental global route
passed. E12 was stopped in that round's detailed routing, at the end of
the session that ran it, so its last figures, final database, GDS and
sign-off were not reached.

4 E9: R22's repair round, traced
================================

E9 ran R22's repair round again on R22's routed database, with a copy of
``flow/eco.tcl`` that only adds reports and databases around the last
rounds' legalization and incremental global route. Its figures came
within 2 ps of R22's up to the same error:

.. code-block:: text

   eco balance core_clk latest 3.537 ns, target 3.237 ns, 13 subtrees delayed with 13 buffers
   eco last repair 2: setup -0.009 ns after the balance, repaired to 0.202 ns
   eco last repair 2: hold -0.105 ns, repaired to 0.018 ns on the extracted wires
   GRT FAILED: GRT-0116

The second of the last rounds added 10 hold delay cells
(``sg13g2_dlygate4sd3_1``) and 13 balance buffers. The hold repair put
``u_core/hold10198`` at (1365.6, 1152.9) um, inside the placement blockage
around ``u_hist3`` (1340.88 to 2083.71 by 977.92 to 1154.89 um), and the
legalizer moved it 152.6 um to (1243.2, 1183.1). The incremental global
route rerouted 31 nets (42 routed in all), and run again from the same
placement with congestion allowed it left an overflow of one track on one
Metal4 vertical edge; without that, it stops with GRT-0116. The global
route markers that the database then holds (9) lie in one column of global
cells at x = 1008.0 to 1015.2 um, y = 1202.4 to 1353.6 um, between
``u_hist2`` and ``u_hist0``, with usages (200 tracks) that do not match
the router's report of one; which of the two to read was not traced. A fresh
global route at the start of the round, in place of the state carried
from the round's first global route, gave the same error, so the state
carried through the rounds is not the cause. Which net crosses that
column, and why the router gives it no other way, was not traced, and the
round is not mended for it.

R22's tree after the first of its last rounds (``6_1_fill.odb`` with the
round's slow-corner extraction) shows where the round's 3.5 ns came from:
the whole core_clk tree stood at 3.03 to 3.39 ns without derate, lane 3,
the latest branch before the round, at 3.03 to 3.08 ns. The latest
register, ``u_coef_engine/bank_address[29]``, hangs below a balance chain
of six ``sg13g2_buf_2`` that took 1.0 ns on the routed wires (0.11 to
0.22 ns each), its buffers legalized 7 to 41 um apart.

5 What was not run
==================

No run here reached a final database, GDS or sign-off. The trials of T3
ran at 3 and 4 threads, and E10's routing at 7, so their databases are not
those that ``make signoff`` at 8 threads would build. The core_clk
insertion budget and TM2.bR on a finished layout therefore stay open.
