# Siamang-CT

Siamang-CT is the cuckoo-hash session table tile of a DPU's receive pipeline.
It holds 4,096 sessions (112-bit key, 15-bit handle) in four hardened `shard`
partitions of four 256x128 SRAMs each, with an 8-entry stash, a reorder
buffer and a command queue in the top, `siamang_ct`. It answers one lookup
per cycle at 1.190 GHz in ASAP7. The specification is in `doc/` (the plan,
`doc/plan.rst`, and the interface, `doc/interface.rst`).

![Top level after placement (run top-place-01)](runs/pictures/siamang_ct-place-01.png)

## Targets and results

Figures come from commit df527d7 and the runs named, unless a row says
otherwise. Timing is at SS with placement parasitics and ideal clocks.

| Target | Limit | Result | Run |
|---|---|---|---|
| lookup rate at 85% load | at least 99% | 100% | bench-workload |
| insert rate at 85% load | at least 99% | 92.7% (seed 1), **missed** | bench-workload |
| lookup latency without contention | at most 14 cycles | 10 | bench `latency` |
| partition size | 23,000 cells planned | 11,974 at depth 12 (synthesis) | shard-place-02 |
| top's own logic | 17,000 cells planned | 29,873 (synthesis) | top-place-01 |
| partition placed slack, func, SS | no worse than -42 ps | +26.1 ps (depth 8) | shard-place-02 |
| top placed slack, func, SS | no worse than -42 ps | -1343.8 ps, **missed** | top-place-01 |
| partition start utilization | 54% | 52.3% | shard-place-02 |
| channels between partitions | at most 12 um | 11.88 and 11.99 um | top-place-01 |
| mutants and coverage | signoff bars | pass, 5 survivors | function-01 |

## What is closed and what is open

Closed: the specification, the protocol models (`make model`, both pass),
the reference model and the testbench (11 runs, all pass), the whole RTL,
the sign-off configuration of both levels, the flow of both levels through
detailed placement, and the floorplan and scan-port checks.

Open:
- The insert rate at 85% load misses its goal because the stash fills up.
- The top misses timing after placement; the fix is in the RTL (strip
  registers between the west column and each partition, the stash compare in
  a cycle of its own, a registered `result_ready`).
- Scan stitching, clock trees, routing, GDS, power and IR, the four-state
  reset simulation, the scan shift simulation and a full `signoff run` are
  not done yet.
- The partition holds about half of the planned 23,000 cells even at the
  largest queue depth, so it is narrower than 4:3 (111 x 92 um).

## Use

The project needs the installed tools of the `chip` machine: OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, OpenROAD, and the
sign-off command `signoff`, which judges every level. Only `SIGNOFF PASS`
from `signoff` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs (`.ci/run`): testbench and mutants, the partition through global placement with its checks, `signoff run --early` on each level |
| `make bench` | the testbench through `signoff` |
| `tests/run_bench.sh [RUN ...]` | the testbench in Verilator directly |
| `make model` | the Murphi protocol models (needs the `rumur` package) |
| `make shard`, `make top` | partition and top through placement |
| `make signoff` | every check of both levels |

`build/` holds every generated file and may be a link to a cache folder.
