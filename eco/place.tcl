# Element mask ECO: placement, clocks, scan and repair of the new cells

# Time the new logic on the built tree, so that the repair sees the new registers' clock arrivals
set ::clock_tree_built 1
set stage_input build/flow/eco_1_patch.odb
source flow/load.tcl
source flow/transmit.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report [open $build_dir/reports/eco_place.txt w]

# Lock every placed cell, so that only the patch's cells move
set frozen {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set frozen [$inst getName] [list [$inst getPlacementStatus] {*}[$inst getLocation]]
    $inst setPlacementStatus LOCKED
  }
}
set new_cells {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend new_cells $inst
  }
}
puts $report "cells to place: [llength $new_cells]"

# Seed each new cell at the center of the placed pins on its nets, in rounds, so that chains of new cells follow
proc pin_center {inst} {
  set xs {}
  set ys {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer ne $inst && [$peer isPlaced]} {
        lassign [$peer getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    foreach port [$net getBTerms] {
      lassign [$port getFirstPinLocation] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
              [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

set waiting $new_cells
for {set round 0} {$round < 20 && [llength $waiting]} {incr round} {
  set seeded {}
  set later {}
  foreach inst $waiting {
    set center [pin_center $inst]
    if {[llength $center]} {
      lappend seeded [list $inst {*}$center]
    } else {
      lappend later $inst
    }
  }
  foreach entry $seeded {
    lassign $entry inst x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set waiting $later
}
if {[llength $waiting]} {
  error "place: [llength $waiting] new cells have no placed neighbor"
}

# Find each new register's clock tree, from the clock sources that the patch names
set clock_sources {}
proc eco_cell {args} {}
proc eco_pin {args} {}
proc eco_endpoint {args} {}
proc eco_remove {args} {}
proc eco_clock {name pin kind source {source_pin {}}} {
  dict set ::clock_sources $name [list $kind $source $source_pin]
}
source $::env(ECO_PATCH)
set new_registers [lsort [lmap name [dict keys $clock_sources] {string map {[ \\[ ] \\]} $name}]]

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# A leaf is a net of the tree that clocks registers; the tree's buffers and inverters lead to it from the
# source, a clock gate's output or a clock port. Leaves behind another clock gate do not count.
proc tree_leaves {net} {
  set leaves {}
  set visited {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inversions
    set queue [lrange $queue 1 end]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    set clocks_registers 0
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master] && [[$term getMTerm] getName] eq "CLK"} {
        set clocks_registers 1
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master] && ![string match clkload* [$inst getName]]} {
        set output [lindex [lmap out [$inst getITerms] {expr {[$out isOutputSignal] ? $out : [continue]}}] 0]
        if {[$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inversions + [string match INV* $master]}]]
        }
      }
    }
    if {$clocks_registers && $inversions % 2 == 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_origin {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [[$term getInst] getLocation]
    }
  }
  return [lindex [lmap port [$net getBTerms] {lrange [$port getFirstPinLocation] 1 2}] 0]
}

# The center of the registers that a leaf clocks
proc leaf_center {net} {
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [[$term getMTerm] getName] eq "CLK" && [[$term getInst] isPlaced]} {
      lassign [[$term getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
              [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return {}
}

# Give each new register a leaf of its own tree: the nearest to where its data put it that has room left.
# A leaf takes at most its even share of its tree's new registers, or a few where there are fewer, so that no
# leaf or sister buffer carries most of them. eco-1 let 98 registers choose one leaf of the sequencer's register gate; their
# sister buffers then sat up to 120 um from the tree, on its root net, and came 100 ps late.
set direct_limit 6
set sources_leaves {}
set source_registers {}
dict for {name spec} $clock_sources {
  lassign $spec kind source source_pin
  if {$kind eq "port"} {
    set root [[$block findBTerm $source] getNet]
  } else {
    set root [[[$block findInst [db_name $source]] findITerm $source_pin] getNet]
  }
  set key [$root getName]
  if {![dict exists $sources_leaves $key]} {
    set leaves [tree_leaves $root]
    if {![llength $leaves]} {
      error "place: no leaf of $source for $name"
    }
    dict set sources_leaves $key [lmap leaf $leaves {list $leaf {*}[leaf_center $leaf]}]
    puts $report "clock source $source: [llength $leaves] leaves"
  }
  dict lappend source_registers $key [$block findInst [db_name $name]]
}
set leaf_groups {}
dict for {key flops} $source_registers {
  set leaves [dict get $sources_leaves $key]
  set share [expr {max($direct_limit, ([llength $flops] + [llength $leaves] - 1) / [llength $leaves])}]
  set taken {}
  foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] {
    lassign [$flop getLocation] x y
    set best {}
    set best_distance {}
    foreach entry $leaves {
      lassign $entry leaf leaf_x leaf_y
      if {[dict exists $taken [$leaf getName]] && [dict get $taken [$leaf getName]] >= $share} {
        continue
      }
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $entry
        set best_distance $distance
      }
    }
    lassign $best leaf leaf_x leaf_y
    dict incr taken [$leaf getName]
    dict lappend leaf_groups [$leaf getName] $flop
    # Seed the register among the leaf's own registers; legalization spreads them
    $flop setLocation $leaf_x $leaf_y
  }
}

# Seed the new logic again between its registers' new places and its old neighbors
set logic_cells [lmap inst $new_cells {expr {[lsearch -exact -sorted $new_registers [$inst getName]] < 0 ? $inst : [continue]}}]
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $logic_cells {
    set center [pin_center $inst]
    if {[llength $center]} {
      $inst setLocation {*}$center
    }
  }
}

# Legalize the new cells among the locked ones
detailed_placement
check_placement

# Hang the new registers on their leaves. A leaf that takes no more than a few of them clocks them itself;
# otherwise a sister buffer of the leaf driver's type, placed beside that driver and fed from its input net,
# clocks them, so that they see about the leaf's own insertion delay and the old leaf keeps its load.
# Where several sisters would share one parent net, they get a sister of the parent's driver as well, beside
# it and on its input net, so that the old branch only takes one more load.
set cluster_size 20
set parent_limit 2
set touched_nets {}
set sisters 0
set parent_sisters {}
dict for {leaf_name flops} $leaf_groups {
  set leaf [$block findNet $leaf_name]
  if {[llength $flops] <= $direct_limit} {
    foreach flop $flops {
      [$flop findITerm CLK] connect $leaf
    }
    dict set touched_nets $leaf_name 1
    puts $report "clock: [llength $flops] new registers on leaf $leaf_name"
    continue
  }
  set driver [[driver_of $leaf] getInst]
  foreach term [$driver getITerms] {
    if {[$term isInputSignal]} {
      set parent [$term getNet]
      set input_pin [[$term getMTerm] getName]
    }
    if {[$term isOutputSignal]} {
      set output_pin [[$term getMTerm] getName]
    }
  }
  set clusters [expr {([llength $flops] + $cluster_size - 1) / $cluster_size}]
  set per_cluster [expr {([llength $flops] + $clusters - 1) / $clusters}]
  for {set start 0} {$start < [llength $flops]} {incr start $per_cluster} {
    set members [lrange $flops $start [expr {$start + $per_cluster - 1}]]
    set buffer [odb::dbInst_create $block [$driver getMaster] [db_name "eco_mask.clkbuf_${sisters}_$leaf_name"]]
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block [db_name "eco_mask.clknet_${sisters}_$leaf_name"]]
    $net setSigType CLOCK
    if {[$leaf getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule [$leaf getNonDefaultRule]
    }
    [$buffer findITerm $input_pin] connect $parent
    [$buffer findITerm $output_pin] connect $net
    foreach flop $members {
      [$flop findITerm CLK] connect $net
    }
    dict lappend parent_sisters [$parent getName] [list $buffer $input_pin]
    lappend new_cells $buffer
    incr sisters
    puts $report "clock: [llength $members] new registers on a sister of leaf $leaf_name, beside its driver"
  }
}
dict for {parent_name members} $parent_sisters {
  set parent [$block findNet $parent_name]
  set parent_driver [driver_of $parent]
  set parent_inst [expr {$parent_driver eq "" ? "" : [$parent_driver getInst]}]
  if {[llength $members] <= $parent_limit || $parent_inst eq "" ||
      ![regexp {^(BUF|CKBUF)} [[$parent_inst getMaster] getName]]} {
    dict set touched_nets $parent_name 1
    puts $report "clock: [llength $members] sisters on $parent_name"
    continue
  }
  set parent_input [lindex [lmap term [$parent_inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
  set grandparent [$parent_input getNet]
  set buffer [odb::dbInst_create $block [$parent_inst getMaster] [db_name "eco_mask.clkbuf_parent_$parent_name"]]
  $buffer setLocation {*}[$parent_inst getLocation]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block [db_name "eco_mask.clknet_parent_$parent_name"]]
  $net setSigType CLOCK
  if {[$parent getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule [$parent getNonDefaultRule]
  }
  [$buffer findITerm [[$parent_input getMTerm] getName]] connect $grandparent
  [$buffer findITerm [[$parent_driver getMTerm] getName]] connect $net
  foreach member $members {
    lassign $member sister pin
    set term [$sister findITerm $pin]
    $term disconnect
    $term connect $net
  }
  lappend new_cells $buffer
  dict set touched_nets [$grandparent getName] 1
  puts $report "clock: [llength $members] sisters on a sister of [$parent_inst getName], fed from [$grandparent getName]"
}

# Legalize the clock buffers
detailed_placement
check_placement

# Feed the new registers' scan enable from the nearest net of the scan enable tree, through a buffer a group
# The patch put them on the scan_en port's net, which would cross the die; the buffers' own nets are new, so
# the repair below may split them further.
set enable_nets {}
foreach net [$block getNets] {
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getName] eq "SE" && [lsearch -exact -sorted $new_registers [[$term getInst] getName]] < 0} {
      dict set enable_nets [$net getName] [net_origin $net]
      break
    }
  }
}
set enable_groups {}
foreach name $new_registers {
  set flop [$block findInst $name]
  lassign [$flop getLocation] x y
  set best {}
  set best_distance {}
  dict for {net_name origin} $enable_nets {
    lassign $origin net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $net_name
      set best_distance $distance
    }
  }
  dict lappend enable_groups $best $flop
}
set enable_master [$db findMaster BUFx4_ASAP7_75t_R]
set enable_buffers 0
dict for {net_name flops} $enable_groups {
  set source [$block findNet $net_name]
  for {set start 0} {$start < [llength $flops]} {incr start $cluster_size} {
    set members [lrange $flops $start [expr {$start + $cluster_size - 1}]]
    set xs [lmap flop $members {lindex [$flop getLocation] 0}]
    set ys [lmap flop $members {lindex [$flop getLocation] 1}]
    set buffer [odb::dbInst_create $block $enable_master "eco_mask.scan_enable_$enable_buffers"]
    $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "eco_mask.scan_enable_net_$enable_buffers"]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    foreach flop $members {
      set term [$flop findITerm SE]
      $term disconnect
      $term connect $net
    }
    dict set touched_nets $net_name 1
    lappend new_cells $buffer
    incr enable_buffers
  }
}
puts $report "scan enable: [llength $new_registers] new registers behind $enable_buffers buffers"
detailed_placement
check_placement

# Thread each new register into a scan chain just ahead of the nearest register behind the same clock gate
# The new registers take over that register's scan input net, and the last of them feeds it, so every new
# hop starts at a new register and the repair below can buffer it for hold.
set chains {}
set channel [open $::env(ECO_CHAINS)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {"flops": \[(.*)\]} $line -> list]} {
    lappend chains [lmap {whole name} [regexp -all -inline {"((?:[^"\\]|\\.)*)"} $list] {string map {\\\\ \\} $name}]
  }
}
close $channel
if {[llength $chains] != $scan_chains} {
  error "place: read [llength $chains] scan chains, not $scan_chains"
}

# Find the clock gate or port behind a register's clock pin
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} {
        set net [$term getNet]
      }
    }
  }
  error "place: no clock root behind [$inst getName]"
}

set by_root {}
foreach order $chains {
  foreach name $order {
    dict lappend by_root [clock_root [$block findInst $name]] $name
  }
}

set inserted {}
foreach name [lsort [dict keys $clock_sources]] {
  set flop [$block findInst [db_name $name]]
  set root [clock_root $flop]
  if {![dict exists $by_root $root]} {
    error "place: no scan register behind $root for $name"
  }
  lassign [$flop getLocation] x y
  set best {}
  set best_distance {}
  foreach peer [dict get $by_root $root] {
    lassign [[$block findInst $peer] getLocation] peer_x peer_y
    set distance [expr {abs($peer_x - $x) + abs($peer_y - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $peer
      set best_distance $distance
    }
  }
  dict lappend inserted $best [$flop getName]
}

dict for {before names} $inserted {
  set follower [[$block findInst $before] findITerm SI]
  set shift_net [$follower getNet]
  dict set ::touched_nets [$shift_net getName] 1
  $follower disconnect
  foreach name $names {
    set flop [$block findInst $name]
    [$flop findITerm SI] connect $shift_net
    set shift_net [[$flop findITerm QN] getNet]
  }
  $follower connect $shift_net
  dict set ::touched_nets [$shift_net getName] 1
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set position [lsearch -exact [lindex $chains $index] $before]
    if {$position >= 0} {
      lset chains $index [linsert [lindex $chains $index] $position {*}$names]
    }
  }
  puts $report "scan: [llength $names] new registers ahead of $before"
}

# Record the chains as the frozen flow's stitch step does
set record [open $build_dir/scan_chains.json w]
puts $record "\{\"chains\": \["
set index 0
foreach order $chains {
  set count [llength $order]
  set clock [expr {$index < $core_chains ? "clk_core" : ($index == $core_chains ? "rx_clk" : "reg_clk")}]
  set inverting [expr {$count % 2 ? "true" : "false"}]
  set names [lmap name $order {string cat "\"" [string map {\\ \\\\ \" \\\"} $name] "\""}]
  puts -nonewline $record [expr {$index ? ",\n" : ""}]
  puts -nonewline $record "  \{\"index\": $index, \"clock\": \"$clock\", \"length\": $count, \"inverting\": $inverting, \"flops\": \[[join $names {, }]\]\}"
  puts $report "scan chain $index on $clock: $count registers"
  incr index
}
puts $record "\n\]\}"
close $record

# Repair the new logic alone on placement parasitics; every unchanged cell and net is left as it is
set new_names [lsort [lmap inst $new_cells {$inst getName}]]
set held_insts {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] && [lsearch -exact -sorted $new_names [$inst getName]] < 0} {
    $inst setDoNotTouch 1
    lappend held_insts [$inst getName]
  }
}
estimate_parasitics -placement

# An old net that took new loads keeps its driver. Where a pin of such a net comes within 20% of the slew
# limit, the new loads move behind a buffer of their own beside the old driver, so that the old driver is left
# its old load and one input. eco-1 left such old drivers up to 351 ps against the 320 ps limit.
set slew_limit 320.0
set isolation_master [$db findMaster BUFx4_ASAP7_75t_R]
set isolated 0
set signal_nets [lmap net [$block getNets] {expr {[$net getSigType] eq "SIGNAL" ? $net : [continue]}}]
foreach net $signal_nets {
  set driver {}
  set new_loads {}
  set worst 0.0
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isOutputSignal]} {
      set driver $inst
    } elseif {![$inst isDoNotTouch]} {
      lappend new_loads $term
    }
    set pin [sta::find_pin "[$inst getName]/[[$term getMTerm] getName]"]
    if {$pin ne "NULL"} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  if {$driver eq "" || ![$driver isDoNotTouch] || ![llength $new_loads] || $worst < 0.8 * $slew_limit} {
    continue
  }
  set buffer [odb::dbInst_create $block $isolation_master "eco_mask.isolation_$isolated"]
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  set isolated_net [odb::dbNet_create $block "eco_mask.isolation_net_$isolated"]
  foreach term $new_loads {
    $term disconnect
    $term connect $isolated_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $isolated_net
  dict set ::touched_nets [$net getName] 1
  lappend new_cells $buffer
  puts $report [format "isolation: [llength $new_loads] new loads of [$net getName] behind a buffer, worst slew %.1f ps" $worst]
  incr isolated
}
puts $report "isolation buffers: $isolated"
if {$isolated} {
  detailed_placement
}

# Only nets that new cells drive are free; the repair cannot buffer a net with a held load pin (RSZ-3006)
set held_nets {}
foreach net [$block getNets] {
  set driver_new 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && ![[$term getInst] isDoNotTouch]} {
      set driver_new 1
    }
  }
  if {(!$driver_new || [$net getSigType] ne "SIGNAL") && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets [$net getName]
  }
}
# The repair buffers at load pins, and cannot where a load is held (RSZ-3006). An old register that now takes a
# new register's scan output, or whose input moved to new logic, is such a load: it is let go for the repair,
# and any old cell that the repair resized gets its own master back, so that only buffers are added ahead of it.
# Pin swaps, cloning and buffer removal stay off, since they would rewire or remove old cells.
set released {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    continue
  }
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && [$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend released [list $inst [$inst getMaster]]
    }
  }
}
puts $report "old cells let go for the repair: [llength $released]"
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 20 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 15
set restored 0
foreach entry $released {
  lassign $entry inst master
  if {[$inst getMaster] ne $master} {
    $inst swapMaster $master
    incr restored
  }
  $inst setDoNotTouch 1
}
puts $report "old cells resized by the repair and restored: $restored"
detailed_placement
check_placement
foreach name $held_insts {
  [$block findInst $name] setDoNotTouch 0
}
foreach name $held_nets {
  [$block findNet $name] setDoNotTouch 0
}

# Give the unchanged cells back their placement status, and check that none moved
set moved 0
foreach inst [$block getInsts] {
  if {[dict exists $frozen [$inst getName]]} {
    lassign [dict get $frozen [$inst getName]] status x y
    if {[$inst getLocation] ne [list $x $y]} {
      incr moved
      puts $report "moved [$inst getName]"
    }
    $inst setPlacementStatus $status
  }
}
puts $report "unchanged cells moved: $moved"

# Unroute the nets that the clock and scan edits touched
set unrouted 0
foreach name [dict keys $::touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts $report "routed nets unrouted for rerouting: $unrouted"
close $report
global_connect
write_db $build_dir/eco_2_place.odb
