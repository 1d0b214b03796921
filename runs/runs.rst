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
===  =======  =========  ===========  ===========  =================  ========  ==================  ===============  ======================

Run 5 rebuilt run 4's layout and made a functional ECO on it, so its
global route and overflow are run 4's.
