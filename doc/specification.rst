Otorohanga-DCE specification
============================

The estimator ``dce`` measures the Doppler centroid of a spaceborne SAR echo stream. It takes range-compressed
lines from the range compressor, forms the lag-one azimuth correlation of every 32-bin range block over an
azimuth block of pulses, resolves the PRF ambiguity from two range sub-looks, fits a weighted quadratic in
range, and sends 64 centroids and three coefficients to the azimuth reference generator. The method is
clutterlock with a correlation Doppler estimator, as in "Electronic SAR processors for space missions"
(section 4.4, the control processor). The sub-look ambiguity resolver follows the multi-look cross-correlation
idea: the phase difference between the upper and lower halves of the range band grows with the absolute
centroid, while the full-band phase gives only its fractional part.

The block is flat, on IHP SG13G2, with six single-port SRAM macros, and closes at 115 MHz. Ports, registers,
the frame format and reset behaviour are specified in :doc:`interface`. This document gives the arithmetic
exactly, so that the reference model (``model/dce_model.py``) and the RTL produce the same bits, and then the
pipeline, memories, clocking and floorplan.

The RTL is frozen at commit 1407f1c. The outline below is derived from that netlist, and a later change to the
RTL needs a reason from a report, a review or a failing test.

Arithmetic
----------

All quantities are two's-complement integers. ``>>`` is an arithmetic shift right (floor division by a power
of two). ``clamp(v, lo, hi)`` limits ``v`` to the closed range.

Samples and lines
~~~~~~~~~~~~~~~~~

A line is 2,048 complex samples ``x[b] = I[b] + jQ[b]``, ``b`` = 0 to 2047, with ``I`` in ``s_axis_tdata[15:0]``
and ``Q`` in ``s_axis_tdata[31:16]``, each 16 bits signed. Line ``n`` is correlated with line ``n - 1``.

Operand rounding
~~~~~~~~~~~~~~~~

Before a product, each 16-bit component ``v`` is rounded to ``W`` = ``OPERAND_WIDTH`` bits (10 to 14, 12 in this
design) with ``s = 16 - W``::

   r(v) = clamp((v + 2^(s-1)) >> s, -(2^(W-1) - 1), 2^(W-1) - 1)

The range is symmetric, so every product below fits its width without a special case.

``OPERAND_WIDTH`` moves the size of the design more than any other choice, and the throughput not at all. The
width of 12 gives the count nearest the planned 31,000 cells. The counts below are the flow's synthesis of the
frozen RTL (``synth_stat.txt``), buffers and tie cells aside, with ``OPERAND_WIDTH`` changed in a scratch copy of
``rtl/dce_pkg.sv`` for the two neighbours.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``OPERAND_WIDTH``
     - Logic cells
     - Synthesis buffers
   * - 11
     - 28,036
     - 7,251
   * - 12
     - 30,564
     - 8,048
   * - 13
     - 31,909
     - 8,415

Full-band products
~~~~~~~~~~~~~~~~~~

With ``a = r(x_n[b])`` and ``c = r(x_(n-1)[b])``, componentwise::

   P_re  = a_I * c_I + a_Q * c_Q
   P_im  = a_Q * c_I - a_I * c_Q
   P_pow = a_I * a_I + a_Q * a_Q

``P_re`` and ``P_im`` fit ``2W`` bits signed and ``P_pow`` fits ``2W - 1`` bits unsigned.

Sub-looks
~~~~~~~~~

Each line is shifted a quarter band down and up and low-pass filtered by a fixed half-band filter, then
decimated by two. The upper sub-look moves the band centred at ``+fs/4`` to zero and the lower the band at
``-fs/4``::

   u[b] = x[b] * (-j)^b        l[b] = x[b] * (+j)^b

These rotations are exact (a swap and negation of ``I`` and ``Q`` by ``b mod 4``), and their components are held
at 17 bits. The filter has the eleven taps, in units of 1/512::

   h[-5..5] = 3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3

Sub-look sample ``m`` (0 to 1023) of each look and component is::

   acc = sum over k = -5..5 of h[k] * y[2m + k]
   y_m = clamp((acc + 256) >> 9, -32768, 32767)

where ``y`` is ``u`` or ``l`` of the same line and ``y[b] = 0`` for ``b < 0`` or ``b > 2047``. Every line is
filtered on its own. Samples of a neighbouring line never enter a tap.

Sub-look products use the same operand rounding and conjugate product as the full band, between sample ``m``
of a look in line ``n`` and sample ``m`` of the same look in line ``n - 1``. No power is formed for the sub-looks.

Range-block sums
~~~~~~~~~~~~~~~~

Range block ``j`` (0 to 63) covers full-band bins ``32j`` to ``32j + 31`` and sub-look samples ``16j`` to
``16j + 15``. For each line, the seven block sums are:

========= ======================================== =========
Field     Sum                                      Index
========= ======================================== =========
FB_RE     ``P_re`` over the block's 32 bins         0
FB_IM     ``P_im`` over the block's 32 bins         1
FB_POW    ``P_pow`` over the block's 32 bins        2
UP_RE     upper ``P_re`` over 16 sub-look samples   3
UP_IM     upper ``P_im``                            4
LO_RE     lower ``P_re``                            5
LO_IM     lower ``P_im``                            6
========= ======================================== =========

Each line's block sum ``S`` is rounded to nearest before it joins the azimuth sum, with
``t = 2(W - 10)``::

   f = (S + 2^(t-1)) >> t        (t > 0)
   f = S                         (t = 0)

A full-band block sum fits ``2W + 5`` bits, so ``f`` fits 25 bits at every width from 10 to 14, and 1,024
pulses fit 35 bits. The azimuth sums are 36 bits, which leaves one bit spare. The shift keeps the accumulator
width fixed while the operand width changes. Rounding rather than truncation keeps a weak block unbiased.

Azimuth sums
~~~~~~~~~~~~

An azimuth block is ``N`` accumulated lines (``N`` = ``BLOCK_LENGTH``, a power of two from 16 to 1,024). Its
sum of each field of each range block is the plain sum of ``f`` over those lines, in 36 bits. Which lines are
accumulated is given in :doc:`interface` (a first line after a reset, an enable or a TLAST error is not).

The seven fields of block ``j`` are packed as one 252-bit vector with FB_RE in bits 35:0 and LO_IM in bits
251:216, and stored in accumulator words ``4j`` to ``4j + 3`` (word ``4j + i`` holds bits ``64i + 63`` to
``64i``). Bits 255:252 are zero.

Phase
~~~~~

Each block's angles come from a CORDIC in vectoring mode on a 36-bit sum pair ``(X, Y)`` (real, imaginary).
Angles are fractions of a cycle. The internal angle ``z`` has 20 bits (2^20 per cycle) and wraps, and ``X``,
``Y`` are held in 40 bits::

   if X < 0: X, Y, z = -X, -Y, 2^19   else: z = 0
   for i = 0 .. 17:
       if Y >= 0: X, Y, z = X + (Y >> i), Y - (X >> i), z + T[i]
       else:      X, Y, z = X - (Y >> i), Y + (X >> i), z - T[i]
   angle = ((z + 8) >> 4) mod 2^16, read as signed 16 bits
   magnitude = X

The updates of one step use the values from before that step. ``T[i] = round(atan(2^-i) / (2 pi) * 2^20)``::

   T = 131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652,
       326, 163, 81, 41, 20, 10, 5, 3, 1

The magnitude carries the CORDIC gain of about 1.6468 and fits 38 bits.

Per block ``j``, the CORDIC runs on (FB_RE, FB_IM), giving ``theta_fb`` and ``M``, on (UP_RE, UP_IM), giving
``theta_up``, and on (LO_RE, LO_IM), giving ``theta_lo``.

Weight
~~~~~~

With ``WEIGHT_SHIFT`` and ``COHERENCE_MIN`` from the configuration and ``P`` = FB_POW::

   w = min(M >> WEIGHT_SHIFT, 255)     if M * 256 >= COHERENCE_MIN * P
   w = 0                               otherwise

A block with ``w > 0`` is a weighted block. Because ``M`` carries the CORDIC gain, the coherence threshold is
``COHERENCE_MIN / 421.6``, so the test can reject blocks of coherence up to 0.605. The CORDIC has no guard
bits, so the angle of a very small sum is coarse, (1000, 300) reads 3055 against a true 3040.

Centroid and ambiguity
~~~~~~~~~~~~~~~~~~~~~~

``theta_fb`` is the fractional centroid in units of 2^-16 PRF. The sub-look difference wraps modulo one
cycle. ``K`` = ``AMBIGUITY_SCALE`` is unsigned with 12 fractional bits and is set to ``f0 / df``, the carrier
frequency over the distance between the power centres of the two sub-looks. For a flat range spectrum that
fills 0.8 of the sampling rate ``fs``, the power centre of the upper look lies at 0.2130 ``fs``, on the continuous
band and on the 2,048-bin grid alike, so the half-band filter puts the looks 0.426 ``fs`` apart::

   delta    = (theta_up - theta_lo) mod 2^16, read as signed 16 bits
   absolute = delta * K                           (units of 2^-28 PRF)
   ambiguity = clamp((absolute - theta_fb * 2^12 + 2^27) >> 28, -128, 127)
   centroid  = max(ambiguity * 2^16 + theta_fb, -2^23)  (24 bits signed, units of 2^-16 PRF)

Without the wrap of ``delta``, sub-look angles of 2.5108 and 2.4872 cycles (read as -0.4892 and +0.4872) would
give an ambiguity near -104 at ``K`` of about 106 instead of 2.

The sum fits 24 bits except at ambiguity -128 with a negative ``theta_fb``, where it lies below -2^23.
``CENTROID`` then saturates at -2^23 (0x800000), ``AMBIGUITY`` and ``FRACTION`` keep their values, and the fit
uses the saturated centroid, which keeps the block's sign. At the top, 127 * 2^16 + 32,767 fits.

Quadratic fit
~~~~~~~~~~~~~

The fit is over ``x_j = j - 32`` with the block weights ``w_j`` and centroids ``c_j``, in exact integers::

   S_k = sum of w_j * x_j^k      (k = 0 .. 4)
   T_k = sum of w_j * x_j^k * c_j  (k = 0 .. 2)

   M  = | S0 S1 S2 |      det = det(M)
        | S1 S2 S3 |
        | S2 S3 S4 |

``D0``, ``D1`` and ``D2`` are the determinants of ``M`` with column 0, 1 or 2 replaced by ``(T0, T1, T2)``. The fit
is valid when at least three blocks are weighted and ``det >= DET_THRESHOLD * 2^16``. For a valid fit::

   a_k = clamp(trunc(D_k * 2^16 / det), -(2^47), 2^47 - 1)

where ``trunc`` rounds the exact quotient toward zero, and the coefficient is saturated when the clamp acts.
For an invalid fit every ``a_k`` is 0 and no division is performed. The estimate is
``c(x) = (a_0 + a_1 x + a_2 x^2) / 2^32`` PRF, with ``x`` in range blocks from block 32.

The integers stay within these bounds (magnitudes): ``S0 < 2^14``, ``S1 < 2^18``, ``S2 < 2^23``, ``S3 < 2^27``,
``S4 < 2^32``, ``T0 < 2^37``, ``T1 < 2^41``, ``T2 < 2^46``, every 2 by 2 minor below ``2^56``, and ``det`` and
``D_k`` below ``2^96``.

Pipeline
--------

The block accepts one sample every cycle, so a 2,048-bin line takes 2,048 cycles, back to back.

Line buffers
~~~~~~~~~~~~

The previous full-band line is held in ``u_fb_bank0`` and ``u_fb_bank1`` (512 by 64 bits each), two samples a
word: word ``k`` holds bin ``2k`` in bits 31:0 and bin ``2k + 1`` in bits 63:32, and the bank is ``bin[10]``.
Each macro takes one access an edge. Word ``k`` is read at the edge that accepts bin ``2k`` and written one pair
late, at the edge that accepts bin ``2k + 3``, so every word is read before it is overwritten. The last word of
a line is written at bin 1 of the next line. Read and write enables come from the registered bin parity, never
from ``s_axis_tvalid``, so a read or write repeated while the stream is stalled is harmless.

The sub-look line buffer (``u_sl_bank0``, ``u_sl_bank1``) holds sub-look sample pairs: word ``m`` holds the upper
sample ``m`` in bits 63:32 and the lower sample in bits 31:0, with ``m`` 0 to 511 in bank 0. A word is read at the
edge after its pair is formed and written at the next edge.

Full-band latency
~~~~~~~~~~~~~~~~~

========= =============================================================
Edge      Full-band path (bin 2k accepted at E0)
========= =============================================================
E0        bin 2k into the input register, word k read from bank bin[10]
E1        macro output through the bank select into the previous-word register
E2        operands rounded to ``OPERAND_WIDTH``
E3, E4    product stages
E5        lag-one product and power registered
========= =============================================================

Bin ``2k + 1`` follows one cycle behind. The bound from acceptance to the product register is seven cycles,
and the design takes five. The two spare cycles are kept for the multiplier.

The read path (macro clock to output, bank select, setup) is the longest of the block. The bank select is an
AND-OR of the two banks' outputs with a registered one-hot select.

Sub-look timing
~~~~~~~~~~~~~~~

The splitter keeps a delay line of the eleven most recent rotated samples, each tagged with its line. A tap
from another line counts as zero. Sub-look sample ``m`` is formed when bin ``2m + 5`` of its line enters. After
TLAST, the last two samples of a line need bins 2048 to 2051, which are zero. The delay line moves on every
accepted beat, and in each of the four cycles after TLAST it moves even without one, so the line's last sub-look
sample is formed four cycles after its TLAST whatever the stream does. A beat of the next line that arrives in
those cycles enters as usual and counts as zero for the old line. In a cycle without a beat only the old line's
entries move (a flush step). The next line's first beats, one to three of them, stay where they are, and the
position behind them takes a copy of its neighbour marked as a first sample and not live, so the old line's newer
taps stay zero. The next line's samples therefore stay adjacent, and their taps are those of an unbroken stream.
A block thus ends 29 cycles after its last beat in every case, and the overrun decision and the read of the next
block's settings follow that edge. The sub-look path keeps its own sample index and range-block strobe, so
sub-look block ``j`` covers the same 32 bins as full-band block ``j``.

Range-block and azimuth accumulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The range-block accumulator adds one product a cycle to each of the seven sums, each in one adder loop that
closes in one cycle. At the end of full-band block ``j`` its three sums are held until sub-look block ``j`` ends.
The seven rounded sums then go to the azimuth accumulator as one record, with the line's accumulate flag.

The azimuth accumulator adds each record into its four words in the accumulating bank by read-modify-write.
The first accumulated line of a block writes without reading. It is marked by a flag that is set at the start
of a block and cleared after the last record of the first accumulated line, never by the pulse index, because
a first line is not accumulated. A line cut short by an early TLAST never delivers the record of range block
63, so it can neither clear the flag nor end a block. The restart that follows sets the flag again, and the next
accumulated line writes all 64 blocks of the bank without reading, whatever an earlier frame left in it.
A block ends after the last record of its ``N``-th accumulated line. The
banks then swap, and the phase unit, fit unit and estimate output own the finished bank until the frame has
been sent. If a block ends while the other bank is still owned, the finished block is discarded, the same bank
starts the next block (its first line writes without reading), and the overrun event is raised.

Frame processing
~~~~~~~~~~~~~~~~

The azimuth accumulator copies the whole configuration when a block starts, at its restart record or at the
previous block's last record, where it also reads ``BLOCK_LENGTH``. At the swap this copy passes to the phase
and fit units, which use ``AMBIGUITY_SCALE``, ``WEIGHT_SHIFT``, ``COHERENCE_MIN`` and ``DET_THRESHOLD`` from it. A
frame is therefore worked out with the settings under which its lines were collected, even when the next
block's settings have already arrived. The phase unit reads each block's four words, runs the three CORDICs
one step a cycle, and writes the block's centroid beat back into word ``4j``. The fit unit then reads the 64
beats, forms the sums, computes the four determinants with a shared iterative multiplier, divides with a
restoring divider, and writes the three coefficient beats into words 1, 5 and 9. The estimate output streams
words ``4j`` (``j`` = 0 to 63) and then words 1, 5 and 9. The work takes under 20,000 cycles, well within the
32,768 cycles of the shortest block (16 pulses).

Memory test
-----------

The block tests its six macros itself, through their functional inputs and at the core clock. The test is
started and read over APB (:doc:`interface`, Memory test) and gives a result for each macro. A production tester
reaches it through the chip's test access port, and the system in orbit through its APB master.

Test path
~~~~~~~~~

The macros' own BIST port is not used. It stays tied off in the wrappers (``A_BIST_EN`` and ``A_BIST_CLK`` low),
because a test through it would pass with an open functional input pin, and scan cannot see the macros' inputs.
The test drives the functional pins instead, through a 2:1 selection where the functional logic already selects
the macro requests: in each line buffer after its read and write address selection, and in the azimuth
accumulator's bank select. ``A_BM`` follows the selected write enable, as it follows the functional one, so an
open ``A_BM`` pin leaves its bit unwritten and the test sees it. The selection adds no load to ``A_DOUT``.

.. list-table:: Memories under test
   :header-rows: 1
   :widths: 22 14 64

   * - Memory
     - Words
     - Macros and address
   * - full-band line
     - 1,024
     - ``u_fb_bank0`` and ``u_fb_bank1``, address bit 9 selects the bank, bits 8:0 the word
   * - sub-look line
     - 1,024
     - ``u_sl_bank0`` and ``u_sl_bank1``, the same
   * - azimuth sums
     - 512
     - ``u_acc_ping`` and ``u_acc_pong``, address bit 8 selects the bank, bits 7:0 the word

The controller ``memory_bist`` runs the three memories in step from one 10-bit address. The azimuth sums take
part only at addresses 0 to 511 and are idle, with every enable low, at 512 to 1,023. The address, enables and the
two data bits of each memory come from registers beside its selection, which the controller loads one cycle
ahead. Every even data bit of a written word takes one of the two data bits and every odd bit the other.

Each read is checked in the register that captures the macro output in function: the previous-word register of
the line buffer and the azimuth accumulator's word register. During the test the controller drives only the
bank select and the capture enable of these registers, through the macro requests. A mismatch sets the fail flag
of the macro that was read. Each flag stays set to the end of the test.

Algorithm
~~~~~~~~~

The test is March C- on two data backgrounds. With ``D`` the background and ``~D`` its complement, one pass is:

.. list-table::
   :header-rows: 1
   :widths: 12 18 30 40

   * - Element
     - Order
     - Operations on each word
     - Cycles
   * - M0
     - up
     - write ``D``
     - 1,024
   * - M1
     - up
     - read ``D``, write ``~D``
     - 2,048
   * - M2
     - up
     - read ``~D``, write ``D``
     - 2,048
   * - M3
     - down
     - read ``D``, write ``~D``
     - 2,048
   * - M4
     - down
     - read ``~D``, write ``D``
     - 2,048
   * - M5
     - up
     - read ``D``
     - 1,024

Up runs from address 0 to 1,023 and down from 1,023 to 0. Each operation takes one cycle and the elements
follow each other without a gap. The first pass uses ``D`` = 0x0000000000000000 and the second ``D`` =
0x5555555555555555 (bit ``i`` is 1 for even ``i``), which follows the first at once. That makes 2 x 10 x 1,024 =
20,480 operations.

Operation ``n`` (0 to 20,479) is issued by the controller in test cycle ``n``. It is in the registers beside the
selection in cycle ``n + 1`` and reaches the macro at the end of that cycle. A read's word is in its capture
register in cycle ``n + 3``, where it is compared, and the mismatch is registered at the end of that cycle. The
last read is compared in cycle 20,482, so a test takes exactly 20,483 core clock cycles, 178.1 us at 115 MHz.
``CYCLES`` counts them, from the first operation to the last compare.

With ``SELF_TEST`` set in the start, every expected word is inverted. A sound controller and sound memories then
report all six macros as failing, which checks the comparators and the flags.

Coverage
~~~~~~~~

The test detects, in every word of every macro:

- stuck-at faults and transition faults in both directions on every bit,
- address decoder faults: no word, two words or the wrong word at an address, including an open or stuck
  ``A_ADDR`` pin,
- inversion, idempotent and state coupling faults between any two words, at the same bit,
- the same coupling faults between adjacent bits of one word, because the second background holds them at
  opposite values,
- an open ``A_DIN``, ``A_BM``, ``A_WEN`` or ``A_REN`` pin, seen as a stuck or unwritten bit or word.

It does not detect coupling between two bits of one word that both backgrounds hold equal, such as bits 0
and 2 (992 of the 2,016 bit pairs of a word), data retention faults, neighbourhood pattern sensitive faults,
or faults that appear only at another voltage, temperature or clock. ``A_DLY`` and the BIST port are not tested.

Starting and ending
~~~~~~~~~~~~~~~~~~~

A start is written to ``MEMORY_TEST`` and reaches the core with the configuration, over the configuration
crossing. The result returns with the status, over the status crossing. From the moment the core sees the
request:

1. The sample input discards every beat, as after a core reset. A line in progress stops at once, and its
   last few line-buffer accesses leave the sample path's pipeline within five cycles. ``s_axis_tready`` stays
   high.
2. The controller waits until the sample path has drained and the units that use the memories are idle: no
   record in the azimuth accumulator and no bank owned by the phase unit, the fit unit or the estimate output.
   The wait is at least 64 cycles, longer than the 29 cycles from a block's last beat to its end, so a block
   whose last beat came before the request has ended and is worked out first. The control
   state of the sample path (line marks and valid flags) is then cleared, so that a line cut in the middle leaves
   nothing behind.
3. The test runs for 20,483 cycles, owning every macro input through the selection.
4. The result (six flags and the cycle count) is sent to the register file. The controller releases the macros
   once the register file has withdrawn the request, which travels back with the configuration.

A test that has not begun 32,768 cycles after the request reached the core ends as not started, without
touching the memories. That happens when a frame is held at ``m_axis`` by ``m_axis_tready`` low, because the
estimate output keeps its bank until the frame's last beat is accepted. The bound is longer than the 20,000
cycles a frame takes after its block ends.

After a test the memories hold test data. The core then behaves as after its own reset: ``ENABLE`` 1 discards
beats up to the next TLAST, the following line is a first line, and accumulation starts with the line after
it, writing its sums without reading. No test data reaches an estimate.

A core reset during the test stops it at once, and may cut a memory access, which does no harm because the
memories then hold only test data. An APB reset stops the test as soon as the core sees the APB side in reset,
through the status crossing's reset synchronizer. In both cases no result is sent. Each accepted start also
flips a bit that travels with the request, so that a result and a new start merged into one transfer still
begin a new test, and the register file takes a result only after the transfer that carried its start has
completed, so that no result of an earlier test closes a later one.

Outside a test, the controller's registers and the registers beside the selections have their clocks gated
off, hold their reset values, and drive every test enable low. An RTL assertion in each selection checks that
the test's enables are low whenever the test does not own the macros.

Memories
--------

============================== =============================== ======================================
Instance                       Macro                           Contents
============================== =============================== ======================================
``u_fb_bank0``, ``u_fb_bank1`` RM_IHPSG13_1P_512x64_c2_bm_bist previous full-band line
``u_sl_bank0``, ``u_sl_bank1`` RM_IHPSG13_1P_512x64_c2_bm_bist previous sub-look line
``u_acc_ping``, ``u_acc_pong`` RM_IHPSG13_1P_256x64_c2_bm_bist azimuth sums, four words a range block
============================== =============================== ======================================

Every macro sits behind a wrapper (``sram_512x64``, ``sram_256x64``) with ``A_DLY`` tied high, the BIST inputs
low and ``A_BM`` following the write enable, which is the memory test's while the test owns the macro. The 1024x64 macro is withdrawn and is not used.

Clocks and resets
-----------------

The block has two clocks, asynchronous to each other. ``core_clk`` runs everything but the register file, and
``apb_clk`` runs the APB slave, the register file and the APB side of both crossings. Keeping the bus clock
apart lets the core run at the rate its stream needs, as in "Hardware/software interface for high-performance
space computing with FPGA coprocessors" (section 6, flight architecture).

============ ======== ==================== ================ ==========================================
Clock        Port     ``func``             ``scan_shift``   Domain
============ ======== ==================== ================ ==========================================
``core_clk`` ``clk``  115 MHz (8.695 ns)   25 MHz (40 ns)   stream ports, datapath, macros
``apb_clk``  ``pclk`` 50 MHz (20 ns)       25 MHz (40 ns)   APB slave, registers, status shadows
============ ======== ==================== ================ ==========================================

While shifting, both clock ports carry the tester's shift clock under the same clock names. No clock is
generated inside the block and none leaves it.

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each is asserted asynchronously and released
through ``reset_sync`` (``u_core_reset``, ``u_apb_reset``), two flip-flops in its own domain. With ``test_mode``
high the synchronizer's output follows its pin, so a tester controls every reset directly. What a reset of one
domain alone does is given in :doc:`interface`.

Every signal that crosses between the domains passes one of the following.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Module
     - Use
   * - ``sync_bits``
     - Two flip-flops with a reset value. It carries the request, acknowledge and loaded flags of each
       handshake, and each side's view of the other side's reset.
   * - ``reset_sync``
     - Release of ``rst_n`` and ``presetn``, with the ``test_mode`` bypass.
   * - ``pulse_handshake``
     - Four-phase request and acknowledge around data held in the source domain: ``u_config_crossing`` from
       the APB side to the core and ``u_status_crossing`` from the core to the APB side. The held data is
       loaded under a clock gate, has no reset and does not change from request to acknowledge. The
       destination captures it under its own clock gate, at least two destination cycles after the request.
       When a configuration transfer is acknowledged, the register file copies ENABLE and BLOCK_LENGTH from
       the held data into APPLIED, one ``pclk`` cycle before CONFIG_PENDING falls.

The first flip-flop of every synchronizer is named ``stage1``, which the scan stitching and the floorplan check
look for.

Two modes are timed for sign-off. The flow reads the same constraints with no mode set.

============== ============= ============= ================================ ======================================
Mode           ``scan_en``   ``test_mode`` Clocks                           Use
============== ============= ============= ================================ ======================================
``func``       0             0             115 MHz and 50 MHz               operation
``scan_shift`` 1             1             25 MHz on both ports             shifting the chains
flow           free          free          115 MHz and 50 MHz               placement, clock tree, repair, routing
============== ============= ============= ================================ ======================================

With both test controls free, the flow times the scan paths at the functional periods, which is stricter than
shifting at 25 MHz, and it times the reset bypass too. Capture after a shift is not a mode of its own, because
its paths are the functional ones.

Constraints
-----------

The constraints of every mode are in ``flow/dce.sdc``. Sign-off sets ``SIGNOFF_MODE`` to ``func`` or
``scan_shift``. The flow sets nothing and gets the flow mode. The specification's limits stand in
``signoff/dce.limits.toml``, and the budgets of the scan ports and of the shift mode, which this section
derives, in ``signoff/dce.toml``.

Clocks and variation
~~~~~~~~~~~~~~~~~~~~

======================= ======================== ================== ==========================================
Item                    ``func`` and flow        ``scan_shift``     Rule
======================= ======================== ================== ==========================================
``core_clk`` period     8.695 ns                 40 ns
``apb_clk`` period      20 ns                    40 ns
Setup uncertainty       0.261 ns and 0.6 ns      1.2 ns on both     3% of the period
Hold uncertainty        0.05 ns                  0.05 ns
Derates                 0.95 early, 1.05 late    same               cells and nets, every corner
Input driver            ``sg13g2_buf_4``         same               every input
Output load             20 fF                    same               every output
======================= ======================== ================== ==========================================

The clocks are ideal until the tree is built. After clock-tree synthesis the flow sets ``clock_tree_built``,
propagates both clocks and reads the constraints again (``flow/post_cts.tcl``), so that repair works on
budgets that count from the built tree.

Port budgets
~~~~~~~~~~~~

Every budget is the time taken outside the block, and it counts from the mean clock arrival at the block's
registers. The SDC gets its reference from ``at_mean_arrival``, which gives the clock alone before the tree and,
once the tree is built, the clock with a reference pin: the register clock pin nearest the mean arrival at
every corner. Clock gates and macros do not count in the mean. What is left inside is the period less the
budget and the setup uncertainty. Every ``-min`` budget is 0.

.. list-table:: Budgets in ``func`` (ns)
   :header-rows: 1
   :widths: 46 12 10 10 22

   * - Ports
     - Clock
     - Input
     - Output
     - Left inside
   * - ``s_axis_tdata``, ``s_axis_tlast``, ``s_axis_tvalid`` (in), ``s_axis_tready`` (out)
     - ``core_clk``
     - 3.5
     - 3.5
     - 4.934
   * - ``m_axis_tready`` (in), ``m_axis_tdata``, ``m_axis_tlast``, ``m_axis_tvalid`` (out)
     - ``core_clk``
     - 3.9
     - 3.9
     - 4.534
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata`` (in), ``prdata``, ``pready``, ``pslverr`` (out)
     - ``apb_clk``
     - 11.0
     - 11.0
     - 8.4
   * - ``scan_in[6:0]`` (in), ``scan_out[7:0]`` (out)
     - ``core_clk``
     - 3.478
     - 3.478
     - 4.956
   * - ``scan_in[7]``
     - ``apb_clk``
     - 8.0
     -
     - 11.4
   * - ``scan_en``, ``test_mode``
     - ``core_clk``
     - 0
     -
     - constant in both modes
   * - ``rst_n``, ``presetn``
     - own domain
     - 0
     -
     - bounded below

The backward signal of each stream carries the budget of its stream. An APB input and an APB output together
take 11 + 11 + 0.6 = 22.6 ns of the 20 ns period, so no APB output may depend combinationally on an APB input
(DR-12).

The scan ports get 40% of their clock's period each way. They run to the chip's test pins over wiring that the
block cannot see, so the outside gets a fixed share, and the 60% left inside is ample for the wire and buffer
between a port and the first or last flop of its chain. Chain 7 starts with the APB registers, so ``scan_in[7]``
counts on ``apb_clk`` (0.4 x 20 = 8.0 ns), and every chain ends in the core domain, so every ``scan_out`` counts on
``core_clk`` (0.4 x 8.695 = 3.478 ns). The scan ports keep a budget in ``func`` as well, because ``scan_out`` is
then the output of a functional register and ``scan_in`` reaches the scan data pins.

In ``scan_shift`` the scan ports get 0.4 x 40 = 16 ns each way. The functional ports keep their ``func``
budgets in nanoseconds, because the outside delay belongs to the neighbours' registers and wires and does not
grow with the period. They are timed while shifting because the shift clock runs the same registers.

.. list-table:: Budgets in ``scan_shift`` (ns)
   :header-rows: 1
   :widths: 46 12 12 30

   * - Ports
     - Input
     - Output
     - Left inside at 40 ns
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - 16.0
     - 16.0
     - 22.8
   * - Sample stream
     - 3.5
     - 3.5
     - 35.3
   * - Estimate stream
     - 3.9
     - 3.9
     - 34.9
   * - APB
     - 11.0
     - 11.0
     - 27.8

Crossings and resets
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 30 12 12 16

   * - Paths
     - Exception
     - ``func``
     - ``scan_shift``
     - Hold
   * - ``apb_clk`` to ``core_clk``
     - ``set_max_delay -ignore_clock_latency``, one ``core_clk`` period, in ``func`` only
     - 8.695 ns
     - none, timed as one shift clock
     - cut in ``func``; in ``scan_shift`` cut only into the core registers' D pins
   * - ``core_clk`` to ``apb_clk``
     - ``set_max_delay -ignore_clock_latency``, one ``apb_clk`` period, in ``func`` only
     - 20 ns
     - none, timed as one shift clock
     - cut in ``func``, checked in ``scan_shift``
   * - from ``rst_n``
     - ``set_max_delay -ignore_clock_latency``, one ``core_clk`` period
     - 8.695 ns
     - 40 ns
     - cut
   * - from ``presetn``
     - ``set_max_delay -ignore_clock_latency``, one ``apb_clk`` period
     - 20 ns
     - 40 ns
     - cut

Every crossing ends in a synchronizer's first stage or in a register that captures data held under a handshake. The
held data is stable from the request until the acknowledge, and the request reaches the destination through two
flip-flops, so a bound of one destination period on the data keeps every bit settled before the capture that the
synchronized request enables. The same bound keeps the wire to a synchronizer's first stage short. The bound
ignores clock latency because the latencies of two asynchronous trees have no relation to each other. Hold between
unrelated clocks means nothing, so in ``func`` it is cut both ways. In ``scan_shift`` both ports carry the one
shift clock, so the paths between the domains have no bound of their own and are timed with their real edges,
setup and hold, chain 7's passage through its lockup latch included. Only hold from ``apb_clk`` into the core
registers' D pins is cut there, because every flip-flop's SCE is ``scan_en``, held at 1, and D is not captured
while shifting (Scan, below).

Both resets are asserted asynchronously and released through their synchronizer, so only the time the pin
takes to reach its loads is bounded, to one period of its domain, and hold is cut. In ``func`` the loads are
the two synchronizer stages. With ``test_mode`` high they are every flip-flop of the domain.

``scan_en`` and ``test_mode`` are held by case analysis, at 0 in ``func`` and at 1 in ``scan_shift``. Their
input delay of 0 only keeps them constrained in the flow. No clock groups, setup false paths or
multicycle paths are used, and each exception carries its reason in the SDC.

Floorplan
---------

Figures of the run name the report or log they come from. Reports are in
``build/flow/reports/ihp-sg13g2/dce/base/`` and logs in ``build/flow/logs/ihp-sg13g2/dce/base/``. Results
(``.odb``, ``.tcl``) are in ``build/flow/results/ihp-sg13g2/dce/base/``.

Outline
~~~~~~~

The outline is derived from the frozen netlist by ``scripts/outline.tcl`` (``make outline``), which writes
``flow/outline.mk``. It prices every cell in ``synth_stat.txt`` at its slow-corner Liberty area, leaves out the
synthesis buffers (the floorplan removes them), adds the growth of every flip-flop into its scan twin, adds one
tie cell for each pin that synthesis ties to a constant (the floorplan splits the shared tie cells), adds the
macros, and divides by the 52% starting utilization. The width is ``sqrt(1.5 x area)`` rounded to the 0.48 um
site, and the height is the width over 1.5 rounded to the 3.78 um row, so the long side is south and the ratio
is 1.5:1 within one row. The die, which is the abstract's size and what the chip sees, is 1.5:1 within one
site. It adds 11.34 um (three rows) at the bottom and top, and at each side the whole number of sites that
brings its width nearest to 1.5 times its height, 16.32 um (34 sites). Its area, 2,716,121 um2, is held to the
goal ``die_area_um2`` of at most 2,716,300 um2.

.. list-table:: Outline of the frozen netlist (run4, whose synthesis equals that of run1)
   :header-rows: 1
   :widths: 50 26 24

   * - Quantity
     - Figure
     - From
   * - Logic cells, buffers and ties aside
     - 30,559
     - ``signoff`` size check
   * - Flip-flops replaced by scan flip-flops
     - 4,900
     - ``2_1_floorplan.log`` (FLW-0903)
   * - Cells after scan replacement, with 4,260 tie cells
     - 0.580 mm2
     - ``make outline``
   * - Synthesis buffers, left out
     - 0.068 mm2
     - ``make outline``
   * - Macros, 4 x 150,102 + 2 x 93,181 um2
     - 0.787 mm2
     - macro Liberty
   * - Core at 52%
     - 1985.76 by 1323.00 um, 2.6272 mm2
     - ``2_1_floorplan.log`` (IFP-0101, IFP-0102)
   * - Die
     - 2018.40 by 1345.68 um, 2,716,121 um2
     - ``2_1_floorplan.log`` (IFP-0100)
   * - Starting utilization, after scan replacement, tie cells and the power grid
     - 52% (1,372,965 um2)
     - ``2_4_floorplan_pdn.log``
   * - Utilization after detailed placement
     - 53.5%
     - ``check_floorplan.log``

The floorplan inserts 5,080 tie cells (RSZ-0042), 820 more than the script counts, because synthesis buffers
behind a tie cell are removed first and their loads are then tied one by one. They add 0.0045 mm2, or 0.2
points of utilization. Timing repair at placement adds the rest of the growth to 53.5%.

Macro rows
~~~~~~~~~~

The six macros stand in two columns and three rows. The two banks of each line buffer face each other across
channel X at the same x, so bit ``k`` of both banks sits at one x with the bank select and the capture register
between them.

.. list-table:: Rows from north to south (``2_2_floorplan_macro.log``, MPL-0035 and FLW-0916)
   :header-rows: 1
   :widths: 12 20 20 20 12 16

   * - Row
     - y (um)
     - West column
     - East column
     - Orientation
     - Pins face
   * - A
     - 1143.00 to 1334.34
     - ``u_fb_bank0``
     - ``u_sl_bank0``
     - R0
     - south, into channel X
   * - Channel X
     - 793.00 to 1143.00
     - full-band capture, bank select, correlator, range accumulators
     - sub-look capture, bank select, correlator, range accumulators
     -
     -
   * - B
     - 601.66 to 793.00
     - ``u_fb_bank1``
     - ``u_sl_bank1``
     - MX
     - north, into channel X
   * - C
     - 462.88 to 581.66
     - ``u_acc_ping``
     - ``u_acc_pong``
     - R0
     - south, into the south band
   * - South band
     - 11.34 to 462.88
     - standard cells
     - standard cells
     -
     -

The south band holds the azimuth accumulator, the phase and fit units, and the sample input and estimate
output near their pins at the south-west corner.

Row A lies against the north edge of the core (1334.34 - 191.34 = 1143.00). Channel X is 350 um
(``DCE_CHANNEL_X``), so row B starts at 1143.00 - 350 - 191.34 = 601.66. Row C stands one 20 um halo below B
(601.66 - 20 - 118.78 = 462.88), back to back with it, and the south band takes the remaining 451.54 um. No macro
lies against the south edge, so the pin field and the stream buses keep Metal2 to Metal5 there. Channel X is a
set value, checked against the placement density map in the run record (DR-13).

Columns and spine
~~~~~~~~~~~~~~~~~

The column gap is set to 50 um (``DCE_COLUMN_GAP``) and snapped to the site grid, which gives 50.40 um on the
west and 50.24 um on the east (FLW-0913), inside the 40 to 60 um of the plan. The west column spans x = 66.72
to 851.20 um and the east column x = 1167.36 to 1951.84 um (run4). The spine is what the outline leaves between them:

   1985.76 - 2 x 784.48 - 50.40 - 50.24 = 316.16 um

``flow/macros.tcl`` stops below 200 um and ``scripts/check_floorplan.tcl`` fails there. The north pin field
needs 244.80 um (below), which leaves 71.36 um of the spine free.

Halos and blockages
~~~~~~~~~~~~~~~~~~~

Rows end 20 um (``DCE_HALO``) from every macro, so no cell sits against a macro's pins. The cut turns 350 rows
into 660 (``2_3_floorplan_tapcell.log``, ODB-0303). Soft blockages keep cells out of both column gaps beside the
macros and 20 um past them:

- beside row A, from 20 um below it to the north edge,
- beside rows B and C, from 20 um below row C to 20 um above row B.

The gaps carry the sample bus up to channel X and the macros' side wiring. Beside channel X and the south band
they stay open. The macro power grid keeps a further 2 um halo.

Multiplier fence
~~~~~~~~~~~~~~~~

The full-band correlator's multiplier is held in channel X by an inclusive placement region
(``flow/fences.tcl``). Its members are every register whose name matches ``DCE_FENCE_REGISTERS``
(``u_fb_correlator.g_lane*``: the operand, carry-save tree and output registers) and every gate in their data
cones back to the next register. The region spans x = 100.8 to 800.6 um and y = 850.5 to 1084.9 um, which is
the middle 240 um of channel X snapped to the rows and sites. Its members fill 34% of it, below the 45% that the
script allows (``DCE_FENCE_DENSITY``). Other cells may also be placed inside.

Without the fence, the memory-test netlist's placement split the carry-save tree across the west macro column
(run8: 1,728 tree gates in channel X and 1,957 in the south band). Tree nets and the tree's clock leaves then
crossed the column round its east end, because signals have no vertical layer over the macros. Setup at the
slow corner missed by 0.428 ns on the tree registers, and their clock arrived 0.45 ns after the median.
With the fence, the tree stays in channel X, and its products leave the channel by the spine.

Pins
~~~~

Every signal pin is on Metal2, 0.2 um wide and 1.0 um deep, placed by ``flow/pins.tcl`` in a fixed order from
west to east. The streams are on the south edge, eight tracks (3.84 um) apart from the west corner. The rest
are on the north edge, five tracks (2.40 um) apart and centred on the spine. The positions below are the pin
centres in the pin-order view ``dce_pins.txt`` that ``make views`` writes from the final database of run4.

.. include:: pin_positions.inc

The 102 south pins take 101 x 3.84 = 387.84 um, under the west column gap and the west part of the south band.
The 103 north pins take 102 x 2.40 = 244.80 um and leave 35.84 um and 35.52 um of the 316.16 um spine. A spine
narrower than the field stops ``flow/pins.tcl`` (FLW-0921).

Routing layers
~~~~~~~~~~~~~~

Signals route on Metal2 to Metal5, and from global routing on the clock nets route on Metal2 to TopMetal1
(``DCE_CLOCK_TOP_LAYER`` in ``flow/config.mk``, set in ``flow/global_route.tcl``). TopMetal1 is the one vertical
layer above the SRAMs, so a clock wire between registers on either side of a macro column crosses the column
there, straight, as the tree's placement estimate draws it, instead of round the column's end. Routed round it,
run6's clock wires across the column of ``u_acc_ping`` and ``u_fb_bank1`` extracted at up to four times their
estimate and left the slow-corner skew at 0.484 ns; with the clock range at TopMetal1, trial t17a gave 0.363 ns
(``runs/tree_trials_1_1.rst``). The global router does not hold signal nets to their range once the clock range
is wider, so some signal nets reach TopMetal1 too, and the detailed router, which takes its layers from the
signal range, is opened to TopMetal1 before detailed routing (``flow/pre_detail_route.tcl``) and in the ECO.
TopMetal1 otherwise carries the supply straps, and the block draws nothing on TopMetal2.
``scripts/check_floorplan.tcl`` checks the placed database's signal range, Metal2 to Metal5, and TopMetal2.

Global routing keeps part of each layer free for the detailed router: 65% of Metal2 for pin access, 40% of
Metal3 and 15% of Metal4 and Metal5 (``flow/global_route.tcl``). Metal3 kept 50% up to release 1.1. With the
memory test's selections in front of the azimuth-sum macros, the horizontal tracks under the Metal5 straps
there ran short by one to three after global routing's repair buffers (run8a), and 40% cleared that on the
same tree (trial t20).

Signal routing is barred from Metal4 over the macros by an obstruction the size of each macro, made at global
routing (``flow/global_route.tcl``). The SRAMs run their supply pins upright on Metal4 and leave gaps between
them, and in run8b the router took those gaps for nets crossing the west macro column and could not clear the
shorts against the supply pins and the Metal5 macro grid (``runs/run8b.rst``). Such nets cross on TopMetal1.
The macros' signal pins are on Metal2 at their edges, outside the obstruction's reach for pin access.

TopMetal1's tracks are laid at 3.28 um (``flow/tracks.tcl``), its minimum width and spacing of 1.64 um each,
not at the layer's pitch of 2.28 um, on which two neighbouring wires break the spacing rule. On the 2.28 um
tracks the global router counted about 44% more room than the layer has, and where run8c's crossing nets packed
the west macro column the detailed router stalled at about 750 TopMetal1 faults (``runs/run8c.rst``). On the
3.28 um tracks the global router puts far fewer nets on TopMetal1 (demand 333 against 10,551 routing cells in
run8c), and the crossing nets go round the columns on Metal2 to Metal5.

Antenna diodes
~~~~~~~~~~~~~~

Every SRAM input, and every cell input that an SRAM output drives, has an ``sg13g2_antennanp`` of its own beside
it (``flow/macro_diodes.tcl``). ``check_antennas``, in the flow and in sign-off, sees an SRAM only through its
abstract, and passes nets that break the kit's cumulative ratio in the GDS, where the wire and gates inside the
macro count. The kit's own antenna deck passes most of them too, because it counts a driver's diffusion as
soon as any metal joins it, even one above the layer being judged. Measured with a driver or diode counted
only from the metal that joins it, three nets of the layout without these diodes broke the ratio of 200 at
an SRAM address pin, at 239 to 248 on Metal4. The diode, joined to the pin by a short wire on a low layer,
protects the net from the first metal on.

The diodes go in before global routing, after the clock tree, one to each such pin: for an SRAM pin in the
first rows beyond the 20 um halo across from the pin, for a gate at the gate. They are legalised with every
other cell held in place. The repair after global routing and the ECO can split a net from its diode: each
runs the same procedure again, which keeps a pin's diode while it lies on the pin's net within reach and adds
one where it does not. The flow stops if a diode lands more than ``DCE_DIODE_REACH`` (15 um) from its gate
or more than ``DCE_DIODE_MACRO_REACH`` (35 um) beyond the halo from its SRAM pin (``flow/config.mk``): the
rows in front of the address and control pins are full, and the nearest free sites there lie up to 30 um
beyond the halo.

In run14 (``runs/run14.rst``) the procedure placed 2,085 diodes before global routing, 1,700 at SRAM pins and
385 at gates, the farthest 50.0 um from its SRAM pin (30 um beyond the halo) and 13.6 um from its gate; 38
more after the repair that follows global routing and 30 more in the ECO. The hand-off layout holds 2,226
``sg13g2_antennanp``: these 2,153 and 73 that ``repair_antennas`` placed (46 after global routing, 25 in
detailed routing, 2 in the ECO). The deck that counts a driver or diode only from the metal that joins it
found no net over any ratio of the kit in run14's GDS.

Power grid
----------

The block owns Metal1 to Metal5 and TopMetal1. TopMetal2 belongs to the chip's grid. ``flow/pdn.tcl`` builds
the grid as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Layer
     - Use
   * - Metal1
     - Follow-pin rails, 0.44 um wide, on every row.
   * - Metal4
     - Vertical straps, 2.2 um wide, a VDD and VSS pair every 25.2 um, the two nets 12.6 um apart, over the
       standard-cell area and cut at the macros. The first VSS strap is centred 4.2 um in from the west edge
       of the core. This puts a VSS strap 6.1 um inside the west end of the spine's rows and a VDD strap
       5.3 um inside their east end, and every Metal4 strap at least 3.2 um off the centre of a TopMetal1
       strap. A via stack joins every rail of the strap's net.
   * - Metal5
     - Horizontal straps, 4.0 um wide, a VDD and VSS pair every 50.4 um, over the standard-cell area and cut at
       the macros. The first VSS strap is centred 11.97 um above the south edge of the core. A rail's via
       stack to TopMetal1 leaves a Metal5 pad 0.62 um tall on the rail, and at this offset every such pad
       overlaps a strap or stands at least 0.84 um from one, where the kit asks 0.24 um beside a line wider
       than 0.39 um (M5.e). Over each macro, straps 2.0 um wide at a 20 um pitch cross the macro's Metal4
       ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins. Both kinds are tied down to Metal4 and up to TopMetal1.
   * - TopMetal1
     - Vertical straps, 2.2 um wide, a VDD and VSS pair every 75.6 um (20 rows), the two nets 37.8 um apart.
       The first VSS strap is centred 13.6 um in from the west edge of the core. Each strap runs the full
       height of the die and is a supply pin. A via stack joins every rail of its net.

``VDDARRAY!`` joins ``VDD``. There is no ring. The via arrays are the largest that each crossing holds, and the
floorplan database (``2_4_floorplan_pdn.odb``) has them as follows.

.. list-table:: Via arrays of the grid
   :header-rows: 1
   :widths: 34 40 26

   * - Crossing
     - Cuts
     - Resistance
   * - Metal1 rail to Metal4 strap
     - 5 on each of Via1, Via2 and Via3 (1 by 5)
     - 12 ohm
   * - Metal1 rail to TopMetal1 strap
     - 5 on each of Via1 to Via4, 2 on TopVia1
     - 18 ohm
   * - Metal4 strap to Metal5 strap
     - 32 on Via4 (8 by 4)
     - 0.63 ohm
   * - Metal5 strap to TopMetal1 strap
     - 8 on TopVia1 (4 by 2)
     - 0.5 ohm

Resistances are those of the PDK's technology LEF (``sg13g2_tech.lef``), which the flow's IR analysis and
sign-off use: 0.135 ohm/sq on Metal1, 0.103 ohm/sq on Metal2 to Metal5, 0.021 ohm/sq on TopMetal1 and
0.0145 ohm/sq on TopMetal2, 20 ohm a cut on Via1 to Via4, 4 ohm on TopVia1 and 2.2 ohm on TopVia2.

IR-drop budget
~~~~~~~~~~~~~~

Static IR drop is limited to 3% of 1.2 V from the chip's pads to a cell on each of VDD and VSS. The drop of the
chip's TopMetal2 grid and that of the block's grid add, so the block takes 2% (24 mV) on each rail, fed at its
TopMetal1 pins, and the chip keeps 1% (12 mV) for its straps and pads (:doc:`integration`, Supplies). The
block's share holds at the flow's default activity as well as at the workload.

The grid is sized from local current, not from the block's mean. ``scripts/grid_current.tcl`` takes the power
of every instance on run4's routed layout at the slow corner with its extracted parasitics, once with the
flow's default activity, as its final report computes it, and once from the sign-off power table of the
workload. It then finds the 50 by 50 um window of standard cells that draws most, and the 50 um of one rail
that carries most. A rail carries the cells of the rows on both sides of it.

.. list-table:: Local current of run4 (``scripts/grid_current.tcl``)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Default activity
     - Workload
   * - Block current, macros included
     - 130.2 mA (157 mW)
     - 46.4 mA
   * - Worst 50 by 50 um window
     - 2.42 mA, south band at the east edge (x 1945 to 1995, y 270 to 320 um)
     - 0.34 mA, spine between rows B and C (x 875 to 925, y 560 to 610 um)
   * - Worst 50 um of one rail
     - 0.589 mA (11.8 uA/um)
     - 0.166 mA (3.3 uA/um)

The worst case is a cell at the end of the worst rail, 25.2 um past the last Metal4 strap of its net (one
strap pitch), with the worst window's current density (0.97 uA/um2 at the default activity) everywhere
around it. Its current passes the rail, the stack to Metal4, the Metal4 strap to the nearest Metal5 strap of
its net, the Via4 array, the Metal5 strap to the nearest TopMetal1 strap, and the TopVia1 array. The TopMetal1
straps are the pins, and the via stacks from the rails straight up to TopMetal1 are left out, which adds
margin.

.. list-table:: Worst drop of each part of the grid, on either rail
   :header-rows: 1
   :widths: 46 18 18 18

   * - Part
     - Default
     - Workload
     - Share of 24 mV (default)
   * - Metal1 rail, 0.31 ohm/um, 25.2 um to the stack (j r L^2 / 2)
     - 1.15 mV
     - 0.32 mV
     - 5%
   * - Stack to Metal4, 12 ohm, current of 37.8 um of rail
     - 5.34 mV
     - 1.51 mV
     - 22%
   * - Metal4 strap, 0.047 ohm/um, fed every 50.4 um from both sides
     - 0.36 mV
     - 0.05 mV
     - 2%
   * - Via4 array, 0.63 ohm, 25.2 by 50.4 um of cells
     - 0.77 mV
     - 0.11 mV
     - 3%
   * - Metal5 strap, 0.026 ohm/um, fed every 75.6 um from both sides
     - 0.90 mV
     - 0.13 mV
     - 4%
   * - TopVia1 array, 0.5 ohm, 50.4 by 75.6 um of cells
     - 1.84 mV
     - 0.26 mV
     - 8%
   * - Total
     - 10.4 mV
     - 2.4 mV
     - 43%

The stack from the rail to Metal4 takes most of the drop, because the 0.44 um rail holds a single row of
cuts. The Metal4 pitch is set by it: at 37.8 um the stack alone would take 8 mV at a rail end. Wider or denser
TopMetal1 over the spine is not needed, since the TopVia1 arrays under the Metal5 straps take 8% of the
budget.

At the typical corner the same activity draws 161.7 mA instead of 130.2 mA, and the total grows in proportion
to 12.9 mV (54%).

The same steps explain run4's grid, whose rails went straight to the TopMetal1 straps through the 18 ohm stack
with nothing between. At mid-span between two straps of a net the worst rail drops 18.6 mV, most of it in the
stack, which carries the current of 75.6 um of rail. At the east edge of the core the rows run 44.4 um past
the last VDD strap, and there the steps give 21 mV where the flow's report found 25.5 mV. Its 42.6 mV on VSS
in the spine (x 873, y 699 um) lies on two rails that start 20 um from a row B macro and reach their first VSS
stack 65 um further east. The cells there draw little and the steps give under 5 mV. The analysis builds
those rails from the rail and the cells' own Metal1 pin shapes, and it resolves the rail there with far more
resistance than its sheet value, so that 0.4 mA into the stack drops some 40 mV. The drop at such a rail end
grows with the current that runs along the rail to its first stack, so the Metal4 offset puts a stack of each
net near the ends of the spine's rows.

Measured drop
~~~~~~~~~~~~~

The flow's IR analysis (``analyze_power_grid`` at the slow corner, as the final report runs it, with placement
parasitics) was run with the default activity and with the workload's activity from sign-off, which it takes
by net name. Each database was also analysed with release 1.0's grid, built again on it.

.. list-table:: Worst static drop on VDD and VSS, fed at the TopMetal1 pins
   :header-rows: 1
   :widths: 34 18 16 16 16

   * - Database
     - Grid
     - Default VDD
     - Default VSS
     - Workload VDD / VSS
   * - run4 after the tree (157 mW, workload 44.5 mW)
     - release 1.0
     - 26.5 mV
     - 42.7 mV
     - 2.8 / 4.3 mV
   * - the same
     - this grid
     - 3.3 mV
     - 4.9 mV
     - 0.6 / 0.5 mV
   * - this grid's block at global route (142 mW, workload 43.5 mW)
     - release 1.0
     - 12.4 mV
     - 42.5 mV
     - 3.1 / 10.2 mV
   * - the same
     - this grid
     - 5.5 mV
     - 2.4 mV
     - 1.3 / 1.0 mV

Routed, with extracted parasitics, the same block gives 5.96 mV (0.50%) on VDD and 2.51 mV (0.21%) on VSS in
the flow's final report at its default activity (143 mW), against run4's 2.12% and 3.55%. At global route the
worst figures with this grid lie at the west end of the spine's rows, where release 1.0's grid had its worst
VSS figures too. Every figure stays under a third of the block's 2%.

Routing tracks
~~~~~~~~~~~~~~

A Metal4 strap with its spacing takes 6 of the 0.48 um tracks, so the pairs take 12 of every 52.5 tracks
(23%) over the standard-cell area. A Metal5 strap takes 11 of the 0.42 um tracks, so the pairs take 22 of
every 120 (18%). Over the macros, Metal4 was never free and the Metal5 straps are those of release 1.0. The
table counts, across each region, the tracks that cross a cut line, those that the new straps take, and the
most global routes that cross any such line (route guides on 7.2 um routing cells), for run4 and for the
block with this grid.

.. list-table:: Metal4 and Metal5 tracks against global-route demand
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Region and layer
     - Tracks
     - Straps take
     - Demand, run4
     - Demand, this grid
   * - South pin field, Metal4 (x 16 to 420 um)
     - 841
     - 184
     - 62
     - 82
   * - South pin field, Metal5 (y 11 to 100 um)
     - 211
     - 40
     - 15
     - 16
   * - Channel X, Metal4 (x 16 to 2002 um)
     - 4,136
     - 908
     - 443
     - 515
   * - Channel X, Metal5 (y 813 to 1123 um)
     - 738
     - 132
     - 138
     - 166
   * - Spine beside rows B and C, Metal4 (x 871 to 1147 um)
     - 575
     - 126
     - 242
     - 274
   * - Spine beside rows B and C, Metal5 (y 443 to 813 um)
     - 880
     - 165
     - 52
     - 75
   * - South band, Metal4 (x 16 to 2002 um)
     - 4,136
     - 908
     - 648
     - 754
   * - South band, Metal5 (y 11 to 443 um)
     - 1,027
     - 187
     - 406
     - 419

The pin field's wide buses leave the south edge on Metal2 and Metal3 and use little of Metal4 and Metal5, so
the straps can cross it. In every region the demand stays well inside the tracks that the straps leave. The
via stacks from the rails to Metal4 also leave Metal2 pads at every crossing, which take a fifth of the
Metal2 tracks. Global routing has no overflow on any layer. Metal2 is 46.5% used, Metal4 18.8% and Metal5
15.3%, against 43.6%, 12.7% and 11.6% in run4.

Decoupling cells
~~~~~~~~~~~~~~~~

Decap does not change static drop and is not counted in the budget above. It is placed for the supply noise
of the clock buffers and the macros' pin rows by ``flow/decap.tcl``, which runs before the fill cells, once
the block is routed, and takes no room from placement or repair. ``sg13g2_decap_8`` and then
``sg13g2_decap_4`` fill the free sites within 10 um of every buffer and inverter of the clock trees, and those
of the two rows (8 um) in front of each macro's signal pins. Each decap cell is locked, so the ECO's
``remove_fillers`` keeps it. In run7, 17,173 decap cells (run6: 17,253) stand beside the clock buffers and inverters
and the six pin rows, and all of them remain on the hand-off layout after the ECO (``remove_fillers``,
legalization, fill). Their leakage at the typical corner is 0.4 nW for
``sg13g2_decap_4`` and 0.8 nW for ``sg13g2_decap_8``, under 14 uW in all.

Clock tree
----------

``clk`` enters at x = 1006.56 um on the north edge, in the spine. From release 1.3 the core clock is carried by
a designed trunk of ``sg13g2_buf_16`` from the pin to eight taps where the registers are, and the flow's
clock-tree synthesis builds only the local trees below the taps and below the clock gates
(``flow/clock_trunk.tcl``). Clock gating is written into the RTL through ``clock_gate``: 83 gates with release
1.2's memory test, 74 on ``core_clk`` and 9 on ``apb_clk``, each with its test enable on ``scan_en``. The
sub-look correlator has one operand gate per lane, because its lanes are placed 530 um apart and a shared gate
set the latest arrivals of release 1.0. Only 228 register sinks (202 on ``core_clk``, 26 on ``apb_clk``) hang
on the ungated clock nets, so about 95% of the 5,129 flip-flops are gated. The Liberty's fanout limit of 8 binds
every clock driver, trunk nodes included, and the leaves have at most eight sinks (``CTS_CLUSTER_SIZE``).

Each gate is placed beside the register nearest the middle of its registers before the tree is built
(``flow/pre_cts.tcl``), so its tree starts where its registers are. After the tree is built
(``flow/post_cts.tcl``), every gated tree's root buffer more than 50 um from its gate is moved back beside it,
because the legalizer pushes a root that falls inside a macro row up to 380 um away.

Repeater distance
~~~~~~~~~~~~~~~~~

The distance between clock buffers comes from a buffer's drive into the wire of the layer it runs on, at the
slow corner, against the tree's slew aim of 0.08 ns (``DCE_CLOCK_TREE_SLEW``). ``make repeater-distance``
(``scripts/repeater_distance.tcl``) times one buffer driving a length of wire into an ``sg13g2_buf_16``, with the
wire as a pi model and an Elmore delay at the layer's resistance and capacitance per um and the capacitance 12%
over nominal, as sign-off times the slow corner. TopMetal1 at its default 1.64 um width has 0.0128 ohm/um and
0.111 fF/um to the substrate (the technology LEF's 0.021 ohm a square, 5.64e-6 pF/um2 and 5.08e-5 pF/um of each
edge); Metal5 at 0.20 um has 0.515 ohm/um and 0.089 fF/um; the platform's clock wire, which the tree stage's
placement estimate uses for every clock net, has 2.486 ohm/um and 0.145 fF/um, close to Metal2
(``runs/excerpts/repeater-distance.txt``):

.. list-table:: Longest wire within 0.08 ns of slew at the far buffer's input, slow corner
   :header-rows: 1
   :widths: 28 24 24 24

   * - Wire
     - ``sg13g2_buf_16``
     - ``sg13g2_buf_8``
     - ``sg13g2_buf_4``
   * - TopMetal1 (trunk, upright)
     - 1,200 um (0.136 ns a stage)
     - 600 um
     - 200 um
   * - Metal5 (trunk, across)
     - 1,000 um (0.137 ns)
     - 600 um
     - 300 um
   * - platform clock wire (local trees)
     - 400 um
     - 300 um (0.130 ns)
     - 200 um

The table is read at 100 um steps. The trunk's stages are therefore kept within 1,000 um of wire a stage, and
the local trees are repeated at 290 um (``CTS_BUF_DISTANCE``, inside the 300 um of ``sg13g2_buf_8``, the branch
size the tree's sizing picks most), against the stock 100 um of earlier releases.

Trunk and taps
~~~~~~~~~~~~~~

The taps stand in the placement regions between the macros, where the register clusters of run10's placement
are (its ``3_place.odb``, which the rebuild from this release's first commit reproduces byte for byte). The 74
core clock gates, each at the middle of its registers, and the 202 ungated registers lie in three bands: channel
X (y 793 to 1,143 um), the spine between the macro columns (x 851 to 1,167 um), and the south band (y under
462 um). The trunk (``DCE_TRUNK`` in ``flow/config.mk``) has a root ``R`` beside the pin, five junctions and
eight taps, each an ``sg13g2_buf_16`` placed at its position and fixed before the tree is built:

.. list-table:: Trunk nodes (um) and the sinks that hang from each tap
   :header-rows: 1
   :widths: 14 22 22 42

   * - Node
     - position
     - fed by
     - sinks (clock gates and ungated registers)
   * - ``R``
     - 1006, 1318
     - ``clk`` pin
     - junctions ``JXW``, ``JXE``, ``JSW``, ``JSE``, ``JSO`` (938 um upright on TopMetal1)
   * - ``JXW``, ``JXE``
     - 1006, 960
     - ``R``
     - taps ``XW``; ``XE`` and ``XC`` (556 and 564 um across on Metal5)
   * - ``JSW``, ``JSE``, ``JSO``
     - 1006, 380
     - ``R``
     - taps ``SW``; ``SE``, ``SC`` and ``MS``; ``SO`` (556 um; 544 um across and 420 um upright; 708 um
       across)
   * - ``XW``
     - 450, 846
     - ``JXW``
     - 11 in channel X west, the fenced multiplier's three gates among them
   * - ``XC``
     - 1006, 940
     - ``JXE``
     - 67 in channel X at the spine and north of it
   * - ``XE``
     - 1550, 960
     - ``JXE``
     - 7 in channel X east
   * - ``MS``
     - 1006, 650
     - ``JSE``
     - 42 in the spine between the macro rows
   * - ``SW``, ``SC``, ``SE``
     - 450, 230; 1006, 230; 1550, 250
     - ``JSW``; ``JSE``; ``JSE``
     - 41, 85 and 22 in the south band
   * - ``SO``
     - 1714, 408
     - ``JSO``
     - the sub-look correlator's two operand gates

The nodes go in at the tree stage, on the placed database, and the legalizer moves the cells in their way aside
(``flow/pre_cts.tcl``); they are not placed before global placement, so the placer does not build around them,
and the placement stays run10's. A sink hangs from the nearest tap of its own band (``DCE_TRUNK_TAPS``, split at
y 793 and 462 um). Every tap is
three ``sg13g2_buf_16`` stages from the pin, the fence tap ``XW`` included, whose subtree is among the deepest;
the balancing then puts delay in front of the junctions and taps whose subtrees end early (run11: 13 buffers in
7 chains, ``runs/excerpts/delay-chains-run10-run11.txt``), which makes each tap's trunk delay the target less its
deepest subtree (DR-37). ``XW`` was asked for at y 960 um, the fence's middle row; the fence region takes only
its own cells, so the tap stands at its south edge, y 846 um. The trunk's own nets are left out of the tree
builder's list (``CTS_ARGS`` with ``-clk_nets``), which would buffer them again, and the repeaters that the
macro branch's repair puts on them are taken off again (``flow/macro_clock.tcl``); the taps' nets, every gate's
net and the ``apb_clk`` net are on the list.

The tree stage times the trunk on the layers it is routed on (DR-39). After each placement estimate,
``flow/trunk_parasitics.tcl`` puts a pi model and an Elmore delay to each load on every net that the root or a
junction drives, at every corner, from an RC tree of its wire: a spine upright from the driver over its loads'
rows at the TopMetal1 values and a branch across to each load at the Metal5 values. The taps' nets are local
and keep the placement estimate. A SPEF of the trunk's nets read over the estimate was tried first: with two
corners loaded, ``read_spef`` (with ``-increment`` too) dropped every other net's estimate, so that the
``apb_clk`` arrivals moved and setup slack rose from 0.15 to 2.01 ns on trial t40's tree. With the pi models,
setup slack and the ``apb_clk`` arrivals stay as the plain estimate gives them, and the trunk reads
0.210 ns at the root's output, 0.34 ns at the junctions' outputs and 0.45 to 0.49 ns at the taps' outputs at the
slow corner, with 0.04 to 0.06 ns of slew (trial t41, ``make tap-depths``); on the platform's clock wire values
the same trunk read 0.19 ns more at the junctions and up to 0.7 ns more at the south taps (trial t40).

The router does not hold the trunk to those layers. In run11 the root's net ran 561 um on TopMetal1 and 384 um on
Metal4 upright, the junctions' nets ran across on Metal5 (498 to 541 um each) except ``JXE``'s, which went on
Metal3 (541 um), and the south junctions' upright runs went on Metal4. On the extracted routed base the trunk
nodes' inputs read 0.07 to 0.09 ns later than the tree stage's estimate at the junctions and 0.09 to 0.14 ns later
at the taps, at the slow corner (the junctions' and taps' inputs carry the balancing chains in front of them), and
the registers' late arrival 0.158 ns later in the mean (2.637 against 2.479 ns; ``runs/excerpts/trunk-
run11.txt``). Routing the trunk first, or a rule that holds it to TopMetal1 and Metal5, is not done in this
release.

Local trees
~~~~~~~~~~~

The tree builder builds below each tap and each gate (``CTS_ARGS`` with ``-clk_nets``): the taps' nets, the 83
gates' nets and the ``apb_clk`` net. Its buffers are then resized, deepest first, to the smallest drive whose
loads keep their slew at the slow corner: ``sg13g2_buf_2`` to ``sg13g2_buf_16`` at 0.15 ns for the leaves that
drive register clock pins, and ``sg13g2_buf_4`` to ``sg13g2_buf_16`` at 0.12 ns for the branches
(``flow/clock_tree.tcl``), against ``sg13g2_buf_4`` at 0.10 ns and ``sg13g2_buf_8`` at 0.08 ns in release 1.2.
Before the sizing, every clock driver over the Liberty's fanout limit of 8 has its loads split by bisection along
the longer side of their extent into groups of at most eight, each under an ``sg13g2_buf_8`` at its middle
(``flow/clock_fanout.tcl``, ``DCE_CLOCK_FANOUT``). At 290 um between buffers the tree builder made the roots of
26 gated subtrees drive 16 to 32 leaf buffers directly, and run11's sign-off failed on them (``electrical``,
fanout; ``runs/run11.rst``). Trial t50 split those 26 nets with 56 buffers, left no clock driver over eight
loads, and kept the skew (0.331 ns after the tree against t49's 0.341 ns) and the mean (2.363 against 2.361 ns)
for 0.04 mW more in the tree-stage estimate.
The registers' clock-pin power is flat up to about 0.3 ns of input slew at the typical corner, sign-off allows
150 ps there, and the ECO sizes up any driver of registers over 0.22 ns at the slow corner. With the smaller
cells the tree's buffers took 6.3 mW at the tree stage in place of 7.7 mW (trials t41 and t49,
``runs/trials_1_3.rst``). The trunk's nodes keep their size.

The tree builder balances each gate as one sink with latency buffers of its own, on its delay model. Those
buffers are removed. The tree is then balanced from the registers up on measured arrivals at the slow corner:
below every tree cell, each branch (a buffer, a gate, a trunk node, or the registers on the cell's own net) is
brought to its latest sibling's mean arrival by a chain of buffers at the branch's input, one for each 0.13 ns
short. The chain of a branch made of registers stands beside the net's driver, so the registers' wires keep
their length. Its last buffer, which drives those wires, is an ``sg13g2_buf_2``, and every other buffer of a
chain drives one pin beside it and is an ``sg13g2_buf_1`` (``DCE_CLOCK_CHAIN_BUFFER``). Each subtree is balanced
before its parent compares it with its siblings, so the delay goes in once, at the highest point that covers
the imbalance: in front of a whole tap where the tap is early as a whole, in front of a gate where its subtree
is, and inside a gated subtree where the tree builder's own branches differ. That is each tap's trunk delay of
DR-37, the target less the deepest subtree below the tap, built from the same chains.

The target is fixed in the first of five passes at the latest register's arrival as the tree builder left it
(``DCE_CLOCK_TARGET_PERCENTILE`` 100), and no branch is raised past it. In release 1.2 every pass raised the
branches to the latest one again, and chains that came out a little long raised that latest from pass to pass:
on the trunk's tree that took the mean from 2.228 ns before the first pass to 2.590 ns after the fifth (trial
t41). What the floor for the macros' advance (``DCE_CLOCK_MEAN_FLOOR``, 2.1 ns) asks beyond the target goes in
once, as a chain at the input of the trunk's root. In two rounds, a leaf driver that still ends more than 35 ps
from the clock's mean then goes one size down or up, delay buffers included, and a leaf driver that its slew
keeps from shrinking and that is still early by half a stage or more gets the missing stages at its input
(``flow/clock_branches.tcl``).

The subtrees below the taps range from 0.79 ns at the slow corner (ungated registers on their tap) to 2.31 ns,
with a mean of 1.52 ns, before balancing (t41, ``runs/excerpts/tap-depths-t41.txt``). The deepest are the
fenced multiplier's tree and operand gates, 1.06 and 1.03 ns below the gate, on the fence tap ``XW``; the
splitter's delay gate, 383 registers and 0.93 ns; and the sub-look correlator's two operand gates, whose clock
arrived 0.3 ns after the other gates of the south-east tap. Those two hang from a tap of their own, ``SO``, on a
junction of its own, which took their latest register from 2.82 to 2.47 ns before balancing (t45 against t48).

The ECO trims the tree once more on the extracted wires (``flow/clock_trim.tcl``), as in release 1.2, because a
chain of ``sg13g2_buf_1`` delay buffers routes slower than its placement estimate, by 0.01 to 0.02 ns a stage at
the slow corner. At the slow corner the trim brings every ``core_clk`` and ``apb_clk`` register to within
``DCE_ECO_CLOCK_WINDOW`` (0.15 ns) of its clock's mean. A leaf driver whose earliest register is below the
window gets one ``sg13g2_buf_2`` at its input for each round in which its latest register stays inside the
window after the stage. A register above the window loses the lowest delay buffer of a chain on its clock path
whose stage, taken off, leaves every register below it inside the window. The next cell of the chain then takes
its input from the removed buffer's input net. In a round, no buffer is chosen above a register that an earlier
choice already moves. Last, a driver of registers whose clock slew is over 0.22 ns at the slow corner goes up
one size.

The ECO runs in two rounds (``do-eco`` in ``flow/stages.mk``). Each round buffers the nets over their slew or
capacitance limits once routed, repairs slew, capacitance, fanout, setup with a margin of 0.15 ns and hold with
a margin of 0.05 ns, and routes the nets that it changed again. A round times those nets from their placement
until they are routed, so the second round starts from the first round's own routed and extracted wires and
repairs what they show. The clock trim above runs in the first round only: taking a chain buffer out joins a
load to an extracted net, and the repair stops on such a net (EST-0104). The flow's timer counts the antenna
diodes at a net's gates as loads, and sign-off does not, so a net over the Liberty's fanout limit of 8 only by
its diodes is held out of ``repair_design`` (FLW-0966). Without that, each round put one more buffer stage on the
bit-mask chains in front of the SRAMs, whose buffers each drive four macro pins, four diodes and the next buffer.

Macro branch and insertion aim
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros take their clock from a branch of their own (DR-11), taken from the trunk's root net, the ``clk``
pin's own net, not one stage down the trunk (DR-38). Before the tree is built (``flow/pre_cts.tcl``), their
clock pins leave the register net. Afterwards (``flow/macro_clock.tcl``), an ``sg13g2_buf_16`` at the clock entry
drives a trunk to one ``sg13g2_buf_8`` beside each macro's clock pin, and long wires are repeated at 400 um. The
macros are thereby clocked ahead of the registers, which their input hold needs: the macro Liberty asks for up
to 1.14 ns of hold at the slow corner and 0.48 ns at the fast corner on ``A_DIN`` and ``A_BM``, and a register
launches only a clock-to-output and a short wire after its own edge. The aim is an advance of 0.85 ns slow and
0.35 ns fast, and hold repair covers the rest.

In run10 the macro branch arrived at 0.712 to 0.966 ns slow and 0.293 to 0.404 ns fast on the views, so the
registers' mean insertion must be at least 1.82 ns slow and 0.75 ns fast, about 1.84 ns slow at run10's
fast-to-slow ratio of 0.411. A branch one ``sg13g2_buf_16`` stage down the trunk would raise that floor to about
2.0 ns. The aim for the registers' mean at the slow corner is therefore 1.84 to 2.5 ns on the views. At the tree
stage the macro branch reads later than on the views (1.0 to 1.4 ns slow in trial t49, where the branch's
repeaters are sized with the tree), and the floor of 2.1 ns at the trunk's root keeps the estimate's advance at
0.85 ns slow and 0.35 ns fast or more. Release 1.0 met setup with an advance of 1.37 ns slow; the same advance is
taken from the setup of the paths into the macros and given to the read path, which sign-off times again at the
advance that the views give.

Hold repair works to ``HOLD_SLACK_MARGIN`` (0.11 ns) at both corners on placement parasitics. The margin is the
largest loss of hold slack between that estimate and the routed extraction that run4's repaired endpoints showed
at the fast corner: 0.103 ns on scan-chain hops and 0.089 ns on functional paths (``scripts/hold_margin.tcl``,
``runs/excerpts/hold-margin.txt``). Note that ``4_cts_final.rpt`` is written before the constraints are read
again and before repair, so its hold paths count the inputs from the ideal edge and are not the figures of the
built tree.

.. list-table:: Clock arrival at the registers and the macros on the hand-off views (``make clock-report``)
   :header-rows: 1
   :widths: 36 32 32

   * - Figure
     - run11 (release 1.3), slow and fast
     - run10 (release 1.2), slow and fast
   * - ``core_clk`` earliest, mean, latest
     - 2.371, 2.495, 2.658 and 0.960, 1.026, 1.110 ns
     - 3.252, 3.389, 3.557 and 1.328, 1.394, 1.483 ns
   * - ``core_clk`` skew
     - 0.288 and 0.150 ns
     - 0.304 and 0.155 ns
   * - ``apb_clk`` earliest, mean, latest
     - 1.060, 1.102, 1.144 and 0.419, 0.439, 0.460 ns
     - 0.948, 0.983, 1.034 and 0.391, 0.406, 0.426 ns
   * - Macros' clock ahead of the mean ``core_clk`` arrival (aim 0.85 and 0.35 ns)
     - 1.237 to 1.547 and 0.527 to 0.654 ns
     - 2.423 to 2.677 and 0.990 to 1.101 ns
   * - Worst hold slack at a macro input
     - 0.867 and 0.332 ns
     - 2.002 and 0.775 ns
   * - Macro hold on ``A_DIN``, ``A_BM`` (macro Liberty)
     - 1.05 to 1.14 and 0.41 to 0.48 ns
     - the same

Scan
----

Every flip-flop is replaced by its scan twin after the floorplan (``flow/scan_replace.tcl``), before the power
grid, with its scan enable on ``scan_en``. The twin keeps the register's name. After global placement
``flow/scan_stitch.tcl`` stitches eight chains from ``scan_in[i]`` to ``scan_out[i]``, balanced to within one
flip-flop (4,900 / 8 = 612.5). The core registers are cut into eight strips from west to east by count. Each
strip is walked down its west half and back up its east half in 20 um bands, so both ends of every chain lie
to the north, near the scan pins.

.. list-table:: Chains of run4 (``scan_chains.txt``, ``3_3_place_gp.log`` FLW-0936, ``check_floorplan.log``)
   :header-rows: 1
   :widths: 14 14 72

   * - Chain
     - Flops
     - Contents
   * - 0 to 3
     - 613 each
     - core registers
   * - 4 to 6
     - 612 each
     - core registers
   * - 7
     - 612
     - the 255 APB registers, then the lockup latch ``scan_lockup_7``, then 357 core registers from the strip
       under the APB registers

The lockup latch (``sg13g2_dllrq_1``, reset tied off) is transparent while the last APB register's clock is low, so
the core register after it sees data that holds for half a period. Chain 7 thus ends in the core domain like the
others. No chain ends on a synchronizer's first stage. Where a ``stage1`` register would end a chain, the last
register of the chain that is not a first stage is moved to its end. The macros are not in the chains.

Release 1.2's memory test adds 229 flip-flops, which the same stitching puts in the chains: 5,129 in all, in chains
of 642 (chain 0) and 641, with the 312 APB registers leading chain 7 (run8, ``scan_chains.txt``), so a full load
takes 642 shift cycles.

``scan_en`` also drives the test enable of every clock gate, so every gated clock runs while shifting.
``test_mode`` switches both reset synchronizers to their pins, so the tester holds or releases reset directly
and no synchronizer holds the block in reset during a shift. A full load takes 613 shift cycles, 24.52 us at
25 MHz.

While shifting, both clock ports carry the one shift clock, and ``scan_shift`` times the two clocks as one with
their real edges. The latch therefore has setup and hold checks on both sides. Hold from the APB registers into
the core registers' D pins is the only check left out, because every flip-flop's SCE is ``scan_en``, held at 1,
and its next state is then its SCD. ``make lockup-report`` prints the latch's paths at both corners.

The RTL ties ``scan_out`` low and its netlist has no chains. ``signoff/dce.toml`` therefore lists the scan ports
as inserted at layout, with ``scan_en`` held at 0 for equivalence. ``scripts/check_floorplan.tcl`` traces every
chain on the placed database, checking lengths, the lockup latch between the domains and the last register of
each chain.
