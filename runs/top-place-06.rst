top-place-06: the column junction thinned at placement
=======================================================

``make -C flow top-grt`` at 8 threads in ``build/siamang_ct``, RTL of
3922f5b, flow of 54e33ee, the partition views of shard-route-05
(``clock_eco``, one corner a session), rebuilt from synthesis because the
functional constraints and the partition's implant obstructions had
changed since top-place-05.

Cause
-----

In top-route-05 87% of the detailed router's violations sat in one 25 um
square where the return fence's south end meets the horizontal channel.
Reading the placement stage by stage in this run showed two causes, both
in the region hooks that run after global placement:

- Global placement spreads the column at its 50% target over the fence's
  box too. The 2,272 cells there that are not members stayed inside, and
  legalization pushed them into the rows just below the fence.
- The return fence hook set its members out at an even count a row (22),
  so the large registers, which come first, filled the lowest 22 rows of
  each band at 145% while the rest of the band held 33%. Legalization then
  left those rows at 100%.

Global placement cannot be run again around the placed regions. With the
regions taken off, their members fixed and their boxes blocked, its
overflow stayed at 0.19 to 0.23 for densities of 0.50 to 0.65 and it
diverged (GPL-0305) in each of five trials: the blocked box and the fixed
members in it count the same area twice. Incremental placement set a target
density of 0.117 and spread the column over the whole die.

Fix
---

``flow/siamang_ct/respread.tcl`` moves each cell that is not a member out
of the region boxes to the nearest 2.7 um bin outside them that stays
under 45% of cell area (2,272 cells, 8.4 um on average). The return fence
hook now fills each band's rows by cell area, in the cells' placed order.

Cell area in 5 um squares after detailed placement::

   y \ x (um)      75     80     85     90     95
   top-place-05   73 to 99% in the square (see top-route-05)
   top-place-06
     95          41.2   53.1   39.5   47.1   41.2
     90          41.1   46.3   45.9   44.3   48.2
     85          45.3   42.4   43.3   37.8   47.6
     80          49.3   50.8   44.6   45.7   46.6
     75          50.7   46.7   40.9   43.6   45.1

The die has four 5 um squares over 80% after detailed placement (was 17
in the first trial of this run, with only the respread): the channel mouth
at x 110 to 115 um, y 120 to 125 um (103.5%, long-wire repeaters of the
nets that cross the channel) and the strips' registers beside the
partitions' pins (80 to 82%).

Timing and tree
---------------

Placement repair, SS, placement parasitics::

   place_repair: after legalization, func, worst setup slack 2.9 ps, total 0.0 ps, 0 failing endpoints, 46057 instances
   post_cts: after legalization, shift: slow setup -84.1 hold 9.3, fast setup 193.5 hold 6.8 ps, failing setup 1 hold 0, slew 28
   post_cts: after legalization, func: slow setup -36.8 hold -11.9, fast setup 171.7 hold -28.6 ps, failing setup 7 hold 45, slew 28

The partition pins arrive at 304.5 to 315.4 ps and the local trees at
541.6 to 559.9 ps against targets of 540.4 to 551.3 ps (SS, estimate). The
tree step took 12 minutes.

Global routing
--------------

No overflow after 11 extra iterations in 10 minutes (top-place-05: 28 and
about 40 minutes). Usage: M2 27.9%, M3 21.7%, M4 26.2%, M5 13.3%, M6 27.3%,
M7 13.8%.

What was not checked
--------------------

Timing was not read with global-route parasitics. A separate session that
loaded ``route.guide`` into the routed database found the clock nets
without wire (3.5 fF on a net that the placement estimate gives 24.5 fF),
so its figures (func setup -17.6 ps, hold -75.6 ps) are not used. The strip
3 registers without a functional gate arrive about 74 ps before the gated
ones in the placement estimate with M5 clock wire (479 against 553 ps in
shift), one reason for the hold buffers that the tree step inserted. The
tap buffer of those registers stands in the channel at y 129 um, 100 um
south of the strip that it feeds.

Picture after the tree: ``pictures/top-place-06.png``.
