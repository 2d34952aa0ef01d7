.. ----------------------------------------------------------------------------
.. 09_hold_buffers.rst : cause and cut of the hold buffers
.. ----------------------------------------------------------------------------

==============================
Run 09: hold buffers cut
==============================

1. Failure
==========

Run 04 placed 7,784 hold buffers, 13% of the cells, and the four-lane
layout of run 08 placed as many with the flow as it stood. The hold
endpoints that repair saw after the clock tree of run 08 were sorted by
the pin they end on and by whether both flip-flops hang on the same clock
leaf. The count is of endpoints under the 15 ps repair margin at the fast
corner, before any repair, with the RTL of the main branch before commit
39ac080 at four lanes.

===================================== ========= =========== ================
Endpoint                              Count     Mean slack  Below 0 ps
===================================== ========= =========== ================
Scan input, other leaf than launch    5,812     +10.3 ps    few
Scan input, same leaf as launch       21        +14.8 ps    0
Data input of a flip-flop             273       -1.5 ps     most input ports
SRAM address, data and enable         324       -7.0 ps     most
===================================== ========= =========== ================

2. Cause
========

The chains were stitched by location after global placement, before the
tree. Neighbours on a chain then hung on different leaves, and the
clock skew between two leaves (up to 25 ps by the builder's bound, and
more with the 5% derates, which the common path credit does not remove
below the split) came against a scan path of one clock-to-output and a
short wire. Nearly every such pair ended under the margin and took a
buffer or two. Where both flip-flops share a leaf, the common path
credit covers the whole tree and the pair has more than 15 ps.

The SRAM clock pins were on a branch that the tree builder made for
them, whose arrival was about that of the registers. Against the 50 ps
hold of the SRAM inputs, every input needed several buffers. Hung
straight on a register leaf, the 25 fF clock pin slowed that leaf and
came 55 ps after the registers, and the SRAM inputs became worse (mean
-59 ps).

The tree builder also moved the six root clock gates from the row under
the clock pin towards their registers, although the floorplan had placed
them there. The SRAM branch then started from a weak gate in the middle
of the core.

3. Fix
======

- The chains are stitched again once the tree is built
  (``flow/scan_restitch.tcl``). The flip-flops are cut into 16 horizontal
  bands of equal count, and each band runs west to east one clock leaf at
  a time. A chain now changes leaf 75 times on average instead of at
  almost every flip-flop.
- The SRAM clock pins are taken off before the tree and each gets a clock
  buffer of its own beside the pin after it, fed from the first buffer of
  its branch. The SRAMs are then clocked about 45 ps ahead of the mean
  register at the fast corner, which covers their input hold from the
  tree.
- The root gates are fixed once placed, so that the tree builder keeps
  them under the clock pin.
- The clock wire estimate on M5 and the 25 ps skew bound were kept.

4. Result
=========

The flow before and after the fix ran on the same placed netlist (RTL of
commit 39ac080), through the clock tree and the global route with its
repair. The "before" layout was not routed further. Cells exclude taps,
fillers, decaps and macros.

=============================== ================ =================
Item                            Before           After
=============================== ================ =================
Hold buffers after the tree     7,341            1,413
Hold buffers at global route    920              630
Hold buffers in all             8,261            2,043
Cells after global route        76,936           70,682
Share of cells                  10.7%            2.89%
Utilization after global route  57%              55%
Setup WNS at global route (SS)  +10.8 ps         +4.6 ps
Clock tree latency (SS)         282 to 295 ps    309 to 320 ps
Tree skew (SS, builder)         13.0 ps          11.1 ps
SRAM clock, fast corner         159 to 189 ps    128 to 156 ps
Register mean, fast corner      171.6 ps         178.4 ps
Root gates                      moved by the     under the clock
                                tree builder     pin
=============================== ================ =================

The latency grew by about 25 ps because the gated branches now start at
the clock entry, as the specification places the root gates, rather than
next to their registers.

The hold slack at the fast corner, from the sign-off timing of the routed
layout (run 10), is +13.5 ps in func mode and +11.4 ps in shift mode. The
scan shift check passes on the routed netlist, with 16 chains of 834 or
835 flip-flops. The two flip-flops of the reset synchroniser are plain
flip-flops outside the chains, so no chain can end on the first stage.

5. Remaining buffers
====================

Of the endpoints under the margin after the tree, 641 are scan inputs at
a change of leaf (mean slack +9.1 ps) and 234 are data inputs, among them
the ports of the west edge, whose hold budget of 0 ps against the mean
arrival needs about 35 ps at ``u_decoder.port_data``. No SRAM input is
left under the margin. The global route adds 630 buffers, because its
parasitics put a further set of endpoints under the margin.
