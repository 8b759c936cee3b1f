Run eco-1: element mask ECO on release 1.0
==========================================

Eco-1 is the first run of the element mask ECO (release 1.1) from release 1.0's final database. ``make eco``,
``make eco-signoff-run``, ``make eco-checks`` and ``make eco-views`` ran on a working tree at commit ``9bad500``
with 8 threads, in the build folder of release 1.0's release run, whose final database has route-4's MD5 sum and
whose stage stamps all matched the commit, so that no stage of release 1.0 ran again. It is not a run from a clean
checkout.

Patch
-----

``eco/cones.py`` compared netlists of the frozen and the patched RTL taken before technology mapping, where
unchanged RTL keeps its structure (``build/eco/logs/eco_cones.log``)::

    cones: 509 endpoints are new and 293 differ in structure
    cones: 209 of them proved equal, 84 differ or were not proved in time
    cones: 245 flip-flops, clock gates or macros and 15 outputs changed
    cones: 1514 logic cells and 176 registers to add, 84 endpoints to reconnect

The SAT run on the miter gave a counterexample for each of the 84 and timed out on none
(``build/eco/miter/miter.log``). The 245 changed registers are the 176 new ones (MASK_LOW and MASK_HIGH, their START
shadow, the solver's registered present pairs, bits 16 to 31 of the register port's write data and bits 17 to 31
of both read data registers), the sequencer's read data, and the solver's registers behind the issue decision
(cursor, ``looked``, the update tags, the sweep clock, the bank and estimate read enables and addresses), which
now read the registered present pairs. Comparing the mapped netlists instead flagged almost every endpoint, since
ABC maps unchanged logic differently after any change.

``eco/patch.tcl`` then copied the changed registers' cones from the ECO's synthesized netlist into release 1.0's
final database (``build/eco/src/build/flow/reports/eco_patch.txt``): 1,690 cells (176 registers as SDFH scan
flip-flops), 69 endpoints of unchanged registers moved onto new logic, 335 cells removed because they drove nothing
afterwards, and 268 routed nets unrouted.

Placement, clocks and scan
--------------------------

``eco/place.tcl`` placed the 1,690 cells with every other cell locked and moved none of them. Of the 176 new
registers, 11 hang on existing leaves of their trees (at most 4 on one leaf); the other 165 sit behind 12 new sister
buffers of their leaves' drivers, fed from the leaves' parent nets: 10 on the sequencer's register gate, one on
``reg_clk`` and one on the free-running branch. The new registers' scan enable comes from the nearest net of the
scan enable tree through 30 buffers. Each new register enters a scan chain just ahead of the nearest register behind
the same clock gate, so chain 7 grows from 867 to 1,024 registers, chain 5 from 866 to 870 and chain 9 (``reg_clk``)
from 25 to 40, and no chain gains a crossing between clock gates. The repair of the new logic alone inserted 87 buffers and resized 5 cells, and found
no setup or hold violation on placement parasitics.

Routing
-------

The first route kept every old wire and, after 45 minutes and five passes (3,157 markers after the first), ended
with no marker, but 1,820 nets that the patch and placement stages had created had no guides and stayed unrouted, so
``design_is_routed`` failed and nothing was written. The global router's incremental mode routes only nets that were
in the database when its session started, and the disconnect and reconnect that marks an old net does nothing for
such a net. ``eco/route.tcl`` now makes each of them again under its own name inside the session, which the router
takes as new, and stops before detailed routing if any net has neither wires nor guides.

The second route marked 317 old and 1,820 new nets, kept every other wire and guide, and took 1 h 51 min on 8
threads and 22 passes: 10,293 markers after the first, then 3,319, 2,916, 1,220, 521, 332 and down to 0. It ended
with 617,999 vias (route-4: 610,418).

Timing ECO and final database
-----------------------------

The frozen flow's ECO stage then read 7.2 ps short of setup before its setup pass and swapped 33 cells (24
endpoints under its 5 ps margin, 10 slew drivers), leaving none under the margin. Its hold pass swapped 3 cells and
left 48 endpoints under its 10 ps margin, the worst at -28.3 ps on the scan input of
``u_sequencer.mask_register[11]``. The final session read 7.15 ps of setup, -25.99 ps of hold and 15 pins over
the slew limit, the worst 351.1 ps at ``eco_mask._69214_/A1`` (``build/eco/src/build/flow/reports/final_timing.txt``).

Results
-------

The ECO's database misses four targets: ``clk_core`` insertion and skew, hold at TT and FF, and slew. The causes
and their fixes follow the table. Release 1.0's figures are route-4's.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 14 20

   * - Figure
     - Route-4 (1.0)
     - Eco-1 (1.1)
     - Limit
     - Source
   * - ``clk_core`` insertion, SS
     - 346.0 ps
     - 444.8 ps
     - 350 ps
     - ``make eco-checks``
   * - ``clk_core`` skew, SS and FF
     - 60.6 and 51.7 ps
     - 158.7 and 133.2 ps
     - 80 ps
     - ``make eco-checks``
   * - ``tx_clk`` pin arrival, SS
     - 410.5 ps
     - 411.5 ps
     - 420 ps
     - ``make eco-checks``
   * - Transmit pin skew, receive lane skew
     - 25.2, 2.3 ps
     - 26.2, 2.3 ps
     - 40, 30 ps
     - ``make eco-checks``
   * - Hold, worst at FF and TT
     - 3.3 ps at FF
     - -28.3 ps (4 endpoints) and -15.4 ps (1)
     - 0
     - ``signoff run``
   * - Slew
     - 292.9 ps
     - 351.1 ps, 15 pins over
     - 320 ps
     - ``signoff run``
   * - Gating depth
     - 99.97%
     - 99.97%
     - 90%
     - ``make eco-checks``
   * - SLVT share
     - 11.27% of 58,560
     - 11.37% of 60,044
     - 35%
     - ``make eco-checks``
   * - Utilization
     - 51.41%
     - 51.78%
     - 52 +- 2%
     - ``make eco-checks``
   * - Receive latency
     - 5.99 to 7.00
     - 5.99 to 7.00
     - 7 cycles
     - ``make eco-checks``
   * - Idle power
     - 12.56% (2.00 of 15.94 mW)
     - 12.91% (2.07 of 16.06 mW)
     - 15%
     - ``make eco-checks``

The reset simulation, the scan flush through all ten chains and the floorplan check passed on the ECO's database.

Insertion and skew. The registers behind the clock sisters arrive 434 to 445 ps after the clock pin at SS, and
the sequencer's old register clock leaves 360 to 375 ps, against 330 to 335 ps on route-4. The patch placed the
126 MASK and shadow registers by their data, away from the sequencer's register clock leaves, and their 10
sisters hang on the root net of that gate's tree, which now carries 18 buffers spread over that distance. The next
run must place the new registers beside leaves of their own gate and drive each sister so that its registers see a
leaf's delay, not hang them on the root net.

Hold. The place stage's repair timed the new logic with ideal clocks, so it saw neither the sisters' late
arrivals nor the skew between old and new registers, and the timing ECO can't slow a scan hop or an all-RVT path.
``eco/place.tcl`` now sets ``::clock_tree_built`` before it reads the constraints, as the frozen flow does after
its tree, so that its hold repair times the built tree.

Slew. The new nets were repaired on placement parasitics with the old nets held, so old drivers that took new
loads (``u_sequencer.sweeps[1]``, the register port's reset synchronizer) and long new nets end over the limit.
``eco/place.tcl`` now frees every net that reaches a new cell and repairs with a 20% slew and capacitance margin.

Port buffers. The patch tied new logic straight to ``reg_rst_n`` and ``reg_wdata[16]`` to ``[31]``, which had no
buffer or fed nothing in release 1.0, and sign-off's port buffer check failed on those 17 ports. ``eco/patch.tcl``
now connects new logic behind each port's buffer, and gives a port without one its own.

These three changes are committed after eco-1 and have not run yet. A run of them must redo the stages from
``eco-place`` on, about 2 h 15 min, most of it in detailed routing, which processes the whole die in its first
passes however few nets change.

Sign-off
--------

``make eco-signoff-run`` (``signoff run signoff/lugano_cal_mask.toml`` into ``build/signoff/mask/``) gave, among
others::

    PASS  frozen       6 of 6 items passed, 377 s
            note: placement: frozen.except allows 335 changes
    PASS  equiv        6 of 6 items passed, 463 s
    PASS  lvs          7 of 7 items passed, 553 s
    PASS  clocks       22 of 22 items passed, 606 s
    FAIL  electrical   10 of 13 items passed, 242 s
            fail slew/func/SS: 15 pins over; worst eco_mask._69214_/A1 0.3511 ns (at most 0.32)
            fail port_buffers: 17 ports meet logic with no buffer or pad between: reg_rst_n, reg_wdata[16], ...
    FAIL  slack        38 of 42 items passed, 256 s
            fail hold/func/FF: -0.028251 ns (at least 0), u_sequencer.mask_register[10]$_SDFFE_PP0P_/QN to
            u_sequencer.mask_register[11]$_SDFFE_PP0P_/SI; 4 of 15147 endpoints miss

Setup is met in both modes at every corner, the worst 7.2 ps at SS in mode func. The frozen check kept ports,
pins, pin order, outline and the place of every cell that release 1.0 placed, with the 335 removed cells listed.

The run ended::

    SIGNOFF FAIL lugano_cal_mask (not signed off): 27 passed; failed: slack, electrical, record; not applicable:
    antenna, rebuilt, levels, faults

The record check failed because ``runs/signoff.csv`` has no row for the ECO yet, which only a run that passes can
give. The frozen figures are within the goals set from the patch: 1,819 cells added, 335 removed, 29 resized (the
timing ECO's swaps), none moved, and 3,183 nets rerouted. The rtl check passed in 2,433 s, DRC on its 108 windows
passed, and the static drop was 2.06%. Two figures passed with less margin than on route-4: the clock slew at TT,
58.9 ps against 60, and the port skew, 49.2 ps against 50.

``make eco-views`` then built all 13 views from the ECO's database into ``build/eco/src/build/views/`` in 281 s.
Its LEF equals release 1.0's but for the generated title line, as the kept outline and pins require.
