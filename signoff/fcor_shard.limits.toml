# Amalfi-FCOR shard partition: limits from the specification

kind = "block"
kit = "asap7"
cells = 88000

[limits]
ir_drop_pct = 0.75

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

[power]
macro_mw.fakeregfile_64x64 = 1.1
macro_mw.fakeram7_64x256 = 2.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# outline fixed at RTL freeze: 158.868 x 187.380 um, from 63% utilization
[[goal]]
figure = "die_area_um2"
max = 29769
