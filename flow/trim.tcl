# Lugano-CAL delay chains trimmed to the register trees

# Trim the builder's delay chains to the latest register of the two large trees
# The builder balances every branch to its own estimate of the channelizer's and solver's trees, which
# ran 20 to 60 ps above what the timer reads for them on the same database, so the small branches and
# the macros ended latest and set the insertion delay. Each clk_core branch (a clock gate, or a macro or
# flip-flop with no gate) that the timer finds later than both large trees skips delay buffers until it
# ends no later than them, and no more than 25 ps before them.
source flow/clock_chains.tcl
set block [ord::get_db_block]

# Climb from a sink's clock pin to its clock port, noting the first clock gate on the way
proc branch_of {term} {
  set net [$term getNet]
  set gate ""
  for {set depth 0} {$depth < 60} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [list [[lindex [$net getBTerms] 0] getName] $gate]
    }
    set driver [[$net getFirstOutput] getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      if {$gate eq ""} {
        set gate [$driver getName]/CLK
      }
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  error "no clock port above [[$term getInst] getName]"
}

proc arrival_ps {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# Find each clk_core branch's latest sink
set latest [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$term isInputSignal]} {
      continue
    }
    if {!([$master isBlock] || ([regexp {^(SDF|DFF)} [$master getName]] && [[$term getMTerm] getName] eq "CLK"))} {
      continue
    }
    lassign [branch_of $term] port gate
    if {$port ne "clk_core"} {
      continue
    }
    set pin_name [$inst getName]/[[$term getMTerm] getName]
    set root [expr {$gate eq "" ? $pin_name : $gate}]
    set arrival [arrival_ps $pin_name]
    if {![dict exists $latest $root] || $arrival > [dict get $latest $root]} {
      dict set latest $root $arrival
    }
  }
}
set large_trees {u_channelizer.u_gate.u_icg/CLK u_solver.u_gate.u_icg/CLK}
set target 0
foreach root $large_trees {
  if {![dict exists $latest $root]} {
    error "no clk_core tree below $root"
  }
  set target [expr {max($target, [dict get $latest $root])}]
}
puts [format "Clock: large trees end at %.1f ps" $target]

# Skip the fewest delay buffers that bring each late branch back to the large trees
foreach root [lsort [dict keys $latest]] {
  set excess [expr {[dict get $latest $root] - $target}]
  if {$root in $large_trees || [string match {tx_clk*} $root] || $excess < 2.0} {
    continue
  }
  set term [$block findITerm $root]
  set chain {}
  while {1} {
    set output [[$term getNet] getFirstOutput]
    set driver [$output getInst]
    if {[string match delaybuf* [$driver getName]]} {
      break
    }
    if {[llength [[$term getNet] getITerms]] > 2 || [[$driver getMaster] isBlock]} {
      set driver ""
      break
    }
    set term [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
  }
  if {$driver eq ""} {
    puts [format "Clock: %s ends %.1f ps late, with no delay buffer of its own" $root $excess]
    continue
  }
  set below [arrival_ps [[$term getInst] getName]/[[$term getMTerm] getName]]
  set count 0
  set saved 0.0
  while {[string match delaybuf* [$driver getName]] && $saved < $excess} {
    set more [expr {$below - [arrival_ps [$driver getName]/A]}]
    if {$more - $excess > 25.0} {
      break
    }
    incr count
    set saved $more
    set output [[[$driver findITerm A] getNet] getFirstOutput]
    if {$output eq "NULL"} {
      break
    }
    set driver [$output getInst]
  }
  puts [format "Clock: %s ends %.1f ps late, skipping %d delay buffers saves about %.1f ps" $root $excess $count $saved]
  if {$count} {
    skip_delay_buffers $root $count
  }
}

# Clock the transmit branch ahead of the large trees
# The tx_clk pin is the transmit flip-flops' clock, about 120 ps of clock-to-output and pin buffer, and
# the wire to the pin, within 420 ps at SS. On route-2 the branch ran 67 ps ahead of the large trees on
# this estimate and put the pin at 406.5 ps; 55 ps ahead, with SLVT flip-flops, leaves it near 400 ps.
set transmit_target [expr {$target - 55.0}]
set transmit_pin {tx_clk$_DFF_P_/CLK}
while {[arrival_ps $transmit_pin] > $transmit_target} {
  set before [arrival_ps $transmit_pin]
  if {[catch {skip_delay_buffers $transmit_pin 1}]} {
    puts [format "Clock: the transmit branch ends at %.1f ps, with no delay buffer left" $before]
    break
  }
  estimate_parasitics -placement
}
puts [format "Clock: transmit branch at %.1f ps, aimed at %.1f ps" [arrival_ps $transmit_pin] $transmit_target]

# Lift the leaves that end well ahead of the large trees
# The large trees themselves spread over about 50 ps on this estimate. A buffer ahead of each leaf that
# ends more than 55 ps before their latest register brings it toward the rest.
set lift_limit [expr {$target - 55.0}]
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set term [$inst findITerm CLK]
  set net [$term getNet]
  if {$net eq "NULL" || [lindex [branch_of $term] 0] ne "clk_core"} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  if {![string match clkbuf* [$driver getName]]} {
    continue
  }
  set arrival [arrival_ps [$inst getName]/CLK]
  set name [$driver getName]
  if {![dict exists $leaves $name] || $arrival > [dict get $leaves $name]} {
    dict set leaves $name $arrival
  }
}
set lifted 0
dict for {name arrival} $leaves {
  if {$arrival < $lift_limit} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins [list $name/A] \
      -buffer_name ${name}_lift -net_name ${name}_lift
    incr lifted
  }
}
puts [format "Clock: %d of %d leaves ended before %.1f ps and were lifted by a buffer" $lifted [dict size $leaves] $lift_limit]
