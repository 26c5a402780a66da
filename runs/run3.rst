Run run3: tree roots beside their gates
=======================================

RTL of commit 1407f1c, flow of commit c6972a9, 6 threads, restarted from the clock tree on ``run2``'s placed
database. ``flow/post_cts.tcl`` moved the three root buffers that the legalizer had pushed out of macro rows
back beside their gates::

   [INFO FLW-0951] 77 clock gates moved beside their registers
   [INFO FLW-0953] 3 gated tree roots moved beside their gates
   [INFO RSZ-0046] Found 1409 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1261 hold buffers.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - run2
     - run3
     - Source
   * - Hold buffers after the tree
     - 1,350
     - 1,261
     - ``4_1_cts.log`` RSZ-0032
   * - Slack after the tree, setup and hold
     - +0.10, +0.08 ns
     - +0.10, +0.13 ns
     - ``4_1_cts.log``
   * - Global route
     - no overflow, 22.03%
     - no overflow, 21.99%
     - ``5_1_grt.log``
   * - WNS and TNS at global route
     - -0.53, -2.56 ns
     - -0.07, -0.07 ns
     - ``5_global_route.rpt``
   * - Detailed route
     - 0 violations
     - 0 violations, three antenna rounds, 68 min
     - ``5_2_route.log``
   * - WNS and TNS, flow's final report
     - -0.66, -3.43 ns
     - 0.00, 0.00 ns
     - ``6_finish.rpt``
   * - WNS and TNS on extracted wires
     - -0.723, -4.406 ns
     - -0.176, -3.317 ns
     - ``6_0_eco.log`` FLW-0950
   * - Utilization, final
     - 57%
     - 57%
     - ``6_report.log``
   * - Flow IR drop, VDD and VSS
     - 1.42%, 2.06%
     - 1.42%, 2.06%
     - ``6_report.log``

The routed base is the start of the ECO stage (``runs/eco.rst``), whose result is the hand-off layout.

Placement density
-----------------

``make density`` measures the standard-cell density of ``3_5_place_dp.odb`` in 40 um bins. The splitter,
whose crowding at the spine was the concern of DR-13, has 1,259 of its named cells in channel X and 409 in the
spine below it, and none elsewhere::

   [INFO FLW-0960] spine x 844.96 to 1161.12 um, channel X y 793.00 to 1143.00 um
   FIGURE spine_density_max 0.743
   FIGURE spine_density_mean 0.523
   FIGURE channel_density_max 0.795
   FIGURE channel_density_mean 0.423

No bin of channel X or the spine exceeds 80%, and channel X is 42% full on average, so it has room for the
splitter. Cell names are kept for registers only, since synthesis is flat, so the splitter's gates are not in
the count.
