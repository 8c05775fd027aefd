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

RTL figures come from commit f39e3b6, which is frozen (`runs/rtl-freeze.rst`).
Layout figures of the partition come from shard-route-02 (flow and sign-off
configuration cb74f5c, last run against the pending list of f3f16ba) and
of the top from top-route-03 (layout 9339185, GDS e5cef31, last sign-off
run with the configuration and pending list of 628fcba, against the views
of shard-route-02). Records are in `runs/`.
Timing rests on typical-only macro views with a 10% derate, so every slack
is an estimate. The design is not signed off.

| Target | Limit | Result | Run |
|---|---|---|---|
| lookup rate at 85% load | at least 99% | 100% | function-03 |
| insert rate at 85% load | at least 99% | 100% on the bench's seed; 8 of 32 seeds below 99% at e25c813 | function-03, bench-workload |
| lookup latency without contention | at most 14 cycles | 11 | function-03 |
| partition size, queue depth | 23,000 cells planned, depth 4 to 12 | 11,889 cells synthesized at depth 12, 19,341 instances routed | shard-route-02 |
| top's own logic | 17,000 cells planned | 33,869 (synthesis) | top-place-02 |
| partition setup, func, SS, routed | 0 ps | -49.2 ps (34 endpoints) | shard-route-02 |
| partition hold, FF, routed | 0 ps | +5.2 ps in func and shift | shard-route-02 |
| partition slew and capacitance | Liberty and SDC limits | 28 pins over 320 ps (worst 368 ps), one output at 24.5 fF against 23.0 | shard-route-02 |
| partition IR drop at peak power | at most 0.8% | 0.38% VDD, 0.39% VSS (31.0 mW) | shard-route-02 |
| partition IR drop in shift | at most 0.8% | 0.24% VDD, 0.23% VSS (project script) | shard-route-02 |
| partition DRC, LVS | clean | drc and lvs pass, 0 router violations | shard-route-02 |
| top setup, func, SS, routed | 0 ps | -738.7 ps (return merge), 1,210 endpoints; shift -1.081 ns from scan_in ports | top-route-03 |
| top hold, routed | 0 ps | -75.4 ps func SS (partition outputs into the return buffers), -128.7 ps in shift | top-route-03 |
| flat timing of the tile, func, SS | 0 ps | setup -738.7 ps, hold -100.3 ps | top-route-03 |
| top IR drop at peak power | at most 1.6% | 2.64% VDD, 2.67% VSS at the reorder buffer's register file (sign-off, 169.2 mW); 1.41% / 1.35% by the project script | top-route-03 |
| top IR drop in shift | at most 1.6% | 0.67% VDD, 0.59% VSS (project script) | top-route-03 |
| top DRC, LVS | clean | drc and lvs pass, 0 router violations | top-route-03 |
| clock insertion, `clk` | at most 595 ps | 1,076.3 ps flat at SS, 734.5 ps at FF | top-route-03 |
| clock insertion, shift clocks | at most 714 ps | 1,011.2 to 1,213.0 ps flat at SS, skew up to 274.5 ps | top-route-03 |
| clock skew | at most 100 ps | 313.7 ps flat at SS, 231.5 ps at FF | top-route-03 |
| hold buffers | under 10% of cell area | 11.92% in the partition (4,159 hold buffers); 8.67% at the top (9,019) | shard-route-02, top-route-03 |
| SLVT share | at most 25% of cells | 9.7% of the tile's cells | top-route-03 |
| partition start utilization | 54% | 54.0% | shard-place-03 |
| partition outline | about 4:3 | 115.0 x 94.2 um (1.22:1) | shard-place-03 |
| top outline | about 3:2 | 363.96 x 256.5 um (1.42:1) | top-place-02 |
| channels between partitions | at most 12 um | 12 um | top-place-02 |
| scan chains | 8 a group, none across groups | 32 chains, up to 718 flops, flushed in simulation on the routed netlists | top-route-03 |
| coverage, mutants (top) | signoff bars | pass, 28 of 30 (control 18 of 20) | function-04, top-route-03 |
| mutants (partition) | 85% | 86.7% (26 of 30, control 16 of 20) | shard-route-02 |

## What is closed and what is open

Closed: the specification and review table, the Murphi protocol models
(`make model`), the reference model and the self-checking testbench (12 runs,
with a peak power run), the whole RTL at full size, frozen at f39e3b6 with
coverage and mutants in CI, the sign-off configuration of both levels, scan
chains stitched by placement, the four-state reset simulation in both modes,
the scan shift simulation through all 32 chains, and the partition routed
and streamed with a complete `signoff run` in both modes (shard-route-02:
`SIGNOFF OPEN`, 25 checks pass, among them drc, lvs, equiv, rtl, crossings,
clocks, gatesim, mutants and ir, and slack and electrical are open on their
pending rows; figures recorded in `runs/signoff.csv`).
Both levels are routed, streamed and through a complete `signoff run` in
both modes, each ending `SIGNOFF OPEN` (every miss on a pending row, so
neither is signed off). The top (top-route-03) routes with no violation,
and 20 checks pass on it, among them drc, lvs, routing, crossings, gatesim,
bench, coverage, mutants and power. On its netlists the scan shift simulation flushes all 32 chains,
the chain order hand-off is written, the four-state simulation passes in
both modes, and the project's measurements have run (flat timing, flat
insertion and skew, SLVT share, hold buffers, utilization and channels).

Open (each miss of a complete run stands in `signoff/pending`):
- The top's `signoff run` (top-route-03) ends `SIGNOFF OPEN`: 20 checks
  pass and nine are open on their pending rows. Setup misses by
  738.7 ps at SS in the return merge from the lanes' return buffers to the
  reorder buffer's answer registers, and by up to 1.08 ns in shift from the
  scan inputs. Hold misses by 75.4 ps where partition outputs enter the
  lanes' return buffers, and by 128.7 ps at the registered scan enable.
  IR drop is 2.64% at the reorder buffer's register file against 1.6%.
  Port skew, clock slew on strip 0's configuration registers, data slew
  (worst at the group 3 clock gate enables) and two output capacitances
  fail too. Gate cloning in the placement repair left two copies of the
  group 3 clock gate with no clock and no loads (structure, constrained);
  the flow now keeps clock gates out of that repair, which has not run yet.
  equiv and rtl see the partitions' scan inputs fed from the top's chain
  segments rather than from the ports, as stitching intends, the RTL proof
  leaves 33 registers of the command issue unit undecided (equivalence
  with the synthesised netlist proves every register), and levels stays
  open while the partition's own run is open.
- The reserved command bits and the reset crossing in shift mode are now
  listed in the configuration. A run with `--only structure,crossings`
  passed crossings; the complete run predates that change.
- The partition misses setup by 49.2 ps (the walker's clock gate enables and
  victim select), 28 pins are over the 320 ps slew limit and one output over
  its capacitance limit on nets that repair left long, and its hold buffers
  are 11.92% of its cell area against under 10%. A scripted ECO on the
  routed partition (`make -C flow shard-eco`, trial shard-eco-01) clears
  slew and capacitance and leaves setup at -25.9 ps on one endpoint; it is
  not yet adopted, because the top was built against shard-route-02, and
  its drc, lvs and the rest of a complete run have not run.
- Clock trees: flat across the levels, `clk` reaches its registers after
  up to 1,076.3 ps at SS with 313.7 ps of skew, against 595 ps and 100 ps.
  The tree builder pads the top's registers to the partitions' internal
  latency, and the spine that the plan budgets (R12) is not built.
- The top's return merge needs the merge logic placed next to the column
  or an RTL change, which the freeze record lists.
- The partition's request queue never holds more than 2 of its 12 entries
  when driven from the top (function-04), so faults in entries 3 to 11 are
  invisible to the bench, and 4 partition mutants survive for that reason or
  because they cannot be seen at the ports.
- The insert rate holds on the bench's seed but not on every seed (lowest
  96.88% of 32).
- The partition holds about half of the planned 23,000 cells even at queue
  depth 12, so at 54% start utilization it is 1.22:1 rather than 4:3.
- In test mode the release of `rst_n` is not yet timed against `test_clk`
  (review item S3), because the locked limits give `rst_n` no input budget.
  The crossing is listed structurally (reset scheme, two-flop synchronizer).
- Top shift groups hold 1,253 to 2,724 flops, so chains run from 532 to 718
  flops; the split of the top's units into quarters is not balanced yet.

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
| `make -C flow shard-eco` | the partition's routed ECO as the flow variant `eco`, then its views (`shard-eco-abstract`) |
| `make pictures` | layout pictures for `runs/` |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` of each level and the project's scripts (`scripts/signoff_all.sh`) |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, SDC and the chain order per shift group in `build/handoff/` |
| `scripts/four_state_sim.sh`, `scripts/scan_shift_sim.sh` | the four-state reset simulation (Icarus) and the scan shift simulation (Verilator, gate level) |

`build/` holds every generated file and may be a link to a cache folder.
