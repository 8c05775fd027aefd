top-grt-04: the global route's repair finds its loss and runs to the end
=========================================================================

Three runs of the global route stage (``do-grt`` at 6 threads) on
top-grt-03's tree database (RTL of function-08, partition views of
shard-eco-03), each with a changed repair hook. The first global route
of each run repeats top-grt-03's to the tenth of a picosecond. Run b wrote
the first ``5_1_grt.odb`` of the top on the new RTL, with commit 2b2a97d's
hook less its HB1xp67 rounds and its list of hold misses.

Where the -204.5 ps came from
-----------------------------

top-grt-03 read -204.5 ps of func setup at SS after its first round of
hold delay cells and blamed the cells. Run a had no delay cell ahead of
the legalization, and read the same figure there::

   global_route_repair: after setup repair, func, slow setup 5.6 hold 0.0, fast setup 174.0 hold -31.5, failing setup 0 hold 64, 60 slew
   [INFO FLW-0971] clear_channels: moved 119 cells out of the partition area, 115 of them more than a bin past the edge, 8.4 um on average
   global_route_repair: after legalization, setup_repair, func, slow setup -204.5 hold -16.6, fast setup 61.1 hold -47.6, failing setup 38 hold 169, 75 slew

The setup repair judges its buffers where it sets them down, over the
partitions too, and channel clearing then moves them out. The worst path
after legalization is a strip 3 update key bit, where one wire buffer now
drives 53.9 fF of wire across the column::

   wire13970/Y (BUFx16f_ASAP7_75t_R)    cap 53.9 fF    slew 18.5 ps
   wire9239/Y  (BUFx16f_ASAP7_75t_R)    delay 413.5 ps
   g_strip[3].u_strip.shard_update_key[45]$_DFF_P_/D    slack -204.5 ps

So the delay cells cost nothing, and the +5.6 ps was never real. Side
sessions on the saved state, legalized, gave these readings of the same
cells. Routed afresh before any constraints were read, it read -426.1 ps,
probably because ``-critical_nets_percentage`` picks its nets from
timing that then had no clocks. Those routes read back from their guides
(``read_guides``) gave -11.8 ps, and placement parasitics -138.6 ps.
Routed again with the constraints read first, it read -21.8 ps. Only the
in-session reading after a route with constraints is used below.

EST-0104
--------

Run a then stopped in the second setup repair with EST-0104, as
top-grt-03 did. The estimator keeps a list of nets edited since its last
repair, fed by database callbacks that every ``estimate_parasitics``
registers again. The global route estimate leaves that list as it is,
and the next repair refuses to start while it holds a net. Only the
placement estimate clears it. top-grt-02 escaped because delay cells were
put in between, whose own repair command took the callbacks off before the
legalization. The hook's ``load_mode`` now estimates from placement and
then from the global routes, and no repair has stopped since.

Run b
-----

The hook now legalizes the setup repair's buffers, repairs setup again
with buffers, legalizes those, sizes once more, and puts in each round of
delay cells only after the round before has been legalized and routed,
with the setup room of every pin judged before the first edit::

   global_route_repair: after the second setup repair, func, slow setup 5.3 hold -16.6, fast setup 161.0 hold -47.6, failing setup 0 hold 169, 62 slew
   global_route_repair: after legalization, second_setup_repair, func, slow setup 1.7 hold -12.6, fast setup 164.9 hold -43.5, failing setup 0 hold 155, 61 slew
   global_route_repair: after the sizing repair, func, slow setup 5.3 hold -12.6, fast setup 164.9 hold -43.5, failing setup 0 hold 155, 61 slew
   hold delay cells: round 1, 107 inserted, 97 kept or without setup room
   hold delay cells: round 1, 39 inserted, 102 kept or without setup room
   hold delay cells: round 1, 0 inserted, 133 kept or without setup room
   global_route_repair: after legalization, final, func, slow setup 5.3 hold 9.5, fast setup 164.9 hold -13.1, failing setup 0 hold 115, 67 slew
   global_route_repair: after legalization, final, shift, slow setup 58.4 hold 9.5, fast setup 378.0 hold 5.0, failing setup 0 hold 0, 67 slew
   [INFO FLW-1132] clock arrivals: 5_1_grt, slow, 7605 registers, 482.8 to 558.2 ps, spread 75.4 ps

The stage took 42 min 35 s. The first global route used 22.03% of the
resources with no overflow (1,071,056 um). A congestion report written
during the hold rounds lists 8 gcells with an overflow of 1, in the
channel south of strip 0 (y 25 to 31 um). The call that wrote it had no
report file of its own, so which round it came from is not known. The
call now names its file.

=========================== =============== =============== ===============
Figure                      top-grt-03      run a           run b
=========================== =============== =============== ===============
func setup, SS              stopped         stopped         +5.3 ps
func hold, FF               stopped         stopped         -13.1 ps, 115
shift setup / hold (FF)     stopped         stopped         +58.4 / +5.0 ps
slew pins over              60 (estimate)   75              67
hold delay cells            88 (then stop)  none            146
=========================== =============== =============== ===============

Run c
-----

Run c added a slew repair (``repair_design``) after the second
legalization and HB1xp67 rounds with 35 ps of setup room. The slew repair
stopped OpenROAD with a segmentation fault at its first iteration, so the
slew repair was taken out again. The HB1xp67 rounds and the list of hold
misses ran in a test session on run b's database with placement
parasitics (the global route replaced by a stub), which added 95 and 13
cells and listed the misses left. That test shows only that the code
runs, not what it gains on the global routes.

What is open
------------

Hold at FF misses on 115 endpoints where the remaining pins have less
than 60 ps of setup room, and 67 pins stay over the slew limit. The
routed figures of this flow are not known yet.
