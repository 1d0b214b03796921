Run 4: one make signoff from a clean checkout
=============================================

Run 4 is one ``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` in a fresh clone of commit 1f3db6d, with
``build/`` a new empty folder under ``/var/cache`` and an empty ``HOME``.
It rebuilt everything from synthesis: the flow to GDS, the hand-off views,
the whole sign-off run and the project's own checks. The commit carries
four changes against run 3:

- The sample buffers' and the code store's clock pins are delayed by
  buffer chains to the registers' mean arrival, and the clock report
  takes its skew over every sink of ``clk_core``.
- Metal5 straps over one rail pair of every eighth row across the logic
  band, joined to TopMetal1 and to the rails (floorplan document, "Power
  grid").
- The mode-switch simulation runs at the slow and the fast corner.
- ``make views`` writes nine timing models and stand-alone constraints,
  and sign-off compares the committed views with the built ones.

A development build of the same flow (``build/dev4``) came before it and
gave a ``final.def`` byte-identical to this run's, so its views were the
ones committed.

The flow took 76 minutes to GDS at 8 threads, about two thirds of it in
detailed routing, the ECO and the two antenna rounds of finishing, and the
views 11 minutes more.

Tree and global route
---------------------

The tree stage balanced the three SRAM clock pins to within 0.06 ns of
the registers' mean arrival, five or six ``sg13g2_buf_4`` each::

    cts: 3 balancing buffers removed, registers from 2.337 to 2.608 ns
    cts: u_in_unit.u_sbuf1.u_macro/A_CLK clocked at 2.583 ns after 6 delay buffers, registers' mean 2.528 ns
    cts: u_in_unit.u_sbuf0.u_macro/A_CLK clocked at 2.589 ns after 6 delay buffers, registers' mean 2.528 ns
    cts: u_code_arb.u_codes.u_macro/A_CLK clocked at 2.497 ns after 5 delay buffers, registers' mean 2.528 ns
    cts: wns 0.059 ns, tns 0.000 ns, hold 0.075 ns

Setup at the tree stage fell from +0.392 ns (run 3) to +0.059 ns, because
the SRAM reads lost their head start. Global routing ended with no
overflow. The Metal5 tier took 4.7% of Metal5's capacity over the whole
core, and Metal5 stayed at 9% use::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          190524         88653           46.53%             0 /  0 /  0
    Metal3          342689        128014           37.36%             0 /  0 /  0
    Metal4          463614         30054            6.48%             0 /  0 /  0
    Metal5          561711         50670            9.02%             0 /  0 /  0
    Total          1558538        297391           19.08%             0 /  0 /  0
    groute: wns -0.115 ns, tns -0.194 ns, hold 0.088 ns

Routing, ECO and finishing
--------------------------

::

    route: 0 router violations
    eco_hold: lr, 1 endpoints under 0.050 ns, worst hold 0.017 ns
    eco_hold: shift, 8 endpoints under 0.050 ns, worst hold 0.004 ns
    eco: routed, setup 0.285 ns, hold 0.020 ns, 6 slew and 0 capacitance misses
    eco: 151 buffers beside SRAM inputs
    eco: 9 delay cells for hold in other modes
    eco: after the ECO, setup 0.238 ns, hold 0.063 ns, 0 slew and 0 capacitance misses
    finish: 12 antenna violations after detailed routing
    finish: 2 antenna violations after repair round 1
    finish: 0 antenna violations after repair round 2

Worst paths
-----------

From the sign-off run's reports, with its own extraction, the 5% derates
and the specification's uncertainty:

=====  ===================  ======================================  ======================================  ==========
Mode   Check                Start                                   End                                     Slack (ns)
=====  ===================  ======================================  ======================================  ==========
hr     setup, slow          ``u_psum.accumulator[1].mag2[0]``       ``u_psum.chain_sum[46]``                +0.170
lr     setup, slow          ``u_clk_ctrl.u_gfmux.u_hr.give``        ``u_clk_ctrl.u_gfmux.u_hr.enable``      +2.437
shift  setup, slow          ``aresetn``                             ``u_out_unit.symbol_count[9]``          +1.102
hr     hold, fast           ``u_in_unit.sample_i[1]``               ``u_in_unit.u_sbuf1.u_macro`` A_DIN     +0.071
lr     hold, fast           ``u_in_unit.sample_i[1]``               ``u_in_unit.u_sbuf1.u_macro`` A_DIN     +0.071
shift  hold, fast           ``u_in_unit.sample_i[1]``               ``u_in_unit.u_sbuf1.u_macro`` A_DIN     +0.071
=====  ===================  ======================================  ======================================  ==========

The hr path is the carry chain of partial-sum bank 1's accumulation. Its
start flip-flop, an ``sg13g2_sdfrbpq_1``, drives 178 fF, and two hold
delay cells sit on the path::

     3  178.0510    1.1226    1.1025    3.4444 ^ u_psum.accumulator[1].mag2[0]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     2   46.0334    0.3075    1.1847    4.6291 ^ hold15515/X (sg13g2_dlygate4sd3_1)
     ...
     1    3.6718    0.0623    0.6564    8.7452 v hold15002/X (sg13g2_dlygate4sd3_1)
                                        9.2379   data required time
                                       -9.0682   data arrival time
                                        0.1697   slack (MET)

The flip-flop's output takes 1.10 ns with a 1.12 ns transition, and the
delay cell behind it 1.18 ns, so 2.3 ns of the 7.518 ns cycle pass before
the first adder. The delay cells were placed for a short path that shares
the same net. Next on this path: put the hold delay on the short branch
alone (``insert_buffer -load_pins`` on its endpoint), and buffer or
upsize the flip-flop's 178 fF load. The lr path is the glitch-free mux's
half-cycle path between its token and enable flip-flops, which ends on a
falling edge. The shift path is the reset bound of ``aresetn``
(``set_max_delay`` of 7.518 ns) to a recovery check.

The worst hold path in every mode is the data input of sample buffer 1,
which now clocks with the registers instead of 0.6 ns ahead of them. At
the fast corner the SRAM needs 0.337 ns of hold, and the repair buffers
of the tree and global route stages leave 0.071 ns::

     7   43.7114    0.1201    0.1932    1.0905 ^ u_in_unit.sample_i[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     7   99.7709    0.0728    0.0978    1.4170 ^ place11260/X (sg13g2_buf_4)
                    0.0982    0.0058    1.4229 ^ u_in_unit.u_sbuf1.u_macro/A_DIN[25] (RM_IHPSG13_1P_256x64_c2_bm_bist)
                              0.3370    1.3520   library hold time
                                        0.0709   slack (MET)

Sign-off
--------

The sign-off command ran from the ``make signoff`` target with
``-j 8 --record``, and its last lines were::

    PASS  gatesim      20 of 20 items passed, 2013 s
    PASS  mutants      2 of 2 items passed, 2418 s
    PASS  drc          3 of 3 items passed, 6654 s
            note: density was not checked
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tcr: 30 passed; not applicable: frozen, levels, faults, record

The DRC deck with the kit's extra rules found no marker, LVS compared
149,924 instances, 47,027 nets and 161 ports with no fault, and
``check_antennas`` found no violation on the routed wires. Static drop
was 0.89 mV (0.074%) on VSS and 0.71 mV (0.060%) on VDD at 75.7 mW. The
project's own checks then passed::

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

The whole ``make signoff`` took 3 hours 30 minutes, of which the DRC deck
with the extra rules took 1 hour 51 minutes.

Because ``--release`` compares the figures with ``runs/signoff.csv`` and
cannot write it, the record was first renewed by a run of every check
but the DRC deck on run 4's build (``--only ... --record``, 29 passed),
and committed as 26cd82e. ``signoff run signoff/tcr.toml --release -j 6``
on run 4's build, from that commit, then ended in::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tcr: 31 passed; not applicable: frozen, levels, faults

The record that run 4 wrote equals the one committed.

Before and after
----------------

=================================  ===============  ===============
Figure                             Run 3            Run 4
=================================  ===============  ===============
Setup, hr slow (ns)                +0.352           +0.170
Setup, lr / shift slow (ns)        +2.437 / +1.056  +2.437 / +1.102
Hold, fast (ns)                    +0.041           +0.071
clk_core skew, every sink (ns)     0.853            0.269
Metal5 capacity at global route    589,255          561,711
Static drop, worst rail            0.07%            0.074%
Power (mW)                         75.6             75.7
Cell area (um2)                    933,474          934,674
Mode-switch pulse, high / low      3.829 / 3.689    slow 3.829 / 3.689, fast 3.789 / 3.729
=================================  ===============  ===============
