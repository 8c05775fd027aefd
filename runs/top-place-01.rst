top-place-01: first placement of the top
========================================

Commit 2401142, with a stand-in abstract of the partition written from
shard-place-02 (111.1 x 91.8 um, no clock tree), at 4 threads. Report
``3_place_siamang_ct_func.rpt``::

   worst setup slack -1343.8 ps, total negative slack -217474.2 ps
   worst hold slack -153.5 ps
   cells 40035 (flops 5785, tie cells 6011), SLVT 4478 = 11.2%

=============== ======== ==================================================================
Slack (ps)      Levels   Path
=============== ======== ==================================================================
-1344, -1099    1        configuration seed registers to ``u_shard*/config_seed*`` (64 pins each)
-612, -591      25       return buffer head to the reorder buffer's write data and bypass
-455 to -401    1 to 8   ``rst_n``, ``config_walk_limit``, ``update_valid`` into far partitions
-346            17       stash entry keys to ``lookup_tag`` through the stash compare
-322            10       command issue to the update key register
-265 to -221    10 to 13 ``result_ready`` to the reorder done flags and bypass
=============== ======== ==================================================================

The outline is 358.56 x 251.64 um (the plan's 396 x 264 um rested on a
130 x 98 um partition), with a 120 um west column, 28 um strips and channels
of 11.88 um and 11.99 um between the partitions. Synthesis gave 29,873 cells
of the top's own logic (5,785 flops).

Diagnosis: the configuration, update and report signals cross from the west
column to the far partitions in one cycle, and the stash compare, the reorder
arbitration and ``result_ready`` each sit in front of a wide register group.
The fix that follows registers every signal between the west column and a
partition once in the strip next to it, moves the stash compare into a cycle
of its own, and registers ``result_ready``. A trial ``repair_timing -setup``
on this database only reached -1114 ps, so the fix has to be in the RTL.

.. image:: pictures/siamang_ct-place-01.png
