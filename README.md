# Siamang-CT

Siamang-CT is the cuckoo-hash session table tile of a DPU's receive pipeline.
It holds 4,096 sessions (112-bit key, 15-bit handle) in four hardened `shard`
partitions of four 256x128 SRAMs each, with an 8-entry stash, a reorder
buffer and a command queue in the top, `siamang_ct`. It answers one lookup
per cycle at 1.190 GHz in ASAP7. The specification is in `doc/`: the plan
(`doc/plan.rst`), the interface (`doc/interface.rst`), the review table
(`doc/design_review.rst`) and the protocol models (`doc/protocol_models.rst`).

![Top level after the clock tree (run top-route-01)](runs/pictures/siamang_ct-cts-01.png)

## Targets and results

RTL figures come from commit f39e3b6 (the RTL is unchanged since), layout
figures of the partition from shard-route-01 (layout f39e3b6, sign-off
configuration 81c92f9) and of the top from top-route-01 (f39e3b6). Records
are in `runs/`. Timing rests on typical-only macro views with a 10% derate,
so every slack is an estimate. The design is not signed off.

| Target | Limit | Result | Run |
|---|---|---|---|
| lookup rate at 85% load | at least 99% | 100% | function-03 |
| insert rate at 85% load | at least 99% | 100% on the bench's seed; 8 of 32 seeds below 99% at e25c813 | function-03, bench-workload |
| lookup latency without contention | at most 14 cycles | 11 | function-03 |
| partition size, queue depth | 23,000 cells planned, depth 4 to 12 | 11,889 cells synthesized at depth 12, 19,336 instances routed | shard-route-01 |
| top's own logic | 17,000 cells planned | 33,869 (synthesis, top-place-02) | top-place-02 |
| partition setup, func, SS, routed | 0 ps | -82.6 ps (24 endpoints) | shard-route-01 |
| partition hold, FF, routed | 0 ps | -14.3 ps (1 endpoint) in func and shift | shard-route-01 |
| partition IR drop at peak power | at most 0.8% | 1.73% VDD, 1.41% VSS (31.1 mW) | shard-route-01 |
| partition IR drop in shift | at most 0.8% | 0.33% VDD, 0.32% VSS (3.81 mW) | ir-01 |
| partition DRC, LVS | clean | drc and lvs pass, 0 router violations | shard-route-01 |
| top setup, func, SS, after the tree | 0 ps | -191.5 ps before repair | top-route-01 |
| clock insertion, `clk` | at most 595 ps | partition 237 to 312 ps alone; top 473 ps to the partition pins, up to 1,035 ps at its own registers | shard-cts-01, top-route-01 |
| clock skew | at most 100 ps | 75 ps in the partition, 317 ps at the top (tree before repair) | shard-cts-01, top-route-01 |
| hold buffers | under 10% of cell area | 11.86% in the partition (4,130 hold buffers, 301.1 of 2,537.6 um2, `scripts/hold_buffers.tcl`) | shard-route-01 |
| partition start utilization | 54% | 54.0% | shard-place-03 |
| partition outline | about 4:3 | 115.0 x 94.2 um (1.22:1) | shard-place-03 |
| top outline | about 3:2 | 363.96 x 256.5 um (1.42:1) | top-place-02 |
| channels between partitions | at most 12 um | 12 um | top-place-02 |
| scan chains | 8 a group, none across groups | 32 chains, 532 to 718 flops, flushed in simulation | scan-01 |
| coverage, mutants (top) | signoff bars | pass, 4 survivors listed | function-03 |
| mutants (partition) | 85% | 83.3% (25 of 30) | shard-route-01 |

## What is closed and what is open

Closed: the specification and review table, the Murphi protocol models
(`make model`), the reference model and the self-checking testbench (12 runs,
with a peak power run), the whole RTL at full size, the sign-off
configuration of both levels, scan chains stitched by placement, the
partition routed and streamed with a complete `signoff run` (23 checks pass,
among them drc, lvs, equiv, crossings, clocks and gatesim; every other miss
stands in `signoff/pending`, and its figures are recorded in
`runs/signoff.csv`), the four-state
reset simulation in both modes, and the scan shift simulation through all 32
chains of the routed partition and the top after its tree.

Open (each miss of a complete run stands in `signoff/pending`):
- The partition misses setup by 82.6 ps and hold by 14.3 ps, its scan
  outputs have no output buffer, 67 scan enable pins are over the slew
  limit, its IR drop is 1.73% against 0.8%, and 25 of 30 drawn mutants are
  caught against 26.
- Clock trees: the stock tree gives the partition 237 to 312 ps against its
  200 ps share, and at the top the register tree is padded to the
  partitions' internal latency (up to 1,035 ps). The spine that the plan
  budgets (R12) is not built yet. Clock gate enables lose the depth of their
  trees and fail setup at both levels.
- The top was not routed in this pass: its global routing had not converged
  when the work was landed (top-route-01), so the top has no GDS, no
  `signoff run`, no flat timing and no IR figure of its routed layout. The
  project's IR script on the placed top gave 2.89% (VDD) and 3.88% (VSS)
  against 1.6%, so the top's M8 and M9 mesh needs rework.
- The project's measurement scripts (`scripts/measure.sh`: insertion and
  skew flat, flat timing, SLVT share, hold buffers, utilization and
  channels) and the shift-mode IR script have run only on the placed top and
  the routed partition, each failing once on its bad inputs
  (`tests/cases/measure/run_bad.sh`, `tests/cases/ir/run_bad.sh`). On those:
  start utilization 53.99%, channels 11.88 to 11.99 um, SLVT 10.3% of the
  partition's cells and 11.1% of the tile's, hold buffers 11.86% of the
  partition's cell area. Flat timing and flat insertion need the routed top.
  The shift constraints' group clock patterns are read with `?` widened to
  `*` by those scripts, because standalone sta keeps the netlist's escapes.
- The insert rate holds on the bench's seed but not on every seed (lowest
  96.88% of 32).
- The partition holds about half of the planned 23,000 cells even at queue
  depth 12, so at 54% start utilization it is 1.22:1 rather than 4:3.
- In test mode the release of `rst_n` is not yet timed against `test_clk`
  (review item S3), because the locked limits give `rst_n` no input budget.
- Top shift groups hold 1,253 to 2,724 flops, so chains run from 532 to 718
  flops; the split of the top's units into quarters is not balanced yet.
- RTL freeze is not declared: the open timing at both levels may still need
  RTL changes (clock gate enables, the walker's victim select).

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
| `make -C flow shard-final`, `top-final` | a level through routing, fill and GDS |
| `make pictures` | layout pictures for `runs/` |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` of each level and the project's scripts (`scripts/signoff_all.sh`) |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, SDC and the chain order per shift group in `build/handoff/` |
| `scripts/four_state_sim.sh`, `scripts/scan_shift_sim.sh` | the four-state reset simulation (Icarus) and the scan shift simulation (Verilator, gate level) |

`build/` holds every generated file and may be a link to a cache folder.
