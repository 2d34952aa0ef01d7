# Drogue-RDOQ

Drogue-RDOQ is the rate-distortion-optimized quantizer with scan-region
selection of an AVS3 8K encoder. It takes transform blocks from 4x4 to
32x32 as 16-bit coefficients in reverse zigzag order, chooses a level for
every coefficient, searches every scan-region rectangle for the cheapest
one and returns the levels with everything outside that region set to
zero. It is one flat hard macro on ASAP7 at 960 MHz, with about 50,000
cells and five SRAM macros.

![Placement, run 02](doc/images/placement_run02.png)

**Status: not signed off.** The design is placed at the specification's
clock. The clock tree, routing, GDS and the full sign-off run are not done
yet, and every open item stands in `signoff/pending` with its figure.

## Targets

The targets of the specification are listed against the measured figures
below. "Run" names the record in `runs/` and the commit it was made at.

| Target | Limit | Measured | Run, commit | Status |
|---|---|---|---|---|
| Function | bit-exact against the reference model | 12 testbench runs pass | testbench, 48d9d48 | met |
| Clock, setup at SS 0.63 V 100 C, 5% OCV | 1041.6 ps, 31 ps uncertainty | WNS -3.2 ps placed, ideal clocks | 02, 48d9d48 | open (no clock tree yet) |
| Hold at FF | 8 ps uncertainty | not measured | | open |
| Coefficient input, west | 420 ps outside | constrained, not timed with a tree | | open |
| Level output, east | 520 ps outside | constrained, not timed with a tree | | open |
| Modes | func and shift, full scan, clock gating | 16 chains of 698 or 699 flops; 5 root gates and 753 inferred gates | 02, 48d9d48 | placed, not signed off |
| Outline | about 1.6:1, 53% starting utilization | core 199.2 x 125.3 um (1.59:1), 53.0% | 02, 48d9d48 | met |
| Layers | signals M1 to M7, M8 and M9 power | signals M2 to M7, supply pins on M9 | 02, 48d9d48 | met at placement |
| SLVT share | at most 35% of cells | not measured on the two-lane netlist | | open |
| Static IR drop | at most 3% per rail | not measured | | open |
| Idle power | at most 12% of full load | not measured | | open |
| Throughput, 32x32 | 1024/LANES + 16 = 528 cycles | 514 cycles | testbench workload, 021a0aa | met |
| Latency, 32x32 | 2 x 528 + 16 = 1,072 cycles | 793 cycles | testbench workload, 021a0aa | met |
| Size | about 50,000 cells plus macros | 49,453 cells (LANES = 2) | 01, 021a0aa | met |

LANES is 2, set from the trial synthesis (run 01): four lanes gave 64,769
cells. The 4:2:0 rate of one 32x32 and two 16x16 blocks is 779 cycles a
group, against 490 for a whole 8K60 stream in one instance; that finding
of the design review stays open.

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs the sign-off command on the lock, the design and the testbench,
synthesizes and places the design, proves the placed netlist equal to the
RTL, runs the early sign-off on the placed DEF and checks the floorplan
and scan targets. `make signoff` will rebuild every stage and run the
whole sign-off once the flow reaches GDS.

The project needs the `signoff` command (version 1.6d), which judges the
design, and the tools listed in `tools/README.rst`, which says which tool
runs each step. OpenROAD, Verilator, Yosys and KLayout serve the pictures
and the checks. `build/` may be a link to a cache folder.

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
