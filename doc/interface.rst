Lugano-CAL interface specification
==================================

``lugano_cal`` has four interfaces. The transmit and receive links on the west edge connect it to the front-end
die, the tap read port on the east edge serves the beamformer, and the register port on the east edge serves the
host. This document defines what you see at each of them, cycle by cycle, and what happens wherever two requests
meet. How the block works inside is described in the specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 7 10 10 47

   * - Name
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk_core``
     - in
     - 1
     - \-
     - \-
     - Core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - clk_core
     - async
     - Core reset, active low. Asserted asynchronously, released through a synchronizer.
   * - ``test_mode``
     - in
     - 1
     - \-
     - static
     - 1 bypasses the reset synchronizers, so the reset pins act directly. Keep at 0 in function.
   * - ``scan_en``
     - in
     - 1
     - \-
     - static
     - Scan shift enable, also the test enable of every clock gate. Keep at 0 in function.
   * - ``scan_in[9:0]``
     - in
     - 10
     - per chain
     - rise, fall
     - Scan chain inputs. Chains 0 to 7 shift on clk_core, chain 8 on rx_clk and chain 9 on reg_clk. Chain 8
       begins with the falling-edge flip-flops, so ``scan_in[8]`` is sampled on the falling edge.
   * - ``scan_out[9:0]``
     - out
     - 10
     - per chain
     - rise
     - Scan chain outputs, one per chain
   * - ``rx_clk``
     - in
     - 1
     - \-
     - \-
     - Receive clock forwarded by the die, 1.0 GHz, center-aligned to the receive data
   * - ``rx_rst_n``
     - in
     - 1
     - rx_clk
     - async
     - Receive reset, active low. Asserted asynchronously, released through a synchronizer.
   * - ``rx_data[11:0]``
     - in
     - 12
     - rx_clk
     - both
     - Rising edge: I of the word. Falling edge: Q of the word. Two's complement.
   * - ``rx_frame``
     - in
     - 1
     - rx_clk
     - both
     - Rising edge: frame bit A. Falling edge: frame bit B.
   * - ``tx_clk``
     - out
     - 1
     - clk_core
     - rise
     - Transmit clock, 500 MHz while the pilot runs, low otherwise
   * - ``tx_data[5:0]``
     - out
     - 6
     - tx_clk
     - both
     - Pilot half-words, edge-aligned to ``tx_clk``
   * - ``tap_valid``
     - in
     - 1
     - clk_core
     - rise
     - Tap read request
   * - ``tap_ready``
     - out
     - 1
     - clk_core
     - rise
     - The block accepts a request at this edge
   * - ``tap_addr[10:0]``
     - in
     - 11
     - clk_core
     - rise
     - Tap address ``e * 32 + k`` for element e and bin k
   * - ``tap_rvalid``
     - out
     - 1
     - clk_core
     - rise
     - Tap response valid
   * - ``tap_rdata[38:0]``
     - out
     - 39
     - clk_core
     - rise
     - Tap word, valid with ``tap_rvalid``
   * - ``reg_clk``
     - in
     - 1
     - \-
     - \-
     - Register port clock, at most 100 MHz, asynchronous to clk_core
   * - ``reg_rst_n``
     - in
     - 1
     - reg_clk
     - async
     - Register port reset, active low. Asserted asynchronously, released through a synchronizer.
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - rise
     - Access request, held until ``reg_ack``
   * - ``reg_we``
     - in
     - 1
     - reg_clk
     - rise
     - 1 for a write, 0 for a read, held with ``reg_req``
   * - ``reg_addr[7:0]``
     - in
     - 8
     - reg_clk
     - rise
     - Word address, held with ``reg_req``
   * - ``reg_wdata[31:0]``
     - in
     - 32
     - reg_clk
     - rise
     - Write data, held with ``reg_req``
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - rise
     - High for one cycle when the access completes
   * - ``reg_rdata[31:0]``
     - out
     - 32
     - reg_clk
     - rise
     - Read data, valid while ``reg_ack`` is high (0 for a write), 0 in other cycles

The minimum length of each reset is given in the specification, section Resets. Hold each reset that long with the
other clocks running. The ``scan_out`` pins are tied low until the chains are stitched.

Registers
---------

Each register is 32 bits wide and ``reg_addr`` is its word address. Bits that are not listed read 0, other addresses
read 0, and writes to them and to read-only registers are ignored.

.. list-table::
   :header-rows: 1
   :widths: 7 16 10 12 55

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x4C43_02pp
     - [31:16] 0x4C43, [15:8] version 2 (1 on release 1.0), [7:0] ``SOLVER_PIPES`` (pp, 0x01 by default and in
       the built block)
   * - 0x01
     - CONTROL
     - WO
     - \-
     - [0] START, [1] ABORT. Write 1 to act. Reads return 0.
   * - 0x02
     - STATUS
     - RO, W1C
     - 0
     - Live: [0] BUSY, [1] SOLVING, [2] LINK_LOCKED. Sticky, write 1 to clear: [8] DONE, [9] START_IGNORED,
       [10] OVERFLOW, [11] SLIP, [12] WEAK_PAIR, [13] UNCONNECTED, [14] ABORTED.
   * - 0x03
     - DWELL
     - RW
     - 4
     - [7:0] chirp periods accumulated per element. The clamp acts on ``reg_wdata[7:0]``: 0 becomes 1, values
       above 128 become 128, and the upper bits are ignored, so a write of 0x105 reads back 5.
   * - 0x04
     - SWEEPS
     - RW
     - 4
     - [3:0] damped Jacobi sweeps per bin, 0 to 15
   * - 0x05
     - FLOOR
     - RW
     - 16
     - [15:0] a pair is usable when ``|C(n→e)|^2 >= FLOOR * 2^16``
   * - 0x06
     - UPDATE_CYCLES
     - RO
     - 0
     - [15:0] core cycles from the first to the last update issued in the most recent complete sweep
   * - 0x07
     - PROGRESS
     - RO
     - 0
     - [5:0] element whose pilot is being sent, [12:8] bin being solved
   * - 0x08
     - MASK_LOW
     - RW
     - 0
     - [31:0] exclude elements 0 to 31, bit i for element i. Bit 0 (element 0, the reference) reads 0 and ignores
       writes.
   * - 0x09
     - MASK_HIGH
     - RW
     - 0
     - [31:0] exclude elements 32 to 63, bit i for element 32 + i

.. list-table:: STATUS bits
   :header-rows: 1
   :widths: 8 18 74

   * - Bit
     - Name
     - Meaning
   * - 0
     - BUSY
     - A run is on, from START until DONE or an abort, including a wait for lock
   * - 1
     - SOLVING
     - The solver works on the taps
   * - 2
     - LINK_LOCKED
     - The receive link has acquired and runs at a fixed latency
   * - 8
     - DONE
     - A run completed and wrote all taps
   * - 9
     - START_IGNORED
     - A START arrived while BUSY
   * - 10
     - OVERFLOW
     - An accumulator exponent overflowed, and a run that was busy was aborted. No input within the receive
       link's limits causes it.
   * - 11
     - SLIP
     - The receive link slipped or a frame marker was wrong during the measurement (section Round trip), and the run
       was aborted
   * - 12
     - WEAK_PAIR
     - A present pair was below the floor in some bin and was not used
   * - 13
     - UNCONNECTED
     - The propagated start of some bin missed an element that is not excluded (the specification, section Start by
       propagation). Such an element with no usable path to element 0 is always missed, and its taps are 0.
   * - 14
     - ABORTED
     - A busy run ended early, by ABORT, SLIP or OVERFLOW

Release 1.2 adds the element mask, MASK_LOW and MASK_HIGH. On release 1.0 both addresses read 0 and ignore
writes. Set a bit for an element that production test found faulty. The pilot still transmits for it and the
measurement is unchanged, but the solve leaves it out. Every pair with an excluded element on either side is
treated as a missing pair, as at the grid's edge, so it is never considered, never checked against FLOOR and never
sets WEAK_PAIR. An excluded element keeps its update slots, but its estimate never changes from 0 and all its taps
are 0. UNCONNECTED is set only for an element
that is not excluded and that the propagated start missed. A run uses the mask that it sampled at START, as it does
DWELL, SWEEPS and FLOOR. If the mask cuts the grid, the elements that lose every usable path to element 0 read 0
taps and set UNCONNECTED. The sweeps and the normalization keep one update slot for every element, masked or not, so their time and
UPDATE_CYCLES do not depend on the mask. The propagated start depends on the mask as it depends on weak pairs. A core reset returns MASK_LOW and MASK_HIGH to 0 with the other
registers, and a receive reset or a register port reset leaves them unchanged.

START clears no sticky bit, so clear them before a run if you want them per run. PROGRESS and UPDATE_CYCLES keep
their last values after a run, except that the bin field of PROGRESS returns to 0 after an abort. START changes
neither field of PROGRESS. With SWEEPS at 0 a run has no complete sweep and leaves UPDATE_CYCLES unchanged. Every
START that begins a run sets BUSY and makes the receive link acquire again, so LINK_LOCKED falls for a few cycles, and the measurement begins when it rises.

Register port
-------------

Raise ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``, and hold all four until you sample ``reg_ack``
high. ``reg_ack`` is high for exactly one ``reg_clk`` cycle per access, and ``reg_rdata`` is valid in that cycle (0 for
a write). Drop ``reg_req`` in the cycle after you see ``reg_ack`` and keep it low for at least one cycle before the
next request. The port takes a request on a rising edge of ``reg_req``, that is, at the first edge that samples it
at 1 after an edge that sampled it at 0. From that edge to the edge at which you sample ``reg_ack`` at 1 there are at
most 16 ``reg_clk`` cycles, counted while neither the register port nor the core is in reset. The block takes 5 of
them, so ``n`` below is 5.

.. list-table:: A read (edges of reg_clk)
   :header-rows: 1
   :widths: 16 12 30 12 30

   * - Edge
     - ``reg_req``
     - ``reg_we``, ``reg_addr``
     - ``reg_ack``
     - ``reg_rdata``
   * - 0
     - 1
     - 0, address (held)
     - 0
     - \-
   * - 1 to n - 1
     - 1
     - held
     - 0
     - \-
   * - n (n <= 16)
     - 1
     - held
     - 1
     - register value
   * - n + 1
     - 0
     - free
     - 0
     - \-
   * - n + 2 or later
     - 1 (next access)
     - next
     - 0
     - \-

The request crosses into clk_core as a four-phase level handshake, and outside a core reset the core performs each
access exactly once. Accesses are performed in the order you issue them, so a DWELL write followed by START is used
by that run.

Tap read port
-------------

The beamformer reads the tap table through a valid/ready port on clk_core. A request is accepted at a rising edge
where ``tap_valid`` and ``tap_ready`` are both 1, and ``tap_addr`` is sampled at that edge. The response follows
exactly 4 edges later. At the fourth rising edge after acceptance you sample ``tap_rvalid`` at 1 and ``tap_rdata``
holding the table word. One request can be accepted every cycle, responses keep the order of the requests, and
``tap_rvalid`` is 0 in every cycle without a response. A request that is not accepted has no effect, and you may
change or withdraw it.

.. list-table:: Back-to-back reads with one refused cycle (edges of clk_core)
   :header-rows: 1
   :widths: 10 12 12 14 12 40

   * - Edge
     - ``tap_valid``
     - ``tap_ready``
     - ``tap_addr``
     - ``tap_rvalid``
     - ``tap_rdata``
   * - a
     - 1
     - 1
     - A0
     - 0
     - \- (A0 accepted)
   * - a + 1
     - 1
     - 0
     - A1
     - 0
     - \- (A1 refused, solver write)
   * - a + 2
     - 1
     - 1
     - A1
     - 0
     - \- (A1 accepted)
   * - a + 3
     - 0
     - 1
     - \-
     - 0
     - \-
   * - a + 4
     - 0
     - 1
     - \-
     - 1
     - word at A0
   * - a + 5
     - 0
     - 1
     - \-
     - 0
     - \-
   * - a + 6
     - 0
     - 1
     - \-
     - 1
     - word at A1

The tap word has 39 bits: ``[38:36]`` exponent E, ``[35:18]`` I and ``[17:0]`` Q, each mantissa 18-bit two's
complement. Its value is ``(I + jQ) * 2^E / 2^14``, the gain ratio of element e to element 0 at bin k. The taps of an
element with no usable path to element 0 are 0. A word that no run has written since power-up is undefined.

The table has one port, and a solver write wins it. ``tap_ready`` is 0 in the cycle whose request would meet a
solver write, one cycle for each tap written. The solver writes at most one tap in every 3 cycles, and only during
the solve, so outside reset ``tap_ready`` is never 0 for two cycles in a row. ``tap_ready`` does not depend on
``tap_valid``. The port registers its inputs at the pins and drives its outputs from registers at the pins.

Transmit link
-------------

The pilot leaves the block on six DDR lanes with a forwarded ``tx_clk``. ``tx_clk`` toggles every clk_core cycle
while the pilot runs, so it runs at 500 MHz, and it is held low otherwise. Each ``tx_clk`` edge carries one 6-bit
half-word, and a 24-bit sample takes four half-words in consecutive core cycles.

.. list-table:: One sample
   :header-rows: 1
   :widths: 16 18 66

   * - Core cycle
     - ``tx_clk``
     - ``tx_data[5:0]``
   * - c
     - rises
     - I[11:6]
   * - c + 1
     - falls
     - I[5:0]
   * - c + 2
     - rises
     - Q[11:6]
   * - c + 3
     - falls
     - Q[5:0]

The link is edge-aligned. ``tx_clk`` and the six ``tx_data`` pins switch on the same clk_core edge, and every
``tx_data`` pin switches within 120 ps of the ``tx_clk`` edge at the pins. The die therefore samples each half-word
about a quarter of the ``tx_clk`` period (500 ps) after its edge. A sample always starts on a rising edge, and the
die tells the two rising edges of a sample apart by the header.

Schedule and header
~~~~~~~~~~~~~~~~~~~

For each element e = 0 to 63 of a run, the pilot sends one header period, one settling chirp period and DWELL chirp
periods, back to back and with no gap between elements. A period is 32 samples (128 core cycles), so the run's pilot
lasts ``64 * (DWELL + 2) * 128`` core cycles.

.. list-table:: Periods of element e
   :header-rows: 1
   :widths: 16 48 36

   * - Period j
     - Samples
     - Use
   * - 0
     - 32 header samples, ``I = -2048`` (0x800), ``Q = e`` (0 to 63, zero-extended)
     - Start code and element number
   * - 1
     - Chirp
     - Settling, not accumulated
   * - 2 to DWELL + 1
     - Chirp
     - Accumulated

Chirp sample n (n = 0 to 31 in every period) has ``q = n * n mod 64``, ``I = round(2000 cos(2 pi q / 64))`` and
``Q = round(2000 sin(2 pi q / 64))``. No chirp sample has ``I = -2048``, and no Q ever equals -2048, so a half-word
pair that reads -2048 on a rising edge is always the I of a header sample. The first sample with ``I = -2048`` after
a chirp sample, or after ``tx_clk`` starts, begins the header of the element named by its Q.

``tx_clk`` first rises with I[11:6] of element 0's first header sample. After the last sample of element 63's last
period ``tx_clk`` stays low and ``tx_data`` is 0. An abort stops the pilot within a few cycles, possibly inside a
sample, and the die must discard a sample that is cut short. From then on ``tx_clk`` and ``tx_data`` are 0.

Receive link
------------

The die returns the neighbors' samples on twelve DDR data lanes and a frame lane, center-aligned to ``rx_clk``. Data
is valid at least 170 ps before and 170 ps after each ``rx_clk`` edge at the pins. Each ``rx_clk`` cycle carries one
word:

.. list-table:: One word
   :header-rows: 1
   :widths: 20 40 40

   * - ``rx_clk`` edge
     - ``rx_data[11:0]``
     - ``rx_frame``
   * - rising
     - I[11:0]
     - frame bit A
   * - following falling
     - Q[11:0]
     - frame bit B

I and Q are two's complement and must stay within plus or minus 2047. The die sends a word every ``rx_clk`` cycle,
also outside a run. A single lost or extra ``rx_clk`` edge does not unlock the link but shifts the words by one.
From the response to element 0's header on (section Round trip) the frame bits catch this and the run aborts with
SLIP and ABORTED. A shift before that response delays every word of the run alike, and the run goes on.
Outside a run the link
keeps the shifted latency until it acquires again. A second lost edge before then, or an ``rx_clk`` stopped for two
cycles or more, is a slip.

Slots and frames
~~~~~~~~~~~~~~~~

While element e transmits, the words come in the repeating slot order N, E, S, W, each slot carrying the sample
received by e's neighbor in that direction. Four words carry one sample of each neighbor, so a 32-sample frame is
128 words. The content of a slot whose neighbor does not exist is free.

.. list-table:: Frame bits in one frame
   :header-rows: 1
   :widths: 18 16 16 16 16 18

   * - Word
     - 0
     - 1, 2, 3
     - 4
     - 5, 6, 7
     - 8 to 127
   * - Slot, sample
     - N, 0
     - E, S, W, 0
     - N, 1
     - E, S, W, 1
     - and so on
   * - A
     - 1
     - 0
     - 0
     - 0
     - 0
   * - B
     - 1
     - 0
     - 1
     - 0
     - 1 on N only

B is 1 on every N word and A is 1 on the N word of sample 0 of each frame. The die frames continuously and takes
its frame phase from the pilot. From the rising ``tx_clk`` edge that starts a run's pilot until the response to
element 0's header it sends A = 0, and B is free, so the first A after the pilot starts marks that response. From then on it keeps
the phase, also after the pilot stops, until the next run's pilot starts. Outside a run the I and Q content of the
words is free.

Round trip
~~~~~~~~~~

The die returns frame j of element e with its A word at the receive pins R core cycles after period j of element e
starts at the transmit pins, that is, after the rising ``tx_clk`` edge that carries I[11:6] of the period's first
sample. R lies between 5 and 96 and stays fixed through a run. Frames that reach the pins before the response to
element e's header carry element e - 1. The die returns DWELL + 2 frames for each element, 64 times in a run.

The measurement begins when the run's pilot starts, once LINK_LOCKED has risen, and ends with the last word of
element 63's last frame. During the measurement a change of the link latency by more than one word aborts the run
with SLIP and ABORTED.
From the response to element 0's header on, the block also checks the frame bits of every word, and of the word
after the last one, which must be the next frame's N word with A and B set. The response to element 0's header must
arrive within the largest R, 96 cycles. A first A that comes later, or none, and a missing, extra or misplaced A or
B abort the run with SLIP and ABORTED, and the link acquires again.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Tap read and solver write in the same cycle
     - The solver write takes the table and ``tap_ready`` is 0 in that cycle. The read is accepted later.
   * - Tap read of an address that the solver writes while the read is in flight
     - The response is the old or the new word. The order is free.
   * - Tap read during the solve, any address
     - The word that the table holds when the read reaches it, from this run or an earlier one
   * - Register read during a run
     - Returns live values (BUSY, SOLVING, LINK_LOCKED, PROGRESS) and the sticky bits set so far
   * - DWELL, SWEEPS, FLOOR, MASK_LOW or MASK_HIGH written during a run
     - Accepted, and read back at once. The running run keeps its shadow copies, taken at its START, and the new
       value takes effect at the next START. This holds during the measurement and during the solve.
   * - STATUS write of 1 during a run
     - Clears the sticky bits written with 1. If an event sets a bit in the same cycle as its clear, the bit ends
       set.
   * - START while BUSY
     - Ignored, and START_IGNORED is set
   * - START that meets the end of a run
     - Either ignored with START_IGNORED or starts a new run. Read STATUS to see which.
   * - START and ABORT in one write
     - ABORT wins. START is ignored and not flagged.
   * - ABORT while BUSY
     - The run stops and ABORTED is set. During the solve, the taps already written stay.
   * - ABORT while not BUSY
     - No effect, and nothing is flagged
   * - Slip and overflow in the same cycle
     - Both SLIP and OVERFLOW are set, with ABORTED
   * - Slip outside the measurement (idle or solve)
     - LINK_LOCKED drops and the link acquires again. No flag is set and a solve continues.
   * - Register access during a core reset
     - Not acknowledged. It is performed after the core reset ends and acknowledged once (see Resets at the ports).
   * - Register access during a register port reset
     - Not taken. Keep ``reg_req`` low during the reset.
   * - Register access during a receive reset
     - Served normally. LINK_LOCKED reads 0 until the link acquires again.
   * - Tap read during a core reset
     - Refused, ``tap_ready`` is 0

Resets at the ports
-------------------

Edges below are counted from the reset pin's change, edge 1 being the first rising edge of the domain's clock after
it. A reset pin that changes close to an edge may take effect one edge later, which the counts include.

Core reset
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Behavior
   * - Tap read port
     - Responses that you sample at edges 1 and 2 after ``core_rst_n`` falls are delivered, and one at edge 3 may be
       lost. From edge 4 until the core leaves reset, ``tap_ready`` and ``tap_rvalid`` are 0, and requests accepted at
       edges 1 to 3 get no response. After ``core_rst_n`` rises, ``tap_ready`` is 1 again when you sample it at edge
       5, or at edge 6 if the rise met an edge (edge 3 in test mode).
   * - Register port
     - The core performs no access while in reset. An access in flight when the core reset begins is acknowledged
       once. Its effect before the reset is cleared by the reset, and it may be performed once more after the reset
       ends. A read returns the register's value from before the reset or from after it. A request waiting during the reset is performed after it, within 16 ``reg_clk`` cycles of the core
       leaving reset. To know the state after a core reset, wait for ``reg_ack`` before you assert ``core_rst_n``, or
       write the registers again after it.
   * - Transmit link
     - From edge 4 after ``core_rst_n`` falls, ``tx_clk`` and ``tx_data`` are 0 until a new run.
   * - Receive link
     - Words are dropped. After the core reset, LINK_LOCKED rises when the link has acquired, a few cycles later.

Receive reset
~~~~~~~~~~~~~

While ``rx_rst_n`` is low the block takes no words. The write pointer stops, which the core side sees as a slip
within a few cycles: LINK_LOCKED drops, and a run in its measurement aborts with SLIP and ABORTED. The link acquires
again once the reset ends and words flow.

Register port reset
~~~~~~~~~~~~~~~~~~~

Keep ``reg_req`` low while ``reg_rst_n`` is low. A request held high through the reset is never taken, so drop it
and raise it again. An acknowledge that you sample at edges 1 to 3 after ``reg_rst_n``
falls completes an earlier access and is valid. From edge 4 until the port leaves reset, ``reg_ack`` is 0. An access
that was waiting when the reset began may have been handed to the core. If so, the core performs it once (a write
takes effect) but it is not acknowledged, and it is never repeated. The port keeps ``reg_we``, ``reg_addr`` and
``reg_wdata`` from the edge at which it launches the request, one edge after it takes ``reg_req``, so such an access
is performed with the fields you drove then, whatever the pins carry during the reset. After ``reg_rst_n`` rises you may raise
``reg_req`` in the first cycle. The port takes it from edge 3 after the rise (edge 4 if the rise met an edge), and
the 16-cycle latency counts from there.
