Rainbowfish-TCR verification
============================

The top-level testbench (``tb/tcr_tb.sv``) drives ``tcr_top`` at its
ports and judges it by what the interface document and the specification
say can be seen there. It generates a spread-spectrum uplink, programs the
block over AXI4-Lite, and checks the acquired phase, bin and peak against
the reference model, then lock, soft symbols and marks against the
uplink's own data. It never looks inside the design, never overrides a
parameter and writes no file. Status is read over AXI like any other
register.

The testbench was written from the interface document and the
specification alone. Only the port list of ``rtl/tcr_top.v`` was read.
The STATE table of the interface document ("Channel state") was read
from the RTL with the hand-over change and confirmed in simulation, and
the ``state`` run checks the ports against that table.

Running the testbench
---------------------

The testbench is built by Verilator and run once for each of its runs,
which you select with ``+test=NAME``. The sign-off command builds and runs
all of them from ``design.json``:

.. code-block:: text

   signoff run signoff/tcr.toml --only design,bench

The 150 MHz configuration (``signoff/tcr150.toml``) runs the same
testbench from ``designs/tcr150.json``, which differs from
``design.json`` only in the ``clk_hr`` and ``aclk`` periods (6.666 and
13.332 ns), so every run gets ``+period_ns=6.666`` there.

To build it by hand, give Verilator the testbench, the RTL, the kit's
behavioural models of the three SRAMs (the ``*_c2_bm_bist.v`` files and
their ``*_core_behavioral_*`` files) and the kit's cell models with their
primitives, with ``--binary --timing -DFUNCTIONAL --timescale 1ns/1ps
-Itb``, and keep the build in ``build/tb/``. Run it from the repository
root, since it reads ``tb/vectors/``:

.. code-block:: text

   build/tb/obj/tcr_tb +test=workload +period_ns=7.518

``+period_ns`` sets the ``clk_hr`` period, ``+seed`` the random seed
(default 1) and ``+watchdog_ns`` the watchdog (default 6 ms of simulated
time for each part of a run). A run prints a line for each step and ends
with ``BENCH PASS``. The first mismatch prints ``BENCH FAIL`` with the reason, the time and
the sample count, and stops the run.

Clocks, resets and samples
--------------------------

``clk_hr`` runs at the given period and ``clk_lr`` at 10.0 ns, starting
2.371 ns late so that the two never share an edge. ``aclk`` is made in
the testbench by toggling it on each rising edge of the clock that the
chip selects, so it is half that clock and edge-aligned with it.
``scan_clk`` runs at 40 ns in the register, reset and mode runs, and
``scan_mode`` and ``scan_en`` are held low throughout.

Every input is driven on a falling edge and every output is sampled on a
falling edge, half a cycle away from the block's rising edges. Both
resets are low from time 0, and no output is judged until four ``aclk``
cycles have passed.

A sample is offered every 8 cycles of the selected clock, with
``smp_valid`` high for one cycle in 8 and random values on ``smp_i`` and
``smp_q`` in the other seven. Samples start only once the core answers a
STATUS read after reset, which is after CONFIG_READY, so the first sample
offered is sample 0 of the uplink and starts block 0.

Uplink generator
----------------

The testbench implements this generator in Verilog and the reference
model (``model/uplink.py``) in Python. For each scenario below, the first
18,414 samples (nine blocks) that ``make_vectors.py --samples`` writes
were compared with the testbench's generator and are equal. This
comparison was not repeated for ``clean``, which was added later, but
each of its searches in ``modeswitch`` gives the model's row exactly. Nor was
it repeated for the scenarios of ``ownbin``, ``falselock`` and
``midwrite``, added later still. Each search of ``ownbin`` and
``midwrite`` gives the model's row exactly, and each hand-over of
``falselock`` the model's phase. The samples of ``halfseg`` were
compared when it was added, and they are equal. Those of
``threecycle`` were not compared, but its hand-over gives the model's
row exactly.

A scenario gives the code ``c`` (0 to 3), the code phase ``phi0``
(0 to 2,045), the carrier step (32 bits, signed, in units of 2^-32 cycle
per sample), the carrier phase ``phase0`` (32 bits), the amplitude ``A``
(0 to 127), the noise scale ``N`` (0 to 255), the symbol length ``L``
(16 to 1,023 chips), the data seed (16 bits, not 0) and the noise seed
(32 bits, not 0). It can also give an edge offset ``E`` (0 to L - 1
chips, 0 unless given) and choose alternating data in place of the data
register.

Sample ``k`` counts the samples offered to the block from the first one
after the core leaves reset, and starts again at 0 after every core
reset. For each sample:

.. code-block:: text

   t       = (k - phi0) mod 2046                   0 to 2045
   j       = t >> 1                                chip, 0 to 1022
   ch      = +1 if bit j of code c is 0, else -1

   u       = k + 2046 - phi0 + 2 E
   m       = floor(u / (2 L))                      data symbol
   d       = +1 if s[0] is 0, else -1           data register
   d       = +1 if m is even, else -1           alternating data

   phase_k = (phase0 + k * step) mod 2^32
   a       = phase_k >> 22                         0 to 1023
   ci      = floor(A * cos(2 pi a / 1024) + 0.5)
   si      = floor(A * sin(2 pi a / 1024) + 0.5)

   n       = (((w[7:0] + w[15:8] + w[23:16] + w[31:24]) - 510) * N) >>> 6
   I_k     = clamp(ch * d * ci + nI, -128, 127)
   Q_k     = clamp(ch * d * si + nQ, -128, 127)

A run can delay the uplink's code by one sample, as a code drift would.
The next sample then repeats the code and data position of the sample
before it, ``phi0`` grows by one for the samples after it, and the
carrier and the noise go on.

The data register ``s`` is a 16-bit Fibonacci LFSR with taps 16, 14, 13
and 11: the feedback is ``s[15] ^ s[13] ^ s[12] ^ s[10]`` and the next
state is ``{s[14:0], feedback}``. It holds the data seed for ``m = 0`` and
steps once each time ``m`` grows. Note that ``m`` is already above 0 at
``k = 0`` when ``2046 - phi0 + 2E`` reaches ``2L``.

The edge offset moves every symbol edge ``E`` chips earlier against the
code. Alternating data does not use the data register, and its symbol
``m = 0`` is +1.

``ci`` and ``si`` are computed in double precision with the C library's
``cos`` and ``sin``, with the argument formed as ``2.0 * pi * a / 1024.0``
in that order. The testbench builds the two tables once for the
scenario's amplitude.

The noise is a xorshift32 generator that starts at the noise seed. A draw
is ``x ^= x << 13``, ``x ^= x >> 17``, ``x ^= x << 5``, with logical
shifts modulo 2^32, and the draw's new ``x`` is ``w``. Each sample draws
``wI`` first and then ``wQ``, and the shift right by 6 is arithmetic, so
it rounds down.

Codes and vectors
-----------------

``model/make_vectors.py`` writes every file in ``tb/vectors/``, and each
file begins with a comment line that names it. Run it again after you
edit ``tb/scenarios.txt``:

.. code-block:: text

   python3 model/make_vectors.py --rows 48

``codes.hex`` holds the code store: 128 lines of one 32-bit word. Line
``2(16c + w)`` holds chips 0 to 31 of word ``w`` of code ``c`` (chip 0 in
bit 0) and the next line chips 32 to 63. Chip 63 of word 15 is written 0.
The four codes are 1,023-chip Gold codes from the GPS C/A generators G1
and G2 with four different G2 delays, and a bit of 1 is a chip of -1. The
testbench writes these words to the code store window before every
acquisition that follows a register reset.

``scenarios.txt`` has one line per scenario, with its name and then, in
decimal, ``c phi0 step phase0 A N L dataseed noiseseed bins dopp_start
dopp_step dwell level_manual level_shift``. The last six are the search
settings: DOPPLER_BINS, DOPPLER_START and DOPPLER_STEP of the mode set,
and DWELL2, LEVEL_MANUAL and LEVEL_SHIFT of CONTROL. A line can end with
two more values, the edge offset ``E`` and 1 for alternating data (0 for
the data register). Both are 0 when they are left out.

``bin_steps.txt`` gives, for a scenario whose search has a DOPPLER_START
or DOPPLER_STEP write in it, the 16-bit NCO step of each bin, as
"Peak and detection" of the specification forms them: bin 0 from
DOPPLER_START at the start of the search, each later bin from the
registers three cycles before it starts. The rows of such a scenario use
these steps, and ``NAME_steps.hex`` holds them, one word a bin.

``NAME.hex`` holds one scenario as 32-bit words. Words 0 to 14 are the 15
values of its line (two's complement where signed). Word 15 holds the
edge offset in bits 15:0 and the alternating data flag in bit 16, so it
is 0 for a line without them.
From word 16 on come 48 rows of three words (phase, bin, peak), one for
each block number ``b`` of 0 to 47, computed as the specification
defines with the level shift in force from the first sample after reset.
For a dwell of two, row ``b`` is the search of blocks ``b`` and ``b + 1``.
Without ``--rows 48`` the script writes eight rows, and the testbench
then stops on the first scenario that it loads.

============  ====  =====  ======  ====  ====  ==========================  ===============
Scenario      Code  Phase  A, N    L     Bins  Search                      Used by
============  ====  =====  ======  ====  ====  ==========================  ===============
workload      1     731    40, 12  64    4     dwell 2, level 5 then auto  ``workload``
lowrate       2     1500   36, 12  96    4     dwell 1, level 4 fixed      ``lowrate``
track         0     100    50, 8   64    2     dwell 1, level 4 then auto  six runs
bankedge      3     1023   10, 1   128   3     dwell 2, level 5 then auto  ``bankedge``
strong        0     512    120, 2  1023  2     dwell 2, level 4 fixed      ``strong``
clean         2     400    60, 0   64    2     dwell 1, level 4 then auto  ``modeswitch``
own0          2     926    40, 0   1023  3     dwell 1, level 4 then auto  ``search``
own45         3     1039   40, 0   1023  3     dwell 1, level 4 then auto  ``search``
own90         1     813    40, 0   256   3     dwell 1, level 4 then auto  ``search``
own135        2     926    40, 0   256   3     dwell 1, level 4 then auto  ``search``
own180        3     1039   40, 0   256   3     dwell 1, level 4 then auto  ``search``
own270        1     813    40, 0   1023  3     dwell 1, level 4 then auto  ``search``
own315        0     700    40, 0   256   3     dwell 1, level 4 then auto  ``search``
ownrep        2     437    40, 0   1023  3     dwell 1, level 4 then auto  ``search``
lockp171      1     1500   54, 0   137   1     dwell 1, level 4 then auto  ``reacquire``
lockm140      2     600    54, 0   137   1     dwell 1, level 4 then auto  ``reacquire``
lockp250      3     77     54, 0   137   1     dwell 1, level 4 then auto  ``reacquire``
lockm250      0     1234   54, 0   137   1     dwell 1, level 4 then auto  ``reacquire``
mwstart       0     1234   50, 10  256   3     dwell 1, level 4 then auto  ``search``
mwstep        3     321    50, 10  256   3     dwell 1, level 4 then auto  ``search``
halfseg       3     841    54, 0   64    3     dwell 1, level 4 then auto  ``reacquire``
threecycle    2     565    24, 0   64    1     dwell 1, level 4 then auto  ``reacquire``
============  ====  =====  ======  ====  ====  ==========================  ===============

Each uplink but those of ``falselock`` and ``threecycle`` sits at the
centre of one bin. Except in ``halfseg``, whose search hands over a
neighbouring bin, the Doppler error handed to tracking is then well under
half a bin, and the tracking runs keep to the amplitude, noise and symbol
length for which the specification gives its lock bounds. Every uplink
but ``strong``, ``halfseg``, ``threecycle`` and those of ``falselock``
is found in bin 1 or 2, so that a bin read as 0 cannot pass. ``strong``,
``threecycle`` and the ``lock`` scenarios have one bin, and the model
puts block 1 of ``halfseg`` in bin 0. The automatic level shift is 4
in ``workload`` and ``track`` and 1 in ``bankedge``, and ``track`` falls
to 2 while its signal is removed, so both odd and even shifts are used.
``clean`` has no noise and no Doppler, so that its soft symbols can be
predicted exactly.

The ``own`` scenarios have no noise and no Doppler either, at carrier
phases of 0, 45, 90, 135, 180, 270 and 315 degrees (``own`` and the
angle) and 0 degrees in ``ownrep``, with bins at -128, 0 and 128 units
(``ownrep`` at 0x044D, 0x04CD and 0x054D with the uplink at 0x04CD). A
symbol length of 1,023 chips with data seed 2 keeps the data at +1 over
all nine blocks, since the first ten states of the data register have
bit 0 clear. The ``lock`` scenarios put the uplink 171 units above, 140
below, 250 above and 250 below a single bin at -897 (``lockp171`` is at
-726). ``mwstart`` and ``mwstep`` take their bin steps from
``bin_steps.txt``: 0xFFAF, 0x00A6 and 0x04F3, and 0x00CA, 0x012E and
0x0486, with the uplink at the step of bin 2.

``halfseg`` has alternating data with an edge offset of 34 chips, which
puts a symbol edge at chip 32 + 64m of the code period that begins in
block 1, the centre of every 64-chip code segment. Since 16 symbols are
one chip longer than a code period, the edges lie one chip later in each
later code period. Its bins start at 0x0603 and are 512 units apart, with
the uplink at 0x0803 in the centre of bin 1. Every segment of bin 1 then
cancels in the search of block 1, while its neighbours, which turn a whole
cycle over a segment, keep 2/pi of it, and the model hands the block over
in bin 0.

``threecycle`` has alternating data with an edge offset of 59 chips,
which puts a symbol edge at chip 7 + 64m of the code period that begins
in block 1. Its only bin is at 0x049C (1,180), and the uplink sits 1,536
units below it at 0xFE9C, three cycles over a 128-sample segment. Like a
whole cycle a segment, this is a step at which both folded discriminators
read no error.

Checks in every run
-------------------

Three monitors run for the whole of every run.

The AXI monitor checks every ``aclk`` cycle. While ``aresetn`` is low,
every ready and valid output must be low. AWREADY and WREADY must be
equal, a write is accepted only with both AWVALID and WVALID, and a read
is never accepted while a write is waiting. BVALID and RVALID may be high
only for an accepted access, and BRESP, RRESP and RDATA must hold until
taken. No access is accepted before the response of the one before it has
been taken.

The symbol monitor checks every cycle of the selected clock. ``sym_valid``
must be low while either reset is low and whenever no beat is expected,
which is from reset until the first read of STATE 3 after a hand-over,
and again after a loss of lock once the FIFO has drained. A beat offered
while ``sym_ready`` is low must be held unchanged. Every beat taken is
recorded with the sample count at the time and the number of cycles
since the uplink's last code epoch (the last sample offered with
``t = 0``).

The STATE monitor follows the last value written to CONTROL.ENABLE, which
``aresetn`` clears. Every STATUS read that responds OKAY while ENABLE is
set must show a STATE other than 0, because a read waits for the
configuration and the core leaves idle on the next cycle. Reads landed on
a cycle by the ``state`` run are left to that run's own check.

Every access of the testbench checks its response and data. A register
file access must respond within four ``aclk`` cycles. Every STATUS read
that responds OKAY must show CONFIG_READY, and MODE_LR must match the
clock that the testbench drives.

Acquisition checks
~~~~~~~~~~~~~~~~~~

THRESHOLD is set to half of the smallest peak in the scenario's first
eight rows, except in ``ownbin``, ``falselock``, ``halfseg`` and ``midwrite``,
which write 0 so that every search hands over. While the testbench waits for a hand-over, STATE must read 1. After
it, ACQ_RESULT, ACQ_PEAK and ACQ_BLOCK must equal the row of block
ACQ_BLOCK exactly, and the first hand-over after a reset must come from
block 0 after one search unless the run expects otherwise. No field may
have bits set outside its width. SEARCH_CYCLES must equal ``B x D``
sweeps of the schedule plus ``P + 17``, for a PMF_COUNT of 3, 4 or 5:

.. code-block:: text

   SEARCH_CYCLES = B D 14318 + 20,  B D 10228 + 21  or  B D 10228 + 22

Tracking checks
~~~~~~~~~~~~~~~

After a hand-over, counted from the sample at which the testbench read
it:

- STATE must read 2 until it reads 3, and 3 must come within
  PULLIN_EPOCHS code periods plus 320 samples (the start of the
  correlators after at most 256 samples, and the testbench's polling).
- CARRIER_LOCK and CODE_LOCK must both be set within PULLIN_EPOCHS + 4
  code periods, the bound of the specification, with STATE at 3.
- Marks count by one modulo 256 from 1 for the first mark of a track.
  With ``sym_ready`` high, consecutive marks are 2,043 to 2,049 samples
  apart and each is taken between 4 samples before and 16 samples after
  a code epoch of the uplink (``k = phi0`` modulo 2,046).
- From the ninth symbol after the testbench has read both lock flags, the
  sign of every soft symbol must equal the data symbol's, or its inverse
  for the whole lock, and no soft symbol may be 0. The data symbol of the
  first checked symbol is searched within 24 symbols before the one on
  the air, and every later symbol must follow it without a gap.
- From the lock on, every mark must be taken the same number of cycles
  after the uplink's code epoch, within 2 cycles, because the code phase
  then equals the uplink's. A code phase one sample off moves a mark by
  8 cycles.
- EPOCHS must equal the number of marks taken in the track, or one more.
- CARRIER_FREQ must be within 2^20 (16 units of 2^-16 cycle per sample)
  of the uplink's step, which is given in the same units.

Runs
----

Sign-off runs the twelve runs below. Three of them run parts in turn, and
each part but ``halfseg`` was a run of its own before and keeps its name
in the log and in this document. ``reacquire`` ends with ``falselock``
and then ``halfseg``, ``resets`` runs ``corereset`` and then
``axireset``, and ``search`` runs ``ownbin`` and then ``midwrite``.
``axireset`` starts from both resets, as at time 0.
Every other part starts from ``rst_n`` alone and uses the code store that
the part before it wrote. The watchdog starts again with each part, and
the first ``BENCH FAIL`` ends the run.

============  =====  ==========  ==================================================
Run           Mode   Scenario    What it does and checks beyond the above
============  =====  ==========  ==================================================
workload      hr     workload    Sustained traffic: four bins at a dwell of two,
                                 then six marks in track. After the second mark
                                 the uplink's code is delayed by one sample, and
                                 the code loop must follow it within two code
                                 periods: the third and fourth marks after the
                                 delay must come as many cycles after the
                                 uplink's code epoch as the marks before it.
                                 Prints the figures
                                 ``sweep_cycles`` (SEARCH_CYCLES over bins times
                                 dwell, rounded down) and ``search_cycles``. It is
                                 the activity run for power.
lowrate       lr     lowrate     ``clk_sel`` high from time 0, ``clk_lr`` at 10 ns,
                                 ``aclk`` at 20 ns. Acquisition at a dwell of one
                                 with four bins, then three marks in track. Then
                                 ``rst_n`` alone, with the lr set cut to two bins
                                 and ``clk_sel`` moved back to hr during the reset.
                                 The STATUS read in the first cycle must be SLVERR
                                 or show the idle core with MODE_LR clear, STATUS
                                 must then read 0x21, and the first search must
                                 give the model's row with the time of four bins.
bankedge      hr     bankedge    True peak at phase 1,023, the last of bank 1,
                                 at an automatic level shift of 1,
                                 found in bin 2 of 3 at a dwell of two, after
                                 bins 0 and 1 have left strong sums at the same
                                 phase. The run refuses a scenario without such
                                 a peak. COMMAND.RESTART during the first search
                                 must leave STATE at 1, and the hand-over must
                                 come from a later pair of blocks with SEARCHES
                                 at 1, since a search given up is not counted.
strong        hr     strong      Amplitude 120 and noise scale 2 at a dwell of two,
                                 near the largest sum of 19,712. DOPPLER_BINS is
                                 written 0, which acts as 1, and the scenario has
                                 every peak in bin 0, so the rows still hold. The
                                 phase must be the uplink's code phase and the
                                 peak must equal the model's. COMMAND.RESTART in
                                 pull-in must bring STATE back to 1, and a second
                                 search of later blocks must hand over.
registers     hr     none        Reset values, field masks, WSTRB on registers and
                                 the code store, WSTRB of 0, addresses with bits 1
                                 and 0 set, SLVERR and no effect for read-only
                                 registers and 14 unmapped addresses, a COMMAND
                                 read, a write and a read of one address in one
                                 cycle, AWVALID five cycles before WVALID, STATE 1
                                 read right after ENABLE is written, 160 random
                                 accesses against a copy, and STATE 0 with ENABLE
                                 clear. Last, every bit of every field is written
                                 away from its reset value (ENABLE left clear),
                                 aresetn is pulsed alone, and each field must read
                                 its reset value again.
backpressure  hr     track       Random ``sym_ready`` for two marks with nothing
                                 lost, then ``sym_ready`` low: OVERFLOW clear after
                                 8 symbol times, set after 24. The 16 beats held
                                 must continue the stream and the beats after them
                                 must not. OVERFLOW stays set until COMMAND.CLEAR,
                                 and stays clear after it.
reacquire     hr     track,      Removes the signal (amplitude 0, noise goes on) in
                     lockp171,   track. Lock must be lost within LOSS_EPOCHS + 2
                     lockm140,   code periods, with both flags clear and EPOCHS
                     lockp250,   kept, and two more searches must end without a
                     lockm250,   hand-over, while ACQ_RESULT, ACQ_PEAK and
                                 ACQ_BLOCK keep the values of the first one,
                                 read every 256 ``aclk`` cycles.
                                 CARRIER_FREQ must not move from the third to
                                 the end of the eighth segment after the loss,
                                 since no segment of noise alone is strong.
                                 With the signal back, the hand-over
                                 must give the uplink's phase (or the next
                                 sample) and bin, and a new track must follow.
                                 Then the ``falselock`` part: one bin at
                                 DOPPLER_START 0xFC7F (-897) with a
                                 noise-free uplink of amplitude 54 and symbols of
                                 137 chips, 171 units above, 140 below, 250 above
                                 and 250 below the bin, each after a core reset,
                                 with THRESHOLD 0 and TRACK and LOOP at their reset
                                 values. The hand-over must come from block 0 in
                                 bin 0 at the model's phase with CARRIER_FREQ
                                 0xFC7F0000. STATUS is then read every 32 ``aclk``
                                 cycles. STATE must go from 2 to 3 and then to 1,
                                 never to 0, and lock must be lost within
                                 PULLIN_EPOCHS + LOSS_EPOCHS + 1 code periods of
                                 the hand-over, with both lock flags clear in
                                 acquisition. If both flags are ever read together,
                                 the soft symbols from the ninth after that read
                                 must follow the data, or its inverse. The marks of
                                 the track must count by one and follow the
                                 uplink's code epochs. The bound is derived below.
                     halfseg     Last, the ``halfseg`` part after a core reset,
                     threecycle  with three bins, THRESHOLD 0, TRACK and LOOP at
                                 their reset values and ENABLE set in the middle of
                                 block 0. The hand-over must come from block 1 with
                                 the model's row and the step of its bin, 512 units
                                 below the uplink. STATUS is then read every 32
                                 ``aclk`` cycles, and CARRIER_FREQ whenever both
                                 lock flags are read. Both flags may be read
                                 together only with CARRIER_FREQ[31:16] within 16
                                 units of the uplink's step. Without such a lock,
                                 lock must be lost within PULLIN_EPOCHS +
                                 LOSS_EPOCHS + 1 code periods of the hand-over,
                                 with both flags clear in acquisition, the marks of
                                 the track must count by one and follow the
                                 uplink's code epochs, and the next search must
                                 hand over the first block after the loss as the
                                 model gives. The part then does the same with
                                 ``threecycle`` after another core reset, whose
                                 only bin is 1,536 units above the uplink (three
                                 cycles a segment).
resets        hr     track       Two parts. In ``corereset``, ``rst_n`` alone
                                 three times. In track, during a THRESHOLD
                                 write, which must still respond OKAY.
                                 In reset the register file answers, core-bound
                                 accesses fail with SLVERR, and CONTROL.ENABLE is
                                 cleared. On release the STATUS read in the first
                                 cycle must be SLVERR or show the idle core, and
                                 the core must come out idle. With ENABLE set the
                                 first hand-over must come after block 0, since the
                                 THRESHOLD written in reset is above its peak.
                                 Then ``rst_n`` cuts a code store write and a code
                                 store read, each followed by an access in the
                                 first cycle, and the store is read back in full.
                                 Both resets then start ``axireset`` as at time
                                 0. In it, ``aresetn`` alone during random
                                 register and code store traffic in track. A CONTROL read in the
                                 first cycle after release must return the reset
                                 value, every register must read its reset value,
                                 STATUS must show the idle core, and a new
                                 acquisition from sample 0 must equal the model.
modeswitch    hr,lr  track,      In track, ``sym_ready`` low for six symbol times,
                     clean       then a switch to lr. The held beats must come out
                                 after it and continue the stream, and STATE must
                                 read 1. The lr set has three bins placed so that
                                 the uplink is in bin 2, and the lr search must
                                 find it there with the SEARCH_CYCLES of three
                                 bins. Then six switches at random times with
                                 register and code store traffic running, read
                                 back in full at the end. Then, twice in turn,
                                 a switch away from ``clk_lr`` held low and one
                                 away from ``clk_hr`` held low, each clock
                                 restarted once MODE_LR has changed, and then a
                                 switch back. In the two rounds each input takes
                                 over from the stopped clock with its token
                                 level at each of its two values. Then ``rst_n``
                                 alone resets the core, and ``clean`` is acquired
                                 and tracked in hr with LOCK_THRESHOLD at 200,
                                 and must still lock within PULLIN_EPOCHS + 4
                                 code periods. Every soft symbol from the
                                 ninth after lock must be exactly 58 in magnitude.
                                 Last, five switches are timed at the symbol port
                                 with one beat held, four to lr and one to hr.
                                 Each but the last is followed by an acquisition
                                 and a track with PULLIN_EPOCHS of 1, in the new
                                 mode or, from the third on, in hr after an
                                 untimed switch back. Blocks count on from the
                                 reset, and each result must equal the model's
                                 row of the block that ACQ_BLOCK names, in bin 0
                                 or 1. Both checks are derived under Mutants
                                 below.
state         hr,lr  track       One bin at the uplink's step, so that a search
                                 takes one sweep. In each mode, one polled
                                 hand-over and then three more, each after
                                 COMMAND.RESTART in pull-in, with one STATUS read
                                 landed on the cycle before, of or after the
                                 hand-over. These must read 1, 1 and 2, never 0,
                                 and a 1 and a 2 must have been read on adjacent
                                 cycles. Each hand-over must come from the block
                                 and with the delay for which its read was
                                 timed. Between the modes, pull-in must end in
                                 track, RESTART in track must give STATE 1, and a
                                 switch to lr in acquisition must leave STATE at 1.
stop          hr     track       ENABLE cleared in track with a beat held, around
                                 a hand-over, in a search, at the end of pull-in
                                 and around a symbol end and a code epoch, as
                                 described under The ENABLE stop below.
search        hr     own0,       Two parts. In ``ownbin``, three bins 128 units
                     own45,      apart with a noise-free uplink of amplitude 40
                     own90,      at the centre of bin 1, THRESHOLD 0, a dwell of
                     own135,     one, the automatic level and TRACK and LOOP at
                     own180,     their reset values. Eight searches of block 0,
                     own270,     each after a core reset and on a new scenario:
                     own315,     carrier phases of 0 to 315 degrees in steps of
                     ownrep,     45 but for 225, on all four codes, four with
                     mwstart,    symbols of 256 chips and four with the data at
                     mwstep      +1 throughout. The last is a
                                 reported case: code 2, code phase 437, bins from
                                 0x044D by 0x0080 and the uplink at 0x04CD. Three
                                 searches are followed by COMMAND.RESTART in
                                 pull-in and a search of block 3. Every search must
                                 give BIN 1, and ACQ_RESULT, ACQ_PEAK, ACQ_BLOCK
                                 and CARRIER_FREQ, read within 256 samples of the
                                 hand-over, must equal the model's row and the step
                                 of bin 1. The run refuses a scenario whose first
                                 eight rows are not all in bin 1. Then a core
                                 reset starts ``midwrite``, with three bins at a
                                 dwell of one and THRESHOLD 0. In
                                 ``mwstart`` (code 0, bins from 0xFFAF by 0x00F7)
                                 DOPPLER_START is written 0x0305, and in ``mwstep``
                                 (code 3, from 0x00CA by 0x0064) DOPPLER_STEP is
                                 written 0x01DE, each so that it reaches the core
                                 in the middle of bin 1 of the search of block 0.
                                 The uplink sits at the step that bin 2 takes from
                                 the new values, 0x04F3 and 0x0486. ACQ_RESULT must
                                 give bin 2, and its phase, ACQ_PEAK and ACQ_BLOCK
                                 must equal the model's row with the bin steps of
                                 ``bin_steps.txt``, and CARRIER_FREQ, read within
                                 256 samples of the hand-over, the step of bin 2.
                                 The write must lie more than 1,000 cycles inside
                                 bin 1 by the sweep length that SEARCH_CYCLES
                                 shows. How the write is timed is described below.
============  =====  ==========  ==================================================

In every mode switch ``clk_sel`` moves first, and ``aclk`` and the
sample and symbol interfaces follow on the new clock one to six of its
cycles later. ``aclk`` changes its source while it is low, or at once if
the old clock has stopped, and skips the first rising edge of the new
clock, so that it has no short pulse.
``sym_ready`` is held low and no sample is offered from before
``clk_sel`` moves until STATUS.MODE_LR shows the new mode, as the
integration rules ask. The five timed switches at the end of
``modeswitch`` are the one exception.

Reads landed on a cycle
~~~~~~~~~~~~~~~~~~~~~~~

The ``state`` run reads STATE in chosen ``clk_core`` cycles around a
hand-over, using two rules of the interface document. A STATUS read
returns the cycle that begins on the second rising ``aclk`` edge after
its AR handshake, when no access has been made in the 16 ``aclk`` cycles
before it. A hand-over, of a search that starts as soon as its block is
complete, comes ``5 + SEARCH_CYCLES + BIN`` cycles after the rising edge
that takes the block's last sample.

The testbench counts ``clk_core`` cycles at their falling edges, notes
the cycle in which it offers the last sample of each block, and notes
which parity of cycles begins on a rising ``aclk`` edge (``aclk`` is high
in the middle of such a cycle). The first hand-over of a mode is found by
polling, and its SEARCH_CYCLES and BIN give the delay. Every later
hand-over follows COMMAND.RESTART in pull-in, which frees both buffers,
so the next block to start is captured and searched as soon as it is
complete. To read cycle ``c``, the testbench raises ARVALID with RREADY
high in the middle of cycle ``c - 7``. The slave must raise ARREADY on
the next edge, or the run fails, so the handshake falls on the edge that
begins ``c - 4`` and the core takes the word in cycle ``c``.

A block lasts 16,368 cycles, an even number, so every hand-over of a mode
has the same parity, and a read can reach either the hand-over cycle or
the cycles on each side of it, not both. Before a hand-over whose cycle
has the wrong parity, the testbench holds one sample back by one cycle,
which moves that hand-over and the ones after it by one cycle. Each mode
therefore reads hand-overs of both parities. After each read, the
hand-over must report the timed block in ACQ_BLOCK and the SEARCH_CYCLES
and BIN of the first one, or the run fails.

Responses around a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` reaches the aclk side two to three ``aclk`` cycles late. A
core-bound access cut by ``rst_n`` must respond SLVERR, unless it was
answered within three ``aclk`` cycles of the reset, in which case OKAY
with the right data is also accepted. An access made in the first cycle
after the reset ends may respond either way, and its effect is checked
against its response. A code store word whose write was cut must hold its
old or its new value, and no other word may change.

Search parts
~~~~~~~~~~~~

``ownbin``, ``falselock``, ``halfseg`` and ``midwrite`` compare a step in
full before they fail. Every mismatch of the step prints a line that begins with
``CHECK FAIL:``, and the run then stops with ``BENCH FAIL`` and the first
of them. Each case but the first of ``ownbin`` starts from ``rst_n``
alone, so that its scenario begins at sample 0 of block 0. The code store
is written once in each run, by the first case of ``ownbin`` in
``search`` and before the first acquisition of ``reacquire``.

After a hand-over these parts read CARRIER_FREQ first, and fail unless the
read has ended less than 256 samples after the last STATUS read that
showed STATE 1. The correlators start at the beginning of the second code
segment after the first sample in pull-in, and a loop moves the carrier
NCO at the end of a segment at the earliest, so CARRIER_FREQ holds the
step that the hand-over carried for at least 256 samples.

``falselock`` derives its bound on the loss of lock from the tracking
section of the specification, whose last row of bounds covers a
hand-over more than half a bin off. The correlators start at most 256
samples after the hand-over, pull-in ends at the PULLIN_EPOCHS-th code
period boundary after that, and after LOSS_EPOCHS whole periods in track
without both flags tracking stops and acquisition starts. Both flags are
updated early in the first segment after each period boundary, so the
loss comes within 128 samples of the last of those boundaries, at most
PULLIN_EPOCHS + LOSS_EPOCHS code periods and 384 samples after the
hand-over. The run allows PULLIN_EPOCHS + LOSS_EPOCHS + 1 periods from
the sample at which it read the hand-over. Since the flags change only
once a period, a STATUS read every 32 ``aclk`` cycles sees the flags of
every period. As in the tracking checks, the symbols of a lock are
checked from the ninth after the read of both flags, while the
specification gives the eighth after both are set.

``halfseg`` allows the same PULLIN_EPOCHS + LOSS_EPOCHS + 1 periods,
which the last row of the specification's bounds gives for a hand-over
more than half a bin off. It reads CARRIER_FREQ right after each STATUS
read that shows both flags, a few ``aclk`` cycles later. After the loss,
the next search must come from the first block that starts after it. The
run bounds that block by the last STATUS read in track and the first in
acquisition, with 8 samples of margin on each side.

``midwrite`` times each write from the sample port and from SEARCH_CYCLES.
The search of block 0 starts as the block is complete, so bin ``b``
begins ``b`` sweeps after the edge that takes the block's last sample,
give or take the few cycles of latency of "Sequencer". Before any search
has shown its length, the bench cannot tell PMF_COUNT, so the first write
is made 17,387 cycles after that edge, the middle of the cycles that lie
in bin 1 at every PMF_COUNT (14,318 to 20,456), at least 3,069 cycles
from either edge. The second write is made one and a half sweeps after
the edge, with the sweep that the first search showed. A mode set write
reaches the core in the background. The run notes the cycle in which it
starts the write and the one in which the response comes, and after the
hand-over it checks, with the sweep that SEARCH_CYCLES gives (14,318 if
it is 3 x 14,318 + 20, otherwise 10,228), that the first lies more than
1,000 cycles after bin 1 starts and the second, with 8 cycles for the
crossing, more than 1,000 before it ends.

Results
-------

The figures below are from ``signoff run signoff/tcr_enable_eco.toml
--only design,bench -j 3`` and the same with
``signoff/tcr150_enable_eco.toml``, on the RTL, in which all twelve runs
passed at both grades. The processor time is Verilator's own report for
each run, 37.0 s in all at 133 MHz and 35.3 s at 150 MHz. The simulated
time is that of the run's last line.

============  =========  =========  =========  =========  ==========================================
Run           CPU (s),   CPU (s),   Sim (ms),  Sim (ms),  Result
              133 MHz    150 MHz    133 MHz    150 MHz
============  =========  =========  =========  =========  ==========================================
workload      2.1        2.0        1.92       1.70       pass, ``sweep_cycles`` 10,230,
                                                          ``search_cycles`` 81,845
lowrate       2.0        2.2        1.90       1.85       pass
bankedge      1.3        1.3        1.23       1.09       pass
strong        1.0        1.0        0.92       0.82       pass
registers     0.3        0.2        0.11       0.10       pass
backpressure  1.4        1.3        1.27       1.12       pass
reacquire     7.4        6.7        6.41       5.68       pass
resets        4.2        4.0        3.67       3.25       pass
modeswitch    5.6        5.4        4.72       4.35       pass, the ``clean`` hand-overs after the
                                                          switches from blocks 8, 12, 16 and 20
                                                          (bin 1, 1, 1 and 0) equal the model's rows
state         2.7        2.6        2.54       2.41       pass
stop          3.8        3.6        3.48       3.08       pass
search        5.2        4.9        4.71       4.17       pass
============  =========  =========  =========  =========  ==========================================

The ``registers`` row is from before its last part (``aresetn`` after
every field is written away from its reset value), with which the run
takes 0.159 ms of simulated time at 133 MHz and 0.141 ms at 150 MHz in
``signoff run --only lock,design,bench,coverage,mutants`` of both release
configurations on the RTL of Release 3.1. In those two runs, made side
by side, the twelve runs took 119 s and 95 s of processor time, against
44 s at 133 MHz in the sign-off runs of Release 3.1. ``modeswitch``,
with the same stimulus and simulated time as in the table, took 17.9 s
against 5.6 s at 133 MHz, so the processor time grew with the host and
the load, not with the runs. The ``reacquire`` row is from before ``halfseg``,
with which the run takes 8.0 ms of simulated time at 133 MHz and 7.1 ms
at 150 MHz in a hand build.

Before the rows of later blocks were compared, ``modeswitch`` failed at
block 20 with ``BENCH FAIL: acquisition after the switch at phase 400
bin 0, expected phase 400 bin 1``, because it expected every later
search of ``clean`` in bin 1. With symbols of 64 chips the data
transitions lie two samples further inside the segments with each block,
and the model also puts the search of block 20 in bin 0.

In a scratch copy, ``clean.hex`` with the peak of row 20 raised by one
made ``modeswitch`` stop with ``BENCH FAIL: block 20: phase 400, bin 0,
peak 4608, expected 400, 0, 4609``, and vectors written without ``--rows
48`` made ``workload`` stop at once with ``BENCH FAIL: scenario workload
has fewer than 48 rows``. With ``+watchdog_ns=3.0e6``, ``reacquire``
stopped on the watchdog in its ``falselock`` part, and with ``4.0e6`` it
passed, since neither part takes 4 ms.

Each sign-off fault, applied by hand to a copy of the project, fails its
run. ``magnitude_sum_of_components.patch`` and
``bin_step_accumulated.patch`` fail ``search``, the second in its
``midwrite`` part. ``lock_without_coherence.patch`` fails ``reacquire``, ``enable_stop_missing.patch`` fails ``stop``,
``state_idle_at_handover.patch`` fails ``state`` and
``control_code_reset_lost.patch`` fails ``registers`` in its last part.

The ``state`` run came later. On the Release 1.0 RTL, which shows STATE
0 in the hand-over cycle, it fails on its third read in hr:

.. code-block:: text

   [961488000] STATE 0 in cycle 127883, 0 from the hand-over of block 6
   BENCH FAIL: STATE 0 read in cycle 0 of the hand-over of block 6, between acquisition and pull-in

On that RTL with the change that holds STATE at 1 while ``acq_done`` is
high, ``signoff run signoff/tcr.toml --only design,bench,coverage,mutants
-j 4`` passed all eleven runs with 21.6 s of simulation in all, 2.1 s of
it in ``state``. That run read STATE 1, 1 and 2 on the cycles before, of
and after the hand-over, in hr and in lr. Coverage and mutants gave the
same figures as below: 98.3% of the lines, 96.4% of the branches, 26 of
30 mutants and 20 of 20 in control logic, with the same four survivors.

The flow now lays out ``rtl/``, which holds the change. Both sign-off
configurations plant the Release 1.0 term again from
``tests/faults/state_idle_at_handover.patch`` in their ``faults`` check,
and the bench must fail on it at each grade.

``modeswitch`` is the longest run without parts at about 4.7 ms of
simulated time, which is why the watchdog's default is 6 ms for each
part. ``reacquire`` takes 9.3 ms in three parts at 133 MHz. Every mark after a lock came
10 cycles after the uplink's code epoch, in hr and in lr.

The same build, run by hand with ``+seed`` of 2, 3 and 4, passed every
run, and ``modeswitch`` also passed with seeds 5 and 6, each time with
24 soft symbols of exactly 58.

On Release 3.1's RTL and bench, the coverage check of the 133 MHz
release configuration (``--only lock,design,bench,coverage,mutants,
faults``) reached 98.82% of the lines (1,589 of 1,608) and 97.11% of the
branches (772 of 795), and the release runs passed ``gatesim`` (24 of 24
items) and ``faults`` (5 of 5) at both grades. The release runs at
commit 0549a86, with the ``aresetn`` part of ``registers``, gave the same
coverage and passed ``gatesim`` (24 of 24) and ``faults`` (6 of 6) at
both grades. In tracking, the path of a segment whose first
three quarters were not measured is never taken. On Release 3.0's RTL
and bench the figures were 98.77% (1,525 of 1,544) and 97.14% (746 of
768). On Release 2.0's RTL,
``signoff run signoff/tcr.toml -j 3 --only coverage`` reached 98.3% of
the lines (1,434 of 1,459) and 96.4% of the branches (705 of 731), with
no exclusion. ``coverage/uncovered.txt`` in the run's folder lists the
26 branches missed. Of these, 14 are in ``acq_ctrl``, mostly the
sequencer's handling of a stop and of blocks that are not consecutive at
a dwell of two.

The sign-off ``gatesim`` check runs every run on the synthesized netlist
of the RTL (``build/1_synth.v``) and on the netlist of
``build/final.odb``, from three random starts and from all ones, with the
cells' Liberty functions and no delays. In run 6 (Release 2.0), on the
netlist of the new layout, all eleven runs passed on both netlists in
each configuration (22 of 22 items), ``state`` among them. In run 5
(Release 1.1), whose final netlist was that of the functional ECO on
Release 1.0's layout, they passed as well.

The search runs ``ownbin``, ``falselock`` and ``midwrite`` came later,
with the filter magnitude of "Correlation and sums", the per-bin steps of
"Peak and detection" and the coherence test of "Lock detectors". On the
RTL of commit 5d4db80, ``signoff run signoff/tcr.toml --only design,bench
-j 3`` passed all three, with 5.0, 4.6 and 0.9 s of Verilator's processor
time for 4.0, 3.7 and 0.74 ms of simulated time. A hand build of the same
RTL passed them with seeds 1 to 4, and at 150 MHz
(``signoff/tcr150.toml``) they passed too. In that sign-off run at 133
MHz, ``falselock`` lost lock 5.4 to 6.1 code periods after each hand-over,
against its bound of 7, with CARRIER_FREQ 254 or 255 units from the
uplink's step, and never read both lock flags together. Each write of
``midwrite`` reached the core in bin 1 (cycles 17,388 to 17,398 and 15,342
to 15,352 of a search whose bin 1 is cycles 10,228 to 20,456).

On Release 2.1's RTL (commit 4d920a2 with ``eco/rtl.patch``) the three
runs fail. ``ownbin`` stops on its first search with ``BENCH FAIL:
CARRIER_FREQ 0xff800000 after the hand-over, expected the step 0x0000 of
bin 1, and 2 more above``, the other two being BIN 0 and ACQ_PEAK 6177
against the model's 5115. ``midwrite`` stops on its first search with
``BENCH FAIL: CARRIER_FREQ 0x03050000 after the hand-over, expected the
step 0x04f3 of bin 2, and 3 more above`` (BIN 0, phase 190 and peak 1398
against the model's bin 2, 1235 and 5378). ``falselock`` stops at its
first hand-over with ``BENCH FAIL: SEARCH_CYCLES 10248 does not fit 1
sweeps of the schedule``, because that RTL's SEARCH_CYCLES is P + 16. In a
scratch copy of the bench that accepts P + 16, ``falselock`` read both
lock flags 6,378 samples after the hand-over and stopped with ``BENCH
FAIL: lock not lost within 7 code periods of the hand-over (PULLIN_EPOCHS 2
+ LOSS_EPOCHS 4 + 1), STATUS 0x0000012f, and 1 more above``, the other
being a soft symbol of 0 in the lock. On the RTL of commit 5d4db80,
``tests/faults/lock_without_coherence.patch`` made ``falselock`` fail in
the same way and ``tests/faults/bin_step_accumulated.patch`` made
``midwrite`` fail on its first search. ``tests/faults/magnitude_sum_of_components.patch``
does not apply to that RTL, whose magnitude commit 06952df split over two
registers. On commit 7dd0fde's RTL it made ``ownbin`` fail on its first
search, in the P + 16 copy of the bench.

The checks that Release 2.1 does not reach were each seen to fail on a
bad input in a scratch copy: a ``lockp171`` row with phase 1,499 gave
``BENCH FAIL: ACQ_RESULT bin 0 phase 1500, expected bin 0 at the model's
phase 1499``; the DOPPLER_START write of ``midwrite`` made 5,000 cycles
after the block gave ``BENCH FAIL: the write came in cycles 5000 to 5010
of the search, bin 1 is cycles 10228 to 20456``, its search result being
unchanged; and ``ownbin`` expecting one block too late after RESTART
printed ``CHECK FAIL: ACQ_BLOCK 3, expected 4``.

``halfseg`` came later still. In a hand build of the testbench on the RTL,
``+test=reacquire`` passed at a ``+period_ns`` of 7.518 and of 6.666, and
with ``+seed=2`` at 7.518. In each of these runs the search handed block
1 over in bin 0 at phase 841 with the model's peak of 4,481, track began
3,128 samples after the hand-over, and both lock flags were never read
together. CARRIER_FREQ stayed 513 units below the uplink's step, lock was
lost 5.54 code periods after the hand-over, and the next search handed
block 10 over in bin 2 as the model gives. The run ended at 8.0 ms of
simulated time at 133 MHz and 7.1 ms at 150 MHz. With the tracking RTL
of Release 3.0 (commit 2b1e1ef) in place of the present one, the part
failed at both periods with the same lines but for the time, at 133 MHz
with these:

.. code-block:: text

   CHECK FAIL: both lock flags read 5199 samples after the hand-over with CARRIER_FREQ 0x0602eb50, -513 units from the uplink's step
   CHECK FAIL: lock not lost within 7 code periods of the hand-over (PULLIN_EPOCHS 2 + LOSS_EPOCHS 4 + 1), STATUS 0x0000012f
   BENCH FAIL: both lock flags read 5199 samples after the hand-over with CARRIER_FREQ 0x0602eb50, -513 units from the uplink's step, and 1 more above (at 7751235000 ps, sample 22274)

The ``falselock`` part passed on that RTL.

``threecycle`` fails on Release 3.1's tracking (commit 22aff8d): both
lock flags were read 5,430 samples (2.65 code periods) after the
hand-over with CARRIER_FREQ three cycles a segment off, and they were
still set at the bound. At 133 MHz the part ended with these lines:

.. code-block:: text

   CHECK FAIL: both lock flags read 5430 samples after the hand-over with CARRIER_FREQ 0x049bb8a0, 1535 units from the uplink's step
   CARRIER_FREQ 0x049ce530, 1536 units from the uplink's step, 473 reads of both flags further than 16 units
   CHECK FAIL: lock not lost within 7 code periods of the hand-over (PULLIN_EPOCHS 2 + LOSS_EPOCHS 4 + 1), STATUS 0x0000012b
   BENCH FAIL: both lock flags read 5430 samples after the hand-over with CARRIER_FREQ 0x049bb8a0, 1535 units from the uplink's step, and 1 more above (at 9185955000 ps, sample 19723)

In the release run of commit 3ffdc08 (``make signoff
SIGNOFF_FLAGS=--release``) the bench passed all twelve runs at both
grades. The search handed block 1 over in bin 0 at phase 565 with the
model's peak of 1,413, and track began 3,359 samples after the hand-over.
Both lock flags were never read together, CARRIER_FREQ stayed 1,536 units
from the uplink's step (0x049C9290), lock was lost 11,570 samples (5.65
code periods) after the hand-over, and the next search handed block 9 over
at phase 566 as the model gives. ``reacquire`` ended at 9.31 ms of
simulated time with 20.8 s of Verilator's processor time at 133 MHz, and
the twelve runs took 81 s in all (78 s at 150 MHz).

Mutants
~~~~~~~

``signoff run signoff/tcr.toml --only bench,coverage,mutants -j 4``, on
the testbench with every check described here, caught 26 of the 30
mutants drawn over all modules, against a bar of 26, and all 20 drawn in
control logic, against a bar of 14. Its bench and coverage checks passed
too, with 98.3% of the lines and 96.4% of the branches. Eight mutants
were caught only after checks were added for them: the code loop that
can no longer step (``workload``), the automatic level shift of 1 read as
0 (``bankedge``), a token level that cannot be toggled when it takes over
from a stopped clock (``modeswitch``), an ACQ_RESULT.BIN that changes
during a later search (``reacquire``), every segment taken as strong
(``reacquire``), and the three described below, which the last part of
``modeswitch`` catches.

That part resets the core with ``rst_n`` alone and then runs the
``clean`` scenario: code 2, phase 400, amplitude 60, noise scale 0, 64
chips a symbol, and two bins with the uplink at the centre of bin 1. Its
carrier has no Doppler and stays at 45 degrees, where the uplink's I and
Q are both 42. Every tracking table index within three steps of 45
degrees has ``C + S = 22``, so the rotated prompt of every sample is
``(42 x 22 + 8) >> 4 = 58``, and a symbol of 128 such samples shifted
right by 7 is 58 again. From the ninth symbol after both lock flags are
set, every soft symbol must therefore be exactly 58 in magnitude. The
testbench derives this range from the table of the specification, for
any scenario with a fixed carrier phase, and the RTL gave 58 on all 24
symbols checked. A cosine index one step late makes ``C + S`` 21 and
every symbol 55.

The ``clean`` track starts with LOCK_THRESHOLD at 200 instead of 48. By
the formula of the lock detector, a segment of 128 prompts of 58 gives a
magnitude of about 6,106 against ``|I| + |Q|`` of 84 a sample, so ``r``
is about 291, and the specification's table gives 310 to 329 for a
noise-free uplink of amplitude 60. Both lock flags must therefore still
come within PULLIN_EPOCHS + 4 code periods, and the RTL locked 6,054
samples after the hand-over. The mutant caught here, listed before as
two extra steps in a division, inverts the step at which the vectoring
engine starts, for both of its uses. A division then starts at the first
step, and a rotation starts at the third, without its two 45 degree
steps. The rotation's gain falls from 3.29 to 1.65, and a prompt in the
left half-plane, which half of the data symbols give, comes out with a
small magnitude and a wrong angle. Tracking still locks on the other
segments at a threshold of 48, but at 200 CODE_LOCK is never set and
``modeswitch`` fails.

The same part then times five mode switches at the symbol port, to lr,
back to hr and three more to lr, with a new acquisition and track
between them. Before each switch the testbench holds ``sym_ready`` low
until one beat is on the port and stops the samples, so that no other
beat is made. It raises ``sym_ready`` two cycles of the old clock and one
of the new after ``clk_sel`` moves. ``clk_core`` is stopped between the
two inputs at that time, so the beat leaves on the first ``clk_core``
edge of the new clock. The beat must stay until then, leave on a rising
edge of the new clock, and leave no later than three cycles of each
clock after ``clk_sel`` (52.554 ns either way). The specification gives
four cycles for each step of a switch, one of them for a first stage that
resolves late, which never happens in a simulation without delays. Note
that raising ``sym_ready`` during a switch departs from the integration
rule on purpose, and the testbench records the beat as taken. On the RTL
the five switches took 40.5 to 48.2 ns in the sign-off run, and 36.2 to
50.4 ns over seeds 1 to 6. With the first stage of the low-rate side's
watch synchronizer stuck at 1, that side takes the token from a running
``clk_hr`` and the two sides pass it back and forth. In the sign-off
draw the second switch to lr then took 52.909 ns, and in a trial of
twelve switches to lr, six took 53.5 to 57.9 ns. The margin of the first
failing switch is small, which is why four switches to lr are timed.

When ``reacquire`` removes the signal, every later segment holds noise
alone, whose prompt magnitude at the noise scale of ``track`` is about
4% of the locked one. The running average falls by an eighth of the
difference a segment, so after eight segments it is still above a third
of its locked value, and none of those segments is strong. Neither loop
may move then, so CARRIER_FREQ must read the same 2.25 segments after
the loss, once the segment that the loss cuts has been used, and at the
end of the eighth segment. The RTL held 0x000049B0. With the average's
valid flag stuck at 0, every segment counts as strong, and CARRIER_FREQ
moved from 0x00010280 to 0xFFFDC8A0 between the two reads.

``lowrate`` ends with ``rst_n`` alone while MODE_LR is 1. During the
reset ``clk_sel`` and ``aclk`` go back to hr, the lr set is given two
bins against the four of the hr set, and the hr set, THRESHOLD, TRACK and
CONTROL are written. A STATUS read made in the first cycle after the
reset must respond SLVERR or show CONFIG_READY with MODE_LR clear, STATUS
must then read 0x21, and the first search must hand over from block 0
with the SEARCH_CYCLES of four bins. The RTL passed, with SLVERR in the
first cycle. With ``clk_sel`` left high while the testbench expected hr,
the run failed on STATUS 0x31. The check does not catch the mutant
without the reset of ``mode_lr``, which is listed below.

The last part of ``registers`` writes every bit of every read-write
field away from its reset value, with ENABLE clear, pulses ``aresetn``
alone and reads each field back. ``resets`` pulses ``aresetn`` while
CODE holds 0, the code of ``track``, every run writes CODE before a
search, and Verilator starts a register without a reset at 0, the reset
value of CODE. A lost reset of a field therefore shows only after the
field has held another value. With the reset of CODE removed from
``axi_regs`` (PMF_COUNT 4), the run failed with ``BENCH FAIL: read of
0x004: 0x00000830 response 0, expected 0x00000800 response 0``, and it
passes on the RTL.

The survivors below change nothing that the ports show under the
interface document's rules, or nothing that the documents give a value
for.

=====================================  ==============================================
Survivor                               Why the ports do not show it
=====================================  ==============================================
best bin cleared in every cycle of     The sequencer clears the best bin again when
waiting for blocks (``acq_ctrl``)      a search starts, so the mutant has no effect.
no reset of the CORDIC's done flag     Tracking is held in reset until the second
                                       ``clk_core`` edge after a reset, and the
                                       first edge already rewrites the flag.
no reset of ``mode_lr``                The flag copies the low-rate enable on every
                                       ``clk_core`` edge, during a core reset too,
                                       so it differs only until the first edge
                                       after the reset. The units that read it are
                                       in reset or idle until CONFIG_READY, and the
                                       two mode sets have equal reset values. The
                                       mutant passes the reset with a mode change
                                       in ``lowrate``. The mutants run on a
                                       flattened netlist in which the flag has no
                                       name, and the design check fails a testbench
                                       that reaches inside the design, so the flag
                                       itself cannot be checked.
test enable of bank 0's clock gate     It only swaps the value of ``scan_en`` that
inverted                               gates the bank clock. A clock left on does
                                       not change the bank, whose read data holds
                                       while its own enables are low. A check bound
                                       to the kit's clock gate cell, that no gated
                                       clock pulses while its enable and ``scan_en``
                                       are low, caught this mutant in the first
                                       idle cycle. The design check fails a
                                       testbench with such a ``bind``, so the check
                                       was not kept.
=====================================  ==============================================

What is not covered
-------------------

- The testbench does not toggle ``scan_mode`` or ``scan_en``, so scan
  shift is left to the scan simulation.
- Only four switches away from a stopped clock are made, all with the
  clock held low.
- Five switches are timed, without delays and against three cycles of
  each clock rather than the specification's four, so a first stage that
  resolves late is never seen. Only the time at which the held beat
  leaves is checked, not the width of any ``clk_core`` pulse. The
  narrowest pulse, over switches at random clock phases, belongs to the
  mode-switch simulation.
- A command written before a core reset and replayed in the cycles right
  after it would have no visible effect, because the core is idle until
  CONFIG_READY. The runs only show that no command or transfer takes
  effect later: every acquisition after a reset comes from the expected
  block and search, and the core comes out of either reset idle when
  ENABLE is clear.
- PMF_COUNT of 3 and 5 is not simulated here, because the testbench keeps
  the design's parameters. The matched filter's unit test covers it.
- Soft symbol magnitudes are checked only in ``clean``, which has no
  noise, a carrier fixed at 45 degrees and 64 chips a symbol. Every other
  scenario has its soft symbols checked for sign only. The bit timing is
  checked only through the symbols' data and, in ``clean``, their exact
  magnitude.
- DOPPLER_BINS above 32 and SYMBOL_CHIPS below 16 are not tried, and
  neither are the order of a symbol and a mark that end on the same
  sample nor a drop in the same cycle as COMMAND.CLEAR.
- The end of pull-in, a loss of lock, RESTART and a mode change are
  checked only by polled STATUS reads on either side of them. No read is
  landed on the cycles around them, the reads made during a mode switch
  are checked for MODE_LR and by the STATE monitor alone, and the cycle
  on the new clock in which STATE keeps its old value is never aimed at.
- In Release 2.0's bench, clearing ENABLE in pull-in or track is not
  tried by any run. In a trial of the ``state`` run on Release 2.0's RTL,
  with ENABLE cleared in track, STATE stayed at 3 and beats kept coming,
  because tracking stopped only when acquisition ran or lock was lost.
  The ``stop`` run of the patched bench covers it (below).
- The ``stop`` run cannot see STATE 2 in the cycle after a clear on the
  hand-over cycle, because no read can land there: the clear's own write
  response and the crossing's 16 idle ``aclk`` cycles come first. It sees
  only that the hand-over was taken and that no beat came. A variant of
  the patch whose term leaves out the hand-over (``cfg_enable`` alone) was
  not caught by the bench. The netlist is held to the patched RTL by the
  ``equiv`` and ``rtl`` checks, which do see it.
- A clear that meets a loss of lock or a mode switch is not tried, and the
  order of a clear and a RESTART is not, since both orders end at STATE 0
  and the step between them cannot be read. The signs of the symbols that
  drain after the held beat are not checked, only their marks and count.
- The ``state`` run has been run at gate level without delays only, as
  every run is. No read is landed with the final netlist's delays.
- ``ownbin`` is noise-free at one amplitude, 40, and at phases that are
  multiples of 45 degrees, and skips 225. Its bins are 128 units apart,
  where the magnitude's ripple (0.970 to 1.008) is below the neighbour's
  roll-off; no other DOPPLER_STEP is tried for this.
- ``midwrite`` writes only well inside bin 1 of three bins. A write in the
  three cycles before a bin starts, or in the last bin, is not tried, and
  neither is a write of DOPPLER_BINS during a search.
- ``falselock`` is noise-free with symbols of 137 chips, and checks the
  bound on a loss of lock only for a lock that is never held. A hand-over
  from 128 to 140 units off is not tried.
- ``halfseg`` and ``threecycle`` are noise-free, each at one carrier
  phase and one placement of the symbol edges, so only one and three
  cycles a segment are tried. The part accepts a lock pulled in onto the
  uplink's step in place of the loss, and then checks the symbols of the
  lock, but no run has shown such a lock.

The ENABLE stop
---------------

The ``stop`` run checks that clearing CONTROL.ENABLE stops tracking. It
uses the ``track`` scenario with one bin at the uplink's step and
PULLIN_EPOCHS of 1, and lands the
clear of ENABLE with ``control_in_cycle``, which times a CONTROL write so
that its configuration reaches the core in a chosen cycle. It lands the
clear, in order:

#. in track with ``sym_ready`` low until OVERFLOW is set, then sets
   ENABLE again with the beat still held, and then releases
   ``sym_ready``. STATE must read 0 with both lock flags clear, SEARCHES,
   EPOCHS, OVERFLOW and the results must keep their values through the
   clear and the new start, and exactly 16 beats must drain with their
   marks counting on from 1 (E2)
#. on the hand-over cycle of the next search, whose result must give the
   model's row exactly, with CARRIER_FREQ at the bin's step and no beat
#. one cycle before a hand-over, which is then given up with the
   results and CARRIER_FREQ unchanged, and one cycle after one, which is
   taken. With the landing on the hand-over cycle this covers both
   ``aclk`` parities (E3)
#. in a search, where STATE reads 1 at once and 0 when the pass has
   drained
#. six cycles after the sample that ends pull-in
#. at offsets 5 and 6 before the end of a symbol and before the first mark
   of a code period. A sample offered at or after cycle n - 5 must form no
   beat or mark, and one offered at n - 6 must (E1)

In the track cases the symbol monitor checks every cycle that nothing is
offered when no beat is expected and that a held beat never changes.

``tests/faults/enable_stop_missing.patch`` takes the ENABLE term off
tracking's control registers and the prompt strobe, which gives Release
2.0's behaviour, and the ``stop`` run must fail on it. A patch without the
prompt strobe's term alone (E1) was caught by the landing at offset 5 when
the run was written.

Project checks
--------------

The sign-off command judges one layout against the locked limits of each
grade, with ``signoff/tcr.toml`` at 133 MHz and ``signoff/tcr150.toml`` at
150 MHz. The project's own scripts check what the command does not
measure. ``make signoff`` builds the layout at the flow's grade through
GDS and the hand-off views, runs the sign-off command for both
configurations side by side, and then runs these checks in turn:

================  =========================  ======================================  =================================
Check             Make targets               Runs on                                 At the two grades
================  =========================  ======================================  =================================
mode-switch       ``mode-switch-133``,       netlist and SDF of ``build/final.odb``  run at each, with the grade's
simulation        ``mode-switch-150``        at the slow and fast corners, or        ``clk_hr`` period and pulse
                                             ``build/1_synth.v`` with unit delays    limit
                                             until that exists
clock report      ``clock-report-133``,      ``build/final.odb``, or the database    run at each in hr and lr, with
                  ``clock-report-150``       named by ``CLOCK_DB``                   the grade's constraints and the
                                                                                     same targets
four-state reset  ``reset-xcheck``           the RTL and ``build/1_synth.v``         run once, without delays
outline           ``outline``                ``build/final.odb``, or                 run once, the outline does not
                                             ``build/7_scan.odb`` until that exists  depend on the period
scan shift        ``scan-shift``             netlist of ``build/final.odb``, or of   run once, ``scan_clk`` is
                                             ``build/7_scan.odb`` until that exists  40 ns in both grades
================  =========================  ======================================  =================================

``make mode-switch`` and ``make clock-report`` run their check at both
grades. The reset check passes when its testbench ends with ``PASS
tb_reset_xcheck`` on the RTL and on the netlist (see the notes beside
it). The outline check passes when the die keeps an aspect ratio of 4:1
within 1%, the floorplan's utilization is 53% within one point, the final
database holds the seven SRAMs, and the core has not changed since the
floorplan.

Each sign-off run writes its own folder (``build/signoff/tcr`` and
``build/signoff/tcr150``), and its output lines begin with the name of
its configuration. Every step of ``make signoff`` runs even when an
earlier one has failed. The failures are listed in
``build/checks/failed.txt``, and the target ends with ``make: signoff
failed in`` and that list, or with ``make: signoff passed``. You can run
any check again with its own target.

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

``make ci`` builds the flow at its grade through synthesis, placement and
scan, with placed timing in hr and lr, the floorplan check and the cell
count by unit. It then runs ``make early``, which is ``signoff run
--early build/7_scan.odb`` for both configurations (into
``build/signoff-early`` and ``build/signoff-early150``), and last the
bench:

.. code-block:: text

   signoff run signoff/tcr.toml --only lock,design,bench,coverage,mutants
   signoff run signoff/tcr150.toml --only lock,design,bench

Coverage and mutants are run at 133 MHz only. The function and the
testbench are the same at both grades, and only the ``clk_hr`` period of
the runs differs. The first step that fails stops ``make ci``.

Mode-switch simulation
~~~~~~~~~~~~~~~~~~~~~~

``make mode-switch-133`` and ``make mode-switch-150`` check the
mode-switch targets of the specification ("Glitch-free multiplexer" and
"Clock-loss clear") at one grade each, on the final netlist with its
delays. ``scripts/mode_switch.sh`` takes the ``clk_hr`` period from the
grade's sign-off configuration (``CONFIG``) and sets the pulse limit to
45% of it, 3.383 ns at 133 MHz and 3.000 ns at 150 MHz, because
``clk_hr`` is the faster input at both. ``clk_lr`` stays at 10.0 ns.
Each grade works in ``build/checks/mode_switch_GRADE``.

The script writes the netlist and SDF of ``build/final.odb``, and the
testbench ``tests/mode_switch/tb_mode_switch.v`` makes 108 switches in
Icarus while AXI traffic runs. The first 100 are between running clocks
at random phases of both inputs, and the last eight are away from a clock
stopped high or low. The testbench measures every ``clk_core`` phase at
the output of the scan test multiplexer, and the steps of each switch in
cycles of the old and of the new clock.

The simulation runs at the slow corner (1.08 V, 125 C) and again at the
fast corner (1.32 V, -40 C, with the SRAMs at -55 C). The rise and fall
delays of the mux cells and the clock tree differ between the corners,
so a phase can narrow at one corner and not at the other. Both corners
read the same parasitics, extracted once from the routing with the kit's
nominal rules. The slow corner takes the late delay of each SDF entry and
the fast corner the early one.

A corner passes when no phase is under the grade's pulse limit, every
step of a switch between running clocks stays within four cycles of its
clock, every switch away from a stopped clock meets its bound, and every
other check of the testbench holds. The script prints one line for each
corner with its narrowest high and low phase and its worst switch times,
then ``mode switch GRADE: PASS at slow fast`` or ``mode switch GRADE:
FAIL at`` and the corners that failed, and exits non-zero on a failure.
A corner that cannot run, because its query or compile fails, fails too.
Until the final database exists, the script runs once on the synthesized
netlist with unit delays. The notes beside the testbench list every check
and option, and show the check failing on a stricter pulse limit and on a
broken netlist.

A corner also fails when Icarus reports that part of the SDF was not
applied. Icarus merges two ports of an instance that one net drives, and
then cannot match the SDF path of the second port. The layout can clock
both ports of a partial-sum bank from one buffer, as in Release 3.1's
bank 1, so ``scripts/mode_switch.py`` gives the second clock pin of such
a macro a copy of the net through a zero-delay ``buf`` and prints how
many pins it split. Without that, both corners of both grades failed on
Release 3.1's layout with ``Unable to match ModPath B_CLK -> B_DOUT in
tb_mode_switch.u_dut.u_psum__u_psum1__u_macro``.

The typical corner is not simulated, conditional delays are replaced by
the unconditional delay of their arc, and only seed 1 is run.

Clock report
~~~~~~~~~~~~

``make clock-report-133`` and ``make clock-report-150`` run
``scripts/clock_report.tcl`` in hr and in lr at the slow corner, each
mode with its grade's constraints. The clock tree document ("Checking the
tree") defines the figures. Both grades hold the tree to the
specification's targets for insertion delay, skew over every sink and
skew at the register crossing. Both also hold every SRAM clock pin to
the lead window, in which the ``clk_core`` arrival at each of the
macro's capture registers less the arrival at the pin must lie between
-0.35 ns and 0.40 ns. Each line names the mode and the grade, and a run
that misses any figure, finds no SRAM or cannot trace an SRAM's capture
registers fails.

Hold cells near the setup limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/hold_cells.tcl`` lists the hold repair's delay cells that sit
on a path close to the setup limit, as the two on the partial-sum carry
chain of Release 1.0 did. It reads a database in hr at both corners with
the constraints of the grade whose variables you give it, on the SPEF of
each corner named by ``SPEF_SLOW`` and ``SPEF_FAST``, or else, when either
is missing, on parasitics estimated from the global routes.
It looks at every cell of the endpoint repair (``hold_*``) and every
delay cell that the ECO stage adds for lr and shift (``eco_hold*``). For
each whose output has less setup slack than ``REACH_NS`` (0.5 ns unless
you set it), it prints the cell, its type, the setup slack through it and
the hold slack of every endpoint that it serves, and it ends with a
count. The listing judges nothing and has no make target. On a final
database at 150 MHz, after ``make signoff`` has written the sign-off
parasitics of each corner, you run it as follows:

.. code-block:: text

   P=build/signoff/tcr150_enable_eco/parasitics
   env $(python3 flow/grade.py signoff/tcr150.toml hr) FLOW_THREADS=4 \
       IN=build/final.odb SPEF_SLOW=$P/slow_1p08V_125C.spef SPEF_FAST=$P/fast_1p32V_m40C.spef \
       openroad -exit -no_init -threads 4 scripts/hold_cells.tcl

``scripts/path_classes.tcl`` takes the same variables, with
``TREE_BUILT=1`` on a database from the tree on, and prints the worst
setup path of each path class at the slow corner, the SRAM reads and the
SRAM inputs among them.

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

``make scan-shift`` shifts a pattern through every chain of the stitched
netlist. ``scripts/scan_shift.sh`` writes the netlist of
``build/final.odb``, or of ``build/7_scan.odb`` until the final database
exists, with ``write_verilog``. It compiles the netlist in Icarus with
the kit's cell models and the SRAM models (``FUNCTIONAL``), and runs
``scripts/scan_shift_tb.v``. The testbench holds ``scan_mode`` and
``scan_en`` high, resets through the scan bypass, clocks ``scan_clk`` at
40 ns and holds every other clock and input low.

Each chain gets 64 alternating bits, then 192 random ones. A chain passes
when each of these 256 bits comes out of its ``scan_out`` exactly its
length in cycles after it went in, with no unknown value. Every bit
passes every flip-flop and lock-up latch of its chain before it is
compared. The lengths come from ``build/reports/scan_chains.txt``, so a
chain that is shorter or longer than the report fails.

The kit's flip-flop and latch models have no clock-to-output delay. In
Icarus a flip-flop behind more clock gates or tree buffers than its
neighbour can then take the neighbour's new bit, so the script gives them
0.1 ns in a copy of the models under ``build/scan_shift/``. On the placed
netlist a run without that delay also passed.

The scan shift does not depend on the grade, since ``scan_clk`` runs at
40 ns in both and the simulation has no delays, so it runs once. The
table below comes from the placed netlist of the build in which the
chains were first stitched (commit ea8607e).

=====  ======  ============  ======
Chain  Length  Bits checked  Result
=====  ======  ============  ======
0      1,030   256           pass
1      1,030   256           pass
2      1,030   256           pass
3      1,029   257           pass
4      1,029   257           pass
5      1,029   257           pass
6      1,029   257           pass
7      1,029   257           pass
=====  ======  ============  ======

The run took 84 s, most of it in the simulation. ``scripts/scan_shift.sh
--break 3`` takes the middle flip-flop of chain 3 out of the chain in the
netlist that it writes. On that netlist chain 3 failed with 157 of 257
bits wrong, the other seven passed, and the script exited with an error.

In run 6 the script shifted every chain of the final netlist of Release
2.0 (``scan_shift: 8 passed, 0 failed``), as it did on run 5's build for
Release 1.1.

Apart from that 0.1 ns the simulation has no delays. It does not try
capture (``scan_en`` low with ``scan_mode`` high).
