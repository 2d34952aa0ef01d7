# Drogue-RDOQ

Drogue-RDOQ is the rate-distortion-optimized quantizer with scan-region
selection of an AVS3 8K encoder. It takes transform blocks from 4x4 to
32x32 as 16-bit coefficients in reverse zigzag order, chooses a level for
every coefficient, searches every scan-region rectangle for the cheapest
one and returns the levels with everything outside that region set to
zero. It is one flat hard macro on ASAP7 with four coefficient lanes,
about 60,500 cells and five SRAM macros, clocked at 1.05 GHz in
releases 1.3 and 1.2 and at 960 MHz in release 1.1. The encoder carries
four instances of it.

![Routed layout of release 1.2, the base of release 1.3: standard cells coloured by unit, the spare cell groups in yellow, the SRAM macros and the signal pins, drawn by make layout-picture (run 20)](doc/images/layout_units.png)

**Status: release 1.3, commit 91923db, signed off in run 22.** `make
signoff` from a clean checkout of that commit (75 minutes) rebuilt
release 1.2's layout, found its routed DEF and netlist equal to run 20's,
made the metal-only change on it and signed that off: the change's
sign-off ended SIGNOFF PASS at a period of 952.4 ps (30 passed, record
27 of 27), with the frozen check judged on 20 items and passed, and
every own check of both releases passed. In the same run the sign-off
command of release 1.2 was killed by the out-of-memory killer, since
other runs shared the machine, so make exited with 2; run again alone
on the same build it ended SIGNOFF PASS, 29 passed, with the record check on all 27 figures, in 29 minutes. A sign-off run of the change with
the release bars, on a second clean clone with the same routed DEF and
netlist, ended SIGNOFF PASS, 30 passed, with the record check on all 27
figures. `make signoff` in a clean clone of commit 38d9d65, after the
changes for the two-lane derivative, rebuilt both releases with the
same routed DEF and netlist sums, all 64 digits of each, and signed
both off with make exit 0 in 73 minutes (release 1.2 SIGNOFF PASS, 29
passed; release 1.3 SIGNOFF PASS, 30 passed; run 23, section 6).
**Release L2 1.0 of the two-lane derivative, commit c1e6bfc, signed off
in run 24** (section below; the later commits change CI and the
records only). `make signoff` in a clean clone of commit c7db5a0, with
nothing else running, signed off release 1.2 (its routed DEF and
netlist equal to the committed full sums; SIGNOFF PASS, 28 passed),
release 1.3 (full sums equal; SIGNOFF PASS, 29 passed) and release L2
1.0 (the signed-off DEF and netlist; SIGNOFF PASS, 28 passed) in turn,
with every own check passed, and ended with exit 0 in 90 minutes 34
seconds (run 24, section 8). **Release L2 1.1 of the derivative,
commit 5da85d9, signed off in run 25,** replaces L2 1.0 as the
derivative's release (section below). `make signoff` in a clean clone
of commit b20e124, with nothing else running, signed off releases 1.2
and 1.3 with their full sums and release L2 1.1, built as a change on
L2 1.0 rebuilt with its full sums, in turn (SIGNOFF PASS 28, 29 and 29
passed), with every own check passed, and ended with exit 0 in 69
minutes (run 25, section 11). `signoff/pending` is empty: every
locked limit of all three configurations is met.
Release 1.3 adds the clear-error packet (type 0x6 with `in_last`), which
clears `status_error` without a reset. It is a metal-only change of
release 1.2: nine spare cells were wired in, 30 nets were routed again
on M1 to M3, no cell was added, removed, moved or resized, and only the
M1, V1, M2, V2 and M3 masks change. The LEF is identical to release
1.2's, and of the Liberty models only the `status_error` clock-to-output
arcs (up to +7.9 ps) and the shift-mode setup of `rst_n` (up to +24 ps,
within the 4 ns shift budget) moved by more than 1.2 ps. The release note is `doc/release.rst`, and the
change's specification `eco/clear_error/spec.rst`.

Three releases serve two clocks. Release 1.3 (commit 91923db, run 22)
serves the 1.05 GHz grade with the clear-error packet. Release 1.2
(commit 9626948, run 20) serves the same grade without the packet, with
18.66 mW of standard cell power under the workload at TT and 59.38 mW
with the macros, as release 1.3 has. Release 1.1 (commit d5f4ae2, run
17) stays the 960 MHz release, with 16.87 mW and 56.38 mW, and without
the packet. Only release 1.3 carries the clear-error packet. Release 1.2
is built from this checkout too, since the frozen RTL and layout scripts
are its own (`make` builds its database, and `make signoff` signs it off
before the change). Release 1.1 and release 1.0.1 (commit 293b45c, run
14) are built by checking out their commit and running `make signoff`,
which uses that commit's own flow settings and the tool versions listed
in its `tools/README.rst`. Release 1.0 was commit 2963532 (runs 11 and
12). The outline of all releases is that of commit 05bf150 (core 220.32
x 133.92 um, die 224.64 x 138.24 um).

The sign-off does not cover everything. The layout-rule deck judged the
default windows and twelve further seeds on the layout of release 1.3,
232 of the die's 322 windows of 10 um (72.0%), which hold 93.1% of the
signal wiring (run 22, section 4; release 1.2: 184 windows and 80.4%; release
1.1: 207 windows and 89.5%). Nine of the ten windows that hold the
change's wiring were judged, and window (1,7), with 5 of the changed
nets, was drawn by none of the runs.
The kit has no LVS deck and no antenna rules, the SRAM macros have
typical-only views (so paths through them, power and IR drop are
estimates), power leaves out glitches, and the sign-off command's
register check of the RTL leaves 1,355 of 40,701 compare points of
release 1.3 (1,342 of release 1.2) to random simulation (section below
and run 13, section 4).

## Targets

The targets of the specification and of releases 1.2 and 1.3 are listed
against the measured figures below. Release 1.3 figures come from run
22, the clean-checkout sign-off of the release commit, and release 1.2
figures from run 20. Release 1.1's figures (run 17) are in the release
note. `runs/runs.rst` lists every run.

| Target | Limit | Release 1.3 (run 22) | Release 1.2 (run 20) | Status |
|---|---|---|---|---|
| Clear-error packet | release 1.3 only: a type 0x6 header with `in_last` clears `status_error` one cycle after the decoder takes it, in input order | the clear-error testbench passes on the patched RTL, its synthesis and the routed netlist; no locked case sends a type 0x6 header (`make eco-locked-cases`) | not carried (a type 0x6 header is an unknown type) | met |
| Metal-only change | base layers of release 1.2 kept; no cell added, removed, moved or resized; only the changed nets routed again, never on M8 or M9 | frozen check passed on 20 items with V3 to M9 frozen; 0 cells added, removed, moved, resized; 30 nets routed again; masks M1, V1, M2, V2, M3 | n/a | met |
| Start of the change | release 1.2's rebuilt routed DEF and netlist equal run 20's (SHA-256) | equal (`make eco-start`, which fails on a changed DEF) | n/a | met |
| Function | bit-exact against the reference model | the 12 runs pass on the patched RTL, its synthesis and the routed netlist; the clear-error testbench (9 runs, 16 cases) passes on the same three | 12 testbench runs pass on the RTL, the synthesized and the routed netlist | met |
| Equivalence | routed netlist equal to the RTL | the routed netlist proven equal to the patched RTL in full by the project's equivalence check; the sign-off command proves it equal to the patched RTL's synthesis in full, and to the RTL at 39,346 of 40,701 points, with 1,355 on random runs | proven in full by the project's equivalence check (functional mode, `scan_en` low, scan outputs removed): the placed netlist in CI, the routed one in `make signoff`; the sign-off command proves the routed netlist equal to the synthesized one in full, and to the RTL at 39,359 of 40,701 points, with 1,342 of 40,701 on 64 random runs of 20,000 cycles | met, see note |
| Clock, setup at SS 0.63 V 100 C, 5% OCV | 952.4 ps in releases 1.3 and 1.2 (1041.6 ps in release 1.1), 31 ps uncertainty, set in one place of the functional SDC | +33.4 ps on the `rst_n` bound; the changed paths through the spare cells +104.7 ps (flow extraction); `status_error` output +187.8 ps | +32.2 ps routed, extracted, at 952.4 ps, on the `rst_n` bound of 1 ns; +43.1 ps on the worst clocked path (lane 2, saturating square into `s5_dist_zero`) | met |
| Hold at SS, TT and FF, both modes | 8 ps uncertainty | +9.1 ps worst (FF, both modes), +29.2 ps at SS; changed paths +39.6 ps at FF (flow extraction) | +9.1 ps worst (FF, both modes), at SS +29.2 ps in both modes | met |
| `rst_n` into the synchroniser | 1 ns | +33.4 ps at SS | +32.2 ps at SS; in shift mode hold 44.9 ps at SS and 29.3 ps at FF in the block timed on the sign-off parasitics (34.2 and 21.4 ps in the models) | met |
| Coefficient input, west | 420 ps outside | as release 1.2 (287.1 ps, port register skew 12.9 ps) | timed from the mean clock arrival (287.1 ps SS), port register skew 12.9 ps | met |
| Level output, east | 520 ps outside | as above | as above | met |
| Fanout | at most 32 sinks a net | 0 nets over 32 | 0 nets over 32 | met |
| Liberty models | no arc more optimistic than the block's sign-off timing | 1,422 arcs of the func and shift models at SS and FF below the block's timing on both extractions, with the same allowances; only the `status_error` clock-to-output arcs (up to +7.9 ps) and the shift-mode setup of `rst_n` (up to +24 ps) moved by more than 1.2 ps against release 1.2 | 1,422 arcs of the func and shift models at SS and FF below the block's timing on both extractions, with the allowance for the sign-off extraction measured on the layouts of releases 1.1 and 1.2 (setup 8, hold 6, bound 5, latest 5, earliest 8 ps); every input hold arc keeps 21.4 ps or more in the models | met |
| Modes | func and shift, full scan, clock gating | as release 1.2; 16 chains shifted through, 6 root gates closed idle, 45 clock gates checked in every run | both modes signed off; 16 chains of 835 or 836 flops shifted through; 6 root gates closed in the idle window; 45 clock gates of the RTL checked in every testbench run | met |
| Outline | die area at most 31,060 um2, about 1.6:1, 53% starting utilization | LEF identical to release 1.2's; every base layer frozen and unchanged (frozen check, 20 items) | die 224.64 x 138.24 um, 31,054 um2 (1.65:1 core), LEF identical to release 1.1's; 50.3% at the floorplan and 53.3% routed | met, outline kept |
| Layers | signals M1 to M7, M8 and M9 power | the change on M1 to M3 only; V3 and above unchanged | signals on M2 to M7, supply pins on M9 | met |
| SLVT share | at most 35% of cells | 11.80% | 11.80% (7,139 cells) | met |
| Static IR drop | at most 3% per rail | 2.21% VDD, 1.74% VSS (estimate) | 2.21% VDD, 1.74% VSS (estimate: typical-only SRAM views plus 4 and 7 mW per macro at 960 MHz, activity without cell delays); with 9.4% more macro power at most 2.42% VDD by superposition (not run, since the locked limits fix the macro power) | met |
| Idle power | at most 12% of full load | 3.94%: 0.735 mW idle against 18.66 mW load | 3.94%: 0.735 mW idle against 18.66 mW load, standard cells at TT, gate-level activity of `test=idle` and `test=workload` on the routed, extracted netlist, without cell delays, so without glitches; the clocked spare flip-flops take about 0.47 mW of the idle power | met |
| Throughput, 32x32 | 1024/LANES + 16 = 272 cycles | 263 cycles | 263 cycles | met |
| Latency, 32x32 | 2 x 272 + 16 = 560 cycles | 537 cycles | 537 cycles | met |
| 4:2:0 group rate | 490 cycles for 8K60 in one instance | 462 cycles | 462 cycles over one CTU stage (`test=c420`); 1,800 under input gaps and `out_ready` low in 78% of the cycles (`test=c420_stall`), set by the receiver; 490 holds while the sender offers a beat in at least 90% of the cycles (interface, section 3.2) | met |
| Standard cells, routed | at most 64,400 (release 1.1's target), spare cells apart | the same 60,482 cells of the function and 1,598 spare cells, 9 spares in use | 60,482 of the function, and 1,598 spare cells | met |
| Workload power | at most 18.9 mW (release 1.1) and 19.4 mW at 1.05 GHz (release 1.2), standard cells at TT | 18.66 mW (+0.001 mW), and 59.38 mW with the macros | 18.66 mW at 1.05 GHz (idle 0.735 mW, ratio 3.94%), and 59.38 mW with the macros by the sign-off command's power check | met |
| Spare cells | about 2% of the standard cell area, in every unit | 1,398 logic cells and flip-flops left of 1,407, and 191 tie cells (change specification, section 9) | 1,598 cells in 67 groups over all eleven unit regions, 198.7 um2, 1.89% of the routed function's area, 1.345 uW leakage at TT | met |
| Hold buffers | (no limit; aim under 3% of cells) | 1,321, unchanged | 1,321 of 60,482 placed cells, 2.18% | met |
| Size | about 50,000 cells plus macros | 55,809 synthesized from the patched RTL, the layout's 60,482 | 55,626 synthesized, 60,482 placed and routed | above the estimate |
| Layout rules | no violation | 0 violations, router and deck; the deck judged 232 of 322 windows (72.0%), with 93.1% of the signal wiring, over thirteen runs, and 9 of the 10 windows that hold the change's wiring | 0 violations, router and deck; the deck judged 184 of 322 windows (57.1%), with 80.4% of the signal wiring, over five runs | met on the windows judged |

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

## Two-lane derivative

**Release L2 1.1, commit 5da85d9, signed off in run 25, is the
derivative's release to take.** The two-lane derivative
`drogue_rdoq_l2` serves the encoder's 8K30 and 4K120 4:2:0 line with
two coefficients a cycle at 960 MHz, on a die of 198.342 x 129.6 um;
the four-lane releases serve 8K60. It is release 1.3's function,
clear-error packet included, built from the same RTL with
`RDOQ_LANES=2`, with its own floorplan: the five macros in one row on
the south edge, the level RAMs beside the lanes and the cost RAMs under
the search, and each lane in a placement band of its own over the level
RAMs. Release L2 1.0 (commit c1e6bfc, run 24) was its first release.
Release L2 1.1 is a change on L2 1.0's routed layout: the region
search's clock gate now opens only for its words (262 of a block's 515
cycles, against 513), wired on four spare cells, and 11,239 flip-flops
with slack take RVT cells of the same footprint. It takes 5.54 nJ of
standard-cell energy a 32x32 block against 7.03 nJ (10.33 against 13.11
mW), and drops in where L2 1.0 sits: identical LEF, every model arc
within 0.21 ps and the mean register arrival within 0.2 ps of L2 1.0's.
`make l2-signoff` builds L2 1.0, holds it to its committed sums, makes
the change and signs it off; run 25 ended SIGNOFF PASS with `--record`
and with `--release`, with every own check passed. Its specification is
`l2/spec.rst` (section 10 for L2 1.1), its release note
`doc/release.rst`, section 6, and the integration notes, section 14,
say which views to take (the set named `drogue_rdoq_l2`), which release
serves which encoder, and its energy by unit and insertion delay.
Release L2 1.0 alone is built by `make l2-final` in a checkout of commit
c1e6bfc; `make l2-base-check BASE_BUILD=DIR` in this checkout compares
its routed DEF and netlist with the full sums in
`l2/release_1_0.sha256`.

![Routed layout of release L2 1.0, standard cells coloured by unit, the two lanes in their bands over the level RAMs, drawn by make l2-layout-picture (run 24); release L2 1.1 keeps every cell of it](doc/images/l2_layout_units.png)

![The wiring that release L2 1.1 adds to L2 1.0 in the search, the four spare cells it takes and the search gate's NAND2 it rewires, drawn by make l2-release-pictures (run 25)](doc/images/l2_energy_wiring.png)

The derivative's locked limits and the targets of release L2 1.1 are
listed below against both derivative releases; each figure names its
run.

| Target | Derivative limit | Release L2 1.0 (run 24) | Release L2 1.1 (run 25) | Status of L2 1.1 |
|---|---|---|---|---|
| Lanes, cycles a 32x32 block | 2 lanes, 512 to 528 (L2 1.1: at most 515) | 515 | 515 | met |
| Latency | at most 1,072 cycles | 1,045 | 1,045 | met |
| 4:2:0 group | at most 980 cycles (8K30, 4K120) | 769 | 769 | met |
| Clock, setup at SS | 1041.6 ps, 31 ps uncertainty | +31.3 ps on the `rst_n` bound | +22.6 ps (lane 0, stage 2 to 3) | met |
| Hold | 8 ps uncertainty | +7.2 ps at FF | +11.8 ps at FF (reset synchronizer) | met |
| Static IR drop | at most 3% | 1.96% VDD, 1.95% VSS | 1.93% VDD, 1.93% VSS (estimate) | met |
| Cells | at most 82,000 | 43,575 synthesized, 50,496 placed | the same cells, 4 spare cells wired in, 11,239 flip-flops on RVT | met |
| Outline | at most 25,706 um2 | 25,705.1 um2, 56.5% routed | the same outline, LEF identical | met |
| Standard-cell energy | at most 5.63 nJ a 32x32 block (L2 1.1 target) | 7.03 nJ | 5.54 nJ (release 1.1: 4.61 nJ) | met |
| Standard-cell power under load, TT | at most 10.5 mW (L2 1.1 target) | 13.11 mW | 10.33 mW | met |
| Idle power | at most 12% of the load | 1.58%, 0.207 mW | 1.72%, 0.178 mW | met |
| Energy a 4:2:0 group | no limit | 10.50 nJ | 8.27 nJ (release 1.1: 8.12 nJ) | reported |
| Drop-in: model arcs against L2 1.0 | at most 5 ps worse (L2 1.1 target) | n/a | +0.21 ps at most | met |
| Drop-in: mean register arrival | within 5 ps of L2 1.0 (L2 1.1 target) | 295.94 ps SS, 175.00 ps FF | -0.17 ps SS, -0.12 ps FF | met |
| Placed timing | about 5% (52 ps) (aim) | -13.4 ps at SS before repair | L2 1.0's placement | met |
| Layout rules | no violation | 0; 90.5% of the signal wiring judged | 0 violations; the deck judged 176 of 260 windows over nine runs, 90.5% of the signal wiring, and all six windows of the changed wiring | met on the windows judged |

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs the sign-off command on the lock, the design, the testbench,
coverage and mutants of release 1.2 and, on a patched copy of the RTL,
of the clear-error change, synthesizes and places the design, proves the
placed netlist equal to the RTL, runs the early sign-off on the placed
DEF and checks the floorplan and scan targets. It does the same for
the two-lane derivative (`make l2-ci`), side by side with the four-lane
checks, each into a log that is printed when both have ended. On a
clean clone of commit c7db5a0 with an empty HOME and nothing else
running, `make ci` took 728 s (12 minutes), within the aim of 20
minutes; run one after the other, as up to commit c1e6bfc, it took
1,290 s (run 24, section 9). On a clean clone of commit 5da85d9 it took
732 s beside a sign-off run (run 25). It prints the time that `make ci` took.

    make signoff

rebuilds every stage from a clean checkout to GDS and the hand-off
views, runs the whole sign-off and then the own checks: scan shift,
four-state reset, gate probe, metrics and power ratio on the routed
netlist, the gate checker on the RTL, the Liberty models against the
block timed on the sign-off command's parasitics, and the equivalence
proof of the routed netlist, and the scan enable timing. It then makes
and signs off the clear-error change in the same way (`make
eco-signoff`, which runs the change alone on release 1.2's layout), and
then the two-lane derivative (`make l2-signoff`). Each follows even
where one before it failed, and make then exits non-zero.

    make eco-signoff

checks that the rebuilt routed DEF and netlist of release 1.2 equal run
20's by SHA-256 (`make eco-start`), applies the change's patches in
`eco/clear_error` to a copy of the RTL and model, synthesizes the copy,
finds the logic that changes and maps it onto the free spare cells
(`make eco-patch`), wires and routes it on release 1.2's database
(`make eco-layout`), writes the GDS and views, runs the sign-off
command on `signoff/drogue_rdoq_clear_error.toml` and then every own
check on the change (`make eco-checks`): the checks above on the
change's netlist, the clear-error testbench on the patched RTL, its
synthesis and the routed netlist, the model and case comparison, the
locked-case scan for type 0x6 headers, the comparison of the views with
release 1.2's, and the spare cells and masks that the change uses.

    make l2-signoff

builds release L2 1.0 of the two-lane derivative in `build/l2` with
its views, holds its routed DEF and netlist to their committed sums
(`make l2-eco-start`), applies the patch in `l2/energy` to a copy of
the derivative's RTL, wires the change on spare cells of L2 1.0's
layout and swaps the flip-flops with slack to RVT (`make
l2-eco-layout`), holds the result to release L2 1.1's sums, runs the
sign-off command on `signoff/drogue_rdoq_l2.toml` and the same own
checks on the change, and then the drop-in check against L2 1.0's views
(`make l2-dropin-check`), the clear-error testbench on its RTL and both
netlists, the check that every spare flip-flop hangs on its unit's root
gate, the views under the cell name `drogue_rdoq_l2` with their
comparison, the clock insertion at SS and FF and the spare cells by
unit, where each lane's stages stand (`scripts/lane_stages.py`), the
power record by unit, the search gate's open cycles with its mutant
(`make l2-search-gate-check`) and the spare cells and masks that the
change uses. `make l2-TARGET` runs any target of this file for the
derivative.

    make gate-checker

repeats every testbench run on the RTL with a checker bound into each of
the 45 clock gates of the RTL (six root gates, 35 table beat gates of the
configuration store and four lane copy gates of the context tracker),
and fails if a gate clocks once the block has been empty for 32 cycles.
The sign-off command's testbench may not reach inside the block, because
its design check rejects a bind, so the two mutants that change only the
clock gating survive the sign-off mutant check. They are mutant 9, the
decision gate's enable held at 1, and mutant 92 (91 in run 14), the
buffer control's busy term inverted. This check applies both to copies
of the RTL, runs `test=idle` on each and fails unless the checker fires
(8,379 and 4,507 errors on the four-lane RTL, 6,443 and 4,507 on the
derivative's). It needs no layout and takes about 11 seconds.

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
| `signoff/` | sign-off configurations of release 1.2, of the change and of the derivative, and locked limits |
| `eco/` | metal-only changes: patches, cases, testbench, settings and make rules |
| `l2/` | two-lane derivative: specification, design file, flow settings and make rules |
| `runs/` | table of runs and their records |
| `tools/` | tool commands, synthesis script and tool notes |
