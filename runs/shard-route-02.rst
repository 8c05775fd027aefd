shard-route-02: partition with a scan enable tree and a denser M5 grid
=====================================================================

Layout from the flow of commit cb74f5c (``make -C flow shard-final`` at 4
threads, in a work folder of its own, then moved to ``build/shard``), with
the views written one corner a session from ``6_final``. Sign-off:
``signoff run signoff/shard.toml -j 4 --record`` with the configuration of
the same commit. The RTL is that of f39e3b6.

Three changes against shard-route-01:

- The scan enable gets a clustered tree after global placement: 132
  BUFx4f leaves of at most 24 loads under 6 BUFx12f. Placement had left it
  on 85 repeaters with up to about 100 flops each.
- The regular M5 pair near x = 50 um fell in macro 1's halo, so about 4 um
  of rail was fed from one side, where a clock leaf buffer dropped 1.7%.
  Eleven M5 pairs are added over the logic columns (one inside each row end
  and one between each two regular pairs). A study on the tree database with
  ``scripts/ir_drop.tcl`` gave 1.82% for the old grid, 0.79% for a 2.7 um
  pitch, 0.47% for 1.8 um (not proven routable) and 0.60% for the chosen
  pairs.
- The scan outputs leave through buffers of their own, which the stitching
  adds.

The outline, the pins and the M6 supply pins are those of shard-route-01;
only the obstruction boxes of the LEF differ by up to 0.55 um at the edges.

======================================  ==================  ==================
Figure                                  shard-route-01      shard-route-02
======================================  ==================  ==================
setup, func, SS (sign-off)              -82.6 ps, 24 ends   -49.2 ps, 34 ends
hold, FF, func and shift (sign-off)     -14.3 ps            +5.2 ps
worst scan enable slew, SS              350 ps (67 over)    142.4 ps
other pins over 320 ps slew, SS         none                28 (368 ps)
IR drop VDD / VSS, func (sign-off)      1.73% / 1.41%       0.38% / 0.39%
IR drop in shift (project script)       0.33% / 0.32%       0.24% / 0.23%
router violations                       0 (7,120 first)     0 (7,803 first)
cell area                               2,537.6 um2         2,542.7 um2
hold buffers (``hold*``)                4,130 (11.86%)      4,159 (11.92%)
power at the peak workload              31.1 mW             31.0 mW
======================================  ==================  ==================

The run ended ``SIGNOFF FAIL`` with 24 checks passed, drc, lvs, equiv, rtl,
crossings, clocks, gatesim, bench, coverage and mutants among them::

   FAIL  electrical   1 of 14 items passed
        fail slew/func/SS: 28 pins over; worst place5754/A 0.3677 ns (at most 0.32)
        fail capacitance/func/SS: 1 pins over; worst _11017_/Y 24.46 fF (at most 23.04)
   FAIL  slack        setup/func/SS: -0.049232 ns, u_walker.walker_compare$_DFF_P_/QN to
                      u_walker.u_report_entry.u_clock_gate.u_icg/ENA; 34 of 6601 endpoints miss
   PASS  mutants      2 of 2 items passed (26 of 30, control 16 of 20)
        drop/VDD: 0.38329 % (at most 0.8), 2.68 mV at clkbuf_leaf_5_clk (51.462, 93.15)

It also failed on the pending rows of hold, IR and the port buffers, which
no longer fail and were removed afterwards, so no run has yet been made
against the present ``signoff/pending``. The figures are in
``runs/signoff.csv``.

IR maps of both modes (sign-off's analysis in func, the project script in
shift):

.. image:: pictures/ir-shard-func.png

.. image:: pictures/ir-shard-shift.png

.. image:: pictures/shard-route-02.png

The new slew misses are on nets that repair left long: ``carry_key[66]``
behind an INVx1 with three loads, and a BUFx10 from placement with 98 loads
(320 to 333 ps). A slew margin for repair should clear them and needs
another run. The setup misses are the walker's clock gate enables and
victim select, as before. The top of top-route-02 was laid out against the
views of shard-route-01, not these.

Second run against the present pending list
-------------------------------------------

The same layout was run again with ``signoff run signoff/shard.toml -j 6
--record`` (configuration of commit f3f16ba), after the top's run. It ended
``SIGNOFF OPEN``: 25 checks passed, ir among them, and only slack and
electrical failed, each item on a row of ``signoff/pending``::

   SIGNOFF OPEN shard (not signed off): 25 passed; open: slack, electrical
