top-grt-01: repair in both modes at global route
================================================

``make -C flow top-grt`` at 8 threads on the tree of top-cts-03 (partition
views of shard-eco-03), with a new hook after global routing
(``flow/siamang_ct/global_route_repair.tcl``). The top's flow skips the
stock repair at global route, because the flow's own constraints leave the
scan enable free and the repair would then work on thousands of shift-only
endpoints. Until now the routed top was repaired only by its ECO stage, and
each ECO costs a second detailed route of about three hours.

Cause
-----

The hook times each mode from its own constraints on the global routes and
repairs them in turn: slew and capacitance in func with the clock gates
free, setup in func, setup on the scan paths in shift, then hold. Its first
trials showed three problems::

   [ERROR RSZ-3006] Failed to insert buffer before loads for net g_strip\[1\].u_strip.shard_report_valid
   [INFO RSZ-0046] Found 320 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 3 hold buffers.

repair_design stops when a kept clock gate's enable needs a buffer, so it
now runs before the clock network is kept, as the repair after the tree
does. repair_timing -hold put in 3 cells for 320 failing endpoints (the
fast corner stayed at -35.8 ps), and in top-route-06's ECO it fixed the
slow corner alone. Hold is now repaired by a script of the project's own
(``flow/siamang_ct/hold_delay_cells.tcl``): each round reads every endpoint
that misses hold at any corner, and puts an HB2xp67 delay cell in front of
the pin where setup there has 60 ps to spare. Setup sizing after the hold
cells took the fast corner back to -16 ps, so hold is repaired last.

Results
-------

Worst slack in ps, global-route parasitics, the hook's own lines:

======================================== ============ ============ ============ ============
Step (trial 4)                           func setup   func hold    shift setup  shift hold
                                         SS           FF           SS           FF
======================================== ============ ============ ============ ============
before repair                            -51.5        -35.8        +68.3        -4.6
after repair_design (361 buffers)        -120.1       -35.8
after setup repair                       -19.7        -35.8
after 161 delay cells, func and shift    -19.7        +0.1         +68.3        +0.2
after legalization and rerouting         -38.3        -7.1         +57.0        -5.9
======================================== ============ ============ ============ ============

Legalization moved 84 new cells out of the partitions (up to 19.4 um),
which cost 18.6 ps of setup and 7 ps of hold at FF. The hook therefore
repairs a second time after the first legalization, by sizing and delay
cells alone, and legalizes again. Trial 5 gave::

   global_route_repair: after legalization, first_repair, func, slow setup -38.3 hold 3.0, fast setup 173.3 hold -7.1, failing setup 14 hold 23, 3 slew ...
   global_route_repair: after the second setup repair, func, slow setup -28.5 hold 3.0, fast setup 173.3 hold -18.5, failing setup 1 hold 28, ...
   global_route_repair: after legalization, second_repair, shift, slow setup 57.0 hold 3.5, fast setup 371.8 hold 0.2, failing setup 0 hold 0, 3 slew ...
   global_route_repair: after legalization, second_repair, func, slow setup -28.5 hold 3.5, fast setup 173.3 hold 0.2, failing setup 2 hold 0, 3 slew ...

So the global routes leave func setup at -28.5 ps on 2 endpoints, hold met
at both corners in both modes, shift setup at +57.0 ps and 3 slew
violations, with 189 delay cells, each within 12.6 um of its load. Right
after the second round of delay cells the incremental timing read -1,290.6
ps of setup, which the reload after legalization did not confirm; it was
not traced. The stage took 32 minutes for trial 4 and peaked at 3.6 GB.

In trials 4 and 5 the hold margin and the setup room were given in seconds
where the commands read ps, so both were in effect zero: hold was repaired
to 0 ps and a delay cell went wherever setup was positive. They are now 5
and 60 ps. Detailed routing of this database was not started, and the
routed slack is not known.

Picture of the placed cells after the repair: ``pictures/top-grt-01.png``.
