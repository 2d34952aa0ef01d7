.. ----------------------------------------------------------------------------
.. release.rst : Drogue-RDOQ release 1.0 note
.. ----------------------------------------------------------------------------

=============================
Drogue-RDOQ release 1.0
=============================

1. Content
==========

Release 1.0 is the four-lane ``drogue_rdoq`` hard macro on ASAP7 at
960 MHz, with the interleaved cost ring and per-block readout. Its RTL is
that of commit 39ac080, laid out by the flow of commit 05bf150. The
release holds the source, the constraints, the layout scripts and the
sign-off configuration. The hand-off views are built from them and are
not committed.

2. Views
========

The views are built from a clean checkout with

.. code-block:: text

   make views

which synthesizes the RTL, lays it out, merges the GDS and writes the
views into ``build/views``. It took about 6 minutes on six threads in
run 10 (Routed four-lane layout), whose layout run 11 rebuilt from a
clean checkout. The views are listed below, and the
Drogue-RDOQ integration notes, section 2, describe them.

================ ============================================================
View             File
================ ============================================================
GDS              ``drogue_rdoq.gds``
LEF              ``drogue_rdoq.lef``
Liberty          ``drogue_rdoq_ss.lib`` (0.63 V, 100 C), ``drogue_rdoq_ff.lib``
                 (0.77 V, 0 C)
Netlist          ``drogue_rdoq.v``
SPEF             ``drogue_rdoq_ss.spef``, ``drogue_rdoq_ff.spef``
SDC              ``drogue_rdoq_func.sdc``, ``drogue_rdoq_shift.sdc``
================ ============================================================

``make signoff`` builds the same views and then runs the whole sign-off
and the project's own checks on the routed netlist.

3. Main figures
===============

The main figures of run 11, the ``make signoff`` of a clean checkout of
commit 5af2edf, are listed below.

=============================== ================================ ==============
Figure                          Value                            Limit
=============================== ================================ ==============
Sign-off verdict                SIGNOFF PASS, 28 checks passed   every check
Setup slack, SS func            +23.6 ps                         0
Hold slack, worst               +4.5 ps (SS shift)               0
Hold slack, FF func and shift   +13.5 ps and +11.4 ps            0
Mean clock arrival, SS and FF   294.3 ps and 179.2 ps            reported
Clock skew, SS                  21.6 ps                          reported
Static IR drop                  2.25% VDD, 1.79% VSS (estimate)  3%
Idle-to-load power              1.20% (0.256 and 21.27 mW, TT)   12%
SLVT share                      9.93% of cells                   35%
Die                             224.64 x 138.24 um               about 1.6:1
Utilization                     53.0% floorplan, 55.3% routed    53% start
Cells                           70,682 placed and routed, 2,043  about 50,000
                                of them hold buffers (2.89%)
Scan                            16 chains of 834 or 835 flops
Mutants, all and control        96.7% and 95.0%                  the check's
                                                                 bars
Cycles per 32x32 block          263                              272
First coefficient to level      537                              560
Cycles per 4:2:0 group          462                              490
=============================== ================================ ==============

4. Open items
=============

No item is open. ``signoff/pending`` holds no row, and the release run
of the sign-off command applies the release bars, under which an open
item would fail.

5. Known limitations
====================

The limitations below are known from the run records and the design
review.

- The kit's SRAM macros have typical-only timing and power views and no
  layout. Paths through them, the power and the IR drop are estimates,
  and the GDS holds the macros as empty cells.
- The kit has no LVS deck and no antenna rules. The LVS check traces
  metal and vias to the cell pins and extracts no device.
- The layout rule deck runs on 65 of the 322 windows of the die that the
  sign-off command draws, so the rest of the die is not checked by the
  deck.
- The ``rst_n`` bound of 1 ns has 25.9 ps left at SS, against 421.7 ps
  at two lanes. The budgets count from the mean register arrival, which
  grew to 294 ps at SS, and the path carries two hold buffers from
  the shift mode.
- The west-edge inputs have a hold budget of 0 ps against the mean
  arrival, which needs about 35 ps of hold buffering at the input port
  registers.
- The Liberty models are more optimistic than the sign-off timing on
  input hold, by about 35 ps at SS and 20 ps at FF (Drogue-RDOQ
  integration notes, section 9.2). They model the functional mode only.
- The block has 65,896 cells after synthesis against the statement of
  work's estimate of about 50,000, because four lanes are needed for the
  4:2:0 rate (specification, section 14.1).
- The sign-off mutant check counts two survivors that change only the
  clock gating. The own gate probe shows both.
- The 4:2:0 group figure is measured without input gaps. With gaps the
  chroma pair still shares a buffer, but the figure is not measured.
- Two lanes are legal in simulation only. The block is built and signed
  off with four.

6. Tag
======

The release is tagged ``v1.0`` on the commit at which ``make signoff``
from a clean checkout and a sign-off run with the release bars were run
and recorded.
