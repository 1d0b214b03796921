# Rainbowfish-TCR

Rainbowfish-TCR is the spread-spectrum telecommand despreader and ranging
channel of a TT&C transponder baseband. It acquires a short-code uplink of
1,023 chips at 3.069 Mcps (high-rate mode, `clk_hr` at 133 MHz, or 150 MHz
in the faster grade) or
1.023 Mcps (low-rate mode, `clk_lr` at 100 MHz) with four partial matched
filters over stored sample blocks, tracks carrier and code, and sends 8-bit
soft symbols and code-epoch marks to the command decoder. Registers sit
behind a 32-bit AXI4-Lite slave. The block is hardened flat in IHP SG13G2:
about 31,500 logic cells and seven SRAMs in a 4:1 bar, with full scan and
clock gating, and the modes hr, lr and shift on one layout.

![Layout of the new layout without routing: sample buffers and code store in the north row, the four partial-sum banks in the south row, cells between them, the clk_core trunk along the middle, and the pin windows on the edges](doc/images/tcr_layout.png)

**Status: Release 2.0, commit 51e75f5.** One layout, laid out anew from
`rtl/`, is signed off by two configurations: `signoff/tcr.toml` at
133 MHz and `signoff/tcr150.toml` at the 150 MHz grade (clk_hr at 6.666 ns
in every mode, aclk at 13.332 ns in hr). Run 6, one `make signoff` from a
clean checkout of that commit, ended in `SIGNOFF PASS tcr: 31 passed; not applicable: frozen, levels,
record` and `SIGNOFF PASS tcr150: 31 passed; not applicable: frozen,
levels, record`, then `make: signoff passed`, and every
project check passed at both grades
([runs/06_grade_150.rst](runs/06_grade_150.rst)). The release runs on
run 6's build then ended in `SIGNOFF PASS tcr: 32 passed; not
applicable: frozen, levels` and `SIGNOFF PASS tcr150: 32 passed; not
applicable: frozen, levels`, each with its `record` check within 2% of
[runs/signoff.csv](runs/signoff.csv). Both grades are signed off.
Release 1.1 (commit 8c6b471) is the previous release.

## Targets and results

Figures come from run 6, one `make signoff` from a clean checkout of
commit 51e75f5 with an empty build folder, at 8 flow threads
([runs/06_grade_150.rst](runs/06_grade_150.rst)). Run 6's layout is
byte-identical to attempt 3 of the development builds recorded there.
Release 1.1's figures are run 5's. Rows that name one grade hold at both.

| Target | Specification | 133 MHz | 150 MHz | Release 1.1 (133 MHz) |
|---|---|---|---|---|
| Setup at the slow corner (1.08 V, 125 C) | slack at least 0 | hr +1.029 ns, lr +2.475 ns, shift +2.021 ns | hr +0.203 ns, lr +2.075 ns, shift +1.169 ns | hr +0.170 ns, lr +2.437 ns, shift +1.102 ns |
| Hold at the slow and fast corners | slack at least 0 | +0.021 ns at fast in every mode, +0.170 ns at slow | the same | +0.071 ns, +0.285 ns |
| Uncertainty | setup 3% of each period, hold 50 ps | 0.226 ns on clk_hr, 0.452 ns on aclk in hr | 0.200 ns, 0.400 ns | as 133 MHz |
| Bound on crossings and asynchronous inputs | one clk_hr period | 7.518 ns | 6.666 ns (locked `max_delay_ns`) | 7.518 ns |
| North inputs, south outputs, AXI | 3.4 / 4.5, 3.0 / 4.0, 7.5 / 10.0 ns (hr / lr) | budgets met from the mean clock arrival | the same nanoseconds, met | met |
| clk_core insertion delay through the mux | under 2.7 ns | hr 2.453 ns, lr 2.440 ns | the same | 2.397 / 2.400 ns |
| clk_core skew over every sink | under 0.6 ns | hr 0.409 ns, lr 0.409 ns | the same | 0.269 ns |
| clk_core to aclk skew at the crossing | under 0.5 ns | hr 0.226 ns, lr 0.240 ns | the same | 0.231 / 0.228 ns |
| SRAM clock pin lead over its capture registers | lag at most 0.35 ns, lead at most 0.40 ns | every pin within, bank 0 lags its earliest capture register by 0.306 ns | the same | not measured |
| Narrowest clk_core pulse in a mode switch | 45% of the faster period | slow 3.819 / 3.699 ns, fast 3.789 / 3.729 ns, bound 3.383 ns | slow 3.393 / 3.273 ns, fast 3.363 / 3.303 ns, bound 3.000 ns | 3.829 / 3.689 ns |
| Switch time | four cycles of each clock | at most 3.06 old and 3.03 new cycles; 12.62 from a stopped clock (bound 15) | at most 3.05 and 3.01; 13.44 from a stopped clock | 3.06 / 3.02; 12.62 |
| Outline | 4:1 at 53% starting utilization, die area at most 2,842,000 um2 | 3,371.52 x 842.94 um, 53.1% at the floorplan, the released abstract unchanged | the same layout | the same outline |
| Sweep of one hypothesis | at most 10,500 cycles | 10,230 cycles | 10,230 cycles (68.2 us) | 10,230 cycles |
| Hand-off constraint check, hr slow setup | positive slack in every mode, corner and grade | +1.029 ns | +0.203 ns | +0.017 ns |
| Static IR drop | under 2.5% per rail | 0.068% (0.81 mV) at 74.9 mW | 0.076% (0.92 mV) at 84.5 mW | 0.074% at 75.7 mW |
| DRC, LVS, antennas | clean, no waiver | DRC: no marker in 862 rules, the kit's extra rules included (density rules not run); LVS clean, 150,789 instances; no antenna violation | the same layout | clean |
| Size | about 32,000 cells | 31,536 logic cells, 7 SRAMs, cell area 937,270 um2 | the same | 31,536 logic cells |
| Coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 | 98.3% of lines, 96.4% of branches; 26 of 30, 20 of 20 | bench at 6.666 ns passed | 98.3% / 96.4%; 26 of 30, 20 of 20 |

## What changed since Release 1.1

- A new layout from `rtl/` as it stands, with the outline, pins and grid
  of Release 1.0, placed, clocked and repaired at 150 MHz. The ECO stage
  of Release 1.1 and its `[frozen]` table left the flow.
- Both grades' constraints come from the three mode files, which take the
  clk_hr period, the aclk period in hr and the crossing bound from each
  configuration's `[[mode]] vars` ([doc/constraints.rst](doc/constraints.rst),
  "Speed grades").
- Hold repair puts its delay cells at each endpoint's own pin and never
  below 0.3 ns of setup slack at that endpoint (`flow/hold.tcl`), so no
  hold cell sits on the setup-critical carry chain that set Release 1.1's
  +0.170 ns. No hold cell lies within 0.5 ns of the setup limit at 150 MHz.
- The sample buffers and the code store are clocked 0.1 ns ahead of their
  own capture registers, and the clock report prints every SRAM clock
  pin's lead against a window sized from the placement trial.
- The ECO stage takes single-load rebuffer cells off the paths under its
  setup margin, which cleared the last 150 MHz miss (0.003 ns).
- Eighteen hand-off constraint files (three modes, three corners, two
  grades). The hand-off check now times the cells with the Liberty that
  sign-off reads, and agrees with sign-off. The difference of Release
  1.1's check (+0.017 against +0.170 ns) was the Liberty revision, not the
  parasitics, which are identical ([doc/integration.rst](doc/integration.rst)).
- The project's checks run at both grades.
- `make chip-read` times two copies of the block in one chip netlist with
  every hand-off constraint file, and `scripts/chip_spef.py` writes a chip
  SPEF that keeps each port net whole.

Closed since Release 1.1, besides the grade itself:

- The hand-off check's 0.15 ns difference from sign-off: the Liberty
  revision, as above.
- The wider clk_core skew (0.409 ns against 0.269 ns, within 0.6 ns):
  traced to gated branches at the two ends of the arrival spread, while
  98% of the registers lie within 0.188 ns (`scripts/clock_skew_trace.tcl`,
  [doc/clock_tree.rst](doc/clock_tree.rst)). The flow was not changed for
  it.

Release 1.1 is rebuilt from its commit: `git checkout 8c6b471`, then
`make signoff`, which lays out Release 1.0's RTL, checks its DEF against
the digest of Release 1.0 and makes the STATE ECO on it. Release 1.0 is
rebuilt the same way from commit 26cd82e.

Open:

- Clearing CONTROL.ENABLE in pull-in or track does not stop tracking, and
  the interface document gives no rule for it
  ([doc/verification.rst](doc/verification.rst)). It is a functional
  change for a later release.
- The abstract carries no antenna figures. Inside the block a stricter
  copy of the kit's antenna deck found no violation (run 6's GDS).
- Two mutants survive for lack of a port-visible effect, and two more
  have no effect at all ([doc/verification.rst](doc/verification.rst),
  "Mutants").
- The kit's density rules are not run, since metal fill is the chip's.
- No chip has read the abstract or the timing models. A chip netlist of
  two copies read the netlist, the SPEF and the hand-off constraints, and
  each copy gave the block-alone slack in all 18 files; with the block's
  SPEF read per copy by `read_spef -path`, OpenSTA leaves out the block's
  share of each port net, and port paths came out up to 0.21 ns
  optimistic ([doc/integration.rst](doc/integration.rst)). The models
  carry no derate, which the integrator adds as margin.

## What you need

- `signoff`, the sign-off command of this machine. Only its SIGNOFF PASS
  signs the block off.
- Yosys 0.69 with read_slang, OpenROAD 26Q2, OpenSTA 3.1 (`sta`, for
  `make chip-read` only), Verilator 5, Icarus Verilog 13, KLayout 0.30,
  and Python 3.11 or later with NumPy (`.ci/run` installs NumPy if it is
  missing).
- The IHP SG13G2 kit in `$PDK_ROOT` and OpenROAD-flow-scripts in
  `$FLOW_HOME` (its IHP platform files are read in place).

## Test command

    make ci

This runs the flow from synthesis through placement and scan stitching,
the placed timing of hr and lr, the floorplan and scan check
(`scripts/check_floorplan.tcl`), `signoff run --early` of both
configurations on the stitched database, `signoff run signoff/tcr.toml
--only lock,design,bench,coverage,mutants` and `signoff run
signoff/tcr150.toml --only lock,design,bench`. `.ci/run` installs what it needs and
calls it.

## Build

| Command | Result |
|---|---|
| `make signoff` | the whole flow, the hand-off views, both sign-off configurations side by side and the project's own checks at both grades: mode-switch simulation at two corners, four-state reset check, outline, clock report, scan shift (`SIGNOFF_FLAGS=--record` renews [runs/signoff.csv](runs/signoff.csv)) |
| `make` | the same flow and the hand-off views in `build/views/` (GDS, LEF, a timing model for each mode and corner, a stand-alone SDC for each mode, corner and grade, netlists, SPEF per corner), without sign-off |
| `make clock-report-133`, `make mode-switch-150` and the like | one project check at one grade |
| `make views`, `make views-commit` | the hand-off views alone, and a copy of the text views into [views/](views/) |
| `make place`, `make cts`, `make route`, `make eco`, `make gds` | one stage and those before it, each kept as a database in `build/` |
| `make test-mf` | the matched filter against the reference model at PMF_COUNT 3, 4 and 5 |
| `make chip-read` | two copies of the block in one chip netlist, timed flat in OpenSTA with each hand-off constraint file; each copy must give the block-alone figures ([doc/integration.rst](doc/integration.rst), "Timing both copies flat") |

A stage reruns when the content of its inputs changes. `build/` may be a
link to a cache folder.

## RTL freeze

The RTL was frozen at commit 82aac1f for Release 1.0, and commit 61b35c8
changed it once for Release 1.1 (STATE at the hand-over). The new layout
takes `rtl/` as it stands: the 150 MHz trial called for no RTL change,
since no path class missed by more than the repair after the tree takes
([runs/06_grade_150.rst](runs/06_grade_150.rst)). A carry select in the
tracking loop's frequency step was tried and not kept (attempt 2). What
the interface document specifies, every cycle count included, is
unchanged, and PMF_COUNT is 4.

The outline that the 53% starting utilization gives, measured by `make outline`: die 3,371.52 x
842.94 um (4:1), core 3,344.64 x 812.70 um, 53.1% utilization at the
floorplan. Later RTL changes need a reason from a report, a review or a
failing test.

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

The block has one level, so flat timing across a hierarchy does not
arise.
