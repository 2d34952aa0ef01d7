.. ----------------------------------------------------------------------------
.. 14_release_1_0_1_signoff.rst : sign-off runs of release 1.0.1
.. ----------------------------------------------------------------------------

======================================
Run 14: release 1.0.1 sign-off
======================================

1. Runs
=======

Release 1.0.1 is commit 293b45c. Two runs were made in a clean clone of
that commit, beside the locked limits, with an empty build folder, one
after the other.

======================================= ============ ===================================
Command                                 Time         Verdict
======================================= ============ ===================================
``make signoff``                        34 min 12 s  SIGNOFF PASS, 29 passed, make
                                                     exited without error; every own
                                                     check passed
``signoff run ... --release``           25 min 24 s  SIGNOFF PASS with the release
                                                     bars, 29 passed, exit 0
======================================= ============ ===================================

The first run rebuilt synthesis, every layout stage, the GDS and the
views from the committed files, ran the whole sign-off and then the own
checks on the routed netlist. Its routed DEF and netlist have the same
SHA-256 sums as those of run 13, so the layout-rule runs of run 13,
section 7, were made on the layout of the release. The record check
passed on all 27 figures of ``runs/signoff.csv``. The second run judged
the same build with the release bars, under which an open item fails.

2. Excerpts
===========

The summary of the ``make signoff`` run is given below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 354 s
   PASS  electrical   19 of 19 items passed, 475 s
   PASS  slack        36 of 36 items passed, 485 s
   PASS  mutants      2 of 2 items passed, 538 s
   PASS  gatesim      24 of 24 items passed, 1024 s
   PASS  drc          3 of 3 items passed, 1097 s
   PASS  ir           2 of 2 items passed, 1196 s
   PASS  rtl          7 of 7 items passed, 1487 s
           note: not a full proof: 858 of 40674 compare points rest on
           20000 random cycles
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS drogue_rdoq: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

The goals are listed below.

.. code-block:: text

   throughput_margin_cycles  9 (at least 0)
   latency_margin_cycles     23 (at least 0)
   bench_group_cycles_420    462 (at most 490)
   die_area_um2              31054 (at most 31060)

The own checks that followed gave the results below.

.. code-block:: text

   chains hold 13358 flip-flops, the netlist has 13358 scan flip-flops
   scan-shift: passed on build/flow/6_final.v
   reset-x: passed on build/flow/6_final.v
   gate-probe: every root gate closed in the idle window, RTL and build/flow/6_final.v
   METRIC slvt_share_pct 10.24
   METRIC utilization_pct 55.29
   POWER RATIO PASS 1.18% at most 12.0%
   MODEL TIMING PASS 1422 arcs in 2 modes at SS and FF, no model slack above the block slack
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace

The last two lines of the own checks are the Liberty models against the
block timed on the sign-off command's parasitics, and the proof of the
routed netlist against the RTL. The views build had passed its own model comparison
and LEF check before the sign-off run.

The run with the release bars ended as below. Its figures equal those of
the first run.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1507 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS drogue_rdoq: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

3. Figures
==========

The main figures are listed below, beside those of run 11, the sign-off
of release 1.0.

=============================== ================== ================== ==============
Figure                          Run 11             Run 14             Limit
=============================== ================== ================== ==============
Setup slack, SS func            +23.6 ps           +31.1 ps           0
Hold slack, worst               +4.5 ps (SS shift) +12.5 ps (FF)      0
Hold slack, SS                  +4.5 ps            +34.1 ps           0
Mean clock arrival, SS          294.3 ps           247.1 ps           reported
Clock skew, SS                  21.6 ps            26.8 ps            reported
Port register skew              10.7 ps            12.0 ps            bar of the check
Clock-pin slew, TT              23.0 ps            26.7 ps            60 ps
Fanout, worst net               not limited        32                 32
Static IR drop, VDD             2.25%              2.18%              3%
Power, workload window (TT)     60.8 mW            60.5 mW            reported
Idle-to-load power              1.20%              1.18%              12%
SLVT share                      9.93%              10.24%             35%
Cells, synthesis                65,896             66,710             about 50,000
Cells, placed and routed        70,682             71,581             reported
Utilization, routed             55.3%              55.3%              reported
Die area                        31,054 um2         31,054 um2         31,060 um2
Register check of the RTL,      857 of 40,674      858 of 40,674      reported
points on random cycles
Mutants, all and control        96.7%, 95.0%       96.7%, 95.0%       bars of the check
Coverage, lines and branches    99.80%, 99.76%     99.80%, 99.76%     bars of the check
Cycles per 32x32 block          263                263                272
First coefficient to level      537                537                560
Cycles per 4:2:0 group          462                462                490
=============================== ================== ================== ==============

4. Not checked
==============

The layout-rule deck ran on the 65 default windows here, and on 159 more
with other seeds (run 13, section 7), so 98 of the 322 windows were not
judged. The SRAM figures
rest on typical-only views, the kit has no LVS deck and no antenna
rules, and power leaves out glitches. The sign-off command's register
check of the RTL leaves 858 compare points to random cycles (run 13,
section 4), and the routed netlist is proved against the RTL by the
project's own check instead.
