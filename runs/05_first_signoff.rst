.. ----------------------------------------------------------------------------
.. 05_first_signoff.rst : first full sign-off run from a clean checkout
.. ----------------------------------------------------------------------------

===============================
Run 05: first full sign-off run
===============================

1. Run
======

``make signoff`` ran in a clean checkout of commit 7a00bb2. It rebuilt
every stage from synthesis to GDS and views, ran the whole sign-off
command in both modes at the SS, TT and FF corners, and then the
project's own checks on the routed netlist with its parasitics. It took
7 minutes to GDS and 23 minutes of sign-off.

2. Sign-off result
==================

Every check passed or had nothing to judge, except three items of the
open list that no longer failed, and the record, which needs a recording
run:

.. code-block:: text

   FAIL  crossings    4 of 5 items passed, 237 s
           fail pending/*: nothing fails under the pending row drogue_rdoq:crossings: remove the row
   FAIL  gatesim      24 of 25 items passed, 792 s
           fail pending/*: nothing fails under the pending row drogue_rdoq:gatesim: remove the row
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL drogue_rdoq (not signed off): 25 passed; failed: gatesim, crossings; open: record

The two rows were removed (commits fc4df79 and bc57782). The
lock check reads N/A in a checkout outside the project folder.

The main figures are listed below.

============================== =================================== ==============
Figure                         Value                               Limit
============================== =================================== ==============
Setup slack, SS (func)         +23.0 ps                            0
Hold slack, FF (func, shift)   +12.2 ps                            0
Clock skew, latency (SS)       19.4 ps, 261 ps                     reported
Port register skew             10.6 ps                             30 ps
Clock slew (TT)                22.6 ps                             60 ps
Static IR drop                 1.82% (12.7 mV)                     3%
Total power (workload)         52.8 mW, 39.7 mW of it in macros    estimate
Router and DRC violations      0 and 0                             0
Cells (synthesis, placed)      49,499 and 59,576                   about 50,000
Registers                      11,185
Utilization                    57.2% routed (53.0% at floorplan)
Coverage, lines and branches   99.8%, 99.8%                        90%
Mutants, all and control       29 of 30, 19 of 20                  26, 14
============================== =================================== ==============

The macro power rests on the specification's 4 mW and 7 mW per macro and
the typical-only view of the SRAMs, so the power and drop figures are
estimates.

3. Own checks
=============

The project's own checks ran on ``build/flow/6_final.v`` with its SPEF.

============================ ============================================================
Check                        Result
============================ ============================================================
Scan shift                   pass: 16 chains of 698 or 699 flops, 11,183 in all
Four-state reset             pass: in_ready and out_valid known from edge 3, out_last and
                             status_error from edge 4, with the six root gates closed at start
Metrics                      pass: SLVT 8.02% of cells, utilization 57.19%, insertion 230 to
                             290 ps at SS
Idle-to-load power ratio     pass: 0.253 mW / 12.954 mW = 1.95% (limit 12%), TT, extracted
============================ ============================================================

The activity of the power ratio comes from gate-level runs of the
testbench on the routed netlist: the idle run from 2,203 to 5,225 ns and
the workload run from 3,787 to 19,855 ns.

Equivalence: the sign-off command proved the routed netlist equal to the
synthesized one in full (equiv). Its register check of the RTL (rtl) was
not a full proof: 595 of 34,149 compare points, the lanes' scale
registers among them, rested on 20,000 random cycles, as its note says.
