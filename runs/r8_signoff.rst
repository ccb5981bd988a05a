###############################################
R8 and R9: sign-off with the clock balance
###############################################

Runs R8 and R9 are ``make signoff`` at 8 threads with the repair round of
run E4 (``runs/e3_clock_balance.rst``): clock latency balance on the
extracted wires, a last electrical repair after routing, and the project's
wire fit for the nets that the round estimates.

1 R8
====

R8 was cloned at commit 8a35302 into an empty build folder at 22:08 and
stayed at that commit to its verdict. The flow reached the routed database
in 45 minutes, the repair round took 31 and sign-off 47. The round's lines
equalled those of trial E4 on R7's routed database, figure for figure, so
the stages up to the routed database built the same database as R7's. Its
verdict was:

.. code-block:: text

   SIGNOFF FAIL asrc_chip (not signed off): 26 passed; failed: clocks;
   open: routing, electrical; not applicable: lock, frozen, rebuilt, levels,
   faults

Setup was met at +0.608 ns (slow) and hold at +0.054 ns (fast, shift
mode), no pin was over its slew limit, and the only capacitance items were
the 41 board-load pins that the pending list names. ``record`` passed 18 of
18 figures against R7's. One item failed that R7 had passed:

.. code-block:: text

   fail port_skew/shift/slow_1p08V_125C/core_clk: 1.2446 ns (at most 1.2),
   u_core/u_spi.shift_q[2]$_DFFE_PN0P_/CLK at 2.159, mean 3.403; 90 of 7309
   port registers over

In shift mode the four trees hang below core_clk through the test clock
multiplexers, and every port register must lie within 1.2 ns of their
mean arrival. The balance step had moved the early core_clk and mclk
subtrees later, which raised that mean, and the 90 spi_sclk registers,
whose tree the step had left alone, fell 1.245 ns before it. Commit dd1edff
ends the balance step with the capture clock scan_clk, which follows the
same multiplexers, and delays every subtree more than 0.9 ns before its
mean arrival.

2 R9
====

R9 was cloned at commit dd1edff at 23:41. Its build folder took R8's
synthesis, floorplan, placement, clock tree and routing results unchanged,
because dd1edff changes only ``flow/eco.tcl``, which no stage before the
repair round reads. The clone's files were dated before those results and
``flow/eco.tcl`` after them, so that make ran the repair round, the GDS,
sign-off and the own checks. The round's balance step then delayed the SPI
subtree:

.. code-block:: text

   eco balance scan_clk latest 4.303 ns, target 2.667 ns, 1 subtrees delayed with 4 buffers

The round then ran as in R8 but for the SPI branch. From the routing on,
its figures parted from R8's: it routed 695 changed nets instead of 709 and
came out at +0.661 ns of setup and +0.005 ns of hold at the fast corner,
where R8 had +0.054 ns. The worst hold path now starts at ``spi_mosi``,
whose register clock came 0.44 ns later with the SPI branch. The round had
left that path at its 0.15 ns margin on the global-route estimates, and
the routed wires took the rest. R9's verdict, with R7's figures still in
``runs/signoff.csv``, was:

.. code-block:: text

   SIGNOFF OPEN asrc_chip (not signed off): 27 passed; open: routing,
   electrical; not applicable: lock, frozen, rebuilt, levels, faults

Every check passed but routing and electrical, which failed only on
their listed rows: the tool row for the bond pad pins on TopMetal2, and the
41 board-load pins. Shift-mode port skew was 0.812 ns against 1.2 ns, and
the worst clock pin 61 ps at typical. ``record`` passed 18 of 18 figures
against R7's. DRC, LVS, IR drop (0.33%), gate-level simulation with the
march, equivalence, crossings and the goals passed. The own checks passed (scan flush through all eight chains,
four-state reset, grid current, floorplan, density, SRAM capture) but
``clock-trees``, which misses the insertion budgets and is listed, and
``make signoff`` ended with exit status 0.

After the run, ``signoff run --record`` of size, placement, bench, slack,
constrained, exceptions, power and routing on R9's build renewed
``runs/signoff.csv``, and ``signoff/pending`` was renewed to R9's misses.

3 Before and after
==================

The table below compares R7 with R8 and R9, as sign-off measured them.

======================================  ============  ============  ============
Figure                                  R7            R8            R9
======================================  ============  ============  ============
setup, slow (ns)                        +0.535        +0.608        +0.661
hold, worst over modes (ns)             +0.079        +0.054        +0.005
shift-mode port skew (ns, max 1.2)      passed        1.245         0.812
worst clock pin slew, typical (ps)      84            62            61
pins over slew limit (slow)             0             0             0
internal pins over capacitance (slow)   1             0             0
core_clk skew at slow (ns, max 0.35)    0.570         0.268         0.280
mclk skew at slow (ns, max 0.40)        0.415         0.361         0.366
core_clk insertion at slow (ns, 2.8)    2.835         2.836         2.848
mclk insertion at slow (ns, 3.0)        3.535         3.654         3.657
routed wire (m)                         3.26          3.27          3.27
cell area (um2)                         1,034,814     1,036,777     1,036,576
power at the workload (mW)              39.8          40.0          40.0
IR drop, worst rail                     0.33%         0.33%         0.33%
DRC, LVS                                clean         clean         clean
own checks passed                       6 of 7        6 of 7        6 of 7
======================================  ============  ============  ============

The clock figures of R8 and R9 come from ``make clock-trees`` on their
databases. The misses that remain stand in ``signoff/pending``: the board
load on the element ports and pads, the tool row of ``routing``, and the
insertion budgets and slow-corner clock slew of ``make clock-trees``.
