.. ----------------------------------------------------------------------------
.. 07_four_lane_synthesis.rst : synthesis of the four-lane RTL
.. ----------------------------------------------------------------------------

========================================
Run 07: synthesis of the four-lane RTL
========================================

1. Purpose
==========

The 4:2:0 group rate of 490 cycles cannot be met at two lanes (design
review S2), so LANES became 4 and the cost buffers became one ring
interleaved by word (commit 39ac080). This run counts the cells of that
RTL by unit and gives the first estimate of its timing.

2. Run
======

``make synth`` at commit 39ac080, with the committed synthesis script at
the slow corner (SS, 0.63 V, 100 C), LVT and SLVT cells and the
functional constraints (1041.6 ps). The cell counts per unit are given
below, next to run 01. They exclude the five macros.

==================================== ================ ================ ================
Unit                                 LANES = 4        LANES = 4        LANES = 2
                                     run 07           run 01           run 01
==================================== ================ ================ ================
rdoq_lane (each)                     6,962 to 7,180   6,985 to 7,104   7,018 to 7,070
rdoq_lane (all)                      28,253           28,081           14,088
rdoq_context                         8,115            8,216            7,153
rdoq_region_search                   9,297            9,266            9,334
rdoq_region_bank (two)               3,109            3,104            3,075
rdoq_config                          5,731            5,686            5,786
rdoq_buffer_ctrl                     3,376            2,355            2,347
rdoq_packet_decoder                  1,610            1,617            1,610
rdoq_scan_order (three)              1,379            1,549            1,372
rdoq_decision                        1,592            1,581            1,421
rdoq_readout                         1,213            1,252            1,204
Top and wrappers                     2,221            2,062            2,063
Total cells                          65,896           64,769           49,453
Registers                            13,360           12,640           11,178
Area including macros (um2)          14,562           14,283           12,311
==================================== ================ ================ ================

The buffer control grew by 1,021 cells and 655 registers, because each
of the 32 descriptors and 32 region results now carries its level buffer
and base address (28 and 22 bits, against 18 and 13).

Synthesis reports the clock met with 19 ps to spare by its own estimate
of the layout. The latest path runs inside lane 1 from the stage-6 flag
of the upper candidate to the stage-7 saving register:

.. code-block:: text

   [FLOW-040] 65901 cells, 13360 of them registers, area 14562.4; the clock
   of 1042 ps is met with 19 ps to spare, by an estimate of the layout

The count includes the five macros. The synthesis warning of earlier runs
on the level read index is gone, and a new one on the free-buffer index
was removed by writing the three-way selection out.

3. Result
=========

All twelve testbench runs of the specification, section 15.2, pass at
four lanes except test=packing, whose packing_full case checks the rule
that this change replaced (design review T3). The figures are
block_cycles 263 (limit 272), latency_cycles 537 (limit 560) and
group_cycles_420 455 (goal 490), from the testbench at commit 39ac080.
