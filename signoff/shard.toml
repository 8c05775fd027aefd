# Siamang-CT partition, as built
include = "signoff/shard.limits.toml"
design = "designs/shard.json"

[files]
synth = "build/shard/results/asap7/shard/base/1_2_yosys.v"
odb = "build/shard/results/asap7/shard/clock_eco/6_final.odb"
gds = "build/shard/results/asap7/shard/clock_eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/shard_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shard_shift.sdc"]

# Peak functional workload: lookups every cycle, walks to the walk limit.
# Table macros at their full-rate estimate of 3 mW each.
[power]
workload = "test=peak"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
macro_mw.fakeram_256x128 = 3.0

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# The top's register files, for the bench that tests the partition where it stands
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# Port budgets of the partition, derived in the plan from the strip registers
[[timing.port]]
name = ["lookup_*", "update_*", "config_*", "rst_n"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.336]

[[timing.port]]
name = ["answer_*", "report_*"]
output_ns = [0.0, 0.336]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.336]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after placement"
