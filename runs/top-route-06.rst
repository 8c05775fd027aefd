top-route-06: the new top routed
================================

``make -C flow top-final`` at 8 threads from the global route of
top-place-06 (RTL of 3922f5b, flow of 54e33ee, partition views of
shard-route-05). This is the first routed database of the top with the
return path in the column.

Detailed routing
----------------

With the junction thinned at placement, the route converged like
top-route-03's until its twelfth pass and then stalled. It ended after its
20 passes in 2 h 53 min at 8 threads, with a peak of 33.6 GB::

   pass           0      1      2      3    4    5    6    7    8    9   10   11   12 ... 19
   top-route-06 29,348 8,280 7,306 1,139  615  506  436  380  338  252  197  185  185 ...  145
   top-route-05 36,168 15,674 14,543 5,822 4,381 3,655 3,254 2,989  (stopped)

After the fifth pass 235 of the 506 violations lay at x 105 to 115 um, y 100
to 105 um, the narrow rows between the return fence and the partitions
(77 to 87% cell area after the tree), and the router cleared them. Of the
145 that are left, 144 are rectangle-only violations (M5 126, M4 9, M2 6,
M3 3) on the nets that the clock structure routes at double width and
spacing (trunk, branches and the lanes' clock nets), and one is an M5
spacing violation. The router did not reduce them from its eleventh pass
on. The clock structure now asks for double spacing at single width, and
the top's ECO moves a routed database's structure nets to that rule and
reroutes them (``flow/siamang_ct/eco.tcl``).

Sign-off, in part
-----------------

``signoff run signoff/siamang_ct.toml --only slack,clocks,electrical,...``
on this database, with the partition views of shard-route-06 (their
abstracts differ from shard-route-05's only in the obstruction's top edge,
90.077 against 90.149 um, and their clock insertion by under 7 ps)::

   FAIL  slack        38 of 46 items passed
           fail setup/func/SS: -0.13461 ns, u_command_path.u_stash.g_entry[6].key_q[80]$_DFF_P_/QN to u_ingress.stage3_stash_handle[13]$_DFF_P_/D; 366 of 16895 endpoints miss, by 10.75 ns in all
           fail hold/func/FF: -0.05981 ns, u_command_path.u_command_issue.update_key_q[107]$_SDFF_PN0_/QN to u_command_path.u_command_issue.abort_wait[5]$_SDFFE_PP0P_/SI; 142 of 16895 endpoints miss
           fail hold/shift/FF: -0.059809 ns, same path; 89 of 24590 endpoints miss
   FAIL  electrical   7 of 14 items passed
           fail slew/func/SS: 969 pins over; worst wire11732/A 0.8349 ns (at most 0.32)
   PASS  placement, parasitics, corners

Shift setup passes (the scan inputs and the partitions' scan outputs no
longer fail), as do the output setup in shift and the capacitance limits.
The clocks check passes (port register skew 36.4 ps at SS against 42 ps,
clock-pin slew 54.1 ps at TT against 60 ps), and so do constrained and
structure: the two dead clock gate clones of top-route-03 are gone. Their
pending rows were stale and are removed. The routing check finds the
router's rectangle-only and spacing violations and nothing else::

   fail rules/Rect_Only/M5: 127 ... clock_branch_0_1_net at 151.542 127.556 um ...
   fail rules/Metal_Spacing/M5: 1 ... VDD and g_lane[2].u_lane.clk at 115.062 127.366 um
   SIGNOFF FAIL siamang_ct (not signed off): 3 passed; failed: structure, routing, power, ir, slack, clocks, electrical, constrained; not run: ...

(structure, clocks and constrained failed only on their stale pending
rows.) Power and IR drop need the bench's workload and did not run with
``--only``. drc, lvs and the function checks were not run.
``scripts/hold_buffers.tcl`` gives the top 4.85% (3,430 cells, 3,423 of
them HB4xp67) and the partition of shard-eco-03 9.80%, both under 10%.

Against top-route-03 (old RTL), func setup went from -738.7 ps with 1,210
endpoints to -134.6 ps with 366, and func hold from -75.4 ps to -44.7 ps at
SS. The worst setup paths are the stash's key compare into the ingress
stage 3 handle, which global routing had shown in top-place-05 too.

ECO
---

The first run of the top's ECO stage on a routed top stopped in its setup
repair with GRT-0703 (no segment of the incremental route reaches a pin),
after repair_design had taken the slew misses from 969 to 88. With setup
repair limited to sizing, the second run reached func SS setup -13.9 ps
before hold repair and then stopped in legalization (DPL-0033), because the
channel clearing had left 12 repeaters off the site grid. Its figures::

   eco: as routed, func, slow setup -134.6 hold -53.6, fast setup 142.6 hold -66.4, ... failing setup 365 hold 234, 969 slew
   eco: after setup repair, pass 3, func, slow setup -13.9 hold -53.6, fast setup 150.1 hold -66.4, ... failing setup 1 hold 253, 90 slew
   eco: after hold repair, func, slow setup -99.4 hold 1.4, fast setup 152.3 hold -41.4, ... failing setup 65 hold 121, 384 slew
   eco: after hold repair, shift, slow setup 13.2 hold 7.3, fast setup 373.4 hold 5.3, ... failing setup 0 hold 0, 385 slew

The functional hold repair at FF cost 85 ps of setup at SS and left 121
hold misses. The ECO now also legalizes the cells that the channel
clearing moves. Its third run passed legalization, moved the 25 clock
structure nets to single width and destroyed the wires of 1,509 nets, and
its detailed route then read 21,282 violations at 80% of its first pass
(33 GB, 25 minutes in). It was stopped there with the session, so it left
no database and no figures after routing. Rerouting that many nets in the
dense column rows is close to a new detailed route, so the hold repair's
cell count and the clock nets' reroute should be judged on their own
before the next run.

Picture of the routed top: ``pictures/top-route-06.png``.

The fourth run (flow of 8907c9f, partition views of shard-eco-03) repaired
slew again after hold repair and recovered setup by sizing. A slew margin
of 15% had stopped repair_design with RSZ-3006 on a kept unit clock gate's
enable, so it stayed at 5%::

   eco: after hold repair, func, slow setup -99.4 hold 1.3, fast setup 152.3 hold -41.4, ... failing setup 65 hold 121, 385 slew
   eco: after setup repair, pass 1, func, slow setup -4.6 hold 1.3, fast setup 152.3 hold -41.4, ... failing setup 2 hold 130, 329 slew
   eco: after repair, func, slow setup -41.9 hold 1.3, fast setup 152.3 hold -42.2, ... failing setup 21 hold 142, 384 slew
   eco: 205 cells resized, 226 threshold swaps, 612 cells inserted, 0 removed
   eco: wires of 1642 nets destroyed

(the last measure reads the routed SPEF again, whose old parasitics stand
for the split nets, so it differs from the repair's own). The hold repair
fixed the slow corner and left the fast corner at -41.4 ps, which is the
cause that top-cts-03 and top-grt-01 address: the routed clock spread of
this top differs between the corners, and repair_timing -hold does not
repair the fast corner here. The detailed route ran like a new one::

   pass        0      1      2      3      4      5      6      7    8    9   10   11   12   13   14
   violations  29,604 6,072 4,966 2,074 1,472 1,312 1,153 1,061 906  708  433  340  280  279  236

Its passes from the twelfth on took about 18 minutes each, and the run was
stopped in its fifteenth pass, 3 h 38 min in, with over 37 GB in use, at
the session's end, so there is again no ECO database. The top is rebuilt
with the repeated clock feeds and the repair at global route instead, which
needs one detailed route.
