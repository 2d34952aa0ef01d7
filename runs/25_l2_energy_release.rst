.. ----------------------------------------------------------------------------
.. 25_l2_energy_release.rst : release L2 1.1, energy of the derivative
.. ----------------------------------------------------------------------------

=================================================
Run 25: two-lane derivative, release L2 1.1
=================================================

1. Builds
=========

Run 25 lowers the standard-cell energy of the two-lane derivative and
releases it as L2 1.1, a drop-in for L2 1.0 at its outline, pins, port
budgets and clock insertion. L2 1.0 was rebuilt first, then measured,
and the release is a change on its routed layout. The steps are listed
below.

=============================== ==================================================================
Step                            Result
=============================== ==================================================================
L2 1.0 rebuilt                  clean clone of c1e6bfc, ``make l2-final l2-views``: routed DEF
                                c0073ec5...a550 and netlist 34fb888a...06d9, run 24's sums;
                                committed in full with ``make l2-base-check`` (ee51ee5)
Records of L2 1.0               root gate open cycles (``make gate-open``), power by clock
                                branch and group, tree record, power at the clock tree stage
                                (6f787bb); section 2
Clock tree plan                 two placements at the clock tree stage, 25 runs (0a6170d);
                                section 3
Search change, full layout      two trials of the changed RTL laid out anew: 10.43 and
                                10.51 mW, drop-in check failed (section 4)
Search change on L2 1.0         four spare cells, 21 nets on M1 to M3: 10.52 mW
Flip-flops to RVT               11,239 flip-flops with slack: 10.33 mW, drop-in check passes
Sign-off with ``--record``      ``make l2-signoff SIGNOFF_FLAGS=--record``: SIGNOFF PASS, 29
                                passed, every own check passed, 34 minutes beside the
                                layout-rule seeds (section 9)
Sign-off with ``--release``     SIGNOFF PASS, 30 passed, record 27 of 27, nothing open,
                                16 minutes (section 9)
Layout-rule seeds               seeds 1 to 8 beside the default: 0 violations, 176 of 260
                                windows, 90.5% of the signal wiring (section 8)
CI                              ``.ci/run`` in a clean clone of 5da85d9 with an empty HOME:
                                ``make ci`` 732 s, beside the ``--release`` run
Clean checkout                  ``make signoff`` in a clean clone of b20e124, alone on the
                                machine: 1.2, 1.3 and L2 1.1 signed off in turn, exit 0 in
                                69 minutes 3 seconds (section 11)
=============================== ==================================================================

2. Search gate
==============

2.1 Record of L2 1.0
--------------------

Before any change, L2 1.0's rebuilt routed netlist gave its power-ratio
figures again (13.1085 mW under load, 0.2072 mW idle), and the record
split the load power by clock branch and group (section 6). Its tree
record (``make tree-record``, ``scripts/tree_record.tcl``) gave the
tree below each root gate as listed below: 1,391 buffers, 1,174 of them
leaf buffers, for 11,996 flip-flops and 299 register-level gates.

=========== ================== ======== ====== ========= ============ ==============
Branch      Part               Buffers  Leaves Flip-flops Sinks a leaf Leaf load (fF)
                                                          mean, max    mean, max
=========== ================== ======== ====== ========= ============ ==============
decision    below root gate    97       80     1,163     15.3, 24     13.4, 20.4
decision    below inner gates  251      213    2,054     9.6, 32      7.4, 22.8
search      below root gate    86       80     1,159     15.8, 26     14.5, 30.6
search      below inner gates  263      234    2,065     8.8, 27      7.2, 19.2
control     below root gate    146      90     415       5.8, 17      6.9, 20.7
control     below inner gates  209      198    2,445     11.9, 28     8.5, 20.6
config      both parts         281      235    2,207     about 10     5.7 to 7.6
ram         below root gate    28       22     376       17.3, 27     16.7, 25.8
readout     both parts         16       15     109       7.2, 14      4.7 to 10.9
trunk, free                    14       7      3         1.0 to 1.5   2.3 to 4.6
=========== ================== ======== ====== ========= ============ ==============

2.2 What held it open
---------------------

``make gate-open`` runs ``test=workload`` on the RTL, dumps the top
level, the search and the buffer control, and counts each root gate's
open cycles in the load window by enable term
(``scripts/gate_open.py``). On the four-lane RTL and on L2 1.0's copy it
gave the figures below (30 blocks each).

======================== ================== ==================
Gate, open cycles        Four-lane RTL      L2 1.0
a block (share)
======================== ================== ==================
decision                 262.3 (100%)       515.0 (100%)
search                   261.0 (99.5%)      513.0 (99.6%)
readout                  258.0 (98.4%)      258.0 (50.1%)
RAM                      262.3 (100%)       515.0 (100%)
configuration            0                  0
control                  262.3 (100%)       515.0 (100%)
Search reads held back   0                  251 of 256
======================== ================== ==================

The search reads a block's 256 cost words from the two cost RAMs, from
the highest word down, and a cost write of the next block takes the
macro first. With two lanes a write comes every other cycle, the write
address rises while the read address falls, and after the first
collision the two stay in step: 251 of the 256 reads a block waited a
cycle, so a word reached the five-stage search every other cycle and
the search never emptied within a block. Its gate followed the stage
valids and stayed open 513 of 515 cycles. On the four-lane block the
same 256 words fill 262 cycles, so its gate is open for the words.
The decision, RAM and control gates are open in every cycle of the
window on both builds: the lanes, the cost writes and reads, and the
decoder's and buffers' queues hold them. Integration notes, section
14.3, said that these units run for every cycle of a block whatever the
lane count; that held for the decision, RAM and control gates, not for
the search.

2.3 Change
----------

``l2/energy/search_drain.patch`` opens the search gate for a word, for
a block's last word while it is in the pipeline, and for a result. The
stages then advance word by word, as at one word a cycle, and the
block's last word drains in five cycles. The bench's figures stayed
515 cycles a block, 1,045 cycles of latency and 769 cycles a 4:2:0
group, and the search gate is open 262 cycles a block (50.9%). At the
clock tree stage of a full layout of the changed RTL, ``make
cts-power`` gave 10.655 mW against 13.234 mW for L2 1.0's clock tree
stage: the tree below the search gate -0.41 mW, flip-flop clock pins
-0.64 mW, flip-flop data -0.52 mW and combinational cells -0.94 mW.
L2 1.0's clock tree stage figure lies 1.0% above its routed 13.109 mW.

3. Clock tree plan
==================

The tree builder keeps about 50 ps of its skew aim in reserve. Under
the four-lane aim of 25 ps that reserve does not fit, and the number of
buffer levels of each branch follows the placement: 1,391 buffers on L2
1.0's placement, 911 on the same netlist placed at a density of 0.66.
Cluster size, diameter, buffer and capacitance derate did not steady it.
A skew aim of 60 ps, a BUFx12 root buffer and one SLVT BUFx10 between
the clock port and the root made like trees on both placements and kept
L2 1.0's mean arrival (``scripts/tree_figures.tcl``, clock tree stage).

===================================== ============= ============= =============
Figure                                L2 1.0        Plan, L2 1.0  Plan, second
                                                    placement     placement
===================================== ============= ============= =============
Tree buffers, leaf buffers            1,391, 1,050  980, 773      1,040, 831
Registers a leaf buffer, mean         11.3          15.4          14.3
Tree buffers under load, cts-power    3.62 mW       3.22 mW       3.36 mW
Skew SS, FF                           46.7, 42.5 ps 52.6, 38.5 ps 48.0, 41.2 ps
Mean register arrival SS              282.7 ps      285.1 ps      281.0 ps
Mean register arrival FF              168.6 ps      168.9 ps      166.5 ps
Hold buffers added                    1,194         1,061         1,058
Worst hold FF                         7.2 ps        7.3 ps        6.3 ps
===================================== ============= ============= =============

The plan is kept in ``l2/tree_plan.tcl`` for the derivative's next full
layout. Release L2 1.1 keeps L2 1.0's tree (section 4).

4. Drop-in
==========

``make l2-dropin-check`` compares the LEF and the four models of a
build with L2 1.0's rebuilt views, arc by arc at every table point, and
the mean register arrival at SS and FF on both layouts with the flow's
extraction. It fails on an arc worse by more than 5 ps or a mean
arrival moved by more than 5 ps; on L2 1.0 against itself it passed with
no change, and it failed on a copy with one latest clock-to-output arc
raised by 6 ps and on one with a moved pin shape.

The first trial laid the changed RTL out anew, with a held cost write
that lets the search read at one word a cycle: 10.43 mW under load, but
1,262 findings, the mean arrival 17.9 ps later at SS and 11.5 ps at FF,
and clock-to-output arcs of the scan outputs up to 285 ps apart, since
the chain ends and the input and output registers sit and clock
elsewhere. A second full layout with the search change gave 10.51 mW.
A new layout cannot keep every arc within 5 ps, so release L2 1.1 is a
change on L2 1.0's routed layout.

On L2 1.0 the new enable was wired first into the gate itself, which
lengthened the reset's path into it in shift mode: the ``rst_n`` setup
arc rose by 22 ps. The patch written in ``l2/energy/patch.v`` keeps the
gate's NAND2 and its reset input and changes only its other input, on
four spare cells of the search (OAI22, OAI22, OAI21, NOR3), 21 nets
routed on M1 to M3. That gave 10.52 mW, 0.02 mW above the target.

Flip-flops on RVT take less energy a clock edge than on LVT (the clock
pin's table at TT 0.505 against 0.521 fJ at its smallest slew, and 0.50
against 0.57 at the fourth). ``flow/eco_finish.tcl`` swaps each LVT
flip-flop with 60 ps of setup slack at SS at its input and output and
20 ps of hold slack to the RVT cell of the same footprint, leaving those
that an input reaches or that reach an output through logic, and those
within 40 ps of the longest ``rst_n`` path in shift mode: 11,239
swapped, 197 kept next to the ports, 480 kept for slack. No cell moves.
The drop-in check passed (excerpt).

.. code-block:: text

   die SIZE 198.342 BY 129.6 in both
   pins: 183 in both, names, directions and uses identical
   pin layers identical (M4 M5 M9), pin shapes identical (217 shapes)
   Liberty func SS: latest rise +0.02 out_data[45], setup rise +0.01 out_ready
   Liberty shift SS: setup rise +0.21 rst_n
   SS      295.94    295.77    -0.17        11996          11996
   FF      175.00    174.88    -0.12        11996          11996
   DROPIN PASS

The largest change of any arc is +0.21 ps (shift-mode setup of
``rst_n`` at SS); the LEF is identical. With the sign-off extraction the
register insertion is 233.7 to 320.8 ps at SS (mean 295.56 ps) and
136.9 to 195.3 ps at FF (mean 175.13 ps), against 233.8 to 321.0 and
137.1 to 195.5 ps for L2 1.0.

5. Models
=========

``make extraction-gap`` sets the block's port slack on the views'
extraction against that on the sign-off extraction, arc by arc
(``scripts/extraction_gap.py``). On the release layout the sign-off
extraction gave at most 12.9 ps less earliest slack (``out_data[10]``,
func SS), 8.1 ps less latest slack (``out_data[3]``, shift SS), 0.8 ps
setup and 4.5 ps hold. The derivative's allowances are now 13 and 9 ps
(14 and 9 ps from run 24's 13.1 and 8.2 ps), and the model check passes
on both extractions, for the signed-off and the renamed models.

6. Power and energy
===================

The power-ratio check and the record on the routed netlists of L2 1.0
(rebuilt) and L2 1.1, in the same load window (4,052 to 20,151 ns, 30
blocks), are listed below by group (``scripts/power_compare.py``).

=========================================== ========= ========= ========
Group, load window at TT                    L2 1.0    L2 1.1    Change
=========================================== ========= ========= ========
tree below the search gate                  1.060     0.597     -0.463
tree below the other gates, trunk           2.434     2.422     -0.012
register-level clock gates                  0.158     0.139     -0.019
flip-flops, clock pins                      3.990     3.260     -0.729
flip-flops, data, outputs and leakage       1.574     0.970     -0.603
combinational cells                         3.777     2.825     -0.952
hold buffers and the rest                   0.116     0.115     -0.001
standard cells                              13.109    10.328    -2.781
=========================================== ========= ========= ========

The search change alone gave 10.517 mW; the flip-flops on RVT took
0.189 mW more. By unit (``scripts/energy_by_unit.py``), the search fell
from 4.70 to 2.61 mW and the clock tree from 3.49 to 3.02 mW. A 32x32
block takes 5.542 nJ (7.034 nJ on L2 1.0, 4.612 nJ on release 1.1) and a
4:2:0 group 8.272 nJ (10.500 and 8.119 nJ). Idle power is 0.178 mW,
1.72% of the load. The sign-off command's power check gave 50.08 mW
with the macros (52.83 mW on L2 1.0).

7. Releases 1.2, 1.3 and L2 1.0
================================

The patch finder now also takes clock gate enables, a change may carry
a patch written by hand, and the last stage of a change may swap
flip-flops; without those settings every step runs as before. In a
clean clone with these rules, ``make final`` and ``make eco-start
eco-layout eco-release`` rebuilt release 1.2 and release 1.3 with their
committed full sums. ``make l2-base-check`` holds L2 1.0's rebuild to
its sums and failed on the DEF and netlist of another layout; ``make
l2-eco-start`` holds the start of the change to them in every build.

8. Layout-rule windows
======================

The deck ran with seeds 1 to 8 on the release layout beside the sign-off
run's default, two at a time, 5 to 9 minutes each, and found no
violation. ``scripts/drc_windows.py`` counted the windows and the wire
they judged, and with ``--changed`` the windows that hold the wiring of
the change (excerpt).

.. code-block:: text

   all: 176 of 260 windows (67.7% of the die)
   layer         die um   judged um   judged    never um   never
   M2           49485.1     45878.5    92.7%      3606.6    7.3%
   M3          116186.0    109654.5    94.4%      6531.5    5.6%
   M4           67741.2     62094.3    91.7%      5646.9    8.3%
   M5           67993.8     62501.4    91.9%      5492.4    8.1%
   M6           39944.4     28217.2    70.6%     11727.2   29.4%
   M7           30428.5     28269.2    92.9%      2159.3    7.1%
   all         371779.0    336615.1    90.5%     35163.9    9.5%
   never judged: 84 of 260 windows (32.3%), 48 of them over macros; 35163.9 um of signal wire (9.5%)
   changed wiring: 21 nets, 0 removed, in 6 windows
   changed wiring: 6 of 6 windows judged

The seeds draw the same windows as on run 24's layout, so the nine runs
judged 176 windows and 90.5% of the signal wiring, with every window
that the change touches. The 84 windows never judged hold 9.5% of the
wiring: 7.3% of M2, 5.6% of M3, 8.3% of M4, 8.1% of M5, 29.4% of M6
(most of it over the SRAM macros, where 48 of them stand) and 7.1% of
M7.

9. Sign-off
===========

The sign-off figures of release L2 1.1 are listed below, beside run 24.

=================================== ========================= =========================
Figure                              Run 24 (L2 1.0)           Run 25 (L2 1.1)
=================================== ========================= =========================
Setup slack, SS                     +31.3 ps (``rst_n``)      +22.6 ps (lane 0,
                                                              ``s2_abs[9]`` to
                                                              ``s3_product_low[22]``)
Hold slack, FF                      +7.2 ps                   +11.8 ps (reset
                                                              synchronizer)
Static drop                         1.96% VDD, 1.95% VSS      1.93% VDD, 1.93% VSS
Signal wire                         371,635 um                371,779 um
Power with the macros               52.83 mW                  50.08 mW
Utilization                         56.5%                     56.5%
SLVT, RVT cells                     9.83%, 0                  9.83%, 11,239 flip-flops
Spare cells                         1,262 in 53 groups        1,262, 4 of them used
Mutants, all and control            29 of 30, 19 of 20        29 of 30, 18 of 20
Coverage, the design's own bench    99.8% lines and branches  99.8% lines and branches
=================================== ========================= =========================

The record run (excerpt):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 161 s
   PASS  slack        36 of 36 items passed, 163 s
   PASS  frozen       19 of 19 items passed, 169 s
   PASS  mutants      2 of 2 items passed, 221 s
           note: survivor 9 (all): ...drogue_rdoq.sv:90: 'rst | decision_busy' stuck at 1
           note: survivor 92 (control): ...rdoq_buffer_ctrl.sv:500: '(write_count != 4'd0) | ...' inverted
           note: survivor 108 (control): ...rdoq_region_search.sv:573: u_search.last3 stuck at 1 in 'valid3 && last3'
   PASS  ir           2 of 2 items passed, 903 s
   PASS  goals        10 of 10 items passed, 0 s
           note: nets_rerouted = 21, with no bound
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS drogue_rdoq_l2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The worst setup path at SS runs in lane 0 from ``s2_abs[9]`` to
``s3_product_low[22]`` (+22.6 ps), between two flip-flops that took RVT
cells with 60 ps of slack by the flow's extraction; the worst clocked
path of L2 1.0 had +36.7 ps. Hold is worst at FF in the reset
synchronizer (+11.8 ps). The frozen check held the pins, outline, ports,
clock tree and every shape on V3 and above to L2 1.0's; the goals admit
no added, removed or moved cell.

9.1 Own figures
---------------

The figures below come from the project's scripts on the release
build, run by ``make l2-signoff`` after the sign-off command.

=================================== ==================================================
Figure                              Release L2 1.1 (run 25)
=================================== ==================================================
Utilization of the core             56.54% (``scripts/metrics.tcl``)
Register clock arrival, SS          233.7 to 320.8 ps, mean 295.56 ps, spread 87.1 ps
                                    (``scripts/clock_figures.tcl``, sign-off extraction)
Register clock arrival, FF          136.9 to 195.3 ps, mean 175.13 ps, spread 58.4 ps
Port register skew (sign-off)       23.6 ps at SS, 19.0 ps at FF
Clock tree                          1,391 cells, 3.02 mW under load (record)
Cells by threshold                  33,153 LVT, 4,842 SLVT (9.83%), 11,239 RVT
Static drop                         1.93% VDD, 1.93% VSS
Spare cells by unit                 search 384, context 192, lane 0 and lane 1 144
                                    each, buffer 138, config 120, readout 48,
                                    decision 46, decoder 46: 1,262 in 53 groups,
                                    4 of them used (``scripts/spare_units.py``)
Lane stage paths                    63.0 and 54.4 um (``scripts/lane_stages.py``,
                                    the placement of L2 1.0)
=================================== ==================================================

10. Not checked
===============

- The flip-flop swap was judged by the flow's extraction with 60 ps of
  setup slack; the sign-off extraction gave +22.6 ps on the worst
  swapped path.
- The tree plan was judged at the clock tree stage only.
- The flip-flop swap was made on the routed layout and has no clock
  tree stage figure; its 0.189 mW were measured on the routed netlist.
- The glitch power is left out of every power figure, since the
  gate-level runs have no cell delays.
- Mutant 108 of the sign-off mutant check (``last3`` held at 1 in the
  drain term) opens the search gate more often and changes no output.
  The testbench cannot see it; ``make l2-search-gate-check`` bounds the
  gate at 52% of the load window and fails on it (99.6%).

11. Clean checkout
==================

``make signoff`` ran in a clean clone of commit b20e124, whose build
inputs are those of the release commit 5da85d9, with nothing else
running on the machine, and ended with exit 0 in 69 minutes 3 seconds.
Release 1.2 rebuilt with its committed full sums (c75d4e28... and
a0a3a098...) and ended SIGNOFF PASS, 28 passed, record 27 of 27; release
1.3 rebuilt with its full sums (f6e08341... and 1c233b13...) and ended
SIGNOFF PASS, 29 passed, record 27 of 27, eco-checks PASS; release L2
1.0 rebuilt with its full sums (c0073ec5... and 34fb888a...) as the
start of the change, and release L2 1.1 with its full sums (97e8eb39...
and acb70e6e...) ended SIGNOFF PASS, 29 passed, record 27 of 27, with
every own check and ``derivative-checks`` passed (excerpt).

.. code-block:: text

   SIGNOFF PASS drogue_rdoq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   eco-release: PASS, the rebuilt DEF and netlist of the change equal the released ones
   SIGNOFF PASS drogue_rdoq_clear_error: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   eco-checks: PASS
   eco-start: build/l2/flow/6_final.def c0073ec57bd4c7411aa630e9193ad6333b53c3df62d9f027b6355ea18239a550
   SIGNOFF PASS drogue_rdoq_l2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   eco-release: PASS, the rebuilt DEF and netlist of the change equal the released ones
   DROPIN PASS
   search-gate-check: PASS, the search gate stays within 52% and mutant 108 is caught
   derivative-checks: PASS
   real	69m3.395s

The lock step is not applicable in a clone without the locked folder
beside it; it passed in the record and release runs, and ``signoff
lock`` passes.

