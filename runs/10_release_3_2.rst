Run 10: Release 3.2, a full layout with the eighth-level prompt test
===================================================================

Release 3.1's tracking still reported lock two and three cycles a segment
off the uplink's step (1,024 and 1,536 units of 2^-16 cycle per sample),
and the model shows the same at four. At these steps the folded
discriminators read no error, the segments that no data transition cuts
cancel, and a cut segment can pass both quarter tests of CARRIER_LOCK. At
two cycles a segment the quarters' doubled angles repeat and the prompt
of a segment cut at a quarter boundary is exactly half of the quarters'
sum, so the strict compare was decided by the engine's rounding. At three
a transition inside a quarter lifts the doubled-angle ratio to about 0.6
and the prompt just above half. At four one cut quarter is left alone and
passes both. With alternating 64-chip symbols at 1,024 to 2,048 units and
no noise, the unit test found locks away from the step in 7 to 103 of 300
hand-overs a seed, and the bench's new ``threecycle`` part read both
flags 1,535 units off.

Release 3.2 changes ``trk`` only, and lays the block out again:

- The prompt test of a segment compares ``|P|`` with the level of its
  eighths, twice the sum of ``|I| + |Q|`` over the first eighth of each
  quarter, at 0.434, in place of half of the quarters' magnitude sum. The
  carrier turns inside the quarters at these steps, which does not cancel
  the level, and a cut prompt stays at most 0.365 of it without noise
  (``model/lock_ratios.py``).
- The first eighth of each quarter passes through the quarter's register
  at the middle of the quarter, and its ``|I|`` and ``|Q|`` are added in
  the next two cycles.
- The held prompt magnitude and the copy of the angle for the
  proportional carrier step are gone (32 flip-flops).

Choice of the test
------------------

Each candidate ran the unit test's fixed scenarios and some of these:
``--corner 35 --amplitude 20 20 --noise 24 24`` with seeds 11 to 13,
``--noise 20 20`` with seed 21, ``--corner 12 --drift 0.5 --amplitude 20
20 --noise 20 20 --seed 54``, short symbols (``--corner 20 --chips 16 32
--amplitude 40 60 --noise 0 16``, seeds 201 and 202) and alternating data
at 1,024 to 2,048 units with noise scales 0, 8 and 16 (160, 160 and 96
runs of three hand-overs, a scratch driver of ``run_trk.py``). Release
3.1 locked off the step in 91 of the 480 hand-overs of the first of
these.

=============================================  ==========  =========================  ===================
Candidate                                      Floorplan   Weakest uplinks            Off the step
=============================================  ==========  =========================  ===================
doubled angles over eighths, 0.49, prompt      not built   lock lost in weak_short    not run
over 0.5 of the eighths' magnitudes
doubled angles over eighths, 0.35 and 0.4      not built   seeds 11 and 12 as         1 at 256 units
                                                           Release 3.1                (seed 113)
quarter tests, prompt over 0.6 of the          not built   seed 11 as Release 3.1     48 of 480 at
quarters' sum                                                                         2,048 units
the same and over 0.3 of the eighths'          not built   seed 12: 2 drops (1)       1 at 1,536 units,
magnitudes                                                                            noise 16
exact eighth magnitudes beside the engine,     55.5%       seeds 11 to 13 and 21 as   none
prompt over 0.456 of their sum                             Release 3.1
first-eighth level, prompt over 0.456          54.97%      seed 54 under drift: 12    none
                                                           drops (3)
first-eighth level, over 0.405                 54.99%      seed 54: 6 drops           1 at 176 units
                                                                                      (seed 140)
first-eighth level, over 0.434                 54.99%      seed 54: 7 drops           none
=============================================  ==========  =========================  ===================

Drops count the locks in which a flag cleared for a period, Release 3.1's
figure in parentheses. Doubled angles over eighths need no new logic, but
an eighth carries half the samples of a quarter, and noise lowers its
doubled-angle ratio. At a threshold low enough for the weakest uplinks
that test passed noise at half a cycle a segment. The quarter tests alone
cannot tell four cycles a segment from a cut quarter, and a prompt
threshold of 0.6 is only 0.04 above the prompt of a segment cut at three.
Exact magnitudes of all eight eighths met every bound tried but took the
floorplan over the 55% start limit. The first-eighth level carries the
noise of both components at the weakest uplinks, so at 0.456 it dropped a
flag more often under a code drift. At 0.405 it let through a hand-over
256 units off that the loop had pulled to a third of a cycle a segment,
which neither Release 3.1 nor 0.456 locked. Every candidate that judges
the eighths at 0.4 or more drops CARRIER_LOCK for one period in the fixed
``backpressure`` scenario, whose 16-chip symbols cut the quarters in
their middle and look like four cycles a segment to such a test.

Development builds
------------------

All builds ran in ``build/``, a link to a folder under ``/var/cache``, at
the 150 MHz grade, from the working tree. Build 1 (commit ae038ed) read
after the tree stage::

    cts: wns -0.658 ns, tns -2.276 ns, hold 0.087 ns

on ``u_trk.quarter_base_q[1]`` to ``u_trk.eighth_total[15]``
(``scripts/path_classes.tcl``): the quarter subtract, the absolute values
and a three-way add in one cycle. Commit 8420664 takes the eighth through
the quarter's register and adds a cycle later, which took the floorplan
to 873,329 um2 of cells, 55.01%. Commit f491abf adds ``|I|`` and ``|Q|``
in two cycles through one adder and one inverter row, at 54.97%, and read
``cts: wns 0.190 ns``. It was stopped when the threshold went to 0.405.

Tracking unit test
------------------

Every row of the two tables of the specification's "Bounds" ran again on
the RTL of commit 3ffdc08, with the options and seeds given there, and
six new off-range rows at 1,024 to 2,048 units (80 runs, 6 side by side,
about 35 minutes). None of the 12,630 off-range hand-overs locked away
from the uplink's step. With seed 210 of the first new row, Release
3.1's ``trk.v`` locked off the step in 26 of 300 hand-overs::

    FAIL lock away from the uplink's step: both flags set at sample 13290, 4.15 code periods after the hand-over at sample 4804, CARRIER_FREQ +1024.3 units from the uplink's step (up to +1024.3), symbols following the data, 2 of 8 wrong, symbol edges at chip 49 of the segments
    hand-overs off the pull-in range: 274 lost, at most 6.13 code periods after the hand-over, 0 locked on the uplink's step, 26 locked off it, 0 neither locked nor lost in time

The counts of both tables are otherwise Release 3.1's, row by row: the
same locks and losses, the same latest lock and loss, and the same
pulled-in hand-overs. What moved:

==========================================================  ===========  ===========
Figure                                                      Release 3.1  Release 3.2
==========================================================  ===========  ===========
losses in place of a lock at amplitude 20, phase one off    18 of 1,143  12 of 1,143
losses in place of a lock at amplitude 20, exact phase      0 of 633     6 of 633
flag dropped for a period in mid-lock (of 2,829 locks)      10           17
symbols in error after lock                                 25 of        25 of
                                                            69,843       69,819
fixed scenarios passed                                      14 of 14     13 of 14
short symbols, seeds 201 and 202: locked, flag drops        117, 40      112, 45
alternating data in range, ``--offbin 4 --seed 202          1 of 4       4 of 4
--offset 0 20 --noise 0 0 --alternate``: runs passed
==========================================================  ===========  ===========

The fixed scenario ``backpressure`` now fails::

    FAIL a lock flag dropped at sample 17592, uplink present

Its 16-chip symbols cut the quarters in the middle, where the eighth
level holds and the prompt falls. Symbols that short are outside the
bounds, and the failure stays in the test.

Run 10's layout
---------------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=5 FLOW_THREADS=8`` at
commit 3ffdc08, in a ``build/`` that held the stages of the builds above,
laid the block out from synthesis on, with Release 3.1's flow::

    floorplan: 42509 cells of 872850 um2, macros 621917 um2
    cts: wns 0.096 ns, tns 0.000 ns, hold 0.085 ns
    groute: wns -0.117 ns, tns -0.377 ns, hold 0.063 ns
    route: 0 router violations
    eco: routed, setup 0.268 ns, hold 0.002 ns, 2 slew and 0 capacitance misses
    eco: after the ECO, setup 0.268 ns, hold 0.051 ns, 0 slew and 0 capacitance misses
    finish: 0 antenna violations after repair round 2

Global routing had no overflow (Metal2 50.0%). The floorplan starts at
55.0% (1,494,766 um2 of cells and macros), under the 55% limit by 239 um2,
and the outline check read 59.5% final.

Sign-off figures
----------------

``signoff run`` of both release configurations with ``--only
bench,size,placement,routing,parasitics,corners,slack,power,constrained,
exceptions --record`` on that build passed 10 of 10 checks each and wrote
``runs/signoff.csv``. Worst slack per mode and corner (ns, setup / hold)::

    133 MHz  hr    slow +1.129/+0.195  typ +2.439/+0.130  fast +2.763/+0.048
             lr    slow +2.460/+0.195  typ +2.869/+0.130  fast +3.109/+0.048
             shift slow +1.802/+0.195  typ +2.869/+0.130  fast +3.109/+0.048
    150 MHz  hr    slow +0.303/+0.195  typ +1.623/+0.130  fast +2.122/+0.048
             lr    slow +2.060/+0.195  typ +2.469/+0.130  fast +2.709/+0.048
             shift slow +0.950/+0.195  typ +2.469/+0.130  fast +2.709/+0.048

=====================================  ===============  ===============
Figure                                 Release 3.1      Release 3.2
=====================================  ===============  ===============
hr setup, slow, 133 / 150 MHz (ns)     +1.197 / +0.371  +1.129 / +0.303
hold, fast (ns)                        +0.052           +0.048
power, 133 / 150 MHz (mW)              78.7 / 88.7      77.8 / 87.7
cells in sign-off's synthesis          41,483           41,807
cell area (um2)                        993,823          994,837
wire length (um)                       2,402,460        2,402,929
starting / final utilization           54.9% / 59.4%    55.0% / 59.5%
=====================================  ===============  ===============

Project checks
--------------

The same ``make signoff`` ran the project checks beside both sign-offs,
and every one passed::

    outline: starting utilization 55.0%, at most 55%, met
    outline: final utilization 59.5%
    reset xcheck: passed
    scan_shift: 8 passed, 0 failed
    clock report hr 133: clk_core insertion delay       2.403 ns  target under 2.700 ns  PASS
    clock report hr 133: clk_core skew, every sink      0.351 ns  target under 0.600 ns  PASS
    clock report hr 133: clk_core to aclk skew          0.190 ns  target under 0.500 ns  PASS
    mode switch 133 slow: narrowest high 3.829 ns, low 3.689 ns, switch 3.06 old and 3.02 new cycles, 12.75 new cycles from a stopped clock, PASS
    mode switch 133 fast: narrowest high 3.779 ns, low 3.739 ns, switch 3.01 old and 3.01 new cycles, 12.62 new cycles from a stopped clock, PASS
    mode switch 150 slow: narrowest high 3.403 ns, low 3.263 ns, switch 3.07 old and 3.01 new cycles, 10.45 new cycles from a stopped clock, PASS
    mode switch 150 fast: narrowest high 3.353 ns, low 3.313 ns, switch 3.02 old and 3.01 new cycles, 13.33 new cycles from a stopped clock, PASS

``make chip-read`` and ``scripts/hold_cells.tcl`` ran on this build after
the release run at commit f69e9f4 (below).

Release run
-----------

In the same ``make signoff`` both configurations failed, in 105 minutes
of sign-off::

    tcr_enable_eco: SIGNOFF FAIL tcr_enable_eco (not signed off): 30 passed; failed: rebuilt, faults; not applicable: frozen, levels
    tcr150_enable_eco: SIGNOFF FAIL tcr150_enable_eco (not signed off): 30 passed; failed: rebuilt, faults; not applicable: frozen, levels

``rebuilt`` compared the committed views, still run 9's, with the ones
just built (0 of 28 items). ``faults`` passed 5 of 6 and could not plant
``tests/faults/enable_stop_missing.patch``::

    error enable_stop_missing: patch exited with 1: 1 out of 3 hunks FAILED -- saving rejects to file rtl/trk.v.rej

Its third hunk's context held the quarter request lines that commit
8420664 extended. The other 30 checks passed in both, among them
``gatesim`` (24 of 24), ``mutants`` (26 of 30 and 20 of 20, the same four
survivors as Release 3.1), ``coverage`` (98.70% of lines, 97.02% of
branches), ``drc`` (the kit's main deck, density not checked), ``lvs`` (12
of 12), ``equiv`` and ``record`` (17 of 17 within 2% of the figures that
the ``--record`` run above wrote). The static drop was 0.054% on VDD (0.65
mV) and 0.052% on VSS at 133 MHz, 0.061% and 0.059% at 150 MHz.

Commit 6196fcb commits the views of this build (``make views-commit``),
and ``signoff run --only rebuilt`` of both configurations then passed 28
of 28 items. The fault patch was written again against the RTL of commit
3ffdc08, with the same three edits, and ``signoff run --only faults`` of
both configurations passed 6 of 6 items, the rewritten patch failing the
bench's ``stop`` run with ``BENCH FAIL: STATUS 0x0000016f after ENABLE was
cleared, expected idle with both lock flags clear``.

Release run at commit f69e9f4
-----------------------------

Commit f69e9f4 holds both mends. ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=5 FLOW_THREADS=8`` ran there in the same ``build/``. Every
layout stage and view read the same inputs as at commit 3ffdc08, so none
was rebuilt. The sign-off commands took 100 minutes, and both
configurations ended in SIGNOFF PASS::

    tcr150_enable_eco: SIGNOFF PASS tcr150_enable_eco: 32 passed; not applicable: frozen, levels
    tcr_enable_eco: SIGNOFF PASS tcr_enable_eco: 32 passed; not applicable: frozen, levels
    make: signoff passed

The figures equal those of the first release run. ``rebuilt`` passed 28
of 28 and ``faults`` 6 of 6. ``record`` passed 17 of 17 within 2%, and
``gatesim`` 24 of 24. ``mutants`` passed with the same four survivors, and
``lvs`` 12 of 12. ``bench`` passed 18 of 18, with the sweep at 10,230
cycles. Setup slack was hr +1.129 ns at 133 MHz and +0.303 ns at 150 MHz,
hold +0.048 ns at the fast corner, power 77.8 mW and 87.7 mW, and the
static drop 0.054% and 0.061% on VDD. The project checks gave the lines
of "Project checks" above again. Among them are the clock reports of lr
at 133 MHz (insertion 2.413 ns, skew 0.351 ns, clk_core to aclk 0.180 ns)
and scan shift (8 passed, 0 failed).

On the same build, and on sign-off's parasitics of each grade,
``scripts/hold_cells.tcl`` found this::

    hold cells: 1927 delay cells, 0 on a path within 0.50 ns of the setup limit

It gave this line at 133 MHz and again at 150 MHz. The hold repair of
Release 3.2 added 223 delay cells more than Release 3.1's (1,704).
``make chip-read`` passed 54 of 54 sessions. With one chip SPEF of both
copies (``flat``), each copy's worst slacks equalled the block alone's to
0.0001 ns. With the block's SPEF read once for each copy (``path``), which
only measures, the differences ranged from -0.043 ns to +0.155 ns.

Not checked here:
``threecycle`` at PMF_COUNT 3 or 5, the kit's density rules, a chip read
of the abstract and the timing models, and the figures of
doc/integration.rst that name run 6.
