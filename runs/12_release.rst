.. ----------------------------------------------------------------------------
.. 12_release.rst : sign-off runs of release 1.0
.. ----------------------------------------------------------------------------

==============================
Run 12: release 1.0 sign-off
==============================

1. Runs
=======

Release 1.0 is commit 2963532, tagged ``v1.0``. Two runs were made in a
clean clone of that commit with an empty build folder, one after the
other.

======================================= ============ ===================================
Command                                 Time         Verdict
======================================= ============ ===================================
``make signoff``                        36 min 36 s  SIGNOFF PASS, 29 passed, exit 0;
                                                     every own check passed
``signoff run ... --release``           26 min 26 s  SIGNOFF PASS with the release
                                                     bars, 29 passed, exit 0
======================================= ============ ===================================

The first run rebuilt every stage, the GDS and the views from the
committed files, so the views of the release are those of this run. The
second judged the same build with the release bars, under which an open
item fails. Both ran the record check against runs/signoff.csv of run 11
and passed it (26 of 26 figures within 2%), so the layout, timing and
power of the release equal those of run 11.

2. Excerpts
===========

The summary of the release run is given below.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 92 s
   PASS  mutants      2 of 2 items passed, 476 s
   PASS  slack        36 of 36 items passed, 497 s
   PASS  gatesim      24 of 24 items passed, 1020 s
   PASS  drc          3 of 3 items passed, 1226 s
   PASS  ir           2 of 2 items passed, 1343 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS drogue_rdoq: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

The figures of both runs are listed below.

.. code-block:: text

   bench_block_cycles=263 bench_latency_cycles=537 bench_group_cycles_420=462
   synth_cells=65896 die_area_um2=31054 core_area_um2=29505 cell_area_um2=11282
   power_mw=60.762 period_ns=1.0416 setup_slack_ns=0.023648
   hold_slack_ns=0.004471 throughput_margin_cycles=9 latency_margin_cycles=23

The own checks of the first run gave the results below.

.. code-block:: text

   chains hold 13358 flip-flops, the netlist has 13358 scan flip-flops
   scan-shift: passed on build/flow/6_final.v
   reset-x: passed on build/flow/6_final.v
   gate-probe: every root gate closed in the idle window, RTL and build/flow/6_final.v
   METRIC slvt_share_pct 9.93
   METRIC utilization_pct 55.31
   POWER RATIO PASS 1.20% at most 12.0%

3. Notes of the sign-off command
================================

The runs printed the notes below, which say what the checks left out or
estimated.

- Equivalence compared the functional mode (``scan_en`` at 0) and left
  the scan outputs out. It is not a full proof: 857 of 40,674 compare
  points, the lanes' scale registers among them, rest on 20,000 random
  cycles.
- The SRAMs' power and timing are only what their typical views and the
  specification's 4 and 7 mW state, so power, IR drop and the paths
  through them are estimates.
- The layout-rule deck ran on 65 of the die's 322 windows.
- The kit has no LVS deck and no antenna rules.
- The mutant check counts two survivors in the clock gating, the
  decision gate's enable stuck high and the buffer control's busy term
  with three terms inverted. The own gate probe shows both.
- Shift mode only shifts the scan chains and was not searched for
  crossings. The ``rst_n`` crossing of shift mode is listed with its
  reason and not verified by the command.
- The sign-off command's netlist check (equiv) proved the routed
  netlist equal to the synthesized one in full. The project's own proof
  against the RTL runs in continuous integration on the placed netlist,
  and was not part of these runs.
