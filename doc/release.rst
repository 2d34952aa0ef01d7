.. ----------------------------------------------------------------------------
.. release.rst : Drogue-RDOQ release notes
.. ----------------------------------------------------------------------------

==========================
Drogue-RDOQ release notes
==========================

Sections 7 and 8 are the current releases, 1.4 of the four-lane block
and L2 1.2 of the two-lane derivative ``drogue_rdoq_l2``, a block of its
own. Sections 1 to 4 are the earlier releases of the four-lane block,
the newest first, and sections 5 and 6 those of the derivative. The
build commands of an earlier release are those of its own commit.

The latency figures of sections 1 to 6 are those of the first block of
test=workload, which the testbench timed before run 26. The testbench
now takes the worst 32x32 block of every run, and in test=mixed the RTL
of commit 3664e88 (release 1.2's, which release 1.3 changes only in the
error flag) gives 797 cycles at four lanes, and with the derivative's
patches 1,305 at two lanes, above the limits of 560 and 1,072 (run 26).
Releases 1.4 and L2 1.2 replace them.

1. Release 1.3
==============

1.1 Content
-----------

Release 1.3 is release 1.2 with the clear-error packet, made as a
metal-only change of release 1.2's routed layout. It is commit
91923db, whose sign-off run 22 records. Every base layer of release
1.2 stays: the same cells in the same places, the same pins, outline
and clock tree. The new logic is wired onto nine of the spare cells
that release 1.2 placed, and only the masks of M1, V1, M2, V2 and M3
change. The packet is specified in the Drogue-RDOQ clear-error packet
document, which replaces sections 3.1 and 8 of the specification for
release 1.3.

The releases serve the clocks and carry the packet as below. The power
figures are the standard cells under the workload at TT, by the
project's power-ratio check, and the block with its macros by the
sign-off command's power check, each at the release's own clock.

============ ========== ========= ========= ============ ================ ============
Release      Commit     Clock     Period    Clear packet Standard cells   With macros
============ ========== ========= ========= ============ ================ ============
1.3 (run 22) 91923db    1.05 GHz  952.4 ps  yes          18.66 mW         59.38 mW
1.2 (run 20) 9626948    1.05 GHz  952.4 ps  no           18.66 mW         59.38 mW
1.1 (run 17) d5f4ae2    960 MHz   1041.6 ps no           16.87 mW         56.38 mW
============ ========== ========= ========= ============ ================ ============

1.2 Changes from release 1.2
----------------------------

A type 0x6 header with ``in_last`` clears ``status_error`` when the
packet decoder takes it, after every earlier packet, so the encoder's
firmware no longer has to reset and configure the block again after a
malformed packet. In releases 1.2 and 1.1 the same header is a packet
of unknown type, which sets the flag. Every other packet, the
handshake, the configuration and the results of every block are
unchanged.

The change is a patch of the packet decoder in ``eco/clear_error``,
which ``make`` applies to a copy of the frozen RTL and model. The
frozen RTL and layout scripts are those of release 1.2, so ``make``
still builds release 1.2's database, and the change starts only if the
rebuilt routed DEF and netlist equal those of run 20 by SHA-256. The
patched RTL was synthesized, the one register whose next state changes
(``u_decoder.status_error``) was found, and its new logic was cut where
it meets nets of the layout and mapped onto the free spare masters:
2 AOI21, 3 OAI21, 1 NAND2, 1 NAND3 and 2 INV. Eight are spares of the
packet decoder's two groups and one OAI21 comes from the first group of
lane 2, because the decoder's groups hold only two. The register's old
data input and the three cells that only fed it were left dead, with
their inputs tied low to spare tie nets. No cell was added, removed,
moved or resized.

Only the 30 nets whose pins changed were routed again, nine of them
new. The others keep their wiring exactly, and a changed net of
release 1.2 keeps its own wiring but for the branches of the pins that
it lost. The new branches were routed up to M3, the fewest layers that
route them (M2 alone has no vertical tracks), in a session in which all
other wiring was frozen. The wiring pieces removed and added by layer
are listed below (``make eco-masks``). V3 and every layer above are
unchanged, as the sign-off command's frozen check confirms.

====== ======== =====
Layer  Removed  Added
====== ======== =====
M1     39       45
V1     39       45
M2     133      581
V2     36       323
M3     55       499
====== ======== =====

A metal fix is priced by the masks it changes, and this one changes
five: M1, V1, M2, V2 and M3. M1 and V1 change because the spare cells'
pins are on M1 and each new connection lands a V1 via on one.

1.3 Views
---------

The LEF is identical to that of release 1.2, and so to that of release
1.1. The Liberty models keep the 359 functional and 360 shift arcs.
Against release 1.2, ``make eco-compare-views`` finds two groups of arcs
that moved by more than 1.2 ps, listed below. Every other table of the
four models is within 1.2 ps of release 1.2's, most within 0.4 ps.

=================================== ================= =================
Arcs                                SS, 0.63 V, 100 C FF, 0.77 V, 0 C
=================================== ================= =================
Clock to ``status_error``, both     +6.6 to +7.9 ps   +2.8 to +4.9 ps
modes
``rst_n`` setup, shift mode         +13.1 to +24.0 ps +17.8 to +18.2 ps
=================================== ================= =================

The flag's output net now also drives an input of the new logic, which
loads it. In shift mode ``test_mode`` bypasses the reset synchroniser,
and ``rst_n`` now also reaches the flag's data input through the new
logic, which reads the reset term (``_4039_``). That path is longer than
the ones before, within the 4.0 ns budget of the shift clock. In
functional mode ``rst_n`` reaches only the synchroniser, and its bound
of 1 ns has 33.4 ps at SS.

1.4 Main figures
----------------

The main figures of run 22, the ``make signoff`` of a clean checkout of
the release commit, are listed below beside those of run 20, the same
run on release 1.2. A sign-off run of the change with the release bars,
on a second clean clone whose routed DEF and netlist of the change are
the same, ended SIGNOFF PASS, 30 passed, with the record check on all
27 figures. In the ``make signoff`` run the sign-off command of release
1.2 was killed by the out-of-memory killer and was run again alone on
the same build (run 22, section 1).

=============================== ====================== ====================== ==============
Figure                          Release 1.2            Release 1.3            Limit
=============================== ====================== ====================== ==============
Sign-off verdict                SIGNOFF PASS           SIGNOFF PASS, frozen   every check
                                                       judged on 20 items
Setup slack, SS func            +32.2 ps on the rst_n  +33.4 ps on the rst_n  0
                                bound                  bound
Changed paths, setup and hold   n/a                    +104.7 ps and +87.9 ps 0
at SS, flow extraction                                 (SS), +39.6 ps hold
                                                       (FF)
``status_error`` output, SS     n/a                    +187.8 ps              0
Hold slack, worst               +9.1 ps (FF)           +9.1 ps (FF)           0
Hold slack, SS                  +29.2 ps               +29.2 ps               0
Static IR drop, VDD and VSS     2.21% and 1.74%        2.21% and 1.74%        3%
Standard cell power, workload,  18.66 mW               18.66 mW               19.4 mW
TT
Idle power and ratio            0.735 mW, 3.94%        0.735 mW, 3.94%        12%
Power with the macros           59.38 mW               59.38 mW               reported
SLVT share                      11.80%                 11.80%                 35%
Cells, synthesis                55,626                 55,809 (patched RTL)   about 50,000
Cells placed and routed         60,482 and 1,598       the same cells; 9      64,400
                                spare                  spares in use
Cells added, removed, moved,    n/a                    0, 0, 0, 0             0 each
resized
Nets routed again               n/a                    30                     recorded
Signal wire length              429,331 um             429,830 um             reported
Register check of the RTL,      1,342 of 40,701        1,355 of 40,701        reported
points on random cycles
Mutants, all and control        96.7% and 95.0%        96.7% and 95.0%        the check's
                                                                              bars
Cycles per 32x32 block, first   263, 537, 462          263, 537, 462          272, 560, 490
level, 4:2:0 group
=============================== ====================== ====================== ==============

The changed paths run through the nine spare cells, at least 104.7 ps
of setup slack at SS and 39.6 ps of hold slack at FF in the flow's
extraction (``build/eco/clear_error/flow/7_eco.log``). The standard cell
power under the workload rose by 0.001 mW.

The register check of the RTL leaves 1,355 compare points to random
cycles (1,342 in release 1.2), since its files.synth is the patched RTL
synthesized again, which differs from release 1.2's synthesis outside
the decoder too. The sign-off command proved the routed netlist equal to
that synthesis in full, and the project's equivalence check proves the
routed netlist equal to the patched RTL in full.

The mutant check draws its mutants from the patched RTL. In run 22 the
draw held 17 mutants in the packet decoder, three of them in the logic
of ``status_error`` and none on the lines of the clear itself. The
design's own testbench, which is what counts at a release, caught 16 of
them, and the 17th was proved to change no output. The change's own
testbench counts only outside a release. In a study of hand-made single
mutations of the new logic it caught every one that can change an
output. The two that survived change none: the priority of an error
over a clear, which never meet in one cycle, and type compares that
ignore bit 1 or bit 2, which only admit configuration types that never
reach the clear.

1.5 Use in place of release 1.2
-------------------------------

Release 1.3 drops into the encoder where release 1.2 sits, at 1.05 GHz,
with the same LEF, pins and budgets. The encoder's top-level timing
must be run again with the models of release 1.3, in which only the
``status_error`` arcs and the shift-mode setup of ``rst_n`` changed by
more than 1.2 ps. Firmware that never
sends a type 0x6 header sees release 1.2's behaviour. A sender that
does gets ``status_error`` cleared one cycle after the decoder takes the
header.

1.6 Open items and known limitations
------------------------------------

- The layout-rule deck judged 232 windows on the layout of release 1.3
  over its sign-off run and twelve further seeds, with 93.1% of the
  signal wiring, and found no violation (run 22, section 4). Nine of the
  ten windows that hold the change's wiring were judged. Window (1,7),
  from 9.8 to 19.5 um in x and 69.1 to 79.0 um in y, with 5 of the
  changed nets, was drawn by none of the thirteen runs.
- Two branches of released wiring that led to pins the change took off
  their nets were kept where they rose above M3, so that V3 and the
  layers above stay unchanged: an M4 segment with two V3 vias and short
  M3 wires on ``net3966`` and on ``u_decoder._1141_``. They are
  connected to their nets and end open. The kit has no antenna rules, so
  they are not judged.
- The spare cells of the decoder's groups hold no AOI21 and no OAI21
  after the change (change specification, section 9).
- The change routed its new branches in a session in which the router
  reported 303 violations between the frozen wiring of the joined nets
  and their own pins, which that session left unconnected. They are not
  in the layout, and the sign-off routing and layout-rule checks of the
  spliced layout found none.

1.7 Building releases 1.2 and 1.1
---------------------------------

``make`` in a checkout of release 1.3 builds release 1.2's database from
the committed files, and ``make signoff`` signs off release 1.2 and then
the change (``make eco-signoff`` alone). Release 1.1 is built by checking
out commit d5f4ae2 and running ``make signoff`` there.

2. Release 1.2
==============

2.1 Content
-----------

Release 1.2 is the four-lane ``drogue_rdoq`` hard macro on ASAP7 at
1.05 GHz, the encoder's faster speed grade, with the function, outline,
pins and port budgets of release 1.1. It is commit 9626948, whose
sign-off run 20 records, and it drops into the encoder where release 1.1
sits once the encoder's top-level timing has been run again with its
models (section 2.5). Release 1.1 stays the release for 960 MHz. Release
1.2 is new base layers, and it carries the spare cells that a later
metal-only change will need (specification, section 11.4).

The two releases serve the two clocks as below. The power figures are
the standard cells under the workload at TT, by the project's power-ratio
check, and the block with its macros by the sign-off command's power
check, each at the release's own clock.

============ ========== ============ ========= ================ ============
Release      Commit     Clock        Period    Standard cells   With macros
============ ========== ============ ========= ================ ============
1.2 (run 20) 9626948    1.05 GHz     952.4 ps  18.66 mW         59.38 mW
1.1 (run 17) d5f4ae2    960 MHz      1041.6 ps 16.87 mW         56.38 mW
============ ========== ============ ========= ================ ============

Per cycle the standard cells of release 1.2 take 17.77 pJ, against
17.57 pJ for release 1.1 (16.87 mW at 960 MHz). The limit of 19.4 mW at
1.05 GHz is 18.48 pJ a cycle, release 1.1's energy per cycle plus 5%.

2.2 Changes from release 1.1
----------------------------

Release 1.2 must meet setup at 952.4 ps at SS in the sign-off timing,
with at most 35% SLVT cells, at most 64,400 placed and routed standard
cells of the function with the spare cells counted apart, and at most
19.4 mW of standard cell power under the workload at TT, and every
target of release 1.1. Run 18 timed release 1.1 at the new period
before anything was changed, and run 19 records the builds that led to
release 1.2. The changes are listed below.

=== ======================================== ========= ==============================================
No. Change                                   Kind      What it moves
=== ======================================== ========= ==============================================
1   period 952.4 ps, set in one place of the SDC       every clocked path, 89.2 ps shorter
    functional constraints
2   stage 7 of the lanes built from the      RTL       lane rate class, 58% of the failing endpoints
    bounds of its terms                                and 72% of the TNS of release 1.1 at 952.4 ps
3   spare cells after the scan stitch        layout    1,598 cells in 67 groups, 1.89% of the area
4   20 ps more hold at every timed input,    layout    ``scan_en`` hold at SS, -0.8 ps before; model
    ``scan_en`` free in the repair's shift             hold of ``rst_n`` (shift, SS) and ``in_valid``
    scenes                                             (FF), -4.8 and -1.1 ps before
5   extraction allowance of the models       views     latest and earliest output arcs, 4.2 and 7.6
    from the larger of two layouts                     ps on the layout of release 1.2
=== ======================================== ========= ==============================================

Change 1. At 952.4 ps release 1.1's layout missed setup by 68.0 ps on
631 endpoints, with 24.0 ns of TNS, five path classes failing by 62 to
68 ps with logic depth, not wire, as the cause (run 18). Synthesis at the
new period mapped the lanes for delay with 2,846 more cells, and the
block then held 66,108 routed cells and drew 19.65 mW, above both
targets (run 19, build 1).

Change 2. Stage 7 of each lane adds the rate of each context class to the
three candidate costs, compares them and registers the winning level
and its saving, clamped to 23 bits. The saving of level 0 is -rate_zero,
or D - (2^32 - 1) where its cost saturates, which needs neither the
34-bit subtraction nor the clamp; a nonzero level wins only below the
cost of level 0, so only its upper clamp can act; and the comparison
with level 0 needs only the 25-bit sum of D[23:0] and the rate. The
registers take the values of the former logic for every input, which an
equivalence proof of the former stage against the new one shows (run 19,
section 3), and the full testbench, the mutant check and the project's
proof of the routed netlist pass. Synthesis then gives 55,631 cells at
952.4 ps, 4,569 fewer than the former RTL at that period.

Change 3. The spare cells are added by a stage of the layout after the
scan stitch and global placement, in groups over the region of every
unit, with a mix of cells for each kind of unit, inputs tied at their
lowest-leakage level and marked do-not-touch, and named
``spare_<unit>_g<group>_<cell>_<index>``. The specification, section
11.4, gives the mix, the groups and how synthesis, both equivalence
proofs, scan, the clock tree and the power see them. The spare
flip-flops are scan flops outside the chains, with their clock pins on
the free-running clock, so that a change that uses one needs no clock
wiring; they take about 0.45 mW under the workload and 0.47 mW in idle
(run 19).

Change 4. Both the flow's and the sign-off's shift constraints hold
``scan_en`` at 1, so no repair had seen its hold into the SE pins, which
the interface's minimum input delay of 0 asks for; the project's scan
enable check found -0.8 ps at SS on the first layout at 952.4 ps. The
repair now leaves ``scan_en`` free in its shift scenes and takes every
timed input to change 20 ps ahead of the edge, so that the widened
Liberty models also keep positive hold at the encoder's top (run 19,
section 5). The hand-off constraints are unchanged.

Change 5. The Liberty models carry an allowance for the difference
between the flow's extraction and the sign-off command's. It was taken
on the layout of release 1.1, and was measured again on the layout of
release 1.2: the sign-off extraction came below the views' extraction by
up to 7.6 ps (setup), 3.9 ps (hold), 4.2 ps (latest), 7.6 ps (earliest)
and 0.9 ps (reset bound). The latest and earliest allowances rise from 4
and 7 to 5 and 8 ps, so that the allowances cover both layouts.

The record of each path class (``make timing-record``, run 18) was
added with the release.

2.3 Views
---------

The views are the same files as in release 1.1 (section 3.3), with the
contents of the new layout, built by ``make views`` or ``make signoff``
from a clean checkout of the release commit.

2.4 Main figures
----------------

The main figures of run 20, the ``make signoff`` of a clean checkout of
the release commit, are listed below beside those of run 17, the same run
on release 1.1. A sign-off run with the release bars on the same build
ended SIGNOFF PASS as well.

=============================== ====================== ====================== ==============
Figure                          Release 1.1            Release 1.2            Limit
=============================== ====================== ====================== ==============
Sign-off verdict                SIGNOFF PASS           SIGNOFF PASS           every check
Period                          1041.6 ps              952.4 ps               1041.6 ps at
                                                                              most
Setup slack, SS func            +21.5 ps               +32.2 ps on the rst_n  0
                                                       bound, +43.1 ps
                                                       clocked
Hold slack, worst               +8.4 ps (FF, func and  +9.1 ps (FF, func and  0
                                shift)                 shift)
Hold slack, SS                  +26.1 ps func, +15.8   +29.2 ps func and      0
                                ps shift               shift
rst_n bound, SS                 +44.5 ps               +32.2 ps               1 ns bound
rst_n hold in shift, block at   15.7 and 9.7 ps        44.9 and 29.3 ps       0
SS and FF                       (models 6.5 and 1.5    (models 34.2 and 21.4
                                ps)                    ps)
Mean clock arrival, SS and FF   284.8 and 170.7 ps     287.1 and 172.1 ps     reported
Clock skew, SS                  21.7 ps                26.4 ps                reported
Port register skew, SS          8.6 ps                 12.9 ps                5% of the
                                                                              period
Clock slew, TT                  27.6 ps                28.3 ps                60 ps
Fanout                          at most 32             at most 32             32
Static IR drop, VDD and VSS     2.13% and 1.74%        2.21% and 1.74%        3%
                                (estimate)             (estimate)
Standard cell power, workload,  16.87 mW at 960 MHz    18.66 mW at 1.05 GHz   19.4 mW
TT                                                                            (release 1.2)
Energy per cycle, standard      17.57 pJ               17.77 pJ               18.48 pJ
cells
Idle-to-load power              1.50% (0.254 mW)       3.94% (0.735 mW)       12%
Power with the macros (sign-off 56.38 mW               59.38 mW               reported
command)
SLVT share                      12.39%                 11.80%                 35%
Cells, synthesis                57,349                 55,626                 about 50,000
Cells of the function, placed   61,728                 60,482                 64,400
and routed
Spare cells                     none                   1,598, 198.7 um2       about 2% of
                                                       (1.89%)                the area
Hold buffers                    1,194 (1.93%)          1,321 (2.18%)          aim under 3%
Clock tree buffers              835                    904                    reported
Registers                       13,369                 13,369, and 109 spare  reported
                                                       flip-flops
Standard cell area              10,409 um2             10,499.6 um2, and      reported
                                                       198.7 um2 spare
Utilization, floorplan and      50.4% and 52.4%        50.3% and 53.3%        53% start
routed
Signal wire length              412,760 um             429,331 um             reported
Die                             224.64 x 138.24 um,    the same, LEF          31,060 um2
                                31,054 um2             identical
Scan                            16 chains of 835 or    the same
                                836 flops
Register check of the RTL,      862 of 40,701          1,342 of 40,701        reported
points on random cycles
Mutants, all and control        96.7% and 95.0%        96.7% and 95.0%        the check's
                                                                              bars
Cycles per 32x32 block          263                    263                    272
First coefficient to level      537                    537                    560
Cycles per 4:2:0 group          462                    462                    490
=============================== ====================== ====================== ==============

The standard cell power of the workload window splits into the groups
below, as the power and area record gives them. The groups add up to the
figure of the power-ratio check.

=================================== ============= =============
Group (mW, TT)                      Release 1.1   Release 1.2
=================================== ============= =============
Clock tree buffers                  4.09          4.34
Flip-flops                          7.51          8.38
Clock gates                         0.24          0.27
Hold buffers                        0.09          0.10
Other combinational cells           4.94          5.57
Standard cells                      16.87         18.66
=================================== ============= =============

Per cycle, the flip-flops take about as much energy as in release 1.1
(7.98 against 7.82 pJ), with the 109 spare flip-flops on the clock, and
the logic slightly more. In the idle window the tree takes 0.39 mW of
the 0.735 mW, against 0.254 mW for the whole block in release 1.1; the
spare flip-flops and the tree that reaches them take about 0.47 mW
there (run 19). The clock tree holds 904 buffers (386 BUFx8, 233
BUFx16f, 207 BUFx4 and 78 BUFx12), against 835.

The register check of the RTL hands 1,342 compare points to its random
runs, against 862 in release 1.1, most of them products and sums of the
lanes. The project's equivalence check proves the routed netlist against
the RTL in full.

2.5 Use in place of release 1.1
-------------------------------

The LEF of release 1.2 is identical to that of release 1.1: the outline,
the 183 pins and their shapes, and the obstructions of every layer. The
port budgets of the Drogue-RDOQ interface, section 4, are the same in
absolute time, 420 ps outside the block on the west edge and 520 ps on
the east edge, counted from the mean clock arrival, with shift at 100
MHz and its budgets. The Liberty models keep the 359 functional and 360
shift arcs, but nearly every table has changed with the new layout and
the shorter period. The largest changes between the models of the two
releases, as ``make compare-views`` reports them against the views of a
clean build of release 1.1, are listed below.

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

The input setup constraints rose and the hold constraints fell because
the repair now holds 20 ps more hold at every input (section 2.2,
change 4): each input's path to its first register is longer, which
leaves the encoder more hold margin and less setup margin at the block's
pins. Every input arc of the models still meets the budgets with the
slacks of the Drogue-RDOQ integration notes, section 9.2. ``scan_out[4]``
is now driven by a BUFx2 hold buffer in place of a BUFx4, so its largest
load in the model falls from 184.3 to 92.2 fF and its arcs at that load
rise; at the 5 fF of the constraints the change is small. The comment
line of each model states its margins: at SS they are +37, +42, +300,
+36 and -18 ps (input setup, input hold, reset bound, latest and
earliest output), and at FF +24, +26, +173, +23 and -15 ps, against +28,
+39, +297, +32 and -17 ps and +20, +25, +178, +21 and -14 ps in release
1.1. The mean clock arrival, from which the port budgets count, moves
from 284.8 to 287.1 ps at SS and from 170.7 to 172.1 ps at FF.

The encoder's top-level timing must be run again with the models of
release 1.2, in both modes and at both corners, at 952.4 ps. The block's
inputs have less setup margin than in release 1.1, since the budgets are
fixed in absolute time while the period is 89.2 ps shorter; the closest
input arcs at SS are ``out_ready`` into the readout (25.3 ps in the
model) and the ``rst_n`` bound (17.2 ps in the model).

2.6 Open items and known limitations
------------------------------------

No item is open. ``signoff/pending`` holds no row, and the release run
of the sign-off command applies the release bars, under which an open
item would fail. The limitations below are known from the run records.

- The sign-off mutant check counts two survivors that change only the
  clock gating, mutants 9 and 92 in run 20, as in run 17. The project's
  gate checker, which ``make signoff`` runs, fails on both.
- The sign-off command's register check of the RTL leaves 1,342 of
  40,701 compare points, products and sums of the datapath, to its
  random runs. The project's equivalence check proves the routed netlist
  in full.
- The layout-rule deck judged 184 of the die's 322 windows over the
  sign-off run and four further seeds, with 80.4% of the signal
  wiring and no violation (run 20, section 4).
- The kit's SRAM macros have typical-only timing and power views and no
  layout. Paths through them, the power and the IR drop are estimates,
  and the GDS holds the macros as empty cells. The drop takes the macros'
  power of the locked limits, set for 960 MHz. With 9.4% more macro
  power the drop would rise by at most 9.4%, to 2.42% on VDD, within the
  3%; that case was not run.
- Power and the idle ratio come from simulations without cell delays, so
  glitch power is left out.
- The kit has no LVS deck and no antenna rules. The LVS check traces
  metal and vias to the cell pins and extracts no device.
- The spare flip-flops draw about 0.47 mW of clock power in idle and
  0.45 mW under the workload (run 19), since their clock pins are on the
  tree. Tied clock pins would leave unclocked registers, which the flow's
  constraint check refuses.
- The allowance of the Liberty models for the sign-off command's
  extraction comes from two layouts, those of releases 1.1 and 1.2. The
  build compares the models with the block timed on the sign-off
  parasitics after each sign-off run and fails if the allowance falls
  short.
- The block has 55,626 cells after synthesis against the statement of
  work's estimate of about 50,000, because four lanes are needed for the
  4:2:0 rate (specification, section 14.1).
- The 4:2:0 rate of 490 cycles holds while the sender offers a beat in
  at least 90% of the cycles (Drogue-RDOQ interface, section 3.2).
- Two lanes are legal in simulation only. The block is built and signed
  off with four.

2.7 Building releases 1.1 and 1.0.1
-----------------------------------

Releases 1.1 and 1.0.1 can still be built. Release 1.1 is commit
d5f4ae2 and release 1.0.1 is commit 293b45c, and

.. code-block:: text

   make signoff

in a clean checkout of either commit rebuilds that release and its views
with the flow settings of that commit, on the tool versions that its
tool notes (Tools of the build, section 1) list. Runs 17 and 14 record
those runs. A clean clone of commit d5f4ae2 built in this way in run 19
gave the routed layout of run 17 again, with 61,728 cells, 12.39% SLVT
and 835 clock tree cells. A build at one commit uses that commit's
constraints, so release 1.1 is timed at 1041.6 ps and release 1.2 at
952.4 ps.

3. Release 1.1
==============

3.1 Content
-----------

Release 1.1 is the four-lane ``drogue_rdoq`` hard macro on ASAP7 at
960 MHz, with the function, outline, pins and port budgets of release
1.0.1 and fewer cells and less power. A release is named by its version
and by the commit at which its sign-off runs were made. Release 1.1 is
commit d5f4ae2, whose sign-off run 17 records. The release holds the source,
the constraints, the layout scripts and the sign-off configuration. The
hand-off views are built from them and are not committed. Release 1.1
takes the place of release 1.0.1 in the encoder, once the encoder's
top-level timing has been run again with its models (section 3.5).

3.2 Changes from release 1.0.1
------------------------------

Release 1.1 must hold at most 64,400 placed and routed standard cells
and at most 18.9 mW of standard cell power under the workload at TT,
both 10% below release 1.0.1. Run 15 records where the cells and the
power of release 1.0.1 went, and run 16 records the six changes below,
in the order in which they were made, each with the figure of run 15
that it moves.

=== ======================================== ========= ==============================================
No. Change                                   Kind      Figure of release 1.0.1 that it moves
=== ======================================== ========= ==============================================
1   a clock gate for each beat of the        RTL       1,807 hold multiplexers and 1,813 inverters
    configuration tables                               in the configuration store, no clock gate
2   lane rate copies load only when their    RTL       944 copies clocked on every edge for 1.08 mW,
    selection or a set changes                         0.001 toggles a bit and cycle
3   up to 32 flops behind an inferred clock  synthesis 833 inferred gates of 6 to 8 flops, 0.72 mW
    gate
4   synthesis at high effort                 synthesis cells of the logic in every unit
5   BUFx16f only as the root buffer of the   layout    311 BUFx16f in the tree, which took 6.23 mW
    clock tree builder
6   hold repaired to 6 ps, not 15 ps         layout    2,047 hold buffers, 1,262 of them on scan
                                                       paths
=== ======================================== ========= ==============================================

Change 1. Synthesis turns an enable into a clock gate only for registers
without a synchronous reset. Every row of the scale lists and the lambda
table and every beat of context states has both, so each of the 2,192
bits of the configuration store kept a hold multiplexer that read its
own output through an inverter. Each of the 16 scale rows, the 16 lambda
rows and the 3 beats of context states now has an instantiated clock
gate, which the write of its beat or the reset opens, and the register
loads the reset value or the write data. The 35 gates hang under the
store's root gate and have their test enable on ``scan_en``. The
function and the reset values are unchanged.

Change 2. A lane's rate copy equals the set entry that the lane's parity
and far flag selected one cycle earlier, so it can change only in a
cycle after its parity or far flag changed, or after a set was written.
Each lane's copies now load only then, through a clock gate for the
lane, and the lookup and product registers of the formation sequence
load only while a set is formed. The lanes see the same rates as before
in every cycle. Nine flops hold the last selection of each lane
and the set write, so the block has 13,369 registers in place of 13,360.

Changes 3 and 4 are settings of synthesis. With gates of up to 32 flops
synthesis infers 263 gates in place of 833, and fewer gates hang on the
free-running levels of each branch. Change 5 takes BUFx16f out of the
buffers that the tree builder picks from and leaves it as the root
buffer. The tree of release 1.1 still holds 228 BUFx16f, against 311,
and takes 4.09 mW in place of 6.23 mW. Change 6 repairs hold on
estimated wires to 6 ps, since extraction took about 2 ps off the hold
slack in runs 13 and 14, and the sign-off timing of the routed layout
still shows 8.4 ps at FF.

The Liberty models carry an allowance for the difference between the
flow's extraction and the sign-off command's own. It was 4 ps on every
arc. On the layout of release 1.1 the sign-off extraction took up to
7.2 ps off the ``in_valid`` setup slack, and three arcs came out up to
1.3 ps above the block's timing on the sign-off parasitics, so the
allowance is now set per arc kind from the largest difference on that
layout, rounded up. The allowances are 8 ps for input setup, 6 ps for
input hold, 5 ps for the reset bound, 4 ps for the latest and 7 ps for
the earliest clock-to-output arcs.

The checks and scripts below were added with the release.

- The gate checker binds into all 45 clock gates of the RTL, the six root
  gates, the 35 table beat gates and the four lane copy gates.
- ``make record`` writes the power and area record of a build, and
  ``make compare-views`` compares the LEF and Liberty views of two
  releases.
- ``make scan-enable-timing`` times ``scan_en`` and ``test_mode`` to
  every endpoint at the shift clock.
- The count of the layout-rule windows gives the share of the signal
  wiring in the judged windows.

3.3 Views
---------

The views are built from a clean checkout with

.. code-block:: text

   make views

which synthesizes the RTL, lays it out, merges the GDS and writes the
views into ``build/views``. The views are listed below, and the
Drogue-RDOQ integration notes, section 2, describe them.

================ ============================================================
View             File
================ ============================================================
GDS              ``drogue_rdoq.gds``
LEF              ``drogue_rdoq.lef``
Liberty, func    ``drogue_rdoq_ss.lib`` (0.63 V, 100 C), ``drogue_rdoq_ff.lib``
                 (0.77 V, 0 C)
Liberty, shift   ``drogue_rdoq_shift_ss.lib``, ``drogue_rdoq_shift_ff.lib``
Netlist          ``drogue_rdoq.v``
SPEF             ``drogue_rdoq_ss.spef``, ``drogue_rdoq_ff.spef`` (one
                 extraction)
SDC              ``drogue_rdoq_func.sdc``, ``drogue_rdoq_shift.sdc``
================ ============================================================

``make signoff`` builds the same views and then runs the whole sign-off
and the project's own checks on the routed netlist.

3.4 Main figures
----------------

The main figures of run 17, the ``make signoff`` of a clean checkout of
the release commit, are listed below beside those of run 14, the same run
on release 1.0.1. A sign-off run with the release bars on the same build
ended SIGNOFF PASS as well.

=============================== ================== ==================== ==============
Figure                          Release 1.0.1      Release 1.1          Limit
=============================== ================== ==================== ==============
Sign-off verdict                SIGNOFF PASS       SIGNOFF PASS         every check
Setup slack, SS func            +31.1 ps           +21.5 ps             0
Hold slack, worst               +12.5 ps (FF)      +8.4 ps (FF, func    0
                                                   and shift)
Hold slack, SS                  +34.1 ps           +26.1 ps func,       0
                                                   +15.8 ps shift
``rst_n`` bound, SS             +53.4 ps           +44.5 ps             1 ns bound
Mean clock arrival, SS and FF   247.1 and 151.2 ps 284.8 and 170.7 ps   reported
Clock skew, SS                  26.8 ps            21.7 ps              reported
Port register skew, SS          12.0 ps            8.6 ps               52.1 ps
Fanout                          at most 32         at most 32           32
Static IR drop, VDD and VSS     2.18% and 1.70%    2.13% and 1.74%      3%
                                (estimate)         (estimate)
Standard cell power, workload,  20.98 mW           16.87 mW             18.9 mW
TT                                                                      (release 1.1)
Idle-to-load power              1.18% (0.248 mW)   1.50% (0.254 mW)     12%
Power with the macros           60.47 mW           56.38 mW             reported
(sign-off command)
SLVT share                      10.24%             12.39%               35%
Cells, synthesis                66,710             57,349               about 50,000
Cells, placed and routed        71,581             61,728               64,400
                                                                        (release 1.1)
Hold buffers                    2,047 (2.86%)      1,194 (1.93%)        aim under 3%
Clock tree buffers              551                835                  reported
Registers                       13,360             13,369               reported
Standard cell area              11,275 um2         10,409 um2           reported
Utilization, floorplan and      53.1% and 55.3%    50.4% and 52.4%      53% start
routed
Signal wire length              428,545 um         412,760 um           reported
Die                             224.64 x 138.24    the same             31,060 um2
                                um, 31,054 um2
Scan                            16 chains of 834   16 chains of 835
                                or 835 flops       or 836 flops
Register check of the RTL,      858 of 40,674      862 of 40,701        reported
points on random cycles
Mutants, all and control        96.7% and 95.0%    96.7% and 95.0%      the check's
                                                                        bars
Cycles per 32x32 block          263                263                  272
First coefficient to level      537                537                  560
Cycles per 4:2:0 group          462                462                  490
=============================== ================== ==================== ==============

The standard cell power of the workload window splits into the groups
below, as the power and area record gives them. The groups add up to the
figure of the power-ratio check.

=================================== ============= =============
Group (mW, TT)                      Release 1.0.1 Release 1.1
=================================== ============= =============
Clock tree buffers                  6.23          4.09
Flip-flops                          8.71          7.51
Clock gates                         0.72          0.24
Hold buffers                        0.11          0.09
Other combinational cells           5.22          4.94
Standard cells                      20.98         16.87
=================================== ============= =============

The clock tree holds 835 buffers (399 BUFx8, 228 BUFx16f, 118 BUFx4 and
90 BUFx12), against 551 in release 1.0.1, yet takes 2.13 mW less, since
most of them sit behind gates that are closed for much of the window.

3.5 Use in place of release 1.0.1
---------------------------------

The LEF of release 1.1 is identical to that of release 1.0.1: the
outline, the 183 pins and their shapes, and the obstructions of every
layer. The port budgets of the Drogue-RDOQ interface, section 4, are
unchanged. The Liberty models keep the 359 functional and 360 shift arcs
of release 1.0.1, but nearly every table has changed, because the clock
tree is new. The largest changes between the models of the two releases
are listed below.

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
=================================== ========================== ==========================

The comment line of each model states its margins. At SS they rose from
+23, +36, +264, +30 and -13 ps to +28, +39, +297, +32 and -17 ps (input
setup, input hold, reset bound, latest and earliest output), and at FF
from +15, +23, +156, +20 and -10 ps to +20, +25, +178, +21 and -14 ps.
The area attribute of the models falls from 16,090 to 15,225 um2, which
is below the outline in both releases. The mean clock arrival, from
which the port budgets count, rises from 247.1 to 284.8 ps at SS and from
151.2 to 170.7 ps at FF, so the encoder must balance its tree to the new
insertion delay. The encoder's top-level timing must be run again with
the models of release 1.1, in both modes and at both corners. Hold at
the block's inputs needs the closest look, since the hold constraints
rose by about 56 ps at SS.

3.6 Open items and known limitations
------------------------------------

No item is open. ``signoff/pending`` holds no row, and the release run
of the sign-off command applies the release bars, under which an open
item would fail. The limitations below are known from the run records.

- The sign-off mutant check counts two survivors that change only the
  clock gating, mutants 9 and 92 in run 17. The project's gate checker,
  which ``make signoff`` runs, fails on both.
- The sign-off command's register check of the RTL leaves 862 of 40,701
  compare points, products and sums of the datapath, to its random runs.
  The project's equivalence check proves the routed netlist in full.
- The layout-rule deck judged 207 of the die's 322 windows over the
  sign-off run and eight further seeds, with 89.5% of the signal wiring
  and no violation (run 17, section 4). The 115 windows never judged
  hold 10.5% of the wiring, 58 of them over the SRAM macros.
- The kit's SRAM macros have typical-only timing and power views and no
  layout. Paths through them, the power and the IR drop are estimates,
  and the GDS holds the macros as empty cells.
- Power and the idle ratio come from simulations without cell delays, so
  glitch power is left out.
- The kit has no LVS deck and no antenna rules. The LVS check traces
  metal and vias to the cell pins and extracts no device.
- The allowance of the Liberty models for the sign-off command's
  extraction was derived from one layout, that of release 1.1. The build
  compares the models with the block timed on the sign-off parasitics
  after each sign-off run and fails if the allowance falls short.
- The block has 57,349 cells after synthesis against the statement of
  work's estimate of about 50,000, because four lanes are needed for the
  4:2:0 rate (specification, section 14.1).
- The 4:2:0 rate of 490 cycles holds while the sender offers a beat in
  at least 90% of the cycles (Drogue-RDOQ interface, section 3.2).
- Two lanes are legal in simulation only. The block is built and signed
  off with four.

3.7 Building release 1.0.1
--------------------------

Release 1.0.1 can still be built. It is commit 293b45c, and

.. code-block:: text

   make signoff

in a clean checkout of that commit rebuilds it and its views with the
flow settings of that commit, on the tool versions that its tool notes
(Tools of the build, section 1) list. Run 14 records that run.

4. Release 1.0.1
================

4.1 Content
-----------

Release 1.0.1 is the four-lane ``drogue_rdoq`` hard macro on ASAP7 at
960 MHz, with the interleaved cost ring and per-block readout. Release
1.0.1 is commit 293b45c (run 14). Its views are the files of section
2.3. Release 1.0 was commit 2963532, signed off in runs 11 and 12.

4.2 Changes from release 1.0
----------------------------

The changes below come from a review of release 1.0. Run 13 records
each of them.

- The constraints and the sign-off configuration limit fanout to 32, and
  the flow repairs to the limit. The block was laid out again, and 617
  nets above 32 sinks fell to none.
- The control pipeline of the decision stage had two processes writing
  one variable, which the simulator warned of. Each process now has a
  variable of its own. The logic is unchanged.
- The Liberty models are widened by derived margins, so that no arc is
  more optimistic than the block's own timing, and shift-mode models are
  added for the scan ports at 100 MHz. The build compares every port arc
  of the models with the block's timing on both extractions.
- The LEF obstructions on M4 and M5 are cut back around each signal pin,
  so that a router can reach the pins from the edge.
- ``test=c420_stall`` reports its group figure, and the interface states
  the input rate that the sender must keep for the 4:2:0 rate.
- The routed netlist is proved equal to the RTL by the project's
  equivalence check within ``make signoff``.
- The layout-rule deck was run with eight further seeds of windows.

4.3 Main figures
----------------

The main figures of run 14, the ``make signoff`` of a clean checkout of
commit 293b45c, are listed below. A sign-off run with the release bars
on the same build ended SIGNOFF PASS as well (25 minutes).

=============================== ================================ ==============
Figure                          Value                            Limit
=============================== ================================ ==============
Sign-off verdict                SIGNOFF PASS, 29 checks passed   every check
Setup slack, SS func            +31.1 ps                         0
Hold slack, worst               +12.5 ps (FF, func and shift)    0
Hold slack, SS                  +34.1 ps                         0
``rst_n`` bound, SS             +53.4 ps                         1 ns bound
Mean clock arrival, SS and FF   247.1 ps and 151.2 ps            reported
Clock skew, SS                  26.8 ps                          reported
Fanout                          at most 32                       32
Static IR drop                  2.18% VDD, 1.70% VSS (estimate)  3%
Idle-to-load power              1.18% (0.248 and 20.98 mW, TT)   12%
SLVT share                      10.24% of cells                  35%
Die                             224.64 x 138.24 um, 31,054 um2   31,060 um2
Utilization                     53.1% floorplan, 55.3% routed    53% start
Cells                           71,581 placed and routed, 2,047  about 50,000
                                of them hold buffers (2.86%)
Scan                            16 chains of 834 or 835 flops
Mutants, all and control        96.7% and 95.0%                  the check's
                                                                 bars
Cycles per 32x32 block          263                              272
First coefficient to level      537                              560
Cycles per 4:2:0 group          462                              490
=============================== ================================ ==============

4.4 Open items
--------------

No item was open. ``signoff/pending`` held no row, and the release run
of the sign-off command applied the release bars, under which an open
item would fail.

4.5 Known limitations
---------------------

The limitations below are known from the run records and the design
review.

- The kit's SRAM macros have typical-only timing and power views and no
  layout. Paths through them, the power and the IR drop are estimates,
  and the GDS holds the macros as empty cells.
- Power and the idle ratio come from simulations without cell delays, so
  glitch power is left out.
- The kit has no LVS deck and no antenna rules. The LVS check traces
  metal and vias to the cell pins and extracts no device.
- The layout rule deck ran on 224 of the 322 windows of the die (70%),
  over the sign-off run and eight further seeds, and 98 windows were not
  judged. The judged windows held 90.7% of the signal wiring.
- The sign-off command's register check of the RTL leaves 858 of 40,674
  compare points, products and sums of the datapath, to its random runs.
  The project's equivalence check proves the routed netlist in full.
- The Liberty margins allow 4 ps for the difference between the flow's
  and the sign-off command's extraction, which the build checks after
  each sign-off run.
- The block has 66,710 cells after synthesis against the statement of
  work's estimate of about 50,000, because four lanes are needed for the
  4:2:0 rate (specification, section 14.1).
- The sign-off mutant check counts two survivors that change only the
  clock gating. The own gate probe shows both.
- The 4:2:0 rate of 490 cycles holds while the sender offers a beat in
  at least 90% of the cycles (Drogue-RDOQ interface, section 3.2).
- Two lanes are legal in simulation only. The block is built and signed
  off with four.

5. Release L2 1.0
=================

5.1 Content
-----------

Release L2 1.0 is the first release of the two-lane derivative
``drogue_rdoq_l2`` (Drogue-RDOQ two-lane derivative), commit c1e6bfc,
signed off in run 24. It serves the encoder's 8K30 and
4K120 4:2:0 line at 960 MHz (1041.6 ps); the four-lane releases serve
8K60. It has release 1.3's function, ports, packets and handshakes,
clear-error packet included, and takes two coefficients a cycle: 515
cycles a 32x32 block, 1,045 cycles of latency and 776 cycles a 4:2:0
group (the mean over groups 4 to 17 of test=c420, run 26). Its die is 198.342 x 129.6 um (25,705.1 um2), its five SRAM
macros stand in one row on the south edge, and its pins lie on the
edges of the four-lane block in the same order.

5.2 Changes from the first pass
-------------------------------

Run 23 was the derivative's first full pass. Release L2 1.0 keeps its
RTL, synthesis, outline, pins and macro row, and changes the following.

- Each lane is placed in a band of its own over the level RAMs, along
  its data flow (derivative specification, section 4.4). The placed WNS
  at SS before repair went from -66.7 to -13.4 ps, 1.3% of the period;
  the signed-off signal wire grew 5.0%, and setup at SS from +18.1 to
  +31.3 ps.
- The timing models take the derivative's own allowance for the gap
  between the views' extraction and the sign-off command's, 14 ps on
  the earliest and 9 ps on the latest clock-to-output arcs, measured on
  this layout (derivative specification, section 7).
- The die area is a locked limit (at most 25,706 um2).
- The gate checker now also runs mutant 92, the second survivor of the
  sign-off mutant check, on all three builds.

5.3 Views
---------

The views are written from the routed layout under the signed-off
module name ``drogue_rdoq`` into ``build/l2/views``, and under the cell
name ``drogue_rdoq_l2`` into ``build/l2/views_l2`` by a script that
changes the name alone: GDS, LEF, the functional and shift Liberty
models at SS and FF, the netlist, SS and FF SPEF and the SDC of each
mode. ``make l2-compare-renamed`` passed on all eleven views and 43
layers. An integrator takes the ``drogue_rdoq_l2`` set, so that the
derivative and a four-lane block can share a library and a netlist
(integration notes, section 14.2). The 1,422 arcs of the four models
lie below the block's own timing on the views' extraction and on the
sign-off command's, in both sets: the renamed models, timed under their
own cell name, give the same port timing line for line.

5.4 Main figures
----------------

=================================== ========================== ==========================
Figure                              Release L2 1.0 (run 24)    Limit or aim
=================================== ========================== ==========================
Setup slack, SS                     +31.3 ps (``rst_n`` bound) 0 at 1041.6 ps
Hold slack, FF                      +7.2 ps                    0
Placed WNS at SS, before repair     -13.4 ps                   about 5% (52 ps)
Cycles a 32x32 block                515                        512 to 528
Latency                             1,045 cycles               at most 1,072
Cycles a 4:2:0 group                776 (run 26)               at most 980
Synthesized cells                   43,575                     at most 82,000
Placed cells, spare cells           50,496, of them 1,262      about 2% spares
                                    spares (1.96%)
Die area                            25,705.1 um2               at most 25,706 um2
Utilization, routed                 56.5%                      47.7% to 60%
SLVT share                          9.83%                      at most 35%
Static drop                         1.96% VDD, 1.95% VSS       at most 3%
Power, workload at TT               52.83 mW, of it 39.64 mW   no limit
                                    macros
Standard cells, load and idle, TT   13.11 mW, 0.207 mW (1.58%) idle at most 12%
Standard-cell energy                7.03 nJ a 32x32 block,     no limit
                                    10.60 nJ a 4:2:0 group
Mutants, all and control            29 of 30, 19 of 20         85%, 70%
Coverage, the design's own bench    99.8% of lines, 99.8% of   90%
                                    branches
Layout rules                        0 violations; 176 of 260
                                    windows, 90.5% of the
                                    signal wiring               no violation
=================================== ========================== ==========================

5.5 Open items and known limitations
------------------------------------

- The layout-rule deck judged 176 of the 260 windows over the default
  run and seeds 1 to 8, with 90.5% of the signal wiring, and found no
  violation. The 84 windows never judged, 48 of them over macros, hold
  9.5% of the signal wiring (run 24, section 7).
- ``signoff run --release`` passed with nothing open. Not applicable
  there: frozen (the configuration freezes nothing), antenna (the kit
  has no antenna rules), rebuilt (no committed view is listed), levels
  (no macro is a hardened block) and faults (no fault of the project's
  own is listed).
- The sign-off command's register check left 588 of 36,303 compare
  points to random runs; the project's proof of the routed netlist
  against the RTL covers the whole netlist.
- The SRAM macros have typical-only views, so paths through them, power
  and static drop are estimates; power leaves out glitches.
- The sign-off mutant check leaves mutants 9 and 92, which change only
  the clock gating; the gate checker catches both (6,443 and 4,507
  errors in ``test=idle``).
- The release bars count the coverage of the locked testbench alone:
  lines 297 and 298 of the packet decoder, reached by the clear-error
  testbench, are not reached by it.
- The tree builder made 1,386 clock buffers where a trial placement
  0.2 um different got 842 (derivative specification, section 6); not
  traced further.

5.6 Building
------------

``make l2-signoff`` in a checkout of the release commit builds the
derivative from the committed files into ``build/l2``, signs it off and
runs its own checks; ``make signoff`` signs off release 1.2, release
1.3 and the derivative in turn. In a clean clone, alone on the machine,
it did so with exit 0 in 90 minutes 34 seconds, and rebuilt the
derivative's signed-off routed DEF and netlist byte for byte (run 24,
section 8).

6. Release L2 1.1
=================

6.1 Content
-----------

Release L2 1.1 of the two-lane derivative ``drogue_rdoq_l2``, commit
5da85d9, signed off in run 25, takes 21% less standard-cell energy than
L2 1.0 and drops in where it sits: the same die, pins and pin shapes, an identical LEF,
every model arc within 0.21 ps of L2 1.0's, and the same clock tree and
mean register arrival. Function, ports, packets, handshakes and cycle
counts are those of L2 1.0 (515 cycles a 32x32 block, 1,045 cycles of
latency, 776 cycles a 4:2:0 group, run 26).

6.2 Changes from release L2 1.0
-------------------------------

- The region search's root gate opens for a word, for a block's last
  word in the pipeline and for a result (``l2/energy/search_drain.patch``,
  on the derivative's copy after the clear-error patches). On L2 1.0 it
  was open 513 of 515 cycles a block, since with two lanes the search's
  reads wait behind cost writes and its words come every other cycle;
  now 262 cycles.
- The change is wired on L2 1.0's routed layout: four spare cells of
  the search drive the gate's NAND2, 21 nets are routed again on M1 to
  M3, and no cell is added, removed or moved.
- 11,239 flip-flops with 60 ps of setup slack at SS take the RVT cell of
  the same footprint. Flip-flops next to the ports and at the end of the
  longest reset paths keep their LVT cells.
- The models' allowances for the sign-off extraction are 13 ps
  (earliest) and 9 ps (latest), measured on this layout.

6.3 Views
---------

The views are written from the routed layout under the module name
``drogue_rdoq`` into ``build/l2/eco/energy/views`` and under the cell
name ``drogue_rdoq_l2`` into ``build/l2/eco/energy/views_l2``, and
compared as for L2 1.0. ``make l2-dropin-check`` compares them with L2
1.0's views, rebuilt in the same build: the LEF is identical (183 pins,
217 shapes), the largest change of any arc of the four models is
+0.21 ps (shift-mode setup of ``rst_n`` at SS), and the mean register
arrival moved by -0.17 ps at SS and -0.12 ps at FF.

6.4 Main figures
----------------

=================================== ========================== ==========================
Figure                              Release L2 1.1 (run 25)    Limit or aim
=================================== ========================== ==========================
Standard-cell energy, 32x32 block   5.542 nJ (L2 1.0 7.034,    at most 5.63 nJ
                                    release 1.1 4.612)
Standard cells, load at TT          10.328 mW (L2 1.0 13.109)  at most 10.5 mW
Standard cells, idle at TT          0.178 mW (1.72%)           idle at most 12%
Standard-cell energy, 4:2:0 group   8.348 nJ (L2 1.0 10.596,   no limit
                                    release 1.1 8.119)
Setup slack, SS                     +22.6 ps                   0 at 1041.6 ps
Hold slack, FF                      +11.8 ps                   0
Cycles a 32x32 block                515                        512 to 515
Latency                             1,045 cycles               at most 1,072
Cycles a 4:2:0 group                776 (run 26)               at most 980
Static drop                         1.93% VDD, 1.93% VSS       at most 3%
Power, workload at TT               50.08 mW with the macros   no limit
Model arcs against L2 1.0           +0.21 ps at most           at most 5 ps worse
Mean register arrival against L2    -0.17 ps SS, -0.12 ps FF   within 5 ps
1.0
=================================== ========================== ==========================

6.5 Open items and known limitations
------------------------------------

- The clock tree plan of ``l2/tree_plan.tcl`` (0.26 to 0.40 mW less in
  the tree at the clock tree stage) is for the derivative's next full
  layout; release L2 1.1 keeps L2 1.0's tree.
- Mutant 108 of the sign-off mutant check changes only the search
  gate's opening; ``make l2-search-gate-check`` catches it, as the gate
  checker catches mutants 9 and 92.
- The SRAM macros have typical-only views, so paths through them, power
  and static drop are estimates; power leaves out glitches.

6.6 Building
------------

``make l2-signoff`` builds release L2 1.0 into ``build/l2`` from its
copy, holds its routed DEF and netlist to ``l2/release_1_0.sha256``,
makes the change on it into ``build/l2/eco/energy``, holds that to
``l2/energy/release.sha256``, signs it off and runs its own checks.
``make signoff`` signs off release 1.2, release 1.3 and release L2 1.1
in turn; in a clean clone of commit b20e124, alone on the machine, it
did so with exit 0 in 69 minutes, every release at its full sums (run
25, section 11). Release L2 1.0 alone is built by ``make l2-final`` in a
checkout of commit c1e6bfc, and ``make l2-base-check BASE_BUILD=DIR``
in a checkout of this release compares its routed DEF and netlist with
the committed full sums.


7. Release 1.4
==============

7.1 Content
-----------

Release 1.4 of the four-lane block, commit 3d6cfa9, signed off in run
26, serves the 1.05 GHz grade (952.4 ps). It carries the clear-error
packet of release 1.3, and its input port takes the first coefficient
beat of a block only once the block can start, so that every 32x32
block meets the latency limit of 560 cycles in any traffic without
output back-pressure. It is a full layout of the RTL, on the outline,
floorplan, pin order and flow settings of release 1.2.

7.2 Changes from release 1.3
----------------------------

- A block header with coefficient beats behind it closes the input
  port from the next cycle until the block can start: the decision
  stage has taken the header, and the buffer control grants level
  buffer space and a descriptor while a cost ring word is free
  (Drogue-RDOQ interface, section 3.2, the start wait). On release 1.3
  a block's header and first beats were accepted while the block waited
  for a level buffer, and a 32x32 block behind a small block and two
  32x32 blocks left its first level 797 cycles after its first
  coefficient beat.
- The decoder asks for a block's buffer space before beat 0 arrives,
  so in a stream of 32x32 blocks the start wait costs one cycle a block:
  264 cycles a block (263 on release 1.3) and 463 cycles a 4:2:0 group
  (462).
- The clear-error packet is part of the RTL and the model, and the
  block is laid out in full from them. No cell, placement or wire of
  release 1.3 is kept.

7.3 Views
---------

The views are written by ``make views`` into ``build/views`` as for
release 1.2. The die area and the PINS section of the routed DEF are
equal to those of release 1.2's floorplan rebuilt at commit 3664e88, so
every pin stands where it stood on releases 1.2 and 1.3, and the models
have the same 1,422 arcs. The LEF files were not compared. The encoder's top-level timing must be run again with the
models of release 1.4, since every arc comes from a new layout. ``make
model-signoff`` found no arc of the widened models above the block's
timing on the sign-off extraction.

7.4 Main figures
----------------

The figures of release 1.4 are listed below with those of release 1.3.
The power figures are the project's power-ratio check (standard cells
at TT under the workload and in the idle window) and the sign-off
command's power check (with the macros). The latency of release 1.3 is
that of its RTL under the current testbench (run 26).

=================================== ========================== ========================== ==================
Figure                              Release 1.4 (run 26)       Release 1.3 (run 22)       Limit or aim
=================================== ========================== ========================== ==================
Worst 32x32 latency, test=mixed     538 cycles                 797 cycles                 at most 560
Worst 32x32 latency, all runs       539 cycles (test=c420)     797 cycles                 at most 560
Cycles a 32x32 block                264                        263                        at most 272
Cycles a 4:2:0 group                463                        462                        at most 490
Setup slack, SS                     +13.6 ps                   +33.4 ps                   0 at 952.4 ps
Hold slack                          +6.6 ps (shift, FF)        +9.1 ps (FF)               0
Static drop                         2.23% VDD, 1.76% VSS       2.21% VDD, 1.74% VSS       at most 3%
Standard cells, load at TT          19.10 mW                   18.66 mW                   at most 19.4 mW
Standard cells, idle at TT          0.683 mW (3.58%)           0.735 mW (3.94%)           at most 12%
Power, workload at TT               59.82 mW with the macros   59.38 mW                   no limit
Standard cells, function and spare  61,741 and 1,598           60,482 and 1,598           at most 64,400
SLVT share                          7.68% of cells             11.80%                     at most 35%
Mutants caught                      29 of 30, 19 of 20 control 29 of 30                   85%, 70%
=================================== ========================== ========================== ==================

The two mutants that survive the sign-off mutant check, 9 and 92,
change only the clock gating, and ``make gate-checker`` catches both.
``make latency-probe`` runs test=mixed with random legal streams in
place of its mixed case, and over 48 streams of 30 to 48 blocks the
worst 32x32 latency was 545 cycles.

7.5 Open items and known limitations
------------------------------------

- Later coefficient beats of a block can still wait for cost ring
  words, which a block that starts with few free words does. The
  4:2:0 group rate needs this, since holding a luma block until all its
  ring words were free gave 527 cycles a group. The latency of such a
  block stays within the limit in every run and probe stream.
- The setup slack at SS is +13.6 ps, against +33.4 ps on release 1.3.
- The SRAM macros have typical-only views, so paths through them,
  power and static drop are estimates, and power leaves out glitches.
- The kit has no LVS deck and no antenna rules.

7.6 Building
------------

``make signoff`` in a checkout of this release builds release 1.4 and
release L2 1.2 from the committed files and signs both off. Releases
1.3, 1.2, 1.1 and L2 1.1 are built by checking out their own commits
and running ``make signoff`` there. The change flows of releases 1.3
and L2 1.1 (``eco/``, ``l2/energy``) are kept in the tree and run at
commit 3664e88.

8. Release L2 1.2
=================

8.1 Content
-----------

Release L2 1.2 of the two-lane derivative ``drogue_rdoq_l2``, commit
3d6cfa9, signed off in run 26, carries the input port's start wait of
release 1.4, so that every 32x32 block meets the derivative's latency
limit of 1,072 cycles. It is a full layout of the derivative's RTL on
the outline and floorplan of release L2 1.0, with the search gate of L2
1.1 in the RTL, the flip-flops with slack on RVT cells and the clock
tree plan of the derivative's settings.

8.2 Changes from release L2 1.1
-------------------------------

- The start wait of release 1.4 (section 7.2). At two lanes a 32x32
  block takes 517 cycles (515 on L2 1.1) and a 4:2:0 group 777 cycles
  in the testbench's window of groups 4 to 17.
- The search gate's change of L2 1.1 is a patch of the derivative's
  copy of the RTL (``l2/search_drain.patch``) and is laid out with the
  rest.
- Flip-flops with 60 ps of setup slack at SS and 20 ps of hold slack
  take the RVT cell of the same footprint before the repair at global
  route (10,727 of them), and the clock tree is built with a skew bound
  of 60 ps, a BUFx12 root and an SLVT BUFx10 ahead of it: 949 tree
  buffers against 1,391 on L2 1.1.
- L2 1.2 is not a drop-in for L2 1.1 in timing. Its die area and the
  PINS section of its routed DEF are equal to those of L2 1.0's
  floorplan rebuilt at commit 3664e88, which L2 1.1 kept, so every pin
  stands where it stood. Every cell, wire and model arc is new, and the
  encoder must run its top-level timing with the new models and balance
  its tree to the new insertion delay (section 8.4).

8.3 Views
---------

The views are written into ``build/l2/views`` under the module name
``drogue_rdoq`` and into ``build/l2/views_l2`` under the cell name
``drogue_rdoq_l2``, and compared as for L2 1.0 (integration notes,
section 14). ``make l2-model-signoff`` found no arc of the widened
models above the block's timing on the sign-off extraction.

8.4 Main figures
----------------

The figures of release L2 1.2 are listed below with those of L2 1.1.
The energy figures are the workload's standard-cell power at TT, by the
power-ratio check, times the cycles of a block or a group. The latency
and group figures of L2 1.1 are those of its RTL under the current
testbench (run 26).

=================================== ========================== ========================== ==================
Figure                              Release L2 1.2 (run 26)    Release L2 1.1 (run 25)    Limit or aim
=================================== ========================== ========================== ==================
Worst 32x32 latency, test=mixed     1,043 cycles               1,305 cycles               at most 1,072
Cycles a 32x32 block                517                        515                        512 to 528
Cycles a 4:2:0 group                777                        776                        at most 980
Standard-cell energy, 32x32 block   5.318 nJ                   5.542 nJ                   at most 5.63 nJ
Standard cells, load at TT          9.882 mW                   10.328 mW                  at most 10.5 mW
Standard cells, idle at TT          0.163 mW (1.65%)           0.178 mW (1.72%)           at most 12%
Standard-cell energy, 4:2:0 group   7.997 nJ                   8.348 nJ                   no limit
Setup slack, SS                     +19.9 ps                   +22.6 ps                   0 at 1041.6 ps
Hold slack, FF                      +11.4 ps                   +11.8 ps                   0
Static drop                         1.85% VDD, 1.77% VSS       1.93% VDD, 1.93% VSS       at most 3%
Power, workload at TT               49.63 mW with the macros   50.08 mW                   no limit
Clock insertion, registers          235.5 to 334.1 ps (SS),    233.7 to 320.8 ps (SS),
                                    134.5 to 205.4 ps (FF)     136.9 to 195.3 ps (FF)
Mean register arrival               299.6 ps (SS), 176.7 ps    295.8 ps (SS), 174.9 ps
                                    (FF), sign-off extraction  (FF), flow extraction
Mutants caught                      29 of 30, 18 of 20 control 29 of 30, 18 of 20         85%, 70%
=================================== ========================== ========================== ==================

The three survivors of the mutant check are 9 and 92, which the gate
checker catches, and 107, which holds ``last3`` at 1 in the search
gate's drain term and which ``make l2-search-gate-check`` catches: the
search gate is open in 50.7% of the load window, against the bound of
52%, and the mutant keeps it open in 99.2%. ``make l2-latency-probe``
gave a worst 32x32 latency of 1,044 cycles over 48 random streams.

8.5 Open items and known limitations
------------------------------------

- The gap between the views' extraction and the sign-off extraction
  reached 38.9 ps on the earliest arc of ``scan_out[6]`` at SS, above
  the derivative's allowance of 13 ps. The widened models still time
  no arc above the block on the sign-off extraction.
- As for release 1.4, later beats of a block can wait for cost ring
  words, the macros have typical-only views, and power leaves out
  glitches.

8.6 Building
------------

``make l2-signoff`` builds and signs off release L2 1.2 with every own
check of the derivative, and ``make signoff`` does so after release
1.4. Release L2 1.1 is built by ``make l2-signoff`` in a checkout of
commit 5da85d9.
