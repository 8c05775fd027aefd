shard-eco-02: ECO and clock ECO on shard-route-03 (not adopted)
================================================================

``make -C flow shard-eco-abstract`` at 4 threads with ``flow/shard/eco.tcl``
of d198a90 on shard-route-03's ``6_final`` and its SPEF. The repair part
worked as in the trial of shard-route-03::

   eco: as routed, slow setup -118.2 hold 4.9, fast setup 174.6 hold -29.0, typ setup 98.5 hold -13.0, flow constraints hold -29.0, 15 slew and 0 capacitance violations
   eco: after hold repair, slow setup -17.7 hold 25.1, fast setup 181.8 hold 5.0, typ setup 122.4 hold 12.7, flow constraints hold 5.0, 0 slew and 0 capacitance violations
   eco: 55 cells resized, 344 threshold swaps, 148 cells inserted, 0 removed

Its incremental detailed route of the 380 changed nets stopped on a pin
that a moved cell blocked, and the retry with that scan enable net's wires
destroyed did not converge::

   [ERROR DRT-1231] Pin u_walker.u_victim.q\[88\]$_DFF_P_/SE does not have access point
   eco: detailed routing ended with 662 violations after 2 attempts
   eco: routed and extracted, slow setup -53.8 hold 25.6, fast setup 162.7 hold 3.8, typ setup 100.9 hold 13.2

With 662 routing violations the result cannot be signed off, and it was
not adopted. The ECO now routes every signal net again along its guides
after the edits (commit e2b008d).

Clock ECO
---------

``flow/shard/clock_eco.tcl`` (threshold swaps of clock buffers and gates,
no wire changed) was run on shard-route-03's ``6_final`` alone. Sign-off's
port skew is measured against the mean of every register clock pin, and
every register over the window was late. The stage made 62 swaps: 23
toward SLVT on the late paths (the ungated register tree, one branch under
request queue entry 11), and 39 toward RVT on gated trees whose port
registers sat near or below the mean, which raised the mean by about 16 ps
at SS. ``signoff run --only clocks,slack`` on a copy of the configuration
that names the swapped database:

==============================  ==========================  ==========================
Item                            shard-route-03              after the clock ECO
==============================  ==========================  ==========================
port_skew/func/SS/clk           65.6 ps, 152 of 2,607 over  38.8 ps, 0 over
port_skew/func/TT/clk           58.6 ps, 144 over           31.8 ps, 0 over
port_skew/func/FF/clk           55.5 ps, 84 over            39.8 ps, 0 over
clock-pin slew, TT              49.2 ps                     49.2 ps
setup/func/SS                   -118.2 ps, 25 endpoints     -87.0 ps, 20 endpoints
hold/func/FF                    -29.0 ps, 43 endpoints      -27.7 ps, 30 endpoints
hold/func/SS                    +4.9 ps                     +3.1 ps
==============================  ==========================  ==========================

The FF figure is 2.2 ps inside the window; its latest register's clock path
is SLVT throughout. The stage follows the data ECO in the flow
(``make -C flow shard-clock-eco``). Neither stage's result on shard-route-03
was adopted, because the walker's spill entry changed in the RTL and the
partition is rebuilt on it (shard-route-04).
