top-grt-03: the top on the new RTL and flow, stopped in the global route's repair
================================================================================

``make -C flow top-grt`` at 8 threads from an empty build folder: RTL of
function-08 (round-robin return grant, lookup hold in the partitions), the
band's thinning at placement (top-place-07), the SLVT clock unit and
inverting trunk (top-cts-04), the register files' M7 straps (ir-02), and
the partition views of shard-eco-03, because the rebuilt partition
(shard-route-07) is not closed. The global route stage failed twice in its
repair hook, so there is no ``5_1_grt.odb``.

Placement and tree
------------------

::

   place_repair: before repair, func, worst setup slack -158.7 ps, total -1895.8 ps, 41 failing endpoints
   place_repair: after repair, func, worst setup slack -5.1 ps, total -5.1 ps, 1 failing endpoints
   place_repair: after repair, shift, worst setup slack 2.5 ps, total 0.0 ps, 0 failing endpoints
   post_cts: after legalization, func: slow setup -28.6 hold 5.9, fast setup 153.7 hold -27.7 ps, failing setup 18 hold 71, slew 104
   post_cts: after legalization, shift: slow setup -128.7 hold 12.1, fast setup 109.6 hold 9.9 ps, failing setup 13 hold 0, slew 104

``scripts/column_fill.tcl`` (limit 70% a 5 um bin):

=========================== ================= ================= ==============
Database                    band worst bin    column bins       column worst
                                              above 70%         bin
=========================== ================= ================= ==============
3_place (placed)            57.3%             0 (PASS)          58.5%
4_cts (after the tree)      69.4%             9 (FAIL)          88.7%
before the hold repair      70.0%             11 (FAIL)         88.7%
top-route-07, global route  97.8%             13 (FAIL)         97.9%
=========================== ================= ================= ==============

The worst bin after the tree, x 110 um, y 125 um, is the channel mouth
beside the group clock gates, as in top-place-07.

Global route
------------

The global route converged after 22 extra iterations with no overflow,
1,071,056 um of wire and 22.03% of the resources in use (top-grt-02:
1,060,960 um, 21.79%). Its repair hook then read::

   global_route_repair: before repair, func, slow setup -59.3 hold 5.3, fast setup 174.1 hold -27.2, failing setup 16 hold 60, 417 slew
   global_route_repair: before repair, shift, slow setup 62.5 hold 5.3, fast setup 391.9 hold -3.2, failing setup 0 hold 9
   global_route_repair: after repair_design, func, slow setup -152.9 hold 5.3, fast setup 149.4 hold -27.2, failing setup 88 hold 61, 57 slew
   global_route_repair: after setup repair, func, slow setup 5.6 hold 0.0, fast setup 174.0 hold -31.5, failing setup 0 hold 64, 60 slew
   global_route_repair: after delay cell round 1, 88 inserted, 45 kept or without setup room, func, slow setup -204.5 hold 5.3, fast setup 61.1 hold -12.0, failing setup 36 hold 34
   global_route_repair: after legalization, first_repair, func, slow setup -204.5 hold 5.3, fast setup 61.1 hold -17.9, failing setup 37 hold 148
   [ERROR EST-0104] inconsistent parasitics state

The setup repair reached +5.6 ps, and the first round of hold delay cells
took it to -204.5 ps at SS and from 174.0 to 61.1 ps at FF, which no
delay cell of about 25 ps can do by its own delay. The second setup repair
then stopped with EST-0104. top-place-07's trial route failed the same way
(-163.4 ps, then EST-0104), and top-grt-02 ran the same hook without it.

Three changes were tried on the second run, which read the same figures
to the tenth of a picosecond:

- Each delay cell now goes to its load pin, not to the load instance's
  origin, which for a partition lies up to 120 um from its pin.
- The incremental global route is opened before the delay cells, so that
  their nets are routed with the legalized cells.
- Each insertion logs the worst setup slack before and after. No single
  insertion moved it by more than 10 ps, so the loss shows only when the
  round's report times the design again.

From the state saved ahead of the delay cells
(``5_1_grt_before_hold.odb``, now written by the hook) with placement
parasitics, one round put in 711 delay cells and left the worst setup
where it was (-116.4 ps before and after), with every cell at its load
pin. The loss therefore comes with the global route's parasitics of the
split nets, not with the cells' delay or place. A session that routed the
saved state again and then put in delay cells stopped at the first one
with a floating-point exception in the legalizer
(``dpl::Opendp::pointOffMacro``, called from
``rsz::Resizer::insertBufferPostProcess``). Neither was traced further.

Outcome
-------

The band holds at placement (57.3% worst, no column bin above 70%) and
mostly after the tree, and the global route is no longer congested there.
The top cannot reach a global-route database until the repair's hold step
works on global-route parasitics. Options for the next run: time the hold
step on placement parasitics for the split nets, or let repair_timing
-hold do it with the delay cells allowed. Nothing was routed.
