top-route-05: where the new top's detailed route does not converge
===================================================================

Detailed routing of top-place-05's global route (RTL of 13052ae, flow of
b63cfcd, partition views of shard-route-03), restarted from its saved
``5_1_grt.odb`` at 8 threads with ORFS's ``do-5_2_route``. The run is
deterministic at a fixed thread count: its first six iterations gave
exactly the figures of top-route-04, which the previous session stopped.

Convergence
-----------

::

   iteration        0        1        2       3       4       5       6       7
   top-route-05  36,168   15,674   14,543   5,822   4,381   3,655   3,254   2,989
   top-route-03  28,439    7,383    6,745   1,079     511     338     222     191

From the fifth iteration on, each pass takes 16 to 20 minutes and removes
about a tenth of what is left, so the run was stopped after the seventh
(about 3.5 hours in all) rather than let it reach its 20 iterations with
violations left.

Where the violations sit
------------------------

The router's own report after the fifth iteration
(``5_route_drc.rpt-5.rpt``, written every fifth iteration) was binned on a
25 um grid: 3,179 of its 3,655 violations (87%) lie in one square, x 75 to
100 um, y 75 to 100 um, and the next square east holds 205. The rest of the
die has at most 59 in any square. Within the square they crowd x 80 to
95 um, y 80 to 95 um, mostly on M2 to M4 (end-of-line keep-out, shorts,
spacing)::

   Lef58EolKeepOut M4 589, M2 363, M3 321   Short M2 307, M3 251, M4 212
   Rect Only M5 162 (none in top-route-03)

That is the south end of the return fence (x 85.6 to 107.6 um, from
y 88.0 um) where the column meets the horizontal channel. Cell area in 5 um
squares there, from the databases of the run::

   stage                      x 85-90   90-95   95-100   100-105   (y 85 to 90 um)
   global placement (3_3)        80       99      101        90
   detailed placement (3_5)      75       94       95        94
   global route (5_1)            88       98       89        98

and 96 and 101% at x 90 to 100 um, y 80 to 85 um after the tree, against the
50% placement density. Global placement had left 1,617 cells that are not members of the
fence (179 um2) inside its box, 1,210 of them at y 88 to 110 um, among the
members that the hook then moves into their bands, so the bottom band read
121 to 165% before legalization. Legalization pushes the non-members out of
the fence's lower rows into the rows below it.

A placement trial (``build/topfence``, not adopted) moved the non-members
out of the box before legalization, mirrored across its south or west edge.
They then stood in the rows just below the fence instead, and the square
still read 83 to 101% after detailed placement, so the cells that crowd it
are the column's and command path's own logic at the junction, not only the
fence's leftovers. That trial's figures after legalization were +2.7 ps
func setup at SS with placement parasitics.

Two more trials on the same copy tried to let the global placer spread
those cells with the regions in force. ``global_placement -incremental``
after the hook did nothing ("Identified all instances as placed. Skipping
incremental mode"); with the non-members in the box unplaced first, it read
the regions' target density as negative and diverged::

   [WARNING GPL-0302] Target density -0.4579 is too low for the available free area.
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, ...

as the strip regions had before (GPL-0307), so the placer cannot place
around these regions and the cells must be moved by script. The copy with
shard-route-05's views and no fix read 73 to 99% in that square after
detailed placement, as top-place-05 did.

What was not done
-----------------

No routed database, timing, sign-off or ECO of this top exists. Fixing the
junction (a larger or lower-density region there, the clock unit and group
gates placed off it, or the fence moved north) is the next step for the
top, judged by cell density in that square at placement and by the global
route's congestion, before detailed routing is started again.
