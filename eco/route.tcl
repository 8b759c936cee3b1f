# Element mask ECO: incremental routing

set ::clock_tree_built 1
set stage_input build/flow/eco_2_place.odb
source flow/load.tcl
set block [ord::get_db_block]

# Route the nets that the patch left without wires, and keep every other wire and guide
# Inside the incremental session, an old net is marked for the global router by disconnecting one pin and
# connecting it again. A net that the earlier stages created has no guides, and the router knows only nets that
# were in the database when the session started, so such a net is made again under its own name, which the
# router takes as a new net to route.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.25
set_wire_rc -clock -layer M5
global_route -start_incremental
set marked 0
set renewed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} {
    continue
  }
  set terms [$net getITerms]
  set ports [$net getBTerms]
  if {[llength $terms] + [llength $ports] < 2} {
    continue
  }
  if {[llength [$net getGuides]]} {
    set term [lindex $terms 0]
    $term disconnect
    $term connect $net
    incr marked
    continue
  }
  set name [$net getName]
  set rule [$net getNonDefaultRule]
  $net rename "$name.eco_old"
  set fresh [odb::dbNet_create $block $name]
  $fresh setSigType [$net getSigType]
  if {$rule ne "NULL"} {
    $fresh setNonDefaultRule $rule
  }
  foreach term $terms {
    $term disconnect
    $term connect $fresh
  }
  foreach port $ports {
    $port disconnect
    $port connect $fresh
  }
  odb::dbNet_destroy $net
  incr renewed
}
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_congestion.rpt
puts "route: $marked old nets and $renewed new nets marked for routing"

# Stop before detailed routing if a marked net got no guide
set unguided 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" && ![llength [$net getGuides]]
      && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    puts "route: no guide for [$net getName]"
    incr unguided
  }
}
if {$unguided} {
  error "$unguided nets have neither wires nor guides"
}

detailed_route \
  -output_drc $build_dir/reports/eco_route_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1

# Keep a failed result for diagnosis, and name every net left unrouted
if {![design_is_routed -verbose]} {
  write_db $build_dir/7_2_route_unrouted.odb
  error "the design has unrouted nets"
}
report_design_area
write_db $build_dir/7_2_route.odb
