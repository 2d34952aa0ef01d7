.. ----------------------------------------------------------------------------
.. 18_speed_grade_record.rst : setup slack of release 1.1 at 952.4 ps by class
.. ----------------------------------------------------------------------------

==========================================================
Run 18: timing record of release 1.1 at 952.4 ps
==========================================================

1. Build and commands
=====================

The faster speed grade runs the block at 1.05 GHz, a period of 952.4 ps,
which is 89.2 ps shorter than the 1041.6 ps at which release 1.1 was
signed off. This record shows where the setup slack of that release goes
at the new period, before anything is changed.

Release 1.1 is commit d5f4ae2, and its layout is the one signed off in
run 17. The build of that run was read in place and not rebuilt. Two of
its databases were timed: the routed database ``flow/6_final.odb`` with
the sign-off command's own SS extraction, and the placed database
``flow/4_detail_place.odb`` before the clock tree, with wires estimated
from placement and ideal clocks as the flow times that stage. The RTL
and flow settings of the working tree are those of d5f4ae2, and its
functional constraints set the period of 952.4 ps.

Two scripts make the record, and ``make timing-record`` runs them.
``scripts/timing_record.tcl`` times one database at SS alone (the SS
libraries and the macro views, one corner in one session, as the
sign-off command times it), with the functional constraints. It writes
a TSV with one line for each setup endpoint below a bound (100 ps by
default), giving the worst path to it: start point, logic depth, cell
and wire delay, the pin and wire load that the path drives, the launch
and capture clock arrivals, the common path credit and the SLVT cells by
unit. The SLVT share of every unit follows. ``scripts/timing_classes.py``
sorts the endpoints into the path classes of section 3 by their start and
end registers and prints the tables of this record. The commands below
were run, with ``REL`` standing for the folder of the run 17 build.

.. code-block:: text

   make -n timing-record TIMING_DB=$REL/flow/6_final.odb \
       TIMING_SPEF=$REL/signoff/drogue_rdoq/parasitics/SS.spef
   make timing-record (the same variables)
   make timing-record TIMING_DB=$REL/flow/4_detail_place.odb TIMING_SPEF=
   TIMING_DB=$REL/signoff/drogue_rdoq/layout/final.odb \
       TIMING_SPEF=$REL/signoff/drogue_rdoq/parasitics/SS.spef \
       TIMING_TSV=build/checks/timing/final.tsv \
       openroad -threads 3 -no_splash -exit scripts/timing_record.tcl

The runs and their results are listed below.

=================================== ========= ==================================================
Command                             Time      Result
=================================== ========= ==================================================
``make -n timing-record ...``       1 s       the tool version check and the two record steps,
                                              nothing of synthesis or layout
``make timing-record``, routed      6.4 s     6_final.tsv and 6_final.txt in
                                              build/checks/timing
``make timing-record``, placed      3.6 s     4_detail_place.tsv and 4_detail_place.txt
``openroad ... timing_record.tcl``  140 s     final.tsv of the sign-off export, compared in
                                              section 2
``timing_classes.py``               0.2 s     on the routed TSV cut at 200,000 bytes: exit 1,
                                              "line 770: the line has no end"
``timing_classes.py``               0.2 s     on its first 700 lines: exit 1, "no end line,
                                              so the record is cut short"
``timing_classes.py``               0.2 s     with a slack of "abc": exit 1, "slack_ps is
                                              'abc', not a number"
``make timing-record``, bound       5.5 s     ``TIMING_BOUND_PS=-1000``: exit 2, "no setup
                                              endpoint has less than -1000 ps of slack"
``make timing-record``, wrong SPEF  2.2 s     routed SPEF on the placed database: exit 2 on
                                              the reader's warnings (STA-1647)
``make timing-record``, no database 1.1 s     exit 2, "6_final.db is missing"
=================================== ========= ==================================================

2. Agreement with the sign-off figures
======================================

At 1041.6 ps the sign-off command gave a worst setup slack of +21.5 ps
(21.495 ps) at SS. Every clocked setup check of the block is a
single-cycle check on the one clock, so each of its endpoint slacks moves
by exactly 89.2 ps at 952.4 ps, and only the 1 ns bound of ``rst_n``
stays where it is. The endpoint slacks that the sign-off command wrote
for the functional mode at SS were moved in that way and compared with
the record. The record's script was also run in OpenROAD on the sign-off
command's own export of the routed layout, with the same SPEF.

The figures at 952.4 ps are compared below.

=============================================== ======== ======== =========== ==========
Source                                          Worst    Failing  TNS         Below
                                                ps                ps          100 ps
=============================================== ======== ======== =========== ==========
Sign-off endpoint slacks, moved by 89.2 ps      -67.70   625      -22,888.6   1,432
Record, ``make timing-record`` (router)         -67.98   631      -23,989.7   1,447
Record script in OpenROAD, sign-off export      -67.71   625      -22,888.6   1,432
=============================================== ======== ======== =========== ==========

All three put the worst slack on the same endpoint, lane 1
``s6_cost_lower[19]`` from ``s5_lambda[3]``. The record made with the
router's timer is 0.28 ps below the expected -67.7 ps there. Over its
1,447 endpoints it is a median 0.48 ps below the sign-off figure, 5% of
them by more than 9.0 ps and at most by 15.08 ps (search
``u_scan_order.lane[1][1]``). The clock arrivals agree to 0.01 ps in the
median, and the difference lies in the cell delays, 849.1 ps against
834.1 ps in OpenROAD on that path. In OpenROAD the script gives every one of the
1,432 endpoints within 0.01 ps of the moved sign-off slack. The common
path credit, which the script derives from the required time, equals the
router's own figure on all 1,445 clocked endpoints of the routed record.
The router's timer is therefore slightly pessimistic, by 4.8% of TNS.
The failing counts of the classes differ by at most 3 endpoints between
the two timers, and the worst endpoints are the same.

3. Slack by class and unit
==========================

A path belongs to the first class in the order below whose rule it
meets. The lane stages are those of ``rdoq_lane.sv``, and the search
registers those of ``rdoq_region_search.sv``.

============================ ==========================================================
Class                        Rule
============================ ==========================================================
Clock gate enable            ends on the enable pin of a root, table or inferred gate
Scan input                   ends on the SI pin of a scan flip-flop
Ports                        starts at an input or ends at an output port
Cost SRAM                    starts or ends in ``u_cost_ram0`` or ``u_cost_ram1``
Level SRAM                   starts or ends in ``u_level_ram0`` to ``u_level_ram2``
Configuration broadcast      starts in ``u_config`` and ends outside it
Lane rate                    ends in lane stage 7 (rates added, costs compared, saving
                             selected and clamped), or starts there and ends outside
Lane distortion              ends in lane stages 5 and 6 (squares, ceilings, Exp-Golomb
                             terms and cost adders)
Lane quantizer               ends in lane stages 1 to 4 (weight select, scale, partial
                             products, shift and clamp)
Context rate tables          ends in ``u_context`` (bin rates, lambda products, rate sets
                             and the lanes' rate copies)
Search sum loop              ends in ``sum3``, ``column3`` or the row and column banks
Search best loop             ends in ``best_key``, ``best_x`` or the result registers
Search reduction             ends in ``key4``, ``x4``, ``key5`` or ``x5``
Search operands              ends elsewhere in the search (pre-adds, selects, bound
                             costs, scan order)
Other                        everything else
============================ ==========================================================

The routed and placed records are compared by class below. The counts
are of endpoints below 100 ps, and TNS is in ns.

======================= ======= ======= ======== ======= ======= ======= ======== =======
Class                   Routed                           Placed
----------------------- -------------------------------- --------------------------------
\                       Below   Failing Worst ps TNS     Below   Failing Worst ps TNS
======================= ======= ======= ======== ======= ======= ======= ======== =======
Lane rate               386     366     -67.97   -17.29  388     368     -85.87   -17.96
Lane quantizer          211     96      -67.61   -2.26   227     97      -89.84   -2.83
Lane distortion         139     61      -67.98   -1.86   150     78      -73.51   -2.30
Search sum loop         133     46      -62.03   -1.27   130     38      -42.14   -0.66
Context rate tables     170     30      -67.50   -1.06   240     45      -69.78   -1.02
Search operands         97      7       -31.86   -0.13   96      11      -31.17   -0.16
Search reduction        155     23      -10.14   -0.10   161     0       +5.51    0
Other                   60      2       -8.04    -0.01   86      21      -59.82   -0.44
Ports                   82      0       +10.19   0       73      0       +38.77   0
Clock gate enable       14      0       +40.04   0       0
Search best loop        0                                10      0       +44.61   0
All                     1,447   631     -67.98   -23.99  1,561   658     -89.84   -25.37
======================= ======= ======= ======== ======= ======= ======= ======== =======

No path into or out of the SRAMs, from the configuration store or into
an SI pin has less than 100 ps of slack in either record. The other
class holds the buffer control's ``result_count`` and ``level_pending``
in the routed record, and in the placed record also its
``search_address`` and ``search_next_base`` and the scan order units of
the decision stage and the readout.

By capturing unit the records give the figures below.

======================= ======= ======= ======== ======= ======= ======= ======== =======
Unit                    Routed                           Placed
----------------------- -------------------------------- --------------------------------
\                       Below   Failing Worst ps TNS     Below   Failing Worst ps TNS
======================= ======= ======= ======== ======= ======= ======= ======== =======
Lane 0                  186     137     -66.81   -5.51   194     152     -60.39   -4.78
Lane 1                  184     124     -67.98   -5.10   188     135     -89.84   -5.51
Lane 2                  184     133     -67.97   -5.35   190     131     -85.87   -6.93
Lane 3                  182     129     -67.25   -5.46   193     125     -73.13   -5.87
Search                  385     76      -62.03   -1.50   397     49      -42.14   -0.81
Context tracker         170     30      -67.50   -1.06   240     45      -69.78   -1.02
Buffer control          23      2       -8.04    -0.01   35      13      -59.82   -0.36
Decision, own logic     18      0       +15.17   0       20      4       -17.53   -0.06
Readout                 111     0       +7.41    0       93      4       -10.93   -0.03
Others                  4       0       +40.04   0       11      0       +52.75   0
======================= ======= ======= ======== ======= ======= ======= ======== =======

The lanes capture 523 of the 631 failing endpoints of the routed record
and 89% of its TNS, evenly over the four. All 366 failing lane rate
endpoints are bits of ``s7_saving``. Their worst paths start at the level
flags ``s6_upper_one`` (154) and ``s6_upper_two`` (106), at the rate
copies of the context tracker (95) and at ``s6_dist_zero`` (11).

4. Worst paths
==============

The worst path of each class in the routed record is listed below. All
times are in ps. Cell delay includes the launch arc of the start
register, which is also given alone. Load is the wire share of the
capacitance that the path drives. Skew is the capture clock arrival less
the launch clock arrival, CRPR is the common path credit, and net is
their sum.

===================== ====== ===== ===== ===== ===== ===== ==== ====== ===== ======
Class                 Slack  Depth Cell  Arc   Wire  Load  SLVT Skew   CRPR  Net
===================== ====== ===== ===== ===== ===== ===== ==== ====== ===== ======
Lane rate             -68.0  32    945.5 85.0  5.7   14%   28   -49.3  29.3  -20.0
Lane distortion       -68.0  28    960.5 109.7 2.7   7%    13   -47.0  38.8  -8.2
Lane quantizer        -67.6  28    953.1 64.9  3.9   7%    20   -44.9  38.9  -5.9
Context rate tables   -67.5  26    948.3 70.3  4.8   8%    14   -47.8  37.8  -10.0
Search sum loop       -62.0  23    927.9 85.5  10.2  20%   10   -45.0  25.6  -19.4
Search operands       -31.9  19    906.5 127.1 3.1   9%    8    -46.6  25.6  -21.0
Search reduction      -10.1  25    885.2 88.7  4.9   17%   18   -43.5  25.6  -17.9
Other                 -8.0   19    877.0 99.2  5.2   22%   5    -47.7  24.1  -23.6
Ports                 +10.2  9     307.6 0     11.0  30%   6    n/a    n/a   n/a
Clock gate enable     +40.0  3     130.2 0     18.3  93%   2    n/a    n/a   n/a
===================== ====== ===== ===== ===== ===== ===== ==== ====== ===== ======

These paths run as follows.

===================== =========================================================================
Class                 Start and end
===================== =========================================================================
Lane rate             lane 2 ``s6_dist_zero[0]`` to ``s7_saving[44]``
Lane distortion       lane 1 ``s5_lambda[3]`` to ``s6_cost_lower[19]``
Lane quantizer        lane 1 ``s2_scale[2]`` to ``s3_product_low[22]``
Context rate tables   ``u_context.table_rate[34]`` to ``u_context.product[75]``
Search sum loop       ``column_read_select2[10]`` to ``sum3[56]``
Search operands       ``bound_bits2[15]`` to ``bound_cost3[83]``
Search reduction      ``sum3[99]`` to ``key4[76]``
Other                 ``u_buffer_ctrl.result_head[3]`` to ``u_buffer_ctrl.result_count[5]``
Ports                 ``out_ready`` to ``u_readout.out_data[33]``, capture at 265.1 ps
Clock gate enable     ``in_valid`` to the enable of ``u_gate_control``, capture at 51.9 ps
===================== =========================================================================

The failing paths of each class have the medians below. The SLVT share
is that of all cells on the failing paths of the class, and net clock is
the mean of skew and CRPR together.

===================== ======= ===== ======== ======== ===== ======== =========
Class                 Failing Depth Cell ps  Wire ps  Load  SLVT     Net clock
===================== ======= ===== ======== ======== ===== ======== =========
Lane rate             366     28    923.6    7.1      14%   68%      -17.0
Lane quantizer        96      25    902.5    3.9      9%    68%      -12.8
Lane distortion       61      23    911.5    4.0      11%   47%      -13.1
Search sum loop       46      23    898.2    7.1      22%   44%      -18.7
Context rate tables   30      22    914.5    4.4      9%    47%      -17.7
Search reduction      23      25    872.2    15.8     15%   83%      -16.6
Search operands       7       23    892.2    10.0     17%   45%      -17.9
===================== ======= ===== ======== ======== ===== ======== =========

The placed record times ideal clocks, so it has no skew. Its worst paths
are lane 1 ``s3_product_low[8]`` to ``s4_p8[1]`` (-89.8 ps, depth 30,
18.6 ps of wire, 27% wire load), lane 2 ``s6_cost_lower[5]`` to
``s7_saving[7]`` (-85.9 ps, depth 27) and the buffer control's
``desc_head[1]`` to ``search_address[7]`` (-59.8 ps, depth 19, 42.9 ps of
wire and 41% wire load). The search best loop, ``key5`` to ``result_x``,
has +44.6 ps there at depth 23, and it has more than 100 ps in the routed
record.

5. SLVT share by unit
=====================

SLVT cells are counted against all standard cells of each unit, without
fill, decap, tap and end cells, as below.

======================= ======= ======= ======== ======= ======= ========
Unit                    Routed                   Placed
----------------------- ------------------------ ------------------------
\                       Cells   SLVT    Share    Cells   SLVT    Share
======================= ======= ======= ======== ======= ======= ========
Lanes 0 to 3            24,680  4,480   18.2%    24,702  6,359   25.7%
Search, own logic       9,359   778     8.3%     9,366   1,130   12.1%
Context tracker         7,768   481     6.2%     7,771   564     7.3%
Buffer control          3,161   82      2.6%     3,161   112     3.5%
Timing repair           2,864   1,538   53.7%    2,766   2,643   95.6%
Search banks            2,787   3       0.1%     2,787   51      1.8%
Configuration store     2,387   0       0%       2,387   6       0.3%
Decision, own logic     1,954   32      1.6%     1,954   41      2.1%
Readout                 1,718   40      2.3%     1,722   110     6.4%
Decoder                 1,662   26      1.6%     1,665   36      2.2%
Hold buffers            1,194   0       0%       0
Clock tree              835     0       0%       0
Top level, synthesis    733     184     25.1%    735     240     32.7%
Port buffers            178     1       0.6%     178     178     100%
Others                  448     4       0.9%     449     4       0.9%
All                     61,728  7,649   12.4%    59,643  11,474  19.2%
======================= ======= ======= ======== ======= ======= ========

The four lanes lie between 17.6% and 18.9% in the routed record. The
routed share equals the 12.39% of the metrics check in run 17. The
routed layout holds 3,825 SLVT cells fewer than the placed database. The
stage logs of the build give 12.7% already after the clock tree stage,
whose repair sizes every cell for slack and area at 1041.6 ps, so most
of them were traded back there once the block met its period.

6. What limits the block
========================

Five classes fail by 62 to 68 ps, so no single path sets the shortfall.
Wire delay is 3 to 10 ps on the worst paths of the logic classes, and
wire is 7% to 22% of the load that they drive. Depth and cell delay
dominate everywhere, and the clock tree costs 6 to 24 ps on the worst
path of each class on top of that. The classes need the following.

6.1 Lane stage 7, the rate path
-------------------------------

This class is 58% of the failing endpoints and 72% of TNS. Its paths are
28 cells deep in the median, with 7 ps of wire and two thirds of the
cells already SLVT, so neither placement nor threshold voltage can give
68 ps. It needs logic restructuring or a pipeline split. Stage 7 adds
the rate of each context class to the candidate costs, compares the
three costs, and then selects and clamps the saving, in one cycle from
the level flags and ``s6_dist_zero``. The candidates are listed below.

- The clamp of the saving moved behind the selection by context class
  in stage 8, whose paths into the decision stage's result word have
  more than 100 ps of slack. This costs no latency but 11 more bits in
  each of the four saving registers of a lane.
- A split of stage 7 into costs and comparisons in one cycle and the
  saving's selection and clamp in the next. This adds one cycle of
  latency, against the 23 cycles of margin that run 17 measured (537 of
  560).
- Savings formed from differences prepared in stage 6, so that stage 7
  subtracts only the rate. This adds a subtraction to stage 6, whose
  paths fail as well.

6.2 Lane stages 2 to 6 and the context products
-----------------------------------------------

The quantizer, distortion and context classes fail by up to 68 ps at
depths of 22 to 28 with little wire. They are multiplier paths: the
scale (``s1_weight`` to ``s2_scale``), the partial products and their
sum with the shift and clamp (``s3_product_low`` to ``s4_p8``), the
saturating square (``s4_p8`` to ``s5_dist_zero``), the Exp-Golomb term
(``s5_lambda`` to ``s6_cost_*``) and the lambda products of the context
tracker (``table_rate`` to ``product``). They need restructuring or a
rebalanced pipeline. The candidates are listed below.

- The square split over stages 5 and 6. Stage 6 only copies
  ``s5_dist_zero`` into ``s6_dist_zero`` now, so the split costs no
  latency.
- The Exp-Golomb term taken from lambda multiples formed once a block,
  since lambda is constant over a block, instead of a multiplier in each
  lane. The bound cost product of the search (section 6.3) can use the
  same multiples.
- One more formation step for the context products. The rate set is then
  complete a cycle later, which may lengthen the header wait of the
  decision stage by a cycle a block, against the 9 cycles of throughput
  margin that run 17 measured (263 of 272).

The distortion and context paths are 47% SLVT, so a threshold voltage
swap can add some picoseconds there.

6.3 Search sum loop
-------------------

The row and column sums fail by up to 62 ps at depth 23, with the
highest wire share of the logic classes (22%) and a clock penalty of
19 ps on average. The path runs from the one-hot bank read
selects through the bank read and the four-operand add of 33 bits back
into ``sum3`` and ``column3``. Because it is a loop, a pipeline split
changes the bypass scheme, so the candidates are a carry-save form of
the four-operand add and placement that keeps the banks beside the
adders. The search operands (the bound cost product, -31.9 ps) and the
reduction (-10.1 ps) are smaller, and the bound cost product can move
to stage 1 or use the lambda multiples of section 6.2.

6.4 Clock tree
--------------

On the failing routed paths the capture clock arrives 41 to 56 ps before
the launch clock. The common path credit returns 24 to 46 ps of that,
and up to 29 ps are lost per path, 13 to 19 ps on average by class. The
loss is the true skew together with what the 5% late and early derates
make of the branches below the last buffer that launch and capture
share, about a tenth of their length. The mean clock arrival is 285 ps
(run 17). A tree with less insertion delay or a longer common trunk
reduces the loss for every class. The lane stage 7 registers are
candidates for useful skew, since the stage 8 paths that they launch
into the decision stage's result word have more than 100 ps of slack. The buffer control's two
failing endpoints (-8.0 and -4.9 ps) and the search reduction lose more
to the clock than they miss by.

6.5 Placement and the paths that pass
-------------------------------------

Only the buffer control showed a wire-limited path, 42.9 ps of wire on
``desc_head`` to ``search_address`` in the placed record, which the later
repair closed. The ports (+10.2 ps, ``out_ready`` to ``out_data``) and
the clock gate enables (+40.0 ps) pass, but their budgets are fixed in
ps in the constraints, so the port paths lost the whole 89.2 ps and are
the next to watch. The SLVT share of 12.4% is far below the 35% limit of
the metrics check, and the flow gave up a third of its SLVT cells at
1041.6 ps, so a layout run at 952.4 ps is likely to keep more of them.
The power of more SLVT cells was not measured.

7. Not checked
==============

Only setup in the functional mode at SS was recorded. Hold, the shift
mode and the FF corner were not timed at 952.4 ps. Every endpoint is
represented by its worst path alone, so other failing paths to it are
not counted. Delays that a wire load adds to its driving cell are counted
as cell delay, and the load share stands in for them. Depth counts
buffers and inverters. Cells at the top level that synthesis named
without a module path are counted as their own unit, not as the unit
they serve. The flow's own extraction of the routed layout
(``flow/6_final.spef``) gives -74.94 ps, 699 failing endpoints and
-28,561.9 ps of TNS, 7 ps below the sign-off extraction, and was not
used. No RTL, constraint or layout was changed, and no candidate of
section 6 was tried.
