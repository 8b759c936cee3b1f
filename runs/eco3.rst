Run eco-3: the slew stage on eco-2's routed database
====================================================

Eco-3 adds the ``eco-slew`` stage (``eco/slew.tcl``) after eco-2's routing, to mend the one net that eco-2 left
over the slew limit. It ran at commit ``7dc4242`` on a copy of eco-2's build folder, in a clone of the repository,
with 8 threads: eco-2's routed database became the route stage's output (``eco_3_route.odb``), as the stage's make
rules now name it, and ``make eco`` ran the slew stage and the frozen flow's timing ECO, fill, extraction and GDS
stages. Then ``signoff run signoff/lugano_cal_mask.toml --only electrical,slack,clocks,frozen,lvs,goals,drc`` (into
``build/signoff/mask_eco3/``) and ``make eco-checks`` ran on its final database. The other sign-off checks (rtl,
equiv, bench, coverage, mutants, routing, ir, power, gatesim and the rest) did not run on it; the logic is eco-2's
but for nine buffers. It is not a sign-off and not a run from a clean checkout.

Slew stage
----------

The stage extracted the routed wires and found 9 nets within 20 ps of the 320 ps limit at SS, before the frozen
timing ECO's flavor swaps (``build/eco/src/build/flow/reports/eco_slew.txt``), the worst the shadow register
``u_sequencer.exclude[22]``'s net at 384.7 ps. Each got a BUFx4 beside its driver for the loads more than 10 um
away (one or two loads each); only the nine buffers moved, by at most 7.9 um. The incremental route took 1 h 25 min
on 8 threads and 8 passes (297 markers after the first, then 90, 99, 20, 20, 1, 1, 0), the whole stage 5,073 s, and
ended with 621,514 vias.

The frozen flow's final session then read 9.02 ps of setup, 5.39 ps of hold and no pin over the slew limit
(``build/eco/src/build/flow/reports/final_timing.txt``).

Results
-------

The partial ``signoff run`` ended::

    SIGNOFF FAIL lugano_cal_mask (not signed off): 4 passed; failed: slack, electrical, goals; not run: lock,
    design, bench, ... record

Slack and electrical passed every item but their pending rows, for eco-1's hold miss and eco-2's slew miss, under
which nothing fails any more: the commit that ran still had both rows. Both rows are removed. Goals failed because a
partial run measures none of the bench's, the die's and the power figures that the goals read. Frozen, LVS, clocks
and DRC (258 rules, no marker; GDS and database agree) passed.

.. list-table::
   :header-rows: 1
   :widths: 36 18 18 16

   * - Figure
     - Eco-2
     - Eco-3
     - Limit
   * - Slew, worst at SS (``signoff run``)
     - 335.3 ps, 4 pins over
     - 297.6 ps, none over
     - 320 ps
   * - Setup at SS, hold at FF and TT (``signoff run``)
     - 5.1, 6.8, 17.7 ps
     - 9.0, 6.8, 17.7 ps
     - 0
   * - Clock slew at TT, port skew (``signoff run``)
     - 59.6, 38.1 ps
     - 59.7, 40.8 ps
     - 60, 50 ps
   * - Cells added, removed, resized, moved; nets rerouted (``signoff run``, frozen)
     - 1,875, 335, 1, 0; 3,090
     - 1,884, 335, 1, 0; 3,092
     - goals
   * - ``clk_core`` insertion, SS (``make eco-checks``)
     - 360.0 ps
     - 362.5 ps
     - 350 ps
   * - ``clk_core`` skew, SS and FF
     - 73.9 and 59.8 ps
     - 76.4 and 60.4 ps
     - 80 ps
   * - ``tx_clk`` pin arrival, SS; transmit pin skew; receive lane skew
     - 411.5, 26.2, 2.3 ps
     - 411.5, 26.3, 2.3 ps
     - 420, 40, 30 ps
   * - SLVT share, utilization
     - 11.36%, 51.79%
     - 11.35% of 60,109, 51.79%
     - 35%, 52 +- 2%

The reset simulation, gating depth (99.97%), the scan flush, the floorplan check and the receive latency (5.99 to
7.00 cycles) passed. The power ratio read 12.86% (2.06 of 16.05 mW). ``make eco-views`` built all 13 views from the final
database in 332 s; its LEF is byte for byte equal to release 1.0's.

What is left
------------

One target is missed: ``clk_core`` insertion, 362.5 ps at SS against 350, at the shadow register
``u_sequencer.exclude[24]``. Its cause is eco-2's (``eco2.rst``, Own checks): coupling from new wires on the old
clock trunk of the sequencer's register gate, and the gate's second root buffer. The slew stage's own routing added
2.5 ps. Skew (76.4 ps against 80), the clock slew at TT (59.7 ps against 60) and the port skew (40.8 ps against 50)
pass with less margin than on release 1.0.

Layout
------

``scripts/layout_picture.py`` drew eco-3's final database (``build/eco/src/build/flow/6_final.odb``), cells
colored by unit as in ``route.png``; the new sequencer registers sit with the sequencer's cells on the east edge.

.. image:: eco3.png
