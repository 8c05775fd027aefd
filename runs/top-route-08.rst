top-route-08: detailed route of top-grt-07's database (side folder, stopped)
============================================================================

``make -C /opt/orfs/flow ... do-5_2_route`` at 8 threads on a copy of
top-grt-07's build (RTL of function-08, views of shard-eco-08, the full
reroute of top-grt-05's repair), in ``build/siamang_ct_grt07``, alongside
the top's rebuild (top-grt-08) for its first 2 h. The aim was the first
routed top on the new RTL and the router's behaviour on it. The run could
not end in time for this session's sign-off run and was ended with the
session, so there is no routed database.

Passes
------

Violations at the end of each pass, against top-route-07 (old RTL)::

   pass           0      1      2      3    4    5    6    7    8    9   10   11   12   13   14   15
   top-route-08 24,329 7,939 7,878 1,597  853  580  502  399  376  333  255  222  206  149  149  149
   top-route-07 24,515 8,140 7,617 1,622  978  863  636  540  492  389  321  238  231  231  231  212

Pass 0 took 38 min (28 min in top-route-07, which ran alone), and passes
1 to 3 1 h 46 min; from pass 6 on, each pass ran on about one thread for
6 to 15 minutes.

Where the router stalls
-----------------------

The router's reports after passes 5 and 10 (``5_route_drc.rpt-5.rpt``,
``-10.rpt``) place 575 of 580 and all 255 violations in one patch at x 70
to 90 um, y 80 to 95 um (types after pass 10: EOL keep-out 105, short 65,
metal spacing 44, end-of-line spacing 27, cut spacing 11). The patch top-place-07
removed (x 109 to 112 um, rows beside the return fence) holds none. What
lies there, read from the global route database by script:

- the stash's key compare: 356 of the column's 1,885 XOR2 and XNOR2
  cells, with AO221, OAI22 and OR4/OR5 cells, at 45 to 55% cell area but
  up to 684 pins in a 5 um square (about 20 elsewhere in the column per
  square micron, 27 there), crossed by the stash key broadcast
  (``stash_key[*]`` from ``u_ingress.dispatch_key``, 17 of the pass-10
  violations) and long entry key nets;
- the roots of the eight entry key clock trees: each entry's 112 key
  registers are spread over the whole column (x 22 to 116 um, y 58 to 118
  um), so the tree builder put all eight BUFx24 roots at the same centre,
  (68.8 to 76.4, 86.7 to 90.5) um, with their root nets on the builder's
  double-spacing rule; the gate outputs and roots are in 35 of the pass-10
  violations;
- the most global route guides of the column on M2 and M3 (about 720 um
  of M2 and M3 guides in the worst 5 um square against 650 around it).

The same placement is in top-grt-08 (the cell area and pin count of each 5
um square there is within 2% of this one's), so its detailed route would
meet the same patch.

A fix judged at global route
----------------------------

Three plain global routes of top-grt-08's tree database (``4_cts.odb``),
each with 30 overflow rounds and resistance-aware, without constraints
loaded (so without critical nets, and with the clock nets routed as
signals), in ``/var/cache`` side folders; guides summed by layer over 5 um
squares by script:

=============================== ========= ============ ============ ================
Adjustment                      overflow  wire length  M2 / M3 in   M4 / M5 in
                                          (um)         the patch    the patch
=============================== ========= ============ ============ ================
0.25 on every layer (platform)  0         1,087,210    7,656 / 7,519  5,528 / 4,474
M2 0.55, M3 0.45, M4-M7 0.15    1 (M4, a  1,233,474    not read     not read
                                strip 0
                                mouth)
0.25, and 0.5 on M2 and M3 in   0         1,133,756    4,848 / 5,024  6,321 / 5,402
x 60-100, y 75-100 um
=============================== ========= ============ ============ ================

Taking half of M2 over the whole top stopped with one overflow at strip
0's mouth (x 130.5 um, y 16.5 um) and 13% more wire. The region
adjustment took M2 guides in the patch down by 37% and M3 by 33%, onto M4
and M5, with no overflow and 4.3% more wire over the top. It is now in
the flow (``flow/siamang_ct/grt_layers.tcl``, the global route stage's
``PRE_GLOBAL_ROUTE_TCL``, and sourced again by the reroute and ECO steps).
Not yet run: the flow's global route stage with it (repair, timing and the
reroute decision), and the detailed route that is to show whether the
patch clears.
