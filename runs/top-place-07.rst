top-place-07: the band beside the return fence thinned at placement
===================================================================

``make -C flow top-place`` and ``top-cts`` at 2 threads in
``build/siamang_ct`` of this branch, RTL of 3922f5b, the partition views of
the routed partition's ``clock_eco`` variant, synthesis and floorplan
copied from the build of top-route-07. ``top-grt`` ran on the fifth trial
below and on the final flow. Global placement repeats at 2 threads: in the
first trial its fill in 1 um columns and the respread's count and distance
matched
top-route-07's own run at 8 threads. The figures for top-route-07 are read
from its databases of each stage.

Cause
-----

Every detailed-route violation of top-route-07 lay at x 109 to 112 um, y 94
to 109 um, in the rows between the return fence (east edge x 107.6 um) and
u_shard0 (x 120 um). Reading its databases stage by stage with
``scripts/column_fill.tcl`` and a cell-by-cell comparison:

- After global placement and the region hooks the band held 33% of cell
  area (x 107.6 to 118 um, y 60 to 130 um), no 5 um bin above 49%.
- ``repair_design`` then put 5,469 long-wire buffers on 1,238 nets, mostly
  straight across the partitions. The channel clearing set the 3,791 that
  lay over the partitions and channels down on the column's edge at x 117.5
  um, 1,102 of them (234 um2, BUFx6f and BUFx16f) between y 60 and 130 um.
  Their nets are the strips' report buses (report_key of all four strips,
  answer_tag, report_handle, answer_handle) and the dispatch key to the
  lanes. The band went to 67% at once, and 281% in the 5 um bin at the
  channel mouth.
- Legalization spread that pile west until it met the fence, whose rows
  non-members may not use. The band reached 69%, the 1 um columns beside
  the fence (x 108 um) and beside the partition's halo (x 114 to 117 um) 80
  to 87% over y 90 to 112 um, while the fence's own east 2 um stayed empty
  because its members are set out short of its edge.
- The tree added 78 hold buffers (HB4xp67) and clock buffers in the worst
  patch, and the band reached 79% (80% after global route repair).

A smaller share came from the respread: its bins were open when their centre
lay outside a region box, so a bin that the fence cut took cells on the
fence's side (19 um2 at y 88 to 121.5 um), and the legalizer pushed those
out into the same two rows.

Fix
---

``flow/siamang_ct/fill_bins.tcl`` holds the 2.7 um bins that the respread
used, now shared. A bin keeps only its part outside the macro halos, the
region boxes and any box the caller closes, and takes cells up to the fill
limit of that part.

- ``clear_channels`` sends each cell that it moves to the nearest bin
  beyond the edge under 50% fill, not to the edge itself (3,783 cells, 11.9
  um on average).
- Before the tree, it also moves the non-members that repair set down in a
  region box (858 at the resize step) to such bins. After the tree it
  leaves them to the legalizer, so that hold buffers stay beside their
  loads.
- The respread uses the same bins (2,272 cells, 9.4 um on average, was 8.4
  um).

Trials
------

All at placement with the same global placement, func and shift setup at
SS after placement repair and legalization:

========================================== ============= ============= ============ ============
Trial                                      band worst    sliding worst func setup   shift setup
                                           5 um bin (%)  5 um bin (%)  (ps)         (ps)
========================================== ============= ============= ============ ============
top-route-07                               98.8          99.9          +3.6         +22.6
spread at 55%, bins counted whole          68.3          79.6          +1.4         +45.7
spread at 50%, open part of each bin       62.4          74.1          +0.1         +22.1
and the respread on the open parts         60.4          67.4          +2.8         -26.5
and strays in region boxes join the fence  75.1          75.1          +4.9         +11.6
and strays moved to bins instead (final)   60.4          65.6          +1.4         -28.6
========================================== ============= ============= ============ ============

Adding the strays to the fence's group (fourth trial) made the legalizer
move fence members by up to 52.3 um (108,080 um in all, against 30,644 um
in top-route-07), with 40 bins of the column above 70%, so it was dropped.
Moving them out instead took the legalizer's total displacement to 7,181 um.

With the strays also moved after the tree (fifth trial), the hold buffers
stood 8.4 um from their loads on average instead of 5.2 um, so the final
flow leaves them to the legalizer after the tree. The final run's placement
is the fifth trial's.

The shift failure at placement is one endpoint, u_shard1/scan_enable, in
the last two trials. Its path runs from the clock unit up to the north
strip and back (scan_enable_tree_1_14 at x 264 um, y 228 um). A long-wire
buffer on it now stands 8 um further north than the edge that the old
clearing gave it, and the repair ends at -26.5 and -28.6 ps. The repair
after the tree times shift again.

Band and column fill
--------------------

``scripts/column_fill.tcl`` on each stage's database. The band is x 105 to
120 um, y 30 to 125 um; the column is x 5 to 120 um over the core's height.

====================================== ============= ============= ============= =================
Stage                                  band worst    sliding worst column worst  column bins
                                       5 um bin (%)  5 um bin (%)  5 um bin (%)  above 70%
====================================== ============= ============= ============= =================
global placement, old                  48.9          55.9          58.0          0
global placement, final                49.8          55.5          58.0          0
detailed placement, old                98.8          99.9          98.8          4
detailed placement, final              60.4          65.6          60.4          0
after the tree, old                    97.9          98.6          97.9          12
after the tree, final                  73.1          83.7          88.5          8
global route repair, old               97.8          99.1          97.9          13
global route repair, final             \-            \-            \-            \-
====================================== ============= ============= ============= =================

The final flow wrote no global route database (see below). The check
fails on top-route-07's global route database (exit 1, 13 of
1,127 bins above 70%, worst 97.9% at x 110 um, y 125 um) and on a missing
file (exit 2).

After the tree
--------------

Tree and repair of the final flow, SS and FF, placement parasitics, from
the post-tree hook's lines::

   post_cts: after legalization, shift: slow setup -123.5 hold 8.8, fast setup 193.7 hold 4.3 ps, failing setup 1 hold 0, slew 53 ...
   post_cts: after legalization, func: slow setup -50.5 hold -8.7, fast setup 171.2 hold -34.6 ps, failing setup 11 hold 87, slew 53 ...

=============================== ============ ============ ============ ============
Run                             func setup   func hold    shift setup  hold buffer
                                SS (ps)      FF (ps)      SS (ps)      to load (um)
=============================== ============ ============ ============ ============
top-route-07                    -33.8 (5)    -38.6 (75)   -106.1 (4)   5.2
fifth trial (strays moved)      -50.4 (9)    -35.1 (87)   -123.6 (1)   8.4
final                           -50.5 (11)   -34.6 (87)   -123.5 (1)   5.1
=============================== ============ ============ ============ ============

Endpoint counts are in parentheses. In all three runs the repair before
legalization read about +5 ps of func setup, and legalization took it down.
The last two runs read the same, so the strays do not explain their worse
func setup after the tree. Its paths were not read.

Eight bins of the column stay above 70% after the tree:

- x 110 um, y 165 um (88.5%), north of the reorder buffer's register file:
  repair buffers of the tree step, the register file's own tie cells
  (TIEHIx1) and hold buffers.
- x 110 um, y 125 um (86%), the channel mouth: the clock structure's pads
  beside the group clock gates, 31% of the bin.
- x 80 um, y 100 to 135 um (71 to 85%), beside the fence's west edge: hold
  buffers of the return buffers' registers, pushed out of the fence.
- x 110 um, y 90 and 105 um (71 to 73%), beside the fence's east edge.

Global route
------------

``top-grt`` ran twice: on the fifth trial, and on the final flow (ORFS's
``grt`` target on the final tree, inputs as the tree step had copied them).
The global route itself:

================ ========== ================ ============ ============== ========== ==========
Run              extra      wirelength (um)  layer usage  band guides    band nets  time
                 iterations                                (band areas)
================ ========== ================ ============ ============== ========== ==========
top-grt-02       19         1,060,960        21.79%       51.1           4,472      13:45 at 8
fifth trial      22         1,100,009        22.66%       41.1           3,670      18:12 at 2
final            12         1,065,410        21.89%       40.5           3,867      10:15 at 2
================ ========== ================ ============ ============== ========== ==========

The band for the guides is x 107.6 to 118 um, y 60 to 125 um, and the
figure is the area of the route guides of M1 to M7 over the band's area.
Overflow in the congestion reports every fifth iteration:

=============== ===================== ====================== ==============
Iteration       band (x 100 to 120,   column (x below 120    die
                y 60 to 130 um)       um)
=============== ===================== ====================== ==============
top-grt-02, 5   15                    21                     1,029
top-grt-02, 10  2                     2                      326
top-grt-02, 15  0                     0                      316
fifth trial, 5  0                     94                     478
fifth trial, 10 0                     16                     43
fifth trial, 15 0                     6                      6
fifth trial, 20 0                     0                      1
final, 5        0                     9                      72
final, 10       0                     1                      14
=============== ===================== ====================== ==============

The fifth trial's late overflow sat over the return fence (x 80 to 100 um,
y 100 to 140 um), where its strays had been moved out after the tree.

The repair hook, SS and FF on global-route parasitics:

=============================== ============ ============ ============ =======
Step                            func setup   func hold    shift setup  slew
                                SS (ps)      FF (ps)      SS (ps)      pins
=============================== ============ ============ ============ =======
top-grt-02, before repair       -51.5        -35.8        +68.3        480
final, before repair            -24.5        -34.7        +58.9        378
final, after setup repair       +5.7         -34.7        \-           15
final, after first delay cells  -163.4       -16.1        \-           26
final, after legalization       -163.4       -12.7        +48.2        22
=============================== ============ ============ ============ =======

In both runs the first round of delay cells (137 and 149) took func setup
down by 170 to 180 ps before any cell was moved, the reload after
legalization confirmed it, and the second setup repair then stopped with
``[ERROR EST-0104] inconsistent parasitics state``, so no global route
database was written and the fill after global route repair could not be
measured. top-grt-02 ran the same hook without either. Neither the delay
cells' setup loss nor the error was traced.

What was not checked
--------------------

The global route repair of the final flow did not finish, so its fill and
timing after global route repair are open, as is the detailed route. The channel
mouth (x 110 to 115 um, y 125 to 130 um) and the rows north of the reorder
buffer's register file still fill after the tree, with the clock
structure's pads and the register file's tie cells and repair buffers. The
ECO script calls the channel clearing too, so its new cells now go to bins
under 50% rather than to the edge; that was not run.
