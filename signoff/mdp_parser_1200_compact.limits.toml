# MDP parser limits, 1.2 GHz speed grade in a smaller outline
# The area-recovered derivative of the 1.2 GHz grade: the same function,
# clocks, port budgets and every other bar, on a die at least 15% smaller
# than the grade's 42,715.9 um2. The outline's shape, the pin order along
# each edge and the local densities are the specification's, measured by
# the project.

kind = "block"
kit = "asap7"

# Planned size ceiling, twice the estimate
cells = 96000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 1.5

# Crossings and asynchronous inputs: one core_clk period
[timing]
max_delay_ns = 0.833

# Functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["tod_clk"]
modes = ["func"]
period_ns = 3.2
uncertainty_ns = [0.008, 0.027]

# Scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Payload from the receive pipeline (the neighbours' budgets stay as given)
[[timing.port]]
name = ["pl_*"]
modes = ["func"]
input_ns = [0.0, 0.36]

# Record link to the book builder
[[timing.port]]
name = ["rec_ready"]
modes = ["func"]
input_ns = [0.0, 0.41]

[[timing.port]]
name = ["rec_*"]
modes = ["func"]
output_ns = [0.0, 0.41]

# Time bus
[[timing.port]]
name = ["tod_time_gray*"]
modes = ["func"]
input_ns = [0.0, 1.28]

# Scan ports
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

# Boundary drive and load
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Beat to record, without backlog
[[goal]]
figure = "bench_latency_cycles"
max = 13

# Lossless payload rate: the whole bus, 32 bytes per 0.833 ns
[[goal]]
figure = "bench_payload_gbps"
min = 307.2

# The recovered outline: at most 85% of the grade's die area
[[goal]]
figure = "die_area_um2"
max = 36300

# Power at TT on the workload, the per-port budget of the 1.1 GHz grade
[[goal]]
figure = "power_mw"
max = 62.0
