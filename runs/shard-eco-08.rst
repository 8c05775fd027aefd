shard-eco-08: the ECO stages of shard-route-07 again, routed incrementally
=========================================================================

``make -C flow shard-clock-eco-abstract`` at 4 threads on shard-route-07's
routed partition (``base/6_final`` and its SPEF, RTL of function-08), with
the flow of commits 72bdbff, b50e237 and d5b2e85. The partition was not
rebuilt. Then ``signoff run signoff/shard.toml -j 4`` (out
``build/signoff/shard08``).

Why the incremental route stopped
---------------------------------

shard-route-07's data ECO stopped in detailed routing with::

   [ERROR DRT-1231] Pin u_request_queue.g_entry\[0\].u_entry.q\[111\]$_DFF_P_/SE does not have access point

The flop's neighbours are the same in ``base`` and in that ECO's layout,
and no new, resized or moved cell lies within 3 um of it. The nearest
changed cell (``eco_split_419826``) is 10.7 um away, and the only flop
output buffer 65 um away, at (99.3, 49.1) um. An SDFHx1 SE pin is a
1.02 um M2 strap (x 0.211 to 1.229 um in the cell). This flop's strap runs
from x 50.863 to 51.881 um, across the edge of a router worker at
51.870 um (7 gcells of 0.57 um). The message comes from a worker that holds
a pin of one of its nets but none of that pin's access points, which a kept
wire meeting the strap east of that edge would cause. Where the kept wire
met the pin was not traced. The earlier stops in shard-eco-02 and
shard-route-04 were on SE pins too, and the site of padding around the
moved cells, added after shard-eco-02, did not prevent the second.

The retry ran in the same session and appears to have counted the stopped
pass's violations: the retry and the full reroute after it both ended at
exactly 1,228, while sign-off's routing check found the full reroute clean.

Why the repair's setup did not survive
--------------------------------------

The first run of this ECO routed incrementally and clean, yet setup at SS
went from +10.3 ps (estimated) to -71.2 ps (extracted)::

   eco: after hold repair, slow setup 10.3 hold 25.0, fast setup 221.1 hold 5.4, ...
   eco: detailed routing ended with 0 violations after 1 attempts
   eco: routed and extracted, slow setup -71.2 hold 24.5, fast setup 178.5 hold 4.9, ... 4 slew

The worst path ran from ``walker_compare`` through the inverter
``_10980_``, whose net ``_06939_`` (27 loads) had 17.9 fF in
shard-route-07 and 29.6 fF after the ECO. The repair had sized up one of
its loads (``_11284_``, AO21x1 to AO21x2), so the net lost its wires and
was routed again around the new cells, and its far load saw 225 ps of slew
behind 70.5 ps of wire. The repair's own figure was optimistic as well,
because the resizer times a net whose cell it touches on placement
parasitics. Of the 17,414 nets in both SPEF files, 26 changed by more than
10%.

Clock-pin slew and port skew
----------------------------

Traced at TT on shard-route-07's layout, the 125.9 ps clock pin hangs on
the report entry's leaf buffer ``clkbuf_4_13_0`` (BUFx24 at 91.4, 23.6 um),
which drives 34.2 fF. Its sinks:

==============================  =====================  ===============
Sinks                           Place                  Clock-pin slew
==============================  =====================  ===============
nine report entry registers     12 to 22 um south      56 to 65 ps
``q[126]``                      65.3, 45.0 um (47 um)  126.2 ps
one dummy load                  beside the buffer      14 ps
==============================  =====================  ===============

``q[126]`` sits behind 41.9 ps of wire. ``base`` reads the same, so the
slew comes from the tree stage. Two request queue leaves (entries 8 and 10)
read 67 to 73 ps at three and four registers.

``u_walker.state[6]`` is clocked through ``clkbuf_2_2_0`` (two loads, 29 um
of wire to ``clkbuf_3_4__f``) of the ungated register tree, 62.7 ps after
the mean at SS. The clock ECO of shard-route-07 made no swap in 400 trials,
because a trial that lowered the skew was refused whenever the worst
clock-pin slew was over 60 ps, which it already was as routed.

Fix
---

In the data ECO (``flow/shard/eco.tcl``):

* The 130 scan enable nets lose their wires with the changed nets, so
  that the router attaches every SE strap at an access point.
* Clock leaves with register pins over 60 ps at TT are split ahead of the
  repairs (``flow/shard/clock_split.tcl``). Sinks within 10 um of each
  other form a group, the group nearest the driver stays on it, and every
  other group gets a buffer of the driver's cell at its middle on the leaf
  net. A first version, in the clock ECO, fed copies of the leaf buffer
  from its input net instead. That put the 47 um wire on the parent net of
  the report entry's whole tree, and FF hold then read -31.6 ps on
  56 endpoints after that stage's own route, so it was dropped.
* Nets of more than 16 loads or over 40 um, and their cells, are held out
  of setup repair, so that no such net is routed again for a resized cell.
* A flop output is buffered before hold repair, and only where its net
  breaks slew or capacitance or lies within the setup margin and no load
  has less than 25 ps of hold. No net qualified here.

In the clock ECO (``flow/shard/clock_eco.tcl``):

* A swap is refused for clock-pin slew only if it raises the worst above
  the limit and above its value before.
* After the tree swaps, data cells are swapped for what is left: the
  driver of a slew violation and the cells of a failing setup path one
  flavor faster, the cells of a failing hold path one flavor slower, each
  kept only if it gains and nothing gets worse. A setup path under 2 ps
  counts as failing, because sign-off read the path that the first version
  of this step took to 0.0 ps at -0.18 ps.
* The stage splits and routes leaves itself if the data ECO left any pin
  over the limit (none here), and its swaps go into the routed database
  through ``flow/shard/apply_swaps.tcl``.

The data ECO::

   eco: 4 sinks of clknet_4_3__leaf_u_request_queue.g_entry\[10\].u_entry.gated_clk moved to clock_split_19780 at (51.2 25.2)
   eco: 3 sinks of clknet_4_3__leaf_u_request_queue.g_entry\[8\].u_entry.gated_clk moved to clock_split_29781 at (50.9 27.1)
   eco: 1 sinks of clknet_4_13_0_u_walker.u_report_entry.gated_clk moved to clock_split_39782 at (65.3 45.0)
   eco: 9 sinks of clknet_4_13_0_u_walker.u_report_entry.gated_clk moved to clock_split_49783 at (95.5 5.4)
   eco: 10067 long nets and their cells held out of setup repair
   eco: after repair_timing with sizing moves, pass 1, slow setup 8.8 hold 3.4, fast setup 221.1 hold -31.9, ...
   eco: after hold repair, slow setup 8.8 hold 20.7, fast setup 221.1 hold 5.4, typ setup 151.6 hold 12.6, ...
   eco: 7 cells resized, 13 threshold swaps, 76 cells inserted, 0 removed
   eco: wires of 264 nets destroyed, 130 of them scan enable nets
   eco: detailed routing ended with 0 violations after 1 attempts
   eco: routed and extracted, slow setup -34.2 hold 14.4, fast setup 197.4 hold -11.8, typ setup 123.9 hold 3.5, ... 2 slew
   eco: after threshold swaps, round 1, slow setup -3.5 hold 14.4, fast setup 197.2 hold -11.8, ...

The held count covers nets and cells together. The incremental route took
23 min 46 s and peaked at 8.6 GB (2,807, 364, 345, 10, 2, 1, 1 and 0
violations), and the stage took about 33 minutes. The clock ECO made 15
swaps on the tree, 11 toward SLVT on the walker's register tree, the report
entry's tree and one new leaf buffer and 4 toward RVT on request queue
entries, and then 4 on data cells::

   clock_eco: as routed: SS 65.5 ps (u_walker.u_report_entry.q[126]$_DFF_P_/CLK, mean 254.9, 10 over), FF 49.1 ps (...), TT 54.5 ps (...)
   clock_eco: as routed: clock-pin slew at TT 50.7 ps (u_request_queue.g_entry[6].u_entry.q[146]$_DFF_P_/CLK)
   clock_eco: check, func: SS setup -3.5 hold 18.9, FF setup 196.9 hold -2.0, TT setup 123.0 hold 10.8 ps; failing endpoints setup 1 hold 1, 2 slew ...
   clock_eco: data swap 1: _11869_ INVx2_ASAP7_75t_R to INVx2_ASAP7_75t_L, SS setup -3.5 hold 18.9, FF setup 196.9 hold -2.0, ... 0 slew ...
   clock_eco: data swap 2: u_walker.walker_compare$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, SS setup 0.0 hold 18.9, ...
   clock_eco: data swap 3: u_walker.u_carry.q\[126\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, SS setup 0.0 hold 18.9, FF setup 196.9 hold 2.7, ...
   clock_eco: data swap 4: input3233 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL, SS setup 1.5 hold 18.9, FF setup 196.9 hold 2.7, ...
   clock_eco: check, shift: SS setup 2576.6 hold 18.9, FF setup 2721.1 hold 2.7, TT setup 2673.5 hold 10.8 ps; failing endpoints setup 0 hold 0, 0 slew ...
   clock_eco: final: SS 38.5 ps (u_request_queue.g_entry[10].u_entry.q[157]$_DFF_P_/CLK, mean 256.0, 0 over), FF 39.9 ps (...), TT 37.2 ps (...)
   clock_eco: final: every corner within the 42.0 ps window

Sign-off
--------

The first ``signoff run signoff/shard.toml -j 4 --out build/signoff/shard08``,
on the layout before the clock ECO's data swaps, failed on three small
misses::

   fail slew/func/SS: 2 pins over; worst _18560_/A1 0.3576 ns (at most 0.32), _18563_/A1 0.3576 ns (at most 0.32)
   fail setup/func/SS: -0.003483 ns (at least 0), u_walker.walker_compare$_DFF_P_/QN to u_walker.victim_select[3]$_SDFF_PN0_/D; 1 of 6615 endpoints miss
   fail hold/func/FF: -0.001967 ns (at least 0), u_walker.u_carry.q[126]$_DFF_P_/QN to u_walker.u_report_entry.q[126]$_DFF_P_/SI; 1 of 6615 endpoints miss
   SIGNOFF FAIL shard (not signed off): 25 passed; failed: slack, electrical, record; open: goals; ...

Both slew pins are loads of ``carry_key[106]``, an INVx2 driving 30.3 fF
(29.6 fF in shard-route-07), and the hold miss is the scan hop from carry
bit 126 into the report entry's ``q[126]``, which now has its own leaf
buffer, through two BUFx2 hold cells. With the first three data swaps, a
sign-off run, stopped before its mutants, failed on setup alone, at
-0.18 ps from ``update_abort`` into ``victim_select[3]``. With the 2 ps
margin, and ``--record`` in the same command::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN shard (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The same command without ``--record``, run again against the new figures::

   PASS  record       30 of 30 items passed
   SIGNOFF OPEN shard (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

Setup at SS is +1.5 ps (``g_macro[2]`` ``rd_out[97]`` into
``walker_index0[6]``), hold +2.7 ps at FF and +18.9 ps at SS, and the worst
data slew 319.8 ps at ``_18560_/A1`` against 320 ps. Port register skew
reads 38.5 ps at SS, with request queue entry 10's ``q[157]`` the latest,
and 39.9 ps at FF. The worst clock-pin slew at TT is 50.7 ps, and none of
the 3,022 register clock pins is over 60 ps. Routing, drc, lvs, equiv, rtl,
gatesim, bench, coverage, ir, power and mutants pass, setup at TT and FF
is +122.5 and +196.3 ps, and goals stays open on the locked aspect goal.

Results
-------

The ECO figures are from each run's data ECO log, the rest from sign-off.

=====================================  =======================  =======================
Figure                                 shard-route-07           shard-eco-08
=====================================  =======================  =======================
data ECO route                         full reroute (fallback)  incremental, 1 attempt
setup, func, SS, after routing (ECO)   -83.2 ps                 -34.2 ps
setup, func, SS                        -39.3 ps, 25 ends        +1.5 ps
hold, FF                               -9.7 ps, 2 ends          +2.7 ps
worst slew, SS (limit 320 ps)          363.3 ps, 4 pins over    319.8 ps
port register skew, SS / FF            62.7 / 49.4 ps           38.5 / 39.9 ps
clock-pin slew, TT (limit 60 ps)       125.9 ps, 16 pins        50.7 ps
router violations                      0                        0
sign-off verdict                       FAIL, 24 pass            OPEN, 28 pass
=====================================  =======================  =======================

Open and unchecked
------------------

The margins are thin: +1.5 ps of setup at SS, +2.7 ps of hold at FF and
0.2 ps of slew. Hold lost 17.2 ps at FF through the route (+5.4 to
-11.8 ps), and the clock ECO's swaps won it back. Which endpoints lost it
was not traced. The last miss before the data swaps was the scan hop into
``q[126]``, which hangs on a new clock leaf whose wires the repair timed on
placement parasitics.

A third run of the data ECO, with hold repair at a 10 ps margin, scan
flops allowed in the threshold swaps after routing and drivers sized for
slew against 94% of the limit, was stopped before routing. Its slew step
sized ``_11284_`` (the load of ``_06939_`` above) again, and its hold
repair added 172 cells in place of 76. None of those changes is in the
flow.

``scripts/hold_buffers.tcl`` on this layout (the partition's line; no
routed top was at hand)::

   shard  build/shard/results/asap7/shard/clock_eco/6_final.odb           16854     2507.6     3548      258.6  10.31%
   FAIL hold_buffers_shard: 10.31% of the standard-cell area, limit under 10%

shard-route-07's routed layout reads 10.29% (3,524 cells) by the same
script, so the share was over the limit before the ECO's 24 hold cells.
The views in ``clock_eco`` (LEF and the three Liberty files) are new, and
no top has been built against them.
