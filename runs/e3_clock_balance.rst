##########################################
E3: clock balance and last repair on R7
##########################################

Run R7 met setup, hold and clock slew, but its trees missed the skew
budgets of specification section 9.1 on every register clock, and one
repair buffer was left over its capacitance limit. E3 and E4 are trials of
``flow/eco.tcl`` on R7's ``5_route.odb``, and X1 and X2 are trials of the
tree stage (``do-cts`` in ORFS) on R7's ``3_place.odb``. Clock figures come
from ``scripts/clock_tree_report.tcl`` at the slow corner on the trial's
database and its extracted SPEF, timing figures from the round's own
session.

1 Cause
=======

On placement estimates the tree builder had the four lane branches of
core_clk within 0.17 ns of each other (2.906 to 3.079 ns). On R7's routed
and extracted wires they came 0.49 ns apart:

.. code-block:: text

   core_clk  u_core/g_lane[0].u_lane/u_clock_gate.u_cell  307    2.265   2.292   2.276    0.027
   core_clk  u_core/g_lane[1].u_lane/u_clock_gate.u_cell  306    2.455   2.487   2.474    0.031
   core_clk  u_core/g_lane[2].u_lane/u_clock_gate.u_cell  306    2.710   2.752   2.729    0.042
   core_clk  u_core/g_lane[3].u_lane/u_clock_gate.u_cell  306    2.605   2.641   2.619    0.036

The tree builder has no view of the routed wires, so its balance can only
be mended after routing. mclk and tdm_bclk each had three registers on
upper levels of their trees, which arrived 0.1 ns before every other
register of their clock and alone set the skew.

Insertion is a matter of depth. The latest mclk register sits behind 14
trunk buffers (sg13g2_buf_16, one every 100 um), each taking 0.10 to 0.12
ns at slow, behind the pad (0.49 ns with the input slew) and the test clock
multiplexer (0.46 ns).

2 Trials
========

X1 asked the tree builder for ``-balance_levels``. It answered
``[WARNING CTS-0132] -balance_levels is obsolete.`` and built the same tree.

E3 added a balance step to the round, after the clock sink buffers and
before timing repair. For each of core_clk, mclk and tdm_bclk it walks from
every register clock pin up through buffers and clock gates, finds the
earliest and latest register under each cell, and delays the highest
subtree whose earliest register is more than a window before the clock's
latest register, by sg13g2_buf_2 cells ahead of it. The window is the skew
budget less 0.1 ns, and a subtree that holds an SRAM clock pin or a lockup
latch is never delayed. E3 then left three pins over their limits after
routing, all on one halfband net:

.. code-block:: text

   u_core/u_hb/_4061_/Y                    0.30    0.32   -0.02 (VIOLATED)
   u_core/u_hb/_4180_/A2                   2.51    2.55   -0.04 (VIOLATED)
   u_core/u_hb/_4182_/C                    2.51    2.55   -0.04 (VIOLATED)

The round had repaired that net before routing, where it read 3.59 ns of
slew, but its routed wire came out longer than the estimate. E4 adds a last
repair after routing: the driver of every net still over a limit at any
corner gets a buf_4 on the extracted wires, the changed nets are routed
again and the database is written again. E4 took one such round, with two
buffers and four nets. Up to the last repair, E3 and E4 gave the same
figures line for line.

X2 built the trees with buffers every 200 um (``CTS_BUF_DISTANCE = 200``)
and ran the flow's routing and the E4 round on them at 6 threads.

3 Results
=========

The first table gives the clock figures at the slow corner. The budgets
are 2.8 and 0.35 ns for core_clk, 3.0 and 0.4 ns for mclk and 2.6 and 0.3
ns for tdm_bclk.

======  =============  =============  ============  =============  =============  ==========
Trial   core_clk       core_clk       mclk          mclk skew      tdm_bclk       SRAM lead
        insertion ns   skew ns        insertion ns  ns             skew ns        ns
======  =============  =============  ============  =============  =============  ==========
R7      2.835          0.570          3.535         0.415          0.314          0.919
E4      2.836          0.268          3.654         0.361          0.180          1.053
X2      2.499          0.333          2.925         0.299          0.144          0.789
======  =============  =============  ============  =============  =============  ==========

The second table gives the round's own figures after routing. Slew and
capacitance count core pins only.

======  ==========  =========  =========  ==========  ===========  ====================
Trial   Setup slow  Hold slow  Hold fast  Slew pins   Capacitance  Cells added (diodes)
        (ns)        (ns)       (ns)                   pins
======  ==========  =========  =========  ==========  ===========  ====================
R7      +0.535      +0.343     +0.079     0           1            607 (70)
E3      +0.599      +0.254     +0.050     2           1            772 (77)
E4      +0.608      +0.269     +0.054     0           0            774 (77)
X2      +0.776      +0.173     +0.003     0           0            865 (58)
======  ==========  =========  =========  ==========  ===========  ====================

The balance step delayed 75 subtrees of core_clk with 110 buffers, 15 of
mclk with 17 and 6 of tdm_bclk with 7. Every skew budget is now met, and
the SRAM clock pins lead the registers by 1.05 ns, inside the 0.8 to 1.5 ns
window. The insertion budgets of core_clk and mclk are still missed. mclk's
latest register came 0.12 ns later than in R7: a buffer ahead of
``clkbuf_6_16_0_u_core/clk_mclk`` took 0.14 ns on the routed wire, where
the step allows 0.1 ns of room for one buffer.

At the tree stage on placement estimates, X2 cut the latest register from
3.501 to 2.947 ns on core_clk and from 4.090 to 3.486 ns on mclk. After
routing and the round, X2 meets every insertion and skew budget, and its
setup slack before the round was +0.921 ns against R7's +0.594 ns. It is
not taken yet, for three faults that the clock report shows:

.. code-block:: text

   FAIL spi_sclk net clknet_0_u_core/clk_sclk drives 16 pins, over the fanout limit of 8
   FAIL SRAM lead 0.789 ns outside 0.800 to 1.500 ns
   FAIL 14 of 7350 clock pins over the slew limit of 150 ps, worst 415 ps at u_core/u_sclk_mux.u_cell/A0

Its fast-corner hold after routing, +0.003 ns, also leaves no margin. The
SRAM tree shortened less than the register trees, so the lead fell from
R7's 0.919 ns to 0.789 ns. X2 is the next step for the insertion budgets, with the SPI root
net split, the SRAM tree shortened and a full sign-off run. Trials X3 and X4 and
runs R10 and R11 took that step (``runs/r10_signoff.rst``).

4 Not checked
=============

E3 and E4 were not judged by sign-off, and their figures leave out shift
mode. Run R8, the first ``make signoff`` with the balance step, found that
it had raised the mean register arrival of shift mode past the SPI
registers' 1.2 ns bound, which run R9 mends (``runs/r8_signoff.rst``). The clock report still counts 8
clock pins over 150 ps at slow in E4: the two test clock multiplexer inputs
on long trunk wires (314 and 308 ps) and six SRAM BIST clock pins (162 to
209 ps), which no sink buffer serves.
