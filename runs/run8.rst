Run run8: make signoff from a clean checkout, release 1.2
=========================================================

One ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit 34a8117, with ``build/`` linked
to an empty folder under ``/var/cache``, started at 07:43 and ended at 09:54:53. Nothing in the clone changed
while it ran. It is the
fourth clean run of release 1.2: run8a stopped at global routing, run8b and run8c in detailed routing, and each
gave the fix that the next one carries (``run8a.rst``, ``run8b.rst``, ``run8c.rst``). Commit 34a8117 holds the
memory test's RTL, bench and planted-fault step, the tree changes of trials t19 and t20, 40% of Metal3 kept at
global routing, the Metal4 obstruction over the macros and TopMetal1 tracks at 3.28 um.

The run routed without a fault, and sign-off failed on two figures: setup at the slow corner and the skew goal.
A second sign-off of the same layout from commit 58589c2, which adds ``signoff/pending`` with both
misses and the fast-corner skew, run from a clone of that commit on the same build folder (``--out`` of its
own), gave::

   SIGNOFF FAIL dce (not signed off): 29 passed; failed: record; open: slack, goals; not applicable: rebuilt, levels

Slack and goals are open under the pending rows. Record failed because 58589c2's ``runs/signoff.csv`` still held
run7's figures (power, cell area, wire length, setup and the new ``bench_memory_test_cycles`` among them); run8's
own ``--record`` output was committed after it, in 1b993e6. No sign-off was run from a later commit.

Steps
-----

The step ``signoff`` ended with::

   SIGNOFF FAIL dce (not signed off): 29 passed; failed: slack, goals; not applicable: rebuilt, levels, record
       fail setup/func/slow_1p08V_125C: -0.42781 ns (at least 0), ... 4 of 11179 endpoints miss, by 1.578 ns in all
       fail clock_skew_ns: 0.56256 (at most 0.4)

``final``, ``eco`` and ``views`` passed; drc took 2,481 s and found 0 faults, and lvs passed. Every project step
after the sign-off passed (``runs/excerpts/make-signoff-summary-run8.txt``), and ``make signoff`` ended at 09:54:53
with its exit status 2 from the failed sign-off:

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Step
     - Result
     - Summary
   * - fourstate-synth, fourstate-final
     - pass
     - ``FOURSTATE PASS`` on the synthesized and final netlists (725 s for the final one)
   * - scan-sim
     - pass
     - ``SCAN PASS``, eight chains of 642 and 641
   * - memory-faults-rtl, memory-faults-final
     - pass
     - ``MEMORY FAULTS PASS: the fault-free run and 88 faults, each flagged on its own macro alone`` on the RTL
       and on the final netlist (build 54 s, runs 6 s)
   * - latency-rtl, -synth, -final
     - pass
     - 5 cycles on each, bound 7
   * - check-floorplan, check-placed, check-withdrawn, check-pin-order
     - pass
     - outline, chains, layers, no withdrawn macro, pin order unchanged
   * - clock-report, lockup-report
     - pass
     - ``core_clk`` skew 0.563 ns slow and 0.300 ns fast, macro advance at least 1.531 and 0.574 ns

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - run8
     - run7 (release 1.1)
   * - cells (``signoff`` size, buffers and ties aside)
     - 31,859
     - 30,559 (release 1.0's count)
   * - utilization after placement (``check-floorplan``)
     - 54.3%
     - 52% at the floorplan
   * - cell area (``signoff``)
     - 697,670 um2
     - 669,410 um2
   * - power at the workload, typical corner (``signoff``)
     - 46.919 mW
     - 44.774 mW
   * - worst setup, slow corner (``signoff``)
     - -0.428 ns, 4 endpoints, -1.578 ns in all
     - +0.142 ns
   * - worst hold (``signoff``)
     - +0.064 ns
     - +0.046 ns
   * - setup into the macros' inputs at placement, less 2.449 ns (``make macro-slack``)
     - 1.074 ns (``u_acc_ping`` ``A_BM``)
     - 1.299 ns (``u_acc_ping`` ``A_DIN``)
   * - ``core_clk`` after the tree, slow (``make clock-sinks``)
     - 0.227 ns
     - 0.221 ns
   * - ``core_clk`` on the views, earliest, mean, latest, slow
     - 2.883, 2.996, 3.445 ns
     - 2.971, 3.167, 3.334 ns
   * - ``core_clk`` skew on the views, slow and fast
     - 0.563 and 0.300 ns
     - 0.363 and 0.187 ns
   * - macro clock advance, slow and fast
     - 1.531 to 2.108 and 0.574 to 0.880 ns
     - 2.140 to 2.449 and 0.894 to 1.026 ns
   * - macro input hold slack, slow and fast
     - 1.303 and 0.459 ns
     - 1.414 and 0.559 ns
   * - clock gates, gated share of ``core_clk`` registers
     - 83, 95.8%
     - 78, 95.7%
   * - static IR, flow's default activity, VDD / VSS (``6_report.log`` of the base)
     - 0.30% / 0.21%
     - 0.53% / 0.43% (ECO's)
   * - static IR, workload (``signoff`` ir)
     - 0.053% / 0.039%
     - 0.05% / 0.04%
   * - global route (``5_1_grt.log``)
     - no overflow, 23.87%; TopMetal1 demand 333
     - no overflow, 21.76%; TopMetal1 demand 8,771
   * - pin-face usage, highest band mean (``make pin-faces``)
     - 78.7% (``u_acc_pong``)
     - 80.6% (``u_acc_pong``)
   * - DRC (``signoff`` drc)
     - 0
     - 0
   * - chains (``scan_chains.txt``)
     - 642, 641 x 7, 5,129 flops
     - 613 x 4, 612 x 4, 4,900 flops
   * - memory test length (bench, ``FIGURE memory_test_cycles``)
     - 20,483 cycles
     - none
   * - planted faults (``memory-faults`` steps)
     - 88 of 88 flagged on their own macro alone, and the fault-free run, on RTL and final netlist
     - none

.. code-block:: text
   :caption: power by group, run7 against run8 (``runs/excerpts/power-groups-run8.txt``)

   group                    cells before cells after  mW before  mW after  mW delta
   clock-tree buffers               1807        1916      9.141     9.660     0.519
   balancing buffers                 336         407      1.003     1.153     0.150
   registers                        4901        4982     14.743    15.139     0.396
   macros                              6           6     12.215    12.229     0.014
   hold cells                        933         664      0.208     0.169    -0.039
   memory test, named cells            0         152      0.000     0.032     0.032
   clock gates                        78          79      0.285     0.285     0.000
   decap                           17173       18389      0.012     0.012     0.000
   fill                            79209       77206      0.000     0.000     0.000
   other logic                     34623       36076      7.167     8.240     1.073
   total                          139066      139877     44.774    46.919     2.145

The memory test's named cells (controller, registers beside the selections, their gates, compare and flag
registers) take 0.032 mW at the workload, because their clocks are gated off. The selections and compares have
no names of their own and count as other logic, which grew by 1.073 mW together with the repair of this netlist;
the whole change is 2.145 mW, and the total stays under the 47.0 mW goal by 0.081 mW.

Setup miss
----------

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.42781 ns (at least 0), u_fb_correlator.g_lane[0].c_imag[1]$_SDFF_PN0_/Q
   to u_fb_correlator.g_lane[0].g_first.u_multiplier.g_stage[1].carry[10]$_DFF_P_/D; 4 of 11179 endpoints miss,
   by 1.578 ns in all

The ECO's first timing of the routed base read -1.298 ns at the slow corner (``6_0_eco.log``, FLW-0950), and
its repair estimated +0.142 ns for the changed nets. The endpoints are the full-band multiplier's, whose gates the
placement of this netlist spread on both sides of the west macro column (``run8b.rst``). With TopMetal1's tracks
at 3.28 um the global router put only 44 signal nets and 3 clock nets on TopMetal1 in trial t20 (236 and 10 on
2.28 um tracks), so the nets that cross the column go round it.

Skew miss
---------

The tree stage ended at 0.227 ns, but on the views ``core_clk`` spreads from 2.883 to 3.445 ns at the slow
corner. As in run6 (``run6.rst``), the clock wires that cross the macro columns no longer go over them on
TopMetal1, which the tree's placement estimate assumes.

Two clean builds
----------------

Run8a, run8b and run8c were clean builds of three commits whose synthesis and placement inputs are the same.
Their ``3_3_place_gp.odb`` and ``3_5_place_dp.odb`` are byte-identical, and run8b's ``4_1_cts.odb`` is
byte-identical to trial t20's, which ran the same tree stage at 4 threads. Run8's tracks differ from the floorplan
on, so its databases are its own.

What was not run
----------------

``signoff run --release`` was not run, because sign-off fails. No second clean build of commit 34a8117 was
made.
