# Siamang-CT partition: the specification's limits.
kind = "block"
kit = "asap7"

# Planned size of one partition is 23,000 cells; this is twice that.
cells = 46000

[limits]
# The partition's share of the 2.4% drop at the workload's power.
ir_drop_pct = 0.8

[routing]
top_layer = "M6"

# One clock port, carrying the group's shift clock in scan shift.
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.84
uncertainty_ns = [0.008, 0.0252]
