# Lugano-CAL clock delay chains

# Skip delay buffers ahead of a register's or macro's branch
# Climb from the clock pin to the first delay buffer, connect the pin below it to the net ahead of the
# nearest count buffers of the delay chain (all of them when count is 0, all but -count when count is
# negative), and remove the buffers left without a load.
proc skip_delay_buffers {pin_name {count 0}} {
  set term [[ord::get_db_block] findITerm $pin_name]
  if {$term eq "NULL"} {
    error "no clock pin $pin_name"
  }
  while {1} {
    set output [[$term getNet] getFirstOutput]
    if {$output eq "NULL"} {
      error "no delay buffer ahead of $pin_name"
    }
    set driver [$output getInst]
    if {[string match delaybuf* [$driver getName]]} {
      break
    }
    set term [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
  }
  set chain {}
  set net [$term getNet]
  while {[set output [$net getFirstOutput]] ne "NULL" && [string match delaybuf* [[$output getInst] getName]]} {
    lappend chain [$output getInst]
    set net [[[$output getInst] findITerm A] getNet]
  }
  if {$count < 0} {
    set count [expr {max(0, [llength $chain] + $count)}]
  } elseif {$count == 0} {
    set count [llength $chain]
  }
  set bypassed [lrange $chain 0 [expr {$count - 1}]]
  if {![llength $bypassed]} {
    puts "Clock: $pin_name keeps its [llength $chain] delay buffers"
    return
  }
  $term disconnect
  $term connect [[[lindex $bypassed end] findITerm A] getNet]
  foreach buffer $bypassed {
    set output [[$buffer findITerm Y] getNet]
    if {[llength [$output getITerms]] > 1} {
      break
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  puts "Clock: $pin_name ahead of [llength $bypassed] of [llength $chain] delay buffers"
}
