shard-route-01: partition routed, streamed and run through sign-off
===================================================================

Commit f39e3b6 for the layout (``make -C flow shard-final`` at 4 threads,
about 55 minutes from synthesis to GDS), and 81c92f9 for the configuration
of ``signoff run signoff/shard.toml -j 4``. Global routing ended with no
overflow (36% of M2 to M6 used), detailed routing with 0 violations after 6
iterations (7,120 at the first). The routed shard has 19,336 instances, 3,015
scan flops, 489 clock buffers and 5,522 repair buffers (3,459 of them hold
buffers); cell area is 2,537.6 um2 by sign-off.

The sign-off run ended ``SIGNOFF FAIL`` with 23 checks passed, among them
placement, macros, grid, routing, drc, lvs, equiv, crossings, clocks, sdc,
constrained, corners, gatesim, bench and coverage. The misses::

   FAIL  slack      setup/func/SS: -0.082631 ns, u_walker.victim_select[0]$_SDFF_PP0_/QN to u_walker.walker_index1[1]$_DFFE_PP_/D; 24 of 6601 endpoints miss
                    hold/func/FF: -0.014271 ns, u_walker.u_carry.q[44]$_DFF_P_/QN to u_walker.u_victim.q[47]$_DFF_P_/SI
   FAIL  electrical slew/func/SS: 67 pins over; worst u_request_queue.g_entry[5].u_entry.q[53]$_DFF_P_/SE 0.35 ns (at most 0.32)
                    port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0] ...
   FAIL  ir         drop/VDD: 1.7301 % (at most 0.8), 12.1 mV at clkbuf_leaf_5_clk (51.462, 93.15)
                    drop/VSS: 1.4134 % (at most 0.8)
   FAIL  mutants    all: 83.333 % (at least 85), 25 of 30 caught
   ERROR record     runs/signoff.csv has no row for shard

Power at the peak workload (16,054 to 19,495 ns of the peak run, the four
macros at 3 mW each) is 31.1 mW. Each miss stands in signoff/pending. The
scan outputs need a buffer after the last flop of each chain (the stitching
connects the port straight to the flop), the scan enable net needs a tree
of its own as the top has, and the grid needs more M5 and M6 straps near the
north edge where the drop peaks. The survivors are in the arbiter's walker
priority, the request queue's write pointer and the walker's re-insert
opcode.

A second complete run with ``--record`` wrote the 28 figures to
``runs/signoff.csv`` and gave the same results. It reported mutants, ir,
slack and electrical as open (listed in signoff/pending) and failed only on
the pending row of the record itself, which was then removed. No run has
been made since that removal.
