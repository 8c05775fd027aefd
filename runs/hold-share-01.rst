hold-share-01: the hold buffer share counts the top's delay cells
=================================================================

``scripts/hold_buffers.tcl`` before and after commit 52fd496, on copies of
this session's rebuild of the placed partition
(``build/shard/results/asap7/shard/base/3_place.odb``).

Cause
-----

The script counted as hold buffers only instances named ``hold<N>``, the
names that ``repair_timing -hold`` gives. The top's own hold steps insert
HB delay cells through ``flow/siamang_ct/hold_delay_cells.tcl``, named
``hold_delay_grt_<N>`` at global route and ``hold_delay_eco_<N>`` in the
ECO stage, and those were counted as ordinary logic. top-route-07 holds 209
of them (about 15 um2), so its recorded top share of 4.71% is about 4.92%.

Change
------

The script matches ``hold<N>`` and ``hold_delay_<step>_<N>``. The
measurement fault cases (``tests/cases/measure/run_bad.sh``) gain one:
``rename_hold.tcl`` renames every ``hold<N>`` buffer of the shard copy
that ``hold_repair.tcl`` repaired with a 150 ps margin to the two delay
cell names, and the script must fail on it.

The case, run by hand on this session's placed partition (the top's
placed database was not yet rebuilt, so the partition's database stands
in for the top's argument)::

   [INFO RSZ-0032] Inserted 6122 hold buffers.
   rename_hold: 6122 buffers renamed

   script before the change:
   RESULT hold buffers shard 0.00% (0 cells, 0.0 of 2642.1 um2)
   PASS hold_buffers_shard: 0.00% of the standard-cell area, limit under 10%

   script after the change:
     shard hold buffer masters: BUFx2_ASAP7_75t_R 23 HB4xp67_ASAP7_75t_R 6099
   RESULT hold buffers shard 23.62% (6122 cells, 624.1 of 2642.1 um2)
   FAIL hold_buffers_shard: 23.62% of the standard-cell area, limit under 10%

Not run
-------

``run_bad.sh`` as a whole needs the placed top, which this session had
not rebuilt when the record was written. The share of both levels on a
new layout waits for the top's rebuild.
