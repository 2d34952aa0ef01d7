.. ----------------------------------------------------------------------------
.. 19_speed_grade_changes.rst : changes for the 1.05 GHz speed grade
.. ----------------------------------------------------------------------------

==================================================
Run 19: changes for the 1.05 GHz speed grade
==================================================

1. Aim
======

Release 1.2 runs the block at 1.05 GHz, a period of 952.4 ps, in the
outline, pins and port budgets of release 1.1, and carries spare cells
for later metal-only changes. Its targets are setup slack of at least 0
at SS in the sign-off timing, at most 35% SLVT cells, at most 64,400
placed and routed standard cells of the function with the spare cells
counted apart, and at most 19.4 mW of standard cell power under the
workload at TT, with every target of release 1.1 still met.

Run 18 recorded release 1.1 at 952.4 ps before anything was changed. Its
lanes' stage 7 held 58% of the failing endpoints and 72% of the TNS, and
the lanes, the context tracker and the search sum loop failed by 62 to
68 ps with logic depth, not wire, as the cause. This record lists the
builds that led to release 1.2, in the order in which they were made,
and what each moved. The build folders of builds 1 to 4 were not kept:
their figures are those read off the builds' reports when they were
made, and they cannot be read again. Builds 5 to 10 were made and
read for this record.

2. Builds
=========

All figures are from the flow's own reports and the project's metrics
and power-ratio checks on the routed netlist, except where the sign-off
command is named. Cells are the function's placed and routed standard
cells, without fill, tap, decap and spare cells.

=== ========================= ============ ======== ====== ===== ========= ======== ============
No. Change                    Synthesis    Routed   SLVT   Tree  Setup SS  Load     Idle
                              cells        cells    share  cells (ps)      (mW)     (mW)
=== ========================= ============ ======== ====== ===== ========= ======== ============
--  release 1.1 at 1041.6 ps  57,354       61,728   12.39% 835   +21.5 (s) 16.87    0.254
1   period 952.4 ps           60,200       66,108   13.23% 1,453 +24.1 (s) 19.652   0.3015
2   1 and the tree built with 60,200       64,779   13.75% 933   +16.0     18.96    0.267
    a load ratio of 0.8
3   1 and the tree built      60,200       n/a      n/a    1,200 +14.1     n/a      n/a
    without timing
4   1 and registers of free   60,200       n/a      n/a    n/a   n/a       n/a      n/a
    polarity in synthesis
5   2 and the spare cells     60,200       66,249   14.24% 1,270 +15.8     19.41    0.734
6   1, the spare cells and    55,631       60,246   11.39% 904   +11.7,    18.49    0.715
    stage 7 of the lanes                                         +18.4 (s)
    rewritten
7   6 with the spare flops'   55,631       stopped  -      -     -         -        -
    clocks tied low
=== ========================= ============ ======== ====== ===== ========= ======== ============

Setup marked (s) is the sign-off command's at SS; the others are the
flow's own figure on its extraction. The build of release 1.1 was made
again in a clean clone of commit d5f4ae2 for this record and gave the
same 61,728 cells, 12.39% SLVT and 835 tree cells as run 17.

Build 1 is commit e9d6fe3, the period alone. Synthesis mapped for the
shorter period with 2,846 more cells, 2,506 of them in the four lanes
(6,214 to 6,255 a lane at 1041.6 ps, 6,767 to 6,892 at 952.4 ps). The
tree grew to 1,453 cells, 1,208 of them leaf buffers, because the tree
builder split the gated branches into more leaves; the spread of the
gates and their enable slack did not explain it. The routed block met
setup with +24.1 ps in the sign-off command's timing (hold +8.9 ps,
mean clock arrival 300.8 ps at SS), but held 66,108 cells and drew
19.652 mW under the workload, above both targets.

Builds 2 to 4 were settings. A load ratio of 0.8 for the tree builder
(its aim for the clock slew rose from 32.3 to 43.1 ps at SS, against the
sign-off limit of 60 ps at TT) gave a tree of 933 cells and 64,779 cells
in all, still 379 above the target. A tree built without timing took
1,200 buffers and lost 10 ps of setup. Registers free to store their
complement in synthesis changed nothing, because the register policy
keeps every register of the RTL as it is. None of the three is used.

Build 5 added the spare cells of the specification, section 11.4, as
the stage after the scan stitch (commit 774036a). The 109 spare
flip-flops sit on the free-running clock, and the tree grew by 337
cells to reach them. Against build 2 the spare cells added 0.45 mW under
the workload and 0.47 mW in idle, nearly all of it the clock of the
spare flip-flops and their tree.

Build 6 is the change of section 3, with the spare cells and without
the tree setting of build 2 (commit 44b629c). It meets every target of
the job in the flow and the project's checks, and its sign-off run is
section 5.

Build 7 tied the clock pins of the spare flip-flops low, which would
take their clock power off the tree. The flow's constraint check stopped
the spare cell stage, since the 112 flip-flops were then unclocked
registers, and the build was not pursued. The sign-off command was not
run on it. The spare flip-flops stay on the clock.

3. Stage 7 of the lanes
=======================

Stage 7 adds the rate of each of the four context classes to the three
candidate costs, compares them and registers, for each class, which
level wins and the saving of that level, clamped to 23 bits. Run 18
found its paths 28 cells deep in the median with 7 ps of wire and two
thirds of their cells already SLVT, so only a change of the logic could
give the 68 ps that it lacked. The widths of the terms bound what the
logic must do:

- level 0 costs D + rate_zero, saturated at 2^32 - 1. Its saving is
  therefore -rate_zero, or D - (2^32 - 1) where the sum saturates,
  which lies between 1 - rate_zero and 0. Neither needs the 34-bit
  subtraction or the clamp, since rate_zero is below 2^19;
- a nonzero level wins only where its cost is below that of level 0, so
  its saving is then above -rate_zero and only the upper clamp can act;
  where it does not win, its saving is never registered;
- a nonzero level's cost is below 2^23, so it is below the cost of level
  0 whenever D is 2^24 or more, and the comparison needs only the 25-bit
  sum of D[23:0] and the rate.

``rtl/rdoq_lane.sv`` builds stage 7 from these terms. The registers take
the values of the former arithmetic for every input. The proof below
compared the former stage 7 (commit c2b30c4) with the new one, register
by register, in the open synthesis tool's equivalence commands.

.. code-block:: text

   read_slang rtl/rdoq_pkg.sv OLD/rdoq_lane_old.sv rtl/rdoq_lane.sv \
       --top rdoq_lane_old --top rdoq_lane
   proc; opt_clean
   equiv_make rdoq_lane_old rdoq_lane equiv
   hierarchy -top equiv; flatten; opt_clean
   equiv_simple -seq 1; equiv_induct; equiv_status -assert

It proved all 1,136 equivalence points in 4 s. With the comparison with
level 0 taken without the term for D of 2^24 and more, the same script
left 4 points unproven and failed. With the ``+ 1`` of the saturated
saving of level 0 left out, it still passed: in every state that the
registers of stages 5 and 6 can hold, level 0 is chosen only where its
cost does not saturate, so that form is equivalent too, and the proof
shows it.

Synthesis at 952.4 ps then gave 55,631 cells in place of 60,200, each
lane 5,654 to 5,793 instead of 6,767 to 6,892, below release 1.1's
57,354 at 1041.6 ps.

4. Slack at placement
=====================

The record of run 18 (``make timing-record``) was taken of the placed
databases of builds 5 and 6 at 952.4 ps, with ideal clocks and wires
estimated from placement. Both have the spare cells; build 5 has the
former stage 7. The setup endpoints below 100 ps by class are listed
below, with the worst slack and the TNS in ps.

======================= =========================== ===========================
Class                   Build 5, former stage 7     Build 6, new stage 7
----------------------- --------------------------- ---------------------------
\                       Below  Failing Worst  TNS   Below  Failing Worst  TNS
======================= =========================== ===========================
Lane rate               369    0       +8.1   0     368    0       +12.0  0
Lane distortion         124    13      -48.9  -336  141    14      -41.8  -324
Lane quantizer          140    2       -40.1  -50   155    3       -24.6  -44
Context rate tables     116    0       +12.2  0     122    1       -2.1   -2
Search sum loop         107    0       +14.1  0     97     1       -0.2   0
Search reduction        23     0       +31.9  0     26     0       +9.7   0
Search operands         56     0       +30.0  0     60     0       +27.7  0
Ports                   75     0       +48.5  0     76     0       +29.2  0
All                     1,045  15      -48.9  -386  1,080  19      -41.8  -370
======================= =========================== ===========================

The change moves the lane rate class, whose worst slack at placement
rose from +8.1 to +12.0 ps with 4,569 fewer cells in synthesis, and it
leaves the other classes as the synthesis of the smaller netlist drew
them; the repair of the clock tree stage closes them. The lanes' SLVT
share at placement fell from 15.8 to 18.3% to 7.4 to 8.9%.

5. Builds 6 to 10
=================

Build 6 passed the sign-off command in full (SIGNOFF PASS, 28 checks,
setup +18.4 ps at SS, hold +8.3 ps at FF), the own checks of ``make
signoff``, the models against the sign-off timing and the proof of the
routed netlist. Two findings on it and on the builds that followed led
to three more changes of the flow. Each changes only the repair of the
layout after the clock tree, and the last build is the layout of
release 1.2.

=== ========= ============================================ ============================================
No. Commit    Change                                       Finding on the build
=== ========= ============================================ ============================================
6   44b629c   stage 7 of the lanes, spare cells            ``make scan-enable-timing`` failed: scan_en
                                                           hold -0.8 ps at SS at the SE pin of lane 1
                                                           ``s6_cost_upper[13]``, +2.1 ps at FF
8   12ff935   scan_en free in the repair of the shift      scan_en hold +62.3 ps at SS and +37.7 ps at
              scenes, taken to change 20 ps early          FF; sign-off hold +5.0 ps, on ``rst_n`` into
                                                           the synchroniser in shift mode at SS, where
                                                           the widened shift model read -4.8 ps
9   9d3d5ad   rst_n with the same margin                   ``rst_n`` shift hold 44.2 ps at SS in the
                                                           block's timing; the functional model read
                                                           -1.1 ps for ``in_valid`` hold at FF
10  61726a0   every timed input with the same margin       every input hold arc of the models at 21.4
                                                           ps or more at FF
=== ========= ============================================ ============================================

The builds were made in that order. Build 9 was taken to the views and
the models' check on the flow's extraction, and its sign-off run was
stopped once the model of ``in_valid`` read below zero.

Both of the flow's constraint sets hold ``scan_en`` by case analysis, as
the sign-off command's modes do, so no repair had seen its hold into the
SE pins, which the interface's minimum input delay of 0 asks for. The
scan enable check had found 23.5 ps there on the layout of release 1.1,
where no repair aimed at it either. The repair's estimate read that hold
11 ps better than the sign-off extraction, hence the margin of 20 ps.
The Liberty models widen every input hold arc by the derived margin of
the Drogue-RDOQ integration notes, section 9.3, so an input with less
than about 10 ps of hold in the block's own timing reads a miss at the
encoder's top. With the common repair margin of 6 ps that happened on
two builds in a row, each on another port, so the margin of 20 ps now
holds at every timed input in both modes.

6. Release layout
=================

Build 10 is commit 61726a0. Its sign-off run with ``--record`` wrote
``runs/signoff.csv`` (commit 9626948, the release commit), and the clean
checkout of run 20 gave the same routed DEF and netlist. The builds with
the spare cells compare as below. Setup and hold are the sign-off
command's; the other figures are those of the project's checks.

=========================== =========== =========== ============
Figure                      Build 6     Build 8     Build 10
=========================== =========== =========== ============
Setup, SS                   +18.4 ps    +24.2 ps    +32.2 ps
Hold, worst                 +8.3 ps FF  +5.0 ps SS  +9.1 ps FF
                                        shift
Cells of the function       60,246      60,330      60,482
SLVT share                  11.39%      10.16%      11.80%
Clock tree cells            904         904         904
Hold buffers                n/a         1,184       1,321
Workload power, TT          18.49 mW    18.50 mW    18.66 mW
Idle power, TT              0.715 mW    0.710 mW    0.735 mW
``scan_en`` hold, SS and FF -0.8 and    +62.3 and   +63.7 and
                            +2.1 ps     +37.7 ps    +37.9 ps
Model ``rst_n`` hold, shift 22.2 and    -4.8 and    34.2 and
SS and FF                   13.2 ps     2.9 ps      21.4 ps
Model ``in_valid`` hold, FF 11.4 ps     14.3 ps     40.2 ps
=========================== =========== =========== ============

The setup slack of build 10 is set by the ``rst_n`` bound of 1 ns, which
the hold buffers of shift mode lengthen; its worst clocked path has
+43.1 ps. The margin of 20 ps at the inputs cost 137 hold buffers and
152 cells against build 8, and 0.16 mW under the workload.
