shard-route-05: the partition in the held outline, through both ECO stages
=========================================================================

``make -C flow shard-route`` at 4 threads with the RTL of ccb116b and the
outline held at 119.934 x 90.450 um (``SHARD_OUTLINE``), then
``make -C flow shard-final`` and ``make -C flow shard-clock-eco-abstract``.
This is the first partition since shard-route-03 whose LEF fits the top.

Global routing
--------------

The held outline's placement had left 6 overflows of one track each under
macro 2, by the south port edge (x 77 to 84 um, y 1.7 to 5.7 um), with the
platform's 0.15 taken off M4 to M6 (shard-route-04's record). That band is
5.3 um high and carries the walker's traffic to the compare column of
sub-table 1 under the macro, while M4 to M6 were 24 to 33% used overall.
Global routing now takes 0.10 off M4 to M6 (``flow/shard/global_route_hook.tcl``,
commit 7ccede6). Placement still sees 0.15, so the placement is unchanged
(the same ``3_place.odb`` as the rebuild in ``build/next``)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total           889200        278575           31.33%             0 /  0 /  0

Its repair left -44.7 ps at SS on the walker (``walker_compare`` through its
96-load broadcast into ``write_slot`` and ``report_walk_length``), with the
launching tap's registers about 45 ps later than the capturing ones.

Hold cells
----------

A study of shard-route-04's scan hops (a replay of the hold repair after the
tree on its ``4_1_cts_tree.odb``, not a flow run) found that 83% of the hops
join flops of different clock gates or taps, because the request queue
entries are interleaved bit by bit, and that such a hop lacks about 12 ps at
FF, mostly from the 5% derate on the unshared clock path and the 10 ps
margin. The repair takes the delay cell with the most delay per area,
HB4xp67 (40 ps, 0.102 um2), where HB2xp67 (24 ps, 0.073 um2) would do. The
replay gave 9.4% with HB2xp67 alone.

The flow took HB2xp67 alone from the new ``HOLD_DELAY_CELLS`` setting. After
the tree it had the same slack, with 2,837 cells in place of 2,561, but the
global route's repair and legalization then moved cells up to 13.9 um in
the band under macro 2 and left -211.8 ps::

   u_walker.walker_index1[3]$_DFFE_PP_/D   -211.75 (VIOLATED)
      u_walker.u_carry.q[12]$_DFF_P_/QN  6 loads, 34.2 fF, 444 ps slew

so the setting was taken out again (commit f2af79d) and this run uses
HB1xp67 to HB4xp67 as before. The hold cell share stays open.

Detailed routing
----------------

0 violations after 46 minutes (8.8 GB).
