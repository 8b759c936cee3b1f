# Element mask ECO: incremental routing

set ::clock_tree_built 1
set stage_input build/flow/eco_2_place.odb
source flow/load.tcl
set block [ord::get_db_block]

# Route the nets that the patch left without wires, and keep every other wire
# Each such net is disconnected from one pin and connected again inside the incremental session, which
# marks it for the global router; the others keep the guides that the database holds.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.25
set_wire_rc -clock -layer M5
global_route -start_incremental
set marked 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} {
    continue
  }
  set terms [$net getITerms]
  if {[llength $terms] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set term [lindex $terms 0]
  $term disconnect
  $term connect $net
  incr marked
}
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_congestion.rpt
puts "route: $marked nets marked for routing"

detailed_route \
  -output_drc $build_dir/reports/eco_route_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1

if {![design_is_routed]} {
  error "the design has unrouted nets"
}
report_design_area
write_db $build_dir/7_2_route.odb
