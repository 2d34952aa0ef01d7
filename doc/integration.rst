.. ----------------------------------------------------------------------------
.. integration.rst : Drogue-RDOQ hard macro integration notes
.. ----------------------------------------------------------------------------

==================================
Drogue-RDOQ integration notes
==================================

1. Description
==============

Drogue-RDOQ is delivered as one flat hard macro, ``drogue_rdoq``, on
ASAP7. It is built with four coefficient lanes and runs at 960 MHz. The
encoder carries four instances of it. The instances are identical and
independent, and no instance needs a signal from another. They may share
the clock, the reset and the test inputs, and each has its own 16 scan
chains. The function is given in the Drogue-RDOQ specification and the
ports and handshakes in the Drogue-RDOQ interface.

The figures in these notes come from run 11, a ``make signoff`` from a
clean checkout of commit 5af2edf, which ended SIGNOFF PASS. It laid out
the RTL of commit 39ac080 with the flow of commit 05bf150, and its
layout equals that of run 10 (Routed four-lane layout), from whose
sign-off subsets some finer figures below are read.

2. Views
========

The hand-off views are written by ``make views`` from the routed layout
and are not kept in the repository. The views of run 11 are listed
below.

========================== =========================== ==================================================
View                       File                        Content
========================== =========================== ==================================================
GDS                        ``drogue_rdoq.gds``         layout with the five SRAM macros as empty cells
LEF                        ``drogue_rdoq.lef``         outline, signal pins, M9 supply pins, obstructions
Liberty SS                 ``drogue_rdoq_ss.lib``      timing model at 0.63 V, 100 C
Liberty FF                 ``drogue_rdoq_ff.lib``      timing model at 0.77 V, 0 C
Netlist                    ``drogue_rdoq.v``           routed Verilog netlist with the scan chains
SPEF SS, FF                ``drogue_rdoq_ss.spef``,    parasitics of the routed block
                           ``drogue_rdoq_ff.spef``
SDC func, shift            ``drogue_rdoq_func.sdc``,   constraints of each mode, written after routing
                           ``drogue_rdoq_shift.sdc``
========================== =========================== ==================================================

Every view of the table was built in run 11 from one layout database.
Each Liberty model and SPEF comes from a session of its own corner. The
kit has one set of extraction rules, so the two SPEF files hold the same
extraction. The build compares the views with the routed DEF before it
finishes.

The kit's SRAM macros have a LEF abstract and a typical Liberty model,
but no layout. The GDS holds them as empty cells, and the layout and
connectivity checks take them as their LEF pins. Their timing is derated
by 10% instead of the 5% of the standard cells, and every figure that
rests on their views is an estimate.

Both Liberty models are written for the functional mode, with
``scan_en`` and ``test_mode`` held at 0. They carry no arc on these two
pins. Scan shift is timed with the netlist, the SPEF and the shift-mode
SDC (section 8).

3. Outline
==========

The outline is computed from the four-lane netlist at 53% utilization
with the macros, as the specification, section 11.1, derives it. The
sizes are listed below.

=================== =============================================
Item                Size
=================== =============================================
Die (LEF SIZE)      224.64 x 138.24 um, 31,054 um2
Core                220.32 x 133.92 um (1.65:1)
Core margin         2.16 um on each side
Utilization         53.0% at the floorplan, 55.3% routed
=================== =============================================

The area attribute of the Liberty models is 16,098 um2, which is less
than the outline. The encoder's floorplan must take the size from the
LEF.

4. Pins
=======

The signal pins are on three edges. They lie on M4 on the west and east
edges and on M5 on the north edge. The south edge has no signal pin.
The pins of the LEF are listed below, with their centres in um from the
south-west corner of the die.

====== ===== ===================================== ====== ==================================
Edge   Layer Ports                                 Pins   Centres (um)
====== ===== ===================================== ====== ==================================
west   M4    ``scan_in[15:0]``                     16     y = 6.35 (bit 0) to 131.92 (bit 15)
west   M4    ``in_valid``, ``in_ready``,           3      y = 29.53, 30.73, 31.93
             ``in_last``
west   M4    ``in_data[63:0]``                     64     y = 33.13 (bit 0) to 108.68 (bit 63)
east   M4    ``out_valid``, ``out_ready``,         3      y = 29.48, 30.49, 31.55
             ``out_last``
east   M4    ``out_region_x[4:0]``                 5      y = 32.60 to 36.78
east   M4    ``out_region_y[4:0]``                 5      y = 37.84 to 42.01
east   M4    ``out_data[63:0]``                    64     y = 43.02 (bit 0) to 108.78 (bit 63)
east   M4    ``scan_out[15:0]``                    16     y = 6.35 (bit 0) to 131.92 (bit 15)
north  M5    ``rst_n``, ``test_mode``, ``clk``,    5      x = 108.30, 110.32, 112.33,
             ``scan_en``, ``status_error``                114.30, 116.32
====== ===== ===================================== ====== ==================================

Each signal pin is a 0.192 x 0.024 um shape on the edge (0.024 x 0.192
um on the north edge). The stream pins take about 1.2 um of edge each,
over the middle of the west and east edges. The five north pins lie
within 4.1 um of the middle of the north edge (x = 112.32 um).

The pin loads of the Liberty models are listed below.

=============================== ============ ============
Pins                            SS (fF)      FF (fF)
=============================== ============ ============
``clk``                         2.87         3.32
``in_*``, ``out_ready``,        0.68 to 0.83 0.75 to 0.92
``rst_n``, ``scan_in``
``scan_en``                     3.53         3.65
``test_mode``                   17.06        17.66
Outputs                         0.16 to 0.28 0.16 to 0.28
=============================== ============ ============

Each input was timed with a ``BUFx2_ASAP7_75t_R`` driver and each
output with a 5 fF load. ``test_mode`` has the largest load of any pin.

5. Power
========

5.1 Supply straps
-----------------

The block has one supply, VDD, and ground, VSS. Their pins are the
vertical M9 straps of the block's own grid, which are listed below.

===== ======= ============= ================= =========== =======================
Net   Straps  Width (um)    Centres x (um)    Pitch (um)  Extent y (um)
===== ======= ============= ================= =========== =======================
VDD   20      2.0           7.16 to 212.36    10.8        2.151 to 136.089
VSS   21      2.0           4.16 to 220.16    10.8        2.151 to 136.089
===== ======= ============= ================= =========== =======================

The encoder must feed every strap on M9 at its north and south ends.
Between the ends the block fills M9 with its own straps, and M8 carries
its horizontal mesh.

5.2 Static IR drop
------------------

The static IR drop of run 11 is 2.25% on VDD (15.8 mV) and 1.79% on VSS
(12.5 mV), against the limit of 3% per rail. It was computed with ideal
supplies at 82 feed points, 0.25 um inside both ends of every strap, at
0.70 V. The analysis took the power below.

=============================== ============ ==============================================
Part                            Power        Basis
=============================== ============ ==============================================
Standard cells                  21.2 mW      gate-level activity of the ``test=workload``
                                             load window on the routed netlist, TT, extracted
Macros, typical views           13.6 mW      the kit's typical-only SRAM models
Macros, specification           26.0 mW      4 mW for each fakeram_256x64 and 7 mW for each
                                             fakeram_256x128
Total                           60.8 mW
=============================== ============ ==============================================

The macro figures are estimates, so the drop is one too. At the encoder
level the drop of the encoder's own grid up to the strap ends adds to the
block's drop. The encoder must share its limit between its grid and the
block, and count the block's drop at its full value.

5.3 Idle power
--------------

When no valid input arrives and the last block has left, all six root
clock gates close and the SRAM chip enables are low. Only the root gates
and the two flops of the reset synchroniser stay on the free-running
clock. ``in_ready`` stays high, and the first beat after an idle period
is accepted at once. The idle-to-load ratio of the standard cell power
must be at most 12% (specification, section 10.2). Run 11 measured
1.20%: 0.256 mW with the clock running and no valid input, against
21.27 mW under the 32x32 workload. Both are standard-cell powers at the
TT corner on the routed netlist with its extracted parasitics and the
clock propagated through the tree. The activity is gate-level, from runs
of the testbench on the routed netlist: the idle window of ``test=idle``
(1,937 to 4,958 ns) and the load window of ``test=workload`` (2,206 to
10,407 ns), with every pin annotated. The macros' power (0.64 mW idle
and 13.6 mW under load from their typical views) is not part of the
ratio.

6. Clock
========

``clk`` runs at 960 MHz (1041.6 ps) in functional mode and at 100 MHz in
scan shift. It enters at the middle of the north edge, where the six
root clock gates stand. The port budgets of the Drogue-RDOQ interface,
section 4, count from the mean clock arrival at the block's registers,
so the encoder must balance its tree to each ``clk`` pin with that
insertion delay. The clock figures are listed below.

======================================== ========== ========== ==========
Figure                                   SS         TT         FF
======================================== ========== ========== ==========
Mean register arrival (sign-off)         294.3 ps   220.6 ps   179.2 ps
Port register skew from the mean         7.9 ps     6.7 ps     5.5 ps
Liberty, latest clock tree path          304.2 ps              185.4 ps
Liberty, earliest clock tree path        223.4 ps              130.6 ps
Liberty, minimum period                  1025.2 ps             591.8 ps
======================================== ========== ========== ==========

The Liberty figures are the rising arcs at the clock slew of the
sign-off run (27 ps at SS, 14 ps at FF). The sign-off run measures a
clock skew of 21.6 ps at SS and a clock slew of 23.0 ps at TT, against a
limit of 60 ps. The port register skew is limited to 5% of the period,
52.1 ps, and the sign-off command's port skew figure of run 11 is
10.7 ps.

7. Reset
========

``rst_n`` may be driven asynchronously in functional mode. It must stay
low for at least 5 cycles with the clock running. Both of its edges pass
a two-flop synchroniser and one delay flop, so the ports change only at
clock edges. The effect on the ports is listed below by the rising edges
that sample ``rst_n``, as the Drogue-RDOQ interface, section 5, defines
them (S1 is the first edge that samples it low, R1 the first that
samples it high).

======== ==================================================================
Edge     Ports
======== ==================================================================
S1, S2   Beats can still be transferred on either port.
S3       The internal reset asserts. ``in_ready`` and ``out_valid`` fall.
S4       ``status_error`` falls.
R1 to R3 ``in_ready`` and ``out_valid`` stay low. The reset releases at R3.
R4       ``in_ready`` rises. The first beat can be accepted at the next edge.
======== ==================================================================

Beats accepted up to S3 are discarded with the packets in flight, and
the configuration returns to its reset values. A block in progress on
the output is cut off without ``out_last``, so the receivers of the
output stream must be reset together with the block.

In functional mode the path from ``rst_n`` into the synchroniser is
bounded to 1 ns without clock latency and has no hold check. Run 10
(the layout of run 11) meets the bound with 25.9 ps to spare at SS. While ``test_mode`` is high
the synchroniser is bypassed and the internal reset follows ``rst_n``
directly.

8. Scan
=======

The block is full scan with 16 chains from ``scan_in[i]`` on the west
edge to ``scan_out[i]`` on the east edge. Every flop except the two of
the reset synchroniser is on a chain. The chain lengths of the routed
netlist of run 11, from the project's scan shift check, are listed below.

================================= ============ ============
Chains                            Flops each   Flops in all
================================= ============ ============
4 and 12                          834          1,668
0 to 3, 5 to 11, 13 to 15         835          11,690
All 16                                         13,358
================================= ============ ============

Each flop of a chain inverts the data that it shifts on. A pattern
therefore leaves chains 4 and 12 unchanged and the other chains
inverted. During shift ``scan_en`` and
``test_mode`` are high and the clock runs at 100 MHz. ``scan_en`` also
enables the six root clock gates, so that the gated branches shift.
``test_mode`` bypasses the reset synchroniser, so that the reset is
controlled directly from ``rst_n``. In functional operation both must be
held low.

Shift mode is timed from the netlist with the shift-mode SDC. In run 11
its worst setup slack is 5.06 ns, and its worst hold slack is 4.5 ps at
SS and 11.4 ps at FF, both on ``rst_n`` into the first synchroniser
stage.

9. Port timing
==============

9.1 Budgets
-----------

The budgets of each mode are defined in the Drogue-RDOQ interface,
section 4. A budget is the part of the period spent outside the block,
counted from the mean register arrival of section 6. They are repeated
below for reference.

========================== ====== ============ =============
Ports                      Mode   Input delay  Output delay
========================== ====== ============ =============
``in_*`` (west edge)       func   0 to 420 ps  0 to 420 ps
Other ports                func   0 to 520 ps  0 to 520 ps
All ports                  shift  0 to 4.0 ns  0 to 4.0 ns
========================== ====== ============ =============

9.2 Liberty model against the block's own timing
------------------------------------------------

The main arcs of the two Liberty models are listed below, next to the
slack that the same ports have in the sign-off timing of run 10, whose
layout is that of run 11. Each
arc is the worst bit of the group, read at the clock slew of section 6,
an input slew of 12 ps at SS and 7 ps at FF, and a load of 5 fF. The
model slack places the encoder's clock edge at the mean register arrival
and applies the budgets and the 31 ps setup and 8 ps hold uncertainty.

=========================================== ========= ========= =========
SS, 0.63 V, 100 C                           Arc (ps)  Model     Sign-off
                                                      slack     slack
=========================================== ========= ========= =========
``in_data`` setup                           -77.7     374.0     355.9
``in_data`` hold                            194.4     91.9      57.0
``in_valid`` setup (control gate enable)    126.1     170.2     146.3
``in_valid`` hold                           176.0     110.3     77.7
``out_ready`` setup                         30.8      165.5     148.7
``out_ready`` hold                          214.3     72.0      39.1
``scan_in`` hold                            201.8     84.5      48.8
``clk`` to ``in_ready``, latest             459.8     425.1     415.1
``clk`` to ``in_ready``, earliest           436.5     134.2     143.4
``clk`` to ``out_data``, latest             461.0     323.9     316.5
``clk`` to ``out_data``, earliest           386.6     84.3      94.8
``clk`` to ``status_error``, latest         528.4     256.5     251.3
=========================================== ========= ========= =========

The same arcs at the FF corner are listed below.

=========================================== ========= ========= =========
FF, 0.77 V, 0 C                             Arc (ps)  Model     Sign-off
                                                      slack     slack
=========================================== ========= ========= =========
``in_data`` setup                           -68.6     480.0     470.0
``in_data`` hold                            134.5     36.7      17.1
``in_valid`` hold                           119.5     51.7      33.8
``out_ready`` hold                          136.3     34.9      17.0
``scan_in`` hold                            134.3     36.9      17.1
``clk`` to ``in_ready``, earliest           254.6     67.4      72.6
``clk`` to ``out_data``, latest             261.4     408.4     404.6
``clk`` to ``out_data``, earliest           226.4     39.2      44.7
=========================================== ========= ========= =========

The output arcs agree with the sign-off timing within 12 ps at SS and
7 ps at FF. The input checks differ more, and the model is the more
optimistic, by 17 to 24 ps for setup and 33 to 36 ps for hold at SS
(9 to 20 ps at FF). The sign-off timing launches an input budget from
the clock of one register near the mean and captures it at the port
register, so the 5% early and late derates act on two clock paths of
about 300 ps at SS (180 ps at FF). This accounts for most of the
difference. The model has only the block's capture path, and the
encoder's own tree and derates stand in for the launching register. An
encoder that times the ports with the model should hold back about
35 ps of input hold at SS and 20 ps at FF, or time the ports on the
netlist with the SPEF.

10. Placement
=============

The abstract blocks M1 to M8 over the whole outline. M8 carries the
block's horizontal mesh, and M9 holds only the supply straps as pins. The
encoder's signals must therefore route around each instance on M1 to
M8. M9 is not obstructed between the straps. Signal pins are reached
from outside the outline on M4 at the west and east edges and on M5 at
the north edge. The macro is placed upright, in R0 or mirrored, and is
not turned by 90 degrees, because its side pins are on M4, which runs
horizontally. Mirroring about the vertical axis swaps the west and east
pin edges. The transform block should face the west edge and the entropy
coder the east edge of each instance, and the clock, reset and test nets
arrive at the middle of the north edge. The views set no halo, and the
encoder must leave room at each edge for its routing to the pins and
for its M9 connections at the strap ends.

11. What is not signed off
==========================

Run 11 ended SIGNOFF PASS, with every applicable check of the sign-off
command and every own check passed, and nothing stands on the pending
list. The items below are outside what those checks judge, or rest on
estimates.

- The layout rule deck ran on 65 of the 322 windows of the die that the
  sign-off command draws. The 42,095 markers in 14 rules that stock
  blocks also break are not judged.
- The kit has no LVS deck. The GDS metal and vias were traced to the
  cell pins, and no device was extracted.
- The kit has no antenna rules, so no antenna check was made.
- Every figure that rests on the SRAM views is an estimate, among them
  the paths through the macros, the power and the IR drop.
- The hand-off views were compared with the routed DEF by the build and
  not judged otherwise. The Liberty models cover the functional mode.
