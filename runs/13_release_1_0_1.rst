.. ----------------------------------------------------------------------------
.. 13_release_1_0_1.rst : corrections and sign-off of release 1.0.1
.. ----------------------------------------------------------------------------

=====================================
Run 13: release 1.0.1 corrections
=====================================

1. Simulator warning on the decision control pipeline
======================================================

Every simulation of the RTL since the four-lane freeze printed the
warning below (here from the testbench run of the idle lockstep check on
commit 8e6cc8b).

.. code-block:: text

   rtl/rdoq_decision.sv:186: warning: control has a second writer beside
   one that must stand alone [row 69]

The warning is true. ``control`` is one packed array of ``control_t``.
An ``always_comb`` block writes element 0 from the accepted beat, and an
``always_ff`` block writes elements 1 to 7 (line 186 is its reset
branch). The language requires that no other process writes a variable
that an ``always_comb`` block writes, and the two writers share the
variable even though they write different elements. A simulator may
therefore schedule or resolve the two differently from synthesis, which
treats the elements as separate nets.

The RTL is changed so that each process writes a variable of its own.
The combinational stage 0 and the registered stages 1 to 7 are declared
apart, and ``control`` is joined from them by one continuous assignment.
The logic and the register count are unchanged, so the testbench, the
equivalence checks and the layout are run again on the new RTL.
