# Siamang-CT

Siamang-CT is the cuckoo-hash session table tile of a DPU's receive pipeline.
It holds 4,096 sessions (112-bit key, 15-bit handle) in four hardened `shard`
partitions of four 256x128 SRAMs each, with an 8-entry stash, a reorder
buffer and a command queue in the top, `siamang_ct`. It answers one lookup
per cycle at 1.190 GHz in ASAP7. The specification is in `doc/`: the plan
(`doc/plan.rst`), the interface (`doc/interface.rst`), the review table
(`doc/design_review.rst`) and the protocol models (`doc/protocol_models.rst`).

![The routed top on the present RTL: partitions, strips, the west column with the clock structure on its east side (run top-route-10)](runs/pictures/top-route-10.png)

## Targets and results

The design is not signed off: no level has reached `SIGNOFF PASS`.

RTL figures come from function-09 (commit 1084d56), whose stash retries
its blocked entries once the walk limit changes. The partition was rebuilt
on that RTL from an empty build folder and repeated every step of
shard-hold-09 (shard-hold-10, checkout of 915d5a1). Its sign-off reads
`SIGNOFF OPEN` on the locked aspect goal alone, whose figure names
`signoff` does not measure, with every other check passing.
The top on the present RTL and constraints (52fd496) against
shard-hold-10's views is routed without violation (top-route-10, flow of
ef94d76, 8 passes in 5 h 50 min). Read with its extracted parasitics
(`make -C flow top-routed-timing` at 39fd098), it misses func setup by
254.6 ps at SS on 208 endpoints (update key bits of strips 1 and 3, the
ingress stage 3 stash handle), hold by 7.3 ps at FF on 15 endpoints, and
has 850 slew pins, while shift setup holds at +92.0 ps. `signoff run` on
this routed database agrees on setup and hold, passes the function,
equivalence, crossings, clocks, sdc, power and gate-level checks, and
finds no drc, short or routing violation, but its grid check fails because the
clock trunk's four inverters have no supply, so its ir check cannot run.
The worst setup paths come from the update bus repeater trees, which
served the south strips first and turned north from the south channel
(352 um of routed wire on one net). The ECO stage on this database
(top-eco-10), with a step that gives each strip row its own repeater
chain, read -66.4 ps after its repair with the edited nets estimated, but
its detailed route ran like a new one and was stopped, so there is no ECO
database. The rebuild of those trees now runs ahead of global routing,
and the top's global route with it (top-grt-14) repairs to +5.1 ps with
13 slew pins, but its full route overflows in two gcells of the west
column, so it has not been detail-routed. The top's IR
drop, insertion and flat timing figures below still come from top-route-07,
which was built from an older RTL and constraints.
Records are in `runs/`, and
`runs/signoff.csv` holds the partition's recorded figures.
Timing rests on typical-only macro views with a 10% derate, so every slack
is an estimate.

| Target | Limit | Result | Run |
|---|---|---|---|
| lookup rate at 85% load | at least 99% | 100% on every seed (100% at depth 4 too) | function-09, function-05 |
| insert rate at 85% load | at least 99% | 91.80% at the lowest over 32 seeds, mean 98.17%, 13 of 32 seeds below 99% (missed, see below) | function-09, bench-workload |
| lookup latency without contention | at most 14 cycles | 12 | function-09 |
| mutants (top) | 85%, control 70% | 29 of 30, 20 of 20 | function-09 |
| mutants (partition) | 85%, control 70% | 27 of 30, 18 of 20 | function-08 |
| protocol models | every property proved | all pass with the memory arbiter's lookup hold, the pipeline model's liveness in 1,039 s at 2 threads | `make model` at 7d750bb (function-08) |
| request queue reaches every entry | 12 of 12 | 12 of 12 (bound probe passes) | function-08 |
| return grant, round robin | at most 3 grants to other lanes | at most 3 in every bench entry (41 and 66 before the fix); bound probe passes | function-08 |
| top flops per group | within 5% | 1,876 to 1,932 (1.48% from the mean) | synthesis at 575ed52 |
| partition outline | 4:3 at 54%, at most 11,050 um2 | held at 119.9 x 90.5 um (1.326:1), 10,848 um2, 53.9% at the start | CI floorplan check at 98e9248 |
| top outline | 3:2, at most 96,000 um2 | 374.2 x 255.4 um (1.465:1), 95,583 um2 | top-place-04 |
| channels between partitions | at most 12 um | 11.97 and 11.88 um | top-place-04 |
| partition setup, func, SS, routed | 0 ps | +1.5 ps after the ECO stages; -101.5 ps as routed | shard-eco-08, shard-route-07 |
| partition hold, routed | 0 ps | +2.7 ps at FF (pass) | shard-eco-08 |
| partition slew | 320 ps | pass, worst 319.8 ps at SS | shard-eco-08 |
| partition port register skew | 42 ps | 38.5 ps at SS, 39.9 ps at FF (pass) | shard-eco-08 |
| partition IR drop, func | at most 0.8% | pass (ir check) | shard-eco-08 |
| partition DRC, LVS, equivalence, RTL proof, gate-level | clean | pass, 0 router violations | shard-eco-08 |
| top RTL proof and equivalence | every register proved | pass on top-place-05's netlist (partition-first chains); 26 compare points rest on 20,000 random cycles | top-route-05 |
| hold buffers | under 10% of cell area | partition 9.70% (3,313 cells) after the hold recovery step, 10.31% (3,548) before; top 4.67% (3,472 cells, 301 of them the global route's HB delay cells) on top-grt-13's netlist, which its detailed route keeps; 4.71% (3,392 cells) as routed in top-route-07 by the script before it counted the delay cells | shard-hold-10, shard-eco-08, top-grt-13, top-route-07, hold-share-01 |
| top setup, func, SS | 0 ps | -254.6 ps routed and extracted, 208 endpoints (update key bits of strips 1 and 3 through repeater trees that turn north from the south channel, ingress stage 3 stash handle); -66.4 ps on 49 after the ECO stage's repair, estimated, not routed; global route with the trees rebuilt: +5.1 ps on the repair's routes, full route stopped on 2 overflowing gcells | top-route-10, top-eco-10, top-grt-14 |
| top setup, shift, SS | 0 ps | +92.0 ps routed and extracted; -208.2 ps at `u_shard1/scan_enable` at global route before the enable tree left the partition pins on its root | top-route-10, top-grt-12 |
| top port register skew, clock-pin slew | 42 ps at each corner, 60 ps at TT | pass (clocks check, 22 of 22 items) | top-route-10 |
| top slew | 320 ps | 850 pins over at SS routed and extracted (worst 1,002.4 ps), 1 capacitance miss; 58 pins and no capacitance miss after the ECO stage's repair_design, estimated, not routed | top-route-10, top-eco-10 |
| top hold | 0 ps | -7.3 ps at FF on 15 endpoints in func and shift, routed and extracted; +5.0 ps func and +5.2 ps shift after the ECO stage's delay cells, estimated, not routed; with `command_*` on `shift_clk0` and `response_*` on `shift_clk2` in shift (the old `shift_clk3` budget read +3,721.0 ps at `command_valid` where the corrected one reads -36.5 ps before repair, top-grt-11) | top-route-10, top-grt-11 |
| clock insertion, `clk` | at most 595 ps | 619.5 ps flat at SS with the derate, at the command issue unit's entry 0 check register | top-route-07 |
| clock skew | at most 100 ps | 87.1 ps flat at SS across both levels (313.7 ps in top-route-03) | top-route-07 |
| clock insertion, shift clocks | at most 714 ps, skew 100 ps | 598.8 to 618.7 ps, skew 64.4 to 87.1 ps flat at SS (pass) | top-route-07 |
| top IR drop at peak power | at most 1.6% | routed: 2.05% VDD at a clock repeater in strip 0, 1.84% VSS at the reorder register file (sign-off's ir check at 170.5 mW); present grid rebuilt on that layout: 1.28% VDD, 1.30% VSS, not yet routed | top-route-07, ir-02 |
| top IR drop in shift | at most 1.6% | 0.99% VDD, 0.76% VSS (project script); present grid on that layout: 0.62% VDD, 0.70% VSS | top-route-07, ir-02 |
| top DRC, LVS | clean | router: 0 violations after 8 passes, no antenna violation; sign-off's routing, drc and lvs find nothing on it | top-route-10 |
| SLVT share | at most 25% of cells | 10.0% of the tile (11,317 of 112,818 cells) | top-route-07 |
| scan chains | 8 a group, none across groups, partition first | stitched partition first; scan shift simulation passes on all 32 chains (615 to 619 flops in groups 2 and 3), four-state simulation passes | top-route-07 |

## What is closed and what is open

Closed: the specification, the review table (R13 to R17 and D1 to D5), the
reference model, the protocol models with every safety and liveness
property proved, the self-checking testbench with its chained cases, the
bound probes for the queue, the return grant and the test-mode reset (`scripts/probe_sim.sh`),
which all pass, the RTL with the return path in the column, 12-cycle
latency, a request queue that fills to 12 of 12 and a round-robin return
grant (function-08), the top's
flops in quarters within 1.5%, both outlines, the designed clock structure
with its feeds repeated over open rows (top-cts-03; routed hold within 7.4 ps where top-route-06 missed by 59.8 ps), repair in both modes
after the tree and at global route (top-grt-02), partition-first scan stitching (the
top's RTL proof and equivalence pass on its netlist), register file straps,
`rst_n` timed against `test_clk` in shift, resistance-aware global routing
of the top, the column junction thinned at placement (top-place-06), the
partition on the new RTL signed off but for the locked aspect goal's
figure names, with setup, hold, port skew, clock-pin slew, slew, IR,
routing, drc, lvs, gate-level simulation and mutants passing
(shard-eco-08; its hold cells, 10.31% there, are 9.70% after the hold recovery
step of shard-hold-09, whose views moved by up to 5.9 ps), the global route's
repair running to its end with hold delay cells legalized and routed
round by round (top-grt-04, top-grt-05), on the
routed top every function check, the clocks check, flat `clk` skew, the
shift clocks' insertion and skew, scan shift simulation through all 32
chains, four-state simulation, SLVT share, hold-buffer area, the outline
and channels, and shift IR drop (top-route-07), the hand-off script
(`make handoff`) and the integration notes (`doc/integration.rst`).

Open (each stands in `signoff/pending` with its figure and cause):
- The top on the present RTL is routed without violation (top-route-10)
  but misses func setup by 254.6 ps at SS on 208 endpoints and hold by
  7.3 ps at FF on 15, and has 850 slew pins, read with its extracted
  parasitics. Its sign-off as routed fails on these and on the clock
  trunk's four inverters, which have no supply, so the grid check fails
  and the ir check cannot run (the ECO stage now connects them). The worst
  paths are update key bits of strips 1 and 3: each update bus bit leaves
  one register for the four strips, and its repeaters formed one chain
  that served the south strips first and turned north from the south
  channel. The ECO stage on it (top-eco-10), with a step that takes out
  the repeaters of every such tree and gives each row its own chain, read
  -66.4 ps on 49 endpoints after its repair (estimated), but its detailed
  route of 1,959 stripped nets ran like a new route and was stopped at half
  of its first pass. A routed ECO of this top costs about as long as a
  route, so the rebuild now runs before global routing, and only on the
  trees that take a detour. The top's global route with it (top-grt-14)
  repairs to +5.1 ps func and +181.0 ps shift at SS with 13 slew pins on
  its incremental routes, but the full route that detailed routing starts
  from overflows by one track in two gcells of the west column beside the
  return buffers, where the chains' column legs add demand, so no detailed
  route has run on it. The stash handle paths of ingress stage 3 are the other
  worst paths.
- The functional IR drop of the top at peak power is 2.05% on VDD (at a
  clock repeater in strip 0) and 1.84% on VSS (at the reorder buffer's
  register file) against 1.6%, by sign-off's ir check (top-route-07). Shift
  passes at 0.99%. The present grid, with M7 straps over the register
  files, rebuilt on that layout reads 1.28% and 1.30% (ir-02); the next
  routed top will show whether it holds.
- `clk` insertion is 619.5 ps flat at SS with the derate, 24.5 ps over
  the 595 ps limit, though flat skew now passes at 87.1 ps (top-route-07).
  Flat setup at SS is -115.0 ps on 89 endpoints, as at the top alone. The
  flow now builds the clock unit in SLVT with an inverting trunk and aims
  the top's registers 15 ps earlier: 614.6 ps estimated at the tree step
  against 635.0 ps for top-route-07's, about 586 ps projected routed, and
  FF skew 99.1 ps estimated (top-cts-04). Not yet routed.
- The detailed router clears the stash's key compare only with half of M2
  and M3 taken off the global router over it, so the reroute step's full
  route uses that adjustment (`flow/siamang_ct/grt_layers.tcl`,
  `reroute.tcl`) and is kept for detailed routing even where the repair's
  routes time better (top-route-08 stalled at 149 violations without it;
  top-route-09 and top-route-10 ended with none).
- The locked aspect goals divide `width_um` by `height_um`, figures that
  `signoff` does not measure; its `die_width_um` and `die_height_um` give
  1.326 for the held outline, inside the goal.
- The partition passes every check of its own sign-off but the locked
  aspect goal, with thin margins: +1.1 ps setup at SS, +3.1 ps hold at FF
  and its hold cells at 9.70% of the cell area (shard-hold-10).
- The insert rate at 85% load misses its target of 99%: measured as the
  share of the inserts offered in an 8,192-cycle window (a lookup every
  cycle, an insert and a delete every 32 cycles, from a table filled to
  3,481 entries) that respond with status 0 or 1 within 500 cycles of the
  window's end, it is 91.80% at the lowest over the bench's 32 seeds and
  98.17% on average, with 13 seeds below 99% (function-09). The fullest
  shard of a random table sits near 88% load, where its walks are long and
  often spill, so it holds its 5 stash entries and its further walks are
  refused. Three changes to the stash and re-insert policy each missed 99%
  on every seed (bench-workload); meeting it needs more walker work per
  cycle in the fullest shard, which is a change of the architecture.
- Release 1.0 waits for a clean top and one clean `make signoff`. From an
  empty build folder that run holds two detailed routes of the top (5 h 50
  min in top-route-10, 4 h 42 min in top-route-07, and the ECO stage's, which keeps unchanged wires but
  still takes about 25 minutes a pass over the top and began like a new
  route in top-eco-07), so it does not yet fit in one working day of this
  machine.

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
| `make -C flow shard-eco` | the partition's routed data ECO as the flow variant `eco` |
| `make -C flow shard-clock-eco-abstract` | the data ECO, then the clock ECO (threshold swaps for the port register skew) as the variant `clock_eco`, its GDS and views; `SHARD_CLOCK_ECO_SOURCE=base` skips the data ECO |
| `make -C flow top-eco` | the top's routed ECO as the flow variant `eco` (broadcast trees where they detour, slew, setup and hold repair, detailed route, then threshold swaps on the extracted timing), its final report and GDS |
| `make pictures` | layout pictures for `runs/` |
| `make signoff` | both levels from a clean checkout to GDS (the partition through its ECO stages, the top against its views through its ECO stage), then `signoff run` of each level and the project's scripts (`scripts/signoff_all.sh`) |
| `TOP_VARIANT=base scripts/signoff_all.sh` | the same checks on the routed top ahead of its ECO stage (`build/siamang_ct/results/asap7/siamang_ct/base`) |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF (one session a corner), netlists, SPEF, SDC, the chain order per shift group and the IR maps of both levels in `build/handoff/`, with a manifest |
| `make -C flow top-grt` | the top through global routing, with the update bus repeater trees rebuilt one chain a strip row ahead of it (`flow/siamang_ct/pre_global_route.tcl`), and its repair in both modes, then a full route of the repaired database in a session of its own with half of M2 and M3 over the stash's key compare (`5_1_reroute.log`), which is kept for detailed routing (the repair's routes stay as `5_1_grt_incremental.odb`), to judge congestion, timing and the clock arrivals (`5_1_grt_clock_arrivals.rpt`) before detailed routing |
| `scripts/probe_sim.sh` | the bench with checkers bound into the RTL: full request queue, round-robin return grant, test-mode reset and scan enable (run by `make signoff`) |
| `scripts/group_flops.sh` | flops per group clock from synthesis, spread within 5% |
| `scripts/clock_breakdown.tcl` | the clock's insertion split into port, mux, trunk, gate, branch, partition pin and inside, per mode and corner |
| `scripts/four_state_sim.sh`, `scripts/scan_shift_sim.sh` | the four-state reset simulation (Icarus) and the scan shift simulation (Verilator, gate level) |

`build/` holds every generated file and may be a link to a cache folder.
