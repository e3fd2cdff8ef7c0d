..
   ============================================================================
   design_review.rst  Faults found in the plan and their fixes
   ============================================================================

###############################################
BLC block design review
###############################################

1. Results
==========

The plan was reviewed twice before the design work, by reviewers who had
only the requirements and the plan. Each fault below was shown with a
concrete failing case and was accepted, and each fix is now part of the
block specification or the interface specification. Severity is high when
the case gives a wrong output, loses data or misses a requirement, medium
when it breaks a budget that a later stage would otherwise have to absorb,
and low otherwise. A test marked as planned does not exist yet. Results
name the run that gave them (runs/runs.rst).

2. First review
===============

The faults of the first review are listed below.

.. list-table:: First review
   :header-rows: 1
   :widths: 5 36 8 30 21

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After power-up no unit writes the table banks, so the first backward
       pass adds its result to random contents, and that table goes live.
     - high
     - A table-valid flag, cleared by ``rst_n`` and set by the first swap,
       makes the backward pass add zero and keeps the output muted. Passes run
       only with the loop enabled.
     - bench run power_up_tables, passes in run b01
   * - R2
     - With N = 512 and W = 2, a low-pass coefficient written at a close
       filters one window with two coefficients, and a gain profile spans
       several forward passes.
     - high
     - Pass settings are latched at each close and travel with the window.
       Gain words take effect when written, in a free order against a pass
       read of the same bin. PASS_HOLD defers passes during a load.
     - bench run settings_in_passes, passes in run b01
   * - R3
     - With N = 8 and W = 2 the backward pass writes bin 0 after the egress
       needs it for marker T3, so the table first plays from T4.
     - medium
     - Passes are chained by completion, and section 6.5 of the block
       specification derives N_min = 64 and the marker count below it.
     - bench run min_n, passes in run b01 with table_live_turns 3 at
       N = 64, model test test_first_table_plays_from_third_marker
   * - R4
     - In mode B a toggle handshake takes 184 to 245 ns per word, while
       gain writes arrive every 100 ns, so about half the words are lost.
     - high
     - Core-bound writes cross in an eight-entry queue with an overrun status
       bit.
     - bench run ring_traffic, passes in run b01
   * - R5
     - A clock switch stops ``core_clk`` for 23 to 45 ns, and the ingress
       backlog never drains, since the core has no spare rate.
     - high
     - From the mute until the new window, the core drains the ingress queue
       one bin per cycle without averaging. The neighbour changes the rate
       within the muted turns, and an overflow is reported.
     - clock-switch run, 16 of 16 seeds pass in run r03, bench run
       mode_switch passes in run b01
   * - R6
     - ``bin_rst_n`` alone at bin 100 flushes the egress queue while the table
       reader keeps its index, so later bins get the wrong entries.
     - high
     - The reader restarts at entry 0 after a flush, underflow or alignment
       loss, and the egress waits for the marker and entry 0.
     - bench run reset_bin, passes in run b01, model test
       test_shorter_turns_realign_the_egress
   * - R7
     - ``rst_n`` alone clears the core's handshake toggles, so the last
       transfer is applied again after the release, possibly a mode request.
     - high
     - Every crossing is cleared on both sides while either reset or its copy
       is asserted, and the ring client refuses core-bound writes meanwhile.
     - bench runs reset_core and reset_ring, pass in run b01
   * - R8
     - The reset synchronizer's second stage is a scan flip-flop, so a shift
       pattern clears every core register every fourth cycle.
     - high
     - In test mode each domain's reset comes from its port through a
       multiplexer after the synchronizer.
     - scan shift simulation through every chain (tests/scan_shift), passes
       on the placed database of run p01 and on the final databases of runs
       s07 and s09, all eight chains and 3,577 scan flip-flops
   * - R9
     - Turns drop from 512 to 256 bins after a close, and the passes read
       scratch entries that were never written or overwrite unread ones.
     - high
     - Each window latches N from its first turn, a turn with another count
       abandons the window, and each pass waits for the previous one.
     - bench run bin_count_change, passes in run b01, model test
       test_bin_count_change_abandons_window
   * - R10
     - A 1,940 um core holds AVG0, GAIN, TBL0 and TBL1 in the north row with
       halos of 10.7 um at most.
     - medium
     - TBL1 is mirrored under TBL0, so the north row is 1,438 um long.
     - floorplan check on the placed database, passes in run p01
   * - R11
     - A scan multiplexer ahead of the ``ref_b`` clock gate makes the func_b
       insertion 2.66 to 2.75 ns against 2.7 ns.
     - medium
     - Each reference pin drives its clock gate directly, and both paths pass
       three cells of the same types.
     - clock measurement on the final database, 2.376 ns in func_a and
       2.368 ns in func_b against 2.7 ns in run s09
   * - R12
     - Ring pins under SCR0 force 36 nets to run horizontally in a halo strip
       of about 25 Metal3 tracks.
     - medium
     - The ring pins sit on the south edge between the corner block and
       SCR0.
     - floorplan check on the placed database, passes in run p01; the
       congestion map of run s07 shows no overflow, and in the southwest
       corner west of SCR0 two of 1,537 gcells over 80% usage, the worst
       at 83%

3. Second review
================

The second review worked further cases through the plan. All six held for
the plan and are listed below.

.. list-table:: Second review
   :header-rows: 1
   :widths: 5 36 8 30 21

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With N = 512 and W = 2 the backward pass ends just after T2, and the
       swap at marker T3 comes after the reader has already prefetched entries
       0 to 7 of the old table. The new table plays from T4. The next window's
       backward pass then overwrites the old table while the reader still
       plays it, so one turn mixes two tables.
     - high
     - A finished table is swapped in at the reader's wrap to entry 0, and a
       backward pass waits for the previous swap. Section 6.5 counts the
       reader's lead in N_min.
     - bench runs workload_a and workload_b, pass in run b01 with
       table_live_turns 3, model test test_first_table_plays_from_third_marker
   * - S2
     - Turns grow from 400 to 500 bins after the first table. The backward
       pass adds live entries 400 to 499, which still hold power-up contents,
       and plays them.
     - high
     - Each table stores its bin count N_live, and the backward pass adds zero
       for every bin at or above it.
     - bench runs bin_count_change and power_up_tables, pass in run b01,
       model test test_entries_above_live_count_are_not_added
   * - S3
     - ``rst_n`` alone returns the core's settings to their reset values while
       the ring registers still show the loop enabled. No pass runs again and
       the output stays muted, although the status looks normal.
     - high
     - After ``rst_n`` the ring client sends every held setting again, CONTROL
       last, and refuses writes until done, with STATUS.CORE_RESET set.
     - bench run reset_core, passes in run b01
   * - S4
     - Averaging restarts one marker after the switch, while the neighbour may
       still change the bin rate. From A to B the ingress queue overflows
       within about 68 bins, and from B to A one window mixes both rates.
     - high
     - The core drains until the second marker after the switch, which it
       makes only once the output is muted. The new window starts at that
       marker, and the output is unmuted one marker later.
     - clock-switch run with the rate changed at both ends of the allowed
       interval, 16 of 16 seeds pass in run r03
   * - S5
     - A pass that is running when a mode request arrives finishes after the
       mute, and its table is swapped in during the switch, so the tables
       differ after the switch.
     - high
     - On a request no new pass starts, and the core waits for running passes
       and their swap before it mutes.
     - clock-switch run, 16 of 16 seeds pass in run r03, bench run
       mode_switch, model test test_mode_switch_keeps_tables
   * - S6
     - ``ring_rst_n`` clears the settings queue's write pointer, and the
       cleared pointer can reach the core one cycle before the reset copy. The
       core then takes a stale entry, possibly a mode request, as new. An
       asynchronous clear during a pop can also capture a mixed word.
     - high
     - The core's copy of ``ring_rst_n`` is asserted synchronously and blocks
       pops, and the write pointer passes two more synchronizer stages than
       that copy.
     - bench run reset_ring, swept over the cycles of a ring transfer,
       passes in run b01

4. Release 1.1 ECO plan review
==============================

This section lists the findings of a review of the release 1.1 ECO plan
(eco/plan.rst) against the specification and the statement of the release
1.1 change. The review took about ten minutes and was done before any ECO
script was written. Each row names the test, check or run that is meant to
cover the finding, and none of them has yet been run for release 1.1. A row
marked open has nothing planned that covers it.

.. list-table:: Release 1.1 ECO plan review
   :header-rows: 1
   :widths: 5 62 8 25

   * - No.
     - Finding
     - Severity
     - Covered by
   * - E1
     - The plan does not name the reset net of each new register.
       ``clipped_seen``, ``status[9]`` and ``held[41]`` must take
       ``core_reset_n`` as ``status[8]_reg`` and ``held[40]_reg`` do, and
       ``ring_status[41]`` must take ``ring_side_reset_n`` as
       ``ring_status[40]_reg`` does. On ``ring_reset_n``, the reset of
       ``output_data[9]_reg``, a set bit 9 would stay set in core reset and
       STATUS would read 0x0280 instead of 0x0080.
     - error
     - bench run reset_core with bit 9 set before ``rst_n``, in the
       netlist simulation of the final database, and signoff equiv
   * - E2
     - The clock step takes the leaf of the nearest register of the domain,
       which may be a gated leaf. Next to the clip taps lie the leaves of the
       backward pass's datapath gate, and the settings queue's word gates are
       on ``ring_clk``. The new registers must take an ungated leaf of the
       clock of ``status[8]_reg``, ``held[40]_reg`` and ``ring_status[40]_reg``,
       or a clear written between passes is lost.
     - error
     - open (no leaf check is planned), partly the netlist simulation of a
       bench run that clears bit 9 between passes
   * - E3
     - The place step removes every filler and places fillers again. The
       frozen placement check fails when a start cell is removed, and new
       fillers may count in ``cells_added``. Only the fillers in the sites
       that new cells take should go, and the way the frozen check and
       ``cells_added`` treat fill cells should be settled before the targets
       are set.
     - error
     - signoff frozen, ``cells_added`` goal
   * - E4
     - The plan names no bench run, model, vector or bench patch for the six
       required tests, and no change to the interface specification. The
       bench already has twelve runs, the tool's maximum, and all runs must
       stay under 40 seconds together, so the new checks must go into
       existing runs.
     - gap
     - open
   * - E5
     - The bench cannot reach inside the design, and the cycle in which a
       STATUS_CLEAR write reaches the core depends on the settings queue's
       synchronizers. A bench run from the ports cannot show a clear in the
       cycle of a clip event. It can sweep the clear across the write of a
       clipping entry, and a model test can show the priority. A mutant that
       lets the clear win may survive.
     - gap
     - mutants on the patched copy, model test of the clear priority, a
       swept clear in a bench run (not planned)
   * - E6
     - ``ring_rst_n`` clears ``ring_status``, so until the first refresh
       every core-held STATUS bit reads 0, bit 9 and TABLE_VALID included.
       The plan does not say what a read in the first ring cycle after the
       reset returns, and section 6.1 of the interface specification does not
       say it either.
     - gap
     - open, then bench run reset_ring with reads before and after the
       first refresh
   * - E7
     - The patched RTL sets ``clipped_seen`` at the clock edge of the table
       write and ``status[9]`` one cycle later, which meets the bound of two
       core cycles. The ports cannot show this bound, because a STATUS read
       sees the bit only after the status transfer.
     - note
     - signoff equiv of the ECO'd layout with the patched RTL, open at the
       bench
   * - E8
     - The OR term of ``output_data[9]`` is exact. Release 1.0 loads 0 on a
       STATUS read that no header request overrides, the ECO's header term
       equals the RTL's, including the port ``ring_in_frame``, and the
       register's asynchronous reset is unchanged. The 1.0 netlist also
       carries the net ``u_ring_client.header_request``, which could be
       tapped instead of rebuilding it from seven taps and the port.
     - note
     - signoff equiv, netlist simulation of bench run ring_traffic
   * - E9
     - In the 1.0 netlist the load multiplexers of ``held[40]`` and
       ``ring_status[40]`` keep the old value on select 1 (pin A1), as the
       ECO logic assumes. The stage should take the polarity from the pin
       that carries the register's own Q, and not only check that the
       inputs come from the expected registers.
     - risk
     - signoff equiv, the ECO stage's multiplexer check
   * - E10
     - The fanout rule covers the taps and the clock leaves, but the reset
       and scan enable nets also gain loads. A tapped register whose Q
       already drives 8 loads without a buffer tree has no fallback in the
       plan, and a buffer there counts in ``cells_added``.
     - risk
     - signoff fanout check
   * - E11
     - The scan step does not exclude the first and last hops of a chain,
       which have the 20 ns port budget, and it names hold repair without the
       shift mode. The new hops are short, so hold in shift mode at the fast
       corner is the likely miss. The source of the new chain lengths for the
       scan shift simulation is not given.
     - risk
     - signoff hold in shift mode, scan shift simulation through every chain
       on the ECO'd database
   * - E12
     - The crossing from ``held[41]`` to ``ring_status[41]`` falls under the
       clock-group bound of the constraints and under the status_data row
       of the crossing report, whose pattern ``u_status_sync.held*_reg``
       takes the new register.
     - note
     - signoff clock-domain crossing check, crossing report status_data row
   * - E13
     - Every tapped 1.0 net loses its wires and is routed again, for example
       ``result`` towards the TBL0 and TBL1 data pins, while repair touches
       only ECO cells. The 1.0 paths on these nets can lose slack.
     - risk
     - signoff setup and hold in every mode and corner, the before and after
       table of the run record
   * - E14
     - A fresh Yosys mapping of the ECO logic gives instance and net names of
       the form ``_NNNNN_``, which can collide with release 1.0's names. The
       insert step should give them a prefix of their own.
     - risk
     - open
   * - E15
     - The ``cells_added`` limit of 80 rests on a trial mapping of 44 cells
       and 4 registers with 32 for repair, clock and antenna cells, which
       holds only if fillers do not count. The ``nets_rerouted`` limit of 300
       doubles an estimate of about 130 for ripped-up neighbours without a
       measured basis. The reroute counts of release 1.0's repair steps on
       routed wires could give one.
     - note
     - ``cells_added`` and ``nets_rerouted`` goals

4.1 Disposition of the plan review
----------------------------------

Each finding of the plan review was answered as listed below, before or
while the ECO stage was written. Runs e4, s14 and s15 are sign-offs of the
ECO'd layout in the run table, s15 the record run of release 1.1.

.. list-table:: Disposition of the release 1.1 plan review
   :header-rows: 1
   :widths: 5 60 35

   * - No.
     - Answer
     - Shown by
   * - E1
     - Each new register takes the reset net of a named 1.0 sibling that
       the same reset clears, ``ring_side_reset_n`` for ``ring_status[41]``.
       The plan's sibling table gives them.
     - signoff equiv (resets item) and rtl, runs e4, s14 and s15; bench run
       reset_core reads 0x0080 in core reset with bit 9 set before, in
       signoff's gate simulation of the final netlist
   * - E2
     - The clock step traces the sibling's leaf back through buffers to the
       first other cell, the ungated ``core_clk`` and ``ring_clock`` nets,
       and takes only leaves of that root whose loads are all registers.
       Where none has a free load within reach, a new leaf buffer hangs on
       the sibling leaf's driver net. Run s14 had taken any non-buffer sink
       as a leaf load and hung ``ring_status[41]`` on a net that feeds the
       settings queue's clock gates.
     - ECO stage log lines naming each leaf and its root; signoff equiv
       (clocks item) and the clock script, run s15
   * - E3
     - Only the fillers under each new cell are removed, and signoff's
       frozen check counts no filler as a start cell.
     - signoff frozen, 0 changes of placement, pins, pin order and
       outline, runs e4, s14 and s15
   * - E4
     - The test plan is in the specification's release 1.1 verification
       section, with the run that shows each case, inside the twelve runs.
     - signoff bench, coverage and mutants of the patched copy
   * - E5
     - The rule that an event wins over a clear in its cycle is shown by a
       unit test of the patched status logic, which fails on a copy where
       the clear wins. The bench shows a clear during clipping.
     - make eco1-unit; bench run reset_core
   * - E6
     - The interface specification gives the first-cycle read as 0x0000 and
       the refresh two edges later.
     - bench run reset_ring
   * - E7
     - Kept as a note. The two-cycle bound holds by construction.
     - signoff equiv and rtl, runs e4, s14 and s15
   * - E8
     - The OR term was kept as planned, rebuilt from registers and the port.
     - signoff equiv, runs e4, s14 and s15
   * - E9
     - The stage stops unless A1 of the sibling's multiplexer carries the
       sibling's own Q.
     - ECO stage check; signoff equiv
   * - E10
     - Every net that gains a load, reset and scan enable included, is held
       to 8 loads. Three nets at the limit got a fanout buffer.
     - ECO stage fanout check; signoff electrical (fanout), runs e4, s14 and s15
   * - E11
     - Only flop-to-flop hops are used, and only between two flops of the
       new register's own clock tree, after trial e2 missed shift hold by
       0.330 ns across trees.
     - signoff slack in shift, runs e4, s14 and s15; scan shift simulation with
       the new chain lengths
   * - E12
     - No change. The held copy is already under its qualified crossing.
     - signoff crossings, runs e4, s14 and s15
   * - E13
     - The changed 1.0 nets are routed again and timed by signoff.
     - signoff slack, every mode and corner, runs e4, s14 and s15
   * - E14
     - New names are ``eco1_cell_N``, ``eco1_net_N`` and
       ``eco1_fanout_buffer_N``. Trial e1 had a cell and a net of one name.
     - signoff structure, equiv and rtl read the netlist, runs e4, s14 and s15
   * - E15
     - The limits stayed as set. Run s15's layout used 62 cells and 212
       nets.
     - signoff goals, runs e4, s14 and s15

5. Release 1.2 power plan review
================================

This section lists the findings of a review of the release 1.2 power plan
(specification, section 15) against the requirements and the
specification. The review took about ten minutes and was done on the plan
and the clock-tree script before the first release 1.2 run to GDS. The
reviewer worked the clock tree in both modes, hold at the fast corner, gate
enables around mode switches and resets, and scan shift through the new
gates. Each row gives the failing case, its severity, the fix and the run
or check that covers it.

.. list-table:: Release 1.2 power plan review
   :header-rows: 1
   :widths: 5 40 8 25 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The clock step that moved early registers to leaves near the median
       checked only the clock's name. On the tree of run c9, 80 of the 82
       leaves within its reach sat behind clock gates, and it would have
       moved ``u_core.phase_reg`` onto a leaf of the forward pass's gated
       clock, which runs in 29.1% of the cycles, and synchronizer stages
       onto gated leaves too.
     - error
     - The step was removed before any run used it. Clock gates now hang
       on a tree of their own from the trunk, and a gate's clock pin moves
       only up buffers, never across a gate.
     - signoff equiv and gatesim, runs s16 and s20
   * - P2
     - The plan's costs and its 23.94 mW estimate came from the tree of run
       c9, which failed the clock limits (insertion 3.075 ns, skew 1.042 ns
       in func_a). The saving of the listed measures, 5.53 mW, did not
       account for the estimate's fall of 8.18 mW.
     - error
     - The estimate and the insertion and skew of both modes are stated
       for the tree that meets the limits, and the run record gives the
       routed figures.
     - clock measurement at the tree and at the final database; signoff
       power, runs s16 and s20
   * - P3
     - Release 1.1's own setup slack was +0.2447 ns, so the goal of at
       least +0.245 ns is 0.3 ps above the release that it is taken from.
     - note
     - The goal stays at +0.245 ns, the figure that the release 1.2
       statement gives.
     - signoff goals, run s16
   * - P4
     - The plan gave asynchronous resets as the reason for leaving the pass
       track and index registers ungated, but an asynchronous clear needs no
       clock edge.
     - note
     - The reason is corrected: the saving of 0.11 mW was left for a later
       release.
     - none
   * - P5
     - The plan cited clock-tree runs that no run record listed.
     - note
     - The release 1.2 run record lists every run with its settings.
     - run record of release 1.2

6. Release 1.3 capture plan review
==================================

This section lists the findings of a review of the release 1.3 capture
plan (specification, section 16, and interface specification, section 8)
against the requirements, the specification, the capture constraints and
the capture tree report of run s22. The review took about ten minutes. It
came after runs s22 and s23 had built and signed off the first 1.3 layout,
and before run s24, the build that carries its fixes, whose sign-off is
run s26. The reviewer worked a queue
word's hold between trees, a Gray pointer with a hold buffer against its
functional bound, the reset bypass, the clock gate enables with
``scan_en`` low, and ``test_mode`` rising and falling. Each row gives the
failing case, its severity, the fix and the run or check that covers it.

.. list-table:: Release 1.3 capture plan review
   :header-rows: 1
   :widths: 5 40 8 25 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Interface section 8.2 kept every register's state across a
       ``test_mode`` change when all clocks were low at that moment. The
       first ``ref_a`` edge may then follow the last ``bin_clk`` edge by
       the clock's high time alone, 8.70 ns, while the slowest bin path
       needs 10.81 ns at the slow corner (run s22). In mode B the first
       ``ref_a`` edge may follow the last ``ref_b`` edge by 5.68 ns against
       about 8.5 ns needed.
     - error
     - Section 8.2 requires each functional clock to stand for at least
       one of its periods before the first ``ref_a`` edge in test mode, and
       ``ref_a`` to stand for 40 ns before the first functional edge after
       it.
     - interface specification, section 8.2; not simulated
   * - C2
     - ``test_mode`` is held by case analysis in every mode, so its delay
       to the selects of the four clock multiplexers and the reset bypasses
       is timed nowhere, and "all clocks low" at the ports says nothing of
       the multiplexer inputs. ``bin_clk`` and ``ring_clk`` run free, and
       their common low time can be as short as the neighbours make it.
     - warning
     - The capture tree report gives the delay from each port to each
       select and multiplexer input. Section 8.2 keeps every clock low for
       5 ns on both sides of a ``test_mode`` edge, and the neighbours must
       stop ``bin_clk`` and ``ring_clk`` for it.
     - ``make capture-trees`` SELECT lines, run s26
   * - C3
     - The reset bypass ``test_mode ? reset_n : released`` was inferred
       logic. The release 1.2 netlist builds it from an AND-OR cell and an
       inverted select, which can pulse low when ``test_mode`` changes with
       both inputs high, and so clear a domain in the operation of section
       8.2.
     - warning
     - The bypass is the kit multiplexer ``sg13g2_mux2_2`` (u_bypass). Its
       two clocked inverters share one output node, which holds its level
       while the select changes with both inputs equal.
     - synthesized netlist, signoff equiv and bench, run s26
   * - C4
     - In the operation of section 8.2 the neighbour launches ``err_*`` on
       ``bin_clk``, asynchronous to ``ref_a``, which samples them in test
       mode. A metastable ``err_valid`` can leave the ingress write pointer
       and its Gray copy apart, which corrupts the queue for good.
     - warning
     - Section 8.2 requires the neighbour to hold ``err_valid`` low while
       ``test_mode`` is high, or to drive the west inputs within capture's
       budget against ``ref_a``.
     - interface specification, section 8.2; not simulated
   * - C5
     - Integration notes section 2 said that ``test_mode`` must be low and
       static in operation, against interface section 8.2.
     - warning
     - The integration notes refer to section 8.2.
     - integration notes
   * - C6
     - The capture report's worst hold endpoints were scan data pins, which
       ``scan_en`` low keeps out of capture's data path, so the worst hold
       of the functional data pins was not shown, nor the enable checks of
       the clock gates.
     - note
     - The capture tree report gives the paths between domains by class of
       endpoint, and the worst hold and setup of the functional data pins
       and of the clock gate enables.
     - ``make capture-trees`` CLASS and CHECK lines, run s26
   * - C7
     - The capture constraints do not cut input A0 of u_core_mux, which
       carries ``ref_a`` through the clock switch's gate and OR, so
       ``core_clk`` might take two source paths.
     - note
     - None. On run d24a's database after shift's repair the capture clock
       of the worst bin to core hold path runs through input A1 (0.045 ns
       at the port, 0.273 ns at the multiplexer output, slow corner on
       placement wires), and the slack (+0.751 ns) did not change with
       A0 cut.
     - check t24a
   * - C8
     - Section 16.3 gave 0.41 ns between the latest sinks of the core and
       bin trees. For hold the figure is the latest capture less the
       earliest launch, 0.747 ns at the slow corner and 0.347 ns at the
       fast corner on run s22's database, and 1.052 ns from the ring tree.
     - note
     - Section 16.3 gives both spreads.
     - specification, section 16.3
   * - C9
     - The crossing arrivals of specification section 8.1 came from run
       s13, and were not measured again after capture's hold repair added
       buffers on crossings.
     - note
     - The release 1.3 run record gives the least slack of each crossing
       bound from the final crossing report.
     - ``make crossings``, run s26
   * - C10
     - "The tester changes a reset only while ``ref_a`` stands" had no
       figures, and ``scan_en``'s own delay backed no claim.
     - note
     - Section 16.2 gives the reset window, and the capture tree report the
       delay from ``scan_en`` to every scan enable pin.
     - ``make capture-trees`` ENABLE line, run s26
