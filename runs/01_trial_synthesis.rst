.. ----------------------------------------------------------------------------
.. 01_trial_synthesis.rst : first synthesis and the lane count
.. ----------------------------------------------------------------------------

=================================
Run 01: trial synthesis and LANES
=================================

1. Purpose
==========

The statement of work plans four coefficient lanes and accepts two to
four after trial synthesis, with an estimate of about 50,000 cells plus
the macros. This run counted the cells of the full RTL for both accepted
lane counts and set LANES.

2. Runs
=======

Both runs used the committed synthesis script at the slow corner (SS,
0.63 V, 100 C) with LVT and SLVT cells, the functional constraints
(1041.6 ps) and registers kept by name. The four-lane run is the first
``make synth`` of the full RTL (commit 803119a). The two-lane run used
the same RTL and script with the top's LANES default set to 2. The cell
counts per unit are given below. They exclude the five macros, whose
area is 4,915.7 um2 in both runs.

==================================== ================ ================
Unit                                 LANES = 4        LANES = 2
==================================== ================ ================
rdoq_lane (each)                     6,985 to 7,104   7,018 to 7,070
rdoq_lane (all)                      28,081           14,088
rdoq_context                         8,216            7,153
rdoq_region_search                   9,266            9,334
rdoq_region_bank (two)               3,104            3,075
rdoq_config                          5,686            5,786
rdoq_buffer_ctrl                     2,355            2,347
rdoq_packet_decoder                  1,617            1,610
rdoq_scan_order (three)              1,549            1,372
rdoq_decision                        1,581            1,421
rdoq_readout                         1,252            1,204
Top and wrappers                     2,062            2,063
Total cells                          64,769           49,453
Registers                            12,640           11,178
Area including macros (um2)          14,283           12,311
Estimated worst slack (ps)           -325.5           -91.4
==================================== ================ ================

The estimated slacks use ideal clocks and wires by fanout, before any
repair.

3. Decision
===========

LANES is 2 (commit 021a0aa). Two lanes give 49,453 cells, 1.1% under the
estimate of 50,000, while four lanes give 29.5% over it. Throughput
follows the lane count as the statement of work allows. The testbench
measured 514 cycles per 32x32 block (limit 1024/2 + 16 = 528) and a
latency of 793 cycles (limit 2 x 528 + 16 = 1,072) in its workload run.
The 4:2:0 group of one 32x32 and two 16x16 blocks took 779 cycles, against
523 with four lanes. Both lane counts miss the 490 cycles that one
instance would need for a whole 8K60 stream (design review S2).

The context tracker and the configuration store came out at about twice
the plan's estimates (4,000 and 3,000 cells). The context tracker holds
2,202 flip-flops for the two sets of weighted rates and the per-lane
copies, and the configuration store holds 2,192 bits of scale lists,
lambda table and context states in flip-flops.
