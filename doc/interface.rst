Rainbowfish-TCR interface
=========================

This document gives what you can see at the ports and registers of
``tcr_top``. It is the reference for the testbench and for the chip
integration. Internal structure is in the specification.

Clocks and modes
----------------

============  ============  ===========  ==========================================
Clock         Period (ns)   Edge         Use
============  ============  ===========  ==========================================
``clk_hr``    7.518         north        main synthesizer, high-rate mode (``hr``)
``clk_lr``    10.0          north        backup reference, low-rate mode (``lr``)
``aclk``      15.036, 20.0  north        AXI4-Lite, half the selected clock
``scan_clk``  40.0          north        scan shift only (``shift``)
============  ============  ===========  ==========================================

``clk_core`` is made inside the block from ``clk_hr`` or ``clk_lr`` by a
glitch-free multiplexer under ``clk_sel`` (0 selects ``clk_hr``). The
chip provides ``aclk`` at half the selected clock, edge-aligned with it at
the pin, and switches it at a time of its own. ``clk_hr`` and ``clk_lr``
are asynchronous to each other.

Every ``smp_*`` and ``sym_*`` port is sampled or driven on the rising
edge of ``clk_core``. Every ``s_axi_*`` port is sampled or driven on the
rising edge of ``aclk``.

Ports
-----

North edge
~~~~~~~~~~

=============  ====  =====  ==================================================
Port           Dir   Width  Function
=============  ====  =====  ==================================================
``clk_hr``     in    1      high-rate clock
``clk_lr``     in    1      low-rate clock
``aclk``       in    1      register interface clock
``scan_clk``   in    1      scan shift clock
``clk_sel``    in    1      mode select, asynchronous (0 hr, 1 lr)
``rst_n``      in    1      core reset, asynchronous assertion, active low
``smp_i``      in    8      in-phase sample, two's complement
``smp_q``      in    8      quadrature sample, two's complement
``smp_valid``  in    1      a sample is offered in this cycle
=============  ====  =====  ==================================================

Input delay budget: 3.4 ns in hr, 4.5 ns in lr, from the mean clock
arrival at the registers.

South edge
~~~~~~~~~~

=============  ====  =====  ==================================================
Port           Dir   Width  Function
=============  ====  =====  ==================================================
``sym_data``   out   8      soft symbol, or the epoch count on a mark beat
``sym_mark``   out   1      this beat is a code-epoch mark
``sym_valid``  out   1      a beat is offered
``sym_ready``  in    1      the command decoder takes the beat
=============  ====  =====  ==================================================

Output delay budget: 3.0 ns in hr, 4.0 ns in lr. ``sym_ready`` has the
input budget of the north edge.

West edge
~~~~~~~~~

AXI4-Lite slave, 12-bit addresses, 32-bit data, no AxPROT.

=================  ====  =====
Port               Dir   Width
=================  ====  =====
``aresetn``        in    1
``s_axi_awaddr``   in    12
``s_axi_awvalid``  in    1
``s_axi_awready``  out   1
``s_axi_wdata``    in    32
``s_axi_wstrb``    in    4
``s_axi_wvalid``   in    1
``s_axi_wready``   out   1
``s_axi_bresp``    out   2
``s_axi_bvalid``   out   1
``s_axi_bready``   in    1
``s_axi_araddr``   in    12
``s_axi_arvalid``  in    1
``s_axi_arready``  out   1
``s_axi_rdata``    out   32
``s_axi_rresp``    out   2
``s_axi_rvalid``   out   1
``s_axi_rready``   in    1
=================  ====  =====

Input and output delay budget: 7.5 ns in hr and 10.0 ns in lr, on
``aclk``.

East edge
~~~~~~~~~

==============  ====  =====  ===============================================
Port            Dir   Width  Function
==============  ====  =====  ===============================================
``scan_mode``   in    1      test mode: scan clock on both trees, resets bypassed
``scan_en``     in    1      shift enable
``scan_in``     in    8      chain inputs
``scan_out``    out   8      chain outputs, low until scan is inserted
==============  ====  =====  ===============================================

Budget 10 ns each way in shift. In functional use ``scan_mode`` and
``scan_en`` must be held low.

Resets
------

``rst_n`` resets the core (everything on ``clk_core``). ``aresetn``
resets the AXI slave and the register file, and also holds the core in
reset. Each asserts asynchronously in the domains that it resets and is
released there through a two-stage synchronizer. The aclk domain also
sees ``rst_n``, but only through a synchronizer, as described below.

===============================  ==============================================
Situation                        Behaviour
===============================  ==============================================
``aresetn`` low                  Every AXI ready and valid output is low.
                                 Registers return to their reset values.
                                 The core is held in reset.
``rst_n`` low, ``aresetn`` high  The register file answers. Register-file
                                 accesses complete normally. A core-bound
                                 access completes with SLVERR and no effect,
                                 including one that was already waiting when
                                 the reset arrived.
core in reset (either reset)     ``sym_valid`` is low. Samples offered on
                                 ``smp_*`` are dropped.
``rst_n`` released               The register file sends every configuration
                                 register to the core again. The channel stays
                                 idle, and core-bound accesses wait, until this
                                 has finished. STATUS.CONFIG_READY is then 1.
===============================  ==============================================

Inside the aclk domain, ``rst_n`` is seen only through a two-stage
synchronizer and acts as a synchronous abort, so the AXI state machine is
never cleared asynchronously by it. It takes effect there two to three
``aclk`` cycles after it changes, and an access answered within that time
sees the earlier state. ``rst_n`` must be held low for at least four
``aclk`` cycles, so that the aclk side sees every core reset.

``aresetn`` must be held low for at least one ``aclk`` cycle. It clears
every flop that it reaches asynchronously, the synchronizers of the clock
multiplexer included, and ``clk_core`` stops and starts again as after a
longer reset.

Samples
-------

A sample is taken on every rising edge of ``clk_core`` with
``smp_valid`` high. Samples must be offered at most once every 8
``clk_core`` cycles (the real rates give 21.7 cycles in hr and 48.9 in
lr). There are two samples per chip, and the block counts samples in
blocks of 2,046 from the first sample after reset.

Symbol stream
-------------

The output is a stream of beats on valid/ready. A beat is taken on a
rising edge with ``sym_valid`` and ``sym_ready`` high. While
``sym_valid`` is high and ``sym_ready`` low, the beat is held unchanged.

================  =============================================================
Beat              ``sym_data``
================  =============================================================
symbol            soft symbol, two's complement, positive for a data bit of 0
                  (+1 chip product); the carrier loop has a 180 degree
                  ambiguity, so every symbol of one lock can be inverted
mark              the code-epoch count modulo 256, ``sym_mark`` high
================  =============================================================

Beats leave in the order in which they were made. A mark is made at each
code epoch of the tracked signal while the channel is in track. The
output FIFO holds 16 beats. A beat made while it is full is dropped, and
STATUS.OVERFLOW is set until COMMAND.CLEAR.

When CONTROL.ENABLE is cleared, samples taken up to the edge that begins
cycle n - 5 of the clear ("Channel state" below) still make their beats,
and later samples make none. The FIFO is not emptied. A beat that
``sym_valid`` presents stays unchanged until ``sym_ready`` takes it, and
the beats queued behind it, with those still being made, leave in order
as usual.

Register access
---------------

The slave handles one access at a time. A write is accepted when both
AWVALID and WVALID are high, and AWREADY and WREADY rise together. When a
read and a write are both waiting, the write is taken first. The slave
chooses on the edge on which it raises AWREADY and WREADY, or ARREADY. A
read whose ARREADY has risen completes even if a write arrives before its
handshake. BVALID and RVALID are held until their ready. A new access is
accepted only after the response of the previous one.

Accesses are of two kinds:

- Register-file accesses (ID, CONTROL, THRESHOLD, TRACK and the mode sets)
  complete in the aclk domain within 4 ``aclk`` cycles, counted from the
  first edge on which the whole request is presented while the slave is
  idle to the first edge on which BVALID or RVALID is high. The block
  takes two. A write updates the
  register file at once and is sent to the core's copy in the background,
  in the order of the writes. A later core-bound access waits until every
  earlier configuration write has reached the core.
- Core-bound accesses (COMMAND, the status registers and the code store
  window) cross to ``clk_core`` by a request and an acknowledge, each
  through two stages. They complete with SLVERR and no effect while
  ``rst_n`` holds the core in reset.

Responses: OKAY (0) for a completed access, SLVERR (2) for an unmapped
address, a write to a read-only register, or a core-bound access while the
core is in reset. A failed read returns 0. WSTRB selects the bytes written
in the register file and in the code store. A write with WSTRB of 0 has no
effect. It responds OKAY, or SLVERR where any write to that address would
(a read-only or unmapped address, or a core-bound address while the core
is in reset).

A ``clk_sel`` change may happen during any access. Accesses in flight are
delayed, never corrupted or lost, and complete with the right data.

Registers
---------

Addresses are byte offsets, and bits 1 and 0 of an address are ignored.
Fields not listed read as 0 and ignore writes.

Common registers
~~~~~~~~~~~~~~~~

=======  ===============  ======  ============  ==============================================
Offset   Name             Access  Reset         Fields
=======  ===============  ======  ============  ==============================================
0x000    ID               RO      0x5443_5201   identification
0x004    CONTROL          RW      0x0000_0800   [0] ENABLE, [1] DWELL2, [5:4] CODE,
                                                [8] LEVEL_MANUAL, [11:9] LEVEL_SHIFT
0x008    COMMAND          WO      \-            [0] RESTART, [1] CLEAR (core-bound, reads SLVERR)
0x00C    THRESHOLD        RW      0x0000_0400   [15:0] acquisition threshold on the peak sum
0x010    TRACK            RW      0x0004_3002   [7:0] PULLIN_EPOCHS, [15:8] LOCK_THRESHOLD,
                                                [23:16] LOSS_EPOCHS
0x020    STATUS           RO      0x0000_0000   [1:0] STATE, [2] CARRIER_LOCK, [3] CODE_LOCK,
                                                [4] MODE_LR, [5] CONFIG_READY, [6] OVERFLOW,
                                                [15:8] SEARCHES (core-bound)
0x024    ACQ_RESULT       RO      0x0000_0000   [10:0] PHASE, [21:16] BIN (core-bound)
0x028    ACQ_PEAK         RO      0x0000_0000   [15:0] PEAK (core-bound)
0x02C    SEARCH_CYCLES    RO      0x0000_0000   [23:0] cycles of the last search (core-bound)
0x030    CARRIER_FREQ     RO      0x0000_0000   [31:0] carrier NCO word (core-bound)
0x034    EPOCHS           RO      0x0000_0000   [31:0] code epochs since track began (core-bound)
0x038    ACQ_BLOCK        RO      0x0000_0000   [15:0] number of the (first) block searched for
                                                ACQ_RESULT (core-bound)
=======  ===============  ======  ============  ==============================================

STATE: 0 idle, 1 acquisition, 2 pull-in, 3 track. MODE_LR is 1 while
``clk_core`` runs from ``clk_lr``. "Channel state" below gives STATE cycle
by cycle.

SEARCHES counts searches modulo 256, whether or not their peak reaches
THRESHOLD. A search is counted once its result is ready. When the search
starts as soon as its block is complete, that is the ``clk_core`` cycle
that begins ``3 + SEARCH_CYCLES`` cycles after the rising edge that takes
the last sample of the searched block (of the later block at a dwell of
two), ``BIN + 2`` cycles before the hand-over cycle of "Channel state"
when the peak reaches THRESHOLD. SEARCHES shows the new count from the
next cycle. A RESTART, an ENABLE clear or a mode change whose cycle n
("Channel state") is that cycle or an earlier one gives the search up
uncounted. A search given up later, during the selection of the best bin,
has already been counted.

Channel state
~~~~~~~~~~~~~

A STATUS read returns the status word of one ``clk_core`` cycle, the
cycle that begins on the second rising edge of ``aclk`` after the edge
that completes the AR handshake (ARVALID and ARREADY high). This holds
when no other access has been made in the 16 ``aclk`` cycles before the
read, so that the register crossing is idle. Otherwise the read waits
for the crossing and returns a later cycle. Because ``aclk`` is half of
``clk_core`` and edge-aligned with it, a read can only return a cycle
that begins on a rising ``aclk`` edge, which is every other cycle.

The table gives STATE in the ``clk_core`` cycles around each of its
changes. Cycle n is the cycle named in the second column, and ``s`` is
the value before the change. A read landed on a cycle returns the value
shown for it, unless a note below says that the cycle cannot be read.

===========================  ============================  =====  =====  =====  =====
Change                       Cycle n                       n - 1  n      n + 1  n + 2
===========================  ============================  =====  =====  =====  =====
acquisition starts           the configuration with        0      0      1      1
                             ENABLE set reaches the core
hand-over                    the hand-over cycle           1      1      2      2
pull-in ends                 the last cycle of pull-in     2      2      3      3
loss of lock                 tracking decides the loss     3      3      1      1
RESTART in acquisition       the core acts on RESTART      1      1      1      1
RESTART in pull-in           the core acts on RESTART      2      2      1      1
RESTART in track             the core acts on RESTART      3      3      1      1
ENABLE cleared while         the configuration with        1      1      0      0
waiting for blocks or        ENABLE clear reaches the
selecting the bin            core
ENABLE cleared during a      the configuration with        1      1      1      1
search                       ENABLE clear reaches the
                             core
ENABLE cleared in pull-in    the configuration with        2      2      0      0
                             ENABLE clear reaches the
                             core
ENABLE cleared in track      the configuration with        3      3      0      0
                             ENABLE clear reaches the
                             core
ENABLE cleared on the        the hand-over cycle, the      1      1      2      0
hand-over cycle              first with ENABLE clear
mode change                  the first cycle on the new    ``s``  ``s``  1      1
(from pull-in or track)      clock
mode change                  the first cycle on the new    1      1      1      1
(from acquisition)           clock
``rst_n`` asserted           ``rst_n`` falls               ``s``  0      0      0
``rst_n`` released,          the first cycle with          0      0      1      1
ENABLE set                   CONFIG_READY
``aresetn`` asserted         ``aresetn`` falls             ``s``  0      \-     \-
===========================  ============================  =====  =====  =====  =====

At a hand-over, STATE goes from 1 to 2 with no cycle of 0 between. The
hand-over cycle is the last cycle of acquisition. When the search starts
as soon as its block is complete, that cycle begins ``5 + SEARCH_CYCLES +
BIN`` ``clk_core`` cycles after the rising edge that takes the last
sample of the searched block (of the later block at a dwell of two).
SEARCH_CYCLES and BIN are the values that the hand-over leaves in those
registers. Pull-in then ends at a code period boundary, as the
specification describes, and STATE goes from 2 to 3. STATE reads 3 from
the third cycle after the one that begins on the edge taking the first
sample of that code period (t = 0 in the specification's "Carrier and
replica").

On a loss of lock, acquisition starts on the same edge on which tracking
stops, so STATE goes from 3 to 1 directly. CARRIER_LOCK and CODE_LOCK are
clear from cycle n + 1.

The core acts on COMMAND.RESTART in the cycle after the one in which it
takes the write, and the write's response comes after cycle n + 1. A
STATUS read made after the response therefore returns 1, unless a new
hand-over has come since. In acquisition, RESTART gives up the search and
STATE stays at 1. A RESTART that the core acts on in the hand-over cycle,
or before it, also leaves STATE at 1 throughout, although tracking enters
pull-in for one cycle, because acquisition has started again and takes
precedence in STATE.

With the register crossing idle, the configuration of a CONTROL write
reaches the core in the fifth ``clk_core`` cycle after the one that
begins on the edge that completes the write's AW and W handshakes. That
cycle is cycle n of the rows for ENABLE.

When ENABLE is cleared in pull-in or track, tracking stops on the edge
that ends cycle n and acquisition does not start, so STATE goes to 0
directly. CARRIER_LOCK and CODE_LOCK are clear from cycle n + 1. In
acquisition the clear gives up the search and leaves the channel idle.
During a search STATE stays at 1 until the running pass has drained and
reads 0 from the cycle after. If cycle n is the hand-over cycle, tracking
takes the hand-over and stops one cycle later, so STATE reads 2 for one
cycle. A clear that meets a loss of lock, the end of pull-in or a mode
switch takes STATE to 0. A clear and a RESTART never act in the same
cycle, because a COMMAND write waits until every earlier CONTROL write has reached the
core, and a CONTROL write is accepted only after the response of the
COMMAND write before it. They act in the order in which you write them.
After ENABLE is set again, STATE follows the row "acquisition starts".
SEARCHES, EPOCHS, OVERFLOW and the result registers keep their values
through the clear and the new start.

After a mode change, STATE keeps its value in the first cycle on the new
clock, in which MODE_LR already shows the new mode, and reads 1 from the
next cycle. A read made during a switch can therefore return the new
MODE_LR with STATE 2 or 3, and a later read returns 1. From idle, STATE
stays 0.

While ``rst_n`` holds the core in reset, a STATUS read responds SLVERR
with data 0. A read answered within three ``aclk`` cycles of the
assertion can still return ``s`` (see "Resets"). After the release, a
STATUS read waits for the configuration, so the 0 of cycle n cannot be
read, and the first read that responds OKAY returns STATE 1, or 0 if
ENABLE is clear. The same holds when the configuration with ENABLE set
reaches the core after a CONTROL write, so a STATUS read that follows
that write returns 1. ``aresetn`` stops ``clk_core``. If it falls while
``clk_core`` is high, no cycle follows cycle n until the release. If it
falls while ``clk_core`` is low, one more rising edge comes first, and
STATE reads 0 in that cycle, which no read can see because the slave is
in reset. The slave answers nothing until the release.
It also clears ENABLE, so after it STATE reads 0 until ENABLE is written.

Mode sets
~~~~~~~~~

Each mode has its own set, at 0x100 for hr and 0x140 for lr. The core
uses the set of the clock that drives ``clk_core``. After a mode switch
the channel returns to acquisition with the new mode's set.

======  ================  ======  ============  ==============================================
Offset  Name              Access  Reset         Fields
======  ================  ======  ============  ==============================================
+0x00   DOPPLER_START     RW      0x0000_0000   [15:0] NCO step of bin 0, signed
+0x04   DOPPLER_STEP      RW      0x0000_0080   [15:0] NCO step between bins, signed
+0x08   DOPPLER_BINS      RW      0x0000_0001   [5:0] number of bins, 1 to 32 (0 acts as 1,
                                                above 32 as 32)
+0x0C   LOOP              RW      0x0000_4622   [3:0] FLL_SHIFT, [7:4] PLL_P_SHIFT,
                                                [11:8] PLL_I_SHIFT, [15:12] DLL_SHIFT
+0x10   SYMBOL            RW      0x0000_0100   [10:0] SYMBOL_CHIPS, chips per data symbol,
                                                16 to 1023 (smaller values act as 16)
======  ================  ======  ============  ==============================================

An NCO step is the carrier phase advance per sample in units of
2^-16 cycle.

Code store window
~~~~~~~~~~~~~~~~~

The code store holds four codes of 16 words of 64 chips, at 0x800 to
0x9FC. Code c, word w occupies the 64-bit store word 16c + w, whose low
half (chips 0 to 31, chip 0 in bit 0) is at 0x800 + 8(16c + w) and whose
high half (chips 32 to 63) at the next address. A chip bit of 1 means
a chip value of -1. Chip 63 of word 15 is not part of the 1,023-chip
code and is ignored. Accesses are core-bound.

The code store has three users: tap loads of the matched filter, code
reads of tracking and the AXI window. They are served in that fixed
priority, one access per cycle. An AXI access is delayed by the other two,
never lost. A code store write ended by ``rst_n`` completes with SLVERR,
and the addressed word then holds either its old or its new value; no
other word changes.

Integration rules
-----------------

- Before a planned ``clk_sel`` change, the command decoder holds
  ``sym_ready`` low, and keeps it low until both its own clock and
  ``clk_core`` have switched (STATUS.MODE_LR shows the new mode). Beats
  are held in the FIFO meanwhile.
- A failed clock must be gated off (held static, high or low) by the chip
  before ``clk_sel`` moves away from it, and kept static until the switch
  has completed. A clock that stops and restarts during a switch can cut
  a ``clk_core`` pulse short.
- ``aclk`` must be half the selected clock and edge-aligned with it at
  the pin in steady state.
