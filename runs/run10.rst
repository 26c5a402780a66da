Run run10: make signoff from a clean checkout, release 1.2
==========================================================

One ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit 2702cbf, with ``build/`` linked
to an empty folder under ``/var/cache``, started at 15:35:11. Nothing in the clone changed while it ran. Commit
2702cbf is run9's commit (25b7548) with the ECO's clock trim, slew guard and clock-driver sizing
(``flow/clock_trim.tcl``, ``flow/eco.tcl``, ``flow/stages.mk``) and the reason of ``[frozen]`` in
``signoff/dce.toml``; trial t31 had run the same ECO on run9's base (``runs/run9.rst``).

Sign-off
--------

The flow, the ECO and the views passed, and the step ``signoff`` (``signoff run signoff/dce.toml --record``)
ended with::

   PASS  drc          3 of 3 items passed, 3601 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       1 of 1 items passed, 14 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dce: 31 passed; not applicable: rebuilt, levels, record

Every other check passed (lock, design, size, structure, placement, bench, antenna, grid, parasitics,
electrical, slack, corners, crossings, equiv, macros, coverage, exceptions, constrained, clocks, sdc, frozen,
gatesim, mutants, power, ir, routing, rtl, lvs). Goals: ``clock_skew_ns`` 0.3043 (at most 0.4), ``power_mw``
46.126 (at most 47), die area 2.7161e+06 um2, 2,048 cycles a line. Sign-off's figures: setup +0.394 ns, hold
+0.055 ns, 31,859 logic cells (40,274 synthesized cells), cell area 698,589 um2, wire length 2,277,080 um, IR at
the workload 0.051% on VDD and 0.035% on VSS, 0 DRC markers over 862 rules. ``runs/signoff.csv`` is run10's
``--record`` output (``runs/excerpts/signoff-final-run10.txt``).

Every project step after the sign-off passed, and ``make signoff`` ended at 19:14:27 with status 0
(``runs/excerpts/make-signoff-summary-run10.txt``): ``FOURSTATE PASS`` on the synthesized and final netlists
(803 s and 1,030 s), ``SCAN PASS`` on eight chains, ``MEMORY FAULTS PASS: the fault-free run and 88 faults, each
flagged on its own macro alone`` on the RTL and on the final netlist, 5 cycles on the RTL, synthesized and final
netlists against the bound of 7, utilization 54.4% after placement with chains of 642 and 641 (check-floorplan),
check-placed, check-withdrawn, check-pin-order, clock-report and lockup-report.

Release
-------

``signoff run signoff/dce.toml --release --out /var/cache/dce-rel10``, from a fresh clone of commit bcb9ca8
(which adds run10's ``runs/signoff.csv``) with ``build/`` linked to run10's build folder, started at 18:40:46,
while run10's project steps ran, and ended at 19:03:33 with::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dce: 32 passed; not applicable: rebuilt, levels

(``runs/excerpts/signoff-release-run10.txt``). Its drc took 1,345 s against 3,601 s in run10's own sign-off,
which had shared the cores with CI and trial t31. Release 1.2 is cut from run10's layout: the layout and views
are of 2702cbf, the release sign-off of bcb9ca8.

Shared databases
----------------

Every base-variant database of run10 is byte-identical to run9's, from ``1_2_yosys.v`` to ``6_final.odb``
(sha256 ``c93dc1b6...``), except ``5_1_grt.odb``, which is 64 bytes longer in run10; the routed
``5_2_route.odb`` that follows it is the same again. ``6_final.spef`` differs in its ``*DATE`` line only, and
the GDS files in 1,614 bytes. The table is ``runs/excerpts/shared-databases-run9-run10.txt``, written by::

   for f in $(ls build/flow/results/ihp-sg13g2/dce/base/ | grep -E '\.(odb|v|gds|def|spef)$'); do
       sha256sum RUN10/.../base/$f RUN9/.../base/$f; done

Run9's ``4_1_cts.odb`` (sha256 ``db13e96a...``) is also that of the lost first start of run9 and of trial t27
on the machine before, and its synthesis and placement are those of run9a and t24 (``runs/trials_1_2.rst``).

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - run10
     - run8
     - run7 (release 1.1)
   * - cells (``signoff`` size, buffers and ties aside)
     - 31,859 (the synthesized netlist is run8's, byte for byte)
     - 31,859
     - 30,559 (release 1.0's count)
   * - utilization after placement (``check-floorplan``)
     - 54.4%
     - 54.3%
     - 52% at the floorplan
   * - power at the workload, typical corner (``signoff``)
     - 46.126 mW
     - 46.919 mW
     - 44.774 mW
   * - worst setup and hold (``signoff``)
     - +0.394 and +0.055 ns
     - -0.428 ns (missed) and +0.064 ns
     - +0.142 and +0.046 ns
   * - setup into the macros' inputs at placement, less 2.449 ns (``make macro-slack``)
     - 1.031 ns (``u_fb_bank1`` ``A_BM``)
     - 1.074 ns (``u_acc_ping`` ``A_BM``)
     - 1.299 ns (``u_acc_ping`` ``A_DIN``)
   * - ``core_clk`` after the tree, slow (``make clock-sinks``)
     - 0.291 ns
     - 0.227 ns
     - 0.221 ns
   * - ``core_clk`` on the views, earliest, mean, latest, slow
     - 3.252, 3.389, 3.557 ns
     - 2.883, 2.996, 3.445 ns
     - 2.971, 3.167, 3.334 ns
   * - ``core_clk`` on the views, earliest, mean, latest, fast
     - 1.328, 1.394, 1.483 ns
     - 1.186, 1.228, 1.486 ns
     - 1.224, 1.323, 1.411 ns
   * - ``core_clk`` skew on the views, slow and fast
     - 0.304 and 0.155 ns
     - 0.563 and 0.300 ns
     - 0.363 and 0.187 ns
   * - ``apb_clk`` on the views, earliest, mean, latest, slow and fast
     - 0.948, 0.983, 1.034 and 0.391, 0.406, 0.426 ns
     - 1.092, 1.128, 1.170 and 0.453, 0.465, 0.485 ns
     - 0.949, 0.986, 1.033 and 0.393, 0.405, 0.423 ns
   * - macro clock advance, slow and fast
     - 2.423 to 2.677 and 0.990 to 1.101 ns
     - 1.531 to 2.108 and 0.574 to 0.880 ns
     - 2.140 to 2.449 and 0.894 to 1.026 ns
   * - macro input hold slack, slow and fast
     - 2.002 and 0.775 ns
     - 1.303 and 0.459 ns
     - 1.414 and 0.559 ns
   * - clock gates, gated share of ``core_clk`` registers
     - 83, 95.8%
     - 83, 95.8%
     - 78, 95.7%
   * - static IR, flow's default activity, VDD / VSS (``6_report.log``)
     - 0.20% / 0.32%
     - 0.30% / 0.21%
     - 0.53% / 0.43%
   * - static IR, workload (``signoff`` ir)
     - 0.051% / 0.035%
     - 0.053% / 0.039%
     - 0.05% / 0.04%
   * - global route (``5_1_grt.log``)
     - no overflow, 23.05%, 2,989,252 um; TopMetal1 demand 3,170
     - no overflow, 23.87%; TopMetal1 demand 333
     - no overflow, 21.76%; TopMetal1 demand 8,771
   * - pin-face usage, highest band mean (``make pin-faces``)
     - 80.7% (``u_acc_pong``)
     - 78.7% (``u_acc_pong``)
     - 80.6% (``u_acc_pong``)
   * - DRC (``signoff`` drc)
     - 0
     - 0
     - 0
   * - chains (``scan_chains.txt``)
     - 642, 641 x 7, 5,129 flops
     - 642, 641 x 7, 5,129 flops
     - 613 x 4, 612 x 4, 4,900 flops
   * - memory test length (bench, ``FIGURE memory_test_cycles``)
     - 20,483 cycles
     - 20,483 cycles
     - none
   * - planted faults (``memory-faults`` steps)
     - 88 of 88 and the fault-free run, on RTL and final netlist
     - 88 of 88 and the fault-free run, on RTL and final netlist
     - none

Power by group
--------------

.. code-block:: text
   :caption: ``runs/excerpts/power-groups-run10.txt``; run8's column from ``runs/excerpts/power-groups-run8.txt``

   group                      cells       mW   run8 mW
   clock-tree buffers          1931    9.475     9.660
   balancing buffers            479    1.086     1.153
   registers                   4982   14.943    15.139
   macros                         6   12.217    12.229
   hold cells                   826    0.215     0.169
   memory test, named cells     152    0.032     0.032
   clock gates                   79    0.292     0.285
   decap                      17369    0.012     0.012
   fill                       77863    0.000     0.000
   other logic                35847    7.854     8.240
   total                     139534   46.126    46.919

The test logic's named cells take 0.032 mW at the workload, as in run8, since their clocks are gated off.
Against run8, other logic is 0.386 mW lower, as it was in t24 (-0.393 mW), whose one change was the fence, and the
``sg13g2_buf_1`` chains keep the balancing buffers under run8's, although the tree is 0.39 ns deeper in the mean (3.389 against 2.996 ns at the slow
corner, because the fenced multiplier's gate is the latest branch; ``runs/trials_1_2.rst``, t24).

The ECO
-------

``6_0_eco.log``: routed base +0.369 ns setup at the slow corner and +0.045 ns hold at the fast corner; 10 nets
buffered at their drivers (run9's ECO, without the 5% guard, buffered 9), two macro outputs buffered at the pin, 12 buffers beside 26 far
registers; the clock trim lifted 12 early leaf drivers and removed 27 chain buffers, its own slow reading going
from 3.385 to 3.851 ns to 3.381 to 3.716 ns, and two clock drivers went up one size. After the repair the flow
read +0.398 ns and +0.052 ns, with 58 cells new, resized or moved and the wires of 89 nets rerouted.
