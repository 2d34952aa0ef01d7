# Drogue-RDOQ

Drogue-RDOQ is the rate-distortion-optimized quantizer with scan-region
selection of an AVS3 8K encoder. It takes transform blocks from 4x4 to
32x32 as 16-bit coefficients in reverse zigzag order, chooses a level for
every coefficient, searches every scan-region rectangle for the cheapest
one and returns the levels with everything outside that region set to
zero. It is one flat hard macro on ASAP7 with four coefficient lanes,
about 60,500 cells and five SRAM macros, clocked at 1.05 GHz in
release 1.2 and at 960 MHz in release 1.1. The encoder carries four
instances of it.

![Routed layout of release 1.2: standard cells coloured by unit, the spare cell groups in yellow, the SRAM macros and the signal pins, drawn by make layout-picture (run 20)](doc/images/layout_units.png)

**Status: release 1.2, commit 9626948, signed off in run 20.** `make
signoff` from a clean checkout of that commit (40 minutes) ended
SIGNOFF PASS at a period of 952.4 ps, with every applicable check of the
sign-off command and every own check passed, and a second sign-off run
with the release bars on the same build also ended SIGNOFF PASS. Nothing
stands in `signoff/pending`. Release 1.2 is the encoder's faster speed
grade: it keeps the function, outline, pins and port budgets of release
1.1 and drops into its place in the encoder, at 1.05 GHz instead of
960 MHz. Stage 7 of the lanes is built from the bounds of its terms, the
layout carries 1,598 spare cells for later metal-only changes, and the
repair holds 20 ps more hold at every input. The Liberty models change
with the layout, so the encoder must time the block again with them.
The release note is `doc/release.rst`.

Two releases serve two clocks. Release 1.2 (commit 9626948, run 20)
serves the 1.05 GHz grade, with 18.66 mW of standard cell power under
the workload at TT and 59.38 mW with the macros. Release 1.1 (commit
d5f4ae2, run 17) stays the 960 MHz release, with 16.87 mW and 56.38 mW.
Release 1.0.1 is commit 293b45c (run 14), and release 1.0 was commit
2963532 (runs 11 and 12). Releases 1.1 and 1.0.1 are built by checking
out their commit and running `make signoff`, which uses that commit's
own flow settings and the tool versions listed in its
`tools/README.rst`; a clean clone of commit d5f4ae2 built in this way
gave the same routed cells, SLVT share and clock tree as run 17 (run
19). The outline of all releases is that of commit 05bf150 (core
220.32 x 133.92 um, die 224.64 x 138.24 um).

The sign-off does not cover everything. The layout-rule deck judged the
default windows and four further seeds on the layout of release 1.2, 184 of
the die's 322 windows of 10 um (57.1%), which hold 80.4% of the
signal wiring (run 20, section 4; release 1.1: 207 windows and 89.5%
over nine runs). The kit has no LVS deck and no antenna rules, the SRAM
macros have typical-only views (so paths through them, power and IR
drop are estimates), power leaves out glitches, and the sign-off
command's register check of the RTL leaves 1,342 of 40,701 compare points to
random simulation (section below and run 13, section 4).

## Targets

The targets of the specification, of release 1.1 and of release 1.2 are
listed against the measured figures below. Release 1.2 figures come from
run 20, the clean-checkout sign-off of the release commit, and release
1.1 figures from run 17, the clean-checkout sign-off of commit d5f4ae2.
`runs/runs.rst` lists every run.

| Target | Limit | Release 1.2 (run 20) | Release 1.1 (run 17) | Status |
|---|---|---|---|---|
| Function | bit-exact against the reference model | 12 testbench runs pass on the RTL, the synthesized and the routed netlist | the same | met |
| Equivalence | routed netlist equal to the RTL | proven in full by the project's equivalence check (functional mode, `scan_en` low, scan outputs removed): the placed netlist in CI, the routed one in `make signoff`; the sign-off command proves the routed netlist equal to the synthesized one in full, and to the RTL at 39,359 of 40,701 points, with 1,342 of 40,701 on 64 random runs of 20,000 cycles | the same proofs, with 862 of 40,701 points on random runs | met, see note |
| Clock, setup at SS 0.63 V 100 C, 5% OCV | 952.4 ps in release 1.2 and 1041.6 ps in release 1.1, 31 ps uncertainty, set in one place of the functional SDC | +32.2 ps routed, extracted, at 952.4 ps, on the `rst_n` bound of 1 ns; +43.1 ps on the worst clocked path (lane 2, saturating square into `s5_dist_zero`) | +21.5 ps at 1041.6 ps | met |
| Hold at SS, TT and FF, both modes | 8 ps uncertainty | +9.1 ps worst (FF, both modes), at SS +29.2 ps in both modes | +8.4 ps worst (FF, both modes), at SS +26.1 ps func and +15.8 ps shift | met |
| `rst_n` into the synchroniser | 1 ns | +32.2 ps at SS; in shift mode hold 44.9 ps at SS and 29.3 ps at FF in the block timed on the sign-off parasitics (34.2 and 21.4 ps in the models) | +44.5 ps at SS; in shift mode 15.8 ps at SS and 9.9 ps at FF | met |
| Coefficient input, west | 420 ps outside | timed from the mean clock arrival (287.1 ps SS), port register skew 12.9 ps | 284.8 ps and 8.6 ps | met |
| Level output, east | 520 ps outside | as above | as above | met |
| Fanout | at most 32 sinks a net | 0 nets over 32 | 0 | met |
| Liberty models | no arc more optimistic than the block's sign-off timing | 1,422 arcs of the func and shift models at SS and FF below the block's timing on both extractions, with the allowance for the sign-off extraction measured on the layouts of releases 1.1 and 1.2 (setup 8, hold 6, bound 5, latest 5, earliest 8 ps); every input hold arc keeps 21.4 ps or more in the models | 1,422 arcs, allowance of 1.1's layout (latest 4, earliest 7 ps) | met |
| Modes | func and shift, full scan, clock gating | both modes signed off; 16 chains of 835 or 836 flops shifted through; 6 root gates closed in the idle window; 45 clock gates of the RTL checked in every testbench run | the same | met |
| Outline | die area at most 31,060 um2, about 1.6:1, 53% starting utilization | die 224.64 x 138.24 um, 31,054 um2 (1.65:1 core), LEF identical to release 1.1's; 50.3% at the floorplan and 53.3% routed | the same die, 50.4% and 52.4% | met, outline kept |
| Layers | signals M1 to M7, M8 and M9 power | signals on M2 to M7, supply pins on M9 | the same | met |
| SLVT share | at most 35% of cells | 11.80% (7,139 cells) | 12.39% (7,649 cells) | met |
| Static IR drop | at most 3% per rail | 2.21% VDD, 1.74% VSS (estimate: typical-only SRAM views plus 4 and 7 mW per macro at 960 MHz, activity without cell delays); with 9.4% more macro power at most 2.42% VDD by superposition (not run, since the locked limits fix the macro power) | 2.13% VDD, 1.74% VSS | met |
| Idle power | at most 12% of full load | 3.94%: 0.735 mW idle against 18.66 mW load, standard cells at TT, gate-level activity of `test=idle` and `test=workload` on the routed, extracted netlist, without cell delays, so without glitches; the clocked spare flip-flops take about 0.47 mW of the idle power | 1.50%: 0.254 and 16.87 mW | met |
| Throughput, 32x32 | 1024/LANES + 16 = 272 cycles | 263 cycles | 263 | met |
| Latency, 32x32 | 2 x 272 + 16 = 560 cycles | 537 cycles | 537 | met |
| 4:2:0 group rate | 490 cycles for 8K60 in one instance | 462 cycles over one CTU stage (`test=c420`); 1,800 under input gaps and `out_ready` low in 78% of the cycles (`test=c420_stall`), set by the receiver; 490 holds while the sender offers a beat in at least 90% of the cycles (interface, section 3.2) | the same | met |
| Standard cells, routed | at most 64,400 (release 1.1's target), spare cells apart | 60,482 of the function, and 1,598 spare cells | 61,728 | met |
| Workload power | at most 18.9 mW (release 1.1) and 19.4 mW at 1.05 GHz (release 1.2), standard cells at TT | 18.66 mW at 1.05 GHz (idle 0.735 mW, ratio 3.94%), and 59.38 mW with the macros by the sign-off command's power check | 16.87 mW at 960 MHz, and 56.38 mW with the macros | met |
| Spare cells | about 2% of the standard cell area, in every unit | 1,598 cells in 67 groups over all eleven unit regions, 198.7 um2, 1.89% of the routed function's area, 1.345 uW leakage at TT | none | met |
| Hold buffers | (no limit; aim under 3% of cells) | 1,321 of 60,482 placed cells, 2.18% | 1,194 of 61,728, 1.93% | met |
| Size | about 50,000 cells plus macros | 55,626 synthesized, 60,482 placed and routed | 57,349 and 61,728 | above the estimate |
| Layout rules | no violation | 0 violations, router and deck; the deck judged 184 of 322 windows (57.1%), with 80.4% of the signal wiring, over five runs | 0, on 207 of 322 windows over nine runs | met on the windows judged |

The size is above the statement of work's estimate of 50,000 cells. Four
lanes are needed for the 4:2:0 rate, and the context tracker and the
configuration store hold more state in flops than the estimate counted
(specification, sections 2 and 14.1). Release 1.1 took 9,361 cells off
synthesis with the function unchanged, through clock gating in the RTL
and the settings of synthesis (run 16). At 952.4 ps synthesis needed
2,846 more cells for the former stage 7 of the lanes, and the new stage 7
takes 4,569 off that (run 19).

The sign-off command's register check of the RTL decides most points by
proof and hands 1,342 of them (862 in release 1.1), the
products and sums of the lanes, the context tracker and the search, to
ABC, which left 419 of them open even after 25 minutes alone (run 13).
Those points rest on its random runs in every sign-off run. The
project's own equivalence check proves the whole routed netlist against
the RTL. The sign-off excerpts of release 1.2 are in
`runs/20_release_1_2_signoff.rst`, and those of release 1.1 in
`runs/17_release_1_1_signoff.rst`.

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs the sign-off command on the lock, the design, the testbench,
coverage and mutants, synthesizes and places the design, proves the
placed netlist equal to the RTL, runs the early sign-off on the placed
DEF and checks the floorplan and scan targets.

    make signoff

rebuilds every stage from a clean checkout to GDS and the hand-off
views, runs the whole sign-off and then the own checks: scan shift,
four-state reset, gate probe, metrics and power ratio on the routed
netlist, the gate checker on the RTL, the Liberty models against the
block timed on the sign-off command's parasitics, and the equivalence
proof of the routed netlist.

    make gate-checker

repeats every testbench run on the RTL with a checker bound into each of
the 45 clock gates of the RTL (six root gates, 35 table beat gates of the
configuration store and four lane copy gates of the context tracker),
and fails if a gate clocks once the block has been empty for 32 cycles.
The sign-off command's testbench may not reach inside the block, because
its design check rejects a bind, so the two mutants that change only the
clock gating survive the sign-off mutant check. They are mutant 9, the
decision gate's enable held at 1, and mutant 92 (91 in run 14), the
buffer control's busy term inverted. This check fails on both. It needs
no layout and takes about 7 seconds.

    make views

writes the hand-off views (GDS, LEF, functional and shift Liberty at SS
and FF, netlist, SS and FF SPEF, SDC per mode) into `build/views` from
the routed layout, and fails if a model is more optimistic than the
block's own timing at any port or if a pin's cut-out in the LEF is
closed. No view is committed. The integration notes describe them.

    make compare-views OLD_VIEWS=DIR

compares the LEF and the four Liberty models in `build/views` with the
views of an earlier release in DIR, pin by pin and arc by arc, and
writes the result to `build/views/compare.txt`. It builds no view.

    make scan-enable-timing

times `scan_en` and `test_mode` to every endpoint at the 100 MHz shift
clock, at SS and FF, on a routed build with the sign-off command's
parasitics. It fails unless the SE pin of every scan flop and clock gate
is timed from `scan_en` and every slack is positive.

    make timing-record

times a routed database at SS with the sign-off command's parasitics
(or a placed one with `TIMING_SPEF=`), and sorts every setup endpoint
below 100 ps into path classes (the lanes' quantizer, distortion and
rate stages, the context tracker, the search loops, the SRAM paths, the
configuration broadcast, clock gate enables and ports; run 18, section
3), with the logic depth, cell and wire delay, clock skew and SLVT cells of
the worst path of each class. It rebuilds nothing.

    make record

writes the power and area record of a routed build into
`build/checks/record`: cells by type and unit, inverters on flip-flop
outputs, hold buffers by clock domain, power by cell group, unit and
clock branch, and register toggles by pipeline stage. It reads the
activity of the last power-ratio run and rebuilds nothing.

The project needs the sign-off command, `signoff` (version 1.6d), which
judges the design. For the other tools and the step each one runs, see
`tools/README.rst`. `build/` may be a link to a cache folder.

## Contents

| Folder | Content |
|---|---|
| `doc/` | specification, interface, integration notes, design review, release note |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model and test case generator |
| `tb/`, `tests/cases/` | self-checking testbench, simulation models, generated cases |
| `constraints/` | SDC by mode |
| `flow/` | layout scripts, one per stage, and their settings |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | table of runs and their records |
| `tools/` | tool commands, synthesis script and tool notes |
