.. ----------------------------------------------------------------------------
.. 15_power_area_record.rst : cells and power of release 1.0.1 by cause
.. ----------------------------------------------------------------------------

==================================================
Run 15: power and area record of release 1.0.1
==================================================

1. Build and commands
=====================

Release 1.0.1 is commit 293b45c, and its layout is the one signed off in
run 14. The record was made on the build of that run, which was read in
place and not rebuilt: the routed netlist, DEF and SPEF of ``flow/6_final``
and the pin activity of the power-ratio check (``load_pins.saif`` and
``idle_pins.saif``, gate-level runs of test=workload and test=idle on the
routed netlist). The RTL, constraints and flow settings of the working
tree are those of 293b45c, since only documents changed after it.

Three scripts make the record, and ``make record`` runs them.
``scripts/cell_record.py`` reads the netlist with the typical Liberty
files of the flow settings and the DEF. ``scripts/power_groups.tcl``
times the layout at TT as the power-ratio check does, with the same
libraries, constraints, SPEF and activity, and sums the power of every
instance by group, unit and clock branch. ``scripts/stage_toggles.py``
counts the register toggles of the lanes and the search by the valid
bit of their stage, from a run of the RTL with the same testbench and
window (``scripts/stage_window.sv``). The commands below were run, with
``REL`` standing for the folder of the run 14 build.

.. code-block:: text

   make -n record CHECKS_NETLIST=$REL/flow/6_final.v CHECKS_DEF=$REL/flow/6_final.def \
       CHECKS_SPEF=$REL/flow/6_final.spef CHECKS_IDLE_SAIF=$REL/checks/power/idle_pins.saif \
       CHECKS_LOAD_SAIF=$REL/checks/power/load_pins.saif CHECKS_POWER_LOG=$REL/checks/power/power.log
   make record (the same variables)

The runs and their results are listed below.

============================ ========== ==================================================
Command                      Time       Result
============================ ========== ==================================================
``make -n record ...``       1 s        the tool version check and the record steps,
                                        nothing of synthesis, layout or the netlist
                                        simulations
``make record ...``          1 min 17 s cells.txt, power.txt, stages.txt and
                                        hold_buffers.txt in build/checks/record
``cell_record.py``           22 s       on the netlist cut at 12 MB: exit 1, "expected
                                        '.', at the end of the file"
``power_groups.tcl``         19 s       against a power log with 21.40 mW in place of
                                        20.98 mW: exit 1, "load window differs ... by more
                                        than 0.1%" (1.959% apart)
``stage_toggles.py``         3 s        on the VCD cut at 20 MB: exit 1, "cannot read the
                                        VCD line 'b10'"
============================ ========== ==================================================

The group sums equal the figures of the power-ratio log, as the lines of
``power.txt`` below show.

.. code-block:: text

   idle window: groups 0.2483 mW, power-ratio log 0.2483 mW, 0.006% apart
   load window: groups 20.9807 mW, power-ratio log 20.9807 mW, 0.000% apart

2. Cells
========

The routed netlist holds 71,581 standard cells (fill, decap and tap
cells and the five SRAM macros left out) with 11,275 um2 of Liberty
area. The largest families are listed below.

=================== ======== ====== ==========================================
Family              Cells    Share  Main cell
=================== ======== ====== ==========================================
INV                 14,375   20.1%  INVx1, 10,411 LVT and 2,316 SLVT
SDFH                13,358   18.7%  SDFHx1, 13,197
AO32                7,470    10.4%  AO32x1, 7,166 LVT
FA                  3,956    5.5%   FAx1
BUF                 3,543    4.9%   BUFx2, 1,823 LVT
OR2, AND2           5,608    7.8%
ICG                 839      1.2%   ICGx4, 484
Other 36 families   22,432   31.3%
=================== ======== ====== ==========================================

The cells are counted by unit below. Cells at the top level are grouped
by the names that the flow gives them. The other cells are the scan
order units of the decision stage and the search, the SRAM wrappers, the
port buffers, the reset synchroniser and the root gates.

========================== ======== ====== ======= ======= ======= =========
Unit                       Cells    Share  Flops   Gates   INV     Area um2
========================== ======== ====== ======= ======= ======= =========
Lanes 0 to 3               28,161   39.3%  2,000   0       5,740   3,615.0
Search, own logic          9,305    13.0%  1,211   15      1,536   1,403.3
Context tracker            8,186    11.4%  2,202   143     1,104   1,508.8
Configuration store        5,829    8.1%   2,192   0       1,252   1,130.5
Buffer control             3,376    4.7%   1,927   243     222     909.7
Search banks               3,105    4.3%   1,952   288     188     889.8
Timing repair (rebuffer)   2,844    4.0%   0       0       2,079   190.8
Hold buffers               2,047    2.9%   0       0       0       163.9
Top level from synthesis   1,733    2.4%   0       0       1,376   107.4
Decoder                    1,624    2.3%   534     58      189     334.5
Decision, own logic        1,590    2.2%   387     44      254     279.9
Readout                    1,707    2.4%   486     42      266     319.3
Clock tree                 551      0.8%   0       0       0       147.0
Others                     1,523    2.1%   469     6       169     274.7
All                        71,581   100%   13,360  839     14,375  11,274.6
========================== ======== ====== ======= ======= ======= =========

3. Power
========

The standard cell power of the load window is 20.98 mW at TT, as the
power-ratio check gives it, and the SRAM macros add 13.61 mW. It splits
into the groups below.

=================================== ========= ========= ======= ======= ====== =======
Group                               Internal  Switching Leakage Load    Share  Idle
=================================== ========= ========= ======= ======= ====== =======
Clock tree buffers                  2.8466    3.3772    0.0025  6.2263  29.7%  0.0568
Flip-flops                          8.0142    0.6543    0.0369  8.7055  41.5%  0.0419
Clock gates                         0.4938    0.2231    0.0034  0.7202  3.4%   0.0055
Hold buffers                        0.0875    0.0208    0.0026  0.1109  0.5%   0.0032
Other combinational cells           2.0320    3.0695    0.1150  5.2165  24.9%  0.1396
Clock port net                                0.0013            0.0013  0.0%   0.0013
Standard cells                                                  20.9807 100%   0.2483
=================================== ========= ========= ======= ======= ====== =======

All figures are in mW. Each branch of the clock tree, named by its root
gate, takes the power below in the load window. The flip-flop column
holds their whole power, of which their internal power is given apart.

================ ======== ======== ======= ======= ======= ========= =======
Branch           Buffers  Tree mW  Gates   Gates   Flops   Flops mW  Sum mW
                                           mW              (intern.)
================ ======== ======== ======= ======= ======= ========= =======
u_gate_decision  241      3.013    187     0.195   4,634   4.475     7.683
                                                           (4.278)
u_gate_search    78       1.400    303     0.309   3,208   2.772     4.481
                                                           (2.387)
u_gate_control   109      1.366    341     0.200   2,844   0.764     2.330
                                                           (0.717)
u_gate_ram       26       0.321    0       0       376     0.549     0.870
u_gate_readout   11       0.073    2       0.001   103     0.136     0.210
u_gate_config    77       0.001    0       0       2,192   0.006     0.007
free-running     9        0.052    6       0.016   3       0.004     0.071
================ ======== ======== ======= ======= ======= ========= =======

By unit the load window power is as follows.

========================== ======== ======= ======= ========= ======= ======
Unit                       Flops    Gates   Logic   Switching Total   Share
========================== ======== ======= ======= ========= ======= ======
Lanes 0 to 3               2.716    0       1.977   1.210     4.694   22.4%
Search, own logic          1.994    0.031   1.783   1.320     3.808   18.1%
Context tracker            1.255    0.055   0.030   0.017     1.339   6.4%
Search banks               0.704    0.278   0.334   0.345     1.316   6.3%
Decision, own logic        0.422    0.140   0.043   0.137     0.606   2.9%
Decoder                    0.368    0.095   0.088   0.119     0.551   2.6%
Timing repair (rebuffer)   0        0       0.510   0.424     0.510   2.4%
Buffer control             0.279    0.091   0.019   0.019     0.389   1.9%
Readout                    0.253    0.015   0.115   0.076     0.383   1.8%
SRAM wrappers              0.549    0       0.048   0.079     0.597   2.8%
Scan order units           0.156    0       0.150   0.093     0.306   1.5%
Top-level logic and ports  0        0       0.118   0.099     0.118   0.6%
========================== ======== ======= ======= ========= ======= ======

Switching is the net switching power of the unit's cells, which the
other columns include. The clock tree (6.226 mW), the hold buffers
(0.111 mW), the root gates (0.016 mW) and the reset synchroniser
(0.004 mW) make up the rest. The configuration store takes 0.009 mW,
since its root gate is closed in both windows. In the idle window 56% of
the 0.248 mW is leakage of the combinational cells and 23% is the clock
tree, nearly all of it the buffers above the root gates.

4. Inversions on flip-flop outputs
==================================

The scan flip-flops of the kit have a QN output only. 5,203 of the
14,375 inverters read a flip-flop QN directly, 2,115 read a full adder
and 1,528 another inverter. None reads a clock gate or a macro pin. The
inverters on a QN are sorted below by the pins that they drive.

==================================== ========== ====== ====== ====== ====== ======
Readers                              Inverters  FO 1   FO 2   FO 3-4 FO 5-8 FO 9+
==================================== ========== ====== ====== ====== ====== ======
Logic inputs only                    3,788      477    1,151  1,438  433    289
Flip-flop D pins only                512        419    1      69     8      15
Logic and flip-flop D pins           183        0      17     67     85     14
Also scan, port, macro or buffer     720        253    162    136    60     109
All                                  5,203      1,149  1,331  1,710  586    427
==================================== ========== ====== ====== ====== ====== ======

So 4,483 inverters drive only pins that could take the other phase,
either in the next gate or in the phase that the reading flip-flop
stores. Of the 13,360 flip-flops, 2,837 have their QN read both directly
and through an inverter, 2,301 through inverters only and 8,222 directly
only. The registers with most QN inverters are the scale list rows (896)
and lambda rows (811) of the configuration store, the lane rate copies
``lane_rate_more`` and ``lane_rate_one`` of the context tracker (261),
the search sums ``sum3`` and ``column3`` (245) and the stage 5 to
6 copies of the lanes, such as ``s5_dist_zero`` into ``s6_dist_zero``
(128). 1,345 of the inverters on a QN sit at the top level, on module
outputs, mostly those of the scale list rows (896), ``wr_savings`` (128)
and the context states of the store (103). The inverters on a QN take
0.44 mW in the load window. That figure covers 5,024 of them, since the
179 that the timing repair named are counted with the repair cells.

5. Hold buffers
===============

The router's hold repair names each buffer it inserts ``hold`` and a
number, and the 2,047 cells with such names are all BUFx2 and BUFx4. Each
was traced forward through buffers and inverters to flip-flop pins and
back to the launching flip-flop. A domain is the nearest clock gate above
the flip-flop. The buffers fall into the pairs below.

========================== ======== ========== ======= =======
Launch to capture          Scan SI  Function D Other   All
========================== ======== ========== ======= =======
Free-running to free       0        0          0       0
Free-running to gated      3        0          0       3
Gated to free-running      1        0          0       1
Gated to the same gate     493      27         0       520
Gated to another gate      686      383        14      1,083
Input port to flip-flop    79       333        0       412
Mixed ends                 0        21         7       28
All                        1,262    764        21      2,047
========================== ======== ========== ======= =======

The other column holds buffers whose ends are both D and SI pins, or an
SRAM, clock gate enable or port.

Of the scan buffers between flip-flops, 420 sit between two flip-flops
on one clock leaf net and 763 between leaves. Every functional buffer
between flip-flops sits between leaves. 587 buffers feed another hold
buffer. By capturing unit, the search has 532, the decision stage 442,
the decoder 416 (the input ports of the west edge) and the buffer
control 393. The buffers take 0.11 mW in the load window.

6. Clock gates and clock tree
=============================

The six root gates and 833 gates that synthesis inferred clock the
flip-flops as listed below. An inferred gate holds 6 to 8 flip-flops
(median 7), 593 of them fewer than 8.

============================ ====== ======== ==============================
Gate owner                   Gates  Flops    Flops per gate
============================ ====== ======== ==============================
Buffer control               243    1,714    6 to 8
Search row bank              160    1,056    6 to 7
Context tracker              143    1,122    6 to 8
Search column bank           128    896      7
Decoder                      58     431      7 to 8
Decision, own logic          44     336      7 to 8
Readout                      42     314      7 to 8
Search, own logic            15     113      6 to 8
Root gates alone             6      7,375    89 to 3,176
Free-running clock                  3
============================ ====== ======== ==============================

No gate was inferred in the lanes or the configuration store. The 7,375
flip-flops under a root gate alone include the 2,000 lane registers, the
944 lane rate copies of the context tracker and the 2,192 registers of
the configuration store. The clock gates take 0.72 mW in the load window.

The tree holds 551 buffers (311 BUFx16f, 122 BUFx12, 93 BUFx8, 25 BUFx4).
Between the clock port and a flip-flop there are 5 to 7 buffers and one
or two gates, 7 to 9 cells in all, with 75.7% of the flip-flops behind 8.

7. AO32 cells with two inputs on one net
========================================

Of the 7,470 AO32 cells, 6,201 have A2 and A3 on one net, so that they
work as AO22 (the netlist holds 309 AO22 cells). They feed the pins
below.

============================================= ======= ======
Role                                          Cells   Share
============================================= ======= ======
Logic only                                    3,281   52.9%
Hold multiplexer of its own flip-flop         1,869   30.1%
Data multiplexer into a flip-flop D           1,021   16.5%
Flip-flop D and logic                         30      0.5%
============================================= ======= ======

A hold multiplexer here takes the flip-flop's own output, through the
QN inverter, on one of its AND terms. 1,807 of the 1,869 belong to the
configuration store, whose flip-flops hang under ``u_gate_config`` with
no inferred gate. The rest are under the control, readout, search and
decision root gates. The 6,201 cells take 0.30 mW in the load window.

8. Lane cells in the configuration store's area
===============================================

The layout picture (``doc/images/layout_units.png``) shows lane cells
inside the configuration store in the south-west. The core was cut into
5 um squares, and the store's area taken as the 102 squares where it
has most cells together with 7 squares that these close in on all four
sides within 15 um. That area holds 879 lane cells, between 201 and 236
of each lane (not only lanes 2 and 3, whose colour is drawn over that of
lanes 0 and 1), and 614 other cells of the decision stage, beside 5,595
of the store's own.

The lane cells are AO332 (327), AO32 (152), AND2 (104), AO221 (84), OR4
(65) and OR5 (43) cells. Their inputs come from the decision stage's own
logic (2,165 pins) and from cells of the same lane (2,495 pins). Within
eight levels of logic their input cones hold the scale list rows of the
store (``u_config.scale_row``, 703 cells), the component select
``beat_comp`` (703), the block size ``beat_size`` and the position
registers ``lane`` of ``u_decision.u_scan_order`` (864 each), and 864 of
them reach the lane register ``s1_weight`` and no other register. They
are the weight selection multiplexers of the lanes, which pick the 8-bit
weight of a coefficient out of the 512-bit scale list that ``beat_comp``
selects.
Of the 1,272 lane cells that reach ``s1_weight`` alone, 864 sit in the
store's area. Of the other decision stage cells there, 520 (474 of them
AO32) select the scale list of the component by ``beat_comp`` for
``s1_weight``, and 93 of the context tracker select context states for
its rate table.

They belong there. Each lane narrows 512 wires from the scale list rows
to 8 bits, so the placer puts the first levels of each multiplexer tree
beside the registers it reads and carries only the narrow result to the
lane.

9. Candidate causes
===================

The next release is to take 10% off the cell count (about 7,160 cells)
and off the load window power (about 2.1 mW). The figures above bear on
the candidate causes as follows.

9.1 Inversions on the flip-flops' QN outputs
--------------------------------------------

This is the largest group of cells that the record ties to one cause.
4,483 inverters (6.3% of the cells) drive only logic inputs or flip-flop
D pins and could be absorbed into the next gate or into the phase that a
flip-flop stores. The 512 that drive only D pins are pipeline copies. The
1,813 inverters on the configuration rows and context states feed the
store's own hold multiplexers and the readers of the store in the
decision stage and the decoder. The power at stake is small, 0.44 mW
(2.1%) for all inverters on a QN.

9.2 Lane and search operands in cycles whose result is unused
-------------------------------------------------------------

The RTL run counted the register toggles of each stage at edges after
which the stage holds no valid data (``stages.txt``).

====================== ======== ============= ============ ================
Registers              Edges    Empty edges   Toggles      Toggles while
                       clocked                             empty
====================== ======== ============= ============ ================
Lanes, stages 0 to 7   7,871    191 (2.4%)    1,404,239    0
Search, stages 1 to 5  7,831    150 (1.9%)    1,736,677    2,978 (0.17%)
====================== ======== ============= ============ ================

Stage 0 of the lanes is the beat register of the decision stage, which
is empty after 190 edges.

The lane registers hold their values while the beat register holds its
beat, so they do not toggle in empty cycles. The search registers toggle
little while empty too. ``saving1`` loads the cost SRAM output on every
edge, and after 80 edges of the window it holds x from the SRAM model,
which passes on to stages 3 to 5. Changes to or from x are not counted.
The lanes take 4.69 mW (flip-flops 2.72, logic 1.98, net switching 1.21)
and the search's own logic 3.81 mW (net switching 1.32). At 0.17% of the
search's toggles, unused operands cost well below 0.01 mW.

The registers that toggle most by the SAIF are the search's ``sum3``
(0.34 toggles per bit and cycle), ``column3`` (0.37), ``key4`` (0.33) and
``key5`` (0.31) and the cost SRAM read data (0.27). Stage 7 of each lane
registers the savings of all four context classes, of which stage 8
selects one. These registers take 0.48 mW in the four lanes. The figures
point at the clocking of these registers rather than at their data.

9.3 Grouping of the clock gates
-------------------------------

Clocking dominates. The tree, the gates and the internal power of the
flip-flops come to 14.96 mW, 71% of the load window power. The 944 lane
rate copies of the context tracker toggle 0.001 times per bit and cycle
and still take 1.08 mW, 1.14 uW a flip-flop for its clock alone. The lane
flip-flops take 1.36 uW each. The 833 inferred gates hold 7 flip-flops
each on average, take 0.70 mW and add 833 sinks to the tree. The lanes, the
lane rate copies and the configuration store have no inferred gate, and
the store carries 1,807 hold multiplexers instead.

9.4 Hold buffers between gated and free-running flip-flops
----------------------------------------------------------

This is not a cause. Four of the 2,047 hold buffers sit between a gated
and a free-running flip-flop. The buffers are on scan paths (1,262, 420
of them within one leaf), between flip-flops under different gates (383
functional) and behind the input ports (412). They make up 2.9% of the
cells and 0.5% of the power.

9.5 Buffering of the clock tree
-------------------------------

The tree's 551 buffers take 6.23 mW (29.7%), more than all other
combinational cells. 311 of them are BUFx16f. The decision branch takes
3.01 mW in 241 buffers, and the control branch 1.37 mW in 109 buffers
for flip-flops that take only 0.76 mW. These take 0.27 uW each, against
1.14 uW for a flip-flop clocked on every edge, so most of them sit
behind inferred gates that are closed in most cycles while the tree
above the gates runs. A flip-flop sees 5 to 7 buffers below the port.

10. Not checked
===============

Power is that of zero-delay gate-level runs, so glitches are left out,
and the SRAM macros are outside the standard cell figure. The stage
toggles come from the RTL run of the same testbench and window, not from
the netlist. They leave out the pre-added sums of search stage 2, which
are arrays that the dump does not hold, and changes to or from x. The count of inverters that could
take the other phase rests on the kinds and fanout of their readers, and
no mapping was tried. Hold buffers are counted one by one, so a chain of
buffers counts each buffer, and traces stop after six levels of logic.
The run 14 build was read and not rebuilt, and the record does not
repeat the power-ratio simulations.
