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

The figures in these notes come from run 17, the ``make signoff`` of a
clean checkout of release 1.1 (the release commit), which ended SIGNOFF
PASS. Release 1.1 has the function, outline, pins and port budgets of
release 1.0.1 and a new layout with fewer cells. A few figures come from
steps that were not repeated on this layout. Each of them names the run
that it comes from, run 12 (release 1.0, the layout of commit 5af2edf).
Section 9.5 lists what changed against release 1.0.1.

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
it, and release 1.1 keeps it. The sizes are listed below.

=================== =============================================
Item                Size
=================== =============================================
Die (LEF SIZE)      224.64 x 138.24 um, 31,054 um2
Core                220.32 x 133.92 um (1.65:1)
Core margin         2.16 um on each side
Utilization         50.4% at the floorplan, 52.4% routed
=================== =============================================

The area attribute of the Liberty models is 15,225 um2, which is less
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
``clk``                         2.65         3.11
``in_*``, ``out_ready``,        0.68 to 0.89 0.75 to 0.97
``rst_n``, ``scan_in``
``scan_en``                     9.17         9.42
``test_mode``                   16.25        16.64
Outputs                         0.16 to 0.25 0.16 to 0.25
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

The static IR drop of run 17 is 2.13% on VDD (14.9 mV) and 1.74% on VSS
(12.2 mV), against the limit of 3% per rail. It was computed with ideal
supplies at 82 feed points, 0.25 um inside both ends of every strap, at
0.70 V. The analysis took the power below.

=============================== ============ ==============================================
Part                            Power        Basis
=============================== ============ ==============================================
Standard cells                  16.8 mW      gate-level activity of the ``test=workload``
                                             load window on the routed netlist, TT, extracted
Macros, typical views           13.6 mW      the kit's typical-only SRAM models
Macros, specification           26.0 mW      4 mW for each fakeram_256x64 and 7 mW for each
                                             fakeram_256x128
Total                           56.4 mW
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
must be at most 12% (specification, section 10.2). Run 17 measured
1.50%: 0.254 mW with the clock running and no valid input, against
16.87 mW under the 32x32 workload. Both are standard-cell powers at the TT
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
Mean register arrival (sign-off)         284.8 ps   211.9 ps   170.7 ps
Port register skew from the mean         8.6 ps     6.7 ps     7.3 ps
Liberty, latest clock tree path          295.2 ps              179.0 ps
Liberty, earliest clock tree path        221.5 ps              131.2 ps
Liberty, minimum period                  1027.3 ps             593.8 ps
======================================== ========== ========== ==========

The Liberty figures are the rising arcs at the clock slew of the
sign-off run (25 ps at SS, 13 ps at FF). The sign-off run measures a
clock skew of 21.7 ps at SS and a clock slew of 27.6 ps at TT, against a
limit of 60 ps. The port register skew is limited to 5% of the period,
52.1 ps, and the sign-off command's port skew figure of run 17 is
8.6 ps, the same in both modes at SS.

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
bounded to 1 ns without clock latency and has no hold check. Run 17
meets the bound with 44.5 ps to spare at SS. While ``test_mode`` is high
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

Shift mode is timed from the netlist with the shift-mode SDC. In run 17
its worst setup slack is 5.08 ns, from ``rst_n`` to the enable of
``u_gate_control``. Its worst hold slack is 15.8 ps at SS, on ``rst_n``
into the first synchroniser stage, and 8.4 ps at FF, on a scan path from
the configuration store into the read register of a cost RAM wrapper
that also sets the functional hold figure. The hold slack of ``rst_n``
into the first synchroniser stage is 9.9 ps at FF.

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
copied from that file of run 17 (release 1.1). Each row of the tables
below is the worst bit of its group: the model's arc at the slews of the
comparison, the model slack of that bit and the worst block slack of the
group. The main arcs of the functional models at SS are listed below.

======================================== ======== =========== ===========
SS, 0.63 V, 100 C                        Arc (ps) Model slack Block slack
======================================== ======== =========== ===========
``in_data`` setup                        -73.8    379.7       389.9
``in_data`` hold                         231.8    44.9        53.2
``in_valid`` setup (control gate enable) 179.4    126.5       136.4
``in_valid`` hold                        237.4    39.3        47.5
``out_ready`` setup                      117.9    88.0        97.8
``out_ready`` hold                       224.2    52.5        60.8
``scan_in`` hold                         241.0    35.6        43.9
``rst_n`` bound of 1 ns                  154.9    40.5        47.4
``clk`` to ``in_ready``, latest          517.4    357.9       368.8
``clk`` to ``in_ready``, earliest        397.0    104.3       117.2
``clk`` to ``out_data``, latest          500.3    275.0       285.8
``clk`` to ``out_data``, earliest        345.6    52.9        65.8
``clk`` to ``status_error``, latest      554.6    220.6       231.5
======================================== ======== =========== ===========

The same arcs at FF are listed below.

======================================== ======== =========== ===========
FF, 0.77 V, 0 C                          Arc (ps) Model slack Block slack
======================================== ======== =========== ===========
``in_data`` setup                        -55.1    475.5       484.8
``in_data`` hold                         153.8    8.4         16.3
``in_valid`` setup (control gate enable) 96.6     323.7       333.1
``in_valid`` hold                        153.4    8.8         16.7
``out_ready`` setup                      61.1     259.3       268.6
``out_ready`` hold                       143.9    18.4        26.4
``scan_in`` hold                         154.3    7.9         15.9
``rst_n`` bound of 1 ns                  87.3     222.4       229.1
``clk`` to ``in_ready``, latest          296.4    464.4       473.3
``clk`` to ``in_ready``, earliest        223.8    45.6        56.2
``clk`` to ``out_data``, latest          287.5    373.4       382.2
``clk`` to ``out_data``, earliest        199.0    20.8        31.2
``clk`` to ``status_error``, latest      322.1    338.7       347.6
======================================== ======== =========== ===========

The worst difference of model and block slack over all bits of each arc
kind is listed below. It is negative for every kind, so no arc of the
functional models is more optimistic than the block's timing. The shift
models give the same worst figures, except for input setup, where
``rst_n`` is among the input checks and gives -9.2 ps at SS and -9.0 ps
at FF.

================ ======= ================== ======= ==================
Arc kind         Bits SS Worst SS (ps)      Bits FF Worst FF (ps)
================ ======= ================== ======= ==================
Input setup      83      -9.6 (in_data[18]) 83      -9.1 (in_data[18])
Input hold       83      -8.2 (scan_in[2])  83      -7.9 (in_data[42])
Reset bound      1       -6.9 (rst_n)       1       -6.7 (rst_n)
Output, latest   94      -6.5 (scan_out[1]) 94      -6.4 (scan_out[8])
Output, earliest 94      -8.4 (scan_out[1]) 94      -7.9 (scan_out[8])
================ ======= ================== ======= ==================

The sign-off command extracts the layout afresh, and its parasitics
differ from the SPEF of the views. After each sign-off run, the build
therefore compares the widened models once more with the block timed on
the sign-off command's own parasitics (``make model-signoff``, which
``make signoff`` runs). It writes the same tables to
``model_signoff.rst`` in the views folder and fails on the same
conditions. On the layout of release 1.1 the block slacks on these
parasitics lie up to 7.2 ps below those of the views on input setup
(``in_valid`` into the enable of the control gate), 5.5 ps on input hold,
4.1 ps on the reset bound, 3.3 ps on the latest and 6.5 ps on the
earliest outputs, and no model slack exceeds them. The worst
differences against them are listed below, and the shift models give the
same figures.

================ ======= ================== ======= ======================
Arc kind         Bits SS Worst SS (ps)      Bits FF Worst FF (ps)
================ ======= ================== ======= ======================
Input setup      83      -2.7 (in_valid)    83      -6.3 (in_valid)
Input hold       83      -2.8 (scan_in[13]) 83      -5.7 (scan_in[13])
Reset bound      1       -2.8 (rst_n)       1       -5.0 (rst_n)
Output, latest   94      -6.3 (scan_out[5]) 94      -5.6 (out_region_x[2])
Output, earliest 94      -1.9 (scan_out[1]) 94      -5.9 (scan_out[1])
================ ======= ================== ======= ======================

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
  hold. The 5% derates put that clock 22.5 ps after or before the mean
  at SS (13.1 ps at FF), while the budgets of section 9.1 put the
  encoder's edge at the mean. The output paths share part of their clock
  path with the reference register, and the sign-off credits at least
  6.9 ps of it at SS (3.3 ps at FF).
- The mean of section 6 counts from the input of the
  ``BUFx2_ASAP7_75t_R`` that the constraints put on ``clk``, and the
  model from the ``clk`` pin, 7.3 to 10.4 ps later at SS. The same
  driver on each data input adds up to 3.5 ps to its budget.
- The clock-to-output arcs are scaled by the late and early derates,
  1.05 and 0.95, before their margin is added.
- The arc of the ``rst_n`` bound of section 7 takes off the capture
  clock, 271.6 ps at SS, which the bound of 1 ns ignores.

The clock figures of the block's timing that the margins are derived
from are listed below.

====== ================================================ ======= =======
Symbol Figure                                           SS (ps) FF (ps)
====== ================================================ ======= =======
M      mean register arrival                            284.7   170.2
Re     reference register's clock, early                262.2   157.2
Rl     reference register's clock, late                 307.2   183.3
Ce     clk port to its first cell, early                7.3     4.0
Cl     clk port to its first cell, late                 10.4    5.5
De     data port to its first cell, least               1.7     1.0
Dl     data port to its first cell, most                3.5     1.7
Pl     least common clock credit of an output, latest   6.9     3.3
Pe     least common clock credit of an output, earliest 6.9     3.3
L      clock of the bound's register, early             271.6   160.4
====== ================================================ ======= =======

The margins are listed below. The applied margin is the derived one
rounded up to a whole picosecond, with 1 ps added for the interpolation
of the model's tables, which left at most 0.3 ps on the layout of run
12, and an allowance for the sign-off command's own extraction (section
9.2). The allowance is set per arc kind from the largest difference
between the two extractions on the layout of release 1.1, rounded up:
8 ps for input setup, 6 ps for input hold, 5 ps for the reset bound,
4 ps for the latest and 7 ps for the earliest outputs. Release 1.0.1
allowed 4 ps on every arc kind. Figures and margins are
derived again in every build, and the comment line of each Liberty file
states the margins that it carries. The shift models take the same
margins, less the reset bound, which the shift constraints do not set.

================ ==================== ========== ========== ========== ==========
Arc kind         Margin               Derived SS Applied SS Derived FF Applied FF
================ ==================== ========== ========== ========== ==========
Input setup      Rl - M - Ce + Dl     18.7       28         10.8       20
Input hold       M - Re + Cl - De     31.2       39         17.6       25
Reset bound      Rl - M - Ce + Dl + L 290.3      297        171.1      178
Output, latest   M - Re + Cl - Pl     26.0       32         15.2       21
Output, earliest Rl - M - Ce - Pe     8.3        17         5.7        14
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
``scan_in`` setup                 -70.3    5754.6      5764.8
``scan_in`` hold                  241.0    35.6        43.9
``rst_n`` setup                   620.3    5064.0      5073.2
``rst_n`` hold                    270.1    6.5         15.7
``clk`` to ``scan_out``, latest   501.2    5752.5      5763.4
``clk`` to ``scan_out``, earliest 342.8    50.1        59.3
================================= ======== =========== ===========

The same arcs at FF are listed below.

================================= ======== =========== ===========
FF, 0.77 V, 0 C                   Arc (ps) Model slack Block slack
================================= ======== =========== ===========
``scan_in`` setup                 -52.5    5851.2      5860.6
``scan_in`` hold                  154.3    7.9         15.9
``rst_n`` setup                   340.8    5457.9      5467.0
``rst_n`` hold                    160.8    1.5         9.7
``clk`` to ``scan_out``, latest   289.2    5850.0      5859.0
``clk`` to ``scan_out``, earliest 193.4    15.2        23.1
================================= ======== =========== ===========

Setup has more than 5 ns to spare. The tightest arc is the hold of
``rst_n`` at FF, with 1.5 ps in the model and 9.7 ps in the block's
timing (6.5 ps in the model at SS). The earliest ``clk`` to ``scan_out``
has 15.2 ps in the model at FF.

``scan_en`` and ``test_mode`` are held constant in each mode, so neither
model has an arc on them, and the sign-off does not time their changes.
The encoder must change them only while the clock runs at the shift rate
or is stopped. ``make scan-enable-timing`` times both as shift-mode
inputs with the 4.0 ns budget of the north edge, on the routed layout
with the sign-off command's parasitics at SS and FF. The results of
run 17 are listed below. Setup is the worst at SS and hold the worst at
FF, and the delays run from the port to the endpoints, late for setup.

========================= ====== ========== ========= ============= =============
Endpoints                 Count  Setup (ns) Hold (ps) Delay SS (ps) Delay FF (ps)
========================= ====== ========== ========= ============= =============
``scan_en`` to scan flop  13,367 4.95       23.5      142 to 911    79 to 513
SE pins
``scan_en`` to clock gate 308    5.08       113.8     232 to 718    126 to 392
test enables
``test_mode`` to flop D   2,700  5.20       24.5      178 to 702    101 to 396
pins (reset bypass)
``test_mode`` to clock    45     5.11       146.4     296 to 555    177 to 302
gate enables (reset)
========================= ====== ========== ========= ============= =============

The worst hold of ``scan_en`` is at the SE pin of
``u_level_ram0.read_data[40]``. ``test_mode`` drives no test enable of a
clock gate. It reaches only the reset bypass, and through the internal
reset the D pins of 2,700 flops and the enables of the 45 clock gates of
the RTL, which the reset opens. On the layout of release 1.0.1 the same
check gives ``scan_en`` 5.14 ns of setup and 14.3 ps of hold.

9.5 Changes from release 1.0.1
------------------------------

Release 1.1 replaces release 1.0.1 without a change to the encoder's
floorplan or constraints. The LEF is identical, with the same outline,
183 pins and their shapes, and the same obstructions on every layer, and
the port budgets of section 9.1 are unchanged. The Liberty models keep
the 359 functional and 360 shift arcs, but nearly every table has
changed with the new clock tree. The largest changes are listed below,
as ``make compare-views`` reports them against the views of release
1.0.1.

=================================== ========================== ==========================
Figure                              SS, 0.63 V, 100 C          FF, 0.77 V, 0 C
=================================== ========================== ==========================
Clock tree path arcs                +35 to +46 ps              +20 to +28 ps
Input hold constraints, median      +56 to +58 ps, at most     +30 ps, at most +51 ps
                                    +95 ps (``in_data[51]``)
Input setup constraints, median     -46 to -48 ps, at most     -23 ps, at most -44 ps
                                    -86 ps (-93 ps on
                                    ``rst_n`` in shift)
Clock to output, median             +32 ps                     +22 ps
Minimum period                      1019.1 to 1027.3 ps        594.1 to 593.8 ps
Load of ``test_mode``               21.82 to 16.25 fF          22.39 to 16.64 fF
Load of ``scan_en``                 7.07 to 9.17 fF            7.57 to 9.42 fF
Area attribute                      16,090 to 15,225 um2       the same
=================================== ========================== ==========================

The mean register arrival of section 6 rises from 247.1 to 284.8 ps at SS
and from 151.2 to 170.7 ps at FF, and the encoder must balance its tree
to it. The encoder's top-level timing must be run again with the models
of release 1.1, in both modes and at both corners. Hold at the block's
inputs needs the closest look, because the hold constraints rose by 56
to 58 ps at SS in the median, and in shift mode the hold of ``rst_n`` at
FF has 1.5 ps in the model (section 9.4).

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

- The layout rule deck judged 207 of the die's 322 windows of 10 um over
  the sign-off run and eight further seeds, with 89.5% of the signal
  wiring, and found no violation (run 17, section 4). In the windows of
  the sign-off run, 40,949 markers
  lie in 13 rules that stock blocks also break, and they are not judged.
  On release 1.0.1 nine runs judged 224 windows, which held 90.7% of the
  signal wiring.
- The sign-off command's register check of the RTL leaves 862 of its
  40,701 compare points, products and sums of the datapath, to 20,000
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
  sign-off command's own, and the models' allowance for the difference
  was derived from the layout of release 1.1 alone.
- ``scan_en`` and ``test_mode`` are constant in each mode, so the
  sign-off does not time a change of either. The project's own check
  times them at the shift clock (section 9.4).
- The LEF cut-outs were checked for their geometry and with one trial
  route by OpenROAD's router on the layout of run 12, and not with the
  encoder's router.
