# Lugano-CAL final database

set ::clock_tree_built 1
set stage_input build/flow/7_3_eco.odb
source flow/load.tcl

# Fill the empty sites, decap first, in every flavor so that each gap takes its neighbors' implant
set fill_cells {}
foreach flavor $vt_flavors {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$flavor
  }
}
filler_placement $fill_cells
check_placement
global_connect
check_supplies

# Write the final database, netlist and layout for streaming
write_db $build_dir/6_final.odb
write_verilog $build_dir/6_final.v
write_def $build_dir/6_final.def

# Extract the wires in a session of its own, and report timing; one corner a session is sign-off's business
set ::env(EXTRACT_DB) $build_dir/6_final.odb
set ::env(EXTRACT_SPEF) $build_dir/6_final.spef
exec openroad -no_init -no_splash -exit -threads $threads flow/extract.tcl >@ stdout 2>@ stderr
read_spef $build_dir/6_final.spef
source flow/transmit.tcl
set report $build_dir/reports/final_timing.txt
set channel [open $report w]
puts $channel "Final, extracted"
close $channel
report_worst_slack -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_design_area

# Report the transmit lanes one corner a session, as sign-off times them
set ::env(TRANSMIT_DB) $build_dir/6_final.odb
set ::env(TRANSMIT_SPEF) $build_dir/6_final.spef
set ::env(TRANSMIT_REPORT) $build_dir/reports/final_transmit.txt
close [open $::env(TRANSMIT_REPORT) w]
foreach corner {slow fast} {
  set ::env(TRANSMIT_CORNER) $corner
  exec openroad -no_init -no_splash -exit -threads $threads flow/transmit_lanes.tcl >@ stdout 2>@ stderr
}
