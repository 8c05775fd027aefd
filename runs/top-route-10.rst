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

Outcome
-------

The top on the present RTL is routed without violation, but misses func
setup by 254.6 ps at SS on 208 endpoints and has 850 slew pins, so it is
not a sign-off candidate as routed. The ECO stage (``make -C flow
top-eco``), whose ``repair_design`` and sizing work on these extracted
parasitics and whose reloads now estimate every edited net, is next,
followed by sign-off. Neither ran in this session, and ``signoff run`` has
not been run on this database. The hold share of this netlist is 4.67%
(top-grt-13).
