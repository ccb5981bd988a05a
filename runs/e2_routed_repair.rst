##########################################
E2: repair round on the routed database
##########################################

Run R5 left four hold endpoints and 36 slew pins open, all of them on the
routed database, where the flow's own repair had stopped. ``flow/eco.tcl``
is a repair round on that database, and E2 is its trials on R5's
``5_route.odb`` (commit 00425e4), one build folder each. Its figures are
the round's own. They come from OpenSTA in the round's session, with the
three corners loaded and the wires extracted and scaled as sign-off scales
them. Slew and capacitance counts leave out the pads and ports, whose board
load no repair changes.

1 The round
===========

The round extracts the routed wires and reads them at the slow, typical and
fast corners. It then takes the antenna diodes off their nets and routes
every net globally again, so that the resizer has global routes to work on.
repair_design runs twice with 20% slew and 30% capacitance margin, and a
buffer is added at the driver of any net left over its slew limit. Register
clock pins over 0.15 ns at slow get a buffer of their own. Setup is then
repaired, and hold with 0.1 ns of margin. The changed cells are legalized
with the others held in place. Nets whose pins changed are routed again,
the rest keep their wires and guides, and antenna repair and fill follow.
The database becomes the fill step of the flow variant ``eco``, from which
ORFS writes the final database, netlist, SPEF and GDS (``make eco``).

2 Trials
========

E2a used the func view. Setup fell from +0.487 ns to -1.147 ns at slow
after routing, with one path:

.. code-block:: text

   2    0.608    3.915    2.805    7.617 ^ u_core/u_coef_engine/_4422_/Y (sg13g2_nor2_2)
   1    0.191    1.206    1.989    9.605 ^ u_core/u_coef_engine/wire8206/X (sg13g2_buf_1)

The net ran 1.1 mm from its driver to one buffer. repair_design split it
with ``wire8206``, and the antenna diode beside the far buffer went back on
the driver's half of the net, so that half kept its old length and gained a
branch to the new buffer (0.303 pF before, 0.608 pF after). Each diode now
records the pin nearest to it and follows that pin onto whatever net holds
it after the repair.

E2b used the implementation view and read +0.203 ns of hold at slow, where
sign-off's shift mode reads -0.095 ns at
``u_core/u_mclk_reset.release_q/SCE``. The SDC set scan_en's input delay
for the implementation view after the capture view's scan_clk arrival and
without ``-add_delay``, so the arrival was dropped, and neither the flow
nor the round timed scan_en against the test clock for hold. With the
block moved ahead (commit c1ed30a), the same database with sign-off's slow
parasitics reads -0.10 ns there. E2b was stopped.

E2c deleted every diode on a changed net instead of moving it. The first
antenna repair after routing then crashed:

.. code-block:: text

   Signal 11 received
    2# odb::dbInst::getBBox() in /usr/local/bin/openroad.bin
    3# grt::RepairAntennas::setDiodeLoc(odb::dbInst*, odb::dbITerm*, ...

E2d, with the diodes moving to their pins' nets, ended at -0.013 ns of
hold at fast, on ``u_core/u_coef_engine/coefficient_first[8]`` and ``[4]``
(SCD). These registers got clock sink buffers, and their nets were
estimated from global routes. The hold margin went from 0.05 to 0.1 ns.

E2e met setup, hold, slew and capacitance at every corner but one pin,
``wire8206/X``, at 0.31 pF against the buf_1's 0.30 pF. The capacitance
margin went from 20% to 30%, which no trial has run. Run R6 is the first
round with it.

3 Results
=========

The table gives the worst slack at each stage of the trials. Before is R5's
routed database in the trial's view.

=====  ======  ==============  ============  ===========  =====  =====  =======  ========  ======
Trial  View    Stage           Setup slow    Hold slow    Hold   Hold   Slew     Capaci-   Router
                               (ns)          (ns)         typ    fast   pins     tance     viola-
                                                                                 pins      tions
=====  ======  ==============  ============  ===========  =====  =====  =======  ========  ======
E2a    func    before          +0.487        +0.203       +0.076 -0.017 35       7         n/r
E2a    func    after routing   -1.147        +0.230       +0.136 +0.010 3        1         0
E2b    impl    before          +0.487        +0.203       +0.076 -0.017 35       9         n/r
E2c    impl    before          +0.487        -0.097       +0.032 -0.017 35       9         n/r
E2c    impl    after repair    +0.487        +0.203       +0.114 +0.052 0        0         n/r
E2d    impl    after routing   +0.508        +0.177       +0.039 -0.013 0        0         0
E2e    impl    after repair    +0.487        +0.222       +0.143 +0.101 0        0         n/r
E2e    impl    after routing   +0.479        +0.228       +0.121 +0.039 0        1         0
=====  ======  ==============  ============  ===========  =====  =====  =======  ========  ======

E2b read the old SDC, and E2c to E2e the new one. E2e added 211 cells (113
of them hold buffers and 19 clock sink buffers), resized 18 and added 28
diodes. It routed 244 changed nets and 1,998 nets whose wires have a pin
extension, since the detailed router reads such a wire as a diagonal
segment and stops (DRT-1010). The round took 18 minutes at 8 threads. E2a
ran at 4 threads.

4 Not checked
=============

The trials were not judged by sign-off. The fanout counts of the round
include the antenna diodes, which sign-off leaves out, and they are not in
the table. Whether routing the 1,998 nets with pin extensions again changes
their timing beyond what the table shows was not examined net by net.
