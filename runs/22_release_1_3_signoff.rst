.. ----------------------------------------------------------------------------
.. 22_release_1_3_signoff.rst : sign-off runs of release 1.3
.. ----------------------------------------------------------------------------

================================
Run 22: release 1.3 sign-off
================================

1. Runs
=======

Release 1.3 is commit 91923db. ``make signoff`` ran in a clean clone of
that commit, beside the locked limits and the locked testbench, with an
empty build folder. The run with the release bars ran on the change's
layout in a second clean clone, cloned at commit 8f2fc8d and brought to
91923db, in which ``make eco-layout eco-gds eco-views`` had rebuilt the
change. Its routed DEF and netlist of the change have the same SHA-256
as those of the first clone and of run 21's build 3 (f6e08341... and
1c233b13...), and its release 1.2 layout those of run 20.

================================= ============ ======================================
Command                           Time         Verdict
================================= ============ ======================================
``make signoff``                  75 min 1 s   make exit 2, from the
                                               killed sign-off run of release
                                               1.2 alone; the change SIGNOFF
                                               PASS, 30 passed; every own check
                                               of both releases passed
``signoff run`` of release 1.2,   29 min 19 s  SIGNOFF PASS, 29 passed, record 27
again on the same build                        of 27, exit 0
``signoff run ... --release``     38 min 24 s  SIGNOFF PASS with the release bars,
on the change's configuration                  30 passed, exit 0
================================= ============ ======================================

The first run rebuilt synthesis, every layout stage of release 1.2, the
GDS and the views from the committed files at a period of 952.4 ps. The
routed DEF and netlist came out equal to run 20's by SHA-256 (c75d4e28...
and a0a3a098...). It signed off release 1.2 with the sign-off command
and the own checks, the scan enable timing among them, then made the
clear-error change on that database, wrote its GDS and views, ran the
sign-off command on the change's configuration and every own check of
the change. The record check of the change passed on the row of
``runs/signoff.csv`` that run 21's build 3 wrote with ``--record``.

In the ``make signoff`` run the sign-off command of release 1.2 was
killed by the kernel's out-of-memory killer 329 seconds in, after its
equivalence check had passed, while the run with the release bars, two
layout-rule seeds and this run shared the machine's 47 GB. The recipe
went on, as it does after a failing sign-off run, and every own check of
release 1.2 passed (scan shift, four-state reset, gate probe, gate
checker, metrics, power ratio of 3.94%, scan enable timing at SS and FF,
1,422 model arcs on the sign-off parasitics, the proof of the routed
netlist). The change's sign-off and checks followed, and make exited
with 2 because of the killed run alone. The seeds were stopped, and the
sign-off command of release 1.2 ran again alone on the same build
(``signoff run signoff/drogue_rdoq.toml``, SIGNOFF PASS, 29 passed, with the record check on all 27 figures, in 29 minutes).

A first clean-checkout run of commit 8f2fc8d stopped after 67 minutes
with make exit 2, once it had signed off release 1.2 (SIGNOFF PASS, 29
passed, every own check passed, the rebuilt DEF and netlist equal to run
20's). The stamp of the change's patch step summed the patched synthesis
before any rule had made it:

.. code-block:: text

   sha256sum: build/eco/clear_error/synth/drogue_rdoq.v: No such file or directory
   make[1]: *** [eco/eco.mk:88: build/eco/clear_error/patch.sha] Error 1

The working tree of run 21 had the file from earlier steps, so the
missing dependency did not show there. Commit 91923db adds it, and the
runs below were made at that commit.

2. Excerpts
===========

The sign-off of the change in the ``make signoff`` run ended as below
(excerpt).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 670 s
   PASS  frozen       20 of 20 items passed, 674 s
   PASS  slack        36 of 36 items passed, 766 s
   PASS  lvs          7 of 7 items passed, 941 s
   PASS  routing      6 of 6 items passed, 1119 s
   PASS  gatesim      24 of 24 items passed, 1145 s
   PASS  drc          3 of 3 items passed, 1609 s
   PASS  mutants      2 of 2 items passed, 1615 s
   PASS  ir           2 of 2 items passed, 1953 s
   PASS  rtl          7 of 7 items passed, 2009 s
           note: not a full proof: 1355 of 40701 compare points rest on
           20000 random cycles
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS drogue_rdoq_clear_error: 30 passed; not applicable:
   antenna, rebuilt, levels, faults

The own checks of the change that followed gave the results below.

.. code-block:: text

   chains hold 13367 flip-flops, the netlist has 13367 scan flip-flops
   scan-shift: passed on build/eco/clear_error/flow/7_eco.v
   reset-x: passed on build/eco/clear_error/flow/7_eco.v
   gate-probe: every root gate closed in the idle window, RTL and
   build/eco/clear_error/flow/7_eco.v
   gate-checker: PASS, 12 bench runs clean on 45 clock gates, mutant 9 caught
   POWER RATIO PASS 3.94% at most 12.0%
   SCAN ENABLE TIMING PASS SS
   SCAN ENABLE TIMING PASS FF
   MODEL TIMING PASS 1422 arcs in 2 modes at SS and FF, no model slack above
   the block slack
   LEF: pins and shapes identical (183 pins)
   LEF: obstructions identical
   masks: changed M1 V1 M2 V2 M3
   eco-model: PASS, 90 locked and 32 clear-error case files as committed
   locked-cases: PASS, 45 case inputs, 76657 beats, 2809 headers, none of
   type 0x6
   eco-clear-bench: PASS, 9 runs on build/eco/clear_error/src/rtl and on
   build/eco/clear_error/synth/drogue_rdoq.v
   eco-clear-bench: PASS, 9 runs on build/eco/clear_error/src/rtl and on
   build/eco/clear_error/flow/7_eco.v
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate
   of mode replace
   eco-checks: PASS

The sign-off command of release 1.2, run again alone on the same build,
ended as below.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1741 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS drogue_rdoq: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

3. Figures
==========

The figures of the change are those of run 21's build 3, which has the
same routed DEF and netlist, and the record check held every one of
them within 2% of ``runs/signoff.csv``. They are listed below beside
run 20.

=============================== ================== ================== ==============
Figure                          Run 20 (1.2)       Run 22 (1.3)       Limit
=============================== ================== ================== ==============
Setup slack, SS func            +32.2 ps           +33.4 ps           0
``status_error`` output, SS     +195.8 ps          +187.8 ps          0
Hold slack, worst (FF)          +9.1 ps            +9.1 ps            0
Hold slack, SS                  +29.2 ps           +29.2 ps           0
Static IR drop, VDD and VSS     2.21% and 1.74%    2.21% and 1.74%    3%
Standard cells, workload (TT)   18.6595 mW         18.6605 mW         19.4 mW
Standard cells, idle (TT)       0.7348 mW          0.7348 mW          reported
Idle-to-load power              3.94%              3.94%              12%
Power with the macros           59.38 mW           59.38 mW           reported
SLVT share                      11.80%             11.80%             35%
Cells added, removed, moved,    n/a                0 each             0 each
resized
Nets routed again               n/a                30                 recorded
Signal wire length              429,331 um         429,830 um         reported
Register check of the RTL,      1,342 of 40,701    1,355 of 40,701    reported
points on random cycles
Mutants, all and control        96.7%, 95.0%       96.7%, 95.0%       bars
Cycles per block, first level,  263, 537, 462      263, 537, 462      272, 560, 490
4:2:0 group
=============================== ================== ================== ==============

The mutant draw of the run with the release bars held 17 mutants in the
packet decoder, three of them in the logic of ``status_error`` and none
on the lines of the clear itself. The design's own testbench caught 16
of them and the 17th was proved to change no output; the change's own
testbench does not count at a release.

4. Layout-rule windows
======================

The deck of the sign-off command judges 65 of the die's 322 windows in a
run, drawn by the seed. On the layout of release 1.3 it ran with the
default seed in the sign-off run of run 21's build 3, which has the same
DEF and GDS as this release build, and with seeds 1 to 12, each with its
own output folder, two at a time. Every run passed with no violation.
``scripts/drc_windows.py`` counted the windows, the signal wiring in
them and, with ``--changed``, the windows that hold the change's wiring.
The runs are listed below.

=============== ======== ========= ===============
Run             Windows  New       Signal wiring
=============== ======== ========= ===============
Default seed    65       65        30.1%
Seed 1          65       48        29.9%
Seed 2          65       32        30.9%
Seed 3          65       19        32.2%
Seed 4          65       20        27.1%
Seed 5          65       13        29.3%
Seed 6          65       9         28.8%
Seed 7          65       4         30.6%
Seed 8          65       6         32.9%
Seed 9          65       5         30.4%
Seed 10         65       7         30.3%
Seed 11         65       3         28.1%
Seed 12         65       1         31.5%
All thirteen    232      -         93.1%
=============== ======== ========= ===============

The thirteen runs judged 232 of the 322 windows (72.0%), which hold
93.1% of the 429,830 um of signal wiring, against 184 windows and 80.4%
on release 1.2 and 207 windows and 89.5% on release 1.1. The 90 windows
never judged hold 29,512 um of signal wire (6.9%) and 1,804 cells
(2.9%), and 49 of them lie over the SRAM macros.

The change's wiring lies in ten windows, in the two columns from 9.8 to
29.3 um in x and the rows from 49.4 to 98.7 um in y. Nine of them were
judged. Window (1,7), from 9.8 to 19.5 um in x and 69.1 to 79.0 um in
y, holds wiring of 4 changed nets and was drawn by none of the
thirteen runs. (Correction, after run 22: the count of 4 came from
``scripts/drc_windows.py --changed``, which counts the ends of wire
segments. Counted by the shapes that overlap the window, as the picture
of the change's wiring shows, the window holds wiring of 5 changed nets,
since ``eco_clear_error_02`` crosses it on M3 without ending there.) Seeds 11 and 12 were first stopped unfinished, to free
memory for the release runs, and ran again after them.

5. Not checked and left alone
=============================

- Window (1,7) of the layout-rule deck, with wiring of 4 changed nets,
  was judged by none of the thirteen runs (section 4).
- The run with the release bars judged the change's layout of a second
  clean clone, not the build of the ``make signoff`` run. The two builds
  have the same routed DEF and netlist of the change by SHA-256.
- Release 1.2's sign-off command ran in ``make signoff`` until the
  out-of-memory killer stopped it, and again alone afterwards. A whole
  ``make signoff`` with no failing step was not repeated.
- Release 1.1 was not rebuilt in this run.
