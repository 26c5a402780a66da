Run eco: ECO on the routed run3
===============================

``make eco`` (flow of commit caea030, 8 threads) starts from ``run3``'s ``6_final.odb`` and writes the flow
variant ``eco``, which is the hand-off layout. It extracts the routed wires for both corners (the kit's OpenRCX
rules, capacitance times 1.12 slow and 0.88 fast, as sign-off takes them), times the database on them, and
then repairs:

1. Every net over its slew or load limit gets an ``sg13g2_buf_8`` beside its driver. These are long wires
   around the macro columns, whose extracted length the repairs before routing could not see. On ``run3`` they
   were three nets.
2. Every register more than 300 um from the buffer that clocks it gets a buffer of its own beside it, one for
   each group of such registers on a net.
3. ``repair_design`` with 20% slew and load margins, then ``repair_timing`` for setup with a 0.15 ns margin
   and for hold with 0.05 ns.

Cells that were not added or resized are locked while the placement is legalized, the wires of every net with
a changed or moved pin are removed, and the router reconnects them. Antennas are repaired as in the route
stage, then fill and supplies are placed.

First try, without the clock buffers
------------------------------------

On ``run3`` the first version of the stage gave::

   [INFO FLW-0950] routed base, slow setup: worst slack -0.176 ns, total negative slack -3.317 ns
   [INFO FLW-0950] repaired, changed nets estimated, slow setup: worst slack 0.160 ns, total negative slack 0.000 ns

``signoff run signoff/dce.toml --only frozen,slack,electrical,clocks`` passed slack (+0.123 ns setup, +0.095 ns
hold), electrical and frozen, and failed the clock slew at the typical corner::

   FAIL  clocks       14 of 16 items passed, 220 s
           fail slew/func/typ_1p20V_25C: 169.61 ps (at most 150),
           u_fb_correlator.g_lane[0].g_first.u_multiplier.g_stage[2].sum[8]$_DFF_P_/CLK; 1 of 4901 pins over

That register lies at y = 427 um, south of macro rows B and C, while the rest of its leaf cluster is in channel
X at y = 820 um. Its leaf buffer reached it over a 411 um wire. Thirteen groups of registers were that far from
their clock buffers, and step 2 was added for them. It does not touch the macros' clock branch.

Result
------

::

   [INFO FLW-0952] 3 overloaded nets buffered at their drivers
   [INFO FLW-0954] 1 registers on net16050 buffered beside u_fb_correlator.g_lane[0].g_first.u_multiplier.g_stage[2].sum[8]$_DFF_P_/CLK
   [INFO RSZ-0034] Found 9 slew violations.
   [INFO RSZ-0036] Found 17 capacitance violations.
   [INFO RSZ-0094] Found 128 endpoints with setup violations.
   [INFO FLW-0950] repaired, changed nets estimated, slow setup: worst slack 0.160 ns, total negative slack 0.000 ns
   [INFO FLW-0950] repaired, changed nets estimated, fast hold: worst slack 0.093 ns, total negative slack 0.000 ns
   [INFO FLW-0951] 26 cells new, resized or moved, wires of 34 nets removed

Detailed routing ended with no violations after four passes, and one antenna round, in 23 minutes for the whole
stage. The flow's final report gives WNS and TNS 0.00 ns, 57% utilization, and an IR drop of 1.42% on VDD and
2.06% on VSS.

Sign-off
--------

``signoff run signoff/dce.toml --out build/signoff-final`` on this layout passed 31 checks, among them slack
(39 of 39 items, both modes at every corner), electrical (19 of 19), clocks (16 of 16), frozen, drc (3,631 s),
lvs, antenna, ir, equiv, rtl and gatesim. It failed only ``record``, because ``runs/signoff.csv`` had no row
yet::

   PASS  slack        39 of 39 items passed, 171 s
   PASS  electrical   19 of 19 items passed, 167 s
   PASS  clocks       16 of 16 items passed, 289 s
   PASS  drc          3 of 3 items passed, 3631 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for dce: run once with --record, and commit it
   figures: ... die_area_um2=2.6993e+06 core_area_um2=2.6272e+06 cell_area_um2=7.2322e+05
   wire_length_um=2.2051e+06 power_mw=53.918 period_ns=8.695 setup_slack_ns=0.12412 hold_slack_ns=0.095269

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Routed base (``run3``)
     - After the ECO
   * - Setup slack, slow corner, extracted
     - -0.176 ns (FLW-0950)
     - +0.124 ns (sign-off)
   * - Hold slack
     - +0.093 ns fast (FLW-0950)
     - +0.095 ns (sign-off)
   * - Slew and load misses
     - 5 pins over slew and 2 over fanout (``6_0_eco.log``)
     - none (sign-off, electrical)
   * - Clock slew at the typical corner
     - 169.6 ps at one register (first try)
     - within 150 ps (sign-off, clocks)

``signoff run signoff/dce.toml --record --out build/signoff-record`` repeated the run on the same layout, gave
the same figures, and wrote them to ``runs/signoff.csv``::

   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dce: 31 passed; not applicable: rebuilt, levels, record

IR drop in sign-off was 0.18% on VDD and 0.17% on VSS, static, with the supplies fed at their TopMetal1 pin
shapes. Power was 53.9 mW from the bench's sustained workload.
