# Sherman-FRED fragment redistributor built from 64-word register files: the specification's limits

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_64x64 = 1.5 }

[timing]
max_delay_ns = 0.889

# Clocks by mode
[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 0.889
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name           = ["clk_fabric"]
modes          = ["func"]
period_ns      = 1.667
uncertainty_ns = [0.008, 0.05]

[[timing.clock]]
name           = ["clk_core", "clk_fabric"]
modes          = ["scan"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.3]

# Port budgets by interface
[[timing.port]]
name      = ["qin*"]
modes     = ["func", "scan"]
input_ns  = [0.0, 0.36]
output_ns = [0.0, 0.40]

[[timing.port]]
name      = ["tkt_*"]
modes     = ["func", "scan"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name      = ["qout*"]
modes     = ["func", "scan"]
input_ns  = [0.0, 0.58]
output_ns = [0.0, 0.58]
load_ff   = 10.0

[[timing.port]]
name      = ["h*"]
modes     = ["func", "scan"]
input_ns  = [0.0, 0.83]
output_ns = [0.0, 0.83]

[[timing.port]]
name      = ["scan_*"]
modes     = ["scan"]
input_ns  = [0.0, 0.83]
output_ns = [0.0, 0.83]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Targets measured by the bench
[[goal]]
figure = "bench_quads_per_cycle"
min    = 3.6

[[goal]]
figure = "bench_idle_latency_cycles"
max    = 8

# Outline of the memory derivative, frozen from its synthesized netlist at 52%
# starting utilization and 1.6:1: 4432 sites x 554 rows, core 239.328 x 149.580 um,
# die 243.648 x 153.900 um (37,497.43 um2)
[[goal]]
figure = "die_area_um2"
max    = 37498
