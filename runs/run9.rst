Run run9: make signoff from a clean checkout, release 1.2, and ECO trials t30 and t31
=====================================================================================

Runs before it
--------------

Two clean runs of the fenced layout stopped before run9. Run9a, ``make signoff THREADS=8 SIGNOFF_ARGS=--record``
from a clean checkout of 331f2f2 (the multiplier fence, ``flow/fences.tcl``), was stopped during its ECO step,
because trial t24 had shown that the same layout gives 47.128 mW against the 47.0 mW limit
(``runs/trials_1_2.rst``). A first start of run9 from ae36922 (the ``sg13g2_buf_1`` chains of trial t27) was
lost in detailed routing when its machine was replaced; no figure of it is used.

Run9
----

One ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit 25b7548, with ``build/`` linked to
an empty folder under ``/var/cache``, started at 12:52:49. Nothing in the clone changed while it ran. Commit
25b7548 holds the fence and the chain buffers of t27 (ae36922), and only documents beside them.

Its stage databases repeat those of the earlier clean runs byte for byte: ``4_1_cts.odb`` has sha256
``db13e96a...``, as in the lost first start of run9 and in trial t27, on another machine; synthesis, floorplan
and placement are t24's and run9a's (``runs/trials_1_2.rst``).

The flow and the ECO passed, and sign-off failed on three checks:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 3 pins over; worst _66446_/C 2.514 ns (at most 2.507), _67270_/B 2.514 ns (at most 2.507)
   FAIL  clocks       14 of 16 items passed
           fail slew/func/typ_1p20V_25C: 182.35 ps (at most 150), u_fit_unit.saved_bit$_DFF_P_/CLK; 3 of 5130 pins over

The same items failed in ``scan_shift``. Every other check that had ended passed (lock, design, size,
structure, placement, antenna, bench, grid, parasitics, slack, corners, crossings, equiv, macros, coverage,
constrained, exceptions, sdc, frozen, gatesim, power, mutants, ir, routing, rtl, lvs). The skew goal would have
failed as well: ``make clock-report`` on run9's views, run by hand after the stop, reads 0.443 ns at the slow
corner against 0.40 ns. The run was stopped at 16:05 during sign-off's drc, so that run10 had the cores, and
sign-off wrote no ``report.json`` and no verdict line. The project steps after the sign-off did not run.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - run9
     - run8
   * - macro input setup slack at placement, less 2.449 ns (``make macro-slack``)
     - 1.031 ns, ``u_fb_bank1`` ``A_BM``
     - 1.074 ns, ``u_acc_ping`` ``A_BM``
   * - pin-face usage, highest band mean (``make pin-faces`` on ``4_1_cts.odb``)
     - 80.7% (``u_acc_pong``)
     - 78.7% (``u_acc_pong``)
   * - ``core_clk`` after the tree, slow (``make clock-sinks``)
     - 0.291 ns, mean 3.435 ns
     - 0.227 ns, mean 2.960 ns
   * - global route (``5_1_grt.log``)
     - no overflow, 23.05%, 2,989,252 um; TopMetal1 demand 3,170
     - no overflow, 23.87%, 3,080,246 um; TopMetal1 demand 333
   * - detailed route (``5_2_route.log``)
     - 0 violations
     - 0 violations
   * - routed base, extracted, slow setup and fast hold (``6_0_eco.log``)
     - +0.369 and +0.045 ns
     - -1.298 and +0.233 ns (slow hold)
   * - static IR of the base, default activity, VDD / VSS (``6_report.log``)
     - 0.20% / 0.32%
     - 0.30% / 0.21%
   * - ``core_clk`` skew on the views, slow and fast (``make clock-report``)
     - 0.443 and 0.159 ns
     - 0.563 and 0.300 ns
   * - macro clock advance, slow and fast; macro input hold slack
     - 2.431 and 0.993 ns at least; 2.000 and 0.775 ns
     - 1.531 and 0.574 ns; 1.303 and 0.459 ns
   * - power at the workload, typical corner (sum of sign-off's ``power/instances.tsv``)
     - 46.14 mW
     - 46.919 mW

Why the skew rose after routing
-------------------------------

``make clock-sinks`` on the base ``6_final.odb`` with the ECO's slow extraction reads 3.224 to 3.668 ns, 0.444
ns, against 0.291 ns on placement parasitics. The latest registers (``u_fb_correlator.tag4``, the azimuth
accumulator's ``block_config``) sit behind 14 to 17 chain buffers, the earliest (the full-band multiplier's tree
gate) behind one. Along the ``tag3`` to ``tag4`` path each ``sg13g2_buf_1`` of the chain took 0.01 to 0.02 ns more
once routed and extracted at the slow corner (0.138 against 0.117 ns, for example), while the long root wires
driven by ``sg13g2_buf_8`` came out 0.09 ns faster. Trial t24, whose chains were ``sg13g2_buf_2``, went from 0.248
to 0.326 ns between the same two stages; t27's ``sg13g2_buf_1`` chains from 0.291 to 0.444 ns.

The slew faults have their own causes. ``_66439_``, an ``sg13g2_xnor2_1``, drives 430 um to two loads; the ECO's
extraction read 2.424 ns at its loads and sign-off's 2.514 ns, so the ECO, which buffers only nets over the
limit, left it. The clock pins of ``u_fit_unit.saved_bit``, ``state[3]`` and ``half_carry`` hang on one
``sg13g2_buf_2`` at the end of a chain, 260 um across: 0.308 ns at the slow corner on the views, 0.182 ns at the
typical corner in sign-off.

ECO trials on run9's base
-------------------------

Both trials copied run9's build folder through ``6_final.odb`` of the base and ran ``make eco`` and ``make
views`` (6 threads), then ``signoff run signoff/dce.toml --only`` on the result.

t30 ran ``flow/clock_trim.tcl`` in its first form: early leaf drivers lifted, late registers' chain buffers
removed, in 8 rounds at most, with a 0.15 ns window. The trim added 12 buffers and removed 27, and its own
reading of the slow arrivals went from 3.385 to 3.851 ns to 3.381 to 3.716 ns. ``make clock-report`` on its
views read 0.304 ns slow and 0.155 ns fast (earliest, mean, latest 3.251, 3.388, 3.556 ns slow).
``--only slack,power,goals,clocks,frozen`` gave setup +0.397 ns, hold +0.055 ns and 46.123 mW; frozen passed,
and clocks failed on the same 182.41 ps clock slew at ``u_fit_unit.saved_bit`` as run9. (The goals group
reports errors under ``--only``, whose figures it lacks.)

t31 ran commit 2702cbf: the trim with one buffer a register a round on its path (no choice above a register that
another choice moves), the clock-slew resizing, and the 5% slew guard. The guard buffered 10 nets where run9's
ECO buffered 9, the ``_66439_`` net among them. The trim added 12 buffers and removed 27 and sized up two
clock drivers. ``make clock-report`` on its views read 0.304 ns slow and 0.155 ns fast (3.252, 3.389, 3.557 ns
slow), macro clock advance at least 2.423 and 0.990 ns. ``--only slack,power,goals,clocks,frozen,electrical``
gave:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   figures: power_mw=46.126 period_ns=8.695 setup_slack_ns=0.39449 hold_slack_ns=0.054939

Goals reported errors only for the figures that ``--only`` leaves out. Run10 is the clean run of 2702cbf.
