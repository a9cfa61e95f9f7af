# ------------------------------------------------------------------------------
# meq_cluster.limits.toml  Partition limits from the specification
# ------------------------------------------------------------------------------

kind = "block"
kit = "asap7"
cells = 152000

[limits]
ir_drop_pct = 0.5
clock_slew_ps = 40

[timing]
max_slew_ns = 0.070

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeram7_64x256 = 4.0

# Outline at 62% utilization, within one point, at the frozen RTL's size
[[goal]]
figure = "die_area_um2"
min = 57200
max = 59100
