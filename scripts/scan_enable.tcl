# Scan enable tree report

# Take the database, the mode (func or shift) and one corner (slow or fast) from the environment
# One corner a session keeps each slew and arrival property to that corner alone.
source flow/settings.tcl
set_thread_count 1
foreach name {SCAN_ENABLE_DATABASE SCAN_ENABLE_MODE SCAN_ENABLE_CORNER} {
  if {![info exists ::env($name)]} {
    error "scan_enable: set $name"
  }
}
set database $::env(SCAN_ENABLE_DATABASE)
set mode $::env(SCAN_ENABLE_MODE)
set corner $::env(SCAN_ENABLE_CORNER)
if {$mode ni {func shift} || $corner ni {slow fast} || ![file isfile $database]} {
  error "scan_enable: mode $mode, corner $corner or database $database unknown"
}

# Read the corner's libraries, the database and the mode's constraints
define_corners $corner
foreach lib [concat $libs([dict get {slow SS fast FF} $corner]) $macro_libs] {
  read_liberty -corner $corner $lib
}
read_db $database
read_sdc [expr {$mode eq "func" ? $sdc_func : $sdc_shift}]
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Lift the case on scan_en so that its tree is timed
unset_case_analysis [get_ports scan_en]

# Walk the tree from the port through buffers to the pins it enables
set block [ord::get_db_block]
set net [[$block findBTerm scan_en] getNet]
set frontier [list $net]
set depth 0
set tree_pins {}
set leaves {}
set buffers 0
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set name [$inst getName]/[[$term getMTerm] getName]
      lappend tree_pins [list $name $depth]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        incr buffers
        set output [$inst findITerm Y]
        lappend tree_pins [list [$inst getName]/Y $depth]
        lappend next [$output getNet]
      } else {
        lappend leaves [list $name [expr {$depth}]]
      }
    }
  }
  set frontier $next
  if {[llength $frontier]} {
    incr depth
  }
}
if {![llength $leaves] || !$buffers} {
  error "scan_enable: scan_en in $database reaches [llength $leaves] pins through $buffers buffers, no tree"
}
set depths [lmap leaf $leaves {lindex $leaf 1}]
puts "scan_enable: $mode $corner: [llength $leaves] pins under $buffers buffers, [tcl::mathfunc::min {*}$depths] to [tcl::mathfunc::max {*}$depths] buffer levels"

# Find the latest pin after the port and the worst slew on the tree
set port_pin [sta::get_port_pin [get_ports scan_en]]
set start {}
foreach transition {rise fall} {
  lappend start [get_property $port_pin arrival_max_$transition]
}
set insertion 0
set farthest {}
foreach leaf $leaves {
  set pin [get_pins [lindex $leaf 0]]
  foreach transition {rise fall} port_arrival $start {
    set arrival [get_property $pin arrival_max_$transition]
    if {$arrival ne "" && $port_arrival ne "" && $arrival - $port_arrival > $insertion} {
      set insertion [expr {$arrival - $port_arrival}]
      set farthest [lindex $leaf 0]
    }
  }
}
if {$farthest eq ""} {
  error "scan_enable: no arrival at any scan enable pin, the tree is untimed"
}
set slew 0
set slowest {}
set level_slews {}
foreach entry $tree_pins {
  lassign $entry name level
  set value [get_property [get_pins $name] slew_max]
  if {![dict exists $level_slews $level] || $value > [dict get $level_slews $level]} {
    dict set level_slews $level $value
  }
  if {$value > $slew} {
    set slew $value
    set slowest $name
  }
}
puts [format "scan_enable: %s %s: insertion %.1f ps to %s, worst slew %.1f ps at %s" \
  $mode $corner $insertion $farthest $slew $slowest]
puts "scan_enable: $mode $corner: worst slew by net level from the port: [lmap {level value} [lsort -stride 2 -integer $level_slews] {format %d:%.0f $level $value}]"
