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

# Split scan enable loads by location into clusters of at most limit loads
# Each cut halves the cluster count along the longer side of the loads' box, so the clusters come out
# about equal in size and compact. A load is {term x y}.
proc scan_enable_clusters {loads limit} {
  set count [llength $loads]
  set parts [expr {($count + $limit - 1) / $limit}]
  if {$parts <= 1} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set cut [expr {$count * ($parts / 2) / $parts}]
  return [concat [scan_enable_clusters [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
            [scan_enable_clusters [lrange $sorted $cut end] $limit]]
}

# Build the scan enable's buffer tree
# Case analysis holds scan_en low in function, and port buffering and repair skip a net held constant,
# which leaves scan_en driving its 7,151 scan enable pins with no buffer. repair_design with the case
# lifted made a chain of 35 buffer levels, so the tree is built here instead: the pins are clustered by
# location, 24 to a BUFx6f at the cluster's center, and the buffers 8 to a BUFx12f, up to one root
# buffer that the port drives. Its slew is checked in both modes. Wire across the block, not load,
# sets the slew of the upper levels, which is why they take the stronger cell.
set leaf_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
set upper_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]

# Collect the scan enable pins with their centers
set enable_net [[$block findBTerm scan_en] getNet]
set loads {}
foreach term [$enable_net getITerms] {
  set box [[$term getInst] getBBox]
  lappend loads [list $term [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set pin_count [llength $loads]

# Cluster level by level, with a buffer and a net for each cluster, until one buffer is left
set limit 24
set enable_master $leaf_master
set level 0
while {[llength $loads] > 1} {
  incr level
  set drivers {}
  foreach cluster [scan_enable_clusters $loads $limit] {
    set name scan_enable_${level}_[llength $drivers]
    set buffer [odb::dbInst_create $block $enable_master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach load $cluster {
      lassign $load term load_x load_y
      $term disconnect
      $term connect $net
      incr x $load_x
      incr y $load_y
    }
    set x [expr {$x / [llength $cluster]}]
    set y [expr {$y / [llength $cluster]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend drivers [list [$buffer findITerm A] $x $y]
  }
  puts "Scan enable: level $level, [llength $drivers] buffers driving [llength $loads] loads"
  set loads $drivers
  set limit 8
  set enable_master $upper_master
}

# Drive the root buffer from the port
[lindex $loads 0 0] connect $enable_net
puts "Scan enable: $pin_count pins under $level buffer levels"

# Repair test_mode's nets with the case lifted
# Its case also hid it from the first repair. scan_en keeps its case, so repair leaves its tree alone.
set test_mode [get_ports test_mode]
unset_case_analysis $test_mode
repair_design -slew_margin 30 -cap_margin 30
set_case_analysis 0 $test_mode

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
