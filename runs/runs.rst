####
Runs
####

Each row is one run of the flow that decided something. Setup figures are
the slow corner (1.08 V, 125 C) with placement parasitics, ideal clocks, 5%
derates and the specified uncertainty. Hold is the fast corner before the
clock tree, so it is an estimate until the tree is built. Overflow and DRC
stay empty until global and detailed routing are run.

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
====  =======  ========  ===========  =========  ========  ========  =====  ========  ============  ======

n/r: not reached by that run. P1 ran on a working tree between commits
f50de7b and c592963, whose RTL differed from c592963 only in the
asrc_chip parameter and the MBIST run flop's name; its figures come from
that run's own report. Design area is the placer's figure (cells and
macros), 58% of the core.
