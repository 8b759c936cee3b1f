include = "signoff/lugano_cal.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after floorplan and stitched after global placement; the RTL ties scan_out low"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_rx.write_gray", "u_register_port.ack_level", "u_register_port.request_level", "u_sequencer.link_run_enable"]
reason = "the receive write pointer crosses in Gray code, and the register handshake levels and the receive run enable are levels, each through two flip-flops"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through its domain's two-flip-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["reg_we", "reg_addr", "reg_wdata"]
to = ["u_register_port.core_we", "u_register_port.core_addr", "u_register_port.core_wdata"]
reason = "the core loads the register fields from the pins only after the request, a reg_clk level, has crossed its synchronizer, so they are stable while the host holds them until reg_ack; a register port reset ends that hold while a launched request may still be taken, and then the fields can change inside the core's capture window (release 1.0's RTL; release 1.2 holds them in reg_clk registers)"

[[crossing]]
scheme = "qualified"
from = ["u_link_rx.storage"]
reason = "FIFO words are read only at entries behind the synchronized write pointer, so each is stable for at least one core cycle before it is read"

[[crossing]]
scheme = "qualified"
from = ["u_sequencer.reg_rdata"]
reason = "the read data is held until the acknowledge has crossed into reg_clk, whose edge then loads it into the port's register, except when a core reset begins while the acknowledge crosses: the reset clears the data and can leave a read returning 0 (release 1.0's RTL; release 1.2 loads the data only on an access)"

[[allow]]
what = "constant_output"
names = ["reg_rdata[18]", "reg_rdata[19]", "reg_rdata[20]", "reg_rdata[21]", "reg_rdata[23]", "reg_rdata[24]", "reg_rdata[25]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[31]"]
reason = "these read-data bits are 0 in every register of the map, the ID register's 0x4C43 included, so the port's register for them is tied low"

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable field of the register map lies above bit 15 (FLOOR is the widest), so the upper half of the write data is ignored"

[[retimed]]
registers = ["u_channelizer.u_delay2.taps", "u_channelizer.u_delay3.taps", "u_channelizer.u_delay4.taps", "u_channelizer.u_twiddle3.saved_a", "u_channelizer.u_twiddle3.saved_b", "u_solver.u_reciprocal.saved_sum"]
reason = "synthesis left these delay-line, twiddle and reciprocal bits without their RTL names (691 RTL bits against 806 unnamed flip-flops), so they have no partner by name; equiv proves the final netlist equal to the synthesized one"
