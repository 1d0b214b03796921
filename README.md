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

![Routed layout: sample buffers and code store in the north row, the four partial-sum banks in the south row](doc/images/tcr_layout.png)

**Status: signed off.** A whole `signoff run signoff/tcr.toml` on the
run-3 layout, with [signoff/pending](signoff/pending) empty, ended in
SIGNOFF PASS: every check in every mode and corner, the DRC deck with the
kit's extra rules, LVS and the mutant bars
([runs/03_eco_and_signoff.rst](runs/03_eco_and_signoff.rst)).

## Targets and results

Figures come from run 3, made from the RTL of commit 82aac1f and the
flow of commit dd3ddef, and judged by a whole `signoff run
signoff/tcr.toml` and the project's own checks
([runs/03_eco_and_signoff.rst](runs/03_eco_and_signoff.rst)). Timing
figures are the worst over the slow, typical and fast corners unless the
row names one.

| Target | Specification | Measured | From |
|---|---|---|---|
| Setup at the slow corner (1.08 V, 125 C) | slack at least 0 | hr +0.352 ns, lr +2.437 ns, shift +1.056 ns | sign-off slack |
| Hold at the slow and fast corners | slack at least 0 | +0.041 ns at fast in every mode, +0.241 ns at slow | sign-off slack |
| Uncertainty | setup 3% of each period, hold 50 ps | in every mode's SDC | sign-off sdc |
| North inputs, south outputs, AXI | 3.4 / 4.5, 3.0 / 4.0, 7.5 / 10.0 ns (hr / lr) | budgets met from the mean clock arrival | sign-off sdc, clocks |
| clk_core insertion delay through the mux | under 2.7 ns | hr 2.392 ns, lr 2.395 ns | `scripts/clock_report.tcl` |
| clk_core skew | under 0.6 ns | 0.293 ns in hr and lr | `scripts/clock_report.tcl` |
| clk_core to aclk skew at the crossing | under 0.5 ns | hr 0.219 ns, lr 0.217 ns | `scripts/clock_report.tcl` |
| Narrowest clk_core pulse in a mode switch | at least 3.383 ns (45% of 7.518 ns) | 3.689 ns over 108 switches, 4 of them from stopped clocks | mode-switch simulation, slow-corner SDF |
| Switch time | four cycles of each clock | 3.06 old and 3.02 new cycles; 12.42 cycles from a stopped clock (bound 15) | mode-switch simulation |
| Outline | 4:1 at 53% starting utilization | 3,371.52 x 842.94 um, 4.000:1, 53.1% (57.2% final) | `scripts/outline.tcl` |
| Layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | met | sign-off routing, grid |
| Static IR drop | under 2.5% per rail | VDD 0.06%, VSS 0.07% at 75.6 mW (estimate: the sign-off tool feeds the grid at its TopMetal1 pin shapes as ideal sources) | sign-off ir |
| Slew, capacitance, fanout | Liberty and SDC limits | met | sign-off electrical |
| Sweep of one hypothesis | at most 10,500 cycles | 10,230 cycles | bench workload, `FIGURE sweep_cycles` |
| Size | about 32,000 cells | 31,505 logic cells, 7 SRAMs | sign-off size |
| DRC, LVS | clean, no waiver | DRC: no marker, extra rules included (density rules not run); LVS clean | sign-off drc, lvs |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | sign-off mutants |
| Coverage | 90% of lines and branches | 98.3% of lines, 96.4% of branches | sign-off coverage |

## What you need

- `signoff`, the sign-off command of this machine. Only its SIGNOFF PASS
  signs the block off.
- Yosys 0.69 with read_slang, OpenROAD 26Q2, Verilator 5, Icarus Verilog
  13, KLayout 0.30, Python 3 with NumPy.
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
| `make` | the flow through GDS and the hand-off views in `build/views/` (GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode) |
| `make place`, `make cts`, `make route`, `make eco`, `make gds` | one stage and those before it, each kept as a database in `build/` |
| `make signoff` | the whole flow, the sign-off command, and the project's own checks: mode-switch simulation, four-state reset check, outline, clock report, scan shift |
| `make test-mf` | the matched filter against the reference model at PMF_COUNT 3, 4 and 5 |

A stage reruns when the content of its inputs changes. `build/` may be a
link to a cache folder.

## RTL freeze

The RTL is frozen at commit 82aac1f. The outline that the 53%
starting utilization gives, measured by `make outline`: die 3,371.52 x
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
