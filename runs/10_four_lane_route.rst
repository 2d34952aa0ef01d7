.. ----------------------------------------------------------------------------
.. 10_four_lane_route.rst : routed four-lane layout and sign-off subsets
.. ----------------------------------------------------------------------------

=====================================
Run 10: routed four-lane layout
=====================================

1. Run
======

The layout of runs 08 and 09 went from synthesis to GDS and views with
the RTL of commit 39ac080 and the bench settings of commit 2c5a1a9, in
about 6 minutes on six threads (synthesis 0.5, placement 1, clock tree
2, global route 1, detailed route and final database 1.5). Sign-off
subsets then ran on the routed DEF and GDS, each in a folder of its own.

2. Changes
==========

Besides the floorplan of run 08 and the hold fixes of run 09, three
things changed in the flow for this run.

Supply feed points. The encoder feeds the M9 straps at their north and
south ends. The straps follow the new outline, so the feed points of the
sign-off configuration are now written by ``make power-sources`` from the
floorplan's DEF. There are 20 VDD and 21 VSS straps, and so 82 feed
points, 0.25 um inside each strap end.

Scan order at band borders. A first restitch cut the flip-flop order
into chains by count alone, so that a chain could start with the eastern
leaves of the band below it. The first flip-flop of chain 4 then sat in
the search, far from ``scan_in[4]`` on the west edge:

.. code-block:: text

   Startpoint: scan_in[4] (input port clocked by clk)
   Endpoint: u_search.u_row_bank.entry[0][77]$_DFFE_PP_
                                           0.0225   slack (MET)

Each band now holds exactly one chain, and a leaf on a band border is
split by height.

Views. The abstract blocked M9 over the whole block, on top of the
supply pins, and blocked the implant layers too. The obstructions are
now M1 to M8 over the whole block, and M9 holds only the supply straps
as pins. M8 carries the block's own mesh and is therefore blocked too.
Each corner's session now extracts and writes its own SPEF, and a new
check (``scripts/check_views.py``) compares the views with the routed
DEF. It failed on the abstract of the first attempt:

.. code-block:: text

   VIEWS FAIL an obstruction on M9 covers the supply pins

3. Result
=========

The figures of the routed layout are listed below. Slacks come from the
sign-off timing at each corner with extracted parasitics.

=============================== ==========================================
Item                            Value
=============================== ==========================================
Cells (routed)                  70,682, of them 2,043 hold buffers (2.89%)
Utilization                     53.0% floorplan, 54.0% placed, 55.3% routed
Setup WNS, SS func              +23.6 ps (lane 2, s4_p8 to s5_dist_zero)
rst_n bound (1 ns), SS          +25.9 ps
Setup TNS, SS                   0
Hold WNS, FF func               +13.5 ps
Hold WNS, FF shift              +11.4 ps (rst_n to the synchroniser)
Hold WNS, SS shift              +4.5 ps (rst_n to the synchroniser)
Global route                    no overflow; one gcell edge one track
                                over the adjusted capacity, 18.7% used
Router violations               0
Layout rule check               0 judged markers in 65 windows
Static IR drop                  2.25% on VDD (15.8 mV), 1.79% on VSS
Clock tree (SS)                 309 to 320 ps, 11.1 ps skew
=============================== ==========================================

The sign-off subsets ended as below.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 745 s
   PASS  slack        36 of 36 items passed, 747 s
   PASS  constrained  19 of 19 items passed, 1422 s
   PASS  clocks       10 of 10 items passed, 1422 s
   PASS  sdc          22 of 22 items passed, 1422 s
   PASS  lvs          7 of 7 items passed, 293 s
   PASS  ir           2 of 2 items passed, 1382 s
   PASS  drc          3 of 3 items passed, 1841 s
           note: the deck ran on 65 of the die's 322 windows; --seed draws others
           note: 42095 markers lie in 14 rules that stock blocks break too, and are not judged
   N/A   antenna      the kit has no antenna rules

The scan shift check passed on the routed netlist, with 16 chains of 834
or 835 flip-flops (13,358 in all), and the floorplan check passed all six
items.

4. Open points
==============

The ``rst_n`` bound of 1 ns has 25.9 ps left, against 421.7 ps in run 02.
Port budgets count from the mean register arrival, which grew to about
310 ps at SS with four lanes and the root gates held at the clock entry,
and the path carries two hold buffers from the shift mode.

The layout rule check ran on 65 of the 322 windows of the die, which the
sign-off command draws, so the rest of the die is unchecked by the deck.
Not run here: power, gatesim, equiv, crossings, the rest of the
sign-off checks, the own reset, metrics and power-ratio checks, and a
whole sign-off run.
