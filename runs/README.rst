Runs
====

Each row is a run that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV, the uncertainties, scan flops and clock
gates in, and placement parasitics with ideal clocks unless the record says
otherwise. Macro timing rests on typical-only views with a 10% derate, so
every slack here is an estimate. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells, area
   * - `shard-place-01 <shard-place-01.rst>`_
     - 7d33866
     - shard
     - detailed placement
     - -827.5
     - not recorded
     - not recorded
     - \-
     - \-
     - 10,120 cells at synthesis (depth 8)
   * - `shard-place-02 <shard-place-02.rst>`_
     - f1f0ac9
     - shard
     - detailed placement
     - +26.1
     - 0.0
     - +9.8
     - \-
     - \-
     - 12,642 placed cells (2,331 scan ties), 54.2%
   * - `top-place-01 <top-place-01.rst>`_
     - 2401142
     - siamang_ct
     - detailed placement
     - -1343.8
     - -217,474
     - -153.5
     - \-
     - \-
     - 40,035 placed cells (6,011 scan ties)
   * - `bench-workload <bench-workload.rst>`_
     - several
     - tile RTL
     - testbench
     - \-
     - \-
     - \-
     - \-
     - \-
     - insert rate 47.2% to 100% (seed 1)
   * - `function-01 <function-01.rst>`_
     - df527d7
     - tile RTL
     - mutants, coverage
     - \-
     - \-
     - \-
     - \-
     - \-
     - mutants and coverage pass, 5 survivors
   * - `size-01 <size-01.rst>`_
     - 68d8b82
     - shard
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 7,155 / 9,298 / 11,893 cells at depth 4 / 8 / 12
   * - `shard-place-03 <shard-place-03.rst>`_
     - 3339712
     - shard
     - detailed placement
     - +21.9
     - 0.0
     - +9.8
     - \-
     - \-
     - 15,476 placed cells (3,015 scan ties), 54.0%, 115.0 x 94.2 um
   * - `top-place-02 <top-place-02.rst>`_
     - 3339712
     - siamang_ct
     - detailed placement, setup repair
     - -12.9
     - -17.1
     - -178.8
     - 45% of tiles over estimate in global placement
     - \-
     - 46,854 placed cells (8,059 scan ties), 363.96 x 256.5 um
   * - `function-02 <function-02.rst>`_
     - 057f0c5
     - tile RTL
     - bench, coverage, mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - all pass, 4 survivors
   * - `shard-cts-01 <shard-cts-01.rst>`_
     - f39e3b6
     - shard
     - clock tree, repair
     - -132.0
     - -11,231
     - +9.6
     - \-
     - \-
     - 18,618 instances, 3,446 hold buffers
   * - `function-03 <function-03.rst>`_
     - f39e3b6
     - tile RTL
     - bench, coverage, mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - all pass, 12 runs with peak, 4 survivors
   * - `shard-route-01 <shard-route-01.rst>`_
     - f39e3b6, 81c92f9
     - shard
     - GDS, signoff run (FAIL, 23 checks pass)
     - -82.6
     - -600
     - -14.3
     - 0
     - 0
     - 19,336 instances, 2,537.6 um2 cell area
   * - `top-route-01 <top-route-01.rst>`_
     - f39e3b6
     - siamang_ct
     - clock tree, global routing not converged
     - -191.5 (before repair)
     - -17,876
     - -41.8
     - not converged
     - \-
     - 58,909 instances, 10,213 hold buffers
   * - `grid-01 <grid-01.rst>`_
     - 81c92f9
     - siamang_ct
     - IR drop on the placed top
     - \-
     - \-
     - \-
     - \-
     - \-
     - 2.92% at the partition pins, 1.18% with a 6.25 um M8/M9 pitch
   * - `ir-01 <ir-01.rst>`_
     - f39e3b6
     - shard
     - IR drop, func and shift
     - \-
     - \-
     - \-
     - \-
     - \-
     - 1.73% func, 0.33% shift (limit 0.8%)
   * - `scan-01 <scan-01.rst>`_
     - 9b036eb
     - tile netlists
     - scan shift simulation
     - \-
     - \-
     - \-
     - \-
     - \-
     - 32 of 32 chains, 532 to 718 flops
   * - `function-04 <function-04.rst>`_
     - 13281b1
     - tile RTL
     - mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - partition 26 of 30, top 28 of 30
   * - `shard-route-02 <shard-route-02.rst>`_
     - cb74f5c
     - shard
     - GDS, signoff run (FAIL, 24 checks pass)
     - -49.2
     - -556.6
     - +5.2
     - 0
     - 0
     - 19,341 instances, 2,542.7 um2 cell area
   * - `top-cts-02 <top-cts-02.rst>`_
     - 2846757
     - siamang_ct
     - clock tree, repair (trial)
     - -641.8
     - -52,223
     - -14.6
     - \-
     - \-
     - 58,810 instances, 9,918 hold buffers
   * - `rtl-freeze <rtl-freeze.rst>`_
     - f39e3b6
     - tile RTL
     - RTL freeze
     - \-
     - \-
     - \-
     - \-
     - \-
     - frozen with three listed findings
   * - `top-route-02 <top-route-02.rst>`_
     - 179a8e1
     - siamang_ct
     - global routing converged, detailed routing at 36 violations (iteration 15) when landed
     - -957.0 (global route)
     - -242,665
     - -360.9
     - 0
     - 36 (router, iteration 15)
     - 59,481 instances, 10,681 hold buffers
   * - `top-route-03 <top-route-03.rst>`_
     - 9339185
     - siamang_ct
     - detailed routing clean (iteration 14), GDS, complete sign-off runs (last: SIGNOFF OPEN, 20 pass)
     - -738.7 (sign-off, func SS)
     - -115,500 (sign-off, func SS)
     - -75.4 (func SS), -128.7 (shift SS)
     - 0
     - 0 (router); drc passes
     - 51,033 placed cells, 9,019 hold buffers (8.67%)
   * - `shard-eco-01 <shard-eco-01.rst>`_
     - 49a1beb
     - shard
     - routed ECO (trial), sign-off slack, electrical and clocks only
     - -25.9
     - -25.9
     - +4.7
     - \-
     - 0 (router)
     - 13 buffers, 18 resized, 241 threshold swaps
   * - `function-05 <function-05.rst>`_
     - 2228c88
     - tile RTL
     - bench, coverage, mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - top 28 of 30, partition 27 of 30; queue peak 9 of 12
   * - `function-06 <function-06.rst>`_
     - cbfc575
     - tile RTL
     - bench, coverage, mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - top 29 of 30 and 19 of 20
   * - `clock-01 <clock-01.rst>`_
     - beb799c
     - siamang_ct
     - designed clock at CTS on top-route-03's placement (scratch)
     - \-
     - \-
     - \-
     - \-
     - \-
     - clk 571.6 ps insertion, 48.8 ps skew flat at SS
   * - `shard-route-03 <shard-route-03.rst>`_
     - 3e097ed
     - shard
     - GDS, signoff run (FAIL, 23 checks pass)
     - -118.2
     - -777.6
     - -29.0 (FF)
     - 0
     - 0
     - 16,275 instances, 2,538.9 um2 cell area, hold buffers 10.89%
   * - `top-place-04 <top-place-04.rst>`_
     - 7dfd9a2
     - siamang_ct
     - detailed placement with the return buffer fence; tree of an earlier placement (trial)
     - -114.1 (placed, scan inputs only)
     - -504.6
     - +14.3 (tree, SS)
     - \-
     - \-
     - 45,748 instances placed; clk 601.4 ps / 88.4 ps flat at SS after the tree
   * - `function-07 <function-07.rst>`_
     - 13052ae, ccb116b
     - tile RTL
     - bench, mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - top 29 of 30 and 19 of 20; partition 27 of 30 and 15 of 20
   * - `top-place-05 <top-place-05.rst>`_
     - b63cfcd
     - siamang_ct
     - global route, resistance-aware (detailed route started, not finished)
     - -89.5 (global route)
     - -1,337.2
     - -20.5 (global route, SS)
     - 0
     - \-
     - 50,241 instances after the tree; func -808.1 ps with the stock layer assignment
   * - `shard-eco-02 <shard-eco-02.rst>`_
     - d198a90
     - shard
     - routed ECO on shard-route-03 (routing did not converge); clock ECO trial
     - -53.8
     - \-
     - +3.8 (FF)
     - \-
     - 662 (router)
     - port skew 38.8 ps after 62 threshold swaps (clock ECO alone)
   * - `shard-route-04 <shard-route-04.rst>`_
     - ccb116b, 109157b
     - shard
     - GDS, signoff run (FAIL, 24 checks pass)
     - -53.5
     - -1,041
     - -3.4 (FF)
     - 0
     - 0
     - outline 120.204 x 90.180 um (not the top's); data ECO not routed
   * - `shard-route-05 <shard-route-05.rst>`_
     - ccb116b, 4137227
     - shard
     - data and clock ECO, GDS, signoff run
     - -7.7
     - -29.7
     - +1.8
     - 0
     - 0
     - held outline; 7 setup endpoints and port skew 44.0 ps open; hold cells 11.31%
   * - `top-route-05 <top-route-05.rst>`_
     - 13052ae, b63cfcd
     - siamang_ct
     - detailed route, stopped after 8 passes
     - \-
     - \-
     - \-
     - 0
     - 2,989 (router)
     - 87% of the violations in one 25 um square at the column's junction
   * - `top-place-06 <top-place-06.rst>`_
     - 3922f5b, 54e33ee
     - siamang_ct
     - global route
     - -36.8 (after the tree)
     - not recorded
     - -28.6 (FF, after the tree)
     - 0
     - \-
     - junction square 38 to 53% after detailed placement; 11 extra global route iterations
   * - `shard-route-06 <shard-route-06.rst>`_
     - ccb116b, c9a0211
     - shard
     - data and clock ECO, GDS, signoff run
     - -3.5
     - -12.4
     - +3.3
     - 0
     - 0
     - HB2xp67 hold cells, 9.80%; port skew 33.9 ps
   * - `shard-eco-03 <shard-eco-03.rst>`_
     - ccb116b, c7d3257
     - shard
     - data and clock ECO, GDS, signoff run
     - +2.6
     - 0.0
     - +2.4
     - 0
     - 0
     - every timing item met; only the locked aspect goal open
   * - `top-route-06 <top-route-06.rst>`_
     - 3922f5b, 54e33ee
     - siamang_ct
     - detailed route, 20 passes; signoff run in part
     - -134.6
     - -10,750
     - -59.8 (FF)
     - 0
     - 145 (router)
     - 144 rectangle-only violations on the clock structure's double-width nets
   * - `top-cts-03 <top-cts-03.rst>`_
     - 3922f5b, 8c6f0b5
     - siamang_ct
     - global route
     - -51.5
     - not recorded
     - -35.8 (FF)
     - 0
     - \-
     - repeated clock feeds; register clock spread 42.7 ps at FF and 54.3 ps at SS on the global routes (169.7 and 157.5 ps routed in top-route-06)
   * - `top-cts-04 <top-cts-04.rst>`_
     - 3922f5b, 87509e3
     - siamang_ct
     - tree step and its repair
     - -27.3
     - not recorded
     - -40.8 (FF)
     - \-
     - \-
     - SLVT mux and gates, INVx8 trunk, top target 15 ps earlier; flat clk insertion 614.6 ps estimated (635.0 for top-route-07's tree step), 586.2 ps projected routed; FF skew 99.1 ps estimated
   * - `top-grt-01 <top-grt-01.rst>`_
     - 3922f5b, e62082a
     - siamang_ct
     - global route with repair in both modes
     - -28.5
     - not recorded
     - +0.2 (FF)
     - 0
     - \-
     - 189 hold delay cells; shift setup +57.0 ps, hold +0.2 ps; 3 slew violations
   * - `top-grt-02 <top-grt-02.rst>`_
     - 3922f5b, b7f002e
     - siamang_ct
     - global route with repair in both modes
     - -13.7
     - not recorded
     - -3.3 (FF)
     - 0
     - \-
     - 209 hold delay cells; 11 hold endpoints at FF without setup room; shift setup +62.0 ps, hold +5.1 ps; 9 slew violations
   * - `top-route-07 <top-route-07.rst>`_
     - 3922f5b, b7f002e
     - siamang_ct
     - detailed route, 20 passes; full signoff run
     - -115.0
     - -3,024
     - -7.4 (FF)
     - 0
     - 43 (router), all in one patch
     - 464 slew pins at SS; shift setup -3.6 ps; func IR VSS 1.601%, shift 0.99% VDD and 0.76% VSS; ECO not run
   * - `top-eco-07 <top-eco-07.rst>`_
     - 3922f5b, 867fed2
     - siamang_ct
     - ECO repair; detailed route stopped at half of its first pass
     - -58.9 (estimate)
     - not recorded
     - +1.6 (FF, estimate)
     - \-
     - 13,102 at half of the first pass
     - 364 cells inserted, 1,391 nets to route; the router keeps unchanged wires (380 violations at 20% of a pass with no edit)
   * - `ir-02 <ir-02.rst>`_
     - ace64f9
     - siamang_ct
     - IR drop, grid rebuilt on top-route-07's layout
     - \-
     - \-
     - \-
     - \-
     - \-
     - func (sign-off) 1.28% VDD, 1.30% VSS, was 2.05% and 1.84%; shift 0.62% VDD, 0.70% VSS (project script), was 0.99% and 0.76%
   * - `function-08 <function-08.rst>`_
     - 9a3fa3c, fee3476, 763b1ce
     - tile RTL
     - bench, mutants, probes, protocol models
     - \-
     - \-
     - \-
     - \-
     - \-
     - queue peak 12 of 12; return grant at most 3; top 29 of 30 and 19 of 20, partition 27 of 30 and 18 of 20
   * - `top-place-07 <top-place-07.rst>`_
     - 3922f5b, 3388797
     - siamang_ct
     - global route, its repair stopped (EST-0104)
     - -50.5 (after the tree)
     - not recorded
     - -34.6 (FF, after the tree)
     - 0
     - \-
     - band beside the return fence 60.4% after detailed placement (was 98.8%), 73.1% after the tree (was 97.9%); 8 column bins above 70% after the tree (was 12); global route 12 extra iterations, func setup -24.5 ps before repair (top-grt-02: -51.5)
   * - `shard-route-07 <shard-route-07.rst>`_
     - fee3476, 61808cf
     - shard
     - GDS through both ECO stages, signoff run (FAIL)
     - -39.3
     - -456.5
     - -9.7 (FF)
     - 0
     - 0
     - the data ECO fell back to a full reroute; port register skew 62.7 ps, clock-pin slew 125.9 ps at TT on 16 pins, 4 slew pins
   * - `shard-eco-08 <shard-eco-08.rst>`_
     - fee3476, d5b2e85
     - shard
     - both ECO stages on shard-route-07's layout, GDS, signoff run
     - +1.5
     - 0.0
     - +2.7 (FF)
     - 0
     - 0
     - incremental route clean at the first attempt; every timing item met; only the locked aspect goal open
   * - `top-grt-03 <top-grt-03.rst>`_
     - 1bddf59, f9b98a9
     - siamang_ct
     - global route; its repair stopped twice (EST-0104)
     - +5.6 before the delay cells, -204.5 after
     - not recorded
     - -27.7 (FF, after the tree)
     - 0
     - \-
     - band 57.3% placed, 69.4% after the tree; hold delay cells cost 210 ps of setup on the global route's parasitics and none on placement parasitics
   * - `top-grt-04 <top-grt-04.rst>`_
     - fee3476, 2b2a97d
     - siamang_ct
     - global route and its repair hook (three runs on top-grt-03's tree)
     - +5.3
     - 0.0
     - -13.1 (FF, 115 endpoints)
     - 0 (8 gcells of 1 in one hold round)
     - \-
     - the -204.5 ps came from legalizing the setup repair's buffers; EST-0104 fixed by a placement estimate ahead of each global route estimate; 146 delay cells
   * - `top-grt-05 <top-grt-05.rst>`_
     - fee3476, 2b2a97d
     - siamang_ct
     - synthesis to global route against shard-eco-08's views
     - -48.5
     - not recorded
     - -4.2 (FF, 1 endpoint)
     - 0
     - \-
     - 294 hold delay cells close hold but one; setup and 164 slew pins miss on the column-to-strip buses; band 59.8% placed, column 89.3% after the tree
   * - `top-grt-06 <top-grt-06.rst>`_
     - 3be7fe0
     - siamang_ct
     - global route with a full route at the end of the repair hook, on top-grt-05's tree
     - -160.0
     - not recorded
     - -5.3 (FF, 1 endpoint)
     - 0
     - \-
     - the full route inside the repair's session read -392.5 ps and 340 slew pins; routed afresh in a session of its own, -12.5 ps func but -305.7 ps shift (scan enable nets); the full route moved to a step of its own with the flow's constraints
   * - `top-place-08 <top-place-08.rst>`_
     - a344957
     - siamang_ct
     - placement to global route with column-to-strip nets fed from the column's corners (side folder, stopped in the hold rounds)
     - -727.5
     - not recorded
     - -41.9 (FF, before the hold rounds)
     - 3 after 30 rounds, 0 after 50
     - \-
     - 276 cells moved off the partitions (3,725), -1.5 ps and 34 slew pins after the tree, but the strip mouths crowded into detours of up to 792 um; feeds taken out
   * - `top-grt-07 <top-grt-07.rst>`_
     - 73f457d
     - siamang_ct
     - top-grt-05's global route routed again in a session of its own
     - -28.5
     - not recorded
     - -5.5 (FF, 5 endpoints)
     - 0
     - \-
     - the column-to-strip buses leave the worst paths (update key -8.3 ps); 229 slew pins on repair's long-wire chains; a repair after the route stopped with GRT-0183
   * - `top-grt-08 <top-grt-08.rst>`_
     - f6ed0e8
     - siamang_ct
     - rebuilt against shard-hold-09's views, from synthesis to global route
     - +5.1
     - not recorded
     - -6.5 (FF, 1 endpoint)
     - 0
     - \-
     - same synthesis netlist; the hook's incremental routes read +5.1 ps and 34 slew pins where the full route read -44.5 ps and 217; the reroute step now keeps the better of the two
   * - `top-route-08 <top-route-08.rst>`_
     - 70a22a0
     - siamang_ct
     - detailed route of top-grt-07's database (side folder), ended in its sixteenth pass
     - \-
     - \-
     - \-
     - 0
     - 149 after passes 13 to 15
     - every violation of pass 10 in one patch over the stash's key compare and the eight entry key tree roots; half of M2 and M3 taken off the global router there (judged at global route: M2 and M3 guides -37% and -33%, no overflow)
   * - `top-grt-09 <top-grt-09.rst>`_
     - 70a22a0
     - siamang_ct
     - global route with half of M2 and M3 over the stash's key compare, stopped in the repair hook
     - -1,732.7 (after legalizing the first repair)
     - not recorded
     - -36.1 (FF)
     - 0
     - \-
     - the hook's incremental routes took nets with a pin in the halved patch up to 745 um round it; the adjustment left the global route stage
   * - `top-cts-05 <top-cts-05.rst>`_
     - 5fcce28
     - siamang_ct
     - tree step with the stash's entry key tree roots spread on a 12 um ring (side folder), then a plain global route
     - -51.8 (after the tree's repair, legalized)
     - \-
     - -16.6 (SS), -32.0 (FF)
     - 0
     - \-
     - tree figures and global route guides as before; kept for the detailed router's stall at the roots
   * - `top-route-09 <top-route-09.rst>`_
     - 70a22a0
     - siamang_ct
     - detailed route of top-grt-08's tree database on guides with half of M2 and M3 over the stash (side folder, trial)
     - \-
     - \-
     - \-
     - 0
     - 0 after pass 6 (2 h 22 min)
     - the patch clears where top-route-08 stalled at 149; the reroute step now uses the adjustment and keeps its full route
   * - `top-grt-10 <top-grt-10.rst>`_
     - 8f759d5
     - siamang_ct
     - tree step with spread key tree roots, global route, repair hook, and the reroute step's full route with half of M2 and M3 over the stash
     - +5.4 (repair's routes), -39.9 (full route kept)
     - not recorded
     - -6.3 (FF, 2 endpoints); -7.9 (FF, 7) on the full route
     - 0
     - \-
     - the database for the next detailed route; 476 slew pins on the full route, mostly on the repair's long-wire chains, left to the ECO stage
   * - `shard-hold-09 <shard-hold-09.rst>`_
     - ff6e697
     - shard
     - hold recovery after the clock ECO on shard-eco-08's layout, GDS, views, signoff run
     - +1.1
     - 0.0
     - +3.1 (FF)
     - 0
     - 0
     - 235 hold cells taken out, 3,313 left at 9.70% of 2,490.5 um2; port arcs of the views moved by up to 5.9 ps
   * - `function-09 <function-09.rst>`_
     - 1084d56
     - tile RTL
     - bench, coverage, mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - all pass; insert rate 91.80% at the lowest over 32 seeds (13 below 99%); 29 of 30 and 20 of 20 mutants caught
   * - `bench-workload <bench-workload.rst>`_
     - 1084d56
     - tile RTL
     - insert rate from a filled table over 32 seeds, three changes to the stash and re-insert policy
     - \-
     - \-
     - \-
     - \-
     - \-
     - no change reached 99% on every seed (best mean 98.83% against 97.91%); the RTL stays, the miss is listed
   * - `hold-share-01 <hold-share-01.rst>`_
     - 52fd496
     - both
     - hold buffer share script on a renamed shard copy
     - \-
     - \-
     - \-
     - \-
     - \-
     - the delay cell names are counted: 23.62% (FAIL) where the script before read 0.00% (PASS)
   * - `shard-hold-10 <shard-hold-10.rst>`_
     - 915d5a1
     - shard
     - rebuilt from an empty build folder through its ECO stages and views
     - +1.1 (as shard-hold-09)
     - \-
     - +3.1 at FF (as shard-hold-09)
     - 0
     - 0
     - every step's log line as in shard-route-07, shard-eco-08 and shard-hold-09; hold cells 9.70%; sign-off FAIL on the record check alone (bench figures of the new insert-rate measure), then OPEN on the aspect goal alone once they were recorded
   * - `top-grt-11 <top-grt-11.rst>`_
     - 915d5a1
     - top
     - trial global route against the partition's tree-step views
     - -352.1 on the repair's routes
     - not recorded
     - -7.4 at FF func (3), +5.1 at FF shift
     - 0
     - \-
     - 52,133 instances; shift hold at ``command_valid`` -36.5 ps at FF after the tree with the corrected budget clock (+3,721.0 ps on the old one); hold buffers 4.66%
   * - `measure-01 <measure-01.rst>`_
     - a3c9621
     - both
     - measurement cases run as a whole
     - \-
     - \-
     - \-
     - \-
     - \-
     - 0 of 14 cases wrong; a clean case now needs a PASS line, and 6 are wrong with the top's inputs missing
   * - `top-grt-12 <top-grt-12.rst>`_
     - 0008076
     - top
     - global route and repair, full reroute
     - -80.3 func, -208.2 shift on the repair's routes
     - not recorded
     - +0.5 at FF func, +5.3 shift
     - 0
     - \-
     - 52,151 instances; shift miss at ``u_shard1/scan_enable`` from the enable tree's clustering; func misses on update key bits with a 400 um detour; hold buffers 4.67%; not detail-routed
   * - `top-grt-13 <top-grt-13.rst>`_
     - ef94d76
     - top
     - global route and repair, full reroute
     - +5.1 func, +175.7 shift on the repair's routes; -57.6 func on the full route
     - not recorded
     - -2.4 at FF func (1), +5.0 shift on the repair's routes; -8.1 at FF (14 func, 13 shift) on the full route
     - 0
     - \-
     - 52,124 instances; the enable tree leaves the partition pins on its root; 45 slew pins on the repair's routes, 428 on the full route; hold buffers 4.67%
   * - `top-route-10 <top-route-10.rst>`_
     - ef94d76
     - top
     - detailed route, fill, GDS
     - -254.6 func (208), +92.0 shift, extracted
     - not recorded
     - -7.3 at FF (15, both modes)
     - \-
     - 0 router violations after 8 passes (5 h 50 min); sign-off drc, lvs and routing clean
     - 52,124 instances; 850 slew pins; sign-off as routed: SIGNOFF FAIL (grid and ir on the clock trunk's supply, slew, slack, record); no ECO yet
   * - `top-eco-10 <top-eco-10.rst>`_
     - 76ac653
     - top
     - ECO repair; detailed route stopped at half of its first pass
     - -254.6 as routed; -66.4 func (49) after the broadcast chains and repair, estimated
     - not recorded
     - +5.0 at FF func, +5.2 shift, estimated
     - \-
     - 17,617 at half of the first pass (34 min)
     - 739 repeaters out, 1,273 cells in; 58 slew pins estimated; no database
   * - `top-grt-14 <top-grt-14.rst>`_
     - bc3dd27
     - top
     - global route and repair; full reroute stopped on overflow
     - +5.1 func, +181.0 shift on the repair's routes
     - not recorded
     - -2.5 at FF func (1), +5.1 shift
     - 0 on the repair's routes; 2 gcells on the full route (GRT-0116)
     - \-
     - 52,117 instances; 85 broadcast trees rebuilt (433 repeaters out, 598 in); 13 slew pins
