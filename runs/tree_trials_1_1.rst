Tree trials t4 to t13: the clock tree of release 1.1
===================================================

The trials ran the tree stage alone from one placed database, the split-gate netlist of commit 3fa3b2f at the
release 1.0 grid (``/var/cache`` folders ``dce-tree`` and ``dce-tNN``, 4 threads), except the first sizing
trials, which reused run4's placement. Each was judged by ``make clock-sinks`` on ``4_1_cts.odb`` with placement
parasitics, slow corner unless stated. Tree power is the sum of the clock buffers' power in OpenSTA at the
typical corner with its default activity, which only ranks the trials. Sign-off's workload figure is in the
clean run's record.

Sizing
------

With every buffer an ``sg13g2_buf_16``, the tree builder's tree drew 21.2 mW in this estimate. Most of it is
in the 1,164 buffers that drive other buffers. Swapping the masters on run4's routed base in sign-off's own
power setup gave 55.3 mW with the leaves at ``sg13g2_buf_4``, 48.4 mW with the rest at ``sg13g2_buf_8`` as well,
and 43.9 mW with the rest at ``sg13g2_buf_4`` (from 55.7 mW).

``flow/clock_tree.tcl`` sizes each buffer, deepest first, to the smallest drive whose loads stay under a slew
limit at the slow corner. Sizing alone changes the spread inside each gated subtree, so each trial was also
judged by the residual, the skew left if every subtree were balanced to its mean.

.. list-table::
   :header-rows: 1
   :widths: 16 30 14 14 12 14

   * - Trial
     - Sizes and slew, leaves / branches
     - Buffers of 2, 4, 8, 16
     - Tree power
     - Residual
     - Widest subtree spread
   * - t0
     - ``sg13g2_buf_16`` only
     - 0, 0, 0, 1,616
     - 21.2 mW
     - 0.30 ns
     - 0.16 ns
   * - t2a
     - any / any, 0.18 / 0.20 ns
     - 1,440, 65, 16, 2
     - 6.4 mW
     - 0.80 ns
     - 0.35 ns
   * - t3c
     - any / any, 0.10 / 0.08 ns
     - 807, 578, 115, 23
     - 7.5 mW
     - 0.80 ns
     - 0.40 ns
   * - t4b
     - 4 or 8 / 8 or 16, 0.10 / 0.08 ns
     - 0, 848, 667, 8
     - 9.7 mW
     - 0.54 ns
     - 0.21 ns

Weak buffers on the 100 um segments of the gated subtrees make each subtree's arrivals depend on its wire
lengths, so the smallest trees spread most. t4b keeps ``sg13g2_buf_4`` at most leaves and ``sg13g2_buf_8`` on
the branches, which is half the power of t0's tree and still a compact spread. Its residual of 0.54 ns is the
ungated registers, whose single subtree spans the die, and the balancing below takes it apart branch by branch.

Balancing
---------

The tree builder's 93 latency buffers are taken out, and each branch is brought to its latest sibling by a chain
of ``sg13g2_buf_2`` at the branch's input, from the registers up, so that delay goes in at the highest point
that covers an imbalance. The chain length is the shortfall over a stage delay.

.. list-table::
   :header-rows: 1
   :widths: 14 34 12 12 14 14

   * - Trial
     - Change
     - Skew slow
     - Skew fast
     - Delay buffers
     - Mean slow
   * - t5a
     - two passes, stage 0.08 ns
     - 0.328 ns
     - not run
     - 357 + 307
     - 3.374 ns
   * - t6a
     - chain stopped by the arrival measured after each buffer
     - 12.2 ns
     - not run
     - 5,745
     - 13.0 ns
   * - t7a
     - two passes, stage 0.115 ns
     - 0.249 ns
     - not run
     - 321
     - 2.872 ns
   * - t8b
     - three passes, stage 0.13 ns
     - 0.227 ns
     - 0.267 ns
     - 294
     - 2.903 ns

t5a took the stage delay from the datasheet's light-load figure. The buffers of t5a measured 0.114 ns at the
median and 0.13 ns at the 90th percentile (0.40 ns where a chain drives registers), so the first pass
overshot and the second raised every branch by 0.7 ns. t6a stopped each chain on the arrival measured after
every buffer, but the timer did not see the new buffers until the next parasitics estimate, so every chain ran to
its limit. It was dropped. With a stage of 0.13 ns and three passes (t8b) the skew met the tree-stage aim of
0.235 ns, before the macro branch, the gate roots' move and repair.

Full tree stage and global route
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 34 12 12 14 14

   * - Trial
     - Change
     - Skew slow
     - Skew fast
     - Hold buffers
     - Setup, hold
   * - t9
     - t8b in the flow's tree stage, with repair
     - 0.273 ns
     - not run
     - 457
     - +0.04, +0.11 ns
   * - t10
     - leaf drivers early or late by 35 ps go one size down or up
     - 0.241 ns
     - 0.118 ns
     - 442
     - +0.04, +0.11 ns
   * - t11
     - the same trim twice at 30 ps
     - 0.291 ns
     - not run
     - 453
     - +0.04, +0.11 ns

In the full stage the means of the gated subtrees ended 0.25 ns apart, half a stage at each of two levels. The
trim of t10 takes the leaf drivers at either end one size towards the mean. A second round (t11) made it worse,
because an upsized leaf loads its parent net and delays its siblings. t9 went on to global route: no overflow
(21.57% of the tracks), setup -0.798 ns before the global-route repair and -0.102 ns after it (run4: -0.943 and
+0.052 ns). Hold buffers fell from 1,470 to 442, with the margin of 0.11 ns and the tighter tree.

Routing
-------

t12 took t10 through detailed routing at the release 1.0 grid (8 threads). On ``5_route.odb`` with extracted
parasitics (``flow/extract.tcl``, slow scale 1.12) the skew was 0.521 ns slow, from 2.624 to 3.146 ns. The
subtrees moved by -0.14 to +0.05 ns against the tree stage, the splitter's and the sub-look buffer's earlier and
the fit unit's later, and the two feedback multiplier gates, 573 by 707 um, spread over 0.29 ns. The placement
estimate of a long clock wire driven by an ``sg13g2_buf_8`` is not close enough to the routed wire. The ECO
therefore runs the branch balancing again on the extracted arrivals (``flow/clock_branches.tcl`` from
``flow/eco.tcl``), and t13, the whole flow at the chosen settings and the new grid, is the run that tests it.
