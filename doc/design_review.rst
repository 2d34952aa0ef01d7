.. ----------------------------------------------------------------------------
.. design_review.rst : Drogue-RDOQ design review findings
.. ----------------------------------------------------------------------------

===========================
Drogue-RDOQ design review
===========================

1. Findings
===========

The architecture of Drogue-RDOQ was reviewed against the customer's
statement of work before design work began, and each finding was shown
with a failing case worked through the architecture. Findings R1 to R10
come from the review of the architecture plan, and S1 to S4 from a second
review of the revised architecture. T1 to T5 come from a third review of
the change to four lanes and the cost ring (specification, sections 9
and 16), made before its RTL was written. U1 comes from the review of
release 1.2. E1 to E5 come from a review of the plan of the clear-error
packet, the metal-only change of release 1.2 that makes release 1.3
(Drogue-RDOQ clear-error packet, section 1), made before its RTL was
written. F1 to F5 come from a review of the plan of the two-lane
derivative (Drogue-RDOQ two-lane derivative, section 1), made before
its work began. L1 to L5 come from the review of the derivative's first
full pass (run 23). M1 to M3 come from the review of release L2 1.0 for
its energy, and G1 to G5 from a review of the plan of release L2 1.1
against the statement of work, the locked limits and the release
records, made before its work began. Section numbers refer to the Drogue-RDOQ specification unless
another document is named.

The findings are listed below. The status names the run or commit that
covers each finding and its result. The testbench runs are those of the
specification, section 15.2, and run at LANES = 4. A status
of "to be run" means that the covering test or run has not been made
yet.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 27 16 16

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - Status
   * - R1
     - After reset, one 32x32 block. The macros sat on the readout clock
       gate, which opens near cycle 536, so the 512 writes and 256 search
       reads were lost. A context-state packet waited for empty lanes,
       when their gate was closed. During reset all gates closed, so no
       gated flop was reset.
     - critical
     - Six root gates (decision, search, readout, macros,
       configuration and control), each forced on during reset. The
       control gate clocks the decoder, buffer control, output skid
       buffer and port registers and opens on ``in_valid``. Only the root
       gates and the reset synchroniser run free (section 10.2).
     - test=reset, test=idle, test=config, gate-level simulation from
       random start states, four-state reset check, power ratio
     - test=reset, test=idle and test=config pass. Run 05 (commit
       7a00bb2): every testbench run passes on the synthesized and routed
       netlists from three random starts and from all ones, the
       four-state reset check passes on the routed netlist with the six
       root gates closed at start, and the power ratio is 1.95%.
   * - R2
     - Block A with lambda index 5, a lambda-table packet that makes
       entry 5 four times larger, then block B. A was searched with the
       new lambda. A 32x32 luma block followed without a gap by a 4x4
       chroma block had its last groups decided with the lambda of the
       4x4 block.
     - critical
     - A configuration header waits until no block is in the decision
       stage. Each block carries its lambda and size in its descriptor,
       and each lane forms per-block values into one of two sets selected
       by a block parity bit (section 4.2).
     - test=config with values within one lambda step of a region tie,
       test=mixed
     - test=config and test=mixed pass.
   * - R3
     - 4:2:0 traffic at four lanes with one block per buffer. The second
       chroma block waited 191 cycles for a cost buffer and the next luma
       block 203 cycles for a level buffer, 780 cycles a group.
     - major
     - A buffer holds whole blocks up to 1,024 coefficients and 16
       blocks (section 9.2). The 4:2:0 rate is still short of 8K60 (S2).
     - test=c420, test=mixed, an assertion of one access per cycle in
       each SRAM wrapper
     - test=c420 and test=mixed pass, and the one-access assertion
       stands in each wrapper. The group rate stays open under S2.
   * - R4
     - A lambda-table packet one beat short or one beat long. Its entries
       were written as they arrived, so it could not be dropped as the
       plan said, and the next block differed from the model.
     - major
     - The outcome of each malformed packet is defined, and the entries
       received are kept (section 8).
     - test=errors
     - test=errors passes.
   * - R5
     - ``rst_n`` falls 400 ps after an edge with ``in_valid`` and
       ``in_ready`` high. The input register was reset while the sender
       retired the beat. A block sent before any configuration used
       undefined values.
     - major
     - The gate on ``in_ready`` that the plan added was replaced by the
       synchronised assertion of S4. The configuration resets to the
       values of section 4.1.
     - test=reset
     - test=reset passes.
   * - R6
     - A 4x4 block with a DC saving near 2^32 - 1 and a saving of 2^29 at
       (3,3). The sums saturated, lambda times rate alone decided, and a
       level worth 2^29 was zeroed.
     - major
     - Savings are clamped to [-2^22, 2^22 - 1], so the sums of a 32x32
       block fit 33 bits and the region cost is exact in 34 bits
       (section 14.3).
     - test=extremes
     - test=extremes passes.
   * - R7
     - The last word of a 32x32 block holds (29,31), (30,31), (31,30) and
       (31,31), so one row lane added seven operands in a cycle, about
       1,250 ps at SS with derate against 1041.6 ps.
     - major
     - Each word's savings are pre-added one stage ahead, so the loop adds
       at most four operands, and the row and column state is organized
       for a short read (section 13.2).
     - synthesis of the region search alone at SS with LVT only,
       reporting the row-cost loop, and placed timing at SS
     - Synthesis of the search alone passes, row-cost loop +71 ps and
       best-cost loop +53 ps (commit 803119a). Run 05: routed setup slack
       +23.0 ps at SS with extracted parasitics.
   * - R8
     - Macros turned by 90 degrees. Their M4 supply stripes ran parallel
       to the M5 straps and stayed unconnected, and their pins became M4
       squares along a horizontal edge that M4 cannot reach.
     - major
     - The macros stand upright (R0 or MY), the cost RAMs back to back on
       the south edge and the level RAMs on the north edge of the east
       half (section 11.2).
     - floorplan and power grid run with a grid check on VDD and VSS,
       vias counted per macro, early sign-off, trial route of the macro
       pins
     - Run 02: the floorplan check passes, ``check_power_grid`` is clean
       on VDD and VSS, and each macro has 385 to 770 vias per net. The
       trial global route has no overflow. Run 05: the grid, macros,
       routing, drc and lvs checks of the sign-off pass, and the static
       drop is 1.82%.
   * - R9
     - The region search needs about 14,500 cells against 7,000 planned,
       which would have started the core at 57%.
     - minor
     - The search is budgeted at 14,000 cells, and the outline is set
       from the trial synthesis (sections 11.1 and 14.1).
     - trial synthesis of the region search alone
     - Passes with 14,042 cells (commit 803119a). In the full two-lane
       synthesis the search and its banks take 12,409 cells (run 01).
   * - R10
     - LANES = 3. Group 2 starts before the nonzero count after group 0
       is ready, so one group in three has one cycle for the context loop,
       443 cycles per 32x32 block against 358.
     - minor
     - LANES is 4 or 2, and any other value stops elaboration
       (section 2). The block is built with LANES = 4, and LANES = 2
       remains legal in simulation.
     - elaboration with LANES = 3, which must fail
     - Passes. The decision stage stops elaboration for LANES other
       than 2 and 4, as seen in Verilator, the slang reader and
       synthesis.
   * - S1
     - A 32x32 block with levels only at (0,0) and (31,0). Inside the
       region the 30 zero levels between them are coded and cost their
       rate, which unsigned savings counted as nothing, so the search
       could keep (31,0) where dropping it is cheaper.
     - major
     - Savings are signed, s = clamp(D(0) - J(L*)), so a coded zero
       counts its rate against the region (sections 5.6 and 6).
     - test=region, test=extremes
     - test=region and test=extremes pass against the model.
   * - S2
     - 4:2:0 groups of one 32x32 luma and two 16x16 chroma blocks at four
       lanes. One cost buffer takes all luma blocks and must be written
       and searched in each group, at least 512 cycles against 490 for
       8K60.
     - major
     - LANES is 4, the cost macros form a ring interleaved by word, and
       level buffers are handed on block by block (sections 2, 9.1 and
       9.3). Reviewed before the RTL as T1 to T5.
     - test=c420, ``FIGURE group_cycles_420``
     - Met. test=c420 measures 462 cycles per group over one CTU stage
       at four lanes (commit f8e2d25), against 490. It was 779 at two
       lanes with two cost buffers.
   * - S3
     - A 16x16 block, then the header of the next block whose
       coefficients the sender holds back. The open buffer waited for
       the next block, so the finished block never reached the search,
       a deadlock where the sender waits for its levels.
     - critical
     - A block joins the open buffer only when its first coefficient beat
       is accepted before the last word of the block ahead is written
       (section 9.2).
     - test=packing
     - test=packing passes. The first block leaves without further
       input.
   * - S4
     - ``rst_n`` falls just before an edge with ``in_valid`` high. The
       asynchronous assertion dropped ``in_ready`` through a gate inside
       the sender's setup window, so the sender and the block could
       disagree on whether the beat was transferred.
     - major
     - Both edges of ``rst_n`` pass two flops. ``in_ready`` and
       ``out_valid`` come from flops that clear as the internal reset
       asserts, ``status_error`` one edge later, and beats accepted before
       that are discarded (Drogue-RDOQ interface, section 5).
     - test=reset, four-state reset check
     - test=reset passes. Run 05: the four-state reset check passes on
       the routed netlist, and the sign-off crossing check passes the
       synchroniser after its first stage was made to feed the second
       alone (commit 98578df).
   * - T1
     - A sustained 4:2:0 stream whose source leaves five or more idle
       cycles before the second chroma header, or a configuration packet
       there. The second chroma block joined the open buffer only if its
       first beat came before the first block's last word was written,
       so the pair split, each group took three buffers and the group
       figure rose from about 464 to about 790 cycles.
     - major
     - A block joins the open buffer whenever it fits, at any time
       (specification, section 9.2). This is safe because the search and
       the readout take blocks one by one (T3).
     - test=mixed and test=c420_stall, which stream groups with random
       input gaps
     - Both pass (commit f8e2d25). Packing no longer depends on arrival
       time by the rule itself. The group figure under input gaps is not
       measured.
   * - T2
     - A block header with ``in_last`` set, a block of zero
       coefficients. The review read the text as taking no ring words for
       its 256 zero words while releasing 256 at its search, which would
       stop the input for good.
     - minor
     - None needed in the RTL. The packet decoder hands the decision
       stage a zero beat for every missing coefficient beat, so such a
       block takes and releases 256 words. The text now says so
       (specification, section 9.1).
     - test=errors
     - test=errors passes at four lanes (commit 39ac080), including the
       block after a header with ``in_last``.
   * - T3
     - A 16x16 block, then a block that packs behind it and whose beats
       after the first are held back for 10,000 cycles. The first block's
       buffer stayed with the decision stage until the second was
       written, so its levels left 10,000 cycles late. Read per block,
       the text gave no rule for a readout and a write on one level macro.
     - major
     - The search and the readout take blocks one by one, each with its
       level buffer and base address. A write wins a level macro, and the
       readout read waits a cycle (specification, section 9.1).
     - test=packing with beats held back after the first
     - Passes (commit f8e2d25). The packing_full case holds back the
       beats of the last block of each buffer until every block ahead
       has left, which must happen within 560 cycles.
   * - T4
     - The interface (section 3.2) and the specification's sections 14
       and 15 still described two lanes, two cost buffers and an
       ``in_ready`` high every other cycle, and did not list a full cost
       ring as a reason to hold beats.
     - minor
     - Interface sections 3.2 and 6 and specification sections 14.1 to
       14.3 are revised with the change. Section 15.2 follows with the
       testbench runs at four lanes.
     - reading of the documents
     - Done (commits 39ac080 and 2c5a1a9).
   * - T5
     - The four-lane netlist in the outline frozen at two lanes fills
       about 61% of the core once flops count as scan flops, against the
       53% at which the floorplan must start.
     - major
     - The freeze is lifted for this change and the outline is derived
       again from the four-lane netlist (specification, sections 11.1
       and 16).
     - floorplan of the four-lane netlist
     - Passes. The outline of the four-lane netlist is 220.32 x 133.92 um
       at 53.0% (run 08), fixed at the new freeze (section 16).
   * - U1
     - Build 6 of run 19, the first layout at 952.4 ps. ``scan_en`` had
       -0.8 ps of hold at SS at the SE pin of lane 1
       ``s6_cost_upper[13]``, which ``make scan-enable-timing`` caught.
       The sign-off command holds ``scan_en`` constant in each mode and
       does not time its changes, and the check is not among the own
       checks of ``make signoff``, so a layout with such a miss could
       pass it.
     - major
     - ``make scan-enable-timing`` is added to the own checks of ``make
       signoff``, for the build of release 1.2 and for that of the
       change of release 1.3.
     - ``make signoff`` with the check among its own checks, on both
       builds
     - Passes. ``make signoff`` ran the check on the build of release
       1.2 and on that of the change, each at SS and FF, and it passed on
       both (run 22).
   * - E1
     - The sign-off configuration of the change names the routed
       database (.odb) of release 1.2 as ``[frozen] start``. The frozen
       check opens its start with OpenROAD, which does not read the
       router's database, so the check cannot run and fails.
     - major
     - The start is the routed DEF of release 1.2, rebuilt, whose
       SHA-256 is compared with that of run 20 (clear-error packet,
       section 10).
     - a sign-off run of the change's configuration with the frozen
       check judged
     - Passes. The frozen check judged 20 items, each with no change,
       with release 1.2's rebuilt routed DEF as start (run 21, build 3,
       and both runs of run 22).
   * - E2
     - The design's testbench already has the 12 runs that the sign-off
       command allows, and the locked testbench fails on any fall of
       ``status_error`` without reset. A testbench of the change's own is
       an extra bench, which counts for coverage and mutants only and not
       at a release, so no netlist would be simulated with a clear-error
       packet.
     - major
     - The new testbench is an extra bench of the change's
       configuration, and an own check of ``make signoff`` runs it on the
       patched RTL, the patched netlist and the routed netlist of the
       change. The release record says what the release run's mutant
       draw held.
     - the own check, seen to fail once on a netlist without the patch
     - Passes. ``make eco-clear-bench`` passes its nine runs on the
       patched RTL, its synthesis and the routed netlist of the change,
       and fails all nine on release 1.2's routed netlist (run 21). The
       release run's mutant draw held 17 mutants in the decoder, none on
       the clear's own lines (run 22, section 3).
   * - E3
     - The sign-off command's record check fails on a configuration
       without a row in ``runs/signoff.csv``, and the change's
       configuration has none.
     - major
     - Its row is written with ``--record`` from an earlier build with
       equal DEF and netlist hashes, before the runs in a clean
       checkout.
     - the record check in the release run, which must pass
     - Passes. Run 21's build 3 wrote the row with ``--record``, and
       the record check passed on all 27 figures in the ``make signoff``
       run and in the run with the release bars (run 22).
   * - E4
     - A type 0x7 header with ``in_last``, then a type 0x6 header with
       ``in_last``, accepted at consecutive edges while the decoder holds
       a block header. Had the clear acted at the port, the error would
       rise only when the decoder takes the 0x7 beat, after the clear, and
       the flag would end set where input order says clear.
     - major
     - The clear acts when the decoder takes the 0x6 header, after every
       earlier packet, and the change's specification gives the cycle
       counted from there (clear-error packet, sections 3 and 6).
     - new cases of an error followed at once by a clear, with the
       decoder's input FIFO full
     - Passes. The cases ``error_then_clear`` and ``clear_queue`` hold
       an error and a clear together in the full input FIFO, behind the
       zero fill of a block header with ``in_last``, a configuration
       header that waits for the decision stage and a block that waits
       for a level buffer, and end with the flag low, on the RTL and
       both netlists (run 21).
   * - E5
     - The interface's description of ``status_error`` and of concurrent
       requests kept "only reset clears it" (Drogue-RDOQ interface,
       sections 2 and 6).
     - minor
     - The change revises every such place and adds a row for a clear
       against an error of an earlier packet.
     - the change's documents read against the new cases
     - Done. The interface, sections 1, 2, 5 and 6, names the releases
       in which only reset clears the flag and has the new row (commit
       a3e9554).
   * - F1
     - A derivative build whose lane define never reaches synthesis or
       the testbench is a four-lane block, since ``LANES`` defaults to 4.
       ``bench_lanes`` only echoes ``+lanes``, and four lanes meet every
       upper bound on cycles, so that build passes every locked limit.
       No limit holds the outline until a record row exists.
     - major
     - The derivative's locked limits add a lower bound of 512 cycles
       on a 32x32 block, and the outline joins them as a goal on the
       die area once the first floorplan fixes it.
     - a bench run of the derivative's configuration with the block
       cycles at 512 or more; the sign-off run of the first full pass
       with the die area recorded
     - Passes. The bench and the sign-off run of run 23 gave 515 cycles
       a block (4 lanes give 263), and the run with ``--record`` wrote
       the die area, 25,705.1 um2, to ``runs/signoff.csv``. The
       derivative's configuration holds it as a goal until the locked
       limits do.
   * - F2
     - A spare clock gate with its enables tied low passes no edge in
       static timing, so the constraint checks stop on unclocked
       flip-flops and the tree builder balances none of them. The spare
       cell stage listed ``lane0`` to ``lane3`` and stopped on a unit
       that matches no cell.
     - major
     - Each unit's spare flip-flops hang on the unit's own root gate,
       which is closed in idle, timed and balanced. The units, mixes and
       flip-flop clocks move into each configuration's settings, and
       release 1.2's DEF hash shows that the shared stage still gives
       release 1.2 its layout.
     - the spare stage and the constraint check on the derivative; idle
       power against clocked spares; release 1.2's hash check
     - Passes. On run 23 the spare stage placed 1,262 cells in nine
       units, the flow's and the sign-off command's constraint checks
       passed (19 of 19), ``make l2-spare-clocks`` traced all 93 spare
       flip-flops to their units' root gates, and idle power fell from
       0.527 to 0.195 mW against clocked spares. Release 1.2's routed
       DEF and netlist and release 1.3's came out equal to their
       released sums after the change (commit 4f4cad8), and again in
       ``make signoff`` of a clean clone of 38d9d65, which signed off
       both releases (run 23, section 6).
   * - F3
     - Run 22 records only the first eight hex digits of release 1.3's
       routed DEF and netlist, so sums taken from a later rebuild would
       accept a layout already changed by an edit to a shared script.
     - major
     - Release 1.3 is rebuilt first, the prefixes confirmed, and the
       full sums committed beside release 1.2's and compared in full.
     - the hash check of release 1.3, seen to fail once on a changed
       input
     - Passes. A clean clone of 48cb220 rebuilt both releases and gave
       the prefixes of run 22; ``make eco-release`` compares all 64
       digits and failed on the change's DEF with one line appended
       (commit 54f2fee).
   * - F4
     - ``signoff lock`` needs a copy of every locked file, so the
       derivative's new locked limits fail the lock step of CI on every
       landing until the project holds its copy.
     - major
     - The first landing copies the limits, with the derivative's
       configuration.
     - ``signoff lock`` and CI passing at the first landing
     - Passes. The lock check passed in run 23 (3 of 3) and CI ran the
       derivative's lock step (run 23, section 5).
   * - F5
     - The locked testbench instantiates ``drogue_rdoq``, so the
       derivative's netlist module, LEF macro, Liberty cell and GDS top
       cell carry the four-lane block's name with another size and
       timing. Both cannot sit in one library or netlist, and views
       renamed after sign-off were not the ones judged.
     - major
     - The derivative is signed off as ``drogue_rdoq``, its views are
       also written as ``drogue_rdoq_l2`` by a script that changes the
       name alone, and a view and layout comparison shows that nothing
       else differs. The integration notes say which set to take.
     - the comparison of the renamed set with the signed-off set, seen
       to fail once on a view with another change
     - Passes. On run 23's views the comparison passed on eleven views
       and 42 layers, and failed on each of five copies with one planted
       fault (Drogue-RDOQ two-lane derivative, section 7). The
       integration notes, section 14.2, name the set to take.
   * - L1
     - The placer split each lane: stages 1 to 3 of both lanes lay in
       one heap in the south-west and stages 5 to 7 by the context
       tracker, and the placed WNS before repair, -66.7 ps (6.4% of the
       period), lay inside lane 1 (``s4_p8`` to ``s5_dist_zero``, 77.7 um
       in one cycle).
     - major
     - Found from the placement: the shared weight, beat and position
       nets pull stage 1 of both lanes together, the context tracker's
       rates pull stages 5 to 7 away, and stage 4 spans the gap
       (Drogue-RDOQ two-lane derivative, section 4.4). Each lane now has
       a placement region of its own, a band over the level RAMs along
       its data flow, set in the derivative's flow settings; the RTL is
       unchanged.
     - placed WNS at SS with scan flops, clock gates, OCV and
       uncertainty, judged at placement with the picture and the worst
       paths over three arrangements
     - Passes. Placed WNS -13.4 ps (1.3%), stage paths 63.0 and 54.4 um
       against 115.5 and 138.2 um; bands 8 um higher gave -37.9 ps in
       the search (run 24). The pending row is gone. Releases 1.2 and
       1.3 rebuilt with their full sums and signed off in the
       clean-checkout ``make signoff`` (run 24, section 8).
   * - L2
     - The derivative's specification gave 43,580 synthesized cells in
       one section and 43,575 in another.
     - minor
     - One figure, 43,575 standard cells, from the sign-off record
       (``synth_cells``); the synthesis log's 43,580 counts the five
       macros too.
     - the documents read against ``runs/signoff.csv``
     - Done (commit 4f555cb).
   * - L3
     - Seven layout-rule runs judged 161 of 260 windows, 87.6% of the
       signal wiring, against 93.1% on the four-lane release.
     - major
     - Further seeds on the release layout, two at a time, until at
       least 90% of the signal wiring is judged; the windows never
       judged are listed with their share of the wiring by layer.
     - the deck's runs on the release layout, counted by
       ``scripts/drc_windows.py``
     - Passes. The default run and seeds 1 to 8 on the release layout
       judged 176 of 260 windows, 90.5% of the signal wiring, with no
       violation; the 84 windows never judged (48 over macros) hold
       9.5%, 29.4% of M6 and 5.6% to 8.3% of the other layers (run 24,
       section 7).
   * - L4
     - The derivative's energy per block was not given, though it
       takes 515 cycles a block against 263 and its search, context
       tracker and buffers run for the whole block.
     - minor
     - Standard-cell power and energy per 32x32 block and per 4:2:0
       group of the derivative beside release 1.1's at 960 MHz,
       measured the same way, by unit (``scripts/energy_by_unit.py``).
     - the power records by unit of both routed netlists
     - Done. 7.03 nJ a block against 4.61 nJ; the lanes take the same
       energy, the search and the clock tree nearly double (integration
       notes, section 14.3; run 24).
   * - L5
     - ``signoff run --release`` had not been run on the derivative.
     - major
     - Run on the release build after the record run.
     - ``signoff run signoff/drogue_rdoq_l2.toml --release``
     - Passes. SIGNOFF PASS, 29 passed, record 27 of 27; not
       applicable: frozen, antenna, rebuilt, levels and faults, for the
       reasons the command gives (run 24, section 2).
   * - M1
     - The integration notes, section 14.3, explained the derivative's
       search and clock tree energy by units that run for every cycle of
       a block, though the search reads each block's words once and its
       root gate follows its busy flag. The explanation was not
       measured.
     - major
     - The open cycles of each root gate in the load window of
       ``test=workload`` in RTL simulation, by enable term, for the
       four-lane RTL and the derivative's copy (``make gate-open``,
       ``scripts/gate_open.py``), and section 14.3 corrected by them.
     - ``make gate-open`` and ``make l2-gate-open``, seen to fail on a
       VCD without one of its signals, an unparsed line and an empty
       window
     - Done. On L2 1.0 the search gate was open 513 of 515 cycles a
       block: 251 of its 256 reads a block waited a cycle behind a cost
       write to the same macro, so a word reached the five-stage
       pipeline every other cycle and it never emptied within a block.
       On the four-lane RTL no read waited and the gate was open 261 of
       262 cycles for 256 words. The decision, control and RAM gates are
       open in every cycle of the window on both, held by the lanes, the
       decoder and buffer queues, and the cost writes and reads. Release
       L2 1.1 opens the search gate in 262 cycles a block (run 25,
       section 2; integration notes, section 14.3).
   * - M2
     - The derivative's clock tree had no plan of its own: 1,386 buffers
       on the release placement against 842 on a placement 0.2 um
       different, 3.49 of 13.11 mW.
     - major
     - A tree plan in the derivative's settings, judged at the clock tree
       stage on two placements by buffers, power, skew, insertion at SS
       and FF, hold buffers and slack, and aimed at L2 1.0's insertion
       delay.
     - the clock tree stage on L2 1.0's placement and on a second one,
       ``scripts/tree_figures.tcl`` and ``make cts-power``
     - Done for the next full layout (``l2/tree_plan.tcl``): the
       four-lane skew aim of 25 ps leaves the builder no room for its
       50 ps reserve, so its leaf count follows the placement. With 60
       ps, a BUFx12 root and one buffer between the port and the root,
       the tree had 980 and 1,040 buffers on the two placements against
       1,391, 0.26 to 0.40 mW less under load, and the mean arrival
       within 3 ps of L2 1.0's at SS and FF. Release L2 1.1 keeps L2
       1.0's tree, since it is a change on that layout (run 25,
       section 3).
   * - M3
     - The models' extraction allowance of 14 and 9 ps was set after a
       failure of the model check.
     - minor
     - The gap between the views' and the sign-off extraction measured
       arc by arc on the new layout, and the allowance set from it.
     - ``make extraction-gap`` (``scripts/extraction_gap.py``), seen to
       fail on a missing timing file
     - Done. 12.9 ps earliest (``out_data[10]``) and 8.1 ps latest
       (``out_data[3]``); the derivative takes 13 and 9 ps, and the
       model check passes on both extractions (run 25, section 5).
   * - G1
     - RTL changes in the shared sources would move release 1.2's routed
       DEF, stop the clear-error change and edit the frozen RTL.
     - major
     - Every RTL change of the job is a patch in ``l2/``, applied to the
       derivative's copy after the clear-error patches; ``rtl/``,
       ``model/`` and the clear-error change stay as they are, and the
       derivative's own checks follow its patched copy.
     - ``make signoff`` with the full sums of 1.2 and 1.3; the mutant
       checks on the patched copy
     - Passes. The patch is ``l2/energy/search_drain.patch``. Releases
       1.2 and 1.3 rebuilt with their full sums under the changed make
       rules and scripts in the clean-checkout ``make signoff``, which
       ended with exit 0 (run 25, section 11). The gate checker catches
       mutants 9 and 92 on the patched copy, and ``make
       l2-search-gate-check`` catches mutant 108, the third survivor of
       the sign-off mutant check.
   * - G2
     - The drop-in list left out the clock insertion, to which the
       encoder balances its tree.
     - major
     - Drop-in bounds: the same LEF, no model arc worse than L2 1.0's by
       more than 5 ps, and the mean register arrival at SS and FF within
       5 ps.
     - ``make l2-dropin-check``, seen to fail on a model with one arc
       raised by 6 ps and on a moved pin shape
     - Passes on release L2 1.1 (run 25, section 4). A full new layout of
       the changed RTL failed it, with 1,262 findings and the mean
       arrival 17.9 ps later at SS, which is why L2 1.1 is a change on
       L2 1.0's layout.
   * - G3
     - At placement the power check finds no tree, and a longer block
       lowers the milliwatts without saving energy.
     - major
     - Power is judged at the clock tree stage with propagated clocks and
       estimated wires, checked once against a routed figure, and the
       target is held in energy a block with the cycles not above 515.
     - ``make cts-power`` on L2 1.0 beside its routed figure
     - Done. L2 1.0 gave 13.234 mW at the clock tree stage against
       13.109 mW routed (+1.0%). The search change gave 10.655 mW at the
       clock tree stage of a full layout, before the release layout was
       made; the block keeps 515 cycles (run 25, section 2).
   * - G4
     - Release L2 1.0 had no committed full sums.
     - major
     - Rebuild L2 1.0 from its commit in a clean clone and commit the
       full sums with a make check.
     - the rebuild; ``make l2-base-check``, seen to fail on a changed
       layout
     - Done. The rebuild gave c0073ec5...a550 and 34fb888a...06d9, the
       sums of run 24 and of the clean-checkout build of 627e509;
       ``l2/release_1_0.sha256`` holds them in full, and the check fails
       on another layout's DEF and netlist.
   * - G5
     - The three-attempt clause reached the locked limits and the
       drop-in.
     - minor
     - The clause covers the two energy targets alone.
     - the targets of release L2 1.1
     - Done. A missed locked limit, drop-in bound or release sum would
       stop the release.

