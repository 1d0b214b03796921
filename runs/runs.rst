Runs
====

Each row is one run of the flow at the commit named. Setup figures are at
the slow corner (1.08 V, 125 C) and hold figures the worst over the slow
and fast corners, with the 5% derates and the specification's
uncertainty. Placement figures use estimated wire parasitics and ideal
clocks, so they are estimates; routed figures come from the sign-off
command's own extraction. Cell area leaves out the SRAMs and the fill.

===  =======  =========  ===========  ===========  =================  ========  ==================  ===============  ======================
Run  Commit   Stage      WNS hr (ns)  TNS hr (ns)  Hold (ns)          Overflow  DRC                 Cell area (um2)  Record
===  =======  =========  ===========  ===========  =================  ========  ==================  ===============  ======================
1    7cafc57  placement  -0.281       -1.178       not judged         not run   not run             831,636          01_trial_placement.rst
2    4223295  GDS        -0.028       -0.028       -0.030 shift fast  not kept  0 router, 103 deck  927,659          02_first_full_pass.rst
3    dd3ddef  GDS        +0.352       0.000        +0.041 fast        0         0 router, 0 deck    933,474          03_eco_and_signoff.rst
4    1f3db6d  GDS        +0.170       0.000        +0.071 fast        0         0 router, 0 deck    934,674          04_clean_signoff.rst
5    8c6b471  ECO, GDS   +0.170       0.000        +0.071 fast        0         0 router, 0 deck    934,755          05_state_eco.rst
6a   15b9a27  placement  -0.026 *     -0.038 *     not judged         not run   not run             not kept         06_grade_150.rst
6b   de1e6ef  GDS        -0.003 *     -0.003 *     +0.021 fast        0         0 router, deck      not kept         06_grade_150.rst
                                                                                not run
6c   039ad99  tree       -0.080 *     -0.080 *     +0.086 fast        not run   not run             not kept         06_grade_150.rst
6d   35a4890  GDS        +0.203 *     0.000 *      +0.021 fast        0         0 router, deck      not kept         06_grade_150.rst
                                                                                not run
6    51e75f5  GDS        +0.203 *     0.000 *      +0.021 fast        0         0 router, 0 deck    937,270          06_grade_150.rst
7    ef223d0  ECO, GDS   +0.203 *     0.000 *      +0.021 fast        0         0 router, 0 deck    937,354          07_enable_eco.rst
8    2b1e1ef  GDS        +0.056 *     0.000 *      +0.045 fast        0         0 router, 0 deck    972,134          08_release_3_0.rst
9    b8f920a  GDS        +0.371 *     0.000 *      +0.052 fast        0         0 router, 0 deck    993,823          09_release_3_1.rst
10   3ffdc08  GDS        +0.303 *     0.000 *      +0.048 fast        0         0 router, 0 deck    994,837          10_release_3_2.rst
===  =======  =========  ===========  ===========  =================  ========  ==================  ===============  ======================

Run 5 rebuilt run 4's layout and made a functional ECO on it, so its
global route and overflow are run 4's. Figures marked * are at the 150 MHz
grade (6.666 ns); at 133 MHz run 6b had +0.823 ns and runs 6d and 6
+1.029 ns. Run 6 is the release run of Release 2.0, with both sign-off
configurations; ``signoff run ... --release`` of each on run 6's build
ended in SIGNOFF PASS (32 passed each).
Runs 6a to 6d are development builds of the new layout: the placement
trial, attempt 1, attempt 2 (commit 039ad99's flow with an RTL change that was not
committed, stopped at the tree stage) and attempt 3. Their routed figures come from sign-off's
timing alone (``--only timing``).
Run 7 rebuilt run 6's layout, checked its DEF against run 6's digest and
made the ENABLE-stop ECO on it (one OR and eight AND gates), so its
global route and overflow are run 6's. At 133 MHz it had +1.029 ns. Both
ECO configurations ended in SIGNOFF PASS (32 passed each), and their
``--release`` runs on run 7's build in SIGNOFF PASS (33 passed each).
Run 7 is the release run of Release 2.1.
Run 8 is a full build of Release 3.0 at the fixed outline, after three
development builds that the record describes. At 133 MHz it had
+0.882 ns. Its ``--release`` runs of both configurations ended in
SIGNOFF PASS (32 passed each). Run 8 is the release run of Release 3.0.
Run 9 is a full build of Release 3.1 at the fixed outline, with the
quarter-segment coherence test of tracking, after four development builds
that the record describes. At 133 MHz it had +1.197 ns. Its ``--release``
runs of both configurations ended in SIGNOFF PASS (32 passed each). Run 9
is the release run of Release 3.1. At commit 0549a86, with one more
bench check and one more fault, ``make signoff`` rebuilt run 9's layout
from an empty ``build/`` with the same slack, power, area and wire
length, and both ``--release`` runs ended in SIGNOFF PASS again (32
passed each), with every project check passed
(``09_release_3_1.rst``, "Release run at commit 0549a86").
Run 10 is a full build of Release 3.2 at the fixed outline, with the
eighth-level prompt test of tracking, after three development builds that
the record describes. At 133 MHz it had +1.129 ns. In its ``make signoff
SIGNOFF_FLAGS=--release`` every check of both configurations passed but
``rebuilt``, whose committed views were still run 9's, and ``faults``, one
of whose patches no longer applied (``10_release_3_2.rst``, "Release
run"). With the views committed and the patch written again, ``make
signoff SIGNOFF_FLAGS=--release`` at commit f69e9f4 ended in SIGNOFF PASS
in both configurations (32 passed each) on the same layout, so Release
3.2 is signed off (``10_release_3_2.rst``, "Release run at commit
f69e9f4").
