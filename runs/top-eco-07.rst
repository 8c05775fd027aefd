top-eco-07: the top's ECO stage on top-route-07, stopped in detailed routing
============================================================================

``make -C flow top-eco`` at 8 threads on the routed top of top-route-07
(RTL of 3922f5b, flow of b7f002e, partition views of shard-eco-03), with
the ECO script of this commit. Two changes went into the script before the
run. The incremental global route now runs with ``-allow_congestion``,
because without it the global router also takes every net through a
congested gcell into its reroute and strips their wires. And the logic cells
on the nets of the router's own violation report are padded by one site and
legalized again (``flow/siamang_ct/decongest.tcl``), so that the router meets
new pin positions in the patch where top-route-07 stopped.

Repair
------

The repair ran as built::

   eco: as routed, func, slow setup -115.0 hold -3.7, fast setup 172.9 hold -11.4, typ setup 65.2 hold -8.8, failing setup 83 hold 61, 464 slew
   eco: after repair_design, func, slow setup -58.3 hold -3.7, fast setup 172.9 hold -11.4, ... failing setup 68 hold 62, 14 slew
   eco: after setup repair, pass 1, func, slow setup -47.6 hold -3.7, fast setup 172.9 hold -11.4, ... failing setup 1 hold 62, 13 slew
   eco: after setup repair, pass 1, shift, slow setup -40.0 hold 15.8, fast setup 268.8 hold -7.4, ... failing setup 1 hold 9, 156 slew
   eco: after repair, shift, slow setup 0.1 hold 15.8, fast setup 304.8 hold 5.1, ... failing setup 0 hold 0, 156 slew
   eco: after repair, func, slow setup -58.9 hold 15.3, fast setup 172.9 hold 1.6, ... failing setup 36 hold 0, 156 slew
   eco: 71 cells resized, 83 threshold swaps, 364 cells inserted, 0 removed
   decongest: 33 signal nets at the violations, 135 of their cells padded and unlocked
   eco: wires of 1171 nets destroyed
   eco: 1391 of 46597 signal nets without wires before detailed routing

repair_design took the slew misses from 464 to 14 with 241 buffers on the
long update-key nets, and sizing took func setup at SS from -115.0 ps to
-47.6 ps on one endpoint. The delay cells then closed hold in both modes
(func FF +1.6 ps, shift FF +5.1 ps). The shift setup repair, a single
threshold swap, left shift setup at -40.0 ps, and after the delay cells
func setup read -58.9 ps on 36 endpoints with 156 slew misses. These
figures mix placement estimates on the new nets with the routed SPEF on the
rest, so they are not sign-off figures, and the shift step's loss was not
traced.

Detailed route
--------------

The incremental global route took 220 more nets than the 1,171 that the
script had stripped. The detailed router's first pass then ran like a new
route::

   pass 0, completing   10%    20%    30%    40%    50%
   top-eco-07              0  7,538  7,592  7,592  13,102   (6 min 52 s at 20%)
   top-route-07            0  7,837  8,341  8,341  15,757   (3 min 0 s at 20%)

It was stopped at half of its first pass, 14 minutes in, at 35.2 GB, since
at that rate it needed a full detailed route (4.7 h in top-route-07) and the
session could not hold it and a sign-off run.

Two runs of one pass each on the unchanged database (``read_db``,
``remove_fillers`` and ``detailed_route -droute_end_iter 1``, once with and
once without an incremental global route in between) read 380 violations
at 20% of the first pass, where the new route of top-route-07 read 7,837. The router
therefore keeps the wires of unchanged nets. The thousands come from the
1,391 edited nets, which the first three passes route against the kept
wires of every other net, in the dense column rows where the ECO's cells
went. Even with no edit, a pass over this top takes about 25 minutes at 8
threads and 30 GB, so a detailed route after any ECO costs at least about
an hour and a half here.

Outcome
-------

No ECO database. The top's misses as routed (setup, slew, the patch) stay
open, and the fixes go before detailed routing instead: relieve the column
rows east of the return fence at placement, so that the routed timing and
slew stay near the global route's (top-grt-02: func setup -13.7 ps on one
endpoint, 9 slew pins), and keep the ECO for a few cells. The decongest
step is in the ECO stage but has not been judged by a finished route.
