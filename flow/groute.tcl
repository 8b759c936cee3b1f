# Lugano-CAL global route

set ::clock_tree_built 1
set stage_input build/flow/6_1_cts.odb
source flow/load.tcl

# Route signals on M2 to M7, clocks from M4
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.25
set_wire_rc -clock -layer M5

source flow/transmit.tcl

# Route globally
pin_access
global_route -congestion_iterations 100 -congestion_report_file $build_dir/reports/congestion.rpt -verbose

# Repair on the global routes' parasitics and legalize the moved cells
estimate_parasitics -global_routing
set report $build_dir/reports/groute_timing.txt
set channel [open $report w]
puts $channel "Global route, before repair"
close $channel
report_worst_slack -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report

repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -skip_pin_swap

# Repair hold with the margin that global-route parasitics need
# They overstate hold slack against sign-off's extracted figure by up to 11.7 ps at the 99.9th percentile
# over route-2's final netlist, so an endpoint repaired to 14 ps keeps 2 ps at sign-off. Route-2's 20 ps
# put 3,616 of its 4,436 buffers on scan hops between flip-flops behind one clock gate.
repair_timing -hold -hold_margin 14
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair.rpt

# Leave antennas to the routed database
# The kit's LEFs carry no antenna rule and no diode cell, so there is nothing to repair here.
check_placement -verbose

global_connect
write_guides $build_dir/route.guide
write_db $build_dir/7_1_groute.odb

# Report timing on the global routes: setup at the slow corner, hold at the fast one
estimate_parasitics -global_routing
set channel [open $report a]
puts $channel "\nGlobal route, after repair"
close $channel
report_worst_slack -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $report
report_design_area
