# Lugano-CAL session setup

source flow/settings.tcl
set_thread_count $threads

# Read cell and macro timing at the slow and fast corners, or at those that a stage names in corners
if {![info exists corners]} {
  set corners {slow fast}
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat $libs([dict get {slow SS fast FF} $corner]) $macro_libs] {
    read_liberty -corner $corner $lib
  }
}

# Read the netlist or the previous stage's database
if {[file extension $stage_input] eq ".v"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_verilog $stage_input
  link_design $design
} else {
  read_db $stage_input
}

# Read the constraints, where any query that matches nothing is an error
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $queries {
  rename $command plain_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [plain_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      error "COMMAND $args matches nothing"
    }
    return $found
  }]
}
read_sdc $sdc_func
foreach command $queries {
  rename $command {}
  rename plain_$command $command
}

# Time the always-enabled clock branch
# OpenSTA passes no rising edge through an ICG whose enable is tied high, which would leave its registers
# unclocked in this session. Sign-off times them unaided, so this stays out of the SDC.
set tied_enables {}
foreach pin [get_pins -quiet */ENA] {
  if {[sta::pin_sim_logic_value $pin] eq "1"} {
    set_logic_dc $pin
    lappend tied_enables [get_full_name $pin]
  }
}

# Set wire parasitics and the cells kept out of repair
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_dont_use $dont_use

# Fail on an unconstrained endpoint, an unclocked register or a loop
# A pin on a constant net is no endpoint, although check_setup lists it.
proc check_constraints {} {
  global tied_enables
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set report [sta::redirect_string_end]
  set faults {}
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$name in $tied_enables || ([llength $pin] && [sta::pin_sim_logic_value $pin] in {0 1})} {
      continue
    }
    lappend faults $name
  }
  if {[llength $faults]} {
    puts $report
    error "check_setup found [llength $faults] unconstrained or unclocked items"
  }
  puts "check_setup: clean"
}

# Fail on a supply pin off its net or a grid shape off the pins
# With -floorplanning, cells that placement will move are left out of the grid check.
proc check_supplies {args} {
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      set type [[$term getMTerm] getSigType]
      if {$type in {POWER GROUND} && ([$term getNet] eq "NULL" || [[$term getNet] getSigType] ne $type)} {
        error "supply pin [$inst getName]/[[$term getMTerm] getName] is not on a $type net"
      }
    }
  }
  puts "check_supplies: clean"
}
