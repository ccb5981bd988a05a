###############################
P2: placement at commit 09c4337
###############################

P2 is the first run from committed files: ``make place LANES=4 THREADS=8``
and ``make synth LANES=8 THREADS=3`` on commit 09c4337. Synthesis took about
1.5 minutes, the floorplan 1.5 and placement 8.

Sizes
=====

The synthesized netlist holds 63,616 cells at LANES = 4, of which 4,512 are
ABC buffers, so 59,104 logic cells. At LANES = 8 it holds 84,672, of which
6,027 are buffers. The core is 1,855.20 by 1,859.76 um at 56.2% utilization
of cells and macros at the floorplan. The die is 2,646 um square.

Timing
======

The table below gives the worst slack of each clock, from
``scripts/placed_timing.tcl``.

==========  ==============  =================================================
Clock       Setup, slow     Worst endpoint
==========  ==============  =================================================
core_clk    +1.32 ns        ``u_coef0/dout_q[1]`` (SRAM read, 6.78 ns)
mclk        +5.01 ns        ``u_cic/delay_second[25]`` scan data input
tdm_bclk    +16.05 ns       ``u_tdm.frame_samples[91]``
spi_sclk    +3.59 ns        ``u_spi.request_data[24]`` scan data input
elem_clk    +14.41 ns       ``elem_out[10]``
==========  ==============  =================================================

Total negative setup slack is 0. The worst core_clk path reads::

    Startpoint: u_core/u_coef0/u_macro
    Endpoint: u_core/u_coef0/dout_q[1]$_DFF_PN0_
      6.774 ^ u_core/u_coef0/u_macro/A_DOUT[1]
                                         6.776   data arrival time
                                         8.098   data required time
                                         1.323   slack (MET)

Fast-corner hold before the clock tree fails by 0.24 ns at the SRAM data
inputs (``u_coef2/u_macro/A_DIN[37]``) and by 0.59 ns at worst over all
groups. These wait for the clock tree and its SRAM branch.

Checks
======

``make check-floorplan`` passed every check, among them: utilization 56.2%,
SRAM rows and orientations, gaps of 40.64 um in the outer rows and a
130.45 um channel, 20 um keep-outs, 64 pads on their sides, signals on
Metal2 to Metal5, 7,588 scan flops in eight chains of 948 and 949 (spread
0.1%). ``signoff run --early`` on the placed database gave lock,
constrained, sdc and exceptions PASS (SIGNOFF PARTIAL).

Open
====

Units are not placed as the floorplan plans them. The picture
(``runs/layout_place.png``) shows lanes split across the outer bands and the
MCLK back end filling the middle of the lane band. Timing is met, so no
placement regions were tried in this run.
