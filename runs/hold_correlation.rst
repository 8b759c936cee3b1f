Hold correlation before detailed routing
========================================

The flow repairs hold twice before detailed routing: after the clock tree with placement parasitics and a 10 ps
margin (``flow/cts_repair.tcl``), and at global route with the global routes' parasitics and a 20 ps margin
(``flow/groute.tcl``). This record measures, endpoint by endpoint, how far those two estimates stand from sign-off on
one netlist, so that the margins can follow from the measured spread.

How it was run
--------------

Every session reads the final database of route-2 (``6_final.odb``, a copy, so that nothing is written next to the
run) and sets itself up with ``flow/load.tcl`` and ``flow/transmit.tcl`` as the stages do, with the clock tree built,
so the cells are exactly those that sign-off timed. ``scripts/hold_correlation.tcl`` writes the worst slack of every
endpoint: hold at each loaded corner and setup at the slow one. ``scripts/hold_correlation.py`` runs six sessions (four
threads each, three at a time) and matches the endpoints to sign-off's slacks of the same database. It ran on a
copy of route-2's database, route-2's SPEF and route-2's full sign-off folder, as in::

    python3 scripts/hold_correlation.py --database build/hold_correlation/final_copy.odb \
        --spef build/flow/6_final.spef --signoff build/signoff/full --work build/hold_correlation

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Parasitics
     - Corners
     - Setting
   * - placement
     - fast, and slow with fast
     - ``set_wire_rc -clock -layer M5`` and ``estimate_parasitics -placement``, as after the clock tree
   * - global route
     - fast, and slow with fast
     - the routing layers, the 0.25 adjustment, ``pin_access`` and ``global_route -congestion_iterations 100`` of
       the global-route stage, then ``estimate_parasitics -global_routing``
   * - extracted
     - fast, and slow with fast
     - ``read_spef`` of ``6_final.spef``, the file that sign-off read at every corner

Before global routing, the session removes the routed wires of all 62,200 signal and clock nets, so that the global
router starts from the bare placement as at the global-route stage. It then routed 420,154 um without overflow. Both
global-route sessions ran twice and wrote identical endpoint files.

Every session matched all 14,763 hold endpoints of sign-off's func FF run (7,133 flip-flop D pins, 7,138 scan inputs,
400 macro pins, 80 output ports and 12 clock-gate enables), none missing on either side. A positive difference means
that the flow reads more slack than sign-off, so it is optimistic.

Hold at the fast corner
-----------------------

Flow minus sign-off (func, FF), in ps, over all endpoints of each kind. The output ports leave out the six transmit
lanes, which are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 10 9 8 8 8 8 8 8 9 10

   * - Session and kind
     - Count
     - Mean
     - Std
     - 1%
     - 5%
     - 50%
     - 95%
     - 99%
     - 99.9%
     - Most optimistic
   * - placement, fast alone
     - 14,763
     - +0.07
     - 3.40
     - -11.6
     - -4.0
     - +0.1
     - +3.8
     - +13.2
     - +26.2
     - +59.1
   * - placement, both: D
     - 7,133
     - +0.33
     - 3.21
     - -6.2
     - -3.5
     - +0.1
     - +5.0
     - +14.2
     - +22.8
     - +36.9
   * - placement, both: scan input
     - 7,138
     - +0.23
     - 2.14
     - -5.4
     - -2.3
     - +0.2
     - +2.6
     - +8.2
     - +16.0
     - +41.1
   * - placement, both: macro pin
     - 400
     - -7.76
     - 6.97
     - -21.1
     - -19.4
     - -7.5
     - +2.4
     - +6.0
     - +17.6
     - +18.9
   * - placement, both: output port
     - 74
     - +8.82
     - 9.63
     - -6.2
     - -2.2
     - +6.6
     - +24.6
     - +35.6
     - +48.3
     - +49.7
   * - global route, fast alone
     - 14,763
     - +1.46
     - 3.20
     - -10.6
     - -2.1
     - +1.2
     - +5.7
     - +14.1
     - +23.7
     - +47.1
   * - global route, both: D
     - 7,133
     - +2.19
     - 2.97
     - -4.2
     - -1.3
     - +1.6
     - +7.3
     - +14.4
     - +16.2
     - +19.8
   * - global route, both: scan input
     - 7,138
     - +1.06
     - 1.91
     - -3.6
     - -1.3
     - +1.0
     - +3.3
     - +8.9
     - +15.0
     - +27.7
   * - global route, both: macro pin
     - 400
     - -4.88
     - 7.62
     - -19.0
     - -16.4
     - -3.0
     - +5.4
     - +7.5
     - +12.9
     - +13.5
   * - global route, both: output port
     - 74
     - +12.33
     - 9.62
     - -6.3
     - -2.4
     - +13.4
     - +23.7
     - +30.1
     - +43.2
     - +44.6
   * - extracted, fast alone
     - 14,763
     - +0.01
     - 0.44
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - +6.4
     - +6.4
   * - extracted, both: D
     - 7,133
     - -2.06
     - 2.30
     - -8.6
     - -6.0
     - -1.7
     - +2.1
     - +5.2
     - +10.4
     - +13.6
   * - extracted, both: scan input
     - 7,138
     - -1.23
     - 0.83
     - -2.6
     - -2.1
     - -1.2
     - -0.5
     - +2.3
     - +6.0
     - +14.2
   * - extracted, both: macro pin
     - 400
     - -5.45
     - 2.19
     - -14.4
     - -8.5
     - -5.1
     - -2.5
     - -2.3
     - -2.1
     - -2.1
   * - extracted, both: output port
     - 74
     - -7.32
     - 5.38
     - -12.8
     - -12.8
     - -9.7
     - +0.9
     - +1.9
     - +2.8
     - +2.9

The most optimistic endpoints of the whole population have well over 40 ps of slack, where no margin acts. With
placement parasitics, the transmit branch's clock-gate enable reads 201.8 ps against sign-off's 142.8 ps. With the
global routes, ``scan_out[7]`` reads 155.7 ps against 111.0 ps.

Three effects stand apart from the parasitic estimate:

* The extracted session with the fast corner alone agrees with sign-off to 0.01 ps at all but 97 endpoints: the 74
  output ports and 23 registers fed from input ports, off by up to 6.36 ps either way. The SDC picks the register
  that its port budgets count from by the mean clock arrival when it is read. The flow reads it before any
  parasitics and picks ``u_solver.a_word[1][0]`` for ``clk_core``, while sign-off reads the SPEF first and picks
  ``_95624_``.
* Loading the slow corner next to the fast one moves the fast corner's hold, with the same SPEF, by -1.4 ps at the
  median, with a tail from -16 to +14 ps on register endpoints. The most optimistic are the tap port's registers: on
  ``u_tap_port.read_issued`` the capture clock arrives at 180.4 ps with both corners loaded and at 201.9 ps with the
  fast corner alone, and the flow reads 37.0 ps of slack where sign-off reads 23.4 ps.
* With both corners, the transmit lanes read 193 to 210 ps less hold slack than sign-off, and 180 to 199 ps less
  setup slack. The committed ``flow/transmit.tcl`` keeps repair off those lanes but leaves them timed in these
  sessions.

Sign-off's shift FF run agrees with its func FF run at every scan input but one, where shift reads more slack. It
reads less at 13 D pins of the receive link (33 to 34 ps in shift against 123 ps in func), which no margin of a func
session reaches.

Hold margins
------------

The margin matters for the endpoints that repair works on, so the margins below come from the D and scan-input
endpoints that the two-corner session reads under 40 ps. An endpoint that repair leaves exactly at the margin M ends
at sign-off with M minus its optimism. The margin is the 99.9th percentile of that optimism plus 2 ps of slack to
spare at sign-off, rounded up to whole ps. The SDC's 8 ps hold uncertainty stays in both figures.

.. list-table::
   :header-rows: 1
   :widths: 26 12 14 14 10 12 12

   * - Stage (parasitics)
     - Endpoints
     - 99.9% optimism (ps)
     - Most optimistic (ps)
     - Margin (ps)
     - Under 2 ps at sign-off
     - Under 0 at sign-off
   * - after the tree (placement)
     - 10,309
     - +11.79
     - +23.95
     - 14
     - 9
     - 4
   * - global route
     - 10,157
     - +11.68
     - +17.60
     - 14
     - 10
     - 2

The last two columns count the endpoints whose optimism exceeds the margin less the spare, and the margin itself: had
repair left them exactly at the margin, they would end under 2 ps, or under zero, at sign-off. The ECO stage's hold
pass (10 ps on extracted parasitics at FF) is the step that catches those few, although it cannot slow a path that
is all RVT.

To cover every endpoint seen at global route with the same 2 ps to spare takes 20 ps, which is the margin that
route-2 ran. The most optimistic of them is the scan input of ``u_solver.g_unit[0].u_magnitude.saved_sum[35]``, at
29.9 ps against sign-off's 12.3 ps. After the tree, covering every endpoint would take 26 ps. The most optimistic
there is the scan input of the ``tap_rdata[36]`` register, at 38.3 ps against 14.4 ps, of which 14.2 ps comes from
loading both corners. The global-route repair follows that stage and measures again.

Recommended: 14 ps at global route and 14 ps after the tree, both covering the 99.9th percentile of the D and
scan-input endpoints with 2 ps to spare, with the remaining 0.1% left to the ECO stage. The one-corner sessions give
the same 14 ps (99.9th percentiles of 11.70 and 11.68 ps). Each percentile rests on the ten or so most optimistic of
about 10,000 endpoints. In 400 resamples of the endpoints, 5% to 95% of the percentiles lie between 10.50 and 12.93
ps at global route and between 10.96 and 12.38 ps after the tree, which would give margins of 13 to 15 ps.

Setup at the slow corner
------------------------

Flow minus sign-off (func, SS), in ps, with both corners loaded.

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 10 10 10 10 10

   * - Parasitics and endpoints
     - Count
     - Mean
     - Std
     - 1%
     - 50%
     - 99.9%
     - Most optimistic
   * - placement, all
     - 14,778
     - +2.00
     - 14.06
     - -36.7
     - -0.2
     - +50.1
     - +71.4
   * - placement, D under 40 ps
     - 31
     - -46.92
     - 27.06
     - -62.3
     - -56.6
     - +32.5
     - +32.5
   * - global route, all
     - 14,778
     - -6.54
     - 10.48
     - -36.7
     - -3.7
     - +20.8
     - +28.6
   * - global route, D under 40 ps
     - 259
     - -6.19
     - 24.55
     - -78.4
     - +1.2
     - +17.6
     - +17.7
   * - extracted, all
     - 14,778
     - -0.08
     - 3.63
     - 0.0
     - 0.0
     - +1.8
     - +1.9

The setup spread is wider than the hold spread: with placement parasitics, ``u_solver.sum_im[24]`` reads 79.4 ps
against sign-off's 8.0 ps. With the extracted SPEF, the two-corner session agrees with sign-off's setup to 1.9 ps
apart from the transmit lanes, so the slow corner is not moved by loading the fast one.

What was not run
----------------

The flow was not run again with the new margins, so the number of hold buffers that they save and sign-off's result
with them are not known. The correlation is taken on the final netlist, not on the netlists as they stood at each
stage. Hold was compared at the fast corner. The script also compares the worse of the two corners with sign-off's
worst of FF and SS, which this record leaves out, and neither TT nor the shift-mode SDC was set up in a flow
session. The cause of the two-corner shift of the fast corner's clock arrival was not traced further than the
path above.
