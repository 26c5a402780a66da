Run run12: make signoff from a clean checkout, release 1.3 with the fanout split
================================================================================

One ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit 00d445b (``/work/run12r``), with
``build/`` linked to an empty folder (``/var/cache/dce-run12``), started at 14:55:35 and ended at 16:35:26 with
status 0. Nothing in the clone changed while it ran. Commit 00d445b is run11's commit e29e049 with the fanout
split of the clock drivers (``flow/clock_fanout.tcl``, commit b0875d3) and document changes.

Rebuild
-------

``1_2_yosys.v``, ``3_place.odb`` and ``4_1_cts.odb`` have the sha1 ``140ebfbf...``, ``38fb3ec0...`` and
``59503cdf...``: the synthesized netlist and placement are run10's, and the tree is trial t50's byte for byte.

Sign-off
--------

The step ``signoff`` ended with ``SIGNOFF PASS dce: 31 passed; not applicable: rebuilt, levels, record``
(``runs/excerpts/signoff-final-run12.txt``). Electrical passed 19 of 19 items, so no clock driver is over the
Liberty's fanout of 8, which failed run11. Every project step passed (``runs/excerpts/make-signoff-summary-run12.txt``).

Sign-off's figures: power at the workload 43.449 mW (goal at most 44.0 mW), setup +0.258 ns, hold +0.065 ns,
40,274 synthesized cells, cell area 681,920 um2, wire length 2,274,400 um. ``runs/signoff.csv`` stays run10's,
since release 1.3 is not cut.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - run12
     - run11
   * - power at the workload, typical (``signoff``)
     - 43.449 mW
     - 43.405 mW
   * - clock network: tree buffers, balancing buffers, gates (``scripts/power_groups.py``)
     - 8.236 mW: 6.916 mW in 1,697 cells, 1.046 mW in 631, 0.274 mW in 79
     - 8.188 mW: 6.810 mW in 1,641 cells, 1.104 mW in 727, 0.274 mW in 79
   * - ``core_clk`` on the views, earliest, mean, latest, slow and fast (``clock-report``)
     - 2.353, 2.471, 2.680 and 0.950, 1.008, 1.115 ns
     - 2.371, 2.495, 2.658 and 0.960, 1.026, 1.110 ns
   * - ``core_clk`` skew on the views, slow and fast
     - 0.327 and 0.165 ns
     - 0.288 and 0.150 ns
   * - ``apb_clk`` on the views, mean, slow and fast
     - 1.125 and 0.450 ns
     - 1.102 and 0.439 ns
   * - macro clock advance, slow and fast; macro input hold slack
     - 1.216 to 1.513 and 0.511 to 0.633 ns; 0.915 and 0.348 ns
     - 1.237 to 1.547 and 0.527 to 0.654 ns; 0.867 and 0.332 ns
   * - hold cells after the tree, at global route; in the hand-off netlist
     - 395, 177; 574
     - 307, 225; 533
   * - worst setup and hold (``signoff``)
     - +0.258 and +0.065 ns
     - +0.276 and +0.060 ns
   * - routed base before the ECO, setup slow and hold fast (``6_0_eco.log``)
     - +0.248 and +0.069 ns
     - +0.275 and +0.058 ns
   * - static IR, flow's default activity (``6_report.log``) and workload (``signoff`` ir), VDD / VSS
     - 0.21% / 0.32%; 0.045% / 0.033%
     - 0.20% / 0.32%; 0.044% / 0.033%
   * - global route (``5_1_grt.log``)
     - no overflow, 23.33%; TopMetal1 demand 2,324
     - no overflow, 23.23%; TopMetal1 demand 2,348
   * - DRC, LVS (``signoff``)
     - 0, pass
     - 0, pass
   * - clock drivers over the fanout limit of 8 (``signoff`` electrical)
     - none
     - 26

The lockup latch's least slack in shift is hold into the latch, 0.124 ns at the fast corner (run11 0.125 ns).

Open
----

The clock network takes 8.236 mW against the aim of 8.0 mW, so the row in ``signoff/pending`` stays and release
1.3 is not cut. The splitting adds 56 tree buffers, and the balancing buffers fall by 96 with the skew 0.039 ns
wider at the slow corner than run11's.
