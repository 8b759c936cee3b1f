# Lugano-CAL clock tree

set stage_input build/flow/5_place.odb
source flow/load.tcl

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# Give every clock gate the drive of a tree buffer
# Each gate drives the root of a tree of up to 2,900 flip-flops, which ICGx1 in RVT slows by tens of picoseconds.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# Give the seven transmit flip-flops SLVT
# The tx_clk pin sees the transmit branch's clock plus the flip-flop's clock-to-output and the pin buffer,
# 406.5 ps at SS on route-2 against 420 ps. The SLVT flavor takes 13.4 ps off the clock-to-output there,
# and all seven change together, so the pins stay aligned.
set transmit_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^(tx_clk|tx_data\\\[\d\\\])\$_DFF_P_$} [$inst getName]]} {
    $inst swapMaster [[ord::get_db] findMaster SDFHx1_ASAP7_75t_SL]
    incr transmit_flops
  }
}
if {$transmit_flops != 7} {
  error "found $transmit_flops transmit flip-flops, not 7"
}

# Estimate clock wires on M5
# The platform's default wire resistance is that of the lower layers; the trunks run on M5 and above.
set_wire_rc -clock -layer M5

# Build the trees, through every clock gate
# The builder treats the gates and the memories alike as sinks with their own insertion delay, so
# the memories are clocked at the gates' inputs, one gate and one leaf tree before the flip-flops.
# SLVT buffers keep the insertion delay near its limit; leaf clusters stay small for the 60 ps clock-pin slew.
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_cluster_size 10
set clock_cluster_diameter 20
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -balance_levels \
  -repair_clock_nets

# Move the root buffers of clk_core to its pin
# The builder put the root at the registers' center, 125 um north of the pin on route-2, so that the
# port's driver ran the longest wire of the tree: the root's input arrived at 57.8 ps with 113 ps of slew
# at SS. At the pin, the root's own drive takes that wire.
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set root_count 0
foreach term [[[$block findBTerm clk_core] getNet] getITerms] {
  set inst [$term getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    error "clk_core drives [$inst getName] ([[$inst getMaster] getName]), not a root buffer"
  }
  $inst setLocation [$port_box xMin] [expr {2 * round($row_height * [$block getDbUnitsPerMicron])}]
  $inst setPlacementStatus PLACED
  incr root_count
}
puts "Clock: $root_count root buffers of clk_core moved to its pin"

# Move each leaf buffer that lies far from its registers to their center
# The free-running branch spans the die, and the builder left some of its leaf buffers over 100 um from
# their registers, which gave 190 ps of clock-pin slew at the slow corner. A dummy load that the builder
# put beside such a buffer moves with it.
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach net [$block getNets] {
  set output [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $output eq "NULL" || ![string match clkbuf* [[$output getInst] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  set companions [list [$output getInst]]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isOutputSignal]} {
      continue
    }
    if {[string match clkload* [$inst getName]]} {
      lappend companions $inst
      continue
    }
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      set xs {}
      break
    }
    lassign [$term getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    continue
  }
  lassign [[$output getInst] getLocation] driver_x driver_y
  set center_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set center_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  if {abs($center_x - $driver_x) + abs($center_y - $driver_y) > 30 * $dbu} {
    foreach inst $companions {
      $inst setLocation $center_x $center_y
      $inst setPlacementStatus PLACED
    }
    incr moved
  }
}
puts "Clock: $moved leaf buffers moved to their registers"

source flow/clock_chains.tcl

# Clock the transmit branch and the receive capture registers early
# The builder delays both to match the larger branches. The forwarded clock needs the transmit branch
# early, so that the tx_clk pin stays within 420 ps. Skipping all five of the transmit branch's delay
# buffers (route-1) put its registers 72 ps before the port registers' mean at SS, over the 50 ps of port
# skew; keeping three of them (route-2) put them at 273 ps, the earliest but the free-running branch.
skip_delay_buffers {tx_clk$_DFF_P_/CLK} -3

# Keep one delay buffer ahead of the receive capture registers
# With all four skipped (route-2) they were clocked 47.4 ps before rx_clk's mean register at SS, against
# 50 ps of port skew, since the 208 FIFO flip-flops behind the storage gate set the mean. With all four
# kept (route-1) they were 95 ps late and missed hold on rx_data in shift by 2 ps.
skip_delay_buffers {u_link_rx.rise_data\[0\]$_DFF_P_/CLK} -1

# Take the core reset synchronizer off part of its delay chain
# Its two flip-flops are the only registers on clk_core with no gate ahead of them, and the builder gave
# their branch a chain of 21 delay buffers from the port, which clocked them at 386 ps at SS in route-1,
# 44 ps after the latest macro and over the 350 ps of insertion. Five buffers fewer, about 15 ps each
# at SS, put them near the registers' median of 310 ps.
skip_delay_buffers {u_core_reset_sync.stage1$_DFF_PN0_/CLK} 5

# Take the estimate register files off two delay buffers each
# The builder balances the macros on a tree of their own, and gave these two a chain of ten, which made
# them the latest clk_core pins of route-2 at 332 to 343.5 ps at SS, against 350 ps of insertion and the
# flip-flops' 264 to 333 ps.
foreach macro {u_estimate_a.u_macro u_estimate_b.u_macro} {
  foreach pin {wclk rclk} {
    skip_delay_buffers $macro/$pin 2
  }
}

# Slow the free-running gate
# Its 107 flip-flops sit in every unit, and the builder clocked them from 264 ps at SS on route-2, the
# earliest clk_core pins and 79 ps before the latest. An RVT gate in place of the SLVT one delays the
# whole branch, which the builder has already balanced, by one gate's difference in delay.
[$block findInst u_gate_free.u_icg] swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]

# Drive each macro's clock pin from a buffer beside it
# The builder shares one buffer among up to four macros, and the long wires to their pins gave a
# clock-pin slew of 128 ps at the slow corner.
set buffer_gap [expr {2 * [$block getDbUnitsPerMicron]}]
set buffered 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    lassign [$term getAvgXY] found x y
    if {$x - [$box xMin] < [$box xMax] - $x} {
      set x [expr {[$box xMin] - $buffer_gap}]
    } else {
      set x [expr {[$box xMax] + $buffer_gap}]
    }
    set name [$inst getName]_[[$term getMTerm] getName]
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_SL \
      -load_pins [list [$inst getName]/[[$term getMTerm] getName]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${name}_clock_buffer -net_name ${name}_clock
    incr buffered
  }
}
puts "Clock: $buffered macro clock pins buffered"

global_connect
detailed_placement

write_db $build_dir/6_0_tree.odb
