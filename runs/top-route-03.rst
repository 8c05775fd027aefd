top-route-03: top through detailed routing, GDS and a complete sign-off run
==========================================================================

Layout from the flow of commit 9339185 (``make -C flow top-route`` at 8
threads, then ``make -C flow top-final`` of commit e5cef31 with the
partition's GDS merged), against the views of shard-route-02. Sign-off:
``signoff run signoff/siamang_ct.toml -j 10 --record`` with the
configuration of commit e5cef31, in func and shift. The RTL is that of
f39e3b6.

Why detailed routing stalled before
-----------------------------------

The 36 violations that top-route-02's router kept from its eleventh
iteration were read from its iteration report. All but one sat on one line,
0.14 to 0.21 um above the north partitions' pin edge (y = 228.42 um)::

   violation type: Metal Spacing
     srcs: net:g_strip\[1\].u_strip.shard_report_key\[70\] net:VDD
     bbox = (217.5120, 228.5630) - (217.5120, 228.6330) on Layer M5

The core grid had an M6 strap at y = 228.633 um, just above the pin edge,
and its M5 straps came down to it, so an M5 wire into a partition pin next
to a strap end could not be spaced. A 1 um halo below and above each
partition on the partitions' macro grid removes that strap and starts the
M5 straps at the first row (2.4 um from the edge). The rails were checked on
the tapcell database: every row still meets its straps.

Routing
-------

Global routing converged with no overflow (22.73% of the capacity used,
1,054,890 um, 11 minutes). Detailed routing, limited to 20 iterations,
ended clean in its fourteenth::

   28439 7383 6745 1079 511 338 222 191 152 78 12 5 5 0
   Elapsed time: 2:52:41, peak memory 34.1 GB

Fill, the final report (5 minutes, metrics off) and the GDS merge with the
partition's layout followed. The tree step kept its own buffers in place
this time, and hold repair under the flow constraints added 9,019 buffers
(8.67% of the top's cell area by ``scripts/hold_buffers.tcl``, against
10.13% in top-route-02).

Sign-off
--------

``SIGNOFF FAIL``, with 19 checks passed, drc, lvs, routing, gatesim,
mutants (28 of 30, control 18 of 20), bench, coverage, power (169.2 mW at
TT) and macros among them. Ten failed::

   FAIL  slack        setup/func/SS -0.73869 ns, head_valid of lane 2's return buffer to
                      u_reorder.answer_tag[17]; 1210 of 17351 endpoints miss
                      hold/func/SS -0.075433 ns, u_shard1/answer_tag[14] to lane 1's
                      return buffer; 555 endpoints; hold/shift/SS -0.12873 ns at scan_enable_q
                      output_setup/shift/SS -1.4869 ns, u_shard2/scan_out[1] to scan_out[17]
   FAIL  clocks       port_skew/func/SS/clk 85.5 ps (at most 42), 75 of 520 port registers
                      slew/func/TT 316.25 ps (at most 60), 91 pins (strip 0's configuration registers)
   FAIL  electrical   slew 945 pins over at SS, worst 1.718 ns at the group 3 clock gate enable;
                      capacitance/shift 2 pins, 86.7 fF against 46.1
   FAIL  ir           drop/VDD 2.636 %, drop/VSS 2.6686 % (at most 1.6), at the reorder
                      buffer's register file (113.8, 150)
   FAIL  structure    undriven: clone_1 and clone_2 of the group 3 clock gate have no CLK;
                      unread_input: command_data[127] and [139:136]
   FAIL  constrained  endpoints/shift: the same two clones' ENA
   FAIL  crossings    unlisted/shift: rst_n into the reset synchronizer on test_clk
   FAIL  equiv, rtl   33 of 1848 partition inputs differ (the partitions' scan_in pins)
   ERROR rtl          registers: 33 of 7844 next states undecided (command issue unit's
                      next_shard and shard_q)
   FAIL  levels       build/signoff/shard/report.json says FAIL

The two clones of group 3's clock gate come from gate cloning in the
placement repair; after the tree neither has a clock or a load. The flow
now keeps clock gates and the clock mux out of that repair (commit after
e5cef31, not yet run). The reserved command bits and the reset crossing in
shift mode were then listed in the configuration with their reasons, and
``signoff run --only structure,crossings`` (own folder) passed crossings
and left only the undriven clones in structure.

Runs against the pending list
-----------------------------

With those two entries and the misses above listed in ``signoff/pending``,
a second complete run on the same layout (``-j 8``, while a CI rehearsal ran
beside it) passed 20 checks, crossings now among them, and left every
failure open on its row except rtl, whose 33 undecided registers were not
listed::

   SIGNOFF FAIL siamang_ct (not signed off): 20 passed; failed: rtl; open: equiv,
   structure, ir, slack, clocks, electrical, constrained, levels

The registers stayed undecided in a run of rtl alone, so they were listed
too. Equivalence of the routed netlist with the synthesised one proves all
7,838 registers; the undecided points are only those of the RTL proof.

A third complete run (``-j 12``, configuration and pending list of commit
628fcba) then ended open, with every failure on a row::

   SIGNOFF OPEN siamang_ct (not signed off): 20 passed; open: equiv, rtl,
   structure, ir, slack, clocks, electrical, constrained, levels

Project scripts on the routed netlists
--------------------------------------

=====================================  ==================================
Script                                 Result
=====================================  ==================================
scan shift simulation, 32 chains       pass (167 s), 0 clock errors over 6,266 test clock edges
chain order hand-off                   19,888 flops on 32 chains, longest 718
four-state reset simulation            pass in both modes
flat insertion and skew, clk, SS       1,076.3 ps and 313.7 ps (limits 595 and 100)
flat insertion and skew, clk, FF       734.5 ps and 231.5 ps
flat timing, func, SS                  setup -738.7 ps (1,166 ends), hold -100.3 ps (770 ends)
flat timing, func, FF                  setup -380.3 ps (78 ends), hold -67.0 ps (1,140 ends)
flat timing, shift, SS                 setup -1,458.1 ps (4,035 ends), hold -159.3 ps (762 ends)
flat timing, shift, FF                 setup -1,281.6 ps (21 ends), hold -95.7 ps (1,087 ends)
flat insertion and skew, shift, SS     shift clocks 1,011.2 to 1,213.0 ps, skew up to 274.5 ps (limits 714 and 100)
hold buffers                           top 8.67%, partition 11.92% (under 10%)
SLVT share                             tile 9.7% (top 10.9%, partition 8.7%)
channels                               11.88 to 11.99 um (at most 12)
IR drop, func (project script)         1.41% VDD, 1.35% VSS (119.6 mW)
IR drop, shift (project script)        0.67% VDD, 0.59% VSS (35.1 mW)
=====================================  ==================================

The project's func IR figure assumes a default toggle rate and 21.2 mW a
partition, where sign-off's own analysis takes the peak workload (169.2 mW
at the top) and finds 2.64% at the register file, so the register file's
supply connection is the next thing to read. Flat hold inside the tile is
25 ps worse than the top alone sees (-100.3 against -75.4 ps).

The maps ``pictures/ir-top-func.png`` (sign-off's analysis) and
``pictures/ir-top-shift.png`` (project script) now show this run, in place
of top-route-02's (since replaced by those of ir-02). Outside one point the functional map stays under about
9 mV; the worst point is where the reorder buffer's register file draws
its power, which suggests its supply pins are joined too thinly to the
grid (not yet read in detail).

Not done in this run: the return merge setup (about -740 ps) and the
partition-to-lane hold misses were not repaired, and the tree still pads
the top's registers to the partitions' latency.
