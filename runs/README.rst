Runs
====

Each run that decided something has a record here. WNS and TNS are setup figures at the slow corner, hold is
the worst hold slack, and area is the standard-cell utilization of the core with macros. Figures come from the
flow's own reports unless the column says sign-off.

.. list-table::
   :header-rows: 1
   :widths: 10 12 16 13 10 12 9 18

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - ``trial``
     - GDS
     - +0.39 ns final, -0.003 ns at global route
     - 0
     - not kept
     - none
     - 0 (router)
     - 52.1% placed
   * - ``run1a``
     - global route, stopped
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - 52% at floorplan
   * - ``run1``
     - GDS, whole sign-off
     - -0.79 ns final, -0.854 ns sign-off
     - -10.65 ns final
     - +0.09 ns after the tree
     - none (22.06%)
     - 0 (router)
     - 58% final
   * - ``run2``
     - GDS, ECO tried
     - -0.66 ns final, -0.001 ns sign-off after the ECO
     - -3.43 ns final
     - +0.088 ns fast, sign-off after the ECO
     - none (22.03%)
     - 0 (router)
     - 57% final
   * - ``run3``
     - GDS
     - 0.00 ns final (flow), -0.176 ns extracted
     - 0.00 ns final (flow), -3.317 ns extracted
     - +0.13 ns after the tree
     - none (21.99%)
     - 0 (router)
     - 57% final
   * - ``eco``
     - GDS, ``SIGNOFF PASS``
     - 0.00 ns final (flow), +0.124 ns sign-off
     - 0.00 ns
     - +0.095 ns sign-off
     - none
     - 0 (sign-off, drc)
     - 57% final
   * - ``t0`` to ``t3``
     - clock tree (``tree_trials.rst``)
     - +0.12, +0.08, +0.10, +0.13 ns after the tree
     - not reached
     - +0.15, +0.09, +0.15, +0.11 ns
     - not reached
     - not reached
     - 52% at floorplan
   * - ``run4``
     - ``make signoff`` from a clean checkout, ``SIGNOFF PASS``
     - 0.00 ns final (flow), -0.194 ns extracted, +0.144 ns sign-off after the ECO
     - 0.00 ns final (flow), -2.916 ns extracted
     - +0.079 ns sign-off
     - none (21.97%)
     - 0 (sign-off, drc)
     - 58% final

   * - ``t4`` to ``t11``
     - clock tree (``tree_trials_1_1.rst``)
     - +0.04 ns after the tree (t9 to t11), -0.102 ns at global route (t9)
     - not reached
     - +0.11 ns after the tree
     - none (21.57%, t9)
     - not reached
     - not recorded
   * - ``t12`` to ``t15``
     - GDS and ECO, sign-off on t13 and t15 (``tree_trials_1_1.rst``)
     - -0.378 ns extracted (t13), +0.150 ns sign-off (t15)
     - -1.587 ns extracted (t13)
     - -0.134 ns sign-off (t13), +0.062 ns sign-off (t15)
     - none (25.79%, t13)
     - 0 (sign-off, drc, t13 and t15)
     - not recorded
   * - ``t16a``, ``t16b``
     - GDS and ECO from run6's placement, no sign-off (``tree_trials_1_1.rst``)
     - -0.577 ns (t16a), -0.209 ns (t16b) extracted; +0.156 and +0.089 ns flow after the ECO
     - -2.536 ns (t16a), -1.194 ns (t16b) extracted
     - +0.051 and +0.052 ns fast, flow after the ECO
     - none (25.99%, 25.85%)
     - 0 (router)
     - not recorded
   * - ``t17a``, ``t17c``
     - GDS and ECO from run6's tree stage, clock nets up to TopMetal1, no sign-off (``tree_trials_1_1.rst``)
     - -0.384 ns extracted; +0.156 ns flow after the ECO
     - -3.751 ns extracted
     - +0.051 ns fast, flow after the ECO
     - none (21.76% with TopMetal1)
     - 0 (router)
     - not recorded
   * - ``run7``
     - ``make signoff`` from a clean checkout, ``SIGNOFF PASS``; ``--release`` PASS
     - -0.384 ns extracted, +0.142 ns sign-off after the ECO
     - -3.751 ns extracted
     - +0.046 ns sign-off
     - none (21.76%, TopMetal1 counted)
     - 0 (sign-off, drc)
     - 669,410 um2 of cells (sign-off)
   * - ``run6``
     - ``make signoff`` from a clean checkout, ``SIGNOFF PASS``
     - -0.378 ns extracted, +0.150 ns sign-off after the ECO
     - -1.587 ns extracted
     - +0.062 ns sign-off
     - none (25.79%)
     - 0 (sign-off, drc)
     - 669,539 um2 of cells (sign-off)
   * - ``t18`` to ``t20``
     - placement and tree stage (``trials_1_2.rst``); t20 also through global route
     - +0.052 ns after global route (t20)
     - not reached
     - not reached
     - none in t18 (23.17%) and t20 (21.95%)
     - not reached
     - 54.3% placed
   * - ``run8a``
     - ``make signoff`` from a clean checkout, stopped at global route (``run8a.rst``)
     - not reached
     - not reached
     - not reached
     - GRT-0116 after the repair buffers, 3 cells short by 1 to 3 tracks
     - not reached
     - 54.3% placed
   * - ``run8b``
     - ``make signoff`` from a clean checkout, stopped in detailed routing (``run8b.rst``)
     - not kept (folder reused)
     - not reached
     - not reached
     - none (21.95%)
     - 1,905 (router, pass 7)
     - 54.3% placed
   * - ``run8c``
     - ``make signoff`` from a clean checkout, stopped after global route; its route tried in trial t20 (``run8c.rst``)
     - not reached
     - not reached
     - not reached
     - none (21.95%)
     - 1,024 (router, pass 7, trial t20)
     - 54.3% placed
   * - ``run8``
     - ``make signoff`` from a clean checkout, ``SIGNOFF FAIL`` on slack and goals (``run8.rst``)
     - -1.298 ns extracted, -0.428 ns sign-off after the ECO
     - -11.258 ns extracted
     - +0.064 ns sign-off
     - none (23.87%, TopMetal1 counted)
     - 0 (sign-off, drc)
     - 697,670 um2 of cells (sign-off)
   * - ``t23``, ``t24`` to ``t29``
     - t23 to detailed routing on run8's tree; t24 to GDS, ECO and sign-off of slack, power, goals and clocks;
       t25 to t29 tree stage (``trials_1_2.rst``)
     - -0.68 ns flow (t23); +0.206 ns extracted, +0.207 ns sign-off (t24)
     - not recorded
     - +0.055 ns sign-off (t24)
     - none (t23, t24)
     - 0 (router, t24)
     - not recorded
   * - ``run9a``
     - ``make signoff`` from a clean checkout of 331f2f2, stopped in the ECO (``run9.rst``)
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 54.3% placed
   * - ``run9``
     - ``make signoff`` from a clean checkout of 25b7548, stopped in sign-off's drc after electrical and clocks
       failed (``run9.rst``)
     - +0.369 ns extracted; slack passed in sign-off
     - 0 extracted
     - +0.045 ns extracted (fast); slack passed in sign-off
     - none (23.05%, TopMetal1 counted)
     - 0 (router); sign-off drc not finished
     - not recorded
   * - ``run10``
     - ``make signoff`` from a clean checkout of 2702cbf, ``SIGNOFF PASS``; ``--release`` PASS (``run10.rst``)
     - +0.369 ns extracted, +0.394 ns sign-off after the ECO
     - 0 extracted
     - +0.055 ns sign-off
     - none (23.05%, TopMetal1 counted)
     - 0 (sign-off, drc)
     - 698,589 um2 of cells (sign-off)
   * - ``t30``, ``t31``
     - ECO, views and sign-off of slack, power, clocks, frozen (and electrical, t31) on run9's base (``run9.rst``)
     - +0.397 ns (t30), +0.394 ns (t31) sign-off
     - 0
     - +0.055 ns sign-off
     - run9's
     - 0 (router)
     - run9's
   * - ``t40`` to ``t49``
     - tree stage from run10's placement, core clock trunk (``trials_1_3.rst``)
     - +0.05 to +0.20 ns flow
     - not recorded
     - +0.01 to +0.11 ns flow
     - not reached
     - not reached
     - run10's placement
   * - ``run11``
     - ``make signoff`` from a clean checkout of e29e049, ``SIGNOFF FAIL`` on electrical (fanout of 26 clock
       drivers) (``run11.rst``)
     - +0.275 ns extracted, +0.276 ns sign-off after the ECO
     - 0 extracted
     - +0.060 ns sign-off
     - none (23.23%, TopMetal1 counted)
     - 0 (sign-off, drc)
     - 680,554 um2 of cells (sign-off)
   * - ``t50``
     - GDS, ECO and views from run10's placement with the fanout split (b0875d3), sign-off of electrical,
       slack, corners, clocks, power and frozen (``trials_1_3.rst``)
     - +0.248 ns extracted, +0.258 ns sign-off after the ECO
     - 0 extracted
     - +0.065 ns sign-off
     - none (23.33%, TopMetal1 counted)
     - 0 (router)
     - run10's placement
   * - ``run12``
     - ``make signoff`` from a clean checkout of 00d445b, ``SIGNOFF PASS`` (``run12.rst``)
     - +0.248 ns extracted, +0.258 ns sign-off after the ECO
     - 0 extracted
     - +0.065 ns sign-off
     - none (23.33%, TopMetal1 counted)
     - 0 (sign-off, drc)
     - 681,920 um2 of cells (sign-off)
   * - ``run13``
     - ``make signoff`` from a clean checkout of 59a2a48 (the repaired RTL), ``SIGNOFF FAIL`` on crossings (the
       held data's new register name); sign-off of its layout from c945c76 ``SIGNOFF PASS`` (``run13.rst``)
     - +0.159 ns extracted, +0.148 ns sign-off after the ECO
     - 0 extracted
     - +0.054 ns sign-off
     - none (23.28%, TopMetal1 counted)
     - 0 (sign-off, drc)
     - 683,560 um2 of cells (sign-off)
   * - ``run14``
     - ``make signoff`` from a clean checkout of 43c8549 (antenna diodes at the SRAMs), ``SIGNOFF PASS``
       (``run14.rst``)
     - +0.125 ns extracted, +0.175 ns sign-off after the ECO
     - 0 extracted
     - +0.052 ns sign-off
     - none (23.37%, TopMetal1 counted)
     - 0 (sign-off, drc)
     - 696,130 um2 of cells (sign-off)
   * - ``run15``
     - ``make signoff`` from a clean checkout of 0d2ce10 (Metal5 straps clear of the via stacks' pads),
       ``SIGNOFF FAIL`` on slack and electrical (``run15.rst``)
     - +0.118 ns extracted, -0.056 ns sign-off after the ECO
     - 0 extracted, -0.258 ns sign-off
     - +0.066 ns sign-off
     - none (23.71%, TopMetal1 counted)
     - 0 (sign-off, drc)
     - 699,830 um2 of cells (sign-off)
   * - ``run16``
     - ``make signoff`` from a clean checkout of a598cdb, stopped in its ECO; routed base byte-identical to
       run15's (``run15.rst``)
     - as run15's base
     - as run15's base
     - as run15's base
     - as run15's base
     - not reached
     - as run15's base
   * - ``run17``
     - ECO, views, sign-off and project steps of e867c99 on run15's routed base, ``SIGNOFF PASS``
       (``run17.rst``)
     - +0.118 ns extracted base, +0.167 ns sign-off after the ECO
     - 0 extracted
     - +0.066 ns sign-off
     - none (run15's base)
     - 0 (sign-off, drc)
     - 699,360 um2 of cells (sign-off)
   * - ``run18``
     - ``make signoff`` from a clean checkout of 226c466 without ``--record``, ``SIGNOFF PASS``, record passing
       (``run18.rst``)
     - +0.167 ns sign-off after the ECO
     - 0 sign-off
     - +0.066 ns sign-off
     - none (run15's base, byte for byte)
     - 0 (sign-off, drc)
     - 699,360 um2 of cells (sign-off)

``run3``, ``run4``, ``run6`` and the trials' extracted figures are the ECO stage's first timing of the routed base (``6_0_eco.log``, FLW-0950), which uses
the same extraction as sign-off. The flow's own final report uses its own estimate.

In the runs from run4 to run17, the step ``signoff``, where reached, ran with ``--record``, which writes
``runs/signoff.csv`` in the run's clone instead of comparing with it. The committed file holds run17's
figures, and run18 compares with it.

The layout picture ``layout.png`` is generated from run10's GDS with its ECO (release 1.2), and
``layout_run17.png``, ``layout_run14.png``, ``layout_run13.png``, ``layout_run11.png``, ``layout_run8.png``, ``layout_run6.png`` and ``layout_run7.png``
(release 1.1) in the same way from those runs' GDS, by::

   klayout -zz -r scripts/layout_picture.py -rd gds=build/flow/results/ihp-sg13g2/dce/eco/6_final.gds \
       -rd lyp=build/platform/ihp-sg13g2/sg13g2.lyp -rd out=runs/layout.png -rd width=900

Report excerpts
---------------

``excerpts/`` holds lines copied unchanged from the logs of run4 (release 1.0), unless a line says
otherwise:

==================================== ==========================================================================
File                                 Copied from
==================================== ==========================================================================
``make-signoff-summary.txt``         ``build/signoff-steps/summary.txt`` of ``make signoff``
``signoff-final.txt``                the step ``signoff`` (``signoff run signoff/dce.toml --record``), notes left out
``signoff-release.txt``              ``signoff run signoff/dce.toml --release`` on run4's layout at e61ba1a, notes left out
``clock-report.txt``                 the step ``clock-report``: the macro clock lines and the figures
``lockup-report.txt``                the step ``lockup-report``
``scan-sim.txt``                     the step ``scan-sim`` on ``build/views/dce.v``
``fourstate-final.txt``              the step ``fourstate-final`` on ``build/views/dce.v``
``fourstate-synth.txt``              the step ``fourstate-synth`` on ``base/1_2_yosys.v``
``latency.txt``                      the steps ``latency-rtl``, ``latency-synth`` and ``latency-final``
``check-floorplan.txt``              the step ``check-floorplan`` on ``3_5_place_dp.odb``
``ir-feed.txt``                      ``scripts/ir_feed.tcl`` on run4's views, as ``make ir-feed`` runs it
``clock-tree-trials.txt``            ``make clock-sinks`` and ``scripts/hold_endpoints.tcl`` on the tree trials
``hold-margin.txt``                  ``scripts/hold_margin.tcl`` on run4's placed and routed databases
``power-groups-run4.txt``            ``scripts/power_groups.py`` on run4's sign-off power run
``power-groups-run6.txt``            ``scripts/power_groups.py`` on run6's sign-off power run against run4's
``make-signoff-summary-run6.txt``    run6's ``build/signoff-steps/summary.txt`` and the step ``signoff``'s last line
``clock-report-run6.txt``            run6's step ``clock-report``: the macro clock lines and the figures
``ir-feed-run6.txt``                 ``make ir-feed IR_ACTIVITY=default`` on run6's views, strap drop added
``signoff-run6-goal.txt``            ``signoff run`` on run6's layout with the skew goal and its pending row
``make-signoff-summary-run7.txt``    run7's ``build/signoff-steps/summary.txt`` and the step ``signoff``'s last line
``clock-report-run7.txt``            run7's step ``clock-report``: the macro clock lines and the figures
``power-groups-run7.txt``            ``scripts/power_groups.py`` on run7's sign-off power run against run6's
``ir-feed-run7.txt``                 ``make ir-feed IR_ACTIVITY=default`` on run7's views, strap drop added
``signoff-release-run7.txt``         ``signoff run --release`` on run7's layout: the verdict of each check
``macro-slack-run8a.txt``            ``make macro-slack`` on run7's and run8a's placed databases
``clock-sinks-1-2.txt``              ``make clock-sinks`` on the tree databases of t18 to t20, run8a and run7
``pin-faces-t18.txt``                ``make pin-faces`` on t18's and run7's tree databases
``pin-faces-run8.txt``               ``make pin-faces`` on run8's tree database
``power-groups-run8.txt``            ``scripts/power_groups.py`` on run8's sign-off power run against run7's
``clock-report-run8.txt``            ``make clock-report`` on run8's views, run from the main checkout
``make-signoff-summary-run8.txt``    run8's ``build/signoff-steps/summary.txt`` and the step ``signoff``'s last line
``clock-report-run9.txt``            ``make clock-report`` on run9's views, run by hand after run9 was stopped
``macro-slack-run9.txt``             ``make macro-slack`` on run9's placed database (run10's is the same file)
``pin-faces-run9.txt``               ``make pin-faces`` on run9's tree database (run10's is the same file)
``clock-report-run10.txt``           ``make clock-report`` on run10's views, run from the main checkout
``power-groups-run10.txt``           ``scripts/power_groups.py`` on run10's sign-off power run
``shared-databases-run9-run10.txt``  sha256 of every base-variant result of run9 and run10
``signoff-final-run10.txt``          run10's step ``signoff``, notes left out
``signoff-release-run10.txt``        ``signoff run --release`` on run10's layout from bcb9ca8, notes left out
``make-signoff-summary-run10.txt``   run10's ``build/signoff-steps/summary.txt``
``rebuild-run10-placement.txt``      sha1 of the rebuild of 7e7920e to placement against run10's results
``repeater-distance.txt``            ``make repeater-distance`` (slow corner, slew aim 0.08 ns)
``tap-depths-t41.txt``               ``make tap-depths TAP_DEPTHS_STRIP=1`` on trial t41's tree database
``trim-reading-run10.txt``           a replay of run10's ECO up to its clock trim, with the removals logged
``trunk-run11.txt``                  run11's trunk: routed layers, arrivals at the tree stage and extracted
``clock-roles-run10-run11.txt``      ``make clock-roles`` on run10's and run11's hand-off databases
``delay-chains-run10-run11.txt``     ``make delay-chains`` on run11's and run10's hand-off databases
``power-groups-run11.txt``           ``scripts/power_groups.py`` on run11's sign-off power run against run10's
``signoff-final-run11.txt``          run11's step ``signoff``, notes left out
``make-signoff-summary-run11.txt``   run11's ``build/signoff-steps/summary.txt``
``clock-report-run11.txt``           ``make clock-report`` on run11's views, run from the main checkout
``t50-routed.txt``                   trial t50's sign-off subset, power groups, clock report and ECO timing
``signoff-final-run12.txt``          run12's step ``signoff``, notes left out
``make-signoff-summary-run12.txt``   run12's ``build/signoff-steps/summary.txt``
``clock-report-run12.txt``           run12's step ``clock-report``
``power-groups-run12.txt``           ``scripts/power_groups.py`` on run12's sign-off power run
``signoff-final-run13.txt``          run13's step ``signoff``, notes left out but those of the failed check
``make-signoff-summary-run13.txt``   run13's ``build/signoff-steps/summary.txt``
``clock-report-run13.txt``           run13's step ``clock-report``
``power-groups-run13.txt``           ``scripts/power_groups.py`` on run13's sign-off power run against run12's
``signoff-run13-c945c76.txt``        ``signoff run signoff/dce.toml --record`` on run13's layout from commit c945c76
``signoff-run13-1736631.txt``        ``signoff run --only`` of the bench checks on run13's layout from commit 1736631
``signoff-final-run14.txt``          run14's step ``signoff``, notes left out
``make-signoff-summary-run14.txt``   run14's ``build/signoff-steps/summary.txt``
``clock-report-run14.txt``           run14's step ``clock-report``
``power-groups-run14.txt``           ``scripts/power_groups.py`` on run14's sign-off power run
``antenna-strict-run14.txt``         the stricter antenna deck, by hand, on run14's GDS before and after the ECO
``signoff-final-run15.txt``          run15's step ``signoff``, notes left out
``make-signoff-summary-run15.txt``   run15's ``build/signoff-steps/summary.txt``
``signoff-final-run17.txt``          run17's step ``signoff``, notes left out
``make-signoff-summary-run17.txt``   run17's ``build/signoff-steps/summary.txt``
``clock-report-run17.txt``           run17's step ``clock-report``: the figures
``metal-space-run17.txt``            the kit's deck with its space-beside-a-wide-line checks unshielded, by hand, on floorplans and layouts from 348cd59 to run17
``signoff-record-run17.txt``        ``signoff run signoff/dce.toml --record`` on run17's layout from c8ed01c, notes left out
``signoff-check-run17.txt``         ``signoff run signoff/dce.toml`` on run17's layout from 226c466, notes left out
``signoff-final-run18.txt``          run18's step ``signoff``, notes left out
``make-signoff-summary-run18.txt``   run18's ``make signoff`` output after its steps
==================================== ==========================================================================
