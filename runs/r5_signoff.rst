######################################################
R3 to R5: sign-off of the chip placed by the data flow
######################################################

Runs R3 and R5 are ``make signoff`` from clean checkouts of commits e2ef746
and 00425e4, at 8 threads, each in its own build folder. R4 (commit 9bc895c)
was stopped in detailed routing. Every mode and corner was timed by
sign-off with its own extraction.

1 R3
====

R3 was the first sign-off of the unit placement, the fitted parasitics, the
reset trees and three-corner repair. Its verdict was:

.. code-block:: text

   SIGNOFF FAIL asrc_chip (not signed off): 24 passed; failed: slack, record;
   open: routing, clocks, electrical

Hold passed in every mode and corner, so the three hold rows of
``signoff/pending`` failed as stale. Setup missed by 0.670 ns at the slow
corner on 16 endpoints, all on one crossing:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.66972 ns (at least 0),
   u_core/u_regs.loop_config[4]$_DFFE_PN0P_/Q to u_core/u_tracker/rate_q[2]$_DFFE_PN0P_/D

The path from the loop gains to the tracker's rate held a chain of 45
rebuffer cells that setup repair had strung on it after the tree. It was
bounded by the core_clk period like every crossing from core_clk to mclk,
but these words change only while the MCLK domain is in soft reset. The SDC
now bounds them by one MCLK period (commits 20524a7 and 6b8e7c6), and global
route then read +0.19 ns at slow.

Nineteen clock pins were over 150 ps at the typical corner, worst 338 ps at
``u_core/u_tracker/position_q[12]``, a register that the tree builder had
left on an upper level of the mclk tree. ``flow/clock_sinks.tcl`` gives such
pins a buffer of their own after the tree. Electrical misses were 10 slew
pins at slow (worst 3.27 ns on a halfband net with an antenna diode), the
slew of ``u_core/u_hist2/u_macro/B_CLK`` at the typical and fast corners,
and the board load on the element and MISO pads.

2 R4
====

R4 added the clock sink buffers on every clock pin, the SRAM clock pins
included. At global route the SRAM clocks came 0.25 ns after the registers
that drive the SRAM inputs, instead of about 1 ns before them:

.. code-block:: text

   u_core/u_coef3/u_macro/A_DIN[22] (RM_IHPSG13_1P_512x64_c2_bm_bist)    3.75    3.22   -0.54 (VIOLATED)

The flow's own repair view read +0.05 ns there and did not repair it. R4 was
stopped, and the SRAM clock pins were taken out of the sink buffering.

3 R5
====

R5 carried the MCLK bound for the static words and the sink buffers on
register clock pins only. Its verdict, with the pending rows of its own
commit, was:

.. code-block:: text

   SIGNOFF FAIL asrc_chip (not signed off): 24 passed; failed: slack, record;
   open: routing, clocks, electrical

Setup was met in every mode and corner (+0.487 ns at slow), so the listed
setup row failed as stale:

.. code-block:: text

   fail pending/setup/*/slow_1p08V_125C: nothing fails under the pending row
   asrc_chip:slack:setup/*/slow_1p08V_125C: remove the row
   fail hold/func/fast_1p32V_m40C: -0.016974 ns (at least 0), u_core/u_coef2/dout_q[47]$_DFF_PN0_/Q
   to u_core/u_coef_engine/bank_write_data[143]$_DFFE_PN0P_/SCD; 3 of 16116 endpoints miss
   fail hold/shift/slow_1p08V_125C: -0.09492 ns (at least 0), scan_en to
   u_core/u_mclk_reset.release_q$_DFF_PN0_/SCE; 1 of 23572 endpoints miss

Hold misses by 0.017 ns at three endpoints at the fast corner and by
0.095 ns at one scan enable pin at the slow corner. The flow's three-corner
view read all four as met within its 0.05 ns margin. Fourteen clock pins
stayed over 150 ps at the typical corner (worst 228 ps at
``u_core/u_tdm.frame_index[1]``): the sink buffers took the worst from
338 ps, but routing pushed pins past the limit that placement had shown
below 0.12 ns at slow. The sink buffers also widened core_clk skew to
0.802 ns (0.461 ns in R3), which ``make clock-trees`` reports against the
0.35 ns budget. Thirty-six pins at slow are over their slew limit, worst
3.96 ns on ``u_core/u_hb/_0060_``, where one a21oi_1 drives 0.27 pF of
routed wire. Nothing repairs the routed database yet.

``record`` failed because ``runs/signoff.csv`` held R2's figures. After the
run, ``signoff run --record`` on R5's build for the checks that give the
figures renewed it, and ``signoff/pending`` was renewed to R5's misses.
A second ``signoff run --only`` of slack, clocks, electrical, routing and
record (with the checks that give the recorded figures) on the same build,
with those files, gave:

.. code-block:: text

   SIGNOFF PARTIAL asrc_chip (not signed off): 7 passed; open: routing, slack,
   clocks, electrical

with ``record`` passing, 17 of 17 figures.

The own checks passed (scan flush, four-state reset, grid current,
floorplan with every unit in its band, density, SRAM capture) except
``clock-trees``, which is listed.

4 Before and after
==================

The table below compares R2 with R3 and R5, as sign-off measured them.

======================================  ============  ============  ============
Figure                                  R2            R3            R5
======================================  ============  ============  ============
setup, slow (ns)                        -2.644        -0.670        +0.487
hold, worst over modes (ns)             -1.627        +0.014        -0.095
clock pins over 150 ps (typical)        73            19            14
pins over slew limit (slow)             194           10            36
pins over capacitance limit (slow)      136           47            48
routed wire (m)                         3.39          3.19          3.22
cell area (um2)                         991,403       1,021,300     1,024,900
power at the workload (mW)              39.5          39.6          39.8
IR drop, worst rail                     0.27%         0.33%         0.33%
DRC, LVS                                clean         clean         clean
own checks passed                       6 of 6        5 of 7        6 of 7
======================================  ============  ============  ============

5 Not checked
=============

The scripted repair stage on the routed database was not run in R3 or R5.
