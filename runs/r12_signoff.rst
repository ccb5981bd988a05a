#############################################
R12: sign-off with the SRAM clock lead step
#############################################

Run R11 (``runs/r10_signoff.rst``) met every insertion and skew budget of
specification section 9.1 but left two misses in ``make clock-trees`` at the
slow corner: the SRAM clock pins led the core_clk registers by 0.763 ns,
against 0.8 to 1.5 ns, and one clock pin ended at 174 ps, against 150 ps.
Trials E5 and E6 ran the repair round (``flow/eco.tcl``) alone on R11's
routed database, which the flow rebuilds unchanged from the same commits,
at the round's fixed 8 threads. R12 is ``make signoff`` from a clone of the
resulting commit into an empty build folder.

1 Cause
=======

The tree builder puts the SRAM clock pins and the five clock gates (four
lanes and the coefficient engine) on one shallow tree of its own, whose
leaves run from one SRAM strip to the next. In R11 the repair round gave 17
of the 24 SRAM clock pins a sink buffer on the extracted wires, where their
edges were over 0.15 ns at the slow corner. Each such buffer sat at the
end of a leaf wire and made its pin 0.17 to 0.30 ns later (R11's routed
database, sign-off's slow extraction):

.. code-block:: text

   u_core/u_hist2/u_macro/A_CLK   1.885  slew 0.052
       eco_clock_sink (buf_8) 1.884 <- clkbuf_leaf_7_core_clk_in (buf_16) 1.605
   u_core/u_hist2/u_macro/B_BIST_CLK  1.507  slew 0.114
       clkbuf_leaf_0_core_clk_in (buf_16) 1.495

The SRAM mean came to 1.616 ns against 1.549 ns in trial X2, and the lead
to 0.763 ns. The sink buffer step took register, SRAM and BIST clock pins,
but no clock gate input, so lane 1's gate at the far end of a 300 um leaf
wire was left at 174 ps.

2 Fix
=====

The round now takes the clock gate inputs among the slow sink pins, and
after the balance it measures the lead: the mean core_clk register arrival
less the mean arrival at the 24 SRAM clock pins, without the SDC's
derates. Where the lead is short of 0.9 ns, each highest core_clk subtree
with no SRAM clock pin and no test multiplexer input gets buffers ahead of
it for the shortfall, as long as the latest register stays within 2.7 ns
(specification section 9). On this design these are the register tree
below the pad and the five clock gates. The subtree search is shared with
the balance, and it now also holds the subtrees above the SRAM BIST clock
pins and the test multiplexer inputs, which are no register pins and were
not seen before.

E5 ran the lead step without that last change. Its shift of 0.175 ns went
on the leaf that drives hist2's B_BIST_CLK, the mclk and tdm_bclk
multiplexers' test inputs and lane 2's clock gate, as one subtree, so that
SRAM clock pin and the capture clock into the mclk and tdm_bclk trees were
delayed too. On the routed wires the latest capture-clock register came
at 3.253 ns in E5 and at 3.091 ns in E6. E6 is the committed round (commit
c221393).

The round's own lines of E6:

.. code-block:: text

   eco clock sink buffers 38
   eco balance core_clk latest 2.581 ns, target 2.381 ns, 108 subtrees delayed with 198 buffers
   eco lead core_clk SRAM mean 1.619 ns, register mean 2.344 ns, lead 0.725 ns, shift 0.175 ns, 6 subtrees delayed with 10 buffers
   eco after  slow setup   0.568 tns    0.000 hold   0.176 tns   0.000
   eco after  fast setup   3.673 tns    0.000 hold   0.051 tns   0.000

The table gives ``scripts/clock_tree_report.tcl`` at the slow corner on
each round's extraction (R11 on sign-off's), and the round's last timing.

=============================  ======  ======  ======  ==========
Figure                         R11     E5      E6      budget
=============================  ======  ======  ======  ==========
core_clk insertion ns          2.543   2.670   2.659   2.8
core_clk skew ns               0.287   0.327   0.324   0.35
mclk insertion ns              2.580   2.675   2.662   3.0
mclk skew ns                   0.249   0.281   0.276   0.4
SRAM mean ns                   1.616   1.537   1.538
SRAM lead ns                   0.763   0.939   0.934   0.8 to 1.5
worst clock pin ps             174     120     135     150
scan_clk latest register ns    3.242   3.253   3.091
setup ns (slow)                0.474   0.579   0.568
hold ns (fast)                 0.065   0.056   0.051
=============================  ======  ======  ======  ==========

make clock-trees passed on E6 at both corners. Lane 1 is now the latest
core_clk branch (2.618 to 2.659 ns), since its clock gate input has a sink
buffer, and it sets the core_clk skew.

3 R12
=====

R12 ran ``make signoff`` at 8 threads from a clone of commit c221393 into
an empty build folder, at one commit from clone to verdict. Its routed
database before the round is the same file as R11's (SHA-1 381f84eeb148),
and its round gave the same lines as E6. Sign-off's last lines:

.. code-block:: text

   OPEN  electrical   19 of 28 items passed, 180 s
   OPEN  routing      5 of 6 items passed, 413 s
   PASS  drc          3 of 3 items passed, 2551 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN asrc_chip (not signed off): 27 passed; open: routing, electrical; not applicable: lock, frozen, rebuilt, levels, faults
   pending row 'clock-trees' has nothing failing under it

Routing and electrical failed only on their listed rows, and ``record``
passed against R11's figures in ``runs/signoff.csv`` (setup 0.568 against
0.474 ns, within the 0.174 ns allowed). All seven project checks passed.
The run still ended with an error from ``scripts/run_own_checks.py``,
because ``signoff/pending`` kept a row for ``clock-trees`` under which
nothing failed. The row was removed after the run, and the project checks
were run again on R12's build with the new list (all seven passed). Before
that second run ``make handoff`` had written the filled GDS again, by the
same script from the same database.

=============================  ===========  ===========
Figure                         R11          R12
=============================  ===========  ===========
verdict                        FAIL         OPEN
setup ns (slow)                +0.474       +0.568
hold ns (fast)                 +0.065       +0.051
shift-mode port skew ns        0.581        0.665
core_clk insertion / skew ns   2.543/0.287  2.585/0.308
mclk insertion / skew ns       2.580/0.249  2.594/0.264
SRAM lead ns                   0.763        0.935
worst clock pin ps (slow)      174          123
worst clock pin ps (typical)   42           42
cell area um2                  1,029,458    1,029,977
wire length m                  3.226        3.228
power mW                       39.28        39.32
IR drop, VDD                   0.30%        0.30%
project checks passed          6 of 7       7 of 7
=============================  ===========  ===========

The clock figures are ``make clock-trees`` on the flow's final SPEF at the
slow corner, the rest sign-off's. The lead rose by 0.172 ns, of which 0.140
ns came from earlier SRAM clocks and 0.032 ns from later registers
(section 4).

After the run one comment of ``flow/eco.tcl`` was corrected (the trial
that it cites); no command of the round changed.

4 Not checked or open
=====================

- After the lead step the round's hold repair started from -0.492 ns (E5)
  and -0.405 ns (E6) at the slow corner on the TDM data input (940
  endpoints in E6, against 875 and -0.135 ns in R11), and the capture
  clock's latest register read 3.880 and 3.794 ns there, against 3.284 ns
  before the step and 3.253 and 3.091 ns on the routed wires. The lead
  buffer on the core_clk pad's net makes the round estimate that 1.4 mm
  net again, which likely moves the capture clock in the round's view
  only. The path was not traced, and the hold buffers that the repair put
  there stay in the design.
- The lead was reached mostly on the SRAM side, not as the step planned.
  The step's buffer took the register tree's root buffer (sg13g2_buf_16)
  off the core_clk pad's net, whose load fell from 205.6 to 163.0 fF and
  whose edge at the slow corner from 0.592 to 0.462 ns (sign-off's setup
  reports of R11 and R12). The SRAM tree's first buffer, on the same net,
  became about 0.15 ns faster, and the SRAM mean fell from 1.616 to 1.476
  ns. The register tree's root moved by only +0.02 ns, since the new
  sg13g2_buf_2 (0.344 ns with that edge) replaced most of the 0.461 ns
  that the root buffer had taken with the slower edge, and the register
  mean rose from 2.379 to 2.411 ns. The round measures the lead before the
  step and does not measure it again after it.
- The lead step measures with the round's estimates on the changed nets;
  the 0.1 ns kept for routing was enough in E6 (0.934 ns after routing
  against 0.9 ns planned), with no margin study behind it.
