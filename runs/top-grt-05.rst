top-grt-05: the top on the new RTL against the closed partition's views
========================================================================

``make -C flow top-grt`` at 8 threads with the flow of commit 2b2a97d
(top-grt-04's repair hook with its HB1xp67 rounds and its list of hold
misses) and the partition views of shard-eco-08 (RTL of function-08), so
that every top stage from synthesis on ran again. The partition's LEF
differs from shard-eco-03's only in its obstruction outline (119.171 by
90.383 um against 118.854 by 90.077 um), which was enough to start the
top from its floorplan. The whole run took 93 min 30 s, the global route
stage 63 min 37 s.

Placement and tree
------------------

::

   place_repair: after repair, func, worst setup slack -3.4 ps, total -3.4 ps, 1 failing endpoints
   place_repair: after repair, shift, worst setup slack 41.9 ps, total 0.0 ps, 0 failing endpoints
   post_cts: after legalization, func: slow setup -51.8 hold -34.6, fast setup 149.5 hold -42.2 ps, failing setup 24 hold 127, slew 101
   post_cts: after legalization, shift: slow setup -127.8 hold 10.3, fast setup 109.8 hold 9.6 ps, failing setup 13 hold 0, slew 101

``scripts/column_fill.tcl``: the band's worst bin is 59.8% placed (PASS,
0 of 1,127 bins above 70%) and 69.8% after the tree, where the column's
worst bin is 89.3% at x 110 um, y 125 um, the channel mouth beside the
group gates (FAIL, 9 bins above 70%), as in top-grt-03.

Global route
------------

The global route converged after 24 extra iterations with no overflow,
1,076,964 um of wire and 22.21% of the resources in use. No incremental
route of the hook wrote a congestion report. The hook read::

   global_route_repair: before repair, func, slow setup -34.3 hold -35.5, fast setup 174.7 hold -42.9, failing setup 32 hold 148, 416 slew
   global_route_repair: after repair_design, func, slow setup -454.6 hold -35.5, fast setup -181.0 hold -42.9, failing setup 84 hold 150, 70 slew
   global_route_repair: after setup repair, func, slow setup -130.5 hold -35.5, fast setup 25.4 hold -42.9, failing setup 2 hold 149, 71 slew
   global_route_repair: after legalization, setup_repair, func, slow setup -347.7 hold -42.1, fast setup -79.4 hold -49.1, failing setup 184 hold 163, 160 slew
   global_route_repair: after the second setup repair, func, slow setup -28.3 hold -42.1, fast setup 126.3 hold -49.1, failing setup 11 hold 162, 160 slew
   global_route_repair: after legalization, second_setup_repair, func, slow setup -67.4 hold -42.1, fast setup 119.9 hold -49.1, failing setup 11 hold 162, 164 slew
   global_route_repair: after the sizing repair, func, slow setup -48.5 hold -42.1, fast setup 119.9 hold -49.1, failing setup 8 hold 162, 164 slew
   hold delay cells: round 1, 217 inserted, 7 kept or without setup room
   hold delay cells: round 1, 33 inserted, 44 kept or without setup room
   hold delay cells: round 1, 1 inserted, 43 kept or without setup room
   hold delay cells: round 1, 5 inserted, 0 kept or without setup room
   hold delay cells: round 1, 38 inserted, 5 kept or without setup room
   global_route_repair: func hold misses at SDFHx1_ASAP7_75t_L/D, 1, worst -4.2 ps with 28.5 ps of setup room at u_ingress.stage3_stash_handle[7]$_DFF_P_/D from u_command_path.u_stash.g_entry[1].handle_q[7]$_DFF_P_/QN
   global_route_repair: after legalization, final, func, slow setup -48.5 hold 14.4, fast setup 119.9 hold -4.2, failing setup 8 hold 1, 164 slew
   global_route_repair: after legalization, final, shift, slow setup 61.5 hold 14.4, fast setup 313.7 hold 5.0, failing setup 0 hold 0, 164 slew
   [INFO FLW-1132] clock arrivals: 5_1_grt, slow, 7605 registers, 514.6 to 553.7 ps, spread 39.2 ps

Hold now closes where setup leaves room: 294 delay cells took func hold
from -42.1 ps at SS and -49.1 ps at FF to +14.4 ps and -4.2 ps, with one
endpoint left (28.5 ps of setup room, under the 35 ps that the smallest
delay cell needs). Shift passes both ways.

Setup does not. The setup repair of the first global routes stopped at
-130.5 ps, and each legalization undid part of what the repair before it
had gained. The worst paths run from the column to strip 1 or strip 3
(update key and walk limit bits) on a chain of BUFx16f wire buffers, one
stage of which drives a long wire that the others do not::

   Startpoint: u_command_path.u_command_issue.update_key_q[80]$_SDFF_PN0_
   Endpoint: g_strip[3].u_strip.shard_update_key[80]$_DFF_P_
        1   68.9   19.4   41.8  713.9 v wire9097/Y (BUFx16f_ASAP7_75t_SL)
        2   32.8   63.5  364.0 1077.9 v wire9096/Y (BUFx16f_ASAP7_75t_SL)
        2   56.3   18.9   49.0 1231.5 v wire9095/Y (BUFx16f_ASAP7_75t_SL)
                                -48.5   slack (VIOLATED)

364 ps for 32.8 fF from a BUFx16f points to a long run on the lower
layers between buffers that repair set down over the partitions and
channel clearing took back to the partition edges. The layers of these
nets were not read. The same class of path set
top-route-07's routed slew (570.2 ps at the strip 3 update key registers)
and top-grt-04's worst path after legalization. The setup repair alone
does not converge on it, and 164 pins stay over the slew limit.

=========================== =============== ===============
Figure                      top-grt-04 b    top-grt-05
=========================== =============== ===============
partition views             shard-eco-03    shard-eco-08
func setup, SS              +5.3 ps         -48.5 ps, 8
func hold, FF               -13.1 ps, 115   -4.2 ps, 1
func hold, SS               +9.5 ps         +14.4 ps
shift setup, SS             +58.4 ps        +61.5 ps
shift hold, FF              +5.0 ps         +5.0 ps
slew pins over              67              164
hold delay cells            146             294
register clock spread, SS   75.4 ps         39.2 ps
=========================== =============== ===============

A fresh route of the final database
-----------------------------------

A side session read ``5_1_grt.odb``, read the functional constraints,
routed it again from scratch with the stage's settings and timed it with
the same estimates. It read -15.9 ps at SS in place of -48.5 ps, with the
strip 3 update key bit at +191.8 ps and the strip 3 walk limit bit at
+68.4 ps. The walk limit bit still rides the lower layers over most of
its length in that route::

   layers: wire13184/Y net net13182 pins 4 bbox 124.1 x 8.9 guides M1 4 M2 13 M3 14 M4 4
   layers: wire13183/Y net net13181 pins 5 bbox 129.6 x 1.4 guides M1 5 M2 12 M3 8 M4 1
   layers: wire18016/Y net net18013 pins 2 bbox 6.2 x 203.8 guides M1 2 M2 6 M3 2

The incremental routes of the hook therefore leave the repaired nets
worse placed in the layers than a full route with the final timing
does. The detailed router follows the guides of the last route, so the
stage should end with a full route of the final netlist, and the walk
limit and update key buses need the upper layers. Neither was run in the
flow.

What is open
------------

The top is not ready for detailed routing: func setup misses by 48.5 ps
at SS on 8 endpoints, the worst on the column-to-strip buses, and 164
pins are over the slew limit (not listed by net). The next step is to plan those buses as the clock
feeds are planned (repeaters placed along the open rows of the channels
and held there, with the nets on the upper layers) instead of leaving them
to repair and channel clearing. The band after the tree (89.3% at the
channel mouth) is still open as well.
