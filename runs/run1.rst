Run run1: frozen RTL to GDS
===========================

RTL of commit 1407f1c, flow of commit 9971500, 8 threads, the outline from the frozen netlist (1985.76 by
1323.00 um core). Restarted from global placement after ``run1a``. Sign-off was run in full on its final
database (``signoff run signoff/dce.toml --out build/signoff-run1``).

Flow figures
------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Stage
     - Figure
     - Source
   * - Floorplan
     - 52% utilization after scan replacement, ties and grid
     - ``2_4_floorplan_pdn.log``
   * - Detailed placement
     - 53.5%, spine 316.16 um, chains 613 x 4 and 612 x 4
     - ``check_floorplan.log``
   * - Clock tree
     - worst setup slack +0.05 ns, hold +0.09 ns (flow mode), 1,398 hold buffers for 1,548 endpoints
     - ``4_1_cts.log``
   * - Global route
     - no overflow (22.06% of resources used), WNS -0.71 ns, TNS -7.98 ns
     - ``5_1_grt.log``, ``5_global_route.rpt``
   * - Detailed route
     - 0 violations in 35 min 41 s, 0 antenna violations
     - ``5_2_route.log``
   * - Final
     - WNS -0.79 ns, TNS -10.65 ns at the slow corner, 58% utilization
     - ``6_finish.rpt``, ``6_report.log``

Sign-off
--------

Sign-off passed lock, design, size, bench, structure, placement, grid, antenna, parasitics, corners,
coverage, crossings, equiv, macros, exceptions, constrained, sdc, gatesim, mutants, routing, power, rtl and ir.
It failed three checks::

   FAIL  slack        38 of 39 items passed, 190 s
           fail setup/func/slow_1p08V_125C: -0.85411 ns (at least 0),
           u_sl_buffer.previous_word_n[4]$_DFF_P_/Q to u_sl_correlator.g_lane[0].c_real[8]$_SDFF_PN0_/D;
           41 of 10715 endpoints miss, by 12.27 ns in all
   FAIL  electrical   15 of 19 items passed, 182 s
           fail slew/func/slow_1p08V_125C: 9 pins over; worst _60784_/B 2.873 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_acc_ping.u_macro/A_DOUT[4] 65.76 fF
   FAIL  clocks       14 of 16 items passed, 418 s
           fail slew/func/typ_1p20V_25C: 235.4 ps (at most 150),
           u_fb_correlator.g_lane[0].g_first.u_multiplier.g_stage[2].sum[8]$_DFF_P_/CLK; 1 of 4901 pins over

Setup and clock slew
--------------------

The failing path runs through ten hold buffers (``sg13g2_dlygate4sd3_1``, 0.65 to 0.71 ns each) into a register
of the sub-look correlator's operand group. That group's clock gate sat at y = 816 um in channel X, beside its
enable register, while the tree's root buffer stood at y = 435 um in the south band, at the middle of the gate's
registers. The gate, an ``sg13g2_slgcp_1``, drove the 380 um wire across macro rows B and C itself::

   1    0.15    0.92    0.69   10.79 ^ u_sl_correlator.u_operand_gate.u_cell/GCLK (sg13g2_slgcp_1)

The late, slow capture clock made hold repair pad the operand paths, and the padding then broke their setup. Two
more gates of the full-band correlator drove long wires the same way (0.38 and 0.35 ns of slew), and one of them
gave the clock slew miss at the typical corner. ``flow/pre_cts.tcl`` now moves every clock gate beside the
register nearest the middle of its registers before the tree is built, so each tree starts at its gate. The run
was repeated from the clock tree as ``run2``.

Slew and load
-------------

The slew misses are on nets that cross macro rows B and C in the west column. For example an ``sg13g2_xor2_1``
at y = 832 um in channel X drives two gates at y = 420 um in the south band. The placer spreads the full-band
multiplier's adder tree across the macro row, and the repair before routing saw a shorter wire than the
detailed router laid around the macros. The capacitance miss is a macro output (``A_DOUT[4]`` of
``u_acc_ping``, 65.76 fF against 64 fF). Both are left to the ECO stage, which repairs against the extracted
wires.

Checks that had not finished when this record was written: drc, lvs, faults, record.
