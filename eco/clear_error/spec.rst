.. ----------------------------------------------------------------------------
.. spec.rst : clear-error packet of release 1.3
.. ----------------------------------------------------------------------------

====================================
Drogue-RDOQ clear-error packet
====================================

1. Description
==============

Release 1.3 of Drogue-RDOQ adds the clear-error packet, with which the
sender clears ``status_error`` without a reset. The release is a
metal-only change of release 1.2. Every base layer of release 1.2 stays,
the new logic is made from spare cells already placed (Drogue-RDOQ
specification, section 11.4), and only the metal and via masks change.
The outline, the pins, the port budgets, the clock of 1.05 GHz and the
rest of the function are those of release 1.2. Release 1.2 stays the
1.05 GHz release without the packet, and release 1.1 the 960 MHz
release.

The change is confined to the packet decoder, which takes the new packet
like a packet of unknown type and clears the error flag where it would
otherwise set it. Sections 4 and 5 below are written out in full to
replace sections 3.1 and 8 of the Drogue-RDOQ specification for
release 1.3, and the section numbers inside them are those of the
specification.

2. Packet
=========

A clear-error packet is a single header beat with ``in_last`` set. Its
fields are listed below.

========= ============= =====================================================
Bits      Field         Meaning
========= ============= =====================================================
[63:60]   type          0x6
[59:0]    reserved      ignored
========= ============= =====================================================

When the packet decoder takes the header from its input FIFO, after
every earlier packet, ``status_error`` falls. The flag register is
written at the clock edge at which the decoder takes the header, so the
flag is low from the next cycle. This is one cycle after the take, the
same count as for the rise after an error (Drogue-RDOQ interface,
section 6). An error of a later packet sets the flag again, and a clear
while the flag is low leaves it low.

The packet writes no configuration entry, takes no level buffer and no
cost ring word, and gives no output beat. Blocks in flight are not
affected.

3. Flag timing
==============

The cycles of ``status_error`` are given below, counted from the edge E
at which the packet decoder takes the beat named. S3 and S4 are the
reset edges of the Drogue-RDOQ interface, section 5.

=============================================== ==============================
Event                                           ``status_error``
=============================================== ==============================
The decoder takes a clear-error header at E     low from the cycle after E
The decoder takes a beat that shows an error    high from the cycle after E
(section 5) at E
The internal reset asserts at S3                low from the cycle after S4
=============================================== ==============================

The clear counts from the take, not from the port. With the input FIFO
empty and the decoder waiting for a header, a header accepted on the
port at edge A is taken at edge A + 1, and the flag is low from the
cycle after A + 1. While earlier beats wait in the FIFO, or while the
decoder holds the header for one of the reasons of section 7, the take
comes any number of cycles after the beat was accepted.

4. Framing (specification, section 3.1)
=======================================

Every transfer on the input is a 64-bit beat (``in_data``). A packet is a
header beat followed by payload beats, and ``in_last`` marks its final
beat. The packet type is ``in_data[63:60]`` of the header beat. The
packet types are listed below.

===== ================= ==================================================
Type  Packet            Payload beats
===== ================= ==================================================
0x1   Block             N*N/4 coefficient beats, N from the header
0x2   Context states    3
0x3   Scale lists       16
0x4   Lambda table      16
0x6   Clear error       none, ``in_last`` set on the header (release 1.3)
other Unknown           consumed up to ``in_last`` and dropped
===== ================= ==================================================

A clear-error packet clears ``status_error`` (section 8). Bits 59:0 of
its header are reserved and ignored. A type 0x6 header without
``in_last`` is malformed and is handled as an unknown type. In releases
1.1 and 1.2 every type 0x6 header is an unknown type. A beat of type 0x6
inside the payload or the dropped tail of another packet is data.

5. Errors (specification, section 8)
====================================

Malformed packets set ``status_error``. Reset clears it in every
release, and in release 1.3 a clear-error packet also clears it
(section 3.1). In releases 1.1 and 1.2 only reset clears it. The
outcomes are as follows.

=============================================== =============================================
Packet                                          Outcome
=============================================== =============================================
Unknown type, or type 0x6 without ``in_last``   consumed up to ``in_last``, dropped
on its header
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

The packet decoder raises each error of the table in the cycle in which
it takes the faulty beat from its input FIFO. That beat is the header
for a wrong type or size and for a header with ``in_last``, and
otherwise the payload beat on which ``in_last`` comes early or is
missing. ``status_error`` is set at that edge. The decoder takes at most
one beat a cycle, in input order, and a clear-error packet clears the
flag at the edge at which its header is taken. Packets therefore act in
input order, and after a clear the flag reflects only the packets that
follow it.

6. Input order
==============

Packets act on ``status_error`` in the order of the input, even where an
earlier packet's error and a clear are one beat apart on the port or
wait together in the decoder's input FIFO of four beats. This holds
because every error of section 5 is raised by the decoder in the cycle
in which it takes the faulty beat, the clear acts in the cycle in which
the decoder takes its header, and the decoder takes at most one beat a
cycle, in order. A clear that acted when its beat was accepted on the
port would come ahead of the error of a packet still waiting in the
FIFO, and the flag would end set. The outcomes of the sequences that
meet on the flag are listed below.

=============================================== ===============================================
Sequence on the input                           ``status_error`` once the decoder has taken both
=============================================== ===============================================
A malformed packet, then a clear-error packet   low
A clear-error packet, then a malformed packet   high
A type 0x7 header with ``in_last``, then a      high for the one cycle between the two takes,
clear-error packet, accepted at consecutive     then low
edges while the decoder holds a block header
A type 0x6 header without ``in_last``           high, the beats up to ``in_last`` dropped
A type 0x6 beat in the payload of a block       unchanged, the beat is a coefficient beat
=============================================== ===============================================

7. Handshake
============

The clear-error packet meets the handshakes of the Drogue-RDOQ
interface, section 3, with the same ``in_ready`` behaviour as a packet
of unknown type. It enters the input FIFO under the same rules, and the
decoder takes its header, as that of an unknown type, only while it
holds no block header that the decision stage has still to take and no
configuration write is on its way. Unlike a configuration header it does
not wait for the decision stage to drain. While the header waits, the
beats behind it stay in the FIFO and ``in_ready`` falls when the next
beat could overfill it. Once the header is taken, the decoder waits for
the next header. The packet touches neither the configuration nor any
block in flight.

8. Locked testbench
===================

The locked testbench of release 1.2 checks in every run that
``status_error`` never falls without a reset. No case of the locked
testbench sends a type 0x6 header, so that check still holds for every
locked case on release 1.3, and the locked cases run unchanged. The
script ``eco/clear_error/locked_cases.py`` reads the input of every case
of the locked testbench and checks that no beat which the packet decoder
would take as a header has type 0x6. That no locked case sends one is
confirmed by ``make eco-locked-cases``.

The cases of the clear-error packet make ``status_error`` fall without a
reset, so they cannot run in the locked testbench. They must cover at
least the following:

- A clear after a malformed packet, with the flag low one cycle after
  the take, and a clear while the flag is low.
- A type 0x7 header with ``in_last`` followed at once by a clear, with
  the decoder's input FIFO full behind a held block header. The flag
  must end low.
- A clear followed by a malformed packet. The flag must end high.
- A type 0x6 header without ``in_last``, and type 0x6 beats inside a
  block's payload and inside a dropped tail.
- A clear behind a configuration packet and between blocks, with the
  results of every block equal to the reference model.
- Random values in the reserved bits 59:0.

9. Spare cells after the change
===============================

Release 1.2 carries 1,598 spare cells in 67 groups (Drogue-RDOQ
specification, section 11.4), 1,407 logic cells and flip-flops and 191
tie cells. The change uses nine of them, eight in the two groups of the
packet decoder and one OAI21 of the first group of lane 2, because the
decoder's groups hold two OAI21 cells and the mapped logic needs three.

The 30 nets whose wiring the change altered, with the cells that it
uses, rewires and leaves dead, are shown below.

.. figure:: ../../doc/images/eco_clear_error_wiring.png
   :width: 100%

   Wiring of the clear-error change between 10.1 and 25.1 um in x and
   52.1 and 92.8 um in y. The wiring that the change added on M1, M2 and
   M3 is drawn bright, the wiring of the same nets kept from release 1.2
   dim, and the wiring removed is outlined in red. The via landings on M1
   are drawn enlarged, and the kept wiring on V3 and above is not drawn.
   The nine spare cells used are outlined in yellow, the ``status_error``
   register whose data input was rewired in white and the three cells
   left dead in violet, and views A to C show them magnified five times.
   Window (1,7) of section 11 is dashed. The picture was generated by
   ``make eco-picture`` (``scripts/eco_picture.py``) from the routed DEF
   of release 1.3, whose SHA-256 (f6e08341...) is that of run 22, and
   the routed DEF of release 1.2 (c75d4e28...).

The cells left after the change are listed below by unit and kind, as
``make eco-spares`` counts them in the routed netlist of release 1.3.
Tie cells are not counted.

========== ===== ===== === ==== === ==== ===== ===== ==== ==== ===== ===== ===== ==== ===== ====
Unit       AOI21 AOI22 BUF Flop INV AO22 NAND2 NAND3 NOR2 NOR3 OAI21 OAI22 XNOR2 XOR2 Left  Used
========== ===== ===== === ==== === ==== ===== ===== ==== ==== ===== ===== ===== ==== ===== ====
buffer     6     6     6   12   24  6    12    12    12   6    6     6     6     6    126   0
config     5     5     10  15   15  15   5     5     5    5    5     5     5     5    105   0
context    9     9     18  27   27  27   9     9     9    9    9     9     9     9    189   0
decision   2     2     2   4    8   2    4     4     4    2    2     2     2     2    42    0
decoder    0     2     2   4    6   2    3     3     4    2    0     2     2     2    34    8
lane0      12    6     6   6    18  12   6     6     6    6    12    6     12    12   126   0
lane1      12    6     6   6    18  12   6     6     6    6    12    6     12    12   126   0
lane2      12    6     6   6    18  12   6     6     6    6    11    6     12    12   125   1
lane3      12    6     6   6    18  12   6     6     6    6    12    6     12    12   126   0
readout    2     2     4   6    6   6    2     2     2    2    2     2     2     2    42    0
search     34    17    17  17   51  34   17    17    17   17   34    17    34    34   357   0
Total      106   67    83  109  209 140  76    76    77   67   105   67    108   108  1,398 9
========== ===== ===== === ==== === ==== ===== ===== ==== ==== ===== ===== ===== ==== ===== ====

The decoder's groups keep no AOI21 and no OAI21 after the change. A
later change in the decoder that needs them takes the nearest groups of
the decision stage or the buffer control.

10. Limits
==========

The change is judged against the locked limits of release 1.2, which it
leaves as they are, and at the period of 952.4 ps of release 1.2. Its
own goals are listed below by the names of the frozen check's figures.

=============== ==========
Figure          Goal
=============== ==========
cells_added     0
cells_removed   0
cells_moved     0
cells_resized   0
nets_rerouted   recorded
=============== ==========

The frozen check compares the routed layout of the change with its
start and must keep the base layers, the pins and the outline. The start
is the routed DEF of release 1.2, rebuilt from the committed files,
whose SHA-256 must equal that of run 20:

.. code-block:: text

   c75d4e281865b7dc4ed6b0af87041d5da8594272e78d3a2c0dae999787ec1c13

The spare cells that the change uses are rewired in metal and keep
their places and sizes. The number of nets rerouted is recorded and has
no bound.

11. Open items
==============

The layout-rule deck of the sign-off command judges 65 windows of 10 um
in a run, drawn by its seed, and no window can be asked for. Ten
windows hold the change's wiring. Nine of them were judged with no
violation over the default seed and seeds 1 to 12 on the layout of
release 1.3. Window (1,7), from 9.8 to 19.5 um in x and 69.1 to 79.0 um
in y, holds wiring of five changed nets and was drawn by none of the
thirteen runs, which together judged 232 of the 322 windows (run 22,
section 4). The routing session of the change reported no violation
in the layout once the 303 markers between the joined nets' frozen
wiring and their own unconnected pins were set aside, and the sign-off
routing check, which reads the whole layout, passed.
