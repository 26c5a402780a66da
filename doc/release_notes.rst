Release notes
=============

Release 1.3 (not cut)
---------------------

Release 1.3 carries the core clock by a designed trunk and shallow local trees. The function, RTL, bench, ports,
pin order, outline, macro placement, constraints and power grid are those of release 1.2, and the synthesized
netlist is run10's, byte for byte (:doc:`specification`, Clock tree).

Release 1.3 is not cut. Its clean run, run11 (one ``make signoff`` from a clean checkout of commit e29e049 with
``build/`` linked to an empty folder, 8 threads and ``SIGNOFF_ARGS=--record``, nothing in its clone changed while
it ran; ``runs/run11.rst``), read 43.405 mW at the workload against the goal of 44.0 mW, a mean insertion of
2.495 ns and 0.288 / 0.150 ns of skew on the views, and an advance of 1.237 / 0.527 ns at the macros, but its
sign-off failed on the fanout of 26 clock drivers, the roots of gated subtrees that drive 16 to 32 leaf buffers
against the Liberty's limit of 8. Commit b0875d3 splits such drivers' loads under new buffers. Run12, the clean
run of commit 00d445b, which holds the split, gave ``SIGNOFF PASS`` with every project step passing, 43.449 mW,
a mean insertion of 2.471 ns and 0.327 / 0.165 ns of skew (``runs/run12.rst``). Its clock network's power,
8.236 mW (run11 8.188 mW), misses the aim of 8.0 mW, which stands in ``signoff/pending``, so release 1.3 is not
cut. Release 1.2 stays the released layout.

The RTL of commit 59a2a48 repairs three defects of release 1.2 (DR-41 to DR-43): a block ends 29 cycles after its
last beat whatever the stream does after it, CENTROID saturates at -2^23, and APPLIED shows the written values
once CONFIG_PENDING reads 0. Run13 lays it out on release 1.3's flow (``runs/run13.rst``) at 42.827 mW, with a
clock network of 7.782 mW and a mean insertion of 2.511 ns, 0.011 ns above release 1.3's window. No release is
cut from it.

Changes
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Part
     - Change
   * - Clock trunk
     - A root ``sg13g2_buf_16`` beside the ``clk`` pin, five junctions and eight taps, placed in the register
       clusters and fixed before the tree is built (``flow/clock_trunk.tcl``). Each gate and ungated register
       hangs from the nearest tap of its band; the sub-look correlator's two operand gates have a tap of their
       own. The tree builder builds only below the taps and the gates.
   * - Tree-stage timing
     - The trunk's long nets carry pi models of their TopMetal1 and Metal5 wires after every placement estimate
       (``flow/trunk_parasitics.tcl``), and the repair's repeaters are taken off them.
   * - Local trees
     - Buffers every 290 um, derived from a buffer's drive at the slow corner (``make repeater-distance``), in
       place of 100 um; leaves from ``sg13g2_buf_2`` at 0.15 ns of slew and branches from ``sg13g2_buf_4`` at
       0.12 ns; from b0875d3, clock drivers over 8 loads split (``flow/clock_fanout.tcl``).
   * - Balancing
     - The target is the latest register's arrival as the tree builder left it, fixed in the first pass, and the
       floor for the macros' advance (2.1 ns) goes in once at the root's input (``flow/clock_branches.tcl``).
   * - Reports
     - ``make tap-depths``, ``make tree-power``, ``make clock-roles``, ``make delay-chains`` and
       ``make repeater-distance``.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - target
     - run11
     - run10 (release 1.2)
   * - power at the workload, typical
     - at most 44.0 mW
     - 43.405 mW
     - 46.126 mW
   * - clock network (tree, balancing, gates)
     - aim at most 8.0 mW
     - 8.188 mW (missed)
     - 10.853 mW
   * - ``core_clk`` mean insertion on the views, slow and fast
     - 1.84 to 2.5 ns slow
     - 2.495 and 1.026 ns
     - 3.389 and 1.394 ns
   * - ``core_clk`` skew on the views, slow and fast
     - at most 0.40 and 0.25 ns
     - 0.288 and 0.150 ns
     - 0.304 and 0.155 ns
   * - macro clock advance; macro input hold slack
     - at least 0.85 and 0.35 ns; positive
     - 1.237 and 0.527 ns; 0.867 and 0.332 ns
     - 2.423 and 0.990 ns; 2.002 and 0.775 ns
   * - clock drivers over the fanout limit of 8
     - none
     - 26 (sign-off failed)
     - none

A chip timed for release 1.2 must have its tree rebalanced before it takes release 1.3: ``clk`` reaches the
flip-flops 0.894 ns (slow) and 0.368 ns (fast) earlier and ``pclk`` 0.119 and 0.033 ns later
(:doc:`integration`, Clocks and resets).

Release 1.2
-----------

Release 1.2 is release 1.1 with a built-in test of its six SRAM macros. The test runs March C- on two data
backgrounds through the macros' functional inputs at 115 MHz, is started and read over APB, and gives a result
for each macro (:doc:`interface`, Memory test). The estimator's function, ports, pin order, outline, macro
placement, clocks, modes and port budgets are those of release 1.1.

Release 1.2 is signed off by run10 and cut from its layout. Run10 is one ``make signoff`` from a clean checkout of
commit 2702cbf with ``build/`` linked to an empty folder, 8 threads and ``SIGNOFF_ARGS=--record``, with nothing in
the clone changed while it ran (``runs/run10.rst``). It gave ``SIGNOFF PASS dce: 31 passed; not applicable:
rebuilt, levels, record``, and every project step passed. ``signoff run signoff/dce.toml --release`` on its layout,
from commit bcb9ca8, which adds run10's ``runs/signoff.csv``, gave ``SIGNOFF PASS dce: 32 passed; not applicable:
rebuilt, levels``. The release commit is 94d0dd5, which adds these notes; its RTL, bench, constraints, flow scripts and
configuration are those of 2702cbf. Run9 and run8, the clean runs before it, failed sign-off (``runs/run9.rst``,
``runs/run8.rst``).

Release 1.2's record is ``runs/signoff.csv`` at 94d0dd5, with run10's figures, where ``--release`` reads it.
From commit 226c466 on, the file holds run17's figures, those of the layout that these commits build, and
run18, a plain ``make signoff`` of a clean checkout of 226c466, passes against it (``runs/run18.rst``).

Changes
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Part
     - Change
   * - RTL
     - ``memory_bist`` in the core clock domain drives the macros' functional inputs through a 2:1 selection in
       ``line_buffer`` and ``azimuth_accumulator``, compares each read in the registers that already capture
       the macro output, and reports six flags and its cycle count. ``apb_registers`` has MEMORY_TEST and
       MEMORY_RESULT. The start travels with the configuration and the result with the status. On a start
       the sample input discards at once, and the sample path's control state is cleared as the test begins.
       The macros' BIST port stays tied off.
   * - Bench
     - The memory test's scenes fold into the twelve runs: a passing test with beats offered during it, the
       self-test, refused starts and ENABLE writes, starts in mid-line and after a block end, a start while a
       frame is held, and each reset in mid-test. One unmapped offset of the ``apb`` run moved from 0x030,
       now MEMORY_TEST, to 0x038.
   * - Planted faults
     - The project's own models of both macros carry one fault at a time from
       ``tests/cases/memory_faults/faults.txt`` (88 faults). ``make memory-faults`` runs them on the RTL, in CI
       and in ``make signoff``, and on the final netlist in ``make signoff``.
   * - Placement
     - The full-band multiplier's registers and the gates between them are fenced in channel X
       (``flow/fences.tcl``), so its carry-save tree no longer splits across the west macro column
       (``runs/trials_1_2.rst``, t24).
   * - Clock tree
     - A register branch's delay buffers stand beside the net's driver, delay buffers take part in the leaf
       trim, the trim runs twice, early leaf drivers get the stages that sizing could not give, and the
       balancer runs five passes. Delay buffers that drive one pin beside them are ``sg13g2_buf_1``
       (``runs/trials_1_2.rst``, t18 to t20 and t27).
   * - Global routing
     - 40% of Metal3 is kept for the detailed router instead of 50% (``runs/run8a.rst``).
   * - ECO
     - The clock is trimmed on the extracted wires (``flow/clock_trim.tcl``): early leaf drivers get a delay
       buffer, late registers lose a delay buffer of their chain, and drivers of registers whose clock slew is
       high go up one size. Nets count as overloaded from 5% under the slew limit (``runs/run9.rst``).
   * - Project steps
     - ``make macro-slack`` (setup slack into the macros' inputs) and ``make pin-faces`` (global-route usage in
       front of the pin faces).

Figures
~~~~~~~

.. list-table:: Run10 against run7 (release 1.1); sources in ``runs/run10.rst``
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - run10
     - run7
   * - memory test, cycles and planted faults
     - 20,483 cycles; 88 of 88 faults on their own macro, RTL and final netlist
     - none
   * - logic cells, buffers and ties aside
     - 31,859
     - 30,559 (release 1.0's count)
   * - power at the workload, typical corner
     - 46.126 mW
     - 44.774 mW
   * - worst setup and hold, sign-off
     - +0.394 and +0.055 ns
     - +0.142 and +0.046 ns
   * - ``core_clk`` skew on the views, slow and fast
     - 0.304 and 0.155 ns
     - 0.363 and 0.187 ns
   * - macro clock advance, slow and fast
     - 2.423 and 0.990 ns at least
     - 2.140 and 0.894 ns at least
   * - static IR, default activity and workload
     - 0.20% / 0.32% and 0.051% / 0.035%
     - 0.53% / 0.43% and 0.05% / 0.04%
   * - global route, DRC, LVS
     - no overflow (23.05%), 0, pass
     - no overflow (21.76%), 0, pass
   * - scan chains
     - 642 and 641 x 7
     - 613 x 4 and 612 x 4

Open items of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure and reason
   * - Signal nets on TopMetal1
     - The global router still does not hold signal nets to Metal5: run10's global route shows a TopMetal1
       demand of 3,170 (run8: 333, run7: 8,771). Trial t23, which opened Metal2 to TopMetal1 to signals
       outright, did not improve setup (``runs/trials_1_2.rst``).
   * - Surviving mutants
     - Five of the draw survive the bench: the two of release 1.0, which cannot change a port, and three in the
       memory test's data bits, which the planted-fault step sees for two of them (``tb/README.rst``).
   * - Memory test coverage
     - Coupling between bits of one word that both backgrounds hold equal, data retention and other supply
       voltages are not covered (:doc:`specification`, Memory test).
   * - IR drop and power
     - Static only, as in release 1.1.
   * - ``dce:drc:rule/M5.e``
     - The power grid of releases 1.1 and 1.2 leaves the Metal5 pad of 576 rail-to-TopMetal1 via stacks 0.21 um
       beside a 4.0 um Metal5 strap, where the kit's M5.e asks 0.24 um. Sign-off's drc passes them; the kit's
       deck with that check unshielded finds 1,152 items (576 pairs) on release 1.2's and release 1.1's
       floorplan databases, rebuilt from their release commits, whose straps are those of the routed layouts
       (``runs/excerpts/metal-space-run17.txt``). The flow from commit 0d2ce10 moves the straps clear; no
       release is cut from it.

Release 1.1
-----------

Release 1.1 is release 1.0 with its clock tree, clock routing and power grid rebuilt, for lower power, a
tighter clock and a grid that holds its drop at any activity. Its clean run is run7, one ``make signoff`` from a
clean checkout of commit 784cb46 with ``build/`` linked to an empty folder and 8 threads, fast-forwarded during
its ECO step to 95aa268, which only removes the skew's pending row (``runs/run7.rst``). Run7 gave ``SIGNOFF PASS`` with every project step passing, and ``signoff run signoff/dce.toml --release`` on its layout gave ``SIGNOFF PASS dce: 32 passed; not applicable: rebuilt, levels``, so release 1.1 is cut. The release commit is 2ac8dea, with the RTL, bench, constraints, flow scripts and
configuration of 784cb46.
Run6, the earlier clean run (commit 4efc039), had the same tree stage with clock nets held to Metal5 and missed
the slow skew target (0.484 ns); its figures stand beside run7's below. Release 1.0 is built from its own
commit, 67fd516.

Changes
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Part
     - Change
   * - RTL
     - The sub-look correlator's operand gate is split into one ``clock_gate`` per lane (78 gates). Nothing
       else changed, and the bench passes unchanged.
   * - Clock tree
     - Tree buffers sized to their loads (``sg13g2_buf_4`` and ``sg13g2_buf_8`` at the leaves, ``sg13g2_buf_8``
       and ``sg13g2_buf_16`` on the branches), the tree builder's latency buffers removed, every branch
       balanced to its latest sibling by ``sg13g2_buf_2`` chains at its input, leaf drivers trimmed by one
       size (``flow/clock_tree.tcl``, ``flow/clock_branches.tcl``). The leaf padding of release 1.0 is gone.
   * - Clock routing
     - Clock nets route up to TopMetal1, the one vertical layer over the macros, so that clock wires cross the
       macro columns straight instead of round their ends (``DCE_CLOCK_TOP_LAYER``, ``flow/global_route.tcl``,
       ``flow/pre_detail_route.tcl``). The global router also lifts some signal nets there.
   * - Hold repair
     - ``HOLD_SLACK_MARGIN`` 0.11 ns (0.15 ns before), from the largest loss between placement estimate and
       routed extraction on run4's routed base, 0.103 ns on scan hops and 0.089 ns on functional paths
       (``scripts/hold_margin.tcl``).
   * - Power grid
     - Metal4 straps 2.2 um every 25.2 um across the rows and Metal5 straps 4.0 um every 50.4 um, tied to
       the Metal1 rails and to the TopMetal1 pins, which are unchanged (specification, Power grid).
   * - Decap
     - ``sg13g2_decap_8`` and ``sg13g2_decap_4`` beside the clock buffers and along the rows that face the
       macros' pins, placed after routing and locked, so that the ECO keeps them.
   * - ECO
     - Macro outputs loaded past 95% of their 64 fF limit get a buffer at the pin.
   * - Repeatability
     - ``flow/scan_stitch.tcl`` frees the scan-out ties in name order, and the clock and ECO scripts walk
       names, so that two clean builds at one thread count give the same databases (see below).

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - Target
     - run7
     - run6
     - run4 (1.0)
   * - Power at the workload, typical corner
     - at most 47.0 mW
     - 44.774 mW
     - 45.625 mW
     - 55.727 mW
   * - ``core_clk`` skew on the views, slow and fast
     - 0.40 and 0.25 ns
     - 0.363 and 0.187 ns
     - 0.484 and 0.240 ns
     - 0.676 and 0.347 ns
   * - Static IR at the flow's default activity, VDD and VSS
     - under 2%
     - 0.53% and 0.43%
     - 0.53% and 0.43%
     - 2.12% and 3.55%
   * - Static IR at the workload (sign-off), VDD and VSS
     - under 2%
     - 0.05% and 0.04% (0.555 and 0.468 mV)
     - 0.05% and 0.06% (0.56 and 0.66 mV)
     - 0.19% and 0.17%
   * - Worst setup and hold slack, sign-off
     - at or above 0
     - +0.142 and +0.046 ns
     - +0.150 and +0.062 ns
     - +0.144 and +0.079 ns
   * - Hold cells, after the tree and in the hand-off netlist
     -
     - 607 and 933
     - 607 and 845
     - 1,470 and 1,784
   * - Decap cells in the hand-off netlist
     -
     - 17,173
     - 17,253
     - 0

Power by group, the run records and the tree trials are in ``runs/run7.rst``, ``runs/run6.rst`` and
``runs/tree_trials_1_1.rst``.

Clock arrival
~~~~~~~~~~~~~

The new tree arrives later than release 1.0's. A chip built for release 1.0 must move its own tree to the
figures below (:doc:`integration`, Clocks and resets), or the block's outputs can change inside a neighbour's
hold window.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (slow and fast)
     - run7
     - run4 (1.0)
   * - ``clk`` at the flip-flops: earliest, mean, latest
     - 2.971, 3.167, 3.334 and 1.224, 1.323, 1.411 ns
     - 2.416, 2.580, 3.092 and 1.066, 1.138, 1.413 ns
   * - ``pclk`` at the flip-flops: earliest, mean, latest
     - 0.949, 0.986, 1.033 and 0.393, 0.405, 0.423 ns
     - 0.916, 0.970, 1.016 and 0.395, 0.419, 0.439 ns
   * - Macros' clock ahead of the mean ``clk`` arrival
     - 2.140 to 2.449 and 0.894 to 1.026 ns
     - 1.369 to 1.821 and 0.621 to 0.821 ns

Views
~~~~~

Run7's ``make views`` wrote the views from ``build/flow/results/ihp-sg13g2/dce/eco/6_final.odb`` (sha256
85dbe028fc25bb2def88530cad089953984a2410d4ca035e18e843c6eb14b049), and its ``manifest.txt`` names commit 95aa268.
They are the same kinds of file as release 1.0's (below).

Rebuilding
~~~~~~~~~~

Run7's tree-stage database is byte-identical to run6's, and its routed and hand-off databases to trial t17a's,
which was routed from a placement byte-identical to run6's (``runs/run7.rst``). Before that, two clean builds
of run6's commit at 8 threads were compared stage by stage (``runs/run6.rst``). Every stage database was byte-identical, from synthesis to the routed base
and the ECO's final database, except the global-route database ``5_1_grt.odb``, whose route guides are
identical and whose antenna diodes refer to their access points by other internal ids. The fix was the
scan-stitch order. A rebuild of the release commit at 8 threads therefore reproduces the databases, netlists and DEF
exactly, while the GDS differs only in the dates of its library and cell headers and the SPEF in its date line. Release 1.0's own layout is reproduced only within the record's bounds:
a second clean build of 67fd516 gave setup -0.192 / -2.750 ns on the routed base where run4 had -0.194 / -2.916 ns.

Open items of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure and reason
   * - Signal nets on TopMetal1
     - The global router does not hold signal nets to Metal5 once the clock range reaches TopMetal1: 167
       signal nets of the routed base have wires on TopMetal1 beside 24 clock nets. No measured figure asks for
       them there, and the plan lets signals leave Metal5 only where a run shows the need
       (``runs/tree_trials_1_1.rst``).
   * - Mutants, memory test, static IR
     - As in release 1.0 below.
   * - ``dce:drc:rule/M5.e``
     - As under release 1.2: the same grid, 576 pairs on its floorplan database.

Release 1.0
-----------

Release 1.0 of ``dce`` is the routed block of run4 with its ECO stage. Run4 is one ``make signoff`` from a
clean checkout of commit 73f9e88, with ``build/`` linked to an empty folder and 8 threads. The release commit
is 67fd516, the commit that last changed these notes before release 1.1 was written. It has the same RTL, bench,
constraints, flow scripts (``flow/``) and configuration (``flow/config.mk``, ``design.json``, ``signoff/``) as 73f9e88. The later
commits add documents, run records, the Makefile target ``ir-feed`` and the report scripts
``scripts/ir_feed.tcl``, ``scripts/hold_endpoints.tcl`` and ``scripts/pin_table.py``, none of which
``make signoff`` runs. The release run was made at commit e61ba1a, which differs from the release commit only in
documents and run records (``doc/``, the README and ``runs/``).

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Verdict
   * - run4, ``make signoff``
     - ``SIGNOFF PASS dce: 31 passed; not applicable: rebuilt, levels, record``, and every project step passed
   * - ``signoff run signoff/dce.toml --release`` on run4's layout, at commit e61ba1a
     - ``SIGNOFF PASS dce: 32 passed; not applicable: rebuilt, levels``, with record passing against
       ``runs/signoff.csv`` (20 of 20 figures)

Run4 wrote ``runs/signoff.csv`` with ``--record``, since the constraints of ``scan_shift`` changed what the
exceptions cover. The record check is therefore not applicable in run4, and it compares the release run with
that file.

The main figures of run4 are worst setup slack +0.144 ns and worst hold slack +0.079 ns over both modes and
all corners, 55.7 mW at the typical corner on the workload, a static IR drop of 0.19% on VDD and 0.17% on VSS,
0 DRC violations, and 30,559 logic cells. The record ``runs/run4.rst`` has the rest, and the README compares
them with the targets.

Views
~~~~~

``make views`` writes the views into ``build/views/``. Those of the release come from run4's database
``build/flow/results/ihp-sg13g2/dce/eco/6_final.odb`` (sha256 f3ecc7b622d8ae43aba675546bc2be2cbbf7e78ccc58a7c2c198e777daffab23),
and ``build/views/manifest.txt`` lists each with its size and sha256.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - File
     - View
   * - ``dce.gds``
     - layout, with the macros' own layout
   * - ``dce.lef``
     - abstract
   * - ``dce.v``, ``dce_pwr.v``
     - netlist, and netlist with supply connections
   * - ``dce_slow.spef``, ``dce_fast.spef``
     - extracted parasitics of each corner
   * - ``dce_func_slow.lib``, ``dce_func_fast.lib``
     - timing models of the functional mode
   * - ``dce_scan_shift_slow.lib``, ``dce_scan_shift_fast.lib``
     - timing models of scan shift
   * - ``dce_func.sdc``, ``dce_scan_shift.sdc``
     - constraints of each mode
   * - ``dce_pins.txt``
     - pin order
   * - ``model_check.txt``
     - each model's boundary arcs against the block's own timing
   * - ``manifest.txt``
     - sizes, checksums, commit and source database

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure and reason
   * - Two surviving mutants
     - ``u_config_crossing.u_request_sync.stage2`` and ``u_phase_unit.vector_load``, both never reset. No
       difference was found at the ports, but neither is proved equivalent. The mutants check passes with 29 of
       30 and 19 of 20 caught.
   * - Clock skew
     - ``core_clk`` spreads over 0.676 ns at the slow corner and 0.347 ns at the fast corner on the hand-off
       views. The sub-look operand gate's net spans both lanes and sets the latest arrivals. Splitting that gate
       was not tried. Run4 has 1,470 hold buffers.
   * - IR drop and power
     - Static only. Sign-off feeds the grid at every TopMetal1 pin shape. The chip's TopMetal2 pitch is covered
       by an estimate in :doc:`integration` (Supplies). Power leaves out glitches, because the activity comes
       from a run without cell delays.
   * - Memory test
     - The macros' BIST inputs are tied off inside the wrappers, so the memories cannot be tested from the
       block's ports.

What the release does not contain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release holds no memory BIST controller and no ATPG patterns. Its timing models carry no OCV derates, and
the chip applies its own. Its IR figures are static, and no dynamic drop or electromigration analysis of the
signal wires was run. The views are not committed: ``make views`` rebuilds them from the committed files, and
the manifest names the checksums to compare against.
