top-route-10: the top on the present RTL, detail-routed
========================================================

``make -C flow top-final SHARD_VIEWS=build/shard/results/asap7/shard/clock_eco``
at 8 threads from top-grt-13's kept full route (RTL and constraints of
52fd496, flow of ef94d76, partition views of shard-hold-10). The timing
below is ``make -C flow top-routed-timing`` (flow of 39fd098), which reads
``6_final.odb`` with its extracted SPEF at each corner in both modes, as
the ECO stage does before its first edit.

.. image:: pictures/top-route-10.png

Detailed route
--------------

The route ended with no violation after 8 passes in 5 h 50 min
(``Elapsed time: 5:50:15``, peak 33.1 GB), with 1,000,614 um of wire and
694,026 vias, and the antenna check found no violation::

   pass            0      1      2     3    4    5    6    7
   top-route-10  26,211  5,929  4,738  262   20   11   11    0
   minutes          80    112     74    45   10    5    2   17
   top-route-09  28,385  6,276  5,490  310   32   32    0
   minutes          29     42     30    17    4    5   12

The passes took two to three times as long as top-route-09's on a
similar number of violations. top-route-09 routed the tree step's netlist
without the global route's repair, so this netlist has the repair's
buffers and 3,472 hold cells more. The cause of the longer passes was not
traced further.

Routed timing
-------------

::

   eco: as routed, shift, slow setup 92.0 hold 6.7, fast setup 336.3 hold -7.3, typ setup 249.1 hold 6.1, failing setup 0 hold 15, 850 slew and 1 capacitance violations
   eco: as routed, func, slow setup -254.6 hold 6.7, fast setup 5.5 hold -7.3, typ setup -95.3 hold 6.1, failing setup 208 hold 15, 850 slew and 1 capacitance violations

================================ =============== =============== ===============
SS unless named                  top-grt-13,     top-grt-13,     top-route-10,
                                 repair's routes full route      extracted
================================ =============== =============== ===============
func setup                       +5.1 ps         -57.6 ps (28)   -254.6 ps (208)
shift setup                      +175.7 ps       +186.1 ps       +92.0 ps
hold, FF                         -2.4 ps (1)     -8.1 ps (14)    -7.3 ps (15)
slew pins                        45              428             850
================================ =============== =============== ===============

The worst paths are the update key bits of strip 3 and strip 1 and the
ingress stage 3 stash handle. On the worst, from
``u_command_path.u_command_issue.update_key_q[81]`` to
``g_strip[3].u_strip.shard_update_key[81]``, two repeater nets carry most
of the delay once extracted::

     1   88.3   21.3   61.5  750.2 v wire9058/Y (BUFx16f_ASAP7_75t_R)
     2    8.6   49.0  293.4 1043.7 v wire9057/Y (BUFx16f_ASAP7_75t_SL)
     1   67.0   18.1   43.3 1126.9 v wire17665/Y (BUFx16f_ASAP7_75t_SL)
     1   19.6   37.9  181.0 1307.9 v rebuffer13643/Y (BUFx12f_ASAP7_75t_SL)
                            -254.6   slack (VIOLATED)

These are update key bits of strips 1 and 3, the bits that top-grt-12
missed at global route through a detour of about 400 um. Whether these
routed nets take the same detour was not checked, nor how much of the
loss from -57.6 ps on the full route comes from extraction against the
global route's estimate.
The worst slew pins (``report_check_types -max_slew -violators``) are::

   _49899_/A                             320.0 1002.4 -682.4 (VIOLATED)
   g_strip[0].u_strip.report_key[11]$_DFF_P_/SI  320.0  895.3 -575.3 (VIOLATED)
   g_strip[0].u_strip.report_handle[9]$_DFF_P_/QN  320.0  895.2 -575.2 (VIOLATED)

Sign-off
--------

``signoff run`` on this database (``build/siamang_ct/results/.../base``,
the sign-off configuration with its layout paths moved to the base
variant, as ``TOP_VARIANT=base scripts/signoff_all.sh`` writes it), with
``-j 8``, in 59 min::

   PASS  structure, design, crossings, equiv, parasitics, corners, coverage,
         rtl, clocks, sdc, power, bench, macros, gatesim, size, placement, lock
   FAIL  grid         6 of 7 items passed, 294 s
           fail pins: 8 supply pins are on no net of their kind (global_connect ties cells that were added late): clock_trunk_1/VDD, clock_trunk_1/VSS, clock_trunk_0/VDD, clock_trunk_0/VSS, clock_trunk_3/VDD and 3 more
   FAIL  electrical   1 of 13 items passed, 336 s
           fail capacitance/func/SS: 1 pins over; worst g_strip[0].u_strip.report_handle[9]$_DFF_P_/QN 68.78 fF (at most 46.08)
           fail slew/func/SS: 850 pins over; worst _49899_/A 1.002 ns (at most 0.32), g_strip[0].u_strip.report_key[11]$_DFF_P_/SI 0.8953 ns
   OPEN  slack        41 of 45 items passed, 339 s
           fail setup/func/SS: -0.25461 ns, update_key_q[81] to g_strip[3].u_strip.shard_update_key[81]; 165 of 16909 endpoints miss, by 7.079 ns in all
           fail setup/func/TT: -0.095322 ns, the same path; 4 of 16909 endpoints miss
           fail hold/func/FF: -0.007324 ns, u_ingress.stage1_request[49] to u_ingress.skid_request[50]/SI; 15 of 16909 endpoints miss
           fail hold/shift/FF: -0.007324 ns, the same path; 15 of 24611 endpoints miss
   FAIL  lvs          7 of 8 items passed, 774 s
           fail pending/shorts: nothing fails under the pending row siamang_ct:lvs:shorts: remove the row
   ERROR ir           0 of 1 items passed, 1006 s
           error run: the current of clock_trunk_1, clock_trunk_0, clock_trunk_3 and 1 more cannot be counted, since their supply pins are on no supply net
   FAIL  routing      6 of 7 items passed, 1340 s
           fail pending/rules/*: nothing fails under the pending row siamang_ct:routing:rules/*: remove the row
   FAIL  drc          3 of 4 items passed, 3529 s
           fail pending/rule/M5.S.2: nothing fails under the pending row siamang_ct:drc:rule/M5.S.2: remove the row
   PASS  mutants      2 of 2 items passed, 2751 s
   FAIL  record       10 of 31 items passed
   SIGNOFF FAIL siamang_ct (not signed off): 20 passed; failed: grid, routing, ir, drc, lvs, electrical, record; open: slack, levels, goals; not applicable: frozen, antenna, rebuilt, faults

Sign-off's setup and hold equal the flow's reading to 0.1 ps. Routing,
drc and lvs find nothing on the layout; they fail only on the pending rows
of top-route-07's router violations, shorts and M5 spacing markers, which
are now removed. The record check fails because the top's figures in
``runs/signoff.csv`` predate the present RTL and bench. The
clocks check passes all 22 items on the present RTL.

The four inverters of the clock trunk have no supply. The tree step marks
them do-not-touch as it places them and connects supplies after, and
``global_connect`` passes over such cells::

   [WARNING ODB-0383] clock_trunk_0 is marked do not touch and will be skipped in global connections.

They were unconnected from ``4_1_cts_tree.odb`` on. The ECO stage now
releases every do-not-touch cell while it connects the supplies; on a copy
of this database that gave the trunk's inverters VDD and VSS. The tree
step keeps the fault, because a change there would rebuild the top from
the tree on, and the ECO stage is the flow's last.

Outcome
-------

The top on the present RTL is routed without violation, but misses func
setup by 254.6 ps at SS on 208 endpoints and has 850 slew pins, so it is
not a sign-off candidate as routed. The ECO stage (``make -C flow
top-eco``), whose ``repair_design`` and sizing work on these extracted
parasitics and whose reloads now estimate every edited net, is next,
followed by sign-off of its database. The ECO stage has not run on it.
The hold share of this netlist is 4.67% (top-grt-13).
