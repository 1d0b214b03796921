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

![Layout of Release 3.2 without routing: sample buffers and code store in the north row, the four partial-sum banks in the south row, cells between them, the clk_core trunk along the middle, and the pin windows on the edges](doc/images/tcr_layout.png)

**Status: Release 3.2, RTL of commit 3ffdc08 (run 10), signed off at 133
and 150 MHz.** After a hand-over
more than half a bin off, tracking either pulls the error in and locks on
the uplink's own step, or loses lock within PULLIN_EPOCHS + LOSS_EPOCHS +
1 code periods so that the search runs again. This now holds two, three
and four cycles a segment off too, where data transitions shape the strong
segments. None of the tracking unit test's 12,630 off-range hand-overs,
2,700 of them 1,024 to 2,048 units off, locked elsewhere. The block is
laid out again from `rtl/`.
`make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=5 FLOW_THREADS=8` at
commit f69e9f4, on the layout and views that the same command built from
the RTL at commit 3ffdc08, ended in **SIGNOFF PASS** in both
configurations (32 passed each), and every project check passed
([runs/10_release_3_2.rst](runs/10_release_3_2.rst), "Release run at
commit f69e9f4"). Commits after it change documents only.

## Targets and results

Figures come from run 10 ([runs/10_release_3_2.rst](runs/10_release_3_2.rst)),
the full build of Release 3.2, and Release 3.1's from run 9. Rows that
name one grade hold at both.

| Target | Specification | 133 MHz | 150 MHz | Release 3.1 (133 / 150 MHz) |
|---|---|---|---|---|
| Setup at the slow corner (1.08 V, 125 C) | slack at least 0 | hr +1.129 ns, lr +2.460 ns, shift +1.802 ns | hr +0.303 ns, lr +2.060 ns, shift +0.950 ns | hr +1.197 / +0.371 ns, lr +2.471 / +2.071 ns, shift +1.981 / +1.129 ns |
| Hold at the slow and fast corners | slack at least 0 | +0.048 ns at fast in every mode, +0.195 ns at slow | the same | +0.052 ns at fast, +0.198 ns at slow |
| Hold cells near the setup limit | none within 0.5 ns at 150 MHz | 1,927 delay cells, none within 0.5 ns | 1,927 delay cells, none within 0.5 ns | 1,704 delay cells, none within 0.5 ns |
| Uncertainty | setup 3% of each period, hold 50 ps | 0.226 ns on clk_hr, 0.452 ns on aclk in hr | 0.200 ns, 0.400 ns | the same |
| Bound on crossings and asynchronous inputs | one clk_hr period | 7.518 ns | 6.666 ns | the same |
| North inputs, south outputs, AXI | 3.4 / 4.5, 3.0 / 4.0, 7.5 / 10.0 ns (hr / lr) | budgets met from the mean clock arrival (sign-off `clocks` and `sdc`) | the same nanoseconds, met | met |
| clk_core insertion delay through the mux | under 2.7 ns | hr 2.403 ns, lr 2.413 ns | the same | hr 2.456 ns, lr 2.494 ns |
| clk_core skew over every sink | under 0.6 ns | hr 0.351 ns, lr 0.351 ns | the same | 0.342 ns |
| clk_core to aclk skew at the crossing | under 0.5 ns | hr 0.190 ns, lr 0.180 ns | the same | hr 0.194 ns, lr 0.232 ns |
| SRAM clock pin lead over its capture registers | lag at most 0.35 ns, lead at most 0.40 ns | every pin within (sign-off `clocks`, 21 of 21) | the same | every pin within |
| Narrowest clk_core pulse in a mode switch | 45% of the faster period | slow 3.829 / 3.689 ns, fast 3.779 / 3.739 ns, bound 3.383 ns | slow 3.403 / 3.263 ns, fast 3.353 / 3.313 ns, bound 3.000 ns | slow 3.829 / 3.689 ns, fast 3.789 / 3.729 ns at 133 MHz |
| Switch time | four cycles of each clock | at most 3.06 old and 3.02 new cycles; 12.75 from a stopped clock (bound 15) | at most 3.07 and 3.01; 13.33 from a stopped clock | at most 3.06 old and 3.02 new cycles |
| Outline | 4:1 die of at most 2,842,000 um2, fixed at RTL freeze | 3,371.52 x 842.94 um, 55.0% at the floorplan (limit 55%), 59.5% final | the same layout | 54.9% at the floorplan, 59.4% final |
| Sweep of one hypothesis | at most 10,500 cycles | 10,230 cycles (SEARCH_CYCLES of the workload run 81,845) | 10,230 cycles | 10,230 cycles |
| Hand-off constraint check, hr slow setup | positive slack in every mode, corner and grade | 18 of 18 files passed on the netlist | the same | 18 of 18 |
| Power, typical corner, hr workload | (estimate for the supply budget) | 77.8 mW | 87.7 mW | 78.7 / 88.7 mW |
| Static IR drop | under 2.5% per rail | 0.054% on VDD (0.65 mV), 0.052% on VSS | 0.061% on VDD (0.73 mV), 0.059% on VSS | 0.092% / 0.104% on VDD |
| DRC, LVS, antennas | clean, no waiver | DRC: no marker (sign-off runs the kit's main deck; its extra rules and density are not run at this size); LVS 12 of 12 items; no antenna violation | the same layout | clean |
| Size | about 32,000 cells | 34,672 logic cells, 41,807 in all in sign-off's synthesis, 7 SRAMs, cell area 994,837 um2 | the same | 34,472 logic cells, cell area 993,823 um2 |
| Coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 | 98.70% of lines, 97.02% of branches; 26 of 30, 20 of 20 | the same | 98.82% / 97.11%; 26 of 30, 20 of 20 |
| Chip-level read | each copy equal to the block alone | 54 of 54 sessions PASS, with both grades' files | the same | 54 of 54 sessions PASS |

## What changed since Release 3.1

- CARRIER_LOCK's prompt test compares a segment's prompt with the level
  of its eighths, twice the sum of |I| + |Q| over the first eighth of
  each quarter, at 0.434, in place of half of the quarters' magnitude
  sum. The quarter test on doubled angles and the clean count above a
  level ratio of 128 are as before
  ([doc/specification.rst](doc/specification.rst), "Lock detectors").
  At two, three and four cycles a segment off the uplink's step the
  folded discriminators read no error, the carrier turns inside each
  quarter, and a segment cut by a data transition passed both quarter
  tests. Its prompt now stays at most 0.37 of the eighths' level without
  noise (`model/lock_ratios.py`).
- The last row of "Bounds" holds at these steps too. In the tracking unit
  test none of 12,630 hand-overs 64 to 2,048 units off locked away from
  the uplink's step (Release 3.1 locked off the step in 230 of the 1,800
  noise-free hand-overs with alternating data at 1,024 to 2,048 units).
  `run_trk.py --offset` reaches 2,048 units, and `--alternate` gives
  alternating 64-chip symbols whose edges fall at every chip of a segment.
- The bench's `reacquire` run adds `threecycle` to its `halfseg` part: one
  bin 1,536 units above the uplink and alternating 64-chip symbols.
  Release 3.1 read both flags there 1,535 units off; Release 3.2 loses
  lock 5.65 code periods after the hand-over and searches again
  ([doc/verification.rst](doc/verification.rst)).
- The proportional carrier step takes the engine's held angle, which is
  the angle of the segment in track, where the step is used, in place of
  a copy. With the held prompt magnitude also gone, the floorplan starts
  at 54.99%, under the 55% limit.
- The block is laid out again from `rtl/` at the outline fixed at RTL
  freeze, with Release 3.1's flow.
- The ECO scripts and patches of Release 2.1 (`eco/`,
  `flow/eco_enable.tcl`, `scripts/eco_designs.py`,
  `tests/faults/enable_eco_release_2_0.patch`) stay in the tree but are not
  used by the build or CI. They run at commit 4d920a2, where `make
  signoff` rebuilds Release 2.0 and makes the ECO. Release 2.0's and 2.1's
  views are at that commit too.

Closed since Release 3.1:

- Tracking reports lock two and three cycles a segment away from the
  uplink's step, with both flags set over wrong symbols, after a
  hand-over 1,024 or 1,536 units off with alternating 64-chip symbols.
- The symbol errors after lock of the tracking unit test were given in
  two places with two totals. "Bounds" gives them once.

Open:

- At amplitude 20, 18 of the 1,776 hand-overs in the tracking unit test's
  corner runs ended in a loss of lock instead of a lock, after which the
  search runs again: 12 of 1,143 with the handed code phase one sample off
  (Release 3.1: 18) and 6 of 633 at the exact phase (Release 3.1: none).
  The frequency loop takes phases from segments that a data transition
  cuts and walks towards half a cycle a segment off, where the quarter
  test keeps CARRIER_LOCK clear ([doc/specification.rst](doc/specification.rst), "Bounds").
- At amplitude 20 and noise scale 16 to 24 a lock flag can clear for one
  code period in mid-lock without a loss, in 17 of 2,829 locks of the
  corner runs (Release 3.1: 10), 9 of them under a code drift of 0.5.
  Symbols after lock were in error as "Bounds" lists. With 64-chip symbols
  at amplitude 24 without noise (outside the corner runs), a flag dropped
  in 36 of 105 locks on Release 3.1's tracking
  (`run_trk.py --corner 35 --seed 147 --chips 64 64 --amplitude 24 24
  --noise 0 0`), which was not run again on Release 3.2's. None of this is
  bounded.
- Symbols shorter than 64 chips (outside the bounds) fare worse. With 16
  to 32-chip symbols at amplitude 40 to 60 (`run_trk.py --corner 20
  --chips 16 32 --amplitude 40 60 --noise 0 16`, seeds 201 and 202), 112
  of 120 hand-overs locked and a flag dropped in 45 locks (Release 3.1:
  117 and 40). The fixed scenario `backpressure`, with 16-chip symbols,
  drops CARRIER_LOCK for one code period and fails the unit test, which
  Release 3.1 passed.
- Below a level ratio of 128 the coherent count passes a loop up to about
  160 units off the uplink's step without data. No such lock was seen in
  the unit test's runs, but nothing bounds it. The quarters' doubled
  angles repeat at 1,024 and 2,048 units, where only the eighth-level test
  keeps cut segments out, at 0.365 against 0.434 in the model without
  noise.
- Without data, the own bin's lead over a neighbour falls to about 0 dB
  at some carrier phases through the 3-bit samples and the mixer's
  rounding, and a neighbour within 4 units of step 0 took 71 of 400
  searches in the model ("Known losses").
- `halfseg` and `threecycle` run at PMF_COUNT 4 only, since the bench
  does not set PMF_COUNT.
- The `stop` run cannot see STATE 2 in the cycle after a clear on the
  hand-over cycle, and a variant of the ENABLE term without `acq_done`
  passed the bench. A clear that meets a loss of lock or a mode switch is
  not tried.
- The twelve bench runs took 81 s together at 133 MHz and 78 s at
  150 MHz in run 10's release run, over the 40 s that keeps gatesim and
  mutants quick.
- In the bench, a quarter is never dropped for coming too late to the
  engine, which needs shifts of LOOP above their reset values with a
  sample every 8 cycles, so that path of tracking is not taken.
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
  that name run 6 were not measured again on Release 3.2's views.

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
repairs, and Releases 3.1 and 3.2 change the lock detector of tracking. PMF_COUNT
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
| [runs/runs.rst](runs/runs.rst) | every run, with [runs/10_release_3_2.rst](runs/10_release_3_2.rst) for Release 3.2 |

The block has one level, so flat timing across a hierarchy does not
arise.
