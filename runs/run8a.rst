Run8a: first clean run of release 1.2, stopped at global routing
================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone of commit f4d6da9, with ``build/`` linked to
an empty folder (``/var/cache/dce-run8``), started at 05:19. It stopped in the global-route step, so the ECO,
views and sign-off steps failed after it and no figure of the run was recorded.

What it showed
--------------

Synthesis, placement and the tree stage ran. The tree stage, with three balancing passes, ended at 0.264 ns of
skew at the slow corner (``make clock-sinks`` on ``4_1_cts.odb``), over the 0.235 ns aim, and the balancer had
still delayed 18 branches in its third pass. Trial t20 took the same placement through five passes to 0.227 ns
(``runs/trials_1_2.rst``), and five passes went into commit 5ecbef8.

The first global route needed seven extra iterations and ended without overflow (23.03% of the tracks). Global
routing's repair then added 12 buffers on 15 nets, and the incremental route of the nets that the legalizer
moved stopped::

    global_route -end_incremental -congestion_report_file .../congestion_post_repair_design.rpt
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

``congestion.rpt`` names three places, each short of horizontal tracks by one to three:

.. code-block:: text

   capacity:22 usage:25 overflow:3   (842.4, 439.2) - (849.6, 446.4)   in front of the azimuth-sum macros
   capacity:13 usage:15 overflow:2   (554.4, 122.4) - (561.6, 129.6)   south band, under a Metal5 strap
   capacity:12 usage:13 overflow:1   (1195.2, 122.4) - (1202.4, 129.6) south band, under a Metal5 strap

Cause and fix
-------------

The horizontal layers are Metal3 and Metal5. Global routing left half of Metal3 to the detailed router, and a
Metal5 strap takes 11 of the 17 Metal5 tracks of a 7.2 um routing cell, so a cell under a strap had 12 or 13
horizontal tracks. The band in front of the azimuth-sum macros was already the fullest of the six pin faces in
release 1.1 (``runs/trials_1_2.rst``), and the memory test's selections and compare sit there now. With 40% of
Metal3 kept instead of 50% (commit 4e3b0a8), global routing on t20's tree database needed three extra
iterations, ended at 21.95% of the tracks without overflow, and the repair steps after it routed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - run8a (Metal3 kept 50%)
     - t20 (Metal3 kept 40%)
   * - extra iterations of the first global route
     - 7
     - 3
   * - usage after the first global route
     - 23.03%
     - 21.95%
   * - incremental route after the repair buffers
     - GRT-0116, overflow in 3 cells
     - no overflow
   * - worst setup slack after the step's repair
     - not reached
     - +0.052 ns
