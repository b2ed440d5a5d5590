# Compaction engine slice, one hardened partition placed four times
kind = "block"
kit = "asap7"
cells = 42000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 1.2
macro_mw.fakeram7_64x256 = 2.0

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_scan"]
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: 141.696 x 136.080 um, at 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 19282
