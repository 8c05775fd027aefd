Siamang-CT integration
======================

Siamang-CT is the session table tile of the receive pipeline. You place it
as one hard block, ``siamang_ct``, with its signal pins on the south and west
edges and its supply taken from VDD and VSS bumps over the whole block. It
contains four placed copies of one hardened partition, ``shard``. The ports
and their behaviour are specified in the Siamang-CT interface, and the
implementation in the Siamang-CT plan.

The block is not signed off. Every measured figure on this page names the
run that produced it (records in ``runs/``). The views of this release come
from top-route-03 and shard-route-02, which were laid out before the changes
that the plan lists after the first full pass: the return buffers in the west
column, the return credits counted in the partition, the designed clock
trunk and branches, partition-first scan chains, balanced top quarters,
``rst_n`` timed in shift mode, the new outlines and the register file straps.
Where the changed design has not produced a figure yet, the tables say open.

Outline and pins
----------------

================================ ======================= ==============================
Item                             Planned                 Present layout
================================ ======================= ==============================
top outline                      about 376 x 248 um      363.96 x 256.5 um (top-route-03)
partition outline                about 120 x 90 um       115.0 x 94.2 um (shard-place-03)
signal pins, south edge          M5                      M5
signal pins, west edge           M4                      M4
pin pitch                        0.432 um (nine tracks)  0.432 um
================================ ======================= ==============================

The south edge carries, from the southwest corner eastwards, ``clk``,
``test_clk`` and ``rst_n`` (1.50, 1.93 and 2.36 um from the corner in the LEF
of top-route-03), then ``test_mode``, ``scan_enable``, ``scan_in``,
``scan_out`` and the command and response links. The west edge carries the
request link below the result link, centred on the block's half height. Place
the parser and action stage to the west and the slow-path block to the south.

Routing layers
--------------

=========== ================================ ================================
Layer       Inside the partitions            In the top
=========== ================================ ================================
M1, M2      rails                            rails
M2 to M6    signals                          signals (clocks from M4)
M5, M6      supply straps, pins on M6        supply straps
M7          none                             signals, supply strap pairs
M8, M9      none                             supply mesh, pairs every 6.25 um
=========== ================================ ================================

No layer is free over the block. The top routes signals up to M7, and M8
and M9 hold a dense supply mesh (2 um straps) under the bumps, so the
block's LEF obstructs M1 to M9 over its whole outline. Route your own signals
around the block.

Clocks
------

========== ============== ============================== =========== ================
Clock      Port           Frequency                      Mode        Enters
========== ============== ============================== =========== ================
clk        ``clk``        1.190 GHz (timed at 0.840 ns)  functional  southwest corner
test_clk   ``test_clk``   800 MHz                        scan test   southwest corner
========== ============== ============================== =========== ================

``clk`` and ``test_clk`` never run together. ``test_mode`` selects one of them
in a clock mux at the corner. In scan shift the block divides ``test_clk``
into four group clocks of 5 ns (``shift_clk0`` to ``shift_clk3``), so you see
only ``test_clk`` at the pin.

Insertion delay is measured flat from the clock port to every register and
macro clock pin, at SS with the 5% late derate.

========================== ========== ====================================== =========================================
Figure                     Limit      top-route-03 (tree builder only)       top-route-07 (designed tree, routed)
========================== ========== ====================================== =========================================
``clk`` insertion          595 ps     1,076.3 ps at SS, 734.5 ps at FF       619.5 ps at SS (fails)
``clk`` skew               100 ps     313.7 ps at SS, 231.5 ps at FF         87.1 ps at SS
shift clock insertion      714 ps     1,011.2 to 1,213.0 ps at SS            598.8 to 618.7 ps at SS
shift clock skew           100 ps     up to 274.5 ps at SS                   64.4 to 87.1 ps at SS
========================== ========== ====================================== =========================================

The right-hand column is flat across both levels with the partitions' own
trees (``scripts/measure.sh`` on top-route-07 and shard-eco-03). The latest
register is the command issue unit's entry 0 check register, 24.5 ps over
the limit, so ``clk`` insertion is open.

The port budgets below count from the mean clock arrival at the registers
behind the ports, so balance your clock to that mean. Sign-off holds those
registers within 42 ps of the mean (5% of the period), and its clocks check
passes on top-route-07.

Port budgets
------------

Each budget is the external delay that the block leaves to you, as an input
delay on an input or an output delay on an output, counted from the mean
clock arrival and with a minimum of 0 ps. The ready of each link has the
budget of its link. The block is timed with every input driven by
``BUFx4_ASAP7_75t_R`` and every output loaded with 10 fF.

=================== ================================== =============================================
Ports               Functional mode                    Scan shift
=================== ================================== =============================================
``request_*``       340 ps, ``clk``                    340 ps, ``shift_clk0``
``result_*``        380 ps, ``clk``                    380 ps, ``shift_clk2``
``command_*``       460 ps, ``clk``                    460 ps, ``shift_clk0``
``response_*``      420 ps, ``clk``                    420 ps, ``shift_clk2``
``scan_in``         held, 84 ps, ``clk``               2.0 ns (40% of 5 ns), the chain's group clock
``scan_out``        constant 0                         2.0 ns, the chain's group clock
``scan_enable``     held at 0                          2.0 ns, ``shift_clk0``
``rst_n``           asynchronous, at most 0.84 ns      500 ps (40% of 1.25 ns), ``test_clk``
``test_mode``       static 0                           static 1
=================== ================================== =============================================

In functional mode ``rst_n`` has no hold requirement, and its assertion
must reach the synchronizer within one ``clk`` period. The scan inputs
carry no data in functional mode, because the scan enable is 0. You should
hold them, for example at 0. They are timed with 10% of the period outside
the block, so that the wires to the north partitions (about 520 um) have
most of it.

Reset
-----

``rst_n`` is active low. Its assertion acts at once, and its release passes a
two-flop synchronizer on the root clock. There is one reset domain. In
functional mode hold ``rst_n`` low for at least 4 ``clk`` cycles.
``request_ready`` and ``command_ready`` are 0 at the second rising edge after
the assertion and at every later edge while ``rst_n`` is low, and every valid
and every ready is 0 at the third edge and later. A result or response can
still transfer at the first and second edges.

After the release each partition clears its table, and ``request_ready`` and
``command_ready`` rise no later than 270 cycles after the first ``clk`` edge
that samples ``rst_n`` high. The bench measured 261 cycles on the frozen RTL
(``reset_ready_cycles`` in the sign-off run of top-route-03). The changed
design has not been measured (open).

Scan test
---------

Every flop except the reset synchronizer, the phase counter and the scan
enable register is on one of 32 chains, eight in each of four shift groups.
Group g contains partition ``u_shard<g>`` and a quarter of the top's flops,
and chain ``8g+i`` runs from ``scan_in[8g+i]`` through chain i of partition
g and then through the top quarter's segment to ``scan_out[8g+i]``. Each
group shifts at 200 MHz on its own ``test_clk`` edge, so no two groups
switch together.

Run the test as follows:

1. Set ``test_mode`` to 1 and keep it there for the whole test. Start
   ``test_clk`` at 800 MHz. ``clk`` may stop.
2. Hold ``scan_enable`` at 0. Assert ``rst_n`` within 500 ps after a rising
   edge of ``test_clk`` and keep it low for at least 4 rising edges. While the
   synchronized reset is asserted every group clock passes every
   ``test_clk`` edge, so a 1 on ``scan_enable`` would shift all groups at
   800 MHz against budgets made for 200 MHz.
3. Release ``rst_n`` within 500 ps after a rising edge of ``test_clk``
   (edge R0). The synchronizer takes the release at R1 and R2, and every
   group is still clocked at both. R3 is the first edge that clocks group 0
   alone, and group g then shifts on edges R(3 + g + 4k).
4. Drive ``scan_enable`` within 2.0 ns after a group 0 edge. A register on
   group 0's clock samples it, so groups 1 to 3 change between shift and
   capture one frame before group 0.
5. Drive each ``scan_in[8g+i]`` and sample each ``scan_out[8g+i]`` within
   2.0 ns after an edge of group g. Every scan flop inverts once, so a chain
   of odd length gives its data inverted.

In top-route-03 the chains run from 532 flops (group 2) to 718 flops
(group 3), 19,888 flops in all, because the top's quarters were not balanced
(scan-01, top-route-03). In the changed design the chains of each group are
equal within 5%, and their lengths are open.

The hand-off file ``scan_chains_group<g>.txt`` lists each chain's flops in
shift order, nearest ``scan_in`` first, with the chain's length, its output
sense, its group clock and the group's ``test_clk`` edge.

Power and bumps
---------------

VDD and VSS bumps alternate on a 50 um grid over the block, a checkerboard
with the first bump 25 um from the block's origin in both directions and VDD
where the sum of the grid indices is even. A site is used only where its
16 um pad lies wholly on the block, which gives 35 bumps (18 VDD, 17 VSS) at
both the planned and the present outline.

==================================== ============ ============ ======================================
Workload                             Tile         Partition    Source
==================================== ============ ============ ======================================
peak functional, TT                  169.2 mW     31.0 mW      sign-off power, top-route-03 and shard-route-02
scan shift, 50% toggle               35.1 mW      3.81 mW      project script, top-route-03 and ir-01
==================================== ============ ============ ======================================

The peak functional workload is a lookup every cycle with walks that reach
the walk limit. The static drop limit is 3% per rail at 1.25 times peak
power, so 2.4% at the workload's own power, shared as 1.6% for the top and
0.8% for a partition. The drops add, because a partition's cells sit behind
the top's grid.

=================== ======= ========================== ========================== ================================
Level               Share   Functional (VDD, VSS)      Shift (VDD, VSS)           Run
=================== ======= ========================== ========================== ================================
partition           0.8%    0.55%, 0.57%               0.23%, 0.24%               shard-eco-03
top, as routed      1.6%    2.05%, 1.84% (fails)       0.99%, 0.76%               top-route-07
top, present grid   1.6%    1.28%, 1.30%               0.62%, 0.70%               ir-02, on top-route-07's layout
=================== ======= ========================== ========================== ================================

On the grid of the routed top the functional drop peaks at a clock
repeater between the command queue's register files (VDD) and at the
reorder buffer's register file (VSS). The present grid adds M7 straps over
each register file, moves the M5 straps so that those rows are fed from
both ends and widens the M8 and M9 straps. Rebuilt on the routed top's
layout, it peaks at the partitions' pins (VDD) and in the rows south of
the reorder buffer's register file (VSS). It has not been routed yet. The
top's functional figures are sign-off's own analysis at peak power
(170.5 mW). The other figures come from
``scripts/ir_drop.tcl`` at 0.7 V on the partition of shard-eco-03, the
routed top of top-route-07 and that layout with the present grid (ir-02).

Views
-----

``make handoff`` writes the views into ``build/handoff`` (``HANDOFF=folder``
for another place) from the routed databases and their sign-off runs, with
``MANIFEST.txt`` naming the run folder, the commit and the checksum of each
file. It stops when an input is missing, when a sign-off run was made on
another database, or when the top was judged with other partition views.

============================================ ==================================================
File                                         Contents
============================================ ==================================================
``<level>.gds``                              layout, with the macros as empty cells
``<level>.v``                                routed netlist
``<level>_<corner>.spef``                    parasitics as sign-off extracted them
``<level>_<mode>_<corner>.sdc``              constraints as sign-off read them, in ns and fF
``<level>_<corner>.lib``                     functional-mode timing model, library ``<level>_<corner>``
``siamang_ct.lef``, ``shard.lef``            abstracts
``scan_chains_group<g>.txt``                 chain order of shift group g
``ir-<top|shard>-<func|shift>.png``          static drop maps of the cell rails
============================================ ==================================================

======= ======= ============ =======================================
Corner  Supply  Temperature  Use
======= ======= ============ =======================================
SS      0.63 V  100 C        setup, insertion delay, the main view
TT      0.70 V  25 C         power
FF      0.77 V  0 C          hold
======= ======= ============ =======================================

Each Liberty view is written in an OpenROAD session of its own, with only
its corner loaded, from constraints without driving cells, because a timing
model counts the port driving cell into every arc. The kit has one set of RC
rules, so the three SPEF files are the same extraction. The SDC files have no
``set_units`` line, so set the command units to ns and fF before you read
them into a tool whose Liberty counts in ps. The macros have typical-only
Liberty views, derated by 10%, so every timing view is an estimate.

Known limits
------------

- When every lookup selects one shard and that shard has commands waiting,
  the lookup rate falls to about 32/36 (89%) and the shard's inserts slow
  down. The bench's ``single_shard`` run gives 89.53% of lookups and 17.19%
  of inserts (function-08). A lookup waits at most four cycles for the walker.
- The insert rate at 85% load misses its target of 99%. It is measured from
  a table filled to 3,481 entries, over a window of 8,192 cycles with a
  lookup every cycle and one insert and one delete every 32 cycles, as the
  share of the inserts offered in the window that respond with status 0 or
  1 within 500 cycles of the window's end. Over the bench's 32 stimulus
  seeds it is 91.80% at the lowest and 98.17% on average, and 13 of the 32
  seeds (41%) fall below 99%, while the lookup rate stays at 100%
  (function-09). The fullest shard of a random table sits near 88% load,
  where its walks are long and often spill, so it holds its 5 stash
  entries and its further walks are refused (bench-workload).
- Apart from the rule of section Reset, which holds in test mode with
  ``test_clk`` as the root clock, functional behaviour while ``test_mode`` is
  1 is not specified.
- The partition's views (shard-hold-10) hold the present RTL. The top's
  routed views (top-route-07) were built from the RTL before function-08,
  which changed the memory arbiter and the reorder unit's grant, and
  before the stash's retry after a walk limit change and the shift
  budgets of the command and response links on ``shift_clk0`` and
  ``shift_clk2``. The top on the present RTL is routed without violation
  (top-route-10), but misses func setup by 254.6 ps at SS and hold by
  7.3 ps at FF and has 850 slew pins. Its ECO stage was stopped in
  detailed routing (top-eco-10), and the update bus repeater trees behind
  the setup miss are now rebuilt ahead of global routing, so a new detailed
  route of the top and its sign-off must run before hand-off.

Open items
----------

These misses stand in ``signoff/pending``.

- The partition passes every check of its own sign-off but the locked
  aspect goal, whose figure names ``signoff`` does not measure. Its setup
  slack is +1.1 ps at SS, its hold +3.1 ps at FF and its port registers
  are within 38.7 ps of the mean clock arrival at SS and 39.9 ps at FF, so
  its margins are thin (shard-hold-09, repeated from an empty build folder
  in shard-hold-10).
- The routed top (top-route-07) misses setup by 115.0 ps at SS on 102
  endpoints in functional mode and by 3.6 ps on 2 in shift, hold by 7.4 ps
  at FF on 9 endpoints in both modes, and has 464 pins over the slew limit.
  Its 43 router violations and the 6 shorts that lvs finds lie in one patch
  at x 100 to 120 um, y 90 to 110 um. Its ECO stage was stopped in
  detailed routing (top-eco-07), so no repaired database exists.
- The top's functional drop at peak power is 2.05% (VDD) and 1.84% (VSS)
  against its 1.6% share as routed (sign-off's ir check, top-route-07).
  The present grid, rebuilt on that layout, reads 1.28% and 1.30% (ir-02)
  and waits for the next routed top.
- Clock insertion and skew, and flat timing across the levels, are given
  above where measured; the flat timing of the routed new top is in
  ``signoff/pending`` until it passes.
- The top's check of its levels stays open while the partition's own run is
  open.

The top's port register skew, clock-pin slew, output loads, structure and
every function check pass on top-route-07, which was built against the
final partition's views (shard-eco-03).
