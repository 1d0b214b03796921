# Rainbowfish-TCR

Rainbowfish-TCR is the spread-spectrum telecommand despreader and ranging
channel of a TT&C transponder baseband. It acquires a short-code uplink of
1,023 chips at 3.069 Mcps (high-rate mode, `clk_hr` at 133 MHz, or 150 MHz
in the faster grade) or 1.023 Mcps (low-rate mode, `clk_lr` at 100 MHz)
with four partial matched filters over stored sample blocks, tracks
carrier and code, and sends 8-bit soft symbols and code-epoch marks to the
command decoder. Registers sit behind a 32-bit AXI4-Lite slave. The block
is hardened flat in IHP SG13G2: about 33,600 logic cells and seven SRAMs in
a 4:1 bar, with full scan and clock gating, and the modes hr, lr and shift
on one layout.

![Layout of Release 3.1 without routing: sample buffers and code store in the north row, the four partial-sum banks in the south row, cells between them, the clk_core trunk along the middle, and the pin windows on the edges](doc/images/tcr_layout.png)

**Status: Release 3.1, commit b8f920a (run 9).** After a hand-over
more than half a bin off, including a neighbouring bin half a cycle or a
whole cycle a segment away, tracking either pulls the error in and locks
on the uplink's own step, or loses lock within PULLIN_EPOCHS +
LOSS_EPOCHS + 1 code periods so that the search runs again. None of the
tracking unit test's 9,930 such hand-overs locked elsewhere. The block is
laid out again from `rtl/`.
`make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=5 FLOW_THREADS=8`
at commit 0549a86, whose bench adds an `aresetn` check of every register
field to the `registers` run, rebuilt run 9's layout from an empty
`build/`, with run 9's slack, power, cell area and wire length, and ended in `SIGNOFF PASS
tcr_enable_eco: 32 passed; not applicable: frozen, levels` and `SIGNOFF
PASS tcr150_enable_eco: 32 passed; not applicable: frozen, levels`
(faults 6 of 6, record 17 of 17 within 2%, gatesim 24 of 24). Every
project check of that run passed, the mode-switch simulation at both
grades included
([runs/09_release_3_1.rst](runs/09_release_3_1.rst), "Release run at
commit 0549a86"). Both grades are
signed off. Release 3.0 (commit 2b1e1ef, run 8) is the previous release.

## Targets and results

Figures come from run 9 ([runs/09_release_3_1.rst](runs/09_release_3_1.rst)),
the full build of Release 3.1. Release 3.0's are run 8's. Rows that name
one grade hold at both.

| Target | Specification | 133 MHz | 150 MHz | Release 3.0 (133 / 150 MHz) |
|---|---|---|---|---|
| Setup at the slow corner (1.08 V, 125 C) | slack at least 0 | hr +1.197 ns, lr +2.471 ns, shift +1.981 ns | hr +0.371 ns, lr +2.071 ns, shift +1.129 ns | hr +0.882 / +0.056 ns, lr +2.447 / +2.047 ns, shift +2.447 / +2.047 ns |
| Hold at the slow and fast corners | slack at least 0 | +0.052 ns at fast in every mode, +0.198 ns at slow | the same | +0.045 ns at fast, +0.181 ns at slow |
| Hold cells near the setup limit | none within 0.5 ns at 150 MHz | 1,704 delay cells, none within 0.5 ns | the same | none within 0.5 ns |
| Uncertainty | setup 3% of each period, hold 50 ps | 0.226 ns on clk_hr, 0.452 ns on aclk in hr | 0.200 ns, 0.400 ns | the same |
| Bound on crossings and asynchronous inputs | one clk_hr period | 7.518 ns | 6.666 ns | the same |
| North inputs, south outputs, AXI | 3.4 / 4.5, 3.0 / 4.0, 7.5 / 10.0 ns (hr / lr) | budgets met from the mean clock arrival (sign-off `clocks` and `sdc`) | the same nanoseconds, met | met |
| clk_core insertion delay through the mux | under 2.7 ns | hr 2.456 ns, lr 2.494 ns | the same | hr 2.410 ns, lr 2.431 ns |
| clk_core skew over every sink | under 0.6 ns | hr 0.342 ns, lr 0.342 ns | the same | 0.333 ns |
| clk_core to aclk skew at the crossing | under 0.5 ns | hr 0.194 ns, lr 0.232 ns | the same | hr 0.244 ns, lr 0.223 ns |
| SRAM clock pin lead over its capture registers | lag at most 0.35 ns, lead at most 0.40 ns | every pin within, leads -0.009 to +0.114 ns on the mean | the same | every pin within |
| Narrowest clk_core pulse in a mode switch | 45% of the faster period | slow 3.829 / 3.689 ns, fast 3.789 / 3.729 ns, bound 3.383 ns | slow 3.403 / 3.263 ns, fast 3.363 / 3.303 ns, bound 3.000 ns | slow 3.829 / 3.689 ns at 133 MHz |
| Switch time | four cycles of each clock | at most 3.06 old and 3.02 new cycles; 12.74 from a stopped clock (bound 15) | at most 3.06 and 3.03; 13.09 from a stopped clock | at most 3.06 old and 3.02 new cycles |
| Outline | 4:1 die of at most 2,842,000 um2, fixed at RTL freeze | 3,371.52 x 842.94 um, 54.9% at the floorplan, 59.4% final | the same layout | 54.3% at the floorplan, 58.6% final |
| Sweep of one hypothesis | at most 10,500 cycles | 10,230 cycles (SEARCH_CYCLES of the workload run 81,845) | 10,230 cycles | 10,230 cycles |
| Hand-off constraint check, hr slow setup | positive slack in every mode, corner and grade | 18 of 18 files passed on the netlist | the same | 18 of 18 |
| Power, typical corner, hr workload | (estimate for the supply budget) | 78.7 mW | 88.7 mW | 77.3 / 87.1 mW |
| Static IR drop | under 2.5% per rail | 0.092% on VDD (1.10 mV), 0.080% on VSS | 0.104% on VDD (1.24 mV), 0.089% on VSS | 0.070% / 0.076% |
| DRC, LVS, antennas | clean, no waiver | DRC: no marker (sign-off runs the kit's main deck; its extra rules and density are not run at this size); LVS 12 of 12 items; no antenna violation | the same layout | clean |
| Size | about 32,000 cells | 34,472 logic cells, 41,483 in all in synthesis, 7 SRAMs, cell area 993,823 um2 | the same | 33,612 logic cells, cell area 972,134 um2 |
| Coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 | 98.82% of lines, 97.11% of branches; 26 of 30, 20 of 20 | the same | 98.77% / 97.14%; 26 of 30, 20 of 20 |
| Chip-level read | each copy equal to the block alone | 54 of 54 sessions PASS | the same | 54 of 54 |

## What changed since Release 3.0

- CARRIER_LOCK judges each strong segment on its four quarters. A
  segment is coherent when the quarter prompts, each turned to twice its
  angle and weighted by its magnitude, reach 0.49 of their magnitude sum
  and the prompt exceeds half of that sum. Above a level ratio of 128 the
  lock counts only the segments that reach 0.69
  ([doc/specification.rst](doc/specification.rst), "Lock detectors").
  Doubling the angle removes the sign of the data, so segments that data
  transitions cut no longer pass at half a cycle or a whole cycle a
  segment, where the folded discriminators read no error. Release 3.0's
  test compared the prompt with its two halves, which a transition near
  the centre of a segment turns back into line.
- The last row of "Bounds" holds without exception. In the tracking unit
  test none of 9,930 hand-overs 64 to 512 units off locked away from the
  uplink's step (Release 3.0: 10 of 5,430), and its off-range runs reach
  512 units with symbols of 64 to 150 chips and fail on such a lock.
- The bench's `reacquire` run ends with `halfseg`: alternating 64-chip
  symbols with edges at the segment centres and bins 512 units apart, so
  that the search hands over a neighbour one cycle a segment off. Release
  3.0 read both flags there 513 units off; Release 3.1 loses lock 5.54
  code periods after the hand-over and searches again
  ([doc/verification.rst](doc/verification.rst)).
- The carrier frequency add of tracking adds its lower half a cycle ahead,
  and 150 MHz setup slack is +0.371 ns (Release 3.0: +0.056 ns on that
  add).
- The block is laid out again from `rtl/` at the outline fixed at RTL
  freeze, with Release 3.0's flow.
- The ECO scripts and patches of Release 2.1 (`eco/`,
  `flow/eco_enable.tcl`, `scripts/eco_designs.py`,
  `tests/faults/enable_eco_release_2_0.patch`) stay in the tree but are not
  used by the build or CI. They run at commit 4d920a2, where `make
  signoff` rebuilds Release 2.0 and makes the ECO. Release 2.0's and 2.1's
  views are at that commit too.

Closed since Release 3.0:

- Tracking reports lock half a cycle or a whole cycle a segment off the
  uplink's step, with both flags over wrong symbols, after some hand-overs
  more than half a bin off (10 of 5,430 in the unit test, and every run of
  `halfseg`).
- The tracking unit test's off-range check fails on hand-overs that are
  pulled in onto the uplink's step. It now fails only on a lock away from
  the step, and checks a pulled-in lock against the lock bounds.
- The 150 MHz setup margin of +0.056 ns on the carrier frequency add.

Open:

- At amplitude 20 with a handed code phase one sample off, 18 of 1,143
  hand-overs in the tracking unit test ended in a loss of lock instead of
  a lock, after which the search runs again. The frequency loop takes
  phases from segments that a data transition cuts and walks towards half
  a cycle a segment off, where the coherence test keeps CARRIER_LOCK
  clear ([doc/specification.rst](doc/specification.rst), "Bounds").
- At amplitude 20 and noise scale 16 to 24 a lock flag can clear for one
  code period in mid-lock without a loss (10 of 2,829 locks in the corner
  runs, 8 in Release 3.0), and 25 of 69,843 symbols after lock were in
  error. With 64-chip symbols at amplitude 24 without noise (outside the
  corner runs), a flag dropped in 36 of 105 locks
  (`run_trk.py --corner 35 --seed 147 --chips 64 64 --amplitude 24 24
  --noise 0 0`), on Release 3.0's tracking too. Neither is bounded.
- With symbols shorter than a segment (19 and 32 chips, outside the
  bounds), two of 200 random uplinks dropped a lock flag on Release 3.0's
  tracking. This was not measured again on Release 3.1's.
- Below a level ratio of 128 the coherent count passes a loop up to about
  160 units off the uplink's step without data. No such lock was seen in
  the unit test's runs, but nothing bounds it. The doubled angles repeat at
  1,024 units, where only the prompt ratio keeps the segments out.
- Without data, the own bin's lead over a neighbour falls to about 0 dB
  at some carrier phases through the 3-bit samples and the mixer's
  rounding, and a neighbour within 4 units of step 0 took 71 of 400
  searches in the model ("Known losses").
- `halfseg` runs at PMF_COUNT 4 only, since the bench does not set
  PMF_COUNT.
- The `stop` run cannot see STATE 2 in the cycle after a clear on the
  hand-over cycle, and a variant of the ENABLE term without `acq_done`
  passed the bench. A clear that meets a loss of lock or a mode switch is
  not tried.
- The twelve bench runs took 80 s together at 133 MHz and 83 s at
  150 MHz in the release run at commit 0549a86 (44 s in run 9's, on
  another host), over the 40 s that keeps gatesim and mutants quick.
- In the bench, the path of tracking where a segment's first three
  quarters were not measured is never taken (`coverage/uncovered.txt`).
- The abstract gives no figure for the block's own metal on a port net.
  Run the kit's antenna deck on the chip's GDS.
- Two mutants survive for lack of a port-visible effect, and two more
  have no effect at all, the same four as in Release 3.0
  ([doc/verification.rst](doc/verification.rst), "Mutants").
- The kit's density rules are not run, since metal fill is the chip's.
- No chip has read the abstract or the timing models, and the models
  carry no derate. Figures of [doc/integration.rst](doc/integration.rst)
  that name run 6 were not measured again on Release 3.1's views.

## What you need

- `signoff`, the sign-off command of this machine. Only its SIGNOFF PASS
  signs the block off.
- Yosys 0.69 with read_slang, OpenROAD 26Q2, OpenSTA 3.1 (`sta`, for
  `make chip-read` only), Verilator 5, Icarus Verilog 13, KLayout 0.30,
  GNU patch, and Python 3.11 or later with NumPy (`.ci/run` installs patch
  and NumPy if they are missing).
- The IHP SG13G2 kit in `$PDK_ROOT` and OpenROAD-flow-scripts in
  `$FLOW_HOME` (its IHP platform files are read in place).

## Test command

    make ci

This runs the flow from synthesis through placement and scan stitching,
the placed timing of hr and lr, the floorplan and scan check
(`scripts/check_floorplan.tcl`), `signoff run --early` of
`signoff/tcr.toml` and `signoff/tcr150.toml` on the stitched database,
and `signoff run --only lock,design,bench,coverage,mutants` of
`signoff/tcr_enable_eco.toml` and `signoff/tcr150_enable_eco.toml`.
`.ci/run` installs what it needs and calls it.

## Build

| Command | Result |
|---|---|
| `make signoff` | the whole flow to GDS, the hand-off views, both sign-off configurations (`signoff/tcr_enable_eco.toml` and `signoff/tcr150_enable_eco.toml`) side by side and the project's own checks at both grades: mode-switch simulation at two corners, four-state reset check, outline, clock report, scan shift (`SIGNOFF_FLAGS=--record` renews [runs/signoff.csv](runs/signoff.csv), `SIGNOFF_FLAGS=--release` applies the release bars) |
| `make` | the same flow and the hand-off views in `build/views/` (GDS, LEF with antenna figures, a timing model for each mode and corner, a stand-alone SDC for each mode, corner and grade, netlists, SPEF per corner), without sign-off |
| `make clock-report-133`, `make mode-switch-150` and the like | one project check at one grade |
| `make views`, `make views-commit` | the hand-off views alone, and a copy of the text views into [views/](views/) |
| `make place`, `make cts`, `make route`, `make eco`, `make gds` | one stage and those before it, each kept as a database in `build/` |
| `make test-mf` | the matched filter against the reference model at PMF_COUNT 3, 4 and 5 |
| `python3 tests/unit/acq/run_acq.py`, `python3 tests/unit/trk/run_trk.py` | the acquisition and tracking unit tests ([tests/unit/trk/README.rst](tests/unit/trk/README.rst)) |
| `make chip-read` | two copies of the block in one chip netlist, timed flat in OpenSTA with each hand-off constraint file; each copy must give the block-alone figures ([doc/integration.rst](doc/integration.rst), "Timing both copies flat") |

A stage reruns when the content of its inputs changes. `build/` may be a
link to a cache folder. `signoff/tcr.toml` and `signoff/tcr150.toml` judge
the same layout under the limits without the bound on crossings at
133 MHz; they are not the release configurations.

Release 2.1 (the ECO on Release 2.0) is rebuilt from commit 4d920a2 with
`make signoff`, and Release 2.0 from the same commit with `make signoff
FINAL=build SIGNOFF_133=tcr SIGNOFF_150=tcr150 ABSTRACT_ANTENNA=0`.

## RTL freeze

The RTL was frozen at commit 82aac1f for Release 1.0. Commit 61b35c8
changed it for Release 1.1 (STATE at the hand-over), Release 2.1's ENABLE
stop came as an ECO, Release 3.0 takes that stop into `rtl/` with three
repairs, and Release 3.1 changes the lock detector of tracking. PMF_COUNT
is 4. The outline stays the one fixed at the first freeze: die 3,371.52
x 842.94 um (4:1), core 3,344.64 x 812.70 um, set in `flow/settings.tcl`. Later changes need a reason from a
report, a review or a failing test.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, arithmetic, sizes, budgets, clocking, resets, scan |
| [doc/interface.rst](doc/interface.rst) | ports, registers, resets and the outcome of colliding requests |
| [doc/floorplan.rst](doc/floorplan.rst) | outline, macros, pins, grid, scan chains |
| [doc/clock_tree.rst](doc/clock_tree.rst) | clk_core trunk and leaves, aclk balance |
| [doc/constraints.rst](doc/constraints.rst) | modes, clocks, budgets and every exception |
| [doc/verification.rst](doc/verification.rst) | testbench runs, uplink generator, own checks |
| [doc/design_review.rst](doc/design_review.rst) | faults found in the plan and what covers each |
| [doc/integration.rst](doc/integration.rst) | hand-off views and integration rules |
| [runs/runs.rst](runs/runs.rst) | every run, with [runs/09_release_3_1.rst](runs/09_release_3_1.rst) for Release 3.1 |

The block has one level, so flat timing across a hierarchy does not
arise.
