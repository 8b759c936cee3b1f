# Lugano-CAL timing ECO on the routed database
#
# Repair before routing works on estimated wires with both corners in one session, where the port budgets'
# reference register is a compromise between the corners. Sign-off times one corner a session on extracted
# wires: it read route-1 2.3 ps inside setup at the slow corner and up to 3 ps short of hold at the fast
# one. This stage extracts the routed wires once, then mends setup with the slow corner alone and hold with
# the fast corner alone (flow/eco_pass.tcl), each in a session of its own, by swapping cells for another
# threshold-voltage flavor. The flavors share one footprint and one set of pin shapes, so no wire changes
# and the routed database stays clean. Endpoints that swaps cannot mend are listed in the report.

source flow/settings.tcl
file mkdir $build_dir/reports
set report $build_dir/reports/eco_timing.txt
close [open $report w]

# Extract the routed wires in a session of its own
set ::env(EXTRACT_DB) $build_dir/7_2_route.odb
set ::env(EXTRACT_SPEF) $build_dir/7_2_route.spef
exec openroad -no_init -no_splash -exit -threads $threads flow/extract.tcl >@ stdout 2>@ stderr

# Setup first, so that the hold pass sees the final fast paths
set ::env(ECO_SPEF) $build_dir/7_2_route.spef
set ::env(ECO_SLACKS) $build_dir/reports/eco_setup_slacks.txt
foreach {pass input output} [list setup $build_dir/7_2_route.odb $build_dir/7_3_setup.odb \
                                  hold $build_dir/7_3_setup.odb $build_dir/7_3_eco.odb] {
  set ::env(ECO_PASS) $pass
  set ::env(ECO_INPUT) $input
  set ::env(ECO_OUTPUT) $output
  exec openroad -no_init -no_splash -exit -threads $threads flow/eco_pass.tcl >@ stdout 2>@ stderr
}
