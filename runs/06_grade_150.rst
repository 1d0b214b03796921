Run 6: a new layout for the 133 MHz and 150 MHz grades
=======================================================

Run 6 lays the block out anew from ``rtl/`` so that one layout signs off
twice: at 133 MHz (``signoff/tcr.toml``) and at the 150 MHz grade
(``signoff/tcr150.toml``, clk_hr at 6.666 ns in every mode and aclk at
13.332 ns in hr). The flow places, builds the tree and repairs at
150 MHz (``FLOW_GRADE = tcr150``). Outline, pins and grid are Release
1.0's, so ``views/tcr_top.lef`` is unchanged.

Development builds came first, at 8 flow threads, with ``build/`` under
``/var/cache``. They are named here by stage: the trial (synthesis and
placement), attempt 1 (the tree stage to GDS), attempt 2 (a changed
RTL, to the tree stage) and attempt 3 (attempt 1 with the ECO stage
changed). The release run is recorded in the last section.

Bench at 6.666 ns
-----------------

``signoff run signoff/tcr150.toml --only lock,design,bench``, whose
design file gives clk_hr 6.666 ns and aclk 13.332 ns, passed on the RTL
as it stood::

    PASS  bench        17 of 17 items passed, 64 s
    figures: bench_sweep_cycles=10230 bench_search_cycles=81844

Trial: placement at 150 MHz
---------------------------

Synthesis gave 31,536 logic cells, as for Release 1.1, and the placed
and stitched database timed at -0.026 ns (``make timing``, estimated
wires, ideal clocks, 5% derates and the grade's uncertainty). No timing
repair runs before the tree. ``scripts/path_classes.tcl`` sorts every
endpoint under 3 ns of slack into the classes below and gives the worst
path of each::

    path class SRAM read                        0.576 ns  288 endpoints  u_psum.u_psum0.u_macro/A_DOUT[0] -> u_psum.accumulator[0].stored[0]
    path class SRAM address, data and enable    0.621 ns  163 endpoints  u_psum.accumulator[3].phase2[0] -> u_psum.u_psum3.u_macro/B_DIN[31]
    path class partial-sum add and chain        0.027 ns   61 endpoints  u_psum.accumulator[3].phase2[0] -> u_psum.chain_sum[15]
    path class tracking                        -0.026 ns  364 endpoints  u_in_unit.sample_valid -> u_trk.nco_phase[15]

=====================================  ==========  =================================================================================
Class                                  Slack (ns)  Worst path and cause
=====================================  ==========  =================================================================================
SRAM reads                             +0.576      bank 0's A_DOUT to its read register, the macro's 5.3 ns access with ideal clocks
SRAM address, data and enables         +0.621      bank 3's write data from ``phase2``
partial-sum add and chain              +0.027      ``phase2[0]`` of bank 3 to ``chain_sum[15]``, the 16-bit add behind a high-fanout start flip-flop
filter adder trees and magnitudes      +1.453      ``magnitude[1]`` of filter 0 to ``totals[9]``
replay and mixer                       +0.376      ``code_q[1]`` to ``mix_i[0]``
tracking                               -0.026      ``sample_valid`` to ``nco_phase[15]``, a 16-bit ripple add behind the sample select
output unit                            +0.231      ``prompt_product[1]`` to ``middle_sum[19]``
register crossing and AXI              +1.129      ``access_addr[7]`` to ``xfer_rdata[11]``
north and south ports                  +0.877      ``sym_ready`` to the symbol FIFO count
clock mux half-cycle                   +2.157      ``u_hr.give`` to ``u_hr.enable``, a falling-edge capture
clock-gate enables                     +1.697      a cordic output to a gate's enable
bounded crossings and reset recovery   +1.187      ``mode_lr`` to ``best_bin[2]``, within the 6.666 ns bound
input unit                             +0.730      ``level_first`` to ``level_sum[18]``
acquisition and code store             +0.751      ``doppler[2]`` to ``doppler[15]``
=====================================  ==========  =================================================================================

No class missed by more than the repair after the tree can take, so the
trial called for no RTL change. Two fixes followed from it, both in the
flow:

- The SRAM reads keep 0.576 ns with ideal clocks and the inputs 0.621
  ns. The lead of each SRAM clock pin over its capture registers is held
  to a window from these figures: a pin may lag its earliest capture
  register by at most 0.35 ns and lead its latest by at most 0.40 ns,
  keeping about 0.2 ns of each for routing and extraction
  (``scripts/clock_report.tcl``). The tree stage now sets each off-tree
  SRAM (sample buffers, code store) 0.1 ns ahead of the mean of its own
  capture registers, found by tracing its read data, instead of every
  register's mean.
- Hold repair works at each endpoint's own pin (``flow/hold.tcl``). In
  Release 1.0 and 1.1, ``repair_timing -hold`` buffered the driver's
  net of bank 1's ``mag2[0]`` and so put two delay cells on the carry
  chain that set the +0.170 ns. A delay cell now goes ahead of the
  endpoint alone, and is taken back if that endpoint's setup slack at
  the slow corner falls under 0.3 ns (``hold_setup_keep``).

Attempt 1: tree, global route, routing
--------------------------------------

The tree stage, at 150 MHz::

    cts: 1 balancing buffers removed, registers from 2.263 to 2.687 ns
    cts: u_in_unit.u_sbuf1.u_macro/A_CLK clocked at 2.457 ns after 5 delay buffers, 48 capture registers' mean 2.505 ns, lead 0.048 ns
    cts: u_in_unit.u_sbuf0.u_macro/A_CLK clocked at 2.396 ns after 3 delay buffers, 48 capture registers' mean 2.549 ns, lead 0.153 ns
    cts: u_code_arb.u_codes.u_macro/A_CLK clocked at 2.496 ns after 5 delay buffers, 64 capture registers' mean 2.577 ns, lead 0.081 ns
    hold cts: 1180 delay cells at endpoints; 0 endpoints left for setup under 0.30 ns, 0 ports
    cts: wns -0.013 ns, tns -0.013 ns, hold 0.057 ns

That is 0.2% of the period, well inside the 5% at which routing may
start. Bank 0 is clocked through its gate at leaf level, and its
earliest capture register is 0.30 ns ahead of its clock pin, which the
window allows. At the tree stage the classes gave SRAM reads +0.184 ns
(bank 0), clock-gate enables +0.040 ns and the input unit -0.013 ns.

Global routing ended with no overflow::

    Metal2          190524         89329           46.89%             0 /  0 /  0
    Metal3          342689        126884           37.03%             0 /  0 /  0
    Metal4          463614         30917            6.67%             0 /  0 /  0
    Metal5          561711         51723            9.21%             0 /  0 /  0
    hold groute: 261 delay cells at endpoints; 0 endpoints left for setup under 0.30 ns, 0 ports
    groute: wns -0.731 ns, tns -4.028 ns, hold 0.073 ns

The global-route estimate reads about 0.7 ns worse than the tree stage,
as it does on this kit, and the routed wires gave it back: the ECO stage
read +0.011 ns on the flow's own extraction, with 0 router violations.
The ECO stage then added 79 buffers beside SRAM inputs, 11 hold cells
and 17 delay cells for the lr and shift hold endpoints, and finishing
cleared 14 antenna violations in two rounds.

Sign-off's timing (``--only timing``) on attempt 1 passed every check at
133 MHz, with +0.823 ns of hr setup slack at the slow corner. At 150 MHz
one endpoint missed::

    FAIL  slack        59 of 60 items passed, 298 s
            fail setup/hr/slow_1p08V_125C: -0.002808 ns (at least 0), u_trk.gain_value[0]$_DFF_PN0_/Q to u_trk.nco_freq[31]$_DFF_PN0_/D; 1 of 18046 endpoints miss, by 0.002808 ns in all

The path is the 32-bit add of the tracking loop's frequency step. Inside
its carry chain stands a single-load buffer that the setup repair of an
earlier stage had left::

     2    9.9030    0.1748    0.2237    3.8751 v _49057_/Y (sg13g2_nand3_1)
     1    5.9841    0.0495    0.1759    4.0510 v rebuffer16557/X (sg13g2_buf_1)
     2   10.6972    0.1160    0.0984    4.1494 ^ _49062_/Y (sg13g2_nand3_1)

Attempt 2: a carry select in the frequency step
-----------------------------------------------

The add was split into a 16-bit lower half and both upper sums, selected
by the lower carry in the same cycle. The bench passed at 6.666 ns
(17 of 17). The tree stage of that RTL gave -0.080 ns, on
``sample_valid`` to ``nco_phase[9]``, and the frequency step no longer
among the worst paths. It was stopped there, being worse than attempt 1
at the same stage, and the RTL change was not kept.

Attempt 3: the series buffer taken out in the ECO stage
-------------------------------------------------------

The ECO stage on the routed database now removes every single-load
``rebuffer`` cell from the paths under its 0.1 ns setup margin before its
own setup repair, and reroutes the changed nets with the rest of the
ECO. On attempt 1's routed database it found the one cell::

    eco: 1 series rebuffer cells removed from paths under 0.10 ns
    eco: after the ECO, setup 0.132 ns, hold 0.027 ns, 0 slew and 0 capacitance misses

against -0.079 ns after attempt 1's ECO on the same extraction.
