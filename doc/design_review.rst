Siamang-CT design review
========================

The plan was reviewed against the requirements by working concrete cases
through it. Each row gives the failing case, its severity, the fix now in the
plan and the design, and the test or run that covers it. Rows R1 to R12 come
from the first review and S1 to S5 from a second one. A cover marked "open"
has not been run yet. Every bench run named here passes on the design as
committed (run records in ``runs/``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - A walk spills entry X to the stash while lookup L for X has already searched the stash, and L reads the table after X left the carry register, so L misses.
     - high
     - The carry register keeps X until a marker, sent by the top after the stash write, reaches the shard's read stage. The insert responds after the release.
     - Pipeline model; bench run ``spill`` (120 rounds that spill one of four resident keys while each is looked up in turn). A marker that rides on an item that compared the stash before the write could not be told apart at the ports (the item compares the carry register in the cycle in which it releases it), so that rule rests on the model and the design.
   * - R2
     - At 85% load about 1% of walks reach the limit and only deletes empty the stash, so it fills and about 30% of inserts are rejected.
     - high
     - The walker re-inserts the oldest stash entry when its shard has no command. The entry stays visible until it is placed. An insert reserves an entry only when it must walk, and at most 5 entries are held for one shard.
     - Bench run ``workload`` (``insert_rate_pct`` 99 or more on seed 1, 24 of 32 seeds at one commit; stash occupancy).
   * - R3
     - All lookups select one shard, so its walker gets a memory cycle only after waiting and that shard's inserts fall behind.
     - high
     - No fix with single-port macros. Lookups keep priority and the walker is served after 32 cycles of waiting (lookup rate 32/33). Stated as a known limit.
     - Bench run ``single_shard`` (own figures, no goal).
   * - R4
     - Reset clears only flops, so the first lookups read uninitialised macros, and the platform's table macro model ORs writes.
     - high
     - Each shard clears its four macros after reset (256 cycles), every ready stays 0 meanwhile, and the project models all three macros with a plain write.
     - Bench run ``reset``; four-state reset simulation (``scripts/four_state_sim.sh``, passes in both modes on the RTL).
   * - R5
     - ``scan_enable`` timed against one of four staggered shift clocks fails by about 1 ns at some group.
     - high
     - ``scan_enable`` is registered on group 0's clock and ANDed with ``test_mode``, which gives 1.25 to 5 ns to each group.
     - Scan shift simulation on the stitched netlists (passes, capture frame shows groups 1 to 3 one frame before group 0); shift-mode timing of the routed shard in shard-route-01. The top's shift timing is still open.
   * - R6
     - Group clock gates with their test enable on ``scan_enable`` pass every pulse in shift, so all groups shift together.
     - high
     - The group gates are their own wrapper with the test enable tied to 0.
     - Scan shift simulation, one pulse in four per group on its own edge (passes).
   * - R7
     - Partition rows 44 um apart leave a 44 um channel against the 12 um limit.
     - high
     - Partitions back to back 12 um apart, each row facing its own strip.
     - Floorplan check in CI; top global routing (open, see top-route-01).
   * - R8
     - A queue credit returned over the result path limits one shard to 4 lookups in 6 cycles at depth 4.
     - medium
     - Credits for the queue and the head register, returned in one registered hop.
     - Bench run ``workload`` at depth 4 and 12 through ``tests/run_bench.sh`` (run size-01: lookup rate 100%).
   * - R9
     - A delete decoded during an earlier walk searches the stash before that walk's spill arrives and answers "not found".
     - medium
     - Commands to one shard run one at a time, and a command searches the stash when it starts in its shard.
     - Message model; bench run ``spill`` (delete after a spilling insert).
   * - R10
     - With ``test_mode`` at 1 from power-up the phase ring has no defined state.
     - medium
     - A two-bit counter with a one-hot decode, cleared by the synchronized reset.
     - Four-state simulation in test mode and the scan shift simulation (both pass). The four-state run found that groups 1 to 3 got no clock while reset was asserted in test mode, so every group gate now opens during reset.
   * - R11
     - The queue's read mux in front of the 112-bit carry compare misses cycle 5 by about 92 ps.
     - medium
     - Head register loaded in cycle 4, LVT primary.
     - Placed timing at SS of the shard (runs shard-place-02 and later).
   * - R12
     - The clock from the corner to the farthest partition plus the partition's tree exceeds 595 ps by about 108 ps.
     - medium
     - LVT clock cells, SLVT spine repeaters, x12 or x16 on M6 and M7, 370 ps to the partition pin and 200 ps inside.
     - Clock reports of the first trees: 237 to 312 ps inside the partition (shard-cts-01), 473 ps to the partition pins and up to 1,035 ps at the top's registers (top-route-01). Not met, open.
   * - S1
     - Lookups fill shard 0's queue, then move to shard 1 while ``result_ready`` is 0. Both shards answer every cycle into a reorder buffer with one write port, ``answer_*`` has no ready, and an answer is overwritten, so the result link stops.
     - high
     - Each dispatch lane holds return credits for its return buffer, taken at dispatch and released when the reorder unit grants the answer.
     - Bench case in run ``backpressure``.
   * - S2
     - An insert of K arrives while K is being re-inserted from the stash. The command searches the stash, replaces the handle there, and the re-insert then places K with the old handle.
     - high
     - A re-insert is a command of its shard. No later command of that shard searches the stash until the re-insert has reported.
     - Message model; bench case in run ``stash``.
   * - S3
     - In test mode the release of ``rst_n`` is untimed, so the phase counter can start one test clock later on another chip and every group edge moves by 1.25 ns.
     - medium
     - Planned: ``rst_n`` timed against ``test_clk`` at the synchronizer in shift mode. The interface states how the counter starts.
     - Still open. The locked limits give ``rst_n`` no input budget, and an input delay on it fails the sign-off constraint check, so both modes bound it only by ``set_max_delay``. The release is not yet timed against a ``test_clk`` edge.
   * - S4
     - A seed write directly behind the first insert passes the empty-table check before the insert reports, so the key is stored under the old seeds.
     - high
     - Configuration writes wait for every earlier command and every re-insert, then check the occupancy.
     - Message model; bench case in run ``config``.
   * - S5
     - Five keys of one shard share both buckets, so one stash entry can never be placed, and its retries of 126 or more memory cycles each block the shard's commands.
     - medium
     - A re-insert that reaches the walk limit sets its entry aside until a delete completes in its shard, and a command that has waited 32 cycles ends a re-insert at its next move. The issue window lets commands of other shards pass.
     - Message model; bench case in run ``stash``.
