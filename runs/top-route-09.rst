top-route-09: detailed route on guides with half of M2 and M3 over the stash (trial)
===================================================================================

``make -C /opt/orfs/flow ... do-5_2_route`` at 8 threads in a side folder
(``build/siamang_ct_rt``) on the plain global route of top-grt-08's tree
database with the region adjustment of top-route-08's trials (0.25 on
every layer, 0.5 on M2 and M3 in x 60 to 100 um, y 75 to 100 um; no
constraints loaded, so no critical nets and no repair at global route).
Its netlist is therefore the tree step's, without the global route
repair, and its timing is not the product's: the same adjustment in the
flow read -119.3 ps func setup at SS before repair (top-grt-09). The aim
was one question: does the detailed router clear the patch on such guides?

Passes
------

Violations at the end of each pass and each pass's time, against
top-route-08 (top-grt-07's repaired database, guides without the
adjustment)::

   pass             0       1      2      3     4    5    6
   top-route-09  28,385  6,276  5,490    310   32   32    0
   minutes           29     42     30     17    4    5   12
   top-route-08  24,329  7,939  7,878  1,597  853  580  502   (149 from pass 13)

The route ended with no violation after pass 6, in 2 h 22 min
(``Elapsed time: 2:21:58``, peak 31.2 GB), with 1,028,652 um of wire and
679,969 vias and no antenna violation. The 32 violations of passes 4 and
5 (the router's report after pass 5) lay at (88.4, 69.2) um and at x 107
to 108 um, y 131 to 133 um, on the return buffers' entry clock root nets
beside the return fence, and none in the stash's patch.

What it decides
---------------

With half of M2 and M3 taken off the global router over the stash's key
compare the detailed router clears the top in seven passes, where it
stalled in that patch on the unadjusted guides. The repair hook cannot
work with the adjustment (top-grt-09), so the flow now applies it in the
reroute step's full route only, whose guides the detailed router takes,
and keeps that route (``flow/siamang_ct/reroute.tcl``); the ECO stage
repairs the timing it costs on the routed database.

Sign-off on this layout
-----------------------

The layout was filled, finished and streamed in the side folder
(``do-finish``, ``do-gds``), and ``signoff run`` was given the routing,
drc, lvs, slack, electrical, parasitics and clocks groups, with the top's
configuration pointed at the side folder (the verdict's own lines)::

   PASS  parasitics   3 of 3 items passed, 178 s
   FAIL  electrical   1 of 13 items passed, 179 s
   OPEN  slack        34 of 45 items passed, 180 s
   FAIL  lvs          7 of 8 items passed, 283 s
           fail pending/shorts: nothing fails under the pending row siamang_ct:lvs:shorts: remove the row
   PASS  clocks       22 of 22 items passed, 445 s
   FAIL  routing      6 of 7 items passed, 587 s
           fail pending/rules/*: nothing fails under the pending row siamang_ct:routing:rules/*: remove the row
   FAIL  drc          3 of 4 items passed, 1351 s
           fail pending/rule/M5.S.2: nothing fails under the pending row siamang_ct:drc:rule/M5.S.2: remove the row

So the router's rules, drc and lvs find nothing on this layout; they fail only
because the pending rows still describe top-route-07, which stays the
routed product until the rebuilt top is routed. The clocks check passes
all 22 items. Timing and electrical fail as the missing repair says they
must: func setup -706.4 ps at SS (931 endpoints, the update key from the
command issue unit to strip 3), 1,793 slew pins at SS and 6 capacitance
pins. These say nothing about the product's repaired database
(top-grt-10).
