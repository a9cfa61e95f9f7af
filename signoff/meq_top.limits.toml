# ------------------------------------------------------------------------------
# meq_top.limits.toml  Top-level limits from the specification
# ------------------------------------------------------------------------------

kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 2.5
clock_slew_ps = 40

[timing]
max_slew_ns = 0.070

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk_reg"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# Samples: 65% of the period, driven from logic across the die
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_pct = [0, 65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "est_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.285]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.285]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Register port: half the register clock's period
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift", "capture"]
input_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift", "capture"]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 6.0

# Throughput and latency from the workload run's FIGURE lines (lanes, vector_cycles, latency_cycles)
[[goal]]
figure = "bench_lanes"
min = 8
max = 16

[[goal]]
figure = "array_cycles_per_vector"
value = "bench_vector_cycles * bench_lanes"
max = 128

[[goal]]
figure = "latency_beyond_vector_time"
value = "bench_latency_cycles - 128 / bench_lanes"
max = 20

# Outline at 1.6:1 around four partitions and a channel of 12 um
[[goal]]
figure = "die_area_um2"
max = 310500
