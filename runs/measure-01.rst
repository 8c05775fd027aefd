measure-01: the measurement cases run as a whole
================================================

``tests/cases/measure/run_bad.sh`` on the placed top of top-grt-11 (RTL
and constraints of 915d5a1) and the placed partition of shard-hold-10. The
script breaks copies of the databases and expects each project script to
fail on the broken copy and to pass on the unbroken one.

The first run came from a checkout whose build folder had no top flow
inputs yet, so ``clock_tree.tcl`` and ``flat_timing.tcl`` stopped at once
on the missing clock gate Liberty. The cases that expected a failure saw
the wrong one and were counted wrong, but both clean cases were counted as
passing, because the rule for a clean case only asked that the item had no
FAIL line::

   run_bad: case flat_timing_clean, expecting no FAIL endpoints
     ok: no endpoints line

A clean case now also needs at least one PASS line in its log (commit
a3c9621), so a check that stopped before it measured anything is wrong.

================================  ===============  ==================
Run                               Rule for clean   Cases wrong
================================  ===============  ==================
top inputs present                old              0 of 14
top inputs missing                new              6 of 14
top inputs present                new              0 of 14
================================  ===============  ==================

With the top inputs missing, the two clean cases now read::

   run_bad: case flat_timing_clean, expecting no FAIL endpoints
     WRONG: FAIL flat_timing: missing Liberty file .../inputs/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

The passing run's lines, in short::

   ok: PASS endpoints: 42119 timing endpoints
   ok: exit 1, FAIL setup_func_slow: worst slack -766.8 ps, ... 8038 endpoints failing
   run_bad: setup WNS -292.0 ps unbroken, -766.8 ps with 500 ps of uncertainty
   ok: exit 1, FAIL slvt_shard: 100.0% of 12496 cells, limit 25%
   ok: exit 1, FAIL hold_buffers_shard: 23.62% of the standard-cell area, limit under 10%
   ok: exit 1, FAIL hold_buffers_shard: 23.62% of the standard-cell area, limit under 10%   (hold_delay_named)
   ok: exit 1, FAIL channels: ... 1 over or overlapping u_shard0/u_shard2 31.97 um
   ok: exit 1, FAIL start_utilization: 41.47%, target 54% +/- 0.5
   run_bad: 0 cases wrong

The placed top was built against the partition's tree-step views
(top-grt-11), which the cases do not depend on. The script is not part of
CI.
