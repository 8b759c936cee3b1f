# Endpoint slacks for hold correlation

# Keep the session within the thread count it was started with
# The flow settings ask for 8 threads, more than these sessions may use.
set thread_limit [expr {[info exists ::env(CORRELATION_THREADS)] ? $::env(CORRELATION_THREADS) : 4}]
rename set_thread_count flow_set_thread_count
proc set_thread_count {count} {
  flow_set_thread_count [expr {min($count, $::thread_limit)}]
}

# Load the final netlist as the flow's stages do
set corners $::env(CORRELATION_CORNERS)
set parasitics $::env(CORRELATION_PARASITICS)
set output $::env(CORRELATION_OUTPUT)
set ::clock_tree_built 1
set stage_input $::env(CORRELATION_DB)
source flow/load.tcl
puts "hold_correlation: corners {$corners}, $parasitics parasitics"

# Remove the routed signal and clock wires
# Global routing then starts from the bare placement, as at the global-route stage.
if {$parasitics eq "global"} {
  set removed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
  puts "hold_correlation: removed the wires of $removed nets"
}

# Estimate or read the parasitics
if {$parasitics eq "placement"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} elseif {$parasitics eq "global"} {
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
  set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.25
  set_wire_rc -clock -layer M5
  pin_access
  global_route -congestion_iterations 100 -verbose
  estimate_parasitics -global_routing
} elseif {$parasitics eq "spef"} {
  set spef $::env(CORRELATION_SPEF)
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
} else {
  error "unknown parasitics $parasitics"
}

source flow/transmit.tcl

# Report the registers that the port budgets count from
# The SDC picks them with the parasitics known when it is read, which sign-off reads first.
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts "hold_correlation: port budgets count from [string map {, " at "} $key]"
}

# Name the kind of an endpoint
proc endpoint_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {[$master isBlock]} {
    return macro
  }
  return [get_property $pin lib_pin_name]
}

# Write the worst slack of every endpoint, hold at each corner and setup at the slow one
set channel [open $output w]
set checks {}
foreach corner $corners {
  lappend checks [list $corner min]
}
if {"slow" in $corners} {
  lappend checks {slow max}
}
foreach check $checks {
  lassign $check corner side
  set ends [sta::find_timing_paths -path_delay $side -scenes $corner -group_path_count 10000000 -endpoint_path_count 1]
  foreach end $ends {
    set pin [get_property $end endpoint]
    set slack [get_property $end slack]
    set start [get_full_name [get_property $end startpoint]]
    puts $channel [join [list $corner $side [endpoint_kind $pin] [get_full_name $pin] $slack $start] \t]
  }
  puts "hold_correlation: $corner $side [llength $ends] endpoints"
}
close $channel
puts "hold_correlation: wrote $output"
