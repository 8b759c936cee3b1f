# Lugano-CAL scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Follow a pin's net back through buffers, inverters and clock gates, to a port or a flip-flop
# On a clock pin the nearest clock gate passed on the way comes back too, or none.
proc trace_back {iterm} {
  set net [$iterm getNet]
  set gate none
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName] $gate]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {none {} none}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      return [list flop [$inst getName] $gate]
    }
    if {$gate eq "none" && [string match ICG* $master]} {
      set gate [$inst getName]
    }
    set inputs {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        lappend inputs $term
      }
    }
    set clock [$inst findITerm CLK]
    if {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } elseif {$clock ne "NULL"} {
      set net [$clock getNet]
    } else {
      return {none {} none}
    }
  }
  return {none {} none}
}

# Order flip-flops up the west half and down the east half, in bands
# Serpentine bands keep each hop short and bring both chain ends back to the south edge.
proc serpentine {insts} {
  global dbu
  set band [expr {round(4.32 * $dbu)}]
  set placed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend placed [list $inst $x $y]
  }
  set placed [lsort -integer -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  set order {}
  foreach part [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]] direction {1 -1} {
    set keyed {}
    foreach entry $part {
      lassign $entry inst x y
      set row [expr {$y / $band}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $inst [expr {$direction * $row}] $along]
    }
    foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

# Order flip-flops gate group by gate group, the groups west to east by their centers
# Flip-flops behind different clock gates see insertion delays up to the tree's skew apart, and a QN to
# SI hop has no logic to absorb that, so hold repair buffered such hops by the hundred. Keeping each
# group together leaves a gate crossing only where one group hands over to the next.
proc gate_order {insts} {
  global flop_gate
  set groups {}
  foreach inst $insts {
    dict lappend groups [dict get $flop_gate [$inst getName]] $inst
  }
  set centers {}
  dict for {gate members} $groups {
    set sum 0
    foreach inst $members {
      incr sum [lindex [$inst getLocation] 0]
    }
    lappend centers [list $gate [expr {$sum / [llength $members]}]]
  }
  set order {}
  foreach entry [lsort -integer -index 1 $centers] {
    lappend order {*}[serpentine [dict get $groups [lindex $entry 0]]]
  }
  return $order
}

# Find the positions in a chain order where the clock gate changes
proc gate_changes {insts} {
  global flop_gate
  set changes {}
  set previous {}
  for {set position 0} {$position < [llength $insts]} {incr position} {
    set gate [dict get $flop_gate [[lindex $insts $position] getName]]
    if {$position && $gate ne $previous} {
      lappend changes $position
    }
    set previous $gate
  }
  return $changes
}

# Sort every scan flip-flop by the clock port behind it
set domains {}
set flop_domain {}
set flop_gate {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} {
    continue
  }
  lassign [trace_back [$inst findITerm CLK]] kind clock gate
  if {$kind ne "port"} {
    error "scan flip-flop [$inst getName] has no clock port behind it"
  }
  set edge [expr {[string match SDFL* $master] ? "fall" : "rise"}]
  dict lappend domains $clock/$edge $inst
  dict set flop_domain [$inst getName] $clock
  dict set flop_gate [$inst getName] $gate
}
foreach key [dict keys $domains] {
  if {[lindex [split $key /] 0] ni {clk_core rx_clk reg_clk}} {
    error "scan flip-flops on an unexpected clock: $key"
  }
}

# Refuse falling-edge clk_core flip-flops
if {[dict exists $domains clk_core/fall]} {
  error "falling-edge clk_core flip-flops need a chain order of their own"
}

# Count the clk_core flip-flops' clock gates
set core_flops [dict get $domains clk_core/rise]
set core_gates [lsort -unique [lmap inst $core_flops {dict get $flop_gate [$inst getName]}]]
puts "Scan: [llength $core_flops] clk_core flip-flops behind [llength $core_gates] clock gates or the bare tree"

# Order the clk_core flip-flops gate group by gate group
set sequence [gate_order $core_flops]
set group_starts [gate_changes $sequence]

# Cut the sequence into the core chains
# A cut moves to the nearest group boundary within 3% of an even share, since a cut there removes one
# crossing; elsewhere it falls inside a group.
set total [llength $sequence]
set share_slack [expr {$total * 3 / 100 / $core_chains}]
set cuts {0}
for {set chain 1} {$chain < $core_chains} {incr chain} {
  set even [expr {$chain * $total / $core_chains}]
  set cut $even
  set distance [expr {$share_slack + 1}]
  foreach start $group_starts {
    if {abs($start - $even) < $distance} {
      set cut $start
      set distance [expr {abs($start - $even)}]
    }
  }
  lappend cuts $cut
}
lappend cuts $total
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend chains [list clk_core [lrange $sequence [lindex $cuts $chain] [expr {[lindex $cuts [expr {$chain + 1}]] - 1}]]]
}

# Chain 8 takes rx_clk, falling-edge flip-flops first, and chain 9 reg_clk, each in gate groups
set receive {}
foreach edge {fall rise} {
  if {[dict exists $domains rx_clk/$edge]} {
    lappend receive {*}[gate_order [dict get $domains rx_clk/$edge]]
  }
}
lappend chains [list rx_clk $receive]
lappend chains [list reg_clk [gate_order [dict get $domains reg_clk/rise]]]
if {[llength $chains] != $scan_chains} {
  error "built [llength $chains] chains, not $scan_chains"
}

# Keep a synchronizer's first stage from ending a chain
# A first stage samples another clock, so a tester would read a metastable bit on scan_out.
proc first_stage {inst clock} {
  global flop_domain
  lassign [trace_back [$inst findITerm D]] kind source
  return [expr {$kind eq "flop" && [dict get $flop_domain $source] ne $clock}]
}

# Stitch each chain from scan_in through SI and QN to scan_out, and record it
set buffer_master [$db findMaster [lindex $port_buffer 0]]
set record [open $build_dir/scan_chains.json w]
puts $record "\{\"chains\": \["
set index 0
foreach entry $chains {
  lassign $entry clock flops
  set count [llength $flops]
  if {$count == 0} {
    error "chain $index is empty"
  }
  set last [expr {$count - 1}]
  while {$last >= 0 && [first_stage [lindex $flops $last] $clock]} {
    incr last -1
  }
  if {$last < 0} {
    error "chain $index holds first stages only"
  }
  set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]

  set input_term [$block findBTerm "scan_in\[$index\]"]
  set shift_net [$input_term getNet]
  if {$shift_net eq "NULL"} {
    set shift_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $input_term connect $shift_net
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $shift_net
    set shift_net [[$inst findITerm QN] getNet]
  }

  # Drive scan_out from the last flip-flop through a new port buffer, in place of the tie
  set output_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set driver [$output_net getFirstOutput]
  if {$driver ne "NULL"} {
    set old [$driver getInst]
    set old_input [$old findITerm [lindex $port_buffer 1]]
    set tie_net [expr {$old_input eq "NULL" ? "NULL" : [$old_input getNet]}]
    odb::dbInst_destroy $old
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbNet_destroy $tie_net
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm [lindex $port_buffer 1]] connect $shift_net
  [$buffer findITerm [lindex $port_buffer 2]] connect $output_net
  lassign [[lindex $flops end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  # Count the hops from one clock gate's flip-flops to another's
  set crossings [llength [gate_changes $flops]]

  # Each SDFH and SDFL passes the inverse of SI to QN, so an odd chain inverts
  set inverting [expr {$count % 2 ? "true" : "false"}]
  puts "Scan: chain $index on $clock, $count flip-flops, [expr {$count % 2 ? {inverting} : {not inverting}}], $crossings hops between clock gates, ends at [[lindex $flops end] getName]"
  set names [lmap inst $flops {string cat "\"" [string map {\\ \\\\ \" \\\"} [$inst getName]] "\""}]
  puts -nonewline $record [expr {$index ? ",\n" : ""}]
  puts -nonewline $record "  \{\"index\": $index, \"clock\": \"$clock\", \"length\": $count, \"inverting\": $inverting, \"flops\": \[[join $names {, }]\]\}"
  incr index
}
puts $record "\n\]\}"
close $record
global_connect
