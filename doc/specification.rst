Rainbowfish-TCR specification
=============================

Rainbowfish-TCR acquires and tracks a spread-spectrum telecommand uplink
with a short code of 1,023 chips, at 3.069 Mcps in high-rate mode (hr,
``clk_hr`` at 133 MHz, or 150 MHz in the faster speed grade) or 1.023 Mcps
in low-rate mode (lr, ``clk_lr`` at 100 MHz), and sends 8-bit soft symbols
and code-epoch marks to the command decoder. Ports, registers and the
outcome of colliding requests are in the interface document. This
document gives the function bit-exactly where the reference model
(``model/``) follows it, and derives the main sizes and margins.

Acquisition arithmetic
----------------------

The reference model implements this section exactly, and the testbench
compares the acquired phase, bin and peak with it.

Requantization
~~~~~~~~~~~~~~

Each 8-bit component ``x`` (two's complement) is cut to a 3-bit code

.. code-block:: text

   u = clamp((x >>> s) + 4, 0, 7)        arithmetic shift, rounds down
   v = 2u - 7                            value, one of -7, -5, ..., 7

where ``s`` is the level shift in force at the first sample of the
block. With CONTROL.LEVEL_MANUAL set, ``s`` is CONTROL.LEVEL_SHIFT.
Otherwise ``s`` is updated at the end of every block of 2,046 samples:

.. code-block:: text

   m      = (sum over the block of |I| + |Q|) >> 12
   s_next = clamp(msb(m) - 1, 0, 6)       msb(m) = floor(log2 m), msb(0) = 0

and CONTROL.LEVEL_SHIFT is used for the blocks before the first update
after reset. ``|-128|`` is 128. The automatic estimate keeps running while
LEVEL_MANUAL is set, so clearing LEVEL_MANUAL takes the shift that the
last complete block gave.

Blocks and sample buffers
~~~~~~~~~~~~~~~~~~~~~~~~~

Samples are counted from the first sample taken after the core leaves
reset. Block ``k`` holds samples ``2046k`` to ``2046k + 2045``; sample
``n`` of a block is its index within it (0 to 2045). Every captured block
starts at a block boundary, so every stored block starts at the same code
phase of an uplink whose code period is 2,046 samples.

In a sample buffer, word ``a`` (0 to 255) lane ``l`` (0 to 7) holds
sample ``n = 8a + l``: bits ``[8l+2:8l]`` hold the I code ``u`` and bits
``[8l+5:8l+3]`` the Q code. Bits ``8l+6`` and ``8l+7`` are written 0.
Lanes 6 and 7 of word 255 are not used.

Carrier mixer
~~~~~~~~~~~~~

Bin ``b`` of a search has the NCO step
``d = DOPPLER_START + b * DOPPLER_STEP`` (16 bits, wrapping), with the
register values that "Peak and detection" gives for that bin. Sample ``n``
of a block is rotated by ``-theta_n``:

.. code-block:: text

   theta_n = (n * d) mod 2^16
   k       = ((theta_n + 2^10) >> 11) mod 32
   C       = round(16 * cos(2 pi k / 32))     table, -16 to 16
   S       = round(16 * sin(2 pi k / 32))
   I'      = sat7((vI * C + vQ * S + 8) >>> 4)
   Q'      = sat7((vQ * C - vI * S + 8) >>> 4)

``round`` rounds halves away from zero, and ``sat7`` clamps to -7 to 7.
The rotation can give up to 9.9 on one axis (both components at 7 and 45
degrees), so the saturation keeps every mixed component within 7 and the
filter bound below holds. The phase restarts at ``n = 0`` for every
block, so it is not continuous where the replay wraps from sample 2,045
to sample 0.

Correlation and sums
~~~~~~~~~~~~~~~~~~~~

The code store gives chips ``c_j`` for ``j = 0..1022`` (+1 for a stored
0, -1 for a stored 1), and ``c_1023 = 0`` (chip 63 of word 15 is masked).
For a half-chip phase ``phi`` (0 to 2045) and a segment ``g`` (0 to 15):

.. code-block:: text

   I_g(phi) = sum over c = 0..63 of c_(64g+c) * I'[(phi + 128g + 2c) mod 2046]
   Q_g(phi) = sum over c = 0..63 of c_(64g+c) * Q'[(phi + 128g + 2c) mod 2046]
   M_g(phi) = mag(I_g(phi), Q_g(phi))
   S(phi)   = sum over dwell blocks of sum over g of M_g(phi)

   mag(x, y) = max(A, A - (A >> 3) + (B >> 1))
               with A = max(|x|, |y|) and B = min(|x|, |y|)

``phi`` is therefore the sample index within the block at which chip 0
of the code begins. ``mag`` approximates the magnitude. Without the
rounding of the shifts it lies from 3.0% below to 0.8% above the true
magnitude, whatever the residual carrier phase. A filter
output is at most 64 x 7 = 448 in magnitude, a segment's magnitude at
most 448 - 56 + 224 = 616, one block adds at most 16 x 616 = 9,856 to a
phase and a dwell of two at most 19,712, so the 16-bit sums never
saturate.

Peak and detection
~~~~~~~~~~~~~~~~~~

A search sweeps bins 0 to B-1 (B from DOPPLER_BINS). The result is the
largest ``S(phi)`` over every phase and bin. Equal sums resolve to the
lower bin, then to the lower phase. If the peak is at least THRESHOLD,
the phase, bin and peak are handed to tracking and shown in ACQ_RESULT
and ACQ_PEAK. Otherwise a new search starts on newer blocks. SEARCHES
counts a search either way once its result is ready. "Common registers"
in the interface document gives that cycle and the searches that a
RESTART, an ENABLE clear or a mode change gives up uncounted. ACQ_RESULT,
ACQ_PEAK and ACQ_BLOCK
keep the values of the last hand-over until the next one. The code and
the dwell are taken at the start of a search, and so is DOPPLER_START
for the step of bin 0. The step of each later bin is formed from
DOPPLER_START and DOPPLER_STEP as they stand in the core three cycles
before the bin starts, and DOPPLER_BINS is read as each bin ends, to
decide whether another bin follows. A write during a search therefore
applies to the bins that start after it, and the hand-over carries the
step with which the best bin was swept. THRESHOLD is compared with the
peak once, with the value in force when the result is ready. To search with one set of values throughout, write them while
the channel is idle, or follow the writes with COMMAND.RESTART.

Search schedule
---------------

The matched filter has ``PMF_COUNT`` (P) partial matched filters of 64
chip-spaced taps each, behind a delay line of 128P mixed samples. One
sweep evaluates one bin over one stored block in ``Q = ceil(16/P)``
passes. Pass ``q`` holds ``w_q = min(P, 16 - qP)`` code words (filter
``k`` holds word ``qP + k``, and filters without a word are idle),
streams the block circularly from sample offset ``128Pq mod 2046`` and
takes ``2046 + 128 w_q - 1`` cycles: the first ``128 w_q - 1`` samples
fill the delay line, and each later cycle completes one phase. The sums
of a phase are read, added to and written back once a pass.

========  ======================  =========================
P         passes (words)          sweep cycles, no latency
========  ======================  =========================
3         5 x 3, 1 x 1            5 x 2,429 + 2,173 = 14,318
4         4 x 4                   4 x 2,557 = 10,228
5         3 x 5, 1 x 1            3 x 2,685 + 2,173 = 10,228
========  ======================  =========================

With a dwell of one (CONTROL.DWELL2 clear), every bin is swept on the
newest complete block while the other buffer captures the next one. With
a dwell of two, each bin is swept on both buffers, which hold two
consecutive blocks, and capture waits until the search ends. The first
sweep of a bin writes its sums and the second adds to them. A search of
B bins takes B x dwell sweeps after its first capture.

SEARCH_CYCLES counts the clk_core cycles from the start of the first
sweep of a search until its result is ready, three cycles after the last
write-back of its last sweep. The
workload's figure ``sweep_cycles`` is SEARCH_CYCLES divided by B x
dwell, rounded down.

Search time
-----------

A search of B bins with a dwell of D blocks (D is 2 with CONTROL.DWELL2
set, otherwise 1) runs B x D sweeps back to back, and the pipeline adds
a fixed latency, given under "Pipeline" below. Capture comes before the
first sweep and is not counted in SEARCH_CYCLES.

With four filters the workload's ``sweep_cycles`` must not exceed
10,500, which leaves 272 cycles a sweep (2.7%) above the schedule for
latency.

The search runs much faster than the uplink delivers blocks. A sweep of
10,228 cycles takes 76.9 us at 133 MHz and 68.2 us at 150 MHz, while a
block of 2,046 samples at 6.138 Msps lasts 333.3 us, so 4.3 bins (4.9 at
150 MHz) are swept in the time of one block. With a dwell of one, capture
therefore never holds up the search. Every bin of a search is swept on
the same stored block, so a search of more than about four bins in hr
works on a block that is older than the newest one by the time it ends.

The cycle counts are the same in both speed grades, and only the time of
a cycle differs.

==================================  ==========  ===========  ==========
Figure                              hr, 133     hr, 150      lr
                                    MHz grade   MHz grade
==================================  ==========  ===========  ==========
``clk_core``                        133 MHz     150 MHz      100 MHz
sample rate                         6.138 Msps  6.138 Msps   2.046 Msps
``clk_core`` cycles per sample      21.7        24.4         48.9
block of 2,046 samples              333.3 us    333.3 us     1,000 us
sweep, P of 4 or 5 (10,228 cycles)  76.9 us     68.2 us      102.3 us
sweep, P of 3 (14,318 cycles)       107.6 us    95.4 us      143.2 us
sweeps in one block time, P of 4    4.3         4.9          9.8
search of 32 bins, dwell 1, P of 4  2.46 ms     2.18 ms      3.27 ms
search of 32 bins, dwell 2, P of 4  4.92 ms     4.36 ms      6.55 ms
==================================  ==========  ===========  ==========

Note that the testbench offers samples as often as every 8 cycles, faster
than either real rate. A block then lasts 16,368 cycles, and only 1.6 sweeps
fit in one block time, but the search time in cycles is unchanged.

Sizes and widths
----------------

Every width in the acquisition path follows from the 3-bit sample and
the 64-tap segment. The widths are chosen so that nothing after the
mixer can overflow, and the only saturation in the path is the mixer's
own ``sat7``.

=================================  =====================  ======================
Quantity                           Range                  Width (bits)
=================================  =====================  ======================
requantized value ``v``            -7 to 7, odd           3 (code ``u``)
carrier phase ``theta_n``          0 to 65,535            16
table index ``k``                  0 to 31                5
table entry ``C``, ``S``           -16 to 16              6, signed
mixer sum, rounding constant       -146 to 162            9, signed
mixer output before ``sat7``       -10 to 10              5, signed
mixed component                    -7 to 7                4, signed
filter output ``I_g``, ``Q_g``     -448 to 448            10, signed
segment magnitude ``M_g``          0 to 616               10
sum of P segment magnitudes        0 to 616P              12 for P of 3 and 4,
                                                          13 for P of 5
phase sum ``S``                    0 to 19,712            16 (15 needed)
level sum of a block               0 to 523,776           19
search length                      up to 916,352 cycles   24 (SEARCH_CYCLES)
phase                              0 to 2,045             11
bin                                0 to 31                5
=================================  =====================  ======================

The mixer is the one place where a value can grow past the input range.
The table's entries satisfy ``|C| + |S| <= 22`` (at ``k`` of 3 to 5 and
their mirror images), so ``|vI C + vQ S|`` is at most 154, and with the
rounding constant the shifted value reaches 10 in magnitude. An exact
rotation of a sample with both components at 7 would give 9.9. Without
``sat7`` a filter output could reach 64 x 10 = 640, which does not fit
in 10 bits. With every mixed component within 7, the bounds given under
"Correlation and sums" hold, and the adder trees, the magnitude chain
and the banks need no saturation logic.

The phase sums have one spare bit. CONTROL.DWELL2 limits the dwell to
two blocks, so a sum cannot pass 19,712, and the running peak never sees
tied saturated values. The level sum counts ``|-128|`` as 128, so a block
adds at most 2,046 x 256. The longest search is 32 bins at a dwell of
two with three filters (32 x 2 x 14,318 = 916,352 cycles plus latency),
which fits in 20 bits, so the 24-bit SEARCH_CYCLES field never wraps.

The delay line holds ``128P + P - 3`` mixed samples of 8 bits (4-bit I
and Q), which is 4,104 flip-flops at P of 4 and most of the block's
flip-flops. The filter taps add 64P bits.

Known losses
------------

The bit-exact result is fixed by the arithmetic above, and the model
reproduces it, including the losses below. You need them when you set
THRESHOLD, because they lower the peak of a real uplink below the ideal
correlation.

The replay reads a block circularly, so for most phases the samples from
the block's end are followed by those from its start. The code is
continuous there, since every block starts at the same code phase. The
carrier is not, because the mixer restarts at ``n = 0`` while the
residual carrier has kept turning for a whole block, and a data bit can
change between the block's end and its start. The 16 segments of a
phase are 128 samples apart and each spans 127 samples, so the wrap
falls inside exactly one segment for 2,014 of the 2,046 phases and
inside none for the other 32. In that segment the parts before and after
the wrap add with an arbitrary phase between them.

=====================================  ================  =================
Cause                                  Loss of the peak  Condition
=====================================  ================  =================
block wrap                             1/16, 0.56 dB     two equal parts in
                                                         antiphase
block wrap                             1.3%, 0.12 dB     average over split
                                                         and phase
data transition inside the block       1/16, 0.56 dB     at the segment's
                                                         centre
Doppler offset of half a bin           0.22 dB           DOPPLER_STEP of
                                                         128 (reset value)
Doppler offset of half a bin           3.9 dB            DOPPLER_STEP of
                                                         512
magnitude approximation                0 to 3.0%,        residual carrier
                                       0 to 0.27 dB      phase
=====================================  ================  =================

A data transition costs the segment that spans it in the same way,
wherever it falls, so the wrap adds at most one such segment to a phase.
The Doppler loss is the segment's coherent roll-off,
``sin(pi x) / (pi x)`` in amplitude with ``x = 128 e / 2^16`` for a
residual step of ``e``, and it does not depend on the mode because the step is given per sample. The
partial matched filters follow the PMF-FFT acquisition of "Design of
Transceiver Integrated System for Inter-satellite Link Communication"
(section 3.2.1) without its FFT stage, so the bins alone cover the
Doppler range and the roll-off applies at every bin edge.

The magnitude approximation ("Correlation and sums") takes the phase of
each segment's correlation. In the uplink's own bin that phase is the
same in every segment, since the mixer restarts at ``n = 0``, so the whole
peak takes one factor, from 0.970 to 1.008 of the true magnitude. A bin
128 units away keeps 0.900 of the amplitude (``x`` of 1/4 above) and
takes at most 1.008, 0.907 in all. Before quantization, the segment
magnitudes of the uplink's own bin are therefore at least 0.58 dB above
those of its neighbours at the reset DOPPLER_STEP, without noise or data,
whatever the carrier phase.

The 3-bit samples and the mixer, which rounds its products and limits
them to 7 in magnitude, move a bin's sums by several percent with the
carrier phase. The own bin keeps one phase, while a neighbour's residual
turns through all of them, so at some carrier phases the own bin's lead
shrinks to about 0 dB. A bin whose step lies within 4 units of 0 or of a
multiple of 16,384 stays on the mixer's exact angles (multiples of a
quarter cycle) for much of the block, so its mixer rounds almost nothing,
and next to such a bin the own bin loses more often. The reference model
gave the figures below for an uplink of amplitude 40 without noise or
data on the centre of bin 1 of three bins at the reset step
(``model/bin_choice.py --chips 0`` with the options shown).
DOPPLER_START is drawn from the range given, and the lead is that of the
own bin's largest sum over the largest sum of the other bins.

======================  ========================  ========  =========  =========  =========
DOPPLER_START           Options                   Searches  Neighbour  Least      Median
                                                            chosen     lead (dB)  lead (dB)
======================  ========================  ========  =========  =========  =========
-3,000 to 3,000         ``--uplinks 2000             2,000          2      -0.24      +0.91
                        --seed 2``
1,000 to 1,008          ``--start 1000 1008``          400          2      -0.02      +0.89
-4 to 4                 ``--start -4 4``               400         71      -0.69      +0.53
======================  ========================  ========  =========  =========  =========

In the last row bin 0 lies within 4 units of step 0. Both searches of the
first row that chose a neighbour had one of their bins within 5 units of
step 0. The phase was within one sample of the uplink's in every search.

A data transition inside a segment costs the own bin that segment, all
of it at the segment's centre, but a neighbouring bin, which turns a
quarter cycle over the segment, only part of it. With data the search
can therefore hand over a neighbouring bin, the more often the shorter
the symbols, while the phase stays within a sample of the uplink's.
Tracking then pulls the error in, or loses lock so that the search runs
again ("Bounds"). The table
gives the share for the uplink above, with data, at each symbol length.
The uplink generator of the verification document starts its symbols at
a code period, so that 1,023-chip symbols change only there and cut no
segment but the one at the block wrap. The last column moves the symbol
edges by a random number of chips. Each searched block was drawn so that
every placement of the edges against the code occurs.

=============  ====================================  ====================================
Symbols        Neighbour chosen, generator's edges   Neighbour chosen, edges moved
               (``model/bin_choice.py``)             (``--edges random``)
=============  ====================================  ====================================
64 chips       182 of 400 (46%)                      196 of 400 (49%)
128 chips      99 of 400 (25%)                       84 of 400 (21%)
256 chips      43 of 400 (11%)                       35 of 400 (9%)
1,023 chips    0 of 400                              13 of 400 (3%)
=============  ====================================  ====================================

Both runs used seed 1, 400 uplinks a length and the reset step, with
DOPPLER_START from -3,000 to 3,000.

Matched filter structure
------------------------

The acquisition chain has five units. The input unit (``in_unit``)
requantizes the samples, packs them into the two sample buffers and passes
the raw samples to tracking. The replay (``mf_replay``) streams a stored
block through the carrier mixer, one sample a cycle. The delay line and the
partial matched filters (``mf_core``, ``pmf``) complete one phase a cycle,
the accumulators (``psum``) add the magnitudes into the banks and keep the
peak, and the sequencer (``acq_ctrl``) runs the passes, sweeps and bins and
hands the result to tracking.

Filter and phase order
~~~~~~~~~~~~~~~~~~~~~~

Mixed samples enter the delay line next to filter 0. In pass ``q``, filter
``k`` holds word ``qP + w_q - 1 - k``, so the filter next to the input holds
the highest word of the pass, and the short last pass uses filter 0 alone.
The filters without a word are idle and give a magnitude of 0. Counting the
mixer's output register as age 0, chip ``c`` of filter ``k`` is read at age
``128k + 127 - 2c``. Filters 2 to P-1 read their windows ``k - 1`` cycles
late, so that each magnitude meets the running total without delay
registers. The line therefore holds ``128P + P - 3`` samples behind the
mixer.

Every pass streams the block from sample ``128Pq``, as in the search
schedule, so the phases of a pass arrive in order from 0 to 2,045. The bins
are swept in order too, so the running peak only has to keep the first of
equal sums to resolve ties to the lower bin and then the lower phase.

Each chip product is formed as the sample XOR the chip bit, which is one
less than the negated sample for a chip of -1. The missing ones enter the
63 adders of a tree as carry-ins, and tap 63 is negated in full, which also
lets it be masked for word 15.

Pipeline
~~~~~~~~

==============================================  ==========
Stage                                           Cycles
==============================================  ==========
sample address to mixer output                  4
mixer output to the magnitude total             P + 4
magnitude total to the write-back in bank 0     6
write-back to idle (result chain and peak)      3
==============================================  ==========

The replay reads a buffer word at the first sample of a pass and at every
lane 0, and the read data is registered at the macro in the input unit. The
mixer looks up the table in one cycle and rotates in the next. The adder
trees are registered after levels 2, 4 and 6. The magnitude takes two
registers, one after the larger and smaller components are chosen and one
after the blend. The magnitude chain has one register per filter after
the first, and the partial-sum bus has one register per bank, from bank 3
next to the last filter to bank 0.

Passes follow each other without a gap. The replay reports its end one
cycle early, and the sequencer starts the next pass in the last cycle of
the one before. The taps are requested 16 cycles after the start of a pass,
one word a cycle, and are loaded two cycles later, after the previous pass
has left the filters. The partial-sum unit takes the pass 48 cycles after
its start, after the previous results have reached the peak. Both come well
before the first phase of the pass, which follows a fill of at least 127
cycles.

SEARCH_CYCLES is therefore B x D sweeps of the schedule plus P + 17 cycles.
It counts from the cycle in which the first pass starts to the cycle in
which the partial-sum unit is idle, three cycles after the last write-back.
The unit test measured these figures with three bins and a dwell of one.

====  ===============  =============  ==============
P     sweep schedule   SEARCH_CYCLES  sweep_cycles
====  ===============  =============  ==============
3     14,318           42,974         14,324
4     10,228           30,705         10,235
5     10,228           30,706         10,235
====  ===============  =============  ==============

Partial-sum banks
~~~~~~~~~~~~~~~~~

A bank accumulator reads the word of a phase on port A when the phase
reaches the bank's bus stage. It registers the read data at the macro, adds
the magnitude to the half of the phase, and writes that half on port B with
the bit mask, two cycles after the read. The first pass of a bin's first
sweep skips the read and writes the magnitude alone. The bank's clock gate
is enabled while a phase of the bank is at its bus stage or one or two
cycles past it, which is from its first read to its last write-back, so two
banks are clocked together for two cycles at each bank edge.

The sums of a bin's final pass go to bank 0 on a result chain beside the
bus, where the peak is kept. A result joins the chain at its bank a fixed
number of cycles after its phase entered the bus, and it moves one stage a
cycle as the bus does. Two results therefore never reach a stage together,
and they arrive in phase order.

Sample buffers
~~~~~~~~~~~~~~

The input unit writes each sample into its byte lane with the bit mask, so
no word is assembled in registers. At a block boundary it starts a capture
into a free buffer, buffer 0 first. A release from the sequencer frees a
buffer and abandons a capture in progress into it. The level estimate runs
on every block, also while LEVEL_MANUAL is set, so a block that starts after
LEVEL_MANUAL is cleared uses the shift of the last complete block.

With a dwell of one, the sequencer searches the newer of the full buffers
and releases the other one, which captures the next block during the
search. It releases the searched buffer at the end. With a dwell of two, it
waits until both buffers hold consecutive blocks, releasing both if their
blocks are not consecutive, sweeps the older block first, and releases both
at the end. ACQ_BLOCK and the hand-over carry the number of the searched
block, the older one for a dwell of two.

Sequencer
~~~~~~~~~

The sequencer stays idle until CONFIG_READY and CONTROL.ENABLE are both
set. It then releases both buffers and waits for blocks. COMMAND.RESTART,
a change of mode and a loss of lock in track make it give up the search,
let the running pass drain, release both buffers and wait for new blocks.
Clearing ENABLE does the same and leaves it idle. At the end of a search
with a peak of at least THRESHOLD, the sequencer counts through the bins
up to the best one, which takes up to 32 cycles, and hands the phase, the
step with which the best bin was swept and the block to tracking together
with ``acq_done``. The sequencer then stays in track until a restart or
until ENABLE is cleared. Below THRESHOLD it searches again on the next
block. A write during a search applies to the bins that start after it,
as "Peak and detection" gives.

STATE is 1 while ``acq_active`` or ``acq_done`` is high, and otherwise
follows tracking (0 idle, 2 pull-in, 3 track). ``acq_active`` covers
waiting for blocks, the search, the drain and the selection of the best
bin. The sequencer leaves the selection on the edge that raises
``acq_done``, and tracking enters pull-in on the next edge, so the
hand-over cycle reads 1 because of ``acq_done`` and STATE goes from 1 to
2 with no idle cycle between. When a search starts as soon as its block
is complete, the hand-over cycle begins ``5 + SEARCH_CYCLES + BIN``
cycles after the edge that takes the block's last sample, because the
selection steps through the bins up to the best one. A RESTART or a mode
change in pull-in or track, or a loss of lock, sends the sequencer back
to waiting for blocks on the next edge. Tracking returns to idle on that
edge for a loss of lock and one edge later otherwise, so STATE reads 1
from that first edge in every case. The interface document tables STATE
around every change.

Clearing ENABLE stops tracking as well. Take cycle n as the first
``clk_core`` cycle in which the configuration with ENABLE clear is in the
core. In pull-in or track, tracking returns to idle at the end of cycle n
and acquisition does not start, so STATE goes from 2 or 3 to 0 directly.
CARRIER_LOCK and CODE_LOCK clear on the same edge. The ENABLE term also
clears the prompt strobe, so a sample in the tracking pipeline whose
prompt has not yet reached the output unit makes no beat. "Symbol stream"
in the interface document gives the samples that still make beats.
If n is the hand-over cycle, the hand-over takes precedence. Tracking
enters pull-in and stops one edge later, so STATE reads 1, 1, 2 and 0 from
cycle n - 1, and no beat is formed. A clear that meets a loss of lock, the
end of pull-in or a mode switch also takes STATE to 0. The term reaches
only the control registers of tracking (its state, run and lock flags, the
loss detector and the prompt strobe) and leaves the carrier and code NCOs
to the common stop term.

Setting ENABLE again acts as when it is first set. The sequencer releases
both buffers and starts the search on the next complete block. Neither
the clear nor the new start resets anything else. SEARCHES, EPOCHS, the
results, OVERFLOW and a beat held on the port keep their values, and the
level estimate carries on from the last complete block, as after a clear
in acquisition.

The unit test (``tests/unit/acq/run_acq.py``) runs this chain at P of 3, 4
and 5 with a code store model, and compares the buffer contents, the sums
of the last bin at every phase, the result and SEARCH_CYCLES with the
arithmetic above. It covers peaks at bank edges, a dwell of two, a restart
during a search and a copy of the searched code in the next code slot.

Clock unit and register crossing
--------------------------------

Glitch-free multiplexer
~~~~~~~~~~~~~~~~~~~~~~~

``clk_core`` is taken from ``clk_hr`` or ``clk_lr`` by the glitch-free
multiplexer ``u_gfmux`` in ``clk_ctrl``. Each input has an enable flop
clocked on the falling edge of its own clock, which gates that clock in a
kit AND cell, and a kit OR cell merges the two gated clocks. An enable
changes only while its clock is low, so every ``clk_core`` phase is a
whole phase of one input. A scan test multiplexer follows, and
``scan_mode`` puts ``scan_clk`` on ``clk_core`` and on the ``aclk`` tree.

The right to drive ``clk_core`` is a token, which the two inputs pass by
toggling a level each. Every input synchronizes ``clk_sel`` and the other
input's level through two stages of its own clock. An input that holds the
token but is no longer selected turns its enable off at a falling edge and
passes the token at the next rising edge. The selected input sees the
token two of its own edges later and turns its enable on at the following
falling edge. The token moves only after the enable is off, so the two
enables are never on together, even when ``clk_sel`` changes back before a
switch has finished. ``clk_hr`` holds the token after ``aresetn``.

=============================================  ===========================
Step of a switch between running clocks        Bound
=============================================  ===========================
``clk_sel`` change to the token leaving        4 cycles of the old clock
token leaving to the first ``clk_core`` edge   4 cycles of the new clock
of the new clock
narrowest ``clk_core`` phase                   half a ``clk_hr`` period,
                                               3.759 ns at 133 MHz and
                                               3.333 ns at 150 MHz
=============================================  ===========================

Each bound is three cycles (two synchronizer edges, then half a cycle to a
falling edge and half a cycle to the next rising edge) plus one cycle for
a first stage that resolves late. In both speed grades the narrowest
phase is above the limit given under "Mode switch". ``mode_lr`` is the
low-rate enable registered on ``clk_core``. That enable changes only
while ``clk_core`` is stopped between the two inputs, so the flag changes
cleanly on the first ``clk_core`` edge from the new input.

Clock-loss clear
~~~~~~~~~~~~~~~~

Each input divides its own clock by two, and the other input watches that
toggle through two stages. While an input is selected and waits for the
token, it counts its own cycles in which the watched toggle has not
changed. When the count reaches 8, it flags the old clock as stopped. The
flag clears the old input's enable and its settle stages asynchronously,
and the waiting input takes the token at its next rising edge. A running
clock changes its toggle every cycle, and with ``clk_hr`` at 133 or
150 MHz and ``clk_lr`` at 100 MHz the synchronized toggle never stays
steady for more than three cycles of the watching clock, so the count of
8 leaves a margin against a false clear.

A failed clock must be gated off (held static, high or low) by the chip
before ``clk_sel`` moves away from it, and it must stay static until the
switch has completed. Under that rule the clear only ends a phase that has
lasted since the clock stopped, and the narrowest phase stays at half a
``clk_hr`` period. The first ``clk_core`` edge from the new clock then
comes within 15 cycles of the new clock after the later of the stop and
the ``clk_sel`` change: up to three cycles to see the last change of the
toggle, one to restart the count, eight to reach the limit, one each to
register the flag and take the token, and one to the first rising edge.
If the selected clock stops and ``clk_sel`` stays, ``clk_core`` stops with
it and nothing is cleared.

An input that was cleared ignores its own clock for two edges after the
flag drops, so that both of its synchronizers hold fresh values before it
acts again. A clock that restarts after the switch therefore rejoins
without disturbing ``clk_core``.

Resets
~~~~~~

======================  ============  ======================  ==================  ==================
Reset                   Domain        Source                  Asserted            Released
======================  ============  ======================  ==================  ==================
``core_rst_n``          ``clk_core``  ``rst_n`` and           at once             second ``clk_core``
                                      ``aresetn``                                 edge
``axi_rst_n``           ``aclk``      ``aresetn``             at once             second ``aclk`` edge
``axi_core_rst_n``      ``aclk``      ``rst_n``               second ``aclk``     second ``aclk`` edge
                                                              edge
multiplexer side        its input     ``aresetn``             at once             second edge of
                        clock                                                     that input
======================  ============  ======================  ==================  ==================

``axi_core_rst_n`` is a level, not a reset. The aclk side uses it only as
a synchronous abort and clear, and it starts high after ``aresetn`` so
that an access made as ``aresetn`` ends waits for the core instead of
failing. Each side of the multiplexer has its own reset synchronizer on
its input clock, which clears that side's token level, divider, loss
detector and synchronizers. ``aresetn`` therefore stops ``clk_core`` at
the next falling edge of the running input, and ``clk_core`` starts
again about five input cycles after ``aresetn`` is released (4.5
``clk_hr`` cycles with ``clk_sel`` low and 5.5 ``clk_lr`` cycles with it
high, in a functional simulation).
``rst_n`` alone leaves ``clk_core`` running, which lets the code store
path clear on clock edges.

In ``scan_mode`` each synchronized reset is replaced by its pin through
a kit multiplexer (``tcr_reset_mux``), so shifting through a synchronizer
cannot reset a domain. The multiplexer's own flops and the first stage of
every synchronizer (instances named ``*sync*/stage1``) are left out of the
scan chains. The multiplexer's flops are clocked by ``clk_hr`` and
``clk_lr``, which are not controlled in shift, and a first stage samples
an asynchronous input, so capturing either would make a pattern depend on
the phase of a signal the tester does not drive.

Register crossing
~~~~~~~~~~~~~~~~~

Every transfer between ``aclk`` and ``clk_core`` is qualified by one
request level from the aclk side and one acknowledge level from the core
side, each passed through two stages, in a four-phase handshake. The aclk
side holds the transfer's data from raising the request until the
acknowledge returns, so the core side always samples data that has been
steady for at least two of its edges. The paths are timed as ordinary
single-cycle paths between the two synchronous clocks, with no multicycle
exception. While ``clk_sel`` moves and the two clocks come from different
sources, a transfer is only delayed.

The link carries four kinds of transfer: the configuration, a command, a
status read and a code store access. A write to a configuration register
updates the register file at once and marks the core copy stale. While
the copy is stale and the link is idle, the aclk side copies the whole
configuration (178 bits, both mode sets) into a snapshot register and
sends it in one transfer. The core copy therefore always equals the
register file after some prefix of the writes, in write order, although
intermediate states can be skipped. The configuration goes before any
waiting access, so a core-bound access sees every earlier write. The copy
delivers DOPPLER_BINS limited to 1 to 32 and SYMBOL_CHIPS to at least 16,
so the units receive the effective values.

While ``axi_core_rst_n`` is low the aclk side drops its request, answers a
waiting core-bound access with SLVERR and keeps the copy marked stale.
When ``rst_n`` is released, the snapshot is therefore the first transfer,
and ``cfg_ready`` rises when it arrives. Because either reset clears the
level on its own side, and ``rst_n`` lasts at least four ``aclk`` cycles,
the request has dropped before the core side leaves reset, and no
transfer is replayed. A transfer is acknowledged about three ``aclk``
cycles after its request, and the link is idle again about three cycles
later. The core side starts a status read or a command in the cycle in
which it sees the request, which begins on the ``aclk`` edge after the
one that raised it. A status read copies the status word of that cycle,
and a command acts in the next one.

Code store arbitration
~~~~~~~~~~~~~~~~~~~~~~

``code_arb`` holds the code store macro (``u_codes``) and grants one
access a cycle, in fixed priority. The grant is combinational, the
request and address go to the macro in the same cycle, and the read data
is registered at the macro and common to all users.

=================  ===============================  ===========================
User               Request                          Read data (``rdata``)
=================  ===============================  ===========================
matched filter     ``mf_req``, always served        ``mf_rvalid`` two cycles
                                                    after the request
tracking           ``trk_req`` held until           ``trk_rvalid`` two cycles
                   ``trk_gnt``, served when the     after the grant
                   matched filter is idle
AXI window         ``axi_req`` held until           ``axi_rvalid`` two cycles
                   ``axi_gnt``, served when both    after a read grant
                   others are idle
=================  ===============================  ===========================

An AXI write addresses one 32-bit half (``axi_addr[0]``), and its strobes
become the macro's bit mask for that half.

Every flop whose output reaches the macro's inputs must be cleared by
``rst_n`` only on a clock edge, because an asynchronous clear could change
an address or hand the port to a waiting AXI write within the macro's
setup time and write a torn word. The AXI request is cleared on the first
``clk_core`` edge after ``rst_n`` falls. A write granted on that edge
completes, otherwise the word keeps its old value, and the response is
SLVERR in both cases. The matched filter and tracking drive their requests
and addresses straight into the arbiter, so they must follow the same
rule.

The unit tests in ``tests/unit/ctrl/run.sh`` check these bounds: 110
switches between running clocks at random phase (ten of them interrupted),
32 switches away from a clock stopped high or low, and AXI traffic of
every kind across about 40 switches, with both read users running. The
unit tests clock ``clk_hr`` at 7.518 ns only. The mode-switch simulation
on the final netlist runs at both grades, with ``clk_hr`` at 7.518 and
6.666 ns against pulse limits of 3.383 and 3.000 ns (run 6).

Modes
-----

The block has two functional modes and one test mode, all on one layout
and one ``clk_core`` tree. In hr and lr, ``scan_mode`` and ``scan_en``
are low.

=====  ============  ===========  ===========  ==========  ==========  ========
Mode   Source of     Period       ``aclk``     Chip rate   Cycles per  Mode set
       ``clk_core``  (ns)         period (ns)              sample
=====  ============  ===========  ===========  ==========  ==========  ========
hr     ``clk_hr``    7.518        15.036       3.069 Mcps  21.7        0x100
lr     ``clk_lr``    10.0         20.0         1.023 Mcps  48.9        0x140
shift  ``scan_clk``  40.0         40.0         none        none        none
=====  ============  ===========  ===========  ==========  ==========  ========

In shift, ``scan_mode`` and ``scan_en`` are high, the test muxes put
``scan_clk`` on both trees, and every synchronized reset is replaced by
its pin. The hr figures of the table are those of the 133 MHz grade, and
"Speed grades" gives the 150 MHz ones.

Speed grades
~~~~~~~~~~~~

One layout is signed off in two speed grades, each with its own sign-off
configuration and locked limits: the 133 MHz grade (``signoff/tcr.toml``),
which is the grade of Release 1.1, and the 150 MHz grade
(``signoff/tcr150.toml``). The 150 MHz grade runs ``clk_hr`` at 150 MHz in
every mode, because the main synthesizer keeps running while lr or shift
is selected, and ``aclk`` at 75 MHz in hr. The clocks of lr (``clk_lr``
and ``clk_core`` at 10.0 ns, ``aclk`` at 20.0 ns) and of shift
(``scan_clk`` at 40.0 ns) are the same in both grades.

The function does not change with the grade. Every cycle count, latency
and register of this document and of the interface document holds in
both, and only the length of a cycle differs.

==============================================  ===========  ===========
Figure (ns)                                     133 MHz      150 MHz
==============================================  ===========  ===========
``clk_hr`` period, every mode                   7.518        6.666
``clk_core`` period in hr                       7.518        6.666
``aclk`` period in hr                           15.036       13.332
setup uncertainty of ``clk_hr``, and of         0.226        0.200
``clk_core`` in hr
setup uncertainty of ``aclk`` in hr             0.452        0.400
bound on every crossing and asynchronous input  7.518        6.666
==============================================  ===========  ===========

Setup uncertainty is 3% of each period, rounded up to the picosecond, so
the clocks that do not change keep 0.300 ns at 10.0 ns, 0.600 ns at
20.0 ns and 1.200 ns at 40.0 ns. Hold uncertainty is 50 ps on every clock.
The bound is one ``clk_hr`` period of the grade, so that every
synchronizer sees a change within one cycle of the faster functional
clock. It applies to ``clk_sel``, ``rst_n`` and ``aresetn``, to the paths
between the two sides of the glitch-free mux, and in shift to the path
into ``mode_lr``. The constraints document gives how each is set.

The port budgets keep their nanoseconds in the 150 MHz grade (3.4, 3.0
and 7.5 ns in hr), because the down-converter, the command decoder and
the AXI master keep their own delays when the block runs faster. The
shorter cycle is taken from the logic inside the block, as "Ports" under
"Timing budgets" shows. The clock-tree targets under "Clock insertion"
and the limits under "Mode switch" hold in both grades.

A register that adds a cycle to SEARCH_CYCLES, to the hand-over or to a
register read would change the function of both grades, and the
testbench checks each of them to the cycle. For the 150 MHz grade, logic
depth is therefore cut only by moving logic between the existing
registers.

Mode switch
~~~~~~~~~~~

You change between hr and lr with ``clk_sel``, at any time. The
glitch-free mux stops ``clk_core`` low after a whole phase of the old
clock and restarts it with a whole phase of the new one. No ``clk_core``
pulse may be shorter than 45% of the faster period, which is 3.383 ns at
133 MHz and 3.000 ns at 150 MHz. A switch between running clocks must
complete within four cycles of each clock, about 70 ns in all at 133 MHz
and 67 ns at 150 MHz. "Glitch-free multiplexer" gives how the mux meets
both.

At the ports a switch looks as follows:

- ``smp_*`` is not sampled while ``clk_core`` is stopped, so a sample
  offered in that gap is lost. The channel returns to acquisition with
  the new mode's set, as it must for the new chip rate.
- ``sym_*`` changes only on ``clk_core`` edges. Beats in the output FIFO
  are kept across the switch.
- ``s_axi_*`` accesses in flight are delayed and complete normally. The
  chip switches ``aclk`` at a time of its own, so for a few cycles
  ``aclk`` and ``clk_core`` come from different sources, and every
  transfer across the register crossing waits for its acknowledge.
- STATUS.MODE_LR changes when ``clk_core`` runs from the new clock.

If the old clock has stopped, the switch cannot finish with the old
side's help. The new side then clears the old enable itself, as
"Clock-loss clear" describes, and the switch takes longer than four
cycles.

Two integration rules in the interface document cover what the block
cannot see. The command decoder holds ``sym_ready`` low across a switch
because its own clock and ``clk_core`` change at different times, and a
beat could otherwise be taken twice or missed. A failed clock must be
held static from before ``clk_sel`` moves away from it until the switch
is complete, because a clock that restarts while its enable is being
cleared can cut a ``clk_core`` pulse short.

Resets
------

A reset of one domain alone has the effects in the table. How each
reset is synchronized in each domain is given under "Resets" in the
clock unit. The SRAMs keep their contents through either reset.

==============  ====================================  ====================================
Reset           Cleared                               On release
==============  ====================================  ====================================
``rst_n``       Everything on ``clk_core``: the       The register file sends every
alone           input unit, the matched filter,       configuration register to the core
                tracking, the output FIFO (its beats  again. The channel stays idle, and
                are lost) and the core's copy of the  core-bound accesses wait, until
                configuration. In the ``aclk``        STATUS.CONFIG_READY is set.
                domain it acts only as a synchronous  Samples are counted from the first
                abort, which clears that domain's     one taken, which starts block 0.
                ends of the request and acknowledge
                pairs and fails a waiting core-bound
                access with SLVERR.
``aresetn``     The AXI slave and the register file,  The slave accepts an access once
                which return to their reset values.   its own synchronizer has released.
                The core is held in reset as by       The core's copy of the
                ``rst_n``, and ``clk_core`` stops.    configuration and the register file
                                                      both hold their reset values, so
                                                      they agree.
==============  ====================================  ====================================

While ``rst_n`` alone is low the register file answers normally, so you
can reprogram it during a core reset. The values that you write reach
the core when it is released. Without the resend the core would run on
its reset configuration while the register file showed the programmed
one.

``sym_valid`` falls as soon as the core enters reset, even while a beat
is offered and ``sym_ready`` is low. This is the one case in which a
beat is withdrawn, and the command decoder must accept it. Samples
offered while the core is in reset, including the cycles before its
synchronizer releases, are dropped.

After a core reset both sample buffers count as free, the level shift
is CONTROL.LEVEL_SHIFT until the first block has been measured, and
SEARCHES and EPOCHS start again from 0. The code store is not cleared,
so the codes need not be written again. A code store write that
``rst_n`` cuts short leaves the addressed word old or new, and "Code
store arbitration" gives the rule that ensures it.

Scan
----

Every flip-flop is a scan flip-flop in one of eight chains, except the
ones listed below. The chains are stitched after placement, in the order
of the flip-flops' positions, to keep the scan wiring short. At the
estimate of 7,000 flip-flops a chain holds about 875 of them, and one
load at 25 MHz takes 35 us. The clock gates (sg13g2_slgcp_1) take
``scan_en`` as their test enable, so gated flip-flops shift with the
rest. ``scan_out`` is tied low until scan is inserted.

In shift both trees carry ``scan_clk``, but they are separate trees, and
where a chain passes between them their arrival times can differ by more
than a flip-flop's hold margin. A lock-up latch is therefore inserted wherever a chain passes from a flip-flop on one tree
to a flip-flop on the other. The latch is transparent while the
launching clock is low, so it passes the bit on half a cycle after the
launching edge, and hold is met whichever tree is later.

=====================================  =====================================
Left out of the chains                 Reason
=====================================  =====================================
flip-flops of the glitch-free mux      They form ``clk_core``. Shifting
(enables, token levels and their       through them would switch or cut the
synchronizers)                         clock that is running the shift, and
                                       they are clocked by ``clk_hr`` and
                                       ``clk_lr``, which ``scan_clk`` does
                                       not reach.
clock-loss detectors (toggles,         They watch the other input clock,
their synchronizers and counters)      which is asynchronous, so a captured
                                       value means nothing, and their flag
                                       can clear a mux enable.
first stage of every synchronizer      It samples an asynchronous signal, so
(resets, request and acknowledge       its captured value depends on arrival
levels)                                time and cannot be predicted.
=====================================  =====================================

The flip-flops left out are not tested by scan. The mode-switch
simulation exercises the mux and the clock-loss detectors instead.

In ``scan_mode`` every synchronized reset is replaced by its pin. The
last stage of a reset synchronizer stays in its chain, and without the
bypass a 0 shifted through it would reset its domain in the middle of a
shift.

Timing budgets
--------------

The figures in this section are for the slow corner (1.08 V, 125 C)
from the kit's Liberty files, with the 5% derate on cells and nets. They
are planning estimates, and the placed and routed timing replaces them.
The flip-flop figures are for sg13g2_sdfrbpq_1 at a clock slew of about
0.15 ns and a load of 20 fF.

Logic per cycle
~~~~~~~~~~~~~~~

================================================  =========  =========
Item (ns)                                         133 MHz    150 MHz
================================================  =========  =========
``clk_core`` period in hr                         7.518      6.666
setup uncertainty                                 -0.226     -0.200
clock skew at the tree's limit                    -0.600     -0.600
derate on the clock paths not in common (1 ns)    -0.100     -0.100
scan flip-flop setup                              -0.400     -0.400
scan flip-flop clock-to-output, derated           -0.470     -0.470
left for logic and wire, derated                  5.722      4.896
left for logic and wire, before the derate        5.45       4.66
================================================  =========  =========

About 5.5 ns of logic therefore fits in a cycle at 133 MHz and 4.7 ns at
150 MHz, and the adder trees are registered every two levels. The same
sum in lr leaves about 7.7 ns, so hr sets every internal budget in both
grades.

The 150 MHz grade takes 0.826 ns from every ``clk_core`` path in hr
(0.852 ns of period less 0.026 ns of uncertainty). The worst hr path of
Release 1.1 kept +0.170 ns at sign-off (run 5), so on that layout it
would miss by about 0.66 ns at 150 MHz. That figure is an estimate by
subtraction and was not timed. The 150 MHz grade therefore needs a new
layout, which must meet the 133 MHz grade as well.

SRAM read path
~~~~~~~~~~~~~~

The kit's slow Liberty gives a read access of about 5.2 ns for the
single-port macros and 5.3 ns for the two-port banks at a clock slew of
0.1 ns and a light load, and up to 5.4 ns with a heavier one. That is
70% of the ``clk_hr`` period at 133 MHz and 80% at 150 MHz.

================================================  =========  =========
Item (ns)                                         133 MHz    150 MHz
================================================  =========  =========
period less uncertainty                           7.292      6.466
read access of a bank, derated                    -5.57      -5.57
register setup                                    -0.400     -0.400
clock skew at the tree's limit                    -0.600     -0.600
left for the wire from the macro pins             0.72       -0.10
================================================  =========  =========

Every read data bus therefore goes straight into a register placed at
the macro's pins, with no gate in front of it.

At 150 MHz a read cannot close if the macro's clock pin may arrive the
whole skew budget after its capture registers, so in that grade the skew
between them is not left to the tree's 0.6 ns. The lead of a macro is
the earliest clock arrival at its capture registers less the arrival at
its clock pin. A lead ``L`` takes the place of the skew row, which
leaves 0.50 + ``L`` ns for the wire at 150 MHz. The table alone closes,
with nothing left for the wire, at a lead of -0.50 ns, that is with the
clock pin up to 0.50 ns after its earliest capture register. The wire,
the register's load on the macro's output (up to 0.1 ns of access) and
the derate on the macro's own clock buffers are not in the table and
must come out of that remainder. The placement trial of the 150 MHz
grade (run 6) measured them: with ideal clocks the reads kept 0.576 ns of
setup slack and the SRAM inputs (address, write data and enables) 0.621
ns.

The lead takes from the setup of the macro's inputs as much as it gives
the read, so each macro's lead is held to a window taken from the trial.
A clock pin may lag its earliest capture register by at most 0.35 ns and
lead its latest by at most 0.40 ns, which keeps about 0.2 ns of each
slack for routing and extraction. The tree stage sets each off-tree SRAM
0.1 ns ahead of the mean of its capture registers. The clock report must print
the lead of every macro, and every ``clk_core`` sink, the SRAM clock pins
included, stays within the 0.6 ns skew target.

Run 4 shows both sides at 133 MHz, with the SRAM clock pins balanced to
the registers (clock tree document, "Results"). The reads of the sample
buffers and the code store kept 1.23 to 1.45 ns of setup slack, and the
SRAM inputs at least 0.63 ns. Less the 0.826 ns that the 150 MHz grade
takes, that layout would leave those reads about 0.40 ns and the inputs
about -0.20 ns. Both figures are estimates by subtraction and were not
timed, and the banks' reads were not reported.

Long-axis buses
~~~~~~~~~~~~~~~

The delay line, the tap broadcast and the partial-sum bus run along the
3,170 um of the bar. With the signal wire RC that the flow uses for the
kit (2.07 ohm and 0.173 fF per um), 500 um of wire is about 1.0 kohm and
87 fF, and sg13g2_buf_4 drives it in about 0.3 ns. A register about
every 500 um keeps the wire to 0.3 to 0.4 ns a stage, which leaves room
for logic in the same stage, such as an adder of the magnitude chain. A
stage without logic can be longer. The partial-sum bus has one register
per bank, about 750 um apart, which costs about 0.5 ns of wire and
repeaters.

Clock insertion
~~~~~~~~~~~~~~~

``clk_core`` must arrive within 2.7 ns of the pin, through the mux, with
under 0.6 ns of skew over every sink, in hr and in lr, at both speed
grades.

==========================================================  ===========
Part of the ``clk_core`` path                               Budget (ns)
==========================================================  ===========
root: port buffer, glitch-free mux, clock gate, test mux     0.85
trunk: sg13g2_buf_16 stages 300 to 400 um apart              1.00
leaves: three levels under a fanout of 8                     0.65
total                                                        2.50
limit                                                        2.70
==========================================================  ===========

Each part of the root takes about 0.2 ns. The longest route from
the root near the north centre to a leaf region is about 1.9 mm, which
five sg13g2_buf_16 stages cover at about 0.2 ns each, stage and wire. A
trunk buffered every 200 um costs about 0.68 ns a mm instead and puts
the total at 2.7 to 3.0 ns, so the trunk is placed by script and not
left to the tree builder. Under a fanout of 8, 7,000 flip-flops need
three leaf levels (about 875, 110 and 14 buffers) of about 0.2 ns each.
The taps along the trunk arrive up to 1.0 ns apart, and the leaf levels
must balance them to bring the skew under 0.6 ns.

``clk_hr`` and ``clk_lr`` share everything after the mux, so the two
modes differ only in their pin buffers and mux inputs, which are
matched. ``aclk`` has its own tree from beside the ``clk_core`` root to
the west end, with its own test mux but no glitch-free mux. Its root is
given the delay that brings its arrival at the crossing registers within
0.5 ns of ``clk_core`` there, in hr and in lr, at both grades. That is
within the skew of the logic budget, so the crossing paths get the same
logic budget as any other path, and hold repair at the crossing covers
up to 0.55 ns.

Ports
~~~~~

Port delays count from the mean clock arrival at the registers, so the
insertion delay is not charged to the ports. The outside delays are the
same in both speed grades. The table gives what is left inside the block
at each grade, which is the period less the outside delay, the
uncertainty and the port register's setup (0.40 ns) or clock-to-output
(0.47 ns). Only the hr rows differ between the grades.

===========================  =====  ============  ============  ============
Ports                        Mode   Outside (ns)  Inside at     Inside at
                                                  133 MHz (ns)  150 MHz (ns)
===========================  =====  ============  ============  ============
``smp_*``, ``sym_ready``     hr     3.4           3.49          2.67
``smp_*``, ``sym_ready``     lr     4.5           4.80          4.80
``sym_*`` outputs            hr     3.0           3.82          3.00
``sym_*`` outputs            lr     4.0           5.23          5.23
``s_axi_*`` inputs           hr     7.5           6.68          5.03
``s_axi_*`` outputs          hr     7.5           6.61          4.96
``s_axi_*`` inputs           lr     10.0          9.00          9.00
``s_axi_*`` outputs          lr     10.0          8.93          8.93
``scan_*``                   shift  10.0          28.3          28.3
===========================  =====  ============  ============  ============

Every ``smp_*`` and ``sym_*`` port is registered in the rows next to
its pin window, so that the 3.49 ns of hr (2.67 ns at 150 MHz) covers
only the pin buffer and a short wire. ``sym_ready`` drives only the
output unit's pop logic.

Outline
-------

The block is a 4:1 bar, wide east to west. Its core is sized so that
standard cells and macros fill 53% of it at the start of placement,
which leaves room for clock and hold buffers, the repeaters of the
long-axis buses and the channels beside the macros.

=====================================================  ============
Item                                                   Area (um2)
=====================================================  ============
7,000 scan flip-flops (sg13g2_sdfrbpq_1, 63.5 um2)     444,500
24,000 other cells, about 11 um2 each                  265,500
standard cells                                         710,000
two sample buffers, 784.48 x 118.78 um                 186,361
code store, 784.48 x 64.36 um                          50,489
four partial-sum banks, 702.83 x 136.97 um             385,067
SRAM                                                   621,917
cells and SRAM                                         1,331,917
core at 53%                                            2,513,000
=====================================================  ============

A core of 2.51 mm2 at 4:1 is about 3,170 um by 790 um. The north row
holds the two sample buffers (1,569 um abutted), the pin window and the
code store (784 um), which leaves about 820 um for the window and the
channels. The south row holds the four banks (2,811 um), which leaves
359 um for the symbol pin window and the channels between the banks, so
the south row is the tight one. The two rows take 256 um of the height,
and the middle band of about 530 um holds the delay line and the
filters.

These figures are estimates. The outline is fixed at RTL freeze from
the measured cell area of the scan-inserted netlist, and the floorplan
document gives the measured figure and the final outline. If the
measured core is too narrow for the south row, the floorplan is
redesigned before placement.

Tracking
--------

Tracking (``trk``) takes over when acquisition hands a code phase and a
Doppler bin over (``acq_done``), and works on the live 8-bit samples. It
rotates each sample by a carrier NCO, correlates it with a prompt replica
and an early-minus-late replica of the code, and closes three loops once
per code segment: a frequency-locked loop during pull-in, then a Costas
phase-locked loop, and a code loop that steps the replica by one sample.
The discriminators follow the tracking loops of *Design of Transceiver
Integrated System for Inter-satellite Link Communication*, section 3.2.2:
the arctangent frequency discriminator, the two-quadrant arctangent phase
discriminator and an early-minus-late code discriminator. The FFT stage of
that design is not used.

States
~~~~~~

===========  ===========  ==================================================
State        STATE        Behaviour
===========  ===========  ==================================================
idle         0 or 1       no sample is taken; held while acquisition runs
pull-in      2            frequency-locked loop and code loop
track        3            phase-locked loop and code loop, prompt samples
                          to the output unit, loss of lock counted
===========  ===========  ==================================================

A hand-over loads the carrier NCO step (CARRIER_FREQ) with the bin's step
shifted left by 16, clears the NCO phase, and takes the handed phase as
the code phase. The first sample after the hand-over fixes the start: the
correlators start at the beginning of the second code segment after that
sample, at most 256 samples later. Pull-in ends at the PULLIN_EPOCHS-th code
period boundary after the start, where the first period may be partial,
and track lasts until the loss of lock, until acquisition runs again or
until ENABLE is cleared.
PULLIN_EPOCHS and LOSS_EPOCHS of 0 act as 1.

The uplink carries no code Doppler, so every block starts at the same code
phase and the block stamps (``acq_block``, ``live_block``) are not used.
The code loop has no rate term and is not aided by the carrier frequency,
since the ratio of the chip rate to the carrier is not known here. It
follows a code drift of up to one sample in two code periods, which is far
more than a real uplink's code Doppler, and keeps the replica within one
sample of the uplink's code phase while in lock. The unit test showed this
in 288 hand-overs at amplitude 20 to 60 and a noise scale of at most 20
(``run_trk.py --corner 12 --drift 0.5``, seeds 51, 52, 54, 75, 76, 80, 95
and 96, as listed under Bounds). At amplitude 20 a lock flag can clear for
one code period under such a drift (seeds 54 and 75).

Carrier and replica
~~~~~~~~~~~~~~~~~~~

The carrier NCO is 32 bits wide. Its step is in units of 2^-32 cycle per
sample and its phase advances by the step at every sample taken. The
upper half of the phase takes the carry of the lower half one cycle
later, so a phase correction of the loop (below), which is made between
samples, reaches a sample taken from the second cycle after it. Sample
``n`` is rotated by the NCO phase with a 64-entry table:

.. code-block:: text

   k  = phase[31:26]
   C  = round(16 cos(2 pi k / 64)),  S = round(16 sin(2 pi k / 64))
   I' = (I C + Q S + 8) >> 4          arithmetic shift
   Q' = (Q C - I S + 8) >> 4

The position of a sample in the local code period is
``t = (live_index - code phase) mod 2046``. The early chip of a sample is
chip ``((t + 1) mod 2046) >> 1``, the prompt chip is the early chip of the
sample before, and the late chip the early chip two samples before. The
replica is read from the code store 16 chips at a time (store word
``16 CODE + (j >> 6)``), and each part is requested when the part before
it comes into use, at least 256 cycles ahead. A request waits while the
matched filter uses the store.

Segments and sums
~~~~~~~~~~~~~~~~~

A code period is cut into 16 segments by ``t >> 7``: 15 of 128 samples and
one of 126, each holding one store word of the code. Over a segment the
correlators add, with ``p`` the prompt chip and ``e`` and ``l`` the early
and late chips (+1 or -1):

.. code-block:: text

   P = sum p I' + j sum p Q'
   D = sum (e - l)/2 I' + j sum (e - l)/2 Q'

A CORDIC engine then gives the angle ``theta`` of ``P`` in units
of 2^-16 cycle and its magnitude. A segment is strong when the magnitude
reaches half of a running average (the average moves by an eighth of the
difference each segment). A data transition inside a segment cuts the
prompt, and its angle is then noise, so the carrier and code loops take
strong segments only.

Loops
~~~~~

Angles are folded into -90 to +90 degrees (a result of 16,384 or more
loses 32,768 and one below -16,384 gains it), so a data transition, which
turns the prompt over, does not disturb the loops. With ``f`` the NCO step
and ``phi`` the NCO phase, in the units above:

=============  ============================================  ================
Loop           Update each strong segment                    Gain field
=============  ============================================  ================
frequency      ``f += fold(theta - theta_prev) 2^(9 - s)``,  FLL_SHIFT
(pull-in)      when the segment before was strong too
phase (track)  ``phi += fold(theta) 2^(16 - s)``             PLL_P_SHIFT
               ``f += fold(theta) 2^(9 - s)``                PLL_I_SHIFT
code           ``E += q 2^-s - E 2^-(s+1)``                  DLL_SHIFT
=============  ============================================  ================

Products with a negative power of two are shifted right arithmetically.
The code discriminator projects ``D`` on the quadrant of the prompt,
``d = D_I sign(P_I) + D_Q sign(P_Q)``, which needs no carrier lock and is
not turned by a data transition, and ``q`` is ``d`` over the prompt
magnitude in units of 2^-12 (about 5,000 for a replica one sample late).
When the evidence ``E`` reaches 2,048 the code phase drops by one sample,
and at -2,048 it rises by one. ``E`` is then cleared. A step is made only
while ``t mod 32`` is 4 to 27, so it never falls at the edge of a code part.

The reset values of LOOP (FLL_SHIFT 2, PLL_P_SHIFT 2, PLL_I_SHIFT 6,
DLL_SHIFT 4) pull a Doppler error of half a bin (64 units of 2^-16 cycle
per sample) in within about ten segments. The frequency discriminator is
unambiguous up to a quarter cycle per segment, that is 128 units, and a
larger error is not reliably pulled in. Folded, the discriminator repeats
every 256 units, so an error from 128 to 256 units mostly drives the loop
on to half a cycle per segment, where both folded discriminators read no
error. The same holds at a whole cycle a segment (512 units), to which a
search at a DOPPLER_STEP of 512 can hand over ("Known losses"). The
coherence test of the lock detector keeps CARRIER_LOCK clear at such a
step, so lock is lost after LOSS_EPOCHS periods in track and acquisition
runs again. Noise can carry the loop back onto the uplink's own step
instead, and it locks there.

Lock detectors
~~~~~~~~~~~~~~

At the end of each code period the engine divides the sum of the
segments' prompt magnitudes by the sum of ``|I| + |Q|`` over the period's
samples. The ratio ``r`` is formed in units of 1/256 as

.. code-block:: text

   r = 256 (sum of magnitudes / 16) / (sum of (|I| + |Q|) / 32)

where each magnitude is the engine's output for ``P / 4``, which is 3.29
times ``|P / 4|``. CODE_LOCK is set for a period with ``r`` above
LOCK_THRESHOLD, and CARRIER_LOCK for a period spent in track with
CODE_LOCK where at least three quarters of the strong segments had a
folded angle within 45 degrees and at least half of them were coherent,
or clean when ``r`` is above 128.

A segment is coherent when two tests hold. ``Q1`` to ``Q4`` are the prompt
sums over the samples with ``t mod 128`` from 0, 32, 64 and 96 on
(``P = Q1 + Q2 + Q3 + Q4``), ``m_k`` and ``a_k`` are the engine's magnitude
and angle of ``Q_k / 4``, and ``F_k`` is the prompt sum over the first 16
of the samples of ``Q_k``, the first eighth of the quarter:

.. code-block:: text

   |sum of m_k exp(j 2 a_k)|  >=  0.49 (sum of m_k)
   |P|                        >   0.43 x 2 (sum of (|Re F_k| + |Im F_k|))

Doubling each angle takes out the sign of the data, so a data transition
at a quarter boundary leaves the first ratio at 1 and one inside a
quarter only weakens that quarter. A residual carrier of ``x`` cycles a
segment turns each quarter by ``x / 4`` cycle from the one before, and the
doubled angles spread over ``x`` cycles. Without data the first ratio is
then 0.65 at a quarter cycle a segment (128 units of 2^-16 cycle per
sample), 0.43 at a third and 0 at half a cycle and at a whole cycle a
segment, where the folded discriminators read no error. The threshold
lies at about 0.31 cycle a segment, that is 160 units.

The second test compares the prompt with the level of the segment's
eighths, which a residual carrier does not cancel. On the uplink's own
step the level is about ``|P|`` without data, and a transition at the
fraction ``u`` of the segment leaves the prompt ``|1 - 2u|`` of it, so the
test passes for a transition in the first or last 28% of the segment.
The folded discriminators also read no error at two, three and four
cycles a segment (1,024, 1,536 and 2,048 units). There the carrier turns
inside each quarter, which the first test cannot see, and a segment cut by
a transition can pass it: at two cycles a segment the doubled angles
repeat, at three a transition inside a quarter lifts the first ratio to
about 0.6, and at four a segment cut inside one quarter keeps that quarter
alone. The prompt of such a segment stays at most 0.37 of the level at two
cycles a segment, 0.27 at three and 0.23 at four, so the second test
fails.

``model/lock_ratios.py`` gives these figures for one segment without
noise, with a transition at each of its 129 places or none, at nine
carrier phases. In that model a segment passes both tests from a quarter
cycle a segment up to 0.44, from 0.56 to 0.89 and from 1.11 to 1.16, where
the folded discriminators read an error and the loop does not stay. None
passes at half a cycle or a whole cycle a segment, nor from 1.17 cycles a
segment up to six. On the uplink's own step a segment passes with its
transition at 79 of the 129 places.

Symbols shorter than 64 chips can cut a segment several times. Cuts in
the middle of the quarters keep the prompt a small part of the level, as
at four cycles a segment, so such segments are not counted, and short
symbols need a stronger uplink ("Bounds").

The engine finds each of the first three quarters' magnitude and angle as
the quarter ends, and the last quarter's after the code loop's update. It
turns each magnitude by the doubled angle with the 64-entry table of
"Carrier and replica", and takes the magnitude of the sum at 1/8 of its
size, so the first compare is made at 1 / (5 x 0.41), which is 0.486. The
test asks for only half of the strong segments because noise at the
weakest uplink of "Bounds" lowers the first ratio. The first eighth of
each quarter passes through the quarter's register as the second eighth
begins, and its ``|I|`` and ``|Q|`` are added up in the next two cycles,
inverted rather than negated. The engine's prompt magnitude is 0.82
``|P|``, so the second compare, of the prompt with the sum of the four
first eighths' ``|I| + |Q|``, is made at 5 / (7 x 0.82), which is 0.87 or
0.434 of the level, when the prompt's magnitude is found. A quarter that
the engine has not taken when the next quarter's first eighth ends is
dropped, and its segment is left out of the count. That needs loop updates
longer than an eighth, which shifts of LOOP above their reset values can
give with a sample every 8 cycles.

A coherent segment is clean when its first ratio reaches 0.69, which
the engine compares at 1 / (3.5 x 0.41). Without noise the first ratio
is 1 on the uplink's own step, and a residual of a quarter cycle a
segment already misses 0.69. Above an ``r`` of 128 the uplink is clean
enough for the stricter count, and a loop left 130 to 170 units off by a
noisy pull-in then reports no lock. Below it, at the weakest uplinks,
the count of coherent segments keeps the lock.

Both flags are updated early in the first segment after each period
boundary, CARRIER_LOCK only after a whole period in track. The ratio
``r`` is independent of the level, as the table shows for periods
measured in the unit test.

======================================  =========================
Input                                   ``r``
======================================  =========================
noise alone, noise scale 1 to 48        22 to 41
amplitude 20, noise scale 32            55 to 76
amplitude 20, noise scale 24            79 to 98
amplitude 60 or 127, no noise           310 to 329
======================================  =========================

The reset value of LOCK_THRESHOLD is 48. After LOSS_EPOCHS consecutive
periods in track without both flags, tracking pulses ``trk_lost``, clears
the flags and goes idle, and acquisition starts again.

Bounds
~~~~~~

The bounds below hold at the reset values of LOOP and TRACK for an uplink
of amplitude 20 to 60 with a noise scale of at most 24, a Doppler error of
at most half a bin, a handed code phase within one sample and symbols of
64 chips or more, with a sample every 8 cycles or more. The last row is
for a hand-over more than half a bin off instead (more than 64 units at
the reset DOPPLER_STEP), which a search can make when data transitions cut
segments ("Known losses"). Shorter symbols (16 to 63 chips) cut most
segments, and need a stronger uplink.

===================================  ==========================================
Event                                Bound
===================================  ==========================================
both flags set after a hand-over     within PULLIN_EPOCHS + 4 code periods of
                                     the hand-over, or else a loss of lock
                                     (``trk_lost``) within PULLIN_EPOCHS +
                                     LOSS_EPOCHS + 1 code periods of it, after
                                     which acquisition runs again
loss of lock after the uplink stops  LOSS_EPOCHS + 2 code periods after the
                                     stop (noise alone or zero samples)
code phase equal to the uplink's     before both flags are set
CARRIER_FREQ[31:16] in lock          within 16 units of 2^-16 cycle per sample
                                     of the uplink's step while both flags are
                                     set
hand-over more than 64 units off     both flags set only with
                                     CARRIER_FREQ[31:16] within 16 units of
                                     the uplink's step (the error pulled in),
                                     and otherwise a loss of lock within
                                     PULLIN_EPOCHS + LOSS_EPOCHS + 1 code
                                     periods of the hand-over
===================================  ==========================================

At the reset values of TRACK (PULLIN_EPOCHS 2, LOSS_EPOCHS 4) a hand-over
thus gives both flags within 6 code periods or a loss within 7. The loss
in place of the lock was seen only at amplitude 20, 5.1 to 6.0 code
periods after the hand-over: in 12 of the 1,143 hand-overs with the
handed code phase one sample off (9 of 272 at a noise scale of 24) and in
6 of the 633 at the exact phase (3 of 148). It was not seen in the 1,071
hand-overs at amplitude 21 to 60. A hand-over more than 64 units off is mostly pulled in onto the
uplink's own step and locks there up to 128 units off, in about half of
the runs at 128 units and now and then further out, in the runs below up
to 256 units off.

The unit test (``tests/unit/trk/run_trk.py``) gave the figures below, with
the options and seeds shown. Lock is the latest lock in code periods after
a hand-over, loss the latest loss of lock after the uplink stopped, and
step the largest distance of CARRIER_FREQ[31:16] from the uplink's step in
lock, in units of 2^-16 cycle per sample. Of the 14 fixed scenarios, run
without options, 13 pass. In ``backpressure``, whose 16-chip symbols cut
the quarters in their middle, CARRIER_LOCK clears for one code period at
sample 17,592 with the uplink there.

==================  ======================================  ==========  ======  ====  ====  ====
Uplink              Options and seeds                       Hand-overs  Locked  Lock  Loss  Step
==================  ======================================  ==========  ======  ====  ====  ====
amplitude 20        ``--corner 35 --amplitude 20 20              1,575   1,559  5.26  4.97  10.6
                    --noise N N``, seeds 11 to 14 (N 24),
                    21 to 23 (20), 71 to 74 (16) and 91 to
                    94 (12)
amplitude 20 to 60  ``--corner 35 --noise 0 N``, seeds 31          630     630  3.74  4.98   7.7
                    and 32 (N 20), 33 and 34 (24), 78 and
                    79 (16)
amplitude 40        ``--corner 35 --amplitude 40 40                210     210  3.91  4.98   7.7
                    --noise 24 24``, seeds 97 and 98
drift 0.5           ``--corner 12 --drift 0.5`` with               288     286  4.93  4.99   9.8
                    ``--noise 0 N``, seeds 51 and 52
                    (N 20) and 80 (16), or with
                    ``--amplitude 20 20 --noise N N``,
                    seeds 54 (20), 75 and 76 (16), 95 and
                    96 (12)
drift 0.75 or 1     ``--corner 12 --noise 0 N --drift D``,         144     144  3.13  4.98   7.6
                    seeds 55 (N 20, D 0.75), 81 (16,
                    0.75), 56 (20, 1.0) and 82 (16, 1.0)
==================  ======================================  ==========  ======  ====  ====  ====

In all 2,829 locks the replica was on the uplink's code phase, or within
one sample of it under a drift, and the symbols kept one polarity through
each lock.

=====================  =======================================  ==========  =====  ===========  =========  ===
Doppler error (units)  Options and seeds                        Hand-overs  Lost   Latest loss  Pulled in  Off
=====================  =======================================  ==========  =====  ===========  =========  ===
64 to 128              ``--offbin 100 --offset 64 128``,             1,200    106         6.11      1,094    0
                       seeds 113, 114, 126 and 127
128                    ``--offbin 100 --offset 128 128``,            1,800    857         6.13        943    0
                       seeds 111, 112 and 116 to 119
128, no noise          ``--offbin 100 --offset 128 128                 300    129         6.13        171    0
                       --amplitude 40 40 --noise 0 0``,
                       seed 115
129 to 139             ``--offbin 20 --offset 129 139``,               660    466         6.13        194    0
                       seed 63, and ``--offbin 100 --offset
                       129 139``, seeds 124 and 125
140 to 250             ``--offbin 35``, seeds 61 and 62, and         1,410  1,393         6.14         17    0
                       ``--offbin 100``, seeds 120 to 123
251 to 255             ``--offbin 20 --offset 251 255``,                60     60         6.11          0    0
                       seed 64
140 to 250             ``--offbin 100 --chips 64 150 --offset          900    877         6.13         23    0
                       140 250``, seeds 130 to 132
251 to 384             ``--offbin 100 --chips 64 150 --offset          900    900         6.13          0    0
                       251 384``, seeds 133 to 135
385 to 512             ``--offbin 100 --chips 64 150 --offset          900    900         6.14          0    0
                       385 512``, seeds 136 to 138
256                    ``--offbin 100 --chips 64 150 --offset          900    899         6.13          1    0
                       256 256``, seeds 139 to 141
512                    ``--offbin 100 --chips 64 150 --offset          900    900         6.13          0    0
                       512 512``, seeds 142 to 144
1,024 to 2,048         ``--offbin 100 --noise 0 0 --alternate          900    900         6.13          0    0
                       --offset 1024 2048``, seeds 210, 211
                       and 217
1,024                  ``--offbin 100 --noise 0 0 --alternate          300    300         6.13          0    0
                       --offset 1024 1024``, seed 212
1,536                  ``--offbin 100 --noise 0 0 --alternate          300    300         6.13          0    0
                       --offset 1536 1536``, seed 213
2,048                  ``--offbin 100 --noise 0 0 --alternate          300    300         6.13          0    0
                       --offset 2048 2048``, seed 214
1,024 to 2,048         ``--offbin 100 --alternate --offset 1024        300    300         6.13          0    0
                       2048``, seed 218
1,024 to 2,048         ``--offbin 100 --noise 0 0 --chips 64 150       600    600         6.13          0    0
                       --offset 1024 2048``, seeds 215 and 216
=====================  =======================================  ==========  =====  ===========  =========  ===

Lost counts the hand-overs that ended in a loss of lock without both
flags, and the latest loss is in code periods after the hand-over. Pulled
in counts the locks with CARRIER_FREQ[31:16] within 16 units of the
uplink's step, and Off those further from it, which the unit test fails.
Rows with ``--chips 64 150`` have symbols of 64 to 150 chips. Rows with
``--alternate`` have 64-chip symbols that change sign every time, and
their edges fall at every chip of a segment over the uplinks of a seed.
On Release 3.1's tracking the noise-free ``--alternate`` rows locked away
from the step in 230 of their 1,800 hand-overs. Lock was reported away from the uplink's step in none of the 12,630
hand-overs, and every pulled-in lock kept CARRIER_FREQ within 16 units
and its symbols on the data. A hand-over 128 units off is what a search
makes when it chooses a neighbour of an uplink on a bin centre at the
reset step. It ended in a loss of lock in 48% of the runs and was pulled
in and locked in 52% (43% and 57% at amplitude 40 without noise). The
pulled-in hand-overs from 129 to 250 units were at most 216 units off,
and one of 256 units was pulled in too. A search at a DOPPLER_STEP of 512
that hands over a neighbouring bin gives the 512-unit row.

Two weaknesses are not bounded. At amplitude 20 and a noise scale of 16 to
24, CARRIER_LOCK, sometimes with CODE_LOCK, cleared for one code period in
mid-lock without a loss of lock, in 17 of the 2,829 locks (seeds 12, 13,
14, 34 and 72, and seeds 54, 75 and 76 under a drift of 0.5). Symbols from
the ninth after the lock were in error in 10 locks, 25 errors in 69,819
symbols (seed 11, seeds 54 and 95 under a drift of 0.5 and seeds 56, 81
and 82 under a drift of 0.75 or 1).

Output unit
-----------

The output unit (``out_unit``) recovers the bit timing from the prompt,
integrates each data symbol into a soft symbol, marks the code epochs and
queues both kinds of beat for the south port. Tracking sends it every
sample in track as the prompt product ``p I'``, with flags for the first
sample of a chip and of a code period, and a flag on the first sample in
track.

Bit timing
~~~~~~~~~~

Symbols are counted in prompt chips, and SYMBOL_CHIPS (``L``) below 16 acts
as 16 and above 1,023 as 1,023. The first symbol starts on the first
sample in track. The unit adds the prompt samples of each symbol into
``S`` and, over the window from the middle of one symbol (chip ``L >> 1``)
to the middle of the next, into ``M``.

The timing error is that of Gardner, with hard decisions, taken over the
integrated symbols: *An FPGA Design of High-Speed QPSK Demodulator*,
section 3-2 (its Table 1), in the integrate-and-dump form of *Design of
Transceiver Integrated System for Inter-satellite Link Communication*,
section 3.2.2. At the end of symbol ``n``, when ``S(n-1)`` and ``S(n)``
differ in sign and the ``M`` of the window across their edge is not 0,
the window holds more of the symbol that came first if the estimated edge
is early. The next symbol is therefore lengthened by the step when ``M``
has the sign of ``S(n-1)``, and shortened by it otherwise. The step starts
at ``2^(b-1)`` chips, where ``b`` is the bit order of ``L``
(``2^b <= L < 2^(b+1)``), and halves after each correction down to one
chip. The symbols are chip-synchronous, so the timing holds once found.

Soft symbols and marks
~~~~~~~~~~~~~~~~~~~~~~

=========  =================================================================
Beat       ``sym_data``
=========  =================================================================
symbol     ``S >> (b + 1)``, arithmetic shift, saturated to -128 and 127
mark       EPOCHS modulo 256
=========  =================================================================

The first sample in track clears EPOCHS. Each later code period boundary
in track adds one to EPOCHS and makes a mark that carries the new count,
so the first mark carries 1. When a symbol ends on the sample that starts a
code period, its beat comes before the mark. EPOCHS keeps its value after
a loss of lock until the next track begins. From the eighth symbol after
CARRIER_LOCK and CODE_LOCK are both set, within the bounds of the tracking
section, the signs of the soft symbols follow the data, or its inverse
throughout one lock. Isolated errors occur, as "Bounds" lists, and their
rate is not bounded.

Queue
~~~~~

The FIFO holds 16 beats, the one on the port included, and drives
``sym_data``, ``sym_mark`` and ``sym_valid`` from flip-flops. A beat is
made in the seventh cycle after the one that begins on the edge taking
the sample that ends its symbol or starts its code period. A mark that
follows a symbol of the same sample is made one cycle later. When the
FIFO is empty, the beat is on the port from the next cycle. A beat made
while 16 are held is dropped and sets OVERFLOW, even if a beat leaves in
the same cycle. A drop in the same cycle as COMMAND.CLEAR leaves OVERFLOW
set.
