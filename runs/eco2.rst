Run eco-2: element mask ECO, clock placement and repair fixes
=============================================================

Eco-2 is the second run of the element mask ECO (release 1.1) from release 1.0's final database. ``make eco``,
``make eco-signoff-run`` and ``make eco-checks`` ran on a working tree at commit ``df14a54`` (the eco-place stage
and the fixes below) with 8 threads, in the build folder of release 1.0's release run, as eco-1 did, so that no
stage of release 1.0 ran again. The synthesis and cone stages kept eco-1's results, since their inputs did not
change. It is not a run from a clean checkout.

What changed after eco-1
------------------------

Eco-1 (``eco1.rst``) missed ``clk_core`` insertion and skew, hold, slew and the port buffer check. Each cause got a
fix before this run:

- Clock placement (``eco/place.tcl``). Each new register is seeded among the registers of one leaf of its own tree,
  the nearest to where its data put it that still has room, with at most an even share of the tree's new registers
  on one leaf. The new logic is then seeded again between the registers' new places and its old neighbors, and
  legalized. A leaf with more than six new registers gets a sister buffer of its driver's type placed beside that
  driver and fed from its input net; where more than two sisters would share one parent net, they hang on a sister
  of the parent's driver, beside it and fed from its input net, so that the old branch takes one more load. On
  eco-1 the 98 registers that chose one sequencer leaf had ten sisters on the root net of that gate's tree, up to
  120 um from it.
- Repair (``eco/place.tcl``). The repair times the built tree (``::clock_tree_built``). An old net that took new
  loads keeps its driver, and where a pin of such a net comes within 20% of the 320 ps slew limit on placement
  parasitics, its new loads move behind a buffer beside the old driver. The repair can't buffer ahead of a held
  load pin (RSZ-3006, RSZ-3009), so old cells with an input on a net that a new cell drives (scan followers of new
  registers and old registers whose input moved to new logic) are let go for it, with pin swaps, cloning and
  buffer removal off; any old cell it resizes gets its master back. Slew and capacitance are repaired with 20%
  margin.
- Port buffers (``eco/patch.tcl``). New logic connects behind an input port's buffer, a port that fed nothing
  gets a buffer of its own (``reg_wdata[16]`` to ``[31]``), and a port that the frozen flow left unbuffered, such
  as ``test_mode`` under case analysis, stays so.

Patch and placement
-------------------

The patch is eco-1's: 1,690 cells (176 registers), 69 endpoints of unchanged registers moved onto new logic, 335
cells removed as dead and 268 routed nets unrouted. It adds 16 port buffers, so 1,706 cells were placed
(``build/eco/src/build/flow/reports/eco_place.txt``). No unchanged cell moved.

Clocks. The 141 new registers of the sequencer's register gate sit on its eight leaves, 15 to 18 each, behind eight
sisters that hang on one sister of the gate's root buffer. The 15 ``reg_clk`` registers sit behind two sisters on
``reg_clk``'s root net, 16 registers of the free-running branch on three of its leaves directly (at most 6 on one),
and 4 solver registers on two multiplier leaves directly. Estimated from placement (``scripts/clock_report.py``
without parasitics, mode func), ``clk_core`` insertion at SS reads 384.3 ps and skew 60.2 ps, against 382.3 and
58.2 ps for release 1.0's final database estimated the same way; the sequencer's old leaves arrive 4.5 ps later
than on release 1.0 and its new registers 0 to 8 ps later than the old ones.

Repair. Two old nets were near the slew limit and got a buffer for their new loads (``_07799_`` at 565 ps and
``_01049_`` at 322.5 ps). 112 old cells were let go for the repair and none was resized. The repair added 135
buffers on 65 nets for slew and 5 hold buffers. Setup repair found 9 endpoints under its 20 ps margin, all on old
paths that it may not change. With both corners loaded it read hold 28.3 ps short at an old register; in a session
with the fast corner alone, the worst hold slack on placement parasitics was 9.6 ps over the whole block and
12.9 ps on the new registers' inputs.

Scan. Each new register enters a chain just ahead of the nearest register behind the same clock gate, so the chain
lengths are eco-1's: chain 5 has 870, chain 7 1,024 and chain 9 40. The new registers' scan enable comes from the
nearest scan enable net through 16 buffers.

Routing
-------

The route marked 305 old and 1,876 new nets, kept every other wire and guide, and took 1 h 51 min (6,653 s) on 8
threads and 15 passes: 10,044 markers after the first, then 2,404, 1,971, 545, 129, 43 and down to 0. It ended with
621,342 vias (eco-1: 617,999; route-4: 610,418).

Timing ECO and final database
-----------------------------

The frozen flow's ECO stage read 124.8 ps short of setup before its setup pass, on the solver's registered present
pairs (``u_solver.mask[0]`` to ``[3]``), whose inputs now come from the shadow registers beside the sequencer's
clock leaves, about 85 um away. Its setup pass swapped 11 cells, two of them on those paths and nine slew drivers,
and left no endpoint under its 5 ps margin; its hold pass swapped one cell and left 9 endpoints under its 10 ps
margin. The final session read 5.14 ps of setup, 5.40 ps of hold and 4 pins over the slew limit, all on one net
(``build/eco/src/build/flow/reports/final_timing.txt``).

Sign-off
--------

``make eco-signoff-run`` (``signoff run signoff/lugano_cal_mask.toml`` into ``build/signoff/mask/``) ended::

    SIGNOFF FAIL lugano_cal_mask (not signed off): 27 passed; failed: slack; open: electrical, record; not
    applicable: antenna, rebuilt, levels, faults

Slack passed every item but one: the pending row for eco-1's hold miss, which nothing fails under any more. Setup is
5.1 ps at SS (``u_sequencer.exclude[22]`` to ``u_solver.mask[3]``), hold 6.8 ps at FF and 17.7 ps at TT, in both
modes. The row is removed. Electrical failed only on slew, 4 pins of one net over the limit::

    fail slew/func/SS: 4 pins over; worst eco_mask._97597_/B1 0.3353 ns (at most 0.32), eco_mask._69698_/A 0.3325 ns

The net runs 83 um from the shadow register ``u_sequencer.exclude[22]`` (an SDFHx1, which the timing ECO made
SLVT) to two gates of the solver's lookup and to the scan input of ``u_sequencer.exclude[25]``. On placement
parasitics it was within the repair's 20% margin. The port buffer check passed. Record is open, since no run of
the ECO has passed.

The frozen check passed with 1,875 cells added, 335 removed, 1 resized, none moved and 3,090 nets rerouted, all
within the goals. DRC (0 violations), LVS, routing, the grid, drop (2.06% on VDD, 1.29% on VSS), power, equivalence
with the resynthesized netlist and with the patched RTL, gate simulation, the bench, coverage (99.2% of lines and
97.0% of branches) and mutants (96.7%) passed.

Own checks
----------

``make eco-checks`` passed every own check but the clock report:

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 18 12

   * - Figure
     - Route-4 (1.0)
     - Eco-1
     - Eco-2
     - Limit
   * - ``clk_core`` insertion, SS
     - 346.0 ps
     - 444.8 ps
     - 360.0 ps
     - 350 ps
   * - ``clk_core`` skew, SS and FF
     - 60.6 and 51.7 ps
     - 158.7 and 133.2 ps
     - 73.9 and 59.8 ps
     - 80 ps
   * - ``tx_clk`` pin arrival, SS
     - 410.5 ps
     - 411.5 ps
     - 411.5 ps
     - 420 ps
   * - Transmit pin skew, receive lane skew
     - 25.2, 2.3 ps
     - 26.2, 2.3 ps
     - 26.2, 2.3 ps
     - 40, 30 ps
   * - Setup at SS, hold at FF (``signoff run``)
     - 9.9, 3.3 ps
     - 7.2, -28.3 ps
     - 5.1, 6.8 ps
     - 0
   * - Slew (``signoff run``)
     - 292.9 ps
     - 351.1 ps, 15 pins over
     - 335.3 ps, 4 pins of one net over
     - 320 ps
   * - Clock slew at TT, port skew (``signoff run``)
     - 57.8, 36.3 ps
     - 58.9, 49.2 ps
     - 59.6, 38.1 ps
     - 60, 50 ps
   * - Gating depth
     - 99.97%
     - 99.97%
     - 99.97%
     - 90%
   * - SLVT share
     - 11.27% of 58,560
     - 11.37% of 60,044
     - 11.36% of 60,100
     - 35%
   * - Utilization
     - 51.41%
     - 51.78%
     - 51.79%
     - 52 +- 2%
   * - Idle power
     - 12.56%
     - 12.91%
     - 12.86% (2.06 of 16.05 mW)
     - 15%
   * - Receive latency
     - 5.99 to 7.00
     - 5.99 to 7.00
     - 5.99 to 7.00
     - 7 cycles

The reset simulation, the scan flush through all ten chains (7,370 scan cells) and the floorplan check passed.

Insertion. The new registers now arrive with their gate's old registers: at SS the sequencer's old leaves read 351
to 357 ps and its eight sisters 352 to 360 ps. But that whole branch is 22 ps later than on route-4 (329 to 335
ps), although none of its cells changed. An OpenSTA session outside the flow, with the slow corner and each
database's own extracted parasitics, traced the arrivals along the branch on both databases:

- The clock trunk ahead of the gate gains about 14 ps over four stages. Its nets kept their wires, with the same
  extracted resistance, but their capacitance rose: ``delaynet_23_clk_core`` from 2.3 to 5.8 fF,
  ``delaynet_12_clk_core`` (into the gate) from 8.1 to 14.7 fF and ``clknet_leaf_2_clk_core`` from 11.9 to
  13.9 fF. New wires routed beside them couple to them.
- The gate's output now also drives the sister of its root buffer: 5 ps.
- The root buffer and leaves: about 3 ps.

Placement parasitics, which leave out coupling, read only 2 ps more insertion than on release 1.0. Keeping new
wires off the old clock nets in the ECO's routing is the next change. The clock slew at TT (59.6 ps, on an old
solver leaf, 57.8 ps on route-4) may have the same cause; it was not traced.

Slew. Run eco-3 (``eco3.rst``) adds the slew stage on the routed database.
