# Mistley-DBF subarray partition: the specification's limits
kind = "block"
kit = "asap7"

# planned size is 22,000 cells; the ceiling allows for synthesis settings
cells = 44000

[limits]
# 2% per rail shared out: 0.5% inside the partition, 1.5% at the top
ir_drop_pct = 0.5

[timing]
max_slew_ns = 0.12

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8928
uncertainty_ns = [0.005, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.025]

[routing]
top_layer = "M6"
top_supply_layer = "M6"
