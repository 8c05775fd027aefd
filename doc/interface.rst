Siamang-CT interface
====================

Siamang-CT is the connection-tracking session table of the receive pipeline.
It stores up to 4,096 sessions, each a 112-bit key with a 15-bit session
handle, in a cuckoo hash table spread over four shards, plus an 8-entry stash.
You look keys up on the request link and receive one result per request, in
request order. You change the table and its configuration on the command
link and receive one response per command, in command order.

This page gives everything that can be seen at the ports of the top,
``siamang_ct``, and of its partition, ``shard``. The plan (Siamang-CT plan)
gives the pipeline, floorplan, clocking and budgets.

Conventions
-----------

Every link uses valid/ready. A transfer takes place at a rising edge of the
core clock at which both valid and ready are 1. A source keeps valid and its
data stable until the transfer. Ready may be 1 or 0 in any cycle, and never
depends combinationally on valid. Bit 0 is the least significant bit.

Top ports
---------

========================= ===== ===== ======================================================
Port                      Dir   Width Meaning
========================= ===== ===== ======================================================
``clk``                   in    1     core clock, 1.190 GHz (timed at 0.840 ns)
``test_clk``              in    1     test clock, 800 MHz, used while ``test_mode`` is 1
``rst_n``                 in    1     reset, active low, asynchronous assertion
``test_mode``             in    1     1 for the whole of scan test, otherwise 0
``scan_enable``           in    1     1 while scan chains shift
``scan_in``               in    32    scan chain inputs
``scan_out``              out   32    scan chain outputs, 0 while ``test_mode`` is 0
``request_valid``         in    1     lookup request link
``request_ready``         out   1
``request_data``          in    128   request word
``result_valid``          out   1     lookup result link
``result_ready``          in    1
``result_data``           out   32    result word
``command_valid``         in    1     command link
``command_ready``         out   1
``command_data``          in    144   command word
``response_valid``        out   1     response link
``response_ready``        in    1
``response_data``         out   32    response word
========================= ===== ===== ======================================================

Keys
----

A key is 112 bits. The intended use is an IPv4 5-tuple with an 8-bit zone, as
follows, but the hardware treats the key as an opaque bit string.

=========== ========= ==================
Bits        Width     Field
=========== ========= ==================
111:104     8         zone
103:96      8         IP protocol
95:64       32        source address
63:32       32        destination address
31:16       16        source port
15:0        16        destination port
=========== ========= ==================

Hashing
-------

The tile computes three CRC-16 values of each key. Each CRC is computed most
significant bit first over key bits 111 down to 0, with no reflection and no
final inversion. Its initial value is its seed. For each key bit ``b`` the
register ``c`` is updated as ``f = c[15] ^ b`` followed by
``c = {c[14:0], 1'b0} ^ (f ? P : 16'h0000)``.

============ =============== ============ ===================================
CRC          Polynomial P    Reset seed   Use
============ =============== ============ ===================================
shard        ``16'h8005``    ``16'hFFFF`` bits 1:0 select the shard
index 0      ``16'h1021``    ``16'hFFFF`` bits 7:0 give the bucket in sub-table 0
index 1      ``16'h8BB7``    ``16'hFFFF`` bits 7:0 give the bucket in sub-table 1
============ =============== ============ ===================================

Taking the low bits of a CRC as the destination follows the flow-preserving
load distribution of the active splitter (An Active Splitter Architecture for
Intrusion Detection and Prevention, section 3.2).

Table organisation
------------------

Each shard holds two sub-tables of 256 buckets with two ways each. A key K
that maps to shard s can be stored in four slots of shard s: way 0 or 1 of
bucket ``index0(K)`` in sub-table 0, and way 0 or 1 of bucket ``index1(K)``
in sub-table 1. A key is stored at most once in the table. While a stash
entry is re-inserted, its key can be in the table and the stash at the same
time with the same handle, and the occupancy counters count it once. Once a
command on a key has responded and no re-insert of it runs, the key is in at
most one place.

The stash holds up to 8 entries that the table could not place. Every lookup
and every insert or delete also searches the stash. The tile moves stash
entries back into the table in the background, so that the stash drains when
the table has room.

Request and result
------------------

=============== ======= =========================================
Field           Bits    Meaning
=============== ======= =========================================
request id      127:112 returned unchanged in the result
key             111:0   key to look up
=============== ======= =========================================

=============== ====== =========================================
Field           Bits   Meaning
=============== ====== =========================================
request id      31:16  the request's id
hit             15     1 if the key is in the table or the stash
handle          14:0   the key's handle on a hit, 0 on a miss
=============== ====== =========================================

Results leave in the order in which requests were accepted. Up to 64 requests
can be outstanding, counted from the request transfer to the result transfer.
``request_ready`` is 0 while 64 are outstanding and in the cycle after the
result transfer that ends this, and may also be 0 for some cycles while a
shard has no room for another request. ``result_ready`` at 0
stops results only. Requests keep being accepted until 64 are outstanding.

Without contention, that is with no command or re-insert running in the
lookup's shard and ``result_ready`` held at 1, the latency from a request
transfer to its result transfer is 12 cycles (limit 14), whatever the table
holds and at any request rate.

The result of a lookup of key K reflects the table at some instant between
its request transfer and its result transfer. So:

- if K was present with handle H when the request was accepted, and no
  command on K is accepted before the result leaves, the result is a hit
  with handle H;
- if K was absent and no command on K is accepted before the result leaves,
  the result is a miss;
- while a command on K is in progress (accepted but not yet responded), the
  lookup may return the state before or after that command, and a lookup
  accepted from the edge of the command's response on returns the new state.

Moves of other keys, stash spills and stash re-inserts never change the
result of a lookup.

Command and response
--------------------

============ ========= ==============================================================
Field        Bits      Meaning
============ ========= ==============================================================
opcode       143:140   see below
reserved     139:136   must be 0, ignored
address      135:128   configuration or counter address, ignored by insert and delete
reserved     127       must be 0, ignored
handle       126:112   handle for an insert
key          111:0     key for an insert or delete; data for a configuration write
============ ========= ==============================================================

======== ================ =====================================================
Opcode   Command          Action
======== ================ =====================================================
``1``    insert           store key with handle, or replace the handle of a present key
``2``    delete           remove key
``3``    configuration    write the register at the address from ``key[47:0]``
``4``    counter read     return the counter at the address
other    none             response with status bad opcode, no other effect
======== ================ =====================================================

Every command gets exactly one response, and responses leave in command order.
The command queue holds 128 commands from their transfer until they issue.
``command_ready`` is 0 while it is full.

Response word for every command but a counter read:

============ ====== ========================================================
Field        Bits   Meaning
============ ====== ========================================================
status       31:28  see below
shard        27:26  the key's shard for an insert or delete, otherwise 0
walk length  25:20  moves made by the insert's walk, otherwise 0
reserved     19:0   0
============ ====== ========================================================

A counter read returns the 32-bit counter value as the whole response word.

======= ==================== ===============================================================
Status  Name                 Meaning
======= ==================== ===============================================================
0       inserted             the new key is in the table
1       inserted, spilled    the new key is stored, and the walk left one entry in the stash
2       replaced             the key was present and now has the new handle
3       deleted              the key was present and is now removed
4       not found            delete of an absent key, no change
5       rejected             insert of an absent key that needed a walk when no stash entry could be reserved for it, no change
6       configured           the configuration write took effect
7       refused              seed write while the table or the stash holds an entry, no change
8       bad opcode           no change
======= ==================== ===============================================================

An insert of a key whose four slots are all occupied walks. It evicts an entry
to make room, moves the evicted entry to its alternate bucket, and repeats up
to the walk limit. An entry still without a place after the walk limit goes to
the stash, and the insert responds with status 1. Any entry can be the one
that ends in the stash, including the new key. A walk starts only once a
stash entry is reserved for it, so no entry is ever lost. The entry is
reserved when the insert finds all four slots occupied. The insert is rejected
if every stash entry is in use or 5 entries are already held for keys of its
shard. The limit keeps the keys of one full shard from taking the whole stash,
which would reject every walk in the other three.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

========= =========== ============= ======================================================================
Address   Register    Reset         Data
========= =========== ============= ======================================================================
``0``     hash seeds  all ``FFFF``  ``[47:32]`` shard, ``[31:16]`` index 0, ``[15:0]`` index 1
``1``     walk limit  63            ``[5:0]``, the largest number of moves of one walk, ``[47:6]`` ignored
other     none                      response configured, no effect
========= =========== ============= ======================================================================

A configuration write runs only after every earlier command has completed and
every stash re-insert has finished. A seed write is refused (status 7) unless
the table and the stash are empty at that point. Every later command and
every request accepted after the response uses the new value. A walk limit of
0 sends the new key of an insert whose slots are all occupied to the stash.

Counters
~~~~~~~~

Counters are 32 bits wide, wrap around, are cleared by reset and are not
cleared by a read. A counter read runs after every earlier command has
responded, so it counts all of their effects. The lookups and lookup hits
counters count the transfers up to an instant between the counter read's
transfer and its response.

========= ==================== ==================================================================================
Address   Counter              Counts
========= ==================== ==================================================================================
``0``     lookups              request transfers
``1``     lookup hits          result transfers with hit 1
``2``     inserts              responses with status 0 or 1
``3``     replaces             responses with status 2
``4``     deletes              responses with status 3
``5``     delete misses        responses with status 4
``6``     rejects              responses with status 5
``7``     spills               entries written to the stash by a walk, or by a re-insert that fails or ends early
``8``     re-inserts           re-inserts that end without a spill
``9``     occupancy            entries now in the table and the stash
``10``    stash occupancy      entries now in the stash
other     none                 reads as 0
========= ==================== ==================================================================================

Ordering where requests meet
----------------------------

=============================================== =========================================================================================================================
Case                                            Outcome
=============================================== =========================================================================================================================
lookup of K while an insert of K runs           old or new state until the insert's response, new state from the edge of the response on
lookup of K while a delete of K runs            hit or miss until the delete's response, miss from the edge of the response on
lookup of K while a walk moves K                hit, K is in a macro, the carry register or the stash at every read
lookup of K while K goes from carry to stash    hit, the carry keeps K until every lookup that searched the stash before K arrived has read the table
lookup of K while K is re-inserted              hit, K stays in the stash until it is placed
two commands on the same key                    run in command order, the second sees the first's result
two commands to one shard                       run one at a time in command order, the second starts after the first has reported and its stash update is visible
commands on different shards                    may run at the same time, responses in command order
command to a shard whose re-insert runs         waits until the re-insert has reported and the stash is updated, see below
insert or delete while an earlier walk spills   the command waits until the spill is in the stash, then searches it
configuration write behind an insert            waits until the insert and every earlier command and re-insert have finished, then takes effect
seed write behind an insert                     as above, then refused (status 7) unless the table and the stash are both empty
lookups around a seed write                     the table is empty, so every lookup misses with either seed
counter read                                    runs after every earlier command, lookups counted up to that point
lookups and updates in one shard                one macro operation per cycle, lookups first, an update served after 32 cycles of waiting, lookups then held for 3 cycles
several shards answer in one cycle              each answer waits in its shard's return buffer, none is lost (return credits)
several shards spill in one cycle               each spill goes to the stash entry reserved for its own walk
result_ready held at 0                          results wait in the reorder buffer, requests stop when 64 are outstanding
=============================================== =========================================================================================================================

A stash entry whose re-insert reaches the walk limit is not tried again until
a delete has removed an entry from the table of its shard, or a configuration
write has changed the walk limit (a write of the same value changes nothing).
A re-insert in progress ends early, returning its entry in motion to the
stash, when a command has waited 32 cycles for its shard. That entry may be
tried again as soon as its shard is free.

Reset
-----

``rst_n`` is asserted asynchronously and released synchronously by a two-flop
synchronizer on the root clock (``clk`` in functional mode). Hold it low for
at least 4 cycles of the root clock. The reset clears every register: the
seeds and the walk limit return to their reset values, every counter is 0,
the stash is empty, and every request and command in progress is dropped
without a result or response. A request or command transferred at the first
root clock edge after the assertion is dropped in the same way.
``request_ready`` and ``command_ready`` are 0 at the second rising edge after
the assertion and at every later edge while ``rst_n`` is low, and every valid
and every ready is 0 at the third edge and later. A result or response can
still transfer at the first and second edges.

After the release each shard writes 0 to all 256 rows of its four macros, one
row per cycle, which empties the table. ``request_ready`` and
``command_ready`` stay 0 until this clear has finished. They rise no later
than 270 cycles after the first root clock edge at which ``rst_n`` is sampled
high, and the tile accepts a transfer in the first cycle in which they are 1.

There is one reset domain. Every partition is reset from the top's
synchronized reset, registered once more next to it, so a reset of one part
alone cannot happen, and there is no second reset to combine with it.
``clk`` and ``test_clk`` never run together and no data passes between them,
so no transfer between clocks can meet a reset.

============================================== ===================================================================
Reset case                                     Bench runs
============================================== ===================================================================
reset in mid-traffic                           ``reset`` (six rounds of lookups, updates and back-pressure, reset
                                               50 to 700 cycles in), ``random`` with seeds 1 to 3 (one reset in a
                                               random segment of mixed traffic), ``reset_entry`` (16 resets
                                               asserted at points spread over a ``clk`` cycle while both links
                                               offer transfers)
access in the first cycle after reset          ``reset``, ``random`` (a lookup and an insert offered from the
                                               release on, the lookup checked to transfer in the first cycle in
                                               which ``request_ready`` is 1)
minimum length, functional mode                ``reset``, ``random`` (4 ``clk`` cycles, asserted at a random
                                               point of a cycle), and the first reset of every run
second reset during the table clear            ``reset``
random start state                             every run, in sign-off's gate-level runs from three random
                                               starts and from all ones, with the first reset at 4 cycles
release on each test clock phase               ``reset_phase`` (checks every group clock during reset and the
                                               first group 0 edge)
minimum length, test mode                      ``reset_phase_minimum`` (eight test-mode resets of 4 test clock
                                               edges, asserted 0 and 500 ps after an edge of each group, then a
                                               shift sequence), and the four-state simulation at 4 test clocks
reset in mid-traffic, in test mode             does not apply, because traffic in test mode is not specified
============================================== ===================================================================

Test mode
---------

With ``test_mode`` at 1 the root clock is ``test_clk``. A two-bit phase
counter, cleared by reset, selects one of four group clocks on each test
clock cycle, so each group clock runs at a quarter of ``test_clk`` on its own
edge. Group g clocks shard g and a quarter of the top's registers. Chain
``8g+i`` runs from ``scan_in[8g+i]`` straight into chain i of shard g, then
through the top's group g segment to ``scan_out[8g+i]``.

The chains are stitched by placement, so their order changes with the
layout. ``make handoff`` writes it for each shift group
(``build/handoff/scan_chains_group<g>.txt``) with every flop's name in shift
order, the chain's length and whether its data comes out inverted, since
every scan flop passes its scan input to an inverting output.

``scan_enable`` is sampled by a register on group 0's clock. Its output,
ANDed with ``test_mode``, is the scan enable of every scan flop and clock gate
and deselects the macros. Groups 1 to 3 see the change one group clock frame
before group 0. Apart from the rule of section Reset, which holds in test
mode with ``test_clk`` as the root clock, functional behaviour while
``test_mode`` is 1 is not specified.

In test mode drive ``rst_n`` synchronously to ``test_clk``. Both its
assertion and its release must come within 40% of the test clock period
(500 ps of 1.25 ns) after a rising edge of ``test_clk``. ``scan_enable`` must
be 0 from the last group 0 edge before the assertion until the second test
clock edge after the release, because its register holds the old value while
every group gate is open. Apply a test-mode reset before the first shift. The counter holds 0 while the synchronized
reset is asserted and counts up by one on every root clock edge after it,
and group g passes the root clock pulse of each cycle in which the counter is
g. While the synchronized reset is asserted every group clock passes every
root clock pulse, so that a reset in test mode clears all four groups. A 1 on
``scan_enable`` then would shift every group on every edge.

=================================================================== ===========
Test mode reset                                                     Test clocks
=================================================================== ===========
minimum ``rst_n`` low time, in rising edges that sample it low      4
from the edge that launches the release to the first group 0 edge   3
=================================================================== ===========

The minimum is that of functional mode, because every group clock passes
every edge of the reset. The assertion clears the synchronizer at once, and
each group gate latches its open enable in the low phase that follows, so
the first rising edge already reaches every group. Four edges then cover the
synchronizer's two stages, the registered reset copy next to each unit and
one edge of the synchronous reset itself. An assertion later than 500 ps
after an edge can find groups 1 to 3 gated at the next edge, so hold
``rst_n`` one test clock longer in that case.

The release launched at edge R0 is taken by the synchronizer's first stage at
R1 and by its second at R2, and every group is still clocked at both. The
counter leaves 0 after R3, so R3 is the first edge that clocks group 0 alone,
and group g is clocked at edges R(3 + g + 4k) from then on. The registered
reset copies of group g release at its first edge, R(3 + g).

Partition ports
---------------

All ports of ``shard`` are on its south long edge. Widths use ``TAG_WIDTH``
= 38, the opaque tag of a lookup.

========================== ===== ========= ================================================================
Port                       Dir   Width     Meaning
========================== ===== ========= ================================================================
``clk``                    in    1         group clock
``rst_n``                  in    1         reset, active low, synchronous to ``clk``
``scan_enable``            in    1         registered scan enable from the top
``scan_in``                in    8         scan chain inputs
``scan_out``               out   8         scan chain outputs
``lookup_valid``           in    1         an item enters the request queue
``lookup_ready``           out   1         1 once the clear has finished
``lookup_probe``           in    1         1 for a lookup, 0 for a marker alone
``lookup_marker``          in    1         release the carry register when this item reaches the read stage
``lookup_key``             in    112       key
``lookup_index0``          in    8         bucket in sub-table 0
``lookup_index1``          in    8         bucket in sub-table 1
``lookup_tag``             in    38        returned with the answer
``lookup_return_credit``   in    1         one cycle, the top took one of this shard's answers from its return buffer
``answer_valid``           out   1         a lookup's answer, one cycle, no ready
``answer_tag``             out   38        the lookup's tag
``answer_hit``             out   1         key found in a macro or the carry register
``answer_handle``          out   15        its handle, 0 on a miss
``answer_credit``          out   1         one item left the head register (queue credit)
``update_valid``           in    1         an update starts
``update_ready``           out   1         1 while the walker is idle and the clear has finished
``update_opcode``          in    2         0 insert, 1 delete, 2 re-insert from the stash
``update_key``             in    112       key
``update_handle``          in    15        handle
``update_abort``           in    1         a command waits: end a re-insert walk at the next move
``update_walk_request``    out   1         the insert needs a walk: reserve a stash entry
``update_walk_grant``      in    1         one cycle, a stash entry is reserved and the walk starts
``update_walk_refuse``     in    1         one cycle, no stash entry can be reserved
``report_valid``           out   1         one cycle, no ready
``report_status``          out   3         see below
``report_walk_length``     out   6         moves made
``report_key``             out   112       entry for the stash, with status spill
``report_handle``          out   15        its handle
``config_seed0``           in    16        seed of the index 0 CRC
``config_seed1``           in    16        seed of the index 1 CRC
``config_walk_limit``      in    6         walk limit
========================== ===== ========= ================================================================

Two credit counts keep every item and every answer. Both credit outputs
are register outputs: ``answer_credit`` is 1 for the one cycle after the edge
at which an item leaves the head register, and the top drives
``lookup_return_credit`` from a strip register in the same way.

======= ======= ================================== ==================================== ====================================
Credit  Counted Count after reset                  Taken by                             Returned by
======= ======= ================================== ==================================== ====================================
queue   top     ``REQUEST_QUEUE_DEPTH`` + 1 (13)   every item sent                      a cycle of ``answer_credit``
return  shard   8, the return buffer's places      a lookup leaving the head register   a cycle of ``lookup_return_credit``
======= ======= ================================== ==================================== ====================================

The top sends a lookup item only while it holds a queue credit for the shard,
so the queue and the head register never overflow. An item enters the head
register directly when the queue is empty. The head register passes a lookup
(``lookup_probe`` at 1) to the read stage only while the shard holds a return
credit, and a lookup waits there otherwise. A marker alone gives no answer, so
it takes no return credit and passes at once. The top raises
``lookup_return_credit`` for one cycle, through a register in the strip, for
every answer of this shard that the reorder unit takes from the shard's
return buffer, so it never returns more than the shard took. Both counts
start full from the same reset, and the top holds ``lookup_return_credit`` at
0 while it is in reset. Because ``answer_*`` has no ready, the return credits
are what guarantees every answer a place. An answer follows a lookup item by
4 cycles when nothing waits and a return credit is free.

The top sends one update at a time to a shard and waits for its final
report. ``report_status``:

======= ============== ==========================================================
Status  Name           Meaning
======= ============== ==========================================================
0       placed         the entry is in the table, walk length in ``report_walk_length``
1       replaced       the key was present, its handle is replaced
2       deleted        the key was present and is removed
3       not found      delete of an absent key
4       rejected       insert needed a walk and its request was refused
5       spill          not final: ``report_key`` and ``report_handle`` go to the reserved stash entry
6       spilled        final, after a spill: the carry register is released
======= ============== ==========================================================

After a spill report the top writes the entry into the reserved stash entry
and then sends a marker on the lookup path, on the next item for that shard or
alone. The marker never rides on, and never goes alone ahead of, an item
that has already searched the stash before the write. When the marked item reaches the read stage the shard
releases its carry register and reports spilled.

An insert that finds all four slots occupied raises ``update_walk_request``
and holds it until the top answers with ``update_walk_grant`` or
``update_walk_refuse`` for one cycle. After a grant the walk starts, after a
refusal the insert reports rejected. A re-insert never asks, because its own
stash entry is the reserved one. It reports placed (or replaced), or spill and then
spilled, in which case the top writes the last entry in motion back into the
same stash entry. ``update_abort`` acts only between moves.
