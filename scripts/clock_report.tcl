# Clock and lane arrival session

# Take the report_* settings and the port lists from the setup file that scripts/clock_report.py writes
source flow/settings.tcl
set_thread_count $report_threads

set records {}
proc record {args} {
  global records
  lappend records [join $args "\t"]
}

proc progress {message} {
  puts "clock_report: $message"
  flush stdout
}

proc ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

# Split a path tag into its clock, the clock's edge and the tag kind (clock, genclk or data)
proc tag_fields {tag} {
  set pattern {^\S+ \S+ [\^v](?:min|max) (\S+) ([\^v])( \((?:clock prop|clock ideal|genclk)\))?}
  if {![regexp $pattern $tag -> clock edge kind]} {
    error "unparsed path tag: $tag"
  }
  set kind [string trim $kind " ()"]
  if {$kind eq ""} {
    set kind data
  } elseif {$kind ne "genclk"} {
    set kind clock
  }
  return [list $clock [expr {$edge eq "^" ? "rise" : "fall"}] $kind]
}

# Return the latest (max) or earliest (min) arrival at a pin, in seconds after the clock edge
# Only paths of the given clock and tag kinds count, and only the pin transitions listed.
proc arrival {pin clock kinds side {transitions {rise fall}}} {
  set found {}
  foreach vertex [$pin vertices] {
    foreach transition $transitions {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        lassign [tag_fields [$path tag]] path_clock edge kind
        if {$path_clock ne $clock || $kind ni $kinds} {
          continue
        }
        set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
        if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
          set found $time
        }
      }
      $paths finish
    }
  }
  return $found
}

# Return the clocks whose clock paths reach a pin
proc pin_clocks {pin} {
  set clocks {}
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition max]
      while {[$paths has_next]} {
        lassign [tag_fields [[$paths next] tag]] clock edge kind
        if {$kind eq "clock" && $clock ni $clocks} {
          lappend clocks $clock
        }
      }
      $paths finish
    }
  }
  return $clocks
}

# Return the out edges of a pin other than timing checks, as {role to_pin transition}
proc pin_edges {pin} {
  set edges {}
  foreach vertex [$pin vertices] {
    set iterator [$vertex out_edge_iterator]
    while {[$iterator has_next]} {
      set edge [$iterator next]
      set role [$edge role]
      if {$role in {setup hold recovery removal width period skew nochange}} {
        continue
      }
      set arc [lindex [$edge timing_arcs] 0]
      lappend edges [list $role [$edge to_pin] [expr {$arc in {"" NULL} ? "" : [$arc from_edge_name]}]]
    }
    $iterator finish
  }
  return $edges
}

# Tell whether a pin is the clock input of a cell or macro
proc clock_input {pin} {
  if {[$pin is_top_level_port] || [$pin liberty_port] eq "NULL"} {
    return 0
  }
  return [expr {[get_property $pin is_clock] && [get_property $pin direction] eq "input"}]
}

set failed [catch {
  # Read one corner's libraries, so that a generated clock's latency stays within it
  set library_corner [dict get {slow SS fast FF} $report_corner]
  define_corners $report_corner
  foreach lib [concat $libs($library_corner) $macro_libs] {
    read_liberty -corner $report_corner $lib
  }
  if {![file isfile $report_database]} {
    error "no database $report_database"
  }
  progress "reading $report_database at the $report_corner corner in $report_mode mode"
  read_db $report_database

  # Find every port that the limits name
  foreach port [concat $receive_lanes $transmit_pins] {
    if {[sta::find_pin $port] eq "NULL"} {
      error "no port $port"
    }
  }

  # Note each clock-path transition limit the constraints set
  # OpenSTA applies such a limit to ideal clock pins only, so the slew pass below applies it to the
  # propagated network itself.
  rename set_max_transition plain_set_max_transition
  proc set_max_transition {args} {
    plain_set_max_transition {*}$args
    if {"-clock_path" ni $args} {
      return
    }
    lassign [lsearch -all -inline -not -glob $args -*] value objects
    foreach object $objects {
      set name [expr {[sta::is_object $object] ? [get_name $object] : $object}]
      set limit [expr {[sta::time_ui_sta $value] * 1e12}]
      if {![dict exists $::clock_path_limits $name] || $limit < [dict get $::clock_path_limits $name]} {
        dict set ::clock_path_limits $name $limit
      }
    }
  }
  set ::clock_path_limits [dict create]
  set ::clock_tree_built 1
  read_sdc $report_sdc
  rename set_max_transition {}
  rename plain_set_max_transition set_max_transition
  dict for {name limit} $::clock_path_limits {
    record sdc_clock_transition $name [format %.3f $limit]
  }

  # Let rising edges through clock gates whose enable or test enable is held high
  # OpenSTA passes no rising edge through an ICG with a constant 1 on either enable, which would leave the
  # registers behind it unclocked: the always-enabled gate in func, and every gate in shift through scan_en.
  foreach output [get_pins -quiet -hierarchical */GCLK] {
    foreach pin [get_pins -of_objects [$output instance] -filter "direction == input"] {
      if {![get_property $pin is_clock] && [sta::pin_sim_logic_value $pin] eq "1"} {
        set_logic_dc $pin
      }
    }
  }

  # Read parasitics, or estimate them from placement before routing
  if {$report_spef ne ""} {
    if {![file isfile $report_spef]} {
      error "no parasitics $report_spef"
    }
    read_spef $report_spef
    set parasitics $report_spef
  } else {
    source $platform_dir/setRC.tcl

    # Estimate clock wires on M5, as the clock tree stage does, because the trunks run on M5 and above
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
  progress "parasitics: $parasitics"
  record session $report_corner $report_mode $report_database $report_sdc $parasitics
  sta::find_timing 1

  # Record the clocks
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set sources [lmap pin [get_property $clock sources] {get_full_name $pin}]
    record clock $name [ps [$clock period]] [$clock is_propagated] [$clock is_generated] [join $sources " "]
  }

  # List the macros
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [get_full_name [sta::find_instance [$inst getName]]]
    }
  }

  # Walk each clock's network from its sources to the pins where it stops
  # A pin continues the network when one of its edges other than a timing check or a launch reaches another pin
  # carrying the same clock; a clock pin where the clock stops is a sink, of a flip-flop or of a macro.
  set sinks {}
  set network [dict create]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    progress "walking the $name network"
    set visited [dict create]
    set queue [get_property $clock sources]
    for {set index 0} {$index < [llength $queue]} {incr index} {
      set pin [lindex $queue $index]
      set label [get_full_name $pin]
      if {[dict exists $visited $label]} {
        continue
      }
      dict set visited $label 1
      dict set network $label $pin
      set continues 0
      set active ""
      foreach edge [pin_edges $pin] {
        lassign $edge role to transition
        if {$role in {"Reg Clk to Q" "Latch En to Q"}} {
          set active $transition
          continue
        }
        if {$name in [pin_clocks $to]} {
          set continues 1
          lappend queue $to
        }
      }
      if {$continues || ![clock_input $pin]} {
        continue
      }
      set kind [expr {[get_full_name [$pin instance]] in $macros ? "macro" : "flop"}]
      if {$active eq ""} {
        set active rise
        foreach vertex [$pin vertices] {
          set iterator [$vertex out_edge_iterator]
          while {[$iterator has_next]} {
            set edge [$iterator next]
            if {[$edge role] eq "setup"} {
              set active [[lindex [$edge timing_arcs] 0] from_edge_name]
            }
          }
          $iterator finish
        }
      }
      set late [arrival $pin $name clock max $active]
      set early [arrival $pin $name clock min $active]
      if {$late eq "" || $early eq ""} {
        error "$name reaches $label but no $active arrival was found there"
      }
      record sink $name $label $kind $active [ps $late] [ps $early]
      dict set sinks $label [list $name $active]
    }
  }

  # Check that every register and macro clock pin is reached
  set missing {}
  foreach pin [all_registers -clock_pins] {
    if {![dict exists $sinks [get_full_name $pin]] && ![llength [pin_clocks $pin]]} {
      lappend missing [get_full_name $pin]
    }
  }
  foreach macro $macros {
    foreach pin [get_pins -of_objects [get_cells $macro]] {
      if {[get_property $pin is_clock] && ![dict exists $sinks [get_full_name $pin]]} {
        lappend missing [get_full_name $pin]
      }
    }
  }
  foreach label $missing {
    record unclocked $label
  }

  # Read the default transition limit of each macro library
  # OpenSTA applies a library's default_max_transition to output pins only, and the macros' clock pins carry
  # no max_transition of their own, so their limit is the default, in ps.
  set default_transition [dict create]
  foreach lib $macro_libs {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    if {![regexp {time_unit\s*:\s*"1(ns|ps)"} $text -> unit] ||
        ![regexp {default_max_transition\s*:\s*([\d.]+)} $text -> value]} {
      error "no time unit or default_max_transition in $lib"
    }
    dict set default_transition [file rootname [file tail $lib]] [expr {$unit eq "ns" ? $value * 1000.0 : $value}]
  }

  # Read the transition at every clock pin, and at every pin of a clock network that the constraints limit
  # The slew check gives each pin's Liberty max_transition; a macro clock pin has none and takes its library's
  # default, and a clock-path limit from the constraints applies where it is smaller.
  progress "reading clock pin transitions"
  set limited [dict keys $::clock_path_limits]
  set nets [dict create]
  dict for {label pin} $network {
    set net [$pin net]
    if {![$pin is_top_level_port] && $net ne "NULL"} {
      dict set nets [get_full_name $net] $net
    }
  }
  dict for {net_name net} $nets {
    set wanted [dict create]
    foreach pin [get_pins -of_objects $net] {
      set label [get_full_name $pin]
      set clocks [pin_clocks $pin]
      if {[clock_input $pin]} {
        set kind [expr {[dict exists $sinks $label] ? "sink" : "gate"}]
      } elseif {[dict exists $network $label]} {
        set kind tree
        set clocks [lmap clock $clocks {if {$clock ni $limited} continue; set clock}]
      } else {
        continue
      }
      if {![llength $clocks]} {
        continue
      }
      dict set wanted [string map {\\ ""} $label] [list $pin $kind $clocks]
    }
    if {![dict size $wanted]} {
      continue
    }
    sta::redirect_string_begin
    report_check_types -max_slew -net $net -max_count [llength [get_pins -of_objects $net]] -verbose
    set report [sta::redirect_string_end]
    set checks [dict create]
    foreach {-> label limit slew} [regexp -all -inline \
        {Pin (\S+) [\^v]\s+max slew\s+(-?[\d.]+)\s+slew\s+(-?[\d.]+)} $report] {
      dict set checks [string map {\\ ""} $label] [list [ps [sta::time_ui_sta $slew]] [ps [sta::time_ui_sta $limit]]]
    }
    dict for {label entry} $wanted {
      lassign $entry pin kind clocks
      if {[dict exists $checks $label]} {
        lassign [dict get $checks $label] slew limit
        set source liberty
      } else {
        set cell [expr {[$pin liberty_port] eq "NULL" ? "" : [get_name [[$pin liberty_port] cell]]}]
        set slew [ps [sta::time_ui_sta [string trim [get_property $pin slew_max]]]]
        if {[dict exists $default_transition $cell]} {
          set limit [dict get $default_transition $cell]
          set source default
        } else {
          set limit ""
          set source none
        }
      }
      foreach clock $clocks {
        set pin_limit $limit
        set pin_source $source
        if {[dict exists $::clock_path_limits $clock] &&
            ($pin_limit eq "" || [dict get $::clock_path_limits $clock] < $pin_limit)} {
          set pin_limit [format %.3f [dict get $::clock_path_limits $clock]]
          set pin_source constraints
        }
        if {$pin_limit eq ""} {
          error "no transition limit for $label on net $net_name"
        }
        record pin_slew $clock [get_full_name $pin] $kind $slew $pin_limit $pin_source
      }
    }
  }

  # Measure each receive lane from its pin to the D pin of each capture flip-flop
  progress "measuring the receive lanes and transmit pins"
  foreach lane $receive_lanes {
    set port_pin [sta::find_pin $lane]
    set ends [get_fanout -from [get_ports $lane] -endpoints_only -flat]
    if {![llength $ends]} {
      error "receive port $lane reaches no flip-flop"
    }
    foreach data_pin $ends {
      set flop [$data_pin instance]
      set clock_pin ""
      foreach pin [get_pins -of_objects $flop] {
        if {[get_property $pin is_clock] && [dict exists $sinks [get_full_name $pin]]} {
          set clock_pin $pin
        }
      }
      if {$clock_pin eq ""} {
        error "capture flip-flop [get_full_name $flop] of $lane has no clocked clock pin"
      }
      lassign [dict get $sinks [get_full_name $clock_pin]] clock edge
      set port_late [arrival $port_pin $clock data max]
      set port_early [arrival $port_pin $clock data min]
      set data_late [arrival $data_pin $clock data max]
      set data_early [arrival $data_pin $clock data min]
      if {"" in [list $port_late $port_early $data_late $data_early]} {
        error "no $clock data arrival from $lane to [get_full_name $data_pin]"
      }
      set late [arrival $clock_pin $clock clock max $edge]
      set early [arrival $clock_pin $clock clock min $edge]
      record capture $lane [get_full_name $data_pin] $clock $edge [ps $late] [ps $early] \
        [ps [expr {$data_late - $port_late}]] [ps [expr {$data_early - $port_early}]]
    }
  }

  # Measure each transmit pin from the clk_core edge that launches it
  foreach port $transmit_pins {
    set port_pin [sta::find_pin $port]
    set starts [get_fanin -to [get_ports $port] -startpoints_only -flat]
    if {[llength $starts] != 1} {
      error "transmit port $port is driven from [llength $starts] startpoints, not one flip-flop"
    }
    set clock_pin [lindex $starts 0]
    if {![dict exists $sinks [get_full_name $clock_pin]]} {
      error "transmit port $port starts at [get_full_name $clock_pin], which is no clock sink"
    }
    lassign [dict get $sinks [get_full_name $clock_pin]] clock edge
    set flop_late [arrival $clock_pin $clock clock max $edge]

    # Take a forwarded clock's pin from its own propagated edges where the launch paths stop short of the port
    set launch $clock
    set kinds {data genclk}
    if {[arrival $port_pin $clock $kinds max] eq ""} {
      foreach generated [all_clocks] {
        if {[$generated is_generated] && $port_pin in [get_property $generated sources]} {
          set launch [get_name $generated]
          set kinds clock
        }
      }
    }
    set rise [arrival $port_pin $launch $kinds max rise]
    set fall [arrival $port_pin $launch $kinds max fall]
    set early_rise [arrival $port_pin $launch $kinds min rise]
    set early_fall [arrival $port_pin $launch $kinds min fall]
    if {"" in [list $flop_late $rise $fall $early_rise $early_fall]} {
      error "no $clock arrival at transmit port $port"
    }
    record transmit $port [get_full_name $clock_pin] $launch [ps $flop_late] [ps $rise] [ps $fall] \
      [ps $early_rise] [ps $early_fall]
  }
} message]

if {$failed} {
  puts $errorInfo
  record error [string map {\n " "} $message]
} else {
  record done
}
set channel [open $report_output w]
puts $channel [join $records \n]
close $channel
progress "$report_corner $report_mode [expr {$failed ? "failed: $message" : "measured"}]"
exit $failed
