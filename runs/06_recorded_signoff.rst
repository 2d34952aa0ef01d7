.. ----------------------------------------------------------------------------
.. 06_recorded_signoff.rst : recording sign-off run after RTL freeze
.. ----------------------------------------------------------------------------

=================================
Run 06: recorded sign-off run
=================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit
53661e0, which holds the frozen RTL (98578df), the fixed outline and the
4:2:0 goal. It rebuilt every stage and wrote ``runs/signoff.csv``, which
is committed with this record. Its figures equal those of run 05.

.. code-block:: text

   OPEN  goals        2 of 3 items passed, 0 s
           fail bench_group_cycles_420: 779 (at most 490) [open: ...]
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row drogue_rdoq:record: remove the row
   SIGNOFF FAIL drogue_rdoq (not signed off): 26 passed; failed: record; open: goals;
           not applicable: lock, frozen, antenna, rebuilt, levels, faults

All 26 checks that judge the design passed, among them gatesim,
crossings, slack (setup +23.0 ps at SS, hold +12.2 ps at FF), clocks,
electrical, drc, lvs, power and ir (1.82%). The record row was removed
with the committed figures. A further ``make signoff`` from a clean
checkout of commit 7c0d8a4 then ended as below, with the 4:2:0 goal as
the only open item and the record matching.

.. code-block:: text

   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF OPEN drogue_rdoq (not signed off): 27 passed; open: goals;
           not applicable: lock, frozen, antenna, rebuilt, levels, faults

In both runs the own checks passed on the routed
netlist: scan shift through all 16 chains, the four-state reset check,
metrics (SLVT 8.02%) and the power ratio (1.95%). Run 06 took 27
minutes and 40 seconds on up to 15 cores.

Equivalence in run 06 was as in run 05: the routed netlist was proved
equal to the synthesized one in full, and the register check of the RTL
was not a full proof, with 595 of 34,149 compare points on 20,000 random
cycles.
