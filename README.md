# Drogue-RDOQ

Drogue-RDOQ is the rate-distortion-optimized quantizer with scan-region
selection of an AVS3 8K encoder. It takes transform blocks from 4x4 to
32x32 as 16-bit coefficients in reverse zigzag order, chooses a level for
every coefficient, searches every scan-region rectangle for the cheapest
one and returns the levels with everything outside that region set to
zero. It is one flat hard macro on ASAP7 at 960 MHz with four
coefficient lanes, about 70,700 cells and five SRAM macros. The encoder
carries four instances of it.

![Routed four-lane layout of run 11: standard cells coloured by unit, the SRAM macros and the signal pins, drawn by make layout-picture](doc/images/layout_units.png)

**Status: signed off.** `make signoff` from a clean checkout of commit
5af2edf (run 11) ended SIGNOFF PASS: all 28 applicable checks of the
sign-off command passed, and every own check passed on the routed
netlist. Nothing stands in `signoff/pending`. The RTL is frozen at
commit 39ac080 and the outline at commit 05bf150 (core 220.32 x
133.92 um, die 224.64 x 138.24 um). Release 1.0 is tag `v1.0`, commit
2963532, described in `doc/release.rst`. At that commit `make signoff`
from a clean checkout and the sign-off run with the release bars both
ended SIGNOFF PASS with the figures of run 11 (run 12).

## Targets

The targets of the specification are listed against the measured
figures below. "Run" names the record in `runs/` and the commit it was
made at. Run 11 is the full sign-off of commit 5af2edf (RTL 39ac080,
flow 05bf150).

| Target | Limit | Measured | Run, commit | Status |
|---|---|---|---|---|
| Function | bit-exact against the reference model | 12 testbench runs pass on the RTL, the synthesized and the routed netlist; equivalence proven | 11, 5af2edf | met |
| Clock, setup at SS 0.63 V 100 C, 5% OCV | 1041.6 ps, 31 ps uncertainty | +23.6 ps routed, extracted | 11, 5af2edf | met |
| Hold at SS, TT and FF, both modes | 8 ps uncertainty | +4.5 ps worst (SS shift), +13.5 ps FF func, +11.4 ps FF shift | 11, 5af2edf | met |
| `rst_n` into the synchroniser | 1 ns | +25.9 ps at SS | 10, 05bf150 | met |
| Coefficient input, west | 420 ps outside | timed from the mean clock arrival (294.3 ps SS); port register skew 10.7 ps | 11, 5af2edf | met |
| Level output, east | 520 ps outside | as above | 11, 5af2edf | met |
| Modes | func and shift, full scan, clock gating | both modes signed off; 16 chains of 834 or 835 flops shifted through; 6 root gates closed in the idle window | 11, 5af2edf | met |
| Outline | about 1.6:1, 53% starting utilization | core 220.32 x 133.92 um (1.65:1), 53.0% at the floorplan, 55.3% routed | 08 and 11, 5af2edf | met |
| Layers | signals M1 to M7, M8 and M9 power | signals on M2 to M7, supply pins on M9 | 11, 5af2edf | met |
| SLVT share | at most 35% of cells | 9.93% (7,018 cells) | 11, 5af2edf | met |
| Static IR drop | at most 3% per rail | 2.25% VDD, 1.79% VSS (estimate: typical-only SRAM views plus 4 and 7 mW per macro) | 11, 5af2edf | met |
| Idle power | at most 12% of full load | 1.20%: 0.256 mW idle against 21.27 mW load, standard cells at TT, gate-level activity of `test=idle` and `test=workload` on the routed, extracted netlist | 11, 5af2edf | met |
| Throughput, 32x32 | 1024/LANES + 16 = 272 cycles | 263 cycles | 11, 5af2edf | met |
| Latency, 32x32 | 2 x 272 + 16 = 560 cycles | 537 cycles | 11, 5af2edf | met |
| 4:2:0 group rate | 490 cycles for 8K60 in one instance | 462 cycles over one CTU stage; 1,800 under input gaps and `out_ready` stalls (`test=c420_stall +seed=2`, `gap_percent` 10, `stall_percent` 30, `burst_permille` 3), set by `out_ready` and not held to 490 | 11, 5af2edf; RUN | met |
| Hold buffers | (no limit; aim under 3% of cells) | 2,043 of 70,682 placed cells, 2.89% (8,261, 10.7%, before the fix) | 09 and 11, 5af2edf | met |
| Size | about 50,000 cells plus macros | 65,896 synthesized, 70,682 placed and routed | 07 and 11, 5af2edf | above the estimate |
| Layout rules | no violation | 0 violations, router and deck | 11, 5af2edf | met |

The size is above the statement of work's estimate of 50,000 cells. Four
lanes are needed for the 4:2:0 rate, and the context tracker and the
configuration store hold more state in flops than the estimate counted
(specification, sections 2 and 14.1). Nothing was added or removed to
move the count. Figures that rest on the SRAM macros' typical-only views
(paths through them, power, IR drop) are estimates, and the layout-rule
deck ran on 65 of the die's 322 windows that the sign-off command draws.
The sign-off excerpts are in `runs/11_four_lane_signoff.rst`, and
`runs/runs.rst` lists every run.

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs the sign-off command on the lock, the design, the testbench,
coverage and mutants, synthesizes and places the design, proves the
placed netlist equal to the RTL, runs the early sign-off on the placed
DEF and checks the floorplan and scan targets.

    make signoff

rebuilds every stage from a clean checkout to GDS and the hand-off
views, runs the whole sign-off and then the own checks (scan shift,
four-state reset, gate probe, metrics, power ratio) on the routed netlist.

    make views

writes the hand-off views (GDS, LEF, SS and FF Liberty, netlist, SS and
FF SPEF, SDC per mode) into `build/views` from the routed layout. No
view is committed. The integration notes describe them.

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
