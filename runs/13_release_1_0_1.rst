.. ----------------------------------------------------------------------------
.. 13_release_1_0_1.rst : corrections and sign-off of release 1.0.1
.. ----------------------------------------------------------------------------

=====================================
Run 13: release 1.0.1 corrections
=====================================

1. Simulator warning on the decision control pipeline
======================================================

Every simulation of the RTL since the four-lane freeze printed the
warning below (here from the testbench run of the idle lockstep check on
commit 8e6cc8b).

.. code-block:: text

   rtl/rdoq_decision.sv:186: warning: control has a second writer beside
   one that must stand alone [row 69]

The warning is true. ``control`` is one packed array of ``control_t``.
An ``always_comb`` block writes element 0 from the accepted beat, and an
``always_ff`` block writes elements 1 to 7 (line 186 is its reset
branch). The language requires that no other process writes a variable
that an ``always_comb`` block writes, and the two writers share the
variable even though they write different elements. A simulator may
therefore schedule or resolve the two differently from synthesis, which
treats the elements as separate nets.

The RTL is changed so that each process writes a variable of its own.
The combinational stage 0 and the registered stages 1 to 7 are declared
apart, and ``control`` is joined from them by one continuous assignment.
The logic and the register count are unchanged, so the testbench, the
equivalence checks and the layout are run again on the new RTL.

2. Fanout limit
===============

Neither the libraries nor the constraints limited fanout, so the
electrical check of the sign-off command judged slew and capacitance
only. The constraints now set a maximum fanout of 32 on the design, and
the sign-off configuration holds the same value under ``[timing]``.

The value follows from the drive strengths. A sink of the routed
netlist of run 12 loads its net with 0.66 fF of pin capacitance on
average at SS and 0.27 fF of wire, so 32 sinks come to about 30 fF. An
x2 driver (BUFx2 at SS, 10 ps input slew) switches such a load in about
180 ps, half of the library's transition limit of 320 ps. The flow's
``repair_design`` runs without slew or capacitance margins and would
otherwise leave such nets to the library limits alone. Synthesis reads
the limit from the constraints, ``repair_design`` repairs to it at every
stage, and the tree builder fills its leaf clusters up to it.

The nets above 32 sinks, by the unit that holds most of their sinks, are
listed below (``scripts/fanout_nets.py`` on the routed netlists).

====================== ================ ================
Unit                   Run 12           Run 13
====================== ================ ================
Clock leaves, config   50 (up to 34)    0
Decision stage         223              0
Search                 131              0
Configuration store    86               0
Buffer control         59               0
Readout                33               0
Decoder                31               0
SRAM wrappers          4                0
All                    617              0
====================== ================ ================

The largest were five repair buffers that drove 95 to 142 multiplexers
each (the weight selection of the lanes) and the scan enable tree, with
about 67 scan flip-flops on each branch. The layout effect is listed
below (flow reports and sign-off figures of commit 7e6bb43 against those
of run 12).

=============================== ============ ============
Figure                          Run 12       Run 13
=============================== ============ ============
Cells after synthesis, counted  65,896       66,710
Clock tree buffers              671          546
Hold buffers                    2,043        2,047
Setup WNS, flow, SS             +16.4 ps     +22.5 ps
Setup slack, sign-off, SS       +23.6 ps     +31.1 ps
Hold slack, sign-off, worst     +4.5 ps      +12.5 ps
Flow run, synthesis to GDS      about 7 min  7 min 27 s
=============================== ============ ============

3. Sign-off of the first layout with the limit
==============================================

The whole sign-off ran on that layout (commit 7e6bb43, with the
testbench of commit e305bb1) in 41 minutes. Every check passed except
the record check, which found the new figure
``bench_group_cycles_420_stall`` missing from ``runs/signoff.csv``. All
other recorded figures lay within 2% of run 11, so only the bench
figures were renewed (``--only bench --record``, commit fdbafa7). The
main figures are listed below.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 661 s
     fanout/func/SS pass 0 pins over; worst _5694_/Y 32 (at most 32)
   PASS  slack        36 of 36 items passed, 689 s
     setup/func/SS pass 0.031057 ns (at least 0)
     hold/func/FF pass 0.012487 ns (at least 0)
   PASS  ir           2 of 2 items passed, 2144 s
     drop/VDD pass 2.1763 % (at most 3)
   FAIL  record       1 figures are not in runs/signoff.csv:
                      bench_group_cycles_420_stall

4. Equivalence with the RTL
===========================

The sign-off command's register check of the RTL passed in runs 11 and
12 with the note that 857 of 40,674 compare points rest on 20,000
random cycles, among them the lanes' scale registers. The points that
its first passes leave are handed to ABC in one file (``abc.aig``, 857
outputs, with ``&fraig -x -C 3000; &sat -a -z -C 3000``). In run 12 the
log of that call was last written 71 s after its start, empty, and no
remainder was written, so all 857 points went to the random runs. The same points were left on this machine in
runs 11, 12 and a repeat of the check alone on the layout of run 12 (857),
and on the layout of section 2 (858).

The undecided points are products and sums of the datapath:
``s2_scale`` (quantizer scale times weight), ``s3_product_low`` and
``s3_product_high``, ``s5_dist_zero`` and ``s6_cost_*`` in the four
lanes, ``u_context.product``, and ``sum3``, ``bound_cost3``,
``column_pre2`` and ``area3`` in the search. Synthesis builds each of
these as one tree of adders with a carry network at its end, and
products as rows or radix-4 digits, which leaves little structure in
common with the reference's adders and multipliers.

The ABC command of the check was run alone on the check's own input
(``abc.aig`` of the repeat). It ended after 25 min 33 s with a remainder
in which 419 of the 857 outputs are still open and no counterexample.
So a longer time-out (``patience``) would decide about half the points
and at least 419 would stay with the random runs, for about 25 minutes
more per sign-off run. ``patience`` is therefore not set. Synthesis with
the provable setting of the synthesis tool (tools/README.rst) was laid
out and checked the same way. It left 864 points and 6 ps less setup
slack, and is not used. No synthesis option chooses the form of a
product.

The netlists are proved in full by the project's equivalence check
instead. It proves the placed netlist after the scan stitch (in
continuous integration, 1 min 48 s) and, within ``make signoff``, the
routed netlist (53 s) against the RTL with ``scan_en`` held low and the
scan outputs removed. Both ended EQUIVALENT, exit 0, with the checker's
certificate accepted, on the layout of section 2. The sign-off
command's own netlist check compares the routed netlist with the
synthesized one and proved every register, output, clock, reset and
macro input there (13,361 registers).

5. Liberty models and abstract
==============================

On the layout of run 12 the Liberty models were more optimistic than the
block's own timing on every input check and on some outputs, in the
worst bit of each kind by the amounts below (``make model-check`` on the
models as written).

================ ======= ======= ============ ============
Arc kind         SS      FF      SS, widened  FF, widened
================ ======= ======= ============ ============
Input setup      +20.0   +11.0   -5.0         -5.0
Input hold       +33.7   +17.9   -6.3         -6.1
Reset bound      +304.7  +176.2  -5.3         -5.8
Output, latest   +50.7   +30.2   -1.7         -1.7
Output, earliest +31.0   +20.2   -1.1         -0.8
================ ======= ======= ============ ============

A positive figure is a model slack above the block's slack. All 1,422
arcs of the unwidened models failed the new comparison, for example:

.. code-block:: text

   MODEL TIMING FAIL func ss: in_data[0] hold model slack 95.1 ps exceeds
   block slack 61.4 ps by 33.7 ps

The margins, their derivation and the figures of the release are in the
Drogue-RDOQ integration notes, section 9. After the first sign-off run of
section 3, the models were compared with the block timed on the sign-off
command's own parasitics (``make model-signoff``). With the 4 ps
extraction allowance on the input checks alone, 38 earliest output arcs
failed by up to 1.1 ps:

.. code-block:: text

   MODEL TIMING FAIL shift ss: scan_out[9] earliest model slack 65.9 ps
   exceeds block slack 64.8 ps by 1.1 ps

Every arc kind now takes the 4 ps, and both comparisons pass on that
layout (1,422 arcs). The LEF check found 183 faults on the abstract of
run 12, whose M4 and M5 obstructions covered every signal pin, and
passes on the abstract with cut-outs.

6. 4:2:0 rate with input gaps
=============================

``test=c420_stall`` now prints ``group_cycles_420_stall``, 1,800 cycles
at seed 2, over the nine groups after its 4x4 flood. In that window the
sender offered a beat in 86.3% of the cycles and ``out_ready`` was high
in 22.1%, and the level beats used 96.7% of the cycles with ``out_ready``
high, so the receiver sets the figure. ``test=c420`` with input gaps
alone (``+gap_percent=N``, seeds 1 to 8, simulator runs outside the
sign-off) gave the figures below.

============== =========== ======================
Gap setting    Beat share  Cycles per 4:2:0 group
============== =========== ======================
none           100%        462
4%             90.9%       478 to 484
5%             88.9%       485 to 490
6%             87.0%       489 to 495
10%            80.0%       509 to 521
============== =========== ======================

The interface therefore requires the sender to offer a beat in at least
90% of the cycles in which ``in_ready`` is high (Drogue-RDOQ interface,
section 3.2). The target of 490 cycles stays, and
``bench_group_cycles_420`` still comes from ``test=c420`` alone (462).

7. Layout-rule coverage
=======================

The sign-off command runs the layout-rule deck on 65 of the die's 322
windows of 10 um, drawn by a seed. On the layout of section 2, four
runs with other seeds were made side by side, each as ``signoff run
signoff/drogue_rdoq.toml --only drc --seed N`` with an ``--out`` of its
own, beside the default windows of the sign-off run of section 3. Each
took 32 minutes, with 260 deck processes on 15 cores. After the release
runs of run 14, four more seeds were run the same way on the build of
run 14, whose layout is the same, in 25 minutes. The windows were
counted with ``scripts/drc_windows.py``, which takes two windows as the
same where every layer has the same extent (it fails on a folder without
window layouts).

=============== ======== =========== ============ ============= ==========
Run             Windows  New windows Violations   Stock markers Verdict
=============== ======== =========== ============ ============= ==========
default seed    65       65          0            41,031        PASS
``--seed 1``    65       47          0            36,024        PASS
``--seed 2``    65       33          0            38,005        PASS
``--seed 3``    65       23          0            36,110        PASS
``--seed 4``    65       18          0            38,526        PASS
``--seed 5``    65       14          0            40,069        PASS
``--seed 6``    65       11          0            40,713        PASS
``--seed 7``    65       5           0            40,329        PASS
``--seed 8``    65       8           0            41,203        PASS
All             585      224 of 322  0
=============== ======== =========== ============ ============= ==========

No marker was found outside the rules that stock blocks also break, so
nothing was fixed. The deck has judged 224 windows, 70% of the die, and
98 windows were not judged. Each further seed added fewer new windows,
5 to 14 for seeds 5 to 8. The sign-off run of the release draws the
default windows again.
