include = "signoff/lugano_cal.limits.toml"
design = "eco/mask.json"
patience = 4

# eco_stage picks an earlier database of the ECO, for the logic checks while it routes (-D eco_stage=eco_2_place)
[vars]
eco_stage = "6_final"

[files]
synth = "build/eco/src/build/flow/1_synth.v"
odb = "build/eco/src/build/flow/$eco_stage.odb"
gds = "build/eco/src/build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["build/eco/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[power]
workload = "+test=workload +cases=build/eco/src/tests/cases/"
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
scheme = "qualified"
from = ["u_register_port.held_we", "u_register_port.held_addr", "u_register_port.held_wdata"]
to = ["u_register_port.core_we", "u_register_port.core_addr", "u_register_port.core_wdata"]
reason = "the port loads the register fields into these reg_clk registers when it launches the request level and keeps them until the next launch, which waits for the acknowledge; the core loads them when it takes the request, after the request level has crossed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_link_rx.storage"]
reason = "FIFO words are read only at entries behind the synchronized write pointer, so each is stable for at least one core cycle before it is read"

[[crossing]]
scheme = "qualified"
from = ["u_sequencer.reg_rdata"]
reason = "the read data is loaded only by an access, never by a reset, and is held until the acknowledge level has crossed into reg_clk, whose edge then loads it into the port's register; an acknowledge level raised before a core reset is kept through it until the request level falls, so no new access reloads the data while the acknowledge crosses"

[[retimed]]
registers = ["u_channelizer.u_delay2.taps", "u_channelizer.u_delay3.taps", "u_channelizer.u_delay4.taps", "u_channelizer.u_twiddle3.saved_a", "u_channelizer.u_twiddle3.saved_b", "u_solver.u_reciprocal.saved_sum"]
reason = "synthesis left these delay-line, twiddle and reciprocal bits without their RTL names (691 RTL bits against 806 unnamed flip-flops), so they have no partner by name; equiv proves the final netlist equal to the synthesized one"

# The layout starts again from synthesis, on release 1.0's outline, with its ports and pins in their places and order
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
