top-route-01: top with the routed partition's views, clock tree and global routing
==================================================================================

Commit f39e3b6 (flow hooks) with the partition views of shard-route-01,
written one corner a session from ``6_final`` (``make -C flow shard-abstract
top-final`` at 4 threads). The clock unit now sits at the clk pin, the
internal scan enable has its own tree (358 buffers in two levels, 16 loads on
its driver), and the chains are stitched after global placement.

An earlier trial of the tree on the placed partition's views showed why the
top must wait for the routed partition: the placed view's clock tree path
was 562 ps, the tree builder padded the top's registers with twenty delay
buffers to match it, and hold came out at -486 ps. With the routed views the
partition's clock tree path is 323 ps::

   timing_type : max_clock_tree_path ... values("322.97583")

After placement and setup repair the top met setup (+2.2 ps). After the
tree, with the functional constraints read again and the budgets counted
from the tree's mean arrival::

   [INFO FLW-0961] post_cts: functional constraints, before repair, setup -191.5 ps (TNS -17876.2 ps, 245 endpoints), hold -144.7 ps (3054 endpoints), 48592 instances
   [INFO RSZ-0032] Inserted 10213 hold buffers.
   [INFO FLW-0961] post_cts: flow constraints, after repair, setup -639.5 ps (TNS -387853.5 ps, 3115 endpoints), hold -41.8 ps (140 endpoints), 58909 instances

The tree report (``report_clock.tcl`` on ``4_1_cts_tree.odb``, functional
constraints, SS) gives the partition pins at 473 ps and the top's registers
up to 1,035 ps::

    472.66         network latency u_shard3/clk
           1035.39 network latency u_command_path.u_command_issue.report_walk_length_q[20]$_DFF_P_/CLK
    245.90    0.00 internal clock latency
           316.83 skew

The clock reaches the mux at the corner directly now, but every group clock
then runs through the stock tree, and the builder balances the top's
registers against the partitions' internal latency by delay buffers, so the
top's registers sit well past the 595 ps cap. The worst setup paths are the
return buffer's clock gate enables in lane 1 (-191.5 ps), which lose the
depth of the tree below each gate, as in the partition. The setup figure
under the flow's constraints (-639.5 ps) is the scan enable tree timed at
the 840 ps clock with test mode free; in shift it has 1.25 to 5 ns.

Global routing had not converged when the work was landed: after the repair
it had run for about two and a half hours, 28 of its 30 extra iterations against overflow, with
the tree's non-default rules dropped on the clock nets to reduce congestion
(GRT-0273). The 10,213 hold buffers added about a fifth to the instance
count. The top therefore has no detailed route, GDS or sign-off run yet.

Next: build the clock spine of the plan (R12) as the top's own tree, with
the partition pins and the top's registers on balanced taps and no delay
padding, fix the gate enables, and judge routing again at global route.
