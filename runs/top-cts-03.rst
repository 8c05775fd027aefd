top-cts-03: clock feeds repeated along the open rows
====================================================

``make -C flow top-grt`` at 8 threads with the partition views of
shard-eco-03 (``SHARD_VIEWS=.../shard/clock_eco``), flow of 8c6f0b5 (one
comment in ``clock_structure.tcl`` was reworded after the run). Synthesis,
floorplan and placement were run again because the partition's abstract was
newer than the copied floorplan. The run stopped after global routing, and
detailed routing was not started.

Cause
-----

In top-route-06 the placement estimate at the tree step put every gate and
tap within -10.9 to +9.3 ps of its target, but the routed top spread the
register clock arrivals over 169.7 ps at FF and 157.5 ps at SS. Each column
and strip feed stood in the middle of its registers' box and drove its taps
over one net of up to 434 um (``clock_column_3_registers_net``) that crossed
the partitions, and each branch crossed a partition in one 103 um stretch.
Where only M7 is free over a partition, the routed wire was much slower
than the M5 estimate, and wire delay stays the same from SS to FF while the
pads that balanced it get faster. From the tree step's estimate to the
routed database, single taps moved by up to 97 ps::

   tap middle, estimate to routed    FF                 SS
   clock_strip_3_registers_2         +95.5 ps           +97.1 ps
   clock_column_3_registers_1        -18.6 ps           -25.9 ps

Fix
---

The clock structure (``flow/siamang_ct/clock_structure.tcl``) now keeps every
structure wire in the rows where cells can stand: the column's east side,
the channels and the strips. Each branch runs from its gate down or up the
column's east side and along its strip to the partition pin, in five
BUFx16f SLVT stages (``CLOCK_BRANCH_STEP = 75``). Each feed stands beside
its source and reaches every gate and tap through BUFx12f repeaters every
40 um (``CLOCK_REPEATER_STEP``) on the shortest L or Z path that keeps off
the partitions. Taps whose paths share a stretch share its repeaters. A
register goes to the column or the strip feed by the shorter open path, and
gates behind repeaters are padded like the others. All of this happens
before the local trees and the pads, so the balance sees it.

The balance still works at SS. A first run balanced the mean of SS and FF
(``CLOCK_BALANCE_CORNERS = slow fast``), which gave 39.2 ps of register
spread at FF and 68.4 ps at SS on the global routes, so it gained 3.5 ps at
FF for 14.1 ps at SS and a latest register 31 ps later. The tree step now
prints where the taps stand at FF too. From the log of the tree step::

   [INFO FLW-1115] clock structure: group 2 branch of 5 BUFx16f_ASAP7_75t_SL over 295.8 um to (311.87, 31.15) um, 614 column and 66 strip registers
   [INFO FLW-1123] clock structure: group 3 feeds repeated every 40 um, 19 BUFx12f_ASAP7_75t_L in the column and 1 in the strip
   [INFO FLW-1116] clock structure: clock_branch_2 partition pin at 378.0 ps after 0 pads, latest pin 369.5 ps
   [INFO FLW-1120] clock structure: clock_strip_0 latest tree at 621.7 ps (middle) after 0 pads, target 605.3 ps
   [INFO FLW-1121] clock structure: 122 gates and taps padded, -10.2 to 16.0 ps from their targets
   [INFO FLW-1124] clock structure: at fast the 122 gates and taps are -50.7 to -1.5 ps from their targets
   [INFO FLW-0961] post_cts: after legalization, func: slow setup -33.8 hold -16.8, fast setup 170.5 hold -38.6 ps, failing setup 5 hold 75, ...

Global routing ended without overflow (1,060,960 um of wire, against
1,067,644 um in top-route-06).

Results
-------

Register clock arrivals (7,605 registers) are taken as sign-off takes them,
midway between early and late, in the functional mode.
``flow/siamang_ct/report_clock_arrivals.tcl`` gives them by tap and by feed
for a database. Run it through the ORFS ``run`` target with ``ARRIVAL_ODB``,
``ARRIVAL_STAGE``, ``CORNERS='slow fast'`` and, for a routed database,
``ARRIVAL_PARASITICS`` set to its SPEF. On top-route-06's routed database it
reads the arrivals that sign-off read. Its worst hold at FF there is -66.4
ps, where sign-off read -59.8 ps. The global route's figures come from the
hook after global routing (``global_route_hook.tcl``), because a database
read back has no global routes.

=====================================  ==============  ==============  ==============  ==============
Functional mode                        top-route-06    top-route-06    top-cts-03      top-cts-03
                                       tree, estimate  routed          tree, estimate  global route
=====================================  ==============  ==============  ==============  ==============
registers at FF (ps)                   298.4 to 362.6  287.9 to 457.6  340.7 to 389.8  328.4 to 371.0
spread at FF (ps)                      64.2            169.7           49.2            42.7
registers at SS (ps)                   482.8 to 528.1  460.6 to 618.2  545.9 to 591.8  519.7 to 574.0
spread at SS (ps)                      45.3            157.5           45.9            54.3
tap middles moved from the tree, FF    \-              -18.6 to +95.5  \-              -28.0 to -2.4
tap middles moved from the tree, SS    \-              -26.1 to +97.1  \-              -31.6 to -0.6
partition pins at SS (ps)              280.4 to 291.7  317.6 to 326.7  341.3 to 350.3  321.9 to 330.5
worst setup at SS (ps)                 -37.0           -134.6          -33.8           -51.5
worst hold at SS / FF (ps)             -12.0 / -28.6   -53.6 / -66.4   -16.8 / -38.6   -14.2 / -35.8
register files at SS (ps)              499.5 to 518.8  522.8 to 528.5  561.7 to 568.9  549.7 to 560.1
register files at FF (ps)              314.3 to 327.2  317.8 to 356.8  349.5 to 368.8  339.2 to 355.0
pads, repeaters, branch buffers        476, 0, 16      \-              537, 72, 20     \-
instances after the tree step          51,612          \-              51,732          \-
=====================================  ==============  ==============  ==============  ==============

The widest clusters at global routing are the column's register taps in the
south strip (``clock_column_2_registers_3``, 201 registers, 537.2 to 569.8
ps at SS) and the clock gate
``u_command_path.u_command_issue.u_update_gate``, whose own tree spans the
column and the south strip (519.7 to 554.7 ps at SS, 28.4 ps wide at FF).
That gate also moved most from the estimate, by -28.0 ps at FF. The
partition pins at FF lie within 8.9 ps of each other.

By feed at global routing, with each gate under the feed that drives it:

================  ====  =========  ==============  ==============
Feed              Taps  Registers  FF (ps)         SS (ps)
================  ====  =========  ==============  ==============
clock_column_0    15    1,048      333.3 to 352.0  542.8 to 566.2
clock_column_1    25    1,325      332.6 to 351.1  530.7 to 559.5
clock_column_2    25    1,364      335.3 to 356.1  537.2 to 573.9
clock_column_3    23    1,379      328.4 to 363.0  519.7 to 573.1
clock_strip_0     10    842        349.4 to 371.0  543.7 to 571.8
clock_strip_1     7     547        346.2 to 361.3  543.3 to 560.9
clock_strip_2     7     547        353.1 to 364.7  543.1 to 557.0
clock_strip_3     7     549        350.0 to 360.9  539.3 to 553.6
clock_root        1     4          343.5 to 343.6  573.9 to 574.0
================  ====  =========  ==============  ==============

Against top-route-06 the estimate at the tree step starts later, because the
trunk and the branches are now estimated at single width (about 6 ps a
stage) and the branch has a fifth stage. The synthesis to placement took
9.5 minutes, the tree step 15.1 minutes (14.1 in the first run) at a peak
of 2.7 GB and global routing 18.8 minutes (13.5) at 3.3 GB.

Not checked
-----------

Detailed routing, extraction and sign-off were not run, so the figures
after global routing rest on its parasitics, and the FF hold misses of
top-route-06 are not known to be gone. The shift mode's clocks were not
measured. The latest register at SS (574.0 ps midway) is about 603 ps with
the 5% late derate, still over the 595 ps insertion limit. The strip feed
of group 0 reaches its farthest taps (a register beside the clock mux and
the command queue's register files) 16.4 ps after its target with no pads
left to take out. The column registers that placement put in the south
strip were left where they are.
