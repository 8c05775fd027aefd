Protocol models
===============

The lookup path, the walker and the stash meet in a small number of hand-offs
that must not lose or duplicate an entry. Two Murphi models check those
hand-offs at the smallest size at which requests collide. The pipeline model
(``model/shard_pipeline.m``) follows one shard and the part of the top that
talks to it, cycle by cycle. The message model (``model/tile_messages.m``)
follows the messages between the top and two shards, with every interleaving
of their steps. Both are checked with rumur before the walker's RTL is
relied on.

Running the models
------------------

You need the ``rumur`` package and a C compiler. Run::

   make -C model

The Makefile generates each verifier in ``build/model/``, compiles it with
``-O2 -mcx16``, runs it with 4 threads under a time limit of 300 s, and prints
the number of states and the verdict. The run fails on a violated assertion
or invariant, a deadlock, a violated liveness property, a cover property that
was never reached, a time-out, or a log without a state count. The full log of
each model, with the counterexample trace if there is one, is in
``build/model/<model>.log``.

To confirm that the models can still fail, run::

   make -C model faults

This builds each model again with one rule broken (the ``FAULT`` constant)
and requires the verdict listed under `Fault variants`_.

Pipeline model
--------------

The pipeline model contains one shard and the top's side of its interfaces.
One rule firing is one clock cycle. In each cycle the environment may offer a
lookup and a command, and the model then moves every stage at once:

* the top's stash compare stage, with the credit check and the dispatch
  register,
* the request queue and the head register, loaded directly when the queue is
  empty,
* the read stage, in which the four macros are read and the carry register is
  compared in the cycle the read address is presented,
* the compare stage and the answer register,
* the memory arbiter, one operation per cycle, lookups first, the walker
  served once it has waited ``WAIT_LIMIT`` cycles,
* the walker, with the bucket read, the free-way search, the walk (victim
  written to its alternate bucket, then the new key over the victim's slot,
  evicted entry into the carry register in the same cycle), deletes and stash
  re-inserts,
* the stash hand-off (spill report, stash write in the top one cycle later,
  marker on the next item or alone, carry release when the marked item
  reaches the read stage, spilled report),
* the command register of the top with its stash check, the reservation of a
  stash entry, the background re-insert and ``update_abort``.

Victim choice is free (any of the four slots, then either way), which covers
every LFSR sequence. The walker reads in one cycle and issues its write in
the next, which is the shortest spacing the RTL can have.

============================ ======= ===========================================
Parameter                    Model   Tile
============================ ======= ===========================================
buckets per sub-table        2       256
ways, sub-tables             2, 2    2, 2
keys                         5       any
``REQUEST_QUEUE_DEPTH``      2       8 (4 to 12)
lookup credits               3       ``REQUEST_QUEUE_DEPTH`` + 1
walker wait limit            2       32
walk limit                   2       63 after reset
stash entries                1       8
commands per run             2       unbounded
============================ ======= ===========================================

The keys have chosen bucket indices so that they collide. Keys A, B, C and E
use bucket 0 of both sub-tables, and key D uses bucket 1 of sub-table 0 and
bucket 0 of sub-table 1. The run starts with A and B in sub-table 0 and C and
D in sub-table 1, so an insert of E always walks. A walk through D is placed
in its second move, and every other walk reaches the limit and spills.
Inserts are offered only for absent keys, and deletes for any key.

The model follows one key, chosen at the start (each of the five keys is a
separate start state). At most one lookup of that key is in flight, and the
other lookups are anonymous traffic that only takes memory cycles and queue
credits. A lookup of the followed key that fails in the model would fail in
the same way with any other lookups around it, so this loses no failing case.

The model checks the following.

* A lookup of a key that was present when it entered the stash compare stage,
  with no command on that key accepted since, hits. A lookup of an absent key
  under the same condition misses.
* Answers leave in the order of the requests.
* The carry register never holds an entry that is also in the table. Every
  entry sits in one of its own buckets. A present key is in a macro, the
  carry register or the stash, and an absent key is in none of them.
* A key is in the table at most once, except for the victim of a first move
  between its two writes. A key is never in the table and the stash at once,
  except for the key of a running re-insert.
* The credits held by the top plus the items in the dispatch register, the
  queue, the head register and the credit return always equal the credit
  count, and the queue never overflows.
* A marker only arrives while the walker waits for one, a spill only arrives
  with a reserved stash entry, and every report matches its update.
* From every state the tile can drain (liveness), so no deadlock stops it.

Cover properties confirm that a spill, a lookup of the followed key while it
is in the carry register, a release by a marked lookup and by a marker alone,
an aborted and a placed re-insert, a second move into a free way and a walker
that waited for the full wait limit all occur.

Message model
-------------

The message model contains the top and two shards as separate agents that
exchange messages in any order that the links allow. The top holds the
command queue, the stash with its reservations, the background re-insert with
``update_abort``, the markers, the hash seed and the occupancy count. Each
shard holds its table, its walker with the entry in motion, an update input,
a report queue and its lookup path. A walk is a sequence of moves, each one
placing the entry in motion and taking a victim of the same shard, and it
ends placed, at the walk limit or, for a re-insert, when a command waits.

========================== ======= =============================================
Parameter                  Model   Tile
========================== ======= =============================================
shards                     2       4
keys                       4       any
entries per shard          1       1,024
stash entries              1       8
walk limit                 2       63 after reset
handles                    2       32,768
commands per run           3       unbounded
command queue              3       128
lookup path                2       ``REQUEST_QUEUE_DEPTH`` + 1
========================== ======= =============================================

Keys A and B map to shard 0, and keys C and D to shard 1. Each shard holds
one entry, so a second key in a shard walks. The run starts either from reset
or with A and C placed. It follows one key as the pipeline model does, with
at most one lookup of it in flight besides markers.
Commands are insert (with either handle), delete and seed write. A message
that a state does not expect (an update to a busy walker, a report without an
update, a spill without a reserved entry, a marker without a spill, a
re-insert report other than placed or spilled) fails an assertion.

The model checks the following.

* Each response agrees with the reference state at the moment it leaves. An
  insert answers inserted or spilled only for an absent key and replaced only
  for a present one, a delete answers not found only for an absent key, and a
  rejected insert is of an absent key.
* Responses leave in command order, and a command's stash check runs only
  after the previous update of its shard, and any re-insert there, has given
  its final report. The model's top is built this way, and variants 1 and 3
  under `Fault variants`_ show that breaking either rule is caught.
* A present key with no command in progress is held in the table, the stash
  or the carry register with its current handle, and an absent one is held
  nowhere.
* A key is never in the table and the stash at once, except for the key of a
  running re-insert.
* A lookup of a present key, with no command on it accepted since, hits with
  the current handle, and a lookup of an absent key misses.
* A seed write finds the occupancy count equal to the entries held.
* From every state every command can respond (liveness).

Cover properties confirm that each of these cases occurs: a delete waiting
behind a spilling insert of its shard, a command waiting on a re-insert of
its own key, a re-insert ended by ``update_abort``, a seed write refused and
one configured, a rejected insert, both shards running commands at once, and
a lookup of the followed key while it is in the carry register.

Results
-------

Both models were run with ``make -C model`` on 4 threads.

================ ========== ============= ======== =======
Model            States     Rules fired   Time (s) Verdict
================ ========== ============= ======== =======
shard_pipeline   3,052,902  8,524,876     162      pass
tile_messages    5,640,872  18,454,852    139      pass
================ ========== ============= ======== =======

The time includes the liveness check, which takes more than half of it.

Fault variants
~~~~~~~~~~~~~~

``make -C model faults`` breaks one rule at a time. Every variant gave the
expected verdict.

===================== ===================================================== ======== ========================================
Variant               Broken rule                                           Expected Result
===================== ===================================================== ======== ========================================
shard_pipeline 1      marker on the item already in the dispatch register   fail     lookup missed a present key, 166,223 states
shard_pipeline 2      carry released when the stash is written, no marker   fail     lookup missed a present key, 158,786 states
shard_pipeline 3      no carry compare                                      fail     lookup missed a present key, 82,841 states
shard_pipeline 4      marker on the item compared in the stash write cycle  pass     2,795,795 states, no error
shard_pipeline 5      carry compared when the item enters the head register fail     lookup missed a present key, 112,084 states
tile_messages 1       stash check at command acceptance                     fail     insert of a present key rejected, 2,281,304 states
tile_messages 2       seed write runs before earlier commands respond       fail     lookup missed a present key, 727,757 states
tile_messages 3       command sent to a shard whose re-insert still runs    fail     update while another is pending, 1,696,782 states
===================== ===================================================== ======== ========================================

Counterexamples
---------------

No counterexample was found against the rules as the specification states
them, once the decisions below were made. Three statements of the
specification were found too strong, and the fault variants gave the traces
that the testbench cases below reproduce.

Victim held twice during a first move
   With the strict rule that a key is never in the table twice, the pipeline
   model fails in 5 cycles. The insert of E picks D as victim and the walker
   writes D into its free alternate bucket in sub-table 0. Until the next
   write puts E over D's old slot, D is in both buckets. Both copies carry
   the same handle and no command on D can run during the walk, so this is
   harmless. The specification's table organisation should say that a key
   is stored at most once outside a walk that moves it.

Re-inserted key in the table and the stash
   With the strict rule that a key is never in the table and the stash at
   once, both models fail. In the message model, B spills from an insert, its
   re-insert starts at once, and the first move places B in the table while
   the stash still holds it, as the stash must until the shard reports B
   placed. The specification should exempt a running re-insert from that rule
   and say that the occupancy counters count the entry once.

Marker one item early
   Variant 1 of the pipeline model shows why the marker must not ride on an
   item that has already left the stash compare stage. The insert of E moves
   A into sub-table 1, evicting C, then moves C back into sub-table 0,
   evicting B into the carry register at the walk limit, and reports the
   spill. A lookup of B compares the stash in the cycle of the stash write
   and misses there, while an unrelated lookup ahead of it in the dispatch
   register carries the marker. That lookup reaches the read stage first and
   releases the carry, and the lookup of B reads the macros one cycle later
   and misses. Variant 4 puts the marker on the lookup of B itself and
   passes, so the earliest legal item is the one whose stash compare is in
   the cycle of the stash write. The specification's rule (the next item
   after the write, or a marker alone) is one cycle later than needed and is
   safe.

Decisions
---------

The specification leaves the following open. The models use these
decisions, and the RTL and the testbench must use the same ones.

* A re-insert is sent with ``update_may_walk`` at 1, because its own stash
  entry is the reserved one. It reports only placed, or spill followed by
  spilled. A failed re-insert writes its last entry in motion into the same
  stash entry.
* ``update_abort`` is acted on between moves, never between the two writes of
  a move. If it arrives before the first move, the entry in motion is the
  re-inserted key itself, and it goes through the normal spill hand-off into
  its own stash entry.
* A re-insert that ends at the walk limit marks its stash entry as failed. One
  that ends because of ``update_abort`` does not, and the entry is tried again
  when the shard is free.
* A failed entry is tried again after a delete in its shard that removed an
  entry from the table (report deleted). A delete answered from the stash
  frees no table slot and does not count.
* A stash entry reserved by a running insert is not free. An insert in another
  shard that needs a walk while every entry is valid or reserved is rejected,
  even if the reserving insert then ends without a spill.
* A waiting configuration write counts as a command waiting for every shard.
  It asserts ``update_abort`` to running re-inserts and holds back new ones.
* Commands to one shard run one at a time from the final report of one to the
  start of the next. A command whose key is in the stash is answered by the
  top without an update to the shard.
* A lookup counts as accepted when it enters the stash compare stage. The
  request register before it is a fixed delay and is not modelled.

What the models leave out
-------------------------

The sizes above are cuts. In particular the walker wait limit is 2 against
32, the walk limit is 2 against 63, and the stash has one entry, so the order
in which several stash entries are re-inserted is not checked. With a queue
depth of 2 the lookup path runs at full rate, which is what exercises the
arbiter's wait limit.

The models leave out the reorder buffer and the result link, the per-shard
return buffers, ``result_ready``, the counters and counter reads, walk limit
writes, reset and the macro clear, the hash functions (a seed write changes
only a version number, which is enough while the table is empty), and any
timing of the top beyond one cycle from report to stash write. The pipeline
model has no handles, and the message model collapses a walk into whole
moves, so the two writes of a first move are checked only in the pipeline
model.

The liveness properties show that the tile can always drain once the
environment stops offering work. They do not show fairness under endless
traffic, which the testbench's workload runs measure.

Testbench cases
---------------

Each case below comes from a counterexample or a fault variant.

Spill under lookups
   Fill one shard so that an insert walks to the walk limit (set it to 2).
   Offer a lookup of every key of that shard in every cycle from the insert
   command to 20 cycles after its response, together with lookups of other
   shards. Every lookup of a present key must hit with its handle, the insert
   must respond with status 1, and the results must leave in request order.

Marker alone
   Repeat the spill with no lookups to that shard. The insert must still
   respond, and the number of results must equal the number of requests.

Victim during a walk
   Start a walk whose first victim is a key that you look up in every cycle
   of the walk. The lookups must all hit with the victim's handle.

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

Seed write behind an insert
   Send an insert into an empty tile and a seed write right behind it. The
   seed write must respond refused (status 7), and lookups of the key must
   still hit. Delete the key and send the seed write again, which must respond
   configured.

Re-insert that keeps failing
   Fill both buckets of a group of keys so that a stash entry cannot be
   placed, then send commands to its shard while the re-insert runs. Each
   command must respond within the time of one walk move after it reaches its
   shard, and the stash occupancy must not change until a delete in that
   shard lets the entry be placed.

Reserved stash entry
   Fill the stash up to one free entry and send two inserts to different
   shards that both need a walk, back to back. If the second is rejected, the
   table, the stash and the counters must be unchanged by it, and the stash
   occupancy must never exceed 8.
