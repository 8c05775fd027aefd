# Siamang-CT

Siamang-CT is the cuckoo-hash session table tile of a DPU's receive pipeline.
It holds 4,096 sessions (112-bit key, 15-bit handle) in four hardened `shard`
partitions of four 256x128 SRAMs each, with an 8-entry stash, a reorder
buffer and a command queue in the top, `siamang_ct`. It answers one lookup
per cycle at 1.190 GHz in ASAP7. The specification is in `doc/`: the plan
(`doc/plan.rst`), the interface (`doc/interface.rst`), the review table
(`doc/design_review.rst`) and the protocol models (`doc/protocol_models.rst`).

![Top level routed, channels clear of cells (run top-route-03)](runs/pictures/siamang_ct-route-03.png)

## Targets and results

The design is not signed off: no level has reached `SIGNOFF PASS`.

The RTL changed after the first full layout pass (return buffers in the west
column, return credits counted at the partition's head register, the top's
flops split into four group quarters, readies masked in reset). RTL figures
come from function-06 (commit cbfc575). The partition was rebuilt on that RTL
with the new outline, clock tree and repair (shard-route-03, flow of
3e097ed). The top has not been routed since: its routed figures below come
from top-route-03 (layout 9339185, built from the RTL before the change and
against shard-route-02), and the new top has only been placed and taken
through its clock tree (top-place-04, commit 7dfd9a2, partition views from
the partition's tree). Records are in `runs/`. Timing rests on typical-only
macro views with a 10% derate, so every slack is an estimate.

| Target | Limit | Result | Run |
|---|---|---|---|
| lookup rate at 85% load | at least 99% | 100% (100% at depth 4 too) | function-06, function-05 |
| insert rate at 85% load | at least 99% | 100% on the bench's seed; 8 of 32 seeds below 99% at e25c813 | function-06, bench-workload |
| lookup latency without contention | at most 14 cycles | 12 | function-06 |
| mutants (top) | 85%, control 70% | 29 of 30, 19 of 20 | function-06 |
| mutants (partition) | 85%, control 70% | 27 of 30, 15 of 20 | shard-route-03 |
| request queue reaches every entry | 12 of 12 | 9 of 12 (bound probe fails) | function-06 |
| top flops per group | within 5% | 1,876 to 1,932 (1.48% from the mean) | synthesis at 575ed52 |
| partition outline | 4:3 at 54%, at most 11,050 um2 | 119.9 x 90.5 um (1.326:1), 10,848 um2 | shard-route-03 |
| top outline | 3:2, at most 96,000 um2 | 374.2 x 255.4 um (1.465:1), 95,583 um2 | top-place-04 |
| channels between partitions | at most 12 um | 11.97 and 11.88 um | top-place-04 |
| partition setup, func, SS, routed | 0 ps | -118.2 ps (25 endpoints) | shard-route-03 |
| partition hold, routed | 0 ps | -29.0 ps at FF (43 endpoints), -12.7 ps at TT | shard-route-03 |
| partition slew | 320 ps | 15 pins at up to 341 ps | shard-route-03 |
| partition port register skew | 42 ps | 65.6 ps | shard-route-03 |
| partition IR drop, func | at most 0.8% | 0.28% VDD, 0.29% VSS (31.0 mW) | shard-route-03 |
| partition DRC, LVS | clean | drc and lvs pass, 0 router violations | shard-route-03 |
| hold buffers | under 10% of cell area | partition 10.89% (2,827, most HB4xp67 on scan hops); top 8.67% | shard-route-03, top-route-03 |
| top setup, func, SS | 0 ps | placed: -114.1 ps, 10 endpoints, all scan inputs of the north partitions; routed (old RTL): -738.7 ps | top-place-04, top-route-03 |
| top hold, routed | 0 ps | -75.4 ps func, -128.7 ps shift (old RTL) | top-route-03 |
| clock insertion, `clk` | at most 595 ps | 601.4 ps flat at SS after the last placement's tree, 379.1 ps at FF (1,076.3 ps routed before the designed clock) | top-place-04, top-route-03 |
| clock skew | at most 100 ps | 88.4 ps at SS after the last placement's tree (313.7 ps routed before) | top-place-04, top-route-03 |
| clock insertion, shift clocks | at most 714 ps, skew 100 ps | 593.2 to 600.4 ps, skew up to 86.9 ps at SS after the tree | top-place-04 |
| top IR drop at peak power | at most 1.6% | 2.64% VDD, 2.67% VSS at the reorder register file (old grid, routed); the new straps took the project script's figure there from 0.52% to 0.34% on one placement | top-route-03, floorplan trial |
| top IR drop in shift | at most 1.6% | 0.67% VDD, 0.59% VSS (project script, old grid) | top-route-03 |
| top DRC, LVS | clean | drc and lvs pass (old RTL) | top-route-03 |
| SLVT share | at most 25% of cells | 9.7% (old RTL) | top-route-03 |
| scan chains | 8 a group, none across groups, partition first | stitched partition first in the flow; not yet on a routed top | top-place-04 |

## What is closed and what is open

Closed: the specification, the review table with its new rows (R13 to R17
and D1 to D5 from a review of the changed specification), the reference
model and the self-checking testbench (12 runs with chained cases, among
them a full queue at the ports, test-mode resets on every phase and at the
minimum length, reset entry with both valids held, seed writes with a key
only in the stash, commands around a stash re-insert), bound probes for the
queue and the test-mode reset (`scripts/probe_sim.sh`), the RTL with the
return path in the column and 12-cycle latency, the top's flops in quarters
within 1.5%, the new outlines of both levels, the designed clock structure
and the partition's one-root tree in the flow, repair after the tree in both
modes, partition-first scan stitching, register file straps, `rst_n` timed
against `test_clk` in shift, the hand-off script (`make handoff`) and the
integration notes (`doc/integration.rst`).

Open (each stands in `signoff/pending` with its figure and cause):
- The new top has not been detailed-routed or signed off; its global route
  converges with no overflow (top-place-04). Its placement shows the
  return path fixed (worst functional path between registers +3.9 ps); the
  ten misses are the north partitions' scan inputs, which reach the
  partition pins straight from the ports and need repeaters. Every routed
  top figure predates the RTL change.
- Clock: after the last placement's tree flat `clk` insertion is 601.4 ps
  at SS against 595 ps (skew 88.4 ps passes), and the partition's tree
  takes 228 ps against its 190 ps share. Shift passes. Nothing is routed.
- The partition misses setup by 118.2 ps (walker compare into the report
  entry's clock gate), hold by 29.0 ps at FF, port register skew (65.6 ps)
  and slew on 15 pins. The scripted ECO on the routed database
  (`make -C flow shard-eco`) repaired them to -17.7 ps setup and +5.0 ps
  hold with no slew miss before its incremental routing, which had not
  finished (shard-route-03). Its hold buffers are 10.89% of its area, nearly all one delay cell
  per scan hop.
- The locked aspect goals divide `width_um` by `height_um`, figures that
  `signoff` does not measure; its `die_width_um` and `die_height_um` give
  1.326 for the partition, inside the goal.
- The request queue fills to 9 of its 12 entries under a one-shard flood,
  because four queue credits are always in flight; the bound probe fails.
- The insert rate holds on the bench's seed but not on 8 of 32 seeds.
- The RTL proof of the top (33 undecided command issue registers) and the
  partition scan inputs that differ from the RTL are open until the next
  routed top, whose chains are stitched partition first.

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
| `make model` | the Murphi protocol models (needs the `rumur` package), about 30 minutes |
| `make shard`, `make top` | partition and top through placement, with timing reports |
| `make -C flow shard-final`, `top-final` | a level through routing, fill and GDS |
| `make -C flow shard-eco` | the partition's routed ECO as the flow variant `eco`, then its views (`shard-eco-abstract`) |
| `make pictures` | layout pictures for `runs/` |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` of each level and the project's scripts (`scripts/signoff_all.sh`) |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF (one session a corner), netlists, SPEF, SDC, the chain order per shift group and the IR maps of both levels in `build/handoff/`, with a manifest |
| `make -C flow top-grt` | the top through global routing, to judge congestion before detailed routing |
| `scripts/probe_sim.sh` | the bench with checkers bound into the RTL: full request queue, test-mode reset and scan enable (run by `make signoff`) |
| `scripts/group_flops.sh` | flops per group clock from synthesis, spread within 5% |
| `scripts/clock_breakdown.tcl` | the clock's insertion split into port, mux, trunk, gate, branch, partition pin and inside, per mode and corner |
| `scripts/four_state_sim.sh`, `scripts/scan_shift_sim.sh` | the four-state reset simulation (Icarus) and the scan shift simulation (Verilator, gate level) |

`build/` holds every generated file and may be a link to a cache folder.
