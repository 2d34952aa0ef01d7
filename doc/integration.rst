.. ----------------------------------------------------------------------------
.. integration.rst : Drogue-RDOQ hard macro integration notes
.. ----------------------------------------------------------------------------

==================================
Drogue-RDOQ integration notes
==================================

1. Description
==============

Drogue-RDOQ is delivered as one hard macro, ``drogue_rdoq``, on ASAP7.
The encoder carries four instances of it. The instances are identical
and independent, and no instance needs a signal from another. They may
share the clock, the reset and the test inputs, and each has its own
scan chains. The function is given in the Drogue-RDOQ specification and
the ports in the Drogue-RDOQ interface.

2. Views
========

The views handed over with the macro are listed below. The Makefile
builds them from the routed layout. None has been built yet.

=========== ===============================================================
View        Content
=========== ===============================================================
GDS         layout of the block, with the SRAM macros as empty cells
LEF         abstract with outline, pins and obstructions
Liberty SS  timing model at 0.63 V, 100 C
Liberty FF  timing model at 0.77 V, 0 C
Netlist     routed Verilog netlist, scan chains included
SPEF        parasitics of the routed block
SDC         constraints for the func and shift modes
=========== ===============================================================

The kit's SRAM macros have a LEF abstract and a typical-corner Liberty
model but no layout, so the GDS holds them as empty cells. Their timing
is derated by 10% (specification, section 13.1), and the block's timing
views rest on that model.

3. Outline and pins
===================

The outline is a rectangle of about 1.6:1 with its long side east-west.
Its size is fixed at RTL freeze from the trial synthesis (specification,
section 11.1), and the LEF gives it. Signal pins are on three edges, as
listed per port in the Drogue-RDOQ interface, section 2. The west edge
carries the input stream and the scan inputs and faces the transform
block. The east edge carries the output stream and the scan outputs and
faces the entropy coder. The clock, the reset, the test inputs and
``status_error`` are in the middle of the north edge.

The block routes signals on M1 to M7 and uses M8 and M9 for its power
grid, so the encoder routes its signals around the macro. The macro
is placed upright, in R0 or mirrored, and is not turned by 90 degrees.
Mirroring about the vertical axis swaps the west and east pin edges.

4. Power
========

The block has one supply, VDD, and ground, VSS. The supply pins are the
vertical M9 straps of the block's grid, and the encoder's grid must
connect to them on M9. Pitch and offset of the straps are in the LEF.

The block is signed off with a static IR drop of at most 3% per rail,
measured from its M9 pins. At the encoder level the drop of the encoder's
grid up to these pins adds to the block's drop. The encoder must
therefore share its limit between its grid and the block, counting
the block's measured drop at its full value. The block's figure will be
taken from its sign-off run, which has not been made yet.

5. Clock and reset
==================

``clk`` runs at 960 MHz in functional mode and at 100 MHz in scan shift.
The port budgets of the Drogue-RDOQ interface, section 4, count from the
mean clock arrival at the block's registers, and the Liberty models carry
the block's clock insertion delay. The encoder balances its clock tree to
the ``clk`` pin of each instance with that delay.

``rst_n`` may be driven asynchronously. It must stay low for at least 4
cycles with the clock running, because the flops reset synchronously.
Each instance synchronises the reset inside. The receivers of the output
stream must be reset together with the block, because a block in
progress on the output is cut off by reset. ``scan_en`` and ``test_mode``
must be held low in functional operation.

6. Scan
=======

The block is full scan with 16 chains, ``scan_in[15:0]`` on the west
edge and ``scan_out[15:0]`` on the east edge. Each chain holds about 690
flops, an estimate until scan insertion, and the netlist gives the exact
lengths. During shift ``scan_en`` and ``test_mode`` are high and the
clock runs at 100 MHz. ``scan_en`` also enables the clock gates, so that
the gated branches shift. ``test_mode`` bypasses the reset synchroniser,
so that the reset is controlled directly from ``rst_n``.

7. Idle behaviour
=================

When no valid input arrives and the last block has left, the root clock
gates of the decision stage, the search, the readout, the SRAM macros and
the configuration store close, and the SRAM chip enables are low. Only
the packet decoder, the buffer control, the output skid buffer, the port
registers and the reset synchroniser keep toggling. ``in_ready`` stays
high, and the first beat after an idle period is accepted at once. The
idle power limit is given in the specification, section 10.2, and the
measured ratio will be reported from the power run, which has not been
made yet.
