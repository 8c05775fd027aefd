top-grt-11: a trial top on the present RTL against the partition's tree-step views
==================================================================================

``make -C flow top-grt`` at 8 threads, from an empty build folder, with the
RTL and constraints of 915d5a1 (the stash's retry after a walk limit
change and the command and response budgets on ``shift_clk0`` and
``shift_clk2``, from 52fd496). The partition's final views did not exist
yet, because its rebuild (shard-hold-10) was still routing, so the trial
took views written from the partition's tree step
(``write_abstract.tcl`` with ``ABSTRACT_SOURCE=4_cts``, one corner a
session). It gave a placed top for the measurement cases (measure-01),
the shift-mode port timing with the corrected budgets, and the hold-buffer
share with the global route's delay cells. Its timing figures do not stand
for the top on the final views.

Shift-mode port timing
----------------------

A separate OpenROAD session, not part of the flow, read the tree step's
database (``4_cts.odb``, placement parasitics, propagated clocks, one
corner a session) with the shift constraints of 52fd496 and with a copy
that puts ``command_*`` and ``response_*`` back on ``shift_clk3``.

====================  =========  ======================  ======================
Check                 Corner     budget on shift_clk3     present budgets
====================  =========  ======================  ======================
``command_*`` hold    FF         +3,721.0 ps              -36.5 ps
``command_*`` hold    SS         +3,774.9 ps              -24.8 ps
``command_*`` setup   SS         +324.6 ps                +4,138.5 ps
``response_ready``    FF         +1,270.9 ps              +63.1 ps
hold
``command_ready``     FF         +1,330.3 ps              +92.7 ps
hold
``response_*`` hold   FF         +3,802.3 ps              +15.4 ps
``response_*`` setup  SS         +444.4 ps                +4,152.1 ps
====================  =========  ======================  ======================

The worst is ``command_valid`` into the command queue's
``input_valid`` register. Against ``shift_clk3`` it could not fail, as
found. The flow's shift-mode hold repair reads the same constraints, and
after the global route's hold steps the whole of shift mode reads
+5.1 ps at FF with no failing endpoint (below).

Global route and the repair hook
--------------------------------

The global route took 44 min (13 min 38 s in top-grt-10) while the
partition's chain and a CI rehearsal shared the machine, with 1,069,440 um
of wire and no overflow. The hook's lines (SS and FF)::

   before repair, shift, slow setup -203.3 hold -9.2, fast setup 193.7 hold -17.0, failing setup 1 hold 11, 372 slew
   before repair, func, slow setup -123.1 hold -19.8, fast setup 179.2 hold -35.6, failing setup 27 hold 133, 372 slew
   after the second setup repair, func, slow setup -358.8 hold -24.6, fast setup -163.0 hold -39.8, failing setup 30 hold 143, 138 slew
   final, shift, slow setup -207.6 hold 18.1, fast setup 189.7 hold 5.1, failing setup 1 hold 0, 136 slew
   final, func, slow setup -358.8 hold 14.8, fast setup -163.0 hold -7.4, failing setup 21 hold 3, 136 slew
   func hold misses at SDFHx1_ASAP7_75t_L/D, 3, worst -7.4 ps with 33.8 ps of setup room at u_ingress.stage3_stash_handle[5]$_DFF_P_/D

The reroute step's reading of the repair's routes::

   reroute: incremental routes, shift, slow setup -208.7 hold 18.1, fast setup 188.9 hold 5.1, failing setup 1 hold 0, 136 slew
   reroute: incremental routes, func, slow setup -352.1 hold 14.8, fast setup -156.3 hold -7.4, failing setup 21 hold 3, 136 slew

The worst func path, read in a separate session on the repair's routes,
runs from ``u_command_issue.update_key_q[86]`` to strip 3's
``shard_update_key[86]`` (-352.1 ps at SS, -156.3 ps at FF). The strip
register is clocked 89.2 ps before the column register that launches it
(479.3 against 568.5 ps), and two BUFx16f wire repeaters on the path take
254.0 and 454.6 ps. top-grt-10 on the final views read +5.4 ps at the same
step, with register arrivals from 513.8 to 552.6 ps. The top's strip trees
are balanced to the partition pin latency that the views give, so the
tree-step views are a likely cause of the early strip clock, but this was
not traced. The worst shift endpoint is ``u_shard1/scan_enable``, a pin
whose setup comes from the partition's view (-142.7 ps in that session).

The reroute step's full route was stopped unfinished once the top's
build against the final views began, to keep the machine at its thread
count.

Hold buffers
------------

``scripts/hold_buffers.tcl`` on this global route and shard-hold-10's
partition::

   RESULT hold buffers top 4.66% (3440 cells, 344.2 of 7380.0 um2)
   RESULT hold buffers shard 9.70% (3313 cells, 241.5 of 2490.5 um2)

Of the top's 3,440, 210 are the global route's HB delay cells
(``hold_delay_grt_<N>``, 14.9 um2), counted by name in a separate session.

Not done
--------

No detailed route, ECO stage or sign-off ran on this trial. The top's
build against the final views (``SHARD_VIEWS`` of shard-hold-10) was
started at the end of the session and did not reach global route.
