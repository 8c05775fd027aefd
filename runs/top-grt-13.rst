top-grt-13: the scan enable tree without the partition pins, to global route
===========================================================================

``make -C flow top-grt SHARD_VIEWS=build/shard/results/asap7/shard/clock_eco``
at 4 threads, in a build folder of its own, from synthesis on, with the
RTL and constraints of 52fd496 and the flow of 0008076 with one change to
``flow/siamang_ct/scan_enable_tree.tcl``: the partition pins stay on the
root net of the enable tree and only the top's own loads are clustered.
That change and the thread count are the flow of ef94d76, so this build is
what ``make`` gives at that commit.

Tree step
---------

=============================================== ============== ==============
Step (SS unless named)                          top-grt-12     top-grt-13
=============================================== ============== ==============
shift setup, before repair                      -551.0 ps      -104.4 ps
shift setup, after the shift hold repair        -409.3 ps      +12.4 ps
shift setup, after legalization                 -434.6 ps      -153.8 ps
func setup, after the func hold repair          +5.4 ps        +5.5 ps
func setup, after legalization                  -35.5 ps       -49.3 ps
=============================================== ============== ==============

At placement (before the tree), the path into ``u_shard1/scan_enable``
now runs from the clock unit through six repair buffers straight to the
pin, 294 ps of data path, where top-grt-12's ran through the north strip.
After legalization the worst shift endpoint is a strip 1 scan flop's SE pin
(-120.3 ps), behind a leaf buffer that drives a long wire; the hook's
repair closes it.

Global route and the repair hook
--------------------------------

The global route took 25 min 31 s, 1,074,884 um, no overflow. The hook::

   before repair, shift, slow setup 181.3 hold -3.1, fast setup 419.5 hold -17.5, failing setup 0 hold 30, 413 slew
   before repair, func, slow setup -44.6 hold -20.9, fast setup 183.4 hold -35.6, failing setup 26 hold 183, 413 slew
   after repair_design, func, slow setup -299.9 ...
   after legalization, setup_repair, func, slow setup -187.6 hold -20.0, fast setup 66.4 hold -35.0, failing setup 33 hold 186, 42 slew
   after the sizing repair, func, slow setup 5.1 hold -20.0, fast setup 182.6 hold -35.0, failing setup 0 hold 186, 45 slew
   after legalization, final, shift, slow setup 175.7 hold 15.4, fast setup 413.9 hold 5.0, failing setup 0 hold 0, 45 slew
   after legalization, final, func, slow setup 5.1 hold 15.4, fast setup 182.6 hold -2.4, failing setup 0 hold 1, 45 slew
   func hold misses at SDFHx1_ASAP7_75t_L/D, 1, worst -2.4 ps with 33.8 ps of setup room at u_ingress.stage3_stash_handle[5]$_DFF_P_/D

=============================================== ============== ==============
End of the hook                                 top-grt-12     top-grt-13
=============================================== ============== ==============
func setup, SS                                  -80.3 ps (8)   +5.1 ps
shift setup, SS                                 -208.2 ps (1)  +175.7 ps
func hold, FF                                   +0.5 ps        -2.4 ps (1)
shift hold, FF                                  +5.3 ps        +5.0 ps
slew pins                                       150            45
instances                                       52,151         52,124
=============================================== ============== ==============

The func figures differ by more than the change can explain: the two
placements part from global placement on, and top-grt-12's worst paths
were update key bits whose buffers detour through the south channel.
What the change does explain is shift mode, whose one miss was the
partition pin.

Reroute
-------

The reroute step routed the repaired database again in a session of its
own, with half of M2 and M3 over the stash's key compare, and kept that
full route for the detailed router::

   reroute: incremental routes, func, slow setup 5.1 hold 15.4, fast setup 182.6 hold -2.4, failing setup 0 hold 1, 45 slew and 0 capacitance violations
   reroute: full route, shift, slow setup 186.1 hold 12.5, fast setup 424.4 hold -8.1, failing setup 0 hold 13, 428 slew and 1 capacitance violations
   reroute: full route, func, slow setup -57.6 hold 12.5, fast setup 174.4 hold -8.1, failing setup 28 hold 14, 428 slew and 1 capacitance violations
   reroute: 428 slew violation lines on 179 nets, 428 counted by the timer
   reroute: keeping the full route, worst setup -57.6 ps against 5.1 ps on the incremental routes

Of the 179 slew nets, 112 are driven by repeaters (``BUFx16f``, ``BUFx6f``,
``BUFx12f``) on nets whose boxes are 38 to 252 um on their longer side, and 41 by the
stash's entry key registers (``SDFHx1`` with five to seven loads over about
50 um). Why their full routes load them more than the repair's routes did
was not traced. The ECO stage's ``repair_design`` is meant to take them up
on the routed database, as it took top-eco-07's from 464 to 14.

Hold buffers
------------

``scripts/hold_buffers.tcl`` on a copy of the kept ``5_1_grt.odb``, whose
cells the detailed router does not change, with the partition's
``clock_eco`` database::

   top    ...   45309     7382.7     3472      344.9   4.67%
     top hold buffer masters: BUFx2_ASAP7_75t_R 1 HB1xp67_ASAP7_75t_L 43 HB2xp67_ASAP7_75t_L 258 HB4xp67_ASAP7_75t_R 3170
   shard  ...   16619     2490.5     3313      241.5   9.70%
   hold_buffers PASS

The 301 ``HB1xp67`` and ``HB2xp67`` cells are the global route's delay
cells (``hold_delay_grt_<N>``), which the script now counts.
