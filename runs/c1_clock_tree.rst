######################################
C1: clock tree trials at commit 47fd84b
######################################

C1 took the placement of the trial netlist through the clock-tree stage
three times (``do-cts`` in ORFS, 8 threads) to settle the SRAM clock, the
repair view and the capture timing. Timing was read afterwards one corner a
session with ``scripts/stage_timing.tcl`` (placement parasitics).

SRAM clock branch
=================

The plan put each SRAM and its capture flops on a branch about 0.7 ns later
than the registers that drive the SRAM inputs. The first trial built it as a
delay cell and a clock buffer on every leaf net of the capture flops and
behind the tree builder's own SRAM tree, which left the SRAM pins at 2.61 ns
against 3.02 ns for the flops at the slow corner. A second trial took the
SRAM clock pins off the net before the tree and hung them behind the delayed
capture branches, so that they really were later than their drivers. Hold
repair then started from this:

::

    0 |  0 |  0 | 0 | +0.0% | -1.774 | -1458.656 | u_core/u_hist3/u_macro/A_DIN[11]

A later SRAM clock moves the hold requirement later, so it is the wrong
direction. The fix keeps the tree builder's shallow SRAM tree, which clocks
the SRAM pins about 1 ns ahead of the registers, and adds no delay cells.

================================  ===========  ===========  ===========
Figure (slow corner)              0.7 ns late  delay cells  no delay
                                  (trial 2)    (trial 1)    (kept)
================================  ===========  ===========  ===========
SRAM clock pins, mean             about 3.7    2.61 ns      1.58 ns
flop clock pins, mean             3.02 ns      3.02 ns      2.58 ns
hold WNS before repair            -1.77 ns     n/r          n/r
hold buffers after the tree       stopped      866          457
================================  ===========  ===========  ===========

The kept column is from run R1 (``scripts/clock_tree_report.tcl`` on the
routed database with its SPEF). Trial 2 was stopped during hold repair.

Repair view after the tree
==========================

The flow repairs both corners in one session. There the forwarded clock's
latency mixes the corners, and the first trial chased a false element
output hold of -2.95 ns (``elem_out[15]``) that is +0.42 ns at the fast
corner alone. The implementation view now leaves element output hold to
sign-off, which reads one corner at a time.

Shift mode now leaves ``scan_en`` free, so capture cycles are timed. In the
flow a second clock (``scan_clk``, 40 ns) on the core_clk pad follows the
test clock muxes once the tree is built. In the second trial the SDC read
again in the flow's session kept the earlier case analysis on ``test_mode``,
so ``scan_clk`` never reached the muxes and 19.08 ns of capture hold (worst
-0.34 ns, at ``u_frame_timer.u_run_sync``) went unrepaired. The SDC now
lifts that case analysis in the repair view. After that, one corner a
session:

==========  ===========  ===========
Corner      Setup WNS    Hold WNS
==========  ===========  ===========
slow        +0.17 ns     +0.04 ns
fast        +2.90 ns     +0.02 ns
==========  ===========  ===========

What was not checked
====================

The trials used placement parasitics and the implementation view only.
Sign-off modes, extracted parasitics and the clock-slew limit were left to
run R1 and its sign-off run.
