# Lugano-CAL timing model of one mode at one corner

source flow/settings.tcl
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set views_dir $::env(VIEWS_DIR)

# Read the cells of this corner alone
# With a second corner loaded, the fast model took the slow clock-to-output, which hides hold at the top.
suppress_message STA 1212
foreach lib [concat $libs($corner) $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final.spef

# Derive the mode's constraints without the port drivers and loads
# The model adds the clock port's driving cell into every arc and the port loads into the input pins'
# capacitance. The integrator's own drivers and wires take their place.
set channel [open [set sdc_$mode]]
set constraints [read $channel]
close $channel
foreach {command expected} {set_driving_cell 1 set_load 2} {
  set dropped [regsub -all -line "^$command .*\$" $constraints "# $command left out of the view" constraints]
  if {$dropped != $expected} {
    error "expected $expected $command in [set sdc_$mode], found $dropped"
  }
}
file mkdir $views_dir/work
set view_sdc $views_dir/work/${mode}_${corner}.sdc
set channel [open $view_sdc w]
puts -nonewline $channel $constraints
close $channel

# Time the clock gates held open
# OpenSTA passes no rising edge through an ICG whose enable or test enable is held at 1, so the registers
# behind the always-enabled gate (tap_ready's among them), and in shift every register behind a gate, would
# have no arc in the model. Every gate's enable and test enable is freed before the constraints, so that the
# port budgets also refer to the same registers as in sign-off.
foreach pin [get_pins -quiet {*/ENA */SE}] {
  if {[string match ICG* [get_property [$pin instance] ref_name]]} {
    set_logic_dc $pin
  }
}

# Read the constraints with the tree built
set ::clock_tree_built 1
read_sdc $view_sdc

# Leave tx_clk to the integrator as an output of clk_core
# A model of a generated clock on an output port relates the pin to itself, so the clock is deleted here and
# the model keeps the arc from clk_core. The integrator creates tx_clk on the block's pin.
delete_generated_clock [get_clocks tx_clk]

# Write the model
set model $views_dir/lugano_cal_${mode}_${corner}.lib
puts "views: writing $model"
write_timing_model -library_name lugano_cal_${mode}_${corner} -cell_name lugano_cal $model
