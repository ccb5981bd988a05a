##########################################
R1 and R2: first routed chip and sign-off
##########################################

R1 took the frozen RTL through every flow stage in the working build
(``make finish THREADS=8`` at commit caabbc6, 42 minutes). R2 is
``make signoff`` from a clean checkout at commit cfb01eb: the flow from an
empty build folder (47 minutes), seal ring and fill, ``signoff run`` with
every check, and the project's own checks. R2's flow stages wrote the same
databases as R1's (equal checksums from synthesis to the routed and filled
database), so R1's trial sign-off and R2 describe one layout.

Flow
====

The stage figures below are from R2's logs.

==================  ======  ============================================
Stage               Time    Result
==================  ======  ============================================
synthesis           0.8 m   48,765 logic cells, 7,320 registers
floorplan           0.6 m   core 1,804.80 x 1,806.84 um, 56.1%
placement           7.8 m   8 scan chains of 913 to 914 flops
clock tree          1.9 m   457 hold buffers; setup +0.34, hold +0.05 ns
global route        6.1 m   0 overflow; 159 hold buffers; setup +0.09 ns
detailed route      26 m    0 violations after 3 antenna rounds (39 diodes)
final report        2.8 m   VSS and VDD grids connected
seal ring and fill  4 m     Activ 41.5%, Metal2 40.1% (lowest margin)
==================  ======  ============================================

Global-route usage was 28.6% on Metal2, 26.6% on Metal3, 12.5% on Metal4
and 10.7% on Metal5, with no overflow on any layer. The router started at
14,406 violations and reached 0 after seven passes.

Sign-off
========

The table below lists every check of R2 and its verdict.

============  ========  ==========  ========
Check         Verdict   Items       Seconds
============  ========  ==========  ========
lock          N/A
design        PASS      14 of 14    1
bench         PASS      17 of 17    128
coverage      PASS      3 of 3      232
mutants       PASS      2 of 2      1644
gatesim       PASS      22 of 22    1098
size          PASS      2 of 2      16
equiv         PASS      6 of 6      62
rtl           PASS      7 of 7      1283
structure     PASS      7 of 7      41
crossings     PASS      16 of 16    181
frozen        N/A
placement     PASS      3 of 3      52
macros        PASS      11 of 11    417
grid          PASS      11 of 11    76
routing       FAIL      5 of 6      1007
antenna       PASS      1 of 1      74
power         PASS      6 of 6      782
ir            PASS      2 of 2      1053
drc           PASS      3 of 3      2820
lvs           PASS      24 of 24    927
corners       PASS      15 of 15    138
parasitics    PASS      3 of 3      131
slack         FAIL      51 of 60    139
clocks        FAIL      24 of 27    225
electrical    FAIL      13 of 28    134
sdc           PASS      32 of 32    226
constrained   PASS      26 of 26    225
exceptions    PASS      3 of 3      225
rebuilt       N/A
levels        N/A
goals         PASS      3 of 3
faults        N/A
record        ERROR     0 of 1
============  ========  ==========  ========

The verdict was SIGNOFF FAIL: 24 checks passed, and routing, slack, clocks
and electrical failed with the misses listed in ``signoff/pending``. lock
does not apply in a checkout with no locked limits beside it; runs in the
working tree compare the lock and pass. record failed because
``runs/signoff.csv`` had no row yet. It was written afterwards with
``--record`` from R1's database, which is the same layout.

Worst slack by mode and corner
==============================

Setup and hold slack are listed below for each mode and corner, with
extracted parasitics and 5% derates.

======  ========  ==========  ==========
Mode    Corner    Setup (ns)  Hold (ns)
======  ========  ==========  ==========
func    slow      -2.644      +0.010
func    typical   +1.986      -0.017
func    fast      +3.549      -0.072
shift   slow      +3.459      -1.627
shift   typical   +5.947      -0.810
shift   fast      +7.240      -0.340
mbist   slow      -2.644      +0.010
mbist   typical   +1.986      -0.017
mbist   fast      +3.549      -0.072
======  ========  ==========  ==========

The setup miss is in lane 1's multiplier. After detailed routing several of
its nets carry 240 to 300 fF, with slews up to 3 ns at the slow corner:

::

     6  283.1278    1.7762    1.5500    4.5653 ^ u_core/g_lane[1].u_lane/coefficient_q[5]$_DFF_PN0_/Q
     4  302.4986    1.9399    1.5355    6.5302 ^ u_core/g_lane[1].u_lane/_6410_/Y (sg13g2_nor2b_2)
     2  242.2437    3.0712    2.3414    9.9658 ^ u_core/g_lane[1].u_lane/_6489_/Y (sg13g2_xnor2_1)
                                      -2.6438   slack (VIOLATED)

The global-route estimate put the same stage at +0.09 ns, so the flow's
repair never saw these nets. The same long nets give the slew and
capacitance misses of the electrical check. A repair round on the routed
database, with sign-off's parasitics read per corner, is the next step.

The shift-mode hold miss is at the TDM and SPI input pads
(``tdm_fsync`` to ``u_tdm.fsync_q``). In test mode these inputs are timed
against core_clk with a 1 ns tester hold, which is less than the clock
insertion delay of 2 to 3 ns. The flow's view times them against their own
clocks only, so nothing repaired them. The SRAM pin hold misses in func and
mbist (-0.072 ns fast, -0.017 ns typical) are left over by the flow's
0.05 ns margin, which it holds at the slow and fast corners only.

Clock tree
==========

Insertion delay and skew come from ``make clock-trees`` on the routed
database with its SPEF, without derates.

========  =====  =====  ==============  ==============
Clock     Sinks  Count  Slow mean/skew  Fast mean/skew
========  =====  =====  ==============  ==============
core_clk  flops  3168   2.584 / 0.848   1.232 / 0.508
core_clk  SRAM   24     1.579 / 0.419   0.773 / 0.320
mclk      flops  3838   3.154 / 0.388   1.513 / 0.270
tdm_bclk  flops  215    2.010 / 0.742   0.915 / 0.328
spi_sclk  flops  91     1.608 / 0.696   0.755 / 0.294
elem_clk  port   1      5.374 / 0.000   2.328 / 0.000
========  =====  =====  ==============  ==============

All times are in nanoseconds. The core_clk tree has 755 buffers in 16
levels and the mclk tree 817 buffers in 19 levels.

The SRAM clock pins run about 1.0 ns ahead of the registers, which covers
their input hold (``runs/c1_clock_tree.rst``). The clock-slew miss is on
73 pins of lane 1's gated branch (455 ps against 150 ps at the typical
corner).

Power and IR drop
=================

The workload run gives 39.5 mW at the typical corner, 19.0 mW of it in the
clock network. The static drop with the four core supply pad pairs as the
only sources is 0.27% on VDD (3.22 mV) and 0.25% on VSS (2.97 mV), against
3%.

Own checks
==========

The project's own checks ran after sign-off in the same ``make signoff``,
each through ``scripts/run_own_checks.py``. All passed.

===============  =======  ========  =================================================
Check            Verdict  Seconds   Result
===============  =======  ========  =================================================
scan-shift       pass     98        8 chains of 913 to 914 flops flushed, 1,860 edges
reset-xcheck     pass     1         37 outputs known in 5,600 samples after reset
clock-trees      pass     135       every clock built, figures above
grid-current     pass     42        worst Metal1 rail 0.207 mA/um against 1 (79.3%)
floorplan-final  pass     3         floorplan, pins, chains (spread 0.1%) on the
                                    routed database
density          pass     263       every layer within the kit's density limits
===============  =======  ========  =================================================

The current check read sign-off's IR solution at the workload's power. Its
worst margins per layer were 79.3% on the Metal1 rails and over 97% on
every strap and via layer.

What was not run or not judged
==============================

DRC ran the kit's main and extra rules. The kit's bond pad against its
I/O cell breaks Pad.fR, and sign-off notes those markers without counting
them (823 in R2). LVS treats the SRAMs, pads and bond pads as black boxes.
Equivalence and the RTL comparison hold scan_en and test_mode at 0, so the
scan paths rest on the scan shift simulation. The current check holds grid
wires and vias to the technology LEF; cell-pin metal is counted but not
held to a limit.
