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

``signoff run signoff/shard.toml --out build/signoff/shard10 -j 4`` was
started on the rebuilt partition; its outcome is given below when it
finished within the session.
