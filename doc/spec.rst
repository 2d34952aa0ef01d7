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

10. Clocks, reset and test
==========================

10.1 Clock
----------

The block has one clock, ``clk``, which runs at 960 MHz in functional
mode and at 100 MHz during scan shift. The frequency comes from 8K60
4:2:0 video. A 7680x4320 frame holds 60 x 34 = 2,040 CTUs of 128x128,
which makes 122,400 CTUs/s, and the encoder gives each CTU stage 7,840
cycles. That is 959.6 MHz, so the clock is set to 960 MHz and timed with
a period of 1041.6 ps.

10.2 Clock gating
-----------------

The clock enters at the middle of the north edge. Five root clock gates
are placed next to the clock entry, and each stops one branch while
nothing on it needs the clock. The gates are LVT integrated clock gate
cells of the kit, with their test enable on ``scan_en``. The branches and
their enables are listed below.

================ ============================== ===========================================
Gate             Branch                         Enabled while
================ ============================== ===========================================
u_gate_decision  decision stage                 a header or beat is offered to it, or it is busy
u_gate_search    region search                  a word is offered to it, or it is busy
u_gate_readout   readout                        a buffer waits to be read, or it is busy
u_gate_ram       the five SRAM macros           a write, search read or readout read is pending
u_gate_config    configuration store            a configuration packet writes it
================ ============================== ===========================================

Each enable is also forced on while the internal reset is asserted.
Without this, the buffer control would clear all stages during reset,
the gates would close, and no gated flop would see the synchronous
reset. The SRAM chip enables are low while their macros are idle.

The packet decoder, the buffer control, the output skid buffer, the port
registers and the reset synchroniser are on the free-running branch.
Synthesis adds enable gating inside the units. With no valid input and
no block in flight, only the free-running branch toggles. The standard
cell power in that state, with the clock running, must be at most 12% of
the standard cell power under the sustained 32x32 workload.

10.3 Reset
----------

``rst_n`` is active low and may be asynchronous to ``clk``. Both its
falling and its rising edge pass a synchroniser of two flops that have no
asynchronous clear, and the internal reset is registered. Assertion is
synchronised as well as release, so that the ports change only at clock
edges and the sender and the block agree on each transfer while reset
asserts. All flops
are reset synchronously from the internal reset, so each of them can be
a mux-D scan flop.

The flops behind ``in_ready``, ``out_valid`` and ``status_error`` are
also cleared by the first synchroniser stage. They therefore fall at the
same edge at which the internal reset asserts, and no transfer takes
place at an edge at which the logic behind a port is in reset.

Reset returns the configuration to the values of section 4.1 and drops
all packets and blocks in flight. The clock must run while ``rst_n`` is
low, for at least 4 cycles. The port behaviour, edge by edge, is given
in the Drogue-RDOQ interface, section 5. In ``test_mode`` the
synchroniser is bypassed and the internal reset follows ``rst_n``
directly.

10.4 Test
---------

The design is full scan. Each flop is a mux-D scan flop on one of 16
chains, each from ``scan_in[i]`` on the west edge to ``scan_out[i]`` on
the east edge. The chains are stitched by location after the first
global placement. With about 11,000 flops (section 14) a chain holds
about 690 flops. The scan ports stand in the RTL with ``scan_out`` tied
low and are connected by scan insertion.

The test inputs take the values below in each timing mode.

====== ======= =========== ======= ==============================================
Mode   scan_en test_mode   clk     Use
====== ======= =========== ======= ==============================================
func   0       0           960 MHz normal operation
shift  1       1           100 MHz scan load and unload, root gates open
====== ======= =========== ======= ==============================================

11. Floorplan
=============

11.1 Outline
------------

The core is a rectangle of about 1.6:1 with its long side east-west. It
is sized for 53% utilization with the macros included and is fixed at
RTL freeze from the trial synthesis. The macro area is
3 x 16.72 x 42.0 + 2 x 16.72 x 84.0 = 4,915.7 um2. The core area is the
cell and macro area divided by 0.53, the width is the square root of
1.6 times that area, and the height is the width divided by 1.6.

The estimate and the figures to be fixed are listed below.

=========================== =============== ===========================
Item                        Estimate        Fixed value
=========================== =============== ===========================
Standard cell area          9,100 um2       from the trial synthesis
Macro area                  4,915.7 um2     4,915.7 um2
Core area at 53%            26,445 um2      from the trial synthesis
Core width x height         206 x 129 um    from the trial synthesis
=========================== =============== ===========================

11.2 Macros
-----------

The data flow runs west to east. The packet decoder, the configuration
store and the lanes fill the west half, where the lambda and scale
values fan out into the lanes. The cost RAMs stand in the middle of the
south edge, and the search, the readout and the level RAMs fill the east
half. The macro placement is given below. Each wrapper holds its macro
as ``u_macro``.

================ ================ ============= ============ ==============================================
Wrapper          Macro            Size (um)     Orientation  Place
================ ================ ============= ============ ==============================================
u_cost_ram0      fakeram_256x128  16.72 x 84.0  R0           middle of the south edge, pins facing west
u_cost_ram1      fakeram_256x128  16.72 x 84.0  MY           back to back with u_cost_ram0, pins facing east
u_level_ram0..2  fakeram_256x64   16.72 x 42.0  R0 or MY     north edge of the east half, above the readout
================ ================ ============= ============ ==============================================

The macros stand upright and are not turned by 90 degrees. Their pins
are on M4 on the west edge of the macro in R0, and on the east edge in
MY. Upright, the pins are reached from the side as the macro was drawn,
and the horizontal M4 supply stripes of the macro are crossed by the
vertical M5 straps of the grid.

The two cost buffers swap roles block by block, so each is read by the
search and written by the lanes in turn. The one whose pins face away
from a unit is reached over the other macro on M5 to M7.

Each level RAM is oriented so that its pin edge faces a channel of
standard cell rows at least 15 um wide, which leaves room for about five
hold buffers per pin. Macros sit flush with the core edge, and no row
narrower than 14 um is left beside a macro, because such rows get no tap
cells. The trial placement and its congestion map decide the final
places.

11.3 Pins
---------

Signal pins are placed on the edges given in the Drogue-RDOQ interface,
section 2. The input stream and the scan inputs are on the west edge,
the output stream and the scan outputs on the east edge, and the clock,
reset, test inputs and ``status_error`` in the middle of the north edge.
The supply pins are the M9 straps of the power grid (section 12).

12. Power grid
==============

The block has one supply, VDD, and ground, VSS. Signals route on M1 to
M7, and M8 and M9 carry power only. The grid layers are listed below.

========= ========== ===========================================================
Layer     Direction  Use
========= ========== ===========================================================
M1, M2    horizontal rails along the standard cell rows
M5        vertical   straps, crossing the M4 supply stripes of the macros
M6        horizontal straps
M8        horizontal mesh
M9        vertical   mesh, whose straps are the block's VDD and VSS pins
========= ========== ===========================================================

Over a macro the M5 straps cross its M4 stripes (0.096 um wide at a
0.768 um pitch per net) at a pitch that gives each macro many vias on
both nets. The static IR drop must stay within 3% of the supply on each
rail, measured from the M9 pins. The analysis takes 4 mW for each
fakeram_256x64 and 7 mW for each fakeram_256x128, which is 26 mW for the
five macros, and the standard cell power from the activity of the
sustained 32x32 workload.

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
Period                  1041.6 ps    10.0 ns
Setup uncertainty       31 ps        31 ps
Hold uncertainty        8 ps         8 ps
======================= ============ ============

An on-chip variation derate of 5%, early and late, applies to cells and
nets. The SRAM macros are derated by 10% because their timing model is
typical only, and the figures that rest on it are estimates. The port
budgets are given in the Drogue-RDOQ interface, section 4. No false or
multicycle path is planned. Any timing exception that is added carries
its reason in the constraints.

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
============================= ======== ====== ==================================================

The first two loops are the ones that set the frequency (the customer's
statement of work, section 5). Flops, clock buffers and clock gates are
LVT. SLVT cells are used only on the paths that need them and must be at
most 35% of the cells.

14. Size
========

14.1 Cells
----------

The estimate per unit is listed below for LANES = 4. The figures stay
estimates until the trial synthesis replaces them.

========================= ===================== =============
Unit                      Module                Cells
========================= ===================== =============
Packet decoder            rdoq_packet_decoder   1,000
Configuration store       rdoq_config           3,000
Context tracker           rdoq_context          4,000
Coefficient lanes (4)     rdoq_lane             30,000
Scan order (3)            rdoq_scan_order       900
Buffer control            rdoq_buffer_ctrl      1,000
Region search             rdoq_region_search    14,000
Readout                   rdoq_readout          1,000
Sum of the units                                54,900
========================= ===================== =============

About 11,000 of these cells are flops. The area estimate of section 11.1
takes 57,000 cells (9,100 um2), which leaves about 4% over the sum for
the port registers, the wrappers and the top level. The customer's
statement of work puts the block at about 50,000 cells plus the macros.

14.2 Lane count and cycle budget
--------------------------------

LANES = 4 is planned and LANES = 2 is accepted (section 2). Each lane is
about 7,500 cells, so LANES = 2 saves about 15,000 cells at half the
coefficient rate. A 32x32 block has 256 coefficient beats at four lanes,
and each stage may take 16 cycles more, which gives the budgets below.

=========================== ============================= ========== ==========
Figure for a 32x32 block    Rule                          LANES = 4  LANES = 2
=========================== ============================= ========== ==========
Cycles per block            1024 / LANES + 16             272        528
First coefficient to level  2 x (1024 / LANES + 16) + 16  560        1,072
=========================== ============================= ========== ==========

At four lanes the input stage takes 257 cycles for the header and 256
beats and may lose up to 15 cycles while a block's per-block values
form, which fits 272. The latency from the first coefficient adds 256
beats, at most 12 cycles of decision pipeline, at most 268 cycles of
search and at most 4 cycles to the first output beat, which is 540
cycles against 560.

14.3 Storage and widths
-----------------------

The buffer sizes and the datapath widths follow from the function. They
are derived below.

================== ========== ================================================================
Item               Size       Derivation
================== ========== ================================================================
Level buffer       256 x 64   1,024 levels of 16 bits, one 32x32 block, four levels a word
Cost buffer        256 x 128  1,024 savings of 32 bits, four a word
Saving s           23 bits    clamped to [-2^22, 2^22 - 1], stored sign-extended to 32 bits
Rectangle sum S    33 bits    1,024 x 2^22 = 2^32, so S lies in [-2^32, 2^32 - 1,024]
Region rate        21 bits    lambda < 2^16 and nb(X) + nb(Y) <= 24, so below 2^21
Region cost K      34 bits    magnitude at most 2^32 + 2^21, signed, never saturating
================== ========== ================================================================

Three level buffers let the decision stage, the search and the readout
each hold one. Two cost buffers are enough because the readout does not
use the savings.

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

The testbench runs are listed below. None of them has been run yet.

============== ============================================================ =============================
Run            Content                                                      Figure or check
============== ============================================================ =============================
test=sustained back-to-back 32x32 blocks without back-pressure              ``FIGURE lanes``,
                                                                            ``FIGURE block_cycles``,
                                                                            ``FIGURE latency_cycles``
test=c420      groups of one 32x32 luma and two 16x16 chroma blocks         ``FIGURE group_cycles_420``
test=reset     reset in mid-traffic on both ports at several phases, an     no beat lost, duplicated
               access in the first cycle after reset, a block before any    or taken during reset
               configuration
test=config    block, configuration packet that changes its values, block   results against the model
test=mixed     32x32 luma followed without a gap by 4x4 chroma with another results against the model
               lambda, and 32x32 blocks mixed with 4x4 blocks
test=packing   a block header whose coefficients are held back after the    the block ahead leaves
               block ahead ends
test=errors    each malformed packet of section 8, followed by a            results and ``status_error``
               block
test=extremes  saturated DC in a 4x4 block, a 32x32 block of +-32767 at the results against the model
               smallest lambda and largest scale, an all-zero block
test=region    levels separated by runs of zero levels, regions near a tie  results against the model
test=idle      two blocks 1,000 idle cycles apart                           results against the model,
                                                                            idle activity
test=random    random packets, sizes, configuration and ``out_ready``       results against the model
============== ============================================================ =============================

The sign-off goals hold ``block_cycles`` to 1024 / LANES + 16 and
``latency_cycles`` to twice that plus 16 (section 14.2). The 8K60 rate
needs 7,840 / 16 = 490 cycles per 4:2:0 group. With whole-buffer
rotation and two cost buffers, one cost buffer takes all luma blocks
and must be written and then read by the search in each group, which is
at least 2 x 256 = 512 cycles. This figure is an open miss and
``group_cycles_420`` measures it. A cost ring interleaved by word across
the macros was considered and is not built.

The activity of ``test=sustained`` gives the load figure for power, and
the idle stretch of ``test=idle``, after the first block has left, gives
the idle figure.

15.3 Project scripts
--------------------

The project's scripts cover the targets below, with the limits of
the sections named. The sign-off command checks function, equivalence,
timing, layout, the power grid and static IR drop.

======================== ========================================================== ==============
Check                    Method                                                     Limit
======================== ========================================================== ==============
Scan shift               a pattern shifted through each chain of the netlist        section 10.4
Four-state reset         simulation from unknown state, reset, then no input        no control
                                                                                    output unknown
Utilization              placed standard cell and macro area over the core area     section 11.1
SLVT share               SLVT cells over all cells                                  section 13.2
Skew and insertion       clock arrival at the registers after the clock tree        reported
Idle-to-load power ratio standard cell power, idle over the sustained workload      section 10.2
======================== ========================================================== ==============

The block is one flat level, so no hierarchy applies and there is no
flat timing across levels to check.
