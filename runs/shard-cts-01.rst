shard-cts-01: first clock tree of the partition
===============================================

Commit f39e3b6, ``make -C flow shard-cts`` at 4 threads, on the placed shard
with its chains stitched (8 chains of 376 and 377 scan flops). The tree is
the stock builder's, with clock wires estimated on M5. Setup is then repaired
with the functional constraints and hold with the flow's constraints, which
leave the scan enable free so that the shift paths along the chains are
repaired too.

The first two runs stopped in hold repair::

   [INFO FLW-0961] post_cts: functional constraints, before repair, setup -154.5 ps (TNS -943.2 ps, 22 endpoints), hold -56.9 ps (2025 endpoints), 15144 instances
   [INFO RSZ-0046] Found 3618 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3035 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The tree report (``report_clock.tcl`` on ``4_1_cts_tree.odb``) gave 237 to
312 ps of insertion, 75 ps of skew. The ungated registers got four delay
buffers to match the gated branches, so every clock gate's clock pin sits
about 150 ps ahead of its registers. The hold misses are the scan inputs
between registers of different gated branches and the lookup inputs into the
twelve queue entries (2,016 endpoints), whose capture clock is late against
the mean arrival that the port budget counts from. The worst setup path is a
clock gate enable in the walker (10 levels from ``walker_compare``), which
loses the 150 ps::

   284.5 ^ u_walker.walker_compare$_DFF_P_/CLK
  1050.0 ^ u_walker.u_report_entry.u_clock_gate.u_icg/ENA
   971.3 ^ u_walker.u_report_entry.u_clock_gate.u_icg/CLK
  -154.5   slack (VIOLATED)

A trial that split every clock gate into copies of at most 24 registers,
each placed among its registers, made things worse: 201 to 288 ps with 87 ps
of skew, and -233.5 ps setup because each queue enable then drove five gate
copies. It was dropped. The run that went on raised the hold repair's cap to
40% of the instances::

   [INFO RSZ-0032] Inserted 3446 hold buffers.
   [INFO FLW-0961] post_cts: flow constraints, after repair, setup -132.0 ps (TNS -11230.9 ps, 460 endpoints), hold 9.6 ps (0 endpoints), 18618 instances

=================  ==============  ==============
                   first runs      run kept
=================  ==============  ==============
insertion (ps)     237 to 312      237 to 312
skew (ps)          75              75
setup (ps)         -154.5          -132.0 (flow constraints)
hold (ps)          -56.9, stopped  +9.6
hold buffers       3,035, stopped  3,446
=================  ==============  ==============

Open: insertion is over the partition's 200 ps share, the gate enables fail
setup, and 3,446 hold buffers are well over a tenth of the cell area. The
tree needs the gated branches balanced without delaying the gates' own
clock pins, and the queue's input registers need the input hold fixed once
at each port rather than at every entry.
