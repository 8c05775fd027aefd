Protocol models
===============

The lookup path, the walker and the stash meet in a small number of hand-offs
that must not lose or duplicate an entry, and the lookup path runs on two
credit loops that must not lose or duplicate a credit. Three Murphi models
check them at the smallest size at which requests collide. The pipeline model
(``model/shard_pipeline.m``) follows one shard and the part of the top that
talks to it, cycle by cycle. The credit model (``model/lookup_credits.m``)
follows the lookup paths of all four shards, their credits and the reorder
unit, cycle by cycle. The message model (``model/tile_messages.m``) follows
the messages between the top and two shards, with every interleaving of their
steps.

The walker, the memory arbiter, the stash and the command issue follow the
RTL as built (``walker.sv``, ``memory_arbiter.sv``, ``command_issue.sv``,
``stash.sv``). The lookup return path
follows the revised plan (the Siamang-CT plan, sections Pipeline and Changes
after the first full pass), which the RTL of the first pass does not have
yet. The return buffers stand in the west column, every flight between a
strip and the column is a register-to-register hop, and return credits are
counted in the shard. The dispatch lane keeps its ready flag as built in
``dispatch_lane.sv``.

Every model passes its safety and liveness checks.
The dispatch lane before commit 7029ce7 still fails in the pipeline and
message models with the return credits moved to the shard, as described
under `Counterexamples`_.

Running the models
------------------

You need the ``rumur`` package and a C compiler. Run::

   make -C model

The Makefile generates each verifier in ``build/model/`` (set ``BUILD`` to
change it), compiles it with ``-O2 -mcx16``, runs it with 4 threads under a
time limit of 300 s (1,800 s for the liveness run), and prints the number of states, the wall time and the
verdict. A model passes only if its log reports no error, every cover
property was reached and a state count is present. A violated assertion,
invariant or liveness property, or a deadlock, gives the verdict fail. A
time-out or a log without a state count gives timeout or error, which never
counts as a pass. The full log of each run, with the counterexample trace if
there is one, is in ``build/model/<run>.log``.

The pipeline model is run once for each followed key (``FOLLOWED_KEY`` 1 to
5), because one run over all five takes longer than the time limit, and once
more for its liveness property (``LIVENESS_RUN`` 1). The message model is run
from both start layouts (``START`` 0 and 1).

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
lookup, offer a command and let the reorder unit take an answer from the
return buffer, and the model then moves every stage at once:

* the stash compare stage and the compare register, which loads the stash
  result together with the item,
* the dispatch lane in the column, with its queue credits, its ready flag,
  pending marker and stale flag,
* the dispatch register in the strip, one hop from the column,
* the request queue and the head register, loaded directly when the queue is
  empty,
* the read stage, which a lookup enters only while the shard holds a return
  credit, and in which the four macros are read and the carry register is
  compared in the cycle the read address is presented,
* the queue credit on its way back (``answer_credit`` and the strip),
* the answer on its way to the column (the strip's answer register) and the
  return buffer in the column,
* the return credit on its way back (``lookup_return_credit`` through the
  strip),
* the memory arbiter, one operation per cycle, lookups first, the walker
  served once it has waited ``WAIT_LIMIT`` cycles, after which lookups are
  held off for ``HOLD_CYCLES`` cycles, and served at once while the lookup
  in the head register waits for a return credit,
* the walker with its READ, CHECK, RESERVE, MOVE, WRITE and SPILL_WAIT states,
* the stash with reservations, re-insert and blocked flags, and the marker
  request one cycle after the stash write,
* the command register of the top with its stash compare, the update
  register common to all shards, the walk reservation handshake, the
  background re-insert and ``update_abort``.

The lane takes an item on a ready flag that it set from the queue credits two
cycles before, and sets that flag only while two or more credits remain, as
the lane does in the RTL. A lone marker takes a queue credit and no return
credit. A lookup that carries the marker takes both.

A MOVE writes the entry in hand over the victim's slot and loads the victim
into the carry register at the same edge. The carry register is loaded with
the new key when the update is accepted but is not shown to lookups until the
first MOVE. Victim choice is free (any of the four slots at the first step,
either way of the alternate bucket later), which covers every LFSR sequence.

=============================== ======= ===========================================
Parameter                       Model   Tile
=============================== ======= ===========================================
buckets per sub-table           2       256
ways, sub-tables                2, 2    2, 2
keys                            5       any
``REQUEST_QUEUE_DEPTH``         2       12 (4 to 12)
queue credits                   3       ``REQUEST_QUEUE_DEPTH`` + 1
return buffer places            1       sized for the loop
registers from read to buffer   1       3 (hit, answer, strip)
registers of each credit hop    1       2 (queue credit), 1 or more (return credit)
walker wait limit               1       32
lookup hold after that wait     3       3
abort delay                     1       32
walk limit                      2       63 after reset
stash entries                   1       8
commands per run                2       unbounded
=============================== ======= ===========================================

With one return place the head register waits for a return credit after
every lookup, so every stall of the head register occurs, but the credit
loops are shorter than in the tile. The credit model has the longer loops.
With one return place the lookup that made the walker wait also gets its
credit back in the cycle in which the lookup hold ends, so the hold never
keeps back a lookup that could leave. One more run, with two return places
and followed key C, reaches those states.

The keys have chosen bucket indices so that they collide. Keys A, B, C and E
use bucket 0 of both sub-tables, and key D uses bucket 1 of sub-table 0 and
bucket 0 of sub-table 1. The run starts with A and B in sub-table 0 and C and
D in sub-table 1, so an insert of E always walks. A walk through D is placed
in its second move, and every other walk reaches the limit and spills.
Inserts are offered only for absent keys, and deletes for any key.

The model follows one key. At most one lookup of that key is in flight, and
the other lookups are anonymous traffic that takes memory cycles and credits.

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
* The queue credits in the column, the items in the dispatch register, queue
  and head register, and the credits on their way back always add up to
  ``REQUEST_QUEUE_DEPTH`` + 1. The return credits in the shard, the answers
  from the read stage to the return buffer, and the credits on their way back
  always add up to the return buffer's places. Neither the request queue nor
  the return buffer overflows, and no credit arrives at a full count.
* No command makes its stash check while a re-insert runs or its report is
  still to be applied (review item R14).
* A stash entry is reserved only while its walk runs, a spill finds exactly
  one reserved or re-inserting entry, a marker arrives only while the walker
  waits for one, and every report matches its update.

Cover properties confirm that a spill, a lookup of the followed key read from
the carry register, a release by a marked lookup and by a marker alone, a
marker held back from a stale item, a stale item waiting for a queue credit, a
full request queue behind a return stall, the walker served while a lookup
waits for a return credit, an aborted, a placed and a blocked re-insert, a
second move into a free way and a walker served after waiting all occur.
In the run with two return places they also confirm a lookup kept back by
the lookup hold and a walker move inside the hold.

Credit model
------------

The credit model contains the compare register of the ingress, the four
dispatch lanes with their queue credits, the four shards' request queues,
head registers, return credits and read stages, the strip registers in both
directions, the four return buffers, and the reorder unit with its grant
register, reorder buffer slots and result register. One rule firing is one
clock cycle. In each cycle the environment may offer a request for any shard,
set ``result_ready``, let the walker take shard 0's memory cycle, and write a
stash entry of shard 0, which requests a marker in the next cycle. The
reorder unit takes one answer in every cycle in which a return buffer holds
one, from any buffer that holds one, which covers the round-robin grant and
every other order.

============================ ======= ===========================================
Parameter                    Model   Tile
============================ ======= ===========================================
shards                       4       4
reorder slots (outstanding)  4       64
``REQUEST_QUEUE_DEPTH``      2       12 (4 to 12)
queue credits                3       ``REQUEST_QUEUE_DEPTH`` + 1
return buffer places         2       sized for the loop
shard stages from the read   2       3 (read, hit, answer)
strip answer register        1       1
queue credit hop registers   2       2 (``answer_credit``, strip)
return credit hop registers  2       1 or more (strip)
============================ ======= ===========================================

Each lookup carries its reorder slot. A request is accepted while fewer than
4 are outstanding, and its slot is freed when its result leaves on the result
link. Markers are requested for shard 0 only, one at a time, and the walker
takes memory cycles in shard 0 only.

The model checks the following.

* For each shard, queue credits and return credits add up as in the pipeline
  model, neither the request queue nor the return buffer overflows, and no
  credit arrives at a full count.
* Every outstanding slot is held by exactly one item, answer, reorder entry
  or result, and the slots run without a gap from the oldest to the newest
  request. No reorder entry is written twice or for a slot that is not
  outstanding. Results therefore leave in request order, each with its own
  answer.
* A marker reaches the read stage only when no lookup of its shard that
  searched the stash before the stash write is still ahead of the read stage.
* From every state the tile can drain (liveness).

Cover properties confirm that a request queue fills behind a return stall and
behind the walker, that the ingress waits behind a full shard while another
shard has room, that three return buffers hold answers at once, that a return
buffer fills, that every slot is outstanding, that a lone marker passes a
shard that has no return credit, that a marker rides on a lookup, that a
stale lookup waits for a queue credit, and that an answer waits in the
reorder buffer for an older one.

Message model
-------------

The message model contains the top and two shards as separate agents that
exchange messages in any order that the links allow. The top holds the
command list with its issue window, the stash compare of the command being
checked, the update register common to all shards, the stash with its
reservations, the walk reservation answers, the background re-insert with
``update_abort``, the compare register of the lookup path with its stale
flag, the markers, the hash seed and the occupancy count. Each shard holds
its table, its walker with the entry in hand, an update input, a report queue
and its lookup path. A walk is a sequence of moves, each one placing the
entry in hand and taking a victim of the same shard into the carry register.
The lookup path is a queue of two items, and its stalls on either credit are
covered by the free interleaving.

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
one entry, so a second key in a shard walks. Start layout 0 places A and C.
Start layout 1 places A only, so that three commands (an insert of B that
spills, a delete of A and a seed write) reach a seed write that waits while
a key is held only in the stash. The model follows one key as the pipeline
model does. Commands are insert (with either handle), delete and seed write.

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
* No command of a shard is between its stash check and its issue while a
  re-insert of that shard runs or its report has not been applied to the
  stash (review item R14).
* A seed write is configured only while no key is in the table, the stash or
  a carry register and no stash entry is reserved (review item R17), and it
  finds the occupancy count equal to the entries held.
* Each stash entry belongs to its key's shard, and no shard holds more
  entries than its limit.
* A lookup of a present key, with no command on it accepted since, hits with
  the current handle, and a lookup of an absent key misses.
* From every state the oldest command can complete (liveness). Because the
  number of commands is finite, every command can then respond.

A message that a state does not expect fails an assertion: an update to a
busy walker or while another is pending, a report without an update, a spill
without a reserved entry, a walk answer without a request, a marker without a
spill, or a re-insert report other than placed, replaced or spilled.

Cover properties confirm that each of these cases occurs: a delete waiting
behind a spilling insert of its shard, a command waiting on a re-insert of
its own key, a re-insert ended by ``update_abort``, a blocked re-insert, a
seed write refused and one configured, a seed write waiting with a key held
only in the stash (start layout 1), a rejected insert, both shards running
commands at once, a command issued past an earlier one of another shard, a
stale lookup held back from the marker, and a lookup of the followed key
while it is in the carry register.

Results
-------

The runs below are from one ``make -C model`` at commit 7d750bb, with the
memory arbiter's lookup hold in the pipeline model (function-08), and the
variants from one ``make -C model faults`` on the same model files. Both ran
at 2 threads, with time limits raised to 900 s and 3,600 s for the liveness
run. The times are wall times and include the liveness proof where the run
has one.

===================================== ========== ============ ======== =========
Run                                   States     Rules fired  Time (s) Verdict
===================================== ========== ============ ======== =========
shard_pipeline, followed key A        5,152,557  15,947,750   224      pass
shard_pipeline, followed key B        5,152,557  15,947,750   214      pass
shard_pipeline, followed key C        5,137,845  15,900,535   214      pass
shard_pipeline, followed key D        5,075,493  15,741,036   218      pass
shard_pipeline, followed key E        6,208,980  19,036,717   256      pass
shard_pipeline, liveness, key C       5,137,845  15,900,535   1,039    pass
shard_pipeline, two return places, C  10,456,196 38,668,735   510      pass
lookup_credits                        2,528,284  7,613,528    249      pass
tile_messages, start layout 0         8,111,504  27,667,744   206      pass
tile_messages, start layout 1         4,784,974  15,966,554   114      pass
===================================== ========== ============ ======== =========

Keys A and B play the same part in the start layout, so their runs are the
same. The pipeline model's liveness proof from followed key C
(``LIVENESS_RUN`` 1) took 788 s at 4 threads before the lookup hold, so that
run and the run with two return places have a time limit of 1,800 s, and the
others keep 300 s. Key E took 256 s at 2 threads, close to that limit. The
other pipeline runs check deadlock only as a state with no enabled rule. The
credit model proves liveness for the credit loops with the walker and the
markers, and the message model for the commands.

Variants
~~~~~~~~

``make -C model faults`` ran every variant once. Each gave its expected
verdict. A failing run stops at its first error, and with several threads
the number of states searched by then varies from run to run.

=========================== =================================================== ======== ===================================================================
Variant                     Changed rule                                        Expected Result
=========================== =================================================== ======== ===================================================================
shard_pipeline              ``LANE_FIX`` 0, lane before commit 7029ce7          fail     lookup missed a present key, 2,977,368 states
shard_pipeline fault 1      marker on the item already in the dispatch register fail     lookup missed a present key, 2,848,579 states
shard_pipeline fault 2      carry released at the stash write, no marker        fail     lookup missed a present key, 999,350 states
shard_pipeline fault 3      no carry compare                                    fail     lookup missed a present key, 447,848 states
shard_pipeline fault 4      marker rides on a stale item, followed key B        pass     pass, 5,070,189 states, 214 s
shard_pipeline fault 5      carry compared when the item enters the head        fail     lookup missed a present key, 475,309 states
shard_pipeline fault 6      walk starts without waiting for the grant           fail     spill without a reserved stash entry, 599,962 states
shard_pipeline fault 7      command stash check while a re-insert runs          fail     invariant on the stash check (R14), 1,243,016 states
shard_pipeline fault 8      lookup leaves the head without a return credit      fail     return credit invariant, 18,306 states
lookup_credits fault 1      lone marker takes a return credit                   fail     return credit invariant, 65 states
lookup_credits fault 2      lookup leaves the head without a return credit      fail     return credit invariant, 9,041 states
lookup_credits fault 3      return credit given back at the buffer write        fail     return credit invariant, 5,530 states
lookup_credits fault 4      no queue credit back for a lone marker              fail     queue credit invariant, 225 states
tile_messages               ``LANE_FIX`` 0, lane before commit 7029ce7          fail     lookup missed a present key, 5,078,626 states
tile_messages fault 1       stash check at command acceptance                   fail     stash answer for a key that left the stash, 1,892,827 states
tile_messages fault 2       seed write issues before earlier commands complete  fail     seed write refused with no key present, 1,258,740 states
tile_messages fault 3       command sent to a shard whose re-insert still runs  fail     invariant on the stash check (R14), 1,303,025 states
tile_messages fault 4       command issues past an earlier command of its shard fail     insert response for a present key, 738,057 states
tile_messages fault 5       walk starts without asking for a stash entry        fail     spill without a reserved stash entry, 208,135 states
tile_messages fault 6       command starts while the re-insert's report travels fail     invariant on the stash check (R14), 1,794,899 states
tile_messages fault 7       seed write checks only the table, start layout 1    fail     seed write with an entry held (R17), 1,659,911 states
=========================== =================================================== ======== ===================================================================

Fault 4 of the message model shows the window rule at work. An insert of A,
which is present, is overtaken by the delete of A behind it, so the insert
answers inserted for a key that is present in command order. Fault 7 of the
message model reaches the case of review item R17: an insert of B spills B
into the stash, a delete of A empties the table, and a seed write that reads
only the table is configured while B waits in the stash.

Counterexamples
---------------

Marker alone ahead of a stale lookup
   Both the pipeline and the message model fail with the lane before commit
   7029ce7. In the pipeline model (followed key C, 24 cycles) the insert of E
   takes A as its first victim, A's move into sub-table 1 evicts C, and C
   spills at the walk limit. Two anonymous lookups shortly before have taken
   queue credits, so the lane's ready flag, set from the count two cycles
   earlier, is 0. A lookup of C enters the stash compare stage in the cycle of
   the spill report and compares before the stash write, so it misses the
   stash. In the marker request cycle it waits in the compare register,
   refused on the old ready flag although two queue credits are free, and the
   lane sends the marker alone. The lookup is taken one cycle later, behind
   the marker. The marker releases the carry register in its read cycle, and
   the lookup of C reads the macros two cycles later, so it misses a present
   key. The message model (25 steps) reaches the same order through an
   aborted re-insert.

   With the return credits moved to the shard, the lane refuses an item only
   for lack of a queue credit, and the hazard remains because that decision
   uses a ready flag two cycles old while the lone marker uses the present
   count. The lane as built holds the marker alone back while the offered
   item is stale (``marker_held`` in ``dispatch_lane.sv``), exactly as
   ``LANE_FIX`` 1 does, and both models pass with it. The lane of the
   revised design must keep that rule. If it decides the take from the
   present count instead, the refusal and the lone marker exclude each
   other, but the rule costs nothing and should stay.

Marker on a stale item
   Variant 4 of the pipeline model lets the marker ride on a stale item and
   passes. That item compares the carry register in the read cycle that
   releases it, so the release is safe. The stale flag is therefore stricter
   than needed. What the lane must guarantee is that the marker never
   overtakes a stale item.

No counterexample was found against the revised return path itself. The
credit faults (variants 1 to 4 of the credit model and 8 of the pipeline
model) show that each credit rule is needed and that the count invariants
catch its loss within a few tens to a few tens of thousands of states. A
lone marker that takes a return credit, or gives no queue credit back, loses
a credit for good, which would stall its shard once all are lost. A lookup
that leaves the head register without a return credit, or a credit that is
returned when the answer is written rather than when the reorder unit takes
it, lets more answers travel than the return buffer has places.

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
  shard, or after a configuration write that changes the walk limit. A delete
  answered from the stash frees no table slot and does not count. The models
  keep a fixed walk limit, so the retry on a new limit is not modelled.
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
* A lookup takes its return credit when it leaves the head register for the
  read stage, and a lookup that carries the marker takes one too. A lone
  marker takes none. ``answer_credit`` returns a queue credit for every item
  that leaves the head register, lookup or marker.
* While the lookup in the head register waits for a return credit, the
  walker may use the memory cycle.
* The reorder unit takes an answer in every cycle in which a return buffer
  holds one, whatever ``result_ready`` is, because every outstanding request
  holds its own reorder slot.

What the models leave out
-------------------------

The sizes above are cuts. The walker wait limit and the abort delay are 1
against 32 (the lookup hold is 3, as in the tile), the walk limit is 2 against 63, and each model has one stash
entry, so the per-shard limit of 5 is never the reason for a refusal and the
order in which several stash entries are re-inserted is not checked. The
message model's window of 2 is full only with three commands.

The pipeline model has one register on each hop and one return place, so its
credit loops are shorter than the tile's. The credit model has two registers
on each credit hop and two return places, but no walker, stash or keys, and
it lets the walker take any memory cycle of shard 0, which is more than the
arbiter allows. It leaves out the request register, the hash stage, the
reorder buffer's bypass and the skid register at the result link, and frees
a slot in the cycle in which its result leaves.

The pipeline model leaves out the HASH cycle of the walker and the strip
registers of the update, report and walk request, which are fixed delays. It
answers a walk request one cycle after it is raised instead of after the four
register stages of the tile, so the duplicate-answer guard
(``walk_answered``) is checked only at that spacing. The pipeline model has
no handles, and inserts of present keys are not offered, so replace is not
exercised there.

The message model raises ``update_abort`` at any step after a command starts
to wait and lets a stale lookup wait in the compare register for any number
of steps, which covers the 32-cycle delay and any credit stall but also more
than the tile can do.

The models leave out the result link's ready beyond the outstanding limit,
the counters and counter reads, walk limit writes, reset and the macro clear,
and the hash functions (a seed write changes only a version number, which is
enough while the table is empty). The message model keeps at most one lookup
of the followed key in flight and does not model anonymous traffic.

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

Spill with a low queue credit count
   Build with ``REQUEST_QUEUE_DEPTH`` 4 and repeat the spill with every
   lookup sent to the walking shard, so that the lane's ready flag drops
   while the marker is requested, as in the lane counterexample above. Every
   lookup of a present key must hit.

Marker alone
   Repeat the spill with no lookups to that shard. The insert must still
   respond, and the number of results must equal the number of requests.

Marker through a stalled shard
   Repeat the spill while the walking shard's head register waits for return
   credits (lookups of all four shards in every cycle after a pause of that
   shard). The insert must respond, and every lookup must be answered in
   order.

Answers of four shards at once
   Send lookups to all four shards, hold ``result_ready`` at 0 until 64 are
   outstanding, and release it. No result may be lost or repeated, results
   must leave in request order, and ``request_ready`` must rise again.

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
   second run an insert of K with a new handle, each offered in every cycle
   from the re-insert's start to its report. The delete must respond deleted
   and the insert replaced, and K must afterwards be held exactly once
   (occupancy and stash occupancy counters), with the new handle after the
   insert.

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

Seed write with a key only in the stash
   With the walk limit at 0, insert four keys that share both buckets and a
   fifth that shares them too, which is stored in the stash. Delete the four
   and send a seed write right behind the last delete. The seed write must
   respond refused (status 7), and a lookup of the fifth key afterwards must
   hit with its handle.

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
