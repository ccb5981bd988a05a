##################################################
E1: global-route parasitics against the extraction
##################################################

E1 compared the flow's global-route estimate with the extracted parasitics
of one layout, that of run R2 (commit cfb01eb): ``5_1_grt.odb`` with
``estimate_parasitics -global_routing``, ``6_final.odb`` with
``6_final.spef``, and R2's sign-off SPEF for the slow corner. Timing is func
mode at the slow corner, one corner a session with the libraries and SDC as
``scripts/stage_timing.tcl`` reads them, 5% derates included. Capacitances
below are wire capacitance without pins, coupling counted to ground.

Global route read -0.407 ns on ``5_1_grt.odb``, the same as the stage's own
report (-0.41 ns). The +0.09 ns in R2's table is the last line of setup
repair, before hold repair, detailed placement and antenna repair.

Cause
=====

The detailed router follows the global routes closely, so wire length and
layer assignment are not the cause. The table below gives the signal and
clock wire length per layer, with the global routes taken from the segments
stored in ``5_1_grt.odb``.

======  ============  ============  =======  ==========  ==========
Layer   Global (um)   Routed (um)   Change   Global      Routed
                                             vias below  vias below
======  ============  ============  =======  ==========  ==========
Metal2  693,094       767,464       +10.7%   174,306     197,788
Metal3  1,161,756     1,154,606     -0.6%    127,112     176,847
Metal4  729,598       714,121       -2.1%    25,954      25,383
Metal5  771,869       756,596       -2.0%    7,947       8,584
======  ============  ============  =======  ==========  ==========

The worst nets are long because they detour around an SRAM. Lane 1's
multiplier is placed on both sides of ``u_hist1``, which blocks Metal1 to
Metal4. Metal5, the only signal layer free over the macro, runs
horizontally, so no net crosses it vertically. ``_1885_`` (driven by ``_6410_``) has pins 219 um apart and is
routed 1,207 um, on Metal5 out to x = 2,256 um past the macro's east end,
up on Metal4 and back. The global route gives the same 1,210 um. Lanes 0
and 2 straddle ``u_hist0`` and ``u_hist2`` in the same way. Of all nets,
235 are routed longer than 500 um and three times their pin box, 85 of them
in lane 1. These nets run side by side, and coupling is 55% of their
capacitance against 41% over the chip.

The error is in the capacitance per micron. The platform's file
(``setRC.tcl``, a correlation on small designs) has Metal5 at half the
extracted value and Metal2 at 1.4 times it, and its resistance is 1.4 to
5.8 times too high, with vias at 2 ohms instead of the 20 ohms that the
technology LEF and the extraction use. The extracted figures below are a
least-squares fit of each signal net's capacitance and resistance on its
routed length per layer.

======  ==============  ==============  ===========  ===========
Layer   Platform C      Extracted C     Platform R   Extracted R
        (fF/um)         (fF/um)         (ohm/um)     (ohm/um)
======  ==============  ==============  ===========  ===========
Metal2  0.169           0.117           2.54         0.44
Metal3  0.183           0.159           1.54         0.44
Metal4  0.166           0.165           0.63         0.44
Metal5  0.086           0.161           0.68         0.44
======  ==============  ==============  ===========  ===========

Sign-off then reads the slow corner with max RC, which is the extraction
with every capacitance scaled by 1.12 (``*C_UNIT 1.12 PF``), and the fast
corner with 0.88. The flow estimates at nominal. Together the two put the
estimate for the 1 mm nets at about half of sign-off's figure.

Fix
===

``flow/set_rc.tcl`` replaces the platform's file. Its layer capacitances are
fitted on the global-route estimate itself, pin stubs included, so that the
estimate reproduces the extraction net by net. The estimate draws every pin
stub on Metal2, so the Metal2 value comes out below the physical one.
Metal3 to Metal5 carry 10% above the fit, chosen so that WNS and TNS come
near sign-off's. Bus nets with neighbors on both sides sit above the mean
fit, and 10% is about the 70th percentile of the ratio for nets longer than
300 um. Resistance and vias are the extraction's, and each corner gets
sign-off's scale. ORFS reads the file through ``LAYER_PARASITICS_FILE``.

With it the slow-corner path of R2's sign-off reads as follows at global
route (fanout, capacitance in pF with pins, slew, delay, time):

::

    platform, 5_1_grt
     6    0.150    0.776    0.897    4.062 v .../coefficient_q[5]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     4    0.135    0.878    0.873    5.341 ^ .../_6410_/Y (sg13g2_nor2b_2)
                                    -0.407   slack (VIOLATED)
    set_rc.tcl, 5_1_grt
     6    0.259    1.622    1.460    4.631 ^ .../coefficient_q[5]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     4    0.254    1.627    1.342    6.413 ^ .../_6410_/Y (sg13g2_nor2b_2)
     2    0.233    2.957    2.263    9.788 ^ .../_6489_/Y (sg13g2_xnor2_1)
                                    -2.458   slack (VIOLATED)
    sign-off, slow_1p08V_125C.spef
     6    0.283    1.776    1.550    4.565 ^ .../coefficient_q[5]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     4    0.302    1.940    1.536    6.530 ^ .../_6410_/Y (sg13g2_nor2b_2)
     2    0.242    3.071    2.341    9.966 ^ .../_6489_/Y (sg13g2_xnor2_1)
                                    -2.644   slack (VIOLATED)

The table below gives worst and total slack for each parasitic view of the
same layout. The nominal rows compare like with like: the new file without
its corner scale against ``6_final.spef``.

================================  ==========  ==========  ==========
Parasitics                        Setup WNS   Setup TNS   Hold WNS
                                  slow (ns)   slow (ns)   fast (ns)
================================  ==========  ==========  ==========
estimate, platform                -0.407      -0.80       -0.161
estimate, platform, C x 1.12      -1.024      -8.31
estimate, mean fit, C x 1.12      -1.850      -11.42
estimate, ``set_rc.tcl``          -2.458      -20.20      -0.095
sign-off SPEF                     -2.644      -19.30      -0.072
estimate, ``set_rc.tcl`` nominal  -1.692      -9.99
``6_final.spef`` (nominal)        -1.862      -11.40
================================  ==========  ==========  ==========

The flow's own two-corner view of ``5_1_grt.odb`` (its SDC, both corners in
one session) gives the same -2.458 ns and -0.095 ns with the new file.

The worst nets are compared in the table below: the 20 nets of the failing
setup paths with the worst slack and at least 10 fF at sign-off, with pin
box, routed length and the estimate before and after.

============================  =======  =======  ========  ========  ========  ======
Net                           Pins     Routed   Platform  New       Sign-off  Error
                              (um)     (um)     (fF)      (fF)      (fF)
============================  =======  =======  ========  ========  ========  ======
g_lane[1]/_1885_              219      1207     124.3     242.7     291.6     -17%
g_lane[1]/coefficient_q[5]    361      1212     134.2     242.4     266.6     -9%
g_lane[1]/_1963_              206      1143     115.0     227.9     237.0     -4%
g_lane[1]/_1997_              211      1005     108.3     202.3     225.7     -10%
g_lane[1]/net17994            294      903      143.6     200.3     145.7     +37%
g_lane[0]/net11483            245      1174     127.3     236.9     298.9     -21%
g_lane[0]/_3965_              219      1409     139.2     281.3     246.4     +14%
g_lane[0]/_3578_              233      1149     120.2     231.0     220.2     +5%
g_lane[0]/high_carry_q[0]     66       80       15.1      12.3      13.5      -9%
g_lane[1]/_2008_              82       83       16.3      15.4      13.8      +11%
g_lane[0]/_3977_              228      1140     117.3     227.7     195.7     +16%
g_lane[1]/_2072_              82       82       16.2      16.5      10.1      +63%
g_lane[2]/_3547_              233      1128     117.8     226.6     248.1     -9%
g_lane[2]/_4222_              479      1119     134.6     222.6     219.9     +1%
g_lane[2]/net12275            276      947      172.2     182.5     200.3     -9%
g_lane[2]/net13630            403      878      158.2     146.7     156.9     -7%
core_srst                     244      285      51.8      57.2      60.3      -5%
g_lane[2]/_4224_              113      129      25.7      20.5      22.9      -10%
g_lane[2]/_4226_              87       136      28.0      21.3      20.1      +6%
g_lane[2]/_0954_              228      948      100.3     190.0     219.6     -13%
============================  =======  =======  ========  ========  ========  ======

Net names drop the ``u_core/`` prefix and ``.u_lane``. Of the 15 nets of
50 fF or more, 11 are within 15% of sign-off (median error 9%, against 45%
with the platform's file), and their sum is within 4%. ``net17994`` was
global-routed 140 um longer on Metal3 than it was finally routed. Over the
33 lane 1 nets of 10 fF or more on these paths the sum is within 1%, and
the median error of the 14 long ones is 17%.

What was not checked
====================

The flow was not run again with the new file, so how repair at global route
responds, and at what cost in area, is not known. The fit and the 10% were
taken from this one layout and tested on it. A fit on half the nets, or on
all nets but lane 1's, moved the layer values by less than 5%.

A per-layer value cannot see neighbors, so single long nets still miss by
up to 20% low (heavily coupled) or 40% high. The placement estimate does
not see the detours at all: on the routed placement it reads +0.026 ns
with the new file, against -2.644 ns at sign-off. The placement and clock
values in the file are fitted on Steiner length but not tested at those
stages, and the clock value will change how the tree builder sizes and
spaces buffers. The typical corner, shift and mbist modes and total hold
slack were not compared. ``scripts/stage_timing.tcl``,
``scripts/placed_timing.tcl`` and ``scripts/clock_tree_report.tcl`` still
read the platform's file, and so does ORFS's detailed placement step, which
does not time.
