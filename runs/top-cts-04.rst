top-cts-04: faster clock trunk and an earlier top target
========================================================

``make -C flow top-cts`` at 2 threads (``TOP_CORES`` set to 2 in a scratch
copy of ``flow/Makefile``) on copies of top-route-07's synthesis, floorplan
and placement, with the partition views of shard-eco-03
(``SHARD_VIEWS=.../shard/clock_eco``). Only the tree step and its repair
ran. Run 1 has the flow of ca6e8d1 (SLVT mux and gates, inverting trunk),
run 2 the flow of 87509e3 (the top's target offset as well), and run 3 the
same with a smaller offset. None was routed.

Cause
-----

``scripts/clock_breakdown.tcl`` on top-route-07's routed top and
shard-eco-03's routed partition, functional mode, with the 5% late
derate (ps)::

   corner  group  port   mux  trunk  gate  branch    pin   inside       top registers  latest
   SS      0       2.6  30.5  117.2  24.9   171.9  347.1   192.5-255.5   562.2-604.1   602.6
   SS      3       2.6  30.5  117.7  27.7   161.6  340.1   192.3-255.3   562.8-619.5   595.4
   FF      0       1.3  17.3   84.1  14.1   116.2  233.0   120.7-183.6   343.1-383.9   416.6
   FF      2       1.3  17.3   84.7  15.4   121.8  240.5   120.5-183.4   358.5-381.2   423.9
   RESULT clk func slow sinks 19704 insertion 619.5 ps skew 87.1 ps (532.4 to 619.5)
   RESULT clk func fast sinks 19704 insertion 423.9 ps skew 80.8 ps (343.1 to 423.9)

The partition pins take 340.1 to 347.1 ps, under their 378 ps share, and
the partition's own insertion 255.5 ps, 56 ps over its 199.5 ps share. The
partition's latest register alone is therefore at 602.6 ps. The top's
latest (619.5 ps) is 16.9 ps later again, because the tree step aims the
middle of every top tap at the partition pin plus the middle of the
partition's insertion in its view (197.1 to 271.5 ps), 10.4 ps above the
flat middle. Each of the four trunk stages took 22 to 36 ps, mostly cell
delay.

Fix
---

Cells were swapped in sta on the routed top (``replace_cell``, with the
routed SPEF kept) to find which changes on the common path pay. Flat
``clk`` figures at SS. Rows two to four add up, the INVx11 and INVx6 rows
replace the fourth row's inverters, and the last two rows follow the
third:

===================================== ================ ============ ============ =========
Change                                partition pins   top latest   partition    skew
                                                                    latest
===================================== ================ ============ ============ =========
none (top-route-07)                   340.1 to 347.1   619.5        602.6        87.1
mux AO22x2 to SLVT                    334.2 to 341.3   613.7        596.7        87.1
group gates ICGx4 to SLVT             328.9 to 336.6   608.2        592.0        87.0
trunk of four INVx8 SLVT              312.3 to 320.0   591.6        575.5        87.0
trunk of four INVx11 SLVT instead     315.9 to 323.6   595.2        579.1        87.0
trunk of four INVx6 SLVT instead      315.2 to 322.9   594.5        578.4        87.0
gates ICGx8DC SLVT, BUFx16f trunk     327.6 to 335.8   609.7        591.3        89.7
then a trunk of four BUFx24 SLVT      343.9 to 352.0   625.7        607.5        89.5
===================================== ================ ============ ============ =========

The inverters have no first stage of their own, so each trunk stage took 6
ps less, although their input load slows the mux by about 6 ps. The
larger buffers lost more to their input load than they gained.

``clock_structure.tcl`` now swaps the mux and the four group gates to their
SLVT twins and builds the trunk from ``CLOCK_TRUNK_CELL`` (INVx8, four
stages, kept even). The trunk inverters are marked dont_touch, because the
tree step's ``repair_clock_inverters`` replaces every clock inverter by a
copy beside each of its loads. ``CLOCK_TARGET_OFFSET`` (-15 ps) aims the
top's gates and taps that far before the middle of the partition's
insertion in its view, which covers the 10.4 ps by which the view's middle
stands above the flat one. It moves only the top's own registers, with the
partition pins unchanged.

Results
-------

Every figure below rests on placement parasitics with clock wires
estimated on M5 (the flow's estimate), so all are estimates. The flat
figures come from ``clock_breakdown.tcl`` with the top's estimate written
to SPEF and the routed partition. The baseline is the tree step under
top-route-07 (the main build's ``4_cts.odb``), measured the same way.

=============================================  ==============  ==============  ==============
Functional mode, with the late derate          top-route-07    run 1           run 2
                                               tree step       (ca6e8d1)       (offset -15)
=============================================  ==============  ==============  ==============
flat ``clk`` insertion, SS                     635.0           615.3           614.6
flat skew, SS                                  72.6            72.3            71.5
partition pins, SS                             369.9 to 379.3  350.5 to 358.8  350.7 to 358.9
top registers, SS                              586.2 to 634.7  566.8 to 615.3  548.7 to 605.5
flat ``clk`` insertion, FF                     455.0           446.6           446.6
flat skew, FF                                  90.2            89.5            99.1
partition pins, FF                             253.2 to 271.3  245.5 to 262.9  245.5 to 262.9
top registers, FF                              364.8 to 417.7  357.1 to 410.1  347.4 to 402.2
clock-pin slew, SS                             57.7            57.7            57.7
pads in the tree                               537             536             521
=============================================  ==============  ==============  ==============

The flow's own arrival report (``report_clock_arrivals.tcl`` on each
``4_cts.odb``, midway between early and late, top registers only) gives
545.9 to 591.8 ps at SS for the baseline, 523.8 to 569.7 ps for run 1 and
506.8 to 559.8 ps for run 2, and at FF 340.7 to 389.8, 330.5 to 379.9 and
321.0 to 372.2 ps. The shift clocks (``clock_breakdown.tcl -mode shift`` at
SS, estimate) reach 604.2 to 612.7 ps in run 2 with a skew of 63.0 to 65.9
ps, against 624.4 to 634.0 ps and 63.0 to 64.0 ps for the baseline. The
497 top registers behind the ports, found from the timing paths of the
ports in a scratch sta script, stay within 19.9 ps of their mean at SS and
at FF in run 2 (20.9 and 14.6 ps for the baseline), against 42 ps.

The estimate is pessimistic against the routed top. For the baseline it
put the partition pins 24 to 38 ps later than routed, the flat insertion
15.5 ps later and the FF skew 9.4 ps wider. Carried over to the routed top
by group, run 2's changes give:

===============================  ==============  ===================
Projected routed, run 2          top-route-07    projected (estimate
                                 (routed)        deltas by group)
===============================  ==============  ===================
flat ``clk`` insertion, SS       619.5           586.2
latest top register, SS          619.5 (group 3) 586.2 (group 0)
latest partition register, SS    602.6           583.5
flat skew, SS                    87.1            72.9
flat skew, FF                    80.8            90.0
===============================  ==============  ===================

The latest register is now a top register of group 0 behind
``clock_strip_0``, whose farthest trees (beside the clock mux and the
command queue's register files, top-cts-03) already stood 16 ps past their
target with no pad to take out. The tree step reports them 31.2 ps past the new
target::

   [INFO FLW-1120] clock structure: clock_strip_0 latest tree at 602.3 ps (middle) after 0 pads, target 571.1 ps
   [INFO FLW-1121] clock structure: 122 gates and taps padded, -8.6 to 32.2 ps from their targets

At FF the top's registers move earlier with their pads while the
partition's do not, so the estimated FF skew rose by 8.9 ps to 99.1 ps.

A third run with ``CLOCK_TARGET_OFFSET=-10`` on the make command line did
not win this back. Its FF skew was 98.6 ps, and its flat insertion at SS
614.6 ps, but group 2's column feed ended 4.5 ps past its target after 8
pads, which projects to 594.4 ps routed. A pad is about 17.5 ps at SS, so
an offset below a pad moves each tap by a whole pad or not at all. The
offset stays at -15 ps.

After the tree step's repair and legalization (``post_cts``, estimate):

===================================  ============  ============  ============
After legalization                   top-route-07  run 1         run 2
===================================  ============  ============  ============
func setup, SS (ps)                  -33.8, 5      -33.8, 9      -27.3, 8
func hold, SS (ps)                   -16.8         -19.2         -15.1
func hold, FF (ps)                   -38.6, 75     -42.4, 106    -40.8, 127
shift setup, SS (ps)                 -106.1, 1     -98.8, 1      -81.3, 1
shift hold, FF (ps)                  +8.2          +8.2          +8.4
instances                            51,732        51,704        51,602
===================================  ============  ============  ============

In run 1 the worst FF hold is the ``command_valid`` input into the command
queue's input register, whose budget counts from the mean register arrival
while ``clock_strip_0`` clocks the register late. The paths of the other
two runs were not listed.

Not checked
-----------

Nothing was routed, so every figure above is an estimate and the routed
projection assumes that the estimate errors of top-route-07 repeat. Hold
at FF after the tree step's repair is 2.2 ps worse than the baseline, on 52
more endpoints, and was not judged after global routing. Clock-pin slew at
TT was not measured (57.7 ps at SS in every run, at a partition register).
The sign-off equivalence check has not seen the SLVT mux and gates, which
the RTL instantiates as LVT cells. The strip feed of group 0 is left as it
was. Taking its farthest registers onto the column feed, whose pads have
room, is the next step for more margin.
