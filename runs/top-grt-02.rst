top-grt-02: repair at global route with its margins in ps
=========================================================

``make -C flow top-grt`` at 8 threads, flow of b7f002e, on the tree of
top-cts-03 (partition views of shard-eco-03). This is top-grt-01's hook
with the hold margin (5 ps) and the setup room for a delay cell (60 ps) in
the unit that the commands read; in top-grt-01 both were in effect zero.
Only global routing and its repair ran again (33 minutes, 3.8 GB).

The hook's own lines, global-route parasitics::

   global_route_repair: before repair, func, slow setup -51.5 hold -14.2, fast setup 172.5 hold -35.8, failing setup 47 hold 76, 480 slew ...
   global_route_repair: after delay cell round 2, 48 inserted, 36 kept or without setup room, func, ... fast setup 172.5 hold -3.7, failing setup 2 hold 14 ...
   global_route_repair: after legalization, first_repair, func, slow setup -23.5 hold 5.6, fast setup 171.3 hold -3.3, failing setup 2 hold 13, 6 slew ...
   global_route_repair: after legalization, second_repair, shift, slow setup 62.0 hold 12.2, fast setup 370.1 hold 5.1, failing setup 0 hold 0, 9 slew ...
   global_route_repair: after legalization, second_repair, func, slow setup -13.7 hold 12.2, fast setup 171.3 hold -3.3, failing setup 1 hold 11, 9 slew ...

==================================== ============ ============ ============ ============ =======
Run                                  func setup   func hold    shift setup  shift hold   slew
                                     SS (ps)      FF (ps)      SS (ps)      FF (ps)      pins
==================================== ============ ============ ============ ============ =======
before repair                        -51.5        -35.8        +68.3        -4.6         480
top-grt-01 (margins in effect 0)     -28.5        +0.2         +57.0        +0.2         3
top-grt-02                           -13.7        -3.3         +62.0        +5.1         9
==================================== ============ ============ ============ ============ =======

The 5 ps hold margin kept legalization from undoing the hold repair (the
second legalization moved 11 cells, up to 8.1 um), and setup gained 14.8
ps. 209 delay cells went in. The 11 endpoints that still miss hold at FF,
by up to 3.3 ps, had less than 60 ps of setup to spare, so no delay cell
went in front of them. After each second round of delay cells the
incremental timing read about -1,250 ps of setup, which the reload after
legalization did not confirm; it was not traced.

This database is the one to route. Its detailed route was started at 8
threads and stopped after its first pass, at the end of the session,
which read 29,921 violations (top-route-06 read 29,348 there). The routed
slack, the router's final violations and every sign-off check are still
open. The build cache keeps this database for the next run of
``make signoff``.
