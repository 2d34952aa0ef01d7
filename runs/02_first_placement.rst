.. ----------------------------------------------------------------------------
.. 02_first_placement.rst : first placement with scan, two lanes
.. ----------------------------------------------------------------------------

================================
Run 02: floorplan and placement
================================

1. Purpose
==========

This run took the two-lane netlist of run 01 through the floorplan, the
power grid, the scan swap, global placement, the scan stitch and detailed
placement, to judge the floorplan and the timing before the clock tree.

2. First attempt
================

The outline of the four-lane trial (core 215.6 x 133.9 um) had placed the
level RAMs 20 um from the east edge. With two lanes the core shrank to
199.2 x 125.3 um and the floorplan stopped, because the level RAMs
reached over the pin channel of the east cost RAM. A 15 um east gap made
the floorplan pass, but the floorplan check then failed:

.. code-block:: text

   FAIL  keep-outs: macro halos of 2.0 um free, rows of 14.0 um and wider:
         row ROW_301_3 is 13.55 um wide; row ROW_301_6 is 12.96 um wide ...

The level RAMs (42 um) and the cost RAMs (84 um) together are taller than
the core (125.3 um), so they overlap in height by 0.7 um, and with their
2 um halos the rows in that band were cut to 13.55 um between the east
cost RAM and the first level RAM, and to 12.96 um east of the last one.
Such rows get no tap cells.

3. Fix
======

The cost RAMs moved from 40% to 38% of the core width, the level RAMs keep
18 um to the east edge and a 19 um channel between them, and the floorplan
script now stops when the gap between a cost RAM and a level RAM can't hold
a 14 um row and both halos (commit 48d9d48).

4. Result
=========

The figures of the placed design at the slow corner (SS, 0.63 V, 100 C),
with ideal clocks, 5% derates (10% on the macros) and 31 ps setup
uncertainty, are listed below. The global route is a trial one for the
congestion map.

=============================== ========================================
Item                            Value
=============================== ========================================
Core                            199.2 x 125.3 um (1.59:1), die 203.5 x 129.6 um
Utilization                     53.0% at the floorplan, 54.1% placed
Scan                            16 chains of 698 or 699 flip-flops
Setup WNS / TNS                 -3.2 ps / -3.2 ps (a lane's D(0) square)
rst_n bound (1 ns)              +421.7 ps
Trial global route              no overflow, M2 34.7%, M3 34.8%, total 17.5%
Vias M4 to M5 per macro         763/770 (cost RAMs), 385 to 440 (level RAMs)
Floorplan check                 6 passed, 0 failed
=============================== ========================================

The worst path runs from the lane's p8 register through the saturating
square of D(0), a chain of full adders, into the distortion register. It
is within 5% of the period, as the placement target asks. The clock tree
and timing repair come next.

The placement picture is ``doc/images/placement_run02.png``.
