Own checks on bad inputs
========================

Each check that the project writes was run once on an input that must fail it. The lines below are the checks' own
output.

Floorplan and scan check (``make check-floorplan``)
  With ``u_bank_e`` flipped to MY and the ``rx_clk`` and ``tx_clk`` pins swapped in a scratch copy of the placed
  database, it exited 1 with 9 failing checks.

Four-state reset simulation (``make reset-sim``)
  With the core reset held for one cycle instead of 16 (``--core-cycles 1``)::

      reset_sim: FAIL core_reset_end tap_rvalid is x, the reset holds it at 0
      reset_sim: FAIL core_reset_end tx_clk is x, the reset holds it at 0
      reset_sim: FAIL core_reset_end tx_data is xxxxxx, the reset holds it at 0
      RESET SIM FAIL

  A missing ``iverilog``, an older ``iverilog`` that cannot elaborate the RTL, and a time-out each failed too.

Cell share (``make cell-share``)
  ``--slvt-limit 10`` gave ``FAIL SLVT share 15.83% exceeds 10%`` and ``--utilization 56`` gave
  ``FAIL utilization 51.91% outside 56 +- 2%``; a cell of an unknown flavour in a scratch copy gave
  ``FAIL 1 cells of INVx1_ASAP7_75t_SRAM, whose threshold voltage flavour is unknown``. Each exited 1.

Flow through placement (``make place``)
  On a scratch copy, a port name that matches nothing, missing output delays on the tap port, overlapping register
  files and a disconnected VDD pin each stopped the flow.

Top-level bench (``make bench``)
  One tap bit flipped in a case file gave a tap mismatch, one received sample changed gave tap mismatches, and a
  missing case file stopped the run with ``case file ... missing``.

Unit tests (``make unit``)
  The channelizer and accumulator tests failed on each of ten planted faults (rounding constants, a twiddle index,
  the marker blanking length, a missing flush, gate enables, the exponent step and the saturation value); the
  control units' runner fails on each of its eleven planted faults; the solver test fails with ``--corrupt 77``.

Clock and lane figures (``make clock-report``)
  On the placed database, before the tree, insertion came out at 16,979.6 ps and the clk_core clock-pin slew at
  32,968 ps, both FAIL, exit 1. A limits file naming a lane pin that does not exist (``rx_data[12]``) gave
  ``session error: no port rx_data[12]``; one naming ``tx_data[5]`` as the forwarded clock gave ``no generated clock
  has its source at tx_data[5]``; one without its transmit table gave ``lack transmit.pin_skew_ps, pins``; a missing
  database gave ``no database``; a copy of the functional SDC with a 60 ps clock-path transition limit failed the
  clock-tree slew. Each exited 1.

Gating depth (``make gating-depth``)
  A scratch copy of the placed database with the solver's and the channelizer's flip-flops moved onto ``clk_core``
  (5,840 clock pins) gave 15.03%, FAIL, exit 1. A missing database and a clock port that reaches no flip-flop
  (``--clock scan_en``) failed too.

Idle power ratio (``make power-ratio``)
  A missing netlist gave FAIL, exit 1. With the gating of the solver and the channelizer bypassed in a scratch copy,
  the same activity gave a ratio of 56.5%, over the limit; that case was computed through the script's own
  functions, not by a full run.

Scan flush (``make scan-flush``)
  A chains record with chain 3's length raised to 860 and chain 5's polarity flipped gave
  ``FAIL chain 3 records length 860 but lists 859 flip-flops`` and
  ``FAIL chain 5: every bit arrives after 859 cycles, inverted against the recorded true``. A netlist with two cells
  of chain 0 swapped passed at the output but failed the position check with
  ``FAIL chain 0: 2 of 859 flip-flops out of their recorded scan position``. A netlist with one cell of chain 9
  skipped gave ``FAIL chain 9: every bit arrives after 24 cycles, 1 cycle early against the recorded length 25``.
  With no ``verilator`` on the path it gave ``FAIL verilator is not on PATH``. Each ended with ``SCAN FLUSH FAIL``,
  exit 1.

Receive latency (``make rx-latency``)
  With one extra pipeline stage at the pins (``--define EXTRA_STAGE``) the latency reached 8.000 cycles, and on a
  copy of the RTL with mutant 15 of the mutant check it read 7.25 cycles at one acquisition and 6.25 at the next at
  the same phase. Both exited 1.
