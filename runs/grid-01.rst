grid-01: where the top's static drop comes from, on the placed top
==================================================================

Commit 81c92f9 scripts (``scripts/ir_drop.tcl``, ``scripts/bump_sources.tcl``)
on copies of the placed top of top-route-01, typical corner, 0.7 V, with
each partition's power from its own analysis and the macros at their
estimates. Nothing here changed the repository's grid yet.

The copy first showed 4,951 repair buffers with their supply pins
unconnected, because the top's placement repair added cells without a
``global_connect`` after it (later stages connect them). The placement
repair now ends with one. The grid was therefore rebuilt with the committed
``pdn.tcl`` as the control.

Drop in func at the worst partition pin (``u_shard2``), per step of the
path, in mV::

   bumps -> M9   14.7 VDD   14.3 VSS
   M9 -> M8       1.0        1.3
   M8 -> M7       3.2        3.3
   M7 -> M6 pins  1.6        1.0
   total         20.4       19.8     (2.92% and 2.83% of 0.7 V)

Three quarters of the drop is in the M8 and M9 mesh: 1.6 um straps on a
25 um pitch, about 0.22 ohm per um of strap, with the current converging on
a column at each partition's middle. The vias are not the cause.

=========================================  ==============  ==============  ==============
Grid                                       pins, func (%)  pins, shift (%) top cells, func
=========================================  ==============  ==============  ==============
committed (M8, M9 pitch 25, M7 10.8)       2.92 / 2.83     0.50 / 0.48     2.35 / 2.63
M8, M9 pitch 6.25                          1.18 / 0.93     0.19 / 0.15     2.13 / 2.24
and M7 pitch 10.58 over partition middles  0.89 / 0.83     0.15 / 0.14     2.21 / 2.30
=========================================  ==============  ==============  ==============

The last row keeps the M7 track use at 13.4% (13.8% before) and passes
``check_power_grid``; it was not run through drc or routing. The remaining
miss is the top's own cells at the southwest corner (the clock unit's gates
and tie cells), about 10 mV of it in the M1 and M2 rails and the vias to M5,
which needs the cells spread or a denser M5 there. The next top run takes the
M8 and M9 change; the M7 alignment ties the straps to the partitions'
placement and waits for the clock spine's track plan.
