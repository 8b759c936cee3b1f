Lugano-CAL runs
===============

Each row is one run of the flow on the committed RTL of its day. Slack is at SS 0.63 V 100 C with 30 ps setup and
8 ps hold uncertainty and 5% derates. The place rows read the placed database with ideal clocks and placement
parasitics, so their hold figures are before any hold repair. The route-1 row reads the flow's own report after
repair on the global routes, with both corners in one session, and gives the clk_core register paths; its
transmit lanes read -93 ps there, an artifact of that session (clock tree record).

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 12 12 10 10 18

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
   * - place-1
     - global placement
     - -5,613
     - -37,148,516
     - -11.9
     - not routed
     - not routed
     - 61,371 synthesized cells
   * - place-2
     - placement
     - -157.3
     - -4,957
     - -12.0
     - not routed
     - not routed
     - 58,890 synthesized cells
   * - place-3
     - placement
     - -68.1
     - -4,658
     - -11.9
     - not routed
     - not routed
     - 297.32 x 170.91 um, 49.7% before taps
   * - place-4
     - placement
     - -89.6 before repair
     - -8,060 before repair
     - -11.8
     - not routed
     - not routed
     - 288.20 x 170.91 um
   * - place-5
     - placement with repair
     - -28.6
     - -84
     - -11.8
     - not routed
     - not routed
     - 288.20 x 170.91 um, 51.9%, 54,076 cells
   * - route-1
     - detailed route
     - +4.1 (clk_core, global route)
     - -489 (transmit lanes only)
     - met with 10 ps margin
     - 0
     - 17,508 markers after the first iteration, none after the seventeenth
     - 288.20 x 170.91 um, 52%, 56,824 cells
   * - route-2
     - GDS, whole sign-off
     - +5.8 (sign-off, SS)
     - 0
     - +11.7 (sign-off, FF)
     - 0
     - 16,418 markers after the first iteration, none after the eighteenth
     - 288.20 x 170.91 um, 53.6%, 61,994 cells
   * - phase-copies
     - synthesis
     - not placed
     - not placed
     - not placed
     - not routed
     - not routed
     - 53,270 synthesized cells
   * - tree-6
     - clock tree with repair
     - +2.4 (clk_core, placement estimate)
     - 0
     - +8.2 after 1,439 hold buffers
     - not routed
     - not routed
     - 297.1 x 170.91 um, route-2's netlist
   * - tree-7
     - stopped in global-route hold repair
     - +2.4 after the tree
     - 0
     - +8.9 after 1,132 hold buffers; 4,453 endpoints under the 20 ps margin at global route
     - 0
     - not routed
     - 297.1 x 170.91 um, chains stitched by clock gate, scan_en tree
   * - tree-8
     - clock tree with repair, nine tree variants
     - +2.2 (placement estimate)
     - 0
     - +11.0 after 2,655 hold buffers (14 ps margin)
     - not routed
     - not routed
     - 297.1 x 170.91 um, phase copies, grid with M7 every 14.4 um
   * - route-3
     - GDS, whole sign-off from a clean checkout
     - +9.9 (sign-off, SS)
     - 0
     - +3.3 (sign-off, FF)
     - 0
     - 15,460 markers after the first pass, none after the nineteenth; sign-off failed on one net's slew
     - 297.1 x 170.91 um, 51.4%, 58,560 cells
   * - route-4
     - GDS, whole sign-off from a clean checkout, SIGNOFF PASS
     - +9.9 (sign-off, SS)
     - 0
     - +3.3 (sign-off, FF)
     - 0
     - 15,460 markers after the first pass, none after the nineteenth (as route-3); slew 292.9 ps after the ECO
     - 297.1 x 170.91 um, 51.4%, 58,560 cells
   * - release
     - GDS, whole sign-off with the release bars from a clean checkout
     - +9.9 (sign-off, SS)
     - 0
     - +3.3 (sign-off, FF)
     - 0
     - the same routed database as route-4
     - as route-4
   * - eco-1
     - element mask ECO on release 1.0's database to GDS, whole sign-off, not from a clean checkout
     - +7.2 (sign-off, SS)
     - 0
     - -28.3 (sign-off, FF, 4 endpoints)
     - incremental, 2,137 nets
     - 10,293 markers after the first pass, none after the twenty-second; 15 pins over the slew limit
     - 297.1 x 170.91 um, 51.8%, 60,044 cells
   * - eco-2
     - eco-1 with the new registers on their gate's leaves and the repair fixes, to GDS, whole sign-off, not from a
       clean checkout
     - +5.1 (sign-off, SS)
     - 0
     - +6.8 (sign-off, FF)
     - 0
     - incremental, 2,181 nets: 10,044 markers after the first pass, none after the fifteenth; one net over the
       slew limit (335.3 ps); clk_core insertion 360.0 ps
     - 297.1 x 170.91 um, 51.8%, 60,100 cells
   * - eco-3
     - eco-2's routed database through the new slew stage to GDS, part of sign-off, not from a clean checkout
     - +9.0 (sign-off, SS)
     - 0
     - +6.8 (sign-off, FF)
     - 0
     - incremental, 9 buffered nets: 297 markers after the first pass, none after the eighth; no pin over the slew
       limit; clk_core insertion 362.5 ps
     - 297.1 x 170.91 um, 51.8%, 60,109 cells
   * - eco-4
     - eco-2's routed database through the slew stage with the clock rebalance to GDS, whole sign-off, not from a
       clean checkout
     - +9.9 (sign-off, SS)
     - 0
     - +6.8 (sign-off, FF)
     - 0
     - incremental, 9 buffered nets and 3 clock nets: 312 markers after the first pass, none after the sixth;
       clk_core insertion 346.9 ps; SIGNOFF PASS
     - 297.1 x 170.91 um, 51.8%, 60,106 cells
   * - mask-1
     - release 1.2 from synthesis to GDS in a new build folder, whole sign-off and own checks
     - +9.7 (sign-off, SS)
     - 0
     - +6.0 (sign-off, FF)
     - 0
     - 16,255 markers after the first pass, none after the 18th; SIGNOFF PASS; clk_core insertion 356.9 ps, skew
       112.3 ps and the tx_clk pin 436.3 ps over their limits
     - 297.1 x 170.91 um, 51.7%, 59,574 cells
   * - mask-2
     - mask-1's build from the clock tree repair stage with ``eco/layout.patch`` to GDS, whole sign-off and own
       checks, not from a clean checkout
     - +20.7 (sign-off, SS)
     - 0
     - +2.1 (sign-off, FF)
     - 0
     - 16,311 markers after the first pass, none after the 17th; SIGNOFF PASS; clk_core insertion 348.5 ps, skew
       62.8 ps, tx_clk pin 401.7 ps
     - 297.1 x 170.91 um, 51.8%, 59,754 cells
The route-2 to route-4 rows read sign-off's own timing of the final database, one corner a session on its
extraction. ``runs/signoff.csv`` holds the figures of route-4's sign-off, written by ``signoff run --record`` through
``make signoff SIGNOFF_ARGS=--record``, and those of mask-2's (rows ``lugano_cal_mask``), written by
``make mask-signoff-run SIGNOFF_ARGS=--record``.

Records: first synthesis and sizing, placement with scan enable free, placement at one pipeline
(``placement.rst``); the three clock trees (``clock_tree.rst``); global and detailed routing of route-1
(``route.rst``); the sign-off checks of route-1 (``signoff_route1.rst``); the changes, ECO and sign-off of route-2
(``route2.rst``); the mutant check (``mutants.rst``); each own
check on a bad input (``checks.rst``); the copies of the solver's slot phase after route-2 (``phase_copies.rst``);
the flow's hold figures against sign-off's (``hold_correlation.rst``); the closure at the 52% outline, tree-6 to
route-3 (``route3.rst``); the signed-off run from a clean checkout, with the worst paths of each mode and corner
(``route4.rst``); the first run of the element mask ECO (``eco1.rst``); its second, with the new registers on their gate's leaves
(``eco2.rst``); the slew stage on the second's routed database (``eco3.rst``); the clock rebalance in that stage,
signed off (``eco4.rst``); release 1.2 laid out from synthesis (``mask1.rst``) and with its clock tree corrections
(``mask2.rst``).
