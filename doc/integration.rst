Lugano-CAL integration notes
============================

``lugano_cal`` is one flat ASAP7 hard block with eight SRAM macros inside. It takes ``clk_core`` at 1.0 GHz from the
converter PLL, talks to the front-end die over a forwarded-clock receive link and a forwarded-clock transmit link on
its west edge, serves the beamformer through the tap read port and the host through the register port on its east
edge, and takes its scan and test pins on its south edge. This document tells you, the integrator, what the block
needs at its boundary and what its hand-off views contain. The behavior at the ports is defined in the interface
specification, and how the block is built in the specification.

The figures below come from run route-4, the ``make signoff`` from a clean checkout on the 297.1 x 170.91 um die
that signed the block off (``SIGNOFF PASS``, with every own check passing). Release 1.0 is commit ``853f859``,
whose release run (``make signoff SIGNOFF_ARGS=--release`` from a clean checkout) rebuilt the same final database
and passed the release bars. Release 1.2 adds the element mask and six repairs of the interface in a new layout
on the same outline and pins, and section Release 1.2 below says what it changes for you.

Link pins
---------

Both links sit on the west edge in one column of M4 pins at a pitch of 0.96 um, the receive group to the north of
the transmit group, with each link's clock pin in the middle of its lanes. The table below is the pin order that the
block's team publishes to the front-end die's team. Coordinates are the center of each pin shape, in um from the
block's lower-left corner. The table is generated from the final database by ``scripts/pin_table.py``, which
``make pin-tables RUN=<run>`` runs on ``build/flow/6_final.odb``. The script fails if a pin is missing, off the
west edge or out of order.

.. include:: link_pins.inc

Timing at the link pins
~~~~~~~~~~~~~~~~~~~~~~~

Both link budgets count from the link clock at the block's pins. Keep the routes between the bumps and the block's
pins alike for each link's clock and lanes, because any skew between them comes out of the windows below.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - Link
     - What the pins need or give
     - Constraint
     - Result (route-4, ``make clock-report`` and ``signoff run``)
   * - Receive
     - ``rx_data`` and ``rx_frame`` valid at least 170 ps before and 170 ps after each ``rx_clk`` edge, both edges,
       ``rx_clk`` at 1.0 GHz
     - Input delay 330 ps maximum and 170 ps minimum against each ``rx_clk`` edge
     - Lane skew 2.3 ps over the 13 lanes (limit 30), every lane within 68.7 ps of its window's center (limit
       140)
   * - Transmit
     - Every ``tx_data`` pin switches within 120 ps of the ``tx_clk`` edge, both edges, ``tx_clk`` at 500 MHz
     - Output delay -120 ps maximum and 120 ps minimum against each ``tx_clk`` edge, timed from the edge of the
       lane's own launch
     - Pin skew 25.2 ps over the 7 pins at SS (limit 40), output setup slack 77.6 ps (SS), output hold slack
       69.7 ps (SS, func) and 27.3 ps (FF, shift)

The die samples each transmitted half-word about a quarter of the ``tx_clk`` period (500 ps) after its edge.

Clocks at the boundary
----------------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Clock
     - Period
     - What you must provide or balance
   * - ``clk_core``
     - 1.000 ns
     - From the converter PLL. Inside, the tree reaches the registers 346.0 ps after the pin at the latest at SS
       (limit 350) and 243.5 ps at FF, with 60.6 ps of skew at SS (limit 80). The tap port's budgets count from
       the mean arrival at the block's registers, 285.1 ps (SS), 225.2 ps (TT) and 194.4 ps (FF). Balance the
       registers of your tap read logic to the block's ``clk_core`` pin plus that mean.
   * - ``tx_clk``
     - 2.000 ns
     - An output. ``clk_core`` divided by 2 in a flip-flop beside the pin, toggling only while the pilot runs,
       410.5 ps after ``clk_core`` at the pin at SS (limit 420), with the transmit flip-flops at 297.1 ps. Create
       it at your level as a generated clock on the block's pin, ``create_generated_clock -source`` your
       ``clk_core`` ``-divide_by 2``.
   * - ``rx_clk``
     - 1.000 ns
     - Forwarded by the die with the receive data. It shares ``clk_core``'s reference but its phase is unknown,
       so it is asynchronous to ``clk_core`` and needs no balance against it. Route it alike with its lanes.
   * - ``reg_clk``
     - 10.000 ns
     - Asynchronous. The register port's budgets are 4 ns outside on inputs and outputs, counted from the mean
       arrival at the block's registers, 57.3 ps at SS.

Clock figures are from run route-4 (``make clock-report`` and ``signoff run``, sign-off's mean arrivals). Judge the
forwarded clock with one corner loaded in a session. With several corners in one session, OpenSTA mixes their
latencies on a generated clock.

Resets
------

Each clock domain has its own active-low reset. Each is asserted asynchronously and released through a two-stage
synchronizer inside the block, so you may drive it from any clock or none. Hold each reset for at least its minimum
length with the other clocks running. The resets need no order, and each can be applied alone or with the others.
After a reset pin rises, the logic runs normally from the fourth edge of its clock (the second with ``test_mode``
at 1, where the pins bypass the synchronizers).

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Reset
     - Minimum length
     - What a reset of this domain alone does
   * - ``core_rst_n``
     - 16 ``clk_core`` cycles
     - Every ``clk_core`` flip-flop returns to reset, the registers and status included. A run stops, the pilot
       stops with ``tx_clk`` low, and the macros keep their contents, so a solve cut short leaves a mix of old and
       new taps. ``tap_ready`` and ``tap_rvalid`` are 0 during the reset. The receive side keeps running and
       acquires again after the reset. A waiting register access is performed after the reset.
   * - ``rx_rst_n``
     - 16 ``rx_clk`` cycles
     - The receive FIFO storage and write pointer return to reset. LINK_LOCKED drops, and a run in its
       measurement aborts with SLIP and ABORTED. Registers and taps are untouched.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - Only the ``reg_clk`` side of the register port returns to reset, and ``reg_ack`` is 0. An access already
       handed to the core is performed once but not acknowledged. Keep ``reg_req`` low during the reset.

The edges at the pins around each reset are given in the interface specification, section Resets at the ports.

Power
-----

The supply pins are the M9 straps, 1.6 um wide and running the full height of the block, every 10.8 um for each
net (27 VDD and 27 VSS straps in route-4). Connect every strap. The drop figures below assume each strap is an ideal
source. In a hierarchy the drops of the levels add, so your grid must hold the top's share of the 3% limit minus the
block's own drop.

.. list-table::
   :header-rows: 1
   :widths: 34 18 30 18

   * - Figure
     - Value
     - Conditions
     - Run
   * - Standard-cell power at full load
     - 15.94 mW
     - TT, workload run of the testbench, extracted parasitics (``make power-ratio``)
     - route-4
   * - Standard-cell power at idle
     - 2.00 mW
     - TT, all clocks running, no run, no register access or tap request
     - route-4
   * - Idle over full load
     - 12.56%
     - Limit 15%
     - route-4
   * - Macro power as assumed by the specification (estimate)
     - 36 mW
     - 6 mW for each of five 2048x39 and 2 mW for each of three 64x64 macros
     - specification
   * - Macro power as sign-off's analysis takes it (estimate)
     - 66.6 mW
     - About 8.8 mW for each 2048x39 and 7.5 mW for each 64x64 macro, from their typical views
     - route-4
   * - Total at the workload (estimate)
     - 82.6 mW
     - TT, workload activity, sign-off's macro power (``signoff run``, power)
     - route-4
   * - Static drop on VDD (estimate)
     - 2.05%, 14.4 mV
     - At a clock delay buffer beside the ``clk_core`` pin (155.1, 0.5 um), 82.6 mW at TT, limit 3%
     - route-4
   * - Static drop on VSS (estimate)
     - 1.29%, 9.1 mV
     - At a solver clock buffer (136.0, 28.4 um), limit 3%
     - route-4

The SRAM and register-file macros have a typical view only, so every figure that passes through them is an
estimate. Their timing is derated by 10% in the constraints.

Views
-----

``make views`` builds every view from the final database ``build/flow/6_final.odb`` into ``build/views/``, and
fails if any view is missing, empty or lacks the arcs listed below. Run it after ``make gds``. It took
302 s on route-4, two OpenROAD sessions at a time on 4 threads each. Each written text view begins with a line that
says it is generated and by what.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - File
     - What it is
     - Corner and mode
   * - ``lugano_cal.gds``
     - The layout stream, a copy of ``build/flow/6_final.gds``. The macros' cells are empty, because the kit has
       no drawn view of them, so merge their layouts at your level.
     - \-
   * - ``lugano_cal.lef``
     - The abstract, written by OpenROAD's ``write_abstract_lef -bloat_occupied_layers``. The signal pins are on
       M4 (west and east) and M5 (south), VDD and VSS are the M9 straps, and one obstruction covers the whole
       block on every layer from M1 to M9 (and on the threshold-voltage implant layers). Route over the block on
       no layer.
     - \-
   * - ``lugano_cal_func_SS.lib``, ``_TT`` and ``_FF``, ``lugano_cal_shift_SS.lib``, ``_TT`` and ``_FF``
     - Timing models written by ``write_timing_model`` from the routed database and its extracted SPEF with
       propagated clocks, each in a session with only its corner's libraries loaded
     - The mode in the name at SS (0.63 V, 100 C), TT or FF
   * - ``lugano_cal.v``, ``lugano_cal_power.v``
     - The netlist of the final layout, without and with the VDD and VSS pins. Both hold the fill, decap and tap
       cells.
     - \-
   * - ``lugano_cal.spef``
     - The extracted parasitics of the final layout. The kit has one set of extraction rules, so this one file
       serves every corner.
     - Every corner
   * - ``lugano_cal_func.sdc``, ``lugano_cal_shift.sdc``
     - The block's constraints of each mode written out by OpenSTA's ``write_sdc`` after reading the mode's SDC on
       the final database with propagated clocks. Every clock, port delay and exception is a plain command in ps
       and fF, with no ``source``, procedure or variable. The port delays name the register nearest the mean
       clock arrival at SS and FF with ``-reference_pin``.
     - The mode in the name

Each timing model holds pin capacitance on every port and these arcs:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Ports
     - Arcs in both modes (route-4, as ``make views`` counted them)
   * - ``tap_valid``, ``tap_addr``
     - Setup and hold on the rising edge of ``clk_core``
   * - ``tap_ready``, ``tap_rvalid``, ``tap_rdata``
     - Output delay from the rising edge of ``clk_core``
   * - ``reg_req``
     - Setup and hold on the rising edge of ``reg_clk``
   * - ``reg_we``, ``reg_addr``, ``reg_wdata[15:0]``
     - Setup on ``clk_core`` under their 5 ns maximum delay, and no hold, as the constraints give
   * - ``reg_ack``, ``reg_rdata``
     - Output delay from the rising edge of ``reg_clk``, on the 22 read data bits that a register can set
   * - ``rx_data``, ``rx_frame``
     - Setup and hold on both edges of ``rx_clk``
   * - ``tx_data``, ``tx_clk``
     - Output delay from the rising edge of ``clk_core``
   * - ``scan_in``, ``scan_out``
     - Setup, hold and output delay on each chain's clock, with ``scan_in[8]`` on the falling edge of ``rx_clk``
   * - ``core_rst_n``, ``rx_rst_n``, ``reg_rst_n``
     - Setup on their domain's clock under their maximum delay
   * - ``clk_core``, ``rx_clk``, ``reg_clk``
     - Minimum and maximum clock tree path, which your tree builder takes as the block's insertion

``tx_clk`` is an output arc from ``clk_core`` in the models and not a generated clock, so create the clock at your
level as described above. The models leave out the drivers and loads of the block's SDC (a BUFx4 driver on every
input, 5 fF on every port and 10 fF on the link ports), so that your own drivers and wires count once. The SDC
files keep them for timing the block alone. ``reg_wdata[31:16]`` reach no register, ``reg_rdata`` bits that every
register holds at 0 are tied, and ``test_mode`` and ``scan_en`` are held constant in each mode, so those ports have
no arc. VDD and VSS appear in the models as inputs without arcs.

Every port arc begins or ends at a register and none passes through a macro. Paths inside the block through the
macros rest on their typical views and are estimates.

Scan
----

The block has ten scan chains of SDFHx1 flip-flops, stitched by placement. Chains 0 to 7 hold the ``clk_core``
flip-flops, chain 8 the ``rx_clk`` flip-flops with the falling-edge ones first, and chain 9 the ``reg_clk``
flip-flops. SDFHx1 has only a QN output, so a chain marked as inverting returns the complement of the bits that you
shift in. The table is generated by ``scripts/pin_table.py`` from the same run's ``build/flow/scan_chains.json``.

.. include:: scan_chains.inc

In mode ``shift`` every clock runs at 10 ns (``tx_clk`` at 20 ns), ``scan_en`` and ``test_mode`` are held at 1, so
every flip-flop shifts, every clock gate is open and the reset pins bypass their synchronizers. Each scan input and
output has 4 ns outside its chain's clock, counted from the mean arrival at the block's registers, and
``scan_in[8]`` counts from the falling edge of ``rx_clk``. Change a reset pin only with the clocks stopped, since in
shift the reset pins reach only the synchronizers' asynchronous pins, bound to one shift period. ``make scan-flush``
passed a pattern through all ten chains of the route-4 netlist.

Release 1.2
-----------

Release 1.2 is release 1.0 with the element mask and six repairs of the interface (the README's Release 1.2 section
lists them), laid out again from synthesis (``build/eco/src/build/flow/6_final.odb``, built by ``make mask``). The
outline, every pin and the pin order are release 1.0's (sign-off's frozen check), so the LEF abstract (byte for
byte, run mask-2) and the link pin table do not change. The placement, the clock tree and the wiring are new.
What changes for you:

- Registers. MASK_LOW (0x08) and MASK_HIGH (0x09) are new, read/write and cleared by a core reset, and ID reads
  0x4C43_0201 (version 2). On release 1.0 both addresses read 0. The interface specification, section Registers,
  gives the rules. The upper half of ``reg_wdata`` is now used, and every bit of ``reg_rdata`` can be 1.
- Receive link. A run also aborts with SLIP and ABORTED when the last word of the measurement or the word after it
  carries wrong frame bits, and when the response to element 0's header comes late or not at all. The die must
  keep its frame phase after the pilot stops, as the interface specification already requires.
- Register port. The port samples ``reg_we``, ``reg_addr`` and ``reg_wdata`` at the edge at which it launches a
  request and holds them itself. The host's rules are unchanged.
- Views. ``make mask-views`` (and ``make signoff``) builds the same 13 views from release 1.2's final database
  into ``build/eco/src/build/views/``. Their timing models give the register fields setup and hold arcs on
  ``reg_clk``, where release 1.0's give them setup arcs on clk_core.
- Scan. The chains are those of the new layout. The table below is generated by ``make mask-pin-tables``
  (``scripts/pin_table.py``) from the final database and chains of run mask-2. The same command wrote the link pin
  table of that database.

.. include:: scan_chains_mask.inc

Release 1.2's run mask-2 ended ``SIGNOFF PASS lugano_cal_mask`` with every own check passing, but in a working
build: no release run of both designs from a clean clone has been made, so use release 1.0's views until one
passes. On mask-2 the margins are thinner than on release 1.0 for ``clk_core`` insertion (348.5 ps against 350)
and hold at FF (2.1 ps, from the tap port's request address into the tap table); the ``tx_clk`` pin reads 401.7 ps
and the skew 62.8 ps at SS.

Known limits
------------

- Margins are thin in places on route-4: ``clk_core`` insertion 346.0 ps against 350, the ``tx_clk`` pin at 410.5
  ps against 420, hold 3.3 ps at FF and clock slew 57.8 ps against 60 at TT.
- The macros have a typical view only. Their power and every path through them are estimates, and sign-off's drop
  analysis takes more macro power (66.6 mW) than the specification assumes (36 mW).
- The macros' cells are empty in the GDS.
- The power grid puts M7 straps, a pair every 14.4 um, under the M8 and M9 mesh, so some supply metal lies on M7, a
  signal layer.
- The timing models list VDD and VSS as signal inputs without arcs.
