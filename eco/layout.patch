diff --git a/flow/cts_repair.tcl b/flow/cts_repair.tcl
index 74ab148..c9852f7 100644
--- a/flow/cts_repair.tcl
+++ b/flow/cts_repair.tcl
@@ -11,6 +11,58 @@ estimate_parasitics -placement
 
 source flow/transmit.tcl
 source flow/trim.tcl
+
+# Take the dummy loads off the clock nets above the two large trees
+# In release 1.2's first layout (run mask-1) the dummy load on the solver gate's driver slowed the solver tree,
+# whose extracted latency then set the insertion delay at 356.9 ps at SS, over the 350 ps limit. Without the
+# dummy loads above both large gates this estimate reads those trees 9 to 12 ps earlier.
+set dummy_loads {}
+foreach gate_pin {u_solver.u_gate.u_icg/CLK u_channelizer.u_gate.u_icg/CLK} {
+  set term [$block findITerm $gate_pin]
+  while {1} {
+    set net [$term getNet]
+    foreach load [$net getITerms] {
+      if {[string match clkload* [[$load getInst] getName]]} {
+        lappend dummy_loads [$load getInst]
+      }
+    }
+    set output [$net getFirstOutput]
+    if {$output eq "NULL"} {
+      break
+    }
+    set driver [$output getInst]
+    set term [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
+  }
+}
+foreach inst $dummy_loads {
+  puts "Clock: dummy load [$inst getName] removed"
+  odb::dbInst_destroy $inst
+}
+
+# Delay the three macro clocks that the tree delivers earliest
+# In run mask-1 u_bank_s and u_delay_line's write clock arrived at 245 ps and u_bank_w at 274 ps at SS,
+# against a median register at 325 ps, which gave 112 ps of skew. Each BUFx4 ahead of a macro's clock buffer
+# adds about 23 ps on this estimate.
+foreach {pin count} {u_bank_s.u_macro/clk 2 u_delay_line.u_macro/wclk 2 u_bank_w.u_macro/clk 1} {
+  set buffer [[[[$block findITerm $pin] getNet] getFirstOutput] getInst]
+  lassign [$buffer getLocation] x y
+  for {set index 0} {$index < $count} {incr index} {
+    set name [string map {/ _} $pin]_delay_$index
+    insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins [list [$buffer getName]/A] \
+      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net
+  }
+  puts "Clock: $pin delayed by $count buffers"
+}
+
+# Drive the transmit gate from the net ahead of its leaf buffer
+# In run mask-1 the transmit flip-flops were clocked at 319.5 ps at SS, which put the tx_clk pin at 436.3 ps
+# against 420. The leaf buffer ahead of the gate also drives other branches, so only the gate moves up, about
+# 33 ps on this estimate.
+set term [$block findITerm u_link_tx.u_gate_tx.u_icg/CLK]
+set leaf [[[$term getNet] getFirstOutput] getInst]
+$term disconnect
+$term connect [[$leaf findITerm A] getNet]
+puts "Clock: transmit gate moved ahead of [$leaf getName]"
 estimate_parasitics -placement
 
 # Report the tree before repair
