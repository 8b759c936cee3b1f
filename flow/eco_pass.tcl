# Lugano-CAL ECO pass: threshold-voltage swaps for setup or hold, one corner loaded
#
# Run by flow/eco.tcl with ECO_PASS (setup or hold), ECO_INPUT, ECO_OUTPUT, ECO_SPEF and ECO_SLACKS. The
# setup pass loads the slow corner and swaps cells on each path under the margin for their next faster
# flavor (RVT to LVT, LVT to SLVT), where the cell keeps 50 ps of hold at this corner; it then writes
# each cell's slow-corner setup slack to ECO_SLACKS. The hold pass loads the fast corner and swaps cells
# for their next slower flavor where that file gives the cell 40 ps of setup at the slow corner, more
# than a few swaps on one path take. One corner a session times the transmit lanes as sign-off does, so
# they are repaired here like any other path.

set pass $::env(ECO_PASS)
set settings [dict get {
  setup {corner slow delay max margin 5 floor 50 flavors {R L L SL}}
  hold {corner fast delay min margin 10 floor 40 flavors {SL L L R}}
} $pass]
set ::clock_tree_built 1
set corners [dict get $settings corner]
set stage_input $::env(ECO_INPUT)
source flow/load.tcl
read_spef $::env(ECO_SPEF)

# Margin, in ps, over the SDC's clock uncertainty, and the most rounds over the endpoints
# On route-1 this pass's slow-corner setup equalled sign-off's, and its fast-corner hold read up to 3.3 ps
# better, hence the wider hold margin.
set margin [dict get $settings margin]
set rounds 6

set delay [dict get $settings delay]
set report [expr {[info exists ::env(ECO_REPORT)] ? $::env(ECO_REPORT) : "$build_dir/reports/eco_timing.txt"}]
proc note {text} {
  global report pass
  set channel [open $report a]
  puts $channel $text
  close $channel
  puts "ECO $pass: $text"
}
proc report_pass {title} {
  global report delay corners
  note "\n$title"
  report_worst_slack -$delay >> $report
  report_tns -$delay >> $report
  report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -format end >> $report
}

# The endpoints under the margin
proc misses {} {
  global delay margin
  set pins {}
  foreach end [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 10000 -endpoint_path_count 1] {
    lappend pins [$end pin]
  }
  return $pins
}

# The worst path to an endpoint
proc worst_end {pin} {
  global delay
  return [lindex [find_timing_paths -path_delay $delay -to $pin -group_path_count 1 -endpoint_path_count 1] 0]
}

# Slack at an endpoint, in ps
proc slack_ps {pin} {
  return [expr {[[worst_end $pin] slack] * 1e12}]
}

# The cells on the data part of an endpoint's worst path, from the endpoint back to the register, macro
# or port that launches it, as timer instances (a path lists its pins from the endpoint back)
proc data_cells {pin} {
  set cells {}
  foreach path_pin [[[worst_end $pin] path] pins] {
    set inst [$path_pin instance]
    set endpoint [expr {$path_pin eq $pin}]
    if {$inst eq "NULL" || $inst eq [sta::top_instance]} {
      if {$endpoint} {
        continue
      }
      break
    }
    set master [[sta::sta_to_db_inst $inst] getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DLL|DHL)} [$master getName]]} {
      if {$endpoint} {
        continue
      }
      break
    }
    if {$inst ni $cells} {
      lappend cells $inst
    }
  }
  return $cells
}

# A cell's master in the pass's next flavor, or NULL
proc swapped_master {master} {
  global settings
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$master getName] -> stem flavor]
      || ![dict exists [dict get $settings flavors] $flavor]} {
    return NULL
  }
  return [[ord::get_db] findMaster $stem[dict get [dict get $settings flavors] $flavor]]
}

# The least slack, in ps, over a cell's outputs, of a check at this corner
proc output_slack {inst check} {
  set least 1e30
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin $check]
    if {[string is double -strict $slack]} {
      set least [expr {min($least, $slack)}]
    }
  }
  return $least
}

# The other check's slack at a cell: hold at this corner for a setup swap, or setup at the slow corner,
# from the setup pass, for a hold swap
if {$pass eq "hold"} {
  set channel [open $::env(ECO_SLACKS)]
  set setup_slacks [read $channel]
  close $channel
}
proc guard_slack {inst} {
  global pass setup_slacks
  if {$pass eq "setup"} {
    return [output_slack $inst slack_min]
  }
  set name [[sta::sta_to_db_inst $inst] getName]
  if {![dict exists $setup_slacks $name]} {
    error "no slow-corner setup slack for $name"
  }
  return [dict get $setup_slacks $name]
}

report_pass "Before the $pass pass"

set swaps {}

# Speed up the drivers of nets whose slew comes within 20 ps of the 320 ps limit
# Repair before routing met the limit on estimated wires, but on route-3's extracted wires one flip-flop's
# output net, ten loads over 40 um, reached 335 ps at SS. A faster flavor of the driver drives the same
# wire harder, so the wires stay as they are. The limit is tightened in this session only.
if {$pass eq "setup"} {
  set_max_transition 300 [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set slew_report [sta::redirect_string_end]
  set drivers {}
  foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+-?[\d.]+ \(VIOLATED\)$} $line -> pin_name]} {
      continue
    }
    foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"] {
      set inst [[sta::sta_to_db_inst [$driver instance]] getName]
      if {$inst ni $drivers} {
        lappend drivers $inst
      }
    }
  }
  foreach name $drivers {
    set db_inst [[ord::get_db_block] findInst $name]
    set master [swapped_master [$db_inst getMaster]]
    if {[$db_inst isDoNotTouch] || $master eq "NULL"} {
      note "  slew: $name keeps [[$db_inst getMaster] getName]"
      continue
    }
    lappend swaps "$name [[$db_inst getMaster] getName] -> [$master getName] (slew)"
    replace_cell [get_cells $name] [$master getName]
  }
  note "slew: [llength $drivers] drivers of nets within 20 ps of the slew limit"
  report_check_types -max_slew -violators >> $report
  set_max_transition 320 [current_design]
}
set left {}
for {set round 1} {$round <= $rounds} {incr round} {
  set pins [misses]
  if {![llength $pins]} {
    break
  }
  set left {}
  set count 0
  foreach pin $pins {
    set slack [slack_ps $pin]
    foreach inst [data_cells $pin] {
      if {$slack >= $margin} {
        break
      }
      set db_inst [sta::sta_to_db_inst $inst]
      set master [swapped_master [$db_inst getMaster]]
      if {[$db_inst isDoNotTouch] || $master eq "NULL" || [guard_slack $inst] < [dict get $settings floor]} {
        continue
      }
      lappend swaps "[$db_inst getName] [[$db_inst getMaster] getName] -> [$master getName]"
      replace_cell $inst [$master getName]
      incr count
      set slack [slack_ps $pin]
    }
    if {$slack < $margin} {
      lappend left "[get_full_name $pin] [format %.2f $slack]"
    }
  }
  note "round $round: [llength $pins] endpoints under the $margin ps margin, $count cells swapped"
  if {!$count} {
    break
  }
}
note "[llength $swaps] cells swapped"
foreach line $swaps {
  note "  $line"
}
note "[llength $left] endpoints left under the margin"
foreach line $left {
  note "  $line"
}

check_placement
write_db $::env(ECO_OUTPUT)

# The wires are unchanged, so the extracted parasitics still hold
report_pass "After the $pass pass, the same wires"

# Hand each cell's slow-corner setup slack to the hold pass
if {$pass eq "setup"} {
  set channel [open $::env(ECO_SLACKS) w]
  foreach inst [get_cells *] {
    puts $channel [list [[sta::sta_to_db_inst $inst] getName] [output_slack $inst slack_max]]
  }
  close $channel
}
