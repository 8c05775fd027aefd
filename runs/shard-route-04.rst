shard-route-04: the partition with the spill entry change, and its ECO stages
=============================================================================

``make -C flow shard-final`` at 4 threads with the RTL of ccb116b (the spill
entry loads in every CHECK and RESERVE cycle) and the flow of that commit,
then ``make -C flow shard-clock-eco-abstract``: the data ECO
(``flow/shard/eco.tcl``), the clock ECO (``flow/shard/clock_eco.tcl``), the
final report, GDS and the views of the variant ``clock_eco``, one corner a
session. The floorplan, pins and outline are those of shard-route-03, so the
LEF is unchanged.

Base layout
-----------

After the tree, the flow read +5.7 ps setup and +8.6 ps hold at FF in func,
and clean shift::

   post_cts: after legalization, func: slow setup 5.7 hold 18.6, fast setup 218.8 hold 8.6 ps, failing setup 0 hold 0, slew 0, capacitance 0, 17840 instances

Global routing converged with no overflow after 16 extra iterations (its
overflow sat at x 70 to 90 um, y 0 to 50 um, in the logic below the
macros), and detailed routing ended with 0 violations after 54 minutes
(10.7 GB).

Data ECO
--------

Timed with the routed SPEF at each corner in the functional constraints::

   eco: as routed, slow setup -53.5 hold 15.4, fast setup 222.7 hold -1.2, typ setup 128.2 hold 7.9, flow constraints hold -1.2, 35 slew and 0 capacitance violations
   eco: after repair_timing with sizing moves, pass 1, slow setup 10.1 hold 15.4, fast setup 223.2 hold -5.3, typ setup 160.1 hold 7.9
   eco: after hold repair, slow setup 10.1 hold 18.0, fast setup 223.2 hold 5.3, typ setup 160.1 hold 11.0, flow constraints hold 5.3, 0 slew and 0 capacitance violations
   eco: 17 cells resized, 13 threshold swaps, 14 cells inserted, 0 removed

The walker's compare no longer reaches a clock gate enable: the routed
setup miss was -53.5 ps against -118.2 ps in shard-route-03, and sizing
alone closed it.

Its incremental detailed route then lost a locked flop's scan enable pin
next to the edits, as in shard-eco-02, with and without a site of padding
around the moved cells::

   [ERROR DRT-1231] Pin u_walker.u_report_entry.q\[95\]$_DFF_P_/SE does not have access point
   eco: no access to u_walker.u_report_entry.q\[95\]$_DFF_P_/SE, destroying the wires of scan_enable_tree_0_122_net

The retry, and the full route of every net that the script falls back to,
would not have ended within the session, so both runs were stopped. The
data ECO has no routed result.

Clock ECO
---------

``make -C flow shard-clock-eco-abstract SHARD_CLOCK_ECO_SOURCE=base``, on
the layout without the data ECO. Two swaps closed the port skew (the carry
register's gate and its first buffer to SLVT, 52.3 to 38.4 ps at SS), but
they took FF hold from -1.2 to -2.2 ps and its total from -1.2 to -2.2 ps,
and the stage undid both, once with the hold floor at 0 ps and once at
-5 ps (its total negative slack test has no floor). The variant
``clock_eco`` therefore equals the base layout.

Sign-off
--------

``signoff run signoff/shard.toml -j 4`` on that layout (commit 109157b's
configuration), 24 checks passed, among them drc, lvs, equiv, rtl (7 of 7,
16 of 9,806 compare points on 20,000 random cycles), gatesim (24 of 24), ir,
bench, coverage and mutants::

   fail slew/func/SS: 35 pins over; worst u_walker.u_report_entry.q[100]$_DFF_P_/D 0.453 ns (at most 0.32)
   fail slew/func/TT: 3 pins over; worst u_walker.u_report_entry.q[100]$_DFF_P_/D 0.3383 ns (at most 0.32)
   fail setup/func/SS: -0.053491 ns, u_walker.u_carry.q[100]$_DFF_P_/QN to u_walker.walker_index0[7]$_DFFE_PP_/D; 41 of 6611 endpoints miss
   fail hold/func/FF: -0.003361 ns, lookup_key[35] to u_request_queue.g_entry[3].u_entry.q[35]$_DFF_P_/D; 3 of 6611 endpoints miss
   fail port_skew/func/SS/clk: 0.052267 ns (at most 0.042), u_walker.u_carry.q[93]$_DFF_P_/CLK at 0.2745, mean 0.2223; 26 of 2607 port registers over
   fail port_skew/func/TT/clk: 0.04362 ns (at most 0.042); 1 of 2607 port registers over
   SIGNOFF FAIL shard (not signed off): 24 passed; failed: electrical, record; open: slack, clocks, goals

==============================  ======================  ======================
Figure                          shard-route-03          shard-route-04
==============================  ======================  ======================
setup, func, SS                 -118.2 ps, 25 ends      -53.5 ps, 41 ends
hold, FF                        -29.0 ps, 43 ends       -3.4 ps, 3 ends
pins over 320 ps slew, SS       15 (341 ps)             35 (453 ps)
port register skew, SS          65.6 ps                 52.3 ps
==============================  ======================  ======================

``scripts/hold_buffers.tcl`` on this layout::

   shard  build/shard/results/asap7/shard/clock_eco/6_final.odb           16285     2538.0     2930      288.3  11.36%
   FAIL hold_buffers_shard: 11.36% of the standard-cell area, limit under 10%

The data ECO's repair before routing (+10.1 ps setup, +5.3 ps hold, no slew
pin over) shows what a routed ECO would give; its routing is the open step.
The record check failed because setup, hold and wire length moved more than
2% from the figures of shard-route-03 in ``runs/signoff.csv``, which this
run did not replace.

Outline
-------

The die size comes from the synthesized area at 54%. With the new RTL it
came out 120.204 x 90.180 um, against the 119.934 x 90.450 um that the top
is placed around (top-place-05 and its detailed route), so this layout does
not fit the top. The partition's outline is now held at 119.934 x 90.450 um
(``SHARD_OUTLINE``, commit 98e9248), where the start utilization is 53.9%.
A rebuild with it (``build/next``) read +6.0 ps setup and +9.9 ps hold at
FF after its tree, but its global route ended with 6 overflows after 30
extra iterations (GRT-0116), so it was not routed. The last three sat at
x 77 to 84 um, y 1.7 to 5.7 um, on nets of the walker's carry register
(``carry_key``, ``carry_next`` and its gated clock), which the spill
entry's flops, port registers of the south edge, now read in every CHECK
cycle. A placement density of 0.58 in place of 0.62 changed nothing: the
placer found the target below what the free area allows (GPL-0302) and
gave the same placement and tree figures, so the setting was not kept.

The flop that loses its scan enable access in the ECO,
``u_walker.u_report_entry.q[95]``, stands in the second row above the
south pin edge (108.6, 2.4 um), among the port input buffers and the other
spill entry flops. A database of the ECO just before its routing was
written for that look (``build/lead/eco_preroute.odb``, not kept).
