# Lugano-CAL detailed route

set ::clock_tree_built 1
set stage_input build/flow/7_1_groute.odb
source flow/load.tcl

if {![grt::have_routes]} {
  error "the global route database has no routes"
}

# Route in detail on M2 to M7
# The kit's LEFs carry no antenna rule and no diode cell, so no antenna repair follows; sign-off runs
# check_antennas on the final database.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
detailed_route \
  -output_drc $build_dir/reports/route_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1

if {![design_is_routed]} {
  error "the design has unrouted nets"
}
report_design_area
write_db $build_dir/7_2_route.odb
