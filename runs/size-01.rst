size-01: partition size against the queue depth
===============================================

Synthesis of ``shard`` in the flow (``make -C flow shard-synth``, flat, LVT
first, 840 ps, ``-noabc``) at commit 68d8b82, with
``REQUEST_QUEUE_DEPTH`` set in a copy of the package for each run::

   depth 4:      7155  cells   Chip area for module '\shard': 6539.760480
   depth 8:      9298  cells   Chip area for module '\shard': 6859.106220
   depth 12:    11893  cells   Chip area for module '\shard': 7226.580540

The plan estimates 23,000 cells per partition. Depth 12, the largest the
specification allows, comes nearest and is the value in ``siamang_pkg``, but
the partition is still at 52% of the estimate. The estimate was set before the
RTL existed. The RTL carries exactly the function of the specification, and
nothing is padded to reach a size. The queue adds about 650 cells per entry,
and the rest is the lookup pipeline, the walker with its CRC trees and the
four 128-bit macro interfaces.

The top's own logic synthesized to 32,084 cells at commit b5ca39a (7,297
flops, 1,244 of them in the strip registers), against the plan's 17,000 and
the limit's 34,000. The stash (8 entries of 128 bits with two 112-bit compare
ports) is about 60% of the command path.

At depth 4 and at depth 12 the workload run gives a lookup rate of 100.00% and
an insert rate of 100.00% (seed 1), and the single-shard run a lookup rate of
97.12% (``tests/run_bench.sh -G REQUEST_QUEUE_DEPTH=N workload single_shard``,
on commit 68d8b82 with the command-path timing edits of commit 4a3c390 then
in the working tree).
