# Lugano-CAL sign-off limits, from the specification's targets

kind = "block"
kit = "asap7"

# A ceiling, not the planned size. The synthesized netlist may hold 1.5 times
# this, about 100,000 cells, twice the planned 50,000, because synthesis
# settings alone move the count by half.
cells = 66700

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_2048x39 = 6.0
fakeregfile_64x64 = 2.0

# Clocks, functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "tx_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Clocks, scan shift at 100 MHz
[[timing.clock]]
name = "tx_clk"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]
optional = true

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Receive link: center-aligned DDR, valid 170 ps either side of each rx_clk edge at the pins
[[timing.port]]
name = ["rx_data*", "rx_frame"]
modes = ["func"]
input_ns = [0.17, 0.33]
against = "pin"
both_edges = true

# Transmit link: edge-aligned DDR, every pin within 120 ps of the tx_clk edge at the pins
[[timing.port]]
name = ["tx_data*"]
modes = ["func"]
output_ns = [0.12, -0.12]
against = "pin"
both_edges = true

# Tap read port on clk_core
[[timing.port]]
name = ["tap_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.40]

# Register port on reg_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# West edge drivers and loads, toward the die-to-die bumps
[[timing.port]]
name = ["rx_*", "tx_*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Every other port, in either mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Solver throughput, from the workload run's FIGURE lines. One element update
# every 8, 4 or 3 cycles at 1, 2 or 3 complex multiply pipelines.
[[goal]]
figure = "bench_solver_pipes"
min = 1
max = 3

[[goal]]
figure = "update_cycles_bound"
value = "bench_update_cycles * bench_solver_pipes - (bench_solver_pipes - 1) * (bench_solver_pipes - 2) / 2"
max = 8.0

# Outline, fixed at RTL freeze: as tall as a 2048x39 macro plus its halo
# (166.60 + 2 x 2.16 um, 633 rows), and wide enough that the frozen design's
# cells, taps and macros (26,325 um2 on the first routed database that passed
# sign-off) fill 52% of the core: 297.1 x 170.91 um, 50,786 um2, within 1%.
[[goal]]
figure = "die_area_um2"
min = 50280
max = 51290

[[goal]]
figure = "die_height_um"
min = 170.6
max = 171.3
