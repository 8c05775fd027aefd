shard-place-02: partition placed with flat CRC trees
====================================================

Commit f1f0ac9 (walker with two cycles per move and flat CRC trees),
``REQUEST_QUEUE_DEPTH`` 8, at 4 threads. Report
``3_place_shard_func.rpt``::

   Timing of 3_place.odb with shard_func.sdc at slow, placement parasitics
   worst setup slack 26.1 ps, total negative slack 0.0 ps
   worst hold slack 9.8 ps
   cells 12642 (flops 2331, tie cells 2331), SLVT 1287 = 10.2%

      slack levels  startpoint              endpoint
       26.1     12  config_walk_limit[1]    u_walker.report_walk_length[0]
       43.2     10  config_walk_limit[1]    u_walker.u_report_entry.u_clock_gate.u_icg/ENA
       52.1     13  g_macro[0].u_macro/rd_out[98]   u_walker.walker_index0[0]
       56.8     16  u_walker.moves[5]       u_walker.walker_index1[7]

The goal of this stage (worst slack no worse than -42 ps) is met. Shift mode
has +828 ps. Hold is with ideal clocks and is not yet meaningful.

The die is 111.1 x 91.8 um (ratio 1.21) at 52.3% start utilization and 54.2%
after placement. The 84 um macro height fixes the die height at about 92 um,
and a 4:3 outline at that height would start near 39%, so the partition is
narrower than 4:3 while it holds half the planned logic. The four macros
stand at x = 1.08 (MY), 31.80 (R0), 62.53 (MY) and 93.25 um (R0).

The 2,331 tie cells hold the scan inputs of the swapped scan flops until the
chains are stitched. The worst paths start at ``config_walk_limit`` with the
full 300 ps input budget. Registering the configuration inside the partition
would gain most of that.

.. image:: pictures/shard-place-02.png
