Run 5: Release 1.1, the STATE change as a functional ECO
========================================================

Run 5 is one ``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` in a fresh clone of commit 8c6b471, with
``build/`` a new empty folder under ``/var/cache`` and an empty ``HOME``.
It rebuilt Release 1.0's layout from that release's RTL, made the STATE
change on the routed database, wrote the hand-off views of the result,
and ran the sign-off command and the project's own checks. A development
build of the same flow came first, and the figures below that name it
come from it.

The fault and the test
----------------------

At a hand-over the sequencer leaves SELECT and pulses ``acq_done``, so
``acq_active`` falls one ``clk_core`` cycle before tracking enters
pull-in. STATE was formed as ``acq_active ? 1 : tracking state`` and read
0 in that cycle. The bench's new ``state`` run lands STATUS reads on the
hand-over cycle and on the cycles on each side of it, for hand-overs of
both parities in hr and in lr (verification document, "Reads landed on a
cycle"). On Release 1.0's RTL it failed::

    FAIL  bench        16 of 17 items passed, 32 s
    [961488000] STATE 0 in cycle 127883, 0 from the hand-over of block 6
    BENCH FAIL: STATE 0 read in cycle 0 of the hand-over of block 6, between acquisition and pull-in (at 961488000 ps, sample 15604)

With the change it passed, in hr and then in lr::

    [469255000] STATE 1 in cycle 62409, -1 from the hand-over of block 2
    [715379000] STATE 2 in cycle 95147, 1 from the hand-over of block 4
    [961488000] STATE 1 in cycle 127883, 0 from the hand-over of block 6
    STATE 1, 1 and 2 read on the cycles before, of and after the hand-over
    BENCH PASS

RTL change
----------

Commit 61b35c8 gives ``axi_regs_core`` the sequencer's ``acq_done`` and
forms STATE as ``(acq_active | acq_done) ? 1 : tracking state``. The same
diff is ``eco/state_handover.patch``. Its reverse, with a header that
names it a deliberate test bug, is ``tests/faults/state_idle_at_handover.patch``,
which sign-off plants on every run.

Start database
--------------

The flow's synthesis reads a copy of ``rtl/`` with the patch taken back.
On the development build that synthesis gave a netlist byte-identical to
the one of the Release 1.0 RTL. In run 5 the flow gave a ``final.def`` whose digest the ECO stage
compares with ``eco/release_1_0.sha256`` before it starts::

    make: start is Release 1.0's layout, final.def sha256 5147bd86f9141568e50360f7229d42dc990621b36a9efbfa514adeb8b76327a1

On the development build the GDS and the netlist of that layout had the
sizes of Release 1.0's views (53,974,908 and 6,380,130 bytes), and the
views written from it gave an abstract and nine timing models
byte-identical to those committed with Release 1.0. Run 5's ECO gave a
``final.def`` byte-identical to the development build's.

The ECO
-------

``flow/eco_state.tcl`` finds the registers that the new term reads by
name (``acq_done``, the transfer FSM's one-hot IDLE bit, the request
synchronizer's last stage, ``xfer_config`` and ``access_addr[11:2]``),
adds a decode of a STATUS read of word 0 that starts in a cycle with
``acq_done`` set, and forces STATE = 1 into the D inputs of the two
STATE bits of the read data, ``xfer_rdata[1:0]``. No flip-flop is added.
The fill is removed, every cell of the start is locked, the seven new
cells are legalized into free sites next to the two flip-flops, and the
nets whose pins changed are routed again::

    eco_state: start with 46544 cells, fill removed
    eco_state: 7 cells added at (551.76, 419.58) um
    eco_state: eco_state_word0 (sg13g2_and4_1) at (552.00, 415.80) um
    eco_state: eco_state_state_bit0 (sg13g2_or2_1) at (549.60, 412.02) um
    eco_state: 23 nets to route: _00278_ _00289_ _01028_ acq_done eco_state_handover_read_net ...
    eco_state: 0 router violations
    eco_state: hr at both corners, setup 0.238 ns, hold 0.063 ns
    eco_state: u_axi_regs.u_core.xfer_rdata[0]$_DFF_P_/D, setup 1.690 ns, hold 0.194 ns
    eco_state: u_axi_regs.u_core.xfer_rdata[1]$_DFF_P_/D, setup 1.413 ns, hold 0.169 ns
    finish: 1 antenna violations after detailed routing
    finish: 0 antenna violations after repair round 1

The finishing stage of the flow then repaired one antenna, put the fill
back and wrote the GDS. The ECO and its finishing took 10 minutes in
run 5.
Before it was written this way, on the scan-stitched database, the
patched netlist passed ``equiv`` against the synthesis of the new RTL (6
of 6 items, 18 s) and the unpatched one failed on ``xfer_rdata[0]`` and
``xfer_rdata[1]``.

Sign-off
--------

The sign-off command's ``frozen`` check on run 5::

    PASS  frozen       5 of 5 items passed
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass clock_tree: 0 changes
            pass placement: 0 changes
    figures: cells_added=7 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=25

The whole sign-off run came from the ``make signoff`` target with ``-j 8
--record``, and its last lines were::

    PASS  frozen       5 of 5 items passed, 282 s
    PASS  lvs          12 of 12 items passed, 936 s
    PASS  equiv        6 of 6 items passed, 956 s
    PASS  rtl          6 of 6 items passed, 2052 s
    PASS  gatesim      22 of 22 items passed, 2139 s
    PASS  mutants      2 of 2 items passed, 2584 s
    PASS  drc          3 of 3 items passed, 4197 s
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       1 of 1 items passed, 35 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tcr: 32 passed; not applicable: levels, record

The record that it wrote equals ``runs/signoff.csv`` of commit 8c6b471,
which an ``--only ... --record`` run on the development build had
renewed, so the clone stayed unchanged. The project's own checks then
passed::

    mode switch slow: narrowest high 3.829 ns, low 3.689 ns, switch 3.06 old and 3.02 new cycles, 12.42 new cycles from a stopped clock, PASS
    mode switch fast: narrowest high 3.789 ns, low 3.729 ns, switch 3.01 old and 3.01 new cycles, 12.62 new cycles from a stopped clock, PASS
    reset xcheck: passed
    outline: every target met
    clock report hr: clk_core insertion delay       2.397 ns  target under 2.700 ns  PASS
    clock report hr: clk_core skew, every sink      0.269 ns  target under 0.600 ns  PASS
    clock report hr: clk_core to aclk skew          0.231 ns  target under 0.500 ns  PASS
    clock report lr: clk_core insertion delay       2.400 ns  target under 2.700 ns  PASS
    clock report lr: clk_core skew, every sink      0.269 ns  target under 0.600 ns  PASS
    clock report lr: clk_core to aclk skew          0.228 ns  target under 0.500 ns  PASS
    scan_shift: 8 passed, 0 failed
    make: signoff passed

The scan shift of that run wrote its netlist from ``build/final.odb``,
which in a Release 1.1 build is the start database, not the ECO's.
Commit 8bbced2 gives the script the final database that make names, and
``make scan-shift`` on run 5's build then shifted the chains of
``build/eco/final.odb``: 8 passed, 0 failed.

The whole ``make signoff`` took 2 hours 28 minutes: 41 minutes to
Release 1.0's GDS, 10 minutes for the ECO and its finishing, 20 minutes
for the views and their checks, 71 minutes of sign-off (the DRC deck
with the extra rules 70 of them) and 6 minutes of the project's checks.

``signoff run signoff/tcr.toml --release -j 6`` on run 5's build, from
the same commit, started once the views were built and ran beside the
sign-off run of ``make signoff``. It took 41 minutes and ended in::

    PASS  faults       1 of 1 items passed, 35 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tcr: 33 passed; not applicable: levels

Release 1.0 against Release 1.1
-------------------------------

Release 1.0's figures are run 4's, Release 1.1's run 5's.

=========================================  ===========================  ===========================
Figure                                     Release 1.0 (run 4)          Release 1.1 (run 5)
=========================================  ===========================  ===========================
Setup, slow, hr / lr (ns)                  +0.170 / +2.437              +0.170 / +2.437
Recovery of ``aresetn``, shift slow (ns)   +1.102                       +1.102
Setup, typ, hr / lr / shift (ns)           +2.303 / +2.856 / +2.856     +2.303 / +2.856 / +2.856
Setup, fast, hr / lr / shift (ns)          +2.865 / +3.100 / +3.100     +2.863 / +3.100 / +3.100
Hold, slow / typ / fast, every mode (ns)   +0.285 / +0.159 / +0.071     +0.285 / +0.159 / +0.071
Port budgets                               met                          met
Insertion delay, hr / lr (ns)              2.397 / 2.400                2.397 / 2.400
Skew over every sink, hr / lr (ns)         0.269 / 0.269                0.269 / 0.269
clk_core to aclk skew, hr / lr (ns)        0.231 / 0.228                0.231 / 0.228
Mode-switch pulse, slow, high / low (ns)   3.829 / 3.689                3.829 / 3.689
Mode-switch pulse, fast, high / low (ns)   3.789 / 3.729                3.789 / 3.729
Switch, slow / fast (old / new cycles)     3.06 / 3.02, 3.01 / 3.01     3.06 / 3.02, 3.01 / 3.01
From a stopped clock (new cycles)          12.42 / 12.62                12.42 / 12.62
Die area (um2), outline                    2,841,989, 4.000:1           2,841,989, 4.000:1
Final utilization                          57.3%                        57.3%
Layers                                     Metal2 to Metal5 signals     Metal2 to Metal5 signals
Static IR drop, worst rail                 0.074% (0.89 mV)             0.074% (0.89 mV)
Power (mW)                                 75.70                        75.70
DRC markers, extra rules included          0                            0
LVS faults                                 0                            0
Antenna violations                         0                            0
Logic cells / synthesized cells            31,505 / 37,823              31,536 / 37,853
Cell area (um2)                            934,674                      934,755
Wire length (um)                           2.238e6                      2.242e6
Mutants, all / control                     26 of 30 / 20 of 20          26 of 30 / 20 of 20
Coverage, lines / branches                 98.3% / 96.4%                98.3% / 96.4%
Bench runs                                 10                           11 (21.0 s of simulation)
Largest model arc change (ns)              \-                           0.036, ``s_axi_rdata[5]``
                                                                        clock to output, slow
=========================================  ===========================  ===========================

Hand-off views
--------------

The nine hand-off constraint files, each checked in a session of its own
corner with its Liberty and parasitics (worst slack in ns, hold with the
50 ps of hold uncertainty):

=====  ================  ================  ================
Mode   slow setup/hold   typ setup/hold    fast setup/hold
=====  ================  ================  ================
hr     0.017 / 0.243     2.296 / 0.129     2.829 / 0.049
lr     2.402 / 0.243     2.830 / 0.129     3.084 / 0.049
shift  1.038 / 0.243     2.830 / 0.130     3.084 / 0.049
=====  ================  ================  ================

The worst setup path of the hr slow file is the one of the sign-off run,
the partial-sum carry chain from ``u_psum.accumulator[1].mag2[0]`` to
``u_psum.chain_sum[46]``, with 0.017 ns against sign-off's +0.170 ns.
Both carry the same 5% derates on cells and nets and the same
uncertainty. A report of that path in the check's session, beside
sign-off's report of it, shows where the 0.15 ns goes. With the views'
parasitics the launch clock arrives 27 ps later (2.369 against 2.342
ns), the data path up to the last delay cell takes 127 ps longer
(arrival 8.899 against 8.745 ns), and the capture clock arrives 30 ps
earlier (9.592 against 9.622 ns), with 40 ps more reconvergence credit.
The views' SPEF thus times this block slower than sign-off's own
extraction. Why the two extractions differ was not traced here. Run 6's
record traces it: the two SPEF files are identical apart from their date
line, and the difference comes from the cell Liberty that the check read
(the kit's revision 0.1.4 against the platform copy's 0.1.3 that
sign-off reads).

Every model agreed with flat timing of the block within its bound. Under
ideal conditions (step inputs, no load) no setup, hold, latest
clock-to-output or clock tree arc differed by more than 0.1 ps in any
mode or corner. The largest differences under the other conditions, model
less flat, in ns:

=====  ======  ============  =============  ==============  ===============
Mode   Corner  Driven setup  Driven hold    Driven clock    Earliest clock
                                            to output       to output
=====  ======  ============  =============  ==============  ===============
hr     slow    -0.0550       0.0503         -0.0434         0.0805
hr     fast    0.0068        -0.0097        -0.0132         0.0468
lr     slow    -0.0550       0.0503         -0.0443         0.0915
lr     fast    0.0068        -0.0096        -0.0133         0.0493
shift  slow    -0.0576       0.0541         -0.0304         0.0768
shift  fast    0.0147        -0.0157        -0.0108         0.0448
=====  ======  ============  =============  ==============  ===============

The integration notes give the typical corner, the bounds and their
derivation.

What failed on the way
----------------------

- The first ECO stage ended after routing on two STA warnings: the
  report named the endpoint pins as one Tcl list, so the escaped register
  names did not match, and make's check of the stage log stopped the
  stage and removed its database. The report now takes the pins one by
  one.
- The first ``[frozen]`` table listed the fill cells as an exception.
  Sign-off leaves fill out by itself and failed the table for an
  exception that matched no change, so the exception went.
- Not run: the kit's density rules (no fill in the block), a chip-level
  read of the views, and a landed read of STATE with the final netlist's
  delays.
