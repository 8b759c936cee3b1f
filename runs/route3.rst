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

Route-3, from a clean checkout
------------------------------

Route-3 ran ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of ``ef4ba19``, 8 threads, from an empty
``build/``, from synthesis to the views in 2 h 40 min. It ended::

    SIGNOFF FAIL lugano_cal (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

    electrical slew/func/SS fail 11 pins over; worst _88204_/B1 0.3349 ns (at most 0.32)

The eleven pins are the driver and the ten loads of one net: ``u_solver.g_pipe[0].u_multiplier.operand_re[17]``
(SDFHx1, LVT) drives ten cells over 40 um with 24 fF. Repair at global route had met the limit on the estimated wires.
The ECO stage now swaps the driver of any net within 20 ps of the limit for its next faster flavor, which on route-3's
routed database made that driver SLVT and left no pin above 300 ps. The stages before it are unchanged, so a new run
repeats route-3 up to the ECO. Every own check of route-3 passed.

To check the fix, a clone of ``55d3815`` ran the ECO, final and GDS stages on a copy of route-3's build (the earlier
stages' stamps matched), and then ``signoff run --only electrical,slack``::

    ECO setup: 1 cells swapped
    FAIL  electrical   13 of 14 items passed
            fail pending/slew/*/SS: nothing fails under the pending row lugano_cal:electrical:slew/*/SS: remove the row
    PASS  slack        42 of 42 items passed
    figures: period_ns=1 setup_slack_ns=0.00993 hold_slack_ns=0.003321

Slew passed, so the pending row was removed. The block is still not signed off: that check is not a whole run from a
clean checkout.

.. list-table:: Route-2 against route-3
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - route-2 (working tree, 288.2 um)
     - route-3 (clean checkout, 297.1 um)
   * - Utilization (``make cell-share``)
     - 53.61%
     - 51.41%
   * - Setup at SS (sign-off)
     - 5.8 ps
     - 9.9 ps, ``operand_im[8]`` to ``saved_im_carry[15]``
   * - Hold at FF (sign-off)
     - 11.7 ps
     - 3.3 ps, ``normal_lead[3]`` to ``weak_pair``/SI
   * - Output hold, shift at FF
     - 22.6 ps
     - 27.3 ps, ``tx_data[2]``
   * - Hold buffers after the tree and at global route
     - 1,673 and 4,436
     - 2,655 and 127
   * - Detailed routing
     - 6,150 s, 16,418 markers after the first pass, 18 passes
     - 5,000 s, 15,460 markers after the first pass, 19 passes
   * - ``clk_core`` insertion and skew at SS
     - 343.5 and 79.2 ps
     - 346.0 and 60.6 ps
   * - ``tx_clk`` pin, transmit flip-flops at SS
     - 406.5 and 273.4 ps
     - 410.5 and 297.1 ps
   * - Port skew, clk_core and rx_clk at SS (sign-off)
     - 34.2 and 47.4 ps
     - 25.8 and 36.3 ps
   * - Transmit pin skew, receive lane skew
     - 31.1 and 1.3 ps
     - 25.2 and 2.3 ps
   * - Static drop VDD and VSS (sign-off)
     - 1.14% and 0.89%
     - 2.05% and 1.29%
   * - Idle over full-load power
     - 12.37%
     - 12.56% (2.00 of 15.94 mW)
   * - SLVT share
     - 15.54% of 61,994 cells
     - 11.26% of 58,560 cells

The transmit lanes, judged one corner a session by ``flow/transmit_lanes.tcl`` on the final database, read setup
77.61 ps and hold 69.65 ps at SS, and 80.08 and 92.37 ps at FF; sign-off read 77.61 ps of output setup at SS. The ECO
swapped no cell: setup was 9.93 ps after routing, and the 8 hold endpoints under its 10 ps margin (worst 3.32 ps, two
of them macro address pins) had no cell that a swap could slow within its setup guard.

What each cause came to
~~~~~~~~~~~~~~~~~~~~~~~

- Setup: 9.9 ps, from 5.8. The worst path is now inside the solver's multiplier.
- Hold: 2,782 hold buffers in all, from 6,109. The thinnest hold is 3.3 ps, as the 14 ps margin intends for about
  ten endpoints.
- Tree: skew 60.6 ps (19.4 ps to spare) and port skew within 36.3 ps, but insertion 346.0 ps and the ``tx_clk`` pin
  410.5 ps leave 4.0 and 9.5 ps. The solver's registers in channel B and the east column (346.0 ps) and
  ``u_estimate_a`` (345.7 ps) end latest. The layout picture shows why: the west logic column is two-thirds empty,
  while the channelizer spreads into channel A and the solver column, and the solver into channel B and the east
  column, so their leaves lie up to 100 um from their gates. Shares of the logic columns that follow the units'
  areas are the next step for insertion; this run kept the 60 : 44 : 23 of the plan.
- Transmit lanes: the flow's one-corner figures equal sign-off's.
- ``scan_en``: a tree of 4 levels, 158 ps of slew at SS.
- Routing: 19 minutes shorter, but the first pass's markers fell only 6%. Most sit on M2 and M3 at the cells' pins
  rather than at the rails' stacks, so the lighter grid gained less than its halved stack count suggests.

Short excerpts of sign-off's worst paths, from ``build/signoff/full/report.json``::

    setup/func/SS        0.00993 ns  u_solver.g_pipe[0].u_multiplier.operand_im[8]$_DFF_P_/QN to ...saved_im_carry[15]$_DFF_P_/D
    output_setup/func/SS 0.077608 ns tx_data[5]$_DFF_P_/QN to tx_data[5]
    hold/func/FF         0.003321 ns u_solver.u_reciprocal.normal_lead[3]$_DFFE_PP_/QN to u_solver.weak_pair$_SDFF_PP0_/SI
    output_hold/func/FF  0.051279 ns reg_ack$_DFF_P_/QN to reg_ack
    output_hold/shift/FF 0.027326 ns tx_data[2]$_DFF_P_/QN to tx_data[2]
    port_skew/func/SS/clk_core 0.025792 ns, tap_rdata[4]$_SDFFE_PP0P_/CLK at 0.3109, mean 0.2851
    port_skew/func/SS/rx_clk   0.036254 ns, u_link_rx.rise_data[0]$_DFF_P_/CLK at 0.103, mean 0.1393
    ir drop/VDD 2.054 %, 14.4 mV at delaybuf_64_clk_core (155.142, 0.54)
    ir drop/VSS 1.2949 %, 9.06 mV at clkbuf_5_0__f_u_solver.g_pipe[0].u_multiplier.clk (135.972, 28.35)

``runs/signoff.csv`` holds the 22 figures that this run recorded. ``make views`` built all 13 views from its final
database in 297 s. Not run: the release bars (``--release``), and a whole clean run with the slew fix.
