# Sherman-FRED 1.25 GHz speed grade: the specification's limits

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# 1.5 mW a macro at full activity at 1.125 GHz, scaled with the clock
[power]
macro_mw = { fakeregfile_128x64 = 1.67 }

[timing]
max_delay_ns = 0.800

# Clocks by mode
[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 0.800
uncertainty_ns = [0.008, 0.024]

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

# Port budgets by interface: ingress and tickets keep their share of the period;
# egress keeps 580 ps, which is mostly the flight to the adapters across the die
[[timing.port]]
name      = ["qin*"]
modes     = ["func", "scan"]
input_ns  = [0.0, 0.324]
output_ns = [0.0, 0.36]

[[timing.port]]
name      = ["tkt_*"]
modes     = ["func", "scan"]
input_ns  = [0.0, 0.36]
output_ns = [0.0, 0.36]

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

# Outline of the frozen design: 52% starting utilization, core 218.862 x 136.890 um,
# die 223.182 x 141.210 um
[[goal]]
figure = "die_area_um2"
max    = 31516
