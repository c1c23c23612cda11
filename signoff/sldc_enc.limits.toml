# Limits of the SLDC encoder block, from its specification

kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 31,000 cells; this is a ceiling of twice that.
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks by mode

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "clk_fmt"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "clk_fmt"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.30]

# Port budgets by interface and mode

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "m*_axis_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 15

# Throughput on incompressible data, in input bytes per 1,000 core cycles

[[goal]]
figure = "bench_aggregate_bytes_per_kcycle"
min = 1500

[[goal]]
figure = "bench_single_bytes_per_kcycle"
min = 1000

# Outline fixed at RTL freeze: the 1.5:1 rectangle of 2,275.68 x 1,523.34 um that gives
# 52% utilization at start with the frozen netlist (3,466,634 um2)

[[goal]]
figure = "die_area_um2"
min = 3460000
max = 3470000
