shard-eco-01: ECO on the routed partition (trial, not yet adopted)
==================================================================

``make -C flow shard-eco`` and ``make -C flow shard-eco-abstract`` at 4
threads, with ``flow/shard/eco.tcl`` run on shard-route-02's ``6_final``
as the flow variant ``eco``. The script keeps clock nets and their drivers
untouched, repairs slew and capacitance with a 5% margin, sizes the INVx1
on carry_key[66] that repair_design judged from estimated wires, repairs
setup by sizing and then with every move, routes the touched nets, and
after extraction swaps cells on the paths that still fail to SLVT.

Edits: 13 buffers inserted, 18 cells resized, 236 threshold swaps before
routing and 5 after it. Detailed routing ended clean (3,699, 459, 358, 21,
3, 3, 0 violations). The new LEF is byte-identical to shard-route-02's.
The whole stage took 41 minutes, 33 of them in detailed routing.

Checked with ``signoff run --only slack,electrical,clocks`` on a copy of the
partition's configuration that names the eco databases, in its own folder:

======================  ======================  ======================
Figure                  shard-route-02          shard-eco-01
======================  ======================  ======================
setup, func, SS         -49.2 ps, 34 endpoints  -25.9 ps, 1 endpoint
setup, func, TT / FF    +90.1 / +160.9 ps       +118.9 / +175.7 ps
hold, func, FF          +5.2 ps                 +4.7 ps
slew, SS                28 pins, 367.7 ps       none over, 303.3 ps
capacitance, FF         25.42 fF (23.04)        16.17 fF
clocks                  pass                    pass (skew 47.1 ps)
======================  ======================  ======================

The remaining miss runs from SRAM rd_out[56] to the report entry's clock
gate enable. Every cell on it is SLVT already, and it detours about 35 um
each way because four of its gates sit 25 to 35 um from the gate, so it
needs those cells moved, a later clock at the gate or an RTL change.

Not run: drc, lvs, equivalence, IR and the rest of a complete run. The top
(top-route-03) was built and signed off against shard-route-02, so the eco
variant is adopted only with a top run against its views.
