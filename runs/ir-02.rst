ir-02: the top's drop at the register files and between the queue's macros
==========================================================================

The grid of ``flow/siamang_ct/pdn.tcl`` was rebuilt on copies of
top-route-07's routed database (``base/6_final.odb``). A session read the
copy, deleted the special wires and the M9 pins of VDD and VSS, sourced
``pdn.tcl`` and ran ``pdngen`` at 2 threads. The copy rebuilt with the
grid of the previous commit has exactly the routed database's supply
shapes (149,602 shapes and pins, compared as a sorted dump), so it stands
for the "before" state in the project script's runs. The signal wires
stay in place, so the new grid has shorts with them. The drop does not
depend on those shorts, but no placement, routing, drc or lvs was run on
the new grid.

Sign-off's own check is ``signoff run --only power,ir`` with a copy of
``signoff/siamang_ct.toml`` whose ``files.odb`` names the rebuilt copy.
It reads the layout stage, which it exports from that database, here the
copy rebuilt with the committed ``pdn.tcl`` (151,345 supply shapes and
pins). The "before" figures are sign-off's run on top-route-07 itself.

The project script, ``scripts/ir_drop.tcl``, was scaled to the peak
workload with the block power that sign-off applies (``-block_power
shard=31.2426``, ``fakeregfile_128x64=7.5365``, ``fakeregfile_64x64=7.5337``,
in mW) and ``-toggle 0.12``, which brings its total to 170.36 mW against
sign-off's 170.46 mW. Shift runs at the script's 50% toggle, with the
partitions at 3.64 mW and the register files at 0.1 mW.

Cause
-----

Sign-off gives each register file 7.53 mW: 6.53 mW from its Liberty
power with the bench's activity, and the 1.0 mW of ``power.macro_mw`` on
top. The project script had assumed 1 mW, so its estimate missed the
register files' share of the drop. A register file's current leaves its M4
pins through its four M5 pairs and the five or six M6 straps that cross
it, and then runs along M6 to the nearest core M7 pair. Those pairs stood
4 to 6 um beside each register file's middle (x 108.2 to 109.7 and 118.3
to 119.9 for the reorder buffer's, which spans x 109.6 to 118.0), with
about 10.8 mA on each net. Sign-off read 12.9 mV at this register file
against 4 to 5 mV in the rows beside it, so most of its drop lay between
its pins and the M7 straps.

The VDD worst point lies at the east end of the rows between the command
queue's two register files (x 58.4 to 66.4). Those rows end 2 um from
the east register file, and the core VDD strap at x 66.31 to 66.43 fell
0.08 um into the register files' 2 um halo and was cut. Every VDD rail
there reached M5 at x 60.97 only, so the clock repeater
``clock_strip_0_macro_2`` and the buffers at x 63 to 66 drew their current
along 5 um of M1 and M2 rail. The VSS strap at x 66.18 stayed, which is
why VSS did not peak there.

Once both were fixed, the partition pins became the worst VDD points
(10.69 mV at ``u_shard3``, unchanged by the first two steps). Their drop
is mostly in the M8 and M9 mesh between the bumps.

Fix
---

Three changes to ``pdn.tcl``:

- Each register file gets three M7 pairs of its own (0.544 um straps,
  2.8 um pitch, from 0.8 um), joined to the M6 straps below and the M8
  mesh above. The core's M7 straps inside the register files' halo give
  way to them.
- The core's M5 pairs take an offset computed from the east queue register
  file, so that a VDD strap ends 0.2 um inside the rows' east end. The
  offset is 0.020 um where it was 0.3 um, and every other M5 strap moves
  0.28 um west.
- The M8 and M9 straps are 2 um wide, the layers' maximum, with the same
  centres, pitch and pair spacing as the 1.6 um straps. The bump feed
  points of ``signoff/siamang_ct.toml`` therefore still lie on their
  straps.

Results
-------

Sign-off's ir check at the peak workload::

   before (top-route-07, 170.46 mW)
           fail drop/VSS: 1.8423 % (at most 1.6), 12.9 mV at u_reorder.u_buffer.g_64.u_macro (113.812, 149.232)
           fail drop/VDD: 2.0459 % (at most 1.6), 14.3 mV at clock_strip_0_macro_2 (65.718, 67.77)
   after (this grid, 170.43 mW)
   PASS  ir           2 of 2 items passed, 469 s
           drop/VSS: 1.2964 % (at most 1.6), 9.07 mV at clock_column_2_registers (111.51, 127.44)
           drop/VDD: 1.2776 % (at most 1.6), 8.94 mV at u_shard3 (311.871, 178.653)

The same check on the first two changes alone (M8 and M9 still 1.6 um)
read 1.5269% (VDD, at ``u_shard3``) and 1.4113% (VSS, at the reorder
buffer's register file). On the new grid sign-off's grid check (7 of 7
items) and macros check (15 of 15) pass as well.

Sign-off's drop at the points that failed or now lead, in mV (VDD, VSS):

================================  ==============  ==============  ==============
Point                             top-route-07    M7 and M5       all three
================================  ==============  ==============  ==============
``clock_strip_0_macro_2``         14.32, 7.50     6.56, 6.95      5.54, 5.88
reorder buffer register file      12.59, 12.90    10.12, 9.88     8.92, 8.84
queue register file, west         10.70, 10.88    9.29, 8.50      7.87, 7.30
queue register file, east         10.10, 10.62    8.86, 8.12      7.46, 6.94
``u_shard3`` pins                 10.69, 9.07     10.69, 9.07     8.94, 7.73
``u_shard2`` pins                 10.58, 9.44     10.58, 9.44     8.80, 8.06
``clock_column_2_registers``      6.59, 9.90      7.08, 9.81      6.62, 9.07
================================  ==============  ==============  ==============

The project script, worst drop of each net in percent of 0.7 V (VDD, VSS):

===============================  ===================  ===================
Grid                             func, 170.4 mW       shift
===============================  ===================  ===================
top-route-07                     1.726, 1.759         0.986, 0.761
M7 pairs only                    1.538, 1.510         not run
M7 pairs and M5 offset           1.390, 1.449         not run
all three                        1.217, 1.330         0.617, 0.698
===============================  ===================  ===================

In func the script's worst VSS point after the change is a pair of XNOR2x1
cells at (42.3, 40.0) um, which its uniform toggle rate drives harder than
the bench does (sign-off reads about 6 mV there). In shift (33.04 mW) the
worst VDD point was the same rail end between the queue's register files
(6.90 mV at ``wire13666``) and is now a cell at (30.9, 100.2) um (4.32 mV).

Two M7 pairs over each register file (4.2 um pitch) instead of three were
also tried with the script in func. The reorder buffer's register file
then reads 9.18 mV (VDD) and 8.97 mV (VSS) against 8.52 and 8.37 mV with
three. Three were kept for the margin.

The maps ``pictures/ir-top-func.png`` (sign-off's analysis) and
``pictures/ir-top-shift.png`` (project script), drawn by
``scripts/ir_map.py``, now show this grid on top-route-07's layout, in
place of top-route-03's.

Routing cost
------------

In the column the only new M2 to M5 via stacks are 70 on the VDD strap
at x 66.1 um, y 34 to 71 um, between the queue's register files. Every
other strap in the column keeps its count of stacks (20,029 M3 landing
shapes before, 20,099 after). Outside the column the VDD strap at
x 249.7 um in the channel between the partition columns now lies over
the channel's rows and takes 350 more stacks there (at x 250.0 it missed
them). The supply M7 in the column grows by 72 um2 (3,260 to 3,333 um2),
because the three pairs over each register file replace the core pairs in
its halo. M8 and M9 carry no signals.

Not checked
-----------

The new grid has not been through placement, routing, drc or lvs, and
the routed top still reads 2.05% and 1.84% until it is rebuilt with it.
The partitions' grid and inputs did not change, so their share (0.55% and
0.57%, shard-eco-03) was not rerun. The register files' 7.53 mW rests on
their Liberty power and ``power.macro_mw`` together, and the figures fall
if either is lowered.
