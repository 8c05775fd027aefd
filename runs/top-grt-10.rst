top-grt-10: the top with spread key tree roots, to global route
==============================================================

``make -C flow top-grt SHARD_VIEWS=build/shard/results/asap7/shard/clock_eco``
at 8 threads in ``build/siamang_ct``: RTL of function-08, the partition
views of shard-hold-09, from top-grt-08's placement on (the tree step reran
for ``CLOCK_ROOT_SPREAD``, top-cts-05). The tree step and the repair hook
ran with the flow of 5fcce28; the run was stopped at the start of its
reroute step and started again with the flow of 8f759d5 (the reroute step
with half of M2 and M3 over the stash, top-route-09), which reran only that
step.

Global route and the repair hook
--------------------------------

=============================================== ============== ==============
Step (func, SS unless named)                    top-grt-08     top-grt-10
=============================================== ============== ==============
global route runtime, wire length               27 min,        13 min 38 s,
                                                1,074,303 um   1,068,948 um
before the hook's repair                        -30.5 ps, 384  -60.9 ps, 394
                                                slew pins      slew pins
the same, shift                                 not recorded   +66.2 ps
after legalizing the first setup repair         -109.0 ps      -223.2 ps
end of the hook (incremental routes)            +5.1 ps        +5.4 ps
the same, shift                                 +50.7 ps       +56.5 ps
hold at FF, func / shift                        -6.5 ps (1) /  -6.3 ps (2) /
                                                +5.3 ps        +5.0 ps
slew pins                                       34             82
instances                                       52,406         52,401
register clock arrivals at SS                   514.7 to       513.8 to
                                                553.6 ps       552.6 ps
overflow                                        0              0
=============================================== ============== ==============

Two hold misses are left at FF, the worst at
``u_ingress.stage3_stash_handle[7]`` (top-grt-08's one miss) from a stash
entry's handle register, -6.3 ps with 23.5 ps of setup room.

The reroute step's full route
-----------------------------

The reroute step routed the repaired database again with half of M2 and
M3 over the stash's key compare (26 min 28 s, 1,113,532 um, no overflow)
and kept that route, as the flow now does::

   reroute: incremental routes, shift, slow setup 56.5 hold 6.2, fast setup 308.5 hold 5.0, failing setup 0 hold 0, 82 slew and 0 capacitance violations
   reroute: incremental routes, func, slow setup 5.4 hold 6.2, fast setup 181.2 hold -6.3, failing setup 0 hold 2, 82 slew and 0 capacitance violations
   reroute: full route, shift, slow setup 64.1 hold 10.3, fast setup 316.5 hold -1.5, failing setup 0 hold 3, 476 slew and 0 capacitance violations
   reroute: full route, func, slow setup -39.9 hold 10.3, fast setup 182.1 hold -7.9, failing setup 37 hold 7, 476 slew and 0 capacitance violations
   reroute: keeping the full route, worst setup -39.9 ps against 5.4 ps on the incremental routes

The worst path runs from the stash's read select through its key mux to
``u_command_issue.update_key_q[76]`` (-39.9 ps); the stash's match select
and the ingress stage 3 handle follow (-36.3 to -31.7 ps). The 476 slew
pins lie on 211 nets: mostly the repair's long-wire chains (BUFx16f
driving two or three pins 100 to 210 um apart, which the full route puts
back on M2 and M3, as in top-grt-08's full route), and stash entry key
register outputs whose guides leave the halved patch on M4 to M6. Those
are for the ECO stage to repair on the routed database.

This is the database that ``make -C flow top-final`` detail-routes next.
Its detailed route (``make -C flow top-route``, 8 threads) was started at
the end of this session only to read its first pass, and was ended with
the session, so there is no routed database: pass 0 ended with 28,393
violations in 28 min 20 s, against 28,385 in 29 min for top-route-09's
trial on the same adjustment and 24,329 for top-route-08. The whole route
took 2 h 22 min in the trial.
