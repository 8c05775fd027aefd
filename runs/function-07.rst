Function-07: the command input gate and the walker's spill entry
=================================================================

Two enables moved off long paths. The command queue's input clock gate was
enabled by ``command_valid`` straight from the port and took the port's
budget and the gate's setup (-75.2 ps at SS after the tree, top-place-04);
its registers now load on the registered ready, and ``input_valid`` still
guards them. The walker's spill entry was enabled by the spill decision
behind the 112-bit compare (-118.2 ps after routing, shard-route-03); it now
loads from the carry in every CHECK and RESERVE cycle, the only states that
report a spill, and holds through SPILL_WAIT.

Top at 13052ae, with the command queue change,
``signoff run signoff/siamang_ct.toml --only lock,design,bench,mutants -j 4``::

   PASS  bench        16 of 16 items passed, 96 s
   PASS  mutants      2 of 2 items passed, 416 s
   all 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

The survivors are the two of function-06: bit 1 of the re-insert counter's
high half stuck at 0 and ``entry_live[2]`` stuck at 1 in the command issue
unit. The top's bench at ccb116b, with the walker change as well, passed
16 of 16 (``make bench``); its mutants were not run again.

Partition at ccb116b,
``signoff run signoff/shard.toml --only lock,design,bench,mutants -j 4``::

   PASS  mutants      2 of 2 items passed, 280 s
   all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
   control 75 % (at least 70), 15 of 20 caught (0 others proved equivalent, 1 set aside)

Partition survivors, none with a test that catches it yet:
``opcode == UPDATE_REINSERT`` stuck at 1 in the walker's spill decision,
``macro_enable[1]`` stuck at 1 and the grant terms of ``macro_enable``
(the macro enable only saves power, so no bench result depends on it),
``enqueue`` stuck at 1 in entry 0's write of the request queue,
``return_credit_free`` stuck at 1, ``accept`` inverted as the opcode load
condition, and ``clear_finish`` inverted in the WAIT_CLEAR state.
