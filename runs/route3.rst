Closure at the 52% outline
==========================

Route-2 passed sign-off at 53.6% in a 288.2 um outline, from a working tree, with six margins or costs that a later
run could lose: setup 5.8 ps, 6,109 hold buffers, clock skew 79.2 ps against 80, insertion 343.5 ps against 350 and
the ``tx_clk`` pin at 406.5 ps against 420, transmit lanes that the flow could not judge, a ``scan_en`` chain of 35
levels, and 1 h 42 min of detailed routing. This record gives each cause, its fix and the figures before and after.
The block is now 297.1 um wide (specification, Floorplan). Runs tree-6 to tree-8 were made in the working tree and
stopped after the clock tree or in global routing; route-3 is ``make signoff SIGNOFF_ARGS=--record`` on a clean
clone of ``ef4ba19`` with ``build/`` linked to an empty folder, 8 threads.

Setup: the slot phase's fanout
------------------------------

Sign-off's worst setup path on route-2 was::

    setup/func/SS  0.005835 ns, u_solver.phase[3]$_SDFF_PP0_/QN to u_solver.b_word[2][34]$_DFFE_PP_/D

``phase[3]`` reached 895 cell inputs through a chain of 15 BUFx2. The RTL now keeps seven copies of the one-hot
phase register, one for each group of loads, and an immediate assertion in ``rtl/solver.sv`` checks every cycle
that each copy equals ``phase`` (record ``phase_copies.rst``, review row F1). The largest fanout fell to 334 inputs
and the deepest buffer chain to 8. Placement before repair went from -11,287 ps of total negative slack (tree-7,
frozen RTL) to -1,876 ps (tree-8); the clk_core paths met at placement with 0.7 ps after repair.

Hold: scan hops and the margin
------------------------------

``scripts/hold_buffers.py classify`` sorts the buffers that hold repair inserted by the pins they delay and by
whether launch and capture sit behind one clock gate. On route-2:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage, path kind
     - Same gate
     - Other gate
     - Port end
     - Total
   * - After the tree, macro input
     - 0
     - 878
     - 0
     - 878
   * - After the tree, scan input
     - 259
     - 255
     - 12
     - 526
   * - After the tree, all
     - 265
     - 1,371
     - 37
     - 1,673
   * - Global route, scan input
     - 3,616
     - 173
     - 6
     - 3,795
   * - Global route, all
     - 3,913
     - 510
     - 13
     - 4,436

Two causes show. After the tree, half the hops between chain neighbours crossed clock gates: route-2's chains,
split west to east and ordered by location, had 377 gate-to-gate hops. ``flow/stitch.tcl`` now groups the clk_core
flip-flops by clock gate, keeps each group together and orders it by location, which leaves 12 hops, the boundaries
between groups. At global route, 3,616 of the 4,436 buffers sat on scan hops between flip-flops behind the same
gate, where a 20 ps margin on a hop with no logic buys a buffer for nothing.

The margins now come from the measured optimism of the flow's hold figures against sign-off's, endpoint by endpoint,
on route-2's final netlist (``hold_correlation.rst``): the 99.9th percentile is 11.8 ps with placement parasitics and
11.7 ps with global-route parasitics, so both stages repair to 14 ps, which leaves 2 ps at sign-off.

.. list-table:: Hold buffers after the tree
   :header-rows: 1
   :widths: 30 20 50

   * - Run
     - Buffers
     - Change
   * - route-2
     - 1,673
     - 288.2 um, chains by location, 10 ps margin
   * - tree-6
     - 1,439
     - 297.1 um
   * - tree-7
     - 1,132
     - chains by clock gate
   * - tree-8
     - 2,655
     - phase copies, 14 ps margin, the tree of the next section

The last row rose because the trimmed tree moves branches against each other and the margin grew from 10 to 14 ps;
route-3 gives the count at global route.

Clock tree: insertion, skew and the forwarded clock
---------------------------------------------------

Route-2's sinks at SS, extracted, grouped by gate::

    u_estimate_b.u_macro (port)     331.6 to 343.5   14 levels
    u_channelizer.u_gate            297.4 to 328.0
    u_solver.u_gate                 290.3 to 321.7
    u_link_tx.u_gate_tx             273.3 to 273.4
    u_gate_free                     264.3 to 296.2

The latest pin was a register file behind ten delay buffers, and the earliest were the free-running gate's 107
registers, which span the block. The root buffer stood 125 um north of the pin, and the pin's driver reached it at
57.8 ps with 113 ps of slew. The wider block's first tree (tree-8, before the changes below) put the large trees' far
leaves, in channel B and the east column, at 395 ps on the placement estimate and the builder's delay chains put
the small branches up to 437 ps.

Changes, in ``flow/cts.tcl`` and ``flow/trim.tcl``:

- The root buffers move to the pin (13 ps earlier on the estimate).
- After the tree, each clk_core branch that the timer finds later than the channelizer's and solver's trees skips
  delay buffers until it ends with them, and no more than 25 ps before them. Tree-8's last variant read::

      Clock: large trees end at 381.9 ps
      Clock: u_bank_s.u_macro/clk ends 41.3 ps late, skipping 3 delay buffers saves about 42.9 ps
      Clock: u_sequencer.u_gate_registers.u_icg/CLK ends 7.0 ps late, skipping 1 delay buffers saves about 14.8 ps
      Clock: transmit branch at 313.7 ps, aimed at 326.9 ps
      Clock: 35 of 713 leaves ended before 326.9 ps and were lifted by a buffer

- The transmit branch runs at least 55 ps ahead of the large trees, and its seven flip-flops are SLVT (13.4 ps less
  clock-to-output at SS).
- The free-running gate is RVT (12.5 ps later), the estimate register files skip two of their delay buffers, and
  the receive capture registers keep one of theirs, 14.6 ps toward the receive clock's mean.

A clone of the solver's gate for its 480 registers east of ``u_bank_s`` made every branch later (the builder then
balanced to 445 ps) and was dropped.

.. list-table:: ``make clock-report`` at SS, func
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Run and parasitics
     - Insertion (ps)
     - Skew (ps)
     - ``tx_clk`` pin (ps)
     - Transmit flip-flops (ps)
   * - route-2, tree database, placement estimate
     - 384.2
     - not read
     - 449.6
     - not read
   * - route-2, final, extracted
     - 343.5
     - 79.2
     - 406.5
     - 273.4
   * - tree-8, after the tree's repair, placement estimate
     - 382.3
     - 58.2
     - 452.4
     - 336.4

Transmit lanes one corner a session
-----------------------------------

With both corners loaded, OpenSTA gives the generated clock ``tx_clk`` one latency: the fast corner's in the slow
corner's setup check and the slow corner's in the fast corner's hold check. On route-2's final database::

    both corners, slow setup   tx_data[4]   -87.18 ps  (clock network delay 211.70, the fast corner's)
    slow corner alone          tx_data[4]   +86.38 ps  (clock network delay 347.72)
    sign-off, output_setup/func/SS           +86.383 ps

The two-corner sessions now leave ``tx_data`` as a flow-only false path (``flow/transmit.tcl``), and
``flow/transmit_lanes.tcl`` judges the lanes one corner a session after the tree, repairs them there below a 10 ps
margin, and reports them on the final database. On route-2's final database it read 86.38 ps (setup) and 62.22 ps
(hold) at SS, and 86.71 and 91.19 ps at FF, each within 0.01 ps of sign-off's. The timing ECO, which already ran one
corner a session, now repairs the lanes like any other path.

``scan_en`` tree
----------------

``repair_design`` with the case lifted had built ``scan_en`` as a chain of up to 35 levels (480 buffers, 1,638 ps
to the farthest pin at SS). ``flow/place.tcl`` now clusters the 7,151 scan enable pins by location, 24 to a BUFx6f,
and the buffers 8 to a BUFx12f, up to one root. ``scripts/scan_enable.tcl`` read, identical in both modes:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Corner
     - Depth
     - Insertion (ps)
     - Worst slew (ps)
   * - SS
     - 4
     - 445
     - 158
   * - FF
     - 4
     - 276
     - 141

Power grid and routing time
---------------------------

Route-2's core M7 straps stood a pair every 7.2 um, with 15,260 via stacks from the M2 rails, and its detailed
routing spent 1 h 42 min, with 16,418 markers after the first iteration on M2 and M3 around those stacks. Stacks
from the rails straight to M9 failed ``check_power_grid``, so the rails keep M7 straps, now every 14.4 um
(specification, Power grid). On route-2's placement, with sign-off's instance power, that halves the rail stacks to
7,662 and raises the worst drop from 1.10% to 2.01% (VDD) and from 0.87% to 1.89% (VSS), against 3%.
