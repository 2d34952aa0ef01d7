.. ----------------------------------------------------------------------------
.. 23_two_lane_first_pass.rst : first full pass of the two-lane derivative
.. ----------------------------------------------------------------------------

==========================================
Run 23: two-lane derivative, first pass
==========================================

1. Builds
=========

Run 23 takes the two-lane derivative ``drogue_rdoq_l2`` (Drogue-RDOQ
two-lane derivative) from its first synthesis to a signed-off layout in
one working tree, with ``make l2-TARGET``, which builds into
``build/l2``. The layout that was signed off was built from the files of
commit 5926d57, whose flow inputs the later commits of the run leave
unchanged, and its views again after commit 4db8a1d. The steps are
listed below.

=========================== ==============================================================
Step                        Result
=========================== ==============================================================
Estimate by unit            41,950 cells (commit 8058802, before synthesis)
Synthesis                   43,575 standard cells (the sign-off record; the synthesis log
                            counts 43,580 with the five macros), 11,903 registers,
                            1041.6 ps missed by 1 ps by the estimate
Floorplan 1                 cost RAMs west of the level RAMs in one south row: search
                            placed west, lanes east (placed WNS -20.8 ps)
Floorplan 2                 level RAMs west, cost RAMs east, channels of 15 um: units in
                            data-flow order, floorplan check failed on rows of 11 and 13 um
Floorplan 3                 level channel 19 um, east gap 18 um: floorplan check 6 of 6
Clock tree to GDS           setup +13.0 ps, hold +8.6 ps (flow extraction), 0 router
                            violations
Sign-off with ``--record``  SIGNOFF PASS, 28 passed, in 31 minutes
Own checks                  every one passed, after two folder fixes (section 3)
=========================== ==============================================================

``make l2-final`` in a clean clone of commit 38d9d65 rebuilt the same
layout in 9 minutes: its routed DEF and netlist have the SHA-256 of the
signed-off ones, faf95a14...68e68 and 1d66dc34...64986.

2. Sign-off
===========

``make l2-signoff SIGNOFF_FLAGS=--record`` ran the sign-off command on
``signoff/drogue_rdoq_l2.toml`` and wrote the derivative's row of
``runs/signoff.csv``. The verdicts were as below (excerpt, in the order
printed).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  placement    4 of 4 items passed, 103 s
   PASS  design       14 of 14 items passed, 125 s
   PASS  coverage     3 of 3 items passed, 161 s
   PASS  crossings    4 of 4 items passed, 217 s
   PASS  equiv        6 of 6 items passed, 318 s
   PASS  slack        36 of 36 items passed, 425 s
   PASS  mutants      2 of 2 items passed, 490 s
   PASS  gatesim      24 of 24 items passed, 1077 s
   PASS  constrained  19 of 19 items passed, 1204 s
   PASS  clocks       10 of 10 items passed, 1204 s
   PASS  drc          3 of 3 items passed, 1358 s
   PASS  ir           2 of 2 items passed, 1647 s
   PASS  rtl          7 of 7 items passed, 1820 s
           note: not a full proof: 587 of 36303 compare points rest on
           20000 random cycles
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS drogue_rdoq_l2: 28 passed; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

The worst setup path at SS runs inside lane 1, from ``s2_scale[11]`` to
``s3_product_high[22]``, with +18.1 ps. Hold is +8.0 ps at FF, between
two registers of the decision stage on a scan path. The goals held the
two bench lanes, 515 cycles a block (at least 512), margins of 13 and
27 cycles, 769 cycles a 4:2:0 group (at most 980) and the die area of
25,705 um2. The layout-rule deck ran on its default 52 of the die's 260
windows and found no violation. Seeds 1 to 6 of the deck alone (``signoff run
signoff/drogue_rdoq_l2.toml --only drc --seed N``, two at a time, 9 to
11 minutes each) passed too. ``scripts/drc_windows.py`` counted the
windows judged by the seven runs, as below (excerpt).

.. code-block:: text

   all: 161 of 260 windows (61.9% of the die)
   layer         die um   judged um   judged    never um   never
   M2           51169.8     46639.3    91.1%      4530.5    8.9%
   M3          108458.7     98878.3    91.2%      9580.3    8.8%
   M6           40128.1     27931.5    69.6%     12196.5   30.4%
   all         354036.5    310172.3    87.6%     43864.1   12.4%
   never judged: 99 of 260 windows (38.1%), 48 of them over macros

The mutant check caught 29 of 30 and 19
of 20. The survivor is mutant 9, the decision gate's enable held at 1,
which the gate checker catches (section 3).

3. Own checks
=============

The own checks of the four-lane block ran on the routed netlist and
parasitics of the derivative, with two bench lanes, 43 clock gates (the
copy gates of lanes 2 and 3 are not built) and the define
``RDOQ_LANES=2`` for the simulator. They are listed below.

=========================== ================================================================
Check                       Result
=========================== ================================================================
Scan shift                  16 chains of 743 or 744 flops, 11,901 flops, every bit through
Four-state reset            every root gate held closed until edge 3, outputs known by edge 4
Gate probe                  6 root gates clock before the idle window and stay closed in it,
                            RTL and routed netlist
Gate checker                12 runs clean on 43 gates, mutant 9 caught (6,443 errors)
Metrics                     utilization 56.1%, 844 clock tree cells
Power ratio                 1.52%, 0.195 mW idle against 12.84 mW under load
Scan enable timing          ``scan_en`` and ``test_mode`` at SS and FF, every slack positive
                            (hold 45.6 and 18.2 ps at FF)
Model timing                1,422 arcs at SS and FF below the block's timing, on the views'
                            and on the sign-off extraction
Proof, routed netlist       equivalent to the RTL (``RDOQ_LANES=2``), ``scan_en`` low
Clear-error testbench       9 runs on the RTL, the synthesized and the routed netlist
Spare clocks                93 of 93 spare flip-flops on their units' root gates
Renamed views               11 views and 42 layers differ in the cell name alone
=========================== ================================================================

In the first ``make l2-signoff`` the scan enable timing and the model
check on the sign-off parasitics failed, since they looked for the
sign-off command's SPEF in ``build/l2/signoff/drogue_rdoq`` rather than
in ``build/signoff/drogue_rdoq_l2``, where the command writes it. With
the folder named in the variant (commit 4db8a1d) the scan enable timing
passed. The model check then failed on two outputs at SS, in both
modes.

.. code-block:: text

   MODEL TIMING FAIL func ss: out_data[23] earliest model slack 185.7 ps
   exceeds block slack 185.3 ps by 0.4 ps
   MODEL TIMING FAIL func ss: out_data[62] earliest model slack 183.0 ps
   exceeds block slack 182.4 ps by 0.6 ps

The widened models use allowances for the gap between the views'
extraction and the sign-off command's, measured on the four-lane
layouts. On this layout the earliest clock-to-output arcs need 0.6 ps
more than the 8 ps measured there. The derivative now takes 9 ps for
them (``MODEL_EXTRACTION``), the four-lane models keep theirs, and with
the views written again the model check passed on all 1,422 arcs.

The spare clock check was seen to fail on the build of the same netlist
whose spare flip-flops hang on ``clk`` (93 of 93 on another clock). The
comparison of the renamed views was seen to fail on each of five copies
with one planted fault, a Liberty value, a LEF pin, a netlist
connection, a GDS shape and the name in one more place, on the planted
fault alone (``make l2-rename-views-selftest``, 7 minutes).

The global route ended with no overflow, with 19.3% of the routing
resource in use (M3 24.0%, M4 23.7%), and the detailed route with no
violation. The routed layout is shown below.

.. figure:: ../doc/images/l2_run23_layout_units.png
   :width: 100%

   Routed layout of run 23 by unit, drawn by ``make l2-layout-picture``.

4. Spare flip-flop clocks
=========================

The derivative hangs each unit's spare flip-flops on the root gate of
the unit. ``make l2-spare-clock-power`` built the same netlist with them
on ``clk`` in ``build/l2/free_spares`` and ran the power ratio check on
both routed netlists with the flow's parasitics. The results are listed
below.

=========================== ================ ================
Standard cell power (TT)    Spares on clk    Spares gated
=========================== ================ ================
Idle                        0.5269 mW        0.1949 mW
Workload                    12.9362 mW       12.8356 mW
Idle to workload            4.07%            1.52%
Setup at SS, flow           +12.2 ps         +13.0 ps
Hold at FF, flow            +10.0 ps         +8.6 ps
=========================== ================ ================

5. Continuous integration
=========================

``.ci/run`` ran in a clean clone of commit 38d9d65 with an empty HOME
and passed in 26 minutes 48 seconds, while the clean-checkout sign-off
of the four-lane releases and a rebuild of this layout shared the
machine. The derivative's part (``make l2-ci``: lock, design, bench,
coverage and mutants, synthesis and placement, the proof of the placed
netlist, the early check and the floorplan check) took about 11 minutes
of it, judged by the proofs' time stamps, and its placed DEF had the
SHA-256 of this run's (e0367c47...). In a clean clone of commit 9b65ac8
with nothing else running, ``.ci/run`` passed in 16 minutes 59 seconds
and printed ``ci: make ci took 1018 s, against an aim of 1200 s``; the
derivative's part took about 7 minutes of it, by the file times of its
RTL copy and its proof. The lock step found no locked folder beside
either clone and was not applicable there, while the lock check of the
sign-off run passed.

6. Releases 1.2 and 1.3
=======================

Before any change for the derivative, ``make final`` and ``make
eco-layout`` in a clean clone of commit 48cb220 rebuilt release 1.2 with
run 20's sums and the change with run 22's prefixes, whose full sums
now stand in ``eco/clear_error/release.sha256``. After the shared
changes, ``make signoff`` in a clean clone of commit 38d9d65 rebuilt
both releases and signed them off in 72 minutes 33 seconds, with make
exit 0, as listed below.

=================================== ==========================================
Step                                Result
=================================== ==========================================
Release 1.2 routed DEF, netlist     c75d4e28..., a0a3a098... (``make eco-start``)
Release 1.2 sign-off                SIGNOFF PASS, 29 passed, record 27 of 27
Release 1.2 own checks              every one passed
Release 1.2 views                   Liberty, LEF, netlist and GDS byte-equal
                                    to those of the clean build of 91923db
Release 1.3 routed DEF, netlist     f6e08341...a7101c, 1c233b13...0713c6,
                                    all 64 digits (``make eco-release``)
Release 1.3 sign-off                SIGNOFF PASS, 30 passed
Release 1.3 own checks              every one passed (``eco-checks: PASS``)
=================================== ==========================================

7. Not checked and left alone
=============================

- CI took longer than the aim of 20 minutes on a busy machine, 26
  minutes 48 seconds, and 17 minutes alone (section 5).
- The placed WNS at SS before repair was -66.7 ps, 6.4% of the period,
  against the aim of about 5%, on a path inside lane 1 (Drogue-RDOQ
  two-lane derivative, section 6). The tree stage's repair closed it
  (+21.0 ps).
- The layout-rule deck judged 161 of the 260 windows over seven runs
  (section 2), and 99 windows, 48 of them over macros, with 12.4% of
  the signal wiring, were never judged.
- The sign-off command's register check left 587 of 36,303 compare
  points to random runs. The project's proof of the routed netlist
  covers the whole netlist.
