Run8c: third clean run of release 1.2, stopped in detailed routing
==================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone of commit ad22486, which adds the Metal4
obstruction over the macros (``runs/run8b.rst``), started at 07:16 and was stopped by hand at 07:42, after its
global route. The same database had been taken through detailed routing in trial t20 (7 threads), from t20's
tree database, which is byte-identical to run8b's.

What it showed
--------------

With Metal4 barred over the macros, the Metal4 shorts against the SRAMs' supply pins fell from about 1,000 to
about 200, and the faults moved to TopMetal1. The detailed router (trial t20) stalled again:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 12309.    initial
   [INFO DRT-0199]   Number of violations = 3305.     pass 1
   [INFO DRT-0199]   Number of violations = 3158.     pass 2
   [INFO DRT-0199]   Number of violations = 1098.     pass 3
   [INFO DRT-0199]   Number of violations = 1050.     pass 4
   [INFO DRT-0199]   Number of violations = 1045.     pass 5
   [INFO DRT-0199]   Number of violations = 1037.     pass 6
   [INFO DRT-0199]   Number of violations = 1024.     pass 7

The report of pass 5 held 476 spacing faults and 292 shorts on TopMetal1, 444 and 285 of them between two
signal nets, and 204 shorts on Metal4, all at x 250 to 450 um and y 450 to 800 um, over the west macro column.

Cause and fix
-------------

TopMetal1 has a minimum width and a minimum spacing of 1.64 um, so two wires need 3.28 um between their
centres, but its tracks (the layer's LEF pitch, which ``flow/tracks.tcl`` used) are 2.28 um apart. The global
router therefore counted about 44% more TopMetal1 tracks than can hold wires side by side, and packed the nets
that cross the column at x 300 um onto neighbouring tracks, which the detailed router could not pull apart.
Release 1.1's routing crossed the same column with about 50 signal nets in x 150 to 550 um; this placement has
81 there. Commit 34a8117 lays the TopMetal1 tracks at 3.28 um (``flow/tracks.tcl``), and run8 is the clean run
with it.
