# Lugano-CAL placement

set stage_input build/flow/4_scan.odb
source flow/load.tcl
file mkdir $build_dir/reports

# Keep signals on M2 to M7
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# Place globally, routability-driven
global_placement -routability_driven -density $place_density

# Find the registers of a link lane: those its input pin feeds, or the one that drives its output pin
proc lane_registers {port} {
  set net [$port getNet]
  if {[$port getIoType] eq "INPUT"} {
    set registers {}
    foreach term [$net getITerms] {
      if {[string match SDF* [[[$term getInst] getMaster] getName]] && [[$term getMTerm] getName] eq "D"} {
        lappend registers [$term getInst]
      }
    }
    return $registers
  }
  for {set depth 0} {$depth < 8} {incr depth} {
    set inst [[$net getFirstOutput] getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      return [list $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# Pull each link lane's registers to its pin
# The receive and transmit budgets count from the pins, so lane wires must be short and alike.
# Detailed placement legalizes them where they land.
set block [ord::get_db_block]
set lane_x [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
foreach port [$block getBTerms] {
  if {![regexp {^(rx_data\[\d+\]|rx_frame|tx_data\[\d+\]|tx_clk)$} [$port getName]]} {
    continue
  }
  set registers [lane_registers $port]
  if {![llength $registers]} {
    error "no register at link pin [$port getName]"
  }
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set x $lane_x
  foreach register $registers {
    $register setLocation $x [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {$x + [[$register getMaster] getWidth]}]
  }
}

# Stitch the scan chains by location
source flow/stitch.tcl

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Build the scan enable's buffer tree
# Case analysis holds scan_en and test_mode low in function, and port buffering and repair skip a net
# held constant, which left scan_en driving its 7,152 scan enable pins with no buffer. Freed from the
# case for a second repair, it gets a tree with a margin on slew and capacitance, since its slew is
# checked in both modes; the case is set again for timing repair.
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
repair_design -slew_margin 30 -cap_margin 30
set_case_analysis 0 $test_controls

# Legalize
detailed_placement

# Record setup slack before repair, with clocks ideal
# tx_clk stays ideal too, so the transmit lanes are judged only once the tree is built.
estimate_parasitics -placement
set report $build_dir/reports/place_timing.txt
set channel [open $report w]
puts $channel "Before repair"
close $channel
report_worst_slack -max >> $report
report_tns -max >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end >> $report

# Repair setup and legalize again
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose
global_connect
check_supplies

# Check the constraints on the stitched netlist
check_constraints

write_db $build_dir/5_place.odb
write_verilog $build_dir/5_place.v

# Report timing after repair: setup at the slow corner, hold at the fast one
estimate_parasitics -placement
set channel [open $report a]
puts $channel "\nAfter repair"
close $channel
report_worst_slack -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $report
report_design_area
