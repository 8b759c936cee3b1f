# Lugano-CAL scan shift mode

set_units -time ps -capacitance fF

# Clocks, every one at the 100 MHz shift rate
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name rx_clk -period 10000 [get_ports rx_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
create_generated_clock -name tx_clk -source [get_ports clk_core] -divide_by 2 [get_ports tx_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Derate the memories by 10%, because they have a typical view only
set memories [get_lib_cells {*/fakeram7_2048x39 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# Hold scan_en high: every flip-flop shifts and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# Hold test_mode high: the reset pins bypass their synchronizers, so the tester controls reset
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports *]
set_load 10 [get_ports {rx_* tx_*}]

source /opt/signoff/sdc.tcl

# Receive link and its reset on rx_clk
set receive_outside [at_mean_arrival rx_clk]
set_input_delay {*}$receive_outside -max 4000 [get_ports {rx_rst_n rx_data[*] rx_frame}]
set_input_delay {*}$receive_outside -min 0 [get_ports {rx_rst_n rx_data[*] rx_frame}]

# Transmit link and tap read port on clk_core
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 4000 [get_ports {tap_valid tap_addr[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {tap_valid tap_addr[*]}]
set_output_delay {*}$core_outside -max 4000 [get_ports {tx_clk tx_data[*] tap_ready tap_rvalid tap_rdata[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {tx_clk tx_data[*] tap_ready tap_rvalid tap_rdata[*]}]

# Register port on reg_clk
set register_outside [at_mean_arrival reg_clk]
set_input_delay {*}$register_outside -max 4000 [get_ports {reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_outside -min 0 [get_ports {reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register_outside -max 4000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_outside -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Reset and test pins
set_input_delay {*}$core_outside -max 4000 [get_ports {core_rst_n test_mode scan_en}]
set_input_delay {*}$core_outside -min 0 [get_ports {core_rst_n test_mode scan_en}]
set_input_delay {*}$receive_outside -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$receive_outside -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$register_outside -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$register_outside -min 0 -add_delay [get_ports scan_en]

# Scan chains 0 to 7 on clk_core
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 4000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 4000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# Chain 8 on rx_clk starts on a falling-edge flip-flop, so its input counts from the falling edge
set_input_delay {*}$receive_outside -clock_fall -max 4000 [get_ports {scan_in[8]}]
set_input_delay {*}$receive_outside -clock_fall -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$receive_outside -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$receive_outside -min 0 [get_ports {scan_out[8]}]

# Chain 9 on reg_clk
set_input_delay {*}$register_outside -max 4000 [get_ports {scan_in[9]}]
set_input_delay {*}$register_outside -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$register_outside -max 4000 [get_ports {scan_out[9]}]
set_output_delay {*}$register_outside -min 0 [get_ports {scan_out[9]}]

# Asynchronous reset pins
# In shift every flip-flop with a data path takes its scan input, so a reset pin reaches only the synchronizers'
# asynchronous pins, and the tester changes a reset only with the clocks stopped: bound the wire within one
# shift period and drop the removal check.
set resets [get_ports {core_rst_n rx_rst_n reg_rst_n}]
set_max_delay 10000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Receive FIFO crossing
# The write pointer crosses in Gray code through two flip-flops and the storage is read only behind it, so bound skew to one core period and drop hold.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks clk_core]

# Run enable into the receive clock
# The storage gate's enable is a level synchronized by two flip-flops, so bound it to one core period and drop hold.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks rx_clk]

# Register handshake crossings
# Request and acknowledge are levels through two flip-flops, and the fields and read data are held until the other side has seen them.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks reg_clk]

# Register fields into clk_core
# The host holds reg_we, reg_addr and reg_wdata from before reg_req until reg_ack, and the core samples them only after the
# request has crossed two flip-flops, so they are bound like asynchronous inputs: 4 ns outside and 1 ns inside.
set register_fields [get_ports {reg_we reg_addr[*] reg_wdata[*]}]
set_max_delay 5000 -ignore_clock_latency -from $register_fields -to [get_clocks clk_core]
set_false_path -hold -from $register_fields -to [get_clocks clk_core]
