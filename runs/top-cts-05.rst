top-cts-05: the stash's entry key tree roots spread apart
=========================================================

``make -C /opt/orfs/flow ... do-4_1_cts`` at 4 threads on a copy of
top-grt-08's placement (``build/siamang_ct_cts10``), with the flow of this
change, then a plain global route of the result compared with the same
route of top-grt-08's tree database (top-route-08's trials). The top's own
rebuild with the change (top-grt-10) followed at 8 threads in
``build/siamang_ct``.

Cause
-----

Of the 149 violations left after top-route-08's fifteenth pass, 110 lay in
a 13 x 9 um box (x 67 to 80 um, y 84 to 93 um) and 37 name a stash entry
key clock net. There the tree builder had put the roots of all eight
entry key trees (BUFx24 at (68.8 to 76.4, 86.7 to 90.5) um): each entry's
112 key registers span the column (x 22 to 116 um, y 58 to 118 um), so
every tree has the same middle. Each root drives eight BUFx24 first-level
buffers on a ring of about 30 um and is driven from its clock gate at y 58
to 60 um, and the builder gives both nets a non-default rule
(``CTS_NDR_64`` and so on, read from the database): sixteen spaced clock
nets start or end in that box.

Change
------

``flow/siamang_ct/spread_roots.tcl``, called by the clock structure after
the local trees are built, moves the roots of the trees named by
``CLOCK_ROOT_SPREAD`` (``*u_stash.g_entry*.key_clk 12`` in
``flow/siamang_ct/clock.mk``) that stand within 12 um of one another onto a
ring of 12 um around their middle, and legalizes them. The balance step
then pads each gate to its target as before.

::

   [INFO FLW-1136] clock structure: 8 tree roots at (72.2, 88.5) um spread on a ring of 12.0 um

The roots now stand at (84.2, 88.0), (80.7, 96.9), (72.3, 100.4), (63.8,
96.9), (60.3, 88.6), (63.8, 79.9), (72.3, 76.4) and (80.7, 79.9) um, 9 um
apart.

Result at the tree
------------------

================================================ ============ ============
Figure (from each run's tree step log)           top-grt-08   top-cts-05
================================================ ============ ============
gates and taps from their targets at SS          -11.1 to     -8.9 to
                                                 +14.7 ps     +14.7 ps
the same at FF                                   -40.1 to     -40.1 to
                                                 +3.8 ps      +3.8 ps
func setup before repair, SS                     -73.7 ps     -73.7 ps
func hold endpoints failing before repair        2,034        2,050
after the hold repair, func setup SS, hold       +5.0, -16.6  +5.0, -16.6
SS / FF                                          / -32.0 ps   / -32.0 ps
after legalization, func setup SS                -51.8 ps     -51.8 ps
instances after legalization                     51,668       51,708
================================================ ============ ============

Plain global route (30 overflow rounds, resistance-aware, no constraints,
0.25 on every layer), guides summed by layer over 5 um squares:

================================ ===================== =====================
Area                             top-grt-08's tree     top-cts-05
                                 (M2 / M3 / M4, um)    (M2 / M3 / M4, um)
================================ ===================== =====================
old root box x 65-80, y 85-95    3,910 / 3,679 / 2,735 3,939 / 3,727 / 2,738
patch x 70-90, y 80-95           7,656 / 7,519 / 5,528 7,706 / 7,486 / 5,542
fullest square (80, 80) um       722 / 730 / 511       729 / 701 / 517
wire length, overflow            1,087,210 um, 0       1,088,264 um, 0
================================ ===================== =====================

The guides do not move: the root nets are a small share of the patch's
wire. What changes is where sixteen spaced clock nets and eight BUFx24
pins meet, which only the detailed router sees. The change is kept on
that evidence; whether it clears the router's stall shows only in the
next detailed route of the top.
