# Siamang-CT top level, as built
include = "signoff/siamang_ct.limits.toml"
design = "design.json"

[files]
synth = "build/siamang_ct/results/asap7/siamang_ct/base/1_2_yosys.v"
odb = "build/siamang_ct/results/asap7/siamang_ct/base/6_final.odb"
gds = "build/siamang_ct/results/asap7/siamang_ct/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/siamang_ct_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/siamang_ct_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "shard"
lef = "build/shard/results/asap7/shard/base/shard.lef"
gds = "build/shard/results/asap7/shard/base/6_final.gds"
lib = { slow = "build/shard/results/asap7/shard/base/shard_slow.lib", typical = "build/shard/results/asap7/shard/base/shard_typ.lib", fast = "build/shard/results/asap7/shard/base/shard_fast.lib" }

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after placement"

# Asynchronous assertion at the pin, released through the two-flop synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "outside reset pin, synchronized on the root clock"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "held for the whole of scan test and at 0 in operation"
