Design review
=============

The plan of Rainbowfish-TCR was reviewed against the requirements before
design work began, by working concrete cases through it and recomputing
its budgets. Cases R1 to R11 are the faults found there. Cases C1 to C6
are further hazards that the interface document and the specification
settle. Cases I1 to I5 were found later in the implementation, by
reading the scripts, the documents and the layout of run 3 against the
specification. Cases G1 to G4 come from the review of the plan for the
150 MHz speed grade. Cases E1 to E5 come from the review of the plan for
Release 2.1, which stops tracking when ENABLE is cleared and was made as
an ECO on the routed layout of Release 2.0. Release 3.0 takes that change
into ``rtl/`` and ``tb/`` and lays the block out again, so E4 and E5
describe the ECO as it runs at commit 4d920a2, and the fault of E4 is now
``tests/faults/enable_stop_missing.patch`` against ``rtl/``. A serious case gives a wrong
result, a hang or a missed target in normal use, a moderate one departs
from the specification's plan without a failure, and a minor one costs
margin or needs an unusual input.
Every fix below is part of the plan, and the last column names the test
or run that covers it, or for a run not yet made, the check that will
cover it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - R1
     - ``clk_hr`` stops high and ``clk_sel`` rises. The hr side of the
       mux gets no more edges, its enable stays set, the lr side waits
       for it, and ``clk_core`` never restarts.
     - serious
     - Each side watches a divided toggle of the other clock. The enable
       of a stopped clock is cleared asynchronously after a fixed number
       of new-clock cycles.
     - mode-switch simulation, switches away from a clock stopped high
       and stopped low
   * - R2
     - An odd number of commands leaves a command toggle set, and after
       ``rst_n`` alone the core sees a command that was never written. A
       code store read waiting when ``rst_n`` asserts is dropped and
       RVALID never rises. ``aresetn`` alone clears the configuration
       under a running core.
     - serious
     - Commands and core-bound accesses cross as request and acknowledge
       levels, either reset clears both ends, ``aresetn`` also holds the
       core in reset, and a core-bound access waiting at ``rst_n``
       completes with SLVERR.
     - bench run ``resets``, whose two parts (``corereset`` and ``axireset``) assert each reset alone
       during tracking, a code store access and an AXI write, with an
       access in the first cycle after each reset
   * - R3
     - A code store write accepted just after ``clk_sel`` rises is
       sampled by ``clk_core`` while the two clocks come from different
       sources. Part of the address is old, the wrong word is written,
       and the response is OKAY.
     - serious
     - Every transfer across the register crossing is qualified by
       request and acknowledge levels through two stages, with its data
       held until the acknowledge. The paths stay single-cycle.
     - bench run ``modeswitch`` and the mode-switch simulation, both
       with AXI reads and writes of registers and the code store
   * - R4
     - The last stage of a reset synchronizer is a scan flip-flop.
       Shifting a 0 through it resets its domain and clears the other
       chains in the middle of a shift.
     - serious
     - In ``scan_mode`` each synchronized reset is replaced by its pin
       through a kit mux. The crossing check treats the resets separately
       in the functional modes and in shift.
     - scan shift simulation on the final netlist, crossing check in
       every mode
   * - R5
     - At PMF_COUNT 5 the last pass gives filters 1 to 4 the words 16 to
       19, which are words 0 to 3 of the next code. If that code is the
       same, a false peak appears at 25% of the true one. PMF_COUNT 3
       has the same fault with two segments.
     - serious
     - A filter whose word index passes 15 is masked and idle, and the
       last pass is short.
     - unit tests ``tests/mf`` and ``tests/unit/acq`` at PMF_COUNT 3, 4
       and 5 against the model, with the same code in the next slot
   * - R6
     - A sweep takes 14,574, 10,228 and 10,740 cycles at PMF_COUNT 3, 4
       and 5, so five filters are slower than four. With a dwell of two
       the search waits on capture.
     - serious
     - The last pass uses only the filters that hold words (14,318,
       10,228 and 10,228 cycles). Bins run back to back on stored
       blocks, and the specification gives the search time.
     - bench run ``workload`` (``sweep_cycles`` and ``search_cycles``)
       against the goal on ``bench_sweep_cycles``
   * - R7
     - Phase 511 is read in one cycle and phase 512 in the next, so bank
       0 still writes back phases 510 and 511. If only the bank being
       read is clocked, those writes are lost and the next bin adds to
       stale sums.
     - serious
     - A bank's clock is enabled from its first read to its last
       write-back, so two banks run together for two cycles at each
       edge.
     - bench run ``bankedge``, with the true peak at a bank edge after
       strong sums in earlier bins, and unit test ``tests/unit/acq``
   * - R8
     - With a trunk buffered every 200 um, the ``clk_core`` insertion
       delay is 2.72 to 3.0 ns at the slow corner against 2.7 ns.
     - serious
     - Budget of 0.85 ns root, 1.0 ns trunk and 0.65 ns leaves, with a
       scripted trunk of sg13g2_buf_16 stages 300 to 400 um apart.
     - clock-tree report per mode, insertion and skew target script
   * - R9
     - With an unbounded dwell a strong signal saturates its peak and
       both half-chip neighbours at 65,535, and the first of the tied
       phases is handed over half a chip early.
     - minor
     - The dwell is one or two blocks, so a sum reaches at most 19,712.
     - bench run ``strong``
   * - R10
     - The two sample buffers span 1,569 um of the 3,170 um core, so a
       40 um channel pushes the north pin window east of the centre.
     - minor
     - The buffers abut from the west edge, and the pin window and clock
       root sit just east of them, as the floorplan document states.
     - floorplan check in CI
   * - R11
     - The logic per cycle is about 5.5 ns once the derate is applied to
       the logic and the clock paths, not 5.8 ns.
     - minor
     - The specification derives 5.5 ns under "Timing budgets".
     - placed timing at the slow corner before detailed routing
   * - C1
     - After ``rst_n`` alone the core runs on its reset configuration
       while the register file shows the programmed values.
     - serious
     - The register file sends every configuration register again after
       ``rst_n`` is released, and the channel waits for
       STATUS.CONFIG_READY.
     - bench run ``resets`` (both parts)
   * - C2
     - ``rst_n`` clears handshake flip-flops of the ``aclk`` domain
       asynchronously, in the middle of an AXI transfer.
     - serious
     - ``rst_n`` reaches the ``aclk`` domain only through a two-stage
       synchronizer and acts there as a synchronous abort.
     - bench run ``resets``, part ``corereset`` (``rst_n`` during an AXI write), crossing
       check
   * - C3
     - Symbols are duplicated or lost at the south port during a mode
       switch, because the command decoder's clock switches separately
       from ``clk_core``.
     - serious
     - Integration rule: the decoder holds ``sym_ready`` low from before
       ``clk_sel`` changes until both clocks have switched.
     - bench run ``modeswitch``, mode-switch simulation
   * - C4
     - ``rst_n`` interrupts a code store write and leaves a half-written
       or wrong word.
     - minor
     - The store's access logic is reset synchronously, so a started
       access finishes. The addressed word holds its old or its new
       value and the response is SLVERR.
     - bench run ``resets``, part ``corereset`` (``rst_n`` during a code store write)
   * - C5
     - A clock that restarts while the clock-loss logic clears its enable
       cuts a ``clk_core`` pulse short.
     - serious
     - Integration rule: a failed clock is held static before
       ``clk_sel`` moves away from it and until the switch completes.
     - mode-switch simulation
   * - C6
     - The filter bound ignores the mixer's growth. Rotation gives up to
       10 on one axis, and a filter output could reach 640, past its 10
       bits.
     - serious
     - The mixer saturates each component to 7 (specification, "Carrier
       mixer").
     - bench run ``strong``, unit test ``tests/mf``
   * - I1
     - The clock report left the SRAM clock pins out of the skew. The
       sample buffers and the code store were clocked from their trunk
       tap, up to 0.56 ns ahead of the registers, so the skew over every
       sink of ``clk_core`` was 0.853 ns in hr against the 0.6 ns target.
     - serious
     - Each of those SRAM clock pins is delayed by a chain of buffers to
       the registers' mean arrival. The clock report takes its skew over
       every sink and fails at 0.6 ns or more.
     - clock report in hr and lr, sign-off timing of the SRAM inputs
       (run 4)
   * - I2
     - Across the logic band the grid was Metal1 rails joined straight to
       the TopMetal1 straps, with Metal5 straps only over the SRAMs.
     - moderate
     - Metal5 straps over one rail pair of every eighth row, joined to
       TopMetal1 at the crossings and to the rails halfway between them
       (floorplan document, "Power grid").
     - global route and sign-off ``ir`` and ``layout`` checks (run 4)
   * - I3
     - The mode-switch simulation used the slow corner's delays only,
       while rise and fall imbalance narrows pulses differently at each
       corner.
     - minor
     - The simulation runs at the slow and the fast corner and holds
       each to the pulse and switch-time targets.
     - mode-switch simulation at both corners (run 4)
   * - I4
     - Four mutants survived the testbench, two of them (the inverted test
       enable of bank 0's clock gate, no reset of ``mode_lr``) with a
       visible effect.
     - minor
     - New testbench checks, listed with the remaining survivors in the
       verification document, "Mutants".
     - sign-off ``mutants``
   * - I5
     - The hand-off constraints sourced the sign-off command's procedure
       file by its install path, and timing models existed for hr only.
     - minor
     - Stand-alone SDC files with resolved numbers, and nine timing
       models, hr, lr and shift at three corners, each checked for its
       mode's arcs (integration document).
     - ``make views`` and the sign-off ``rebuilt`` check
   * - G1
     - The lr and shift files of the 150 MHz grade keep ``clk_hr`` at
       7.518 ns and every crossing bound at 7.518 ns. The grade's
       sign-off then fails in lr and shift, and the lr and shift views
       tell an integrator of the 150 MHz grade that ``clk_hr`` runs at
       133 MHz.
     - serious
     - One set of mode files takes the ``clk_hr`` period, the ``aclk``
       period in hr and the crossing bound as variables, which each
       grade's sign-off configuration sets per mode. The stand-alone
       hand-off constraints are written for each grade.
     - the grade's sign-off (``signoff/tcr150.toml``) in all three
       modes and its ``rebuilt`` check of the 150 MHz constraint views,
       both passed in run 6, and the hand-off check of all 18 files
   * - G2
     - A register added to cut logic depth adds a cycle to
       SEARCH_CYCLES, to the hand-over or to a register read. The bench
       checks each of them to the cycle, and the function of both grades
       changes.
     - serious
     - Logic is moved only between the existing registers.
     - the bench at 6.666 ns (``bench`` check of
       ``signoff/tcr150.toml``), which passed on the RTL before layout
       and on the one RTL change tried (run 6, attempt 2, not kept); the
       release keeps the RTL unchanged
   * - G3
     - At 6.666 ns an SRAM read leaves about -0.10 ns if its clock pin
       may arrive up to 0.6 ns after its capture register. Three
       attempts that reach detailed routing before this shows cost a day
       of machine time.
     - serious
     - Each SRAM clock pin's lead over its capture registers is held to
       a window sized from the placement trial (-0.35 to +0.40 ns),
       which the clock report prints and checks, and every ``clk_core``
       sink stays within 0.6 ns (specification, "SRAM read path"). Each
       attempt is judged at placement or at the tree stage.
     - the placement trial and the tree stage of each attempt (run 6),
       the clock report at both grades, and the grade's sign-off timing
       in hr, which passed in run 6
   * - G4
     - A new layout that misses 150 MHz and is no better than Release
       1.1 at 133 MHz replaces Release 1.1 all the same.
     - moderate
     - The new layout becomes the release only if it meets every
       133 MHz target and has more hr setup slack than Release 1.1 both
       at sign-off (+0.170 ns) and in the hand-off constraint check
       (+0.017 ns).
     - the 133 MHz sign-off (``signoff/tcr.toml``) and the hand-off
       check of the hr slow constraints on the new layout: +1.029 ns
       at both in run 6, against run 5's +0.170 and +0.017 ns
   * - E1
     - A sample taken four cycles before the stop still sets the prompt
       strobe after the state and run flags have cleared, and the output
       unit makes a mark, or a symbol beat at a symbol end, after the
       stop. A clear at a random time shows it about once in 3,000.
     - serious
     - The prompt strobe is one of the registers that the ENABLE term
       clears (specification, "Sequencer").
     - bench run ``stop`` on the patched copy, which lands the clear
       around the end of a code period and the end of a symbol. A patch
       without the strobe's term failed it at offset 5
   * - E2
     - If setting ENABLE again acted as after a core reset, it would
       empty the FIFO and zero the counts. That loses the beat that the
       port must hold, and it would change the input unit, the output
       unit and the status registers.
     - serious
     - Setting ENABLE again acts as when ENABLE is first set. The counts,
       the results, the level estimate, OVERFLOW and a held beat keep
       their values.
     - bench run ``stop``, which checks them after the new start and
       counts the 16 beats that drain
   * - E3
     - Tracking gives the hand-over precedence over its stop, so a clear
       on the hand-over cycle cannot read 1, 1, 0, 0 as it does in
       acquisition. Forcing it would gate the hand-over into the NCOs. A
       clear and a RESTART cannot act in one cycle, so their order needs
       no extra rule.
     - minor
     - The interface document gives 1, 1, 2, 0 with no beat for a clear
       on the hand-over cycle, and a clear and a RESTART act in the order
       in which they are written.
     - bench run ``stop``, which lands the clear on the hand-over cycle
       at both ``aclk`` parities. It cannot read the STATE 2 of cycle
       n + 1, and a term without ``acq_done`` passed it; ``equiv`` and
       ``rtl`` hold the netlist to the patched RTL
   * - E4
     - A fault that patches ``rtl/`` never reaches the patched copy that
       the ECO's bench reads, so the ``faults`` check and ``--release``
       fail at both grades. Release 2.0's behaviour cannot be planted as
       a patch of ``rtl/``, which already holds it.
     - serious
     - Each fault of an ECO configuration rebuilds the patched copy
       (``make eco-copy``). Release 2.0's behaviour is the fault
       ``tests/faults/enable_eco_release_2_0.patch``, which takes the
       ECO's RTL hunks back out. The fault of Release 1.0's STATE term
       moves from the shared file into each configuration.
     - the ``faults`` check of ``signoff/tcr_enable_eco.toml`` and
       ``signoff/tcr150_enable_eco.toml``, in which ``run/test=stop`` and
       ``run/test=state`` must fail. It passed 2 of 2 on build B of
       runs/07_enable_eco.rst
   * - E5
     - Putting the change into the common stop term and copying its cones
       from a new synthesis replaces the repaired NCO paths that set the
       150 MHz margin (+0.203 ns). The new cells land in leftover sites
       and lack the gate copies of the tree stage, so the frozen clock
       tree check fails.
     - serious
     - A separate ENABLE term reaches only the control registers of
       tracking and is edited in place, with one OR gate and eight AND
       gates at the registers' D pins and every start cell locked.
     - the trial at 150 MHz before routing, which
       ``flow/eco_enable.tcl`` prints (worst setup +0.203 ns as before,
       over 2.18 ns on every edited path), and sign-off of
       ``signoff/tcr_enable_eco.toml`` and
       ``signoff/tcr150_enable_eco.toml`` against Release 2.0's hr
       setup slack (+1.029 ns at 133 MHz, +0.203 ns at 150 MHz). Run 7
       signed off at both grades with the same slacks, no start cell
       moved and the clock tree unchanged
