.. ----------------------------------------------------------------------------
.. spec.rst : Drogue-RDOQ specification
.. ----------------------------------------------------------------------------

=================================
Drogue-RDOQ block specification
=================================

1. Description
==============

Drogue-RDOQ is the rate-distortion-optimized quantizer of an AVS3 8K
encoder. It takes one transform block at a time, from 4x4 to 32x32, as
16-bit coefficients in reverse zigzag order. For every coefficient it
chooses a level among the rounded-up level, the level below it and zero.
It then searches every scan-region rectangle for the cheapest one and
returns the levels, with every level outside that region set to zero,
together with the region bounds.

The block is one flat hard macro on ASAP7, clocked at 960 MHz, and the
encoder carries four instances of it. A 32x32 block is taken every 272
cycles in steady state. Configuration (context states, scale lists and
lambda table) arrives in-band as packets on the same input as the
coefficients.

The function is defined in sections 3 to 8 down to the bit. The reference
model (``model/rdoq_model.py``) implements these sections and the RTL
matches it bit for bit. The timing of the ports is given in the interface
description (Drogue-RDOQ interface, sections 2 to 5).

2. Parameters and units
=======================

The block has one elaboration parameter.

========= ======= =============================================================
Parameter Value   Meaning
========= ======= =============================================================
LANES     4 or 2  Coefficient lanes. Any other value stops elaboration.
========= ======= =============================================================

With LANES = 3 a group of four coefficients would straddle two cycles and
the context loop of section 5.4 would get one cycle for every third group.
That value is therefore rejected.

All costs are unsigned integers in 1/256-bit units. Distortion is
expressed in the same units through the lambda value of the block.
Savings and region costs are signed integers in the same units.

3. Packets
==========

3.1 Framing
-----------

Every transfer on the input is a 64-bit beat (``in_data``). A packet is a
header beat followed by payload beats, and ``in_last`` marks its final
beat. The packet type is ``in_data[63:60]`` of the header beat.

===== ================= ==================================================
Type  Packet            Payload beats
===== ================= ==================================================
0x1   Block             N*N/4 coefficient beats, N from the header
0x2   Context states    3
0x3   Scale lists       16
0x4   Lambda table      16
other Unknown           consumed up to ``in_last`` and dropped
===== ================= ==================================================

3.2 Block header
----------------

The fields of the block header are listed below. Reserved bits are
ignored.

========= ============= =====================================================
Bits      Field         Meaning
========= ============= =====================================================
[63:60]   type          0x1
[59:57]   size          0: 4x4, 1: 8x8, 2: 16x16, 3: 32x32, 4 to 7 illegal
[56]      component     0: luma, 1: chroma
[55:40]   qscale        quantizer scale, unsigned
[39:36]   qshift_code   quantizer shift, qshift = 8 + qshift_code (8 to 23)
[35:30]   lambda_index  entry of the lambda table
[29:0]    reserved
========= ============= =====================================================

3.3 Coefficient beats
---------------------

Coefficient beat k (k = 0 to N*N/4 - 1) carries the coefficients at
reverse zigzag indices r = 4k to 4k + 3. Coefficient r = 4k + i is
``in_data[16i+15:16i]``, a 16-bit two's-complement value.

The forward zigzag index of reverse index r is f = N*N - 1 - r. The
forward zigzag order visits the anti-diagonals d = x + y from 0 to
2N - 2. Diagonal d is visited with x increasing when d is even and with x
decreasing when d is odd, so the order starts (0,0), (1,0), (0,1), (0,2),
(1,1), (2,0). Here x is the column (horizontal frequency) and y the row.

3.4 Configuration payloads
--------------------------

Context states. Payload beat b (0 to 2) carries states t = 8b to 8b + 7,
state t + m in bits [8m+5:8m]. Bits [8m+7:8m+6] are ignored. State
t = 12c + j belongs to component c. Indices j = 0 to 7 are the
significance contexts and j = 8 to 11 the greater-than-one contexts.

Scale lists. Payload beat b (0 to 15) carries entries e = 8b to 8b + 7,
entry 8b + m in bits [8m+7:8m]. Entry e = 64c + 8v + u is the weight of
component c at weight row v and weight column u.

Lambda table. Payload beat b (0 to 15) carries entries 4b to 4b + 3,
entry 4b + m in bits [16m+15:16m], each an unsigned 16-bit lambda.

4. Configuration
================

4.1 Reset values
----------------

After reset the configuration holds the values below, so a block sent
before any configuration packet is legal.

=================== ============================================
Item                Reset value
=================== ============================================
Context state t     24 for j = 0 to 7, 16 for j = 8 to 11
Scale list entry e  16
Lambda entry i      256 + 64i
=================== ============================================

4.2 Application
---------------

Configuration entries are written in the order of their payload beats.
Every block uses the configuration received before its header and is not
affected by a configuration packet that follows its header. The block
achieves this by accepting the header of a configuration packet only when
no block is in the decision stage (section 9.2), and by copying the lambda
value and size of each block into its descriptor at header decode.

5. Decision
===========

5.1 Position and weight
-----------------------

For a coefficient c at position (x, y) of an N x N block of component
comp, with L2N = log2(N):

.. code-block:: text

   u = (8 * x) >> L2N            weight column (2x for N = 4)
   v = (8 * y) >> L2N            weight row
   w = scale_list[64*comp + 8*v + u]
   q = min((qscale * w + 8) >> 4, 65535)

5.2 Candidate levels
--------------------

.. code-block:: text

   a  = min(|c|, 32767)
   p  = a * q                                   below 2^31
   p8 = min(p >> (qshift - 8), 8388352)         8388352 = 32767 * 256
   Lc = (p8 + 255) >> 8                         rounded-up level, 0 to 32767

The candidates are Lc, Lc - 1 and 0. Where Lc is 0 the only candidate is
0, and where Lc is 1 the candidates are 1 and 0.

5.3 Distortion
--------------

For a candidate L:

.. code-block:: text

   e(L) = |p8 - 256 * L|
   D(L) = 2^32 - 1             if e(L) >= 2^20
        = (e(L) * e(L)) >> 8   otherwise

For L = Lc and L = Lc - 1 (Lc at least 1) e(L) is at most 256, so only
D(0) can saturate.

5.4 Context selection
---------------------

The coefficients of coefficient beat k form group k. The count n_k is the
number of nonzero chosen levels in groups 0 to k - 2, that is, the count
as it stood two groups earlier (n_0 = n_1 = 0). Chosen levels are the
levels of section 5.6 before the region search zeroes any.

.. code-block:: text

   cc   = min(n_k, 3)
   sctx = cc + (x + y < 3 ? 0 : 4)             significance context 0 to 7
   gctx = cc                                    greater-than-one context 0 to 3
   s_sig = state[12*comp + sctx]
   s_gt  = state[12*comp + 8 + gctx]

5.5 Rate
--------

The rate of bin b at state s, in 1/256 bit, is R(s, 1) = T[s] and
R(s, 0) = T[63 - s], where T[s] = floor(0.5 - 256 * log2((2s + 1) / 128)).
Table T is given below, eight entries a row, starting at s = 0.

.. code-block:: text

   1792 1386 1198 1073  980  906  845  792
    746  705  668  634  603  575  548  524
    501  479  458  439  420  403  386  370
    355  340  326  312  299  286  274  262
    250  239  228  218  207  197  188  178
    169  160  151  143  134  126  118  110
    102   95   87   80   73   66   59   53
     46   40   33   27   21   15    9    3

With lambda = lambda_table[lambda_index] of the block, the weighted rates
are:

.. code-block:: text

   Wsig(b) = (lambda * R(s_sig, b)) >> 8
   Wgt(b)  = (lambda * R(s_gt, b)) >> 8
   W(0)    = Wsig(0)
   W(1)    = Wsig(1) + lambda + Wgt(0)
   W(L)    = Wsig(1) + lambda + Wgt(1) + lambda * (2 * floor(log2(L - 1)) + 1)    for L >= 2

The term lambda stands for the sign bit and the last term for the
order-0 Exp-Golomb code of L - 2. Every W(L) is below 2^22.

5.6 Choice and saving
---------------------

.. code-block:: text

   J(L)  = min(D(L) + W(L), 2^32 - 1)
   L*    = the candidate with the smallest J, the lower level on a tie
   level = -L* if c < 0, else L*
   s     = clamp(D(0) - J(L*), -2^22, 2^22 - 1)

The saving s compares coding the chosen level with leaving the position
outside the region, where it is not coded at all and costs D(0) without
any rate. It is negative where coding the chosen level costs more than
dropping it, for example at every position whose chosen level is zero.
The clamp keeps the sum over a 32x32 block within [-2^32, 2^32 - 1024].

6. Region search
================

A region (X, Y), 0 <= X, Y < N, is the rectangle of columns 0 to X and
rows 0 to Y. The levels inside it are coded and the levels outside it are
zero. Its cost is:

.. code-block:: text

   S(X, Y) = sum of s over all positions with x <= X and y <= Y   (exact)
   K(X, Y) = lambda * (nb(X) + nb(Y)) - S(X, Y)                   (exact, signed)

The block takes the region with the smallest K. Ties go to the region
with fewer positions, (X + 1)(Y + 1), and then to the smaller Y. Every
block has a region, and (0, 0) is a candidate.

nb(t) is the number of bits that signal bound t in a block of size N:

.. code-block:: text

   lg(t)   = floor(log2(t))
   g(t)    = t                                         for t < 4
           = 2 * lg(t) + ((t >> (lg(t) - 1)) & 1)      for t >= 4
   gmax    = g(N - 1)                                  3, 5, 7, 9 for N = 4, 8, 16, 32
   prefix  = g(t) + 1 if g(t) < gmax, else gmax
   suffix  = 0 if g(t) < 4, else lg(t) - 1
   nb(t)   = prefix + suffix

For N = 32, nb is 1, 2, 3, 4 for t = 0 to 3, 6 for 4 and 5, 7 for 6 and 7,
9 for 8 to 11, 10 for 12 to 15 and 12 for 16 to 31.

S is at most 2^32 in magnitude, and lambda * (nb(X) + nb(Y)) is below
2^21, so K fits in 34 bits signed and never saturates.

7. Readout
==========

Blocks leave in the order of their headers. A block of size N leaves as
N*N/4 beats in the input's order: beat k carries the levels at reverse
zigzag indices 4k to 4k + 3, index 4k + i in ``out_data[16i+15:16i]``,
as a 16-bit two's-complement value. A level at (x, y) with x > X or
y > Y is 0. ``out_last`` marks the last beat, and ``out_region_x`` = X
and ``out_region_y`` = Y are held on every beat of the block.

8. Errors
=========

Malformed packets set ``status_error``, which stays set until reset. The
outcomes are as follows.

=============================================== =============================================
Packet                                          Outcome
=============================================== =============================================
Unknown type                                    consumed up to ``in_last``, dropped
Block header with size 4 to 7                   consumed up to ``in_last``, dropped
Block with ``in_last`` before its last beat     missing coefficients are 0, block processed
Block without ``in_last`` on its last beat      processed at its size, the beats that follow
                                                are dropped up to ``in_last``
Configuration with ``in_last`` early            the entries received are written
Configuration without ``in_last`` on its last   all entries written, the beats that follow are
beat                                            dropped up to ``in_last``
=============================================== =============================================

A header beat with ``in_last`` set is a packet of its own. A block header
with ``in_last`` set therefore gives a block of zero coefficients.

9. Buffers and throughput
=========================

9.1 Stages
----------

A block passes through three stages: decision, region search and
readout. Each block's chosen levels are written to a level buffer and its
savings to a cost buffer. There are three level buffers (256 words of four
levels) and two cost buffers (256 words of four savings). The decision
stage writes one level buffer and one cost buffer. The search then reads
the cost buffer from its last word to its first, which is forward zigzag
order, while the level buffer holds its contents. The readout reads the
level buffer in address order. A buffer has one role at a time, and
buffers move on to the next stage in turn.

9.2 Packing
-----------

A buffer holds whole blocks, up to 1,024 coefficients. A block B that
follows block A is written into A's buffer when it fits there and B's
first coefficient beat has been accepted before A's last word is written.
Otherwise A's buffer is closed and passed to the search. A finished block
therefore never waits for input that follows it. The search and readout
take the blocks of a buffer in order.

9.3 Throughput and latency
--------------------------

With LANES = 4 and no back-pressure, 32x32 blocks are taken at one block
per 272 cycles at most, and the first level of a 32x32 block leaves at
most 560 cycles after its first coefficient beat is accepted. With
LANES = 2 the figures are 1024/LANES + 16 and twice that plus 16 cycles.
