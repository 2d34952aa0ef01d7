# Drogue-RDOQ

Drogue-RDOQ is the rate-distortion-optimized quantizer with scan-region
selection of an AVS3 8K encoder. It takes transform blocks from 4x4 to
32x32 as 16-bit coefficients in reverse zigzag order, chooses a level for
every coefficient, searches every scan-region rectangle for the cheapest
one and returns the levels with everything outside that region set to
zero. It is one flat hard macro on ASAP7 with four coefficient lanes,
about 62,000 cells and five SRAM macros, clocked at 1.05 GHz. The
encoder carries four instances of it. A two-lane derivative,
`drogue_rdoq_l2`, serves the encoder's 8K30 and 4K120 line at 960 MHz.

![Routed layout of release 1.4: standard cells coloured by unit, the spare cell groups in yellow, the SRAM macros and the signal pins, drawn by make layout-picture (run 26)](doc/images/layout_units.png)

**Status: release 1.4 of the four-lane block and release L2 1.2 of the
two-lane derivative, commit 3d6cfa9, signed off in run 26.** Both are
full layouts of the RTL, which carries the clear-error packet (type 0x6
with `in_last`, which clears `status_error` without a reset) and an
input port that takes a block's first coefficient beat only once the
block can start, so that every 32x32 block meets the latency limit in
any traffic without output back-pressure. `make signoff
SIGNOFF_FLAGS=--release` in a clean clone of that commit rebuilt both
blocks, with routed DEFs and netlists equal by SHA-256 to those of run
26, and signed both off: SIGNOFF PASS, 29 passed each, with the lock
check and the record check (27 of 27 figures), and every own check
passed. It ended with exit 0 in 50 minutes, beside layout-rule seed
runs (run 26, section 7).
`signoff/pending` is empty: every locked limit of both configurations
is met.

The releases and the commits that build them are listed below. An
earlier release is built by checking out its commit and running `make
signoff` there, with that commit's flow and the tool versions of its
`tools/README.rst`.

| Release | Commit | Run | Lanes | Clock | Built as |
|---|---|---|---|---|---|
| 1.4 | 3d6cfa9 | 26 | 4 | 1.05 GHz | full layout, clear-error packet, start wait |
| L2 1.2 | 3d6cfa9 | 26 | 2 | 960 MHz | full layout, clear-error packet, start wait |
| 1.3 | 91923db | 22 | 4 | 1.05 GHz | metal-only change of 1.2, clear-error packet |
| 1.2 | 9626948 | 20 | 4 | 1.05 GHz | full layout |
| 1.1 | d5f4ae2 | 17 | 4 | 960 MHz | full layout |
| L2 1.1 | 5da85d9 | 25 | 2 | 960 MHz | change of L2 1.0 on spare cells and flip-flop thresholds |
| L2 1.0 | c1e6bfc | 24 | 2 | 960 MHz | full layout |

The earlier releases can miss the 32x32 latency limit in mixed traffic
(797 cycles at four lanes and 1,305 at two on their RTL, run 26), and
releases 1.4 and L2 1.2 replace them. The release notes are
`doc/release.rst` (sections 7 and 8). The change flows of releases 1.3
and L2 1.1 (`eco/`, `l2/energy`) stay in the tree, outside the build
and CI, and run at commit 3664e88.

The sign-off does not cover everything. The layout-rule deck judges 65
of the four-lane die's 322 windows of 10 um in a sign-off run. With
seeds 1 to 8 beside it, it judged 219 windows, which hold 92.5% of the
signal wiring, on release 1.4, and 170 of 260 windows with 89.6% on
release L2 1.2, and found no violation (run 26, section 6). The kit
has no LVS deck and no antenna rules, the SRAM macros have typical-only views (so paths
through them, power and IR drop are estimates), and power leaves out
glitches.

## Targets

The targets of the specification are listed against the figures of
release 1.4 below. Each figure comes from run 26 (`runs/26_latency_mend.rst`);
`runs/runs.rst` lists every run, and the release notes give the figures
of the earlier releases.

| Target | Limit | Release 1.4 (run 26) | Status |
|---|---|---|---|
| Function | bit-exact against the reference model | the 12 locked testbench runs pass on the RTL, the synthesized and the routed netlist; the clear-error testbench (9 runs) passes on the same three | met |
| Latency, 32x32 | 2 x 272 + 16 = 560 cycles for every 32x32 block, first coefficient in to first level out, without back-pressure | worst 539 cycles over the testbench runs (536 in test=workload, 539 in test=c420, 538 in test=mixed); 545 over 48 random streams of `make latency-probe` | met |
| Throughput, 32x32 | 1024/LANES + 16 = 272 cycles | 264 cycles | met |
| 4:2:0 group rate | 490 cycles for 8K60 in one instance | 463 cycles (test=c420, groups 4 to 17); holds while the sender offers a beat in at least 94% of the cycles with `in_ready` high and no gap longer than 16 cycles (interface, section 3.2) | met |
| Equivalence | routed netlist equal to the RTL | proven in full by the project's equivalence check (functional mode, `scan_en` low, scan outputs removed); the sign-off command's equivalence and register checks pass | met |
| Clock, setup at SS 0.63 V 100 C, 5% OCV | 952.4 ps, 31 ps uncertainty | +13.6 ps | met |
| Hold at SS, TT and FF, both modes | 8 ps uncertainty | +6.6 ps worst (shift mode, FF), +9.1 ps in functional mode at FF | met |
| Liberty models | no arc more optimistic than the block's sign-off timing | 1,422 arcs of the func and shift models at SS and FF below the block's timing on both extractions | met |
| Modes | func and shift, full scan, clock gating | 16 chains of 835 or 836 flops shifted through; 6 root gates closed in the idle window; 45 clock gates checked in every testbench run | met |
| Outline | die area at most 31,060 um2 | die 224.64 x 138.24 um, 31,054 um2, 53.6% routed; die and pins as release 1.2 | met |
| Layers | signals M1 to M7, M8 and M9 power | signals on M2 to M7, supply pins on M9 | met |
| SLVT share | at most 35% of cells | 7.68% | met |
| Static IR drop | at most 3% per rail | 2.23% VDD, 1.76% VSS (estimate) | met |
| Workload power | at most 19.4 mW at 1.05 GHz, standard cells at TT | 19.10 mW, and 59.82 mW with the macros | met |
| Idle power | at most 12% of full load | 3.58%: 0.683 mW against 19.10 mW | met |
| Standard cells, routed | at most 64,400, spare cells apart | 61,741 and 1,598 spare cells | met |
| Mutants | at least 85%, control 70% | 29 of 30, 19 of 20; survivors 9 and 92 caught by `make gate-checker` | met |
| Layout rules | no violation | 0 violations, router and deck, on the windows judged | met on the windows judged |

The size is above the statement of work's estimate of 50,000 cells. Four
lanes are needed for the 4:2:0 rate, and the context tracker and the
configuration store hold more state in flops than the estimate counted
(specification, sections 2 and 14.1).

## Two-lane derivative

**Release L2 1.2, commit 3d6cfa9, signed off in run 26, is the
derivative's release to take.** The two-lane derivative
`drogue_rdoq_l2` serves the encoder's 8K30 and 4K120 4:2:0 line with two
coefficients a cycle at 960 MHz, on a die of 198.342 x 129.6 um. It is
release 1.4's function built from the same RTL with `RDOQ_LANES=2` and
one patch of its own, `l2/search_drain.patch`, which opens the region
search's clock gate for its words and not for whole blocks. It has its
own floorplan: the five macros in one row on the south edge and each
lane in a placement band over the level RAMs. Flip-flops with slack take
RVT cells before the repair at global route, and the clock tree is built
to a skew bound of 60 ps. Its die and pins are those of L2 1.0
and L2 1.1, but every model arc and the clock insertion are new, so the
encoder's top-level timing must be run again with its models. Its specification is `l2/spec.rst`, its release note
`doc/release.rst`, section 8, and the integration notes, section 14, say
which views to take (the set named `drogue_rdoq_l2`).

![Routed layout of release L2 1.2, standard cells coloured by unit, the two lanes in their bands over the level RAMs, drawn by make l2-layout-picture (run 26)](doc/images/l2_layout_units.png)

The derivative's locked limits and targets are listed below against
release L2 1.2; each figure comes from run 26.

| Target | Derivative limit | Release L2 1.2 (run 26) | Status |
|---|---|---|---|
| Lanes, cycles a 32x32 block | 2 lanes, 512 to 528 | 517 | met |
| Latency | at most 1,072 cycles for every 32x32 block | worst 1,043 (test=workload and test=mixed); 1,044 over 48 random streams | met |
| 4:2:0 group | at most 980 cycles (8K30, 4K120) | 777 | met |
| Clock, setup at SS | 1041.6 ps, 31 ps uncertainty | +19.9 ps | met |
| Hold | 8 ps uncertainty | +11.4 ps at FF | met |
| Static IR drop | at most 3% | 1.85% VDD, 1.77% VSS (estimate) | met |
| Cells | at most 82,000 | 43,074 synthesized, 48,111 and 1,262 spare cells routed, 10,727 flip-flops on RVT | met |
| Outline | at most 25,706 um2 | 25,705.1 um2, 56.1% routed | met |
| Standard-cell energy | at most 5.63 nJ a 32x32 block | 5.32 nJ (9.88 mW under load) | met |
| Standard-cell power under load, TT | at most 10.5 mW | 9.88 mW | met |
| Idle power | at most 12% of the load | 1.65%, 0.163 mW | met |
| Energy a 4:2:0 group | no limit | 8.00 nJ | reported |
| Mutants | at least 85%, control 70% | 29 of 30, 18 of 20; 9 and 92 caught by the gate checker, 107 by `make l2-search-gate-check` | met |
| Layout rules | no violation | 0 violations on the windows judged | met on the windows judged |

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs the sign-off command on the lock, the design, the testbench,
coverage and mutants of the four-lane block, synthesizes and places it,
proves the placed netlist equal to the RTL, runs the early sign-off on
the placed DEF and checks the floorplan and scan targets. It does the
same for the two-lane derivative (`make l2-ci`), side by side with the
four-lane checks, each into a log that is printed when both have ended.
On a clean clone of commit 92c8e1c with an empty HOME, beside
layout-rule seed runs, `make ci` took 587 s, within the aim of 20
minutes (run 26). It prints the time that `make ci` took.

    make signoff

rebuilds every stage from a clean checkout to GDS and the hand-off
views, runs the whole sign-off and then the own checks: scan shift,
four-state reset, gate probe, metrics and power ratio on the routed
netlist, the gate checker on the RTL, the Liberty models against the
block timed on the sign-off command's parasitics, the equivalence proof
of the routed netlist, the scan enable timing and the clear-error
testbench on the RTL and both netlists (`make clear-bench`). It then
does the same for the two-lane derivative (`make l2-signoff`), with the
derivative's own checks: the spare flip-flops on their units' root
gates, the views under the cell name `drogue_rdoq_l2` with their
comparison, the clock insertion at SS and FF and the spare cells by
unit, where each lane's stages stand, the power record by unit, and the
search gate's open cycles with its mutant (`make l2-search-gate-check`).
Each follows even where one before it failed, and make then exits
non-zero. `make l2-TARGET` runs any target for the derivative.

    make latency-probe

runs test=mixed of the locked testbench on the RTL with random legal
streams (30 to 48 blocks of every size and component, configuration
packets between some blocks, no input gaps) in place of its case
`latency_mix`, and fails if any run fails or the worst 32x32 latency is
above the limit. `LATENCY_SEEDS` chooses the streams (1 to 8 unless
given), and `make l2-latency-probe` runs it at two lanes.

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
| `tests/clear_error/` | clear-error testbench, its cases and make rules |
| `constraints/` | SDC by mode |
| `flow/` | layout scripts, one per stage, and their settings |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of the four-lane block and of the derivative, locked limits, and the configuration of release 1.3's change (run at commit 3664e88) |
| `eco/` | metal-only change of release 1.3: patches, settings and make rules, run at commit 3664e88 |
| `l2/` | two-lane derivative: specification, design file, RTL patch, flow settings and make rules; `l2/energy` holds the change of release L2 1.1, run at commit 3664e88 |
| `runs/` | table of runs and their records |
| `tools/` | tool commands, synthesis script and tool notes |
