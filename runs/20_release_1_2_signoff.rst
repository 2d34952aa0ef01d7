.. ----------------------------------------------------------------------------
.. 20_release_1_2_signoff.rst : sign-off runs of release 1.2
.. ----------------------------------------------------------------------------

================================
Run 20: release 1.2 sign-off
================================

1. Runs
=======

Release 1.2 is commit 9626948. Two runs were made in a clean clone of
that commit, beside the locked limits and the locked testbench, with an
empty build folder, one after the other. The second run had an output
folder of its own, so that the first run's reports stayed.

======================================= ============ ===================================
Command                                 Time         Verdict
======================================= ============ ===================================
``make signoff``                        40 min 0 s   SIGNOFF PASS, 29 passed, make
                                                     exited 0; every own check passed
``signoff run ... --release --out DIR`` 30 min 57 s  SIGNOFF PASS with the release
                                                     bars, 29 passed, exit 0
======================================= ============ ===================================

The first run rebuilt synthesis, every layout stage with the spare
cells, the GDS and the views from the committed files at a period of
952.4 ps, ran the whole sign-off and then the own checks on the routed
netlist. The record check passed on all 27 figures of
``runs/signoff.csv``, which the sign-off command had written with
``--record`` from a build of commit 61726a0 (run 19, build 10). Both
builds have the same routed DEF and netlist (SHA-256 c75d4e28... and
a0a3a098...) and print the same figure line, so ``--record`` on the
release build writes the same file, and the layout-rule runs of section
4, made on that build, judge the layout of the release. The second run judged the same build
with the release bars, under which an open item fails. Two layout-rule
seeds ran beside the first run, and two more beside the second. The
continuous integration script (``.ci/run``) then ran in a clean clone of
the commit that records these runs, with an empty HOME, and passed in
9 minutes: the sign-off command on the lock, design, testbench, coverage
and mutants, the placed netlist proved equal to the RTL, the early
sign-off on the placed DEF and the floorplan check.

2. Excerpts
===========

The summary of the ``make signoff`` run is given below.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 353 s
   PASS  electrical   19 of 19 items passed, 528 s
   PASS  slack        36 of 36 items passed, 547 s
   PASS  mutants      2 of 2 items passed, 1112 s
           note: survivor 9 (all): rtl/drogue_rdoq.sv:83: 'rst | decision_busy'
           stuck at 1, in the logic of u_gate_decision.enable
           note: survivor 92 (control): rtl/rdoq_buffer_ctrl.sv:500: ... inverted,
           in the logic of u_buffer_ctrl.busy
   PASS  gatesim      24 of 24 items passed, 1464 s
   PASS  power        3 of 3 items passed, 1526 s
   PASS  drc          3 of 3 items passed, 1648 s
           note: the deck ran on 65 of the die's 322 windows; --seed draws others
           note: 42075 markers lie in 14 rules that stock blocks break too, and
           are not judged
   PASS  clocks       10 of 10 items passed, 1656 s
   PASS  ir           2 of 2 items passed, 1736 s
   PASS  rtl          7 of 7 items passed, 1838 s
           note: not a full proof: 1342 of 40701 compare points rest on 20000
           random cycles
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS drogue_rdoq: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

The goals are listed below.

.. code-block:: text

   throughput_margin_cycles  9 (at least 0)
   latency_margin_cycles     23 (at least 0)
   bench_group_cycles_420    462 (at most 490)
   die_area_um2              31054 (at most 31060)
   period_ns                 0.9524 (at most 0.9524)

The own checks that followed gave the results below.

.. code-block:: text

   chains hold 13367 flip-flops, the netlist has 13367 scan flip-flops
   scan-shift: passed on build/flow/6_final.v
   reset-x: passed on build/flow/6_final.v
   gate-probe: every root gate closed in the idle window, RTL and build/flow/6_final.v
   gate-checker: PASS, 12 bench runs clean on 45 clock gates, mutant 9 caught
   METRIC std_cells 60482
   METRIC utilization_pct 53.33
   METRIC slvt_share_pct 11.80
   METRIC clock_tree_cells 904
   METRIC spare_cells 1598
   METRIC idle_std_cell_power_mw 0.7348
   METRIC load_std_cell_power_mw 18.6595
   POWER RATIO PASS 3.94% at most 12.0%
   MODEL TIMING PASS 1422 arcs in 2 modes at SS and FF, no model slack above the block slack
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace

The last two lines of the own checks are the Liberty models against the
block timed on the sign-off command's parasitics, and the proof of the
routed netlist against the RTL.

The run with the release bars ended as below. Its figures equal those of
the first run.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1489 s
   PASS  rtl          7 of 7 items passed, 1843 s
           note: not a full proof: 1342 of 40701 compare points rest on
           20000 random cycles
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS drogue_rdoq: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

3. Figures
==========

The main figures are listed below, beside those of run 17, the sign-off
of release 1.1 at 960 MHz.

=============================== ================== ================== ==============
Figure                          Run 17             Run 20             Limit
=============================== ================== ================== ==============
Period                          1041.6 ps          952.4 ps           1041.6 ps
Setup slack, SS func            +21.5 ps           +32.2 ps           0
Worst clocked setup path, SS    +21.5 ps           +43.1 ps           0
Hold slack, worst               +8.4 ps (FF)       +9.1 ps (FF)       0
Hold slack, SS                  +15.8 ps (shift)   +29.2 ps           0
Mean clock arrival, SS          284.8 ps           287.1 ps           reported
Clock skew, SS                  21.7 ps            26.4 ps            reported
Port register skew              8.6 ps             12.9 ps            bar of the check
Static IR drop, VDD             2.13%              2.21%              3%
Power, workload window (TT)     56.4 mW            59.4 mW            reported
Standard cells, workload (TT)   16.87 mW           18.66 mW           19.4 mW
Standard cells, idle (TT)       0.254 mW           0.735 mW           reported
Idle-to-load power              1.50%              3.94%              12%
SLVT share                      12.39%             11.80%             35%
Cells, synthesis                57,349             55,626             about 50,000
Cells of the function, routed   61,728             60,482             64,400
Spare cells                     none               1,598              about 2%
Hold buffers                    1,194              1,321              reported
Clock tree buffers              835                904                reported
Utilization, routed             52.4%              53.3%              reported
Die area                        31,054 um2         31,054 um2         31,060 um2
Register check of the RTL,      862 of 40,701      1,342 of 40,701    reported
points on random cycles
Mutants, all and control        96.7%, 95.0%       96.7%, 95.0%       bars of the check
Cycles per 32x32 block          263                263                272
First coefficient to level      537                537                560
Cycles per 4:2:0 group          462                462                490
=============================== ================== ================== ==============

The setup slack of run 20 is the ``rst_n`` bound of 1 ns, which does not
follow the period; the worst clocked path runs from ``s4_p8`` through the
saturating square into ``s5_dist_zero`` of lane 2. The power of the
standard cells and the idle ratio come from the project's power-ratio
check on the routed, extracted netlist, at 1.05 GHz. The workload power
with the macros comes from the sign-off command's power check. The idle
power rose by 0.48 mW, nearly all of it the clock of the 109 spare
flip-flops and the tree that reaches them (run 19).

The record of each path class (``make timing-record``) on the routed
layout of the release, with the sign-off command's SS parasitics, gives
the worst endpoints below.

======================= ======== ====== ===== ======== ====== ==========
Class                   Worst ps Depth  SLVT  Wire ps  Skew   Net clock
======================= ======== ====== ===== ======== ====== ==========
Lane distortion         +42.5    23     13    3.2      -46.9  -8.6
Search operands         +47.7    18     13    8.8      -42.9  -12.7
Lane quantizer          +50.5    21     11    2.8      -46.6  -8.3
Context rate tables     +54.4    17     11    5.2      -51.6  -12.4
Search sum loop         +61.6    18     10    13.5     -45.0  -19.8
Lane rate               +62.3    22     12    5.5      -44.7  -6.9
Other                   +70.5    18     1     6.9      -44.6  -7.0
Search reduction        +83.5    28     28    4.6      -44.5  -19.3
Clock gate enable       +95.8    7      6     9.2      n/a    n/a
Ports                   +33.5    6      4     6.2      n/a    n/a
======================= ======== ====== ===== ======== ====== ==========

The ports class holds the ``rst_n`` bound; the clocked port paths, from
``out_ready`` into the readout's output register, have +45.9 ps in the
sign-off timing. No endpoint is below +33 ps, and 395 endpoints lie
below 100 ps, against 1,447 in release 1.1 at 952.4 ps. The lanes'
distortion stage, the square of ``s4_p8`` into ``s5_dist_zero``, limits
the block now, with the search's bound cost and scan order operands, the
lanes' quantizer products and the port paths within 10 ps of it. The
SLVT share is 18.4% in the lanes and 11.5% over the block.

A further step to 1.1 GHz (909.1 ps, 43.3 ps shorter) would leave the
lanes' square at about -1 ps and the search operands, the quantizer
products and the ``out_ready`` paths with 2 to 7 ps, before any margin.
It would take the square split over stages 5 and 6 (stage 6 only copies
``s5_dist_zero`` now, so no latency is added), the scale and partial
products of stages 2 and 3 shortened in the same way, the bound cost
product of the search moved a stage ahead, a register between
``out_ready`` and the readout's data select (the budget of 520 ps
outside the block does not shrink with the period), and the 1 ns bound
of ``rst_n`` watched, which has 12.3 ps less than in release 1.1, taken
by the hold buffers that shift mode asks for on the same path. Each
class also loses 7 to 20 ps to the clock tree between its registers.

4. Layout-rule windows
======================

The deck of the sign-off command judges 65 of the die's 322 windows in a
run, drawn by the seed. It ran on the layout of the release with the
default seed in the sign-off run and with seeds 1 to 4, each with its
own output folder, two at a time beside the other runs. Every run passed
with no violation. ``scripts/drc_windows.py`` counted the windows and the
signal wiring in them from the DEF.

The windows of each run, those it added to the earlier runs, and the
share of the die's 429,331 um of signal wiring in its windows are listed
below.

=============== ======== ========= ===============
Run             Windows  New       Signal wiring
=============== ======== ========= ===============
Default seed    65       65        30.1%
Seed 1          65       48        29.9%
Seed 2          65       32        30.9%
Seed 3          65       19        32.2%
Seed 4          65       20        27.0%
All five        184      -         80.4%
=============== ======== ========= ===============

The five runs judged 184 of the 322 windows (57.1%), which hold 80.4% of
the signal wiring: 82.3% of M2, 82.9% of M3, 80.9% of M4, 82.4% of M5,
68.6% of M6 and 80.1% of M7. The 138 windows never judged hold 84,196 um
of signal wire (19.6%), 61 of them over SRAM macros. Release 1.1 reached
207 windows and 89.5% of the wiring over nine runs on its own layout.

The standard cells whose centres lie in windows never judged are 10,555
of 62,080 (17.0%): 4,473 of the decision stage with its lanes, 2,231 of
the search, 1,854 at the top level, 537 of the packet decoder and the
rest in the other units. 114 of the 183 pins lie in windows never
judged, most of the west and east edge windows with parts of
``in_data``, ``out_data``, ``out_region_x`` and ``out_region_y`` and
most scan ports. The never-judged window with the most wire holds 3,664
um, at 87.9 to 97.7 um by 88.9 to 98.7 um, in the context tracker's
region. The seeds took 36 to 38 minutes each, two side by side beside
the release runs, and later seeds added fewer new windows.

5. Findings of the review of release 1.1
========================================

``flow/port_timing.tcl`` reads the delay from each input port to its
first cells from the port's ``arrival_max_rise`` and ``arrival_min_rise``
properties, which OpenROAD's timer lacks. On the routed layout of the
release, with the sign-off command's SS parasitics and the functional
constraints, the router's timer returns the values below, and OpenROAD
answers "port objects do not have a arrival_max_rise property" for
every port. The script's ``arrival`` procedure, run alone on the same
layout, returned 730.4 ps for ``in_valid`` in the router's timer and
stopped with "arrival_min_rise of rst_n is 'INF', not a time" there and
with the missing property in OpenROAD, so neither an absent property nor
an unconstrained side is counted.

.. code-block:: text

   in_valid   arrival_max_rise 730.43   arrival_min_rise 263.85
   in_data[0] arrival_max_rise 730.43   arrival_min_rise 263.85
   out_ready  arrival_max_rise 830.43   arrival_min_rise 263.85
   rst_n      arrival_max_rise 830.43   arrival_min_rise INF (hold cut)

The allowances of the Liberty models for the sign-off command's second
extraction were measured again on the first layout at 952.4 ps (run 19,
build 6): 7.6 ps (setup), 3.9 ps (hold), 0.9 ps (reset bound), 4.2 ps
(latest) and 7.6 ps (earliest), against 8, 6, 5, 4 and 7 ps of release
1.1. The latest and earliest allowances were raised to 5 and 8 ps, and
the models of the release pass the comparison on the sign-off
parasitics with every arc below the block's timing.

The clock tree of release 1.2 has 904 buffers (835 in release 1.1, 551
in release 1.0.1), and the mean clock arrival is 287.1 ps at SS and
172.1 ps at FF (284.8 and 170.7 ps in release 1.1, 247.1 and 151.2 ps in
release 1.0.1). The hold of ``rst_n`` into the synchroniser in shift
mode, which the notes of release 1.1 gave as 9.7 ps in the block and
1.5 ps in the model at FF, is 29.3 ps in the block timed on the sign-off
parasitics and 21.4 ps in the model at FF, and 44.9 and 34.2 ps at SS.

The timing of ``scan_en`` and ``test_mode`` at the shift clock on the
release layout is in the Drogue-RDOQ integration notes, section 9.4:
``scan_en`` has 4.76 ns of setup and 37.9 ps of hold, ``test_mode``
5.15 ns and 27.5 ps, both worst at FF for hold and at SS for setup.

6. Not checked
==============

The SRAM figures rest on typical-only views, the kit has no LVS deck and
no antenna rules, and power leaves out glitches. The sign-off command's
register check of the RTL leaves 1,342 compare points to random cycles,
and the routed netlist is proved against the RTL by the project's own
check instead. The two mutants that leave a clock gate open survive the
sign-off mutant check and are caught by the project's gate checker. The
IR drop takes the macro power of the locked limits, set for 960 MHz; a
drop with 9.4% more macro power was not run. No metal-only change has
used the spare cells yet.
