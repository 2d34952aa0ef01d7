.. ----------------------------------------------------------------------------
.. 21_clear_error_eco.rst : the clear-error change on release 1.2's layout
.. ----------------------------------------------------------------------------

======================================
Run 21: the clear-error metal change
======================================

1. Builds
=========

Release 1.3 adds the clear-error packet (type 0x6) to release 1.2 as a
metal-only change on the spare cells of release 1.2's routed database
(change specification, ``eco/clear_error/spec.rst``). Three builds of
the change were made in one working tree, on release 1.2's layout
rebuilt from the committed files, whose routed DEF and netlist equal
those of run 20 (SHA-256 c75d4e28... and a0a3a098..., checked by ``make
eco-start``). Each was judged by a whole sign-off run of the change's
configuration, each in its own output folder. The builds are listed
below.

======= =================================== =================================================
Build   Change                              Sign-off result
======= =================================== =================================================
1       first patch, changed nets routed    gatesim, equiv and rtl failed on
        again whole                         ``u_decoder.status_error``; frozen passed only
                                            with M8 and above frozen
2       support check on the cut, kept      parasitics failed on two nets; 28 other checks
        wiring pruned and joined            passed, frozen with V3 and above frozen
3       joins at nodes of the kept wiring   see section 4
======= =================================== =================================================

2. Patch
========

The patched RTL was synthesized with the frozen design's script and
constraints (55,809 cells against 55,626 of release 1.2). Synthesis
moved logic outside the decoder too: clock gate groups and the mapping
of some XOR cells differ in four modules. The script
``scripts/eco_find_patch.py`` compared the routed netlist of release 1.2
with it on 65,536 random patterns, register by register with the clock
gates' enables, and found one register whose next state changes,
``u_decoder.status_error``, on 16 of them. The new netlist's cone of that
register was cut where its nets equal nets of the layout, which left 7
cells over 12 nets of the layout. Synthesis mapped that logic onto the
masters of the free spare cells (2 AOI21, 3 OAI21, 1 NAND2, 1 NAND3 and
2 INV), and the flow wired it onto spares of the decoder's two groups,
with one OAI21 from the first group of lane 2, the decoder's groups
holding only two. The old data input of the register and the three
cells that only fed it (``u_decoder._2410_``, ``remap4145`` and
``remap4146``) were left dead, and their inputs were tied low to spare
tie nets of their groups.

In build 1 the cut took two nets of the layout for nets of the new
netlist on the patterns alone. ``u_decoder._1333_`` of the new netlist
depends on 63 registers and ``u_decoder._0930_`` of the layout, which
the cut chose, on 50, and the new reset term ``_4624_`` (from ``rst_n``,
``test_mode`` and the synchroniser) was matched to ``u_decoder._1148_``,
which depends on 63 registers. The sign-off command found it three
ways:

.. code-block:: text

   FAIL  gatesim      23 of 24 items passed
           fail final/test=errors,lanes=4: fails from seed1, seed2, seed3, ones:
           BENCH FAIL err_config_header_last: status_error 0, expected 1 (cycle 10498)
   FAIL  equiv        5 of 6 items passed
           fail registers: 1 of 13370 registers' next states differ from the
           synthesised netlist: u_decoder.status_error
   FAIL  rtl          5 of 6 items passed

The cut now takes a net of the layout only where it also depends on the
same registers and inputs, and the patterns take turns at even, mostly
low and mostly high register values. The cut of builds 2 and 3 reads
``_4039_`` and ``u_decoder._1141_`` in place of those two nets. The
project's equivalence proof of build 3's routed netlist against the
patched RTL ended EQUIVALENT. With release 1.2's synthesis hints the
first attempt of that proof was inconclusive, with 3,743 registers
unpaired, so the proof of the change uses the hints of the patched
synthesis.

3. Routing
==========

In build 1 every net whose pins changed lost its wiring and was routed
again, in a session of its own in which every other net was frozen as
special wiring, with the fewest top layers that route: M2 cannot route
(no vertical layer), M3 routed 28 nets with no violation. But 19 of the
28 nets were in the released layout, 12 of them with wiring above M3
(up to M7), and routing them again on M1 to M3 removed that wiring. The frozen check
passed only with M8 and above frozen, and the change touched the masks
of M1 to M7.

In build 2 a net of the released layout keeps its wiring, less the
branches that served only pins it lost (``scripts/eco_prune.py``), and
only its gained pins and the parts that the pruning cut apart are joined
to it by new routing. Nothing on V3 and above changed, and the frozen
check passed with V3 to M9 frozen. But the sign-off extraction found
two nets whose new branches ran over their own kept M2 wires and met
them between their ends:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
           fail SS: 2 of 66941 loaded nets have no or partial parasitics
           (unrouted or open?): u_decoder._0409_, u_decoder._0419_

The splice now drops routed pieces that kept wiring of the same net
covers, and cuts a kept wire on M3 or below where a routed piece meets
it, so that every join is at a node. The parasitics check of build 3
passed on all three corners.

4. Build 3
==========

Build 3 is the layout of the release. ``make eco-layout`` made it from
release 1.2's database in 1 minute 26 seconds. Its whole sign-off run,
with ``--record``, wrote the change's row of ``runs/signoff.csv`` and
ended as below (excerpt).

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 538 s
   PASS  frozen       20 of 20 items passed, 573 s
   PASS  parasitics   3 of 3 items passed, 675 s
   PASS  slack        36 of 36 items passed, 699 s
   PASS  mutants      2 of 2 items passed, 767 s
   PASS  routing      6 of 6 items passed, 1405 s
   PASS  gatesim      24 of 24 items passed, 1436 s
   PASS  drc          3 of 3 items passed, 1560 s
   PASS  rtl          7 of 7 items passed, 1757 s
           note: not a full proof: 1355 of 40701 compare points rest on
           20000 random cycles
   PASS  ir           2 of 2 items passed, 1885 s
   PASS  goals        9 of 9 items passed, 0 s
           note: nets_rerouted = 30, with no bound
   SIGNOFF PASS drogue_rdoq_clear_error: 29 passed; not applicable:
   antenna, rebuilt, levels, faults, record

Every item of the frozen check reported no change: base layers, pins,
pin order, outline, ports, clock tree, and every layer from V3 to Pad.
The 30 nets with changed wiring, as ``make eco-masks`` lists them, are
below. Nine are new, and three were removed with the dead cells that
drove them: ``u_decoder._1383_`` (the register's old data input),
``net4026`` and ``u_decoder._1363_``. The other 18 kept their wiring but
for the branches of lost pins, and gained new branches.

.. code-block:: text

   _4039_                   eco_clear_error_01       eco_clear_error_02
   eco_clear_error_03       eco_clear_error_04       eco_clear_error_05
   eco_clear_error_06       eco_clear_error_07       eco_clear_error_08
   eco_clear_error_next_0   net3578                  net3966
   net4026                  spare_decoder_g0_high_0  spare_decoder_g0_low_0
   spare_decoder_g1_high_0  spare_decoder_g1_low_0   spare_lane2_g0_low_0
   u_decoder._0407_         u_decoder._0409_         u_decoder._0417_
   u_decoder._0419_         u_decoder._0425_         u_decoder._0704_
   u_decoder._0829_         u_decoder._0984_         u_decoder._1141_
   u_decoder._1311_         u_decoder._1363_         u_decoder._1383_

The wiring pieces that the change removed and added, by layer, are
listed below (``make eco-masks``). Pieces of kept wires that the joins
cut count as removed and added.

====== ======== =====
Layer  Removed  Added
====== ======== =====
M1     39       45
V1     39       45
M2     133      581
V2     36       323
M3     55       499
====== ======== =====

The own checks of the change (``make eco-checks``) all passed on this
build: scan shift through the 16 chains, the four-state reset run, the
gate probe and the gate checker, the metrics, the power ratio (3.94%,
0.7348 mW idle against 18.6605 mW under load), the scan enable timing
at SS and FF, the models against the block on the sign-off parasitics
(1,422 arcs), the model and case comparison, the locked-case scan, the
clear-error testbench on the patched RTL, the patched synthesis and the
routed netlist, and the proof of the routed netlist against the patched
RTL. On release 1.2's routed netlist the clear-error testbench fails in
all nine runs, which shows the check failing on a netlist without the
change:

.. code-block:: text

   BENCH FAIL clear_unknown: status_error 1 two edges after settle beat 4
   was accepted, expected 0 (cycle 149)
   eco-clear-bench: FAIL, 9 runs failed

The start check failed once on a copy of release 1.2's routed DEF with
one space added to its DIEAREA line:

.. code-block:: text

   eco-start: FAIL, the rebuilt layout is not release 1.2's (expected
   c75d4e28...1c13 and a0a3a098...bd6bd)

The flow's extraction of build 3 gives the changed paths at least
104.7 ps of setup slack and 87.9 ps of hold slack at SS, and 39.6 ps of
hold slack at FF (``7_eco.log``).

5. Not done
===========

The 303 violations that
the routing session reported between the joined nets' frozen wiring and
their own unconnected pins were filtered by net and pin box, and the
sign-off routing and layout-rule checks of the spliced layout judged
the result instead.
