# Uaru-FEC targets from the specification
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the 50,000-cell estimate

[limits]
ir_drop_pct = 2.4              # 3% at 1.25 times the workload's power, static drop being linear in current

[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]
optional = true

[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "test_clk"
modes = ["func", "capture"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]
optional = true

[[timing.clock]]
name = "shift_clk*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "*"
modes = ["func", "capture", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ing_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "ret_*"
modes = ["func", "capture"]
output_ns = [0.0, 0.55]
load_ff = 10

[power]
macro_mw.fakeram_256x64 = 3.5  # each macro as if accessed every cycle

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_block_cycles"  # FIGURE block_cycles of the workload run
max = 2560

[[goal]]
figure = "die_area_um2"        # outline fixed at the RTL freeze: 232.092 x 154.710 um, 3:2 at 52% utilization
min = 35900
max = 35910
