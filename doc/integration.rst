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

The figures in these notes come from run 14, the ``make signoff`` of a
clean checkout of release 1.0.1 (commit 293b45c), which ended SIGNOFF
PASS. Release 1.0.1 was laid out again with a fanout limit of 32 in the
constraints, and its RTL change has no logic effect. A few figures have
not been measured on this layout again. Each of them names the run that
it comes from, run 12 (release 1.0, the layout of commit 5af2edf).

2. Views
========

The hand-off views are written by ``make views`` from the routed layout
and are not kept in the repository. They are listed below.

========================== ============================== ==================================================
View                       File                           Content
========================== ============================== ==================================================
GDS                        ``drogue_rdoq.gds``            layout with the five SRAM macros as empty cells
LEF                        ``drogue_rdoq.lef``            outline, signal pins, M9 supply pins, obstructions
                                                          with a cut-out at each signal pin (section 10)
Liberty func SS, FF        ``drogue_rdoq_ss.lib``,        functional timing models at 0.63 V, 100 C and
                           ``drogue_rdoq_ff.lib``         0.77 V, 0 C
Liberty shift SS, FF       ``drogue_rdoq_shift_ss.lib``,  scan shift timing models at the same corners
                           ``drogue_rdoq_shift_ff.lib``
Netlist                    ``drogue_rdoq.v``              routed Verilog netlist with the scan chains
SPEF SS, FF                ``drogue_rdoq_ss.spef``,       parasitics of the routed block, one extraction
                           ``drogue_rdoq_ff.spef``
SDC func, shift            ``drogue_rdoq_func.sdc``,      constraints of each mode, written after routing
                           ``drogue_rdoq_shift.sdc``
Model comparison           ``model_timing.rst``           model and block slack at every port (section 9.2)
========================== ============================== ==================================================

Every view of the table is built from one layout database. Each Liberty
model is written in a session of its own mode and corner, widened by the
margins of section 9.3 and compared with the block's own timing before
the build finishes. The SS and FF SPEF files hold one extraction,
because the kit has one set of RC rules for both corners. The build also
compares the LEF and the models with the routed DEF.

The kit's SRAM macros have a LEF abstract and a typical Liberty model,
but no layout. The GDS holds them as empty cells, and the layout and
connectivity checks take them as their LEF pins. Their timing is derated
by 10% instead of the 5% of the standard cells, and every figure that
rests on their views is an estimate.

The functional models hold ``scan_en`` and ``test_mode`` at 0 and the
shift models hold both at 1, as the constraints of each mode do. No
model has an arc on these two pins (section 9.4).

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
Utilization         53.1% at the floorplan, 55.3% routed
=================== =============================================

The area attribute of the Liberty models is 16,090 um2, which is less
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
``clk``                         2.67         3.13
``in_*``, ``out_ready``,        0.68 to 0.70 0.75 to 0.78
``rst_n``, ``scan_in``
``scan_en``                     7.07         7.57
``test_mode``                   21.82        22.39
Outputs except ``scan_out[0]``  0.16 to 0.26 0.16 to 0.26
``scan_out[0]``                 1.55         1.55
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

The static IR drop of run 14 is 2.18% on VDD (15.2 mV) and 1.70% on VSS
(11.9 mV), against the limit of 3% per rail. It was computed with ideal
supplies at 82 feed points, 0.25 um inside both ends of every strap, at
0.70 V. The analysis took the power below.

=============================== ============ ==============================================
Part                            Power        Basis
=============================== ============ ==============================================
Standard cells                  20.9 mW      gate-level activity of the ``test=workload``
                                             load window on the routed netlist, TT, extracted
Macros, typical views           13.6 mW      the kit's typical-only SRAM models
Macros, specification           26.0 mW      4 mW for each fakeram_256x64 and 7 mW for each
                                             fakeram_256x128
Total                           60.5 mW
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
must be at most 12% (specification, section 10.2). Run 14 measured
1.18%: 0.248 mW with the clock running and no valid input, against
20.98 mW under the 32x32 workload. Both are standard-cell powers at the TT
corner on the routed netlist with its extracted parasitics and
the clock propagated through the tree. The activity is gate-level, from
runs of the testbench on the routed netlist: the idle window of
``test=idle`` (1,937 to 4,958 ns) and the load window of
``test=workload`` (2,206 to 10,407 ns), with every pin annotated. The
macros' power (0.64 mW idle, and 13.6 mW under load from their
typical views) is not part of the ratio. The power of section 5.2 and
the idle ratio both come from simulations without cell delays, so glitch
power is left out.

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
Mean register arrival (sign-off)         247.1 ps   185.6 ps   151.2 ps
Port register skew from the mean         9.6 ps     6.4 ps     5.4 ps
Liberty, latest clock tree path          257.0 ps              158.5 ps
Liberty, earliest clock tree path        178.6 ps              104.1 ps
Liberty, minimum period                  1019.1 ps             594.1 ps
======================================== ========== ========== ==========

The Liberty figures are the rising arcs at the clock slew of the
sign-off run (25 ps at SS, 13 ps at FF). The sign-off run measures a
clock skew of 26.8 ps at SS and a clock slew of 26.7 ps at TT, against a
limit of 60 ps. The port register skew is limited to 5% of the period,
52.1 ps, and the sign-off command's port skew figure of run 14 is
12.0 ps, taken in scan shift at SS.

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
bounded to 1 ns without clock latency and has no hold check. Run 14
meets the bound with 53.4 ps to spare at SS. While ``test_mode`` is high
the synchroniser is bypassed and the internal reset follows ``rst_n``
directly.

8. Scan
=======

The block is full scan with 16 chains from ``scan_in[i]`` on the west
edge to ``scan_out[i]`` on the east edge. Every flop except the two of
the reset synchroniser is on a chain. The chain lengths of the routed
netlist, from the project's scan shift check, are listed below.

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

Shift mode is timed from the netlist with the shift-mode SDC. In run 14
its worst setup slack is 5.05 ns, from ``rst_n``, and its worst hold
slack is 34.1 ps at SS and 12.5 ps at FF, on a scan path of the decision
stage that also sets the functional hold figure. The hold slack of
``rst_n`` into the first synchroniser stage is 47.3 ps at SS and 27.5 ps
at FF.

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

9.2 Liberty models against the block's own timing
-------------------------------------------------

The build compares each Liberty model with the block's own timing, for
every port bit and arc kind, at both corners and in both modes. The
model is instantiated alone at a top level with the budgets of section
9.1, counted from the mean register arrival of section 6, with 31 ps
setup and 8 ps hold uncertainty, the block's own slew at every input,
``clk`` included, 5 fF on every output and no derate. Its slack at each
port is set against the block slack, the slack of the same port in the
block's own timing. That timing reads the netlist and SPEF of the views
with the constraints of the mode, one corner per session, as the
sign-off command does. The build fails when a model slack exceeds the
block slack, or when a port or an arc can't be read on either side.

The comparison writes its tables to ``model_timing.rst`` in the views
folder, in the form used here, and the tables of sections 9.2 to 9.4 are
copied from that file of run 14 (commit 293b45c). Each row of the tables
below is the worst bit of its group: the model's arc at the slews of the
comparison, the model slack of that bit and the worst block slack of the
group. The main arcs of the functional models at SS are listed below.

======================================== ======== =========== ===========
SS, 0.63 V, 100 C                        Arc (ps) Model slack Block slack
======================================== ======== =========== ===========
``in_data`` setup                        -6.9     350.3       356.2
``in_data`` hold                         185.4    53.8        59.5
``in_valid`` setup (control gate enable) 182.3    161.1       166.6
``in_valid`` hold                        182.7    56.4        62.2
``out_ready`` setup                      148.7    94.8        100.6
``out_ready`` hold                       198.2    40.9        47.0
``scan_in`` hold                         190.5    48.7        54.4
``rst_n`` bound of 1 ns                  186.0    46.8        52.1
``clk`` to ``in_ready``, latest          463.7    374.1       392.3
``clk`` to ``in_ready``, earliest        350.2    95.0        113.2
``clk`` to ``out_data``, latest          457.8    280.0       298.2
``clk`` to ``out_data``, earliest        311.9    56.8        75.0
``clk`` to ``status_error``, latest      577.2    160.6       178.9
======================================== ======== =========== ===========

The same arcs at FF are listed below.

======================================== ======== =========== ===========
FF, 0.77 V, 0 C                          Arc (ps) Model slack Block slack
======================================== ======== =========== ===========
``in_data`` setup                        -25.2    465.1       470.0
``in_data`` hold                         128.7    14.0        20.4
``in_valid`` setup (control gate enable) 104.2    335.7       340.7
``in_valid`` hold                        124.1    18.6        25.0
``out_ready`` setup                      79.1     260.8       265.7
``out_ready`` hold                       127.2    15.5        22.0
``scan_in`` hold                         128.4    14.3        20.8
``rst_n`` bound of 1 ns                  100.0    229.3       234.2
``clk`` to ``in_ready``, latest          268.2    473.1       486.6
``clk`` to ``in_ready``, earliest        201.4    42.7        54.7
``clk`` to ``out_data``, latest          261.4    379.8       393.3
``clk`` to ``out_data``, earliest        179.3    20.6        32.6
``clk`` to ``status_error``, latest      328.6    312.7       326.1
======================================== ======== =========== ===========

The worst difference of model and block slack over all bits of each arc
kind is listed below. It is negative for every kind, so no arc of the
functional models is more optimistic than the block's timing. The shift
models give the same worst figures, with ``rst_n`` among the input
checks.

================ ======= ================== ======= ==================
Arc kind         Bits SS Worst SS (ps)      Bits FF Worst FF (ps)
================ ======= ================== ======= ==================
Input setup      83      -5.5 (in_valid)    83      -4.9 (in_data[25])
Input hold       83      -5.8 (in_data[6])  83      -6.4 (scan_in[15])
Reset bound      1       -5.3 (rst_n)       1       -4.9 (rst_n)
Output, latest   94      -5.6 (scan_out[9]) 94      -6.2 (scan_out[6])
Output, earliest 94      -5.6 (scan_out[1]) 94      -4.8 (scan_out[2])
================ ======= ================== ======= ==================

The sign-off command extracts the layout afresh, and its parasitics
differ from the SPEF of the views. After each sign-off run, the build
therefore compares the widened models once more with the block timed on
the sign-off command's own parasitics (``make model-signoff``, which
``make signoff`` runs). It writes the same tables to
``model_signoff.rst`` in the views folder and fails on the same
conditions. In run 14 the block slacks on these parasitics lie up to
2.7 ps below those of the views on the input checks and up to 8.6 ps
below on the outputs, and no model slack exceeds them. The worst
differences against them are listed below, and the shift models give the
same figures.

================ ======= =================== ======= ==================
Arc kind         Bits SS Worst SS (ps)       Bits FF Worst FF (ps)
================ ======= =================== ======= ==================
Input setup      83      -4.5 (in_valid)     83      -2.5 (in_valid)
Input hold       83      -3.1 (in_valid)     83      -4.9 (in_valid)
Reset bound      1       -5.6 (rst_n)        1       -4.3 (rst_n)
Output, latest   94      -6.8 (scan_out[2])  94      -6.7 (scan_out[2])
Output, earliest 94      -2.8 (scan_out[10]) 94      -3.2 (scan_out[7])
================ ======= =================== ======= ==================

9.3 Margins
-----------

The model writer counts each arc from the ``clk`` pin. It keeps the
derates on the input checks and leaves them off the clock-to-output arcs.
The block's sign-off timing differs from such a model at the top level
in four ways, and each is made up by a margin for each arc kind and
corner.

- The sign-off launches each input budget from the clock of one
  reference register near the mean, late for setup and early for hold,
  and captures each output budget with it, early for setup and late for
  hold. The 5% derates put that clock 21.9 ps after or before the mean
  at SS (12.5 ps at FF), while the budgets of section 9.1 put the
  encoder's edge at the mean. The output paths share part of their clock
  path with the reference register, and the sign-off credits at least
  7.5 ps of it at SS (3.6 ps at FF).
- The mean of section 6 counts from the input of the
  ``BUFx2_ASAP7_75t_R`` that the constraints put on ``clk``, and the
  model from the ``clk`` pin, 7.3 to 10.5 ps later at SS. The same
  driver on each data input adds up to 2.8 ps to its budget.
- The clock-to-output arcs are scaled by the late and early derates,
  1.05 and 0.95, before their margin is added.
- The arc of the ``rst_n`` bound of section 7 takes off the capture
  clock, 241.5 ps at SS, which the bound of 1 ns ignores.

The clock figures of the block's timing that the margins are derived
from are listed below.

====== ================================================ ======= =======
Symbol Figure                                           SS (ps) FF (ps)
====== ================================================ ======= =======
M      mean register arrival                            247.1   150.7
Re     reference register's clock, early                225.3   138.2
Rl     reference register's clock, late                 269.0   163.2
Ce     clk port to its first cell, early                7.3     4.0
Cl     clk port to its first cell, late                 10.5    5.5
De     data port to its first cell, least               1.7     1.0
Dl     data port to its first cell, most                2.8     1.4
Pl     least common clock credit of an output, latest   7.5     3.6
Pe     least common clock credit of an output, earliest 7.5     3.6
L      clock of the bound's register, early             241.5   141.1
====== ================================================ ======= =======

The margins are listed below. The applied margin is the derived one
rounded up to a whole picosecond, with 1 ps added for the interpolation
of the model's tables, which left at most 0.3 ps on the layout of run
12, and 4 ps more on every arc kind, input and output alike, for the
sign-off command's own extraction (section 9.2). Figures and margins are
derived again in every build, and the comment line of each Liberty file
states the margins that it carries. The shift models take the same
margins, less the reset bound, which the shift constraints do not set.

================ ==================== ========== ========== ========== ==========
Arc kind         Margin               Derived SS Applied SS Derived FF Applied FF
================ ==================== ========== ========== ========== ==========
Input setup      Rl - M - Ce + Dl     17.3       23         9.9        15
Input hold       M - Re + Cl - De     30.7       36         17.1       23
Reset bound      Rl - M - Ce + Dl + L 258.8      264        150.9      156
Output, latest   M - Re + Cl - Pl     24.9       30         14.4       20
Output, earliest Rl - M - Ce - Pe     7.1        13         4.8        10
================ ==================== ========== ========== ========== ==========

An encoder that derates its own launching clock at the top level counts
the first of these margins a second time.

9.4 Scan shift
--------------

In scan shift the encoder times the block with the shift models at
100 MHz and the shift budgets of section 9.1. The scan ports and
``rst_n``, which ``test_mode`` connects to the internal reset, are
listed below at SS.

================================= ======== =========== ===========
SS, 0.63 V, 100 C                 Arc (ps) Model slack Block slack
================================= ======== =========== ===========
``scan_in`` setup                 -11.1    5733.0      5738.7
``scan_in`` hold                  190.5    48.7        54.4
``rst_n`` setup                   688.5    5033.4      5039.1
``rst_n`` hold                    199.8    39.3        45.4
``clk`` to ``scan_out``, latest   459.9    5756.3      5774.4
``clk`` to ``scan_out``, earliest 289.2    34.0        39.8
================================= ======== =========== ===========

The same arcs at FF are listed below.

================================= ======== =========== ===========
FF, 0.77 V, 0 C                   Arc (ps) Model slack Block slack
================================= ======== =========== ===========
``scan_in`` setup                 -25.1    5843.4      5848.3
``scan_in`` hold                  128.4    14.3        20.8
``rst_n`` setup                   373.2    5445.1      5450.0
``rst_n`` hold                    122.1    20.6        27.1
``clk`` to ``scan_out``, latest   261.2    5858.5      5871.1
``clk`` to ``scan_out``, earliest 167.2    8.5         13.3
================================= ======== =========== ===========

Setup has more than 5 ns to spare. The tightest arc is the earliest
``clk`` to ``scan_out`` at FF, with 8.5 ps in the model and 13.3 ps in
the block's timing. The hold of ``rst_n`` has 39.3 ps in the model at SS
and 20.6 ps at FF.

``scan_en`` and ``test_mode`` are held constant in each mode, so neither
model has an arc on them, and the sign-off does not time their changes.
The encoder must change them only while the clock runs at the shift rate
or is stopped. Timed as shift-mode inputs with the 4.0 ns budget, on the
layout of run 12 ``scan_en`` has 4.5 ns of setup and 26 ps of hold slack
and ``test_mode`` 5.1 ns and 43 ps, at the worse of SS and FF.

10. Placement
=============

The abstract obstructs M1 to M8 over the whole outline, apart from one
cut-out at each signal pin on the pin's own layer, M4 at the west and
east edges and M5 at the north edge. M8 carries the block's horizontal
mesh, and M9 holds only the supply straps as pins and is not obstructed
between them. The encoder's signals must route around each instance on
M1 to M8, and reach each signal pin from outside the outline through
its cut-out, along the layer's direction.

A cut-out leaves room for a wire of the layer's width, 0.024 um, to land
on the whole pin from the edge. The obstruction counts as one wide
shape, for which the technology LEF asks a spacing of 0.072 um on M4 and
M5 (spacing table, widths of 0.025 um and more), where two wires of the
minimum width need 0.024 um. Each cut-out is therefore the pin widened by
0.072 um on either side, 0.168 um in all, and reaches 0.264 um into the
block, the pin's length of 0.192 um (``PIN_LENGTH``) and 0.072 um past
its inner end. On the east edge ten ``scan_out`` pins lie one or two
tracks from another pin, and the cut-outs of each such pair join. The
rest of each layer is obstructed by rectangles: on M4 one between the
west and east edge strips and the pieces of each strip between its
cut-outs, on M5 one below the north strip and the pieces of that strip.
The LEF around ``in_valid`` on the west edge reads as follows.

.. code-block:: text

   PIN in_valid
     DIRECTION INPUT ;
     USE SIGNAL ;
     PORT
       LAYER M4 ;
         RECT  0 29.52 0.192 29.544 ;
     END
   END in_valid
   ...
   OBS
     ...
     LAYER M4 ;
       RECT  0.264 0.000 224.376 138.240 ;
       ...
       RECT  0.000 23.184 0.264 29.448 ;
       RECT  0.000 29.616 0.264 30.648 ;

The build checks that every signal pin has its cut-out open to the edge,
that no obstruction reaches into it, and that the obstructions stay
inside the outline and cover the rest of it on M1 to M8. On the layout
of run 12 a top-level trial with OpenROAD's detailed router reached all
181 signal pins from pins on the top's edges without a violation.

The macro is placed upright, in R0 or mirrored, and is not turned by 90
degrees, because its side pins are on M4, which runs horizontally.
Mirroring about the vertical axis swaps the west and east pin edges. The
transform block should face the west edge and the entropy coder the east
edge of each instance, and the clock, reset and test nets arrive at the
middle of the north edge. The views set no halo, and the encoder must
leave room at each edge for its routing to the pins and for its M9
connections at the strap ends.

11. What is not signed off
==========================

The items below are outside what the checks of the sign-off command and
the project's own checks judge, or rest on estimates.

- The layout rule deck judged 224 of the 322 windows of 10 um (70% of
  the die), 65 in the sign-off run and the rest in eight runs with other
  seeds on the same layout (run 13, section 7), and found no violation.
  The other 98 windows were not judged. In the windows of run 14,
  41,031 markers lie in 14 rules that stock blocks also break, and they
  are not judged.
- The sign-off command's register check of the RTL leaves 858 of its
  40,674 compare points, products and sums of the datapath, to 20,000
  random cycles. The project's own equivalence check proves the placed
  and the routed netlist against the RTL in full, in functional mode with
  the scan outputs removed.
- The kit has no LVS deck. The GDS metal and vias were traced to the
  cell pins, and no device was extracted.
- The kit has no antenna rules, so no antenna check was made.
- Every figure that rests on the SRAM views is an estimate, among them
  the paths through the macros, the power and the IR drop.
- The power and the idle ratio come from simulations without cell
  delays, so glitch power is not counted.
- The hand-off views are compared with the routed DEF, and the timing
  models with the block's own timing and with the block timed on the
  sign-off command's parasitics (section 9.2). They are not judged
  otherwise. The SPEF of the views is the flow's extraction, not the
  sign-off command's own.
- ``scan_en`` and ``test_mode`` are constant in each mode, so a change of
  either is not timed (section 9.4).
- The LEF cut-outs were checked for their geometry and with one trial
  route by OpenROAD's router on the layout of run 12, and not with the
  encoder's router.
