kind = "block"
kit = "asap7"
cells = 104000                     # size setting: synthesis may reach 1.5 times this

[timing]
max_delay_ns = 1.176               # crossings and asynchronous inputs, one compute period

# first match binds: functional clocks, then every clock in scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "llr_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"                         # every port in every mode: the neighbor's drive and load
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 2.0
macro_mw.fakeram_256x64 = 1.0

[[goal]]
figure = "burst_cycles_over_bound"
value = "bench_burst_cycles - (142 * (512 / bench_lanes + 24) + 800)"
max = 0

[[goal]]
figure = "update_cycles_over_bound"
value = "bench_update_cycles - (512 / bench_lanes + 24)"
max = 0

# outline frozen at RTL freeze: 274.86 x 137.43 um, 54% of the core at the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 37800
