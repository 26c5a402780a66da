Run run17: the ECO, views and sign-off of e867c99 on run15's routed base
========================================================================

Commit e867c99 changes only the ECO against run15's commit 0d2ce10: two rounds, the second on the first round's
own routed and extracted wires (a598cdb), and nets over the fanout limit only by their antenna diodes held out
of ``repair_design`` (``doc/specification.rst``, Clock tree; ``runs/run15.rst`` gives the diagnosis). The stages
up to the routed base read none of the changed files.

Run17 is therefore not a clean ``make signoff``. In a fresh clone of e867c99 (``/work/run17``), ``build/`` was
linked to a folder (``/var/cache/dce-run17``) that held a copy of run15's synthesis, platform and base-variant
results, databases, logs and reports, and nothing of its ECO, views or sign-off. A script outside the repository
then ran, from 19:00:39, the steps of ``make signoff`` after ``final`` in the same order and with the same
commands: the ORFS targets of ``make eco`` (``do-eco``, ``do-6_report``, ``do-gds`` of the variant ``eco``),
``make views``, ``signoff run signoff/dce.toml --record`` with ``--out build/signoff``, and each project step,
at 8 threads. The clone did not change while it ran but for ``runs/signoff.csv``, which ``--record`` writes.

The base that run17 starts from is what a clean checkout builds: run16, the clean ``make signoff`` of a598cdb
(whose base stages equal e867c99's), was stopped in its ECO, and its ``1_2_yosys.v``, ``3_place.odb``,
``4_cts.odb``, ``5_route.odb``, ``6_final.odb`` and ``6_final.def`` are byte-identical to run15's.

ECO
---

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (``6_0_eco.log``, ``6_0_eco2.log``)
     - run17
     - run15 (one round, no hold-out)
   * - first round: nets held out of ``repair_design`` (FLW-0966)
     - 30
     - none; its ``repair_design`` found 23 fanout misses
   * - first round: cells new, resized or moved; wires removed (FLW-0951)
     - 91; 112 nets
     - 382; 319 nets
   * - first round: diodes added again (FLW-0964)
     - 1
     - 31
   * - first round: slow setup, changed nets estimated (FLW-0950)
     - +0.215 ns
     - +0.166 ns
   * - second round: slow setup and fast hold on the first round's extraction (FLW-0950)
     - +0.167 and +0.066 ns
     - (no second round; sign-off read -0.056 ns)
   * - second round: cells changed
     - 0
     - no second round

The clock trim of the first round is run15's: mean 2.932 ns at its reading, 28 delay buffers added at early leaf
drivers, 14 chain buffers removed.

Sign-off
--------

The step ``signoff`` ended with ``SIGNOFF PASS dce: 31 passed; not applicable: rebuilt, levels, record``
(``runs/excerpts/signoff-final-run17.txt``), and every project step passed
(``runs/excerpts/make-signoff-summary-run17.txt``). Figures: power at the workload 43.191 mW (goal at most
44.0 mW), setup +0.167 ns, hold +0.066 ns, 31,994 logic cells, cell area 6.9936e+05 um2, wire length 2.2946e+06 um,
static IR 0.037% (VSS) and 0.035% (VDD) at the workload, 0 DRC markers of 862 rules, LVS pass. The mutants check
leaves the five survivors that ``tb/README.rst`` lists.

Metal5 space
------------

The kit's deck with its space-beside-a-wide-line checks unshielded, run by hand outside the repository, gives 0
items on run17's hand-off GDS, as on run15's GDS, against 1,152 (576 pairs) on the layout of commit 348cd59
(``runs/excerpts/metal-space-run17.txt``).

Clock and project steps
-----------------------

``clock-report`` (``runs/excerpts/clock-report-run17.txt``): ``core_clk`` mean insertion 2.781 ns at the slow
corner and 1.149 ns at the fast corner, 0.281 ns above release 1.3's window of 1.84 to 2.5 ns (the pending row
``core_clk_mean_insertion_ns``); skew 0.307 / 0.167 ns; macro clock advance 1.182 / 0.495 ns at least; macro input
hold slack 0.830 / 0.375 ns. ``FOURSTATE PASS`` on the synthesized and final netlists, ``SCAN PASS``, ``MEMORY
FAULTS PASS`` on the RTL and on the final netlist, the latency steps, check-floorplan, check-placed,
check-withdrawn, check-pin-order and lockup-report passed.

The hand-off views name commit e867c99 (tree clean) and database sha256 2b4cf92e.... Clock buffers by role,
balancing chains and power by group were not read for this run.

Record
------

The step ``signoff`` ran with ``--record``, which writes ``runs/signoff.csv`` in the run's own clone and leaves
the record check not applicable; that file was not committed, and the clone is gone. The record was written
again from run17's layout: ``signoff run signoff/dce.toml --record``, with its own ``--out``, in a fresh clone of
c8ed01c with ``build/`` linked to run17's build folder, from 23:39:05 to 00:08:36, gave ``SIGNOFF PASS dce: 31
passed; not applicable: rebuilt, levels, record`` with the figures line of the step ``signoff`` above, digit for
digit (``runs/excerpts/signoff-record-run17.txt``). Commit 226c466 holds the file it wrote.

``signoff run signoff/dce.toml`` without ``--record``, with its own ``--out``, on run17's layout from a clone of
226c466, from 00:10:00 to 00:40:47, gave ``SIGNOFF PASS dce: 32 passed; not applicable: rebuilt, levels``, with
``record`` at 21 of 21 items (``runs/excerpts/signoff-check-run17.txt``).
