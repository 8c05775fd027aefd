function-08: round-robin return grant and the memory arbiter's lookup hold
==========================================================================

Two faults of the RTL that the bound probes of ``scripts/probe_sim.sh``
found are fixed at their cause.

The reorder unit's grant (``g_grant`` in ``reorder.sv``) compared the
distances of two lanes from the last grant as ``2'(other - last - 1) <
2'(lane - last - 1)``. A size cast of an ``int`` stays signed, so distance
3 read as -1 and the order after a grant to lane L was L+3, L, L+1, L+2.
The lane just granted kept winning while the lane before it was empty. Both
sides are now cast to unsigned, which gives L+1, L+2, L+3 (commit 9a3fa3c).

A shard's request queue filled only to 9 of its 12 entries, because five of
the lane's 13 queue credits stay outside the queue at one item per cycle,
so the last three entries fill only when the head is held for four cycles in
a row, and the walker's urgent grant after 32 cycles of waiting held it for
one. The memory arbiter now keeps lookups off the macros for three cycles
after an urgent walker grant (``lookup_hold`` in ``memory_arbiter.sv``,
commit fee3476). The hold covers the walker's CHECK cycle and its next
operation, so a walk gets two macro operations for each wait. The hold is
set only by an urgent walker grant, which cannot occur during the table
clear or in scan shift, so the clear and shift grants are unchanged. A
lookup in the head register that holds a return credit waits at most four
cycles for the walker, because the wait count starts again from 0 when the
hold ends, and a flood of lookups keeps 32 of every 36 cycles. The hold's
counter is a scan flop like the wait counter, so after a shift it may hold
lookups for up to three cycles.

The bench's latency case expected each macro operation of an update to wait
32 cycles under a lookup in every cycle. With the hold the write of an insert
or delete is served inside the hold, and the case failed 12 times (insert and
delete after 50 cycles, 82 expected). It now expects one wait for the read
and write (commit 763b1ce). The check is still exact, so a hold of one
cycle or none fails it. A hold of two would pass it but holds the head for
only three cycles in a row, one short of filling the queue.

Commands and results
--------------------

Top at 763b1ce, ``signoff run signoff/siamang_ct.toml --only
lock,design,bench,mutants -j 2 --out build/signoff/function``::

   PASS  bench        16 of 16 items passed, 42 s
   PASS  mutants      2 of 2 items passed, 397 s
   all 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

The two survivors are those of function-07 (bit 1 of the re-insert
counter's high half stuck at 0, ``entry_live[2]`` stuck at 1 in the command
issue unit).

Partition at 763b1ce, ``signoff run signoff/shard.toml --only
lock,design,bench,mutants -j 2 --out build/signoff/function_shard``::

   PASS  bench        15 of 15 items passed, 74 s
   PASS  mutants      2 of 2 items passed, 330 s
   all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
   control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 2 set aside)

Partition survivors: ``opcode == UPDATE_REINSERT`` stuck at 1 in the
walker's spill decision, ``macro_enable[1]`` stuck at 1 and ``lookup_grant
&& lookup_read`` stuck at 1 in the macro enable (power only), ``enqueue``
stuck at 1 in entry 0's write of the request queue, and ``accept`` inverted
as the opcode load condition. The draw differs from function-07's because
the arbiter changed. Three mutants of the hold were drawn (bit 0 of its
decrement stuck at 1 and inverted, ``!lookup_held`` stuck at 1), and the
latency case caught all three.

The bench alone, ``signoff run ... --only lock,design,bench`` at both
levels, passed 16 of 16 and 15 of 15 before the mutant runs.

``scripts/probe_sim.sh`` prints ``PROBE_SIM PASS`` at fee3476 (with the
measurement module below added to the probes) and again at c6036b7::

   PROBE u_shard0.u_request_queue.u_queue_probe PASS: occupancy peak 12 of 12 as required, first reached at 8974 ns
   PROBE u_reorder.u_grant_probe PASS: 9648 waits, 92 of them contended, none passed over by more than 3 grants to other lanes

The grant probe was also run on every bench entry by building the probe
bench and passing each entry's plusargs to it, before (c74f68c) and after
(fee3476). The walk figures come from a measurement module bound into each
shard for these runs and not kept in the repository. It counts, from the
acceptance of an update to its report, the cycles with a lookup waiting in
the head register and the lookup grants among them.

=============================================  ==============  ==============
Figure                                         c74f68c         763b1ce
=============================================  ==============  ==============
lookup rate, 85% load                          100%            100%
insert rate, 85% load                          100%            100%
lookup latency without contention              12 cycles       12 cycles
request queue peak, shard 0, queue_fill        9 of 12         12 of 12
return grant, worst wait, queue_fill           41 grants       1 grant
return grant, worst wait, marker_stall         55 grants       2 grants
return grant, worst wait, stash_window         66 grants       3 grants
walk of 63 moves under a flood, queue_fill     2,212 cycles    1,222 cycles
lookup grants while waiting, that walk         97.1%           89.0%
longest lookup wait in the head register       1 cycle         4 cycles
single-shard lookup rate                       97.31%          89.53%
single-shard insert rate                       13.28%          17.19%
insert or delete under a lookup flood          82 cycles       50 cycles
=============================================  ==============  ==============

The walk time is the bench's own note ("lookups stopped 2212 cycles into
the walk"); the measurement module gives 2,183 and 1,191 cycles from
acceptance to report. Over the five long walks of the ``spill`` and
``marker_stall`` runs it gives 89.1% of lookups granted (97.1% before). The
single-shard figures have no goal.

Protocol models
---------------

The pipeline model (``model/shard_pipeline.m``) has the memory arbiter, so
it now has the hold: ``lookup_hold`` with ``HOLD_CYCLES`` 3, set by an
urgent walker grant. Two cover properties were added, a lookup that could
leave held back, and a walker MOVE inside the hold. In the first run
(followed key A, 5,152,557 states, 219 s) neither was hit. With one return
place the lookup that made the walker wait gets its return credit back in
the cycle in which the hold ends, so the hold never meets a lookup that could
leave. A run with two return places (``RETURN_DEPTH`` 2, followed key C)
hits both and passes, 10,456,196 states in 520 s at 2 threads. It is now in
the Makefile's runs, and the two covers are judged only there.

``make -C model THREADS=2 TIME_LIMIT=900 LIVENESS_TIME_LIMIT=3600`` at
7d750bb printed ``models: PASS`` in 54 min 54 s. No property failed, so no
counterexample became a bench case::

   shard_pipeline_followed_key_5: 6208980 states, 19036717 rules fired in 256s., 256 s wall
   shard_pipeline_followed_key_3_liveness_run_1: 5137845 states, 15900535 rules fired in 1039s., 1039 s wall
   shard_pipeline_followed_key_3_return_depth_2: 10456196 states, 38668735 rules fired in 510s., 510 s wall

The followed-key runs of the pipeline model grew from 4.2 to 5.2 million
states to 5.1 to 6.2 million with the hold counter. ``make -C model faults``
with the same settings printed ``variants: PASS``, each variant with its
expected verdict. The state counts are in the Siamang-CT protocol models,
section Results.

Landing checks
--------------

``scripts/ci.sh`` at 763b1ce passed all four steps in 14 min 9 s: the
function check with coverage and mutants (bench 16 of 16, coverage 3 of 3,
mutants pass), the partition through global placement with its checks and
``signoff run --early``, the top's synthesis and its early run. To share the
machine it ran with the mutants at ``-j 2`` and the flow at 2 threads, set in
uncommitted copies of ``scripts/ci.sh`` and ``flow/Makefile``.

What was not checked
--------------------

The routed databases of shard-eco-03 and top-route-07 hold the RTL from
before this change. Neither level was placed, routed or timed with it beyond
the partition's global placement and the top's synthesis in ``scripts/ci.sh``,
whose timing was not read. The lookup hold adds one OR of two flops in front
of the lookup grant. The model runs used 2 threads and longer time limits
than the Makefile's (900 s, 3,600 s for the liveness run), so the Makefile's
limits at 4 threads were not tried on the new model.
