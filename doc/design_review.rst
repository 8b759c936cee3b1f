Lugano-CAL design review
========================

Rows R1 to R13 are the faults found when concrete cases were worked through the plan before any design work, and
rows S1 to S4 were found later by reading the plan. Every adopted fix is part of the specification. Row F1 is an RTL
change after the freeze, and it gives the report line that is its reason. Rows E1 to E5 are the faults found when the
element mask of release 1.1, a functional ECO, was reviewed the same way from the statement of work and the changed
specification, before its RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - The receive FIFO's write side was gated between runs while the read side, aligned once after the receive
       reset, kept advancing. After an idle gap of N cycles the pointer distance at the next run was
       ``(3 - N) mod 8``, so six of the eight gap lengths gave a latency of 8 to 11 cycles or an immediate slip.
     - high
     - Both pointers run on ungated clocks and only the storage is gated. The offset is acquired after a reset of
       either domain, the distance is checked every cycle, and a slip aborts the run and makes the link acquire
       again.
     - Testbench runs gaps (every gap length modulo 8, latency at each ``rx_clk`` phase) and resets (core and
       receive resets alone between runs)
   * - R2
     - The 13 DDR lanes deliver 26 bits a cycle but the FIFO word had 24, so ``rx_frame`` reached no unit. With a
       latency of 6 or 7 set at each reset, half of all resets rotated the neighbor slots and made every tap wrong.
     - high
     - The FIFO word has 26 bits with both frame bits, and the channelizer aligns its slot and frame counters to
       the marker at each run start.
     - Testbench runs frame (marker moved by one to three slots from the previous run) and workload
   * - R3
     - Clock gates that open only on a write, a request or the run enable pass no edge during reset, so the
       synchronously reset flip-flops behind them (register file, ``tap_ready``, ``tap_rvalid``, FIFO storage) kept
       their power-up state. A core reset in mid-run could leave a valid tap write in a closed pipeline.
     - high
     - Every gate is enabled while its unit's reset copy is set, and ``tap_ready`` runs free. The minimum reset
       lengths cover the synchronizer, the registered copy, the gate latch and the longest handshake.
     - Four-state reset simulation, with no control output unknown. Testbench run resets, each reset alone at its
       minimum length in mid-traffic, then an access in the first cycle after it.
   * - R4
     - The update as planned had no divider. With 8 multiplies it scaled each estimate by the mean of
       ``|C(n→e)|^2``, so the true solution was not a fixed point (1.9 dB of error per sweep in a worked case).
     - high
     - The least-squares form, with the sum of ``|C(n→e)|^2`` as denominator from a magnitude-square unit and one
       reciprocal per update outside the multiply pipelines
     - The solver's unit test with known gains. Testbench run workload, taps checked against the model.
   * - R5
     - Plain Jacobi on the bipartite 8x8 grid has an eigenvalue of exactly -1 (the checkerboard pattern). That part
       of the error never decays, and the ratio of two elements alternates between 1 and r^2. The next eigenvalue is
       0.954, so 1% needs about 97 sweeps (0.79 ms).
     - high
     - Damped sweeps (the mean of the old estimate and the update), a start propagated along the grid from
       element 0, and normalization to element 0 before the taps
     - The solver's unit test: on noise-free data the propagated start alone comes within a few LSB of the known
       gains, and on a noisy case the error falls every sweep
   * - R6
     - Edge elements read other elements' words. Element 7's east pair read element 8's slots, element 0's north pair
       wrapped to element 56, and row 7's south estimates wrapped to row 0. Missing slots gave 0/0 or random ratios
       that the sweeps spread over the whole bin, and a real pair of tiny magnitude divided by nearly zero.
     - high
     - A 4-bit neighbor mask from row and column, a floor on ``|C(n→e)|^2`` with the WEAK_PAIR status bit, and an
       element with no usable pair keeps its estimate.
     - Testbench run weak (all corners and edges, a zero pair, a pair below the floor) and the solver's unit
       test
   * - R7
     - The transmit flip-flops were the sinks farthest from the root. With the tree balanced to about 320 ps,
       clock-to-output and the pin buffer put the ``tx_clk`` pin at about 436 ps, over the 420 ps limit.
     - high
     - The transmit branch is built earliest, at about 290 ps at SS, from the root buffer at the ``clk_core`` pin,
       with its own trunk, LVT flip-flops and strong pin buffers.
     - Clock script, which reports the ``tx_clk`` pin arrival at every corner and fails the sign-off build above
       420 ps
   * - R8
     - The throughput goals let two pipelines run at 4.5 cycles per update and put no bound on the pipeline count.
     - high
     - One goal on ``cycles * pipes - (pipes - 1) * (pipes - 2) / 2`` of at most 8, which allows exactly 8, 4 and 3
       cycles, and one goal on the pipeline count from 1 to 3
     - Testbench run workload, whose FIGURE lines the sign-off goals judge
   * - R9
     - DWELL had no range. A full-scale coherent bin saturates the 3-bit exponent after 181 frames, and the next add
       wraps the mantissa and flips the sign of one side of a pair.
     - medium
     - DWELL is 1 to 128. The accumulator saturates, and an exponent overflow sets the sticky OVERFLOW bit and
       aborts the run.
     - Testbench run overflow (DWELL 128 at full scale, no overflow). The saturation and the overflow pulse, which
       no input at the pins reaches, are covered by the accumulator's unit test.
   * - R10
     - A write of DWELL or SWEEPS during a run changed the count of the element being measured, giving pair ratios
       that do not cancel (+1.9 dB and -4.1 dB in a worked case). A START while busy had no defined outcome.
     - medium
     - Shadow copies are taken at START and writes take effect at the next START. A START while busy is ignored
       and flagged.
     - Testbench run shadow (writes and a START in mid-run, checking the taps and START_IGNORED)
   * - R11
     - Solver tap writes went to a table whose clock was gated by tap requests, so the writes were lost while the
       beamformer was idle.
     - medium
     - Macro clocks are never gated. The tap port's gate is also enabled while a solver write is pending, and a
       solver write wins the table's single port and drops ``tap_ready`` for that cycle.
     - Testbench run taps (reads in every cycle during the solve, and none at all, both checking the table)
   * - R12
     - The sign-off limit of 66,700 cells allows 100,050 synthesized cells, against 75,000 for the planned 50,000.
     - high, not adopted
     - The limit is meant as a ceiling at twice the planned size, because synthesis settings alone move the count
       by half. ``SOLVER_PIPES``, set after the first synthesis, brings the design to the planned size, and a project
       script reports placed cells against 50,000. The limit's comment says this.
     - Cell count of the first synthesis, kept in the run records
   * - R13
     - The sign-off limits have no goal on clock skew and insertion, so a tree with 400 ps of insertion and 120 ps
       of skew could pass sign-off.
     - medium, not adopted
     - The limits stay as they are. Sign-off's clock figures count registers only, not the macros' clock pins or
       the divided path to ``tx_clk``, so the project's clock script measures skew, insertion and the ``tx_clk``
       arrival at every corner, and the sign-off build fails on a miss.
     - Clock script in the sign-off build
   * - S1
     - The transmit link told the die neither where a sample starts nor which element transmits. Each sample has
       two rising ``tx_clk`` edges, and an element count kept by the die alone goes wrong with the first missed
       period.
     - high
     - A header period before each element's settling chirp, a whole chirp period long, whose samples carry the
       start code ``I = -2048`` and the element number in Q
     - Testbench run workload (the die model finds samples by the start code and names the element from Q) and
       frame
   * - S2
     - A one-word receive slip was not detected, because only a pointer change of more than one entry counted, and
       every later sample went to the wrong neighbor.
     - high
     - Frame bit B marks every north word and A every frame start. The channelizer checks both in every cycle of
       the measurement, and a mismatch is treated as a slip.
     - Testbench run slip (one-word slip and pointer slip)
   * - S3
     - A new run could align to an old frame marker left in the gated receive FIFO, and then tag every frame of
       the run wrongly or abort it.
     - high
     - Frame markers are ignored for the first 16 clk_core cycles after the run starts. The die keeps A at 0 from
       the start of the pilot until the header response, and the round trip is at least 5 cycles, so the response
       always arrives after that window.
     - Testbench runs frame (old marker left in the FIFO at START, round trips of 5 and 96 cycles) and gaps
   * - S4
     - Start estimates were undefined beyond a missing pair, and the sweeps repaired them slowly.
     - medium
     - The start propagates only through usable pairs, in forward and backward passes until one sets no element.
       Elements never reached keep 0, their taps are 0, and UNCONNECTED is set.
     - Testbench run weak (elements cut off from element 0) and the solver's unit test (missing, weak and zero
       pairs, unconnected elements)
   * - F1
     - Sign-off of route-2 read its worst setup path at 5.8 ps at SS, from ``u_solver.phase[3]$_SDFF_PP0_/QN`` to
       ``u_solver.b_word[2][34]$_DFFE_PP_/D`` (route-2 record, Worst paths of each mode and corner). That bit of
       the solver's slot phase reached 895 cell inputs in the synthesized netlist, through buffers up to 15 deep.
     - medium
     - Seven copies of ``phase``, one for each group of loads, rotate and reset exactly as ``phase`` does, and
       ``phase`` itself keeps the sequencing and the tags. No function changes.
     - An assertion in the solver that every copy equals ``phase`` in every cycle after reset, active in every
       testbench run, the solver's unit test and the reset simulation. Fanout and buffer depth of each copy in the
       phase copies record.
   * - E1
     - Masking element 1 leaves elements 2 to 7 to the backward pass, so each bin takes a third propagation pass
       and the solve gets longer, while the change said that a mask only shortens the propagated start and that the
       solve time does not depend on the mask.
     - medium
     - The specification says that the propagated start depends on the mask as it depends on weak pairs, and that
       only the sweeps, the normalization and UPDATE_CYCLES are independent of it.
     - Testbench runs mask and mask_shadow, which check UPDATE_CYCLES at 63 update periods on masked runs. No test
       measures the propagation time.
   * - E2
     - With element 27 masked, step 3 of the propagated start and the STATUS description of UNCONNECTED still set
       UNCONNECTED for an element that is never valid, while the element mask section said it stays clear.
     - medium
     - Step 3 and the UNCONNECTED row name only elements that are not excluded.
     - Testbench run mask (case mask_edges leaves UNCONNECTED and WEAK_PAIR clear, case mask_cut sets UNCONNECTED
       with the cut-off block's taps at 0)
   * - E3
     - With element 63 masked and "an excluded element is never updated", the last update of a sweep would be
       element 62's, so UPDATE_CYCLES could read 496 instead of 504 at one pipeline.
     - medium
     - An excluded element keeps its issue slot, which counts for UPDATE_CYCLES. Its update considers no pair and
       its estimate never changes from 0.
     - Testbench run mask (case mask_cut excludes element 63 and must read UPDATE_CYCLES at 63 update periods)
   * - E4
     - Rule 2 of the propagated start updated every invalid element with a valid neighbor, so a masked element
       next to a valid one would take an update slot with no pair in every pass.
     - low
     - Rule 2 updates an invalid element only when one of its present pairs has a valid neighbor.
     - Testbench run mask (exact taps and status of the masked cases), the solver's unit test against the model
       with masks
   * - E5
     - At SWEEPS 0 after an unmasked run, the estimate file still holds a masked element's old estimate, and only
       the first sweep was said to read never-set elements as 0, so the normalization could write a nonzero tap.
     - low
     - Every read of an element that propagation never set returns 0 in the first sweep, and in the
       normalization at SWEEPS 0.
     - Testbench run mask (case mask_reference runs at SWEEPS 0 after mask_edges left estimates of its excluded
       elements in the file, and their taps must be 0), the solver's unit test against the model with masks
