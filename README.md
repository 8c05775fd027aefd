# Siamang-CT

Siamang-CT is the cuckoo-hash session table tile of a DPU's receive pipeline.
It holds 4,096 sessions (112-bit key, 15-bit handle) in four hardened `shard`
partitions of four 256x128 SRAMs each, with an 8-entry stash, a reorder
buffer and a command queue in the top, `siamang_ct`. It answers one lookup
per cycle at 1.190 GHz in ASAP7. The specification is in `doc/`: the plan
(`doc/plan.rst`), the interface (`doc/interface.rst`), the review table
(`doc/design_review.rst`) and the protocol models (`doc/protocol_models.rst`).

![Top level after placement (run top-place-02)](runs/pictures/siamang_ct-place-02.png)

## Targets and results

RTL figures come from commit 057f0c5 and layout figures from commit 3339712
(the same RTL), each in the run named (records in `runs/`). Timing is at SS
with placement parasitics and ideal clocks, and rests on typical-only macro
views with a 10% derate, so it is an estimate. The design is not signed off.

| Target | Limit | Result | Run |
|---|---|---|---|
| lookup rate at 85% load | at least 99% | 100% | function-02 |
| insert rate at 85% load | at least 99% | 100% on the bench's seed; 8 of 32 seeds below 99% at e25c813 | function-02, bench-workload |
| lookup latency without contention | at most 14 cycles | 11 | function-02 |
| partition size, queue depth | 23,000 cells planned, depth 4 to 12 | 11,893 cells at depth 12 (chosen) | size-01 |
| top's own logic | 17,000 cells planned | 33,869 (synthesis) | top-place-02 |
| partition placed slack, func, SS | no worse than -42 ps | +21.9 ps | shard-place-03 |
| top placed slack, func, SS | no worse than -42 ps | -12.9 ps (5 endpoints) | top-place-02 |
| partition start utilization | 54% | 54.0% | shard-place-03 |
| partition outline | about 4:3 | 115.0 x 94.2 um (1.22:1) | shard-place-03 |
| top outline | about 3:2 | 363.96 x 256.5 um (1.42:1) | top-place-02 |
| channels between partitions | at most 12 um | 12 um | top-place-02 |
| coverage, mutants | signoff bars | pass, 4 survivors listed | function-02 |

## What is closed and what is open

Closed: the specification and review table, the Murphi protocol models
(`make model`), the reference model and the self-checking testbench (11 runs),
the whole RTL at full size, the sign-off configuration of both levels, the
flow of both levels through detailed placement with the floorplan, pin,
macro, power grid and scan flop scripts, and the floorplan and scan-port
check with its negative test.

Open:
- The insert rate holds on the bench's seed but not on every seed (lowest
  96.88% of 32), because the fullest shard runs near the table's capacity.
- The partition holds about half of the planned 23,000 cells even at queue
  depth 12, so at 54% start utilization it is 1.22:1 rather than 4:3.
- In test mode the release of `rst_n` is not yet timed against `test_clk`
  (review item S3), because the locked limits give `rst_n` no input budget.
- Four mutants survive (reasons in `runs/function-02.rst`), and one marker
  rule cannot be shown at the ports (review item R1).
- Scan stitching, clock trees, hold repair, routing, GDS, power and IR, the
  four-state reset simulation, the scan shift simulation, flat timing and a
  whole `signoff run` are not done yet. No level has a `signoff` verdict
  beyond SIGNOFF PARTIAL.

## Use

The project needs the installed tools of the `chip` machine:
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, OpenROAD, Icarus
Verilog, ImageMagick for the pictures, and the sign-off command `signoff`,
which judges every level. Only `SIGNOFF PASS` from `signoff` counts as
signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs (`.ci/run`): lock, design, testbench, coverage and mutants; the partition through global placement with its checks and `signoff run --early`; the top synthesized and held to its constraints with `signoff run --early` |
| `make bench` | the testbench through `signoff` |
| `tests/run_bench.sh [RUN ...]` | the testbench in Verilator directly, `-G REQUEST_QUEUE_DEPTH=N` for a depth study |
| `make model` | the Murphi protocol models (needs the `rumur` package) |
| `make shard`, `make top` | partition and top through placement, with timing reports |
| `make pictures` | layout pictures for `runs/` |
| `make signoff` | every check of both levels |

`build/` holds every generated file and may be a link to a cache folder.
