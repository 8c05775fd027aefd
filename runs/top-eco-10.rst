top-eco-10: the top's ECO stage on top-route-10
===============================================

``make -C flow top-eco`` at 8 threads on the routed top of top-route-10
(RTL and constraints of 52fd496, partition views of shard-hold-10), with
the ECO stage of 76ac653. It was stopped in its detailed route, and its
fix moved ahead of global routing (bc3dd27).

Cause of the routed setup miss
------------------------------

The worst path of top-route-10 runs from
``u_command_path.u_command_issue.update_key_q[81]`` to
``g_strip[3].u_strip.shard_update_key[81]``. The register drives the same
bit to the four strips, so its repeater tree reaches strips 0 and 2 in the
south channel and strips 1 and 3 in the north one. Read from
``6_final.def``, the tree was one chain (cell, location in um)::

   update_key_q[81]  (9, 95)    west column
   _45356_ INVx4     (17, 95)
   wire9058          (77, 95)
   wire9057          (196, 16)  south channel: strips 0 and 2 branch off here
   rebuffer14056     (174, 20)
   wire17665         (239, 17)
   rebuffer13643     (114, 100) back to the west column
   wire9056          (84, 158)
   rebuffer13642     (114, 187)
   rebuffer13641     (198, 234) north channel: strips 1 and 3

The north strips' branch therefore left from the south channel and ran
back across the die. The net from ``wire9058`` to ``wire9057`` alone is
352 um of routed wire (214 um on M6, 138 um on M7) for a 198 um span, and
its stage took 293.4 ps. Of the 131 nets that reach strips in both rows,
108 had a repeater on the far side of the die from the strips it served.
Synthesis placed some of these registers and their inverters in the south
channel itself (``update_key_q[83]`` at (171, 24) um), so the tree's root
can be on either side.

Broadcast trees
---------------

The ECO stage now takes every repeater out of such a tree and gives each
row (and each side of the driver) its own chain of BUFx12f, one every
100 um along a path that runs to the row first and then along it
(``flow/siamang_ct/broadcast_trees.tcl``). Only nets whose trees reach
nothing but strip data pins are taken; a first version also took the scan
enable tree and left its other loads on a NOR2x2, which read 9,099 slew
pins. ``remove_buffers`` stops with GRT-0703 while the ECO's incremental
global route is open, so the repeaters are taken out by odb.

On a copy of the routed database with its SPEF (slow corner), the worst
path after the new step::

     2    4.5   25.3   13.5  677.0 v _45356_/Y (INVx4_ASAP7_75t_SL)
     1   19.7   16.1   27.8  704.8 v broadcast_76419027/Y (BUFx12f_ASAP7_75t_L)
     1   19.5   19.7   68.4  773.2 v broadcast_76519028/Y (BUFx12f_ASAP7_75t_L)
     1   19.5   19.7   67.8  841.0 v broadcast_76619029/Y (BUFx12f_ASAP7_75t_L)
     2   20.0   20.1   66.9  908.0 v broadcast_76719030/Y (BUFx12f_ASAP7_75t_L)
     1    8.8   16.9   66.5  974.5 v broadcast_76819031/Y (BUFx12f_ASAP7_75t_L)
                            303.6   slack (MET)

The new nets are estimated from placement here, so these figures are not
routed ones.

Repair
------

A first run of the stage without the broadcast step (sizing only, the stage of
9e0e6a0) reached ``-156.4 ps`` at SS after repair_design and sizing, all
on strip update key bits, and was stopped in its detailed route. With the
step::

   eco: as routed, func, slow setup -254.6 hold 6.7, fast setup 5.5 hold -7.3, ... failing setup 208 hold 15, 850 slew and 1 capacitance violations
   broadcast: 129 nets reach strips in both rows through 739 repeaters
   broadcast: 905 repeaters (BUFx12f_ASAP7_75t_L, every 100 um) in their place
   eco: after the broadcast trees, func, slow setup -138.9 hold 6.7, ... failing setup 181 hold 15, 779 slew and 1 capacitance violations
   eco: after repair_design, func, slow setup -112.4 hold 0.1, ... failing setup 140 hold 31, 58 slew and 0 capacitance violations
   eco: after setup repair, pass 1, func, slow setup 5.0 hold 0.1, ... failing setup 0 hold 40, 59 slew and 0 capacitance violations
   eco: after repair, shift, slow setup 92.0 hold 6.7, fast setup 336.3 hold -1.4, ... failing setup 0 hold 11, 58 slew
   eco: after repair, func, slow setup -66.4 hold 6.7, fast setup 170.5 hold 5.0, ... failing setup 49 hold 0, 58 slew
   eco: 109 cells resized, 94 threshold swaps, 1273 cells inserted, 739 removed
   eco: wires of 1959 nets destroyed
   eco: 2194 of 46541 signal nets without wires before detailed routing

Sizing met setup (+5.0 ps) in the resizer's own view, but the next reload
of the routed SPEF read -66.4 ps on 49 endpoints. The reload gives a
resized cell's nets their routed wires back, while the resizer had
estimated them, and those nets are rerouted after legalization, so
neither figure is the routed one. The shift line after repair shows the
functional pins that the shift hold repair leaves out. These figures are
not sign-off figures.

Detailed route
--------------

The first pass ran like a new route, as in top-eco-07, with more
violations than top-route-10's at the same point::

   pass 0, completing   10%    20%     30%     40%     50%
   violations            0  9,401  10,176  10,176  17,617
   elapsed (min)        12     15      20      31      34   (33.8 GB)

At that rate the route needed about as long as top-route-10's (5 h 50 min,
of which 80 min in the first pass), which was more than the time left for
it and a sign-off run, so it was stopped 35 minutes in. The sizing-only
first run had reached 50% of its first pass with 6,345 violations at 20
minutes before it was stopped for the broadcast step.

Outcome
-------

No ECO database. The broadcast chains work in the ECO stage's estimate,
but an ECO of 1,959 stripped nets costs a full detailed route on this top,
so the rebuild now runs before global routing
(``flow/siamang_ct/pre_global_route.tcl``), where the global route's repair
and the one detailed route see the new trees. The chains to the other row
were also changed to run by the west column, because ``clear_channels``
keeps cells off the partitions and out of the channels between them, and a
tree is rebuilt only where it takes a detour, so the ECO stage's call keeps
the trees built before global routing. On the tree step's database
(placement estimates) 85 of the 129 nets were rebuilt, and the strip 3
path from the south channel's ``update_key_q[83]`` read +275.3 ps. The
ECO stage's figures above were made with the first version of the chains.

The threshold swap step (``flow/siamang_ct/eco_swaps.tcl``, now the ECO
stage's last) was tried on a copy of top-route-10's database with its
extracted SPEF at the slow and fast corners: 417 swaps in 12 rounds took
func setup at SS from -254.6 to -217.4 ps and the failing endpoints from
208 to 31, with hold unchanged in both modes, so its step that undoes swaps
on failing shift hold paths did not run.
