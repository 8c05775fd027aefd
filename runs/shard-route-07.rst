shard-route-07: the partition rebuilt with the memory arbiter's lookup hold
=========================================================================

``make -C flow shard-final`` and ``shard-clock-eco-abstract`` at 4 threads
from an empty build folder, RTL of function-08 (fee3476, the memory
arbiter's three-cycle lookup hold after an urgent walker grant), flow as of
commit 61808cf, which for the partition is the flow of shard-eco-03. The
whole chain took about 2 h 30 min. Then ``signoff run`` on a copy of the
partition's configuration that names this build.

Route and data ECO
------------------

The detailed route took 43 min 39 s and ended clean (7,530, 1,437, 1,284,
73, 5, 3, 3, 0 violations), at 9.7 GB. As routed it read worse than
shard-route-06 (-79.2 ps)::

   eco: as routed, slow setup -101.5 hold 8.0, fast setup 134.7 hold -31.9, typ setup 70.4 hold -15.8, ... 58 slew
   eco: after repair_timing with sizing moves, pass 2, slow setup 10.3 hold 3.4, fast setup 221.1 hold -31.9, ...
   eco: after hold repair, slow setup 10.3 hold 25.0, fast setup 221.1 hold 5.4, ...
   eco: after buffering 1 flop outputs, slow setup 10.3 hold 25.0, fast setup 221.1 hold -14.3, ...
   [ERROR DRT-1231] Pin u_request_queue.g_entry\[0\].u_entry.q\[111\]$_DFF_P_/SE does not have access point
   eco: wires of 17487 nets destroyed, every signal net is routed again
   eco: routed and extracted, slow setup -83.2 hold 23.1, fast setup 178.0 hold -9.7, ... 4 slew
   eco: after threshold swaps, round 10, slow setup -39.3 hold 23.1, fast setup 193.3 hold -9.7, ...

The incremental route stopped on a pin that a moved cell blocked, the
retry did not converge, and the stage fell back to routing every signal
net again, as it is built to. The full reroute lost the repair's setup
(+10.3 to -83.2 ps), and threshold swaps brought it back to -39.3 ps. The
stage's message that the reroute ended with 1,228 violations read the
first attempt's report again; sign-off's routing and drc checks pass.

Clock ECO
---------

::

   clock_eco: as routed: SS 62.7 ps (u_walker.state[6]$_DFF_P_/CLK, mean 254.2, 5 over), FF 49.4 ps, TT 54.8 ps
   clock_eco: as routed: clock-pin slew at TT 125.9 ps (u_walker.u_report_entry.q[126]$_DFF_P_/CLK)
   clock_eco: final: NOT within the 42.0 ps window at every corner; threshold swaps alone fall short

No swap helped the walker's state register, which arrives 62.7 ps after
the port registers' mean at SS.

Sign-off
--------

``signoff run`` with ``-j 4`` (out ``build/signoff/shard_rebuild``)::

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 4 pins over; worst _18560_/A1 0.3633 ns (at most 0.32)
   FAIL  slack        33 of 36 items passed
           fail setup/func/SS: -0.039301 ns, u_walker.walker_compare$_DFF_P_/QN to u_walker.report_walk_length[1]$_DFFE_PP_/D; 25 of 6615 endpoints miss
           fail hold/func/FF: -0.009739 ns, u_walker.u_carry.q[93]$_DFF_P_/QN to u_walker.u_victim.q[91]$_DFF_P_/SI; 2 of 6615 endpoints miss
           fail hold/shift/FF: -0.009739 ns, same path; 1 of 5630 endpoints miss
   FAIL  clocks       5 of 10 items passed
           fail port_skew/func/SS/clk: 0.06265 ns (at most 0.042), u_walker.state[6]$_DFF_P_/CLK; 5 of 2610 port registers over
           fail slew/func/TT: 125.93 ps (at most 60), u_walker.u_report_entry.q[126]$_DFF_P_/CLK; 16 of 3022 pins over

Every function check, equiv, rtl, gatesim, routing, drc, lvs, ir, power,
macros, grid, structure, crossings, corners, sdc, coverage and mutants
(2 of 2 items, in 639 s) passed. The record check failed, because the
figures of ``runs/signoff.csv`` are shard-eco-03's on the earlier RTL
(single-shard lookup rate 89.53% against the recorded 97.31%, insert rate
17.19% against 13.28%, setup -39.3 ps against +2.6 ps), and goals stopped
on the locked aspect goal as before. The verdict line::

   SIGNOFF FAIL shard (not signed off): 24 passed; failed: slack, clocks, electrical, record; open: goals

=========================== ================ ================
Figure                      shard-eco-03     shard-route-07
=========================== ================ ================
setup, func, SS             +2.6 ps          -39.3 ps, 25
hold, FF                    +2.4 ps          -9.7 ps, 2
slew pins over, SS          0                4
port register skew, SS      35.6 ps          62.7 ps
clock-pin slew, TT          pass             125.9 ps, 16 pins
router violations           0                0
=========================== ================ ================

The partition is therefore not closed on the new RTL. Its data ECO's
fallback to a full reroute lost the repair's setup. The clock-pin slew,
16 pins of the walker's report entry, was not traced. The next run should keep the flop-output buffering, which
made hold at FF fail and moved the cell that blocked the scan enable pin,
out of the ECO, so that the incremental route converges. The top in
top-grt-03 was built against shard-eco-03's views, not these.
