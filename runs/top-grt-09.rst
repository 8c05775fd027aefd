top-grt-09: global route with half of M2 and M3 over the stash (stopped)
=========================================================================

``make -C flow top-grt SHARD_VIEWS=build/shard/results/asap7/shard/clock_eco``
at 8 threads in ``build/siamang_ct``: RTL of function-08, flow of 70a22a0
(the global route stage's ``PRE_GLOBAL_ROUTE_TCL`` took half of M2 and M3
off the global router in x 60 to 100 um, y 75 to 100 um, over the stash's
key compare, as top-route-08 suggested), on top-grt-08's tree database.
The aim was a database to detail-route. The run was stopped by hand in
the repair hook's second setup repair, after 1 h 57 min, and the change
was taken out of the flow again.

What the global route gave
--------------------------

========================================= ============== ==============
Step (func, SS unless named)              top-grt-08     top-grt-09
========================================= ============== ==============
global route runtime                      27 min         42 min 23 s
wire length                               1,074,303 um   1,112,506 um
overflow                                  0              0
before the hook's repair                  -30.5 ps,      -119.3 ps,
                                          384 slew pins  858 slew pins
after repair_design                       not recorded   -181.8 ps, 66
after the first setup repair              not recorded   -116.2 ps, 2
                                                         endpoints
after legalizing that repair              -109.0 ps      -1,732.7 ps,
                                                         272 endpoints
the same, shift                           not recorded   -1,070.1 ps
========================================= ============== ==============

The second setup repair then stood at -1,245.0 ps for 430 rounds, each
about a minute; a stack sample of the process showed it inside
``EstimateParasitics::updateParasitics``, in the global router's
incremental maze routing (``GlobalRouter::updateDirtyRoutes``,
``FastRouteCore::mazeRouteMSMD``).

Why
---

A copy of the stage, run to the first legalization in a side folder at 4
threads (``build/siamang_ct_dbg``, the same figures to the tenth of a
picosecond), wrote its database there. The worst path
(``u_command_issue.g_entry[0].checking_q`` to ``update_key_q[94]``) runs
through net ``_25905_``: two pins 80 um apart in x and 60 um in y, one of
them at y 79 um inside the adjusted patch, and 745 um of guides over x 42
to 242 um and y 8 to 143 um, 124 of its 163 guides on M2 and M3. Its 112.7
fF at 730.7 ps of slew makes the buffer after it take 1,654 ps. Another
net of the path, ``_22830_`` (ten pins in x 62 to 95 um, y 78 to 86 um, in
the patch), has 318 um of guides reaching up to y 152 um.

So the first global route fits the patch's halved M2 and M3 with no room
left, and every net with a pin in the patch that a repair or a legalized
cell makes dirty is rerouted by the incremental router far around it. The
hook's repair, which depends on incremental routes, cannot work with the
adjustment, and the full route alone (the plain trial of top-route-08)
does not show what the repaired design needs.

Decision
--------

The region adjustment is out of the flow again (``grt_layers.tcl``
removed, the reroute and ECO steps as before). The stall's cause is taken
at the clock tree instead (top-cts-05). A detailed route of the plain
trial's database (top-route-09) tests whether the halved M2 and M3 alone
would have cleared the patch.
