.. ----------------------------------------------------------------------------
.. integration.rst : Drogue-RDOQ hard macro integration notes
.. ----------------------------------------------------------------------------

==================================
Drogue-RDOQ integration notes
==================================

1. Description
==============

Drogue-RDOQ is delivered as one flat hard macro, ``drogue_rdoq``, on
ASAP7. It is built with four coefficient lanes and runs at 1.05 GHz in
release 1.2, the encoder's faster speed grade, and at 960 MHz in release
1.1. The encoder carries four instances of it. The instances are identical and
independent, and no instance needs a signal from another. They may share
the clock, the reset and the test inputs, and each has its own 16 scan
chains. The function is given in the Drogue-RDOQ specification and the
ports and handshakes in the Drogue-RDOQ interface.

Release 1.4 (commit 3d6cfa9, run 26) is the release to take. It is a
full layout of the RTL with the clear-error packet and the input port's
start wait, on the outline, floorplan and pins of release 1.2, and its
main figures are given in the release notes, section 7. Every timing
arc, the clock insertion and the power of release 1.4 are its own, so
the encoder's top-level timing must be run again with its models, and
where a figure below names release 1.2 or 1.3, release 1.4's figure is
that of its release note or of its own views.

The sections below describe release 1.2 and release 1.3, which is
release 1.2 with the clear-error packet, made as a metal-only change of
its layout.
Their figures come from run 20, the ``make signoff`` of a clean checkout
of release 1.2 (commit 9626948), which ended SIGNOFF PASS at a period of
952.4 ps, and hold for release 1.3 unless section 12 gives another
figure. Section 13 gives the procedure of a metal-only change, and
section 14 the two-lane derivative, a block of its own. Release 1.2 has the
function, outline, pins and port budgets of release 1.1 and a new layout
with spare cells. A few figures come from steps that were not repeated
on this layout. Each of them names the run that it comes from, run 12
(release 1.0, the layout of commit 5af2edf). Section 9.5 lists what
changed against release 1.1. Release 1.1 (commit d5f4ae2, run 17)
serves the 960 MHz grade, and its integration notes are those of that
commit.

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

The outline is computed from the four-lane netlist of release 1.0 at 53%
utilization with the macros, as the specification, section 11.1, derives
it, and releases 1.1 and 1.2 keep it. The sizes are listed below.

=================== =============================================
Item                Size
=================== =============================================
Die (LEF SIZE)      224.64 x 138.24 um, 31,054 um2
Core                220.32 x 133.92 um (1.65:1)
Core margin         2.16 um on each side
Utilization         50.3% at the floorplan, 53.3% routed
=================== =============================================

The area attribute of the Liberty models is 15,514 um2, which is less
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
``clk``                         3.10         3.56
``in_valid``                    3.11         3.36
``out_ready``                   1.37         1.62
``in_data``, ``in_last``,       0.68 to 0.89 0.75 to 1.02
``rst_n``, ``scan_in``
``scan_en``                     1.63         1.82
``test_mode``                   9.97         10.40
Outputs                         0.16 to 0.32 0.16 to 0.32
=============================== ============ ============

Each input was timed with a ``BUFx2_ASAP7_75t_R`` driver and each
output with a 5 fF load. ``test_mode`` has the largest load of any pin,
and ``in_valid`` the largest of the stream inputs, since the repair put
hold buffers behind both.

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

The static IR drop of run 20 is 2.21% on VDD (15.5 mV) and 1.74% on VSS
(12.2 mV), against the limit of 3% per rail. It was computed with ideal
supplies at 82 feed points, 0.25 um inside both ends of every strap, at
0.70 V. The analysis took the power below.

=============================== ============ ==============================================
Part                            Power        Basis
=============================== ============ ==============================================
Standard cells                  18.5 mW      gate-level activity of the ``test=workload``
                                             load window on the routed netlist, TT, extracted,
                                             at 1.05 GHz
Macros, typical views           14.8 mW      the kit's typical-only SRAM models at 1.05 GHz
Macros, specification           26.0 mW      4 mW for each fakeram_256x64 and 7 mW for each
                                             fakeram_256x128, the locked limits' figures for
                                             960 MHz
Total                           59.4 mW
=============================== ============ ==============================================

The macro figures are estimates, so the drop is one too. At 1.05 GHz the
macros would draw 9.4% more than the figures of the specification. The
drop is linear in the currents, so 9.4% more macro current would raise
it by at most 9.4%, to 2.42% on VDD, which leaves 0.58 points of the 3%;
that case was not run, since the locked limits fix the macro power. At the encoder
level the drop of the encoder's own grid up to the strap ends adds to the
block's drop. The encoder must share its limit between its grid and the
block, and count the block's drop at its full value.

5.3 Idle power
--------------

When no valid input arrives and the last block has left, all six root
clock gates close and the SRAM chip enables are low. Only the root
gates, the three flops of the reset synchroniser (its two stages and the
delay flop) and the 109 spare flip-flops stay on the free-running clock.
``in_ready`` stays high, and the first beat after an idle period is
accepted at once. The idle-to-load ratio of the standard cell power must
be at most 12% (specification, section 10.2). Run 20 measured 3.94%:
0.735 mW with the clock running at 1.05 GHz and no valid input, against
18.66 mW under the 32x32 workload. The spare flip-flops and the part of
the tree that reaches them take about 0.47 mW of the idle power (run
19), and release 1.1 measured 0.254 mW idle at 960 MHz. The figures are
standard-cell powers at the TT corner on the routed netlist with its
extracted parasitics and the clock propagated through the tree. The
activity is gate-level, from runs of the testbench on the routed
netlist: the idle window of ``test=idle`` (1,769 to 4,530 ns) and the
load window of ``test=workload`` (2,016 to 9,508 ns), with every pin
annotated. The macros' power (0.64 mW idle, and 14.8 mW under load from
their typical views) is not part of the ratio. The power of section 5.2
and the idle ratio both come from simulations without cell delays, so
glitch power is left out.

6. Clock
========

``clk`` runs at 1.05 GHz (952.4 ps) in functional mode in release 1.2,
at 960 MHz (1041.6 ps) in release 1.1, and at 100 MHz in scan shift. It
enters at the middle of the north edge, where the six root clock gates
stand. The port budgets of the Drogue-RDOQ interface, section 4, count
from the mean clock arrival at the block's registers, so the encoder
must balance its tree to each ``clk`` pin with that insertion delay. The
clock figures are listed below.

======================================== ========== ========== ==========
Figure                                   SS         TT         FF
======================================== ========== ========== ==========
Mean register arrival (sign-off)         287.1 ps   213.7 ps   172.1 ps
Port register skew from the mean         12.9 ps    8.5 ps     8.5 ps
Liberty, latest clock tree path          297.1 ps              179.9 ps
Liberty, earliest clock tree path        210.8 ps              122.3 ps
Liberty, minimum period                  914.7 ps              519.8 ps
======================================== ========== ========== ==========

The Liberty figures are the rising arcs at the clock slew of the
sign-off run (25 ps at SS, 13 ps at FF). The sign-off run measures a
clock skew of 26.4 ps at SS and a clock slew of 28.3 ps at TT, against a
limit of 60 ps. The port register skew is limited to 5% of the period,
47.6 ps, and the sign-off command's port skew figure of run 20 is
12.9 ps, the same in both modes at SS. The tree has 904 buffers and
13,483 clock pins, the 109 spare flip-flops among them.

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
bounded to 1 ns without clock latency and has no hold check. Run 20
meets the bound with 32.2 ps to spare at SS; the bound does not change
with the period, and the hold buffers that shift mode asks for on the
same path take some of it. While ``test_mode`` is high
the synchroniser is bypassed and the internal reset follows ``rst_n``
directly.

8. Scan
=======

The block is full scan with 16 chains from ``scan_in[i]`` on the west
edge to ``scan_out[i]`` on the east edge. Every flop except the two of
the reset synchroniser and the 109 spare flip-flops is on a chain. The chain lengths of the routed
netlist, from the project's scan shift check, are listed below.

================================= ============ ============
Chains                            Flops each   Flops in all
================================= ============ ============
0, 2, 4, 6, 8, 9, 11, 13, 15      835          7,515
1, 3, 5, 7, 10, 12, 14            836          5,852
All 16                                         13,367
================================= ============ ============

Each flop of a chain inverts the data that it shifts on. A pattern
therefore leaves the chains of 836 flops unchanged and the chains of 835
flops inverted. During shift ``scan_en`` and
``test_mode`` are high and the clock runs at 100 MHz. ``scan_en`` is the
test enable of every clock gate, the six root gates and the 302 gates
inside the units, so that the gated branches shift.
``test_mode`` bypasses the reset synchroniser, so that the reset is
controlled directly from ``rst_n``. In functional operation both must be
held low.

Shift mode is timed from the netlist with the shift-mode SDC. In run 20
its worst setup slack is 5.15 ns at SS. Its worst hold slack is 29.2 ps
at SS, between two descriptor registers of the buffer control, and
9.1 ps at FF, between two lambda table registers of the configuration
store, the path that also sets the functional hold figure. The hold of
``rst_n`` into the first synchroniser stage, which the notes of release
1.1 gave as 9.9 ps at FF, is 29.3 ps at FF and 44.9 ps at SS in the
block timed on the sign-off parasitics, since the repair now holds
20 ps more at every input (section 9.5).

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
copied from that file of the release layout (run 20, release 1.2). Each row of the tables
below is the worst bit of its group: the model's arc at the slews of the
comparison, the model slack of that bit and the worst block slack of the
group. The main arcs of the functional models at SS are listed below.

======================================== ======== =========== ===========
SS, 0.63 V, 100 C                        Arc (ps) Model slack Block slack
======================================== ======== =========== ===========
``in_data`` setup                        8.6      205.2       224.1
``in_data`` hold                         206.1    73.6        81.8
``in_valid`` setup (control gate enable) 115.6    98.2        107.8
``in_valid`` hold                        190.1    89.5        104.0
``out_ready`` setup                      88.4     25.3        41.3
``out_ready`` hold                       215.0    64.6        74.2
``scan_in`` hold                         208.4    71.3        79.4
``rst_n`` bound of 1 ns                  175.2    17.2        32.4
``clk`` to ``in_ready``, latest          559.1    229.9       255.7
``clk`` to ``in_ready``, earliest        425.3    129.7       157.3
``clk`` to ``out_data``, latest          502.2    186.8       212.1
``clk`` to ``out_data``, earliest        334.5    38.9        65.9
``clk`` to ``status_error``, latest      545.9    143.1       168.6
======================================== ======== =========== ===========

The same arcs at FF are listed below.

======================================== ======== =========== ===========
FF, 0.77 V, 0 C                          Arc (ps) Model slack Block slack
======================================== ======== =========== ===========
``in_data`` setup                        -13.3    343.0       356.6
``in_data`` hold                         137.3    26.5        34.6
``in_valid`` setup (control gate enable) 71.1     258.6       268.7
``in_valid`` hold                        123.6    40.2        51.4
``out_ready`` setup                      48.9     180.7       192.9
``out_ready`` hold                       135.9    27.9        37.0
``scan_in`` hold                         134.5    29.3        37.4
``rst_n`` bound of 1 ns                  102.8    205.4       216.4
``clk`` to ``in_ready``, latest          310.5    362.7       370.4
``clk`` to ``in_ready``, earliest        232.4    52.6        62.2
``clk`` to ``out_data``, latest          289.7    283.4       291.1
``clk`` to ``out_data``, earliest        191.1    11.3        20.6
``clk`` to ``status_error``, latest      311.9    261.3       269.0
======================================== ======== =========== ===========

The worst difference of model and block slack over all bits of each arc
kind is listed below. It is negative for every kind, so no arc of the
functional models is more optimistic than the block's timing. The shift
models give the same worst figures, less the reset bound, which the
shift constraints do not set.

================ ======= ================== ======= ===================
Arc kind         Bits SS Worst SS (ps)      Bits FF Worst FF (ps)
================ ======= ================== ======= ===================
Input setup      83      -9.6 (in_valid)    83      -10.2 (in_valid)
Input hold       83      -7.9 (in_last)     83      -8.1 (in_data[40])
Reset bound      1       -15.2 (rst_n)      1       -11.0 (rst_n)
Output, latest   94      -7.3 (scan_out[8]) 94      -7.6 (out_data[52])
Output, earliest 94      -9.2 (scan_out[5]) 94      -9.2 (scan_out[14])
================ ======= ================== ======= ===================

The sign-off command extracts the layout afresh, and its parasitics
differ from the SPEF of the views. After each sign-off run, the build
therefore compares the widened models once more with the block timed on
the sign-off command's own parasitics (``make model-signoff``, which
``make signoff`` runs). It writes the same tables to
``model_signoff.rst`` in the views folder and fails on the same
conditions. On the layout of release 1.1 the block slacks on these
parasitics lay up to 7.2 ps below those of the views on input setup
(``in_valid`` into the enable of the control gate), 5.5 ps on input hold,
4.1 ps on the reset bound, 3.3 ps on the latest and 6.5 ps on the
earliest outputs, and on the first layout of release 1.2 up to 7.6,
3.9, 0.9, 4.2 and 7.6 ps (run 19). No model slack exceeds them. The worst
differences against them are listed below, and the shift models give the
same figures.

================ ======= =================== ======= ===================
Arc kind         Bits SS Worst SS (ps)       Bits FF Worst FF (ps)
================ ======= =================== ======= ===================
Input setup      83      -8.8 (in_valid)     83      -8.0 (in_valid)
Input hold       83      -6.6 (scan_in[15])  83      -7.1 (scan_in[15])
Reset bound      1       -16.3 (rst_n)       1       -10.8 (rst_n)
Output, latest   94      -3.4 (out_data[19]) 94      -5.5 (out_data[19])
Output, earliest 94      -6.7 (out_data[14]) 94      -7.9 (out_data[3])
================ ======= =================== ======= ===================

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
  hold. The 5% derates put that clock 24.2 ps after or before the mean
  at SS (13.2 ps at FF), while the budgets of section 9.1 put the
  encoder's edge at the mean. The output paths share part of their clock
  path with the reference register, and the sign-off credits at least
  7.0 ps of it at SS (3.3 ps at FF).
- The mean of section 6 counts from the input of the
  ``BUFx2_ASAP7_75t_R`` that the constraints put on ``clk``, and the
  model from the ``clk`` pin, 8.9 to 12.3 ps later at SS. The same
  driver on each data input adds up to 12.6 ps to its budget, on
  ``in_valid``, whose pin carries 3.1 fF.
- The clock-to-output arcs are scaled by the late and early derates,
  1.05 and 0.95, before their margin is added.
- The arc of the ``rst_n`` bound of section 7 takes off the capture
  clock, 265.9 ps at SS, which the bound of 1 ns ignores.

The clock figures of the block's timing that the margins are derived
from are listed below.

====== ================================================ ======= =======
Symbol Figure                                           SS (ps) FF (ps)
====== ================================================ ======= =======
M      mean register arrival                            287.6   171.8
Re     reference register's clock, early                263.4   158.5
Rl     reference register's clock, late                 311.8   185.0
Ce     clk port to its first cell, early                8.9     4.8
Cl     clk port to its first cell, late                 12.3    6.3
De     data port to its first cell, least               1.7     1.0
Dl     data port to its first cell, most                12.6    6.4
Pl     least common clock credit of an output, latest   7.0     3.3
Pe     least common clock credit of an output, earliest 7.0     3.3
L      clock of the bound's register, early             265.9   151.3
====== ================================================ ======= =======

The margins are listed below. The applied margin is the derived one
rounded up to a whole picosecond, with 1 ps added for the interpolation
of the model's tables, which left at most 0.3 ps on the layout of run
12, and an allowance for the sign-off command's own extraction (section
9.2). The allowance is set per arc kind from the largest difference
between the two extractions on the layouts of releases 1.1 and 1.2,
rounded up: 8 ps for input setup, 6 ps for input hold, 5 ps for the
reset bound, 5 ps for the latest and 8 ps for the earliest outputs.
Release 1.1 allowed 4 and 7 ps on the outputs, and release 1.0.1 4 ps
on every arc kind. Figures and margins are
derived again in every build, and the comment line of each Liberty file
states the margins that it carries. The shift models take the same
margins, less the reset bound, which the shift constraints do not set.

================ ==================== ========== ========== ========== ==========
Arc kind         Margin               Derived SS Applied SS Derived FF Applied FF
================ ==================== ========== ========== ========== ==========
Input setup      Rl - M - Ce + Dl     27.9       37         14.8       24
Input hold       M - Re + Cl - De     34.8       42         18.6       26
Reset bound      Rl - M - Ce + Dl + L 293.8      300        166.1      173
Output, latest   M - Re + Cl - Pl     29.5       36         16.3       23
Output, earliest Rl - M - Ce - Pe     8.3        18         5.1        15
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
``scan_in`` setup                 -10.0    5691.4      5710.2
``scan_in`` hold                  208.4    71.3        79.4
``rst_n`` setup                   563.4    5118.0      5135.8
``rst_n`` hold                    245.4    34.2        43.1
``clk`` to ``scan_out``, latest   507.4    5749.2      5756.5
``clk`` to ``scan_out``, earliest 365.2    69.6        84.2
================================= ======== =========== ===========

The same arcs at FF are listed below.

================================= ======== =========== ===========
FF, 0.77 V, 0 C                   Arc (ps) Model slack Block slack
================================= ======== =========== ===========
``scan_in`` setup                 -23.9    5821.2      5834.9
``scan_in`` hold                  134.5    29.3        37.4
``rst_n`` setup                   319.5    5477.7      5491.0
``rst_n`` hold                    142.4    21.4        29.8
``clk`` to ``scan_out``, latest   293.0    5847.8      5858.2
``clk`` to ``scan_out``, earliest 205.1    25.4        34.8
================================= ======== =========== ===========

Setup has more than 5 ns to spare. The tightest arcs are the hold of
``rst_n`` at FF, with 21.2 ps in the model and 29.4 ps in the block's
timing (35.2 ps in the model at SS), and the earliest ``clk`` to
``scan_out`` at FF, with 26.0 ps in the model. In release 1.1 the hold
of ``rst_n`` had 1.5 ps in the model at FF.

``scan_en`` and ``test_mode`` are held constant in each mode, so neither
model has an arc on them, and the sign-off does not time their changes.
The encoder must change them only while the clock runs at the shift rate
or is stopped. ``make scan-enable-timing`` times both as shift-mode
inputs with the 4.0 ns budget of the north edge, on the routed layout
with the sign-off command's parasitics at SS and FF. The results of
the release layout (run 20) are listed below. Setup is the worst at SS
and hold the worst at FF, and the delays run from the port to the
endpoints, late for setup.

========================= ====== ========== ========= ============= =============
Endpoints                 Count  Setup (ns) Hold (ps) Delay SS (ps) Delay FF (ps)
========================= ====== ========== ========= ============= =============
``scan_en`` to scan flop  13,367 4.77       37.9      151 to 1,091  77 to 610
SE pins
``scan_en`` to clock gate 308    4.76       102.4     220 to 1,026  118 to 589
test enables
``test_mode`` to flop D   2,700  5.19       27.5      306 to 712    160 to 397
pins (reset bypass)
``test_mode`` to clock    45     5.15       135.8     313 to 517    176 to 294
gate enables (reset)
========================= ====== ========== ========= ============= =============

The worst hold of ``scan_en`` is at the SE pin of
``u_decision.wr_levels[54]``, 63.7 ps at SS and 37.9 ps at FF, and that
of ``test_mode`` at the D pin of ``u_decoder.state[0]``, 61.5 and
27.5 ps. ``test_mode`` drives no test enable of a clock gate. It reaches
only the reset bypass, and through the internal reset the D pins of
2,700 flops and the enables of the 45 clock gates of the RTL, which the
reset opens. The spare flip-flops have their SE pins tied low, so
``scan_en`` does not reach them. On the layout of release 1.1 the same
check gave ``scan_en`` 4.95 ns of setup and 23.5 ps of hold; on the
first layout at 952.4 ps it failed with -0.8 ps of hold at SS, which
the repair of release 1.2 now prevents (section 9.5).

9.5 Changes from release 1.1
----------------------------

Release 1.2 replaces release 1.1 in the encoder's faster speed grade,
at 1.05 GHz, without a change to the encoder's floorplan or to the
block's budgets in absolute time. The LEF is identical, with the same
outline, 183 pins and their shapes, and the same obstructions on every
layer. The Liberty models keep the 359 functional and 360 shift arcs,
but nearly every table has changed with the new layout. The largest
changes are listed below, as ``make compare-views`` reports them
against the views of a clean build of release 1.1.

=================================== ========================== ==========================
Figure                              SS, 0.63 V, 100 C          FF, 0.77 V, 0 C
=================================== ========================== ==========================
Input setup constraints, median     +42 to +46 ps, at most     +24 ps, at most +47 ps
                                    +89 ps
Input hold constraints, median      -27 to -31 ps, at most     -17 ps, at most -38 ps
                                    -70 ps
Clock to output, median             +6 to +7 ps                -1 to 0 ps
Clock to ``scan_out[4]`` at 92 fF   up to +145 ps              up to +73 ps
Minimum period                      1027.3 to 914.7 ps         593.8 to 519.8 ps
Clock tree path arcs                -16 to +2 ps               -9 to +1 ps
Load of ``scan_en``                 9.17 to 1.63 fF            9.42 to 1.82 fF
Load of ``test_mode``               16.25 to 9.97 fF           16.64 to 10.40 fF
Load of ``in_valid``                0.68 to 3.11 fF            0.75 to 3.36 fF
Area attribute                      15,225 to 15,514 um2       the same
=================================== ========================== ==========================

The repair of release 1.2 holds 20 ps more hold at every timed input,
in both modes, so that the widened models keep positive hold slack at
the encoder's top with the budgets of section 9.1 (Drogue-RDOQ release
notes, section 2.2). Each input's path to its first register is
therefore longer: the input hold constraints fell and the setup
constraints rose. At 952.4 ps the inputs have 89.2 ps less inside the
block than at 1041.6 ps, since the budgets are fixed in absolute time.
The closest functional input arcs at SS are ``out_ready`` into the
readout, with 25.3 ps in the model and 44.5 ps in the block timed on the
sign-off parasitics, and the ``rst_n`` bound, with 17.2 and 33.5 ps.
``scan_out[4]`` is driven by a BUFx2 in place of a BUFx4, which halves
its largest load in the model to 92.2 fF. The mean register arrival of
section 6 moves from 284.8 to 287.1 ps at SS and from 170.7 to 172.1 ps
at FF, and the encoder must balance its tree to it. The encoder's
top-level timing must be run again with the models of release 1.2, in
both modes and at both corners, at 952.4 ps.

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

- The layout rule deck judged 184 of the die's 322 windows of 10 um on
  release 1.2 over the sign-off run and four further seeds, with 80.4%
  of the signal wiring, and found no violation (run 20, section 4). On
  release 1.3 it judged 232 windows over its sign-off run and twelve
  further seeds, with 93.1% of the signal wiring, and found no violation
  (run 22, section 4). Nine of the ten windows that hold the change's
  wiring were judged. Window (1,7), from 9.8 to 19.5 um in x and 69.1 to
  79.0 um in y, with 5 of the changed nets, was drawn by none of the
  thirteen runs. In the windows of each sign-off run, 42,075 markers lie
  in 14 rules that stock blocks also break, and they are not judged. On
  release 1.1 nine runs judged 207 windows, which held 89.5% of the
  signal wiring.
- The sign-off command's register check of the RTL leaves 1,342 of its
  40,701 compare points on release 1.2, and 1,355 on release 1.3,
  products and sums of the datapath, to 20,000 random cycles. The
  project's own equivalence check proves the placed and the routed
  netlist of release 1.2, and the routed netlist of release 1.3, against
  their RTL in full, in functional mode with the scan outputs removed.
- The kit has no LVS deck. The GDS metal and vias were traced to the
  cell pins, and no device was extracted.
- The kit has no antenna rules, so no antenna check was made. Release
  1.3 keeps two short branches of released wiring on M3 and M4 that led
  to pins the change took off their nets (section 13.2).
- Every figure that rests on the SRAM views is an estimate, among them
  the paths through the macros, the power and the IR drop.
- The power and the idle ratio come from simulations without cell
  delays, so glitch power is not counted.
- The hand-off views are compared with the routed DEF, and the timing
  models with the block's own timing and with the block timed on the
  sign-off command's parasitics (section 9.2). They are not judged
  otherwise. The SPEF of the views is the flow's extraction, not the
  sign-off command's own, and the models' allowance for the difference
  was derived from the layouts of releases 1.1 and 1.2.
- ``scan_en`` and ``test_mode`` are constant in each mode, so the
  sign-off does not time a change of either. The project's own check
  times them at the shift clock (section 9.4).
- The LEF cut-outs were checked for their geometry and with one trial
  route by OpenROAD's router on the layout of run 12, and not with the
  encoder's router.

12. Release 1.3
===============

Release 1.3 (commit 91923db, run 22) keeps every base layer, the LEF,
the pins, the port budgets and the clock of release 1.2, and drops into
the encoder in its place. A type 0x6 header with ``in_last`` clears
``status_error`` one cycle after the packet decoder takes it, in input
order (Drogue-RDOQ clear-error packet, section 3). Releases 1.2 and 1.1
take the same header as a packet of unknown type, which sets the flag,
so the encoder's firmware must know which release it drives. The
handshake of every packet, the configuration and the results are
unchanged.

The Liberty models of release 1.3 differ from those of release 1.2 by
more than 1.2 ps only in the ``status_error`` clock-to-output arcs, up to
+7.9 ps at SS and +4.9 ps at FF, because the flag's net now also drives
an input of the new logic, and in the shift-mode setup of ``rst_n``, up
to +24.0 ps at SS, because the bypassed reset now also reaches the flag
through the new logic (Drogue-RDOQ release notes, section 1.3). The encoder's top-level timing must be run again with
them at 952.4 ps. The figures of release 1.3 that differ from those of
the sections above are listed below, from run 22.

=================================== ======================= =======================
Figure                              Release 1.2 (run 20)    Release 1.3 (run 22)
=================================== ======================= =======================
``rst_n`` bound, SS                 +32.2 ps                +33.4 ps
``status_error`` output, SS         +195.8 ps               +187.8 ps
Standard cell power, workload, TT   18.6595 mW              18.6605 mW
Signal wire length                  429,331 um              429,830 um
Spare cells in use                  none                    9 of 1,598
=================================== ======================= =======================

13. Metal-only changes
======================

13.1 Procedure
--------------

A metal-only change keeps every base layer of a released layout and
makes its logic from the spare cells already placed. The clear-error
change of release 1.3 was made as below, and a later change follows the
same steps with its own folder under ``eco/``. The make targets below
are those of commit 3664e88, whose ``eco/eco.mk`` the Makefile still
includes. Releases 1.4 and L2 1.2 are full layouts, and a change on
them must first take that include and its scripts back into the build
and hold the rebuilt layout to the sums of run 26.

1. The change is written as patches against the frozen RTL and model
   (``eco/NAME/rtl.patch``, ``model.patch``), with new cases and a
   testbench of its own, a ``design.json`` that names the patched copy,
   and ``settings.mk``: the unit whose spare groups come first, the top
   routing layers to try and the names of the new nets. The frozen RTL
   and layout scripts are never edited, so ``make`` still builds the
   released database.
2. ``make eco-start`` rebuilds the released layout from the committed
   files and stops unless its routed DEF and netlist equal the released
   ones by SHA-256 (``eco/NAME/start.sha256``).
3. ``make eco-patch`` synthesizes the patched copy with the frozen
   script and constraints, finds the registers whose next state changes
   on random patterns, cuts their new logic where it meets nets of the
   layout that depend on the same registers, and maps that logic onto
   the masters of the free spare cells. ``find.log`` lists the changed
   registers and the nets read, and ``plan.tsv`` the connections.
4. ``make eco-layout`` wires the plan onto the free spares of the unit's
   groups, nearest the changed registers, and onto the nearest other
   groups where the unit has none of a master left. Logic left dead has
   its inputs tied to spare tie nets. Only the nets whose pins change
   are routed again, in a session in which every other net is frozen,
   with the fewest top layers that route them. A changed net keeps its
   wiring but for the branches of pins it lost, and its new branches are
   joined to it at nodes. The final database, netlist, SPEF and SDC are
   written with the flow's extraction.
5. ``make eco-signoff`` writes the GDS and the views, runs the sign-off
   command on the change's configuration, with a ``[frozen]`` table
   whose start is the released DEF and whose layers are those the
   change must not touch, and runs every own check on the change,
   including the proof of the routed netlist against the patched RTL.
   ``make eco-spares`` and ``make eco-masks`` list the spare cells used
   and left, and the masks that the change touches.
6. The change's row of ``runs/signoff.csv`` is written with ``--record``
   from a build whose routed DEF and netlist equal the release build's,
   before the clean-checkout runs.

The scripts change the data inputs of existing registers. A change that
needs a new register, a changed clock enable or an output that changes
in the same cycle stops at step 3 with its reason. A new register takes
a spare flip-flop as the Drogue-RDOQ specification, section 11.4.1,
describes, and its plan is written by hand.

13.2 Spare cells left
---------------------

Release 1.3 uses nine of the 1,407 spare logic cells and flip-flops,
eight in the two groups of the packet decoder and one OAI21 in the
first group of lane 2. The cells left, by unit and kind, are listed in
the Drogue-RDOQ clear-error packet document, section 9. The decoder's
groups keep no AOI21 and no OAI21. The change kept two branches of
released wiring above M3, an M4 segment with its V3 vias and short M3
wires on ``net3966`` and on ``u_decoder._1141_``, which led to pins that
it took off those nets, so that V3 and the layers above stay as
released. A later change that routes near them must allow for them.
14. Two-lane derivative
=======================

14.1 Content and choice of release
----------------------------------

The two-lane derivative is a hard macro of its own for the encoder's
8K30 and 4K120 4:2:0 product line (Drogue-RDOQ two-lane derivative).
It has the ports, packets, handshakes and results of release 1.3,
clear-error packet included, takes two coefficients a cycle and runs at
960 MHz (1041.6 ps). It has its own outline, floorplan, layout and
views. Release L2 1.0 is its first release, signed off in run 24 (run
23 was its first full pass). Release L2 1.1, signed off in run 25, is a
change on L2 1.0's layout with the same outline, LEF, port budgets and
clock insertion, and 21% less standard-cell energy a block. Release L2
1.2, signed off in run 26, is the release to take. It is a full layout
with release 1.4's start wait, on L2 1.0's die and pins, with new
timing models and clock insertion (section 14.3), and 4% less
standard-cell energy a block than L2 1.1.

The releases serve the encoders and clocks listed below. Each is built
from a clean checkout of its commit with the command given. Releases
1.3 to 1.1, L2 1.1 and L2 1.0 let the first beats of a block in while
it waited for a level buffer, so a 32x32 block can miss the latency
limit in mixed traffic (797 and 1,305 cycles, run 26).

============= ======== ========== ============ =========== =========================
Release       Commit   Lanes      Clock        Encoder     Built by
============= ======== ========== ============ =========== =========================
1.4 (run 26)  3d6cfa9  4          1.05 GHz     8K60        ``make signoff``
L2 1.2 (run   3d6cfa9  2          960 MHz      8K30, 4K120 ``make l2-signoff``
26)                                                        (``make signoff`` builds
                                                           it after 1.4)
1.3 (run 22)  91923db  4          1.05 GHz     8K60        ``make signoff`` (release
                                                           1.2, then the change)
1.2 (run 20)  9626948  4          1.05 GHz     8K60        ``make signoff``, without
                                                           the clear-error packet
1.1 (run 17)  d5f4ae2  4          960 MHz      8K60        ``make signoff`` of that
                                                           commit
L2 1.1 (run   5da85d9  2          960 MHz      8K30, 4K120 ``make l2-signoff`` of that
25)                                                        commit
L2 1.0 (run   c1e6bfc  2          960 MHz      8K30, 4K120 ``make l2-final`` of that
24)                                                        commit, held to its sums
                                                           by ``make l2-base-check``
============= ======== ========== ============ =========== =========================

The four-lane releases serve 8K60, with 490 cycles a 4:2:0 group. The
derivative serves 8K30 and 4K120, with 980 cycles a group, and does not
serve 8K60. The cycle figures of both lane counts are given in the
Drogue-RDOQ specification, section 9.3.

14.2 Cell name and views
------------------------

The derivative is signed off, like the four-lane block, as the module
``drogue_rdoq``, which the locked testbench instantiates, and its views
are written under that name into ``build/l2/views``. The same views are
also written under the cell name ``drogue_rdoq_l2`` into
``build/l2/views_l2`` by a script that changes nothing but the name,
and a comparison shows that the two sets differ in the name alone
(section 14.4).

An integrator takes the ``drogue_rdoq_l2`` set: GDS, LEF, the four
Liberty models, the netlist, the SPEF files and the constraints. The
four-lane and the two-lane blocks can then sit in one library and one
netlist, each under its own name. Their views under the shared name
``drogue_rdoq`` can't: the LEF macros, Liberty cells, GDS top cells and
netlist modules would collide, with different sizes, pins and timing
behind one name. The ``drogue_rdoq`` set of the derivative serves only
for a flow that knows a single one of the two blocks.

14.3 Outline, pins and power
----------------------------

The derivative's die is 198.342 x 129.6 um (core 194.022 x 125.28 um),
83% of the four-lane die, and a locked limit (at most 25,706 um2). Its
pins stand on the same edges and in the same order as those of the
four-lane block, over an edge of its own length, so an encoder that
places both must route to each by its own LEF. The supply pins are its
18 VDD and 18 VSS straps on M9, fed at both ends, as section 5.1 gives
for the four-lane block. The figures of both releases are listed below.

=================================== ====================== ====================== ======================
Figure                              Release L2 1.0 (run    Release L2 1.1 (run    Release L2 1.2 (run
                                    24)                    25)                    26)
=================================== ====================== ====================== ======================
Clock                               960 MHz, 1041.6 ps     960 MHz, 1041.6 ps     960 MHz, 1041.6 ps
Setup and hold slack                +31.3 ps (SS), +7.2 ps +22.6 ps (SS), +11.8   +19.9 ps (SS), +11.4
                                    (FF)                   ps (FF)                ps (FF)
Power, workload at TT               52.83 mW with the      50.08 mW with the      49.63 mW with the
                                    macros                 macros                 macros
Standard cell power, load and idle  13.11 mW and 0.207 mW, 10.33 mW and 0.178 mW, 9.88 mW and 0.163 mW,
at TT                               1.58%                  1.72%                  1.65%
Standard-cell energy                7.03 nJ a 32x32 block  5.54 nJ a 32x32 block  5.32 nJ a 32x32 block
Static drop                         1.96% VDD, 1.95% VSS   1.93% VDD, 1.93% VSS   1.85% VDD, 1.77% VSS
Cycles a 32x32 block, latency       515, 1,045             515, 1,045             517, 1,043
Cycles a 4:2:0 group                776                    776                    777
Clock insertion, registers          233.8 to 321.0 ps      233.7 to 320.8 ps      235.5 to 334.1 ps
                                    (SS), 137.1 to 195.5   (SS), 136.9 to 195.3   (SS), 134.5 to 205.4
                                    ps (FF)                ps (FF)                ps (FF)
Mean register arrival               295.94 ps (SS), 175.00 295.77 ps (SS), 174.88 299.58 ps (SS), 176.65
                                    ps (FF), flow's        ps (FF), flow's        ps (FF), sign-off
                                    extraction             extraction             extraction
=================================== ====================== ====================== ======================

The cycle figures in the table are those of each release's own RTL and
testbench: the latency of L2 1.0 and L2 1.1 is that of the first block
of test=workload (their worst block in test=mixed takes 1,305 cycles,
run 26), and their group figure the mean over groups 4 to 17 (run 26).
The figures of the current RTL are given in the Drogue-RDOQ
specification, section 9.3.

The encoder balances its tree to the derivative's ``clk`` pin with the
insertion delay above. Release L2 1.1 keeps L2 1.0's clock tree cell
for cell, and its mean register arrival lies within 0.2 ps of L2
1.0's at SS and FF, so a tree balanced to L2 1.0 serves it unchanged.
Release L2 1.2 has a tree of its own (949 buffers, skew bound 60 ps),
and the encoder's tree must be balanced to its insertion delay.
Every arc of its models lies within 0.21 ps of L2 1.0's, and its LEF is
identical (run 25, section 4).

The idle-to-load ratio is that of the project's power-ratio check:
standard cells at TT on the routed netlist with the flow's extraction
of it, clocks propagated through the tree, and gate-level activity of
the testbench on that netlist with two lanes, the idle window of
``test=idle`` (2,203 to 5,225 ns) and the load window of
``test=workload`` (4,052 to 20,151 ns, the 30 blocks from the end of
block 5 to the end of block 35), every pin annotated. The macros are
not part of it, and the runs have no cell delays, so glitch power is
left out. As on the four-lane block, the spare flip-flops hang on their
units' root gates and stop in idle.

The energy of the standard cells per block, measured the same way on
release 1.1 (the four-lane block at the same 960 MHz, rebuilt from its
commit, where it gave its 16.87 mW again, run 24) and on the
derivative releases, is listed below by unit (``scripts/energy_by_unit.py``
on the power records by unit). The energy per 4:2:0 group is the
workload's power over the group's cycles; no 4:2:0 stream was measured.

======================= ======= ======= ======= ======= ======= ======= ======= =======
Unit                    1.1,    1.1,    L2 1.0, L2 1.0, L2 1.1, L2 1.1, L2 1.2, L2 1.2,
                        mW      nJ      mW      nJ      mW      nJ      mW      nJ
======================= ======= ======= ======= ======= ======= ======= ======= =======
lanes                   4.46    1.220   2.16    1.158   2.12    1.136   2.10    1.129
region search           4.95    1.353   4.70    2.524   2.61    1.403   2.58    1.388
clock tree              4.09    1.119   3.49    1.875   3.02    1.620   2.57    1.382
decision, context       0.79    0.217   0.59    0.315   0.57    0.305   0.57    0.309
buffers, readout,       1.18    0.322   0.90    0.483   0.87    0.468   0.89    0.478
decoder, config
RAM wrappers            0.60    0.164   0.47    0.252   0.45    0.243   0.45    0.243
repair, hold, ports,    0.79    0.217   0.80    0.428   0.68    0.366   0.72    0.389
gates, top
all                     16.87   4.612   13.11   7.034   10.33   5.542   9.88    5.318
======================= ======= ======= ======= ======= ======= ======= ======= =======

A 32x32 block takes 4.61 nJ of standard-cell energy on release 1.1
(262 cycles), 7.03 nJ on L2 1.0 and 5.54 nJ on L2 1.1 (515 cycles) and
5.32 nJ on L2 1.2 (517 cycles); a 4:2:0 group 8.12 nJ (462 cycles),
10.60 nJ and 8.35 nJ (776 cycles) and 8.00 nJ on L2 1.2 (777 cycles).
The lanes do the same work per coefficient, and two lanes over twice
the cycles take the energy of four. The region search reads each
block's 256 cost words once. With two lanes a read of the cost RAMs
waits behind the next block's cost writes to the same macro, so on L2
1.0 its words came every other cycle and its root gate stayed open 513
of 515 cycles. On L2 1.1 the gate opens for the words alone, 262 cycles
a block, and the search takes 1.40 nJ, near the four-lane 1.35 nJ. The
decision, RAM and control gates are open in every cycle of a block on
all three builds (run 25, section 2), so the clock tree and the other
units still run for the whole block; the tree's part below the search
gate fell from 1.06 to 0.60 mW. On L2 1.1, 11,239 flip-flops with
slack use RVT cells, which take less energy a clock edge, and on L2 1.2
10,727. The smaller tree of L2 1.2 takes 0.45 mW less than L2 1.1's. The macros'
energy is not in these figures.

14.4 Name comparison
--------------------

``make l2-compare-renamed`` compares the renamed set with the
signed-off one. The text views must be equal once the signed-off name
is changed at the places that the rename may change (the top module,
the LEF macro, the Liberty library and cell, ``*DESIGN`` of the SPEF
and ``current_design`` of the SDC). The GDS files must have the same
cells, instance counts, database unit and library name, no difference
cell by cell, and an empty XOR on every layer of the flattened top
cell. On the views of run 23 and of release L2 1.0 (run 24) it passed,
and it failed on each of five copies with a planted fault (Drogue-RDOQ
two-lane derivative, section 7). ``make l2-model-check-renamed`` times
the renamed Liberty models under their own cell name: on release L2
1.0 they give the signed-off models' port timing line for line, below
the block's timing on both extractions.
