###############################################
R6 and R7: sign-off with the repair round
###############################################

Runs R6 and R7 are ``make signoff`` with the repair round on the routed
database (``make eco``, ``runs/e2_routed_repair.rst``) at 8 threads, each
from a clone of its own with an empty build folder. Neither clone stayed at
one commit from start to end, and the reason is given with each run. In
both, the commit that the clone moved to changed only ``flow/eco.tcl``,
which the repair round alone reads, or files that no stage reads, so the
stages up to the routed database are those that a checkout of the final
commit builds.

1 R6
====

R6 was cloned at commit c1ed30a, whose SDC times scan_en against the test
clock for hold in the flow's view, and ran ``make route``. Its clone was
then brought to commit 1782344, which adds the repair round, and ran
``make signoff``. Its verdict was:

.. code-block:: text

   SIGNOFF FAIL asrc_chip (not signed off): 16 passed; failed: gatesim, equiv,
   rtl, structure, crossings, power, ir, parasitics, clocks, electrical,
   record; open: routing, slack

The flow now repaired the scan_en hold itself: the round read +0.185 ns of
hold at slow before it started, where R5's database read -0.097 ns. The
round met slew at every pin, and the capacitance misses fell to the 32
element ports and 9 pads of the board load, so the pending rows for clock
slew and electrical slew failed as stale. Seven checks failed on one
naming fault of the round:

.. code-block:: text

   error run: yosys exited with 1: final.v:110610: ERROR: Cannot add cell
   `\u_core/eco_clock_sink8292' because a signal with the same name was
   already created at final.v:60619.7-60619.33!

The clock sink buffers and their nets shared one base name, and the numbers
that made them unique gave a net the name of a buffer. Yosys refused the
netlist, and the SPEF reader took that net's nodes for pins of the buffer,
so ``parasitics`` found 12 nets without parasitics. Commit a9f09b2 gives the
nets a name of their own and also buffers the drivers of nets that the
resizer leaves over their capacitance limit.

Hold missed by 0.003 ns at one endpoint in every mode at the fast corner:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.002634 ns (at least 0),
   u_core/u_tracker/error_q[20]$_DFFE_PN0P_/Q to
   u_core/u_tracker/position_q[19]$_DFF_PN0_/SCD; 1 of 16116 endpoints miss

The round had left this endpoint at +0.100 ns, its margin. A clock sink
buffer on ``u_frame_timer.reacquire`` had split the mclk tree net
``clknet_7_32_0`` above the capture flop's leaf. The round timed that net
on its global-route estimate. Routed, it carried 310 fF, the leaf buffer
took 0.35 ns, and the capture edge came 0.1 ns later than
estimated. A trial of commit a9f09b2's round on R6's routed database gave
the same -0.003 ns, so the margin went to 0.15 ns (commit 5a15220).

DRC and LVS passed on the repaired layout, as did placement, antennas, the
grid, routing apart from its tool row, and setup (+0.564 ns at slow).

2 R7
====

R7 was cloned at commit a9f09b2 and started ``make signoff`` at 16:24. At
16:40, during the clock tree stage, its clone was brought to commit
5a15220, which changes only the hold margin in ``flow/eco.tcl``. The flow
reached the routed database in 49 minutes, the repair round took 15, and
sign-off 47 minutes, most of it DRC. Its verdict, with the pending rows and
figures of its commit, was:

.. code-block:: text

   SIGNOFF FAIL asrc_chip (not signed off): 24 passed; failed: slack, clocks,
   electrical, record; open: routing

Nothing failed in slack or clocks but the pending rows of R5's misses:

.. code-block:: text

   fail pending/hold/func/*: nothing fails under the pending row
   asrc_chip:slack:hold/func/*: remove the row
   fail pending/slew/*: nothing fails under the pending row
   asrc_chip:clocks:slew/*: remove the row

Setup and hold were met in every mode and corner, +0.535 ns of setup at
slow and +0.079 ns of hold at fast. The worst clock pin was 84 ps at the
typical corner, against 150 ps. No pin was over its slew limit. One
internal pin remained over its capacitance limit:

.. code-block:: text

   u_core/u_coef_engine/wire8209/X       300.000000  349.846741  -49.846737 (VIOLATED)

This is a buf_1 that repair_design put on the 1.1 mm coefficient engine
net of run E2. The round read it within the limit, and the routed wire came
out longer. The other 41 capacitance pins are the board load on the
element ports and pads, as before. ``record`` failed on the figures of R5.

After the run, ``signoff run --record`` of the checks that give the
figures renewed ``runs/signoff.csv`` from R7's build, and ``signoff/pending``
was renewed to R7's misses. A second ``signoff run --only`` of size,
placement, bench, slack, constrained, exceptions, power, routing, clocks,
electrical and record on the same build gave:

.. code-block:: text

   SIGNOFF PARTIAL asrc_chip (not signed off): 9 passed; open: routing,
   electrical

with ``record`` passing, 17 of 17 figures. ``lock`` reads as not applicable
in a clone outside the project's folder. ``signoff lock`` in the project
passes.

The own checks passed (scan flush, four-state reset, grid current,
floorplan, density, SRAM capture) except ``clock-trees``, which misses the
budgets of specification section 9.1 and is listed. It also counts one
core_clk leaf net at 10 pins, 5 of them antenna diodes from the round's
antenna repair, which it counts as fanout and sign-off does not.
``make handoff`` on R7's build read every view back, 98 checks passed.

3 Before and after
==================

The table below compares R5 with R6 and R7, as sign-off measured them.

======================================  ============  ============  ============
Figure                                  R5            R6            R7
======================================  ============  ============  ============
setup, slow (ns)                        +0.487        +0.564        +0.535
hold, worst over modes (ns)             -0.095        -0.003        +0.079
clock pins over 150 ps (typical)        14            0             0
pins over slew limit (slow)             36            0             0
internal pins over capacitance (slow)   7             0             1
routed wire (m)                         3.22          3.22          3.26
cell area (um2)                         1,024,909     1,028,621     1,034,814
power at the workload (mW)              39.8          not run       39.8
IR drop, worst rail                     0.33%         not run       0.33%
DRC, LVS                                clean         clean         clean
own checks passed                       6 of 7        4 of 7        6 of 7
======================================  ============  ============  ============

R6's power and IR drop did not run, and its gate-level simulation,
equivalence and crossing checks stopped, all on the netlist that Yosys
refused. Its scan flush and grid current checks missed on the same
netlist and on the missing IR report, and clock-trees missed its budgets.

4 Not checked
=============

Neither run stayed at one commit from clone to verdict, as said above. No
run has gone from a clone of commit 5a15220 to the verdict unchanged. The
net ``clone_1_u_core/u_sclk_mux.u_cell``, which the tree builder made, is
named with an escaped dot, and the repair round's OpenSTA session reads no
parasitics for it (STA-1650). Sign-off's own reading reported no such net.
