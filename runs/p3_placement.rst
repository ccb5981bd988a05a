###############################
P3: placement at commit 7fd46e0
###############################

P3 repeats P2 after the noise shapers and the CIC were made smaller
(``make place LANES=4 THREADS=8`` and ``make synth LANES=8 THREADS=3`` on
commit 7fd46e0).

Sizes
=====

The table below compares the synthesized netlists of P2 and P3.

=====================  ==========  ==========
Figure                 P2          P3
=====================  ==========  ==========
cells, LANES = 4       63,616      52,415
ABC buffers            4,512       3,822
logic cells, LANES 4   59,104      48,593
logic cells, LANES 8   78,645      68,126
cell area for sizing   939,964     831,302 um2
core                   1,855.20    1,801.44 um
die                    2,646.00    2,593.08 um
=====================  ==========  ==========

Four lanes stay nearer the planned 32,000 cells. The count is still about
1.5 times the plan. Utilization at the floorplan is 56.1% and the placer
reports 58% after placement and repair.

Timing
======

The worst slack of each clock at the slow corner is listed below.

==========  ==============  =================================================
Clock       Setup, slow     Worst endpoint
==========  ==============  =================================================
core_clk    +0.64 ns        ``u_frame_ctrl.window_error_count[31]``
mclk        +4.66 ns        ``u_hb/lower[107]`` scan data input
tdm_bclk    +15.99 ns       ``u_tdm.frame_samples[46]``
spi_sclk    +3.51 ns        ``u_spi.miso`` scan data input
elem_clk    +13.45 ns       ``elem_out[3]``
==========  ==============  =================================================

The worst core_clk path now starts at ``u_hist_writer.sram_address[18]``
(the last written index), runs through the window check of ``frame_ctrl``
and ends in the ripple of the 32-bit window-error counter, 7.43 ns in one
cycle. It meets timing, but it is the first path to register if the margin
shrinks after the clock tree. The SRAM read into its capture flops has
moved to second place. Fast-corner hold before the clock tree fails by
0.23 ns at the SRAM data inputs and by 0.57 ns at worst over all groups,
as in P2.

Checks
======

``make check-floorplan`` passed every check. The eight scan chains hold 910
flops each (spread 0.0%). ``signoff run --early`` gave lock, constrained,
sdc and exceptions PASS (SIGNOFF PARTIAL).

Open
====

Units are still not placed in the bands that the floorplan plans (see
``runs/layout_place.png``). The lanes sit in the outer bands and at the
west edge, and the MCLK back end fills the middle of the lane band.
