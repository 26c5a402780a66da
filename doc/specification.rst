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
fills 0.8 of the sampling rate ``fs``, the half-band filter puts the looks 0.4222 ``fs`` apart::

   delta    = (theta_up - theta_lo) mod 2^16, read as signed 16 bits
   absolute = delta * K                           (units of 2^-28 PRF)
   ambiguity = clamp((absolute - theta_fb * 2^12 + 2^27) >> 28, -128, 127)
   centroid  = (ambiguity * 2^16 + theta_fb) mod 2^24   (read as 24 bits signed, units of 2^-16 PRF)

Without the wrap of ``delta``, sub-look angles of 2.5108 and 2.4872 cycles (read as -0.4892 and +0.4872) would
give an ambiguity near -104 at ``K`` of about 106 instead of 2.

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
TLAST, the last two samples of a line need bins 2048 to 2051, which are zero. If the next line follows at
once, its samples advance the delay line (and count as zero for the old line). In a cycle with no accepted
beat, the delay line advances on an internal zero sample until the line's last sub-look sample is out, so a
stream that stops after TLAST still completes its line. Once the next line's first beat has entered, no zero is
inserted any more, because a zero would then fall between that line's own samples. A stream that pauses one to
three beats into a new line therefore holds the previous line's last sub-look block until those beats arrive. The sub-look path keeps its own sample index and
range-block strobe, so sub-look block ``j`` covers the same 32 bins as full-band block ``j``.

Range-block and azimuth accumulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The range-block accumulator adds one product a cycle to each of the seven sums, each in one adder loop that
closes in one cycle. At the end of full-band block ``j`` its three sums are held until sub-look block ``j`` ends.
The seven rounded sums then go to the azimuth accumulator as one record, with the line's accumulate flag.

The azimuth accumulator adds each record into its four words in the accumulating bank by read-modify-write.
The first accumulated line of a block writes without reading. It is marked by a flag that is set at the start
of a block and cleared after the last record of the first accumulated line, never by the pulse index, because
a first line is not accumulated. A block ends after the last record of its ``N``-th accumulated line. The
banks then swap, and the phase unit, fit unit and estimate output own the finished bank until the frame has
been sent. If a block ends while the other bank is still owned, the finished block is discarded, the same bank
starts the next block (its first line writes without reading), and the overrun event is raised.

Frame processing
~~~~~~~~~~~~~~~~

At the swap, the phase and fit units take their own copy of ``AMBIGUITY_SCALE``, ``WEIGHT_SHIFT``,
``COHERENCE_MIN`` and ``DET_THRESHOLD``. The phase unit reads each block's four words, runs the three CORDICs
one step a cycle, and writes the block's centroid beat back into word ``4j``. The fit unit then reads the 64
beats, forms the sums, computes the four determinants with a shared iterative multiplier, divides with a
restoring divider, and writes the three coefficient beats into words 1, 5 and 9. The estimate output streams
words ``4j`` (``j`` = 0 to 63) and then words 1, 5 and 9. The work takes under 20,000 cycles, well within the
32,768 cycles of the shortest block (16 pulses).

Memories
--------

========================== ================================= ============================================
Instance                   Macro                             Contents
========================== ================================= ============================================
``u_fb_bank0``, ``u_fb_bank1`` RM_IHPSG13_1P_512x64_c2_bm_bist  previous full-band line
``u_sl_bank0``, ``u_sl_bank1`` RM_IHPSG13_1P_512x64_c2_bm_bist  previous sub-look line
``u_acc_ping``, ``u_acc_pong`` RM_IHPSG13_1P_256x64_c2_bm_bist  azimuth sums, four words a range block
========================== ================================= ============================================

Every macro sits behind a wrapper (``sram_512x64``, ``sram_256x64``) with ``A_DLY`` tied high, the BIST inputs
low and ``A_BM`` following the write enable. The 1024x64 macro is withdrawn and is not used.
