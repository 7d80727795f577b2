# Amalfi-FCOR top level: limits from the specification

kind = "block"
kit = "asap7"
cells = 76000

[limits]
ir_drop_pct = 2.25

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["alert_*"]
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# The SRAMs lie inside the shard blocks, so their power from the specification's table
# (1.1 mW per 64x64, 2.4 mW per 64x256) reaches the top through each shard copy's own run.

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# outline fixed at RTL freeze: 1,037.334 x 211.380 um, from 63% utilization
[[goal]]
figure = "die_area_um2"
max = 219272

[[goal]]
figure = "bench_random_desc_per_kcycle"
min = 1000

[[goal]]
figure = "bench_flood_desc_per_kcycle"
min = 1000

[[goal]]
figure = "bench_alert_latency_cycles"
max = 24

[[goal]]
figure = "bench_random_stall_cycles"

[[goal]]
figure = "bench_flood_stall_cycles"
