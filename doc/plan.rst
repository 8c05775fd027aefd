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
dispatch lane (x4)    queue credit counter, dispatch register, marker, strip answer register
reorder               four return buffers of 8 answers, grant, reorder buffer
                      (``fakeregfile_64x64``), done flags, bypass, result register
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
the partition's size most. It may be set from 4 to 12 and is set to 12.

The requirements estimated 23,000 cells per partition and 17,000 in the top's
own logic. The first synthesis gave 11,893 cells a partition at depth 12
(size-01), the largest depth allowed and so the nearest to the estimate, and
33,869 cells in the top's own logic (top-place-02). The estimate left out
three parts of the top: the strip registers, which make every flight between
the west column and a partition a registered hop, the return buffers, and
the stash's two 112-bit compare ports, one for lookups and one for commands.
About 11,900 cells a partition and 34,000 in the top are therefore the
planned sizes. Nothing is added to reach the estimate and nothing is cut to
meet it. The counts of later syntheses are in the run records.

Pipeline
--------

============ ================================================ ===========================================
Cycle        Stage                                            Place
============ ================================================ ===========================================
1            request register                                 top, west column
2            hash, tag, stash compare                         top, west column
3            compare register, slot, credit check             top, west column
4            dispatch register                                top, strip next to the shard
5            queue write, or head register when empty         shard, port edge
6            macro read, carry compare                        shard
7            key compare of macro data, hit register          shard, column between a macro pair
8            handle select, answer register                   shard, port edge
9            strip answer register                            top, strip
10           return buffer write, grant                       top, west column beside the reorder buffer
11           grant register, reorder write or bypass, merge   top, west column
12           result register                                  top, west edge
============ ================================================ ===========================================

The latency without contention is 12 cycles against the limit of 14. Every
flight between the west column and a strip is a register-to-register hop
with repeaters and no logic, in both directions, so no signal crosses the die
and comes back in the same cycle. The four return buffers therefore stand in
the west column next to the reorder buffer, where the grant, the pop and the
stash merge are local. In the first routed top the return buffers stood in
the strips, the grant's pop went back to a far strip in the same cycle, and
the reorder buffer's answer registers missed setup by 738.7 ps at SS
(top-route-03).

The stash compare has a cycle of its own, because the 112-bit compare of
eight entries and the credit check of the far lanes do not fit into one
cycle together. The reorder unit registers the granted answer before it
decides between the buffer and the bypass, and a skid register at the result
link keeps ``result_ready`` away from that decision.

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

Two credit loops keep every item and every answer. Queue credits
(``REQUEST_QUEUE_DEPTH`` + 1, the queue and the head register) are counted in
the dispatch lane. They are taken when an item or a lone marker enters the
dispatch register and come back from the head register in one registered
hop (``answer_credit``), 4 cycles after the take. Return credits are counted
in the shard, 8 for the 8 places of its return buffer in the west column. The
head register passes a lookup to the read stage only while a return credit is
free, and the column returns one through the strip
(``lookup_return_credit``) when the reorder unit takes an answer from that
buffer. A lone marker takes no return credit, because it gives no answer.

A return credit comes back to the shard's count 8 cycles after the read
without contention: the answer register, the strip answer register, the
return buffer, the grant, the credit registers in the column and in the
strip, and the count. Eight places therefore keep one answer per cycle for
each shard. The reorder buffer has one write port while up to four shards
answer in the same cycle, and ``answer_*`` has no ready, so the return buffers,
not the ingress, absorb the answers that meet there. The request queue then
fills whenever the return path or the walker holds a shard back, every queue
entry is reachable, and a lookup to a shard that has room never waits behind
one that has none for longer than the in-order ingress requires. In the first
full pass the return credits were taken at dispatch, which bound each lane to
10 items in flight, so the queue never held more than 2 of its 12 entries
(function-04).

The request queue fills to its last entry only when the shard's head is held
for four or more cycles in a row. Of the lane's 13 queue credits, five stay
outside the queue at one item per cycle: the head register, the dispatch
register, the ``answer_credit`` register and the two credits that the ready
flag keeps in the counter. The queue therefore holds 8 entries in steady flow
and one more for each cycle without a grant. A held ``result_ready`` does not
hold a shard, because the reorder unit pops every return buffer into its 64
slots and the ingress stops at 64 outstanding. It is the walker that holds a
shard back for several cycles.

The memory arbiter gives lookups the macros first and serves the walker once
it has waited 32 cycles. After that urgent grant it keeps lookups off the
macros for three more cycles, which covers the walker's CHECK cycle, its next
read, move or write, and the CHECK after a move. Each urgent grant therefore
holds the head for four cycles, and a flood of lookups to a walking shard
fills its queue to all 12 entries (function-08). A lookup in the head
register that holds a return credit waits at most four cycles for the walker,
outside the table clear and scan shift, because the walker's wait count
starts again from 0 when the hold ends. A flood of lookups to a walking shard
keeps 32 of every 36 cycles, 89% of its rate, against 97% when the urgent
grant lasted one cycle. The walker gets two operations for each wait, so the
walk of the queue_fill case (63 moves under a flood) takes 1,222 cycles
instead of 2,212. An insert or delete that needs one read and one write now
waits 32 cycles once, not twice. With the one-cycle grant the queue peaked at
9 of 12, and a trace of the queue_fill case showed 72 held cycles during the
walk, each alone (function-05).

The reorder unit takes one answer per cycle from the four return buffers,
round robin from the buffer after the one it took last, so a waiting answer
is passed over by at most three grants to other buffers. Until function-08 its
priority compare was signed, which gave the order L+3, L, L+1, L+2 after a
grant to L, and an answer waited up to 66 grants in the bench.

The routed databases of the partition (shard-eco-03) and the top
(top-route-07) were built from the RTL before function-08 and must be
rebuilt with the new arbiter and reorder unit.

A lookup waits in cycle 3 until its lane is ready. The lane registers its
ready flag from the next queue credit count, and the ingress and the lane
each keep one more register of that flag. Both take the same decision from
equal registers in the same cycle, so the stall of the ingress never waits
for a flight from the far strip. Because the flag is a cycle old when it is
used, it is set only while two or more queue credits remain, which costs one
credit. At depth 4 the 5 queue credits just cover the loop, and the workload
run gives a lookup rate of 100% at depths 4 and 12 (function-05).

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
ready flag, the answer, the return credit and the shard's reset. The configuration values change only while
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
reaches the walk limit sets its entry aside until a delete removes an entry
from the table of its shard or a configuration write changes the walk limit.
A re-insert in progress ends at its next move once a command has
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
not test_mode or reset asserted or phase = g) make four group clocks. In
functional mode every group clock is the root clock. In shift mode group g
is ``test_clk`` divided by four, rising on test-clock edge g, so the groups
switch 1.25 ns apart. Group g clocks partition g and a quarter of the top's
flops.

======= =============== ==============================================================
Group   Partition       Top quarter
======= =============== ==============================================================
0       ``u_shard0``    ingress, command queue, lane, strip and return buffer 0
1       ``u_shard1``    stash control and entries 0 to 5, lane, strip and return buffer 1
2       ``u_shard2``    reorder, response order, counters, stash entry 6, lane 2
3       ``u_shard3``    command issue, stash entry 7, lane, strip and return buffer 3
======= =============== ==============================================================

Each quarter holds a quarter of the top's flops within 5%. The stash entries
and the command path are split across the group clocks by entry or unit,
because whole units would unbalance the groups. In the first routed top the
quarters held 1,253 to 2,724 flops, so the chains ran from 532 to 718 flops
(scan-01). After the split, synthesis gives 1,894, 1,876, 1,915 and 1,932
flops (a spread of 1.48%, ``scripts/group_flops.sh`` at commit 575ed52).

Clock structure
~~~~~~~~~~~~~~~

The clock is a designed structure, placed by the project's own script, and
the tree builder builds only the local trees under it. The mux stays at the
corner beside the clock pins. One trunk carries the root clock up the
column's east side to where the horizontal channel between the partition
rows meets the column, about 244 um of route from the port. The phase
counter and the four group gates stand there. Each gate drives its own
branch down or up the column's east side and along its strip to its
partition's clock pin in the middle of the port edge, in five BUFx16f SLVT
stages 75 um apart, the nearer branches padded to match the farthest.
Every structure wire stays over rows where cells can stand, because a wire
that crosses a partition can only use M7 there and routes much slower than
the tree step's estimate.

Below each gate a column feed and a strip feed stand beside the branch, and
every register goes to the one with the shorter open path. Each feed reaches
its clock gates and its register taps (one tap per 60 um tile) through
BUFx12f repeaters every 40 um along paths that keep off the partitions, and
taps that share a stretch share its repeaters. The tree builder then builds
a tree under each tap, and the script pads every gate and tap so that the
middle of its tree meets the partition pin's latency plus the middle of the
partition's own insertion at SS, less 15 ps because the view's middle
stands about 10 ps above the flat one (top-cts-04). In the first routed top the tree builder alone gave
1,076.3 ps of flat insertion and 313.7 ps of skew at SS (top-route-03).
Feeds that drove their taps over one unbuffered net of up to 434 um spread
the routed register arrivals over 169.7 ps at FF and 157.5 ps at SS
(top-route-06). With the repeaters the spread on the global routes is
42.7 ps at FF and 54.3 ps at SS (top-cts-03).

Clock budget
~~~~~~~~~~~~

Insertion delay is measured flat from the clock port to every register and
macro clock pin, at most 595 ps for ``clk`` and 714 ps for the shift clocks,
with skew within 100 ps. The limits hold at SS with the 5% late derate on
the clock path, so the nominal insertion may be at most 595 / 1.05 = 566 ps.
The farthest partition clock pin (``u_shard3``) is about 532 um of route from
the port.

=============================================== =========
Part of the ``clk`` insertion, nominal at SS    ps
=============================================== =========
port to a partition clock pin                   360
partition pin to its registers and macros       190
margin                                          16
total, 566 ps nominal and 594 ps derated        566
=============================================== =========

The trunk uses four SLVT INVx8 inverters and the branches SLVT BUFx16f,
behind an SLVT mux and SLVT group gates, on M6 and M7 with a
double-spacing rule (a double-width rule broke the rectangle-only rule of M4
and M5 in top-route-06), and no detour. No column register is
more than about 490 um of route from the port, so the column's local trees
are padded rather than stretched. Below the gates each group's path is its
own for about 290 ps, and the derate on that part takes about 30 ps of the
100 ps skew between groups.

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
one cycle of the synchronous reset itself. Every group gate is open while the
synchronized reset is asserted, so in test mode the same four edges reach
every group. The test-mode minimum and the number of test clocks from the
release to the first group 0 edge are derived in the Siamang-CT interface,
section Test mode. The clear writes 0 to every row,
which makes every entry invalid, and every ready stays 0 until it ends. A
reset drops every request and command in progress without a result or
response. The distribution registers keep their own hierarchy in synthesis,
because the equal registers of one group clock would otherwise be merged into
one that drives a west column unit and a far partition from a single place.

Scan
~~~~

The design has full scan, with 32 chains in four groups, eight chains of
equal length within 5% in each. Chain ``8g+i`` runs from ``scan_in[8g+i]``
straight into chain i of partition g, and from the partition's
``scan_out[i]`` through the top quarter's segment to ``scan_out[8g+i]``.
Every partition input therefore keeps the connection that the RTL gives it,
and stitching changes only the top's own flops. With the top's segment ahead
of the partitions, 33 partition inputs differed from the RTL in equivalence
and in the RTL proof (top-route-03). No chain crosses groups, because a hop
into a group that shifts later would lose a bit. Every scan output is ANDed
with ``test_mode``. The registers outside the chains are the reset
synchronizer, the phase counter and the scan enable register.

``scan_enable`` is registered on group 0's clock beside the scan ports, and
the register's output ANDed with ``test_mode`` drives every scan enable, every
functional clock gate's test enable and the macro deselects. That net has
1.25 ns to reach group 1, 2.5 ns to group 2, 3.75 ns to group 3 and 5 ns to
group 0. Groups 1 to 3 therefore change between shift and capture one frame
before group 0.

In test mode ``rst_n`` is released synchronously to ``test_clk``. Shift mode
times the release at the synchronizer as an input with 40% of the test clock
period (500 ps), so the phase counter starts on a known edge on every chip
and at every corner.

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

================================ ================ ================================================
Item                             Size (um)        Derivation
================================ ================ ================================================
partition                        119.93 x 90.45   4:3 at 54% start utilization from the
                                                  synthesized cell area (``flow/shard/die_size.tcl``)
band under the macros            5.33             2 um halo, eight rows of port buffers and the
                                                  core margin, at least six rows
logic column of a macro pair     14               the compare and hit registers of one sub-table
walker column                    23               between the two pairs, the rest of the width
channel between partitions       12               the requirement's maximum, rounded down to the
                                                  M5 track and the row (11.97 and 11.88)
strip                            31               the crossing at the column, below
west column                      120              ingress, stash, reorder, command queue, clocking
top                              374.22 x 255.42  120 + 2 x 119.93 + 12 + 2 wide, 2 x 31 +
                                                  2 x 90.45 + 12 high, rounded up to 0.54
================================ ================ ================================================

The partition is 1.326:1 with 10,848 um2 and the top 1.465:1 with
95,583 um2, within the outline goals of the locked limits. The top's sizes
are read from the partition's abstract (``flow/siamang_ct/die_size.tcl``),
so they follow the partition when its cell area changes. The top is only
417 um2 under its area goal, which about 1% more cell area in the partition
would use up. If the partition grows, narrow the strips.

The four macros of a partition stand upright in two facing pairs against the
north edge, one pair for each sub-table. The left macro of each pair is
mirrored so that the pins of both face the logic column between them, and
the walker sits in the column between the pairs. Every partition port is on
the south long edge. The macros' 84 um height sets the partition's height,
so the band between the macros and the port edge is kept to the halo, a few
rows and the core margin. Those rows hold the port buffers and little else,
and the port nets climb into the logic columns, where the queue, the head
register and the answer logic are placed. With a 10 um band the 54% outline
was 115 x 94 um (1.22:1).

The partitions sit back to back, 12 um apart in both directions. The south
row (R0) faces the south strip and the north row (MX) the north strip. Each
strip carries the broadcast lookup and update buses, two shards' answers and
reports, and its groups' clock branches, and holds those shards' dispatch
and answer registers. The return buffers stand at the column's east side
next to the reorder buffer, so every answer crosses from its strip into the
column. The channels carry wires only. No partition pin faces them, so soft
blockages cover them, and any cell that placement or repair leaves over a
partition or in a channel is moved to the nearest edge of the column or a
strip, because global routing finds no track across a partition.
The command issue unit drives each update bus bit to the strips of both
rows from one register. Its repeaters form one chain a row, which runs
along the row when the register is in that row's strip, and else down or
up the column and then along the strip. The flow rebuilds a tree in this
form before global routing wherever placement's repair left one that
serves a row from the other row's strip.

Strip crossing
~~~~~~~~~~~~~~

The widest crossing of a strip is at the column's edge, where the traffic
of both of its shards enters. You can count it from the partition ports and
the top's registers. A bus that the top drives from one register (the
lookup and update buses, the configuration) crosses once for the strip.

=============================================================== ========
Nets crossing into one strip at the column                      Count
=============================================================== ========
lookup key, indices and tag, shared                             166
lookup valid, probe, marker, ready and return credit, per shard 2 x 5
answer valid, tag, hit, handle and queue credit, per shard      2 x 56
update opcode, key and handle, shared                           129
update valid, abort, ready and walk handshake, per shard        2 x 6
report valid, status, walk length, key and handle, per shard    2 x 137
configuration (two seeds, walk limit), shared                   38
resets and scan enable                                          4
scan chains into each partition and on to the top's segment     2 x 16
two group clock branches at double spacing                      6
total (tracks)                                                  783
=============================================================== ========

M4 and M6 give 20.8 and 15.6 tracks a micron. At 60% use the crossing
would need 783 / (0.6 x 36.5) = 35.8 um a strip. The die area goal of
96,000 um2 at a width of 374.22 um leaves less than 32 um a strip, so the
strips are 31 um, where M4 and M6 are 69% used and M2 (27.8 tracks a micron)
takes the rest. The routed layout of top-route-03 had 28 um strips and
carried 800 nets across the column's edge into the south strip and 680 into
the north strip, about a third of its wires there on M2, and its global routing
converged with no overflow. Check the global routing congestion of every new
top at the strips' mouths before you accept a change to the strips.

Power
-----

Partitions have M1 and M2 rails and M5 and M6 straps with their supply pins
on M6, and route signals up to M6. M5 straps cross each macro's M4 supply
pins. The top adds M7 straps and an M8 and M9 mesh fed from VDD and VSS bumps
that alternate on a 50 um grid (a checkerboard, first bump 25 um from the
origin), and routes signals up to M7. The M8 and M9 straps are 2 um wide
and come in pairs every 6.25 um, so that each bump pad covers straps of
both nets, and an M7 pair stands over each partition's middle. Inside a partition, extra M5 pairs
cover the logic columns between the macros, where a regular pair can fall
in a macro's halo. The top's M5 and M6 straps stop 1 um short of each
partition's pin edges, so that wires into the partition pins can be spaced
from the strap ends.

Each register file in the top has M5 straps of its own, four pairs across
the macro at a 2.16 um pitch, joined to its M4 supply pins and to the M6
straps above. With only the core's 5.4 um pitch one pair crossed the reorder
buffer's register file near one end, its pins were fed from there, and the
top's drop reached 2.64% (VDD) and 2.67% (VSS) at that macro against 1.6%
(top-route-03). Three M7 pairs over each register file, joined to the M6
straps and the M8 mesh, take its current up without a run along M6 to the
core's M7 pairs. Sign-off's power puts 7.5 mW on each register file at the
peak workload, and that run had left the reorder buffer's at 1.84% on VSS
(top-route-07, ir-02).

The rows between the command queue's two register files end 2 um from
each, and their rails reach the grid only through the M5 straps that fall
inside them. The core's M5 offset is therefore set so that a pair ends
0.2 um inside the rows' east end.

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
