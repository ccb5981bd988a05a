###########################################
P4 and P5: placement along the data flow
###########################################

Runs P4 and P5 took the frozen RTL through the flow with the units placed in
their bands (specification section 8.2) and the wire parasitics of run E1.
P4 used the stock tree builder and was routed. P5 added the capture flops
fixed at their pins, the reset trees and a clock tree builder of the
project's own, and was stopped after the tree. Both ran at 8 threads from the
working tree of commit 3894767, before the placement work was committed in
e2ef746. Timing below is func mode, one corner a session
(``scripts/stage_timing.tcl``).

1 Cause
=======

In R2 the units lay in scattered blobs and lane 1 was spread over both
sides of ``u_hist1``. The worst nets, lane 1's multiplier among them, ran
around the macro on Metal5 and carried 240 to 300 fF, so slow-corner setup
missed by 2.644 ns (runs E1 and R2). Nothing in the flow tied a unit to the
macro that it reads.

2 Fix
=====

Cells are found by hierarchy: kept modules by path, merged ones by the
prefix of their registers, and their gates by the units of the registers
they connect to (50,098 of 50,133 cells). Each unit has a band, and global
placement starts from every unit spread at random over its band. The
placer's fence regions were tried first and stopped with these lines:

.. code-block:: text

   [INFO GPL-0017] Fixed instances area:       1244090.534 um^2
   [INFO GPL-0019] Utilization:                    -0.574 %
   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

Each region counted every macro of the core as its own fixed area. With the
placer's timing and routability passes on, the band start was undone: the
halfband moved into the lane band and lane 1 spread over ``u_hist1``. With
both off, global placement took 10 s and kept the bands.

3 Results
=========

The table below compares R2 with the routed P4.

=====================================  ===============  ==================
Figure                                 R2 (cfb01eb)     P4
=====================================  ===============  ==================
setup, slow, functional groups         -2.644 ns        met (+0.31 ns at
                                                        global route)
setup, slow, reset recovery            met              -0.35 ns
hold, fast                             -0.072 ns        -0.02 ns
hold, typical                          -0.017 ns        +0.05 ns
routed wire                            3.39 m           3.10 m
router violations                      0                0
units within their band               6 of 15          14 of 15
=====================================  ===============  ==================

The one unit outside its band in P4 was the centre column. The engine and
frame control settled at its north end, in the channel between ``u_hist0``
and ``u_hist1`` (37% of their registers inside the band), drawn by the
bank data of ``u_coef0`` and ``u_coef1``, the tracker and the registers.
P5, with the capture flops fixed at both coefficient rows, gave the same.
The band now reaches up through that channel. The band check counts
registers only, leaves out those that drive SRAM pins, and fails a unit
with fewer than half of its registers within 20 um of its band.

The only setup miss left in P4 was the recovery path of ``rst_core_n``,
which repair_design had built as a chain of nine buf_1 and buf_2 cells
(10.4 ns from the reset synchronizer). In P5 the reset trees
(``flow/reset_tree.tcl``, four levels of buf_16 and buf_4) met recovery by
+4.3 ns at the slow corner after the tree.

P5's own clock tree met the budgets of section 9.1 on placement estimates,
with 0.29 ns of core_clk skew, but in the capture view it put the MCLK
registers about 3 ns behind the core_clk registers through the test
multiplexers:

.. code-block:: text

   u_core/u_tracker/position_q[24]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    5.95    4.45   -1.50 (VIOLATED)
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   worst slack max -3.97

Hold repair strung 45 rebuffer cells on the configuration path from the
registers to the tracker, which then missed its 8.695 ns crossing bound by
3.97 ns. That builder is not used, and the flow keeps the stock builder.
P4's stock trees miss the budgets of section 9.1 (core_clk skew 0.550 ns,
mclk insertion 3.545 ns) and put 30 of 7,351 clock pins over 150 ps at the
slow corner, worst 515 ps at ``u_core/u_hist2/u_macro/B_CLK``.

4 Not checked
=============

P4 was not run through sign-off, and P5 was not routed. The P4 figures come
from the flow's own extraction (``6_final.spef``) with the corner scale of
``flow/set_rc.tcl`` left out, so they are nominal wire capacitance.
