.. ----------------------------------------------------------------------------
.. 04_first_route.rst : first routed layout and its sign-off subsets
.. ----------------------------------------------------------------------------

===========================
Run 04: first routed layout
===========================

1. Flow
=======

The first routed layout (commit 4f30b8b, six root gates) went from
synthesis to GDS in 5 to 7 minutes on six threads. The six root gates are
placed in one row under the ``clk`` pin. The tree is built with its skew
bounded to 25 ps and its wires on M5, the constraints are read again after
the tree, and setup and hold are repaired in both modes at SS and FF.
Decap and filler cells go in before detailed routing.

2. Failures and fixes
=====================

Three failures were found by sign-off subsets on copies of the routed
DEF.

Hold in shift mode. The first subset showed ``rst_n`` to
``u_reset_sync.stage[0]`` failing hold by 32 ps in shift mode, where
``rst_n`` is an ordinary timed input. Repair had run in functional mode
alone. It now runs in both modes, and the path passes.

Static IR drop. With the supply fed at the north and south ends of the
M9 straps, as the integration notes describe, the drop was over the 3%
limit.

.. code-block:: text

   fail drop/VDD: 4.0403 % (at most 3), 28.3 mV at clkbuf_leaf_14__3619_ (147.096, 127.17)
   fail drop/VSS: 4.363 % (at most 3), 30.5 mV at clkbuf_leaf_14__3619_ (147.096, 126.9)

The worst point lay in the middle of the core, farthest from both feed
rows, so the M8 and M9 mesh was too sparse. The straps went from 1.6 um at
a 21.6 um pitch to 2.0 um, the widest the deck allows, at a 10.8 um pitch.
The drop is now 1.77% (12.4 mV).

Reset synchroniser. The crossing check found the first synchroniser stage
driving the port flops and the control gate's enable through
``rst_early``:

.. code-block:: text

   fail synchroniser/rst_n: rst_n to u_reset_sync.stage[0]: stage 1 of 2 (u_reset_sync.stage[0])
        must feed one flip-flop of its own clock and nothing else, and feeds u_decoder.ready_q,
        u_gate_control.u_icg.ENA, u_readout.out_valid and 1 more

A delay flop now follows the two synchroniser stages (commit 98578df).
``rst_early`` is the second stage and the internal reset the third, so the
port flops still fall together with the internal reset, one edge later
than before.

3. Result
=========

The figures of the routed layout before the synchroniser change are
listed below, from the sign-off subsets (slack, clocks, electrical,
routing, grid, macros, placement, parasitics, corners, drc, lvs, power,
ir, equiv, rtl, structure), each of which passed.

=============================== ==========================================
Item                            Value
=============================== ==========================================
Setup WNS / TNS, SS             +31.9 ps / 0
Hold WNS, FF                    +12.2 ps
Global route overflow           0 (17.4% usage)
Router DRC markers              0
Utilization, cells              57.2%, 59,166
Clock skew, insertion at SS     14.6 ps, 252 ps mean register arrival
Port register skew              7.1 ps (limit 30)
SLVT share                      7.4%
Static IR drop, total power     1.77%, 52.6 mW
Hold buffers                    7,784 (13% of cells)
=============================== ==========================================

Most hold buffers fix scan paths between neighbouring chain flops on
different clock leaves. A chain order that follows the clock leaves would
cut them, and is not done yet.

Equivalence was judged by the sign-off command's netlist check (equiv)
and its register check of the RTL (rtl), which both passed. Their notes
were not kept, so whether the check of the RTL was a full proof is not
known for this run.
