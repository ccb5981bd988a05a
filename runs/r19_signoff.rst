###################################################
P6 to P8 and R19: the centre unit back in its band
###################################################

Since the ``hist_writer`` change (commit 6c14e6c), the placement missed the
floorplan check on the centre unit. R17 and R18, one placement, gave in
``make check-floorplan`` and ``make floorplan-final``:

.. code-block:: text

   FAIL unit_centre: 352 of 757 registers (46.5%, SRAM pin drivers aside) within 20 um of band 1002 1195 1589 1752

P6 to P8 are placement trials (P6 at 8 threads, P7 and P8 at 7) on R17's
floorplan database, whose netlist R19 synthesizes again unchanged
(``1_2_yosys.v`` differs only in its source paths). R19 is ``make signoff`` at 8 threads from a clone of
commit 5e5676b into an empty build folder, every stage rebuilt.

1 Trace
=======

The registers that the check counts were sorted by module and by where they
lie on R17's placed database. The band's top edge is at y = 1,752 um, and
the north band above it runs from there to the coefficient strips at
1,947 um. Its west half (x under 1,296 um) is the band of the west units;
its east half holds no unit.

==================  =========  =======  ============  ============
Module              Counted    In band  North band,   North band,
                                        west half     east half
==================  =========  =======  ============  ============
``coef_engine``     255        28       36            186
``frame_ctrl``      242        117      110           15
``result_buffer``   200        200      0             0
``mbist_ctrl``      47         2        3             40
``hist_writer``     13         5        0             0
==================  =========  =======  ============  ============

Of the 186 engine registers in the east half, 137 are the coefficient
pipeline (``tap_a_q``, ``tap_r_q``, ``tap_c_q``, ``coef_m_q``,
``slope_m_q``, ``fraction_m_q``, ``product_q`` and 7 of the 20 broadcast
registers ``coefficient_first``) and most of the rest the coefficient
access registers (``coef_read_data``, ``access_data_q``), between y = 1,790
and 1,890 um. The 110 ``frame_ctrl`` registers in the west half are its
frame, underrun and window error counters, which the register bank reads,
and sit by it.

The pipeline's stage M selects one of four banks. Banks 0 and 1 sit in the
north row and banks 2 and 3 in the south row, and each of their 256 read
data nets runs from a capture flop fixed at its macro to the select, so the
sum of their lengths is the same anywhere between the two rows. The only
net that ties the pipeline to the lane band is the broadcast of the
coefficient, 20 nets of four pins. The decode takes the tap index, phase
and fraction from ``frame_ctrl`` and the edge slope from the register bank,
both north of the band, and the access registers talk to the register bank.
With the east half of the north band empty, those nets drew the pipeline
there. The start points are a smaller effect: the centre band reaches up
through the row 2 channel and over the history macros, and cells started
on the macros are pushed off their nearer edge.

2 Trials
========

P6 kept the start points off the macros and their keep-outs. P7 added the
hold of the broadcast registers at the centre of the four lanes (x =
1,295.7 um, y = 1,365.0 um, the axis of the row 2 channel and the line
between the upper and lower lanes) during global placement. P8 held the
broadcast registers and kept the start points as they were. Figures after
global placement (``3_3_place_gp.odb``):

=========  =================================  ===============  ===============
Run        Change                             ``unit_centre``  ``unit_backend``
=========  =================================  ===============  ===============
R17        none                               46.2%            76.0%
P6         start points off the macros        51.8%            66.9%
P7         P6 and broadcast held              54.3%            67.9%
P8         broadcast held                     62.4%            78.1%
=========  =================================  ===============  ===============

Start points off the macros sent more of the back end's halfband delay line
into the lane band (741 back-end registers in the centre column in P7
against 413 in P8), which took the place that the engine needs, so P6's
change was not kept. P8's change is commit 5e5676b: the broadcast
registers are found as the engine registers whose output reaches every
lane, held ``FIRM`` through global placement and set back to ``PLACED``
for the resizer and legalization.

P8's placed database passed every floorplan, band and scan check, with the
centre unit at 474 of 757 (62.6%). The engine's registers moved as follows:

==================  =======  ============  ============
``coef_engine``     In band  North band,   North band,
                             west half     east half
==================  =======  ============  ============
R17                 28       36            186
P8                  163      46            46
==================  =======  ============  ============

Timing at placement, before the tree and the repair after it
(``scripts/placed_timing.tcl``, placement parasitics, ideal clocks), was
close to R17's at the same stage: worst core_clk setup -2.53 ns against
-1.67 ns, total -817.7 ns against -772.6 ns, both at the same lane 2
accumulator register, at the end of a high-fanout control path
(``u_regs.ctrl_q[1]`` in P8) that the repair after the tree closed in R17.
The paths into and out of the broadcast registers kept more than 3.1 ns of
setup slack in both.

R19's own placement, at 8 threads, gave the same count, 474 of 757.

3 R19: the core_clk tree late
=============================

Global route ended with no overflow and +0.037 ns of setup after its
repair, and detailed routing with no violation. On the routed database,
before the repair round, ``scripts/clock_tree_report.tcl`` read the gated
core_clk branches at the slow corner as follows (mean arrival in ns, with
the round's own extraction):

==========================  =======  =======
Branch                      R17      R19
==========================  =======  =======
register tree (pad)         2.074    2.144
lane 0 gate                 2.162    2.372
lane 1 gate                 2.355    2.793
lane 2 gate                 2.221    2.270
lane 3 gate                 2.246    2.520
``coef_engine`` gate        2.195    2.752
==========================  =======  =======

The tree builder hangs the five clock gates on leaves of the shallow SRAM
tree, clustered with SRAM clock pins. In R19 the lane 1 and engine gates
hung on two leaves north of ``u_hist1``, with its clock pins and those of
``u_coef1``, while both gates lay south of that macro, and the trunk net
above those leaves ran 2,506 um against 1,614 um in R17. The lane 1 leaf
net took 21 um of Metal5 against R17's 428 um and ran its other 1,327 um
on Metal2 to Metal4. The lane 3 gate hung on a leaf by
``u_coef3``, 520 um away. The round's balance can only delay the early
subtrees, so it lifted the whole tree towards the late branches:

.. code-block:: text

   eco balance core_clk latest 3.031 ns, target 2.831 ns, 107 subtrees delayed with 620 buffers
   eco register spread core_clk 0.626 ns, window 0.300 ns
   eco balance core_clk latest 3.314 ns, target 3.014 ns, 57 subtrees delayed with 76 buffers
   eco balance core_clk latest 3.300 ns, target 3.000 ns, 1 subtrees delayed with 1 buffers
   eco after  slow setup   0.055 tns    0.000 hold   0.190 tns   0.000 slew 0+69    cap 0+69    fanout 22+0
   eco after  fast setup   1.230 tns    0.000 hold   0.040 tns   0.000 slew 0+69    cap 0+69    fanout 22+0
   eco cells added 1661 diodes 41 resized 1 router violations 0 antenna rounds 5 last repair rounds 3

On R19's final database and SPEF the core_clk registers arrive between
2.830 and 3.067 ns at the slow corner, so the skew (0.237 ns) and the SRAM
lead (1.243 ns) are met and the insertion delay misses its budget of
2.8 ns by 0.267 ns. Commit 141385b moves each clock gate on a leaf that
drives an SRAM clock pin to the net above the leaf, with a ``buf_8`` of its
own beside it, so that the gate is fed from the trunk in the lane band and
not from the macro's far edge. The tree stage of that commit on R19's
placement read, with placement estimates, a latest register of 2.745 ns
against 2.900 ns and a register skew of 0.396 ns against 0.551 ns.

R19's verdict was SIGNOFF FAIL on ``record`` alone: 26 checks passed,
routing and electrical stayed open on their listed rows, and ``record``
failed on two figures that the new layout moved:

.. code-block:: text

   fail excepted_endpoints: 18361, recorded as 18357 (within 0.02)
   fail power_mw: 40.457, recorded as 39.279 (within 0.786)

Of the project checks, six passed, ``make floorplan-final`` among them
(unit_centre 474 of 757, 62.6%), and ``make clock-trees`` missed on the
core_clk insertion delay alone (3.067 ns against 2.8 ns). Setup was
+0.055 ns at the slow corner (``spi_mosi``) and hold +0.040 ns at the fast
corner.

4 R20: the gates fed from the trunk
===================================

R20 is ``make signoff`` from a clone of 141385b into an empty build folder.
Its placement is R19's, and the tree stage moved all five gates:

.. code-block:: text

   Clock gate u_core/g_lane\[1\].u_lane/u_clock_gate.u_cell: CLK moved from clknet_leaf_4_core_clk_in to clknet_1_1_0_core_clk_in
   Clock gate u_core/u_coef_engine/u_clock_gate.u_cell: CLK moved from clknet_leaf_3_core_clk_in to clknet_1_1_0_core_clk_in
   Clock gates: 5 moved off SRAM leaves

Global route ended with no overflow. On the routed database before the
repair round the gated branches reached their registers at 2.143 to
2.343 ns (mean) and the latest core_clk register at 2.418 ns, against
2.804 ns in R19. The round's first routing then left ``spi_mosi`` short of
hold at the slow corner, and its last rounds, which repair hold only while
0.02 ns of setup remains, could not lift it:

.. code-block:: text

   eco hold   slow setup   0.085 tns    0.000 hold   0.014 tns   0.000 slew 0+69    cap 0+69    fanout 0+0
   eco after  slow setup   0.210 tns    0.000 hold  -0.188 tns  -0.269 slew 2+69    cap 0+69    fanout 21+0
   eco last repair 1: hold -0.188 ns, repaired to -0.193 ns on the extracted wires
   eco after  slow setup   0.182 tns    0.000 hold  -0.190 tns  -0.193 slew 0+69    cap 0+69    fanout 21+0
   eco balance core_clk latest 2.970 ns, target 2.670 ns, 8 subtrees delayed with 8 buffers
   eco last repair 2: hold -0.190 ns, repaired to -0.195 ns on the extracted wires

The endpoint is ``u_spi.address_q[0]``. Its data path from the pad holds
one delay cell (0.57 ns) and arrives at 1.546 ns, while the spi_sclk
registers are clocked at 1.945 ns. The round placed its hold delay before
routing, on the placement estimate (+0.014 ns of slow-corner hold there),
and the routed wires gave -0.188 ns. Which of the clock and data paths
moved by how much between the two was not traced. R20 was stopped during
its last repair rounds, before the GDS, and commit b9980d4
reverted the tree stage to that of 5e5676b. R19's layout, whose
``spi_mosi`` margins are +0.055 ns of setup and +0.068 ns of hold, stays
the design's, with the core_clk insertion delay listed in
``signoff/pending`` as row ``clock-trees``.

5 R21 and the result
====================

R19's record check failed only on figures that the new layout moved, so
``signoff run --record --only exceptions,power`` renewed them from R19's
layout (excepted endpoints 18,361, power 40.457 mW), and ``signoff/pending``
got the row ``clock-trees`` (commit 54a3594). R21 is ``make signoff`` in
R19's clone brought to that commit. No flow stage was redone. It made the
GDS with seal ring and fill again and ran sign-off and the project checks
on R19's layout:

.. code-block:: text

   SIGNOFF OPEN asrc_chip (not signed off): 27 passed; open: routing, electrical; not applicable: lock, frozen, rebuilt, levels, faults

.. code-block:: text

   check                verdict        exit  seconds  log
   scan-shift           pass              0      124  build/checks/scan-shift.log
   reset-xcheck         pass              0        1  build/checks/reset-xcheck.log
   clock-trees          miss, pending     2      152  build/checks/clock-trees.log
   grid-current         pass              0       50  build/checks/grid-current.log
   floorplan-final      pass              0        6  build/checks/floorplan-final.log
   density              pass              0      341  build/checks/density.log
   sram-capture         pass              0        2  build/checks/sram-capture.log

``make signoff`` ended without an error. The design is not signed off: the
core_clk insertion delay stays listed, with the routing and electrical rows.

The table compares R18 with R19, whose layout stands.

==================================  ============  ============
Figure                              R18           R19
==================================  ============  ============
``unit_centre`` (final database)    46.5%         62.6%
core_clk latest register, slow      2.698 ns      3.067 ns
core_clk register skew, slow        0.272 ns      0.237 ns
SRAM lead, slow                     0.979 ns      1.243 ns
worst setup (``spi_mosi``), slow    +0.030 ns     +0.055 ns
worst hold, fast (shift mode)       +0.048 ns     +0.040 ns
``spi_mosi`` hold, fast             +0.057 ns     +0.068 ns
TDM input setup, slow               +0.137 ns     +0.220 ns
cell area                           1,035,215     1,040,448
routed wire                         3.22 m        3.21 m
power, workload                     39.25 mW      40.46 mW
==================================  ============  ============

Not run or not kept: R20 was not carried to its GDS or sign-off, and which
of its clock and data paths moved between the round's estimate and its
routed wires on ``u_spi.address_q[0]`` was not traced. R19's own filled
GDS was written again by R21's GDS step, and the hand-off readback compares
against R21's. The unit band check was run on P6 and P7 after global
placement only.
