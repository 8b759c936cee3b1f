# Lugano-CAL standalone constraints of one mode

source flow/settings.tcl
set mode $::env(VIEWS_MODE)
set views_dir $::env(VIEWS_DIR)

# Read both sign-off corners and the extracted wires
# The port budgets refer to the register nearest the mean clock arrival at every corner, as in the flow.
# The kit has one set of extraction rules, so both corners read the one SPEF.
suppress_message STA 1212
define_corners slow fast
foreach {corner key} {slow SS fast FF} {
  foreach lib [concat $libs($key) $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $build_dir/6_final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}

# Time the clock gates held open
# OpenSTA passes no rising edge through an ICG whose enable or test enable is held at 1, which in shift
# would leave every register behind a gate out of the mean clock arrival that the port budgets refer to.
# Sign-off times those registers, so every gate's enable and test enable is freed before the constraints.
set freed {}
foreach pin [get_pins -quiet {*/ENA */SE}] {
  if {[string match ICG* [get_property [$pin instance] ref_name]]} {
    set_logic_dc $pin
    lappend freed [get_full_name $pin]
  }
}

# Read the mode's constraints with the tree built
set ::clock_tree_built 1
read_sdc [set sdc_$mode]

# Write every clock, delay and exception as a plain command
set constraints $views_dir/lugano_cal_$mode.sdc
puts "views: writing $constraints"
write_sdc -no_timestamp $constraints

# Drop the freed gates from the written constraints, since they are no constraint of the block
set channel [open $constraints]
set lines [split [read $channel] "\n"]
close $channel
set kept [lsearch -all -inline -not -regexp $lines {^set_logic_dc }]
if {[llength $lines] - [llength $kept] != [llength $freed]} {
  error "wrote [expr {[llength $lines] - [llength $kept]}] set_logic_dc lines for [llength $freed] freed pins"
}
set channel [open $constraints w]
puts -nonewline $channel [join $kept "\n"]
close $channel
puts "views: freed [llength $freed] clock gate pins in the session, none in $constraints"
