# Lugano-CAL timing repair on the clock tree

# Read the constraints with the tree built
# Port budgets count from the registers' mean clock arrival, which the tree has just set. Reading the
# SDC again in the tree builder's own session crashed OpenSTA, so the repair starts a session of its own.
set ::clock_tree_built 1
set stage_input build/flow/6_0_tree.odb
source flow/load.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

source flow/transmit.tcl
source flow/trim.tcl
estimate_parasitics -placement

# Report the tree before repair
set report $build_dir/reports/cts_timing.txt
set channel [open $report w]
puts $channel "Clock tree"
close $channel
report_clock_skew -setup >> $report
report_clock_skew -hold >> $report
report_clock_latency -clock clk_core >> $report
report_worst_slack -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report

# Repair setup, then hold with a margin, and legalize
# The margin covers the 99.9th percentile of how much these placement parasitics overstate hold slack
# against sign-off's extracted figure, 11.8 ps over route-2's final netlist, and 2 ps to spare.
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 14
detailed_placement
check_placement -verbose
global_connect
check_supplies

write_db $build_dir/6_1_cts.odb

# Judge and repair the transmit lanes one corner at a time
set ::env(TRANSMIT_DB) $build_dir/6_1_cts.odb
set ::env(TRANSMIT_REPORT) $build_dir/reports/cts_transmit.txt
set ::env(TRANSMIT_MARGIN) 10
close [open $::env(TRANSMIT_REPORT) w]
foreach corner {slow fast} {
  set ::env(TRANSMIT_CORNER) $corner
  exec openroad -no_init -no_splash -exit -threads $threads flow/transmit_lanes.tcl >@ stdout 2>@ stderr
}

# Report timing after repair: setup at the slow corner, hold at the fast one
estimate_parasitics -placement
set channel [open $report a]
puts $channel "\nAfter repair"
close $channel
report_worst_slack -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $report
report_design_area
