# Lugano-CAL physical views

source flow/settings.tcl
set views_dir $::env(VIEWS_DIR)
read_db $build_dir/6_final.odb

# Write the abstract with each used layer covered
# Every layer that holds a shape, M1 to M9, becomes one obstruction over the block, and the supply pins
# keep their M9 straps.
puts "views: writing $views_dir/lugano_cal.lef"
write_abstract_lef -bloat_occupied_layers $views_dir/lugano_cal.lef

# Write the netlist with and without supply pins
puts "views: writing $views_dir/lugano_cal.v and lugano_cal_power.v"
write_verilog $views_dir/lugano_cal.v
write_verilog -include_pwr_gnd $views_dir/lugano_cal_power.v
