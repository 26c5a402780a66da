Run8b: second clean run of release 1.2, stopped in detailed routing
===================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone of commit 4e3b0a8 (five balancing passes,
40% of Metal3 kept), with ``build/`` linked to an empty folder, started at 05:50. It was stopped by hand in
detailed routing, at the eighth optimization pass, and its folder was reused for the next run.

What it showed
--------------

Synthesis, floorplan and placement gave databases byte-identical to run8a's (``3_3_place_gp.odb``,
``3_5_place_dp.odb``), and the tree stage gave one byte-identical to trial t20's ``4_1_cts.odb``, which had run at
4 threads: 0.227 ns of skew at the slow corner. Global routing had no overflow (21.95%), and its repair steps
routed.

The detailed router did not converge. Run7's fell from 10,876 violations to 40 by its third pass. Run8b's:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 12787.    initial
   [INFO DRT-0199]   Number of violations = 4146.     pass 1
   [INFO DRT-0199]   Number of violations = 4097.     pass 2
   [INFO DRT-0199]   Number of violations = 2039.     pass 3
   [INFO DRT-0199]   Number of violations = 2001.     pass 4
   [INFO DRT-0199]   Number of violations = 1962.     pass 5
   [INFO DRT-0199]   Number of violations = 1948.     pass 6
   [INFO DRT-0199]   Number of violations = 1905.     pass 7

The report of pass 5 (``5_route_drc.rpt-5.rpt``, 1,962 markers) held 1,045 shorts and 236 spacing faults on
Metal4, 224 spacing faults and 143 shorts on Metal5, 126 spacing faults and 74 shorts on TopMetal1 and 108 cut
spacing faults on Via4. The nets most often named were VSS (834) and VDD (676). Nearly all lay at x 320 to 420 um
and y 460 to 790 um, over ``u_acc_ping`` and ``u_fb_bank1``, the west macro column.

Cause and fix
-------------

The nets named with VDD and VSS join cells south of the column (y 340 to 430 um) to cells north of it, in
channel X (y 820 to 890 um). The placer had put about twice as many cells in the pocket south of the column at
x 250 to 500 um as in run7 (1,505 against 765, most of them unnamed gates of the full-band correlator's
multiplier), so more of its nets cross the column there: global routing gave TopMetal1 guides of signal nets 30
times in the 100 um band at x 300 um, against 14 in run7. TopMetal1 is the vertical layer meant for crossing,
but the SRAMs leave gaps between their upright Metal4 supply pins, and the router took them, against the
supply pins and the Metal5 macro grid above them.

Commit fd41167 puts a Metal4 routing obstruction over each macro at global routing (``flow/global_route.tcl``),
so that nets cross the macros on TopMetal1 alone. The macros' signal pins are on Metal2 at their edges and stay
free. Run8 is the clean run with it.
