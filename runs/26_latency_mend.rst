.. ----------------------------------------------------------------------------
.. 26_latency_mend.rst : releases 1.4 and L2 1.2, latency in mixed traffic
.. ----------------------------------------------------------------------------

===============================================================
Run 26: releases 1.4 and L2 1.2, 32x32 latency in mixed traffic
===============================================================

1. Builds
=========

Run 26 mends the input port so that every 32x32 block meets the
latency limit in mixed traffic, and lays out both blocks in full from
the mended RTL. The steps are listed below.

=============================== ==================================================================
Step                            Result
=============================== ==================================================================
Locked testbench and limits     worst 32x32 latency of every run; case ``latency_mix`` added
                                (cb06ec6); on the old RTL 797 cycles at four lanes and 1,305 at
                                two, ``latency_margin_cycles`` -237 and -233 (section 2)
Clear-error packet in the RTL   patches of release 1.3 applied to ``rtl/`` and ``model/``; change
                                flows out of the build (1d640e7)
Flow                            flip-flops with slack to RVT at global route, the derivative's
                                tree plan, RVT fillers (1e09c3e)
Start wait                      in_ready held after a block header until the block can start
                                (3ec3ef9); latency 538 and 1,043 (section 3)
Four-lane layout                ``make final``, 10 minutes: +13.2 ps setup at SS by the flow's
                                extraction, 0 router violations
Derivative layout               ``make l2-final``, 17 minutes: +9.2 ps; a first run stopped at
                                the filler step (section 4)
Sign-off                        four lanes SIGNOFF PASS with ``--record``, 28 passed, every own
                                check passed; derivative SIGNOFF PASS with ``--record``, 28
                                passed, every own check passed (section 5)
Clean checkout                  ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of
                                3d6cfa9: both blocks SIGNOFF PASS, 29 passed, record 27 of 27,
                                exit 0 in 50 minutes (section 7)
Layout-rule seeds               seeds 1 to 8 beside the sign-off run's default on each block:
                                0 violations; 219 of 322 windows and 92.5% of the signal wiring
                                (four lanes), 170 of 260 and 89.6% (derivative) (section 6)
CI                              ``.ci/run`` in a clean clone of 92c8e1c with an empty HOME:
                                ``make ci`` 587 s, beside the layout-rule seeds
=============================== ==================================================================

2. Cause
========

``in_ready`` followed the fill of the four-entry input FIFO alone, so
a block's header and first coefficient beats were accepted whenever
the FIFO had room. Beat 0 then waited in the packet decoder for the
buffer control's grant, which comes only when the block fits into the
open level buffer or a buffer is free. In a round of a 32x32 block A, a
small block B, and 32x32 blocks C and D, A fills buffer 0, B opens
buffer 1 and C buffer 2, so D waits for A's readout. D's beat 0 was
accepted at edge 529 and waited until about edge 788, and its first
level left at edge 1326.

The locked testbench now times every 32x32 block and the case
``latency_mix`` holds six such rounds. On the RTL of commit 3664e88,
every run passed and ``latency_cycles`` of test=mixed was 797 at four
lanes and 1,305 at two (the first block of test=workload, which the
goal read before, gave 537 and 1,045). ``make latency-probe`` (random
streams of 30 to 48 blocks with configuration packets, in place of
``latency_mix``) failed at 789 and 1,281 over seeds 1 to 8.

3. Mend
=======

A block header with coefficient beats behind it, seen at the pins as
the first beat of a packet, sets ``start_wait`` and clears ``ready_q``
at the same edge. The wait ends when the block starts: the decision
stage has taken its header and the buffer control grants it, with a
free cost ring word. The decoder now asks for the grant without beat 0
and remembers it (``alloc_done``), so in a stream of 32x32 blocks the
first beat arrives as the decision stage's two-cycle header wait ends.

A first version reserved all of a block's ring words at the grant. It
held each 4:2:0 luma block until the search had released the luma
block ahead of it, and test=c420 gave 527 cycles a group against the
limit of 490, so the ring keeps its word-by-word count and the start
waits for one free word. Without that word in the condition the rates
stayed at 263 and 515 cycles a block, and with it they are 264 and 517
(latency 536 and 1,043 against 539 and 1,045).

The locked testbench on the RTL, all twelve runs passing at both lane
counts, gave the figures below.

=================================== ========== ========== ========== ==========
Figure                              4 lanes,   4 lanes,   2 lanes,   2 lanes,
                                    3664e88    3ec3ef9    3664e88    3ec3ef9
=================================== ========== ========== ========== ==========
Worst latency, test=mixed           797        538        1,305      1,043
Worst latency, test=workload        545        536        1,052      1,043
Worst latency, test=c420            543        539        1,046      1,039
Cycles a 32x32 block                263        264        515        517
Cycles a 4:2:0 group                462        463        776        777
Probe, seeds 1 to 8                 789        545        1,281      1,043
Probe, seeds 9 to 48                n/a        544        n/a        1,044
=================================== ========== ========== ========== ==========

The clear-error testbench passed its nine runs on the mended RTL.

4. Layouts
==========

Both blocks were laid out in full from the mended RTL with the flow of
release 1.2 and of L2 1.0, on their outlines, floorplans and pins. The
derivative's first run stopped at the filler step with DPL-0050 (no
fillers for the RVT implant) once 10,868 flip-flops had taken RVT cells
at global route; the derivative's settings now list RVT fillers and
decaps. A trial with the tree plan beside one without it, at four
threads each, gave 949 tree buffers against 1,386 on the same netlist,
and the release run takes the plan.

.. code-block:: text

   final: setup slow       WNS     13.2 ps  TNS        0.0 ps    (four lanes)
   final: hold  fast       WNS      8.9 ps  TNS        0.0 ps
   final: setup slow       WNS      9.2 ps  TNS        0.0 ps    (derivative)
   final: hold  fast       WNS     11.9 ps  TNS        0.0 ps
   flop vt: 10727 to RVT, 197 kept next to the ports, 995 kept for slack

Release 1.4's die area and the PINS section of its routed DEF equal
those of release 1.2's floorplan rebuilt at commit 3664e88, and release
L2 1.2's equal those of L2 1.0's.

5. Sign-off
===========

The sign-off command ran with ``--record`` on both blocks, since the
figures moved (excerpts).

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS drogue_rdoq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   goals latency_margin_cycles pass 29 (at least 0)
   goals bench_group_cycles_420 pass 777 (at most 980)
   SIGNOFF PASS drogue_rdoq_l2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sign-off command's gate-level check ran all twelve testbench runs,
test=mixed with ``latency_mix`` among them, on the synthesized and the
routed netlist of each block from four start states, and all passed.
test=mixed on the routed netlists with the project's cell models
(``+define+RDOQ_NETLIST``) printed the RTL's figures: latency 538 at four
lanes and 1,043 at two, and 386 and 605 cycles for the 32x32 and 4x4
groups.

Before the record, the four-lane run without ``--record`` ended SIGNOFF
FAIL on the record check alone (latency margin 21 against 23,
throughput margin 8 against 9, wire length +2.1%). The own checks
passed on both blocks. The main figures are listed below.

=================================== ========================== ==========================
Figure                              Release 1.4                Release L2 1.2
=================================== ========================== ==========================
Setup slack, SS                     +13.6 ps                   +19.9 ps
Hold slack                          +6.6 ps (shift, FF)        +11.4 ps (FF)
Static drop, VDD and VSS            2.23%, 1.76%               1.85%, 1.77%
Standard cells, load at TT          19.10 mW                   9.88 mW (5.32 nJ a block)
Idle to load                        3.58%                      1.65%
Power with the macros               59.82 mW                   49.63 mW
Mutants                             29 of 30, 19 of 20         29 of 30, 18 of 20
Gate checker                        mutants 9 and 92 caught    mutants 9 and 92 caught
Search gate                         n/a                        50.7% open, last3 mutant
                                                               99.2%
Model check, sign-off extraction    1,422 arcs PASS            1,422 arcs PASS
Equivalence, routed netlist         proven                     proven
=================================== ========================== ==========================

``make extraction-gap`` gave gaps between the views' extraction and the
sign-off command's above the allowances on output arcs: up to 17.0 ps
(four lanes, FF) and 38.9 ps (derivative, ``scan_out[6]`` at SS). The
widened models still passed against the block on the sign-off
extraction, and the allowances were left as they were.

6. Layout-rule windows
======================

The deck ran with seeds 1 to 8 on each routed layout beside the
sign-off run's default windows, one run of each block at a time, 4 to 8
minutes each, and found no violation. ``scripts/drc_windows.py``
counted the windows and the wire they judged (excerpt).

.. code-block:: text

   four lanes: all: 219 of 322 windows (68.0% of the die)
   all         438280.3    405547.9    92.5%     32732.4    7.5%
   never judged: 103 of 322 windows (32.0%), 56 of them over macros; 32732.4 um of signal wire (7.5%)

   derivative: all: 170 of 260 windows (65.4% of the die)
   all         384767.6    344905.4    89.6%     39862.1   10.4%
   never judged: 90 of 260 windows (34.6%), 49 of them over macros; 39862.1 um of signal wire (10.4%)

M6 is the least judged layer on both (80.0% and 70.5%).

7. Clean checkout
=================

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of
commit 3d6cfa9, with an empty HOME and the locked limits beside it,
while layout-rule seeds ran on the same machine. It rebuilt every stage
of both blocks, and the routed DEFs and netlists equal those of the
working builds of this run by SHA-256:

.. code-block:: text

   4541e4be090f9db3e9198c027723ebfeeec0705ea71880ac7dee999aa98066cc  build/flow/6_final.def
   61f401504fbc71890a5a448c1ec6244db525651b59b795740328a9d4d50c4ab5  build/flow/6_final.v
   a0d4b63eedb013fd14a9dbd93a0b42a9bdd25d4f49479d001ebbbfab4e926001  build/l2/flow/6_final.def
   821d02b1efcea96723a54dd5365a2c9b16c801cc1ec02073c779649d8718b244  build/l2/flow/6_final.v

The sign-off command's release runs and the own checks ended as below
(excerpt), and make exited with 0 after 3,028 s.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS drogue_rdoq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   gate-checker: PASS, 12 bench runs clean on 45 clock gates, mutant 9 caught in +test=idle +lanes=4 (8379 errors), mutant 92 caught (4507 errors), 4 s
   POWER RATIO PASS 3.58% at most 12.0%
   MODEL TIMING PASS 1422 arcs in 2 modes at SS and FF, no model slack above the block slack
   clear-bench: PASS, 9 runs on the RTL, build/synth/drogue_rdoq.v and build/flow/6_final.v
   SIGNOFF PASS drogue_rdoq_l2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   POWER RATIO PASS 1.65% at most 12.0%
   clear-bench: PASS, 9 runs on the RTL, build/l2/synth/drogue_rdoq.v and build/l2/flow/6_final.v
   derivative-checks: PASS
   make signoff rc=0 seconds=3028

8. Not checked
==============

- Later coefficient beats of a block can still wait for ring words.
  Neither the testbench runs nor 48 random streams at each lane count
  found a 32x32 block above 545 (four lanes) or 1,044 cycles (two
  lanes), but no bound is proven.
- The random streams have no input gaps; the latency limit holds
  without back-pressure and with the sender at full rate.
- The LEF files of releases 1.4 and L2 1.2 were not compared with those
  of earlier releases; the PINS sections and die areas were.
- The derivative's energy holds at 517 cycles a block, two more than
  L2 1.1's 515.
