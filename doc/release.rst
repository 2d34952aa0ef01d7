.. ----------------------------------------------------------------------------
.. release.rst : Drogue-RDOQ release 1.0.1 note
.. ----------------------------------------------------------------------------

=============================
Drogue-RDOQ release 1.0.1
=============================

1. Content
==========

Release 1.0.1 is the four-lane ``drogue_rdoq`` hard macro on ASAP7 at
960 MHz, with the interleaved cost ring and per-block readout. A release
is named by its version and by the commit at which its sign-off runs were
made. Release 1.0.1 is commit 293b45c (run 14). The release holds the source, the
constraints, the layout scripts and the sign-off configuration. The
hand-off views are built from them and are not committed. Release 1.0
was commit 2963532, signed off in runs 11 and 12.

2. Changes from release 1.0
===========================

The changes below come from a review of release 1.0. Run 13 records
each of them.

- The constraints and the sign-off configuration limit fanout to 32, and
  the flow repairs to the limit. The block was laid out again, and 617
  nets above 32 sinks fell to none.
- The control pipeline of the decision stage had two processes writing
  one variable, which the simulator warned of. Each process now has a
  variable of its own. The logic is unchanged.
- The Liberty models are widened by derived margins, so that no arc is
  more optimistic than the block's own timing, and shift-mode models are
  added for the scan ports at 100 MHz. The build compares every port arc
  of the models with the block's timing on both extractions.
- The LEF obstructions on M4 and M5 are cut back around each signal pin,
  so that a router can reach the pins from the edge.
- ``test=c420_stall`` reports its group figure, and the interface states
  the input rate that the sender must keep for the 4:2:0 rate.
- The routed netlist is proved equal to the RTL by the project's
  equivalence check within ``make signoff``.
- The layout-rule deck was run with eight further seeds of windows.

3. Views
========

The views are built from a clean checkout with

.. code-block:: text

   make views

which synthesizes the RTL, lays it out, merges the GDS and writes the
views into ``build/views``. The views are listed below, and the
Drogue-RDOQ integration notes, section 2, describe them.

================ ============================================================
View             File
================ ============================================================
GDS              ``drogue_rdoq.gds``
LEF              ``drogue_rdoq.lef``
Liberty, func    ``drogue_rdoq_ss.lib`` (0.63 V, 100 C), ``drogue_rdoq_ff.lib``
                 (0.77 V, 0 C)
Liberty, shift   ``drogue_rdoq_shift_ss.lib``, ``drogue_rdoq_shift_ff.lib``
Netlist          ``drogue_rdoq.v``
SPEF             ``drogue_rdoq_ss.spef``, ``drogue_rdoq_ff.spef`` (one
                 extraction)
SDC              ``drogue_rdoq_func.sdc``, ``drogue_rdoq_shift.sdc``
================ ============================================================

``make signoff`` builds the same views and then runs the whole sign-off
and the project's own checks on the routed netlist.

4. Main figures
===============

The main figures of run 14, the ``make signoff`` of a clean checkout of
commit 293b45c, are listed below. A sign-off run with the release bars
on the same build ended SIGNOFF PASS as well (25 minutes).

=============================== ================================ ==============
Figure                          Value                            Limit
=============================== ================================ ==============
Sign-off verdict                SIGNOFF PASS, 29 checks passed   every check
Setup slack, SS func            +31.1 ps                         0
Hold slack, worst               +12.5 ps (FF, func and shift)    0
Hold slack, SS                  +34.1 ps                         0
``rst_n`` bound, SS             +53.4 ps                         1 ns bound
Mean clock arrival, SS and FF   247.1 ps and 151.2 ps            reported
Clock skew, SS                  26.8 ps                          reported
Fanout                          at most 32                       32
Static IR drop                  2.18% VDD, 1.70% VSS (estimate)  3%
Idle-to-load power              1.18% (0.248 and 20.98 mW, TT)   12%
SLVT share                      10.24% of cells                  35%
Die                             224.64 x 138.24 um, 31,054 um2   31,060 um2
Utilization                     53.1% floorplan, 55.3% routed    53% start
Cells                           71,581 placed and routed, 2,047  about 50,000
                                of them hold buffers (2.86%)
Scan                            16 chains of 834 or 835 flops
Mutants, all and control        96.7% and 95.0%                  the check's
                                                                 bars
Cycles per 32x32 block          263                              272
First coefficient to level      537                              560
Cycles per 4:2:0 group          462                              490
=============================== ================================ ==============

5. Open items
=============

No item is open. ``signoff/pending`` holds no row, and the release run
of the sign-off command applies the release bars, under which an open
item would fail.

6. Known limitations
====================

The limitations below are known from the run records and the design
review.

- The kit's SRAM macros have typical-only timing and power views and no
  layout. Paths through them, the power and the IR drop are estimates,
  and the GDS holds the macros as empty cells.
- Power and the idle ratio come from simulations without cell delays, so
  glitch power is left out.
- The kit has no LVS deck and no antenna rules. The LVS check traces
  metal and vias to the cell pins and extracts no device.
- The layout rule deck ran on 224 of the 322 windows of the die (70%),
  over the sign-off run and eight further seeds, and 98 windows were not
  judged.
- The sign-off command's register check of the RTL leaves 858 of 40,674
  compare points, products and sums of the datapath, to its random runs.
  The project's equivalence check proves the routed netlist in full.
- The Liberty margins allow 4 ps for the difference between the flow's
  and the sign-off command's extraction, which the build checks after
  each sign-off run.
- The block has 66,710 cells after synthesis against the statement of
  work's estimate of about 50,000, because four lanes are needed for the
  4:2:0 rate (specification, section 14.1).
- The sign-off mutant check counts two survivors that change only the
  clock gating. The own gate probe shows both.
- The 4:2:0 rate of 490 cycles holds while the sender offers a beat in
  at least 90% of the cycles (Drogue-RDOQ interface, section 3.2).
- Two lanes are legal in simulation only. The block is built and signed
  off with four.
