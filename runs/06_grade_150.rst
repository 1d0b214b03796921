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

Sign-off's timing on attempt 3, worst slack per mode and corner (ns,
setup / hold)::

    133 MHz  hr    slow +1.029/+0.170  typ +2.393/+0.106  fast +2.755/+0.021
             lr    slow +2.475/+0.170  typ +2.889/+0.106  fast +3.113/+0.021
             shift slow +2.021/+0.170  typ +2.889/+0.106  fast +3.113/+0.021
    150 MHz  hr    slow +0.203/+0.170  typ +1.692/+0.106  fast +2.173/+0.021
             lr    slow +2.075/+0.170  typ +2.489/+0.106  fast +2.713/+0.021
             shift slow +1.169/+0.170  typ +2.489/+0.106  fast +2.713/+0.021

The worst hold path at the fast corner ends on bank 0's input pins
(+0.021 ns), from ``accumulator[2].phase2[3]``.

Hold cells
----------

The three hold repairs put 1,469 delay cells in, every one at its
endpoint's pin: 1,180 at the tree stage, 261 at global route, and 11 in
the ECO stage with 17 more for the lr and shift endpoints, none taken back
for setup. ``scripts/hold_cells.tcl`` on attempt 3's database, with
sign-off's slow and fast parasitics of each grade::

    hold cells: 1469 delay cells, 0 on a path within 0.50 ns of the setup limit    (150 MHz)
    hold cells: 1469 delay cells, 0 on a path within 0.50 ns of the setup limit    (133 MHz)

The nearest, on attempt 1 at 150 MHz, had 0.669 ns of setup slack
(``hold_cts_137`` ahead of bank 3's ``B_DIN[15]``, for 0.101 ns of hold).
With the reach set to 2 ns the script lists 125 cells, so the listing
does find cells where there are some. Bank 1's ``mag2[0]`` drives the
carry chain with no delay cell on it.

SRAM clock leads
----------------

The clock report of run 6, hr at 150 MHz; the figures are the same at
133 MHz, and lr's minimum and maximum are the same to the ps. Each pin's
lead is the mean clk_core arrival at the macro's own capture registers
less the arrival at the pin, with the least and the most over those
registers::

    lead u_code_arb.u_codes.u_macro/A_CLK       0.088 ns  min 0.046 max 0.137 over 64 registers
    lead u_in_unit.u_sbuf0.u_macro/A_CLK        0.157 ns  min -0.061 max 0.231 over 48 registers
    lead u_in_unit.u_sbuf1.u_macro/A_CLK        0.042 ns  min 0.011 max 0.071 over 48 registers
    lead u_psum.u_psum0.u_macro/A_CLK          -0.033 ns  min -0.303 max 0.064 over 32 registers
    lead u_psum.u_psum0.u_macro/B_CLK          -0.037 ns  min -0.306 max 0.061 over 32 registers
    lead u_psum.u_psum1.u_macro/A_CLK           0.013 ns  min -0.073 max 0.069 over 32 registers
    lead u_psum.u_psum1.u_macro/B_CLK           0.018 ns  min -0.069 max 0.073 over 32 registers
    lead u_psum.u_psum2.u_macro/A_CLK           0.104 ns  min -0.010 max 0.188 over 32 registers
    lead u_psum.u_psum2.u_macro/B_CLK           0.053 ns  min -0.060 max 0.137 over 32 registers
    lead u_psum.u_psum3.u_macro/A_CLK          -0.001 ns  min -0.067 max 0.067 over 32 registers
    lead u_psum.u_psum3.u_macro/B_CLK          -0.007 ns  min -0.073 max 0.061 over 32 registers

The report recorded earlier on attempt 3 listed the A ports within
0.005 ns of these.

Every pin is inside the window of -0.35 to 0.40 ns. Bank 0, clocked
through its gate at leaf level, lags its earliest capture register by
0.306 ns at its B port (0.303 ns at A), and its reads still meet 150 MHz with the slack above. With
``SRAM_LEAD_MIN_NS=0.2`` the report fails on all 11 clock pins.

Parasitics of the views against sign-off's
------------------------------------------

Run 5 timed Release 1.1's worst hr path at +0.170 ns at sign-off and at
+0.017 ns in the hand-off constraint check. On attempt 3 the views'
slow SPEF (``flow/views.tcl``: ``IHP_rcx_patterns.rules`` of the flow's
platform, one nominal extraction, capacitance scaled by 1.12 through
``C_UNIT``) and the one that sign-off extracted for its own timing
(the same rules file from the kit's ``libs.tech/librelane/openrcx``, which
is byte-identical, the same nominal corner, and capacitance times 1.12,
as its note says) differ only in the ``*DATE`` line. The resistance and
capacitance of every net, ``u_trk.nco_freq[1]``'s among them, are
therefore equal.

The difference lies in the cell Liberty. Sign-off reads
``sg13g2_stdcell_slow_1p08V_125C.lib`` from the flow's IHP platform,
revision 0.1.3, while the project's scripts read the kit's ``libs.ref``
copy, revision 0.1.4. Their delay tables are the same, but 0.1.3 gives
each input pin one capacitance and 0.1.4 a range around it. The timer
loads late paths with the top of each range and early paths with the
bottom, so launch clock and data cells come out 0.3 to 5% slower, capture
clock cells 0.7 to 2.3% faster, and the wider spread earns more
reconvergence credit.

Release 1.1 was rebuilt from commit 8c6b471 to check this on run 5's
path (its DEF before the ECO had Release 1.0's digest, every rebuilt view
equalled the committed one, and sign-off's timing gave +0.1697 ns on the
same path). The start flip-flop's Q net, ``u_psum.accumulator[0].mag1[0]``,
had the same resistance and capacitance in both extractions: 527.7 ohm in
10 segments and 171.3 fF of wire (40.2 fF to ground, 131.1 fF coupling),
178.6 fF of load with the pins in the views' session and 178.1 fF in
sign-off's. The hand-off check's own session, run once with each
Liberty, gave:

=========================  ======================  ======================
Path figure (ns)           kit Liberty 0.1.4       platform Liberty 0.1.3
=========================  ======================  ======================
launch clock               2.3692                  2.3419
data arrival               9.2290                  9.0682
capture clock              9.5915                  9.6217
reconvergence credit       0.2187                  0.1793
slack                      +0.0174                 +0.1697
worst hold                 +0.2427                 +0.2847
=========================  ======================  ======================

With the platform's Liberty the check gives sign-off's setup and hold
slack to the picosecond. On the new layout at 150 MHz::

    hand-off check, kit Liberty 0.1.4        -0.0217 ns
    hand-off check, platform Liberty 0.1.3   +0.2085 ns
    sign-off                                 +0.203 ns

The hand-off check and the clock arrivals from which the hand-off
constraints are resolved now read the platform's copy, as sign-off does.
The flow still repairs with the kit's 0.1.4, which leaves margin. On all
18 files of Release 1.1 the platform's Liberty gave 0.016 to 0.153 ns
more setup slack and 0.022 to 0.042 ns more hold slack than the kit's, so
an integrator who times the block with the kit's 0.1.4 should expect
internal paths up to about 0.23 ns slower than sign-off found them, and
hold up to about 0.04 ns tighter (on the new layout, -0.002 ns at the
fast corner on bank 0's ``A_ADDR[2]`` with 0.1.4, against +0.021 ns).

Hand-off constraint check, attempt 3
------------------------------------

Worst setup / hold slack of each of the 18 files on the hand-off netlist
with the views' SPEF (ns). Every file passed.

=====  ================  =================  =================  ==================
Mode   Grade             slow               typ                fast
=====  ================  =================  =================  ==================
hr     133 MHz           +1.029 / +0.170    +2.393 / +0.106    +2.755 / +0.021
hr     150 MHz           +0.203 / +0.170    +1.751 / +0.106    +2.213 / +0.021
lr     133 MHz           +2.475 / +0.170    +2.889 / +0.106    +3.113 / +0.021
lr     150 MHz           +2.075 / +0.170    +2.489 / +0.106    +2.713 / +0.021
shift  133 MHz           +2.021 / +0.170    +2.889 / +0.106    +3.113 / +0.021
shift  150 MHz           +1.169 / +0.170    +2.489 / +0.106    +2.713 / +0.021
=====  ================  =================  =================  ==================

At the slow corner every figure equals sign-off's. At the typical and
fast corners of the 150 MHz grade the hr setup figures are up to 0.06 ns
above sign-off's, and hold equals it everywhere. There the worst hr path
starts at an input port: in run 6's sign-off at 150 MHz, typical corner,
it runs from ``sym_ready`` to ``u_out_unit.u_symbol_fifo.count[4]``
(+1.692 ns, from ``sta.tsv``). Sign-off counts the input delay from a
reference register's late clock arrival, the hand-off file from the mean
arrival, which gives a port path a little more setup slack
(doc/integration.rst, "Modes and constraints"). At 133 MHz an internal
path is worse than any port path at every corner, so the figures are
equal.

One set of models for both grades
---------------------------------

The models' constraints were written once with each grade's periods, and
the hr model at the slow corner built from each. The two files differ in
one value of 616, a clock tree arc of ``aclk`` (2.36216 against 2.36217
ns), so one set of nine models serves both grades. Every model agreed
with flat timing within its bound (``PASS 9 models agree with flat timing
within their bounds``).

Clock skew trace
----------------

The clock report gave a skew over every clk_core sink of 0.409 ns, against
0.269 ns for Release 1.1. ``scripts/clock_skew_trace.tcl`` groups the
clk_core registers' arrivals, in hr at the slow corner, by clock gate, by
trunk tap and by the delay buffers that the tree builder put on each
branch. It was run on run 6's ``final.odb`` with the SPEF of its clock
report (``final_hr_133.spef``), and on Release 1.1's ``final.odb`` with
that release's slow-corner view SPEF (capacitance x1.12, so 0.274 ns
where Release 1.1's clock report read 0.269 ns)::

    run 6:  all      7783 registers, mean 2.304, from 2.045 to 2.453 ns, spread 0.409 ns, 1st to 99th percentile 0.188 ns
    run 6:  free     5983 registers, mean 2.310, from 2.108 to 2.400 ns, spread 0.292 ns, 1st to 99th percentile 0.138 ns
    run 6:  gated    1800 registers, mean 2.285, from 2.045 to 2.453 ns, spread 0.409 ns, 1st to 99th percentile 0.234 ns
    R1.1:   all      7783 registers, mean 2.358, from 2.177 to 2.451 ns, spread 0.274 ns, 1st to 99th percentile 0.158 ns
    R1.1:   free     5983 registers, mean 2.357, from 2.198 to 2.412 ns, spread 0.215 ns, 1st to 99th percentile 0.125 ns
    R1.1:   gated    1800 registers, mean 2.362, from 2.177 to 2.451 ns, spread 0.274 ns, 1st to 99th percentile 0.195 ns

The body of the distribution widened little (1st to 99th percentile
0.188 against 0.158 ns). The skew is set by a few registers at each end,
all behind clock-gate copies:

- Earliest, 2.045 ns: ``u_psum.accumulator[0].stored[16]``, the only
  register behind copy 8 of ``u_psum.u_gate0``. The gate hangs from the
  third level of tap 1's subtree (``clkbuf_3_0_0_clk_tap_1_net``), so its
  clock path has 10 cells where every other register's has 11 to 14. The
  next is a matched-filter tap register behind a gate copy on tap 4
  (2.071 ns); the earliest free register is at 2.108 ns.
- Latest, 2.453 ns: six AXI write-data and strobe registers behind copy 4
  of ``_57686``, on tap 0 at the west end. The tree builder put two delay
  buffers between the trunk and tap 0 (``delaybuf_18`` and
  ``delaybuf_19_core_tree``), which bring tap 0's mean to 2.388 ns, while
  taps 1 to 4 average 2.264 to 2.290 ns. In Release 1.1 most of tap 0's
  registers passed no delay buffer (76 at a mean of 2.291 ns, 39 behind
  three at 2.372 ns), and the tap means lay between 2.291 and 2.393 ns.

The new tree is faster on the middle taps (mean arrival 2.304 against
2.358 ns) while tap 0's balance delay stayed as long, and one small gated
branch sits a level higher than the rest. Neither is a fault: the skew
stays 0.19 ns inside its 0.6 ns target, and every path's hold and setup
slack is in the sign-off figures. The flow was not changed for it.

Chip-level read
---------------

``scripts/chip_read.tcl`` times a chip netlist with two copies of the
block in OpenSTA, with each of the 18 hand-off constraint files repeated
for each copy (``scripts/chip_sdc.py``); doc/integration.rst, "Timing both
copies flat", says how. Each file gets three sessions: the block alone, the chip with one SPEF
of both copies from ``scripts/chip_spef.py`` (judged), and the chip with
the block's SPEF read once for each copy by ``read_spef -path``
(measured). The sessions were first run by hand on run 6's views, then by
``make -j6 chip-read FLOW_THREADS=2`` on run 6's build from a checkout of
commit 8586bbe, which rebuilt nothing else and took 10 minutes. All 54
sessions ended in PASS both times, with the same figures. After the
Liberty reading of the clock arrivals, the hand-off check and the chip
read moved into ``flow/signoff_liberty.tcl`` (commit 7ecc943), ``make
-j6 views chip-read FLOW_THREADS=2`` on the same build reran those three
steps alone: the arrivals, and so the hand-off constraint files, came out
unchanged, the 28 committed text views equalled the built ones, the 18
hand-off checks passed and the 54 chip-read sessions passed again.

The block-alone session equalled the hand-off check in every file. With
the chip SPEF, ``report_parasitic_annotation`` found no partly annotated
driver and 1,070 drivers without parasitics, all without loads (dummy
clock loads, unused SRAM outputs, the chip ports of the block's open
inputs), and each copy's worst setup and hold slack of internal and of
port paths differed from the block alone by 0.0000 ns in all 18 files.

With ``read_spef -path`` the differences from the block alone, chip less
block, over the 18 files:

==============  ==============================  ==============================
Paths           Largest                         Smallest
==============  ==============================  ==============================
setup, port     +0.2082 ns, ``sym_ready`` to    +0.0275 ns, ``aresetn``
                the symbol FIFO count, hr slow  recovery, shift fast 133
                133
hold, port      -0.0180 ns, ``s_axi_bresp[1]``  -0.0853 ns, ``smp_q[2]`` to
                out, hr typ 133                 ``sample_q[2]``, shift slow
                                                133
setup,          +0.0038 ns, the glitch-free     0.0000 ns
internal        mux's ``give`` to ``enable``,
                lr slow 133
hold, internal  0.0000 ns                       0.0000 ns
==============  ==============================  ==============================

A first chip SPEF kept the coupling capacitors at the cell pins of port
nets. OpenSTA dropped them (0.83 fF on ``sym_ready``), and the port setup
figure at hr typ 133 came out 1.3 ps above the block alone and the
session failed (``u_p worst port setup slack 2.5784 ns differs from the
block alone (2.5771 ns)``); the script now writes them grounded at the
pin.

Each judged failure was seen on a bad input, with hr slow at 150 MHz: a
chip SPEF without the parasitics of one internal net (``_00000_``) failed
with ``u_p/_44356_/Y on u_p/_00000_ lacks parasitics``; a constraint file
with ``u_hr.enable*`` renamed failed on the two unmatched pins and on one
more timed endpoint than the block alone; a block-alone session held to
the 133 MHz file's check failed with ``worst setup slack 0.2029 ns, the
hand-off check found 1.029 ns``. ``scripts/chip_sdc.py`` stopped on a
``set_clock_groups`` line and ``scripts/chip_spef.py`` on a connection
that it does not know.

Stricter antenna deck
---------------------

The kit's antenna deck counts a driver's diffusion as protection of a
gate even where only a higher metal joins the two, so it can pass a gate
that is exposed while the lower metals are etched. As a probe, a copy of the kit's ``antenna.drc`` in
which only a diode over 0.16 um2 protects a net, and no net counts as
protected otherwise, was run by KLayout on run 6's ``final.gds``
(``klayout -b -r strict.drc -rd input=final.gds -rd topcell=tcr_top``).
The copy was made by ``sed`` in a scratch folder and is not part of the
project. It took 36 minutes on one thread and reported no violation in
any of its rules (Ant.a to Ant.i). It says nothing about chip nets that
enter the block, whose gates the chip must protect
(doc/integration.rst, "Supply and layers").

Release run
-----------

Run 6 is one ``make -j4 signoff FLOW_THREADS=8 SIGNOFF_JOBS=6
SIGNOFF_FLAGS=--record`` in a fresh clone of commit 51e75f5, with
``build/`` a new empty folder under ``/var/cache`` and an empty ``HOME``.
It rebuilt everything from synthesis, wrote the views, ran both sign-off
configurations side by side and every project check at both grades
beside them. The flow took 75 minutes to GDS from the start of
synthesis (14:42 to 15:57) and the views 10 more. Its ``final.def`` was
byte-identical to attempt 3's (sha256 ``b50996c97e6faa6d...``), and so
were the 28 committed views against the ones it built (``rebuilt``, 19 of
19 items in each configuration).

The project's checks, from the run's log::

    mode switch 133 slow: narrowest high 3.819 ns, low 3.699 ns, switch 3.06 old and 3.03 new cycles, 11.79 new cycles from a stopped clock, PASS
    mode switch 133 fast: narrowest high 3.789 ns, low 3.729 ns, switch 3.01 old and 3.02 new cycles, 12.62 new cycles from a stopped clock, PASS
    mode switch 150 slow: narrowest high 3.393 ns, low 3.273 ns, switch 3.05 old and 3.01 new cycles, 13.44 new cycles from a stopped clock, PASS
    mode switch 150 fast: narrowest high 3.363 ns, low 3.303 ns, switch 3.02 old and 3.01 new cycles, 13.33 new cycles from a stopped clock, PASS
    reset xcheck: passed
    outline: every target met
    clock report hr 133: PASS
    clock report lr 133: PASS
    clock report hr 150: PASS
    clock report lr 150: PASS
    scan_shift: 8 passed, 0 failed

The clock reports gave insertion delay 2.453 ns (hr) and 2.440 ns (lr),
skew over every sink 0.409 ns, and clk_core to aclk skew 0.226 and
0.240 ns, the same at both grades, and every SRAM lead as given above.
The outline check measured 53.1% at the floorplan and 57.4% in the final
database. Static drop at each grade's power was 0.81 mV (0.07%) at
133 MHz and 0.92 mV (0.08%) at 150 MHz on the worst rail.

Both sign-off runs passed::

    tcr: PASS  drc          3 of 3 items passed, 6709 s
    tcr: SIGNOFF PASS tcr: 31 passed; not applicable: frozen, levels, record
    tcr150: PASS  drc          3 of 3 items passed, 7122 s
    tcr150: SIGNOFF PASS tcr150: 31 passed; not applicable: frozen, levels, record
    make: signoff passed

The records that they wrote are the committed ``runs/signoff.csv``.

The release runs came next, on the same build (``build/`` under
``/var/cache``, final.def sha256 ``b50996c97e6faa6d...``), from a
checkout of commit 4421417, which differs from 51e75f5 in documents and
run records only, with an empty ``HOME``. The two ran side by side,
``signoff run signoff/tcr.toml --release -j 7`` and ``signoff run
signoff/tcr150.toml --release -j 7``, and took 47 and 48 minutes::

    tcr: PASS  drc          3 of 3 items passed, 1602 s
    tcr: PASS  faults       1 of 1 items passed, 149 s
    tcr: PASS  record       17 of 17 items passed, 0 s
    tcr: SIGNOFF PASS tcr: 32 passed; not applicable: frozen, levels
    tcr150: PASS  drc          3 of 3 items passed, 1876 s
    tcr150: PASS  faults       1 of 1 items passed, 144 s
    tcr150: PASS  record       17 of 17 items passed, 0 s
    tcr150: SIGNOFF PASS tcr150: 32 passed; not applicable: frozen, levels

``record`` compared each run's figures with ``runs/signoff.csv`` and
found all 17 within 2%. Every figure equals the ``--record`` run's:
setup slack 1.0289 ns (133 MHz) and 0.20289 ns (150 MHz), hold 0.021195
ns, power 74.906 and 84.457 mW, 59,958 timed endpoints. Both reports say
``"release": true`` with nothing left unrun. An earlier attempt at the
two release runs, started while run 6's DRC still ran, had been stopped
unfinished for lack of time after 12 and 19 checks had passed.

Release 1.1 against the new layout
----------------------------------

========================================  ==================  ==================  ==================
Figure                                    Run 5 (133 MHz)     Run 6, 133 MHz      Run 6, 150 MHz
========================================  ==================  ==================  ==================
setup, hr slow (ns)                       +0.170              +1.029              +0.203
setup, hr typ / fast (ns)                 +2.303 / +2.863     +2.393 / +2.755     +1.692 / +2.173
setup, lr slow / typ / fast (ns)          +2.437 / +2.856     +2.475 / +2.889     +2.075 / +2.489
                                          / +3.100            / +3.113            / +2.713
setup, shift slow / typ / fast (ns)       +1.102 / +2.856     +2.021 / +2.889     +1.169 / +2.489
                                          / +3.100            / +3.113            / +2.713
hold slow / typ / fast, every mode (ns)   +0.285 / +0.159     +0.170 / +0.106     +0.170 / +0.106
                                          / +0.071            / +0.021            / +0.021
hand-off check, hr slow setup (ns)        +0.017              +1.029              +0.203
insertion delay hr / lr (ns)              2.397 / 2.400       2.453 / 2.440       the same
skew, every sink (ns)                     0.269               0.409               the same
clk_core to aclk skew hr / lr (ns)        0.231 / 0.228       0.226 / 0.240       the same
narrowest switch pulse, slow (ns)         3.829 / 3.689       3.819 / 3.699       3.393 / 3.273
static drop, worst rail                   0.074%              0.068%              0.076%
power (mW)                                75.70               74.91               84.46
logic cells / synthesis cells             31,536 / 37,853     31,536 / 37,853     the same
cell area (um2)                           934,755             937,270             the same
wire length (um)                          not recorded        2,251,400           the same
DRC, LVS, antennas                        clean               clean               clean
========================================  ==================  ==================  ==================

Every figure is the sign-off run's worst slack at that mode and corner.
The shift slow figures are the recovery of ``aresetn`` at AXI registers
(run 6: ``u_axi_regs.u_core.lr_symbol_chips[2]``, from its sign-off
``setup.rpt``), which sign-off counts as setup.
The new layout meets every 133 MHz target and has more hr setup slack
than Release 1.1 at sign-off and in the hand-off check, so it becomes
Release 2.0.
