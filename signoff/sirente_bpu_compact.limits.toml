# Sirente-BPU compact derivative sign-off limits

kind = "block"
kit = "asap7"

# Ceiling on synthesized cells, twice the planned 50,000
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

# SRAM power for the drop analysis
[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram7_256x32 = 1.0
macro_mw.fakeregfile_32x46 = 0.6

# Clocks in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Clocks in scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Port budgets in functional mode
[[timing.port]]
name = "fetch_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
against = "mean"

[[timing.port]]
name = "be_*"
modes = ["func"]
input_ns = [0.0, 0.64]
output_ns = [0.0, 0.64]
against = "mean"

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.64]
against = "mean"

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
against = "mean"

# Port budgets in scan shift
[[timing.port]]
name = "fetch_*"
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
against = "mean"

[[timing.port]]
name = "be_*"
modes = ["shift"]
input_ns = [0.0, 0.64]
output_ns = [0.0, 0.64]
against = "mean"

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 0.64]
against = "mean"

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
against = "mean"

# Throughput of the sustained workload
[[goal]]
figure = "bench_throughput_pct"
min = 100

# Worst override and redirect latency over every run
[[goal]]
figure = "bench_max_override_bubbles"
max = 3

[[goal]]
figure = "bench_max_redirect_cycles"
max = 4

# Outline of the compact derivative: 1.5 to 1, from 60% starting utilization
# of the synthesized netlist with the stale_redirect guard (about 25,700 um2,
# against 29,568 um2 at 52%), held within about 1.5%
[[goal]]
figure = "die_area_um2"
min = 25300
max = 26100
