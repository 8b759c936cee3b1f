# Lugano-CAL power grid

set stage_input build/flow/2_floorplan.odb
source flow/load.tcl

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: M1 and M2 rails stacked up to M7 straps, M7, M8 and M9 in a mesh
# Rail stacks straight up to M9 would need M8 straps no wider than 0.1 um between the rails, and
# check_power_grid found those stacks unconnected, so the rails keep M7 straps, a pair every 14.4 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_power_to_ground - $m7_width}] \
  -pitch $m7_pitch -offset $m7_offset
foreach layer {M8 M9} {
  set width [set [string tolower $layer]_width]
  set pitch [set [string tolower $layer]_pitch]
  add_pdn_stripe -grid core -layer $layer -width $width -spacing [expr {$pitch / 2 - $width}] \
    -pitch $pitch -offset [set [string tolower $layer]_offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch $stack_cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $top_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $top_cut_pitch

# Macro grids: each macro's M4 pins stacked up to the M7 straps over it
set macro_halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
define_pdn_grid -name memories -macro -cells $wide_macros -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid memories -layers {M4 M7} -cut_pitch $stack_cut_pitch

# The narrow register files get M7 straps of their own every 2.4 um a net, between the core's
define_pdn_grid -name register_files -macro -cells $narrow_macros -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid register_files -layer M7 -width $m7_width -spacing [expr {$macro_m7_pitch / 2 - $m7_width}] \
  -pitch $macro_m7_pitch -offset $m7_offset
add_pdn_connect -grid register_files -layers {M4 M7} -cut_pitch $stack_cut_pitch
add_pdn_connect -grid register_files -layers {M7 M8} -cut_pitch $top_cut_pitch

pdngen -dont_add_pins

# Make the M9 straps the supply pins
# pdngen would also pin every rail and strap end on the block's edge, which belongs to no grid outside.
set block [ord::get_db_block]
set top_layer [[$block getTech] findLayer M9]
foreach {name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    set term [odb::dbBTerm_create $net $name]
  }
  $term setSigType $type
  $term setIoType INOUT
  $term setSpecial
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top_layer} {
        set pin [odb::dbBPin_create $term]
        odb::dbBox_create $pin $top_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $pin setPlacementStatus FIRM
      }
    }
  }
}

check_supplies -floorplanning

write_db $build_dir/3_pdn.odb
