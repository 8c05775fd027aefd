Protocol models
===============

The lookup path, the walker and the stash meet in a small number of hand-offs
that must not lose or duplicate an entry. Two Murphi models check those
hand-offs at the smallest size at which requests collide. The pipeline model
(``model/shard_pipeline.m``) follows one shard and the part of the top that
talks to it, cycle by cycle. The message model (``model/tile_messages.m``)
follows the messages between the top and two shards, with every interleaving
of their steps. Both follow the RTL as built (``walker.sv``,
``command_issue.sv``, ``stash.sv``, ``dispatch_lane.sv`` and ``ingress.sv``).

Both models pass on the dispatch lane as built. With the lane as it was
before commit 7029ce7 they find the same hazard, described under
`Counterexamples`_.

Running the models
------------------

You need the ``rumur`` package and a C compiler. Run::

   make -C model

The Makefile generates each verifier in ``build/model2/``, compiles it with
``-O2 -mcx16``, runs it with 4 threads under a time limit of 300 s, and prints
the number of states, the wall time and the verdict. A model passes only if
its log reports no error, every cover property was reached and a state count
is present. A violated assertion, invariant or liveness property, or a
deadlock, gives the verdict fail. A time-out or a log without a state count
gives timeout or error. The full log of each model, with the counterexample
trace if there is one, is in ``build/model2/<model>.log``.

The pipeline model is run twice. The first run starts from every followed
key and checks everything but liveness. The second (``LIVENESS_KEY`` at 3)
starts from key C only and adds the liveness property, whose proof over all
five start states takes longer than the time limit. Liveness does not depend
on which key is followed, because the followed key only adds assertions to
one lookup.

To run the variants, run::

   make -C model faults

Each variant is a copy of a model with one or two constants changed and an
expected verdict, listed under `Variants`_. ``LANE_FIX`` selects the lane's
marker rule: 1 is the lane as built, and 0 is the lane before commit 7029ce7,
which let a marker go alone ahead of a stale item. ``FAULT`` breaks one rule.

Pipeline model
--------------

The pipeline model contains one shard and the top's side of its interfaces.
One rule firing is one clock cycle. In each cycle the environment may offer a
lookup, offer a command and pop the lane's return buffer, and the model then
moves every stage at once:

* the stash compare stage and the compare register, which loads the stash
  result together with the item,
* the dispatch lane with its queue credits, return credits, pending marker
  and stale flag, and the dispatch register,
* the request queue and the head register, loaded directly when the queue is
  empty,
* the read stage, in which the four macros are read and the carry register is
  compared in the cycle the read address is presented,
* the memory arbiter, one operation per cycle, lookups first, the walker
  served once it has waited ``WAIT_LIMIT`` cycles,
* the walker with its READ, CHECK, RESERVE, MOVE, WRITE and SPILL_WAIT states,
* the stash with reservations, re-insert and blocked flags, and the marker
  request one cycle after the stash write,
* the command register of the top with its stash compare, the update
  register common to all shards, the walk reservation handshake, the
  background re-insert and ``update_abort``.

A MOVE writes the entry in hand over the victim's slot and loads the victim
into the carry register at the same edge. The carry register is loaded with
the new key when the update is accepted but is not shown to lookups until the
first MOVE. Victim choice is free (any of the four slots at the first step,
either way of the alternate bucket later), which covers every LFSR sequence.

============================ ======= ===========================================
Parameter                    Model   Tile
============================ ======= ===========================================
buckets per sub-table        2       256
ways, sub-tables             2, 2    2, 2
keys                         5       any
``REQUEST_QUEUE_DEPTH``      2       12 (4 to 12)
queue credits                3       ``REQUEST_QUEUE_DEPTH`` + 1
return buffer depth          2       8
walker wait limit            1       32
abort delay                  1       32
walk limit                   2       63 after reset
stash entries                1       8
commands per run             2       unbounded
============================ ======= ===========================================

The return buffer is smaller than the queue credits, as in the tile, so the
lane can run out of return credits while it still holds queue credits.

The keys have chosen bucket indices so that they collide. Keys A, B, C and E
use bucket 0 of both sub-tables, and key D uses bucket 1 of sub-table 0 and
bucket 0 of sub-table 1. The run starts with A and B in sub-table 0 and C and
D in sub-table 1, so an insert of E always walks. A walk through D is placed
in its second move, and every other walk reaches the limit and spills.
Inserts are offered only for absent keys, and deletes for any key.

The model follows one key, chosen at the start (each of the five keys is a
separate start state). At most one lookup of that key is in flight, and the
other lookups are anonymous traffic that takes memory cycles and credits.

The model checks the following.

* A lookup of a key that was present when it entered the stash compare stage,
  with no command on that key accepted since, hits. A lookup of an absent key
  under the same condition misses. Answers of the followed key leave in
  request order.
* A key is in the table at most once, and the carry register never holds an
  entry that is also in the table. Every entry sits in one of its own buckets.
* A key is in the table and the stash at once only while its own re-insert
  runs, and in the carry register and the stash at once only while the walker
  waits for the marker.
* A present key is in a macro, the carry register or the stash, and an absent
  key is in none of them.
* The queue credits and the return credits always match the items and
  answers in flight, and neither the request queue nor the return buffer
  overflows.
* A stash entry is reserved only while its walk runs, a spill finds exactly
  one reserved or re-inserting entry, a marker arrives only while the walker
  waits for one, and every report matches its update.
* From every state the tile can drain (liveness, in the liveness run).

Cover properties confirm that a spill, a lookup of the followed key read from
the carry register, a release by a marked lookup and by a marker alone, a
marker held back from a stale item, a stale item waiting for a return credit,
an aborted, a placed and a blocked re-insert, a second move into a free way
and a walker served after waiting all occur.

Message model
-------------

The message model contains the top and two shards as separate agents that
exchange messages in any order that the links allow. The top holds the
command list with its issue window, the stash compare of the command being
checked, the update register common to all shards, the stash with its reservations, the
walk reservation answers, the background re-insert with ``update_abort``, the
compare register of the lookup path with its stale flag, the markers, the
hash seed and the occupancy count. Each shard holds its table, its walker
with the entry in hand, an update input, a report queue and its lookup path.
A walk is a sequence of moves, each one placing the entry in hand and taking
a victim of the same shard into the carry register.

========================== ======= =============================================
Parameter                  Model   Tile
========================== ======= =============================================
shards                     2       4
keys                       4       any
entries per shard          1       1,024
stash entries              1       8
entries held per shard     1       5
walk limit                 2       63 after reset
handles                    2       32,768
commands per run           3       unbounded
command slots              3       128
issue window               2       4
lookup path                2       ``REQUEST_QUEUE_DEPTH`` + 1
========================== ======= =============================================

Keys A and B map to shard 0, and keys C and D to shard 1. Each shard holds
one entry, so a second key in a shard walks. The run starts with A and C
placed, and deletes reach the empty table that a configured seed write needs.
The model follows one key as the pipeline model does. Commands are insert
(with either handle), delete and seed write.

A command issues when it is in the window, no earlier command of its shard is
still to issue, no earlier seed write is still to issue, its shard is idle and
no other command is being checked. Its stash compare is taken when it starts
and used when it issues, with any number of other steps in between. A seed
write issues only when every earlier command has completed and every shard is
idle. ``update_abort`` may be raised at any step after a command starts to
wait for a shard that runs a re-insert, which stands for the 32-cycle delay.

The model checks the following.

* Each response agrees with the reference state, which follows the commands
  in command order. An insert answers inserted or spilled only for an absent
  key and replaced only for a present one, a delete answers not found only
  for an absent key, and a rejected insert is of an absent key.
* A present key with no command in progress is held in the table, the stash
  or the carry register with its current handle, and an absent one is held
  nowhere.
* A key is never in the table and the stash at once, except for the key of a
  running re-insert, and the carry register never holds a key of the table.
* Each stash entry belongs to its key's shard, and no shard holds more
  entries than its limit.
* A lookup of a present key, with no command on it accepted since, hits with
  the current handle, and a lookup of an absent key misses.
* A seed write finds the occupancy count equal to the entries held.
* From every state the oldest command can complete (liveness). Because the
  number of commands is finite, every command can then respond.

A message that a state does not expect fails an assertion: an update to a
busy walker or while another is pending, a report without an update, a spill
without a reserved entry, a walk answer without a request, a marker without a
spill, or a re-insert report other than placed, replaced or spilled.

Cover properties confirm that each of these cases occurs: a delete waiting
behind a spilling insert of its shard, a command waiting on a re-insert of
its own key, a re-insert ended by ``update_abort``, a blocked re-insert, a
seed write refused and one configured, a rejected insert, both shards running
commands at once, a command issued past an earlier one of another shard, a
stale lookup held back from the marker, and a lookup of the followed key
while it is in the carry register.

Results
-------

Both models were run with ``make -C model`` and the variants with
``make -C model faults``, each with 4 threads. The times
are wall times and include the liveness check.

================================ ========== ============ ======== ========================================
Run                              States     Rules fired  Time (s) Verdict
================================ ========== ============ ======== ========================================
shard_pipeline                   6,479,245               142      pass
shard_pipeline, liveness run     1,227,330               89       pass
tile_messages                    8,111,504               157      pass
================================ ========== ============ ======== ========================================

These are the runs with ``LANE_FIX`` at 1 from `Variants`_. With ``LANE_FIX``
at 0 (the lane before commit 7029ce7) the pipeline model fails after 332,846
states in 6 s and the message model after 5,185,893 states in 42 s, each with
a lookup that misses a present key.

Variants
~~~~~~~~

``make -C model faults`` ran every variant once. Each gave its expected
verdict. Variants that pass reached every cover property.

========================= ======================================================= ======== ==========================================================
Variant                   Changed rule                                            Expected Result
========================= ======================================================= ======== ==========================================================
shard_pipeline            ``LANE_FIX`` 1, every followed key, no liveness         pass     pass, 6,479,245 states, 142 s
shard_pipeline            ``LANE_FIX`` 1, liveness run from key C                 pass     pass, 1,227,330 states, 89 s
shard_pipeline fault 1    marker on the item already in the dispatch register     fail     lookup missed a present key, 307,619 states
shard_pipeline fault 2    carry released at the stash write, no marker            fail     lookup missed a present key, 269,110 states
shard_pipeline fault 3    no carry compare                                        fail     lookup missed a present key, 115,599 states
shard_pipeline fault 4    marker rides on a stale item                            pass     pass, 6,621,893 states, 149 s (no liveness)
shard_pipeline fault 5    carry compared when the item enters the head register   fail     lookup missed a present key, 136,962 states
shard_pipeline fault 6    walk starts without waiting for the grant               fail     spill without a reserved stash entry, 165,841 states
tile_messages             ``LANE_FIX`` 1                                          pass     pass, 8,111,504 states, 157 s
tile_messages fault 1     stash check at command acceptance                       fail     stash answer for a key that left the stash, 1,885,100 states
tile_messages fault 2     seed write issues before earlier commands complete      fail     seed write refused with no key present, 1,317,490 states
tile_messages fault 3     command sent to a shard whose re-insert still runs      fail     update while the walker is busy, 1,823,091 states
tile_messages fault 4     command issues past an earlier command of its shard     fail     insert response for a present key, 724,717 states
tile_messages fault 5     walk starts without asking for a stash entry            fail     spill without a reserved stash entry, 218,879 states
========================= ======================================================= ======== ==========================================================

Fault 4 of the message model shows the window rule at work. An insert of A,
which is present, is overtaken by the delete of A behind it, so the insert
answers inserted for a key that is present in command order.

Counterexamples
---------------

Marker alone ahead of a stale lookup
   Both models fail with the lane before commit 7029ce7. In the pipeline model (19 cycles) the insert of
   E takes C as its first victim, C's move into sub-table 0 evicts B, and B
   spills at the walk limit. A lookup of B enters the stash compare stage in
   the cycle of the spill report and compares in the cycle of the stash
   write, so it misses the stash and is loaded into the compare register. The
   lane has no return credit left, because one answer waits in the return
   buffer and one lookup is in the dispatch register, but it holds a queue
   credit. In the marker request cycle the lane cannot take the lookup of B,
   marks it stale and sends the marker alone. The lookup is taken one cycle
   later, behind the marker. The marker releases the carry register in its
   read cycle and the lookup of B reads the macros two cycles after, so it
   misses a present key.
   The message model (25 steps) reaches the same order through an aborted
   re-insert: B's re-insert moves A into the carry register, the abort
   spills A, and a lookup of A that compared the stash before the write is
   overtaken by the marker.

   This is the lane before commit 7029ce7, which kept the marker off a stale
   item but let it go alone while that item was still offered. The models
   were first written from that lane, found this counterexample, and the
   committed lane (``marker_held`` in ``dispatch_lane.sv``) holds the marker
   alone back exactly as ``LANE_FIX`` 1 does, so the models now default to it. The rule of the
   Siamang-CT plan (the carry register is kept until every lookup whose stash
   compare ran before the write has presented its read address) is broken.
   The specification states only that the marker never rides on such an
   item, which does not exclude the marker overtaking it, and should be
   tightened as proposed below. With ``LANE_FIX`` at 1 the marker alone is
   also held back while the offered item is stale, and both models pass.
   The same hazard was found by the testbench's spill run once the reports
   reached the stash a cycle later, which led to that commit.

   Testbench case: look up keys of all four shards in every cycle, so that
   each lane's return buffer fills faster than the reorder buffer's
   round-robin empties it, and keep ``result_ready`` at 1. In one shard,
   set the walk limit to 2 and send inserts that walk to the limit, while
   looking up in every cycle each key that can be spilled. Every lookup of a
   present key must hit with its handle. Repeat with a re-insert ended by
   ``update_abort``, by sending commands to the shard while its stash entry
   is re-inserted.

Marker on a stale item
   Variant 4 of the pipeline model lets the marker ride on a stale item and
   passes. That item compares the carry register in the read cycle that
   releases it, so the release is safe. The stale flag is therefore stricter
   than needed. What the lane must guarantee is that the marker never
   overtakes a stale item.

Two statements of the previous models no longer hold. A key is now never in
the table twice, even during a move, and the strict invariant passes in the
pipeline model. The exemption for a re-inserted key in the table and the
stash is still needed, as the specification already states.

Decisions
---------

The specification leaves the following open. The models use these
decisions, and the RTL and the testbench must use the same ones.

* A re-insert never asks for a stash entry. It reports placed (or replaced),
  or spill followed by spilled, and a failed re-insert writes its last entry
  in hand into its own stash entry. If ``update_abort`` acts before the first
  move, the entry in hand is the re-inserted key itself.
* A re-insert that ends with a walk length equal to the walk limit blocks its
  stash entry. One ended by ``update_abort`` earlier does not, and the entry
  is tried again as soon as its shard is free.
* A blocked entry is tried again after a delete report (deleted) from its
  shard. A delete answered from the stash frees no table slot and does not
  count.
* A reserved entry is not free. A walk in another shard that asks while every
  entry is visible or reserved is refused, even if the reserving insert then
  ends without a spill. The reservation is released by the final report of
  the reserving shard.
* A configuration write issues once every earlier command has completed and
  every shard is idle. Its own response and the earlier responses still leave
  in command order.
* A waiting seed write counts as a command waiting for every shard. It
  raises ``update_abort`` to running re-inserts and holds back new ones.
* A lookup counts as accepted when it enters the stash compare stage. The
  request register before it is a fixed delay and is not modelled.

What the models leave out
-------------------------

The sizes above are cuts. The walker wait limit and the abort delay are 1
against 32, the walk limit is 2 against 63, and each model has one stash
entry, so the per-shard limit of 5 is never the reason for a refusal and the
order in which several stash entries are re-inserted is not checked. The
message model's window of 2 is full only with three commands.

The pipeline model leaves out the HASH cycle of the walker and the strip
registers between the west column and the shard, which are fixed delays. It answers a walk request one
cycle after it is raised instead of after the four register stages of the
tile, so the duplicate-answer guard (``walk_answered``) is checked only at
that spacing. The pipeline model has no handles, and inserts of present keys
are not offered, so replace is not exercised there.

The pipeline model checks liveness from one followed key only, and variant
4 is checked without liveness. The message model raises ``update_abort`` at
any step after a command starts to wait and lets a stale lookup wait in the
compare register for any number of steps, which covers the 32-cycle delay and
any return credit stall but also more than the tile can do.

Both models leave out the reorder buffer and the result link,
``result_ready``, the counters and counter reads, walk limit writes, reset and
the macro clear, and the hash functions (a seed write changes only a version
number, which is enough while the table is empty). The message model keeps
at most one lookup of the followed key in flight and does not model anonymous
traffic.

The liveness properties show that the tile can always drain once the
environment stops offering work. They do not show fairness under endless
traffic, which the testbench's workload runs measure.

Testbench cases
---------------

Each case below comes from a counterexample, a fault variant or a cover
property.

Spill under lookups
   Fill one shard so that an insert walks to the walk limit (set it to 2).
   Offer a lookup of every key of that shard in every cycle from the insert
   command to 20 cycles after its response, together with lookups of the
   other shards. Every lookup of a present key must hit with its handle, the
   insert must respond with status 1, and the results must leave in request
   order.

Spill with full return buffers
   Repeat the spill while the return buffer of the walking shard is full, as
   in the lane counterexample above. Every lookup of a present key must hit.

Marker alone
   Repeat the spill with no lookups to that shard. The insert must still
   respond, and the number of results must equal the number of requests.

Victim during a walk
   Start a walk whose first victim is a key that you look up in every cycle
   of the walk. The lookups must all hit with the victim's handle.

Rejected insert stays invisible
   Fill the stash, then insert a new key that needs a walk, with a lookup of
   that key in every cycle until the response. The insert must respond
   rejected (status 5) and every lookup must miss.

Stalled lookup
   Offer lookups to one shard in every cycle while an insert in that shard
   walks, so that the walker waits for the full wait limit. Look up the key
   that the walker evicts in the cycle in which it wins the arbiter. The
   lookup must hit.

Delete after a spilling insert
   Send an insert that spills a key K, followed at once by a delete of K. The
   delete must respond deleted, and later lookups of K must miss.

Command during a re-insert
   Let a stash entry K start a re-insert, then send a delete of K, and in a
   second run an insert of K with a new handle. The delete must respond
   deleted and the insert replaced, and K must afterwards be held exactly
   once (occupancy and stash occupancy counters).

Commands past a busy shard
   While an insert walks in shard 0, send a command for shard 1 and then a
   second command for shard 0 on the same key. The shard 1 command may
   complete first, the shard 0 commands must run in command order, and the
   responses must leave in command order.

Seed write behind an insert
   Send an insert into an empty tile and a seed write right behind it. The
   seed write must respond refused (status 7), and lookups of the key must
   still hit. Delete the key and send the seed write again, which must respond
   configured.

Re-insert that keeps failing
   Fill both buckets of a group of keys so that a stash entry cannot be
   placed, then send commands to its shard while the re-insert runs. Each
   command must respond within about 32 cycles plus one walk move after it
   reaches the head of the window, and the stash occupancy must not change
   until a delete in that shard lets the entry be placed.

Shard limit
   Spill 5 entries of one shard into the stash (walk limit 0 makes each insert
   of a full bucket group spill its new key), then send an insert in the same
   shard that needs a walk and one in another shard. The first must respond
   rejected and the second spilled, and the stash occupancy must reach 6.
