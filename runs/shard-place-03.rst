shard-place-03: partition at depth 12 in the 54% outline
========================================================

Commit 3339712 (RTL of 057f0c5, ``REQUEST_QUEUE_DEPTH`` 12), ``make -C flow
shard-place shard-timing shard-check shard-abstract`` at 4 threads, part of a
13-minute run of both levels. The outline comes from
``flow/shard/die_size.tcl``::

   [INFO FLW-0842] die_size: 1942.6 um2 of cells after the scan swap, die 114.966 x 94.230 um (aspect 1.22)
   PASS start_utilization: 54.0% (1943 um2 of cells, scan input ties aside, in 3598 um2 free of macros and 2 x 2 um halos), target 54% +/- 3

Report ``3_place_shard_func.rpt``::

   Timing of 3_place.odb with shard_func.sdc at slow, placement parasitics
   worst setup slack 21.9 ps, total negative slack 0.0 ps
   worst hold slack 9.8 ps
   cells 15476 (flops 3015, tie cells 3015), SLVT 1289 = 8.3%
   
      slack levels  startpoint                                                   endpoint
       21.9     11  update_abort                                                 u_walker.victim_pick[1]$_DFFE_PP_/D
       23.3     11  update_abort                                                 u_walker.victim_select[3]$_SDFF_PN0_/D
       23.3     11  update_abort                                                 u_walker.victim_select[1]$_SDFF_PP0_/D
       29.1     11  update_abort                                                 u_walker.victim_pick[0]$_DFFE_PP_/D
       38.7     11  update_abort                                                 u_walker.victim_select[0]$_SDFF_PP0_/D
       39.8     11  update_abort                                                 u_walker.victim_select[2]$_SDFF_PN0_/D

The worst func slack at SS is +21.9 ps (goal no worse than -42 ps), and
shift mode has +828.3 ps. The 3,015 tie cells hold the scan inputs until the
chains are stitched. Hold is with ideal clocks and is not yet judged. The
floorplan check passed all 11 checks. A first attempt at a 4:3 outline in the
same run (125.7 x 94.2 um) started at 42.4% and failed that check, so the
outline keeps 54% and gives up the aspect where the macros set the height.

.. image:: pictures/shard-place-03.png
