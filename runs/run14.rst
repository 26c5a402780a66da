Run run14: make signoff from a clean checkout, antenna diodes at the SRAMs
=========================================================================

One ``make signoff THREADS=6 SIGNOFF_ARGS=--record`` in a fresh clone of commit 43c8549 (``/work/run14r``), with
``build/`` linked to an empty folder (``/var/cache/dce-run14``), started at 14:50:56 and ended at 16:59:19 with
status 0. Nothing in the clone changed while it ran. Six threads were used, as in run13, so that the two runs
differ by the flow change alone.

Commit 43c8549 is run13's RTL, bench, constraints and flow (commit 1d2bb3e) with one change of the flow: an
``sg13g2_antennanp`` beside every SRAM input and every cell input that an SRAM output drives
(``flow/macro_diodes.tcl``, called before global routing, after its repair and in the ECO;
``doc/specification.rst``, Antenna diodes).

Sign-off
--------

The step ``signoff`` ended with ``SIGNOFF PASS dce: 31 passed; not applicable: rebuilt, levels, record``, and every
project step passed (``runs/excerpts/signoff-final-run14.txt``, ``runs/excerpts/make-signoff-summary-run14.txt``).
``--record`` wrote run14's figures to the clone's ``runs/signoff.csv``; the repository's ``runs/signoff.csv``
stays run10's, since no release is cut from run14. The mutants check leaves the five survivors that
``tb/README.rst`` lists.

Sign-off's figures: power at the workload 43.028 mW (goal at most 44.0 mW), setup +0.175 ns, hold +0.052 ns,
40,571 synthesized cells and 31,994 logic cells, cell area 6.9613e+05 um2, wire length 2,290,758 um, 0 DRC markers
of 862 rules, LVS of 142,178 instances and 44,809 nets with 0 opens and 0 shorts, 0 nets breaking an antenna rule.

Antennas in the GDS
-------------------

Sign-off's antenna check judges the nets through the SRAM abstract and cannot see the nets this run is for. The
kit's antenna deck, changed so that a driver or diode counts only from the metal that joins it, was run by hand
outside the repository on run14's GDS before and after the ECO; the deck's recipe and the counts are in
``runs/excerpts/antenna-strict-run14.txt``. It found no item in either GDS: no net is over any ratio of the kit
(Ant.a to Ant.i, the cumulative metal ratios of 200 among them). On run13's layout the same deck found three nets
into SRAM address pins at 239 to 248 on Metal4.

To see that the deck finds faults on this layout, it was run once more on the hand-off GDS with the shapes of
``sg13g2_antennanp`` cleared, every diode of the run gone: it gave 402 items, 92 of them on the cumulative
Metal4 ratio at 201.2 to 1066.1. The deck is not a project check and is not part of ``make``; its result stands
here as a record of what was run.

Diodes
------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Stage (log)
     - Diodes
   * - before global routing (``5_1_grt.log``, FLW-0964)
     - 2,085 for 1,700 SRAM inputs and 385 gates behind SRAM outputs; the farthest 50.0 um from its SRAM pin,
       13.6 um from its gate
   * - after the repair that follows global routing (``5_1_grt.log``, FLW-0964)
     - 38 more; the farthest 29.7 um and 12.2 um
   * - ECO (``6_0_eco.log``, FLW-0964)
     - 30 more; the farthest 29.7 um and 6.0 um
   * - ``repair_antennas`` (GRT-0015 in ``5_1_grt.log``, ``5_2_route.log``, ``6_0_eco.log``)
     - 46 after global routing, 24 and 1 in the detailed router's rounds, 2 in the ECO; 45 jumpers on 41 nets
       and 1 more
   * - hand-off DEF (``eco/6_final.def``)
     - 2,226 ``sg13g2_antennanp``: 2,153 at the SRAMs and 73 from ``repair_antennas``

The detailed router ended with 0 violations after its antenna rounds, and ``check_antennas`` found 0 net and 0
pin violations.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - run14
     - run13
   * - nets over the kit's antenna ratios, the stricter deck on the GDS
     - 0
     - 3, at 239 to 248 on Metal4 (all into SRAM address pins)
   * - power at the workload, typical (``signoff``)
     - 43.028 mW
     - 42.827 mW
   * - clock network: tree buffers, balancing buffers, gates (``scripts/power_groups.py``)
     - 7.863 mW: 6.543 mW in 1,747 cells, 1.034 mW in 677, 0.286 mW in 82
     - 7.782 mW: 6.460 mW in 1,728 cells, 1.036 mW in 681, 0.286 mW in 82
   * - ``core_clk`` on the views, earliest, mean, latest, slow and fast (``clock-report``)
     - 2.376, 2.513, 2.691 and 0.968, 1.042, 1.111 ns
     - 2.371, 2.511, 2.730 and 0.964, 1.042, 1.137 ns
   * - ``core_clk`` skew on the views, slow and fast
     - 0.315 and 0.143 ns
     - 0.359 and 0.173 ns
   * - ``apb_clk`` on the views, mean, slow and fast
     - 1.174 and 0.469 ns
     - 1.172 and 0.469 ns
   * - macro clock advance, slow and fast; macro input hold slack
     - 1.128 to 1.549 and 0.502 to 0.663 ns; 0.765 and 0.323 ns
     - 1.159 to 1.542 and 0.512 to 0.661 ns; 0.788 and 0.327 ns
   * - hold cells after the tree, at global route; in the hand-off netlist
     - 440, 2; 667
     - 440, 2; 674
   * - worst setup and hold (``signoff``)
     - +0.175 and +0.052 ns
     - +0.148 and +0.054 ns
   * - routed base before the ECO, setup slow and hold fast (``6_0_eco.log``)
     - +0.125 and -0.001 ns
     - +0.159 and +0.021 ns
   * - static IR, flow's default activity (``6_report.log``) and workload (``signoff`` ir), VDD / VSS
     - 0.24% / 0.42%; 0.044% / 0.031%
     - 0.25% / 0.41%; 0.045% / 0.031%
   * - global route (``5_1_grt.log``)
     - no overflow, 23.37%; TopMetal1 demand 3,277; wire length 2,996,892 um
     - no overflow, 23.28%; TopMetal1 demand 3,313
   * - scan chains (``check-floorplan``)
     - 640 x 4, 639 x 4
     - 640 x 4, 639 x 4
   * - DRC, LVS (``signoff``)
     - 0, pass
     - 0, pass

The diodes add 2,153 cells in the rows in front of the SRAM pins and beside the gates behind them, and the power
rose by 0.201 mW, the clock network's by 0.081 mW. The routed base came to the ECO with a fast hold of -0.001 ns;
the ECO's repair took it to +0.051 ns (estimated on the changed nets, ``6_0_eco.log``, FLW-0950) and sign-off
reads +0.052 ns. The register mean, 2.513 ns at the slow corner, stays 0.013 ns above release 1.3's window of
1.84 to 2.5 ns.

Project steps
-------------

``FOURSTATE PASS`` on the synthesized and final netlists, ``SCAN PASS``, ``MEMORY FAULTS PASS`` on the RTL and on
the final netlist, 5 cycles from sample to product on the RTL, synthesized and final netlists against the bound of
7, utilization 54.4% after placement (check-floorplan), check-placed, check-withdrawn, check-pin-order,
clock-report (``runs/excerpts/clock-report-run14.txt``) and lockup-report (the lockup latch's least slack in
shift, hold into the latch, 0.130 ns fast).

Not checked
-----------

The stricter antenna deck was not run here on the layouts of earlier runs: run13's three nets are the figure
measured on the layout of commit 1d2bb3e, carried over. Clock buffers by role and balancing chains were not read
for this run. The hand-off views name commit 43c8549 (tree clean) and database sha256 53e125e3....
