Run run2: clock gates beside their registers
============================================

RTL of commit 1407f1c, flow of commit 1197df3, 8 threads, from a clean build folder (the machine of ``run1``
was replaced). The run repeats ``run1`` with one change: ``flow/pre_cts.tcl`` moves each of the 77 clock gates
beside the register nearest the middle of its registers before the tree is built::

   [INFO FLW-0951] 77 clock gates moved beside their registers

Result
------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - run1
     - run2
     - Source
   * - Hold buffers after the tree
     - 1,398
     - 1,350 (1,432 endpoints)
     - ``4_1_cts.log`` RSZ-0032
   * - Slack after the tree, setup and hold
     - +0.05, +0.09 ns
     - +0.10, +0.08 ns
     - ``4_1_cts.log``
   * - Global route
     - no overflow, 22.06%
     - no overflow, 22.03%
     - ``5_1_grt.log``
   * - WNS and TNS at global route
     - -0.71, -7.98 ns
     - -0.53, -2.56 ns
     - ``5_global_route.rpt``

The move helped, but the worst path was still the sub-look correlator's operand group. Its gate now stood at
y = 816 um beside 86 of its 98 registers, and the other 12 lie south of macro row B. The tree builder put the
tree's root buffer at the middle of the registers, which is inside the macro row, and the legalizer pushed it
to y = 434.7 um, 382 um from the gate. The gate drove that wire alone::

   1    0.23    1.42    0.92   10.92 ^ u_sl_correlator.u_operand_gate.u_cell/GCLK (sg13g2_slgcp_1)
                  0.28    0.13   12.16 ^ wire16070/A (sg13g2_buf_8)

A scan of all 77 gates found two more roots that far away, both in the full-band correlator (the product group
at 333 um and the first multiplier's output group at 356 um). The second of these is the clock slew miss of
``run1`` at the typical corner.

``flow/post_cts.tcl`` now moves each gated tree's root buffer beside its gate when the two are more than 50 um
apart, and legalizes before the constraints are read and hold is repaired. That change was run from the clock
tree as ``run3``. ``run2`` was routed on and served to try the ECO stage.
