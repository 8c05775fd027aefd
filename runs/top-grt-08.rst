top-grt-08: the top rebuilt against the partition's final views, to global route
================================================================================

``make -C flow top-grt SHARD_VIEWS=build/shard/results/asap7/shard/clock_eco``
at 8 threads in ``build/siamang_ct``: RTL of function-08, flow of 1a83eff,
the reroute step of f6ed0e8 (the change below), the partition views of shard-hold-09 as ``make -C flow
shard-clock-eco-abstract`` reproduced them on main. The top's earlier
global routes (top-grt-05, top-grt-07) were built against shard-eco-08's
views. From synthesis to the end of the repair hook it took 1 h 46 min,
then 33 min for the fresh route.

What the new views changed
--------------------------

Synthesis gave the same netlist byte for byte (``cmp`` of ``1_2_yosys.v``
against top-grt-07's), since Yosys reads the partition's Liberty only as a
black box. From floorplan on, timing-driven steps read the views, and
the figures moved by a few picoseconds:

========================================= ============== ==============
Step (func, SS unless named)              top-grt-07     top-grt-08
========================================= ============== ==============
after the tree, before repair             -75.4 ps       -73.7 ps
after the tree's func setup repair        +5.2 ps        +5.0 ps
global route, before the hook's repair    not recorded   -30.5 ps, 384 slew pins
end of the hook (incremental routes)      -48.5 ps, 164  +5.1 ps, 34 slew pins
the same, shift                           +61.5 ps       +50.7 ps
the same, hold at FF func / shift         -4.2 / +5.0 ps -6.5 ps (1) / +5.3 ps
full route of that database, func         -28.5 ps, 229  -44.5 ps, 217 slew pins
the same, shift                           +66.1 ps       +68.7 ps
the same, hold at FF func / shift         -5.5 / -3.8 ps -4.1 (4) / -4.1 ps (3)
overflow                                  0              0
========================================= ============== ==============

Here the hook's incremental routes came out better than the full route:
its second setup repair took func setup from -109.0 ps after legalization
to +5.1 ps on the routes it had, and the full route then put 153 nets,
mostly repair's long-wire chains, back on M2 and M3 (guides such as
``M1 2 M2 6 M3 3 M4 3 M5 1`` for a net of 79 x 113 um). The reroute step
kept the full route unconditionally, which would have started detailed
routing 49.6 ps worse with 183 more slew pins.

Change
------

``flow/siamang_ct/reroute.tcl`` now writes the full route as
``5_1_grt_full.odb`` and keeps it as ``5_1_grt.odb`` only when its worst
setup at the slow corner over both modes is no worse than the incremental
routes'; otherwise ``5_1_grt.odb`` is the hook's database. Rerun by make
(the stamp holds the script's hash)::

   reroute: incremental routes, shift, slow setup 50.7 hold 5.7, fast setup 306.2 hold 5.3, failing setup 0 hold 0, 34 slew and 0 capacitance violations
   reroute: incremental routes, func, slow setup 5.1 hold 5.7, fast setup 170.6 hold -6.5, failing setup 0 hold 1, 34 slew and 0 capacitance violations
   reroute: full route, shift, slow setup 68.7 hold -1.2, fast setup 320.3 hold -4.1, failing setup 0 hold 3, 217 slew and 0 capacitance violations
   reroute: full route, func, slow setup -44.5 hold -1.2, fast setup 176.3 hold -4.1, failing setup 15 hold 4, 217 slew and 0 capacitance violations
   reroute: keeping the incremental routes, worst setup 5.1 ps against -44.5 ps

On top-grt-05's database the same rule keeps the full route (-28.5 ps
against -48.6 ps), as top-grt-07 did.

The database to route
---------------------

Func setup +5.1 ps and shift +50.7 ps at SS, func hold -6.5 ps at FF on
one endpoint (``u_ingress.stage3_stash_handle[7]``, which has 32.4 ps of
setup room; the hook's delay-cell rounds left it), shift hold +5.3 ps,
34 slew pins on 23 nets, no overflow, 52,406 instances, 55% utilization.
Clock arrivals on the incremental routes spread 38.8 ps at SS (514.7 to
553.6 ps over 7,605 registers) and 42.7 ps at FF.

Not run: detailed routing of this database (top-route-07 took 4 h 42 min
at 8 threads, which with the finish and sign-off does not fit the time
left in this session), and a check of the column's channel mouth.
