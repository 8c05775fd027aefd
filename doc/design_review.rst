Siamang-CT design review
========================

The plan was reviewed against the requirements by working concrete cases
through it. Each row gives the failing case, its severity, the fix now in the
plan and the design, and the test or run that covers it. Rows R1 to R12 come
from the first review and S1 to S5 from a second one. R13 to R17 come from a
review of the plan's changes after the first full layout pass, and D1 to D5
from a review of the changed specification (the plan and the interface as
revised) by a reviewer who had only the requirements and those documents. A
cover marked "open" has not been run yet. Every bench run named here passes on the design as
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
     - Bench run ``workload`` (``insert_rate_pct``, the lowest over 32 seeds, below the goal of 99; stash occupancy).
   * - R3
     - All lookups select one shard, so its walker gets a memory cycle only after waiting and that shard's inserts fall behind.
     - high
     - No fix with single-port macros. Lookups keep priority, the walker is served after 32 cycles of waiting, and lookups are then held off for three cycles so that its next operation follows without a second wait (lookup rate 32/36). Stated as a known limit.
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
     - ``rst_n`` is timed against ``test_clk`` at the synchronizer in shift mode (40% of the test clock period, 500 ps). The interface gives the edges from the release to the first group 0 edge (3) and the test-mode minimum (4 test clocks).
     - Shift-mode constraint in ``constraints/siamang_ct_shift.sdc``; the slack on the routed top is open until the next routed top. Release phases: see R15.
   * - S4
     - A seed write directly behind the first insert passes the empty-table check before the insert reports, so the key is stored under the old seeds.
     - high
     - Configuration writes wait for every earlier command and every re-insert, then check the occupancy.
     - Message model; bench case in run ``config``.
   * - S5
     - Five keys of one shard share both buckets, so one stash entry can never be placed, and its retries of 126 or more memory cycles each block the shard's commands.
     - medium
     - A re-insert that reaches the walk limit sets its entry aside until a delete removes an entry from the table of its shard or a configuration write changes the walk limit, and a command that has waited 32 cycles ends a re-insert at its next move. The issue window lets commands of other shards pass.
     - Message model; bench case in run ``stash``.
   * - R13
     - 370 ps to the farthest partition pin and 200 ps inside is 570 ps nominal, which the 5% late derate at SS takes to 598.5 ps against 595. Gates at the crossing of the channels put the column's registers 620 to 740 um of route from the port.
     - medium
     - The budget is 566 ps nominal (360 ps to a partition pin, 190 ps inside). The phase counter and the group gates stand where the horizontal channel meets the column, fed by a trunk up the column's east side.
     - ``scripts/clock_breakdown.tcl`` and ``scripts/clock_tree.tcl`` at SS with the derate and at FF, in both modes. After the new top's tree (top-place-04, placement parasitics): 333.7 to 340.3 ps to the partition pins (budget 378 with the derate), 181.8 to 227.9 ps inside (budget 199.5), flat ``clk`` 601.4 ps and 88.4 ps skew at SS after the last placement's tree (669.3 ps and 153.7 ps after the first), shift clocks 593.2 to 600.4 ps with skew up to 86.9 ps. Insertion misses by 6.4 ps in func.
   * - R14
     - A stash entry {K, h1} is being re-inserted when "insert K, h2" makes its stash check, writes h2 and responds. The walker then places {K, h1}, so lookups return h1. A delete in its place makes K reappear.
     - high
     - A re-insert is a command of its shard, and no later command of that shard makes its stash check before the re-insert's report is applied (S2).
     - Message model; bench case ``stash_window`` (insert and delete offered 0 to 39 cycles after the delete that starts the re-insert, every offset checked by lookups for 64 cycles; passes, function-05).
   * - R15
     - With the counter cleared during reset only group 0 would be clocked, so groups 1 to 3 would leave a test-mode reset in their power-up state. With ``scan_enable`` at 1 during reset every open group shifts on every test clock.
     - high
     - Every group gate is open while reset is asserted, ``scan_enable`` must be 0 while ``rst_n`` is low in test mode, the interface gives the test-mode minimum and the edges to the first group 0 edge, and the release is timed against ``test_clk``.
     - Four-state simulation in test mode; bench case ``reset_phase`` (release on each of the four test clock phases); the bound probe of ``scripts/probe_sim.sh`` counts 3 edges to the first group 0 edge on all four phases and checks every group clock during reset (passes); shift timing of ``rst_n``: see S3.
   * - R16
     - 28 um strips give 583 M4 and 437 M6 tracks, and the 630 to 670 nets at the column use 62 to 66% of them before the clock branches.
     - low
     - The crossing was recounted from the port tables after the return path change: 777 nets and about 6 tracks of clock branches a strip, which need 35.8 um at 60%. The die area goal leaves 31 um, so the strips are 31.05 and 31.59 um at about 69% of M4 and M6, with M2 for the rest.
     - Global routing of the new top placed from the partition's placed views: 0 overflow, M4 at 24.8% and M6 at 21.2% overall, the last overflow at the south strip's mouth before convergence (floorplan trial of commit 0ec8a16). Global routing of the new top with 31 um strips and the return buffer fence (top-place-04): no overflow after 15 extra iterations, M4 at 29.3% and M6 at 21.3% overall, the last overflow at the fence.
   * - R17
     - The seed write's empty check reads only the table's occupancy. A key that sits only in the stash while the table is empty would later be re-inserted under the new seeds.
     - high
     - A seed write waits for every earlier command and re-insert and then requires both the table and the stash to be empty (S4).
     - Bench assertion in every run that a seed write succeeds only with the model's table and stash empty; directed case ``seed_guard`` reaches the stash-only state in 8 of 8 rounds and every seed write there is refused (passes, function-05). The re-insert always ran before the write, so the write never met a key still in the stash.
   * - D1
     - The interface does not say in which cycle ``answer_credit`` rises. If the partition registered it, the queue credit loop would take 6 edges and depth 4 would give 5 transfers in 7 cycles.
     - medium
     - The interface states the cycle of ``answer_credit`` and the 5-edge loop. A one-shard flood at depth 4 and 12 keeps one transfer per cycle.
     - Bench workload at depth 4 (100%, private build) and 12 (100%, function-05). A single-key flood at depth 4 for 1,000 cycles is open.
   * - D2
     - The plan routes the clock branches east along the 12 um channel and over the partitions, where no repeater can stand, so the matched branches either lose their repeaters or get moved.
     - medium
     - Each branch runs along the column's east side and then along its strip, where repeaters can stand, with the same length.
     - clock-01 and top-place-04: the trunk runs up the column's east side to the channel crossing, and the branches run along the channel with repeaters beside the gates and one beyond each partition pin edge, reached over the partition; placement and the tree legalized every repeater. The routed branches are open.
   * - D3
     - In test mode ``scan_enable`` dropped together with the assertion of ``rst_n``, or raised one edge after the release, is still 1 in its register while every group gate is open, so all four groups shift on one edge.
     - medium
     - The interface requires ``scan_enable`` at 0 from the last group 0 edge before the assertion until two edges after the release, and a test-mode reset before the first shift.
     - Bench case ``reset_phase_minimum`` (eight test-mode resets at the 4-edge minimum, asserted 0 and 500 ps after an edge of each group, then a legal shift sequence) and a probe bound into the clock unit that fails any edge clocking two groups while the registered scan enable is 1 (``scripts/probe_sim.sh``, passes, function-06). The case does not start with the scan enable register at 1, because the interface now forbids that sequence.
   * - D4
     - ``request_ready`` and ``command_ready`` are registers that clear one edge after their unit enters reset, so a transfer offered in that edge is accepted while the logic behind the port is in reset.
     - medium
     - Each ready is its register ANDed with its unit's reset copy. A transfer at the first edge after the assertion is dropped with everything else in progress, and none is taken from the second edge on (interface, section Reset).
     - Bench case ``reset_entry`` (16 assertion points over a cycle, both valids held at 1; passes, function-06, and fails at the second edge with the mask removed). Gate-level timing of the assertion is not run.
   * - D5
     - The group table left strip 2 and return buffer 2, the configuration registers and the reset copies without a group.
     - low
     - The plan's group table names every quarter's units, and the spread is stated as the largest difference from the mean (1.48%; 2.9% from the smallest to the largest group).
     - ``scripts/group_flops.sh`` (passes at 575ed52).
