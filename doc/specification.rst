Lugano-CAL specification
========================

Lugano-CAL (``lugano_cal``) measures the mutual coupling of one 8x8 receive tile of a satcom phased array and
writes a table of per-element, per-bin correction taps that the beamformer reads. It is one flat ASAP7 block closed
at 1.0 GHz on ``clk_core``, with a forwarded-clock transmit link and a forwarded-clock receive link to the front-end
die on its west edge, and a tap read port and a register port on its east edge.

During a calibration run each element in turn transmits a periodic 32-sample chirp while its four grid neighbors
receive. You start a run through the register port, and the block then needs no help until it sets DONE. What you
see at the pins and in the registers is defined in the interface specification. This document describes how the
block is built and why its sizes and margins are what they are.

Element ``e = row * 8 + col`` counts from the north-west corner, with row 0 to the north and column 0 to the west.
The direction index ``d`` is 0 for north (``e - 8``), 1 for east (``e + 1``), 2 for south (``e + 8``) and 3 for west
(``e - 1``), and the opposite direction is ``d XOR 2``. C(e→n) is the coupling measured at element n while element e
transmits.

Data flow and units
-------------------

The sequencer steps through the 64 elements. For each element the pilot generator sends a header and then the chirp
over the transmit link, once to settle and then DWELL times. The die returns the four neighbors' samples interleaved
(north, east, south, west), one complex 12-bit sample per core cycle. The receive link hands them to the clk_core
domain with a fixed latency, the channelizer transforms each neighbor's frames into 32 bins, and the accumulator adds
each bin into the bank of its direction at address ``element * 32 + bin``.

When all 64 elements are measured, the solver works bin by bin. For element e and bin k it reads C(e→n) and C(n→e)
for each neighbor n, eight words in all. Reciprocity makes C(n→e) x(e) equal C(e→n) x(n), where x is the ratio of an
element's transmit gain to its receive gain, so the least-squares update of x(e) from its neighbors is::

    u(e) = sum over n of conj(C(n→e)) C(e→n) x(n)  /  sum over n of |C(n→e)|^2

After the sweeps the solver normalizes the estimates of the bin to element 0 and writes them as taps.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 28 12 38

   * - Unit
     - Module
     - Cells (estimate)
     - Memories
   * - Links and FIFOs
     - ``link_rx``, ``link_tx``
     - 3,000
     - none
   * - Pilot generator
     - ``pilot_generator``
     - 2,500
     - none
   * - Channelizer
     - ``channelizer``
     - 14,000
     - ``u_delay_line`` (64x64)
   * - Accumulator
     - ``accumulator``
     - 3,000
     - ``u_bank_n``, ``u_bank_e``, ``u_bank_s``, ``u_bank_w`` (2048x39)
   * - Solver
     - ``solver``
     - 18,000
     - ``u_estimate_a``, ``u_estimate_b`` (64x64)
   * - Sequencer, register port and tap port
     - ``sequencer``, ``register_port``, ``tap_port``
     - 9,000
     - ``u_tap_table`` (2048x39)

The total is about 50,000 placed cells. The sizing parameter ``SOLVER_PIPES`` is the number of complex multiply
pipelines in the solver, 1 to 3 in range. It is set once, after the first synthesis, to the value that comes nearest
50,000 placed cells, and the ID register reports it. The first synthesis gave 53,069 cells at one pipeline, 58,890
at two and 67,590 at three, before the buffers of placement, so ``SOLVER_PIPES`` is 1.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 30 18 14 38

   * - Instance
     - Macro
     - Size (um)
     - Use
   * - ``u_bank_n``, ``u_bank_e``, ``u_bank_s``, ``u_bank_w``
     - fakeram7_2048x39
     - 20.33 x 166.60
     - Coupling banks. The accumulator does a read-modify-write in each bank every fourth cycle, and the solver
       later reads two words from each bank per update.
   * - ``u_tap_table``
     - fakeram7_2048x39
     - 20.33 x 166.60
     - Correction taps. The solver writes and the tap port reads through one port.
   * - ``u_estimate_a``, ``u_estimate_b``
     - fakeregfile_64x64
     - 8.36 x 28.00
     - Solver estimates, used ping-pong by sweep. One read and one write a cycle.
   * - ``u_delay_line``
     - fakeregfile_64x64
     - 8.36 x 28.00
     - Feedback delay of the channelizer's first stage (64 words for the four interleaved neighbors).

Every macro sits behind a wrapper (``sram_2048x39``, ``regfile_64x64``). The 2048x39 read is synchronous. Its data
is valid after the edge that sampled ``ce`` and holds until the next access, and a write also returns the old word.
A read and a write of the same 64x64 address in one cycle return the old word. Macro clocks are never gated, and
the enables decide each access. No reset clears a macro, so the banks, the estimate files and the tap table keep
their contents through every reset. The tap table holds undefined words after power-up until a run writes them.

The kit ships no usable model of fakeregfile_64x64, so the project models it from its LEF pins. Both macros have a
typical view only, so every timing and power figure that passes through them is an estimate and is derated 10%.

The 2048x39 pins lie on one long edge. Read data occupies the lowest 70 um, write data the next 70 um, and the
address, enables and clock the top 27 um. Each bank's read data is registered in a capture register beside its
pins, and in the next cycle the word travels from the capture register straight into the solver's operand buffers.
The mapping from bank to buffer is fixed (the a buffer of direction d takes bank ``d XOR 2``, the b buffer bank d),
so there is no select on the way. This keeps the read and the wire out of one cycle at the cost of one cycle of
latency, which the update schedule absorbs.

Calibration run
---------------

A write of START to the CONTROL register begins a run when the block is not busy. The run goes through these
phases:

1. START sets BUSY, copies DWELL, SWEEPS, FLOOR and the element mask into shadow registers and enables the receive
   FIFO storage.
2. The run waits until the receive link is locked (LINK_LOCKED), then measures elements 0 to 63.
3. When the last frame of element 63 has passed the channelizer and the accumulator, and the channelizer, the
   accumulator and the solver have all been idle for 8 cycles, the solve begins and SOLVING is set. The solver works
   bins 0 to 31. A solver read of the banks therefore never meets an accumulation.
4. Seven cycles after the last tap of bin 31 is written into the table, DONE is set and BUSY and SOLVING clear.

The run uses only the shadow copies, so a register write during a run takes effect at the next START and never
changes the count of the element being measured (a change there would give pair ratios that do not cancel). A
START while BUSY is ignored and sets START_IGNORED. DWELL is limited to 1 to 128 by the exponent headroom derived
in section Accumulation in block floating point, and SWEEPS to 0 to 15 by its field.

A run ends early on an abort. The causes are a write of ABORT, a slip of the receive link or a frame marker error
during the measurement (SLIP), and an exponent overflow in the accumulator (OVERFLOW). Each sets ABORTED as well.
An abort stops the pilot, the accumulation and the solver within a few cycles and clears BUSY. The transmit pins
are at 0 from the second clk_core edge after the sequencer raises ``abort``, and the solver is idle one cycle after
it. Taps already written stay in the table. A slip outside the measurement only makes the link acquire again. Every START also makes the link acquire
again before the measurement begins, so that a latency shift left by a lost ``rx_clk`` edge between runs cannot
move element 0's first frame into the marker blanking.
OVERFLOW is set by any overflow pulse, in a run or not, while ABORTED is set only when a run was busy.

The measurement takes ``64 * (DWELL + 2) * 128`` core cycles, 49.2 us at the reset value of DWELL (4) and 1.06 ms
at DWELL 128. The solve time depends on the data, on SWEEPS and on the element mask. Each propagation update waits for the one before it
to finish, about 30 cycles with two pipelines, and the scan of an element that needs no update takes 2 cycles. A
sweep takes 72 issue slots (8 to fill the estimate window, then 64 updates) plus the pipeline drain, and the
normalization pass 64 slots plus the drain. In the solver's unit test a full solve of consistent data at SWEEPS 0
takes 77,953 cycles with two pipelines, and each sweep adds 10,112 cycles, so the reset value of SWEEPS (4) gives
about 118 us.

.. list-table:: Solve cycles in the solver's unit test (full grid)
   :header-rows: 1
   :widths: 30 23 23 24

   * - Case
     - 1 pipeline
     - 2 pipelines
     - 3 pipelines
   * - Consistent data, SWEEPS 0
     - 118,529
     - 77,953
     - 71,809
   * - Noisy data, SWEEPS 3
     - 177,665
     - 108,289
     - 95,137

Pilot schedule
--------------

For each element e of a run the pilot sends one header period, one settling chirp period and then DWELL chirp
periods, back to back. A period is 32 samples, and a sample takes four core cycles, so a period is 128 core cycles
and element e occupies ``(DWELL + 2) * 128`` cycles. All 32 header samples carry the start code ``I = -2048`` and
the element number in Q. No chirp sample has ``I = -2048``, so the die finds both the start of a sample and the
transmitting element from the header alone. The sample values, the half-word order and ``tx_clk`` are given in
the interface specification, section Transmit link.

The pilot generator pulses ``element_start`` in the cycle the first half-word of element e's header is at the D
side of the transmit registers, so the period begins at the ``tx_data`` pins one cycle later. Element 0's
``element_start`` comes 4 cycles after ``run_start``. After element 63's last period the pilot stops with ``tx_clk``
low and ``tx_data`` at 0.

Receive framing
---------------

Receive link
~~~~~~~~~~~~

The receive link captures each lane on both ``rx_clk`` edges beside its pin and assembles one 26-bit word per
``rx_clk`` cycle: ``word[25]`` is frame bit A, ``word[24]`` frame bit B, ``word[23:12]`` I and ``word[11:0]`` Q. The
words enter an 8-entry FIFO whose write pointer runs in ``rx_clk`` and whose read pointer runs in ``clk_core``. Both
pointers run every cycle of their clocks after their resets, whether a run is on or not. Only the storage flip-flops
are gated, in ``rx_clk``, by the run enable synchronized into ``rx_clk``. The sequencer raises the run enable at
START, so the storage is live before the run start. The pointers cross as Gray codes through 2-flop synchronizers.

After a reset of either domain, or after a slip, the read side waits for the synchronized write pointer to move,
sets its read pointer 3 entries behind it once, and from then on advances every clk_core cycle and reports the link
as locked. The two clocks share a reference, so the distance cannot drift. The read side compares the synchronized
write pointer with its own in every cycle. A change of more than one entry from the acquired distance is a slip:
``slip`` pulses for one cycle, the link drops lock and acquires again. A single lost or extra ``rx_clk`` edge moves
the distance by one entry, inside this tolerance, so the link stays locked and its latency changes by one cycle.
From the response to element 0's header on, the channelizer's marker check catches such a shift (section Frame
alignment and checks).

The word register that hands each word to the channelizer sits behind its own clk_core gate, which the run enable
opens, so between runs it holds its last word.

.. list-table:: Latency from the receive pins to the channelizer input
   :header-rows: 1
   :widths: 30 14 56

   * - Step
     - Cycles
     - Notes
   * - Capture and write
     - 1
     - Both edges sampled beside the pins, the word written into the storage at the next rising edge
   * - Pointer distance
     - 2
     - The entry is read when the write pointer is 3 entries past it
   * - Pointer synchronizer
     - 2 or 3
     - Fixed at acquisition by the ``rx_clk`` phase, constant until the next reset or slip
   * - Word register
     - 1
     - Storage word registered in clk_core, which is the channelizer's input
   * - Total
     - 6 or 7
     - The pair ratios cancel any delay that stays fixed through a run

Frame alignment and checks
~~~~~~~~~~~~~~~~~~~~~~~~~~

The die sends the words in the slot order N, E, S, W, with frame bit B on every N word and frame bit A on the N word
of sample 0 of each 32-sample frame. It frames continuously and takes its frame phase from the pilot. The sequencer
pulses ``run_start`` when the measurement begins (the interface specification, section Round trip), once the link is
locked, and from then on a pointer slip aborts the run. The channelizer ignores A in the
``run_start`` cycle and the 15 cycles after it, because the gated FIFO may still hold words from before the run, one
of which could carry an old marker. The words written before the storage was enabled again leave the FIFO within
about 11 cycles of the run start. The channelizer then aligns its slot counter and its sample counter (0 to 31) to
the first word with A set.

The first A must come within ``1 + R + L`` cycles of element 0's ``element_start`` (section Frame tags), that is
within 104 cycles at the largest R and L. The sequencer counts these cycles, and a first A that comes later, or none,
is a missing marker.

From then until the measurement ends, with the last word of element 63's last frame, the channelizer checks every
word. B must be set exactly on the N slot, and A exactly on the N slot of sample 0. It also checks the word after the
last one, which must be the next frame's N word with A and B set, since the die keeps its frame phase after the pilot
stops. That word starts no frame. A missing, extra or misplaced marker, or a missing word while aligned, pulses
``marker_error`` in the next cycle. The sequencer takes a pointer slip as a slip during the measurement and in the
cycle after it, and a marker error also in the second cycle after it, when the check of the word after the
measurement reports. The run aborts with SLIP and ABORTED and the link acquires again. B catches a one-word slip within four words, and the
check of the word after the measurement catches one in the last four words, which the pointer check alone would miss
because such a slip moves the distance by only one entry. After a marker error the channelizer drops its alignment,
discards the frames inside its pipeline and stays idle until the next ``run_start``.

Frame tags
~~~~~~~~~~

The channelizer raises ``frame_start`` in the cycle a frame's A word is at its input, combinationally from the
word, and takes the tag of that frame from the sequencer in the same cycle. The tag travels with the frame to the
accumulator on all its 128 bins. Bit 7 of the tag means accumulate, bit 6 first, and bits 5:0 are the element.

The sequencer numbers the frames of element e by the ``frame_start`` pulses since its ``element_start``, with
``j = 0`` for the first pulse after it. Frames 2 to DWELL + 1 are accumulated, and frame 2 is also the first.
The header response (``j = 0``) and the settling frame (``j = 1``) are not accumulated.

The die returns frame j of element e with its A word at the receive pins R cycles after period j of element e
starts at the transmit pins, with R fixed in a run (the interface specification, section Round trip). With the one
cycle from ``element_start`` to the pins and the receive latency L of 6 or 7 cycles, frame 0 starts at the
channelizer ``1 + R + L`` cycles after ``element_start``. At the largest R of 96 that is at most 104 cycles, inside
the element's first period with 24 cycles to spare. The count therefore always starts at the header response, and
the previous element's last frame starts at least 24 cycles before ``element_start``.

The same sum sets the smallest R. If ``run_start`` is high in cycle 0, the blanking covers cycles 0 to 15, and
element 0's ``element_start`` is in cycle 4. Its header response enters the channelizer in cycle ``5 + R + L``,
which is at least 16 for L = 6 only when R is at least 5. A marker of the die's old framing that reaches the pins
before the pilot starts (cycle 5) enters the channelizer by cycle 11, inside the blanking with 4 cycles to spare.
The die keeps A at 0 from the start of the pilot until the header response.

Channelizer arithmetic
----------------------

The channelizer is a radix-2 single-path delay feedback transform with decimation in frequency, 5 stages and
N = 32, with the four neighbors interleaved word by word. The feedback delays are 64, 32, 16, 8 and 4 words. The
first is ``u_delay_line``, whose word holds I in ``[12:0]`` and Q in ``[25:13]`` (the upper bits are 0), and the
others are flip-flops. The reference model does exactly the following.

* Input I and Q (12 bits) are sign-extended to 18 bits. All data are 18-bit two's complement. For inputs within
  plus or minus 2047 no stage overflows, so there is no scaling between stages.
* Stage s (s = 1 to 5) has the span ``h = 32 >> s``. For each pair ``a = x[m]`` and ``b = x[m + h]``, m = 0 to h - 1
  in each block of 2h samples, the upper output is ``a + b`` and the lower is ``(a - b) * W(m, 2h)`` with
  ``W(m, L) = exp(-j 2 pi m / L)``.
* Stages 1 to 3 (L = 32, 16, 8) use twiddles quantized to 16-bit Q1.14, ``wr = round(16384 cos(2 pi m / L))`` and
  ``wi = round(-16384 sin(2 pi m / L))``, rounding half to even. The product is
  ``re = (dr*wr - di*wi + 8192) >> 14`` and ``im = (dr*wi + di*wr + 8192) >> 14``, with full-precision intermediates
  and ``>>`` an arithmetic shift (floor).
* Stage 4 (L = 4) multiplies by 1 for m = 0 and by -j for m = 1 (``re = di``, ``im = -dr``), exactly. Stage 5 (L = 2)
  multiplies by 1.
* The outputs leave in bit-reversed order. ``out_bin`` carries the true bin index ``k = bitreverse5(position)``.

Bin k then equals the DFT ``X[k] = sum over n of x[n] exp(-j 2 pi n k / 32)`` of the frame's samples of one neighbor,
up to the twiddle rounding, where n counts samples from the A word. The output gives at most one bin a cycle, with
the four directions interleaved, and ``busy`` is high while any frame is inside the pipeline. The 128 bins of a
frame leave 137 to 264 cycles after its A word is at the channelizer input.

The RTL does not carry 18 bits throughout. It widens the data from 12 bits at the input to 18 bits at the output,
one bit in each butterfly and one in the first twiddle multiply. A 12-bit input keeps the magnitude of every value
after stage s below ``2^s * 2048 * sqrt(2)``, so no width can overflow and the results equal the model's.

Accumulation in block floating point
------------------------------------

A bank word has 39 bits: ``[38:36]`` exponent E (0 to 7), ``[35:18]`` mantissa I and ``[17:0]`` mantissa Q, both
18-bit signed. Its value is ``(I + jQ) * 2^E``. Bank d at address ``e * 32 + k`` holds the sum of bin k over the
accumulated frames received from neighbor d while element e transmits, which is C(e→neighbor_d(e)) at bin k scaled
by DWELL. The scale cancels in the solver's ratios.

For each tagged bin (18-bit i and q):

* If the tag says first, the word becomes ``{E = 0, i, q}`` without a read. Every run therefore overwrites every word
  it uses, and the banks need no clearing.
* Otherwise the old word ``{E, mI, mQ}`` is read and ``t = m + (bin >>> E)`` is formed for I and Q, with an arithmetic
  (floor) shift and a 19-bit sum.
* If either t lies outside -131,072 to 131,071 and E is below 7, then ``E' = E + 1`` and ``m' = t >>> 1`` for both I
  and Q. If E is 7, each part is clamped to the 18-bit range and ``overflow`` pulses. The sequencer then sets OVERFLOW
  and aborts the run.
* Otherwise ``E' = E`` and ``m' = t``.

Each bank is touched at most once every four cycles, because the four directions are interleaved, and no address
repeats within a frame of 128 cycles, so the read-modify-write never meets itself.

The DWELL limit follows from the largest bin. By the bound in section Channelizer arithmetic, one frame's bin
reaches at most ``32 * 2048 * sqrt(2) = 92,682`` in either part. At DWELL 128 the sum reaches at most
``128 * 92,682 = 11,863,296``, and at E = 7 the word holds ``131,071 * 2^7 = 16,777,088``, which leaves a factor of
1.41 (3.0 dB). A full-scale coherent bin would saturate after ``16,777,088 / 92,682 = 181`` frames, so 128 is the
largest power of two below that. No input at the pins therefore reaches the overflow rule. It remains as a guard
against a wrap, which would flip the sign of one side of a pair, and the accumulator's unit test covers it.

Solver
------

The solver works one bin at a time, k = 0 to 31. Each bin gets a propagated start, SWEEPS damped sweeps and a
normalization pass, all made of the same update. Section Solver fixed point gives the exact arithmetic.

Pairs
~~~~~

For element e and each direction d whose bit is set in e's neighbor mask, with neighbor n, the pair is
``b = C(e→n) = bank_d[e * 32 + k]`` and ``a = C(n→e) = bank_opposite(d)[n * 32 + k]``. The 4-bit neighbor mask is
decoded from the row and column. Bit d is set when the neighbor in direction d exists, so corner elements have two
pairs, edge elements three and the others four. The words of a missing pair are read at a wrapped address and
ignored. From release 1.2 the element mask removes more pairs (section Element mask).

Each update considers a set of pairs, which each pass below defines. A considered pair is usable when its a word is
not zero and ``|a|^2 >= FLOOR * 2^16``, where ``|a|^2`` is the exact integer ``(aI^2 + aQ^2) * 4^E`` of the full
block-floating-point value. A zero a word is therefore never usable, also at FLOOR 0. A considered pair that is not
usable is weak. It is not used, and it sets WEAK_PAIR. Only considered pairs are checked, so with SWEEPS at 0 only
the pairs that propagation considered are checked, and the pairs of element 0, which propagation never updates,
are not checked at all. With SWEEPS at 1 or more every present pair is checked.

Update
~~~~~~

The update of element e over its usable pairs is::

    u(e) = sum over the pairs of conj(a_n) * b_n * x(n)  /  sum over the pairs of |a_n|^2

Each update takes 8 complex multiplies, the four pair products ``conj(a_n) b_n`` and the four products with the
neighbors' estimates. The denominator comes from a magnitude-square unit (two at three pipelines) and one pipelined
reciprocal per update, outside the multiply pipelines. An update whose denominator is 0, which includes an update
without a usable pair, has no result, and the element keeps its estimate.

An update reads the banks in two cycles. The first reads the four a words, bank d at
``neighbor(e, d XOR 2) * 32 + k``, and the second the four b words, ``e * 32 + k`` on all banks.

Start by propagation
~~~~~~~~~~~~~~~~~~~~

The grid is bipartite, so plain Jacobi keeps a checkerboard error that flips its sign every sweep. The solver
therefore starts each bin from estimates propagated along the grid, which are exact for consistent data, and damps
the sweeps. The start is built as follows.

1. ``x(0) = 1`` and element 0 is valid. Every other element is invalid with ``x = 0``.
2. Passes alternate forward (e = 0 to 63) and backward (e = 63 to 0), starting forward. In a pass, every invalid
   element with at least one present pair whose neighbor is valid is updated, considering the present pairs whose
   neighbor is valid at that moment. If the update has a result, the element takes it and becomes valid at once, so later elements of the
   same pass already see it.
3. Passes repeat until one sets nothing. If an element that is not excluded (section Element mask) is still
   invalid then, UNCONNECTED is set.

Each propagation update waits for the one before it to finish, since the next may need its result. A full grid is
set by the first forward pass, because every element except 0 has a valid north or west neighbor by then, and the
backward pass that follows sets nothing. Only usable pairs carry the start, so a weak or missing pair never spreads
an undefined value.

Sweeps
~~~~~~

Then SWEEPS damped Jacobi sweeps follow (0 to 15). Each sweep visits the elements in raster order, considers all
present pairs of each, reads the old estimates from one estimate file and writes the new ones to the other.
Propagation works in place on ``u_estimate_a``, the first sweep reads it, and the normalization pass reads the file
written last. The new estimate is the mean of the old estimate and the update, ``x_new(e) = (x_old(e) + u(e)) / 2``,
and an update without a result keeps ``x_old(e)``.

Elements that propagation never set read as 0 in the first sweep, and in the normalization pass at SWEEPS 0, and
are updated like the others. An element with
no usable path to element 0 stays at 0, because its usable pairs lead only to other such elements, and its taps are
0. An element that propagation missed only because its update's denominator came out as 0 (its a words too small
beside the other words of that update) may take a value in a sweep.

At three pipelines an update needs four neighbor estimates in three cycles, more than one read port gives. The
solver therefore keeps a 17-word register window of old estimates (elements e - 8 to e + 8) and reads one estimate
word per update at every pipeline count.

Element mask
~~~~~~~~~~~~

Release 1.2 adds the element mask to release 1.0. A faulty element that still transmits strongly
passes FLOOR, so through its pairs it would corrupt its neighbors' estimates, and through propagation and the sweeps
elements beyond them. MASK_LOW and MASK_HIGH (the interface specification, section Registers) exclude such
elements, and START copies them into a 64-bit shadow with bit 0 always 0. The run uses only the shadow.

An excluded element has no present pair, and the pair of element e in direction d is present only when the
neighbor exists and neither e nor the neighbor is excluded. Everything else follows from the passes as they stand:

* Propagation never updates an excluded element, because it has no present pair, so it stays invalid and reads
  as 0. Its neighbors never consider a pair with it.
* A sweep still issues its update slot, which counts for UPDATE_CYCLES, but the update considers no pair. It has no
  result, so the element keeps ``x = 0``, and every sweep writes that 0 to the file it writes.
* Normalization gives ``x(e) conj(x(0)) / |x(0)|^2 = 0``, so every tap of an excluded element is the word 0.
* WEAK_PAIR comes only from considered pairs, so no pair with an excluded element sets it.
* At the end of propagation UNCONNECTED is set when an element is neither valid nor excluded.

A mask that cuts the grid leaves each region without a usable path to element 0 at 0, with its taps at 0, and sets
UNCONNECTED, as a cut by weak pairs does. A mask that excludes every neighbor of element 0 leaves element 0 alone, so
its tap is 1.0 and all others are 0. The propagation skips an excluded element as it skips a valid one, in 2
cycles. The mask can still make the propagated start longer or shorter, as weak pairs can. Masking element 1 leaves
elements 2 to 7 to the backward pass, so each bin takes a third pass. Each sweep and the normalization still spend one slot on every element, so the sweeps, the normalization,
UPDATE_CYCLES and the throughput do not depend on the mask.

The solver looks the mask up one cycle ahead, as it looks up the valid bits. A register of four present bits is
loaded from the cursor's geometric neighbor mask and the five shadow bits of the element and its neighbors, and
the issue logic reads only that register. The lookup therefore adds no gate to the issue path. An issue already
waits one cycle after every cursor move for the valid bits, and the present bits come at the same edge.

Normalization and taps
~~~~~~~~~~~~~~~~~~~~~~

After the sweeps each estimate is normalized to element 0, ``r(e) = x(e) conj(x(0)) / |x(0)|^2``, and written to
the tap table at ``e * 32 + k``. The tap is therefore element e's gain ratio relative to element 0's. The pass is one
more update per element, with the single pair ``a = x(0)``, ``b = x(e)`` and a neighbor estimate of 1, and it reads
no bank. The tap word has the bank word's layout with the value ``(I + jQ) * 2^E / 2^14``, where E is the smallest
exponent from 0 to 7 at which the mantissas fit 18 bits. An update without a result gives a tap of 0, so all taps of
the bin are 0 if ``x(0) = 0``. The normalization never sets WEAK_PAIR. The tap of element 0 is 1.0 within one LSB, 16384 or, for about 1% of the values of
``x(0)``, 16385.

The estimates are complex with 18-bit I and Q in Q3.14 (1.0 is 16384). The solver writes one tap per issue slot, in
element order, so never in two consecutive cycles. The tap port carries each write through two registers to the
table, where it always wins the port, and drops ``tap_ready`` in the one cycle whose request would meet the write.
Outside reset ``tap_ready`` is therefore never 0 for two cycles in a row. An abort returns the solver to idle at
the next edge and drops every update in flight with its writes. A tap already handed to the tap port is still
written, and the taps already written stay in the table.

Solver fixed point
------------------

The reference model defines the solver's arithmetic, and the RTL matches it bit for bit at one, two and three
pipelines. All values are integers and ``>>`` is an arithmetic (floor) shift. Rounding half up by s means
``((v >> (s - 1)) + 1) >> 1`` for s of 1 or more, and v itself for s = 0. Saturating to n bits clamps each part on
its own to ``-2^(n-1)`` to ``2^(n-1) - 1``.

An estimate is stored in the estimate files as ``{28'b0, I, Q}``. A considered pair d of an update of element e,
with neighbor n, has ``a = bank_(d XOR 2)[n * 32 + k] = (Ea, aI, aQ)``, ``b = bank_d[e * 32 + k] = (Eb, bI, bQ)``
and x, the estimate of n. The update goes through these steps.

1. Magnitude: ``S = aI^2 + aQ^2``, exact and unsigned (36 bits).
2. Usable: a considered pair is usable when ``S != 0`` and ``S >= FLOOR * 2^(16 - 2 Ea)``, which is exactly
   ``|a|^2 >= FLOOR * 2^16`` on the full value. In the normalization pass the floor is not applied, and a pair is
   usable when ``S != 0``.
3. Group scale, over all considered words, usable or not. The common exponent C is the largest Ea or Eb. The width
   of a word is ``E + w``, where w is the fewest bits of two's complement that hold both I and Q (1 when both parts
   are 0 or -1, 18 when a part is below -65,536 or at least 65,536). Wa is the largest width of the a words less C,
   Wb the same for the b words, and the product window is ``t = max(0, Wa + Wb - 18)``, 0 to 18.
4. Pair product, on the raw mantissas: ``Pr = aI bI + aQ bQ`` and ``Pi = aI bQ - aQ bI`` (conj(a) b, 37 bits,
   exact). With the shift ``s = 2C - Ea - Eb + t`` (0 to 32), each part of p is P rounded half up by s and
   saturated to 18 bits. The window keeps ``|P / 2^s|`` at most 2^17, so the saturation only acts on +2^17.
5. Neighbor product: ``qr = pr xr - pi xi`` and ``qi = pr xi + pi xr`` (37 bits, exact).
6. Sums over the usable pairs: the numerator N is the sum of q (39 bits signed, without overflow), and the
   denominator D the sum of ``S >> (2 (C - Ea))`` (38 bits unsigned).
7. If D = 0 the update has no result. This includes an update without a usable pair.
8. Reciprocal: L is the position of D's leading one (0 to 37), and ``n = (D << (37 - L)) >> 21`` is D normalized to
   17 bits, from 2^16 to 2^17 - 1. With ``i = n[15:9]``, ``f = n[8:0]`` and ``c = 128 + i``, two tables of 128
   entries hold ``T0[i]``, the quotient ``(2^24 (2c + 1) (c + 1) - 2^22) / ((2c + 1) c (c + 1))`` rounded half up
   (at most 131,071), and ``T1[i]``, the quotient ``2^24 / (c (c + 1))`` rounded half up (at most 1,016). T1 is the
   slope of the chord of ``2^24 / x`` over c to c + 1, and T0 the chord's value at c lowered by half its sag. The
   reciprocal ``R = T0[i] - ((T1[i] f + 256) >> 9)`` has 17 bits and lies within -1.9 to +1.95 of ``2^33 / n``.
9. Numerator normalization: h is the number of redundant sign bits that both 39-bit parts of N share (0 to 38, and
   38 when N = 0), and ``Nn = (N << h) >> 21`` for each part (18 bits, truncated).
10. Scale: ``F = h + L - t - 4``, and for each part ``M = Nn R`` (36 bits signed). The 25-bit result U is

    * for F < 0, 0 when M = 0 and otherwise +2^24 - 1 or -2^24 by the sign of M;
    * for F = 0, M saturated to 25 bits;
    * for F of 1 or more, M rounded half up by F and saturated to 25 bits, which gives 0 from F = 37 on.

U is the update u(e) of section Update in Q14 (1.0 is 16384). The passes use it as follows.

* Propagation: ``x(e)`` is U saturated to 18 bits.
* Sweep: with u the U saturated to 18 bits, ``x_new(e) = (x_old(e) + u + 1) >> 1`` for each part, the mean rounded
  half up. An update without a result gives ``x_new(e) = x_old(e)``.
* Normalization: one considered pair with ``a = (0, x(0))``, ``b = (0, x(e))`` and the neighbor estimate
  ``(16384, 0)``, without the floor. The tap word's E is the smallest of 0 to 7 at which ``U >> E`` fits 18 bits in
  both parts, and its mantissas are ``U >> E``. U has 25 bits, so E = 7 always fits. An update without a result gives
  the tap word 0.

The model's own checks give the accuracy. On consistent data from random gains (plus or minus 3 dB per element,
full-scale bank words) at SWEEPS 0 the taps lie within 6.5 LSB per unit of tap magnitude of ``16384 x(e) / x(0)``
on each of 10,000 data sets, seeds 1 to 10,000 of the solver unit test's generator, with a median of 3.32 LSB
(``tests/unit/solver/accuracy.py``).
With 2% noise the rms tap error falls with every sweep, from 0.173 at SWEEPS 0 to 0.154 at SWEEPS 6.

Throughput
----------

An update takes 8 complex multiplies, so with ``SOLVER_PIPES`` pipelines one update is issued every 8, 4 or 3 cycles
for 1, 2 or 3 pipelines, and sweeps never stall. The bank reads fit at every count. Each single-port bank gives two
words per update, so even at three cycles per update a bank is busy in at most two cycles of three.

UPDATE_CYCLES reports the core cycles from the first to the last update issued in the most recent complete sweep.
It is loaded when the last update of a sweep is issued, and the 8 slots that fill the estimate window come before
the first update, so they do not count. A sweep has 64 updates and so 63 intervals, which gives 504, 252 or 189
cycles. The sign-off goal takes ``cycles * pipes - (pipes - 1) * (pipes - 2) / 2`` with ``cycles = UPDATE_CYCLES / 63``
and requires at most 8, which holds exactly at 8, 4 and 3 cycles.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 44 30

   * - Clock
     - Period
     - Source
     - Sinks
   * - clk_core
     - 1.000 ns
     - Port ``clk_core``, from the converter PLL
     - All core logic and all eight macros
   * - tx_clk
     - 2.000 ns
     - Generated on port ``tx_clk``, clk_core divided by 2
     - None inside the block
   * - rx_clk
     - 1.000 ns
     - Port ``rx_clk``, same reference as clk_core but unknown phase, so asynchronous
     - DDR capture and FIFO write side
   * - reg_clk
     - 10.000 ns
     - Port ``reg_clk``, asynchronous
     - Register port handshake side

Mode ``func`` uses these periods. Mode ``shift`` runs every clock at 10 ns (``tx_clk`` at 20 ns) with ``scan_en`` and
``test_mode`` at 1. Both modes are timed at SS (0.63 V, 100 C) and FF and checked at TT.

The transmit side has no divided clock inside. Seven clk_core flip-flops of one kind sit beside the west pins. One
toggles every cycle while the pilot runs and drives ``tx_clk``, and six send one DDR half-word each cycle, so every
pin switches on a clk_core edge. The constraints put the generated clock on the ``tx_clk`` port, so the port
carries its own clock at the boundary, and time ``tx_data`` against it on both edges.

The crossings are the receive FIFO pointers (Gray, 2 flops), the run enable into ``rx_clk`` (2 flops) and the
register handshake (request level into clk_core and acknowledge level into ``reg_clk``, 2 flops each). Its data
cross as qualified data. The register port loads ``reg_we``, ``reg_addr`` and ``reg_wdata`` into its own ``reg_clk``
registers when it launches the request level and holds them until the next launch, and the core takes them with the
request. The sequencer's read data register is loaded only by an access, never by a reset, and an acknowledge level
that the core raised before a core reset stays up through the reset until the request level falls, so the read data
is stable while the acknowledge crosses.

Clock gating and power
----------------------

Idle standard-cell power must be at most 15% of full-load power. Idle means all clocks running, no run, no register
access and no tap request. Full load is the calibration run of the testbench's workload. To meet it, at least 90% of
the clk_core flip-flops sit behind gates in the first two levels of the tree.

The tree is built as the ``clk_core`` port, a root buffer at the pin, a trunk to the center, one ICG per group and
the tree below each gate. Each gate's enable is "the group has work this cycle or a write or result is pending for
it", ORed with the unit's reset copy so that the synchronous reset reaches the flip-flops behind it. The gates'
test enable is ``scan_en``. The flow adds no gates.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Gate group
     - Enabled while
   * - Transmit side
     - The pilot runs, and one cycle after it to drive the pins to 0
   * - Pilot generator
     - The pilot runs
   * - Channelizer
     - The measurement runs or a frame is inside the pipeline
   * - Accumulator slice N, E, S, W
     - A bin of its direction or a solver read is in the slice
   * - Solver
     - The solve runs or a tap write is pending
   * - Register file (sequencer)
     - A register access is performed (the read-data register sits behind this gate)
   * - Tap port
     - A tap request or a solver tap write is pending
   * - Receive word register (``link_rx``)
     - The run enable is set, from START to the end of the measurement
   * - Free-running branch
     - Always. Sequencer state, ``tap_ready``, synchronizers, reset copies and the FIFO read pointer.

The free-running flip-flops also sit behind a gate, one that is always enabled, so every branch has the same depth.
They are a few hundred of about 10,000 flip-flops. The receive FIFO storage is gated in ``rx_clk``. A project
script counts the flip-flops behind a gate at level one or two, and another computes idle and full-load
standard-cell power from the activity of an idle run and of the workload run.

The transmit branch is built earliest, at about 290 ps at SS, so that clock-to-output and the pin buffer keep the
``tx_clk`` pin within 420 ps. The other branches land between 290 and 350 ps.

Resets
------

Each clock domain has its own active-low reset pin, ``core_rst_n``, ``rx_rst_n`` and ``reg_rst_n``. Each is asserted
asynchronously at a reset synchronizer and released through its two flip-flops. ASAP7 scan flip-flops have no reset
pin, so each unit keeps a registered copy of its reset and resets all its other flip-flops synchronously from it.
No flip-flop outside the synchronizers has an asynchronous reset. With ``test_mode`` at 1 the synchronizers are
bypassed and the pins act directly.

A falling reset pin is not synchronized, so the copy may be set at the first or only at the second edge. The gate
latches pass the enable in the low phase that follows, and every flip-flop then takes its reset value at the next
edge. No pipeline has to drain, because all flip-flops of a domain are reset in the same cycle, and the crossings
are level handshakes that resume from whatever level the other side holds.

.. list-table:: Minimum reset lengths (other clocks running)
   :header-rows: 1
   :widths: 14 18 68

   * - Reset
     - Minimum
     - Why it is long enough
   * - ``core_rst_n``
     - 16 clk_core cycles
     - The copy is set by edge 2, the gate latches open in the low phase after it, every flip-flop is reset by
       edge 3, and the macros see no access from edge 4 on. The clk_core synchronizers have no reset and hold fresh
       values of the write pointer and the register request after 2 edges. That is 4 cycles of need and 12 of
       margin.
   * - ``rx_rst_n``
     - 16 rx_clk cycles
     - The copy is set by edge 2, and the write pointer and the FIFO storage (its gate opens in reset) are reset by
       edge 3. The capture flip-flops only sample the pins and need no reset. The write pointer must then stand
       still for at least 4 clk_core cycles for the read side to see a slip, and it stands still for the whole
       reset.
   * - ``reg_rst_n``
     - 4 reg_clk cycles
     - The copy is set by edge 2 and the flip-flops are reset by edge 3. The reg_clk side has no gate, and its
       acknowledge synchronizer tracks the core's level throughout.

After a pin rises, the synchronizer releases at the second edge and the copy at the third, so the units run
normally from the fourth edge (the second in test mode).

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Every clk_core flip-flop returns to reset, including the registers and status. A run stops, the pilot stops
       with ``tx_clk`` low, and the macros keep their contents (a solve cut short leaves a mix of old and new taps).
       The receive side keeps running, its storage gate closes, and the read side acquires again after the reset.
       An access waiting at the register port is performed after the reset.
   * - ``rx_rst_n``
     - The FIFO storage and the write pointer return to reset. The read side sees the
       stopped pointer as a slip and drops LINK_LOCKED. During the measurement the run aborts with SLIP and
       ABORTED, and otherwise the link only acquires again once the reset ends. Registers and taps are untouched.
   * - ``reg_rst_n``
     - Only the reg_clk side of the register port returns to reset. An access already handed to the core is
       performed there once but not acknowledged. The port takes a request only on a rising edge of ``reg_req``, so
       a request held high through the reset is never taken. Registers, runs and taps are untouched.

While the logic behind a port is in reset the port accepts no transfer. During a core reset ``tap_ready`` and
``tap_rvalid`` are low, the core performs no register access, and the transmit pins are held at 0. During a register
port reset ``reg_ack`` is low. Received words are dropped while either receive domain is in reset. The exact edges
at the pins are given in the interface specification, section Resets at the ports.

Floorplan
---------

The core is as tall as a 2048x39 macro plus a halo of 8 rows above and below, ``166.60 + 2 * 2.16 = 170.92 um``,
which holds 633 rows of 0.27 um. The first and last rows stay empty, because a rail on the die's edge can take no
via to the straps, so the rows span 170.37 um. The macros cover ``5 * 3,387 + 3 * 234 = 17,637 um2`` (20.33 x 166.60
and 8.36 x 28.00).

The width comes from the frozen design as first routed (run route-2): its standard cells take 8,449 um2 and its tap
cells 239 um2, with scan flip-flops, port and repair buffers, the clock tree and the hold buffers included. With the
macros that is 26,325 um2, and at 52% utilization the core takes ``26,325 / 0.52 = 50,625 um2``, which is
``50,625 / 170.37 = 297.1 um`` wide on the site grid. The die is 297.1 x 170.91 um, 50,778 um2. The floorplan check
holds utilization to 52% within 2 points either way, since later runs move the buffer count by a few hundred cells.

The columns follow the data from west to east. A macro keeps a 2.16 um halo on each side that faces logic, so the
eight such halos take 17.28 um, and ``u_bank_w`` and ``u_tap_table`` abut back to back. Macros and channels take
133.65 um, and the logic columns share the remaining 163.46 um in the proportion 60 : 44 : 23.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Column
     - Width (um)
     - Contents
   * - West logic
     - 77.2
     - ``link_rx`` and ``link_tx`` at the pins, pilot generator, channelizer and ``u_delay_line``
   * - ``u_bank_n``, MY
     - 20.33
     - Pins face east
   * - Channel A
     - 16
     - Accumulator slices and read capture for north and east
   * - ``u_bank_e``, R0
     - 20.33
     - Pins face west
   * - Solver
     - 56.6
     - Solver, ``u_estimate_a``, ``u_estimate_b``, clock root
   * - ``u_bank_s``, MY
     - 20.33
     - Pins face east
   * - Channel B
     - 16
     - Accumulator slices and read capture for south and west
   * - ``u_bank_w``, R0
     - 20.33
     - Pins face west
   * - ``u_tap_table``, MY
     - 20.33
     - Back to back with ``u_bank_w``, pins face east
   * - East logic
     - 29.6
     - Tap port, register port and sequencer

Channels are at least 14 um wide so that their rows get tap cells. The solver writes taps across the south bank,
channel B and the west bank on M5 to M7, through two pipeline registers. A script places the macros by name on the
row and track grid.

.. list-table:: Pin edges, in order from north to south (west and east) and from west to east (south)
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Ports
   * - West
     - ``rx_rst_n``, then the receive group ``rx_data[11]`` to ``rx_data[6]``, ``rx_clk``, ``rx_frame``, ``rx_data[5]``
       to ``rx_data[0]``, then the transmit group ``tx_data[5]`` to ``tx_data[3]``, ``tx_clk``, ``tx_data[2]`` to
       ``tx_data[0]``
   * - East
     - The tap group ``tap_valid``, ``tap_ready``, ``tap_addr[10:0]``, ``tap_rvalid``, ``tap_rdata[38:0]``, then the
       register group ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr[7:0]``, ``reg_wdata[31:0]``,
       ``reg_ack``, ``reg_rdata[31:0]``, buses from the most significant bit
   * - South
     - ``clk_core`` at the middle of the solver column, then ``core_rst_n``, ``test_mode``, ``scan_en``,
       ``scan_in[9:0]`` and ``scan_out[9:0]`` toward the east

Each link's clock pin sits in the middle of its group so that the lane wires are short and alike. The edges carry
22 (west), 130 (east) and 24 (south) pins. The pin order of both links is a hand-off deliverable.

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails, an M8 and M9 mesh, and M7 straps that join the two. M8 (0.8 um every 5.4 um a net)
and M9 (1.6 um every 10.8 um a net) carry no signal, and the supply pins are the M9 straps. Signals use M2 to M7.
Static drop must stay within 3% of the supply, 21 mV, on each rail, with 6 mW for each 2048x39 macro and 2 mW for
each 64x64 macro added to the cells' power.

The rails run east to west, like M8, so they need a north-south layer to reach the mesh. A stack from a rail
straight up to M9 cannot pass an M8 strap of the other net, and each 0.8 um M8 strap covers three rails along
their whole length. M8 straps 0.1 um wide between the rails let such stacks pass, but in a trial on the 297.1 um
floorplan ``check_power_grid`` found every rail and bank pin below the M2 to M9 and M4 to M9 stacks unconnected. The rails therefore stack up to
M7 straps (0.288 um), the only supply straps on a signal layer, and the M7 straps cross M8.

.. list-table:: M7 supply straps
   :header-rows: 1
   :widths: 22 30 48

   * - Where
     - Straps
     - Why
   * - Logic columns
     - VDD every 14.4 um, VSS 3.6 um east of each
     - Rails need a north-south layer under M8
   * - 2048x39 banks
     - The core straps that cross them
     - Their M4 pins run east to west and need a crossing layer
   * - 64x64 register files
     - Their own, every 2.4 um a net
     - 7.5 mW in 8.36 um, narrower than the M9 pitch

Route-2 had a core strap pair every 7.2 um, and its detailed routing spent 1 h 42 min on 16,418 markers in M2 and
M3 around the stacks from the rails. The pitch of the core straps trades those stacks against drop. A bank's M4
pins span 20.23 um, so it lies under a strap of each net only if a net's straps are at most 19.9 um apart. A
multiple of 2.4 um keeps every core strap over a register file on one of the file's straps of its own net.

.. list-table:: Core strap pitch on route-2's placement, worst static drop per net
   :header-rows: 1
   :widths: 20 26 27 27

   * - Pitch (um)
     - Stacks from the rails
     - VDD
     - VSS
   * - 7.2
     - 15,260
     - 7.7 mV (1.10%)
     - 6.1 mV (0.87%)
   * - 9.6
     - 11,019
     - 7.8 mV (1.12%)
     - 12.4 mV (1.77%)
   * - 14.4
     - 7,662
     - 14.1 mV (2.01%)
     - 13.2 mV (1.89%)
   * - 19.2
     - 6,323
     - 19.2 mV (2.74%)
     - 12.4 mV (1.77%)

The pitch is 14.4 um. It halves the stacks and leaves 7 mV of the 21 mV budget for a new placement, where 19.2 um
would leave 1.8 mV. The 297.1 um floorplan has 8,040 stacks from the rails at 14.4 um against 15,576 at 7.2 um.
Global routing of route-2's placement without pin access had no overflow with either pitch, and at 14.4 um M3,
M5 and M7 had 4.6%, 5.2% and 4.7% more tracks after derating.

.. list-table:: Static drop by part on route-2's placement (mV)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Part
     - VDD, 7.2 um
     - VDD, 14.4 um
     - VSS, 7.2 um
     - VSS, 14.4 um
   * - Register files
     - 7.7
     - 7.7
     - 6.1
     - 6.1
   * - Banks
     - 1.1
     - 2.1
     - 1.3
     - 2.6
   * - Other cells
     - 5.1
     - 14.1
     - 5.2
     - 13.2

The register files keep their own straps, so their drop does not change. The worst cells sit beside a macro, where
the nearest strap of their net lies over the macro or its halo, so that their rails reach the mesh only at the next
strap on the other side.

The figures come from the grid comparison on route-2's final database. Its supply wires and every signal wire
were removed, each grid was rebuilt with ``flow/pdn.tcl``, and ``analyze_power_grid`` ran with the sign-off run's
power for each instance (82.6 mW), the platform's layer resistances (M8 0.336 and M9 0.356 ohm a square) and each
net fed over all of its M9 straps. Route-2's own grid read 1.10% and 0.87% there, against sign-off's 1.14% and
0.89%, which takes 0.401 ohm a square on M8 and M9.
On the placement of the 297.1 um floorplan (``make place``, before the clock tree), with the same power for the
54,565 instances that share a name with route-2's (77.3 mW), the worst drop was 1.01% (VDD) and 0.91% (VSS) at
7.2 um, and 1.10% and 0.91% at 14.4 um.

Scan
----

There are 10 chains. Chains 0 to 7 hold the clk_core flip-flops, chain 8 the rx_clk flip-flops (falling-edge ones
first) and chain 9 the reg_clk flip-flops. The chains are stitched by placement after global placement and shift at
100 MHz. SDFHx1 has only a QN output, so the polarity of each chain is recorded with it. No chain ends on the first
stage of a synchronizer. The scan ports exist in the RTL, with ``scan_out`` tied low until insertion.

Within a chain the flip-flops behind one clock gate stay together, ordered by location, and the groups follow each
other west to east. Flip-flops behind different gates see different clock insertion delays, and a shift hop has no
logic to absorb the difference, so a hop crosses from one gate's branch to another only where a group ends.

The case analysis that holds ``scan_en`` low in function also hides it from repair, so placement builds its tree by
location: 24 scan enable pins to each leaf buffer and 8 buffers to each buffer above, up to one root buffer that the
port drives.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Path
     - Budget
   * - clk_core logic
     - 1000 ps less 30 ps uncertainty, the 5% derate and about 130 ps of flip-flop clock-to-output and setup at SS,
       which leaves about 800 ps. The RTL is pipelined so that placed slack at SS is within 50 ps before repair.
   * - Bank read to capture register
     - 218 ps clock-to-output (240 ps with the 10% derate), up to 70 um of wire and the setup of the capture
       register. ``1000 - 30 - 240 - 35 (setup) - 15 (5% derate)`` leaves about 680 ps for the wire and its
       buffers.
   * - Capture register to solver operand
     - A full cycle for the wire from the channel to the solver column, with no select on the way
   * - Tap port
     - 450 ps outside on inputs and 400 ps on outputs, so the input and output registers sit at the east pins and
       the table's output is registered before the output register
   * - Register port
     - 4 ns outside on inputs and outputs of a 10 ns cycle
   * - Receive
     - Data valid 170 ps either side of each ``rx_clk`` edge at the pins, with 30 ps of lane skew
   * - Transmit
     - Every pin within 120 ps of the ``tx_clk`` edge at the pins, and within 40 ps across the 7 pins
   * - clk_core tree
     - 80 ps skew, 350 ps insertion, 420 ps to the ``tx_clk`` pin, with the transmit flip-flops at about 290 ps

The receive window is derived at the capture flip-flops. Let Δ be the clock arrival minus the data arrival, both
from the pins. Setup needs ``Δ >= -170 + 30 + t_setup`` and hold needs ``Δ <= 170 - 8 - t_hold``, so Δ must lie
within about plus or minus 140 ps before the flip-flops' own setup and hold, and within 30 ps across the 13 lanes.
The capture flip-flops sit beside their pins on a short local ``rx_clk`` tree to keep Δ small and alike.

The ``tx_clk`` arrival of 420 ps is about 290 ps of insertion, 90 ps of clock-to-output and 40 ps of pin buffer and
wire. Because the seven flip-flops are of one kind and see the same clock, their pins stay within 40 ps of each
other, well inside the 120 ps at the pins.

The receive and transmit budgets count from the clock at the pin. The tap and register budgets count from the mean
clock arrival at the registers. The library set is LVT, RVT and SLVT, with at most 35% SLVT cells.

clk_core tree
~~~~~~~~~~~~~

The tree has four parts, each an SLVT buffer or gate:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Part
     - Cells and place
     - Share of the 350 ps at SS (route-2, extracted)
   * - Root
     - Two BUFx12f, one for the register tree and one for the macros, at the ``clk_core`` pin on the south edge
     - 58 ps to the root's input when the builder had put it 125 um north of the pin, about 15 ps at the pin
   * - Trunk
     - Two levels of BUFx12f and a BUFx8 ahead of each gate, with the builder's delay chains on the small branches
     - 60 to 90 ps to the gates
   * - Gates
     - Thirteen ICGx4, one per enable, placed at their registers; the free-running gate is RVT
     - about 20 ps
   * - Leaves
     - Clusters of up to 10 registers within 20 um, up to six levels of BUFx4 to BUFx12f under the channelizer's
       and solver's gates (2,932 and 2,964 registers); each macro pin has a BUFx8 of its own
     - 120 to 175 ps

The channelizer's and solver's trees set the insertion delay: they are the deepest, and their registers spread over
the west column, the solver column and channel B, up to 100 um from their gate. The builder balances the other
branches to its own estimate of those two trees, which runs 20 to 60 ps above the timer's, so the flow trims each
small branch's delay chain after the tree until it ends with them, and no more than 25 ps before them. A budget of
350 ps therefore needs the two large trees to end by about 340 ps, which leaves 10 ps to spare. On route-3 and route-4 they
ended at 346.0 ps at SS, with skew 60.6 ps and the ``tx_clk`` pin at 410.5 ps, because the solver's registers spread
into channel B and the east column.

Skew is set by the spread inside the two large trees, about 30 ps extracted, and by the early branches. The
transmit branch runs 55 ps ahead of the large trees on the placement estimate, so that the ``tx_clk`` pin stays near
400 ps, and the leaves that end more than 55 ps before the large trees get one more buffer. That bounds skew at
about 60 ps, 20 ps inside the 80 ps budget.

The ``tx_clk`` pin sees the transmit flip-flops' clock plus about 50 ps of clock-to-output of the SLVT SDFHx1, the
pin's inverter and buffer and about 20 ps of wire, so the transmit branch must end by about 300 ps for the pin to stay
10 ps inside 420 ps. The free-running branch is RVT at its gate because its 107 registers were the earliest on
route-2, 264 ps against a median of 310 ps.

Verification
------------

The Python reference model is bit-exact to the RTL for the channelizer, the accumulator and the solver. It writes
the test cases, with the expected taps, that the testbench plays. A unit test for each of these units compares the
RTL with the model bit for bit: the channelizer's bins and marker checks, the accumulator's bank words including the
saturation and the overflow pulse, which no input at the pins reaches, and the solver's taps at one, two and three
pipelines, on cases with missing, weak and zero pairs and unconnected elements. The solver's test also checks the
model: the propagated start alone comes within a few LSB of the known gains on noise-free data, and the error falls
every sweep on a noisy case.

The self-checking testbench plays the front-end die from a case. It answers the pilot with the neighbors' samples,
checks the header and half-word order, reads the tap table through the tap port and compares it with the model, and
drives the register port. Its runs are:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - What it does
   * - workload
     - A sustained calibration run whose taps are checked. It prints ``FIGURE update_cycles`` (UPDATE_CYCLES / 63)
       and ``FIGURE solver_pipes`` (from the ID register) and gives the activity for power.
   * - resets
     - Each reset alone and all together at the minimum length, from a random state, in mid-traffic and in each
       cycle of a transfer between clocks, then an access in the first cycle after each reset ends
   * - gaps
     - Idle gaps of every length modulo 8 between runs, and core and receive resets alone between runs, checking
       that the latency from the receive pins to the channelizer input is 6 or 7 cycles and constant
   * - frame
     - Frame markers moved by one to three slots from the previous run, an old marker left in the FIFO at START,
       and round trips of 5 and 96 cycles
   * - weak
     - All corners and edges, a zero pair, a pair below the floor and a group of elements cut off from element 0
   * - overflow
     - DWELL 128 with full-scale coherent bins, which must not overflow. The saturation rule itself is left to the
       accumulator's unit test, since no input at the pins reaches it.
   * - shadow
     - Writes of DWELL, SWEEPS and FLOOR and a START during a run, checking the taps and START_IGNORED
   * - taps
     - Tap reads in every cycle during the solve and none at all, both checking the table
   * - slip
     - A pointer slip and a one-word slip during the measurement, a slip outside a run, and two partial runs with
       ``rx_clk`` 10 ps after ``clk_core``, 20 ps of edge jitter and one lost ``rx_clk`` cycle between them, in
       which the link must keep its lock at both acquisition distances
   * - abort
     - ABORT during the measurement and the solve, START with ABORT in one write, and ABORT when idle

The project's own scripts cover the rest. A four-state simulation (Icarus) checks that no control output is unknown
after reset, a scan shift simulation of the layout netlist passes a pattern through every chain, a simulation over
16 ``rx_clk`` phases and with edge jitter measures the receive latency from the pins to the channelizer, the clock
script reports skew, insertion, the ``tx_clk`` arrival, lane skew and clock-pin slew at every corner and mode, and
further scripts report the gated flip-flop share, the idle and full-load power ratio, the SLVT share and the
utilization.

RTL freeze
----------

The RTL is frozen at commit ``a7a36fa``, the last change to ``rtl/``, which the first full pass through layout and
sign-off was run on. From then on an RTL change needs a reason from a report, a review or a failing test, recorded
in ``runs/`` or in the design review.

Measured results
----------------

Run route-4, ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of ``709e2ae`` with 8 threads, passed
sign-off and every own check, and the release run of release 1.0 (commit ``853f859``, ``--release``) rebuilt the
same final database and passed the release bars. Route-4's figures against this specification's limits:

.. list-table::
   :header-rows: 1
   :widths: 34 22 30 14

   * - Figure
     - Limit
     - Route-4
     - Margin
   * - Setup at SS, hold at FF (sign-off)
     - 0 ps
     - 9.9 ps and 3.3 ps
     - 9.9 and 3.3 ps
   * - Slew, clock slew at TT (sign-off)
     - 320 ps, 60 ps
     - 292.9 ps, 57.8 ps
     - 27.1 and 2.2 ps
   * - ``clk_core`` insertion and skew at SS
     - 350 ps, 80 ps
     - 346.0 ps, 60.6 ps
     - 4.0 and 19.4 ps
   * - ``tx_clk`` pin at SS
     - 420 ps
     - 410.5 ps
     - 9.5 ps
   * - Port skew at SS, ``clk_core`` and ``rx_clk`` (sign-off)
     - 50 ps
     - 25.8 and 36.3 ps
     - 13.7 ps
   * - Receive lane skew, transmit pin skew at SS
     - 30 ps, 40 ps
     - 2.3 ps, 25.2 ps
     - 27.7 and 14.8 ps
   * - Receive latency
     - 7 cycles
     - 5.99 to 7.00 cycles
     - 0 cycles
   * - Gated flip-flops in the first two levels
     - 90%
     - 99.97%
     - 9.97 points
   * - Idle over full-load standard-cell power (TT)
     - 15%
     - 12.56% (2.00 of 15.94 mW)
     - 2.44 points
   * - Static drop, VDD and VSS (sign-off)
     - 3%
     - 2.05% and 1.29%
     - 0.95 points
   * - Utilization, SLVT share
     - 52 +- 2%, 35%
     - 51.41%, 11.27% of 58,560 cells
     - 1.41 and 23.7 points
   * - Die
     - 50,280 to 51,290 um2, 170.6 to 171.3 um tall
     - 297.108 x 170.91 um, 50,779 um2
     - inside

The README's targets table gives every target with its measuring script, and ``runs/route4.rst`` the worst path of
each mode and corner.
