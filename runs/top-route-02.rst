top-route-02: top with the channels cleared, through detailed routing
=====================================================================

Layout from commit 179a8e1 with the final report setting of the next
commit (``make -C flow top-route`` at 8 threads, then the finishing steps
of the flow), with the partition views of shard-route-01. The run changed
four things against top-route-01: soft placement blockages over the
channels between the partitions, the M8/M9 mesh at a 6.25 um pitch with M7
straps over the partition middles (grid-01), smaller clock tree clusters
with LVT x16 and x12 buffers, and the reorder buffer moved above the middle
channel's mouth.

Why global routing failed before
--------------------------------

The congestion reports of top-route-01 put three quarters of the overflow
over the west partitions, on routing cells with no capacity, and the rest
in the middle channel, where the placer had put stash and command
registers. The first attempt of this run blocked the channels softly and
still reached 21,241 of overflow after 10 extra iterations. Its placement
showed why: repair_design buffers long wires along straight lines, which
run over the partitions, and the legalizer then puts those buffers in the
channels. 1,056 such buffers stood in the middle channel and 656 in the
vertical one, and 1,237 nets joined a channel cell to a strip, so each of
them had to cross a partition, where global routing finds no track::

   cells mid,wire 1056
   cells vert,wire 656
   nets from a channel to a strip: 1237

``flow/siamang_ct/clear_channels.tcl`` now moves every movable cell over
the partitions or in the channels to the nearest edge of the column or of a
strip, after repair_design (3,626 cells), after the placement repair (26)
and around the tree repair (192 and 69). Global routing then converged::

   [INFO GRT-0096] Final congestion report:
   Total          7291494       1678603           23.02%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1064225 um
   Took 315 seconds: global_route ... -congestion_iterations 30

The three scan enable tree nets and one other net that still crossed a
partition at the fifth iteration were detoured by the thirteenth.

Timing after placement and the tree
-----------------------------------

Clearing the channels costs setup. With the logic held out of the middle
channel, the return merge from lane 3's return buffer to the reorder
buffer's answer registers runs about 270 um with detours, and the placement
repair left it at -556.9 ps (109 endpoints), against +2.2 ps in
top-route-01, whose placer had put that logic in the channel.

The tree step also moved the tree's own buffers out of the channels, which
spread the arrivals::

   tree as built (4_1_cts_tree)    675.6 to 980.6 ps, skew 305.0 ps, setup -643.5 ps, hold -105.8 ps
   after clearing and repair       586.5 to 1204.8 ps, skew 618.3 ps, setup -828.5 ps, hold -169.4 ps

(functional constraints, SS, placement parasitics, ``report_clock.tcl``).
Hold repair under the flow constraints added 10,681 buffers (10.13% of the
top's cell area by ``scripts/hold_buffers.tcl``, against under 10%) and left
-192.2 ps at 72 endpoints; the run has 59,481 instances after the tree.
The flow now keeps cells that drive a clock net in place (commit 2846757);
run top-cts-02 below repeats the tree step from the same placement with
that change.

Timing at global route
----------------------

With the global routes' parasitics, both corners loaded and the functional
constraints (an ORFS session on ``5_1_grt.odb``; the shift constraints could
not be read into the same session)::

   GRT_TIMING func: 1410 setup and 871 hold endpoints miss at some corner,
     worst setup -957.0 ps, worst hold -360.9 ps, TNS -242664.6 ps
   u_reorder.result_taken$_SDFF_PN0_/D ... -360.87 (VIOLATED)   (hold)
   u_reorder.answer_tag[27]$_DFF_P_/D ... -957.03 (VIOLATED)    (setup)

The hold misses at the reorder buffer come from the spread clock (its
registers sit at up to 1,205 ps), and the setup misses are the return merge.
The repair at global route was left out on purpose (see the flow's
settings), so these are the figures that detailed routing started from.

IR drop after global routing
----------------------------

``scripts/ir_drop.tcl -level top`` on ``5_1_grt.odb`` with the new mesh,
the bump points regenerated for it and each partition's power from its own
analysis (108.6 mW in func, 29.1 mW in shift)::

   func   VDD 1.391%  VSS 1.230%   (limit 1.6%), worst at the column's own cells (25, 93)
   shift  VDD 0.602%  VSS 0.688%

against 2.92% and 2.83% at the partition pins of the placed top with the
old mesh (grid-01). The maps are ``pictures/ir-top-func.png`` and
``pictures/ir-top-shift.png`` (since replaced by those of top-route-03).

Detailed routing
----------------

Detailed routing at 8 threads took 32 minutes for its first iteration
(27,584 violations), then 7,425, 6,012, 867, 343, 194, 181, 92, 48 and 43
after the tenth, using up to 34 GB. The eleventh, the first on stubborn
tiles, took 34 minutes and ended at 36; the twelfth to the fifteenth left
36 as well (stubborn-tile iterations 15 to 34 minutes, guide iterations about
1 minute). The router was in its sixteenth iteration, of up to 64, when the
work was landed, so the top has no routed database, GDS or sign-off run
from this record. The 36 violations were not read; the router writes its
report only at its end.
