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

The block is one flat hard macro on ASAP7, clocked at 1.05 GHz in
release 1.2 and at 960 MHz in release 1.1 (section 10.1), and the
encoder carries four instances of it. It is built with four coefficient
lanes and takes a 4:2:0 group of one 32x32 luma and two 16x16 chroma
blocks within the 490 cycles that 8K60 video allows one instance
(section 9.3). Configuration (context states, scale lists and
lambda table) arrives in-band as packets on the same input as the
coefficients.

The function is defined in sections 3 to 8 down to the bit. The reference
model (``model/rdoq_model.py``) implements these sections and the RTL
matches it bit for bit. The timing of the ports is given in the interface
description (Drogue-RDOQ interface, sections 2 to 5).

2. Parameters and units
=======================

The block has one elaboration parameter, which is listed below.

========= ======= =============================================================
Parameter Value   Meaning
========= ======= =============================================================
LANES     4       Coefficient lanes. The decision stage elaborates with 2 or 4
                  and stops elaboration for any other value.
========= ======= =============================================================

The block is built and signed off with LANES = 4. The 960 MHz clock is
derived from the 4:2:0 group rate (section 10.1), and at two lanes a
32x32 block alone needs 512 decision cycles, more than the 490 cycles of a
group. The design define ``RDOQ_LANES`` sets the parameter's default, and
the two-lane derivative ``drogue_rdoq_l2``, which serves half that rate,
is built with ``RDOQ_LANES=2`` (Drogue-RDOQ two-lane derivative,
section 1). With LANES = 3 a group of
four coefficients would straddle two cycles and the context loop of
section 5.4 would get one cycle for every third group, so that value is
rejected.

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

Malformed packets set ``status_error``, which stays set until reset or
until a clear-error packet (type 0x6 with ``in_last``) is taken. The
Drogue-RDOQ clear-error packet document defines that packet and its
place in section 3.1. Releases 1.1 and 1.2 have no clear-error packet
and take a type 0x6 header as an unknown type. The outcomes are as
follows.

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
readout. The decision stage writes each block's chosen levels to a level
buffer and its savings to the cost ring. The search reads the savings of
a block from its last word to its first, which is forward zigzag order,
and gives the block's region. The readout then reads the block's levels
from the level buffer in address order. The storage is listed below.

=============== =============================== ==============================================
Storage         Macros                          Organization
=============== =============================== ==============================================
Level buffers   three fakeram_256x64            256 words of four levels each, one buffer per
                                                set of packed blocks (section 9.2)
Cost ring       two fakeram_256x128             512 words of four savings, ring word w in
                                                macro w mod 2 at address floor(w / 2)
=============== =============================== ==============================================

The decision stage writes one level buffer at a time, the open buffer.
The search and the readout take blocks one by one in the order of their
headers, and each hands a block on as soon as it has finished with it,
whether or not later blocks are still being written into the same
buffer. A buffer is free for the decision stage again when it is no
longer open and the readout has read the last word of its last block.
The decision stage therefore opens a free buffer while the two others
hold blocks in the search and the readout, and no stage waits for
another to finish a buffer that it does not use. Where the decision
stage and the readout address the same level macro in one cycle, the
write goes ahead and the readout read waits for one cycle. The output
skid buffer covers the gap.

A block starts once the decision stage has taken its header and the
buffer control has granted it space in a level buffer and a descriptor
while a cost ring word is free. The packet decoder asks for the grant
from the cycle in which the decision stage takes the header, and the
input holds the block's first coefficient beat back with ``in_ready``
low until the block has started (the start wait of the Drogue-RDOQ
interface, section 3.2). A block therefore waits for its buffer before
any of its coefficients are accepted.

The decision stage writes the words of every block to consecutive ring
words in the order they are formed, and the next block continues at the
following ring word. The search reads a block once all of its words are
written. A block's ring words are released when the search has read its
first word, which is the last one read. A coefficient beat is taken by
the decision stage only while fewer than 512 ring words are taken, where
a word is taken when its beat is accepted and released with its block.
The packet decoder hands the decision stage N*N/4 beats for every block,
including the zero beats that stand in for missing coefficients
(section 8), and beats dropped after a block's last beat never reach it.
Each beat gives one word at either lane count, so every block takes and
releases N*N/4 words, and every write finds its ring word free.

Each cost macro takes at most one access a cycle. When a write and a
search read address the same macro in one cycle, the write goes ahead
and the read waits for one cycle. The writes step up through the ring
and the reads of a block step down, so once one read has waited the two
address different macros in every following cycle in which both go on.
A read waits again only after a cycle in which one of them paused, and
the search takes the gap inside a block like any other. At two lanes a
write comes every second cycle, so the search reads only between writes
while a block streams in. The figures of both lane counts are given in
section 9.3.

9.2 Packing
-----------

A level buffer holds whole blocks, up to 1,024 coefficients and at most
16 blocks. A block B that follows block A is written into A's level
buffer, the open buffer, when B fits into the words that are left and the
buffer holds fewer than 16 blocks. Otherwise the open buffer is closed,
and B opens the next buffer in turn once that buffer is free. Packing
does not depend on when B arrives, so the two chroma blocks of a 4:2:0
group share a buffer however long the gap between them. Since the search
and the readout take blocks one by one, a finished block never waits for
input that follows it, even when the next block has joined its buffer
and its beats are held back. The cost ring is not packed, since every
block simply continues it.

The buffer control keeps a descriptor for every block from its header
to its search and a result from its search to its readout, 32 of each.
The search waits while 32 results are queued, which happens with many
small blocks under output back-pressure (test=c420_stall). A block also
stays in its start wait while 32 blocks are waiting for the search. That
limit is a guard only, since the search takes a block faster than the
decision stage forms it and the three level buffers hold at most 48
blocks, 32 of them in the result queue when the search waits. Assertions
in the buffer control flag an allocation into a full write or descriptor
queue.

9.3 Throughput and latency
--------------------------

Without back-pressure, 32x32 blocks must be taken at one block per
1024/LANES + 16 cycles at most, and the first level of a 32x32 block must
leave at most twice that plus 16 cycles after its first coefficient beat
is accepted. With LANES = 4 the limits are 272 and 560 cycles, and with
LANES = 2 they are 528 and 1,072 cycles. The 8K60 rate of one instance
needs a 4:2:0 group of one 32x32 luma block and two 16x16 chroma blocks
in at most 490 cycles (section 10.1), and the 8K30 and 4K120 rates of
the two-lane derivative need one in at most 980 cycles.

The latency limit holds for every 32x32 block in any mix of block sizes,
with the sender at full rate and without output back-pressure. It is
counted from the acceptance of the block's first coefficient beat, which
the start wait (section 9.1) puts after the block has its level buffer
space, so the wait for a buffer does not count. Gaps in the input while
a block streams in add to its latency.

At four lanes each stage handles one word a cycle. The cycles that a
group takes in each stage, without the per-block overhead, are listed
below. The input row counts the header cycle and the two cycles of the
start wait after each header, in which ``in_ready`` is low. The two
chroma blocks of a group are packed into one level buffer as a pair.

================== ================ ================ ================
Stage              32x32 block      16x16 pair       Group
================== ================ ================ ================
Input              259              134              393
Decision           256              128              384
Search             256              128              384
Readout            256              128              384
================== ================ ================ ================

The decision stage takes a block header only once the rate set of the
block before is formed, 8 cycles after that block's header. Over a
stream the input therefore takes at most one block in 9 cycles at four
lanes and in 10 cycles at two lanes, the rate of a stream of 4x4 blocks
(run 26).

No single stage reaches 490 cycles. The group is bounded by the level
buffers instead. Blocks take the three buffers in turn, so luma block
n + 2 takes the buffer that the pair of group n held, and that pair
leaves after luma block n. Luma block n + 2 can therefore start its
decision only after luma block n has passed all three stages and the
pair has been read out:

.. code-block:: text

   two groups >= 3 x 256 + 128 + O = 896 + O cycles

where O is the overhead on that chain: the decision pipeline from the
last beat to the last word (9 cycles), the search from its last read to
the region, the readout from the region to its first read, the cycles
from a freed buffer through the start wait to the next first beat, and
the search reads that wait for a write (two or three a group). The group
figure of 490 holds while O is at most 84 cycles. The cost ring gives a
second bound. A luma block holds 256 ring words from its first write
until its search ends, at least 512 cycles, while the pair holds 128, so
one group needs at least 384 cycles plus the search latency, which is
below the first bound. The group figure is thus 448 + O/2 cycles. The
figure of 463 cycles puts O at 30 cycles and leaves 27 cycles to the
goal.

The measured figures are listed below, with the testbench run that gives
each (run 26). The rates are mean intervals between block ends, or group
ends, in a long stream without back-pressure, away from its first and
last blocks. ``block_cycles`` is taken over the 30 blocks from the end
of block 5 to the end of block 35, and ``group_cycles_420`` over the 14
groups from the end of block 11 to the end of block 53, both rounded up.
At two lanes the intervals between 32x32 blocks alternate between 511
and 522 cycles. The latency is the worst over every 32x32 block of a
run.

=================================== ======== ======== ======== ======== =============================
Figure                              Limit    Measured Limit    Measured Testbench run
                                    4 lanes  4 lanes  2 lanes  2 lanes
=================================== ======== ======== ======== ======== =============================
Cycles per 32x32 block              272      264      528      517      test=workload
First coefficient to first level    560      536      1,072    1,043    test=workload
First coefficient to first level    560      539      1,072    1,039    test=c420
First coefficient to first level    560      538      1,072    1,043    test=mixed
Cycles per 4:2:0 group              490      463      980      777      test=c420
Cycles per 32x32 and two 4x4 blocks none     386      none     605      test=mixed
Cycles per 4:2:0 group under stalls none     1,799    none     1,691    test=c420_stall +seed=2
=================================== ======== ======== ======== ======== =============================

In test=mixed the 32x32 blocks come in rounds of a 32x32 block, a
smaller block and two more 32x32 blocks, so the last 32x32 block of a
round waits in its start wait for a level buffer.

In test=c420_stall a beat is delayed by 1 to 4 cycles with a chance of
10% (``gap_percent`` 10). ``out_ready`` is low in bursts of 17 to 1,216
cycles, which start with a chance of 0.3% in each cycle outside a burst
(``burst_permille`` 3), and in 30% of the other cycles at random
(``stall_percent`` 30). The figure
``group_cycles_420_stall`` is taken over the nine groups behind the flood
of 4x4 blocks, from the end of block 86 to the end of block 113, because
the flood's stall of 2,000 cycles falls among the outputs of the groups
ahead of it. At four lanes, of the 16,191 cycles of that window,
``in_valid`` was high in 13,980 (86.3%) and ``out_ready`` in 3,567
(22.0%). The 3,456 level beats of the nine groups took 96.9% of the
cycles with ``out_ready`` high, so the receiver sets this figure, and it
is not held to 490. The input rate that the sender must keep for 490
cycles is given in the Drogue-RDOQ interface, section 3.2.

10. Clocks, reset and test
==========================

10.1 Clock
----------

The block has one clock, ``clk``, which runs at 1.05 GHz in functional
mode in release 1.2, at 960 MHz in release 1.1, and at 100 MHz during
scan shift. The lowest frequency comes from 8K60 4:2:0 video. A
7680x4320 frame holds 60 x 34 = 2,040 CTUs of 128x128, which makes
122,400 CTUs/s, and the encoder gives each CTU stage 7,840 cycles. That
is 959.6 MHz, so release 1.1 is clocked at 960 MHz and timed with a
period of 1041.6 ps. The encoder's faster speed grade runs the clock at
1.05 GHz, which gives each instance 9.4% more blocks per second, and
release 1.2 is timed with a period of 952.4 ps. The cycle counts of
section 9.3 are the same in both releases.

10.2 Clock gating
-----------------

The clock enters at the middle of the north edge. Six root clock gates
are placed in a row under the clock pin and fixed there before the clock
tree is built, and each stops one branch while nothing on it needs the
clock. The gates are LVT integrated clock gate
cells of the kit, with their test enable on ``scan_en``. The branches and
their enables are listed below.

================ ============================== ==============================================
Gate             Branch                         Enabled while
================ ============================== ==============================================
u_gate_decision  decision stage, lanes and      a header or beat is offered to it, a word is
                 context tracker                written, or it is busy
u_gate_search    region search                  a word or a result is pending, or it is busy
u_gate_readout   readout pipeline               a buffer waits to be read, or it is busy
u_gate_ram       the five SRAM wrappers         a write, search read or readout read is pending
u_gate_config    configuration store            a configuration packet writes it
u_gate_control   packet decoder, buffer         ``in_valid`` is high, or the decoder, the
                 control, output skid buffer    buffer control, the output port or any of the
                 and port registers             three stages is busy
================ ============================== ==============================================

The SRAM clock pins are taken off the branch of ``u_gate_ram`` while its
tree is built, and each then gets a clock buffer of its own beside the
pin, fed from the first buffer of the branch. The SRAMs are thus clocked
about 45 ps ahead of the registers at the FF corner, which covers the
50 ps input hold of the macros from the tree rather than with hold
buffers (run 09).

Each enable is also forced on while the internal reset is asserted.
Without this, the buffer control would clear all stages during reset,
the gates would close, and no gated flop would see the synchronous
reset. The enable of ``u_gate_control`` also holds the first synchroniser
stage, because the port flops must be clocked at the edge at which the
internal reset asserts, while only the first stage is high
(section 10.3). The SRAM chip enables are low while their macros
are idle.

``in_valid`` reaches the enable of ``u_gate_control`` through one gate, so
a beat offered while the block is idle is taken by the port registers at
the next edge. The path from the pin to the gate has the input budget of
the west edge (Drogue-RDOQ interface, section 4).

Only the six root gates, the three flops of the reset synchroniser and
the spare flip-flops of section 11.4 are on the free-running clock. Below the root gates, the RTL instantiates 39
more gates through the same module, ``rdoq_clock_gate``, for registers
that synthesis would otherwise keep with a hold multiplexer on every
bit. Synthesis turns an enable into a clock gate only for registers
without a synchronous reset, and these registers have both. The gates
are listed below.

=============================== ===== =================== ====================================
Gate                            Count Registers           Opened by
=============================== ===== =================== ====================================
``g_row[b].u_scale_gate``       16    scale list row b,   the write of payload beat b of a
in ``u_config``                       64 flops            scale list packet, or the reset
``g_row[b].u_lambda_gate``      16    lambda table row b, the write of payload beat b of a
in ``u_config``                       64 flops            lambda packet, or the reset
``g_state_gate[b].u_beat_gate`` 3     context states of   the write of payload beat b of a
in ``u_config``                       beat b, 48 flops    context packet, or the reset
``g_copy[n].u_copy_gate``       4     rate copies of      the reset, a set written at the last
in ``u_context``                      lane n, 236 flops   edge, or a change of the parity or
                                                          far flag of lane n
=============================== ===== =================== ====================================

The 35 table beat gates hang under ``u_gate_config`` and the four lane
copy gates under ``u_gate_decision``. A lane's rate copy equals the set
entry that its parity and far flag selected at the edge before, so it
can change only in the cycles in which its gate opens, and it holds the
same value as an ungated copy in every cycle. Every gate has its test
enable on ``scan_en``. Synthesis infers further clock gates inside the
units for registers that have an enable and no synchronous reset, with
at least 8 and at most 32 flops behind each, 263 gates in release 1.1.
With no valid input and no block in flight, every root gate is closed.
The standard cell power in that state, with the clock running, must be
at most 12% of the standard cell power under the 32x32 workload.

The ratio is measured by the project's power-ratio check at the typical
corner, with the activity of the idle window of ``test=idle`` and the
load window of ``test=workload`` (section 15.2). Both simulations run
without cell delays, so glitches are not counted in either power. The
results are listed below.

=============================================== ========== ================
Design                                          Ratio      Commit
=============================================== ========== ================
Five root gates, control branch on the free     10.93%     5665a91
clock, after the placement
Five root gates, control branch on the free     14.78%     5665a91
clock, after the first clock tree
Six root gates, after the placement             1.43%      1b698d3
Six root gates, after the first clock tree      2.00%      1b698d3
Four lanes, routed and extracted (run 11)       1.20%      5af2edf
Fanout limit of 32, routed and extracted        1.18%      293b45c
(run 14)
Release 1.1, routed and extracted (run 17)      1.50%      d5f4ae2
=============================================== ========== ================

10.3 Reset
----------

``rst_n`` is active low and may be asynchronous to ``clk``. Both its
falling and its rising edge pass a synchroniser of two flops
(``rdoq_reset_sync``) that have no asynchronous clear, followed by one
delay flop. The first stage feeds the second alone, because it may be
metastable. The outputs are listed below.

========== ============== ======================================================
Output     Stage          Use
========== ============== ======================================================
rst        third          internal reset of every flop
rst_early  second         clears ``in_ready`` and ``out_valid``, holds the enable
                          of ``u_gate_control``
========== ============== ======================================================

``rst_early`` rises and falls one cycle ahead of ``rst``. The flops behind
``in_ready`` and ``out_valid`` clear on either, so they fall at the same
edge at which ``rst`` asserts and stay low in every cycle in which ``rst``
is high. No transfer takes place at an edge at which the logic behind a
port is in reset. ``status_error`` clears on ``rst`` alone and falls one
edge later. All other flops are reset synchronously from ``rst``, so each
of them can be a mux-D scan flop. The synchroniser flops stay out of the
scan chains.

Reset returns the configuration to the values of section 4.1 and drops
all packets and blocks in flight. The clock must run while ``rst_n`` is
low, for at least 5 cycles. The port behaviour, edge by edge, is given
in the Drogue-RDOQ interface, section 5. In ``test_mode`` both outputs
bypass the synchroniser and follow ``rst_n`` directly. The bypass term is
kept as its own net. Otherwise synthesis could add a consensus term from
``rst_n`` to the reset tree that the case analysis on ``test_mode`` does
not block, and ``rst_n`` would be timed to every register in functional
mode.

10.4 Test
---------

The design is full scan. Every flop except the two of the reset
synchroniser is a mux-D scan flop on one of 16 chains, each from
``scan_in[i]`` on the west edge to ``scan_out[i]`` on the east edge. The
chains are stitched by location after the first global placement, so
that equivalence can be proven on the placed netlist, and stitched again
once the clock tree is built. The second stitch cuts the flops into 16
horizontal bands of equal count and runs each band west to east one
clock leaf at a time, so that neighbours on a chain share a leaf and need
no hold buffer (run 09). The four-lane design has 16 chains of 834 or 835
flops, 13,358 in all (run 10), and releases 1.1 and 1.2 have 16 chains
of 835 or 836 flops, 13,367 in all (runs 17 and 20). The scan ports stand in the RTL
with ``scan_out`` tied low and are connected by scan insertion. The
spare flip-flops of section 11.4 are scan flops outside the chains.

The test inputs take the values below in each timing mode.

====== ======= =========== ======== ==============================================
Mode   scan_en test_mode   clk      Use
====== ======= =========== ======== ==============================================
func   0       0           1.05 GHz normal operation (960 MHz in release 1.1)
shift  1       1           100 MHz  scan load and unload, root gates open
====== ======= =========== ======== ==============================================

11. Floorplan
=============

11.1 Outline
------------

The core is a rectangle of about 1.6:1 with its long side east-west. It
is sized for 53% utilization with the macros included. The macro area is
3 x 16.72 x 42.0 + 2 x 16.72 x 84.0 = 4,915.7 um2. The core area is the
cell and macro area divided by 0.53, and the width is the square root of
1.6 times that area. The height is then rounded to a multiple of 4.32 um
and the width takes up the rounding, so that the rows start on the M2
track pattern and the pins of macros flush with the south and north
edges land on M4 tracks. The margin between core and die is 2.16 um.

The floorplan computes the outline from the synthesized netlist and
counts each flop as its scan twin, because the scan swap comes before
placement. At RTL freeze the outline is fixed in the flow settings from
that computation (section 16). The planned estimate and the outline of
the four-lane netlist are listed below.

=========================== =============== =================================== ========
Item                        Estimate        Built                               Run
=========================== =============== =================================== ========
Standard cell area          9,100 um2       10,720.5 um2 with scan flops        08
Macro area                  4,915.7 um2     4,915.7 um2                         08
Core width x height         206 x 129 um    220.32 x 133.92 um (1.65:1)         08
Die width x height                          224.64 x 138.24 um                  08
Utilization                 53%             53.0% at the floorplan, 54.0%       08, 10
                                            placed, 55.3% routed
=========================== =============== =================================== ========

The height is 31 steps of 4.32 um. The next step down gives 1.54:1, so
1.65:1 is the nearest ratio to 1.6 on the step.

Release 1.1 keeps this outline, so that it drops into the encoder in
place of release 1.0.1, and its smaller netlist fills the core to 50.4%
at the floorplan and 52.4% routed (run 17). The project's floorplan
check holds the placed design to the frozen core and to a utilization
between 90% of the 53% target (47.7%) and 60%.

11.2 Macros
-----------

The data flow runs west to east. The packet decoder, the configuration
store and the lanes fill the west half, where the lambda and scale
values fan out into the lanes. The two cost RAMs stand on the south edge
facing each other across a channel of 24 um, whose centre is at 56% of
the core width. With the interleaved ring every cycle can have a write
from the lanes and a read for the search on different macros, so both
macros must reach both units: the lanes reach the channel from the
west and the search from the east, each across one macro width. The
search, the readout and the level RAMs fill the east half. The macro
placement of run 08 is given below. Each wrapper holds its macro as
``u_macro``, and the positions are the lower left corners in the core.

============= ================ ============= ============ ================ ====================================
Wrapper       Macro            Size (um)     Orientation  Place (um)       Pins facing
============= ================ ============= ============ ================ ====================================
u_cost_ram0   fakeram_256x128  16.72 x 84.0  MY           96.8, 2.2        east, into the cost channel
u_cost_ram1   fakeram_256x128  16.72 x 84.0  R0           137.5, 2.2       west, into the cost channel
u_level_ram0  fakeram_256x64   16.72 x 42.0  MY           135.3, 94.1      east, into a 19 um channel
u_level_ram1  fakeram_256x64   16.72 x 42.0  R0           171.0, 94.1      west, into the same channel
u_level_ram2  fakeram_256x64   16.72 x 42.0  MY           187.8, 94.1      east, 18 um from the east edge
============= ================ ============= ============ ================ ====================================

The macros stand upright and are not turned by 90 degrees. Their pins
are on M4 on the west edge of the macro in R0, and on the east edge in
MY. Upright, the pins are reached from the side as the macro was drawn,
and the horizontal M4 supply stripes of the macro are crossed by the
vertical M5 straps of the grid.

Every macro sits flush with the south or north core edge and has a halo
of 2.0 um without rows. Each macro pin edge faces a channel of standard
cell rows at least 15 um wide, which leaves room for about five hold
buffers per pin. No row narrower than 14 um is left beside a macro,
because such rows get no tap cells. The level RAMs keep 8 um clear of the
middle of the north edge, where the root gates stand under the clock
pin, and the floorplan stops otherwise. The cost RAMs (84 um) and the
level RAMs (42 um) no longer overlap in height. ``u_level_ram0`` stands
above ``u_cost_ram1`` with a band of 3.9 um of rows between the halos.
The trial global route of run 08 has no overflow, with 36.9% of M2 and
37.2% of M3 in use.

11.3 Pins
---------

Signal pins are placed on the edges given in the Drogue-RDOQ interface,
section 2, on M4 on the west and east edges and on M5 on the north edge.
The input stream is on the west edge and the output stream on the east
edge, each over the middle 60% of the edge. The scan inputs and outputs
are spread over the full length of the west and east edges, so that each
chain runs along a band of the core. The clock, reset, test inputs and
``status_error`` are within 5 um of the middle of the north edge. The
supply pins are the M9 straps of the power grid (section 12).

11.4 Spare cells
----------------

The block carries spare cells, so that a later change that keeps every
base layer can be made in metal alone. They take about 2% of the
function's standard cell area and stand in groups over the region of
every unit. The layout adds them after the scan stitch and before
detailed placement, which legalizes them with the other cells. A spare
cell is named ``spare_<unit>_g<group>_<cell>_<index>``, for example
``spare_lane2_g3_nand2_0``, and its tie nets carry the same prefix.

A unit gets groups in proportion to its share of the function's area,
and at least two. Its cells are cut by count into as many parts as it
has groups, each cut across the longer side of the part at the global
placement, and each group is placed on the unit's cell nearest the
median of its part. A larger unit thus gets more groups, where its cells
are dense.

Each unit takes the mix of the changes that it would most likely need.
The lanes and the region search are adders, comparators and saturations,
so their groups have more XOR, XNOR, AOI21, OAI21 and multiplexer cells.
The decision stage's own logic, the buffer control and the packet
decoder are state machines, counters and field decoders, with more NAND,
NOR and flip-flops. The context tracker, the configuration store and the
readout are mostly registers behind selects, with more multiplexers and
flip-flops. The cells of a group of each mix are listed below, with the
level at which their inputs are held.

==================== ===== ========== ======= ========
Cell                 Held  Arithmetic Control Register
==================== ===== ========== ======= ========
INVx1                high  2          3       2
INVx2                high  1          1       1
BUFx2                low   1          1       2
NAND2x1              low   1          2       1
NAND3x1              low   1          2       1
NOR2x1               high  1          2       1
NOR3x1               high  1          1       1
AOI21x1              high  2          1       1
AOI22x1              high  1          1       1
OAI21x1              low   2          1       1
OAI22x1              high  1          1       1
XOR2x2               high  2          1       1
XNOR2x2              high  2          1       1
AO22x1 (multiplexer) high  2          1       3
SDFHx1               low   1          2       3
TIELOx1                    1          1       1
TIEHIx1                    2          1       2
Cells                      24         23      24
Area (um2)                 2.87       2.88    3.25
==================== ===== ========== ======= ========

All cells are LVT. The kit has no 2-to-1 multiplexer cell, so an AO22
stands in for it, with the select on A2 and its complement on B2 from a
spare inverter. The XOR2 and XNOR2 cells are x2 because the x2 cells of
the kit are narrower than the x1 cells.

The spare flip-flop is the scan flop of the functional registers. The
spare flip-flops stay out of the chains until a change puts one to use
(section 11.4.1). The chain restitch, the floorplan check, the scan
shift test and the scan enable timing check pass them over by name.

Every input is held by a tie cell of its group at the level that gives
its cell the lowest leakage in the kit's TT tables. The flip-flop is
held low, so that its scan enable is off. Every output thus rests at a
rail, and the outputs are left unconnected. A tie cell drives at most 32
pins, the fanout limit of the constraints, so a group has one TIELO and
one or two TIEHI cells. The spare cells and their tie nets are marked
do-not-touch in the database, so that repair, resizing and buffer
removal leave them alone.

In release 1.2 the clock pins of the spare flip-flops are on ``clk``,
the free-running clock, beside the root gates (section 11.4.1 gives the
arrangement of the two-lane derivative). The clock tree builder balances them
against the branches behind the root gates, so a flip-flop put to use
needs no clock wiring. In release 1.2 the tree has 13,478 sinks, with a
latency of 299.7 to 322.9 ps at SS on the estimate of the tree builder.
Their clock pins toggle in idle as well, and with the tree that reaches
them they drew about 0.45 mW under the workload and 0.47 mW in idle at
TT (run 19, builds 2 and 5). Section 11.4.1 gives what a new base
could do to save that power.

The groups of release 1.2 are listed below, with the area of each unit
at the scan stitch, as the spare cell stage reports them.

=============== =========== ========== ====== ===== ==========
Unit            Area (um2)  Mix        Groups Cells Area (um2)
=============== =========== ========== ====== ===== ==========
lane 0          826.7       arithmetic 6      144   17.23
lane 1          825.5       arithmetic 6      144   17.23
lane 2          832.4       arithmetic 6      144   17.23
lane 3          821.3       arithmetic 6      144   17.23
context         1,459.6     register   9      216   29.26
decision, own   340.2       control    2      46    5.77
region search   2,275.9     arithmetic 17     408   48.83
buffer control  858.5       control    6      138   17.32
readout         317.8       register   2      48    6.50
decoder         316.3       control    2      46    5.77
configuration   823.6       register   5      120   16.26
All             9,697.8                67     1,598 198.65
=============== =========== ========== ====== ===== ==========

The 1,598 spare cells take 198.7 um2, 1.97% of the function's 10,108.2
um2 of standard cells at the scan stitch, and 1.91% of its 10,404.4 um2
after routing. Their leakage is 1.345 uW at the TT corner, in the state
that the tie cells hold. The project's metrics and cell record count
them apart from the function's cells.

Each step of the build sees the spare cells as listed below.

=================================== ==============================================
Step                                Spare cells
=================================== ==============================================
Synthesis                           not seen, since they are added in the layout
Proof of the placed netlist         not seen, since the scan stitch netlist is
                                    proved before they are added
Proof of the routed netlist         registers and gates that reach no compared
                                    point, and the proof passes
Sign-off equivalence with synthesis the same, and the check passes
Sign-off check against the RTL      the same registers without a counterpart, and
                                    the check passes (run 20)
Scan                                outside the chains, and not counted among the
                                    13,367 chained flip-flops
Clock tree                          sinks of the tree of ``clk``, balanced with
                                    the rest
Power                               counted in the power of the block, with their
                                    clock pins on the free-running clock: about
                                    0.45 mW under the workload and 0.47 mW in
                                    idle (run 19)
=================================== ==============================================

11.4.1 Use of a spare flip-flop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change that needs a new register takes a spare flip-flop
from a group in the region of the register's unit and rewires its pins
in metal. The routed netlist of release 1.2 (run 20) holds 109 spare
flip-flops, each an SDFHx1 with the pins CLK, D, SE, SI and QN. Its only
output is QN, so the new logic takes the stored value inverted, or a
spare inverter of the group restores it. The pins of a spare flip-flop
as placed and once put to use are listed below.

======= ===================================== ================================================
Pin     As placed in release 1.2              Put to use by a metal change
======= ===================================== ================================================
CLK     a leaf of the free-running ``clk``    the same leaf, or a leaf net of the unit's gated
        tree                                  branch
D       tied low                              the next value, through a reset gate where the
                                              register needs a reset
SE      tied low                              tied low, or ``scan_en`` when stitched in
SI      tied low                              tied low, or the QN net of the flop before it
                                              on a chain
QN      unconnected                           the new logic, and the SI of the flop after it
                                              when stitched in
======= ===================================== ================================================

Clock. A flip-flop put to use keeps the leaf of ``clk`` that it hangs
on, which the tree builder balanced with the rest of the tree, so it
needs no clock wiring. It is then clocked in every cycle, and a register
that must hold its value takes it back through a spare AO22 used as a
multiplexer. Where the new register must gate with its unit, its CLK pin
is moved in metal to a leaf net of the unit's gated branch near the
group. That leaf must hang below a root gate, or below one of the RTL's
gates of section 10.2, whose enables the reset forces on. A gate that
synthesis inferred serves registers without a reset and need not open
during reset, so a flip-flop below it could miss its synchronous reset.
The leaf then carries one more load, and the flip-flop takes that leaf's
clock arrival, so the timing of its paths and the skew of the leaf are
checked again on the routed layout of the change.

Scan. A flip-flop put to use can stay out of the chains, with SE and SI
still tied low, and is then listed as unscanned in the change's record.
The logic that feeds its D pin is then not observed by scan, and its
output not controlled. It can also be stitched in by metal between two
neighbours on a chain in its region, with its SI on the QN net of the
flop before it, its QN on the SI pin of the flop after it, and its SE on
``scan_en``. That changes the chain's order and length, so the test
patterns are generated again. Its neighbours on the chain are in general
on other clock leaves, so the scan paths into and out of it see the skew
between the leaves, and a hold miss there can be mended only with spare
buffers. The flip-flop must join one of the chains of 835 flops, so that
the chains still differ by at most one flop (section 10.4). The checks
that pass the spare flip-flops over by name must then count it as a
chained flop, and the scan enable timing check covers the hold of
``scan_en`` at its SE pin.

Reset. The scan flops of the kit have no asynchronous reset, and the
registers of the block that need a reset take it synchronously from
``rst`` (section 10.3). A flip-flop put to use is reset in the same way, by a
spare gate on D fed from the internal reset where it reaches the unit.
The groups have no AND cell, so a NOR2 of ``rst`` and the complement of
the next value gives a reset value of 0.

A new base can save the clock power of the spare flip-flops given
above, and the two-lane derivative, the first new base after release
1.2, does so (Drogue-RDOQ two-lane derivative, section 5). It hangs each
unit's spare flip-flops on the root gate that clocks the unit's own
registers, listed by unit in its flow settings. The gate passes the
clock in functional mode and closes in idle with its unit, so the tree
builder balances the spare flip-flops with the branch, static timing
times them like the unit's registers, the constraint checks see no
unclocked register, and in idle neither they nor the tree below the
gate toggle. On the derivative this took 0.332 mW off 0.527 mW of idle
standard cell power at TT, against the same netlist with its spare
flip-flops on ``clk`` (run 23). A flip-flop put to use on that base
keeps its clock pin and gates with its unit. Where it must run while
its unit is idle, its clock pin is moved to ``clk`` in metal and its
clock arrival checked on the change's layout.

A clock gate held off by tied enables was not taken. It passes no edge
in static timing, so the flow's constraint check stops at its
flip-flops as unclocked registers, and the tree builder would not
balance them. Tied clock pins fail the same check (run 19, build 7).
Release 1.2 and the releases built on it keep their spare flip-flops on
``clk``.

12. Power grid
==============

The block has one supply, VDD, and ground, VSS. Signals route on M2 to
M7, and M8 and M9 carry power only. The grid has a core part over the
whole block and a macro part over the SRAM macros. Its layers are listed
below, with the pitch from one VDD strap to the next.

========= ========== ============= =========== ================================================
Layer     Direction  Width (um)    Pitch (um)  Use
========= ========== ============= =========== ================================================
M1, M2    horizontal 0.018         0.54        rails along the standard cell rows
M5        vertical   0.120         5.40        straps, joined to the M2 rails
M5        vertical   0.120         2.16        straps over each macro, crossing its M4 stripes
M6        horizontal 0.288         5.40        straps
M7        vertical   0.544         21.60       straps that join M6 to M8
M8        horizontal 2.000         10.80       mesh
M9        vertical   2.000         10.80       mesh, whose straps are the VDD and VSS pins
========= ========== ============= =========== ================================================

M6 and M8 are both horizontal and never cross, so vertical M7 straps
are added to join them. These straps take a small share of M7, the top
signal layer. Vias from M6 up to M9 are cut at a wider pitch than the
via rules give, to meet the layout rule deck.

Over a macro the M5 straps of the macro grid cross its M4 stripes
(0.096 um wide at a 0.768 um pitch per net) and are joined to them and to
M6. Every macro must have vias to both nets, and the floorplan stops
otherwise. The via counts of run 02 are listed below.

===================== ================ ============= =============
Macro                 Master           VDD vias      VSS vias
===================== ================ ============= =============
u_cost_ram0, 1        fakeram_256x128  872           880
u_level_ram0 to 2     fakeram_256x64   385 to 440    385 to 440
===================== ================ ============= =============

The grid check (``check_power_grid``) finds both nets connected in
run 08. The via counts above are from run 08 (the run 02 layout had 763
and 770 per cost RAM). The static IR drop must stay within 3% of the supply on each
rail, measured from the M9 pins. The analysis takes the standard cell
and macro power of the macros' typical views from the activity of the
load window of ``test=workload``, and adds 4 mW for each fakeram_256x64
and 7 mW for each fakeram_256x128, which is 26 mW for the five macros.
The activity comes from a simulation without cell delays, so glitch
power is left out. The sources are the north and south ends of
the M9 straps, where the encoder's grid joins them. With M8 and M9 straps
of 1.6 um at a 21.6 um pitch the drop was 4.04% on VDD and 4.36% on VSS
(run 04). At 2.0 um, the widest the rule deck allows, and a 10.8 um pitch
it is 1.82% (run 05). At four lanes the 20 VDD and 21 VSS straps are fed
at both ends, 82 points written from the floorplan by the project's
power-source script, and the drop is 2.25% on VDD and 1.79% on VSS
(run 10). The macro power rests on a typical-only view, so the figure is
an estimate.

13. Timing
==========

13.1 Clock constraints
----------------------

The clock constraints are listed below. Setup is checked at the SS
corner (0.63 V, 100 C) and hold at the SS and FF (0.77 V, 0 C) corners,
all with extracted parasitics.

======================= ============ ============
Constraint              func         shift
======================= ============ ============
Period                  952.4 ps     10.0 ns
Setup uncertainty       31 ps        31 ps
Hold uncertainty        8 ps         8 ps
======================= ============ ============

An on-chip variation derate of 5%, early and late, applies to cells and
nets. The SRAM macros are derated by 10% because their timing model is
typical only, and the figures that rest on it are estimates. The port
budgets are given in the Drogue-RDOQ interface, section 4.

``rst_n`` is asynchronous to ``clk`` in functional mode and enters only
the reset synchroniser. Its path is therefore bounded to 1 ns with a
maximum delay that ignores clock latency, and its hold check is cut. In
shift mode ``test_mode`` bypasses the synchroniser and ``rst_n`` is timed
as an ordinary input. No other false or multicycle path is used, and
every exception carries its reason in the constraints.

13.2 Long paths
---------------

The paths expected to limit the clock are listed below with the way each
is built.

============================= ======== ====== ==================================================
Path                          Unit     Cycles Construction
============================= ======== ====== ==================================================
Row-cost add                  search   1      each word's savings pre-added one stage ahead, so
                                              the loop adds at most four operands
Best-cost compare and select  search   1      lane candidates reduced in a pipelined tree ahead
                                              of the best-cost register
Nonzero count two groups back decision 2      terms that do not depend on the count are
                                              formed ahead of the loop
SRAM read data                wrappers 1      registered at once (218 ps clock to output at
                                              the typical corner, before derate)
Lambda and scale broadcast    decision 1      registered locally in each lane
Choice and saving (lane       decision 1      the saving of level 0 is -rate_zero or, where its
stage 7)                                      cost saturates, D - (2^32 - 1), with no clamp; a
                                              nonzero level is chosen only below the cost of
                                              level 0, so only its upper clamp is built; the
                                              comparison with level 0 adds the rate to D[23:0]
                                              alone, since D >= 2^24 exceeds every other cost
============================= ======== ====== ==================================================

The first two loops are the ones that set the frequency (the customer's
statement of work, section 5). Flops, clock buffers and clock gates are
LVT. SLVT cells are used only on the paths that need them and must be at
most 35% of the cells. The SLVT share is measured on the routed netlist
by the project's metrics check (section 15.3).

The timing results are listed below. All are at the SS corner. The
results up to placement use ideal clocks, and the routed ones the built
tree and extracted parasitics.

================================== ================================ ========================
Result                             Slack                            Run
================================== ================================ ========================
Region search alone, LVT only,     row-cost loop +71 ps,            synthesis, commit
14,042 cells                       best-cost loop +53 ps            803119a
Decision stage alone, LVT only,    met at 1041.6 ps                 synthesis, commit
33,278 cells                                                        64cf3d7
Whole block, two lanes             -91.4 ps estimated, before       run 01
                                   repair
Whole block, two lanes, placed     WNS -3.2 ps, TNS -3.2 ps         run 02
Whole block, four lanes            +19 ps estimated by synthesis    run 07
Whole block, four lanes, placed    WNS -8.6 ps, TNS -18.8 ps        run 08
Whole block, four lanes, routed    +23.6 ps, TNS 0                  run 10
Release 1.1 at 952.4 ps, routed    -68.0 ps, 631 failing            run 18
Release 1.2, 952.4 ps, placed      WNS -41.8 ps, TNS -370 ps        run 19
Release 1.2, 952.4 ps, routed      +32.2 ps, TNS 0                  run 20
================================== ================================ ========================

The faster speed grade of release 1.2 shortens the period by 89.2 ps.
Run 18 timed release 1.1 at the new period and found the lanes' choice
and saving stage (stage 7) 68 ps short, 28 cells deep with little wire,
and the lanes' distortion and quantizer stages, the context tracker's
products and the search's row-cost loop 62 to 68 ps short. The stage 7
construction of the table above took synthesis from 60,200 to 55,631
cells at the new period, and the repair of the layout closed the other
classes (run 19). On the routed layout of release 1.2 every clocked
class has more than 40 ps to spare in the sign-off timing: the lanes'
saturating square into ``s5_dist_zero`` (+43.1 ps) and the paths from
``out_ready`` into the readout's output register (+45.9 ps) come
closest, and the ``rst_n`` bound of 1 ns, which does not follow the
period, has +32.2 ps (run 20).

At four lanes every placed endpoint within 52 ps of the clock is inside a
lane, apart from one pair in the buffer control at +29.2 ps (run 08). The
worst paths run from a lane's product and p8 registers through the
saturating square of D(0) and a chain of full adders into the distortion
register. The two risks of the four-lane design are far from the limit
after placement: the cost path into the SRAMs has +582 ps, the cost read
register to the search +818 ps, and the configuration broadcast to the
lanes +536 ps. No RTL change was needed for timing. The ``rst_n`` bound
of 1 ns is met with 25.9 ps to spare (run 10), against 421.7 ps in
run 02, because the port budget now counts from a mean clock arrival of
about 294 ps at SS and the path carries two hold buffers for shift mode.

14. Size
========

14.1 Cells
----------

The cell counts per unit below are those of release 1.2 in the build of
run 20. The synthesis column counts the synthesized netlist (SS corner,
LVT and SLVT cells, functional constraints at 952.4 ps), and the routed
column the routed netlist of the same build, whose DEF and netlist
hashes are the ones that run 20 records. Both were counted with the
project's cell record script, which assigns each cell to a unit by the
hierarchical prefix of its instance name. The plan's estimate and the
four-lane synthesis of run 07 are given beside them. The counts exclude
the five macros.

============================= ===================== ========== ========== =========== ===========
Unit                          Module                Estimate   Four lanes Release 1.2 Release 1.2
                                                               (run 07)   synthesis   routed
============================= ===================== ========== ========== =========== ===========
Coefficient lanes (4)         rdoq_lane             30,000     28,253     22,852      22,417
Context tracker               rdoq_context          4,000      8,115      7,858       7,707
Region search                 rdoq_region_search    14,000     9,297      9,431       9,194
Row and column banks (2)      rdoq_region_bank                 3,109      2,777       2,753
Configuration store           rdoq_config           3,000      5,731      2,383       2,380
Buffer control                rdoq_buffer_ctrl      1,000      3,376      3,200       3,170
Packet decoder                rdoq_packet_decoder   1,000      1,610      1,580       1,509
Scan order (3)                rdoq_scan_order       900        1,379      1,280       1,274
Decision stage control        rdoq_decision                    1,592      1,594       1,568
Readout                       rdoq_readout          1,000      1,213      1,369       1,341
Top level and wrappers                              2,100      2,221      1,302       1,227
Port buffers                                                                          177
Repair buffers and inverters                                                          2,993
Logic rebuilt by the repair                                                           547
Hold buffers                                                                          1,321
Clock tree buffers                                                                    904
Total cells                                         57,000     65,896     55,626      60,482
Registers                                           11,000     13,360     13,369      13,369
Spare cells, not in the total                                                         1,598
Area with macros (um2)                              14,016     14,562     13,772
============================= ===================== ========== ========== =========== ===========

The lanes of release 1.2 take 5,654 to 5,793 cells each in synthesis and
5,538 to 5,677 routed. The top level holds the cells that synthesis
leaves outside the units, the SRAM wrappers, the reset synchroniser and
the six root gates. The area with macros is the one that synthesis
reports.

The layout adds the cells that carry names of the flow instead of a
unit's prefix: the port buffers, the buffers and inverters of timing
repair, the cells of logic that the repair after the clock tree
rebuilt, the hold buffers and the clock tree. The repair also removed
the buffers that synthesis had put inside the units, so each unit has
fewer cells routed than synthesized. The spare cells of section 11.4
are counted apart from the function.

The planned size of the block is the four-lane count of 65,896 cells
plus the macros. With the fanout limit of 32 that the constraints set
since release 1.0.1, synthesis gives 66,710 cells (run 14). Release 1.1
gives 57,349 cells (run 17), the count of run 16's synthesis of 57,354
less the five macros, and release 1.2 gives 55,626 at 952.4 ps (run
20), after the lanes' stage 7 was built from the bounds of its terms
(section 13.2). The clock gates of the configuration store
(section 10.2) removed its hold multiplexers and their inverters, about
4,850 cells, the gates of the lane rate copies added about 450, and
synthesis at high effort with up to 32 flops behind an inferred gate
took off about 4,960 (run 16). The function is the same at either lane
count and in every release apart from the clear-error packet, which
release 1.3 added on spare cells and later releases carry in the RTL,
and no function
was added or removed to
move the count towards the statement of work's figure of about 50,000
cells, which assumed smaller units than were built. In the four-lane
design of run 07, two units came out at about twice their estimates.
The context tracker keeps two sets of weighted rates, one per block
parity, and a copy of the rates for each lane, because the rates of the
next block are formed while the lanes still use the current ones. That is 2,202 flops, and 2,211 in release
1.1 with the lane selections that the copies' gates compare. The
configuration store holds the 2,192 bits of scale lists, lambda table
and context states in flops, because every lane reads a scale entry and
the tracker reads all context states in the same cycle, which a macro
could not serve. The store keeps these flops in release 1.1, each row or
beat now behind a clock gate of its own. The estimates had counted
neither. Without its hold multiplexers the store is below its estimate
in release 1.2, while the context tracker stays at about twice its
estimate. The buffer control grew by about 1,000 cells with the cost
ring, because every block descriptor and region result now carries its
level buffer and base address.

14.2 Lane count and cycle budget
--------------------------------

A 32x32 block has 1024 / LANES cycles of coefficients, and each stage may
take 16 cycles more, which gives the limits below. LANES was 2 up to
commit e3e7054 and is 4 since the cost ring was added. The 4:2:0 group
limit is the 7,840 cycles of a CTU stage over its 16 groups at 8K60, and
twice that for the 8K30 and 4K120 rates of the two-lane derivative. The
measured figures are given in section 9.3.

=========================== ============================= ========== ==========
Figure for a 32x32 block    Rule                          Limit      Limit
                                                          LANES = 4  LANES = 2
=========================== ============================= ========== ==========
Cycles per block            1024 / LANES + 16             272        528
First coefficient to level  2 x (1024 / LANES + 16) + 16  560        1,072
Cycles per 4:2:0 group      7,840 / 16, 7,840 / 8         490        980
=========================== ============================= ========== ==========

14.3 Storage and widths
-----------------------

The buffer sizes and the datapath widths follow from the function. They
are derived below.

================== ========== ================================================================
Item               Size       Derivation
================== ========== ================================================================
Level buffer       256 x 64   1,024 levels of 16 bits, one 32x32 block, four levels a word
Cost ring          512 x 128  savings of 32 bits, four a word, in two macros of 256 words
Saving s           23 bits    clamped to [-2^22, 2^22 - 1], stored sign-extended to 32 bits
Rectangle sum S    33 bits    1,024 x 2^22 = 2^32, so S lies in [-2^32, 2^32 - 1,024]
Region rate        21 bits    lambda < 2^16 and nb(X) + nb(Y) <= 24, so below 2^21
Region cost K      34 bits    magnitude at most 2^32 + 2^21, signed, never saturating
================== ========== ================================================================

Three level buffers let the decision stage, the search and the readout
each hold one. The cost ring needs no third part because the readout
does not use the savings. It holds a luma block while it is searched and
the next blocks while they are written, which section 9.3 shows to be
enough for the 4:2:0 rate.

15. Verification
================

15.1 Reference model
--------------------

The reference model implements sections 3 to 8 and gives, for each
block, the levels and the region bounds. The RTL must match it bit for
bit. The self-checking testbench drives packets into the block, compares
each output beat and both bounds against the model, and checks the
handshake rules of the Drogue-RDOQ interface, section 3.

15.2 Testbench runs
-------------------

The testbench runs are listed below. Each run is started with
``+lanes=4`` and the seed shown. All twelve pass in the design and bench
groups of the sign-off command in run 26, at four and at two lanes. Every run also checks
that an offered output beat holds until it is taken, that no port
changes between clock edges and that ``status_error`` falls only at
reset, since no locked case sends a clear-error packet. The runs do not check the clock gates, which the gate checker of
section 15.3 does.

=========================== ================================================== =============================
Run                         Content                                            Figure or check
=========================== ================================================== =============================
test=workload               back-to-back 32x32 blocks without back-pressure    ``FIGURE block_cycles``,
                                                                               ``FIGURE latency_cycles``
                                                                               (section 9.3), load window
                                                                               for power
test=idle                   a block, 3,000 idle cycles after it has left,      results against the model,
                            then a second block                                idle window of 2,900 cycles,
                                                                               ``in_ready`` high in it
test=c420                   20 groups of one 32x32 luma and two 16x16 chroma   ``FIGURE group_cycles_420``
                            blocks without back-pressure                       over groups 4 to 17,
                                                                               ``FIGURE latency_cycles``
                                                                               (section 9.3)
test=random +seed=1         random packets, sizes, configuration, input gaps   results against the model
                            and ``out_ready`` stalls, at seeds 1 and 2
test=c420_stall +seed=2     18 groups under random and burst ``out_ready``     every level, input refused
                            stalls with input gaps, and 60 4x4 blocks during   for more than 560 edges,
                            a 2,000-cycle stall that fill the result queue     ``FIGURE
                                                                               group_cycles_420_stall``
                                                                               over the 9 groups behind
                                                                               the 4x4 blocks
test=config                 block, configuration packet that changes its       results against the model
                            values, block, including lambda changes near a
                            region tie
test=mixed                  32x32 luma followed by 4x4 chroma, rounds of a     results against the model,
                            32x32 block, a smaller block and two more 32x32    ``FIGURE group_cycles_32_4``,
                            blocks, every pair of sizes back to back, and 10   ``FIGURE latency_cycles``
                            groups with random input gaps and configuration    (section 9.3)
                            between two groups
test=packing                a block whose beats after the first are held back  the blocks ahead leave
                            behind full and partly full buffers                within 560 cycles
test=errors                 each malformed packet of section 8, followed by a  results and ``status_error``
                            block
test=extremes               saturated DC in a 4x4 block, a 32x32 block of      results against the model
                            +-32767 at the smallest lambda and largest scale,
                            all-zero blocks
test=region                 levels separated by runs of zero levels, regions   results against the model
                            near a tie
test=reset +seed=3          reset in mid-traffic on both ports at random       no beat lost, duplicated
                            phases, with two blocks in flight, and a block     or taken during reset
                            after reset before any configuration
=========================== ================================================== =============================

The sign-off goals hold ``block_cycles`` to 1024 / LANES + 16,
``latency_cycles`` to twice that plus 16 (section 14.2) and
``group_cycles_420`` to 490 (section 9.3), and all three are met.

The load window of ``test=workload`` runs from the end of block 5 to the
end of block 35 and gives the load figure for power. The idle window of
``test=idle`` starts 50 cycles after the first block has left, so that
every root gate has had to close again, and gives the idle figure.

15.3 Project scripts
--------------------

The project's scripts cover the targets below, with the limits of
the sections named. The sign-off command checks function, equivalence,
timing, layout, the power grid and static IR drop. The results are those
of run 26, the ``make signoff`` of a clean checkout of release 1.4 (the
release commit). The power figures come from simulations without cell
delays, so glitch power is not counted.

======================== ============================================= ============== ===========================
Check                    Method                                        Limit          Result
======================== ============================================= ============== ===========================
Scan shift               a pattern shifted through each chain of the   section 10.4   passes, 16 chains of 835
                         netlist                                                      or 836 flops
Four-state reset         simulation of the netlist from unknown        no control     passes on the routed
                         state, reset, then no input                   output unknown netlist
Utilization              placed standard cell and macro area over the  section 11.1   52.1% at the floorplan,
                         core area                                                    53.6% routed
SLVT share               SLVT cells over all cells                     section 13.2   7.68%
Skew and insertion       clock arrival at every clock pin after the    reported       225.3 to 349.4 ps at SS,
                         clock tree                                                   SRAMs included
Idle-to-load power ratio standard cell power, idle window of           section 10.2   3.58% at TT, routed and
                         ``test=idle`` over the load window of                        extracted
                         ``test=workload``
Root gates closed        ``test=idle`` with a probe on the six root    section 10.2   no gate edge in the idle
                         gates, on the RTL and the netlist                            window, RTL and routed
                                                                                      netlist
Clock gates in every run every run of section 15.2 on the RTL with a   section 10.2   passes on all 45 gates,
                         checker bound into each clock gate cell                      mutant 9 caught
Clear-error packet       the clear-error testbench, nine runs, on the  section 8      passes on all three
                         RTL, the synthesized and the routed netlist
Latency in random mixes  test=mixed with random legal streams of 30    section 9.3    545 cycles at worst over
                         to 48 blocks in place of ``latency_mix``                     48 streams, run apart
                         (``make latency-probe``)                                     from make signoff
======================== ============================================= ============== ===========================

The gate checker reads only the ports of the block. Once every block
taken in has left, the last packet has ended and neither ``in_valid``
nor ``out_valid`` has been high for 32 cycles, a clock gate that passes
a clock edge fails the run. The checker is bound into each of the 45
clock gates of the RTL, the six root gates, the 35 table beat gates and
the four lane copy gates of section 10.2, and a run in which it is not
bound 45 times fails. ``make gate-checker`` repeats every run of section
15.2 with it and then applies mutant 9 below to a copy of the RTL, which
must fail ``test=idle`` with the checker's message. It needs no layout.

The sign-off command's testbench may not reach inside the block, because
its design check rejects a bind into it, so the gate probe and the gate
checker are own checks. The two mutants below change only the clock
gating and show at no port, so they survive the sign-off mutant check.
The gate checker fails every run of section 15.2 on either of them. The
sign-off command draws the mutant numbers, and the second mutant was
numbered 91 in run 14 and 92 in runs 17 and 20.

====== ============================ ==============================================================
Mutant File                         Change
====== ============================ ==============================================================
9      ``rtl/drogue_rdoq.sv``       ``rst | decision_busy`` in the enable of ``u_gate_decision``
                                    held at 1
92     ``rtl/rdoq_buffer_ctrl.sv``  the first three terms of the buffer control's ``busy``
                                    inverted
====== ============================ ==============================================================

The block is one flat level, so no hierarchy applies and there is no
flat timing across levels to check.

16. RTL freeze
==============

The RTL is frozen at commit 39ac080, with four lanes and the cost ring.
The outline is fixed from that netlist in the flow settings (commit
05bf150): a core of 220.32 x 133.92 um (1.65:1) in a die of
224.64 x 138.24 um, at 53.0% utilization at the floorplan. A later
change of the RTL needs a reason from a sign-off report, a design review
finding or a failing test.

Release 1.1 changed the RTL under that rule, with the record of run 15
as its reason. The configuration tables and the lane rate copies got
instantiated clock gates, and the formation registers of the context
tracker load only while a set is formed (run 16). The function, the
registers' names and phases and the outline are unchanged.

An earlier freeze, at commit 98578df with two lanes and a core of
199.206 x 125.280 um, was lifted for the change to four lanes with the
4:2:0 group rate as its reason (design review S2 and T1 to T5).
