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
