Run 9: Release 3.1, a full layout with the quarter-segment coherence test
=========================================================================

Release 3.0's tracking could report lock half a cycle or a whole cycle a
segment off the uplink's step after a hand-over more than half a bin
off. Its coherence test compared the prompt with its two halves. At
such a step the segments that no data transition cuts cancel, and the
strong segments are the cut ones, whose halves a transition near the
centre turns back into line. With alternating 64-chip symbols whose
edges sit at the segment centres and bins 512 units apart, the search
hands over a neighbour one cycle a segment off, and Release 3.0 read both
flags 2.5 code periods later and held them for six periods.

Release 3.1 changes ``trk`` only, and lays the block out again:

- A segment is coherent when its four quarter prompts, each turned to
  twice its angle and weighted by its magnitude, add up to at least 0.49
  of their magnitude sum, and the prompt exceeds half of that sum. The
  doubled angle removes the sign of the data, so a cut segment no longer
  passes, and the ratio is 0 at half a cycle and a whole cycle a segment.
- Above a level ratio ``r`` of 128, CARRIER_LOCK counts only the segments
  whose first ratio reaches 0.69.
- The doubled-angle sum adds in two 11-bit halves, and the carrier
  frequency step's lower half is added a cycle ahead, from the gain's
  last shift.

Choice of thresholds
--------------------

The unit test (``tests/unit/trk/run_trk.py``) judged each step. With the
first ratio at 0.61, ``--corner 35 --amplitude 20 20 --noise 24 24 --seed
11`` dropped a flag in mid-lock in 15 of 105 locks (Release 3.0: none).
Without the prompt ratio it was 11, at 0.54 it was 1 (seed 12: 4), and
at 0.49 none (seed 12: 1, seed 13: 2). The off-range runs ``--offbin 40
--offset 140 512`` locked off the step in none of their hand-overs, 720
with seeds 1 to 6 at 0.61 and 360 with seeds 1 to 3 at 0.54 and 0.49.

The first full off-range set at 0.49 then found two locks away from the
step, each for one code period, with seed 122 (164 units off, amplitude
49, noise 21) and with ``--chips 64 150 --offset 256 256`` seed 140 (137
units off, amplitude 21, noise 1). Release 3.0 locked on both too. At
such a residual, 0.26 to 0.32 cycle a segment, segments without a cut
still reach 0.49. The clean count at 0.69 above ``r`` 128 removed both,
and left the weak corner runs as they were.

Development builds
------------------

All builds ran ``make gds FLOW_THREADS=8`` in ``build/``, a link to a
folder under ``/var/cache``, at the 150 MHz grade, from the working tree
before each commit.

Build 1 read -0.605 ns after the tree stage on
``u_trk.double_sum_i[21]``: the table read, its magnitude and a 22-bit add
or subtract in one cycle. Registering the table's bits brought build 2
to -0.151 ns there, and global routing read::

    groute: wns -0.852 ns, tns -8.233 ns, hold 0.042 ns
    u_trk.nco_freq[31]$_DFF_PN0_/D      -0.807 (VIOLATED)
    u_trk.double_sum_i[21]$_DFF_PN0_/D  -0.715 (VIOLATED)

Both are ripple adds, the carrier frequency add being the path that left
Release 3.0 +0.056 ns at 150 MHz. Build 3 split both adds, and read
+0.166 ns after the tree stage, -0.077 ns at global routing and +0.356 ns
after the ECO. It was stopped when the clean count was added. Build 4,
with the clean count, started at 55.1% utilization, over the outline
check's 55%. The table's input register, the held magnitude of the
doubled-angle sum and the stored upper half of the step were taken out
(40 flip-flops), the magnitude sum lost two unused bits, and the compare reads the engine's output, which holds
until the next start.

Run 9's layout
--------------

Build 5, at commit 0d693d7's RTL and the flow of Release 3.0, is the
layout that sign-off judged::

    floorplan: 42309 cells of 871563 um2, macros 621917 um2
    floorplan: die 3371.52 x 842.94 um, core 3344.64 x 812.70 um, utilization 54.9%
    cts: wns 0.217 ns, tns 0.000 ns, hold 0.074 ns
    groute: wns -0.206 ns, tns -0.472 ns, hold 0.080 ns
    route: 0 router violations
    eco: routed, setup 0.353 ns, hold 0.033 ns, 6 slew and 0 capacitance misses
    eco: after the ECO, setup 0.353 ns, hold 0.050 ns, 0 slew and 0 capacitance misses
    finish: 0 antenna violations after repair round 1

Global routing had no overflow (Metal2 50.2%, Metal3 38.9%). Its worst
paths were ``u_acq_ctrl.bin_offset[15]`` (-0.206 ns) and the sample
rotation's product in ``trk`` (-0.143 ns). The tree stage removed no
rebuffer chain. Synthesis gave 34,472 logic cells and 41,483 in all, and
the outline check a final utilization of 59.4%.

Sign-off figures
----------------

``signoff run`` of both release configurations with ``--only
lock,size,equiv,rtl,structure,crossings,placement,macros,grid,routing,
antenna,power,ir,corners,parasitics,slack,clocks,electrical,sdc,
constrained,exceptions,rebuilt --record`` passed 22 of 22 checks each and
wrote ``runs/signoff.csv``. Worst slack per mode and corner (ns, setup /
hold)::

    133 MHz  hr    slow +1.197/+0.198  typ +2.348/+0.127  fast +2.768/+0.052
             lr    slow +2.471/+0.198  typ +2.884/+0.127  fast +3.110/+0.052
             shift slow +1.981/+0.199  typ +2.870/+0.127  fast +3.108/+0.052
    150 MHz  hr    slow +0.371/+0.198  typ +1.522/+0.127  fast +2.063/+0.052
             lr    slow +2.071/+0.198  typ +2.484/+0.127  fast +2.710/+0.052
             shift slow +1.129/+0.199  typ +2.470/+0.127  fast +2.708/+0.052

Power on the workload run was 78.7 mW at 133 MHz and 88.7 mW at 150 MHz,
at the typical corner.

Project checks
--------------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=5 FLOW_THREADS=4`` at
commit b8f920a ran the project checks beside both sign-offs::

    outline: starting utilization 54.9%, at most 55%, met
    outline: final utilization 59.4%
    reset xcheck: passed
    clock report hr 133: clk_core insertion delay       2.456 ns  target under 2.700 ns  PASS
    clock report hr 133: clk_core skew, every sink      0.342 ns  target under 0.600 ns  PASS
    clock report hr 133: clk_core to aclk skew          0.194 ns  target under 0.500 ns  PASS
    scan_shift: 8 passed, 0 failed
    mode switch 133: FAIL at slow fast
    mode switch 150: FAIL at slow fast

Every corner of the mode switch met its pulse and switch limits, but the
script refused each run with ``the SDF was not applied in full``::

    SDF ERROR: build/checks/mode_switch_133/slow/sdf/40609.sdf:606184: Unable to match ModPath B_CLK -> B_DOUT in tb_mode_switch.u_dut.u_psum__u_psum1__u_macro

The new tree drives both clock pins of partial-sum bank 1 from one
buffer (``u_psum.bank_clk[1]`` copy 6), where Release 3.0 had a copy for
each. Icarus merges the two ports and then cannot match the second
port's path. Commit 22b4728 gives such a pin a copy of the net through a
zero-delay ``buf`` in the simulation netlist, and ``make mode-switch`` on
the same build then passed::

    mode switch 133 slow: narrowest high 3.829 ns, low 3.689 ns, switch 3.06 old and 3.02 new cycles, 12.74 new cycles from a stopped clock, PASS
    mode switch 133 fast: narrowest high 3.789 ns, low 3.729 ns, switch 3.01 old and 3.01 new cycles, 12.62 new cycles from a stopped clock, PASS
    mode switch 150 slow: narrowest high 3.403 ns, low 3.263 ns, switch 3.06 old and 3.03 new cycles, 13.09 new cycles from a stopped clock, PASS
    mode switch 150 fast: narrowest high 3.363 ns, low 3.303 ns, switch 3.02 old and 3.01 new cycles, 12.66 new cycles from a stopped clock, PASS

``scripts/hold_cells.tcl`` with sign-off's parasitics of each grade found
1,704 delay cells, none on a path within 0.5 ns of the setup limit.
``make chip-read`` passed 54 of 54 sessions.

Release run
-----------

In the same run both configurations ended in SIGNOFF PASS, in 66
minutes under load::

    tcr150_enable_eco: SIGNOFF PASS tcr150_enable_eco: 32 passed; not applicable: frozen, levels
    tcr_enable_eco: SIGNOFF PASS tcr_enable_eco: 32 passed; not applicable: frozen, levels

Each passed ``faults`` (5 of 5), ``record`` (17 of 17 within 2%),
``gatesim`` (24 of 24), ``mutants`` (26 of 30, 20 of 20 in control
logic, the same four survivors as Release 3.0), ``drc`` (the kit's main
deck, density not checked) and ``lvs`` (12 of 12). The static drop was
0.092% on VDD (1.10 mV) and 0.080% on VSS at 133 MHz, 0.104% and 0.089%
at 150 MHz.

Release run at commit 0549a86
-----------------------------

Commit 0549a86 ends the bench's ``registers`` run with ``aresetn`` after
every register field is written away from its reset value, and adds
``tests/faults/control_code_reset_lost.patch`` to both configurations'
faults. ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=5
FLOW_THREADS=8`` at that commit, from an empty ``build/`` (a link to a
new folder under ``/var/cache``), rebuilt the layout and the views and
ran both configurations and the project checks, in 3 hours 35 minutes.
The flow read the same figures as run 9 at global routing and after the
ECO::

    groute: wns -0.206 ns, tns -0.472 ns, hold 0.080 ns
    eco: after the ECO, setup 0.353 ns, hold 0.050 ns, 0 slew and 0 capacitance misses

Both configurations ended in SIGNOFF PASS::

    tcr_enable_eco: SIGNOFF PASS tcr_enable_eco: 32 passed; not applicable: frozen, levels
    tcr150_enable_eco: SIGNOFF PASS tcr150_enable_eco: 32 passed; not applicable: frozen, levels

Each passed ``faults`` (6 of 6), ``record`` (17 of 17 within 2%),
``gatesim`` (24 of 24), ``mutants`` (26 of 30 and 20 of 20, the same four
survivors), ``drc`` and ``lvs`` (12 of 12). Setup slack (+1.197 and
+0.371 ns), hold slack (+0.052 ns), power (78.7 and 88.7 mW), static
drop (0.092% and 0.104% on VDD), cell area (993,823 um2), wire length
(2,402,460 um) and coverage (98.82% and 97.11%) equal run 9's. The bench
runs took 80 s of processor time at 133 MHz and 83 s at 150 MHz. Every
project check passed::

    outline: starting utilization 54.9%, at most 55%, met
    outline: final utilization 59.4%
    reset xcheck: passed
    scan_shift: 8 passed, 0 failed
    clock report hr 133: PASS
    clock report lr 133: PASS
    clock report hr 150: PASS
    clock report lr 150: PASS
    mode switch 133 slow: narrowest high 3.829 ns, low 3.689 ns, switch 3.06 old and 3.02 new cycles, 12.74 new cycles from a stopped clock, PASS
    mode switch 133 fast: narrowest high 3.789 ns, low 3.729 ns, switch 3.01 old and 3.01 new cycles, 12.62 new cycles from a stopped clock, PASS
    mode switch 150 slow: narrowest high 3.403 ns, low 3.263 ns, switch 3.06 old and 3.03 new cycles, 13.09 new cycles from a stopped clock, PASS
    mode switch 150 fast: narrowest high 3.363 ns, low 3.303 ns, switch 3.02 old and 3.01 new cycles, 12.66 new cycles from a stopped clock, PASS

``make chip-read`` and ``scripts/hold_cells.tcl`` were not run on this
build.


=====================================  ===============  ===============
Figure                                 Release 3.0      Release 3.1
=====================================  ===============  ===============
hr setup, slow, 133 / 150 MHz (ns)     +0.882 / +0.056  +1.197 / +0.371
hold, fast (ns)                        +0.045           +0.052
power, 133 / 150 MHz (mW)              77.3 / 87.1      78.7 / 88.7
cells in synthesis                     40,439           41,483
cell area (um2)                        972,134          993,823
wire length (um)                       2,328,380        2,402,460
starting / final utilization           54.3% / 58.6%    54.9% / 59.4%
=====================================  ===============  ===============

Tracking unit test
------------------

Every row of the two tables of the specification's "Bounds" ran again on
the RTL of the layout, with the options and seeds given there, and five
new off-range rows with symbols of 64 to 150 chips (73 runs, 5 side by
side, about 15 minutes). None of the 9,930 off-range hand-overs locked
away from the uplink's step (Release 3.0's rows: 10 of 5,430). The
in-range figures are Release 3.0's but for two more flag drops in
mid-lock (10 of 2,829 locks), 69,843 symbols checked in place of 69,853,
and a latest lock of 3.13 and loss of 4.98 code periods in the drift 0.75
or 1 row. The 14 fixed scenarios pass, and the two new
ones fail on Release 3.0's ``trk.v``::

    FAIL lock away from the uplink's step: both flags set at sample 25719, 2.44 code periods after the hand-over at sample 20732, CARRIER_FREQ -256.0 units from the uplink's step
    FAIL lock away from the uplink's step: both flags set at sample 10591, 2.86 code periods after the hand-over at sample 4747, CARRIER_FREQ -508.0 units from the uplink's step

The bench's ``halfseg`` part of ``reacquire`` fails on Release 3.0's
``trk.v`` at both grades with ``BENCH FAIL: both lock flags read 5199
samples after the hand-over with CARRIER_FREQ 0x0602eb50, -513 units from
the uplink's step``, and passes on Release 3.1's, where lock is lost 5.54
code periods after the hand-over.

Not checked here: ``halfseg`` at PMF_COUNT 3 (the bench has no
PMF_COUNT), the kit's density rules, a chip read of the abstract and the
timing models, and the figures of doc/integration.rst that name run 6.
