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
