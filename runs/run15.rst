Run run15: make signoff from a clean checkout, Metal5 straps clear of the via stacks' pads
=========================================================================================

One ``make signoff THREADS=6 SIGNOFF_ARGS=--record`` in a fresh clone of commit 0d2ce10 (``/work/run15``), with
``build/`` linked to an empty folder (``/var/cache/dce-run15``), started at 15:37:55 and ended at 17:45:25 with
status 2. Nothing in the clone changed while it ran. Six threads were used, as in run14, so that the two runs
differ by the grid change alone. After the run, the clone's ECO scripts were replaced by later versions for the
trials below, on copies of its results.

Commit 0d2ce10 is run14's RTL, bench, constraints and flow (commit 43c8549) with one change of the power grid: the
Metal5 straps 0.63 um lower (offset 11.97 um in place of 12.6 um; ``doc/specification.rst``, Power grid).

Metal5 space
------------

At offset 12.6 um the Metal5 pad (0.62 um tall, 1.93 um long) that each rail's via stack to TopMetal1 leaves on
the rail stood 0.21 um beside a 4.0 um strap at 576 places: enough for M5.b (0.21 um), not for M5.e (0.24 um
beside a line wider than 0.39 um over a parallel run of more than 1.0 um). The kit's deck, as sign-off runs it,
passes them, since it checks M5.e as the space between the metal and its own wide part and there a pair of two
wide shapes is shielded by the shapes' own copies. The same deck with that check unshielded, run by hand outside
the repository, gives 1,152 items (576 pairs, both sides) on the floorplan and on the routed layout of commit
348cd59, and none on run15's floorplan, routed base and hand-off GDS
(``runs/excerpts/metal-space-run17.txt``). At offset 11.97 um every pad overlaps a strap or stands 0.84 um or
more from one.

Sign-off
--------

The step ``signoff`` ended with ``SIGNOFF FAIL dce (not signed off): 29 passed; failed: slack, electrical``
(``runs/excerpts/signoff-final-run15.txt``); every other step passed
(``runs/excerpts/make-signoff-summary-run15.txt``)::

   FAIL  electrical   17 of 19 items passed, 418 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_sl_correlator.current1[30]$_DFF_P_/Q 300.1 fF (at most 300)
   FAIL  slack        38 of 39 items passed, 420 s
           fail setup/func/slow_1p08V_125C: -0.056366 ns (at least 0), u_azimuth_accumulator.bist_own$_DFF_PN0_/Q to u_acc_pong.u_macro/A_BM[59]; 8 of 11156 endpoints miss, by 0.2582 ns in all

Power at the workload 43.256 mW, hold +0.066 ns, DRC 0 (the kit's deck as sign-off runs it), LVS pass. The
clock report read ``core_clk`` at 2.781 ns mean at the slow corner (skew 0.306 / 0.166 ns), 0.281 ns above
release 1.3's window; the placement moved with the grid (global route: no overflow, 23.71%, 3,029,882 um).

Diagnosis
---------

The routed base came to the ECO at +0.118 ns slow setup, and the ECO read +0.166 ns after its repair
(``6_0_eco.log``, FLW-0950), with the nets it changed estimated from their placement. The failing path runs from
the memory test's ``bist_own`` register through one ``sg13g2_a221oi_1`` and a chain of 20 buffers along the 64
bit-mask pins of ``u_acc_pong``. Timed with the same extraction before and after the ECO, the chain had two
``sg13g2_buf_1`` stages more after it (``fanout18616`` and ``fanout18604``): the ECO's ``repair_design`` split
buffers that drive four macro pins, four antenna diodes and the next buffer, a fanout of 9 to the flow's timer
against the Liberty's 8. Sign-off reads those nets at a fanout of 5: it does not count the diodes.

The capacitance miss is a register output with a 434 um wire to its three loads; the flow's extraction reads
0.2999 to 0.3001 pF on it, under the ECO's test for overloaded nets.

Trials on run15's results
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Trial
     - Change
     - Result (``signoff run --only slack,electrical,frozen,clocks`` on its layout)
   * - t2
     - a second ECO round on the first round's routed and extracted wires (commit a598cdb), clock trim off in it
       (with it on, the repair stopped with EST-0104 after the trim took out chain buffers)
     - setup -0.019 ns (``pong_accumulates`` to ``A_BM[63]``, 4 endpoints), the same register output at
       301.5 fF; the round's own reading +0.157 ns, and its ``repair_design`` again found 23 fanout misses
   * - t3
     - t2 with the nets over the fanout limit only by their diodes held out of ``repair_design``
       (commit e867c99), second round only
     - stopped in its detailed routing after its repair (23 nets held, 1 buffer added): the first round's two stages were already in
       its start, so the full ECO was taken through as run17 instead

Run16, the clean ``make signoff`` of a598cdb (started 18:07:22), was stopped in its ECO at 19:02 once t2 had
shown that ECO's result; its routed base databases (``1_2_yosys.v``, ``3_place.odb``, ``4_cts.odb``,
``5_route.odb``, ``6_final.odb`` and ``6_final.def``) are byte-identical to run15's, so the base stages repeat
exactly at six threads.
