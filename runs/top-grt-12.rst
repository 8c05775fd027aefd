top-grt-12: the top on the present RTL against the final partition views, to global route
=========================================================================================

``make -C flow top-grt SHARD_VIEWS=build/shard/results/asap7/shard/clock_eco``
at 8 threads with the RTL and constraints of 52fd496 (checkout 0008076),
against shard-hold-10's views. Synthesis to detailed placement had run in
the session before, and the build went on from the tree step. This is the
first top built against the final views with the stash's retry after a
walk limit change and the command and response budgets on ``shift_clk0``
and ``shift_clk2``.

Tree step
---------

::

   post_cts: after func hold repair, func: slow setup 5.4 hold -18.2, fast setup 177.1 hold -33.8 ps, failing setup 0 hold 94
   post_cts: after shift hold repair, shift: slow setup -409.3 hold -2.3, fast setup -101.9 hold -13.5 ps, failing setup 5 hold 1
   post_cts: after legalization, shift: slow setup -434.6 hold -2.3, fast setup -128.0 hold -13.5 ps, failing setup 5 hold 1, slew 86
   post_cts: after legalization, func: slow setup -35.5 hold -18.2, fast setup 135.0 hold -33.8 ps, failing setup 26 hold 94, slew 86

The shift miss is ``u_shard1/scan_enable``, read in a separate session on
``4_cts.odb`` (placement parasitics, SS)::

   u_clock_unit.scan_enable_q$_DFF_P_/CLK                        690.0
   ... _43704_ (NOR2x2, the AND with test_mode)                   869.6
   scan_enable_tree_1_14/Y  (x 264 um, y 228 um)                 1127.9
   rebuffer14097/Y                                        161.1  1432.0
   scan_enable_tree_0_246/Y                                      1472.7
   u_shard1/scan_enable                                          1663.0
   required (shift_clk1 at 1,250 ps, 350.2 ps to the pin,
   150 ps uncertainty, 226.6 ps setup in the view)               1264.6   -398.4

The enable tree (``flow/siamang_ct/scan_enable_tree.tcl``) clusters the
partition pins with the top's scan flops, so partition 1's pin hangs from a
leaf whose branch buffer stands in the north strip, and the path runs up
there and back. Group 1 has one 1.25 ns phase for that path and the
partition's own enable tree, which the view gives as 226.6 ps of setup.
top-place-07 saw the same endpoint at placement, and the repair after the
tree closed it then.

Global route and the repair hook
--------------------------------

The global route took 45 min (2,705 s) with 1,071,226 um of wire and no
overflow after 25 extra iterations. The hook's lines::

   before repair, shift, slow setup -181.0 hold -1.4, fast setup 126.8 hold -13.3, failing setup 1 hold 36, 399 slew
   before repair, func, slow setup -66.0 hold -16.8, fast setup 178.5 hold -33.6, failing setup 38 hold 150, 399 slew
   after repair_design, func, slow setup -257.5 hold -16.8, fast setup 49.1 hold -33.6, failing setup 132 hold 150, 53 slew
   after setup repair, func, slow setup -129.1 ...
   after legalization, setup_repair, func, slow setup -636.7 hold -17.6, fast setup -225.9 hold -34.2, failing setup 231 hold 154, 176 slew
   after the second setup repair, func, slow setup -63.8 ...
   after the sizing repair, func, slow setup -80.3 hold -17.6, fast setup 122.4 hold -34.2, failing setup 8 hold 161, 150 slew
   after legalization, final, shift, slow setup -208.2 hold 8.3, fast setup 101.1 hold 5.3, failing setup 1 hold 0, 150 slew
   after legalization, final, func, slow setup -80.3 hold 8.3, fast setup 122.4 hold 0.5, failing setup 8 hold 0, 150 slew

Hold is closed in both modes on the repair's routes (func +0.5 ps and
shift +5.3 ps at FF). Shift setup misses on one endpoint,
``u_shard1/scan_enable`` (-208.2 ps). Func setup misses on 8 endpoints,
all update key registers of strips 1 and 3 (-81.0 ps at
``g_strip[3].u_strip.shard_update_key[81]``, read on the held copy
``5_1_grt_before_hold.odb``)::

   u_command_issue.update_key_q[81]/CLK (late)               579.4
   wire9055/Y (BUFx16f, 6.5 fF)                     272.6   1037.6
   rebuffer13639/Y (BUFx12f)                        142.2   1218.0
   g_strip[3].u_strip.shard_update_key[81]/D                1380.5
   required (840 ps, capture clock 479.9 ps early,
   25.2 ps uncertainty, 30.6 ps pessimism removed)          1299.6   -81.0

The strip registers are not clocked early against their targets. Their
clock pins read 565 to 579 ps late and 479 to 490 ps early at SS, and the
column's update key registers 558 to 587 ps and 474 to 500 ps, so the 5%
derate on two trees that part near the root costs about 70 ps between the
column and a strip, and the pessimism removal returns 30.6 ps.

The data path takes the long way. The column register stands at x 8.8 um,
y 95.3 um and the strip 3 register at x 330.0 um, y 230.0 um, but the
repair's buffers on the bit's net run through the south channel first
(the cell locations, read from the database)::

   wire9056       (77.9, 95.3)     wire9054       (83.3, 158.2)
   wire17954      (112.8, 114.2)   rebuffer13638  (114.5, 187.4)
   wire9055       (197.0, 15.9)    rebuffer13637  (198.1, 233.6)
   rebuffer18528  (186.8, 24.0)    strip 3 D      (330.0, 230.0)
   rebuffer13639  (114.5, 92.9)

The 272.6 ps stage is the wire from x 112.8 um, y 114.2 um down to the
south strip's buffer, and the 142.2 ps stage the wire back up to the
column's edge, about 400 um of detour. The net feeds one register in each
strip, and the buffering chains the north strips behind the south ones
instead of branching at the column. This was read on this one bit; the
other 7 endpoints are bits of the same bus and were not traced.

The reroute step's full route (55 min, with 25 extra iterations as well)
and its choice::

   reroute: incremental routes, shift, slow setup -209.5 hold 8.3, fast setup 100.0 hold 5.3, failing setup 1 hold 0, 150 slew
   reroute: incremental routes, func, slow setup -81.0 hold 8.3, fast setup 122.3 hold 0.5, failing setup 8 hold 0, 150 slew
   reroute: full route, shift, slow setup -186.4 hold 8.3, fast setup 121.6 hold -11.5, failing setup 1 hold 1, 409 slew
   reroute: full route, func, slow setup -47.1 hold 8.3, fast setup 182.2 hold -11.5, failing setup 27 hold 3, 409 slew
   reroute: keeping the full route, worst setup -186.4 ps against -209.5 ps on the incremental routes

``scripts/hold_buffers.tcl`` on the repaired global route and shard-hold-10::

   RESULT hold buffers top 4.67% (3446 cells, 344.6 of 7385.2 um2)
   RESULT hold buffers shard 9.70% (3313 cells, 241.5 of 2490.5 um2)

The top's masters are 3,217 HB4xp67 (the tree step's ``repair_timing
-hold`` cells), 198 HB2xp67 and 30 HB1xp67 (the hook's ``hold_delay_grt``
cells) and one BUFx2.

A partition pin driver, tried on a copy
---------------------------------------

A separate session read a copy of the repaired global route, moved each
partition's ``scan_enable`` pin onto a BUFx12f of its own at the pin, fed
from the tree's root, and ran ``repair_design`` in shift (placement
parasitics, SS)::

   u_shard1/scan_enable, as built                        -398.8 ps
   the same, pin buffers from the root, before repair    -221.0 ps
   the same, after repair_design                         +109.7 ps, 11.6 ps slew at the pin
   u_shard0/scan_enable hold                             +393.1 ps

That step went into the top's ECO stage for a commit (e99fe4d) and was
taken out again (7a85641) once the tree step's own change was shown at
global route (top-grt-13).

Outcome
-------

The build was not detail-routed. The trial of the tree change
(top-grt-13), built alongside at 4 threads, reached the end of the hook
with func setup +5.1 ps and shift +175.7 ps at SS, so the tree step now
leaves the partition pins on the enable tree's root (ef94d76) and the top
is taken on from top-grt-13. The update key detour is not specific to
this build (top-grt-11 had the same bit path at -352.1 ps) and is not
fixed.

The start of the detailed route rebuilt the top from synthesis instead,
and was stopped in synthesis. The stamp that reruns synthesis on a changed
setting (``flow/siamang_ct/config.mk``) had been written again by analysis
sessions started with ORFS's ``make run`` directly, without the project's
``DONT_USE_CELLS``, so it differed from the flow's own settings. The
database dates were set back by hand and the build folder kept.
