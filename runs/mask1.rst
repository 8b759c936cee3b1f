Run mask-1: release 1.2 laid out from synthesis
================================================

Mask-1 is the first layout of release 1.2, the element mask and the six interface repairs, and the first in which
the patched design goes through the whole flow instead of an ECO on release 1.0's database. The RTL and constraints
are those of commit ``5e573e1`` (``eco/mask.patch`` and ``eco/repair.patch`` applied to a copy in
``build/eco/src/``); the bench commit after it changes no stage input, so the stamps held. It ran with 8 threads in a
build folder that started empty on this machine, ``make build/eco/src/build/flow/6_final.gds`` from synthesis to
GDS, then ``make mask-signoff-run SIGNOFF_ARGS=--record`` and ``make mask-checks`` on its final database.

Flow
----

The stages took 77 minutes, 49 of them in detailed routing, while release 1.0's own build ran beside them for part
of the time::

    flow: synth done in 168 s
    flow: place done in 286 s
    flow: cts_repair done in 290 s
    flow: groute done in 384 s
    flow: droute done in 2935 s
    flow: eco done in 136 s
    flow: final done in 293 s

Synthesis gave 54,714 cells, and 59,574 standard cells were placed (release 1.0: 53,262 and 58,560). Detailed
routing went from 16,255 markers to 0 in 18 passes. The ECO stage swapped one cell for hold and left two macro
input pins of ``u_tap_table`` under its 10 ps margin, at 6.0 and 6.1 ps.

Sign-off
--------

``make mask-signoff-run SIGNOFF_ARGS=--record`` ended::

    SIGNOFF PASS lugano_cal_mask: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup is 9.7 ps at SS (``u_accumulator.u_slice_north.sum_i[17]``), hold 6.0 ps at FF, the worst slew 260.9 ps at
SS, the clock slew at TT 34.4 ps, port skew 37.6 ps (``rx_clk``), and the static drop 1.95% on VDD and 1.69% on VSS.
The frozen check found no change of ports, pins, pin order or outline against release 1.0's final database. DRC,
LVS, equivalence, the RTL comparison, gate-level simulation (24 runs), the bench (17 items), coverage and mutants
passed. The record check wrote 22 figures into ``runs/signoff.csv`` and compared none.

Own checks
----------

``make mask-checks`` passed the floorplan check, the reset simulation, the scan flush of all ten chains, gating
(99.97%), the cell shares (SLVT 11.61% of 59,574 cells, utilization 51.74%) and the receive latency (5.99 to 7.00
cycles). The power ratio read 13.84% idle, but it read the extraction at about the time that mask-2's final stage
rewrote it, so that figure may mix both layouts. The clock report failed three figures at SS::

    FIGURE clk_core_insertion slow func 356.9 350.0 FAIL
    FIGURE clk_core_skew slow func 112.3 80.0 FAIL
    FIGURE tx_clk_pin_arrival slow func 436.3 420.0 FAIL
    FIGURE clk_core_skew fast func 87.7 80.0 FAIL

The lane skew (1.7 ps), the transmit pin skew (29.1 ps) and the clock-pin slews passed.

Cause
-----

OpenROAD sessions on mask-1's final database and extraction at SS traced the clock paths, and the own clock report
was run on the placement estimate of the tree databases of mask-1 and of release 1.0. These sessions are not part of
the flow. They show three separate faults of the tree:

- The 65 latest sinks are solver registers (``u_solver.valid``, ``u_solver.cursor``) behind the solver's gate. The
  gate's driver ``clkbuf_leaf_2_clk_core`` carries the builder's dummy load ``clkload3`` and sits 30 um from the
  gate. Its stage takes 53.4 ps against 38.2 ps for the same stage on release 1.0, and the gate's output is at
  179.6 ps against 167.3 ps.
- The earliest sinks are the clock pins of ``u_bank_s`` (244.6 ps), ``u_delay_line``'s write clock (246.5 ps) and
  ``u_bank_w`` (274.3 ps), against a median register at 325.4 ps. The builder balances the macros on a tree of their
  own, and the trim of the clock tree repair stage touches only branches that end late.
- The transmit flip-flops are clocked at 319.5 ps (release 1.0: 297.1 ps). The trim aims the transmit branch 55 ps
  ahead of the large trees on the placement estimate, which it reached (324.0 ps against 329.8 ps), but the
  branch's route through ``delaybuf_44_clk_core`` runs a 110 um wire that the estimate underrates.

On the placement estimate of mask-1's tree database, removing the dummy loads above the solver's and the
channelizer's gates moved those trees 9 to 12 ps earlier, each BUFx4 ahead of a macro's clock buffer added about
23 ps, and driving the transmit gate from its leaf buffer's input moved the transmit flip-flops 33 ps earlier.
These became ``eco/layout.patch`` and run mask-2.

Noticed and left
----------------

The scripts' delay-buffer counts in ``flow/cts.tcl`` and the trim's 55 ps aim in ``flow/trim.tcl`` were set on
release 1.0's tree; they are release 1.0's frozen scripts and stay as they are, and the patch adds its corrections
after them.
