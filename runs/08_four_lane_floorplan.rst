.. ----------------------------------------------------------------------------
.. 08_four_lane_floorplan.rst : floorplan and placement at four lanes
.. ----------------------------------------------------------------------------

=======================================
Run 08: four-lane floorplan, placement
=======================================

1. Purpose
==========

This run gave the four-lane netlist its own outline and macro places and
judged them at placement and in a trial global route, before the clock
tree. It used the RTL of commit 39ac080 (LANES = 4, cost ring interleaved
by word) with the synthesis script as committed.

2. Outline
==========

The floorplan computes the outline from the netlist, with each flip-flop
counted as its scan twin, at 53% utilization with the macros and an
aspect of 1.6. The height is then rounded to 4.32 um. The fixed outline
of the two-lane freeze was replaced by the figures below.

=========================== ============================ ============================
Item                        Two lanes (run 02)           Four lanes (this run)
=========================== ============================ ============================
Cell area, scan flops       8,311 um2 (from the outline) 10,720.5 um2
Macro area                  4,915.7 um2                  4,915.7 um2
Core                        199.2 x 125.3 um (1.59:1)    220.3 x 133.9 um (1.65:1)
Die                         203.5 x 129.6 um             224.6 x 138.2 um
Utilization, floorplan      53.0%                        53.0%
Utilization, placed         54.1%                        54.0%
=========================== ============================ ============================

The height of 133.9 um is 31 steps of 4.32 um. The next step up would
give 1.54:1, so the width takes up the rounding at 1.65:1.

3. Macros
=========

The two cost macros are now one ring. In every cycle the decision stage
writes one of them while the search reads the other, so each macro talks
to both the lanes and the search. Back to back, as in run 02, one of the
two always faced away from the unit it served. They now stand on the
south edge facing each other across one 24 um channel, whose centre lies
at 56% of the core width. The lanes reach the channel from the west and
the search from the east, each over one macro width (16.7 um). The
write data fan-out to both macros and the read data selection sit in
the channel. The level RAMs keep the north-east places of run 02, and a
new floorplan rule keeps them and their halos 8 um clear of the middle
of the north edge, where the root clock gates stand.

============= ================ ============ =========================================
Macro         Orientation      Lower left   Place
============= ================ ============ =========================================
u_cost_ram0   MY               96.8, 2.2    south edge, west of the cost channel
u_cost_ram1   R0               137.5, 2.2   south edge, east of the cost channel
u_level_ram0  MY               135.3, 94.1  north edge, west of a 19 um channel
u_level_ram1  R0               171.0, 94.1  north edge, east of that channel
u_level_ram2  MY               187.8, 94.1  back to back with u_level_ram1, 18 um
                                            from the east core edge
============= ================ ============ =========================================

``u_level_ram0`` stands above ``u_cost_ram1``. The 7.9 um between them
leaves a 3.9 um band of rows between the halos, which runs across the
whole core, so no short row is cut there.

4. Result
=========

The placed design was timed at the slow corner with ideal clocks, scan
flip-flops, the clock gates, 5% derates (10% on the macros) and 31 ps
setup uncertainty. The target was 5% of the period (-52 ps).

.. code-block:: text

   worst slack max -8.63
   tns max -18.84
   scan stitch: 16 chains of 834 to 835 flip-flops

The figures are listed below.

=============================== ========================================
Item                            Value
=============================== ========================================
Setup WNS / TNS (SS, placed)    -8.6 ps / -18.8 ps
Endpoints under 52 ps of slack  186, every one inside a lane
Trial global route              no overflow, M2 36.9%, M3 37.2%, total 18.6%
Vias M4 to M5 per macro         872/880 (cost RAMs), 385 to 440 (level RAMs)
Floorplan check                 6 passed, 0 failed
=============================== ========================================

The worst endpoints, grouped by unit and by register, are listed below.
Neither of the known risks shows among them: no path into or out of the
cost macros, and no path of the lambda and scale broadcast, lies within
52 ps of the clock.

=================================== ========= ================================================
Unit                                Slack     Registers
=================================== ========= ================================================
Lane 3                              -8.6 ps   s3_product_high to s4_p8 (12 endpoints)
Lanes 0 to 3                        +13.9 ps  s6_dist_zero to s7_saving (95 endpoints)
Buffer control                      +29.2 ps  result_head to level_pending
Lanes 0 to 3                        +29.5 ps  s6_upper_two to s7_saving (41 endpoints)
Lanes 0 to 3                        +30.8 ps  s4_p8 to s5_dist_zero
=================================== ========= ================================================

The worst placed path of each known risk is listed below.

=================================== ========= ================================================
Path                                Slack     Worst path
=================================== ========= ================================================
Into the cost RAM inputs            +582 ps   u_decision.wr_valid to u_cost_ram1 addr_in[2]
Cost RAM data out to its register   +738 ps   u_cost_ram0 rd_out[107] to read_data[107]
Cost read register to the search    +818 ps   u_cost_ram1.read_data[107] to u_search.saving1
Configuration to the lanes          +536 ps   u_config.scale_row[3][51] to lane 2 s1_weight
Into the level RAM inputs           +234 ps   u_buffer_ctrl.write_head[0] to u_level_ram0
=================================== ========= ================================================

``make pictures`` now also draws the placement coloured by unit
(``build/flow/reports/4_detail_place_units.png``, by ``scripts/unit_picture.py``).
The lanes fill the west half, the context tracker the middle, the
configuration store the south-west corner and the search the south-east.
Lane 0 was placed above the cost channel, next to the level RAMs. The
buffer control splits between the cost channel and the south-west.

5. Earlier attempt
==================

The same floorplan with the RTL of the main branch before commit 39ac080
and LANES set to 4 came out at 215.7 x 133.9 um and placed at -22.3 ps,
also inside the lanes (s3_product_low to s4_p8). It was superseded by the
RTL of commit 39ac080.
