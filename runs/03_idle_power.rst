.. ----------------------------------------------------------------------------
.. 03_idle_power.rst : idle power after the first clock tree
.. ----------------------------------------------------------------------------

================================
Run 03: idle-to-load power ratio
================================

1. Failure
==========

The power-ratio check ran on the first clock tree layout of the two-lane
design (stage 5_1_cts, commit 5665a91). Its activity comes from
gate-level runs of the testbench on that netlist: the idle run's window
(``idle_start_ns`` to ``idle_end_ns``, 2,202 to 5,224 ns) against the
workload run's window (``load_start_ns`` to ``load_end_ns``, 3,785 to
19,853 ns), at the typical corner with placement parasitics.

.. code-block:: text

   METRIC idle_std_cell_power_mw 1.8453
   METRIC load_std_cell_power_mw 12.4812
   METRIC idle_to_load_power_pct 14.78
   POWER RATIO FAIL idle power is 14.78% of the workload's, above 12.0%

Of the idle figure, the clock group took 1.24 mW and the internal power
of the sequential cells 0.46 mW.

2. Diagnosis
============

The packet decoder, the buffer control and the output port registers ran
on the free clock. The synthesized netlist had 653 sinks on ``clk``
outside the five root gates: 387 flip-flops and 261 inferred clock gates
in ``u_buffer_ctrl`` (362 sinks), ``u_decoder`` (161) and the free part of
``u_readout`` (123). The clock tree to all of them toggled in idle.

3. Fix
======

A sixth root gate, ``u_gate_control``, clocks these units (commit
1b698d3). Its enable is ``in_valid``, one gate from the pin, or the busy
signal of any unit, and it is forced on during reset, so that a beat
offered while idle is still taken at the first edge. Only the six root
gates and the two synchroniser flops stay on the free clock.

4. Result
=========

Both builds below used the same testbench and flow settings, in a copy of
the repository with four threads.

=========== ============ ============ ======= ============ ============ =======
Stage       Idle before  Load before  Ratio   Idle after   Load after   Ratio
=========== ============ ============ ======= ============ ============ =======
Placed      1.066 mW     9.716 mW     10.97%  0.139 mW     9.670 mW     1.43%
Clock tree  1.845 mW     12.481 mW    14.78%  0.258 mW     12.869 mW    2.00%
=========== ============ ============ ======= ============ ============ =======

The twelve testbench runs pass unchanged (514 cycles per block, 793
cycles latency). A lockstep simulation of the old and the new RTL over
four seeds of 300,000 cycles, with idle gaps, back-pressure and resets,
showed no difference at the ports, and it was seen to fail when any of
four terms was dropped from the enable. That simulation was run outside
the repository and is not kept. The placed figures underestimate the
clock tree, which has ideal clocks before the tree.
