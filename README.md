# Drogue-RDOQ

Drogue-RDOQ is the rate-distortion-optimized quantizer with scan-region
selection of an AVS3 8K encoder. It takes transform blocks from 4x4 to
32x32 as 16-bit coefficients in reverse zigzag order, chooses a level for
every coefficient, searches every scan-region rectangle for the cheapest
one and returns the levels with everything outside that region set to
zero. It is one flat hard macro on ASAP7 at 960 MHz, with about 50,000
cells and five SRAM macros.

![Routed layout, run 05](doc/images/layout_run05.png)

**Status: not signed off.** The routed layout passes all 26 checks of the
sign-off command that judge it, and every own check (runs 05 and 06).
One goal stays open: the 4:2:0 group rate of 490 cycles that a whole 8K60
stream would need from one instance (779 cycles measured, design review
S2). It stands in `signoff/pending` with its figure and cause, and the
last `make signoff` from a clean checkout (commit 7c0d8a4) ended SIGNOFF
OPEN with 27 checks passed.

**RTL freeze** is declared at commit 98578df. The outline is fixed from
that netlist (commit 53661e0). From here on every RTL change needs a
reason from a report, a review finding or a failing test.

## Targets

The targets of the specification are listed against the measured figures
below. "Run" names the record in `runs/` and the commit it was made at.

| Target | Limit | Measured | Run, commit | Status |
|---|---|---|---|---|
| Function | bit-exact against the reference model | 12 testbench runs pass on RTL, synthesized and routed netlists | 05, 7a00bb2 | met |
| Clock, setup at SS 0.63 V 100 C, 5% OCV | 1041.6 ps, 31 ps uncertainty | +23.0 ps routed, extracted | 05, 7a00bb2 | met |
| Hold at FF (and SS, TT) | 8 ps uncertainty | +12.2 ps (func and shift) | 05, 7a00bb2 | met |
| Coefficient input, west | 420 ps outside | timed from the mean clock arrival; port register skew 10.6 ps | 05, 7a00bb2 | met |
| Level output, east | 520 ps outside | as above | 05, 7a00bb2 | met |
| Modes | func and shift, full scan, clock gating | both modes signed; 16 chains of 698 or 699 flops shifted through; 6 root gates, 752 gates inferred by synthesis | 05, 7a00bb2 | met |
| Outline | about 1.6:1, 53% starting utilization | core 199.2 x 125.3 um (1.59:1), 53.0% at floorplan, 57.2% routed | 05, 7a00bb2 | met |
| Layers | signals M1 to M7, M8 and M9 power | signals M2 to M7, supply pins on M9 | 05, 7a00bb2 | met |
| SLVT share | at most 35% of cells | 8.02% | 05, 7a00bb2 | met |
| Static IR drop | at most 3% per rail | 1.82% (estimate: typical-only SRAM views) | 05, 7a00bb2 | met |
| Idle power | at most 12% of full load | 1.95% (gate-level activity of the testbench's idle and workload runs, routed netlist, extracted, TT) | 05, 7a00bb2 | met |
| Throughput, 32x32 | 1024/LANES + 16 = 528 cycles | 514 cycles | 05, 7a00bb2 | met |
| Latency, 32x32 | 2 x 528 + 16 = 1,072 cycles | 793 cycles | 05, 7a00bb2 | met |
| Size | about 50,000 cells plus macros | 49,499 synthesized, 59,576 placed (with hold buffers) | 05, 7a00bb2 | met |
| 4:2:0 group rate (design review S2) | 490 cycles for 8K60 in one instance | 779 cycles | 05, 7a00bb2 | open |

LANES is 2, set from the trial synthesis (run 01): four lanes gave 64,769
cells. The sign-off excerpts are in `runs/05_first_signoff.rst`, and
`runs/runs.rst` lists every run.

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs the sign-off command on the lock, the design, the testbench,
coverage and mutants, synthesizes and places the design, proves the
placed netlist equal to the RTL, runs the early sign-off on the placed
DEF and checks the floorplan and scan targets. `make signoff` rebuilds
every stage from a clean checkout to GDS and the hand-off views (GDS,
LEF, SS and FF Liberty, netlist, SPEF, SDC in `build/views`), runs the
whole sign-off and then the own checks (scan shift, four-state reset,
metrics, power ratio) on the routed netlist.

The project needs the `signoff` command (version 1.6d), which judges the
design, and the tools listed in `tools/README.rst`, which says which tool
runs each step. OpenROAD, Verilator, Yosys and KLayout serve the pictures,
the GDS merge and the checks. `build/` may be a link to a cache folder.

## Contents

| Folder | Content |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model and test case generator |
| `tb/`, `tests/cases/` | self-checking testbench, simulation models, generated cases |
| `constraints/` | SDC by mode |
| `flow/` | layout scripts, one per stage, and their settings |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table of runs and their records |
| `tools/` | tool commands, synthesis script and tool notes |
