Route-2
=======

Route-2 is the flow of commit ``87af30f`` and its successors in ``flow/`` on the RTL of commit ``a7a36fa``, run from
the floorplan to GDS with ``make gds`` on 8 threads, in the working tree with the synthesized netlist of route-1
(the synthesis inputs had not changed). It answers each miss of route-1 (``signoff_route1.rst``).

How it ran: the 20 ps hold margin reached ``flow/cts_repair.tcl`` after that stage had read its script with 10 ps,
and before the global-route stage read its own with 20 ps. When ``make signoff`` later found the tree repair's
inputs changed, the stamp was set back to the hash of the script as it had run and the script restored to 10 ps
(commit ``6414a76``), so that the committed stages are those that built the database; no stage was run twice.

Changes from route-1
--------------------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Miss in route-1
     - Cause
     - Change
   * - ``scan_en`` unbuffered, 7,152 scan enable pins at 100 ns slew (electrical)
     - The functional SDC holds ``scan_en`` at 0; port buffering and repair skip a net held constant.
     - The place stage runs a second ``repair_design`` (30% slew and capacitance margin) with ``scan_en`` and
       ``test_mode`` freed from the case analysis, then sets it again.
   * - Static drop 3.9% (VDD) and 4.1% (VSS) at the register files, limit 3% (ir)
     - 18 single-cut stacks a net into each 8.36 um register file, one thin M7 strap a net over it, and M8 and M9
       straps 10.8 and 21.6 um apart.
     - M8 every 5.4 um and M9 every 10.8 um a net (neither carries a signal), and M7 straps every 2.4 um a net
       over the register files, aligned so that each core strap lies on one of its own net.
   * - Transmit flip-flops 72 ps before the port registers' mean at SS, limit 50 (clocks); output hold on
       ``tx_data`` in shift 3.0 ps short (slack)
     - The tree step bypassed all five delay buffers that the builder put ahead of the transmit branch.
     - It bypasses two of the five. Each kept buffer adds about 12 ps at SS.
   * - ``clk_core`` insertion 386.4 ps at SS, limit 350 (own clock report)
     - Only the two flip-flops of the core reset synchronizer were later than 343 ps: the builder gave their
       branch, the one without a clock gate, a chain of 21 delay buffers.
     - The tree step bypasses five of the 21.
   * - Hold 2.7 ps short at FF on a scan input (slack)
     - Repair ran with both corners in one session and a 10 ps margin; the port budgets' reference register is
       then a compromise between the corners, and the flow's extraction had no via resistance.
     - Hold margin 20 ps at global route (10 ps after the tree, as before), and a timing ECO stage after detailed
       routing.

The ECO stage (``flow/eco.tcl``) extracts the routed wires in a session of its own with the platform's via
resistances (``flow/extract.tcl``; extraction drops the router's patches from the database it works on), then runs
``flow/eco_pass.tcl`` twice: for setup with the slow corner alone, then for hold with the fast corner alone. Each pass
swaps the cells on every path under its margin (5 ps setup, 10 ps hold) for the next faster or slower
threshold-voltage flavor. The flavors' LEF views differ only in their implant layers, so no wire moves. A setup
swap needs 50 ps of hold at the cell's output, a hold swap 40 ps of slow-corner setup, as the setup pass measured
it. Tried on the routed database of route-1, the setup pass read 2.31 ps on ``u_solver.b_word[2][14]`` (sign-off:
2.307), swapped nine OA21 and AOI21 cells from RVT to LVT, and left no endpoint under 5 ps; the hold pass swapped
five port and wire buffers from LVT to RVT and moved the scan input of route-1's miss from 0.57 to 4.25 ps. It can't
slow a path that is all RVT or that runs straight from one flip-flop to the next scan input. Such endpoints stay
listed in ``build/flow/reports/eco_timing.txt``.

The first try of the ECO inserted hold buffers and routed again. ``detailed_route`` on the routed database routed
every net anew over the old wires (642,375 markers at 30% of the first iteration) and was stopped, so the ECO
changes no wire.

In the setup pass's own session, ``report_worst_slack -max`` read -1,224 ps after the swaps, while every path
group's report in the same session and a fresh session on the written database read 5.84 ps; the swaps' decisions
use each endpoint's own path, and sign-off read the final database at 5.8 ps.

Results
-------

Placement (``make place``): the second repair inserted 704 buffers in 100 nets, ``scan_en`` among them, as a chain
of 35 buffer levels. After the tree, repair at 10 ps inserted 1,673 hold buffers; at global route, with 20 ps and the
global routes' parasitics, 4,436 more. Global route had no overflow (10.1% use, 412,722 um). Detailed route took
6,150 s and 18 iterations: 16,418, 3,212, 2,505, 118, 25, 9, 9, 4 (ten times) and 0 markers, 610,418 vias.

The ECO stage (``build/flow/reports/eco_timing.txt``): the setup pass found 16 endpoints under 5 ps at SS (worst
-1.66 ps) and swapped 17 cells from RVT to LVT (13 OA21, 2 AOI21, an XNOR2 and an AND2 on paths into the solver's
``b_word``, ``phase`` and multiplier registers), leaving none; the hold pass found one endpoint under 10 ps at FF
(2.91 ps) and swapped its port buffer to RVT (5.91 ps).

``make signoff SIGNOFF_ARGS=--record`` on the final database and GDS, in 46 minutes::

    PASS  lock, placement, size, structure, design, grid, crossings, electrical, parasitics, slack, corners,
          macros, lvs, constrained, clocks, exceptions, sdc, equiv, bench, power, routing, coverage, gatesim,
          ir, drc, mutants, rtl, goals
    N/A   frozen, rebuilt, antenna (the kit has no antenna rules), levels, faults, record (written)
    SIGNOFF PASS lugano_cal: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    slack       setup 5.8 ps (func, SS); hold 11.7 ps (FF), 21.2 ps (TT), 36.4 ps (SS);
                output hold 22.6 ps (tx_data[0], shift, FF)
    clocks      port skew 34.2 ps (clk_core, SS, limit 50), 47.4 ps (rx_clk, SS, limit 50);
                clock-pin slew 33.1 ps at TT (limit 60)
    electrical  worst slew 257.5 ps at SS (limit 320), scan_en's tree included
    ir          1.14% on VDD (7.95 mV at u_estimate_a) and 0.89% on VSS (6.25 mV at u_delay_line), limit 3%,
                82.6 mW at TT
    drc         258 rules, no marker; lvs: 0 opens of 62,312 nets, 0 shorts

The own scripts in the same run::

    clock_report   clk_core insertion 343.5 ps at SS (limit 350), 221.4 at FF; skew 79.2 ps at SS (limit 80),
                   47.8 at FF; tx_clk pin 406.5 ps (limit 420), transmit flip-flops at 273.4 ps (plan 290);
                   transmit pin skew 31.1 ps (limit 40); receive lane skew 1.3 ps (limit 30), every lane within
                   52.5 ps of its window's center (limit 140); shift mode reads the same
    gating_depth   99.97% of clk_core flip-flops behind a gate in the first two levels
    power_ratio    idle 1.97 mW of 15.93 mW full load, 12.37% (limit 15%), TT, extracted parasitics
    scan_flush     all ten chains of build/flow/6_final.v
    rx_latency     5.99 to 7.00 cycles over 16 rx_clk phases and with jitter
    reset_sim      no control output unknown after reset
    cell_share     SLVT 15.54% of 61,994 cells (limit 35%); utilization 53.61% (52 +- 2)
    check_floorplan  utilization 53.6%, scan chains and layers as planned

The run's pending list held one row, for the own clock report, which that run then passed; it was removed
afterwards and no row is left.

Worst paths of each mode and corner
-----------------------------------

Sign-off's worst slack of each kind, in ns, from ``build/signoff/full/report.json``::

    setup/func/SS            0.005835 ns (at least 0), u_solver.phase[3]$_SDFF_PP0_/QN to u_solver.b_word[2][34]$_DFFE_PP_/D
    output_setup/func/SS     0.086383 ns (at least 0), tx_data[4]$_DFF_P_/QN to tx_data[4]
    hold/func/SS             0.036433 ns (at least 0), u_channelizer.ignore_count[3]$_SDFF_PP1_/QN to u_solver.write_value[12]$_SDFFE_PP0P_/SI
    output_hold/func/SS      0.062224 ns (at least 0), tx_data[0]$_DFF_P_/QN to tx_data[0]
    setup/func/TT            0.14661 ns (at least 0), rx_data[2] to u_link_rx.fall_data[2]$_DFF_N_/D
    output_setup/func/TT     0.087118 ns (at least 0), tx_data[4]$_DFF_P_/QN to tx_data[4]
    hold/func/TT             0.021219 ns (at least 0), u_sequencer.solve_start$_SDFF_PP0_/QN to u_accumulator.u_slice_south.sum_q[1]$_DFF_P_/SI
    output_hold/func/TT      0.05475 ns (at least 0), tap_ready$_DFF_P_/QN to tap_ready
    setup/func/FF            0.14844 ns (at least 0), rx_data[2] to u_link_rx.fall_data[2]$_DFF_N_/D
    output_setup/func/FF     0.086711 ns (at least 0), tx_data[4]$_DFF_P_/QN to tx_data[4]
    hold/func/FF             0.011654 ns (at least 0), u_sequencer.sweeps[0]$_SDFFE_PP0P_/QN to u_solver.sweep_clock[4]$_SDFF_PP0_/SI
    output_hold/func/FF      0.037411 ns (at least 0), tap_ready$_DFF_P_/QN to tap_ready
    setup/shift/SS           0.6853 ns (at least 0), u_sequencer.link_run_enable$_SDFF_PP0_/QN to u_link_rx.u_run_enable_sync.stage1$_DFF_P_/D
    output_setup/shift/SS    5.674 ns (at least 0), reg_rdata[8]$_SDFF_PN0_/QN to scan_out[9]
    hold/shift/SS            0.036433 ns (at least 0), u_channelizer.ignore_count[3]$_SDFF_PP1_/QN to u_solver.write_value[12]$_SDFFE_PP0P_/SI
    output_hold/shift/SS     0.052283 ns (at least 0), tx_data[0]$_DFF_P_/QN to tx_data[0]
    setup/shift/TT           0.77439 ns (at least 0), u_sequencer.link_run_enable$_SDFF_PP0_/QN to u_link_rx.u_run_enable_sync.stage1$_DFF_P_/D
    output_setup/shift/TT    5.7545 ns (at least 0), reg_rdata[8]$_SDFF_PN0_/QN to scan_out[9]
    hold/shift/TT            0.021219 ns (at least 0), u_sequencer.solve_start$_SDFF_PP0_/QN to u_accumulator.u_slice_south.sum_q[1]$_DFF_P_/SI
    output_hold/shift/TT     0.034271 ns (at least 0), tx_data[0]$_DFF_P_/QN to tx_data[0]
    setup/shift/FF           0.82597 ns (at least 0), u_sequencer.link_run_enable$_SDFF_PP0_/QN to u_link_rx.u_run_enable_sync.stage1$_DFF_P_/D
    output_setup/shift/FF    5.8023 ns (at least 0), reg_rdata[8]$_SDFF_PN0_/QN to scan_out[9]
    hold/shift/FF            0.011654 ns (at least 0), u_sequencer.sweeps[0]$_SDFFE_PP0P_/QN to u_solver.sweep_clock[4]$_SDFF_PP0_/SI
    output_hold/shift/FF     0.022633 ns (at least 0), tx_data[0]$_DFF_P_/QN to tx_data[0]

First path of each report in ``build/signoff/full/timing/MODE/CORNER`` (the reports list the path groups in turn,
so a first path is not always the worst), slack in ns::

    func  SS setup  0.1484 | core_rst_n -> _94367_/B
    func  SS hold   0.0364 | u_channelizer.ignore_count[3]$_SDFF_PP1_ -> u_solver.write_value[12]$_SDFFE_PP0P_
    func  TT setup  0.2342 | core_rst_n -> _94367_/B
    func  TT hold   0.0212 | u_sequencer.solve_start$_SDFF_PP0_ -> u_accumulator.u_slice_south.sum_q[1]$_DFF_P_
    func  FF setup  0.2799 | core_rst_n -> _94367_/B
    func  FF hold   0.0117 | u_sequencer.sweeps[0]$_SDFFE_PP0P_ -> u_solver.sweep_clock[4]$_SDFF_PP0_
    shift SS setup  0.6853 | u_sequencer.link_run_enable$_SDFF_PP0_ -> u_link_rx.u_run_enable_sync.stage1$_DFF_P_
    shift SS hold   0.0364 | u_channelizer.ignore_count[3]$_SDFF_PP1_ -> u_solver.write_value[12]$_SDFFE_PP0P_
    shift TT setup  0.7744 | u_sequencer.link_run_enable$_SDFF_PP0_ -> u_link_rx.u_run_enable_sync.stage1$_DFF_P_
    shift TT hold   0.0212 | u_sequencer.solve_start$_SDFF_PP0_ -> u_accumulator.u_slice_south.sum_q[1]$_DFF_P_
    shift FF setup  0.8260 | u_sequencer.link_run_enable$_SDFF_PP0_ -> u_link_rx.u_run_enable_sync.stage1$_DFF_P_
    shift FF hold   0.0117 | u_sequencer.sweeps[0]$_SDFFE_PP0P_ -> u_solver.sweep_clock[4]$_SDFF_PP0_
