..
   ============================================================================
   s12_release.rst  Runs s12, s13 and rel1: closure items and release 1.0
   ============================================================================

Runs s12, s13 and rel1
======================

1. Changes after run s11
========================

Run s11 ended SIGNOFF PASS. The changes below answer the items that a
hand-off reading of that run raised. None of them touches the RTL, the
floorplan or the repair settings.

1.1 Outline goal
----------------

The locked limits now hold a goal of at most 2,700,000 um2 of die area,
the outline that the 52% starting utilization gave at RTL freeze. A run of
``signoff run --release`` on s11's build with the new lock ended SIGNOFF
PASS with the goal met at 2,698,030 um2.

1.2 Gray pointer bounds
-----------------------

Every crossing was bounded by the period of its capturing clock. For a
Gray-coded pointer that is too loose where the launching clock is the
faster one. The settings queue's read pointer, launched on ``core_clk`` at
8.695 ns, was bounded by the 50 ns of ``ring_clk``, and the ingress read
pointer and egress write pointer by the 17.391 ns or 22.727 ns of
``bin_clk``. With more than one launch period in flight, two bits of the
pointer can change between capture edges, and the synchronizer can hold a
code that the pointer never held. The constraints now add a max delay to
the first stage of every pointer synchronizer, equal to the smaller of the
two periods in each mode. It ends at pins and so outranks the clock-pair
bound. The report of ``make crossings`` shows it in force::

   crossing                 mode     launch     capture        bound  required   arrival     slack
   settings_read_pointer    func_a   core_clk   ring_clk       8.695     8.402     0.510     7.892
   ingress_read_pointer     func_a   core_clk   bin_clk        8.695     8.421     0.474     7.947
   egress_write_pointer     func_a   core_clk   bin_clk        8.695     8.396     0.518     7.878

The required time of the settings read pointer fell from 49.649 ns to
8.402 ns. Its routed arrival is 0.510 ns, so the layout needed no change.
The specification's crossing table (section 8.1) gives every crossing's
bound, reason and worst arrival.

1.3 Zero-capacity gcells
------------------------

Each ECO congestion report of run s11 listed 19 gcells of no capacity with
one wire over them. They came from ECO round 1 alone. Its first
``repair_design`` placed two long-wire buffers, ``wire10532`` and
``wire10534``, inside AVG1's footprint, where the router gives Metal1 to
Metal5 no capacity whatever the layer adjustments and Metal5 stripes. Two
refresh routes before legalization reached them on 17 gcells, 2 to 59 um
below AVG1's north edge. The router keeps the gcells of a congested route
as markers in the database, so the reports of rounds 2 and 3 and the final
database carried the same 19 markers. The final route of each round had
no overflow, and every detailed route ended with 0 violations. The ECO
script now clears the markers before each global route, which changes no
placement or route and makes each report the route's own. In run s12 no
ECO round wrote a congestion report. The s09 record placed the gcells near
the mouth of the AVG channel and in every round, which this reading
corrects. Legalizing the new buffers before each refresh route was tried
on a copy and not taken, because it changed round 1's hold repair from 114
to 31 buffers.

1.4 Mutant survivors
--------------------

The ``mode_switch`` run now ends with a switch from B to A that is
requested over the ring and carried out in six turns sent on ``ref_a``
with ``test_mode`` high, where every register, the ``ref_b`` side of the
clock switch included, runs on ``ref_a``. After test mode a STATUS read
must show mode A with no mute and no switch in progress, and three turns
must play the kept table. Survivor 19, the ``ref_a`` input of the ``ref_b``
synchronizer's clock multiplexer stuck at 1, leaves the switch in its
change state until test mode ends, and the run fails on it::

   ERROR 175657.100 ns  ring: read of 010 gave 003d, expected 0001 under mask 000f
   ERROR 179649.733 ns  turn 66: 0 of 128 bins answered, expected 128 from table 9

Survivor 10, AVG1's enable held at one, stands. It adds reads in the
slots where the schedule leaves AVG1 idle, and no write, so no SRAM word
changes. Both users of AVG1's data, the averager's update and the forward
pass, take it exactly two cycles after a read of their own. A side-by-side
simulation of the good and mutated RTL over all twelve runs saw AVG1's
output differ in up to 26,275 cycles of a run and no port differ, apart
from the start-up sample of ``power_up_tables``, which comes from the two
copies' random SRAM contents. The bench cannot reach the macro pins, so
no check of the section 6.1 schedule can be written at the ports.

1.5 Planned size and views
--------------------------

The specification's section 12 now gives the planned size as the 37,137
logic cells that ``TAPS`` = 2 synthesizes, with a count by unit from
``make size``. The complex multiplier and the two low-pass filters take
61% of the block. ``make views`` builds the Liberty models of every mode
and corner, the corner parasitics and the stand-alone SDC views, and
checks them (section 4). ``make release`` builds the same and runs the
sign-off at the release bars.

2. Run s12
==========

Run s12 is ``make signoff THREADS=8`` in a clean clone of commit 5356139,
with an empty build folder and an empty home. It ended SIGNOFF PASS with
29 checks passed, and the project's clock script and own checks passed.
Every stage from placement to the last ECO round printed the same figures
as run s11, and the signoff figures equal s11's apart from the crossing
bounds. The comparison is below.

.. table:: Run s11 against run s12

   ===============================  ================  ================
   Figure                           s11               s12
   ===============================  ================  ================
   Setup, func_a, slow              +0.248 ns         +0.248 ns
   Hold, all modes, fast            +0.074 ns         +0.074 ns
   Cell area                        663,744 um2       663,744 um2
   Power                            31.688 mW         31.688 mW
   Exceptions                       14                15
   Excepted endpoints               2,910             2,962
   ECO congestion reports           3 of 19 gcells    none written
   core_clk insertion A / B         2.376 / 2.368 ns  2.376 / 2.368 ns
   ===============================  ================  ================

3. Run s13
==========

Run s13 is ``make signoff THREADS=8`` at commit c71abac, in run s12's clone
and build folder. The stamps of every stage to the GDS were unchanged, so
it built only the hand-off views, the crossing and size reports and the
sign-off, whose bench now has the test-mode step. It ended
SIGNOFF PASS with 29 checks passed, the clock script passed 16 of 16, and
the clock-switch, four-state and scan shift checks passed. The SDC views
gave every mode's worst slacks of the run to 0.0 ps. Its figures equal
s12's, and runs/signoff.csv of commit b46af5a is its record. The new
bench step changed the mutants and nothing else, as listed below.

.. table:: Bench figures, run s11 against run s13

   ===============================  ================  ================
   Figure                           s11               s13
   ===============================  ================  ================
   Mutants caught, all              28 of 30          29 of 30
   Mutants caught, control          20 of 20          20 of 20
   Line coverage                    98.8%             98.8%
   Branch coverage                  98.0%             98.0%
   Power, workload_a                31.688 mW         31.688 mW
   ===============================  ================  ================

A stage of run s13 was not rebuilt from an empty folder. Run rel1 below
builds every stage of the same sources from a clean clone.

4. Hand-off views
=================

4.1 Timing models
-----------------

Each model is written in a session with one corner, with its mode's
constraints read without the port driving cell. ``set_input_transition 0``
alone did not replace the driving cell in OpenSTA, since ``err_i[0]`` kept
a slew of 0.028 ns and a delay of 0.004 ns under it, so the session skips
``set_driving_cell`` while the constraints are read. The session also takes
``core_clk`` as its reference clock, because a clock generated inside the
block reaches no pin of a model. Before that change the ``ref_a`` insertion
of the func_a model was 0.178 ns, the switch's own registers alone, and it
is 2.290 ns after it. Each model was read back alone in a fresh session and
gave 168 arc sets in each functional mode and 26 in shift. The models use
the platform's cell Liberty, as sign-off does. Their arcs against flat
timing of run s13 at the slow corner are listed below, flat timing being
shown with the 5% derates of sign-off and without them, as the models are
written.

.. table:: Model arcs against flat timing in ns, func_a, slow corner, run s13

   =========================  =========  ==============  =================
   Arc                        Model      Flat, derated   Flat, not derated
   =========================  =========  ==============  =================
   ``err_*`` setup            0.615      0.766           0.615
   ``err_*`` hold             0.388      0.496           0.388
   ``corr_*`` clock to out    3.484      3.577           3.407
   ``ring_in_*`` setup        2.696      2.903           2.696
   ``ring_in_*`` hold         0.477      0.530           0.477
   ``ring_out_*`` clock to    2.028      2.043           1.946
   out
   ``ref_a`` insertion        2.290      2.404           2.290
   =========================  =========  ==============  =================

The func_b models give the same port arcs and a ``ref_b`` insertion of
2.282 ns at slow and 1.029 ns at fast. The shift models give ``scan_in``
setup and hold of 0.383 and 0.702 ns and an insertion of 1.983 ns at slow.
Every input arc and every insertion equals flat timing without derates.
The clock-to-output arcs read 77 to 84 ps over it at slow and 33 to 35 ps
at fast, with the offset already at the smallest load of the table. Its
cause was not found, and the arcs are pessimistic by that amount. Later
note: the cause was found for release 1.1. The model counted the 20 fF
output load twice, and read at 20 fF plus the pin capacitance the offset
is 91 to 101 ps (integration notes, section 6.2).

4.2 SDC views
-------------

The three SDC views source nothing. The ring and tester budgets use
``-reference_pin`` on the register that ``at_mean_arrival`` picks with all
three corners loaded, ``u_ring_client.lookahead[3]_reg/CLK`` for
``ring_clk`` and ``u_settings_fifo.g_row[0].word[11]_reg/CLK`` for
``ref_a`` in shift. STA of ``final.v`` with each corner's SPEF under each
view gave the worst setup and hold of sign-off in every mode, as below.

.. table:: Worst slack in ns under the SDC views against sign-off, run s13

   =========  ===============  ===============  ===============  ===============
   Mode       Setup, view      Setup, sign-off  Hold, view       Hold, sign-off
   =========  ===============  ===============  ===============  ===============
   func_a     +0.2483          +0.2483          +0.0742          +0.0742
   func_b     +2.8363          +2.8363          +0.0742          +0.0742
   shift      +26.7296         +26.7296         +0.0801          +0.0801
   =========  ===============  ===============  ===============  ===============

At single corners the shift view's setup differs by 4.7 ps at typical and
25.3 ps at fast, where a scan port path is the worst. Sign-off times each
corner alone and picks another register nearest the mean at each, and no
single register follows all three within 2 ps. The comparison therefore
holds each mode's worst figures to 2 ps and lists single corners as notes.
It was seen to fail on a shift view whose ``scan_in`` budget was raised
from 10.0 to 11.0 ns, with a difference of -1000.0 ps.

4.3 Abstract
------------

The abstract check read::

   abstract build/flow/final.lef: 2004.96 x 1345.68 um, 126 signal pins, supplies VDD VSS on TopMetal1, obstructions on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
   abstract: PASS

It was seen to fail on a LEF with a changed size, ``ring_clk`` moved to
the west edge and the Metal4 obstruction removed, with three FAIL lines.

5. Release run rel1
===================

Run rel1 is ``make release THREADS=8`` in a clean clone of commit b46af5a,
release 1.0, with an empty build folder and an empty home. It took about
90 minutes, the first twelve of them beside a CI run. Every stage printed
the figures of runs s11 and s12, and the routed picture and congestion map
are byte for byte those of s11. The sign-off at the release bars ended as
follows::

   PASS  mutants      2 of 2 items passed, 401 s
           note: survivor 10 (all): rtl/blc_sram_512x64.sv:19: u_core.u_avg1.enable stuck at 1 ...
   PASS  drc          3 of 3 items passed, 606 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS blc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the run's figures with runs/signoff.csv of run
s13 and found all 18 equal. The mutants were counted by the design's own
bench alone, 29 of 30 and 20 of 20. The project's clock script passed 16
of 16 items, the clock-switch, four-state and scan shift checks passed,
and the SDC views gave every mode's worst slacks to 0.0 ps. The main
figures of the release are below, and runs/rel1_reports.txt holds the
views, crossing and size reports.

.. table:: Figures of release run rel1

   ===================================  ==========================
   Figure                               rel1
   ===================================  ==========================
   Setup, slow, func_a / func_b         +0.248 / +2.836 ns
   Setup, slow, shift                   +26.730 ns
   Hold, slow / typical / fast          +0.141 / +0.125 / +0.074 ns
   Die area                             2,698,030 um2
   Cell area                            663,744 um2
   Power, workload_a                    31.69 mW
   IR drop                              0.046%
   Clock-pin slew, typical              104.6 ps
   core_clk insertion A / B             2.376 / 2.368 ns
   Mutants, all / control               29 of 30 / 20 of 20
   Lines / branches                     98.8% / 98.0%
   ===================================  ==========================


6. Open
=======

The items below are known and not closed.

* Mutant survivor 10, AVG1's enable held at one, reaches no port
  (section 1.4). signoff's set-aside analysis of reads that no output uses
  did not decide it.
* The ``mode_switch`` test-mode step relies on the block keeping its state
  when ``test_mode`` rises and falls without a reset, which the interface
  specification does not state.
* The flow times and repairs with the kit's cell Liberty, revision 0.1.4,
  and sign-off with the platform's, revision 0.1.3. On the final database
  shift setup at slow read 26.674 ns with the kit's files and 26.730 ns
  with the platform's, and hold 0.244 against 0.280 ns. The views use the
  platform's files. The flow was not moved to them, since that changes
  every repair.
* The clock-to-output arcs of the timing models read 77 to 84 ps over flat
  timing at slow. Their cause was not found here; see the later note in
  section 4.1.
* At single corners the shift SDC view's setup differs from sign-off's by
  4.7 ps (typical) and 25.3 ps (fast), as section 4.2 explains.
* The cause of RSZ-0074 on a kept SRAM-pin wire is not known, and the flow
  avoids it. The detailed router's DRT-0206 stop was not seen again, and
  its cause is not known.
* signoff's own notes leave out the kit's extra DRC rules and density at a
  release of over 10,000 cells, the inside of the SRAMs in DRC and LVS, and
  one of 12,512 compare points of the rtl check, which rests on random
  cycles. signoff lists no release fault for this design.
* The views rules of ``make`` rebuild on file dates, not on content
  stamps as the stages do. A clean clone builds them in full.
