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
copied from that file of RUN (commit COMMIT). Each row of the tables
below is the worst bit of its group: the model's arc at the slews of the
comparison, the model slack of that bit and the worst block slack of the
group. The main arcs of the functional models at SS are listed below.

======================================== ======== =========== ===========
SS, 0.63 V, 100 C                        Arc (ps) Model slack Block slack
======================================== ======== =========== ===========
``in_data`` setup                        -52.0    349.1       354.9
``in_data`` hold                         234.8    50.7        57.3
``in_valid`` setup (control gate enable) 152.1    145.1       150.1
``in_valid`` hold                        216.2    69.3        75.8
``out_ready`` setup                      56.8     140.4       145.8
``out_ready`` hold                       254.5    31.0        37.9
``scan_in`` hold                         242.2    43.3        49.6
``rst_n`` bound of 1 ns                  164.8    21.8        27.0
``clk`` to ``in_ready``, latest          513.2    370.9       384.9
``clk`` to ``in_ready``, earliest        403.0    101.5       115.2
``clk`` to ``out_data``, latest          514.5    269.6       296.8
``clk`` to ``out_data``, earliest        355.6    54.1        80.9
``clk`` to ``status_error``, latest      585.2    198.9       213.4
======================================== ======== =========== ===========

The same arcs at FF are listed below.

======================================== ======== =========== ===========
FF, 0.77 V, 0 C                          Arc (ps) Model slack Block slack
======================================== ======== =========== ===========
``in_data`` setup                        -52.4    464.7       469.8
``in_data`` hold                         158.9    11.5        17.7
``in_valid`` setup (control gate enable) 89.5     322.7       327.7
``in_valid`` hold                        143.7    26.6        33.0
``out_ready`` setup                      29.9     282.3       287.3
``out_ready`` hold                       160.4    10.0        16.4
``scan_in`` hold                         158.6    11.8        17.9
``rst_n`` bound of 1 ns                  85.9     215.7       221.5
``clk`` to ``in_ready``, latest          299.3    469.7       471.4
``clk`` to ``in_ready``, earliest        234.5    48.2        49.3
``clk`` to ``out_data``, latest          291.6    377.4       379.2
``clk`` to ``out_data``, earliest        207.8    21.4        22.3
``clk`` to ``status_error``, latest      332.1    336.9       338.7
======================================== ======== =========== ===========

The worst difference of model and block slack over all bits of each arc
kind is listed below. It is negative for every kind, so no arc of the
functional models is more optimistic than the block's timing. The shift
models give the same worst figures, with ``rst_n`` among the input
checks.

================ ======= ================== ======= ===================
Arc kind         Bits SS Worst SS (ps)      Bits FF Worst FF (ps)
================ ======= ================== ======= ===================
Input setup      83      -5.0 (in_valid)    83      -5.0 (in_valid)
Input hold       83      -6.3 (scan_in[9])  83      -6.1 (in_data[59])
Reset bound      1       -5.3 (rst_n)       1       -5.8 (rst_n)
Output, latest   94      -1.7 (scan_out[4]) 94      -1.7 (out_data[30])
Output, earliest 94      -1.1 (scan_out[6]) 94      -0.8 (scan_out[4])
================ ======= ================== ======= ===================

The sign-off command extracts the layout afresh. On the layout of run 12
its input port slacks differ from the block slacks by up to 3.8 ps either
way, and its output port slacks lie 9 to 47 ps above them. The input
margins cover the lower ones (section 9.3), so the models lie below the
slacks of the sign-off command as well.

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
  hold. The 5% derates put that clock 24.6 ps after or before the mean
  at SS (13.5 ps at FF), while the budgets of section 9.1 put the
  encoder's edge at the mean. The output paths share part of their clock
  path with the reference register, and the sign-off credits at least
  7.0 ps of it at SS (3.4 ps at FF).
- The mean of section 6 counts from the input of the
  ``BUFx2_ASAP7_75t_R`` that the constraints put on ``clk``, and the
  model from the ``clk`` pin, 8.0 to 11.3 ps later at SS. The same
  driver on each data input adds up to 3.3 ps to its budget.
- The clock-to-output arcs are scaled by the late and early derates,
  1.05 and 0.95, before their margin is added.
- The arc of the ``rst_n`` bound of section 7 takes off the capture
  clock, 285.0 ps at SS, which the bound of 1 ns ignores.

The clock figures of the block's timing that the margins are derived
from are listed below.

====== ================================================ ======= =======
Symbol Figure                                           SS (ps) FF (ps)
====== ================================================ ======= =======
M      mean register arrival                            293.5   178.4
Re     reference register's clock, early                268.9   164.9
Rl     reference register's clock, late                 318.1   191.9
Ce     clk port to its first cell, early                8.0     4.4
Cl     clk port to its first cell, late                 11.3    5.9
De     data port to its first cell, least               1.7     1.0
Dl     data port to its first cell, most                3.3     1.6
Pl     least common clock credit of an output, latest   7.0     3.4
Pe     least common clock credit of an output, earliest 7.0     3.4
L      clock of the bound's register, early             285.0   165.2
====== ================================================ ======= =======

The margins are listed below. The applied margin is the derived one
rounded up to a whole picosecond, with 1 ps added for the interpolation
of the model's tables, which left at most 0.3 ps on the layout of run 12,
and 4 ps more on the input checks for the sign-off command's own
extraction (section 9.2). Figures and margins are derived again in every
build, and the comment line of each Liberty file states the margins that
it carries. The shift models take the same margins, less the reset
bound, which the shift constraints do not set.

================ ==================== ========== ========== ========== ==========
Arc kind         Margin               Derived SS Applied SS Derived FF Applied FF
================ ==================== ========== ========== ========== ==========
Input setup      Rl - M - Ce + Dl     19.8       25         10.8       16
Input hold       M - Re + Cl - De     34.2       40         18.4       24
Reset bound      Rl - M - Ce + Dl + L 304.8      310        176.0      182
Output, latest   M - Re + Cl - Pl     28.9       30         16.0       17
Output, earliest Rl - M - Ce - Pe     9.5        11         5.8        7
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
``scan_in`` setup                 -77.0    5752.6      5758.3
``scan_in`` hold                  242.2    43.3        49.6
``rst_n`` setup                   623.8    5051.7      5057.0
``rst_n`` hold                    290.5    -5.1        2.0
``clk`` to ``scan_out``, latest   510.3    5752.2      5754.4
``clk`` to ``scan_out``, earliest 354.8    53.3        54.7
================================= ======== =========== ===========

The same arcs at FF are listed below.

================================= ======== =========== ===========
FF, 0.77 V, 0 C                   Arc (ps) Model slack Block slack
================================= ======== =========== ===========
``scan_in`` setup                 -62.1    5852.8      5858.0
``scan_in`` hold                  158.6    11.8        17.9
``rst_n`` setup                   358.9    5431.7      5436.8
``rst_n`` hold                    167.1    3.3         9.7
``clk`` to ``scan_out``, latest   296.2    5851.2      5852.9
``clk`` to ``scan_out``, earliest 205.4    19.0        19.9
================================= ======== =========== ===========

Setup has more than 5 ns to spare. The tightest arc is the hold of
``rst_n`` at SS, 2.0 ps in the block's timing (4.5 ps in the sign-off
command's) and -5.1 ps in the model, for an input that changes right at
the mean register arrival. The encoder meets it with any launch that
reaches the pin 10 ps or more after the mean arrival, which the
clock-to-output delay of one flip-flop exceeds.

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
- The hand-off views are compared with the routed DEF and the timing
  models with the block's own timing by the build (section 9.2), and not
  judged otherwise. The SPEF of the views is the flow's extraction, not
  the sign-off command's own, and the margins rest on their difference
  on the layout of run 12.
- ``scan_en`` and ``test_mode`` are constant in each mode, so a change of
  either is not timed (section 9.4).
- The LEF cut-outs were checked for their geometry and with one trial
  route by OpenROAD's router, and not with the encoder's router.
