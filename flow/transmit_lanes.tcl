# Lugano-CAL transmit lanes, one corner a session

# Run with TRANSMIT_DB, TRANSMIT_CORNER (slow or fast), TRANSMIT_REPORT, and TRANSMIT_SPEF for a routed
# database. With TRANSMIT_MARGIN set, the session repairs the lanes below that margin, setup at the slow
# corner and hold at the fast one, and writes the database back.
set ::clock_tree_built 1
set corners [list $::env(TRANSMIT_CORNER)]
set stage_input $::env(TRANSMIT_DB)
source flow/load.tcl
if {[info exists ::env(TRANSMIT_SPEF)]} {
  read_spef $::env(TRANSMIT_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set lanes [get_ports {tx_data[*]}]
set delay [dict get {slow max fast min} [lindex $corners 0]]
set report $::env(TRANSMIT_REPORT)

# Report both checks of every lane, worst first
proc report_lanes {title} {
  global lanes report corners
  set channel [open $report a]
  puts $channel "\n$title, [lindex $corners 0] corner alone"
  foreach check {max min} {
    set worst [lindex [find_timing_paths -path_delay $check -to $lanes -group_path_count 1 -endpoint_path_count 1] 0]
    if {$worst eq ""} {
      close $channel
      error "no $check path to the transmit lanes"
    }
    puts $channel [format "transmit %s %s worst slack %.2f ps at %s" [lindex $corners 0] \
      [dict get {max setup min hold} $check] [expr {[$worst slack] * 1e12}] [get_full_name [$worst pin]]]
  }
  close $channel
  report_checks -path_delay min_max -to $lanes -group_path_count 14 -endpoint_path_count 1 -format end >> $report
}
report_lanes "Transmit lanes"

# Repair the lanes below the margin at this corner's check
if {[info exists ::env(TRANSMIT_MARGIN)]} {
  set margin $::env(TRANSMIT_MARGIN)
  set worst [lindex [find_timing_paths -path_delay $delay -to $lanes -group_path_count 1 -endpoint_path_count 1] 0]
  if {[$worst slack] * 1e12 < $margin} {
    if {$delay eq "max"} {
      repair_timing -setup -setup_margin $margin -skip_pin_swap
    } else {
      repair_timing -hold -hold_margin $margin
    }
    detailed_placement
    check_placement -verbose
    global_connect
    write_db $stage_input
    report_lanes "Transmit lanes after repair"
  } else {
    set channel [open $report a]
    puts $channel "transmit lanes above the $margin ps margin, no repair"
    close $channel
  }
}
