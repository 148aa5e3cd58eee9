# Mistley-DBF top level: the specification's limits
kind = "block"
kit = "asap7"

# planned size is 18,000 cells of the top's own; the ceiling allows for synthesis settings
cells = 36000

[limits]
# 2% per rail shared out: 1.5% at the top, 0.5% inside each partition
ir_drop_pct = 1.5

[timing]
max_slew_ns = 0.12

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8928
uncertainty_ns = [0.005, 0.025]

[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 1.7857
uncertainty_ns = [0.005, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.025]

# subarray inputs from the adjacent front end
[[timing.port]]
name = "s_axis_sa*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# beam to the demodulator across the die
[[timing.port]]
name = "m_axis_beam_*"
modes = ["func"]
input_ns = [0.0, 0.49]
output_ns = [0.0, 0.49]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# delay requests to the front end's delay controller
[[timing.port]]
name = "dly_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# control bus on ctl_clk
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.89]
output_ns = [0.0, 0.89]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# one output block every 256 core_clk cycles, measured by the workload run
[[goal]]
figure = "bench_block_cycles"
max = 256
