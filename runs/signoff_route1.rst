Sign-off of route-1
===================

``make signoff SIGNOFF_ARGS=--record`` was started on the final database and GDS of route-1. Its own scripts
finished; the whole ``signoff run`` was still checking DRC in 105 windows when this record was written, so the
verdicts below come from a second run, ``signoff run signoff/lugano_cal.toml --only lock,size,equiv,structure,
crossings,placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions
--out build/signoff/route1_layout``, on the same database. Its pending rows then still described the clock tree
database, so each check that passed also failed its stale pending row; those rows are gone now.

Verdicts
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 80 s
    PASS  constrained  19 of 19 items passed, 826 s
    PASS  exceptions   3 of 3 items passed, 826 s
    PASS  sdc          22 of 22 items passed, 826 s
    OPEN  electrical   7 of 13 items passed, 531 s
            fail slew/func/SS: 7209 pins over; worst u_channelizer.u_twiddle2.saved_qi[19]$_DFF_P_/SE 100.2 ns (at most 0.32)
    OPEN  slack        39 of 42 items passed, 532 s
            fail hold/func/FF: -0.002733 ns (at least 0), scan_in[3] to u_solver.g_pipe[0].u_multiplier.saved_re_carry[30]$_DFF_P_/SI; 2 of 14683 endpoints miss
            fail output_hold/shift/FF: -0.002994 ns (at least 0), tx_data[2]$_DFF_P_/QN to tx_data[2]; 5 of 80 endpoints miss
            fail hold/shift/FF: -0.002733 ns (at least 0), scan_in[3] to u_solver.g_pipe[0].u_multiplier.saved_re_carry[30]$_DFF_P_/SI; 2 of 14680 endpoints miss
    OPEN  clocks       20 of 22 items passed, 826 s
            fail port_skew/func/SS/clk_core: 0.07189 ns (at most 0.05), tx_data[4]$_DFF_P_/CLK at 0.2155, mean 0.2874; 6 of 75 port registers over
            fail port_skew/func/TT/clk_core: 0.054653 ns (at most 0.05), tx_data[4]$_DFF_P_/CLK at 0.1669, mean 0.2215; 6 of 75 port registers over

antenna, placement, structure, grid, crossings, parasitics, corners, equiv, routing (1,159 s) and macros failed only
on their stale pending
rows (``nothing fails under the pending row ...: remove the row``) and passed every item of their own. antenna
notes that the kit has no antenna rules; corners notes that one set of RC rules serves the slow and the fast corner.

Worst path of each mode and corner
----------------------------------

First path of each report in ``timing/MODE/CORNER``, slack in ns::

    func  SS setup  0.1445 | core_rst_n -> _94367_/B (internal path endpoint)
    func  SS hold   0.0073 | scan_in[7] -> u_solver.g_unit[0].u_magnitude.saved_sum[35]$_DFF_P_
    func  TT setup  0.2304 | core_rst_n -> _94367_/B
    func  TT hold   0.0030 | scan_in[3] -> u_solver.g_pipe[0].u_multiplier.saved_re_carry[30]$_DFF_P_
    func  FF setup  0.2762 | core_rst_n -> _94367_/B
    func  FF hold  -0.0027 | scan_in[3] -> u_solver.g_pipe[0].u_multiplier.saved_re_carry[30]$_DFF_P_
    shift SS setup  0.6878 | u_sequencer.link_run_enable$_SDFF_PP0_ -> u_link_rx.u_run_enable_sync.stage1$_DFF_P_
    shift SS hold   0.0073 | scan_in[7] -> u_solver.g_unit[0].u_magnitude.saved_sum[35]$_DFF_P_
    shift TT setup  0.7756 | u_sequencer.link_run_enable$_SDFF_PP0_ -> u_link_rx.u_run_enable_sync.stage1$_DFF_P_
    shift TT hold   0.0030 | scan_in[3] -> u_solver.g_pipe[0].u_multiplier.saved_re_carry[30]$_DFF_P_
    shift FF setup  0.8265 | u_sequencer.link_run_enable$_SDFF_PP0_ -> u_link_rx.u_run_enable_sync.stage1$_DFF_P_
    shift FF hold  -0.0030 | tx_data[2]$_DFF_P_ -> tx_data[2] (output port)

Diagnosis and next steps
------------------------

- ``scan_en`` is held at 0 by case analysis in the functional SDC, which the flow reads, so ``buffer_ports`` and
  ``repair_design`` leave the net alone and one port buffer drives all 7,152 scan enable pins. The net needs a
  buffer tree of its own, built in the place stage with the case analysis lifted for that step.
- The transmit branch skips all five delay buffers that the builder put ahead of it, which puts its flip-flops
  72 ps before the mean of the port registers at SS. Skipping two or three would keep them within 50 ps and the
  ``tx_clk`` pin (363.1 ps now) within its 420 ps.
- The hold misses of 2.7 and 3.0 ps are left for a scripted hold ECO on the routed database.

The whole run
-------------

Later, ``signoff run signoff/lugano_cal.toml -j 8 --record`` ran whole on the same files (the final database, GDS
and synthesized netlist of route-1, copied beside a checkout of commit ``8f443f2``) in 2,400 s. Every check that the
``--only`` run had left out passed all its own items, and failed only on the pending row that still called it not
yet judged::

    FAIL  lvs          7 of 8 items passed, 484 s     (the pending row only; the GDS's metal and vias traced to the pins)
    FAIL  power        5 of 6 items passed, 980 s     (the pending row only; 82.4 mW at TT with the macros' Liberty power)
    FAIL  gatesim      20 of 21 items passed, 1664 s  (the pending row only)
    FAIL  drc          3 of 4 items passed, 2284 s    (the pending row only; 105 of the die's 522 windows)
    FAIL  rtl          6 of 7 items passed, 2400 s    (the pending row only)
    OPEN  ir           0 of 2 items passed, 1598 s
            fail drop/VDD: 3.9159 % (at most 3), 27.4 mV at u_estimate_a.u_macro (145.012, 85.2)
            fail drop/VSS: 4.0989 % (at most 3), 28.7 mV at u_estimate_b.u_macro (169.636, 85.2)

The static drop is a real miss: the three 64x64 register files (7.5 mW each in sign-off's power) drop 17 to 29 mV,
every standard cell less than 7.4 mV. Each file's 18 M4 supply stripes met one M7 strap a net, through single-cut
V5 and V6 stacks (about 23 ohm each, 1.3 ohm for the 18, so about 14 mV at 10.7 mA), and the rest was along the
thin M7 strap (1.4 ohm/um) and the M8 strap to the nearest M9 strap. Route-2 halves the M8 and M9 pitches and gives
the register files M7 straps every 2.4 um a net (about three times the stacks). The slow-corner setup slack of this
run was 2.3 ps, on ``u_solver.phase[3]`` to ``u_solver.b_word[2][14]``.

Own scripts in the same ``make signoff``
----------------------------------------

::

    RESET SIM PASS
    FIGURE gated_flop_pct 99.97                     gating_depth: PASS
    FIGURE rx_latency_max 7.000                     RX LATENCY PASS
    SCAN FLUSH PASS                                 (all ten chains of build/flow/6_final.v)
    cell_share: ok   SLVT share 16.90% within 35%
    cell_share: ok   utilization 52.60% within 52 +- 2%
    FIGURE idle_power_ratio 12.60                   power_ratio: PASS
    FIGURE clk_core_insertion slow func 386.4 350.0 FAIL
    FIGURE clk_core_skew slow func 154.7 80.0 FAIL

The floorplan check failed in that run on a fault of its own: it counted 112,212 fill and decap cells into the
utilization (95.7%). With them left out it reads 52.6% and passes.
