Trials t18 to t20: placement and clock tree of release 1.2
==========================================================

The memory test adds about 1,700 cells (40,318 cells after synthesis, 38,597 in run7) and 229 flip-flops
(5,129 with the lockup latch aside), so the placement moves and the tree of release 1.1 was built again on it.
The trials ran from one placed database each, at 4 threads, in scratch clones (``/var/cache`` folders
``dce-t18`` to ``dce-t20``). Each tree was judged by ``make clock-sinks`` on ``4_1_cts.odb`` with placement
parasitics at the slow corner, as in release 1.1. The tree-stage aim is 0.235 ns (DR-25).

Placement (t18, commit a3be326)
-------------------------------

Synthesis, floorplan and placement of the memory test's first RTL, with the outline of release 1.0 kept.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - t18
     - run7
   * - cells after synthesis (``synth_stat.txt``)
     - 40,318
     - 38,597
   * - utilization after placement (``check_floorplan.log``)
     - 54.3%
     - 52% at the floorplan
   * - chains (``3_3_place_gp.log``, FLW-0936)
     - 642, 641 x 7 (5,129 flops, 312 APB registers leading chain 7)
     - 613 x 4, 612 x 4
   * - worst setup slack into a macro input at placement, less 2.449 ns of macro advance (``make macro-slack``)
     - 1.240 ns (``u_acc_ping`` ``A_BM``)
     - 1.299 ns (``u_acc_ping`` ``A_DIN``)
   * - global route (``5_1_grt.log``)
     - no overflow, 23.17% of tracks
     - no overflow, 21.76%

``make macro-slack`` reads the placed database with ideal clocks and takes the largest macro advance of run7's
views off every slack, because the tree that sets the advance is not built yet. Run8a's placement, of the final
RTL, gave 1.074 ns at ``u_acc_ping`` ``A_BM`` (``runs/excerpts/macro-slack-run8a.txt``).

``make pin-faces`` runs the flow's global route on the tree database and reads the routing heatmap in a band of
30 um in front of each macro's pin face. The selection adds a few points in front of every face, the most in
front of ``u_fb_bank1`` (mean 59.5% to 63.5%).

.. list-table:: Global-route usage in front of the pin faces (``make pin-faces`` on ``4_1_cts.odb``)
   :header-rows: 1
   :widths: 22 26 26 26

   * - Macro
     - Face
     - t18, mean and highest
     - run7, mean and highest
   * - ``u_acc_ping``
     - south, 433 to 463 um
     - 82.0%, 100%
     - 79.4%, 100%
   * - ``u_acc_pong``
     - south, 433 to 463 um
     - 79.5%, 100%
     - 80.6%, 100%
   * - ``u_fb_bank0``
     - south, 1113 to 1143 um
     - 65.5%, 91.2%
     - 64.8%, 91.2%
   * - ``u_fb_bank1``
     - north, 793 to 823 um
     - 63.5%, 84.8%
     - 59.5%, 87.9%
   * - ``u_sl_bank0``
     - south, 1113 to 1143 um
     - 67.2%, 91.2%
     - 65.2%, 91.2%
   * - ``u_sl_bank1``
     - north, 793 to 823 um
     - 60.0%, 81.8%
     - 60.2%, 87.9%

The bands in front of the azimuth-sum macros were already full in release 1.1 and routed without overflow.

Tree
----

.. list-table::
   :header-rows: 1
   :widths: 12 44 12 12 20

   * - Trial
     - Change from release 1.1's tree scripts
     - Skew
     - Mean
     - Early and late tails
   * - t18
     - none (t18's placement)
     - 0.358 ns
     - 3.109 ns
     - ``u_fb_correlator.u_product_gate`` leaves at 2.952 ns, 300 to 380 um from their registers; ungated
       registers behind balancing buffers at up to 3.310 ns
   * - t19a
     - a register branch's delay buffers beside the net's driver; delay buffers take part in the trim; two
       trim rounds (t18's placement)
     - 0.312 ns
     - 3.097 ns
     - late tail down to 3.259 ns; the early tail unchanged, its leaf drivers held at their size by slew
   * - t19b
     - t19a and the leaf lift: a leaf driver still early by half a stage against the clock's mean gets the
       missing stages at its input (52 buffers)
     - 0.269 ns
     - 3.101 ns
     - earliest 2.990 ns
   * - run8a
     - t19b's scripts on run8a's placement (the final RTL), three balancing passes
     - 0.264 ns
     - 2.830 ns
     - ``u_sl_buffer.u_capture_gate`` latest at 3.020 ns; the third pass still delayed 18 branches
   * - t20
     - run8a's scripts with five balancing passes (passes 4 and 5 delayed 11 and 3 branches)
     - 0.227 ns
     - 2.960 ns
     - 2.888 to 3.115 ns

In t18 the tree builder had left one gate's leaf buffers beside the gate, up to 380 um from their registers,
and the repair of long clock wires buffered them again, so they arrived early and their drivers could not be
made smaller without breaking the slew limit. The late tail was the balancer's own doing: the delay buffers of
a register branch stood at its first register, so the wires to the others grew by up to 260 um. Each run of
the balancer leaves a branch up to half a stage (0.065 ns) short of its latest sibling, and these residues add up
from the leaves to the root, which is why further passes kept bringing the bulk closer to the latest branch.
Five passes add 0.13 ns of insertion delay at the slow corner.

Trials t23 and t24: after run8
------------------------------

Run8 missed setup on the full-band multiplier's tree registers and the skew goal on the same registers' clock
(``run8.rst``). Its placed database showed the cause: the operand registers ``a_*`` and ``c_*`` sat in channel X,
but the carry-save tree between them and its stage registers were split across the west macro column, with
1,728 tree gates in channel X and 1,957 in the south band. The worst path ran from ``c_imag[1]`` in channel X
through a gate at (400, 299) um in the south band to a buffer in the spine at (980, 457) um and back west. The
latest clock sinks were the tree registers north of the column (up to 3.445 ns against a median of 2.989 ns),
whose leaf nets came from the south, round the column's east end on Metal4 and Metal5. Signals have no vertical
layer over the macros since the Metal4 obstruction of run8b, so every such net goes round.

Both trials ran in scratch clones of 41de419 (``/var/cache`` folders ``dce-t23`` and ``dce-t24``).

t23 opened the signal range to TopMetal1 at global routing, on run8's tree database, to let the crossing nets
go straight over the column. TopMetal1 demand rose from 333 to 2,544 routing cells without overflow, and the
detailed router converged. The flow's final report still gave -0.68 ns (run8: -0.69 ns) on the same path,
whose long legs run east and west to the spine rather than across the column. Routing cannot mend that
placement, so t23 was stopped before its ECO.

t24 fenced the multiplier in channel X (``flow/fences.tcl``) and ran from run8's synthesized netlist through
floorplan, placement, tree, routing and ECO. The placer's region support needed two corrections first. It
counts 59,058 um2 of fixed area in any region, whatever its size (``GPL-0017``, 310 dummy instances, the same
for a 100 by 100 um box), so a 500 by 175 um fence failed at 226% utilization (``GPL-0301``). A fence not
snapped to the rows and sites left 7 members hanging over its edge (``DPL-0008``, ``DPL-0033``). The fence
that ran spans 700 by 234 um, and its 250 registers and 4,138 gates fill 34% of it.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - t24
     - run8
   * - tree gates in channel X and in the south band (``3_5_place_dp.odb``)
     - 3,707 and 0
     - 1,728 and 1,957
   * - macro input setup slack at placement (``make macro-slack``)
     - 1.031 ns, ``u_fb_bank1`` ``A_BM``
     - 1.074 ns, ``u_acc_ping`` ``A_BM``
   * - skew after the tree, placement parasitics (``make clock-sinks``)
     - 0.248 ns, mean 3.280 ns
     - 0.227 ns, mean 2.960 ns
   * - balancing delay buffers (``4_1_cts.odb``)
     - 530
     - 407
   * - global route (``5_1_grt.log``)
     - no overflow, 2,990,080 um
     - no overflow, 3,080,246 um
   * - detailed route (``5_2_route.log``)
     - 0 violations after 7 iterations
     - 0 violations after 7 iterations
   * - setup and hold at the slow corner before the ECO, extracted (``6_0_eco.log``)
     - +0.206 and +0.218 ns
     - -1.298 and +0.233 ns
   * - core_clk skew before the ECO, extracted (``make clock-sinks``)
     - 0.326 ns slow, 0.150 ns fast
     - 0.563 ns slow, 0.300 ns fast (hand-off views)

The fence cost the tree 0.32 ns of insertion delay and 123 delay buffers. The latest branch, which the
balancer raises every other branch to, is the multiplier's tree gate in both runs (one to three delay buffers
on its registers' paths, against up to 13 elsewhere). ``flow/pre_cts.tcl`` puts each clock gate beside the
register nearest its registers' median, which is now in the middle of the fence, about 400 um west of run8's
spot. The gate's clock arrives at 1.907 ns instead of 1.608 ns, while its subtree still takes 1.35 ns.

``signoff run --only slack,power,goals,clocks`` on t24's layout (``/var/cache/dce-t24-so``) gave setup
+0.207 ns, hold +0.055 ns and ``clock_skew_ns`` 0.356 ns, and power 47.128 mW against 47.0 mW. By
``scripts/power_groups.py`` against run8, balancing buffers took +0.421 mW, tree buffers +0.311 mW and hold
cells +0.048 mW, and other logic -0.393 mW and registers -0.174 mW. The slack item failed only on the pending
row of 41de419, which the clone still held.

Trials t25 to t29: clock power
------------------------------

Each ran from t24's placed database (byte-identical to run9's), with one change, and was judged after the tree
by ``make clock-sinks`` and by the clock group of ``report_power`` at the default activity (typical corner,
placement parasitics, the flow's own estimate and not a sign-off figure).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Trial
     - skew after the tree
     - delay buffers
     - clock power estimate
   * - t24, as committed
     - 0.248 ns
     - 518
     - 12.7 mW
   * - t25, every delay buffer ``sg13g2_buf_1``
     - 0.314 ns
     - 518
     - 11.7 mW
   * - t26, three balancing passes
     - 0.321 ns
     - 510
     - 12.9 mW
   * - t27, ``sg13g2_buf_1`` where a delay buffer drives one pin beside it
     - 0.291 ns
     - 506
     - 12.0 mW

A ``sg13g2_buf_1`` that drives the next buffer of a chain gives the same stage as a ``sg13g2_buf_2`` (0.121 ns
against 0.120 ns mean at the slow corner), for less internal power. t27 keeps ``sg13g2_buf_2`` where the
chain's last buffer drives a register net. t28 and t29 tried the flow's ``RECOVER_POWER`` at global routing
(100% and 50%); both stopped at its ``report_power``, which needs a scene with two corners loaded
(``STA-0103``), and ``repair_timing -recover_power`` on t24's routed database crashed. t27's change went into
run9, with its skew the open risk against 0.40 ns.
