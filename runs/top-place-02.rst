top-place-02: top with strip registers and placement repair
===========================================================

Commit 3339712 (RTL of 057f0c5), ``make -C flow top-place top-timing
top-paths`` at 4 threads, with the abstract of shard-place-03. The outline is
363.96 x 256.5 um. Each shard's strip registers are kept in a region beside
its pins, and ``repair_timing -setup`` runs after detailed placement.
Reports ``3_place_siamang_ct_func.rpt`` and ``3_place_paths.rpt``::

   Timing of 3_place.odb with siamang_ct_func.sdc at slow, placement parasitics
   worst setup slack -12.9 ps, total negative slack -17.1 ps
   worst hold slack -178.8 ps
   cells 46854 (flops 7833, tie cells 8059), SLVT 4487 = 9.6%

   cells 46854, cell area 6639 um2, 13.9% of the 47891 um2 of core outside the macros
   
      slack levels   cell   wire   span  class  startpoint -> endpoint
      -12.9      1   60.4   24.5   72.0  flow   g_lane[2].u_lane.lookup_valid$_SDFF_PN0_/QN -> u_shard2/lookup_valid
       -1.7      1   22.5    1.0    3.5  flow   g_strip[1].u_strip.shard_update_abort$_SDFF_PN0_/QN -> u_shard1/update_abort
       -1.4      1   22.5    1.4    3.5  flow   g_strip[2].u_strip.shard_update_abort$_SDFF_PN0_/QN -> u_shard2/update_abort
       -0.7      1   22.3    1.0    2.7  flow   g_strip[0].u_strip.shard_update_abort$_SDFF_PN0_/QN -> u_shard0/update_abort
       -0.4      1   22.2    1.0    2.9  flow   g_strip[3].u_strip.shard_update_abort$_SDFF_PN0_/QN -> u_shard3/update_abort
        3.2      1   36.5   66.7  100.2  flow   g_lane[3].u_lane.lookup_valid$_SDFF_PN0_/QN -> u_shard3/lookup_valid
        6.9      1   71.3    2.7    6.8  flow   g_strip[1].u_strip.shard_walk_refuse$_SDFF_PN0_/QN -> u_shard1/update_walk_refuse
        7.3      8  549.5  111.5  159.9  rtl    u_command_path.u_command_issue.g_entry[3].checking_q$_SDFF_PP0_/QN -> u_command_path.u_command_issue.update_handle_q[8]$_SDFF_PN0_/D
        7.8      1   71.2    3.0    6.5  flow   g_strip[3].u_strip.shard_walk_refuse$_SDFF_PN0_/QN -> u_shard3/update_walk_refuse

The worst func slack at SS is -12.9 ps with 5 failing endpoints, within the
goal of -42 ps. All five are one-level flights from a strip or lane register
to a partition pin, and the deepest logic paths (command issue and stash,
8 to 11 levels) have 7 to 15 ps left. Synthesis gave 33,869 cells of the
top's own logic (36,053 um2 with the macros). Global placement ended with
45% of its tiles over the routing estimate, so congestion is the next thing
to judge at global routing. Hold is -178.8 ps before any clock tree or hold
repair.

Before this run, top-place-01 had -1343.8 ps. The changes between them were
the strip registers (b5ca39a), the stash compare in its own cycle and the
reorder and result-link registers (16ccea5), the command path's report and
walk-request registers (b6e7218, 4a3c390, 9a5b111), the one-hot reorder grant
(77cc2e9), the ingress and lane ready copies (057f0c5), the command input
register (32e17aa), and in the flow the strip regions, the east margin and
the repair after placement (87baa0e).

.. image:: pictures/siamang_ct-place-02.png
