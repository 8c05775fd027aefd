bench-workload: insert rate at 85% load
=======================================

The testbench's ``workload`` run fills the table to 3,480 of 4,096 entries,
then offers a random-key lookup every cycle and one insert and one delete
every 32 cycles, and prints ``FIGURE insert_rate_pct`` (goal at least 99).
Figures are from ``tests/run_bench.sh workload`` or the sign-off bench check.

================= ========================================================= ================================
Commit            Change                                                    Insert rate
================= ========================================================= ================================
31062d6           first command path, serial stash check                    47.2% (16,384-cycle window)
07b63c9           parallel stash check, update 7 cycles after the command   70.7%
f1f0ac9           walker moves an entry every 2 cycles instead of 5         100.0% (seed 1, short window)
976d326           4-entry issue window past busy shards                     98.1% mean over 32 seeds, lowest 90.2%
1cfc340           bench: 65,536-cycle window (2,048 inserts)                92.7% (seed 1), stash full at 8
e25c813           reserve a stash entry only for a walk, at most 5 per      99.85% (seed 1); 32 seeds: mean
                  shard, aborted re-inserts retried at once                 99.24%, lowest 96.88%, 24 at 99%
057f0c5           timing changes of the top (function-02)                   100.00% (seed 1), stash peak 4
================= ========================================================= ================================

A model of one shard in Python (random-walk victims, walk limit 63) gave a
mean walk of about 7 to 11 moves at 85% load and a spill rate per insert of
0.9% at 85%, 2.5% at 88% and 3.6% at 90% load. Walks of 5 cycles per move
and strict in-order issue left commands waiting (64 unanswered at the end of
the window). With 2 cycles per move and the issue window the command link
keeps up (command rate 100%), and what remained was inserts rejected while
the stash is full (149 of 2,048 with seed 1). Measured over seeds 1 to 16,
only 4.5% of the reservations made at issue were used, and one full shard's
spills filled the whole stash, so every walk in the other shards was refused.
Reserving only for a walk and capping each shard at 5 entries took seed 1 to
99.85%. The goal holds on the bench's seed but not on every seed: 8 of 32
seeds stayed below 99% at commit e25c813 (lowest 96.88%), because the fullest
shard runs at 88 to 90% load. That is listed as open.

The lookup rate is 100% in every run above, and the uncontended latency is
10 cycles (11 from commit 16ccea5).

The measure from a filled table
-------------------------------

Over many seeds the single-seed figure above hid the miss, so the
``workload`` run now measures the rate as the target states it, once for
each of 32 stimulus seeds: reset (walk limit 63, ``result_ready`` and
``response_ready`` held at 1), random inserts in batches of 200 until 3,481
keys are present, then a window of 8,192 cycles with a lookup offered every
cycle (half present keys, half random), an insert of a new key in cycle 32k
and a delete of a present key in cycle 32k + 16. The rate is the share of
the inserts offered in the window that respond with status 0 or 1 within
500 cycles of the window's end. ``FIGURE insert_rate_pct`` is the lowest
over the seeds, so the goal sees the worst seed; the run does not fail on
it. ``tests/insert_rate.sh`` runs further seeds outside the bench.

At the commit of function-09 (stash retry on a walk limit change)::

   figures: bench_lookup_rate_pct=100 bench_insert_rate_pct=91.8
   bench_insert_rate_mean_pct=98.17 bench_insert_rate_seeds_below_99=13
   bench_workload_seeds=32 bench_workload_command_rate_pct=93.75
   bench_stash_occupancy_max=5

The lowest seed is seed 7 (235 of 256 placed, 5 rejected, 16 without a
response). A run of 56 seeds gave 87.50% at the lowest (seed 47) and 30 of
56 below 99%.

Three attempts at the cause
---------------------------

Each was made in a copy of the RTL, passed all twelve bench runs with the
lookup rate at 100%, and was measured on a copy of the same workload over
seeds 1 to 32 and 33 to 128. Seed to seed a design change moves one seed's
rate by 5 to 10 points, so a mean over 128 seeds is good to about 0.3
points.

======================================================== ===================== ============
Change                                                   Seeds 1 to 32:        Seeds 33 to
                                                         lowest, mean, below   128: mean
                                                         99%
======================================================== ===================== ============
none (base)                                              91.41, 97.91, 17      97.79
1. an insert's spilled entry waits for a delete in its   89.84, 98.01, 18      98.32
   shard before its first retry
2. no early end of a re-insert while its shard holds     93.36, 98.32, 16      98.00
   its 5 stash entries
3. both, and a delete releases only the oldest blocked   94.53, 98.83, 17      98.48
   entry of its shard
======================================================== ===================== ============

None reached 99% on every seed, and none is clearly better than the base,
so the RTL stays as it is and the miss stands in ``signoff/pending``.
Counting inside the fullest shard (86 to 89% load) showed why: its walks
average 27 to 34 moves and 18 to 28% of them spill, and the shard is busy
87 to 92% of the window with commands and re-inserts. The losses are
mostly rejects once that shard holds its 5 stash entries (152 rejects
against 19 late responses over seeds 1 to 32 of the base), not queueing. A
shorter wait before a command ends a re-insert (8 cycles against 32) made
no difference, and holding every re-insert while a command waits at the
queue's head removed the late responses but raised the rejects (97.06%
mean). A random-walk model of one shard whose stash has no limit gives
about 1% spills per insert at 85% and 3% at 88%, close to the plan's
figures, but its stash holds 22 to 39 entries, which lowers the table's
true load to about 85.5%. At a true 88% load the same model spills 16 to
27% of inserts whether or not entries go back into the table. Meeting
the target needs more walker work per cycle in the fullest shard (fewer
cycles per move, a better victim choice or less delay between the top and
the shard per command), which is a change of the architecture.
