# Power of one activity window

# Expects database, spef, propagated, sdc, activity_file and report_file to be set by the caller
source flow/settings.tcl
set_thread_count $threads

# Read the typical corner and the layout
foreach lib [concat $libs(TT) $macro_libs] {
  read_liberty $lib
}
read_db $database
set ::clock_tree_built $propagated
read_sdc $sdc

# Read extracted parasitics, or estimate them from placement
if {$spef ne ""} {
  read_spef $spef
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# Read net activities from the simulation, one line per net: name, toggles per second, duty
set activity [dict create]
set handle [open $activity_file]
while {[gets $handle line] >= 0} {
  lassign $line name density duty
  dict set activity $name [list $density $duty]
}
close $handle
puts "window_power: [dict size $activity] nets in $activity_file"

# Give every pin the activity of its net
# Names are compared without escapes, because the simulator and the database escape differently.
set annotated 0
set missing {}
set pins 0
foreach net [get_nets *] {
  set name [string map {\\ {}} [get_full_name $net]]
  set net_pins [get_pins -quiet -of_objects $net]
  if {![dict exists $activity $name]} {
    if {[llength $net_pins]} {
      lappend missing $name
    }
    continue
  }
  lassign [dict get $activity $name] density duty
  foreach pin $net_pins {
    sta::set_power_pin_activity $pin $density $duty
    incr pins
  }
  incr annotated
}
puts "window_power: [llength [get_pins -hierarchical *]] pins in the design"
puts "window_power: $annotated nets and $pins pins annotated, [llength $missing] nets with pins not in the simulation"
foreach name [lrange $missing 0 9] {
  puts "window_power: not simulated: $name"
}

# Count pins whose toggle rate the power engine lowers
# The engine caps a pin's rate by its slew, which cuts the gated clocks of a database without a clock
# tree, and it gives the nets driven by the macros' outputs no activity at all.
set limited 0
foreach net [get_nets *] {
  set name [string map {\\ {}} [get_full_name $net]]
  if {![dict exists $activity $name]} {
    continue
  }
  set density [lindex [dict get $activity $name] 0]
  foreach pin [get_pins -quiet -of_objects $net] {
    set seen [lindex [get_property $pin activity] 0]
    if {$seen < 0.99 * $density} {
      if {$limited < 5} {
        puts "window_power: rate lowered: [get_full_name $pin] $density to $seen"
      }
      incr limited
    }
  }
}
puts "window_power: $limited pins with a rate lowered by the power engine"

# Report each clock gate's output toggle rate, as the power engine sees it
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
  set pin [get_pins [get_full_name $gate]/GCLK]
  puts "window_power: gate [get_full_name $gate] output [get_property $pin activity]"
}

# Report the power by group
report_power
report_power -format json -digits 6 > $report_file
