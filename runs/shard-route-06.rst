shard-route-06: HB2xp67 hold cells, an earlier carry tree and setup swaps on the clock
=======================================================================================

``make -C flow shard-route`` at 4 threads from the tree onwards, on the
placement of shard-route-05 (the same ``3_place.odb``, outline 119.934 x
90.450 um), then ``make -C flow shard-final`` and
``make -C flow shard-clock-eco-abstract``. The flow is that of commit
1a142ab for the base layout, and the ECO scripts of the commit that adds
this record.

Why HB2xp67 alone lost setup
----------------------------

shard-route-05's record left open why the hold repair with HB2xp67 alone
(``HOLD_DELAY_CELLS``) left -211.8 ps after global routing. Run again from
the tree (trial ``hb2``), it gave the same figure, so the flow repeats
exactly. After the tree the trial matched the base (func SS setup +6.0 ps,
FF hold +9.7 ps) with 2,837 hold cells. The global route's repair then found
567 hold misses against 303 in shard-route-05, most of them at the D and SI
pins of the walker's carry register::

   [INFO RSZ-0046] Found 567 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -51.085 | -4381.090 | u_walker.u_carry.q[38]$_DFF_P_/D

The carry register's gated tree arrives much later once the tree is globally
routed than the tree stage estimates. At FF, for ``update_key[38]`` into
carry bit 38::

   stage, with its input wire                  tree stage estimate   global route
   carry gate's first pad                            25.6 ps           56.5 ps
   carry tree's leaf buffer                          42.9 ps           53.7 ps
   clock at carry bit 38, at the reference register  149.5, 126.0 ps   194.0, 127.2 ps

HB4xp67 leaves about 30 ps to spare on a repaired path (the replay of the
hold study), which absorbed this. HB2xp67 fits the need closely, so most
inputs of the carry register failed again at global route. The repair added
912 BUFx2 around the register, legalization moved cells up to 13.9 um, and
the incremental global route of the carry register's outputs grew. The worst
path then started at carry bit 12, whose QN net went from 18.3 fF and 176 ps
of slew at the tree stage to 34.2 fF and 444 ps::

   u_walker.u_carry.q[12]$_DFF_P_/QN  6 loads, 34.22 fF, 444.03 ps slew, 217.32 ps
   _18512_/Y (NOR2x1_ASAP7_75t_SL)    316.43 ps slew, 194.63 ps
   u_walker.walker_index1[3]$_DFFE_PP_/D   -211.75 (VIOLATED)

Timed again in a separate session, with the platform's RC and the trial's
route guides read back, the same database read +80.4 ps. Much of the
-211.8 ps therefore comes from the incremental route of the nets that
legalization moved.

Fix
---

The carry tree is now aimed 20 ps before the latest of all trees by a new
setting of ``flow/common/pre_cts.tcl``, ``CLOCK_TREE_OFFSETS`` (a gate or
tap instance and an offset in ps, which only ``flow/shard/clock.mk`` sets).
The carry gate then gets one pad instead of two, and HB2xp67 alone stays
the hold cell (``HOLD_DELAY_CELLS``). Each trial below ran from the tree to
global routing. None overflowed except the one marked:

==============================  =======  ==========  ==========  ==========
Trial                           tree     GRT hold    GRT setup   hold cell
                                cells    misses      (flow)      share
==============================  =======  ==========  ==========  ==========
HB2, two carry pads (hb2)       2,837    567         -211.8 ps   10.81%
HB2, margin 5 at the tree       2,471    971         overflow    n/a
HB2, offset -10 (one pad)       2,889    295         -50.1 ps    10.00%
HB2, offset -20 (one pad)       2,889    244         -29.5 ps    9.62%
HB2, offset -30 (no pad)        2,735    565         -133.4 ps   10.43%
HB2, offset -40 (no pad)        2,735    583         -96.1 ps    10.08%
HB2, offset -40, margin 5       2,397    972         -142.3 ps   10.55%
==============================  =======  ==========  ==========  ==========

The tree-stage margin of 5 ps (10 ps kept at global route) was tried with a
temporary change to ``post_cts.tcl``. Both runs with it were worse, because
the global route's repair, which has only BUFx2, had to restore the other 5
ps on hundreds of paths. That change is not in the flow. The offsets of -10
and -20 ps give the same pad counts but differ in one balance pass, so their
placements after legalization differ. The spread between them (9.62% and
10.00%) shows how small the margin under 10% is at this stage.

With -20 ps the base run repeated its trial. The worst of its -29.5 ps is
``scan_enable`` into a request-queue gate's enable, which exists only in the
flow constraints and is measured from carry bit 0, the register that the
tree stage found nearest the mean. Register to register, it read -1.5 ps.
Detailed routing ended with 0 violations after 38 minutes (8.0 GB).

Data ECO
--------

As routed, the layout read -79.2 ps at SS (shard-route-05: -92.6 ps) and
-15.8 ps of hold at FF on 74 endpoints, the worst at the carry register's
inputs. The first ECO run repaired them with 108 BUFx2 and ended at
-13.7 ps, but one net failed the slew limit after its reroute.
``_11218_``, a load of carry bit 52, had been resized and moved, so its
net was rerouted. It came to 32.2 fF against 14.7 fF and 546 ps of slew. The scan flop that
drives it has no larger size. ``flow/shard/eco.tcl`` now:

* buffers a flop output that feeds an edited cell over more than 40 um,
* repairs hold with the cells named by ``HOLD_DELAY_CELLS``,
* also splits nets of 24 loads or more that lie on failing setup paths.

::

   eco: net6346 split into 8 groups of loads
   eco: net6324 split into 4 groups of loads
   eco: net6322 split into 4 groups of loads
   eco: after hold repair, slow setup 13.4 hold 14.6, fast setup 176.1 hold 5.1, ...
   eco: after buffering 3 flop outputs, ...
   eco: routed and extracted, slow setup -44.2 hold 14.7, fast setup 176.0 hold 4.5, ... 0 slew and 0 capacitance violations
   eco: after threshold swaps, round 4, slow setup -17.4 hold 14.7, ...

The slew miss is gone, and 75 HB2xp67 replace the 108 BUFx2. Setup after the
swaps is worse, however. The second stage of the compare broadcast
(``place6360``, BUFx10 to 74 loads) was not among the split nets, which are
chosen from the paths as timed before any split. Its far loads take 114 ps
of wire.

Clock ECO
---------

The earlier carry tree brought port register skew inside the window as
routed, so the clock ECO needed no swap for it::

   clock_eco: as routed: SS 33.9 ps (u_walker.u_carry.q[38]$_DFF_P_/CLK, mean 225.0, 0 over), FF 34.6 ps (...), TT 33.8 ps (...)

Every failing path now starts at ``walker_compare`` in the register tap
``clock_partition_registers_3``, about 42 ps after the capturing tap. The
clock ECO now also swaps the clock cells of the worst setup path that are
not shared by its launching and capturing trees. It speeds up the launching
side first and then slows the capturing side. A swap is kept only if setup
improves, hold stays above its floor and every corner stays inside the port
skew aim::

   clock_eco: setup swap 1: clkbuf_2_2__f_clock_partition_registers_3_net BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL (13 registers), setup -13.0 ps, was -17.4
   clock_eco: setup swap 2: clkbuf_0_clock_partition_registers_3_net BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL (52 registers), setup -9.0 ps, was -13.0
   clock_eco: setup trial: clock_partition_registers_3_pad_1 to BUFx4f_ASAP7_75t_SL rejected for setup -10.2 ps
   clock_eco: setup swap 8: clkbuf_2_3__f_clock_partition_registers_3_net BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_R (18 registers), setup -3.5 ps, was -4.1
   clock_eco: check, func: SS setup -3.5 hold 14.7, FF setup 176.1 hold 4.4, TT setup 120.8 hold 10.7 ps; failing endpoints setup 7 hold 0

Sign-off
--------

``signoff run signoff/shard.toml --out build/signoff/shard-06`` on the clock
ECO's layout::

   PASS  electrical   13 of 13 items passed
   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.003537 ns (at least 0), u_walker.walker_compare$_DFF_P_/QN to u_walker.victim_select[0]$_SDFF_PP0_/D; 7 of 6611 endpoints miss, by 0.01236 ns in all
   FAIL  clocks       10 of 11 items passed
           fail pending/port_skew/*: nothing fails under the pending row shard:clocks:port_skew/*: remove the row
   SIGNOFF FAIL shard (not signed off): 26 passed; failed: clocks; open: slack, goals; not applicable: frozen, antenna, rebuilt, levels, faults

Port register skew passes at every corner in both modes (33.9 ps at SS, 34.7
ps at FF), and the only failure is the pending row that still expects it to
fail. Hold passes at every corner in func and shift, the worst being +3.3 ps
at FF (``update_key[95]`` into carry bit 95). Routing, drc, lvs, ir,
gatesim, bench, rtl, equiv and mutants pass. The goal on the aspect ratio
stays open as in shard-route-05.

``scripts/hold_buffers.tcl`` on this layout::

   shard  build/shard/results/asap7/shard/clock_eco/6_final.odb           16815     2502.9     3366      245.4   9.80%
     shard hold buffer masters: BUFx2_ASAP7_75t_R 409 HB2xp67_ASAP7_75t_R 2957
   PASS hold_buffers_shard: 9.80% of the standard-cell area, limit under 10%

Two earlier sign-off runs of this layout are kept next to it. After the
first data ECO, ``build/signoff/shard-06-first`` failed the slew check on
carry bit 52's net (6 pins, 546 ps at SS) with setup at -13.7 ps and the
hold cells at 9.90%. After the present data ECO without the setup swaps,
``build/signoff/shard-06-eco2`` read -17.4 ps.

Results
-------

==============================  ======================  ======================
Figure                          shard-route-05          shard-route-06
==============================  ======================  ======================
setup, func, SS, after ECOs     -7.7 ps, 7 ends         -3.5 ps, 7 ends
setup, func, SS, as routed      -92.6 ps                -79.2 ps
hold, worst corner              +1.8 ps                 +3.3 ps (FF)
pins over 320 ps slew, SS       0                       0
port register skew, SS          44.0 ps                 33.9 ps
hold cells                      2,903 (2,616 HB4xp67)   3,366 (2,957 HB2xp67)
hold cell share                 11.31%                  9.80%
sign-off verdict                OPEN, 26 pass           OPEN, 26 pass
==============================  ======================  ======================

Open and unchecked
------------------

Setup stays open at -3.5 ps on 7 endpoints, all from ``walker_compare``. The
unsplit second stage of its broadcast (``place6360``) is the next step.
Splitting it needs the data ECO to choose the nets on the failing paths
again after each split, which was not tried.

With the pending row ``shard:clocks:port_skew/*`` removed, sign-off was run
again with ``--record`` (``build/signoff/shard``), and ``runs/signoff.csv``
holds its figures::

   SIGNOFF OPEN shard (not signed off): 26 passed; open: slack, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The hold cell share is 9.80%, and the trials above spread by 0.4 points
between placements that differ only in legalization. A change upstream of
the tree can take it over 10% again.

The reading that much of hb2's -211.8 ps comes from the incremental global
route was not checked by a detailed route of that trial. At global route
only SS and FF in the flow constraints were judged, and TT was first timed
in the data ECO. Neither the top nor its sign-off has been run against this
partition's views.
