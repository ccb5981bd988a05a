#############################
P1: first synthesis and place
#############################

The first run took the full RTL through ORFS synthesis, the pad ring, the
floorplan, the power grid, scan replacement and stitching, and placement at
LANES = 4. Synthesis at LANES = 8 was run from a scratch copy of the top,
because ``asrc_chip`` had no LANES parameter and read_slang ignored
``-G LANES=8`` without an error.

Cell counts
===========

The counts below are logic cells with the ABC buffers apart.

=====  ===========  ===========  ======
LANES  Logic cells  ABC buffers  Flops
=====  ===========  ===========  ======
4      59,018       4,522        7,591
8      78,577       5,992        n/r
=====  ===========  ===========  ======

Four lanes is nearer the planned 32,000 cells, so LANES stays 4. Both counts
are far above the plan. The largest units are the four noise shapers (about
4,500 cells each), the four MAC lanes (4,800 each), the halfbands (6,300) and
the CIC (5,100).

Findings and fixes
==================

The scan chains first changed clock domain in an arbitrary order. Lockup
paths from mclk to spi_sclk and from spi_sclk to tdm_bclk were then timed as
synchronous and failed with 4,000 ns edge alignments. The chains now take
the domains in the order SCLK, core, BCLK, MCLK, so every change of domain
is a pair that the SDC bounds as a crossing, with a lockup latch on the
launching clock.

Synthesis merged the MBIST run flop with the ``busy`` output and named it
``u_mbist.busy``, so the case analysis could not find ``run_q``.
``mbist_ctrl`` now decodes ``busy`` from its state.

A pad whose input drives nothing was dropped by Yosys. Every pad of
``asrc_chip`` now has ``(* keep *)``.

Figures
=======

Every clock met setup at the slow corner (core_clk +1.32 ns on the SRAM
read into its capture flops). Fast-corner hold before the clock tree failed
by 0.24 ns at the SRAM data inputs, which is the input hold that the SRAM
clock branch is planned to cover.
