shard-eco-03: the compare broadcast split down to its last stage
=================================================================

``make -C flow shard-eco`` and then ``make -C flow shard-clock-eco-abstract``
at 4 threads on shard-route-06's routed layout (the same
``base/6_final.odb`` and SPEF), with ``flow/shard/eco.tcl`` of commit
c7d3257. Only the data ECO changed. The clock ECO script is that of
shard-route-06.

The paths that failed
---------------------

Sign-off of shard-route-06 left 7 endpoints at func SS, all launched by
``u_walker.walker_compare`` and all through the same net. Timed again on
that run's ``clock_eco/6_final.odb`` with its SPEF, the walker's compare
broadcast is a tree of three buffered stages under the launching register:

==================  =================  =======  ===================================
Driver              Cell               Loads    State in shard-route-06
==================  =================  =======  ===================================
``place6347``       BUFx24             96       split into 8 groups by the ECO
``place6361``       BUFx6f             4        feeds the two stages below
``place6360``       BUFx10             74       not split, every failing path
``place6359``       BUFx6f             51       not split
==================  =================  =======  ===================================

The loads of ``place6360`` lie in a column 9 um wide and 22 um high (x 60.5
to 69.0 um, y 27.7 to 50.1 um), with the driver at its north end. Its far
loads see 194 ps of slew and 61.5 ps of wire::

   place6360/Y (BUFx10_ASAP7_75t_SL)      74   66.5 fF   52.4 ps   33.5   389.2 v
   _11158_/A (AND2x2_ASAP7_75t_SL)                      194.0 ps   61.5   450.7 v
   _11158_/Y (AND2x2_ASAP7_75t_SL)             0.6 fF   20.5 ps   52.8   503.6 v
   u_walker.victim_select[0]$_SDFF_PP0_/D                                    -3.5 (VIOLATED)

The launching register is clocked at 252.1 ps, after the clock ECO's eight
setup swaps on its tap ``clock_partition_registers_3``. The worst capture
(``victim_select[0]``) hangs on the same leaf buffer and is clocked at
217.2 ps a cycle later. That difference is the derate on a shared clock
path, and reconvergence pessimism removal gives 35.0 ps of it back, so the
miss lies in the data path and not in the clock.

The data ECO chose the nets to split from the worst path of each failing
endpoint, as timed before any split. As routed, 46 endpoints failed, and
the worst path of every one of them passed through the first stage
(``net6346``, -79.2 ps). The second stage's paths to the same endpoints
were only a little better (-49.8 ps into ``u_walker.state[4]``), so they
were never seen, and after the first split they set the slack.

Fix
---

``flow/shard/eco.tcl`` now chooses the nets on the failing setup paths again
after each round of splits (at most three rounds). Nothing else in either
ECO changed. On this layout the second round found ``net6359``
(``place6360``) and the third ``net6358`` (``place6359``)::

   eco: net6346 split into 8 groups of loads
   eco: net6324 split into 4 groups of loads
   eco: net6322 split into 4 groups of loads
   eco: after splitting 3 nets, round 1, slow setup -48.8 hold 13.1, fast setup 176.1 hold -15.8, ...
   eco: net6359 split into 8 groups of loads
   eco: after splitting 1 nets, round 2, slow setup -33.0 hold 13.1, fast setup 176.1 hold -15.8, ...
   eco: net6358 split into 4 groups of loads
   eco: after splitting 1 nets, round 3, slow setup -33.0 hold 13.1, fast setup 176.1 hold -15.8, ...
   eco: after hold repair, slow setup 10.7 hold 14.6, fast setup 176.1 hold 5.1, typ setup 120.8 hold 10.6, ...
   eco: 13 cells resized, 15 threshold swaps, 114 cells inserted, 0 removed
   eco: detailed routing ended with 0 violations after 1 attempts
   eco: routed and extracted, slow setup -18.3 hold 14.3, fast setup 177.4 hold 2.4, typ setup 122.1 hold 10.4, ... 0 slew and 0 capacitance violations
   eco: after threshold swaps, round 2, slow setup 2.6 hold 14.3, fast setup 177.4 hold 2.4, typ setup 122.1 hold 10.4, ...

Hold repair again inserted 75 HB2xp67 for the 74 endpoints that fail at FF
as routed. The 12 new split buffers replace one of the three flop output
buffers of shard-route-06, so the layout has 11 cells more. The incremental
route of the 239 changed nets took 21 minutes and peaked at 8.3 GB, and the
whole data ECO stage took 28 minutes.

Timed again in the flow's functional constraints at SS, ``place6360`` now
drives 8 BUFx6f at 17.2 fF, and its path into ``victim_select[0]`` has
32.9 ps to spare. Setup was met
before the clock ECO, so that stage made no swap of any kind::

   clock_eco: as routed: SS 35.6 ps (u_walker.u_carry.q[38]$_DFF_P_/CLK, mean 225.1, 0 over), FF 36.4 ps (...), TT 35.5 ps (...)
   clock_eco: 0 setup swaps in 0 trials
   clock_eco: final: every corner within the 42.0 ps window

Port register skew is 1.7 ps higher than in shard-route-06, whose layout
carried those eight swaps. The latest port register is carry bit 38 in
both, at 260.7 ps against 259.0 ps.

Sign-off
--------

``signoff run signoff/shard.toml -j 4 --out build/signoff/shard-eco-03`` on
the clock ECO's layout::

   FAIL  slack        36 of 37 items passed, 57 s
           fail pending/setup/func/SS: nothing fails under the pending row shard:slack:setup/func/SS: remove the row
   OPEN  goals        1 of 2 items passed, 0 s
   SIGNOFF FAIL shard (not signed off): 27 passed; failed: slack; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

Setup, hold, slew and capacitance pass at every corner in both modes. The
one failure is the pending row that still expects the -3.5 ps miss, and the
open goal is the aspect ratio as before. Routing, drc, lvs, clocks, ir,
gatesim, bench, rtl, equiv and mutants pass.

``scripts/hold_buffers.tcl`` on this layout::

   shard  build/shard/results/asap7/shard/clock_eco/6_final.odb           16826     2504.3     3366      245.4   9.80%
   PASS hold_buffers_shard: 9.80% of the standard-cell area, limit under 10%

Results
-------

The ECO lines are from each run's data ECO log, the hold cells from
``scripts/hold_buffers.tcl`` and the rest from sign-off.

====================================  ======================  ======================
Figure                                shard-route-06          shard-eco-03
====================================  ======================  ======================
setup, func, SS, after routing (ECO)  -44.2 ps                -18.3 ps
setup, func, SS, after swaps (ECO)    -17.4 ps                +2.6 ps
clock ECO setup swaps                 8                       0
setup, func, SS                       -3.5 ps, 7 ends         +2.6 ps
setup, func, TT and FF                +120.6, +176.7 ps       +122.0, +178.7 ps
setup, shift, SS                      +2,559.5 ps             +2,559.7 ps
hold, worst (FF)                      +3.3 ps                 +2.4 ps
worst slew, func SS (limit 320 ps)    300.9 ps                315.6 ps
port register skew, SS / FF           33.9 / 34.7 ps          35.6 / 36.4 ps
hold cells, share                     3,366, 9.80%            3,366, 9.80%
sign-off verdict                      OPEN, 26 pass           OPEN, 27 pass
====================================  ======================  ======================

The worst setup path at SS now runs from ``victim_select[0]`` into
``walker_index1[2]``, and at FF hold it is ``update_handle[1]`` into carry
bit 113.

Open and unchecked
------------------

With the pending row ``shard:slack:setup/func/SS`` removed, sign-off was
run again with ``--record`` (``build/signoff/shard``), and
``runs/signoff.csv`` holds its figures::

   SIGNOFF OPEN shard (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The margins are thin. Setup at SS is +2.6 ps, hold at FF +2.4 ps, and the
worst data slew at SS is 315.6 ps against 320 ps (``place6256/A``, not on
a split net). The split of ``net6358`` did not change the slack when it was
made, and its effect after routing was not measured apart from the others.

The reroute changed the layout, so the views in ``clock_eco`` (LEF and the
three Liberty files) are new. The top (top-route-06) was routed against
shard-route-05's views and judged in part with shard-route-06's, not with
these.
