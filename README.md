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

![Layout of Release 3.0 without routing: sample buffers and code store in the north row, the four partial-sum banks in the south row, cells between them, the clk_core trunk along the middle, and the pin windows on the edges](doc/images/tcr_layout.png)

**Status: Release 3.0, commit 2b1e1ef (run 8).** The search hands an
uplink without data over in its own bin at nearly every carrier phase,
tracking reports lock away from the uplink's step only rarely, and Doppler
registers written during a search apply to the bins that follow, with
CARRIER_FREQ at the step of the best bin. The block
is laid out again from `rtl/`, which now holds Release 2.1's ENABLE stop.
`make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=5` on run 8's build at
that commit ended in `SIGNOFF PASS tcr_enable_eco: 32 passed; not
applicable: frozen, levels` and `SIGNOFF PASS tcr150_enable_eco: 32
passed; not applicable: frozen, levels` (faults 5 of 5, record 17 of 17
within 2%), then `make: signoff passed` with every project check passed
at both grades ([runs/08_release_3_0.rst](runs/08_release_3_0.rst)). Both
grades are signed off. Release 2.1 (commit ef223d0, run 7) is the
previous release.

## Targets and results

Figures come from run 8 ([runs/08_release_3_0.rst](runs/08_release_3_0.rst)),
the full build of Release 3.0. Release 2.1's are run 7's. Rows that name
one grade hold at both.

| Target | Specification | 133 MHz | 150 MHz | Release 2.1 (133 / 150 MHz) |
|---|---|---|---|---|
| Setup at the slow corner (1.08 V, 125 C) | slack at least 0 | hr +0.882 ns, lr +2.447 ns, shift +2.447 ns | hr +0.056 ns, lr +2.047 ns, shift +2.047 ns | hr +1.029 / +0.203 ns, lr +2.475 / +2.075 ns, shift +2.020 / +1.168 ns |
| Hold at the slow and fast corners | slack at least 0 | +0.045 ns at fast in every mode, +0.181 ns at slow | the same | +0.021 ns at fast |
| Hold cells near the setup limit | none within 0.5 ns at 150 MHz | 1,438 delay cells, none within 0.5 ns | none within 0.5 ns | none |
| Uncertainty | setup 3% of each period, hold 50 ps | 0.226 ns on clk_hr, 0.452 ns on aclk in hr | 0.200 ns, 0.400 ns | the same |
| Bound on crossings and asynchronous inputs | one clk_hr period | 7.518 ns | 6.666 ns | the same |
| North inputs, south outputs, AXI | 3.4 / 4.5, 3.0 / 4.0, 7.5 / 10.0 ns (hr / lr) | budgets met from the mean clock arrival (sign-off `clocks` and `sdc`) | the same nanoseconds, met | met |
| clk_core insertion delay through the mux | under 2.7 ns | hr 2.410 ns, lr 2.431 ns | the same | hr 2.453 ns, lr 2.440 ns |
| clk_core skew over every sink | under 0.6 ns | hr 0.333 ns, lr 0.333 ns | the same | 0.409 ns |
| clk_core to aclk skew at the crossing | under 0.5 ns | hr 0.244 ns, lr 0.223 ns | the same | hr 0.226 ns, lr 0.240 ns |
| SRAM clock pin lead over its capture registers | lag at most 0.35 ns, lead at most 0.40 ns | every pin within, leads -0.018 to +0.090 ns on the mean | the same | every pin within |
| Narrowest clk_core pulse in a mode switch | 45% of the faster period | slow 3.829 / 3.689 ns, fast 3.789 / 3.729 ns, bound 3.383 ns | slow 3.403 / 3.263 ns, fast 3.363 / 3.303 ns, bound 3.000 ns | about the same |
| Switch time | four cycles of each clock | at most 3.06 old and 3.02 new cycles; 12.75 from a stopped clock (bound 15) | at most 3.06 and 3.03; 13.09 from a stopped clock | about the same |
| Outline | 4:1 die of at most 2,842,000 um2, fixed at RTL freeze | 3,371.52 x 842.94 um, 54.3% at the floorplan, 58.6% final | the same layout | 53.1% at the floorplan, 57.4% final |
| Sweep of one hypothesis | at most 10,500 cycles | 10,230 cycles (SEARCH_CYCLES of the workload run 81,845) | 10,230 cycles | 10,230 cycles |
| Hand-off constraint check, hr slow setup | positive slack in every mode, corner and grade | 18 of 18 files passed on the netlist | the same | 18 of 18 |
| Power, typical corner, hr workload | (estimate for the supply budget) | 77.3 mW | 87.1 mW | 74.9 / 84.5 mW |
| Static IR drop | under 2.5% per rail | 0.070% (0.84 mV) | 0.076% (0.92 mV) | 0.068% / 0.076% |
| DRC, LVS, antennas | clean, no waiver | DRC: no marker (sign-off runs the kit's main deck; its extra rules and density are not run at this size); LVS 12 of 12 items; no antenna violation | the same layout | clean |
| Size | about 32,000 cells | 33,612 logic cells, 40,439 in all in synthesis, 7 SRAMs, cell area 972,134 um2 | the same | 31,601 logic cells, cell area 937,354 um2 |
| Coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 | 98.77% of lines, 97.14% of branches; 26 of 30, 20 of 20 | the same | 98.77% / 97.14%; 26 of 30, 20 of 20 |
| Chip-level read | each copy equal to the block alone | 54 of 54 sessions PASS | the same | 54 of 54 |

## What changed since Release 2.1

- Each filter's magnitude is `max(A, A - A/8 + B/2)` of the larger and
  smaller of `|I|` and `|Q|` in place of `|I| + |Q|`, whose 3 dB ripple
  over the carrier phase exceeded the 0.9 dB roll-off between neighbouring
  bins at the reset step ([doc/specification.rst](doc/specification.rst),
  "Correlation and sums", "Known losses"). The magnitude takes two
  registers, so SEARCH_CYCLES is P + 17 cycles longer than the sweeps. An
  uplink without data is now handed over in its own Doppler bin at nearly
  every carrier phase (1,998 of 2,000 in the reference model, the other
  two with a bin within 5 units of step 0). With data, a transition costs
  the own bin a whole segment but a neighbour only part of it, so the
  search can still choose a neighbouring bin, in about half of the
  searches with 64-chip symbols, a tenth at 256 chips and up to 3% at
  1,023.
- A hand-over more than half a bin off seldom locks half a cycle a
  segment away with both flags set. CARRIER_LOCK needs at least half of
  the strong segments coherent, so such a loop nearly always loses lock
  and the search runs again, unless it is pulled in onto the uplink's
  step ("Loops", "Lock detectors", "Bounds"). A hand-over one bin off at
  the reset step ended in a loss in 47% of the unit test's runs and was
  pulled in and locked in 52%.
- Each bin's step is `DOPPLER_START + b * DOPPLER_STEP` from the registers
  as the bin starts, and the hand-over carries the step with which the best
  bin was swept, also after a write during the search ("Peak and
  detection").
- The tracking bounds are restated from the unit test's corner runs: both
  flags within PULLIN_EPOCHS + 4 periods of a hand-over or else a loss of
  lock within PULLIN_EPOCHS + LOSS_EPOCHS + 1, CARRIER_FREQ within 16 units
  of the uplink's step in lock, and a row for hand-overs more than half a
  bin off ("Bounds").
- The interface document gives the WSTRB-0 responses, what the register
  latency counts, the edge that orders a read and a write, when SEARCHES
  counts, which samples still make beats after an ENABLE clear, the cycle
  of a beat, the cycle STATE reads 3, and the `aresetn` length.
- The block is laid out again from `rtl/`, which now holds Release 2.1's
  ENABLE stop. The die keeps the outline fixed at RTL freeze. The tree
  stage takes out the rebuffer chains that its setup repair leaves, and
  global routing repairs without buffering.
- The bench has the runs `search` and `stop`, and `reacquire` also checks
  a hand-over more than 128 units off
  ([doc/verification.rst](doc/verification.rst)).
- All four sign-off configurations judge the one layout.
  `signoff/tcr_enable_eco.toml` and `signoff/tcr150_enable_eco.toml` carry
  the limits that bound crossings at one clk_hr period and sign the block
  off; their names are those of their locked limits files.
- The ECO scripts and patches of Release 2.1 (`eco/`,
  `flow/eco_enable.tcl`, `scripts/eco_designs.py`,
  `tests/faults/enable_eco_release_2_0.patch`) stay in the tree but are not
  used by the build or CI. They run at commit 4d920a2, where `make
  signoff` rebuilds Release 2.0 and makes the ECO. Release 2.0's and 2.1's
  views are at that commit too.

Closed since Release 2.1:

- The search's magnitude favours a neighbouring bin at some carrier
  phases of an uplink without data.
- Tracking locks falsely half a cycle a segment off with both flags set
  after nearly every hand-over more than 128 units off (now rare, see
  Open).
- DOPPLER_START and DOPPLER_STEP written during a search are not used as
  specified, and CARRIER_FREQ names a step that no bin swept.
- The gaps in the interface document and the tracking bounds that did not
  hold at their corner.

Open:

- At amplitude 20 with a handed code phase one sample off, 18 of 1,143
  hand-overs in the tracking unit test ended in a loss of lock instead of
  a lock, after which the search runs again. The frequency loop takes
  phases from segments that a data transition cuts and walks towards half
  a cycle a segment off, where the coherence test keeps CARRIER_LOCK
  clear. Release 2.1's tracking locked falsely on the same cases
  ([doc/specification.rst](doc/specification.rst), "Bounds").
- At amplitude 20 and noise scale 16 to 24 a lock flag can clear for one
  code period in mid-lock without a loss, and 25 of 69,853 symbols after
  lock were in error in the corner runs. Neither is bounded.
- With symbols shorter than a segment (19 and 32 chips, outside the
  bounds), two of 200 random uplinks dropped a lock flag where Release
  2.1's tracking held it, since two transitions in a segment can make it
  incoherent.
- After 10 of 5,430 hand-overs more than half a bin off in the tracking
  unit test, lock was reported 164 to 257 units from the uplink's step,
  for 1 to 6.7 code periods, and lock was lost only 7.4 to 9.2 periods
  after the hand-over or not before the next one. Nine of the ten had
  symbols of 127 chips or fewer. Not bounded ("Bounds").
- Without data, the own bin's lead over a neighbour falls to about 0 dB
  at some carrier phases through the 3-bit samples and the mixer's
  rounding, and a neighbour within 4 units of step 0 took 71 of 400
  searches in the model ("Known losses").
- Some hand-overs between 128 and 207 units off are pulled in onto
  the uplink's own step. That is harmless, but the tracking unit test's
  check that no lock is reported fails on them and stays in.
- Setup slack at 150 MHz is +0.056 ns (Release 2.1: +0.203 ns) on the
  carrier frequency add of tracking. The cause of the smaller margin was
  not traced.
- The `stop` run cannot see STATE 2 in the cycle after a clear on the
  hand-over cycle, and a variant of the ENABLE term without `acq_done`
  passed the bench. A clear that meets a loss of lock or a mode switch is
  not tried.
- The twelve bench runs took 41 to 51 s together under load (37.0 s and
  35.3 s of Verilator time at 133 and 150 MHz), over the 40 s that keeps
  gatesim and mutants quick.
- The abstract gives no figure for the block's own metal on a port net.
  Run the kit's antenna deck on the chip's GDS.
- Two mutants survive for lack of a port-visible effect, and two more
  have no effect at all, the same four as in Release 2.1
  ([doc/verification.rst](doc/verification.rst), "Mutants").
- The kit's density rules are not run, since metal fill is the chip's.
- No chip has read the abstract or the timing models, and the models
  carry no derate. Figures of [doc/integration.rst](doc/integration.rst)
  that name run 6 were not measured again on Release 3.0's views.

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
stop came as an ECO, and Release 3.0 takes that stop into `rtl/` with the
three repairs above. PMF_COUNT is 4. The outline stays the one fixed at
the first freeze: die 3,371.52 x 842.94 um (4:1), core 3,344.64 x
812.70 um, set in `flow/settings.tcl`. Later changes need a reason from a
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
| [runs/runs.rst](runs/runs.rst) | every run, with [runs/08_release_3_0.rst](runs/08_release_3_0.rst) for Release 3.0 |

The block has one level, so flat timing across a hierarchy does not
arise.
