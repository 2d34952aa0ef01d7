.. ----------------------------------------------------------------------------
.. 16_power_area_recovery.rst : cell and power recovery for release 1.1
.. ----------------------------------------------------------------------------

=================================================
Run 16: cell and power recovery for release 1.1
=================================================

1. Aim
======

Release 1.1 must hold at most 64,400 placed and routed standard cells
and at most 18.9 mW of standard cell power under the workload at TT,
both 10% below release 1.0.1 (71,581 cells and 20.98 mW, run 14), with
the same function, outline, pins and port budgets. Each change below
names the figure of the record of run 15 that it moves. The changes
were judged at synthesis and after the clock tree, and the whole set
was then laid out.

2. Changes
==========

The changes below were made in this order.

=== ================================ ============================================== =================================
No. Change                           Figure of run 15 it moves                      Files
=== ================================ ============================================== =================================
1   A clock gate for each beat of    1,807 hold multiplexers and 1,813 inverters    ``rtl/rdoq_config.sv``
    the configuration tables         on the store's flip-flop outputs, no gate
2   Lane rate copies load only when  944 copies clocked every edge, 1.08 mW,        ``rtl/rdoq_context.sv``
    their selection or set changes   0.001 toggles a bit and cycle
3   Up to 32 flops behind an         833 inferred gates of 6 to 8 flops, 0.72 mW    ``tools/synth.tcl``
    inferred clock gate              and 833 sinks on the running tree
4   Synthesis at high effort         cells of the logic (all units)                 ``tools/synth.tcl``
5   No BUFx16f at the tree leaves    311 BUFx16f, tree 6.23 mW                      ``flow/settings.tcl``
6   Hold repaired to 6 ps, not 15    2,047 hold buffers, 1,262 on scan paths        ``flow/settings.tcl``
=== ================================ ============================================== =================================

Change 1. Synthesis turns an enable into a clock gate only for registers
without a synchronous reset. Every row of the scale lists and the lambda
table and every beat of context states has both, so each of the 2,192
bits kept a hold multiplexer (an AO32 reading its own output through an
inverter) under the free-running branch of the store. Each of the 16
scale rows, the 16 lambda rows and the 3 beats of context states now has
an instantiated gate, opened by the write of its beat or by the reset,
and the register loads the reset value or the write data. The gates
hang under the store's root gate and have their test enable on
``scan_en``.

Change 2. A lane's rate copy equals the set entry that its parity and
far flag select one cycle earlier. It can therefore change only in a
cycle after its parity or far flag changed, or after a set was written.
The copies of each lane now load only then, through a clock gate for the
lane, and the lookup and product registers of the formation sequence
load only while a set is formed. The copies hold in every cycle the
value that they held before.

Changes 3 and 4 are settings of synthesis. Change 5 keeps BUFx16f as the
root buffer of each branch's tree (227 of the 835 tree buffers in the
release layout) and takes it off the leaves, which now take BUFx8 for
the most part (367). Change 6 repairs hold to 6 ps on estimated wires, since
extraction took about 2 ps off the hold slack in runs 13 and 14.

3. Synthesis
============

Synthesis of each step, at the SS corner with the functional constraints,
gave the counts below. The register count rises by 9 with the copies'
selection flags.

================================================ ========= ========== ========== ==========
RTL and settings                                 Cells     Registers  Gates      Estimate
================================================ ========= ========== ========== ==========
Release 1.0.1                                    66,715    13,360     833        +19 ps
Change 1                                         61,863    13,360     833 + 41   +22 ps
Changes 1 and 2                                  62,314    13,369     849 + 45   +22 ps
Changes 1 to 3                                   61,301    13,369     263 + 45   -2 ps
Changes 1 to 4                                   57,354    13,369     263 + 45   -2 ps
================================================ ========= ========== ========== ==========

The estimate is synthesis's own view of the layout. The path at -2 ps is
an output port path of the readout, which the port buffers of the
layout take over. The gates column gives the inferred gates and the
instantiated ones.

Other settings were tried and not used. They are listed below, with the
RTL of changes 1 and 2 unless the row says otherwise.

=================================================== ========= ==================================================
Setting                                             Cells     Reason it is not used
=================================================== ========= ==================================================
Goal area (default effort, gates up to 32)          60,710    high effort gives 3,356 fewer
Power weight 1 (default effort, gates up to 32)     63,444    more cells, and no operand isolation under the
                                                              register policy that keeps names
Cells of less than x1 drive allowed (release RTL)   67,559    more cells, 1,017 um2 less area, -187 ps by the
                                                              estimate
Flat, without kept hierarchy (release RTL)          67,129    more cells, -128 ps
Configuration rows stored inverted (release RTL)    66,680    the inverters move to the hold multiplexers
Free register polarity (release RTL)                64,218    see below
=================================================== ========= ==================================================

With a free register polarity synthesis may store a register's
complement. On the release RTL it saved 2,497 cells, and the sign-off
command's register check of the RTL passed on the placed netlist, with
1,357 of 40,674 compare points left to random cycles in place of 858. It
is not used, since changes 1 to 4 meet the cell target while keeping
every register in the phase of the RTL.

4. Clock tree stage
===================

Each setting was laid out up to the clock tree from one placement, and
the power was estimated at TT with the placement's parasitics and the
activity of a gate-level run of ``test=workload`` on the placed netlist
(``scripts/power_groups.tcl``). The same estimate on the clock tree stage
of release 1.0.1 gives 21.15 mW, against 20.98 mW routed and extracted.

============================================ ======== ====== ======== ======= ======= ==========
Layout up to the clock tree                  Cells    Hold   Tree     Setup   Hold    Power
                                                      buff.  buffers  SS ps   FF ps   mW (est.)
============================================ ======== ====== ======== ======= ======= ==========
Release 1.0.1                                70,975   -      551      -       -       21.15
Changes 1, 2, hold 15 ps                     66,408   1,528  584      +24.5   +14.4   19.31
Changes 1, 2, hold 6 ps                      65,589   709    584      +24.5   +6.1    19.30
Changes 1, 2, 5, hold 15 ps                  66,806   1,545  776      +4.2    +14.6   18.81
Changes 1 to 3, 6                            65,339   710    942      +3.2    +6.8    17.60
Changes 1 to 3, 5, 6                         65,275   692    961      +4.9    +7.0    17.29
============================================ ======== ====== ======== ======= ======= ==========

The groups of the estimate show where the power went. With changes 1
and 2 the flip-flops fall from 8.72 to 7.56 mW. With up to 32 flops
behind a gate the tree falls from 5.70 to 4.51 mW and the gates from
0.75 to 0.24 mW, although the tree holds 358 more buffers, since most of
them now sit behind gates that are closed for much of the window.
Without BUFx16f below the root the tree falls by 0.45 mW more.

5. Layout
=========

With all six changes (synthesis at high effort, 57,354 cells) the flow
ran to the routed and extracted netlist on 4 threads. The flow's own
figures are listed below. The power is that of the project's
power-ratio check on the routed netlist with its extracted parasitics.

============================== ============= =============
Figure                         Release 1.0.1 Trial layout
============================== ============= =============
Standard cells, routed         71,581        62,726
Hold buffers                   2,047         1,590
Clock tree buffers             551           1,347
Setup, SS (flow)               +31.1 ps      +15.2 ps
Hold, FF (flow)                +12.5 ps      +9.2 ps
Detailed route violations      0             0
Load window power, TT          20.98 mW      17.26 mW
Idle window power, TT          0.248 mW      0.236 mW
Idle to load ratio             1.18%         1.37%
============================== ============= =============

The trial layout came from the RTL before its configuration rows were
declared per row, which synthesis read as an array with several write
ports (a memory that the sign-off mutant check could not model). The
netlist of the final RTL is the same in cells (57,354). The sign-off of
the release commit is recorded in run 17.

6. Not done
===========

- Alternating the stored phase of pipeline registers, which would take
  about 500 inverters on flip-flop outputs that feed only flip-flop data
  pins, was not tried.
- The lanes' pipeline registers are clocked in every cycle while the
  decision stage runs. Run 15 counted 2.4% empty cycles there, so stage
  enables were not added.
