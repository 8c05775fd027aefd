shard-place-01: first placement of the partition
================================================

Commit 7d33866, ``REQUEST_QUEUE_DEPTH`` 8, ``make -C flow shard-place
shard-timing`` at 4 threads.

Synthesis gave 10,120 cells (2,338 flops) against the planned 23,000. The
placed partition missed the clock by 827.5 ps::

   startpoint config_seed1[11]  endpoint u_walker.walker_index1[7]   -827.5 ps, 37 levels
   startpoint u_walker.u_carry.q[107]                                 -559.4 ps
   index 0 path                                                       -542 ps, 29 levels

Cause: the package's ``crc16`` function is written bit-serially, and Yosys kept
it as a chain of XOR gates (37 levels for index 1) instead of a tree.

Fix: the walker's CRCs and the top's key hashes are built as flat XOR trees
from masks computed at elaboration (commits 0419134 and f1f0ac9). A trial with
``ABC_AREA = 1`` on the same RTL was worse (-2,509 ps, 120 levels) and was
dropped.
