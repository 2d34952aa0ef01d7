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

The views handed over with the macro are listed below. They are built
from the routed layout. None has been released yet, because the recorded
flow runs end at placement (run 02).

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
It is computed from the netlist at 53% utilization (Drogue-RDOQ
specification, section 11.1), and the LEF of the release gives the final
figure. The sizes of the two-lane design in run 02 are listed below.

=================== ==========================
Item                Size
=================== ==========================
Core                199.2 x 125.3 um (1.59:1)
Die                 203.5 x 129.6 um
Core margin         2.16 um on each side
=================== ==========================

Signal pins are on three edges, as listed per port in the Drogue-RDOQ
interface, section 2. They are on M4 on the west and east edges and on
M5 on the north edge. The west edge carries the input stream over its
middle 60% and the scan inputs over its full length, and faces the
transform block. The east edge carries the output stream and the scan
outputs in the same way and faces the entropy coder. The clock, the
reset, the test inputs and ``status_error`` are within 5 um of the middle
of the north edge.

The block routes signals on M2 to M7, has power straps on M7 as well,
and uses M8 and M9 for its power mesh, so the encoder routes its signals
around the macro. The macro
is placed upright, in R0 or mirrored, and is not turned by 90 degrees.
Mirroring about the vertical axis swaps the west and east pin edges.

4. Power
========

The block has one supply, VDD, and ground, VSS. The supply pins are the
vertical M9 straps of the block's grid, and the encoder's grid must
connect to them on M9. Width, pitch and offset of the straps are in the
LEF.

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

``rst_n`` may be driven asynchronously. It must stay low for at least 5
cycles with the clock running, because the flops reset synchronously.
Each instance synchronises the reset inside, and ``in_ready`` rises at
the fourth edge that samples ``rst_n`` high (R4 in the Drogue-RDOQ
interface, section 5). The receivers of the output
stream must be reset together with the block, because a block in
progress on the output is cut off by reset. ``scan_en`` and ``test_mode``
must be held low in functional operation.

6. Scan
=======

The block is full scan with 16 chains, ``scan_in[15:0]`` on the west
edge and ``scan_out[15:0]`` on the east edge. In the placed design of
run 02 each chain holds 698 or 699 flops, and the netlist of the release
gives the final lengths. The two flops of the reset synchroniser are not
on a chain. During shift ``scan_en`` and ``test_mode`` are high and the
clock runs at 100 MHz. ``scan_en`` also enables all six root clock gates,
so that the gated branches shift. ``test_mode`` bypasses the reset
synchroniser, so that the reset is controlled directly from ``rst_n``.

7. Idle behaviour
=================

When no valid input arrives and the last block has left, all six root
clock gates close and the SRAM chip enables are low. Only the six root
gates and the two flops of the reset synchroniser stay on the
free-running clock. The packet decoder, the buffer control, the output
skid buffer and the port registers are on the control branch, whose
gate opens as soon as ``in_valid`` rises. ``in_ready`` stays high, and
the first beat after an idle period is accepted at once.

The idle power limit is given in the Drogue-RDOQ specification, section
10.2. The project's power-ratio check measured an idle standard cell
power of 2.00% of the load figure after the first clock tree
(commit 1b698d3), against the limit of 12%. The ratio was 14.78% before
the control branch had its own gate.
