.. ----------------------------------------------------------------------------
.. interface.rst : Drogue-RDOQ ports, handshakes and ordering rules
.. ----------------------------------------------------------------------------

=========================
Drogue-RDOQ interface
=========================

1. Description
==============

Drogue-RDOQ has one input stream and one output stream, each with a
valid/ready handshake, together with a clock, an active-low reset and the
scan ports. Coefficients and configuration share the input stream as
packets, whose formats are defined in the Drogue-RDOQ specification,
section 3. In releases 1.3 and later, and in the derivative, the input also
carries the clear-error packet
(type 0x6), which clears ``status_error`` (section 6). Levels leave on
the output stream with the scan-region bounds of their block, as defined
in the specification, section 7.

Each output comes straight from a flop. ``in_data``, ``in_last`` and
``in_valid`` go straight into the port flops, and ``in_valid`` also
reaches the enable of the control branch's root clock gate through one
gate. ``out_ready`` drives the load enables of the output port flops and
the output skid buffer. No port has a combinational path to another
port.

2. Ports
========

The ports are listed below. The edge is the side of the outline on which
the pin is placed, and the budgets are explained in section 4.

============== ==== ===== ===== ========== ========== ==================================================
Port           Dir  Width Edge  func       shift      Function
============== ==== ===== ===== ========== ========== ==================================================
clk            in   1     north 1.05 GHz   100 MHz    clock (960 MHz in release 1.1)
rst_n          in   1     north 1.0 ns max 4.0 ns     reset, active low, synchronised inside
in_valid       in   1     west  420 ps     4.0 ns     input beat valid
in_ready       out  1     west  420 ps     4.0 ns     input beat accepted
in_data        in   64    west  420 ps     4.0 ns     packet beat
in_last        in   1     west  420 ps     4.0 ns     last beat of a packet
out_valid      out  1     east  520 ps     4.0 ns     output beat valid
out_ready      in   1     east  520 ps     4.0 ns     output beat accepted
out_data       out  64    east  520 ps     4.0 ns     four levels
out_last       out  1     east  520 ps     4.0 ns     last beat of a block
out_region_x   out  5     east  520 ps     4.0 ns     region bound X, held for the whole block
out_region_y   out  5     east  520 ps     4.0 ns     region bound Y, held for the whole block
status_error   out  1     north 520 ps     4.0 ns     a malformed packet was seen since reset or a clear
scan_en        in   1     north held at 0  4.0 ns     scan shift enable and clock gate test enable
test_mode      in   1     north held at 0  held at 1  reset synchroniser bypass
scan_in        in   16    west  520 ps     4.0 ns     scan chain inputs
scan_out       out  16    east  520 ps     4.0 ns     scan chain outputs
============== ==== ===== ===== ========== ========== ==================================================

``status_error`` is set by a malformed packet (Drogue-RDOQ
specification, section 8). In releases 1.1 and 1.2 only reset clears
it. In releases 1.3 and later, and in the derivative, reset or a
clear-error packet clears it (section 6).

The scan ports are connected by scan insertion. In functional mode the
scan inputs reach no flop because ``scan_en`` is low. In functional mode
``rst_n`` is asynchronous and is bounded to 1.0 ns into the reset
synchroniser instead of having a budget (Drogue-RDOQ specification,
section 13.1).

3. Handshakes
=============

3.1 Transfer rules
------------------

The input and the output follow the same rules, with the block as the
receiver on the input and as the sender on the output.

- A beat is transferred at a rising edge of ``clk`` at which valid and
  ready are both high.
- The sender must not make valid depend on ready. The block drives
  ``out_valid`` from a flop, so it does not depend on ``out_ready`` in
  the same cycle.
- Once valid is high, the sender holds valid and the data unchanged until
  the beat is transferred. The data are ``in_data`` and ``in_last`` on
  the input, and ``out_data``, ``out_last``, ``out_region_x`` and
  ``out_region_y`` on the output.
- Ready may rise and fall in any cycle, with or without valid. The
  receiver may hold ``out_ready`` low for any number of cycles.
- Valid may be low between any two beats, inside a packet as well as
  between packets.
- ``in_data`` and ``in_last`` are ignored while ``in_valid`` is low. The
  output data carry no meaning while ``out_valid`` is low.

3.2 Input flow control
----------------------

``in_ready`` comes from a flop in front of an input FIFO of four beats.
Because the flop cannot see ``in_valid`` of the same cycle, it assumes a
beat in every cycle in which it is high, and it falls when the next beat
could overfill the FIFO. Outside reset, ``in_ready`` is therefore high
unless the packet decoder holds beats for one of the holds below. The
block is idle once every block taken in has left and no beat has been
transferred on either port for four cycles. While the block is idle
``in_ready`` is high, so the first beat after any idle period is accepted
at the first edge at which ``in_valid`` is high.

A block header with coefficient beats behind it (type 0x1, a legal size
and ``in_last`` low) closes the port until its block can start, which is
called the start wait. ``in_ready`` falls in the cycle after the header
is accepted. The block can start once the decision stage has taken the
header and the buffer control has granted the block its level-buffer
space and a descriptor while a cost ring word is free. ``in_ready``
rises in the cycle after that, if the FIFO has room. The decoder asks
for the buffer space before beat 0 arrives, so ``in_ready`` is low for at
least two cycles after every such header, and beat 0 is accepted three
edges after the header at the earliest. A header with ``in_last`` set is
a block of zero coefficients on its own and does not close the port.

The holds are listed below.

==================================================== ==============================================
Hold                                                 Until
==================================================== ==============================================
Start wait after a block header                      the block can start, and ``in_ready`` rises one
                                                     cycle later
A block header behind the previous block's rate set  the decision stage has taken the previous
                                                     block's last beat and formed its rate set, 8
                                                     cycles after it took that block's header
A header behind a configuration packet               the packet's last entry is written, one cycle
                                                     after its last beat is taken
A configuration header behind blocks                 no block is in the decision stage (section 6)
A coefficient beat while 512 ring words are taken    the search ends the oldest block in the cost
                                                     ring, which releases its words
==================================================== ==============================================

The rate set hold keeps a block in its start wait, and with it
``in_ready`` low, until the block before has formed its rate set. It sets
the input rate of small blocks. A stream of 4x4 blocks sent back to back
at full rate into an idle block at four lanes takes 9 cycles a block at
the input, the header and four beats, with ``in_ready`` low for four
cycles after every header but the first (run 26). Over a stream the
input never takes blocks faster, and at two lanes it takes at most one
block in 10 cycles.

The configuration hold costs one cycle a packet, which the FIFO absorbs
at first. Three context-state packets and a scale-list packet sent back
to back at full rate into an idle block, 29 beats, see ``in_ready`` low
for one cycle, after the 16th beat, because the FIFO fills after the
third packet.

The start wait needs one free cost ring word, not all the words of the
block, so that a luma block can start while the search still reads the
luma block ahead of it, as the 4:2:0 group rate requires. Later beats of
a block can therefore wait for ring words. The ring holds two 32x32
blocks, and a block that starts with few free words waits for the search
to release the oldest block.

With four lanes the decision stage takes a coefficient beat in every
cycle, so ``in_ready`` stays high while a block streams in, apart from
the holds above. At two lanes, the lane count of the two-lane
derivative, it is high in every other cycle. The sustained rates that
result are given in the specification, section 9.3.

The 4:2:0 group rate of 490 cycles for 8K60 (specification, section 9.3)
also depends on the sender. With ``out_ready`` held high, it holds while
in every group the sender offers a beat in at least 94% of the cycles in
which ``in_ready`` is high, with no gap longer than 16 cycles. The worst
figure measured under that condition is 487.1 cycles a group. Cycles
without a beat while ``in_ready`` is low cost nothing. A gap costs the
group about half its length, and a gap of odd length costs up to half a
cycle more. Gaps of one cycle therefore cost the most for their share,
up to one cycle each where they are bunched into one block.

The figures that support the requirement are listed below. They come
from test=c420 at four lanes on the committed case with gaps written
into its beats (run 26). Each figure is the mean over groups 4 to 17,
and the share is counted over the same window. The regular gaps cover
the shares from about 88% to 97% at four phases, the random gaps take 40
seeds at each chance, and the bunched gaps fall in the luma block, the
chroma blocks or part of one block of every group. The testbench's own
gaps (``+gap_percent``) were run at seeds 1 to 8.

================================================= ====== =========== =========== ===========
Gaps                                              Runs   Shares      Worst at    Highest
                                                                     94% or      share above
                                                                     more        490 cycles
================================================= ====== =========== =========== ===========
None                                              1      100%        462.5
1 cycle after every n beats                       108    87.6-97.1%  482.2       91.7%
2 to 16 cycles after every n beats                13,612 87.6-98.3%  479.0       89.4%
1 to 16 cycles at random                          360    88.2-96.4%  481.8       90.5%
1 cycle at random                                 280    90.1-95.0%  483.5       92.2%
1 to 16 cycles bunched in one block or part of it 359    85.1-100%   487.1       93.0%
1 to 4 cycles at random, ``+gap_percent`` 2 to 6  40     86.2-96.3%  478.8       89.4%
================================================= ====== =========== =========== ===========

Under output back-pressure ``out_ready`` sets the group rate instead. With
the gaps of 10% and ``out_ready`` high in 22.0% of the cycles,
test=c420_stall measures 1,799 cycles a group.

4. Timing budgets
=================

A budget is the part of the clock period that is spent outside the
block. It is counted from the mean arrival of the clock at the block's
registers, so the clock insertion delay inside the block does not reduce
the share of the neighbouring block. The port registers sit on the
control branch, one root clock gate from the clock pin, which is meant to
keep their clock arrival close to the mean. The budgets for each mode
are given below.

========================== ====== ============ =============
Ports                      Mode   Input delay  Output delay
========================== ====== ============ =============
``in_*`` (west edge)       func   0 to 420 ps  0 to 420 ps
Other ports                func   0 to 520 ps  0 to 520 ps
All ports                  shift  0 to 4.0 ns  0 to 4.0 ns
========================== ====== ============ =============

Inside the block, an input has the period less its budget to reach its
first flop, and an output has the same time from its flop to the pin.
This is 952.4 - 420 = 532.4 ps on the west edge and 952.4 - 520 =
432.4 ps elsewhere in functional mode in release 1.2 (621.6 and 521.6 ps
at the 1041.6 ps of release 1.1), and 10.0 - 4.0 = 6.0 ns in shift,
each less setup time and uncertainty. The budgets outside the block are
the same in absolute time in both releases. On the west edge the same time
covers the path from ``in_valid`` to the enable of the control branch's
root clock gate. The minimum delay of 0 means that an input may change
right at the clock edge, so hold is met inside the block.

Each input, ``clk`` included, is driven by a ``BUFx2_ASAP7_75t_R`` cell,
and each output drives a load of 5 fF.

5. Reset
========

``rst_n`` may change at any time relative to ``clk``. Both of its edges
pass a synchroniser of two flops followed by one delay flop, so the ports
change only at clock edges and the handshakes stay valid while reset
asserts and releases. The clock must run while ``rst_n`` is low, and
``rst_n`` must stay low for at least 5 cycles.

The table below gives the port behaviour in terms of the rising edges
that sample ``rst_n``. S1 is the first edge at which the synchroniser
samples ``rst_n`` low, and S2 to S4 are the edges after it. R1 is the
first edge at which it samples ``rst_n`` high, and R2 to R4 are the
edges after it. When ``rst_n`` changes inside the setup and hold window
of an edge, S1 (or R1) is that edge or the next one.

==== ======================== ========================================================
Edge Internal reset           Ports
==== ======================== ========================================================
S1   not yet asserted         A beat can still be transferred on either port.
S2   not yet asserted         A beat can still be transferred on either port.
S3   asserts                  A beat can still be transferred on either port.
                              ``in_ready`` and ``out_valid`` fall.
S4   asserted                 ``status_error`` falls.
R1   still asserted           ``in_ready`` and ``out_valid`` are low.
R2   still asserted           ``in_ready`` and ``out_valid`` are low.
R3   released                 ``in_ready`` and ``out_valid`` are still low.
R4   released                 ``in_ready`` rises. ``out_valid`` and ``status_error``
                              stay low until there is a beat to send or an error.
==== ======================== ========================================================

The first beat can therefore be accepted at the first edge after R4. If
``rst_n`` falls again before R4, the table of that fall holds from its
S1, and ``in_ready`` need not rise at R4. Beats accepted on the input
from the fall of ``rst_n`` up to and including S3, which is three or four
edges, are discarded with the other packets in flight, and the
configuration returns to its reset values. A block whose output was in
progress is cut off without ``out_last``, so the receiver must be reset
together with the block. No beat is transferred on either port at an
edge at which the internal reset is asserted.

``in_ready`` and ``out_valid`` follow the second synchroniser stage, one
cycle ahead of the internal reset, which makes them fall at S3 together
with it. ``status_error`` clears with the internal reset and falls one
edge later, at S4. Reset is the only way to clear it in releases 1.1 and
1.2, and releases 1.3 and later add the clear-error packet of section 6.

While ``test_mode`` is high the synchroniser is bypassed and the internal
reset follows ``rst_n`` directly. The handshake rules above do not apply
in that mode.

6. Ordering rules
=================

The table below gives the outcome wherever two requests meet on one
resource. Where it says that the order is free, the results on the output
do not depend on it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests that meet
     - Outcome
   * - A configuration packet behind blocks still in the decision stage
     - The configuration header waits, with ``in_ready`` low, until no
       block is in the decision stage. Blocks whose headers came before
       it use the old values, and blocks after it use the new values.
       Blocks already in the search or the readout are not affected,
       because each block carries its lambda and size in its descriptor.
   * - Two configuration packets back to back
     - The second header is taken from the input FIFO once the last
       entry of the first packet is written, one cycle after its last
       beat is taken (section 3.2). No block can be in the decision stage
       between them. Entries are written in the order of arrival, and a
       later write to an entry replaces the earlier one. A block after
       both uses both.
   * - The header of the next block against the packing decision
     - The next block shares the open buffer whenever it fits
       (specification, section 9.2), whenever it arrives. A block ahead
       leaves without waiting for the beats of a block packed behind it.
       Blocks leave in the order of their headers.
   * - The decision stage and the search on one cost macro, or the
       decision stage and the readout on one level macro
     - The write goes ahead and the read waits for one cycle. The results
       do not change, and the gaps are included in the figures of the
       specification, section 9.3.
   * - ``out_ready`` low against the buffer rotation
     - The readout holds its beat and its buffer. The buffers behind it
       cannot move on, the decision stage stops once it has no free
       buffer or no free cost ring word, and then ``in_ready`` falls. No beat is lost or reordered.
       The number of beats accepted after ``out_ready`` falls depends on
       the block sizes and is not specified.
   * - Reset against a transfer on the input
     - A beat accepted at an edge up to S3 is discarded (section 5). No
       beat is accepted after S3 up to and including R4.
   * - Reset against a transfer on the output
     - A beat transferred at an edge up to S3 is a valid beat of a block
       that is cut off. No beat is offered after S3 until output exists
       after R3.
   * - A malformed packet against ``status_error``
     - ``status_error`` rises one cycle after the packet decoder takes
       the beat that shows the error from its input FIFO. While earlier
       beats wait in the FIFO, that can be any number of cycles after the
       beat was accepted. An error shown by a payload beat of a block
       sets the flag before that block's first level leaves. Further
       errors leave it high. In releases 1.1 and 1.2 only reset clears
       it, and in release 1.3 and later and in the derivative's releases
       reset or a clear-error packet does. An
       error in a packet that reset cuts off does not set it after R2.
   * - A clear-error packet (type 0x6 with ``in_last``, releases 1.3 and later)
       against an error of an earlier packet
     - ``status_error`` falls one cycle after the packet decoder takes the
       clear-error header from its input FIFO, the same count as the rise
       after an error. The decoder takes one beat a cycle, in input
       order, and raises each error in the cycle in which it takes the
       faulty beat, so the earlier packet's error is set before the clear
       acts and the flag ends clear. This holds where the two packets are
       one beat apart on the port or wait together in the FIFO. A
       malformed packet after the clear sets the flag again, so it ends
       set. The clear-error packet is taken with the same ``in_ready``
       behaviour as a packet of unknown type, and touches neither the
       configuration nor any block in flight.
   * - A malformed configuration packet followed by a block
     - The entries received are written (specification, section 8), and
       the block uses them.

7. Configuration state
======================

The block has no software-visible registers. Its only user state is the
configuration, which is written in-band by the packets of the
specification, section 3.4, and is seen only through its effect on the
results. The configuration state is listed below, and its reset values
are given in the specification, section 4.1.

================= ======= ====== ================ ======================
Item              Entries Width  Packet type      Selected by
================= ======= ====== ================ ======================
Context states    24      6 bit  0x2              component and context
Scale lists       128     8 bit  0x3              component and position
Lambda table      64      16 bit 0x4              ``lambda_index``
================= ======= ====== ================ ======================

The clear-error packet (type 0x6) writes no configuration state.
The packet types of releases 1.3 and later are 0x1 to 0x4
and 0x6, and those of releases 1.1 and 1.2 are 0x1 to 0x4. Any other
type is an unknown type (specification, sections 3.1 and 8).
