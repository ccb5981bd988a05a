###########################################################
R16 to R18: history write after a march, core_clk skew
###########################################################

Two faults were left after R15. With eight lanes, ``hist_writer`` lost the
newest frame of a memory test when the march ended while ``history_busy``
was high and the next frame arrived before it fell. On the layout, R15
missed the core_clk register skew budget of specification section 9.1
(0.398 ns against 0.35 ns at the slow corner).

E8 ran the repair round of commit 947726c alone on R15's routed database.
R16 and R17 are ``make signoff`` at 8 threads from clones of 947726c and
967d07f into empty build folders, every stage rebuilt. R16 was stopped in
its repair round. R18 is ``make signoff`` at 8 threads from a clone of
37873bf whose flow stages up to routing were copied from R17, since no
input of those stages differs between the two commits; the clone was
brought to a11e66b, which changed only ``runs/signoff.csv``,
``signoff/pending`` and the ``ci`` target of the Makefile, before its
sign-off started.

1 History write after a march
=============================

``frame_take`` loaded a pending frame in every cycle but the one in which a
waiting write was issued. After a march, with eight lanes, the write also
waits for ``history_busy``, and a frame that arrived in that wait replaced
the held index and samples before they were written. ``frame_take`` is now
``frame_pending && (memory_test_active || !write_pending_q)``, which is the
same function at four lanes. The test ``stalled`` in ``tb_resampler`` fails
on the old RTL and passes on the new one:

.. code-block:: text

   ERROR: channel 0 history word 4 holds 800000, expected 1a04fb
   ERROR: channel 1 history word 4 holds 7fffff, expected 2a04fb
   ERROR: channel 2 history word 4 holds 800000, expected 3a04fb
   ERROR: channel 3 history word 4 holds 000001, expected 4a04fb
   FAIL: 4 errors

The netlist at four lanes is not the same as R15's (1_2_yosys.v differs
beyond its source paths), so every stage was rebuilt.

2 Why the u_coef2 capture flops came out early
===============================================

The balance did delay the ``u_coef2`` capture flops: each of the five leaf
buffers on ``clknet_6_0__leaf_core_clk_in_regs`` got a ``buf_2`` ahead of it
(``eco_clock_delay8287`` to ``8291``). Each net that the balance splits is
then timed from its placement estimate, with the wire fit of
``flow/set_rc.tcl``, until it is routed. On R15's final database, with that
estimate in place of the extraction, the branch reads as follows at the
slow corner (arrival in ns):

.. code-block:: text

   pin                                     extracted  estimated
   clkbuf_6_0__f_core_clk_in_regs/X          1.971      2.734
   eco_clock_delay8287/A                     2.015      2.912
   eco_clock_delay8287/X                     2.193      3.176
   u_core/u_coef2/dout_q[0]$_DFF_PN0_/CLK    2.315      3.306

The split net costs 0.044 ns once routed and 0.178 ns on the estimate, and
the delay buffer behind it 0.178 ns against 0.264 ns. Over all 3,167
core_clk flops the estimate reads 0.77 ns later than the extraction on
average, but 0.98 ns later for the ``u_coef2`` capture flops, so the balance
counted about 0.2 ns of delay there that the routed wires do not give. They
ended at 2.315 ns, 0.17 ns under the register mean, and set the skew with
the latest register, ``u_hist3/u_collar.bist_wen`` at 2.714 ns.

3 Fix
=====

The round's last repair rounds already work on the extracted wires after
routing. Each of them now measures the register spread of core_clk and mclk
and, where it is over 0.30 ns or 0.35 ns (with the 5% late derate, 0.286 ns
and 0.333 ns without it), runs the balance again with that window. The
changed nets are routed, extracted and measured again in the next round
(commit 947726c). R16 and R17 led to two more changes of the round, each
described below: the delay at the tdm_bclk multiplexer is sized from the TDM
input slack (commit 967d07f), and the last rounds give every clock pin over
150 ps at the slow corner a buffer of its own (commit 37873bf).

4 E8: the round of 947726c on R15's routed database
===================================================

Figures from ``scripts/clock_tree_report.tcl`` at the slow corner on each
round's own extraction (``after_slow.spef``), which reads about 0.03 ns more
skew than the flow's final SPEF:

.. code-block:: text

   eco register spread core_clk 0.452 ns, window 0.300 ns
   eco balance core_clk latest 2.916 ns, target 2.616 ns, 16 subtrees delayed with 16 buffers
   eco register spread core_clk 0.349 ns, window 0.300 ns
   eco balance core_clk latest 2.917 ns, target 2.617 ns, 4 subtrees delayed with 4 buffers

The table compares R15's round with E8's.

==========================  ========  ========
Figure (slow corner)        R15       E8
==========================  ========  ========
core_clk skew (ns)          0.423     0.277
core_clk earliest flop      2.373     2.518
core_clk latest flop        2.796     2.795
mclk skew (ns)              0.401     0.309
tdm_bclk skew (ns)          0.104     0.108
SRAM lead (ns)              0.919     0.986
worst setup, round (ns)     +0.068    +0.069
worst hold, round (ns)      +0.025    +0.025
==========================  ========  ========

The first pass came 30% short of its target, as the estimate predicts, and
the second closed most of the rest. Every other figure stayed where it was.

5 R16: a new netlist, and the TDM delay
=======================================

R16 rebuilt every stage, since the netlist changed. Routing ended with no
overflow and no router violation. The round began with the TDM inputs at
-0.374 ns of setup at the slow corner, and the fixed 0.25 ns of delay at
the tdm_bclk multiplexer no longer covered it. After the round's routing it read:

.. code-block:: text

   eco after  slow setup  -0.004  (tdm_fsync to u_tdm.frame_index[6])
   eco after  fast hold   -0.014  (spi_mosi to u_spi.address_q[0])
   eco register spread core_clk 0.440 ns, window 0.300 ns
   eco register spread mclk     0.290 ns, window 0.350 ns

R16 was stopped in its last repair round. Commit 967d07f sizes the delay at
the tdm_bclk multiplexer from the worst TDM input setup slack at the slow
corner, so that it lifts that path to +0.15 ns before the setup repair, with
at least 0.25 ns and with the latest TDM register at no more than 2.55 ns on
the round's estimate. The last rounds, up to three, also run where slow
setup is below 0.02 ns, and repair setup there; their hold repair keeps
0.02 ns of setup margin, since the ``spi_mosi`` window is 1.64 ns wide at
the slow corner.

6 R17: skew met, three SRAM clock pins slow
===========================================

R17 was started twice. The machine of the first start was replaced during
its repair round, and the second start, from an empty build folder, is the
one reported here. Routing ended with no overflow and no router violation.
The round's lines:

.. code-block:: text

   eco lead core_clk SRAM mean 1.634 ns, register mean 2.363 ns, lead 0.729 ns, shift 0.171 ns, 6 subtrees delayed with 11 buffers
   eco tdm_bclk input slack -0.383 ns, latest 2.204 ns, delay 0.473 ns with 4 buffers
   eco after  slow setup   0.090 tns    0.000 hold   0.042
   eco after  fast setup   1.220 tns    0.000 hold  -0.014
   eco register spread core_clk 0.388 ns, window 0.300 ns
   eco balance core_clk latest 2.877 ns, target 2.577 ns, 11 subtrees delayed with 11 buffers
   eco last repair 1: hold -0.014 ns, repaired to 0.051 ns on the extracted wires
   eco after  slow setup   0.030 tns    0.000 hold   0.224
   eco after  fast setup   1.189 tns    0.000 hold   0.048
   eco register spread core_clk 0.300 ns, window 0.300 ns

``scripts/clock_tree_report.tcl`` on the final database and SPEF at the slow
corner:

.. code-block:: text

   core_clk  flops    3167   2.403   2.693   2.540    0.290
   mclk      flops    3838   2.359   2.633   2.493    0.274
   tdm_bclk  flops    214    2.379   2.524   2.437    0.145
   spi_sclk  flops    90     1.563   1.575   1.570    0.013
   The SRAM clock pins lead the core_clk registers by 0.997 ns (means).
   FAIL 3 of 7350 clock pins over the slew limit of 150 ps, worst 181 ps at u_core/u_coef3/u_macro/A_CLK

The core_clk register skew met its budget, and so did every insertion
delay, skew and the SRAM lead, but the functional clock pins of three
coefficient SRAMs were over the 150 ps clock-pin slew of section 9.1 at the
slow corner: ``u_coef3`` 181 ps, ``u_coef2`` 174 ps and ``u_coef1`` 168 ps.
Each sits on a leaf net of the SRAM tree (a ``buf_16``) with other clock
pins that the round's first pass had buffered, the SRAM test clock pins and
the clock pins of the history SRAM beside it, and on ``u_coef1``'s net a
delay buffer of the lane 1 clock gate. The round judges the pins once,
before it routes. Once those buffers were placed and the nets routed again,
the leaf nets grew from 0.197 to 0.205 pF to 0.220 to 0.243 pF in the final
SPEF, and the pins left on them slowed past the limit. Commit 37873bf
measures every clock pin again in the last rounds, on the extracted wires,
and buffers those over 150 ps.

R17's verdict was SIGNOFF FAIL on ``record`` alone. 26 checks passed, among
them DRC, LVS, IR drop, equivalence, gate-level simulation with the memory
test, crossings, clocks, slack in every mode and corner, and the goals;
routing and electrical stayed open on their listed rows; and ``record``
failed on the count of excepted endpoints, 18,357 against R15's 18,367 in
``runs/signoff.csv``, since the netlist had changed. ``signoff run
--record`` of the parasitics, slack and exceptions checks on R17's layout
then wrote its setup slack (+0.030 ns), hold slack (+0.048 ns) and
excepted endpoints to the file (commit ba69b6e); its other figures lie
within 2% of the file's.

Of the project checks, five passed. ``make clock-trees`` missed on the
three SRAM clock pins, and ``make floorplan-final`` missed on one unit
band, which was not listed:

.. code-block:: text

   FAIL unit_centre: 352 of 757 registers (46.5%, SRAM pin drivers aside) within 20 um of band 1002 1195 1589 1752

The placed database gives the same line, so ``make check-floorplan``,
which CI runs, misses too; R15's placement passed it. Most registers of
``coef_engine`` and ``frame_ctrl`` settled north of the band, towards the
coefficient SRAMs ``u_coef0`` and ``u_coef1``, as they did in run P4
before the band was widened (``runs/p4_unit_placement.rst``). A change of
the placement would rebuild every stage from placement on; it is not made
in this round. Both checks are listed in ``signoff/pending`` (commit
a11e66b), and ``make ci`` runs the placed check through
``scripts/run_own_checks.py``, which reports a listed miss, and fails on an
unlisted one or on a listed row that passes, as ``make signoff`` does for
its project checks.

7 R18
=====

R18 ran the round of commit 37873bf on R17's routed database, in a clone
whose flow stages up to routing were copied from R17. The clone was brought
to a11e66b before sign-off started. The round is R17's up to its first
routing, line for line. Its last rounds then read:

.. code-block:: text

   eco register spread core_clk 0.388 ns, window 0.300 ns
   eco clock pins over 150 ps: 3
   eco last repair 1: clock sink buffers 3
   eco balance core_clk latest 2.817 ns, target 2.517 ns, 5 subtrees delayed with 5 buffers
   eco last repair 1: hold -0.014 ns, repaired to 0.051 ns on the extracted wires
   eco register spread core_clk 0.372 ns, window 0.300 ns
   eco balance core_clk latest 2.893 ns, target 2.593 ns, 11 subtrees delayed with 11 buffers
   eco last repair 2: hold 0.026 ns, repaired to 0.056 ns on the extracted wires
   eco register spread core_clk 0.305 ns, window 0.300 ns
   eco balance core_clk latest 2.894 ns, target 2.594 ns, 3 subtrees delayed with 3 buffers
   eco after  slow setup   0.030 tns    0.000 hold   0.210
   eco after  fast setup   1.189 tns    0.000 hold   0.048
   eco cells added 1268 diodes 60 resized 7 router violations 0 antenna rounds 6 last repair rounds 3

The three sink buffers made the SRAM leaves later and the registers that
share the SRAM tree's nets, so the first balance found a lower latest
register (2.817 ns against R17's 2.877 ns) and delayed only five subtrees.
It took three rounds to bring the spread under the window, the most that
the round runs; the spread after the third balance was not measured by the
round, and ``make clock-trees`` on the final database reads it below.

``scripts/clock_tree_report.tcl`` on the final database and SPEF at the slow
corner (``make clock-trees``):

.. code-block:: text

   core_clk  flops    3167   2.426   2.698   2.536    0.272
   core_clk  SRAM     24     1.322   1.831   1.557    0.510
   mclk      flops    3838   2.359   2.633   2.493    0.274
   tdm_bclk  flops    214    2.379   2.523   2.437    0.144
   spi_sclk  flops    90     1.563   1.575   1.570    0.013
   core_clk  964      228          16      8           135
   The SRAM clock pins lead the core_clk registers by 0.979 ns (means).

Every budget of section 9.1 is met at the slow corner: core_clk register
skew 0.272 ns against 0.35 ns, latest register 2.698 ns against 2.8 ns, and
no clock pin over 150 ps (worst 135 ps). The fast corner passes too. The
TDM inputs keep +0.137 ns of setup at slow (R15: +0.120 ns) and ``spi_mosi``
+0.030 ns of setup at slow and +0.057 ns of hold at fast (R15: +0.069 ns
and +0.025 ns), read with OpenSTA on sign-off's database, libraries and
extraction. The TDM margin is kept; the ``spi_mosi`` setup margin is not:
it is 0.039 ns below R15's, and its hold margin 0.032 ns above. The first
of the last rounds repaired hold at the fast corner from -0.014 ns to
+0.051 ns with 0.02 ns of setup margin, and the round's slow setup fell
from +0.090 ns to +0.030 ns in the same round. The round's reports of that
round were written over by the next ones, so the path of the -0.014 ns is
not kept; in R16, with the same netlist and routing, it was ``spi_mosi``
into ``u_spi.address_q[0]``.
The two margins add up to 0.087 ns against R15's 0.094 ns of the 1.64 ns
window that the pin has at the slow corner.

R18's verdict was SIGNOFF OPEN, which is not signed off: 27 checks passed,
among them DRC, LVS, IR drop, equivalence, gate-level simulation with the
memory test, crossings, clocks, slack in every mode and corner, ``record``
and the goals, and routing and electrical failed only on their listed rows.

.. code-block:: text

   figures: bench_latency=142 bench_underruns=0 bench_frames=136 synth_cells=52851 die_area_um2=6.7241e+06 core_area_um2=3.261e+06 cell_area_um2=1.0352e+06 wire_length_um=3.2192e+06 power_mw=39.245 period_ns=8.695 setup_slack_ns=0.029729 hold_slack_ns=0.047928
   SIGNOFF OPEN asrc_chip (not signed off): 27 passed; open: routing, electrical; not applicable: lock, frozen, rebuilt, levels, faults
   check                verdict        exit  seconds  log
   scan-shift           pass              0      113  build/checks/scan-shift.log
   reset-xcheck         pass              0        1  build/checks/reset-xcheck.log
   clock-trees          pass              0      155  build/checks/clock-trees.log
   grid-current         pass              0       54  build/checks/grid-current.log
   floorplan-final      miss, pending     2        6  build/checks/floorplan-final.log
   density              pass              0      308  build/checks/density.log
   sram-capture         pass              0        1  build/checks/sram-capture.log

``lock`` was not applicable, since the clone stood in a folder without the
locked files beside it; ``signoff lock`` in the working tree compares them
(LOCK PASS). The worst setup slack is +0.030 ns at slow (``spi_mosi``), the
worst hold slack +0.048 ns at fast in shift mode (a TDM sample register into
the history write data) and +0.057 ns in func mode (``spi_mosi``). The
capacitance rows are the board load at the 32 element ports and nine pads,
as before, and the routing row the pads' pin shapes on TopMetal2.

``make handoff`` then ran in a copy of R18's clone and build folder. Its
readback passed 98 checks and failed none, and OpenSTA on the hand-off
views gave sign-off's worst slacks (+0.030 ns setup at slow, +0.048 ns hold
at fast in shift mode). Its filled GDS equals R18's record for record, apart
from the dates in the library and cell headers.

8 What stays open
=================

- The centre unit band of the floorplan check (46.5% against half), from
  the placement of the new netlist, listed for ``make check-floorplan``
  and ``make floorplan-final``.
- The ``spi_mosi`` setup margin: +0.030 ns against R15's +0.069 ns, with
  +0.057 ns of hold against +0.025 ns.
- The electrical and routing rows of ``signoff/pending``, as before.
