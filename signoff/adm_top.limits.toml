# Bisoke-ADM top level: limits from the block specification
kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 2.2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ahb_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = ["core_clk", "ahb_clk"]
modes = ["func", "scan_shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "desc*"
modes = ["func"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = "verdict*"
modes = ["func"]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["credit*", "depart*"]
modes = ["func"]
input_ns = [0.0, 0.590]

[[timing.port]]
name = "pool_status*"
modes = ["func"]
output_ns = [0.0, 0.640]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[goal]]
figure = "bench_descriptors_per_pipe_cycle"
min = 1.0

[[goal]]
figure = "bench_max_sop_latency_cycles"
max = 19

# Die outline at RTL freeze: 336.960 x 224.640 um, 54% start in every partition
[[goal]]
figure = "die_area_um2"
max = 75695
