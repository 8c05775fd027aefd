function-09: stash retry on a walk limit change, insert rate over 32 seeds
==========================================================================

Top at 1084d56 (RTL of 52fd496), ``signoff run signoff/siamang_ct.toml
--only lock,design,bench,coverage,mutants -j 4``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 8 s
   PASS  coverage     3 of 3 items passed, 104 s
   PASS  bench        16 of 16 items passed, 110 s
   PASS  mutants      2 of 2 items passed, 382 s
   figures: bench_lookup_rate_pct=100 bench_insert_rate_pct=91.8
   bench_insert_rate_mean_pct=98.17 bench_insert_rate_seeds_below_99=13
   bench_workload_seeds=32 bench_lookup_latency_cycles=12 ...

Coverage is 99.70% of lines and 99.26% of branches. Mutants: 29 of 30
caught, and 20 of 20 in control logic (one more proved equivalent).

Stash retry
-----------

A stash entry whose re-insert ended at the walk limit was released for a
retry only by a delete in its shard. At walk limit 0 every re-insert whose
four slots are occupied ends at once at walk length 0, so every such entry
was blocked, and raising the limit never released them. The stash now
releases every blocked entry in the cycle after the walk limit changes
(52fd496). The bench's new ``stash_drain`` case, on the RTL before and
after the change (``tests/run_bench.sh -r ... stash``)::

   before: ERROR ... stash_drain: stash holds 8 entries 3000 cycles after the walk
           limit went from 0 to 63 with 1728 keys stored, expected 0
           ERROR ... stash_drain: 8 of 200 inserts rejected after the walk limit
           was raised to 63
           BENCH FAIL: 2 errors in run stash then stash_window
   after:  stash_drain: stash 0 after 3000 idle cycles, 0 of 200 inserts rejected

Survivors
---------

function-08 left two survivors. ``entry_live[2]`` stuck at 1 in the
command issue unit's ``shard_wanted`` term keeps a shard marked as waited
for during the one cycle in which window entry 2 has finished a command
served from the stash and not yet left the window. A re-insert needs two
allowed cycles in a row, so that one cycle can cost it. The new
``reinsert_in_window_gap`` case builds that cycle and expects the blocked
stash entry to be re-inserted in the gap. On a copy of the RTL with the
mutant it fails::

   ERROR at cycle 74856: response 08000000 to the insert of key a4cf...ca04 ...: status 0, expected 1
   ERROR at cycle 74884: stash_window: 0 re-inserts placed while the insert to the freed slot waited in the queue, expected 1

The case checks the design's own re-insert timing, which the interface
does not promise, so a change of that timing will need the case
rewritten.

The remaining survivor, bit 1 of the re-insert counter's high half stuck
at 0, is count bit 17. It first goes to 1 after 131,072 re-inserts, and
the bench's longest run reaches 74, so no run within the bench's time can
show it. It stays listed.

Bench time
----------

All twelve runs with their chained parts took 16.5 s in Verilator
(workload 12.0 s for its 32 seeds). 56 seeds took the workload run to
22 to 27 s on a loaded machine, so 32 were kept.

Not run
-------

Gate-level simulation, which repeats every run on the synthesized and
final netlists, was not run: the top's netlists were being rebuilt. The
workload run now simulates about 15 times the cycles it did, so the
gate-level check will take correspondingly longer.
