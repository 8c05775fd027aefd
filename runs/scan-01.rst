scan-01: chains flushed through the routed partition
====================================================

Commit 9b036eb, ``scripts/scan_shift_sim.sh -t top_cts.v -s
build/signoff/shard/layout/final.v``: the top's netlist written from its
``4_cts.odb`` of top-route-01 (the top was not routed), the partition's from
its sign-off run of shard-route-01, and the chain order hand-off merged from
both stitching files by ``scripts/chain_order.tcl``. Zero-delay gate-level
simulation in Verilator with cell models made from the kit's Liberty at run
time. The bench holds reset in test mode, drives ``test_clk`` at 1.25 ns,
shifts random data into all 32 scan inputs, drops ``scan_enable`` for one
capture frame, and shifts again::

   scan shift: rst_n released at 10000 ps after 8 test clocks, longest chain 718, 782 shifts per group before the capture frame 782
   frame 782: group 1 captured, 2619 flops did not follow the shift
   frame 783: group 0 captured, 2377 flops did not follow the shift
   chain 31 group 3 length  718 inversions  718 output     true port bits   65 before and   66 after capture, 0 wrong, flop shifts 1123670, 0 wrong: PASS
   clocks: 6266 test clock edges checked, all groups on release edges 1 and 2, then group (edge - 3) mod 4 alone, 0 errors
   32 of 32 chains passed
   SCAN_SHIFT PASS

The first run of this bench on these netlists failed on the release edges::

   ERROR edge 1 (frame -1): group clocks 1111 while test_clk is high, expected 0001

because the bench still expected group 0 alone while the synchronizer holds
the phase counter, and the RTL now opens every group gate during reset
(function-03). The bench was brought up to the interface and passed.

Chains run from 532 flops (group 2) to 718 (group 3), because the top's
quarters hold 1,253 to 2,724 flops. Not checked: what a capture loads,
scan outputs with ``test_mode`` at 0, timing (zero delay), and the routed
top.
