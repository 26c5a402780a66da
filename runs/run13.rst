Run run13: make signoff from a clean checkout, the repaired RTL
===============================================================

One ``make signoff THREADS=6 SIGNOFF_ARGS=--record`` in a fresh clone of commit 59a2a48 (``/work/run13r``), with
``build/`` linked to an empty folder (``/var/cache/dce-run13``), started at 15:08:35 and ended at 17:16:54 with
status 2. Nothing in the clone changed while it ran. Six threads were used because run12 held eight of the
fifteen cores for most of the run.

Commit 59a2a48 is run12's flow and configuration with three repairs of the RTL: the sub-look flush step that
ends a line four cycles after its TLAST whatever the stream does (``rtl/sublook_splitter.sv``), CENTROID
saturated at -2^23 (``rtl/phase_unit.sv``), and APPLIED loaded from the configuration crossing's held data at the
acknowledge (``rtl/pulse_handshake.sv``, ``rtl/apb_registers.sv``, ``rtl/status_events.sv``, ``rtl/dce.sv``,
``rtl/dce_pkg.sv``). A first start of the same run at commit 25ee818 stopped in synthesis, because the delay line
written from two processes was inferred as a memory that the flow's ``check -assert`` refused. Commit 59a2a48
declares it as one packed vector.

Sign-off
--------

The step ``signoff`` ended with ``SIGNOFF FAIL dce (not signed off): 30 passed; failed: crossings``
(``runs/excerpts/signoff-final-run13.txt``)::

   FAIL  crossings    5 of 7 items passed, 77 s
           fail unlisted/func: 113 crossings with no [[crossing]] entry: u_config_crossing.src_held[9] (apb_clk) to u_config_crossing.dst_data[9] (core_clk), ...
           fail qualified/u_config_crossing.held_data: ... matches no crossing that an earlier entry has not taken

The crossings are the ones the list already named. Since the held data is also an output of the crossing, for
APPLIED, synthesis names its registers ``src_held`` after the port, and the list still named them
``held_data``. Commit b50c54b names ``src_held`` in the entry, with its scheme and reason unchanged. Every other
check passed, and every project step passed (``runs/excerpts/make-signoff-summary-run13.txt``).

``signoff run signoff/dce.toml --record --out /var/cache/dce-so13f`` on run13's layout, from a clone of commit
c945c76 (the entry renamed and the bench runs of the repairs merged) with ``build/`` linked to run13's build
folder, gave ``SIGNOFF PASS dce: 31 passed; not applicable: rebuilt, levels, record``, with every check passing
(``runs/excerpts/signoff-run13-c945c76.txt``). Its gate-level simulation runs the new bench runs on run13's final
netlist. The mutants check leaves the five survivors that ``tb/README.rst`` lists. ``runs/signoff.csv`` stays
run10's, since no release is cut from run13.

Commit 1736631 then folds repeated sequences of the bench into shared tasks, with every check and message kept.
``signoff run signoff/dce.toml --only lock,design,bench,gatesim,coverage,mutants`` on run13's layout from that
commit passed every item, with the same figures and the same five survivors
(``runs/excerpts/signoff-run13-1736631.txt``).

Sign-off's figures: power at the workload 42.827 mW (goal at most 44.0 mW), setup +0.148 ns, hold +0.054 ns,
40,571 synthesized cells, cell area 683,560 um2, wire length 2,277,700 um.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - run13
     - run12
   * - power at the workload, typical (``signoff``)
     - 42.827 mW
     - 43.449 mW
   * - clock network: tree buffers, balancing buffers, gates (``scripts/power_groups.py``)
     - 7.782 mW: 6.460 mW in 1,728 cells, 1.036 mW in 681, 0.286 mW in 82
     - 8.236 mW: 6.916 mW in 1,697 cells, 1.046 mW in 631, 0.274 mW in 79
   * - ``core_clk`` on the views, earliest, mean, latest, slow and fast (``clock-report``)
     - 2.371, 2.511, 2.730 and 0.964, 1.042, 1.137 ns
     - 2.353, 2.471, 2.680 and 0.950, 1.008, 1.115 ns
   * - ``core_clk`` skew on the views, slow and fast
     - 0.359 and 0.173 ns
     - 0.327 and 0.165 ns
   * - ``apb_clk`` on the views, mean, slow and fast
     - 1.172 and 0.469 ns
     - 1.125 and 0.450 ns
   * - macro clock advance, slow and fast; macro input hold slack
     - 1.159 to 1.542 and 0.512 to 0.661 ns; 0.788 and 0.327 ns
     - 1.216 to 1.513 and 0.511 to 0.633 ns; 0.915 and 0.348 ns
   * - hold cells after the tree, at global route; in the hand-off netlist
     - 440, 2; 674
     - 395, 177; 574
   * - worst setup and hold (``signoff``)
     - +0.148 and +0.054 ns
     - +0.258 and +0.065 ns
   * - routed base before the ECO, setup slow and hold fast (``6_0_eco.log``)
     - +0.159 and +0.021 ns
     - +0.248 and +0.069 ns
   * - static IR, flow's default activity (``6_report.log``) and workload (``signoff`` ir), VDD / VSS
     - 0.25% / 0.41%; 0.045% / 0.031%
     - 0.21% / 0.32%; 0.045% / 0.033%
   * - global route (``5_1_grt.log``)
     - no overflow, 23.28%; TopMetal1 demand 3,313
     - no overflow, 23.33%; TopMetal1 demand 2,324
   * - scan chains (``check-floorplan``)
     - 640 x 4, 639 x 4 (5,116 flip-flops)
     - 642, 641 x 7 (5,129)
   * - DRC, LVS (``signoff``)
     - 0, pass
     - 0, pass

The repaired RTL has 297 more synthesized cells (three clock gates and the flush control of the splitter)
and 13 fewer flip-flops, since the status transfer no longer carries ENABLE and BLOCK_LENGTH. The clock tree came
out 0.456 mW lighter in power for 31 more buffers, and the clock network at 7.782 mW is under release 1.3's
aim of 8.0 mW. The register mean is 2.511 ns at the slow corner, 0.011 ns above that release's window of
1.84 to 2.5 ns, and the skew and macro advance stay inside their bounds. The ECO took the routed base's fast
hold from +0.021 ns to +0.056 ns, and sign-off reads +0.054 ns. The lockup latch's least slack in shift is hold
into the latch, 0.394 ns slow and 0.130 ns fast.

Project steps
-------------

``FOURSTATE PASS`` on the synthesized and final netlists, ``SCAN PASS`` on eight chains, ``MEMORY FAULTS PASS:
the fault-free run and 88 faults, each flagged on its own macro alone`` on the RTL and on the final netlist, 5
cycles from sample to product on the RTL, synthesized and final netlists against the bound of 7, utilization
54.4% after placement (check-floorplan), check-placed, check-withdrawn, check-pin-order, clock-report and
lockup-report.

Not checked
-----------

Clock buffers by role and balancing chains (``make clock-roles``, ``make delay-chains``) were not read for this
run. The hand-off views name commit 59a2a48 (tree clean) and database sha256 366d72da....
