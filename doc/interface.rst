Interface of dce
================

This document specifies what is seen at the ports and registers of ``dce``, fully enough to verify the block
from it. The arithmetic that turns samples into a frame is in :doc:`specification`.

Ports
-----

================== ===== ======== ========= =================================================================
Port               Dir.  Width    Clock     Function
================== ===== ======== ========= =================================================================
``clk``            in    1                  core clock, 115 MHz (``core_clk``)
``rst_n``          in    1        async     core reset, active low
``pclk``           in    1                  APB clock, 50 MHz (``apb_clk``), asynchronous to ``clk``
``presetn``        in    1        async     APB reset, active low
``s_axis_tdata``   in    32       clk       sample: I in bits 15:0, Q in bits 31:16, two's complement
``s_axis_tlast``   in    1        clk       last sample of a line
``s_axis_tvalid``  in    1        clk       sample valid
``s_axis_tready``  out   1        clk       high whenever the core is out of reset
``m_axis_tdata``   out   64       clk       estimate beat
``m_axis_tlast``   out   1        clk       last (67th) beat of a frame
``m_axis_tvalid``  out   1        clk       beat valid
``m_axis_tready``  in    1        clk       beat accepted by the azimuth reference generator
``paddr``          in    12       pclk      byte address, bits 1:0 ignored
``psel``           in    1        pclk      APB select
``penable``        in    1        pclk      APB access phase
``pwrite``         in    1        pclk      write access
``pwdata``         in    32       pclk      write data
``prdata``         out   32       pclk      read data
``pready``         out   1        pclk      access complete
``pslverr``        out   1        pclk      access error
``test_mode``      in    1                  test mode: resets follow their pins, 0 in use
``scan_en``        in    1                  scan shift enable, 0 in use
``scan_in``        in    8                  scan chain inputs
``scan_out``       out   8                  scan chain outputs
================== ===== ======== ========= =================================================================

Both streams are AXI4-Stream. A beat is transferred at a rising edge of ``clk`` with ``tvalid`` and ``tready``
both high. The APB slave is APB3 with no wait states: ``pready`` is high in every access phase.

Sample stream
-------------

The estimator never stalls the sample stream. ``s_axis_tready`` is low while the core is in reset and high
otherwise, so a line of 2,048 beats takes 2,048 cycles when the range compressor sends it back to back.

Each accepted beat is a bin of the current line, counted from 0. A line is complete when its 2,048th beat
carries TLAST. The lines are classed as follows:

- Discarded beats. After a core reset, while ``ENABLE`` is 0, after ``ENABLE`` rises, and after a beat at bin
  2047 without TLAST, beats are accepted and discarded up to and including the next beat with TLAST.
- A first line. The line that follows discarded beats or a TLAST error is a first line. It is written to the
  line buffers, and its products are not accumulated, because it has no previous line.
- An accumulated line. A complete line that follows a complete line is accumulated.

A TLAST error is a beat with TLAST at a bin other than 2047, which ends the line there, or a beat at bin 2047
without TLAST, in a first or an accumulated line. Discarded beats are not checked. Either raises the
``TLAST_ERROR`` status bit, and the azimuth block that the erroneous line belongs to is restarted: its pulse
count returns to zero and its sums are rebuilt from the next accumulated line, which writes without reading. A
block whose last line was complete still ends and sends its frame, even when the error comes in the first bins
after that line, before the block's end. The line after an early TLAST is a first line. After a missing TLAST the beats are discarded through
the next TLAST, and the line after that is a first line.

``ENABLE`` falling also restarts the block in progress, and a frame already being sent is completed.

Azimuth blocks and frames
-------------------------

An azimuth block is ``BLOCK_LENGTH`` accumulated lines, counted from the first accumulated line after a reset,
an enable or a restart. The next block starts with the next line, which is accumulated as well. A block ends on
the first count at or beyond its length. All settings of a block (``BLOCK_LENGTH``, ``AMBIGUITY_SCALE``,
``WEIGHT_SHIFT``, ``COHERENCE_MIN`` and ``DET_THRESHOLD``) are read together when the block starts and hold for
the whole block and its frame. So a write in mid-block applies from the next block, and a frame is always worked
out with the settings under which its lines were collected.

After each block a frame of 67 beats is sent on ``m_axis``. A block ends 29 ``clk`` cycles after the edge that
accepts its last beat, whether the stream goes on, stops after TLAST or stops a few beats into the next line.
The frame is sent within 20,000 cycles of the end of its block while ``m_axis_tready`` is high, and the next
block ends no sooner than 32,768 cycles later.

If a block ends before the previous frame has been sent in full (``m_axis_tready`` held low), the finished block
is discarded, the ``OVERRUN`` status bit is set, and accumulation goes on with a new block. A frame in flight is
never cut, and ``s_axis_tready`` stays high.

Frame format
------------

Beats 0 to 63 carry range block 0 to 63, and beats 64 to 66 the fit. ``m_axis_tlast`` is high on beat 66 alone.

Centroid beat ``j``:

======== ================ =========================================================
Bits     Field            Meaning
======== ================ =========================================================
23:0     CENTROID         signed, units of 2^-16 PRF, saturated at -2^23
31:24    AMBIGUITY        signed PRF ambiguity number
47:32    FRACTION         signed fractional centroid, units of 2^-16 PRF
55:48    WEIGHT           block weight, 0 for an unweighted block
61:56    BLOCK            range block index ``j``
63:62    reserved         0
======== ================ =========================================================

Coefficient beat ``64 + k`` (``k`` = 0, 1, 2):

======== ================ =========================================================
Bits     Field            Meaning
======== ================ =========================================================
47:0     COEFFICIENT      signed ``a_k``, units of 2^-32 PRF per block^k
49:48    INDEX            ``k``
61:50    reserved         0
62       SATURATED        ``a_k`` was clamped
63       VALID            the fit is valid (same in all three beats)
======== ================ =========================================================

Registers
---------

Registers are 32 bits at word offsets of ``paddr``. Reserved bits read 0 and ignore writes.

========== ================= ======== =========== ===========================================================
Offset     Register          Access   Reset       Fields
========== ================= ======== =========== ===========================================================
0x000      CONTROL           RW       0x00000000  bit 0 ENABLE
0x004      BLOCK_LENGTH      RW       0x00000400  bits 10:0 pulses a block, a power of two from 16 to 1,024
0x008      AMBIGUITY_SCALE   RW       0x00000000  bits 23:0 ``K``, unsigned, 12 fractional bits
0x00C      WEIGHT            RW       0x00000014  bits 5:0 WEIGHT_SHIFT, bits 15:8 COHERENCE_MIN
0x010      DET_THRESHOLD     RW       0x00000001  bits 31:0, unsigned
0x020      STATUS            R, W1C   0x00000000  see below
0x024      APPLIED           R        0x00000000  bit 0 ENABLE and bits 14:4 BLOCK_LENGTH of the copy that the
                                                   core last received (a block in progress keeps the
                                                   BLOCK_LENGTH it started with)
0x028      ID                R        0x0DCE0001  block identifier
0x030      MEMORY_TEST       RW       0x00000000  bit 0 START (reads 0), bit 1 SELF_TEST
0x034      MEMORY_RESULT     R        0x00000000  see below
========== ================= ======== =========== ===========================================================

STATUS fields:

======== ================ ====== ==========================================================================
Bits     Field            Access Meaning
======== ================ ====== ==========================================================================
0        OVERRUN          W1C    a block was discarded because the previous frame was still being sent
1        TLAST_ERROR      W1C    a line ended with TLAST at the wrong bin, or bin 2047 came without TLAST
2        FIT_VALID        R      the fit of the last frame sent was valid
3        CONFIG_PENDING   R      a configuration write has not yet reached the core
14:8     WEIGHTED_BLOCKS  R      number of weighted blocks in the last frame sent (0 to 64)
31:16    FRAME_COUNT      R      frames sent since the APB reset, modulo 2^16
======== ================ ====== ==========================================================================

Writing 1 to OVERRUN or TLAST_ERROR clears it. If an event arrives in the same cycle as the clearing write,
the bit stays set. FIT_VALID, WEIGHTED_BLOCKS and FRAME_COUNT change when a frame's last beat is accepted, and
reach STATUS a few ``pclk`` cycles later.

An access gets ``pslverr`` = 1 and has no effect when it is a read or write of an offset not in the table, a
write to APPLIED, ID or MEMORY_RESULT, a write to BLOCK_LENGTH whose 32-bit value is not a power of two from
16 to 1,024, or a write that the memory test refuses (below). An erroneous read returns 0.

Accesses
~~~~~~~~

``prdata`` and ``pslverr`` are registered in the first cycle of an access in which ``psel`` is high and ``pready``
is low (normally the setup phase), and ``pready`` is that cycle's registered flag. So no path runs
combinationally from an APB input to an APB output, and an access whose setup phase falls while the APB logic
is still in reset waits, with ``pready`` low, until one cycle after the reset ends. A write takes effect at the
end of its access phase. A read directly after a write to the same register returns the new value.

Configuration and status crossings
----------------------------------

The register file runs on ``pclk``. The core keeps its own copy of the configuration, which it receives as a
whole over a four-phase request and acknowledge handshake, so it only ever holds a consistent set. A write to
a configuration register starts a transfer of all of them. A write during a transfer is sent in the next one,
so the last value written always reaches the core. CONFIG_PENDING is high from the write until the transfer
that carries it is acknowledged. APPLIED takes the transfer's ENABLE and BLOCK_LENGTH at the acknowledge, one
``pclk`` cycle before CONFIG_PENDING falls, so the first APPLIED read after a STATUS read with CONFIG_PENDING at 0
shows the values written. The transfers that follow a reset do not raise CONFIG_PENDING, and they load APPLIED
too. During a core reset APPLIED keeps the copy sent before it.

Status goes the other way over a second handshake. The core collects its events (overrun, TLAST error, frame
sent, memory test result) while a transfer is in progress, and sends them in the next. Outside resets, events
are never lost and never counted twice. A reset abandons the transfer in progress and drops the events that
have not reached the APB side (Resets, below).

Memory test
-----------

The block tests its six macros with March C- on two backgrounds, through their functional inputs, in 20,483
``clk`` cycles (:doc:`specification`, Memory test). The test is started by a write to MEMORY_TEST with START = 1
while ENABLE in CONTROL is 0, and its result is read from MEMORY_RESULT.

MEMORY_TEST fields:

======== ================ ====== ==========================================================================
Bits     Field            Access Meaning
======== ================ ====== ==========================================================================
0        START            W      1 starts a test; reads 0
1        SELF_TEST        RW     every expected word is inverted, so every macro must fail; reads the value
                                 of the last accepted start
======== ================ ====== ==========================================================================

A write with START = 0 has no effect and no error. A write with START = 1 is accepted when ENABLE in CONTROL is 0
and STATE is not RUNNING. Otherwise it gets ``pslverr`` and has no effect, SELF_TEST included.

MEMORY_RESULT fields:

======== ================ ======================================================================================
Bits     Field            Meaning
======== ================ ======================================================================================
2:0      STATE            0 NONE: no test since the APB reset; 1 RUNNING: a start was accepted and its result has
                          not arrived; 2 DONE; 3 ABORTED: the core was reset during the test; 4 NOT_STARTED: the
                          test could not begin within its bound
13:8     FAIL             one flag a macro: bit 8 ``u_fb_bank0``, 9 ``u_fb_bank1``, 10 ``u_sl_bank0``, 11
                          ``u_sl_bank1``, 12 ``u_acc_ping``, 13 ``u_acc_pong``
31:16    CYCLES           ``clk`` cycles of the last test, 20,483 when it ran
======== ================ ======================================================================================

An accepted start sets STATE to RUNNING and FAIL and CYCLES to 0. DONE brings FAIL and CYCLES. ABORTED and
NOT_STARTED leave them at 0. The fields then hold until the next accepted start or APB reset.

Normal use is: write ENABLE = 0, write MEMORY_TEST = 1 (or 3 for the self-test), poll MEMORY_RESULT until STATE
is not RUNNING, then write the configuration and ENABLE = 1. A test that passes reads STATE = DONE, FAIL = 0 and
CYCLES = 20,483. From the accepted start to DONE takes the 20,483 cycles of the test plus at least 64 ``clk``
cycles of waiting and a few cycles of each clock for the two crossings, about 180 us.

During the test, from the accepted start until its result reaches MEMORY_RESULT:

- A write of CONTROL with ENABLE = 1 gets ``pslverr`` and has no effect. Every other register can be written,
  and the values reach the core as usual.
- ``s_axis_tready`` stays high. Beats are accepted and discarded, and a line in progress at the start is cut
  there. No frame is sent and no TLAST error is reported.
- The start and the end of a test that gives DONE or NOT_STARTED each start a configuration transfer, which
  raises CONFIG_PENDING as a configuration write does. ABORTED starts none, because the core receives a full
  copy after its reset anyway.

The test does not begin while a unit still uses the memories: it waits for a frame in progress to be worked out
and sent. If it has not begun 32,768 ``clk`` cycles after the start reached the core, it ends as NOT_STARTED
without touching the memories. This happens when ``m_axis_tready`` is held low with a frame waiting. The frame
is then sent whole once ``m_axis_tready`` rises.

After a test the memories hold test data, and the core behaves as after its own reset: ENABLE = 1 discards beats
up to and including the next TLAST, the following line is a first line, and accumulation starts with the line
after that. Estimates after a test equal those after a core reset.

Resets during a test:

======================== ======================================================================================
Event                    Behaviour
======================== ======================================================================================
Core reset               The test stops at once and sends no result. STATE becomes ABORTED when the register
                         file sees the core in reset, and a start accepted while the core is in reset becomes
                         ABORTED at once. After the reset the core behaves as after any core reset.
APB reset                MEMORY_TEST and MEMORY_RESULT return to 0 with the other registers. The test stops
                         within a few ``clk`` cycles of ``presetn`` falling, once the core sees the APB side in
                         reset, and sends no result. A start after the reset begins a new test.
======================== ======================================================================================

Resets
------

``rst_n`` and ``presetn`` are asserted asynchronously and released through a two-stage synchronizer in their own
domain. With ``test_mode`` high, each synchronizer output follows its pin, and
``s_axis_tready`` rises at the first rising edge of ``clk`` after ``rst_n`` rises. Each reset must be held low for at
least two periods of the slower clock (:doc:`integration`, Clocks and resets), so that the other domain sees it. When ``rst_n`` rises between two ``clk``
edges, ``s_axis_tready`` rises at the third rising edge of ``clk`` after it, and the first beat offered is
accepted at the fourth.

======================== ======================================================================================
Event                    Behaviour
======================== ======================================================================================
Core reset alone         ``s_axis_tready`` and ``m_axis_tvalid`` go low. The line buffers, accumulation and any
                         frame in flight are dropped. The core's configuration returns to the reset values. When
                         the reset ends, the core receives a full copy of the registers, and beats are discarded
                         up to the next TLAST. The APB side keeps its registers and sticky bits. Events that
                         have not reached the APB side are lost, so a frame whose last beat was accepted a few
                         tens of cycles before ``rst_n`` falls is not counted in FRAME_COUNT.
APB reset alone          The registers, sticky bits and counters return to their reset values, and ``pready`` is
                         low during the reset. When the reset ends, the reset values are sent to the core as a
                         new configuration. The core goes on with the block in progress, and ENABLE = 0 then
                         stops accumulation. Core events that occur while the APB side is in reset are
                         dropped, so a frame sent during the reset is not counted.
Both                     Each domain as above.
======================== ======================================================================================

A handshake waits while either domain is in reset. No transfer is accepted at a port while the logic behind
it is in reset. The first beat offered when ``s_axis_tready`` rises is accepted, and an APB access started in
the first ``pclk`` cycle after ``presetn`` rises completes normally, one or two cycles late.

Where requests meet
-------------------

- Configuration write during a block. The new values reach the core within about ten ``pclk`` and ``clk``
  cycles, and apply from the next block start. ENABLE applies at once. The core reads a block's settings when
  its first line's first range-block record is summed (a restart) or when the previous block's last record is
  summed, so a write that reaches the core within a line of a block start may apply to either block.
- Two writes close together. Both reach the core in order, or the second replaces the first before the core
  applies it. The outcome is always the last value written.
- Event and clearing write in one cycle. The event wins and the bit stays set.
- Block end while the previous frame is in flight. A block ends 29 ``clk`` cycles after the edge that accepts
  its last beat, whatever the stream does after it. If the previous frame's last beat has not been accepted by then, the finished block is
  discarded (overrun). A block that ends in the same cycle as the previous frame's last beat is accepted is
  not discarded.
- Start of a memory test while ENABLE in CONTROL is 1 or STATE is RUNNING. The write gets ``pslverr`` and is ignored.
- ENABLE = 1 while a test is running. The write gets ``pslverr`` and is ignored. ENABLE = 1 written after the
  result has arrived is accepted.
- Start in the middle of a line, or just after a block's last beat. The line is cut at once. A block whose
  last beat was accepted before the start reached the core ends 29 cycles after that beat, within the test's
  wait of at least 64 cycles. It is worked out and its frame is sent before the test begins, so the start waits
  for the frame.
- Reset of one domain during a handshake. The transfer in progress is abandoned, and the reset rules above then
  give the outcome.
