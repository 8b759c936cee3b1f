Clock tree runs
===============

Each tree below was built on the placed database of run place-5 by ``flow/cts.tcl``. Arrivals are the clock
latency at the register and macro clock pins at SS with one corner loaded, placement parasitics, clock wires on M5
and no derate, read by an OpenSTA session over ``clock_arrival::latencies`` of the sign-off SDC helper (a session
written for this diagnosis and not kept; ``scripts/clock_report.py`` now measures the tree), grouped by the clock
gate that drives each pin ("port" is a pin with no gate between it and the port: the macros and the core reset
synchronizer).

Stock builder, LVT buffers and ICGx1 (tree-1)
---------------------------------------------

The first tree used LVT buffers with a BUFx24 root and the RTL's ICGx1_ASAP7_75t_R gates. The builder treats each
gate and each macro as a sink with its own insertion delay and balances them on one H-tree::

    clk_core u_channelizer.u_gate.u_icg     n= 2932 min= 409.6 max= 461.5
    clk_core u_solver.u_gate.u_icg          n= 2908 min= 399.1 max= 427.8
    clk_core u_link_tx.u_gate_tx.u_icg      n=    7 min= 402.6 max= 402.7
    clk_core port                           n=   10 min= 406.6 max= 482.4

Insertion reached 482 ps against the 350 ps of the specification, and the builder had put five delay buffers in
front of the small transmit branch to match the others, so the ``tx_clk`` pin would have been about 540 ps. The
flow's own ``report_clock_skew`` read 310 ps; that figure mixes the corners (see below) and is not the tree's.

SLVT buffers, ICGx4 and an early transmit branch (tree-2)
---------------------------------------------------------

The tree then took SLVT buffers with a BUFx12f root (a smaller load on the port's driver), every gate was swapped
for ICGx4_ASAP7_75t_SL before the build, and after it the transmit gate was reconnected ahead of the delay buffers
that the builder had inserted for it, which were removed::

    clk_core u_channelizer.u_gate.u_icg     n= 2932 min= 335.4 max= 383.4 slew=  47.6
    clk_core u_solver.u_gate.u_icg          n= 2908 min= 305.7 max= 335.0 slew=  45.4
    clk_core u_link_tx.u_gate_tx.u_icg      n=    7 min= 262.9 max= 262.9 slew=   8.3
    clk_core port                           n=   10 min= 278.5 max= 382.0 slew= 128.4

The transmit flip-flops are now the earliest, near the 290 ps of the plan. The macros' clock pins had 128 ps of
slew: the builder drives up to four macros from one buffer over long wires.

Smaller clusters and a buffer at each macro (tree-3)
----------------------------------------------------

The third tree keeps tree-2 and clusters leaves by 10 sinks within 20 um (from 20 within 40), balances levels, and
puts a BUFx8 beside each macro clock pin after the build::

    clk_core u_channelizer.u_gate.u_icg     n= 2932 min= 334.7 max= 373.5 slew=  23.5
    clk_core u_solver.u_gate.u_icg          n= 2908 min= 308.4 max= 334.2 slew=  25.2
    clk_core u_link_tx.u_gate_tx.u_icg      n=    7 min= 262.9 max= 262.9 slew=   8.3
    clk_core u_accumulator.u_slice_north... n=  134 min= 344.2 max= 361.3 slew=  59.0
    clk_core port                           n=   10 min= 291.3 max= 382.0 slew=  32.5
    rx_clk   port                           n=   34 min= 145.3 max= 152.3 slew=  13.7
    reg_clk  port                           n=   27 min=  59.1 max=  60.5 slew=  16.0

Insertion (373 ps before derate) still exceeds 350 ps: the channelizer's 2,932 flip-flops behind one gate need a
deep tree below it.

The committed tree (route-1) adds two steps to tree-3. The receive capture registers also skip the four delay
buffers that the builder put ahead of them, which had left them 95 ps late and broke hold on ``rx_data`` in shift
mode by 2 ps; and leaf buffers that the builder left more than 30 um from their registers (28 of them, most on the
free-running branch, one 133 um away with 187 ps of slew at SS) move to their registers' center with their dummy
loads. ``make clock-report`` on the final database of route-1 with its extracted SPEF read::

    FIGURE clk_core_insertion slow func 386.4 350.0 FAIL
    FIGURE clk_core_skew slow func 154.7 80.0 FAIL
    FIGURE tx_clk_pin_arrival slow func 363.1 420.0 PASS
    FIGURE transmit_flop_clock slow func 231.8 290.0 INFO
    FIGURE tx_pin_skew slow func 28.6 40.0 PASS
    FIGURE rx_lane_skew slow func 1.5 30.0 PASS
    FIGURE clk_core_insertion fast func 243.8 350.0 PASS
    FIGURE clk_core_skew fast func 92.2 80.0 FAIL

Every receive lane lies within 51.7 ps of the window's center (limit 140), and the worst clock-pin slew is far
inside Liberty's limits; shift mode reads the same. The skew is mostly the transmit branch, which is clocked about
150 ps before the latest registers, against the plan's 60; insertion and skew stay listed misses of this pass.

Two corners in one session
--------------------------

With the slow and fast corners loaded in one session, OpenSTA gives the forwarded clock ``tx_clk`` the fast corner's
latency in the slow corner's setup check and the reverse in the hold check::

    1000.0 1000.0   clock tx_clk (rise edge)
      42.9 1042.9 ^ clk_core (in)          (fast-corner delays in a slow-corner path)
    ...
           -182.7   slack (VIOLATED)

The same lane read about +100 ps both ways with one corner loaded. The flow therefore marks the transmit lanes'
cells and nets dont-touch during repair (``flow/transmit.tcl``), so that repair does not insert 180 ps of hold
buffers on them, and the lanes are judged one corner at a time by sign-off and by ``scripts/clock_report.py``.

Route-2 tree
------------

The sink list of route-1's final database showed that only the two flip-flops of the core reset synchronizer were
later than 343 ps: the builder had put 21 delay buffers ahead of their branch, the only one on ``clk_core`` without
a clock gate. Route-2 bypasses five of them, and two (not five) of the transmit branch's, which put the transmit
flip-flops back within the port skew. ``make clock-report`` on the final database of route-2 read::

    FIGURE clk_core_insertion slow func 343.5 350.0 PASS
    FIGURE clk_core_skew slow func 79.2 80.0 PASS
    FIGURE tx_clk_pin_arrival slow func 406.5 420.0 PASS
    FIGURE transmit_flop_clock slow func 273.4 290.0 INFO
    FIGURE tx_pin_skew slow func 31.1 40.0 PASS
    FIGURE rx_lane_skew slow func 1.3 30.0 PASS
    FIGURE clk_core_insertion fast func 221.4 350.0 PASS
    FIGURE clk_core_skew fast func 47.8 80.0 PASS

On its tree database with placement parasitics the same script read 384.2 ps of insertion and 449.6 ps at the
``tx_clk`` pin: the estimate runs about 40 to 50 ps above the extracted figures, as in route-1 (406.5 and 414.0
there against 386.4 and 363.1). The skew of 79.2 ps leaves under 1 ps to its limit.

Tool faults met
---------------

- Reading the SDC again in the tree builder's own session crashed OpenSTA (signal 11 in
  ``Sta::delaysInvalidFromFanin``), so the repair after the tree runs in a session of its own
  (``flow/cts_repair.tcl``), which reads the SDC with ``::clock_tree_built`` set.
- ``-macro_clustering_size 1`` crashed the builder in ``writeClockNetsToDb``; the macro buffers are inserted after
  the build instead.
- ``get_fanin -flat -only_cells`` followed by ``set_dont_touch`` crashed OpenSTA; the transmit lanes are marked
  through odb instead.
