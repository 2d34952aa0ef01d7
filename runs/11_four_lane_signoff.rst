.. ----------------------------------------------------------------------------
.. 11_four_lane_signoff.rst : first full sign-off at four lanes
.. ----------------------------------------------------------------------------

============================================
Run 11: full sign-off of the four-lane block
============================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
5af2edf, with an empty build folder. It rebuilt synthesis, every layout
stage, the GDS and the views, ran the whole sign-off and then the own
checks on the routed netlist. It took 39 minutes 45 seconds and ended
with exit code 0. The RTL is that of the freeze (39ac080) and the flow
that of run 10 (05bf150), so the layout equals run 10's: 2,043 hold
buffers were inserted again (1,413 after the tree, 37 and 593 at global
route), and the placement picture is identical byte for byte.

2. Sign-off
===========

The verdict and the summary lines are given below.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 60 s
   PASS  equiv        6 of 6 items passed, 330 s
   PASS  slack        36 of 36 items passed, 507 s
   PASS  mutants      2 of 2 items passed, 619 s
   PASS  lvs          7 of 7 items passed, 692 s
   PASS  gatesim      24 of 24 items passed, 1072 s
   PASS  routing      6 of 6 items passed, 1091 s
   PASS  drc          3 of 3 items passed, 1280 s
   PASS  clocks       10 of 10 items passed, 1284 s
   PASS  ir           2 of 2 items passed, 1510 s
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS drogue_rdoq: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The checks that are not applicable are so for these reasons: the
configuration freezes no layout, the kit has no antenna rules, no view
is rebuilt from another, the block is one flat level, no planted fault
is listed, and this run wrote the record instead of comparing with it.
The main figures are listed below.

=============================== ======================= ==================
Figure                          Value                   Limit
=============================== ======================= ==================
Setup slack, SS, func           +23.6 ps                0
Hold slack, FF func, FF shift   +13.5 ps, +11.4 ps      0
Hold slack, SS shift (worst)    +4.5 ps                 0
Clock latency and skew (SS),    294.3 ps, 21.6 ps,      slew 60 ps at TT
clock-pin slew                  23.0 ps
Port register skew              10.7 ps                 bar of the check
Static IR drop                  2.25% (15.8 mV)         3%
Power, workload window (TT)     60.8 mW                 reported
Mutants, all and control        96.7%, 95.0%            bars of the check
Coverage, lines and branches    99.80%, 99.76%          bars of the check
Layout rules                    0 violations            0
Synthesized and placed cells    65,896 and 70,682       reported
Die                             224.64 x 138.24 um      reported
block_cycles, latency_cycles    263, 537                272, 560
group_cycles_420                462                     490
=============================== ======================= ==================

The power figure adds 4 and 7 mW per SRAM macro to the power of their
typical views (39.6 mW for the macros), and the IR drop rests on it, so
both are estimates. The layout-rule check ran the deck on 65 of the
die's 322 windows that the sign-off command draws. The mutant check
counts two survivors. The decision root gate's enable stuck high is
shown by the own gate probe below, which the sign-off testbench runs may
not build. The buffer control's busy term with three of its terms
inverted also reopens the control gate in the idle window, which the
gate probe shows too.

3. Own checks
=============

The own checks ran on the routed netlist of the same build and passed.

======================== =========================================== ======================
Check                    Result                                      Limit
======================== =========================================== ======================
Scan shift               16 chains of 834 or 835 flops, 13,358 in     every bit through
                         all, every bit shifted through
Four-state reset         no control output unknown after reset        as stated
Gate probe               no edge on any root gate in the idle         0 edges
                         window, RTL and routed netlist
Utilization              55.31% routed                                reported
SLVT share               9.93% of cells (7,018), 5.74% of area        35%
Idle-to-load power       1.20%: 0.256 mW idle, 21.27 mW load          12%
======================== =========================================== ======================

The idle-to-load ratio is standard-cell power at the TT corner with
extracted parasitics and propagated clocks. Its activity is gate-level,
from runs of the testbench on the routed netlist: the idle window of
``test=idle`` (1,937 to 4,958 ns) and the load window of
``test=workload`` (2,206 to 10,407 ns), with every pin annotated.

The own metrics check reports a spread of clock arrival of 218.8 to
330.1 ps at SS over every clock pin, the SRAMs included, which are
clocked about 45 ps early on purpose (run 09). The sign-off skew of
21.6 ps is between registers.

4. Not checked
==============

The deck's layout rules ran on sampled windows only, as above. The SRAM
figures rest on typical-only views. The hand-off views were built and
compared with the routed DEF by the build, and nothing else judged them.

Equivalence: the sign-off command proved the routed netlist equal to the
synthesized one in full (equiv). Its register check of the RTL (rtl) was
not a full proof: 857 of 40,674 compare points rested on 20,000 random
cycles. The project's own proof of the placed netlist against the RTL
runs in continuous integration, not in this run, and its result for
this commit was not kept.
