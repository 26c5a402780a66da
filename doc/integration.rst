Integration of dce
==================

``dce`` is a flat hard block on IHP SG13G2 with six SRAM macros inside. It takes the range compressor's sample
stream on its south edge and sends the estimate stream to the azimuth reference generator from the same edge.
Its APB slave, clocks, resets and test ports are on the north edge. The block owns Metal1 to TopMetal1 over its
whole area and leaves TopMetal2 to the chip. Its die is 2018.40 by 1345.68 um, 1.5:1 around the core of the
frozen netlist (see :doc:`specification`, Floorplan).

Figures that rest on a layout before extraction, or on the macros' Liberty models alone, are estimates and are
marked so.

Hand-off views
--------------

``make views`` writes the views into ``build/views/`` from the final database of one variant of the flow
(``VIEWS_VARIANT``). That is ``eco`` wherever the flow has an ECO stage, and ``base`` otherwise, and a missing
database stops the target rather than falling back. Every view rests on the run-time copy of the platform that
``make platform`` writes without the withdrawn 1024x64 macro, and ``make check-withdrawn`` confirms that none of
the netlists, the abstract, the GDS or the timing models names or places it.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - View
     - File
     - Contents
   * - Layout
     - ``dce.gds``
     - copy of the flow's ``6_final.gds``, with the macros' own layout
   * - Abstract
     - ``dce.lef``
     - pins, and obstructions on every layer from Metal1 to TopMetal1. TopMetal2 is free.
   * - Netlist
     - ``dce.v``, ``dce_pwr.v``
     - without fill and decap cells, the second with supply connections
   * - Parasitics
     - ``dce_slow.spef``, ``dce_fast.spef``
     - extracted with the platform's OpenRCX rules
   * - Timing models
     - ``dce_func_slow.lib``, ``dce_func_fast.lib``, ``dce_scan_shift_slow.lib``, ``dce_scan_shift_fast.lib``
     - written by ``write_timing_model`` under the mode's case analysis, each in a session that loads only its
       own corner
   * - Constraints
     - ``dce_func.sdc``, ``dce_scan_shift.sdc``
     - ``flow/dce.sdc`` of each mode as the final layout resolves it, written by ``write_sdc``
   * - Pin order
     - ``dce_pins.txt``
     - one line a pin shape: name, use, direction, edge, layer, size, centre and place in order along its edge
       (west to east on the south and north edges and on the supply straps)
   * - Model check
     - ``model_check.txt``
     - boundary arcs of each model against the block's own timing on its parasitics
   * - Manifest
     - ``manifest.txt``
     - size and sha256 of every view, the commit and the state of the work tree, and the source database
       with its sha256

The platform's extraction rules are the kit's nominal set. The slow parasitics carry 12% more capacitance and the
fast ones 12% less, which is how sign-off times the two corners, so the views and sign-off see the same block.

The timing models of ``func`` serve the chip's functional timing and those of ``scan_shift`` its shift timing.
Each is written with its mode's case analysis (``scan_en`` and ``test_mode`` at 0 or 1), so the reset bypass
arcs that only test mode opens (``rst_n`` to ``pclk`` and ``presetn`` to ``clk``) appear only in the shift
models. The models carry no OCV derates, which the chip applies to them as to its own cells. The inputs are left
undriven while they are written, since a driving cell would be counted into every arc (0.17 ns more on ``clk``
to ``m_axis_tvalid`` at the slow corner), and the outputs unloaded, since a load already in the parasitics is
counted twice by the load tables. The chip applies its own drivers and loads. An output's own capacitance in a
model is the block's wire to the pin, so the clock-to-output delay at a chip load is read from the table at
that capacitance plus the load. ``make views`` compares one clock-to-output and one setup arc of each model with
the block's own timing in the same mode and corner, and stops if they differ by more than 20 ps or 2%.

The SDC of each mode refers its port delays to registers inside the block (``-reference_pin``), so it serves
timing of the block's netlist with its parasitics, not of the models. It needs no other file.

In the hand-off layout (run4 with its ECO), the netlist holds 43,768 instances including 33 antenna diodes.

The corners are slow (1.08 V, 125 C) and fast (1.32 V, -40 C for the standard cells, -55 C in the macros' fast
views). The macros are ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (four) and ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (two),
and the chip must read the same release of their views.

Supplies
--------

VDD and VSS (1.2 V) are pins on TopMetal1: vertical straps 2.2 um wide over the full height of the die.

.. list-table::
   :header-rows: 1
   :widths: 10 10 40 40

   * - Net
     - Straps
     - Centres (x, um)
     - Other pin shapes
   * - VSS
     - 27
     - 29.92 + 75.6k, k = 0 to 26
     -
   * - VDD
     - 26
     - 67.72 + 75.6k, k = 0 to 25
     - short pieces at x = 24.26 and 1987.34 um beside the macro rows

``VDDARRAY!`` of the macros is joined to VDD inside the block, so the chip supplies one VDD. The chip must bring
a TopMetal2 grid that runs east to west across the straps, with a via at every crossing of its own net. The
block has no ring.

The static IR drop from the chip's pads to a cell is held to 3% (36 mV) on each net, of which the block's grid
takes 2% (24 mV) fed at its pins. Each figure below rests on its own feed model, and all are static.

.. list-table:: Static IR drop of the hand-off layout, run7 (release 1.1) and run4 (release 1.0)
   :header-rows: 1
   :widths: 46 27 27

   * - Feed model and activity
     - run7, VDD and VSS
     - run4, VDD and VSS
   * - Sign-off (``signoff``, ir): ideal supplies at every TopMetal1 pin shape, workload activity
     - 0.05% and 0.04% (0.555 and 0.468 mV)
     - 0.19% and 0.17%
   * - Flow's own report (``6_report.log``): its pins, the flow's default activity (slow corner)
     - 0.53% and 0.43% (6.38 and 5.12 mV)
     - 2.1% and 3.55% (25.5 and 42.6 mV)
   * - ``make ir-feed IR_ACTIVITY=default``: every TopMetal1 pin shape (typical corner, 138.5 mA in run7)
     - 0.68% and 0.55% (8.19 and 6.66 mV)
     - not run
   * - the same, fed only where TopMetal2 straps 10 um wide every 150 um cross the pins, strap drop added
     - 1.18% and 1.04% (strap 5.63 mV)
     - not run
   * - the same, every 200 um
     - 1.30% and 1.29% (strap 7.24 and 8.45 mV)
     - not run
   * - the same, every 400 um
     - 1.89% and 2.05% (strap 12.67 and 16.89 mV)
     - not run

In run4, 42.6 mV on VSS sat on a cluster of clock buffers in the spine between row B's macros (x = 873,
y = 699 um). Release 1.1's Metal4 and Metal5 straps and smaller clock buffers take the block's own drop under
0.7% at the default activity (:doc:`specification`, Power grid).
The chip must bring TopMetal2 straps of each net east to west across the block, with a via array at every
crossing of its own net. Of the 3% from the pads to a cell, the block's grid takes 2% (24 mV) and the chip keeps
1% (12 mV) for its straps and pads. The straps are sized at the flow's default activity, at which run4's layout
drew 161.7 mA at the typical corner (``make ir-feed IR_ACTIVITY=default``) and run7's draws 138.5 mA (run6's 140.3 mA), so the
sizing below, at run4's current, holds for both. Each
strap of a net carries an equal share, drawn evenly along the 2018.40 um die and fed from both ends, so it
drops I R / 8 at mid-span, where R is 0.0145 ohm/sq times 2018.40 um over the strap's width.

.. list-table:: Drop along the chip's TopMetal2 straps at 161.7 mA, on the net with fewer straps
   :header-rows: 1
   :widths: 14 14 24 24 24

   * - Width
     - Pitch
     - Straps (VDD, VSS)
     - Current a strap
     - Drop
   * - 10 um
     - 400 um
     - 4, 3
     - 53.9 mA
     - 19.7 mV (1.64%)
   * - 10 um
     - 200 um
     - 7, 6
     - 27.0 mA
     - 9.9 mV (0.82%)
   * - 10 um
     - 150 um
     - 9, 9
     - 18.0 mA
     - 6.6 mV (0.55%)
   * - 20 um
     - 300 um
     - 5, 4
     - 40.4 mA
     - 7.4 mV (0.62%)

The chip must therefore bring straps 10 um wide at most 150 um apart, or 20 um wide at most 300 um apart, so
that they take at most 7.4 mV and leave at least 4.6 mV of its 12 mV for the pads and its grid up to the
block. The straps carry under 6 mA per um of width, well below the 16 mA/um of the technology LEF.
``make ir-feed`` adds each strap's drop to the worst drop of the block's grid, as if both fell on one cell.

Pins
----

Every signal pin is on Metal2, 0.2 um wide and 1.0 um deep, on the die edge. The south pins stand 3.84 um
apart from the west corner, and the north pins 2.40 um apart, centred on the spine. The pin-order view
``dce_pins.txt`` gives every pin shape with its edge, layer, size, centre and place in order, and
``make check-pin-order`` holds it to the order below. The tables are generated from that view of run4.

.. include:: pin_positions.inc

The range compressor and the reference generator both abut the south edge, so the sample bus enters at the
west corner and the estimate bus leaves directly east of it. The pin positions on the north edge move if the
outline changes, because that field is centred on the spine.

Clocks and resets
-----------------

============ ===================== ========================================================================
Port         In use                Notes
============ ===================== ========================================================================
``clk``      115 MHz, at most      core clock, down to 25 MHz (a memory test may run on a slower ``clk``)
``pclk``     50 MHz, at most       down to 25 MHz, asynchronous to ``clk`` in any ratio and phase
``rst_n``    active low            asynchronous assertion, released inside through a synchronizer, held low
                                   for at least two periods of the slower clock (40 ns at the rated clocks)
``presetn``  active low            as ``rst_n``, for the APB side
============ ===================== ========================================================================

While shifting, both ``clk`` and ``pclk`` must carry the shift clock, at most 25 MHz. Either reset may be
asserted alone. The block's behaviour in that case is given in :doc:`interface` (Resets).

.. list-table:: Clock arrival inside the block on the hand-off views (``make clock-report``, extracted parasitics)
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - run7 (release 1.1), slow and fast
     - run4 (release 1.0), slow and fast
   * - ``clk`` at the flip-flops: earliest, mean, latest
     - 2.971, 3.167, 3.334 and 1.224, 1.323, 1.411 ns
     - 2.416, 2.580, 3.092 and 1.066, 1.138, 1.413 ns
   * - ``pclk`` at the flip-flops: earliest, mean, latest
     - 0.949, 0.986, 1.033 and 0.393, 0.405, 0.423 ns
     - 0.916, 0.970, 1.016 and 0.395, 0.419, 0.439 ns
   * - Macros' clock ahead of the mean ``clk`` arrival
     - 2.140 to 2.449 and 0.894 to 1.026 ns
     - 1.369 to 1.821 and 0.621 to 0.821 ns

The port budgets count from the mean arrival. The chip's tree should therefore reach ``clk`` 3.167 ns
(slow) and 1.323 ns (fast) ahead of the clock at the neighbours' registers, and ``pclk``
0.986 ns and 0.405 ns ahead, so that the block's registers and the neighbours' are clocked
together. These are later than release 1.0's by 0.587 ns at the slow corner and 0.185 ns at the fast corner on
``clk`` (``pclk`` moves by +0.016 and -0.014 ns). A chip whose tree was built for
release 1.0 must follow the change, or the outputs, whose minimum budget is 0, can change inside a neighbour's
hold window. The macros' own branch is inside the block and needs nothing from the chip.

Release 1.2 moves the arrivals (run10, ``runs/run10.rst``). Its ``clk`` arrives at the flip-flops at 3.252,
3.389 and 3.557 ns (earliest, mean, latest) at the slow corner and 1.328, 1.394 and 1.483 ns at the fast corner,
0.222 and 0.071 ns later in the mean than release 1.1's (run7), because the multiplier fence made the feedback
multiplier's gate the latest branch of the tree. ``pclk`` arrives at 0.948, 0.983 and 1.034 ns and 0.391, 0.406
and 0.426 ns, within 0.003 ns of run7's in the mean. The macros are clocked 2.423 to 2.677 ns and 0.990 to
1.101 ns ahead. A chip whose tree was built for release 1.1 must reach ``clk`` 0.222 ns (slow) and 0.071 ns
(fast) earlier for release 1.2; ``pclk`` needs no change.

Release 1.3, not cut yet, moves the arrivals again, and by much more (run11, ``runs/run11.rst``), because its
core clock is carried by a designed trunk with shallow local trees (:doc:`specification`, Clock tree). On the
hand-off views ``clk`` arrives at the flip-flops at 2.371, 2.495 and 2.658 ns (earliest, mean, latest) at the
slow corner and 0.960, 1.026 and 1.110 ns at the fast corner, and ``pclk`` at 1.060, 1.102 and 1.144 ns and
0.419, 0.439 and 0.460 ns. The macros are clocked 1.237 to 1.547 ns and 0.527 to 0.654 ns ahead of the mean
``clk`` arrival.

.. list-table:: Shift of the mean clock arrival at the flip-flops, release 1.3 against release 1.2 (hand-off views)
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clock and corner
     - run10 (release 1.2)
     - run11 (release 1.3)
     - shift
   * - ``clk``, slow
     - 3.389 ns
     - 2.495 ns
     - 0.894 ns earlier
   * - ``clk``, fast
     - 1.394 ns
     - 1.026 ns
     - 0.368 ns earlier
   * - ``pclk``, slow
     - 0.983 ns
     - 1.102 ns
     - 0.119 ns later
   * - ``pclk``, fast
     - 0.406 ns
     - 0.439 ns
     - 0.033 ns later

A chip timed for release 1.2 delivers ``clk`` 3.389 ns (slow) and 1.394 ns (fast) ahead of the clock at the
neighbours' registers. With release 1.3 in its place and that tree unchanged, the block's registers would fire
0.894 ns (slow) and 0.368 ns (fast) before the neighbours': the inputs from the range compressor would lose that
much of their setup margin, and ``m_axis`` would change that much before the reference generator's edge, inside
its hold window, since every output's minimum budget is 0. Release 1.3 therefore replaces release 1.2 in a chip
only with the chip's tree rebalanced to the new arrivals, which the Liberty models of the views carry (their clock
latency, checked against the block in ``model_check.txt``). ``pclk`` is not on the trunk, but its tree is sized
with the same smaller cells and arrives 0.119 ns (slow) and 0.033 ns (fast) later; a chip built for release 1.2
must deliver it that much earlier too. These figures are run11's. Release 1.3 is not cut. Its clean run with
the fanout split, run12 (``runs/run12.rst``), has ``clk`` at 2.353, 2.471 and 2.680 ns slow and 0.950, 1.008 and
1.115 ns fast, and ``pclk`` at a mean of 1.125 and 0.450 ns.

The repaired RTL (run13, ``runs/run13.rst``), laid out on the same flow, has ``clk`` at 2.371, 2.511 and 2.730 ns
(earliest, mean, latest) slow and 0.964, 1.042 and 1.137 ns fast, ``pclk`` at a mean of 1.172 and 0.469 ns, and
the macros 1.159 to 1.542 ns and 0.512 to 0.661 ns ahead of the mean ``clk`` arrival. Against release 1.2 that is
0.878 ns (slow) and 0.352 ns (fast) earlier on ``clk`` and 0.189 ns and 0.063 ns later on ``pclk``, and the same
rule holds: the chip's tree must be rebalanced to these arrivals, which run13's Liberty models carry.

Port budgets
------------

Each budget is the time that the chip's side of a path may take, from the clock edge as seen at the block's
registers (their mean arrival) to the block's pin for an input, or from the pin to the neighbour's capture for an
output. Every minimum is 0, so an input must not change before that edge, and the capture of an output may need no
hold time after it. Every input must be driven at least as strongly as ``sg13g2_buf_4``, and no output may see more
than 20 fF. The derivation and the shift-mode figures are in :doc:`specification` (Constraints).

===================================== ======== ======== ========
Ports                                 Clock    Input    Output
===================================== ======== ======== ========
Sample stream and ``s_axis_tready``   ``clk``  3.5 ns   3.5 ns
Estimate stream and ``m_axis_tready`` ``clk``  3.9 ns   3.9 ns
APB                                   ``pclk`` 11.0 ns  11.0 ns
``scan_in[6:0]``, ``scan_out``        ``clk``  3.478 ns 3.478 ns
``scan_in[7]``                        ``pclk`` 8.0 ns
===================================== ======== ======== ========

While shifting, the scan ports get 16 ns each way and the functional ports keep the budgets above.

Test mode
---------

======================= ======================================= =================== =====================
Port                    Connect to                              In use              Shifting
======================= ======================================= =================== =====================
``test_mode``           the chip's test-mode control            0                   1
``scan_en``             the chip's scan enable                  0                   1
``scan_in[7:0]``        scan channel inputs                     any                 chain data
``scan_out[7:0]``       scan channel outputs                    no meaning          chain data
======================= ======================================= =================== =====================

``test_mode`` high connects both resets directly to their pins, so the tester must hold ``rst_n`` and
``presetn`` high through shift and capture unless it means to reset. ``scan_en`` high also opens every clock
gate. Capture is done with ``scan_en`` low and ``test_mode`` high.

The eight chains of run4 hold 613 flip-flops (chains 0 to 3) or 612 (chains 4 to 7), 4,900 in all, so a full
load takes 613 shift cycles (24.52 us at 25 MHz). Chain 7 starts with the 255 APB registers, so ``scan_in[7]`` is
timed on ``pclk``, and the chain passes into the core domain through the lockup latch ``scan_lockup_7``, which is
transparent while ``pclk`` is low. In ``scan_shift`` the block times ``clk`` and ``pclk`` as the one shift clock
with their real edges, so the latch's paths are checked for setup and hold at both corners (``make
lockup-report``). The chip must bring the shift clock to both ports from one source, with a skew well under half
a period (20 ns at 25 MHz). Every ``scan_out`` is timed on ``clk``.

The macros are not in the chains, and their BIST inputs stay tied off inside the wrappers. The memories are
tested by the block's own memory test instead (Memory test below), which reaches every functional input pin of
every macro.

Configuration sequence
----------------------

Software brings the block up as follows. Registers and fields are specified in :doc:`interface`.

#. Release ``presetn`` and ``rst_n`` in either order. An APB access may start in the first ``pclk`` cycle after
   ``presetn`` rises.
#. Read ID and expect 0x0DCE0001.
#. With ENABLE at 0, write AMBIGUITY_SCALE, WEIGHT and DET_THRESHOLD, and BLOCK_LENGTH as a power of two from 16
   to 1,024. Any other length gets ``pslverr`` and is ignored.
#. Read STATUS until CONFIG_PENDING is 0. APPLIED then shows the ENABLE and BLOCK_LENGTH that the core holds.
#. Write 1 to CONTROL. The core discards beats up to the next TLAST, writes the following line to its line
   buffers, and accumulates from the line after that.
#. After each block a frame of 67 beats goes out on ``m_axis``. Read STATUS for FIT_VALID, WEIGHTED_BLOCKS and
   FRAME_COUNT, and write 1 to OVERRUN or TLAST_ERROR to clear it.

Every setting written during a block applies from the next block. Writing 0 to CONTROL restarts the block in
progress and lets a frame in flight finish. A restart needs CONFIG_PENDING to read 0 before ENABLE is written 1
again, because ENABLE written 0 and then 1 while CONFIG_PENDING is 1 may reach the core as 1 alone and then
restarts nothing. The reference generator must take each frame
before the next block ends (32,768 cycles for the shortest block), or that block is discarded and OVERRUN is set.
The block never holds the sample stream back, and ``s_axis_tready`` is low only while the core is in reset.

Memory test
-----------

The block tests its six macros with March C- on two data backgrounds, through the macros' functional inputs and
at the core clock, and reports a flag for each macro. Two registers serve it (:doc:`interface`, Memory test):

============ ================= ====== ==============================================================================
Offset       Register          Access Use
============ ================= ====== ==============================================================================
0x030        MEMORY_TEST       RW     START (bit 0) starts a test, SELF_TEST (bit 1) inverts every expected word
0x034        MEMORY_RESULT     R      STATE (bits 2:0), FAIL (bits 13:8, one a macro), CYCLES (bits 31:16)
============ ================= ====== ==============================================================================

A test takes 20,483 ``clk`` cycles, 178.1 us at 115 MHz, plus at least 64 cycles of waiting and the two
crossings, about 180 us from the start to the result. The sequence is:

#. Write 0 to CONTROL. A start while ENABLE is 1 gets ``pslverr``.
#. Write 1 to MEMORY_TEST (3 for the comparator self-test). A start while a test is running gets ``pslverr``.
#. Read MEMORY_RESULT until STATE is no longer 1 (RUNNING). STATE 2 (DONE) with FAIL 0 and CYCLES 20,483 is a
   pass. A FAIL bit names the macro that failed: 8 ``u_fb_bank0``, 9 ``u_fb_bank1``, 10 ``u_sl_bank0``, 11
   ``u_sl_bank1``, 12 ``u_acc_ping``, 13 ``u_acc_pong``. With SELF_TEST all six bits must be set. STATE 4
   (NOT_STARTED) means that a frame was still held at ``m_axis`` 32,768 cycles after the start. STATE 3
   (ABORTED) means that the core was reset.
#. Write the configuration and 1 to CONTROL as in the configuration sequence. Beats sent during the test were
   accepted and discarded, and the first line after ENABLE is a first line, so no test data reaches a frame.

The system controller runs the test over the APB in orbit, between estimation runs. A production tester reaches
it through the chip's test access port, which must give it an APB master on the block's ``pclk``, with
``test_mode`` and ``scan_en`` at 0, both resets released and ``clk`` running, at 115 MHz for a test at speed.
The macros' data retention and their behaviour at other supply voltages are not covered by
the test (:doc:`specification`, Memory test).

