####
Runs
####

Each row is one run of the flow that decided something. Up to P3 the setup
figures are the slow corner (1.08 V, 125 C) with placement parasitics, ideal
clocks, 5% derates and the specified uncertainty, and hold is the fast corner
before the clock tree, an estimate. From R1 on, both come from sign-off
timing with extracted parasitics, propagated clocks and every mode: WNS is
the worst setup slack and Hold the worst hold slack over all modes and
corners. DRC is the router's count of violations.

The table below lists the runs, newest last.

====  =======  ========  ===========  =========  ========  ========  =====  ========  ============  ======
Run   Commit   LANES     Stage        WNS (ns)   TNS (ns)  Hold      Over-  DRC       Design area   Logic
                                                           (ns)      flow             (um2)         cells
====  =======  ========  ===========  =========  ========  ========  =====  ========  ============  ======
P1    (tree)   4         placement    +1.32      0         -0.24     n/r    n/r       not kept      59,018
P2    09c4337  4         placement    +1.32      0         -0.24     n/r    n/r       1,986,149     59,104
S2    09c4337  8         synthesis    n/r        n/r       n/r       n/r    n/r       n/r           78,645
P3    7fd46e0  4         placement    +0.64      0         -0.23     n/r    n/r       1,873,095     48,593
S3    7fd46e0  8         synthesis    n/r        n/r       n/r       n/r    n/r       n/r           68,126
C1    47fd84b  4         clock tree   +0.17      0         +0.02     n/r    n/r       n/r           48,593
R1    caabbc6  4         routed       -2.64      -19.3     -1.63     0      0         1,976,879     48,765
R2    cfb01eb  4         sign-off     -2.64      -19.3     -1.63     0      0         1,976,879     48,765
E1    cfb01eb  4         estimate     -2.46      -20.2     -0.10     0      n/r       1,976,879     48,765
P4    (tree)   4         routed       -0.35      -0.83     -0.02     0      0         n/r           48,765
P5    (tree)   4         clock tree   -3.97      -51.5     -1.50     n/r    n/r       n/r           48,765
R3    e2ef746  4         sign-off     -0.67      -1.27     +0.01     0      0         1,021,300     48,765
R4    9bc895c  4         glob. route  +0.18      0         -0.54     0      n/r       n/r           48,765
R5    00425e4  4         sign-off     +0.49      0         -0.095    0      0         1,024,900     48,765
E2    (tree)   4         ECO round    +0.48      0         +0.039    n/r    0         n/r           48,765
R6    1782344  4         sign-off     +0.56      0         -0.003    0      0         1,028,621     48,765
R7    5a15220  4         sign-off     +0.54      0         +0.079    0      0         1,034,814     48,765
X1    (tree)   4         clock tree   n/r        n/r       n/r       n/r    n/r       n/r           48,765
E3    (tree)   4         ECO round    +0.60      0         +0.050    n/r    0         n/r           48,765
E4    8a35302  4         ECO round    +0.61      0         +0.054    n/r    0         n/r           48,765
X2    (tree)   4         ECO round    +0.78      0         +0.003    0      0         n/r           48,765
R8    8a35302  4         sign-off     +0.61      0         +0.054    0      0         1,036,777     48,765
R9    dd1edff  4         sign-off     +0.66      0         +0.005    0      0         1,036,580     48,765
X3    62bae8f  4         clock tree   n/r        n/r       n/r       n/r    n/r       n/r           48,765
X4    50f3934  4         clock tree   n/r        n/r       n/r       n/r    n/r       n/r           48,765
R10   62bae8f  4         sign-off     +0.58      0         +0.060    0      0         1,028,758     48,765
R11   50f3934  4         sign-off     +0.47      0         +0.065    0      0         1,029,458     48,765
E5    (tree)   4         ECO round    +0.58      0         +0.056    n/r    0         n/r           48,765
E6    c221393  4         ECO round    +0.57      0         +0.051    n/r    0         n/r           48,765
R12   c221393  4         sign-off     +0.57      0         +0.051    0      0         1,029,977     48,765
R13   (tree)   4         sign-off     -0.19      -0.56     -0.009    0      0         1,027,776     48,966
T1    (tree)   4         clock tree   -0.84      n/r       +0.04     n/r    n/r       n/r           48,966
T2    0e020b7  4         clock tree   -0.01      n/r       -0.15     n/r    n/r       n/r           48,966
R14   0e020b7  4         sign-off     -0.021     -0.02     +0.024    0      0         n/r           48,966
E7    9ac28a7  4         ECO round    +0.068     0         +0.025    n/r    0         n/r           48,966
R15   9ac28a7  4         sign-off     +0.069     0         +0.025    0      0         1,031,886     48,966
E8    947726c  4         ECO round    +0.069     0         +0.025    n/r    0         n/r           48,966
R16   947726c  4         ECO round    -0.004     n/k       -0.014    0      n/k       n/r           48,902
R17   967d07f  4         sign-off     +0.030     0         +0.048    0      0         1,035,072     48,902
R18   a11e66b  4         sign-off     +0.030     0         +0.048    0      0         1,035,215     48,902
P6    (tree)   4         glob. place  n/r        n/r       n/r       n/r    n/r       n/r           48,902
P7    (tree)   4         glob. place  n/r        n/r       n/r       n/r    n/r       n/r           48,902
P8    (tree)   4         placement    -2.53      -817.7    -0.24     n/r    n/r       n/r           48,902
R19   5e5676b  4         sign-off     +0.055     0         +0.040    0      0         1,040,448     48,902
R20   141385b  4         ECO round    +0.182     0         -0.190    0      n/r       n/r           48,902
R21   54a3594  4         sign-off     +0.055     0         +0.040    0      0         1,040,448     48,902
R22   a6f725a  4         ECO round    +0.176     0         -0.019    0      0         n/r           48,902
T3    (tree)   4         clock tree   n/r        n/r       n/r       n/r    n/r       n/r           48,902
E9    a6f725a  4         ECO round    +0.176     0         -0.020    0      0         n/r           48,902
E10   792467a  4         ECO round    -0.182     -0.92     -0.104    0      0         n/r           48,902
E11   (tree)   4         ECO round    -0.052     -0.05     -0.183    n/r    n/r       n/r           48,902
E12   (tree)   4         ECO round    +0.106     0         -0.030    0      0         n/r           48,902
====  =======  ========  ===========  =========  ========  ========  =====  ========  ============  ======

n/r: not reached by that run. P1 ran on a working tree between commits
f50de7b and c592963, whose RTL differed from c592963 only in the
asrc_chip parameter and the MBIST run flop's name; its figures come from
that run's own report. Design area is the placer's figure (cells and
macros), 58% of the core.

C1 used placement parasitics and one corner a session
(``runs/c1_clock_tree.rst``). R1 is the first routed run, and its figures
come from a sign-off run of the layout checks on its database. R2 is
``make signoff`` from a clean checkout; its flow stages gave the same
databases as R1's, stage for stage (``runs/r2_signoff.rst``). TNS is the
slow-corner setup total in func mode.

E1 re-timed R2's global-route database (stage: estimate) with the fitted wire parasitics of
``flow/set_rc.tcl`` (``runs/e1_parasitics.rst``). P4 and P5 ran on the working
tree of commit 3894767 with the units placed in their bands
(``runs/p4_unit_placement.rst``). Their figures are the flow's own, one
corner a session: P4 on its routed database and extraction (func mode; its
one setup miss is the reset recovery path), P5 after the tree with
placement parasitics, where its own clock tree left test-mode hold misses.
R3 and R5 are ``make signoff`` from clean checkouts, and R4 was stopped in
detailed routing, with its figures from global route (``runs/r5_signoff.rst``).
From R3 on, Design area is
sign-off's cell area (standard cells with the tree and repair buffers,
macros left out).

E2 ran ``flow/eco.tcl`` from the working tree before commit 1782344 on R5's
routed database. Its figures are the round's own after its routing, with
the three corners in one session and the implementation view
(``runs/e2_routed_repair.rst``).

R6 and R7 are ``make signoff`` with the repair round, each from a clone
that was brought to a later commit during the run (commit c1ed30a to
1782344 before the repair round in R6, a9f09b2 to 5a15220 during the clock
tree stage in R7). The later commits changed only ``flow/eco.tcl`` or files
that the flow stages before it do not read (``runs/r7_signoff.rst``).

E3 and E4 ran ``flow/eco.tcl`` with the clock balance step on R7's routed
database, E3 from the working tree before commit 8a35302 and E4 with that
commit's round, and X2 ran the tree stage with buffers every 200 um, the
flow's routing and E4's round at 6 threads on R7's placement
(``runs/e3_clock_balance.rst``). Their figures are the round's own after
routing. X1 rebuilt R7's clock trees with ``-balance_levels``, which the
tree builder reports as obsolete and ignores, and was judged on that line
alone. R8 is ``make signoff`` from a clone of 8a35302 that stayed at that
commit. R9 ran the repair round, the GDS and sign-off of commit dd1edff on
R8's routed database, since the two commits differ only in the round
(``runs/r8_signoff.rst``).

X3 and X4 ran the tree stage of commits 62bae8f and 50f3934 on R8's
placement and were judged on placement estimates with
``scripts/clock_tree_report.tcl``. A route and round of X3 at 6 threads was
stopped in its last routing, once R10 on the same trees had given the same
round lines. R10 and R11 are ``make signoff`` from clones
of 62bae8f and 50f3934 into empty build folders, each at one commit from
clone to verdict (``runs/r10_signoff.rst``).

E5 and E6 ran the repair round with the SRAM clock lead step on R11's
routed database at the round's 8 threads, E5 from the working tree before
commit c221393 and E6 with that commit's round. Their figures are the
round's own after routing. R12 is ``make signoff`` from a clone of
c221393 into an empty build folder, at one commit from clone to verdict
(``runs/r12_signoff.rst``).

R13 to R15 time the TDM inputs and ``spi_mosi`` from the falling-edge
launch (``runs/r15_signoff.rst``). R13 is ``make signoff`` of the flow of
b340366 with the new SDC and the ``hist_writer`` change, whose files equal
those of commit f6c28c2. T1 and T2 ran the tree stage alone on R13's placed
database, T1 from the working tree before commit 0e020b7 and T2 with that
commit's tree stage; their figures are the tree stage's own, with placement
estimates. R14 is ``make signoff`` from a clone of 0e020b7 into an empty
build folder, stopped after its timing checks had failed on setup, so that
it has no area figure. E7 ran the repair round of commit 9ac28a7 alone on
R14's routed database, and its figures are the round's own after routing.
R15 is ``make signoff`` from a clone of 9ac28a7 whose flow stages up to
routing were copied from R14, since no input of those stages differs
between the two commits.

E8 ran the repair round of commit 947726c alone on R15's routed database,
and its figures are the round's own after routing. R16 and R17 are
``make signoff`` from clones of 947726c and 967d07f into empty build
folders, every stage rebuilt after the ``hist_writer`` change of commit
6c14e6c. R16 was stopped in the last rounds of its repair round, and its
figures are the round's own after its first routing; its TNS and router
count are n/k, not kept, since its logs were lost with the machine that
ran it. R18 is ``make
signoff`` from a clone of 37873bf whose flow stages up to routing were
copied from R17, since no input of those stages differs between the two
commits. The clone was brought to a11e66b before sign-off started, which
changed only ``runs/signoff.csv``, ``signoff/pending`` and the ``ci``
target of the Makefile (``runs/r18_signoff.rst``).

P6 to P8 placed R17's floorplan database from the working tree, P6 at 8
threads and P7 and P8 at 7. P6 and P7 kept the start points off the
macros, and P7 and P8 held the coefficient broadcast registers at the lane
band centre; P8's change is that of commit 5e5676b. P6 and P7 were judged
after global placement on the floorplan check alone. P8's figures come from
``scripts/placed_timing.tcl`` on its placed database, before the tree and
the repair after it, where R17 read -1.67 ns and -772.6 ns. R19 is ``make
signoff`` from a clone of 5e5676b into an empty build folder, every stage
rebuilt (``runs/r19_signoff.rst``). R20 is ``make signoff`` from a clone of
141385b into an empty build folder, stopped in the last rounds of its
repair round; its figures are the round's own after its second routing,
with the hold miss at the slow corner. R21 is ``make signoff`` in R19's
clone, brought to commit 54a3594, which renewed two figures of
``runs/signoff.csv`` and ``signoff/pending``; no flow stage was redone,
and R21 made the GDS again and ran sign-off and the project checks on
R19's layout, so its figures are R19's. R22 is ``make signoff`` from a
clone of a6f725a, which spaces the core ring 5.0 um apart, into an empty
build folder (``runs/r22_signoff.rst``). It stopped in the second of
the last rounds of its repair round, where the incremental global route
ended with congestion (GRT-0116), before the GDS; its figures are the
round's own after its second routing.

T3 and E9 to E12 start from R22's databases (``runs/e10_tree_stage.rst``).
T3 ran the tree stage alone on R22's placed database with trial changes,
and is judged by the clock tree figures of that record. E9 ran R22's
repair round again on its routed database, with reports added around its
last rounds, and stopped where R22 did; its figures are the round's own
after its second routing. E10 ran commit 792467a's tree stage on R22's
placed database, routed it at 7 threads and ran the repair round, which
stopped with GRT-0183 in its first global route; its figures are the
round's own before repair, on the routed database. E11 ran E10's round up
to its first report with a trial change to the balance; its figures are
that report's, on estimates for the nets that the round changed. E12 is
E10's round again with the tree builder's non-default rules taken off at
its start, as ``flow/eco.tcl`` now does; its figures are the round's own
after its second routing, the first of its last rounds.

The RTL is frozen at commit ad1a7b2, the RTL of runs R1 and R2. A later
RTL change needs a reason from a report, a review finding or a failing
test, written in its commit message.
