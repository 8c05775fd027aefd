top-grt-14: the top's global route with the broadcast trees rebuilt
===================================================================

``make -C flow top-grt SHARD_VIEWS=build/shard/results/asap7/shard/clock_eco``
from top-route-10's tree step (RTL and constraints of 52fd496, partition
views of shard-hold-10), with the flow of bc3dd27, whose new
``PRE_GLOBAL_ROUTE_TCL`` rebuilds the update bus repeater trees that take
a detour (top-eco-10 gives the cause). Every stage before global routing
is top-route-10's, unchanged.

Broadcast trees
---------------

::

   broadcast: 44 nets to both rows keep their repeaters
   broadcast: 85 nets reach strips in both rows through 433 repeaters with a detour
   broadcast: 598 repeaters (BUFx12f_ASAP7_75t_L, every 100 um) in their place
   [INFO FLW-0971] clear_channels: moved 0 cells out of the partition area

No new repeater landed over a partition or in a channel, so the chains
keep to the column and the strips as planned.

Global route and the repair hook
--------------------------------

The global route took about 40 min, 1,039,048 um (top-grt-13: 1,074,884
um), with no overflow. The hook::

   before repair, shift, slow setup 184.6 hold 1.2, fast setup 423.0 hold -18.0, failing setup 0 hold 10, 263 slew
   before repair, func, slow setup -40.8 hold -16.3, fast setup 163.1 hold -31.5, failing setup 29 hold 132, 263 slew
   after repair_design, func, slow setup -127.2 ..., 23 slew
   after the second setup repair, func, slow setup 5.1 hold -20.3, fast setup 173.2 hold -35.3, failing setup 0 hold 161, 15 slew
   after legalization, final, shift, slow setup 181.0 hold 5.6, fast setup 419.7 hold 5.1, failing setup 0 hold 0, 13 slew
   after legalization, final, func, slow setup 5.1 hold 5.6, fast setup 173.2 hold -2.5, failing setup 0 hold 1, 13 slew
   func hold misses at SDFHx1_ASAP7_75t_L/D, 1, worst -2.5 ps with 31.3 ps of setup room at u_ingress.stage3_stash_handle[5]$_DFF_P_/D

The step took 1 h 38 min at 4 threads (5_1_grt), as in top-grt-13.

Full route
----------

The reroute step (the full route with half of M2 and M3 over the stash's
key compare) stopped on two overflowing gcells::

   M4             1376237        381660           27.73%             1 /  0 /  1
   M6              862748        220206           25.52%             1 /  0 /  1
   Total          7595401       1829346           24.08%             2 /  0 /  2
   [INFO GRT-0018] Total wirelength: 1161420 um
   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 18%
   [ERROR GRT-0116] Global routing finished with congestion.

Both lie in the west column at x 87.2 to 87.8 um, y 103.2 to 108.3 um,
beside the return buffers, with one track over capacity each
(``congestion_reroute.rpt``). top-grt-13's full route had no overflow
there. The chains to the other row run up or down the column from their
driver, and so add vertical demand in the column, which is the likely
cause; it was not checked net by net. No full route was written, so
``5_1_grt.odb`` is the repair's incremental route and no detailed route
was started.

======================== =================== ===================
SS unless named          top-grt-13          top-grt-14
======================== =================== ===================
broadcast nets rebuilt   none                85 of 129
repair's routes, func    +5.1 ps             +5.1 ps
repair's routes, shift   +175.7 ps           +181.0 ps
hold, FF                 -2.4 ps (1)         -2.5 ps (1)
slew pins                45                  13
full route               -57.6 ps, 428 slew  2 gcells overflow, not timed
======================== =================== ===================

The repair's routes time alike, since the hook repairs both to +5 ps; the
gain from the chains should show on the full and detailed routes, which
this run did not reach. Next: keep the chains' column legs off the return
buffers' rows (or let the full route take the 18% adjustment that the
router suggests there), route the full route again, and detail-route it.
