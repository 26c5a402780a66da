Design review
=============

The plan was reviewed against the requirements before any design work, by working concrete cases through it:
area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Each finding below has its failing case, its severity, the fix now in the
specification and the test or run that covers it. The status column names the run in which that test or check
passed. The final sign-off is the step ``signoff`` of run4, ``signoff run signoff/dce.toml`` on the released
layout inside one ``make signoff`` from a clean checkout, recorded in ``runs/signoff.csv``. Rows DR-29 to DR-36
belong to release 1.2, whose clean run, run10, gave ``SIGNOFF PASS`` (``runs/run10.rst``); run8 and run9 did not
sign off. Their status gives what run10's checks showed for each finding, and run8's where run10's step had not
run when the row was written. Rows DR-37 to DR-40 belong to release 1.3, the designed clock trunk; their status
gives what run11 showed (``runs/run11.rst``). Rows DR-41 to DR-43 are defects of the released RTL, found at the
ports. Their status gives the bench on the RTL and run13, the layout of the repaired RTL (``runs/run13.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 26 18 8

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-1
     - serious
     - A block of 2, 4 or 8 pulses ends before the phase and fit work releases the other bank, so sums not yet
       read are overwritten. ``m_axis_tready`` held low for one block does the same at 1,024 pulses.
     - Block length 16 to 1,024 (other writes get ``pslverr``). A block that ends while the other bank is owned
       is discarded with the sticky OVERRUN bit, the frame in flight is never cut, ``s_axis_tready`` stays high.
     - bench run ``overrun`` (also the BLOCK_LENGTH = 8 write)
     - passed (final sign-off, bench)
   * - DR-2
     - serious
     - After reset the first line is not accumulated, so a write-without-read keyed to pulse 1 reads 256 words
       never written, and the first frame is garbage (X in four-state simulation).
     - Write-without-read driven by a flag set at block start and cleared after the first accumulated line.
     - every bench run compares the first frame after reset with the model; gate simulation from random
       memory; the four-state Icarus run
     - passed (final sign-off, bench and gatesim; four-state run on both netlists)
   * - DR-3
     - serious
     - The 11-tap half-band filter needs bins 2048 to 2051 for sub-look samples 1022 and 1023, so the tail waits
       for the next line or block 0 mixes in the previous line's far range.
     - Each line filtered on its own with other-line taps zeroed, an internal zero flush after TLAST, a
       sub-look block strobe of its own, bank swap after the last sub-look block.
     - model against RTL on the ``quadratic`` scene (centroid varies with range); the ``workload`` run stops the
       stream after the block's last TLAST and still receives its frame
     - passed (final sign-off, bench)
   * - DR-4
     - serious
     - ``rst_n`` released at bin 700 makes the bin counter call it bin 0, and the next line is correlated against
       samples 700 bins away.
     - After reset, enable or a TLAST error, beats are discarded through the next TLAST and the next complete
       line is a first line.
     - bench runs ``core_reset`` and ``tlast_error`` (frames equal the model's; a beat in the first cycle after
       reset)
     - passed (final sign-off, bench)
   * - DR-5
     - serious
     - A toggle handshake across a one-domain reset depends on the parity of earlier writes, so the core keeps
       defaults or loads reset values in mid-block, and status is lost or doubled.
     - Four-phase request and acknowledge, both sides idle at reset and waiting while either reset is asserted,
       a full copy after the core's reset, held data.
     - bench runs ``core_reset`` (after an odd and an even number of writes) and ``apb_reset``
     - passed (final sign-off, bench)
   * - DR-6
     - serious
     - A fixed row of 60 + 784.48 + 300 + 784.48 + 60 um needs a core of 2.637 mm2, more than the cells fill at
       52%, and 2,000 by 1,340 um is not 1.5:1.
     - The spine width is derived from the frozen outline (at least 200 um) with gaps of 40 to 60 um.
     - floorplan script and ``scripts/check_floorplan.tcl`` (spine minimum, 1.5:1 outline)
     - passed (run4, ``check_floorplan``: spine 316.16 um, core and die 1.5:1)
   * - DR-7
     - moderate
     - Sub-look angles 2.5108 and 2.4872 cycles wrap to -0.4892 and +0.4872, and their plain difference gives an
       ambiguity of -104 instead of 2.
     - Angles are two's-complement fractions of a cycle and differences wrap modulo one cycle.
     - model test at +2.499 and -2.499 PRF; bench run ``ambiguity``
     - passed (model tests; final sign-off, bench)
   * - DR-8
     - moderate
     - A floor shift of 8 bits at ``OPERAND_WIDTH`` 14 biases a weak block of (1,000, 300) a pulse to 11.1 degrees
       instead of 16.7.
     - Round to nearest before the shift.
     - model test of the weak block at width 14
     - passed (model tests)
   * - DR-9
     - moderate
     - A block length changed from 1,024 to 256 at pulse 600 makes an end test of pulse = length - 1 miss, and an
       ambiguity scale written during the phase run splits a frame.
     - Configuration reaches the accumulation only at block boundaries, the phase and fit units take a copy at
       the swap, and a block ends at or beyond its length.
     - bench run ``config_change``
     - passed (final sign-off, bench)
   * - DR-10
     - moderate
     - All-zero input makes the normal matrix zero (rank 2 with signal in two blocks), and an iterative divider
       returns full-scale coefficients marked valid.
     - Fewer than three weighted blocks or a determinant below the threshold marks the fit invalid, and no
       division is done.
     - model tests; bench run ``overrun_boundary``, whose first block is the ``zero`` scene (zero input and
       signal in two blocks)
     - passed (model tests; final sign-off, bench)
   * - DR-11
     - moderate
     - Macro input hold is 1.05 to 1.14 ns slow and 0.41 to 0.48 ns fast on ``A_DIN`` and ``A_BM``, so a macro clock
       only 0.5 ns early misses hold on 840 pins.
     - Macro clock branch near the root, at least 0.85 ns early slow and 0.35 ns fast, hold repair for the rest.
     - clock-tree run report (macro clock arrival and macro input hold slack at both corners)
     - passed (clock report on the hand-off views)
   * - DR-12
     - moderate
     - Any combinational path from ``paddr`` or ``psel`` to ``prdata``, ``pready`` or ``pslverr`` has 20 - 11 - 11 - 0.6
       = -2.6 ns.
     - ``prdata`` and ``pslverr`` registered in the setup phase, ``pready`` from a register.
     - ``func`` timing of the APB ports at both corners; bench run ``apb``
     - passed (final sign-off, slack and bench)
   * - DR-13
     - minor
     - The spine segment at channel X would hold the splitter's 4,000 cells at 75% local density with both sample
       buses passing through.
     - The splitter spreads into channel X beside the spine, sized from the density map.
     - placement density map in the floorplan run record
     - passed (run4, ``make density``: at most 82% in any 40 um bin of the spine and channel X)

Second review
-------------

A second reading of the plan and the requirements gave four more cases. Each was turned into a directed test
and run on the design, and the specification now states the outcome.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 26 18 8

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-14
     - serious
     - The first accumulated line of a block, in a bank that still holds an older frame, ends with TLAST at bin
       999. If that line cleared the first-line flag, the next line would add to the old words of range blocks
       31 to 63. A short last line could leave the swap waiting for a sub-look block that never comes.
     - None needed. The flag is cleared only by range block 63's record of a complete line, and a TLAST error
       restarts the block, so the next accumulated line rewrites all 64 blocks and a short line ends no block.
       The specification now says so.
     - bench run ``tlast_error``
     - passed (final sign-off, bench)
   * - DR-15
     - serious
     - After an APB reset alone, the register file holds reset values while the core keeps its old
       configuration, and a reset during a copy could clear the configuration bus while the core captures it.
     - None needed. Every reset ends with a full transfer in both directions, the held data has no reset and
       is loaded only while the handshake is idle, and a handshake waits while either side is in reset.
     - bench runs ``apb_reset`` and ``overrun`` (five APB resets 0 to 4 ``pclk`` cycles after a configuration
       write, with OVERRUN and TLAST_ERROR set)
     - passed (final sign-off, bench)
   * - DR-16
     - serious
     - Settings written during block N for block N+1 were taken when block N ended, so a new ambiguity scale
       resolved block N's centroid with the wrong number (1 for 2 at 2.4 PRF).
     - Fixed. Every setting of a block is read when the block starts, kept with it, and handed to the phase
       and fit units at the swap.
     - bench run ``config_change`` (fails on the earlier RTL)
     - passed (final sign-off, bench)
   * - DR-17
     - moderate
     - A read that starts in the first ``pclk`` cycle after ``presetn`` rises is set up while the slave is still
       in reset, and could complete with the reset value of ``prdata`` or without its ``pslverr``.
     - None needed. ``prdata`` and ``pslverr`` are captured in the first cycle with ``psel`` high and ``pready``
       low, which may be an access phase, and ``pready`` follows that capture.
     - bench run ``apb`` (reads of ``BLOCK_LENGTH`` and of an unmapped offset in that first cycle)
     - passed (final sign-off, bench)
   * - DR-18
     - moderate
     - In ``scan_shift`` both clock ports carry the one shift clock, but the constraints kept the functional
       exceptions between ``apb_clk`` and ``core_clk``. The path from the lockup latch ``scan_lockup_7`` into
       the first core register had no hold check at any corner, and its setup was bounded at 40 ns where the
       latch leaves half a period.
     - In ``scan_shift`` the two clocks are timed as one, with their real edges, setup and hold. Only hold into
       the core registers' D pins from the apb registers is left out, since every flop's SCE is ``scan_en``
       (held at 1) and the scan flop's next state is then its SCD.
     - ``make lockup-report`` (setup and hold in and out of the latch, slow and fast; fails on the old
       constraints), ``signoff`` slack and constrained in ``scan_shift``
     - passed (run4)
   * - DR-19
     - minor
     - The die that the chip sees was 2005.92 by 1345.68 um, 1.491:1, because the side and end margins
       differed. The floorplan check tested the core's ratio only.
     - The die is 1.5:1 within one site, 2018.40 by 1345.68 um (side margins of 34 sites), and
       ``check_floorplan`` tests the die as well as the core.
     - ``make check-floorplan`` (fails on the old die), ``signoff`` goal ``die_area_um2``
     - passed (run4)
   * - DR-20
     - moderate
     - Figures in the specification and the integration notes described an older netlist: 4,830 flip-flops in
       chains of 603 and 604, and north pins at a 2.88 um pitch from 865.44 um.
     - Every figure of the hand-off layout in ``doc/`` and the README comes from run4 and names it. The pin
       tables are generated from the pin-order view by ``scripts/pin_table.py``.
     - run4's views and reports
     - passed (run4)
   * - DR-21
     - moderate
     - The mutant that holds ``frame_done`` at 0 in ``u_azimuth_accumulator.release_now`` survived, listed as
       unreachable from the ports. A block ends a fixed number of cycles after its last accepted beat, so the
       ports do reach it.
     - The interface states the block end (29 cycles after the last beat), and a bench run moves the release
       of the previous frame's last beat across two cycles either side of it.
     - bench run ``overrun_boundary`` (catches the mutant)
     - passed (run4, mutants)
   * - DR-22
     - moderate
     - The clock tree of run3 spread ``core_clk`` over 0.791 ns at the slow corner (9% of the period) and 0.324
       ns at the fast corner, and 1,261 hold buffers followed it.
     - The registers on the root tree's leaves and behind small gates arrived first, because the tree builder
       balances each gate as one sink. ``flow/clock_balance.tcl`` delays every leaf net that falls short of the
       median leaf. Two wide gated nets still set the latest arrivals. Most hold buffers serve the 0.15 ns hold
       margin on scan-chain hops at the fast corner, not the skew.
     - tree trials t0 to t3 (``runs/tree_trials.rst``), run4's clock report
     - passed (run4)
   * - DR-23
     - serious
     - The block's grid was to take the whole 3% at its TopMetal1 pins. At the flow's default activity the chip's
       TopMetal2 straps, 10 um every 400 um, carry about 48 mA each and drop about 17 mV, which comes on top.
       ``make ir-feed`` took each strap as ideal.
     - The block takes 2% (24 mV) per rail at the default activity and at the workload, and the chip keeps 1%.
       The grid is derived from the worst 50 um window of local current (specification, Power grid), and the
       integration notes give the strap pitch and width for the chip's share. ``make ir-feed`` adds the
       straps' own drop.
     - the flow's IR report on the hand-off layout, ``make ir-feed`` with strap resistance, ``signoff`` ir
     - passed (run7: flow report 0.53% and 0.43% at the default activity, sign-off ir 0.05% and 0.04% (0.555 and
       0.468 mV); run6 alike)
   * - DR-24
     - serious
     - A subtree of equal depth does not give one insertion delay. In trial t0 the ungated registers arrived 0.2
       to 0.4 ns before the gated ones, and two compact gates were 0.40 ns apart.
     - The tree builder's latency buffers are removed, and every branch, from the registers up to the gates and
       the root, is brought to its latest sibling on measured arrivals by buffers at its input, counted in the
       record. The sub-look operand gate is split per lane in the RTL.
     - tree trials t4 to t13 (``runs/tree_trials_1_1.rst``) with the clock-sink report by gate, the hand-off
       clock report
     - passed (tree stage 0.221 ns slow in run6 and run7, the same database; on run7's views 0.363 ns slow and 0.187 ns fast)
   * - DR-25
     - moderate
     - A tree judged at the tree stage misses what routing, extraction and the ECO add. Run4's tree measured
       0.511 ns slow at the tree stage and 0.676 ns on the views.
     - The tree-stage aim is 0.235 ns slow. The chosen tree is taken through routing and extraction before the
       clean run. Balancing again in the ECO on the extracted wires was tried (t12 to t14a) and left out.
     - trials t12 to t17, the clean run's clock report
     - passed in run7 (``clock_skew_ns`` 0.363 ns, the sign-off goal at most 0.40 ns), after run6 missed it
       at 0.484 ns; t12 to t14b were routed before run6, t16 and t17 after it, and t17a's clock routing went into
       run7
   * - DR-26
     - moderate
     - Hold cells do not follow skew (1,440 at 0.798 ns, 1,470 at 0.511 ns), so the 0.15 ns margin, not the
       tree, sets their count, and a new margin needs a routed measurement.
     - ``scripts/hold_margin.tcl`` compares the placed estimate with the routed extraction at the fast corner
       on run4's routed base, per group. In the repair band the largest loss is 0.103 ns on scan hops and
       0.089 ns on functional paths, so ``HOLD_SLACK_MARGIN`` is 0.11 ns.
     - ``runs/excerpts/hold-margin.txt``, the clean run's hold cells and ``signoff`` hold at every corner
     - passed (run7: 607 and 933 hold cells, sign-off hold +0.046 ns; run6: 607 and 845, +0.062 ns)
   * - DR-27
     - moderate
     - The integration notes tell the chip to advance ``clk`` by run4's insertion. A new tree that arrives at
       another time lets outputs change inside the neighbour's hold window on a chip built to release 1.0.
     - The new arrivals and macro advance are published beside run4's, as a change that the chip's tree must
       follow, in the integration notes and the release notes.
     - the clean run's clock report, the integration notes' clock table
     - passed (run7's clock report beside run4's in the integration and release notes)
   * - DR-28
     - minor
     - The ECO's ``remove_fillers`` deletes every unlocked spacer cell, decap included, so decap placed by the
       flow would not reach the hand-off layout.
     - Decap is placed after routing beside the clock buffers and the rows facing the macros' pins, and locked.
       It is not counted as a means for the static target.
     - decap count in the routed base and in the hand-off netlist
     - passed (run7: 17,173 decap cells in the routed base and on the hand-off layout; run6: 17,253)
   * - DR-29
     - serious
     - ``s_axis_tready`` held low during a 20,480-cycle test breaks the interface, makes the range compressor
       hold about ten lines, and fails the bench's ready check in every run that holds a test.
     - ``s_axis_tready`` stays high. Beats that arrive during the test are accepted and discarded, and no frame
       is sent.
     - bench runs ``workload`` (ten lines offered during a test) and ``two_blocks``; the ready check of every run
     - passed (run10's sign-off bench and gate-level runs: ten lines offered during a test, ready high throughout)
   * - DR-30
     - serious
     - ENABLE 0 reaches the core at bin 700 and the line runs on. If the test begins at bin 705 and the stream
       stalls, a line-buffer enable stays high for ever. The phase unit reads the owned bank long after a swap.
     - On an accepted start the sample input discards at once. The test begins only when the sample path has
       drained and the azimuth accumulator has no record and no owned bank, and it owns the macro inputs
       through the selection. The sample path's control state is cleared as it begins.
     - bench runs ``two_blocks`` (start in mid-line, stream stalled) and ``ambiguity`` (start after a block
       end), each followed by a frame equal to the expected one
     - passed (run10's sign-off bench; frames after a mid-line start and a block-end start equal the expected ones)
   * - DR-31
     - serious
     - Through the macros' BIST port the test bypasses the 838 functional input pins. An open ``A_ADDR[0]`` on
       ``u_fb_bank1`` aliases words 2m and 2m+1 and corrupts range blocks 32 to 63 while the test passes.
     - The test drives the functional pins through a 2:1 selection in the line buffers and the azimuth
       accumulator. The BIST port stays tied off, so its untimed enable and clock pin stay out of use.
     - the planted-fault step with open input pins, on the RTL and the final netlist; the macros' input setup
       slack at placement with the selection (``scripts/macro_input_slack.tcl``)
     - passed for the test path (run10: planted faults with six open input pins flagged on RTL and final netlist; input setup slack at placement 1.031 ns against run7's 1.299 ns)
   * - DR-32
     - serious
     - Through the BIST port, ``A_BIST_CLK`` would stay on the register tree while the flow moves only ``A_CLK``
       to the early macro branch, so test reads would be credited with 2.1 ns of advance that they do not have.
     - Removed with DR-31. The BIST port and its clock pin stay tied off.
     - the clock report's macro pins; sign-off timing
     - passed (run10: 838 macro input pins timed on ``A_CLK``, ``A_BIST_*`` tied off; sign-off hold met)
   * - DR-33
     - serious
     - A frame held at ``m_axis`` keeps a unit busy, so a start never begins, and ENABLE 1 and every further
       start get ``pslverr`` until a reset.
     - The wait is bounded at 32,768 cycles. A test that has not begun ends as NOT_STARTED and frees ENABLE and
       START.
     - bench run ``backpressure`` (start with a frame held, NOT_STARTED, ENABLE accepted, frame whole)
     - passed (run10's sign-off bench, run ``backpressure``)
   * - DR-34
     - moderate
     - A core reset during an access cuts it, so an assertion that no access is cut would fail in the plan's own
       mid-test reset run.
     - The specification states that a core reset may cut a test access, which is harmless because the
       memories then hold only test data.
     - bench run ``core_reset`` (reset in mid-test, ABORTED, then the scene's frame)
     - passed (run10's sign-off bench, run ``core_reset``)
   * - DR-35
     - moderate
     - Test enables left high by a register without reset would clock reads in an idle macro at up to 7.9 mW
       each, against 2.2 mW of headroom to the 47.0 mW goal.
     - The test registers are reset to idle and clock-gated, and an RTL assertion in each selection checks
       that the test's enables are low whenever the test does not own the macros.
     - sign-off power at the workload; gate-level runs from random starts
     - passed (run10: 46.126 mW at the workload against 47.0 mW, run8: 46.919 mW; gate-level runs from three random starts and all ones pass in run10's sign-off)
   * - DR-36
     - moderate
     - With backgrounds of all zeros and 0x5555, bits 0 and 2 of a word always hold equal values, so state
       coupling between them (992 of the 2,016 bit pairs) is never seen, and a fault list that followed the
       plan's claim would fail its own step.
     - Coverage is stated as coupling between words and between adjacent bits of one word, and the gap is
       written in the specification.
     - the planted-fault list and its step on the RTL and the final netlist
     - passed (run10: 88 faults of the list, none between equal bits of a word, on RTL and final netlist)
   * - DR-37
     - serious
     - The fenced multiplier's gated subtree took 1.35 ns at the slow corner (trial t24) against about 0.2 ns for
       a leaf of ungated registers. With equal trunk delay to every tap, the two branches on one tap differ by
       about 1.15 ns, which about nine ``sg13g2_buf_1`` on each of the 26 ungated leaves would have to make up,
       and the fence tap, 0.93 mm from the pin, would carry the south taps' 2.1 mm on the branch that sets the
       mean.
     - Each tap's trunk delay is the target less the deepest subtree below it. The fence subtree is measured
       first, and its tap is fed by the shortest path.
     - tree-stage trials: delay buffers by branch against run10's, clock power by group
     - partly (run11: the fence tap is three ``sg13g2_buf_16`` stages from the pin, as every tap, and the per-tap
       trunk delays are 7 chains of 13 buffers in front of trunk nodes; but the tree carries 727 delay buffers
       against run10's 479, 542 of them inside the tree builder's subtrees, and the clock network reads
       8.188 mW against 10.853 mW; ``runs/excerpts/delay-chains-run10-run11.txt``)
   * - DR-38
     - moderate
     - The macro branch arrives at 0.712 to 0.966 ns slow and 0.293 to 0.404 ns fast, so an advance of 0.85 /
       0.35 ns needs a register mean of at least 1.82 ns slow and 0.75 ns fast. A macro branch one
       ``sg13g2_buf_16`` stage down the trunk raises the floor to about 2.0 ns, and with a 1.85 ns mean the
       advance would miss at both corners.
     - The insertion aim is a window of 1.84 to 2.5 ns slow, and the macro branch is taken from the trunk's root
       net.
     - ``make clock-report`` on the views: mean insertion, macro advance and macro input hold at both corners
     - passed (run11's views: mean 2.495 ns slow and 1.026 ns fast, advance 1.237 and 0.527 ns, macro input
       hold slack 0.867 and 0.332 ns)
   * - DR-39
     - moderate
     - The tree stage times every clock net on the platform's clock wire values (2.486 ohm/um, 0.145 fF/um, close
       to Metal2), so a 1 mm ``sg13g2_buf_16`` trunk stage reads about 0.2 ns of wire delay and 0.5 ns of slew
       that TopMetal1 does not have; the trunk would be repeated every 300 um, and hold repair would see more
       macro advance than the views show.
     - The trunk's long nets are timed on their own layers' resistance and capacitance at the tree stage, and
       the repeater distance is derived on the same model; insertion, slew and advance are judged on the
       extracted views.
     - tree-stage estimate against the extracted views for the trunk's stages and the macro advance
     - open (the trunk's long nets are timed on TopMetal1 and Metal5 at the tree stage, but run11's router put
       parts of them on Metal3 and Metal4, and the trunk nodes read 0.07 to 0.14 ns later on the extracted base;
       ``runs/excerpts/trunk-run11.txt``)
   * - DR-40
     - moderate
     - The port budgets count from the registers' mean arrival, so the shorter insertion lands on the chip: a
       chip timed for release 1.2 delivers ``clk`` 3.389 / 1.394 ns ahead, and at a 2.5 ns mean the block would
       fire 0.89 ns (slow) and about 0.37 ns (fast) before its neighbours.
     - The integration notes give the shift of both clocks at both corners beside run10's arrivals, and state
       that release 1.3 replaces release 1.2 in a chip only with the chip's tree rebalanced to the new arrivals,
       which the Liberty models carry.
     - integration and release notes; the Liberty models' check against the block
     - passed in the notes (integration and release notes give ``clk`` 0.894 and 0.368 ns earlier and ``pclk``
       0.119 and 0.033 ns later than run10; run11's ``model_check.txt`` MODEL CHECK PASS, clock to output
       within 0.002 ns of the block)
   * - DR-41
     - serious
     - A stream that stops one to three beats into the line after a block's last line holds that line's last
       sub-look samples, because only beats advanced the delay line once the next line had begun. The block
       ends only when more beats come, so its frame is withheld, and a memory test started meanwhile clears the
       held record and drops the block without any sign.
     - In each of the four cycles after TLAST the delay line moves without a beat by a flush step that passes
       the next line's held first beats, so a block ends 29 cycles after its last beat whatever the stream does.
     - bench run ``block_pause``: pauses of 1, 2 and 3 beats, the frame within 20,029 cycles, a memory test
       after the pause, the overrun boundary at 29 and 30 cycles
     - passed (bench on the RTL, and gate-level simulation of run13's final netlist in the sign-off from
       commit c945c76; the run failed on release 1.2's RTL)
   * - DR-42
     - moderate
     - CENTROID was ``(ambiguity * 2^16 + theta_fb) mod 2^24``, so ambiguity -128 with a negative fraction
       wrapped to about +127.7 PRF and the fit took the block at full weight with the wrong sign.
     - CENTROID saturates at -2^23 there, and the reference model follows.
     - bench run ``centroid_limit`` on the scene of that name (every CENTROID 0x800000)
     - passed (as DR-41; every CENTROID of the scene 0x800000, where release 1.2's RTL wrapped all 64)
   * - DR-43
     - moderate
     - CONFIG_PENDING fell with the configuration's acknowledge, while APPLIED was loaded by a later status
       transfer, queued behind any transfer under way. The first APPLIED read after CONFIG_PENDING fell could
       show the old values (10 of the bench's 40 writes around TLAST errors), and after a core reset the core's
       reset value.
     - APPLIED is loaded from the transfer's held data at the acknowledge, one ``pclk`` cycle before
       CONFIG_PENDING falls. The status transfer no longer carries ENABLE and BLOCK_LENGTH.
     - bench run ``applied_pending``: 40 writes around TLAST errors, 20 writes that change neither field, 5
       writes during a core reset
     - passed (as DR-41; release 1.2's RTL read the old APPLIED after 10 of the 40 writes and the reset
       value after all 5 writes in reset)
