function-01: mutants and coverage on the tile RTL
=================================================

``signoff run signoff/siamang_ct.toml --only mutants,coverage -j 4`` at commit
df527d7, 5 minutes::

   PASS  coverage     3 of 3 items passed, 42 s
   PASS  mutants      2 of 2 items passed, 302 s

Five mutants survived. Each needs a better test, and each is listed here until
one kills it:

- ``response_order.sv:96``, ``issue_write`` stuck at 1 in the counter capture
  of response entry 6;
- ``event_counter.sv:20``, bit 1 of the re-insert counter's high half stuck
  at 0 (the counter does not reach 2^17 in a short run);
- ``dispatch_lane.sv:95``, ``item_load`` stuck at 1 in ``item_load &&
  marker_wanted`` of lane 2;
- ``command_issue.sv:442``, the shard compare stuck at 1 in ``shard_wanted``;
- ``command_issue.sv:393``, ``insert_here[3]`` stuck at 1 (control).
