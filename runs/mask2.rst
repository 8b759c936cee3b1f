Run mask-2: release 1.2 with its clock tree corrections
=======================================================

Mask-2 adds ``eco/layout.patch`` (commit ``2d07ee9``) to mask-1: after the trim of the clock tree repair stage it
removes the dummy loads on the clock nets above the solver's and the channelizer's gates, puts two BUFx4 ahead of
the clock buffers of ``u_bank_s`` and of ``u_delay_line``'s write clock and one ahead of ``u_bank_w``'s, and drives
the transmit gate from its leaf buffer's input (``runs/mask1.rst``, Cause). It ran with 8 threads in mask-1's build
folder, from the clock tree repair stage on, since that stage's script was the only input that changed. Then
``make mask-signoff-run SIGNOFF_ARGS=--record``, ``make mask-checks`` and ``make mask-views`` ran on its final
database. The views check found that release 1.0's rule for the register fields' timing arcs (clk_core) no longer
holds, since the fields are now sampled in ``reg_clk`` registers. ``eco/repair.patch`` now requires every field to
have setup and hold arcs on ``reg_clk``, and ``make mask-views`` passed.

The clock tree repair stage printed::

    Clock: dummy load clkload3 removed
    Clock: dummy load clkload0 removed
    Clock: u_bank_s.u_macro/clk delayed by 2 buffers
    Clock: u_delay_line.u_macro/wclk delayed by 2 buffers
    Clock: u_bank_w.u_macro/clk delayed by 1 buffers
    Clock: transmit gate moved ahead of clkbuf_leaf_5_clk_core

The stages from the clock tree repair to GDS took 57 minutes, 40 of them in detailed routing, which went from
16,311 markers to 0 in 17 passes. The ECO stage left five endpoints under its 10 ps hold margin, the worst at
``u_tap_table``'s ``addr_in[6]`` (2.1 ps).

Results
-------

``make mask-signoff-run SIGNOFF_ARGS=--record`` ended::

    SIGNOFF PASS lugano_cal_mask: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make mask-checks`` passed every own check, the clock report with 88 figures::

    FIGURE clk_core_insertion slow func 348.5 350.0 PASS
    FIGURE clk_core_skew slow func 62.8 80.0 PASS
    FIGURE tx_clk_pin_arrival slow func 401.7 420.0 PASS
    FIGURE transmit_flop_clock slow func 286.0 290.0 INFO
    FIGURE clk_core_skew fast func 54.9 80.0 PASS

.. list-table::
   :header-rows: 1
   :widths: 34 14 18 18 16

   * - Figure
     - Limit
     - Mask-1
     - Mask-2
     - Predicted
   * - ``clk_core`` insertion, SS
     - 350 ps
     - 356.9 ps
     - 348.5 ps
     - 347.5 ps
   * - ``clk_core`` skew, SS / FF
     - 80 ps
     - 112.3 / 87.7 ps
     - 62.8 / 54.9 ps
     - 63 ps (SS)
   * - ``tx_clk`` pin, SS
     - 420 ps
     - 436.3 ps
     - 401.7 ps
     - 401.7 ps
   * - Setup, SS
     - 0
     - 9.7 ps
     - 20.7 ps
     -
   * - Hold, FF
     - 0
     - 6.0 ps
     - 2.1 ps
     -
   * - Slew, SS
     - 320 ps
     - 260.9 ps
     - 291.6 ps
     -
   * - Clock slew, TT
     - 60 ps
     - 34.4 ps
     - 38.5 ps
     -
   * - Port skew
     - 50 ps
     - 37.6 ps
     - 37.5 ps
     -
   * - Drop, VDD / VSS
     - 3%
     - 1.95 / 1.69%
     - 1.95 / 1.68%
     -

The prediction adds to mask-1's extracted latencies the change that the own clock report read on the placement
estimate of the two tree databases. The latest sinks are still the solver's ``cursor`` and ``valid`` registers;
the earliest are now the transmit flip-flops at SS and ``u_bank_s`` at FF. The worst setup path is in the south
accumulator slice, and the worst hold path runs from the tap port's request address into the tap table.

The other own checks read: transmit pin skew 28.0 ps, receive lane skew 1.7 ps, receive latency 5.99 to 7.00
cycles, gating 99.97%, SLVT 11.58% of 59,754 cells, utilization 51.77%, and idle power 13.76% (2.20 of 15.97 mW at TT, extracted parasitics). The reset simulation, the scan
flush of all ten chains and the floorplan check passed. ``make mask-views`` built the 13 views, and the LEF is byte
for byte the one that ``make views`` built from release 1.0's database on the same machine.

.. image:: mask2.png

``scripts/layout_picture.py`` drew mask-2's final database, with the units coloured as in the README's picture.

Noticed and left
----------------

- Insertion has 1.5 ps of margin and hold at FF 2.1 ps, thinner than release 1.0's 4.0 and 3.3 ps.
- The mutant check caught 29 of 30 mutants. The survivor is the clamp at exponent 7 in the west accumulator slice,
  the same saturation that no input at the pins reaches on release 1.0 (``runs/mutants.rst``).
- Mask-2 is not a run from a clean checkout. It continued mask-1's build folder, whose stages made from a working
  tree whose committed files matched their stamps; the copy's flow was patched by hand with the same content as
  ``eco/layout.patch`` before that patch was committed.
