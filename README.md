# Rainbowfish-TCR

Rainbowfish-TCR is the spread-spectrum telecommand despreader and ranging
channel of a TT&C transponder baseband. It acquires a short-code uplink of
1,023 chips at 3.069 Mcps (high-rate mode, `clk_hr` at 133 MHz) or
1.023 Mcps (low-rate mode, `clk_lr` at 100 MHz) with four partial matched
filters over stored sample blocks, tracks carrier and code, and sends 8-bit
soft symbols and code-epoch marks to the command decoder. Registers sit
behind a 32-bit AXI4-Lite slave. The block is hardened flat in IHP SG13G2:
about 31,500 logic cells and seven SRAMs in a 4:1 bar, with full scan and
clock gating, and the modes hr, lr and shift on one layout.

![Layout of run 4 without routing, which Release 1.1 keeps: sample buffers and code store in the north row, the four partial-sum banks in the south row, cells between them, the clk_core trunk along the middle, and the pin windows on the edges](doc/images/tcr_layout.png)

**Status: signed off, Release 1.1.** One `make signoff` from a clean
checkout (run 5) rebuilt Release 1.0's layout, made the STATE change on
it as a functional ECO and ended in SIGNOFF PASS with every project check
passing, and `signoff run signoff/tcr.toml --release` on its build ended
in SIGNOFF PASS ([runs/05_state_eco.rst](runs/05_state_eco.rst)).

## Targets and results

Figures come from run 5, one `make signoff` from a clean checkout of
commit 8c6b471 with an empty build folder, at 8 flow threads
([runs/05_state_eco.rst](runs/05_state_eco.rst)). The RTL is that of
commit 61b35c8, and the layout is Release 1.0's with the ECO. Timing
figures are the worst over the slow, typical and fast corners unless the
row names one.

| Target | Specification | Measured | From |
|---|---|---|---|
| Setup at the slow corner (1.08 V, 125 C) | slack at least 0 | hr +0.170 ns, lr +2.437 ns, shift +1.102 ns (recovery of `aresetn`) | sign-off slack |
| Hold at the slow and fast corners | slack at least 0 | +0.071 ns at fast in every mode, +0.285 ns at slow | sign-off slack |
| Uncertainty | setup 3% of each period, hold 50 ps | in every mode's SDC | sign-off sdc |
| North inputs, south outputs, AXI | 3.4 / 4.5, 3.0 / 4.0, 7.5 / 10.0 ns (hr / lr) | budgets met from the mean clock arrival | sign-off sdc, clocks |
| clk_core insertion delay through the mux | under 2.7 ns | hr 2.397 ns, lr 2.400 ns | `scripts/clock_report.tcl` |
| clk_core skew over every sink (registers, gated registers, lock-up latches, SRAM clock pins) | under 0.6 ns | hr 0.269 ns, lr 0.269 ns | `scripts/clock_report.tcl` |
| clk_core to aclk skew at the crossing | under 0.5 ns | hr 0.231 ns, lr 0.228 ns | `scripts/clock_report.tcl` |
| Narrowest clk_core pulse in a mode switch | at least 3.383 ns (45% of 7.518 ns) | slow 3.829 / 3.689 ns, fast 3.789 / 3.729 ns (high / low) over 108 switches each | mode-switch simulation at the slow and fast corners |
| Switch time | four cycles of each clock | slow 3.06 / 3.02, fast 3.01 / 3.01 old / new cycles; from a stopped clock 12.42 and 12.62 cycles (bound 15) | mode-switch simulation |
| Outline | 4:1 at 53% starting utilization, die area at most 2,842,000 um2 | 3,371.52 x 842.94 um (2,841,989 um2), 4.000:1, 53.1% (57.3% final) | `scripts/outline.tcl`, sign-off goals |
| Layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | signals on Metal2 to Metal5; grid of Metal1 rails, Metal5 straps across the logic band and over the SRAMs, TopMetal1 straps | sign-off routing, grid |
| Static IR drop | under 2.5% per rail | 0.074% (0.89 mV) on the worst rail at 75.7 mW (estimate: the sign-off tool feeds the grid at its TopMetal1 pin shapes as ideal sources) | sign-off ir |
| Slew, capacitance, fanout | Liberty and SDC limits | met | sign-off electrical |
| Sweep of one hypothesis | at most 10,500 cycles | 10,230 cycles | bench workload, `FIGURE sweep_cycles` |
| Size | about 32,000 cells | 31,536 logic cells, 7 SRAMs | sign-off size |
| DRC, LVS, antennas | clean, no waiver | DRC: no marker, the kit's extra rules included (density rules not run); LVS clean; no antenna violation | sign-off drc, lvs, antenna |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 20 of 20 | sign-off mutants |
| Coverage | 90% of lines and branches | 98.3% of lines, 96.4% of branches | sign-off coverage |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC for every mode | 9 timing models and 9 stand-alone SDC files (hr, lr, shift at three corners), LEF, GDS, netlists, SPEF per corner; models within their bounds of flat timing; committed text views equal the built ones | `make views`, sign-off rebuilt |

## Release 1.1

Release 1.1 is commit 8c6b471, from which run 5 was built. It fixes one
functional fault of Release 1.0: at a hand-over from acquisition to
tracking, STATE read 0 (idle) for one clk_core cycle. STATE now goes from
1 to 2 directly. The fix was made as a released block is fixed. The RTL
change (commit 61b35c8) is also kept as
[eco/state_handover.patch](eco/state_handover.patch). `make signoff`
takes it back from a copy of `rtl/` to rebuild Release 1.0's layout, checks
that layout's DEF against [eco/release_1_0.sha256](eco/release_1_0.sha256),
and makes the change on the routed database with
[flow/eco_state.tcl](flow/eco_state.tcl): seven gates placed beside the
two STATE bits of the read data, with only the touched nets routed again.

| Run | Command | Verdict |
|---|---|---|
| run 5 | `make signoff FLOW_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record` in a clean checkout of 8c6b471, empty build folder | SIGNOFF PASS tcr: 32 passed; not applicable: levels, record, and every project check passed |
| release | `signoff run signoff/tcr.toml --release -j 6` on run 5's build, at 8c6b471 | SIGNOFF PASS tcr: 33 passed; not applicable: levels |

The record that run 5 wrote equals the committed one. Its scan shift
read the start database's netlist, so commit 8bbced2 points the script at
the ECO's database, and `make scan-shift` on run 5's build then passed on
it. Commits after 8c6b471 change only documents, the CI script and that
script's input.

Sign-off holds the ECO's database to Release 1.0's: pins, pin order,
outline, clock tree and placement unchanged (`frozen`), 7 cells added and
none removed, resized or moved, 25 nets rerouted. `equiv` proves the
final netlist equal to the synthesis of the new RTL and `rtl` to the RTL
itself. Every sign-off run also plants Release 1.0's STATE term
(`tests/faults/state_idle_at_handover.patch`) in a copy of the project
and requires the bench to fail on it (`faults`).

Changed since Release 1.0:

- STATE passes from acquisition to pull-in with no idle read. The
  interface document gives STATE cycle by cycle around every one of its
  transitions, and the bench's `state` run lands reads on the hand-over
  cycle and the cycles on each side, for hand-overs of both parities in
  hr and lr. It failed on Release 1.0's RTL and passes on Release 1.1's.
- A stand-alone SDC for each mode and corner, each resolved from that
  corner's clock arrivals and checked at its own corner, for setup and
  hold slack too. The three slow-only files are gone.
- Every timing model is compared with flat timing of the block at the
  same mode and corner, arc by arc, and the comparison fails past a bound
  derived from what the model leaves out (integration notes, "Models
  against flat timing").

Open, with reasons in the documents named:

- The hr setup margin is +0.170 ns, on a carry chain behind two hold
  delay cells, as in Release 1.0 (run 4's record). The ECO did not touch
  it. The hand-off constraint check times the same path with 0.017 ns at
  the slow corner, because the views' SPEF makes its clocks and data
  slower than sign-off's extraction does. Why the two extractions differ
  is not traced (run 5's record).
- Clearing CONTROL.ENABLE in pull-in or track does not stop tracking, and
  the interface document gives no rule for it
  ([doc/verification.rst](doc/verification.rst), "What is not covered").
- Two mutants survive for lack of a port-visible effect (inverted test
  enable of bank 0's clock gate, no reset of `mode_lr`), and two more
  have no effect at all ([doc/verification.rst](doc/verification.rst),
  "Mutants").
- The kit's density rules are not run, since metal fill is the chip's.
- No chip-level run has read the views. The models' checks carry no
  derate, which the integrator must add as margin (integration notes).

Release 1.0, commit 26cd82e, is the previous release. Its run 4 and its
release run are recorded in
[runs/04_clean_signoff.rst](runs/04_clean_signoff.rst).

## What you need

- `signoff`, the sign-off command of this machine. Only its SIGNOFF PASS
  signs the block off.
- Yosys 0.69 with read_slang, OpenROAD 26Q2, Verilator 5, Icarus Verilog
  13, KLayout 0.30, Python 3 with NumPy, and GNU patch, which rebuilds
  Release 1.0's RTL for the layout (`.ci/run` installs it if it is
  missing).
- The IHP SG13G2 kit in `$PDK_ROOT` and OpenROAD-flow-scripts in
  `$FLOW_HOME` (its IHP platform files are read in place).

## Test command

    make ci

This runs the flow from synthesis through placement and scan stitching,
the placed timing of hr and lr, the floorplan and scan check
(`scripts/check_floorplan.tcl`), `signoff run signoff/tcr.toml --early` on
the stitched database, and `signoff run signoff/tcr.toml --only
lock,design,bench,coverage,mutants`. `.ci/run` installs what it needs and
calls it.

## Build

| Command | Result |
|---|---|
| `make signoff` | Release 1.1: Release 1.0's layout from its RTL, the STATE ECO on it, the hand-off views, the sign-off command, and the project's own checks: mode-switch simulation at two corners, four-state reset check, outline, clock report, scan shift (`SIGNOFF_FLAGS=--record` renews [runs/signoff.csv](runs/signoff.csv)) |
| `make` | the same flow and the hand-off views in `build/views/` (GDS, LEF, a timing model and a stand-alone SDC for each mode and corner, netlists, SPEF per corner), without sign-off |
| `make eco-state` | Release 1.0's layout and the ECO alone, into `build/eco/` |
| `make gds views NEW_LAYOUT=1` | a new layout from `rtl/` as it stands, through the whole flow from synthesis, into `build/final.*` and its views; its sign-off needs a configuration without the `[frozen]` table and with `[files]` on `build/final.*` and `build/1_synth.v` |
| `make views`, `make views-commit` | the hand-off views alone, and a copy of the text views into [views/](views/) |
| `make place`, `make cts`, `make route`, `make eco`, `make gds` | one stage and those before it, each kept as a database in `build/` |
| `make test-mf` | the matched filter against the reference model at PMF_COUNT 3, 4 and 5 |

A stage reruns when the content of its inputs changes. `build/` may be a
link to a cache folder.

## RTL freeze

The RTL was frozen at commit 82aac1f for Release 1.0. Commit 61b35c8
changes it once, for the bench's `state` run, which failed on the frozen
RTL with `BENCH FAIL: STATE 0 read in cycle 0 of the hand-over of block 6,
between acquisition and pull-in`. STATE now reads 1 while the sequencer's
`acq_done` is set. The layout takes the change as an ECO, so Release
1.0's RTL stays rebuildable from `rtl/` and the patch.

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
