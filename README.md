# Drogue-RDOQ

Drogue-RDOQ is the rate-distortion-optimized quantizer with scan-region
selection of an AVS3 8K encoder. It takes transform blocks from 4x4 to
32x32 as 16-bit coefficients in reverse zigzag order, chooses a level for
every coefficient, searches every scan-region rectangle for the cheapest
one and returns the levels with everything outside that region set to
zero. It is one flat hard macro on ASAP7 at 960 MHz with four
coefficient lanes, about 71,600 cells and five SRAM macros. The encoder
carries four instances of it.

![Routed four-lane layout of run 14: standard cells coloured by unit, the SRAM macros and the signal pins, drawn by make layout-picture](doc/images/layout_units.png)

**Status: release 1.0.1, commit 293b45c, signed off.** `make signoff`
from a clean checkout of that commit (run 14, 34 minutes) ended SIGNOFF
PASS with all 29 applicable checks of the sign-off command and every own
check passed, and a second sign-off run with the release bars on the
same build also ended SIGNOFF PASS. Nothing stands in `signoff/pending`.
Release 1.0 was commit 2963532 (runs 11 and 12). Release 1.0.1 lays the
RTL out again with a fanout limit, gives the decision control pipeline
one writer per variable, widens the Liberty models to the block's own
timing and cuts the LEF obstructions back at the pins. The release note
is `doc/release.rst`. The outline is that of commit 05bf150 (core 220.32
x 133.92 um, die 224.64 x 138.24 um).

The sign-off does not cover everything. The layout-rule deck has judged
224 of the die's 322 windows of 10 um (70%) over nine runs, the kit has
no LVS deck and no antenna rules, the SRAM macros have typical-only views
(so paths through them, power and IR drop are estimates), power leaves
out glitches, and the sign-off command's register check of the RTL
leaves 858 of 40,674 compare points to random simulation (section
below and run 13, section 4).

## Targets

The targets of the specification are listed against the measured
figures below. "Run" names the record in `runs/`. Run 14 is the
clean-checkout sign-off of release 1.0.1, commit 293b45c.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Function | bit-exact against the reference model | 12 testbench runs pass on the RTL, the synthesized and the routed netlist | 14 | met |
| Equivalence | routed netlist equal to the RTL | proven in full by the project's equivalence check (functional mode, `scan_en` low, scan outputs removed): the placed netlist in CI, the routed one in `make signoff`; the sign-off command proves the routed netlist equal to the synthesized one in full, and to the RTL at 39,816 of 40,674 points, with 858 on 64 random runs of 20,000 cycles | 13, 14 | met, see note |
| Clock, setup at SS 0.63 V 100 C, 5% OCV | 1041.6 ps, 31 ps uncertainty | +31.1 ps routed, extracted | 14 | met |
| Hold at SS, TT and FF, both modes | 8 ps uncertainty | +12.5 ps worst (FF, both modes), +34.1 ps at SS | 14 | met |
| `rst_n` into the synchroniser | 1 ns | +53.4 ps at SS | 14 | met |
| Coefficient input, west | 420 ps outside | timed from the mean clock arrival (247.1 ps SS); port register skew 12.0 ps | 14 | met |
| Level output, east | 520 ps outside | as above | 14 | met |
| Fanout | at most 32 sinks a net | 0 nets over 32 (617 at release 1.0) | 13, 14 | met |
| Liberty models | no arc more optimistic than the block's sign-off timing | 1,422 arcs of the func and shift models at SS and FF below the block's timing on both extractions | 14 | met |
| Modes | func and shift, full scan, clock gating | both modes signed off; 16 chains of 834 or 835 flops shifted through; 6 root gates closed in the idle window | 14 | met |
| Outline | die area at most 31,060 um2, about 1.6:1, 53% starting utilization | die 224.64 x 138.24 um, 31,054 um2 (1.65:1 core), 53.1% at the floorplan, 55.3% routed | 14 | met |
| Layers | signals M1 to M7, M8 and M9 power | signals on M2 to M7, supply pins on M9 | 14 | met |
| SLVT share | at most 35% of cells | 10.24% (7,332 cells) | 14 | met |
| Static IR drop | at most 3% per rail | 2.18% VDD, 1.70% VSS (estimate: typical-only SRAM views plus 4 and 7 mW per macro, activity without cell delays) | 14 | met |
| Idle power | at most 12% of full load | 1.18%: 0.248 mW idle against 20.98 mW load, standard cells at TT, gate-level activity of `test=idle` and `test=workload` on the routed, extracted netlist, without cell delays, so without glitches | 14 | met |
| Throughput, 32x32 | 1024/LANES + 16 = 272 cycles | 263 cycles | 14 | met |
| Latency, 32x32 | 2 x 272 + 16 = 560 cycles | 537 cycles | 14 | met |
| 4:2:0 group rate | 490 cycles for 8K60 in one instance | 462 cycles over one CTU stage (`test=c420`); 1,800 under input gaps and `out_ready` low in 78% of the cycles (`test=c420_stall`), set by the receiver; 490 holds while the sender offers a beat in at least 90% of the cycles (interface, section 3.2) | 14 and 13 | met |
| Hold buffers | (no limit; aim under 3% of cells) | 2,047 of 71,581 placed cells, 2.86% | 13, 14 | met |
| Size | about 50,000 cells plus macros | 66,710 synthesized, 71,581 placed and routed | 14 | above the estimate |
| Layout rules | no violation | 0 violations, router and deck; the deck judged 224 of 322 windows (70%) over nine runs | 13, 14 | met on the windows judged |

The size is above the statement of work's estimate of 50,000 cells. Four
lanes are needed for the 4:2:0 rate, and the context tracker and the
configuration store hold more state in flops than the estimate counted
(specification, sections 2 and 14.1). Nothing was added or removed to
move the count.

The sign-off command's register check of the RTL decides most points by
proof and hands 857 to 858 of them, the products and sums of the lanes,
the context tracker and the search, to ABC, which left 419 of them open
even after 25 minutes alone. Those points rest on its random runs in
every sign-off run. The project's own equivalence check proves the whole
routed netlist against the RTL (run 13, section 4). The sign-off
excerpts are in `runs/14_release_1_0_1_signoff.rst`, and `runs/runs.rst`
lists every run.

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

repeats every testbench run on the RTL with a checker bound into the
root clock gates, and fails if a gate clocks once the block has been
empty for 32 cycles. The sign-off command's testbench may not reach
inside the block, because its design check rejects a bind, so the two
mutants that change only the clock gating survive the sign-off mutant
check. They are mutant 9, the decision gate's enable held at 1, and
mutant 91, the buffer control's busy term inverted. This check fails on
both. It needs no layout and takes about 7 seconds.

    make views

writes the hand-off views (GDS, LEF, functional and shift Liberty at SS
and FF, netlist, SS and FF SPEF, SDC per mode) into `build/views` from
the routed layout, and fails if a model is more optimistic than the
block's own timing at any port or if a pin's cut-out in the LEF is
closed. No view is committed. The integration notes describe them.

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
