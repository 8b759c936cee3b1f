Route-4: sign-off from a clean checkout
=======================================

Route-4 ran ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of ``709e2ae``, with ``build/`` linked to an
empty folder and 8 threads, from synthesis to the views in 2 h 50 min (2 h 08 min from synthesis to GDS, 38 min of
sign-off and own checks, 5 min of views). The flow is route-3's with the ECO stage's slew mend (``flow/eco_pass.tcl``); nothing else changed in the committed files that the stages read. It ended::

    SIGNOFF PASS lugano_cal: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

What it repeated
----------------

Every stage before the ECO gave the same database as route-3: the tree's and global route's databases
(``6_1_cts.odb`` and ``7_1_groute.odb``) had the same MD5 sums in both builds, and the flow printed the same slacks,
hold buffers and markers. Detailed routing took 5,604 s (route-3: 5,000 s on the same database), so the machine's
load, not the work, set the difference. The ECO stage then read::

    ECO setup: 1 cells swapped
    ECO setup: 0 endpoints left under the margin
    ECO hold: round 1: 8 endpoints under the 10 ps margin, 0 cells swapped
    ECO hold: 8 endpoints left under the margin

The swapped cell is the driver of ``u_solver.g_pipe[0].u_multiplier.operand_re[17]``, whose slew failed route-3;
the final database (``6_final.odb``) has the same MD5 sum as the one that the partial check of ``55d3815`` built on
a copy of route-3's build (route-3 record).

Stage times: synthesis 217 s, floorplan 22 s, grid 26 s, scan 29 s, placement 266 s, tree 59 s, tree repair 377 s,
global route 525 s, detailed route 5,604 s, ECO 190 s, final 351 s, GDS 19 s.

Worst paths of each mode and corner
-----------------------------------

Sign-off's timing of the final database, one corner a session on its extraction (``build/signoff/full/report.json``),
slack in ps:

::

    setup/func/SS              9.9  u_solver.g_pipe[0].u_multiplier.operand_im[8]$_DFF_P_/QN to u_solver.g_pipe[0].u_multiplier.saved_im_carry[15]$_DFF_P_/D
    hold/func/SS              21.9  scan_in[6] to u_solver.u_quotient.value_im[13]$_DFFE_PP_/SI
    output_setup/func/SS      77.6  tx_data[5]$_DFF_P_/QN to tx_data[5]
    output_hold/func/SS       69.7  tx_data[3]$_DFF_P_/QN to tx_data[3]
    setup/func/TT            156.2  rx_data[0] to u_link_rx.fall_data[0]$_DFF_N_/D
    hold/func/TT              17.6  scan_in[6] to u_solver.u_quotient.value_im[13]$_DFFE_PP_/SI
    output_setup/func/TT      80.1  tx_data[5]$_DFF_P_/QN to tx_data[5]
    output_hold/func/TT       72.4  reg_ack$_DFF_P_/QN to reg_ack
    setup/func/FF            156.2  rx_data[0] to u_link_rx.fall_data[0]$_DFF_N_/D
    hold/func/FF               3.3  u_solver.u_reciprocal.normal_lead[3]$_DFFE_PP_/QN to u_solver.weak_pair$_SDFF_PP0_/SI
    output_setup/func/FF      80.1  tx_data[5]$_DFF_P_/QN to tx_data[5]
    output_hold/func/FF       51.3  reg_ack$_DFF_P_/QN to reg_ack
    setup/shift/SS           708.5  u_link_rx.storage[5][14]$_SDFFCE_PN0P_/QN to u_link_rx.word[14]$_SDFF_PP0_/D
    hold/shift/SS             21.9  scan_in[6] to u_solver.u_quotient.value_im[13]$_DFFE_PP_/SI
    output_setup/shift/SS   5679.4  u_sequencer.floor_register[4]$_SDFFE_PP1P_/QN to scan_out[7]
    output_hold/shift/SS      59.4  tx_data[2]$_DFF_P_/QN to tx_data[2]
    setup/shift/TT           798.2  u_sequencer.link_run_enable$_SDFF_PP0_/QN to u_link_rx.u_run_enable_sync.stage1$_DFF_P_/D
    hold/shift/TT             17.6  scan_in[6] to u_solver.u_quotient.value_im[13]$_DFFE_PP_/SI
    output_setup/shift/TT   5755.9  u_sequencer.floor_register[4]$_SDFFE_PP1P_/QN to scan_out[7]
    output_hold/shift/TT      38.3  tx_data[2]$_DFF_P_/QN to tx_data[2]
    setup/shift/FF           845.6  u_sequencer.link_run_enable$_SDFF_PP0_/QN to u_link_rx.u_run_enable_sync.stage1$_DFF_P_/D
    hold/shift/FF              3.3  u_solver.u_reciprocal.normal_lead[3]$_DFFE_PP_/QN to u_solver.weak_pair$_SDFF_PP0_/SI
    output_setup/shift/FF   5802.2  u_sequencer.floor_register[4]$_SDFFE_PP1P_/QN to scan_out[7]
    output_hold/shift/FF      27.3  tx_data[2]$_DFF_P_/QN to tx_data[2]

Electrical and clocks:

::

    slew/func/SS                 0 pins over; worst _88204_/B1 0.2929 ns (at most 0.32)
    slew/func/FF                 0 pins over; worst u_link_tx.u_gate_tx.u_icg/SE 0.2208 ns (at most 0.32)
    capacitance/func/SS          0 pins over; worst _63652_/Y 13.47 fF (at most 23.04)
    port_skew/func/SS/clk_core   0.025792 ns (at most 0.05), tap_rdata[4]$_SDFFE_PP0P_/CLK at 0.3109, mean 0.2851; 0 of 74 port registers over
    port_skew/func/SS/rx_clk     0.036254 ns (at most 0.05), u_link_rx.rise_data[0]$_DFF_P_/CLK at 0.103, mean 0.1393; 0 of 27 port registers over
    drop/VDD                     2.054 % (at most 3), 14.4 mV at delaybuf_64_clk_core (155.142, 0.54)
    drop/VSS                     1.2949 % (at most 3), 9.06 mV at clkbuf_5_0__f_u_solver.g_pipe[0].u_multiplier.clk (135.972, 28.35)
    clock slew/func/TT           57.786 ps (at most 60), u_solver.u_reciprocal.base[12]$_DFF_P_/CLK; 0 of 7200 pins over

Own checks of the same run
--------------------------

Each own check ran on the final database or its netlist in the same ``make signoff``, and each passed:

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Check
     - Figure
     - Limit
   * - ``make cell-share``
     - utilization 51.41%; SLVT 11.27% of 58,560 cells (6,597), LVT 14.71%
     - 52 +- 2%; at most 35%
   * - ``make clock-report``, SS
     - ``clk_core`` insertion 346.0 ps, skew 60.6 ps, ``tx_clk`` pin 410.5 ps, transmit pin skew 25.2 ps, receive
       lane skew 2.3 ps, ``clk_core`` pin slew 32.8 ps
     - 350, 80, 420, 40, 30 and 227 ps
   * - ``make clock-report``, FF
     - insertion 243.5 ps, skew 51.7 ps, ``tx_clk`` pin 258.9 ps, transmit pin skew 9.1 ps, lane skew 2.0 ps
     - as at SS
   * - ``make gating-depth``
     - 99.97% of clk_core flip-flops behind a gate in the first two levels
     - at least 90%
   * - ``make power-ratio``
     - idle 2.00 mW over full load 15.94 mW, 12.56% (TT, extracted)
     - at most 15%
   * - ``make rx-latency``
     - 5.99 to 7.00 cycles over 16 ``rx_clk`` phases and 20 ps of jitter, constant in each run
     - at most 7
   * - ``make scan-flush``
     - every bit through all ten chains of ``6_final.v``
     - every bit
   * - ``make reset-sim``
     - no control output unknown after the resets at their minimum lengths
     - none unknown
   * - ``make check-floorplan``
     - floorplan and scan targets, utilization 51.4%
     - 52 +- 2%

``make views`` then built all 13 views in 302 s. Compared with route-3, only the slew at SS (292.9 ps, from
334.9 ps), the SLVT and LVT counts (one cell moved) and full-load power (15.9400 mW, from 15.9398) changed;
every other figure of sign-off and of the own checks read the same.

Release run
-----------

The release run was ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of ``853f859`` (``709e2ae`` with this
run's ``runs/signoff.csv``), with ``build/`` linked to an empty folder and 8 threads, in 2 h 43 min (views in
277 s). It ended::

    SIGNOFF PASS lugano_cal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and its record check read::

    record: 24 of 24 items passed; setup_slack_ns 0.00993 and hold_slack_ns 0.003321, each recorded as such (within 0.02)

Its routed database (``7_2_route.odb``) has the same MD5 sum as route-4's, and so do every database up to the tree
and the route guides. The global-route database alone differed in its bytes (one count in its internal data was one
lower), with the same instances, places, guides and reports; detailed routing then gave the same database. Every
own check passed and printed every figure as route-4 did, and ``make views`` built all 13 views. The final
database (``6_final.odb``) has route-4's MD5 sum; the GDS differs only in the dates of its library and structure
headers.
