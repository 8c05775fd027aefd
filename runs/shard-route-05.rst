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

Data ECO
--------

Timed with the routed SPEF at each corner in the functional constraints,
the base layout read -92.6 ps at SS and 91 slew pins over. The walker's
compare broadcast (``walker_compare`` through one BUFx24 to 96 loads,
84.7 fF) reached 384 ps at its far loads, and neither ``repair_design``
(which judges slew without the routed wire) nor the driver sizing could
help. The ECO now splits such a net (24 loads or more, still over the limit)
into groups of at most 16 loads, halving along the longer side, with a
BUFx6f at the middle of each group (commit 88b3edb)::

   eco: as routed, slow setup -92.6 hold 15.6, fast setup 157.9 hold 1.4, ... 91 slew and 0 capacitance violations
   eco: net6346 split into 8 groups of loads
   eco: after splitting 1 nets, slow setup -53.5 hold 15.6, ... 0 slew and 0 capacitance violations
   eco: after repair_timing with sizing moves, pass 1, slow setup 10.2 hold 15.6, fast setup 211.4 hold 1.4, ...
   eco: 12 cells resized, 22 threshold swaps, 18 cells inserted, 0 removed

Its incremental route of the 66 changed nets ended clean at the first
attempt, with no DRT-1231 this time (1,432 violations after the first pass,
0 after the seventh), and the extracted result was then improved by
threshold swaps on the failing paths::

   eco: routed and extracted, slow setup -35.6 hold 15.1, fast setup 178.1 hold 1.9, typ setup 114.6 hold 11.2, ... 0 slew
   eco: after threshold swaps, round 2, slow setup -7.7 hold 15.1, fast setup 179.0 hold 1.9, ...

The first run of this ECO wrote its database after extraction, which drops
the router's min-area patches: sign-off's routing check then found 7,648
M2 and 612 M3 min-area misses and 1,115 M3 corner spacings, and drc found
8,368 V1 enclosures by M2, all on that run's database. The ECO now writes
the routed database before extraction and adds the threshold swaps from a
list afterwards (``flow/shard/apply_swaps.tcl``); the top's ECO writes its
database before extraction too.

Clock ECO
---------

Port register skew read 45.7 ps at SS (24 registers over 42 ps, the carry
register's gated tree late). Swapping the carry tree's first buffer to SLVT
and the request queue entries' gate trees to RVT brought it to 39.9 ps, but
the stage's check found that the queue's swaps cost setup total negative
slack (-29.7 to -36.2 ps at SS) and undid them one by one, so 44.0 ps at SS
(9 registers over) is left::

   clock_eco: final: SS 44.0 ps (u_walker.u_carry.q[38]$_DFF_P_/CLK, mean 221.8, 9 over), FF 38.4 ps, TT 40.0 ps
   clock_eco: final: NOT within the 42.0 ps window at every corner; threshold swaps alone fall short

Sign-off
--------

``signoff run signoff/shard.toml -j 8 --record`` on the clock ECO's layout
(configuration of 4137227) renewed the partition's figures in
``runs/signoff.csv``. With the rows of what now passes taken out of
``signoff/pending``, a second complete run ended open::

   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   OPEN  slack        setup/func/SS: -0.007709 ns, u_walker.walker_compare$_DFF_P_/QN to u_walker.report_walk_length[5]$_DFFE_PP_/D; 7 of 6611 endpoints miss, by 0.02966 ns in all
   OPEN  clocks       port_skew/func/SS/clk: 0.044043 ns (at most 0.042), u_walker.u_carry.q[38]$_DFF_P_/CLK at 0.2659, mean 0.2218; 9 of 2608 port registers over
   OPEN  goals        aspect_ratio: this run measured no figure width_um
   SIGNOFF OPEN shard (not signed off): 26 passed; open: slack, clocks, goals

Hold, slew and capacitance pass at every corner in both modes (worst hold
+1.8 ps), as do ir, gatesim (24 of 24), rtl, equiv, bench, coverage and
mutants.

``scripts/hold_buffers.tcl`` on this layout::

   shard  build/shard/results/asap7/shard/clock_eco/6_final.odb           16364     2545.2     2903      287.9  11.31%
     shard hold buffer masters: BUFx2_ASAP7_75t_R 287 HB4xp67_ASAP7_75t_R 2616
   FAIL hold_buffers_shard: 11.31% of the standard-cell area, limit under 10%

==============================  ======================  ======================
Figure                          shard-route-04          shard-route-05
==============================  ======================  ======================
outline                         120.204 x 90.180 um     119.934 x 90.450 um
setup, func, SS                 -53.5 ps, 41 ends       -7.7 ps, 7 ends
hold, worst corner              -3.4 ps (FF)            +1.8 ps
pins over 320 ps slew, SS       35 (453 ps)             0
port register skew, SS          52.3 ps                 44.0 ps
hold cell share                 11.36%                  11.31%
sign-off verdict                FAIL, 24 pass           OPEN, 26 pass
==============================  ======================  ======================

The LEF differs from the one that top-place-05 was placed with only in the
implant obstructions (LVTN, LVTP and the other threshold layers), so the
pins and outline stand, but the top's flow reruns from its floorplan when
the file changes. Neither the top nor its sign-off has been run against
these views.

Picture: ``pictures/shard-route-05.png``.
