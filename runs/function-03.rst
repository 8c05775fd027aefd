function-03: testbench with the peak run, coverage and mutants after the test-mode reset fix
============================================================================================

Commit f39e3b6, ``signoff run signoff/siamang_ct.toml --only
lock,design,bench,coverage,mutants -j 4``. The bench has a twelfth run,
``peak``, which gives the activity for the peak power figure: the table is
filled to 85%, the walk limit set to 63, and in each shard a key that shares
both buckets with four residents is inserted and deleted in turn, so every
insert walks 63 moves and spills, while a lookup is offered every cycle.
Its own lines::

   FIGURE peak_start_ns 16054.08
   FIGURE peak_end_ns 19494.72
   peak: 66 insert walks reached the walk limit of 63 in the window
   peak: lookup acceptance 100.00% (4096 lookups in 4096 cycles)

The four-state reset simulation (``scripts/four_state_sim.sh``, Icarus) was
written beside it. It could not compile the RTL at first (``sorry: packed
array parameters are not supported yet`` in the command issue's tap tables,
now flat vectors), and then failed in test mode: groups 1 to 3 got no clock
pulse while ``rst_n`` was low, because the synchronized reset holds the
phase counter at 0, so their units were reset only by an unknown clock edge.
Every group gate now opens while the synchronized reset is asserted. After
both changes it passes in functional and in test mode, and its bad input
(an ingress whose ready register lost its reset) fails.

All five checks passed::

   PASS  bench        16 of 16 items passed, 60 s
   PASS  coverage     3 of 3 items passed, 62 s
   PASS  mutants      2 of 2 items passed, 371 s
   figures: bench_lookup_rate_pct=100 bench_insert_rate_pct=100 bench_lookup_latency_cycles=11 bench_single_shard_lookup_rate_pct=97.17

The three top-level survivors of function-02 in the dispatch lane and the
command issue survive again (event counter high bit aside). The partition's
own mutant draw is in shard-route-01.
