function-02: testbench, coverage and mutants at commit 057f0c5
==============================================================

``signoff run signoff/siamang_ct.toml --only lock,design,bench,coverage,mutants -j 4``,
4 minutes 42 seconds::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 13 s
   PASS  bench        15 of 15 items passed, 47 s
   PASS  coverage     3 of 3 items passed, 49 s
   PASS  mutants      2 of 2 items passed, 281 s
   figures: bench_lookup_rate_pct=100 bench_insert_rate_pct=100 bench_lookup_latency_cycles=11
            bench_single_shard_lookup_rate_pct=97.17 bench_single_shard_insert_rate_pct=20.31
            bench_stash_occupancy_max=4 bench_reset_ready_cycles=261 bench_outstanding_peak=64

The three survivors of function-01 that the testbench could reach are now
caught. Four survivors remain, each listed with what it would take:

- ``event_counter.sv:20``, bit 1 of the re-insert counter's high half stuck
  at 0: shows at the ports only after 2^17 re-inserts, far beyond a bench run.
- ``dispatch_lane.sv:94``, a bit of lane 1's return credit sum stuck at 1:
  gives the lane about 10 credits, which shows only if 9 answers wait in its
  return buffer. Argued unreachable with one request and one grant per cycle,
  not proved.
- ``command_issue.sv:505``, window entry 2 counted as live while done: delays
  a re-insert by a cycle, and the specification gives re-inserts no timing.
- ``dispatch_lane.sv:83``, the term that holds a marker back inverted: reaches
  the ports only through the marker hazard that the current timing does not
  reach (see the review table, R1).
