top-place-05: the top through global routing, resistance-aware
================================================================

``make -C flow top-grt`` at 8 threads in ``build/siamang_ct``, RTL of
13052ae, flow of b63cfcd, the partition views of shard-route-03
(``6_final``, one corner a session). Changes against top-place-04:

- the command queue's input gate loads on the registered ready;
- the scan inputs are timed with no outside delay in func;
- the clock branches, the column and strip feeds are SLVT like the trunk;
- the return fence is 22 um wide at 45% (was 18 um at 50%);
- global routing is resistance-aware with 10% critical nets.

Placement and tree
------------------

Placement repair ended at 0.0 ps in func and +7.3 ps in shift (placement
parasitics, SS). The north partitions' scan inputs no longer fail. The
partitions' clock pins now arrive at 305.1 to 316.1 ps (331.2 to 335.1 ps
in top-place-04) and the local trees at 537.5 to 562.9 ps against targets
of 546.5 to 557.4 ps::

   post_cts: after legalization, shift: slow setup -43.1 hold 10.0, fast setup 242.4 hold 8.4 ps, failing setup 1 hold 0, slew 46
   post_cts: after legalization, func: slow setup -15.7 hold -10.0, fast setup 182.6 hold -25.5 ps, failing setup 5 hold 52, slew 46

The tree step first stopped on a dummy load that the tree builder had put
on a leaf net (a buffer whose output drives nothing); the leaf move now
skips it.

Global routing
--------------

The first global route (stock layer assignment) converged with no overflow
after 23 extra iterations, but timing with its parasitics, in the project's
constraints at SS, fell far below the placement's::

   func, first route:   worst setup -808.1 tns -345150.5 failing 2093; hold -258.2 failing 277

The worst paths were the update bus from the command issue unit to the
north strips: three repeaters, and two stages of 603 and 639 ps of wire,
because the router had put most of the 400 um on M2 and M3 (46 and 36 ohm
a micron, against 12 to 20 on M4 to M7). With ``-resistance_aware
-critical_nets_percentage 10`` (``flow/siamang_ct/route.mk``) the route
converged with no overflow after 28 extra iterations (about 40 minutes),
moving wire from M2 and M3 to M6 and M7::

   layer usage, first route:  M2 33.1%  M3 27.4%  M4 29.9%  M5 19.9%  M6 22.3%  M7  8.0%
   layer usage, second route: M2 27.1%  M3 21.9%  M4 26.4%  M5 14.8%  M6 31.2%  M7 18.0%

   func, second route:  worst setup -89.5 tns -1337.2 failing 59; hold -20.5 failing 3
   shift, second route: worst setup 100.9 tns 0.0 failing 0; hold -9.9 failing 2

The remaining functional misses are logic paths in the column: the stash's
match select (-89.5 ps) and the ingress stage 3 stash handle (-67.5 ps),
a return buffer entry gate enable (-46.3 ps) and the command issue unit's
update gate enable (-28.3 ps). Its last overflow sat in the return fence
(x 93 um) until the 28th iteration, as in top-place-04, so the wider fence
did not help there. Detailed routing started from this database (top-route-04).

Detailed routing
----------------

``make -C flow top-final`` from this database at 8 threads (top-route-04)
started at 12:49 and had not finished when this record was written. Its
violations after each iteration, against top-route-03's::

   iteration        0        1        2       3       4       5
   top-route-04  36,168   15,674   14,543   5,822   4,381   3,655
   top-route-03  28,439    7,383    6,745   1,079     511     338

The iterations took 31, 44, 31, 30, 20 and 20 minutes. It converges far more
slowly than top-route-03, which needed 15 iterations and 2 h 49 min in all,
so it would probably not have ended clean within its 20 iterations. The run ends with the session, so its routed database is not
available; where its violations sit was not looked at.

Picture after the tree: ``pictures/top-place-05.png``.
