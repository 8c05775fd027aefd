shard-hold-10: the partition rebuilt from an empty build folder
================================================================

``make -C flow shard-final``, then ``make -C flow shard-clock-eco-abstract``,
at 4 threads from an empty build folder, with the checkout of 915d5a1. For
the partition this is the RTL of function-08 and the flow of shard-hold-09
(ff6e697): no partition RTL, constraint or flow file has changed since,
only the top's. The run rebuilds the database and the views that the top
is built against, and shows whether the chain repeats.

It repeats. Every step's log line that shard-route-07, shard-eco-08 and
shard-hold-09 recorded reads the same:

==========================================  ==============================  ==============================
Step                                        recorded                        shard-hold-10
==========================================  ==============================  ==============================
base detailed route, violations by pass     7,530, 1,437, 1,284, 73, ...,   the same, 0 at the end
                                            0 (shard-route-07)
data ECO, routed and extracted              SS setup -34.2, hold 14.4;      the same
                                            FF setup 197.4, hold -11.8
                                            (shard-eco-08)
data ECO, threshold swaps after routing     6                               6
clock ECO, port register skew               SS 38.5, FF 39.9, TT 37.2 ps    the same
clock ECO, swaps                            19                              19
hold recovery                               235 removed in 242 trials,      the same
                                            3,313 left, 241.5 of 2,490.5
                                            um2, 9.70% (shard-hold-09)
==========================================  ==============================  ==============================

``scripts/hold_buffers.tcl`` on the new ``clock_eco/6_final.odb`` (with the
top of top-grt-11)::

   RESULT hold buffers shard 9.70% (3313 cells, 241.5 of 2490.5 um2)
   PASS hold_buffers_shard: 9.70% of the standard-cell area, limit under 10%

The base detailed route took 1 h 44 min (6 h 34 min of CPU) where
shard-route-07's took 43 min 39 s. It ran beside a CI rehearsal and the
top of top-grt-11, which shared the machine's 15 cores, and the slower
elapsed time was not traced further. The whole chain, synthesis to views,
took 4 h 52 min.

Sign-off
--------

``signoff run signoff/shard.toml --out build/signoff/shard10 -j 4`` on the
rebuilt partition, against the ``runs/signoff.csv`` of shard-hold-09::

   PASS  slack        36 of 36 items passed, 946 s
   PASS  electrical   13 of 13 items passed, 946 s
   PASS  clocks       10 of 10 items passed, 1062 s
   PASS  drc          3 of 3 items passed, 1344 s
   PASS  mutants      2 of 2 items passed, 1735 s
   OPEN  goals        1 of 2 items passed, 0 s
   FAIL  record       26 of 30 items passed, 0 s
           fail listed: 3 figures are not in runs/signoff.csv (--record writes them): bench_insert_rate_mean_pct, bench_insert_rate_seeds_below_99, bench_workload_seeds
           fail bench_insert_rate_pct: 91.8, recorded as 100 (within 2)
           fail bench_stash_occupancy_max: 5, recorded as 4 (within 0.08)
           fail bench_workload_command_rate_pct: 93.75, recorded as 100 (within 2)
   SIGNOFF FAIL shard (not signed off): 27 passed; failed: record; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

Every layout figure equals shard-hold-09's: setup +1.053 ps at SS, hold
+3.112 ps at FF, 2,490.5 um2 of cells, and routing, lvs, drc, equiv, rtl,
gatesim, ir, power, coverage and mutants pass. The record failed only on
bench figures, which the shared testbench now measures from a filled
table over 32 seeds (1084d56), so they moved with the measure and not with
the layout.

Record
------

``signoff run signoff/shard.toml --record --out build/signoff/shard10rec
-j 4`` wrote the 31 figures of this layout to ``runs/signoff.csv`` (the
record check then failed only because the pending row for it had nothing
left under it). With the row removed, a plain run
(``--out build/signoff/shard10b -j 4``, 31 min)::

   PASS  slack        36 of 36 items passed, 532 s
   PASS  bench        15 of 15 items passed, 1089 s
   PASS  ir           2 of 2 items passed, 1172 s
   PASS  drc          3 of 3 items passed, 1346 s
   PASS  mutants      2 of 2 items passed, 1864 s
   OPEN  goals        1 of 2 items passed, 0 s
   PASS  record       33 of 33 items passed, 0 s
   SIGNOFF OPEN shard (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The partition is open on the locked aspect goal alone, as in
shard-hold-09 (pending row ``shard:goals:aspect_ratio``).
