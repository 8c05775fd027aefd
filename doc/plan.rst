Siamang-CT plan
===============

Siamang-CT holds 4,096 sessions in a cuckoo hash table and answers one lookup
per cycle at 1.190 GHz, which is the minimum-frame rate of 800 Gb/s (84 bytes
of frame and overhead per packet, so 800 Gb/s / 672 bit = 1.19 G packets/s).
It is built in ASAP7 as four placed copies of one hardened partition,
``shard``, under the top, ``siamang_ct``. This document is the
specification of the implementation: floorplan, clocking, pipeline, reset,
test structure and the sizes and margins behind them. What you see at the
ports is specified in the Siamang-CT interface document, and the protocol
models are described in Siamang-CT protocol models.

Blocks
------

===================== ==========================================================================
Unit                  Contents
===================== ==========================================================================
ingress               request register, three seeded CRC-16s, reorder slot allocation, stash compare
dispatch lane (x4)    credit counters, dispatch register, marker, return buffer of 10 answers
reorder               reorder buffer (``fakeregfile_64x64``), done flags, bypass, result register
command path          command queue (two ``fakeregfile_128x64``), issue, in-order responses
stash                 8 entries, compares for lookups and commands, re-insert scheduling
configuration         seeds, walk limit, counters, occupancy
clocking              clock mux, phase counter, four group clock gates, reset synchronizer,
                      scan enable register, reset registers
shard (x4)            request queue and head register, lookup pipeline, walker with its own
                      index CRCs, memory arbiter, clear, four ``fakeram_256x128``
===================== ==========================================================================

Sizes
~~~~~

Each shard holds 2 sub-tables x 256 buckets x 2 ways = 1,024 entries, so the
tile holds 4,096. Way w of sub-table t is one 256 x 128 macro, and an entry
fills one word ({valid, handle[14:0], key[111:0]}), so no write needs a mask.

The request queue depth, ``REQUEST_QUEUE_DEPTH``, is the parameter that moves
the partition's size most. It is 8 by default and may be set from 4 to 12.
The planned sizes are 23,000 cells per partition and 17,000 in the top's own
logic. The counts of each synthesis are recorded in the run records.

Pipeline
--------

============ ============================================ =============================
Cycle        Stage                                        Place
============ ============================================ =============================
1            request register, hash                       top, west column
2            hash register, stash compare                 top, west column
3            compare register, slot, credit check         top, west column
4            dispatch register                            top, strip next to the shard
5            queue write, or head register when empty     shard, port edge
6            macro read, carry compare                    shard
7            key compare of macro data, hit register      shard, column between a macro pair
8            handle select, answer register               shard, port edge
9            return buffer, grant, stash merge            top, strip and west column
10           grant register, reorder write or bypass      top, west column
11           result register                              top, west edge
============ ============================================ =============================

The latency without contention is 11 cycles against the limit of 14, so three
cycles remain for stages that timing may still need. The stash compare has a
cycle of its own, because the 112-bit compare of eight entries and the credit
check of the far lanes do not fit into one cycle together. The reorder unit
registers the granted answer before it decides between the buffer and the
bypass, and a skid register at the result link keeps ``result_ready`` away
from that decision.

Two stages set the clock. In cycle 6 the read address and the key both come
from the head register, so the queue's read mux never stands in front of the
112-bit carry compare. In cycle 7 the macro data must be compared and
registered in one cycle:

====================================================== ==========
Item                                                   ps
====================================================== ==========
period                                                 840
setup uncertainty (3%)                                 -25
macro clock to output (218 ps typical view, +10%)      -240
wire from the macro pins to the column                 -20
flop setup                                             -15
left for four 112-bit compares and the hit logic       540
====================================================== ==========

LVT is the primary threshold voltage of both levels. SLVT is kept for the few
paths that need it, under the cap of 25% of cells.

Credits
~~~~~~~

Each dispatch lane holds two credit counts. Queue credits
(``REQUEST_QUEUE_DEPTH`` + 1, the queue and the head register) are taken when
an item or a lone marker enters the dispatch register and come back from the
head register in one registered hop, so a credit returns 4 cycles after it
was taken. Return credits (10, one for each place of the lane's return
buffer) are taken with the queue credit of a lookup and come back a cycle
after the reorder unit grants the answer, 8 cycles after the take without
contention. The reorder buffer has one write port while up to four shards
answer in the same cycle, and ``answer_*`` has no ready, so the return
credits are what keeps every answer.

A lookup waits in cycle 3 until its lane is ready. The lane registers its
ready flag from the next credit counts, and the ingress and the lane each
keep one more register of that flag. Both take the same decision from equal
registers in the same cycle, so the stall of the ingress never waits for a
flight from the far strip. Because the flag is a cycle old when it is used,
it is set only while two or more credits of each kind remain. That costs one
credit of each kind. The return buffer therefore holds two answers more than
the 8 that cover the loop (with one more, a single busy shard took 95.7% of
the cycles in the bench). At depth 4 the 5 queue credits just cover the loop,
and a single busy shard takes 95.2% of the cycles instead of 97.1%. Four
shards take one lookup per cycle at depths 4 and 8.

Stash hand-off
~~~~~~~~~~~~~~

The walker holds its entry in motion in the carry register, which every
lookup compares in the cycle in which it presents its read address. The carry
register changes at the same edge as the macro write that places or removes
its entry, so at every read a present key is in a macro, in the carry register
or in the stash. When a walk reaches the walk limit, the shard reports the
entry, the top writes it into the stash entry that it reserved when the walk
started, and sends a marker down the lookup path of that shard. The carry
register keeps the entry until the marker reaches the read stage, so every
lookup that searched the stash before the write still finds it there, and the
insert responds only after that release. The marker rides only on an item
whose stash compare ran in or after the first cycle in which the entry is
visible. An item that waits in the compare register when the marker is
requested therefore goes without it, and the marker takes the next item or
goes alone.

Partition boundary
~~~~~~~~~~~~~~~~~~

Every signal between the west column and a shard passes exactly one register
in the strip next to that shard, so each flight to or from a partition pin is
one registered hop. The strip registers hold the seeds and the walk limit, the
update and its abort, the walk request and its answer, the report, the lookup
ready flag and the shard's reset. The configuration values change only while
the table is empty and every update is idle, but they are registered like the
rest rather than covered by a multicycle exception.

The command path therefore sees each shard one cycle later in both
directions. It clears ``update_valid`` on the delayed ready, and the walker
leaves idle as it accepts, so a repeated valid is never taken twice. It
answers each walk request once and clears that mark only when the request
falls, so the longer loop gives no second grant. In the west column the stash
and the command issue register the reports and walk requests once more before
they decode them, so a command responds, and a walk is granted, two cycles
after the shard raised its report or request. The strip holds a spilled entry
until the shard's next report, which cannot come before the marker, so the
stash reads the entry a cycle late without losing it.

Commands and re-inserts
~~~~~~~~~~~~~~~~~~~~~~~

Commands enter a four-entry issue window in command order, and a command
issues when its shard has no update outstanding and no earlier command in the
window is for the same shard. A busy shard therefore holds up only its own
commands. A stash re-insert counts as a command of its shard. A command
searches the stash only when it issues, so it sees every spill and every
re-insert that came before it. A configuration write or counter read issues
only as the oldest command, once every earlier command has responded and no
update is outstanding. Responses leave in command order.

An insert asks for a stash entry only when all four of its slots are occupied
and it must walk. The top grants an entry if one is free and fewer than 5 are
held for that shard, and otherwise refuses, so the insert is rejected before
anything moves. Without the limit of 5, the fullest shard's spills filled the
whole stash and every walk in the other shards was refused. A re-insert that
reaches the walk limit sets its entry aside until a delete completes in its
shard. A re-insert in progress ends at its next move once a command has
waited 32 cycles for its shard, and its entry is tried again at once.

At 85% load the walk is long. A model of one shard in Python with random-walk
victims gave a mean of 7 to 11 moves and a spill rate per insert of 0.9% at
85%, 2.5% at 88% and 3.6% at 90% load, and the shards' loads spread by a few
points around 85%. The walker therefore moves an entry every 2 cycles. One
operation writes the entry in hand over the victim and reads the victim's
alternate bucket in the other sub-table, because those are different macros,
and the next cycle decides from the macro outputs directly.

Clocks, reset and test
----------------------

``clk`` (1.190 GHz, timed at 0.840 ns) and ``test_clk`` (800 MHz) enter at
the southwest corner into one clock mux, which ``test_mode`` switches. Its
output is the root clock. A two-bit phase counter on the root clock and four
group clock gates (ICG cells with their test enable tied to 0, and enable =
not test_mode or reset asserted or phase = g) make four group clocks. In functional mode every
group clock is the root clock. In shift mode group g is ``test_clk`` divided
by four, rising on test-clock edge g, so the groups switch 1.25 ns apart.

======= =============== ================================================
Group   Partition       Top quarter
======= =============== ================================================
0       ``u_shard0``    ingress, dispatch lane 0
1       ``u_shard1``    stash, dispatch lane 1
2       ``u_shard2``    reorder, dispatch lane 2
3       ``u_shard3``    command path, configuration, dispatch lane 3
======= =============== ================================================

Clock budget
~~~~~~~~~~~~

Insertion delay is measured flat from the clock port to every register and
macro clock pin, at most 595 ps for ``clk`` and 714 ps for the shift clocks,
with skew within 100 ps. The farthest partition clock pin (``u_shard3``) is
about 540 um from the corner. The budget is 370 ps from the port to a
partition pin and 200 ps inside the partition, which leaves 25 ps. The spine
uses LVT clock cells, SLVT repeaters of x12 or x16 on M6 and M7 with a
double-width rule, and no detour. The top's own registers are balanced to the
partitions' registers.

Reset
~~~~~

======================================== ==============================================
Item                                     Value
======================================== ==============================================
minimum ``rst_n`` low time               4 root clock cycles
synchronizer                             2 flops, asynchronous assertion, on the root clock
distribution                             1 register next to each partition and unit
macro clear                              256 cycles, all four macros of a shard in parallel
ready after release                      at most 270 cycles
======================================== ==============================================

Only the reset synchronizer has an asynchronous clear. Every other register
has a synchronous reset or none, because ASAP7's scan flops have no reset pin.
Four cycles cover the synchronizer's two stages, the distribution register and
one cycle of the synchronous reset itself. The clear writes 0 to every row,
which makes every entry invalid, and every ready stays 0 until it ends. A
reset drops every request and command in progress without a result or
response. The distribution registers keep their own hierarchy in synthesis,
because the equal registers of one group clock would otherwise be merged into
one that drives a west column unit and a far partition from a single place.

Scan
~~~~

The design has full scan, with 32 chains in four groups. Chain ``8g+i`` runs
from ``scan_in[8g+i]`` through the top quarter's segment and chain i of
partition g to ``scan_out[8g+i]``. No chain crosses groups, because a hop
into a group that shifts later would lose a bit. Every scan output is ANDed
with ``test_mode``. The registers outside the chains are the reset
synchronizer, the phase counter and the scan enable register.

``scan_enable`` is registered on group 0's clock beside the scan ports, and
the register's output ANDed with ``test_mode`` drives every scan enable, every
functional clock gate's test enable and the macro deselects. That net has
1.25 ns to reach group 1, 2.5 ns to group 2, 3.75 ns to group 3 and 5 ns to
group 0. Groups 1 to 3 therefore change between shift and capture one frame
before group 0.

In test mode ``rst_n`` is released synchronously to ``test_clk``, timed at the
synchronizer like a scan input, so the phase counter starts on a known edge.

Floorplan
---------

::

   +------------+-----------------------------------------------+
   |            |  north strip: lanes 1 and 3, buses, clock      |
   |  west      +----------------------+--+---------------------+
   |  column    |  u_shard1 (MX)       |12|  u_shard3 (MX)      |
   |  ingress,  +----------------------+--+---------------------+  12 um
   |  reorder,  |  u_shard0 (R0)       |12|  u_shard2 (R0)      |
   |  stash,    +----------------------+--+---------------------+
   |  command,  |  south strip: lanes 0 and 2, buses, clock      |
   |  clocking  |                                                |
   +------------+-----------------------------------------------+
    clk and test_clk at the southwest corner

================================ ============== ==================================================
Item                             Size (um)      Derivation
================================ ============== ==================================================
partition                        115 x 94       54% start utilization from the synthesized cell
                                                area (``flow/shard/die_size.tcl``), 4:3 at most;
                                                84 um macros and an 8 um port strip set the height
logic column of a macro pair     14             the compare and hit registers of one sub-table;
                                                the walker sits between the two pairs
channel between partitions       12             the requirement's maximum
strip                            28             630 nets at the column on M4 and M6
                                                (20.8 + 15.6 tracks/um) at 60% use
west column                      120            ingress, stash, reorder, command queue, clocking
top                              386 x 257      120 + 2 x 125.7 + 12 + 2; 2 x 28 + 2 x 94.2 + 12, from the partition's abstract (``flow/siamang_ct/die_size.tcl``)
================================ ============== ==================================================

The four macros of a partition stand upright in two facing pairs, one pair
for each sub-table. The left macro of each pair is mirrored so that the pins
of both face the logic column between them. Every partition port is on the
south long edge, with the queue, the head register and the answer logic in the
strip along it. The partition starts at 54% utilization, measured as cell area
over the core area less the macros and their halos. The macros fix the height
at 94 um, and at 54% the logic of the specification (about 12,000 cells, half
the first estimate) needs only 115 um of width, so the outline is 1.22:1
rather than 4:3. A 4:3 outline at that height would start near 42%.

The partitions sit back to back, 12 um apart in both directions. The south
row (R0) faces the south strip and the north row (MX) the north strip. Each
strip carries the broadcast lookup and update buses, two shards' answers and
reports, and its groups' clock branches, and holds those shards' dispatch
lanes and strip registers. The channels carry wires only. No partition pin
faces them, so soft blockages cover them, and any cell that placement or
repair leaves over a partition or in a channel is moved to the nearest edge
of the column or a strip, because global routing finds no track across a
partition. These sizes are first estimates, and the run
records give the sizes derived from each synthesis.

Power
-----

Partitions have M1 and M2 rails and M5 and M6 straps with their supply pins
on M6, and route signals up to M6. M5 straps cross each macro's M4 supply
pins. The top adds M7 straps and an M8 and M9 mesh fed from VDD and VSS bumps
that alternate on a 50 um grid (a checkerboard, first bump 25 um from the
origin), and routes signals up to M7. The M8 and M9 straps come in pairs
every 6.25 um, so that each bump pad covers straps of both nets, and an M7
pair stands over each partition's middle. Inside a partition, extra M5 pairs
cover the logic columns between the macros, where a regular pair can fall
in a macro's halo. The top's M5 and M6 straps stop 1 um short of each
partition's pin edges, so that wires into the partition pins can be spaced
from the strap ends.

The limit is 3% static drop per rail at 1.25 times peak power, so the drop at
the workload's own power may be 3% / 1.25 = 2.4%. It is shared as 1.6% for
the top (bumps to partition pins) and 0.8% for a partition (its pins to its
cells). SRAM power for the analysis is 3 mW per ``fakeram_256x128`` and 1 mW
per register file at full rate, and 0.1 mW each while deselected in shift.
The functional workload is lookups every cycle with walks that reach the walk
limit. The shift workload shifts random data at the shift clocks.

Memories
--------

====================== =========== ============== =============================
Macro                  Instances   Size (um)      Place
====================== =========== ============== =============================
``fakeram_256x128``    16          16.72 x 84.0   partition, 4 each
``fakeregfile_128x64`` 2           8.36 x 33.6    top, west column
``fakeregfile_64x64``  1           8.36 x 28.0    top, west column
====================== =========== ============== =============================

Each sits behind a wrapper (``sram_single_port``, ``sram_dual_port``). The
platform's register file models have the wrong ports and its table macro model
ORs each write into the old word, so the project has its own models of all
three with a plain write, in ``sim/``. No macro has a GDS, so each is a black
box in the decks. Their timing views are typical-only, and every figure that
rests on them is an estimate.
