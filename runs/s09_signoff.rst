..
   ==============================================================================
   s09_signoff.rst  The ECO crash of run s08 and runs s09 to s11
   ============================================================================

Runs r09 to s11: the global router's data in the ECO
====================================================

1. Run r09, the crash of run s08
--------------------------------

Run r09 repeated the crashed round of run s08, the third func_a ECO round,
on s08's database ``7_eco_2_func_a.odb`` and its extracted wires. Each trial
ran a copy of flow/eco.tcl with one change, at six to eight threads. The
session's first setup repair crashed at the same point in every trial that
left the global router without data, whatever else was changed.

.. table:: Trials of run r09

   =====  ===================================================  ===============================================
   Trial  Change to the ECO session                            Result
   =====  ===================================================  ===============================================
   a      none, with the resizer's setup debug output          signal 11 in getPinGridPositions, as in s08
   b      one global route before repair                       setup and hold repaired, RSZ-0074 in the
                                                               last repair_design
   c      a global route before each repair step               RSZ-0074 in the last repair_design
   d      ``global_route -start_incremental`` before repair,   RSZ-0074 in the last repair_design
          ``-end_incremental`` after legalization
   e      as c, with probes on the failing net                 RSZ-0074, net unchanged since the input
   f      parasitics source set to placement                   signal 11 in getPinGridPositions
   g1     every net's guides cleared                           signal 11 in getPinGridPositions
   g2     guides cleared and source set to placement           signal 11 in getPinGridPositions
   h1     as c, with wires of macro and port nets removed      setup, hold and slew repaired, routed with
          before repair                                        0 violations, 0 antenna nets
   h2     as h1 with one global route only                     setup, hold and slew repaired
   =====  ===================================================  ===============================================

Trial a showed that the resizer builds a tree of each routed net from the
global router's data when it weighs a move (``makeBufferedNet``), whichever
parasitics source is set and whether the nets have guides or not (f, g1,
g2). A session that only reads the database has no global route, so the
router's grid and net tables are empty, and the first such move reads
them::

   [DEBUG RSZ-repair_setup] hold10621/X load_delay = 0.475 intrinsic_delay = 0.522
   ...
   Signal 11 received
    2# grt::GlobalRouter::getPinGridPositions(odb::dbNet*)
    3# rsz::Resizer::makeBufferedNetGroute(sta::Pin const*, sta::Scene const*)
    5# rsz::Resizer::estimateSlewsAfterBufferRemoval(...)

The ECO rounds of runs s06 and s07 and the first two func_a rounds of s08
took the same moves on an empty router without a crash, and printed
RSZ-0075 (``makeBufferedNet failed``) instead. The crash depends on what
the empty tables hold, and the trials did not show why s08's third round
was the first to meet it.

With a global route before repair (b, c, d), setup repair passed from
-0.167 ns to +0.070 ns and hold repair from +0.042 ns to +0.050 ns, and the
last repair_design stopped on a net that no step had changed::

   probe net *average_write_data?\[44?\] wire 1 guides 2
     load_slew9956/A sg13g2_buf_1 580800 1103760 PLACED
     u_core.u_avg0.u_macro/A_DIN[44] RM_IHPSG13_1P_512x64_c2_bm_bist 10500 1143000 LOCKED
     _53697_/Y sg13g2_a22oi_1 574560 1099980 PLACED
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_53697_/Y' and net
     'u_core.average_write_data\[44\]' at grid (579600, 1105200): found route to 1 pins, expected 2

The net ends on an SRAM input, whose wire leaves the pin off the routing
grid. The ECO already removed the wires of every net on a macro pin or a
port after repair, since the detailed router cannot read such access back
(DRT-1010). Trial h1 removed them before repair, and the resizer then built
those nets' trees from the fresh global route. The round repaired setup,
hold and the SRAM limits, rerouted 1,905 nets with no violation and passed
the antenna check. Trial h2 showed that one global route was enough on this
database.

Commit 06fc993 takes trial h1 into flow/eco.tcl. Each repair step starts
with a global route of about 4 seconds, after the nets changed by the step
before have lost their wires, so that no step reads a wire or a route that
an earlier step made stale. The cause of the RSZ-0074 stop on a kept wire
to an SRAM pin was read from the log only, and the resizer's source was not
read.

2. Run s09
----------

Run s09 is ``make signoff THREADS=8`` in a fresh clone of commit 06fc993
with an empty build folder. It reached the GDS and ran the whole sign-off
in about 57 minutes. Its tree stage, global route and detailed route gave
the same figures as s08's (func_a setup -0.710 ns on the routed wires),
and the three ECO rounds then ran through::

   eco 1 shift: routed: setup 26.683 hold 0.019 ... after the last repair_design: setup 27.020 hold 0.051
     eco: 2215 nets to route again antenna round 1: 5 nets ... antenna round 2: 0 nets
   eco 2 func_a: routed: setup -0.299 hold -0.290 ... after the last repair_design: setup 0.034 hold 0.050
     eco: 2124 nets to route again antenna round 1: 4 nets ... antenna round 2: 0 nets
   eco 3 func_a: routed: setup -0.166 hold 0.048 ... after the last repair_design: setup 0.044 hold 0.050
     eco: 1909 nets to route again antenna round 1: 0 nets

No round needed the route of every signal net (DRT-0206 did not occur).
Each ECO global route listed 19 gcells of no capacity with one wire over
it in its congestion report, near the east mouth of the AVG channel, and
the detailed route after it ended with 0 violations each time. The later
reading of run s11's databases found them inside AVG1's footprint and in
round 1 alone, with rounds 2 and 3 repeating round 1's stored markers
(runs/s12_release.rst, section 1.3). The global
route of the routing stage had no overflow.

Sign-off ended SIGNOFF FAIL with 28 checks passed. The one failed item was
the pending row of the electrical check, under which nothing failed any
more::

   FAIL  electrical   28 of 29 items passed, 92 s
           fail pending/*: nothing fails under the pending row blc:electrical: remove the row

The fixes of commit 1e7d736 are measured by this run. The fanout of every
pin is at most 8 (worst ``_37885_/Y``), and no port meets logic without a
buffer. The row was removed, and ``signoff run`` on s09's build with the
pending list empty then ended SIGNOFF PASS (see section 3).

The table below compares s09 with s07, the run of record before it.

.. table:: Runs s07 and s09

   ======================================  ===============  ===============
   Figure                                  s07, d28ebba     s09, 06fc993
   ======================================  ===============  ===============
   Setup, slow, func_a / func_b            +0.275 / +2.863  +0.248 / +2.836
   Setup, slow, shift                      +26.744 ns       +26.730 ns
   Hold, slow / typical / fast, func       +0.128 / +0.104  +0.141 / +0.125
                                           / +0.073 ns      / +0.074 ns
   Hold, fast, shift                       +0.077 ns        +0.080 ns
   Clock fanout, worst pin                 16               8
   Ports without a buffer                  1 (``ref_b``)    0
   core_clk insertion, func_a / func_b     2.390 / 2.369    2.376 / 2.368
   core_clk skew, all sinks                0.483 ns         0.477 ns
   bin_clk skew, west registers            0.089 ns         0.091 ns
   Clock-pin slew, typical                 102.4 ps         104.6 ps
   Static IR drop, worst rail              0.060%           0.046%
   Power, typical, workload_a              31.72 mW         31.83 mW
   Cell area                               662,256 um2      663,744 um2
   Final utilization                       55.9%            55.9%
   Gcells over 80%, final map              3,561            3,572
   Time of make signoff                    82 min           57 min
   ======================================  ===============  ===============

The clock figures are the project's script on the final database's
extracted wires. The clock-switch run passed 16 of 16 seeds, the four-state
run passed, and the scan shift simulation passed 13 of 13 checks over
eight chains of 3,577 flip-flops. DRC had 0 markers, LVS matched, 0 of
47,855 signal nets were open and 0 nets broke an antenna rule.

3. Sign-off with the pending list empty
---------------------------------------

With the electrical row removed, ``signoff run signoff/blc.toml -j 8`` on
the build of run s09, with an output folder of its own, ended::

   SIGNOFF PASS blc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The checks that had nothing to judge are the frozen and rebuilt views,
which the configuration does not list, the levels check, which applies to
hardened blocks only, and the fault list, which is empty. The notes of the
run still stand as limits of what was checked. The rtl check rests 1 of
12,512 compare points (``u_core.u_forward_pass.remainder[6]``) on 20,000
random cycles rather than a proof. The equivalence and rtl checks compare
with ``scan_en`` and ``test_mode`` at 0, and leave the scan outputs to the
project's scan shift simulation. DRC ran the kit's main deck, without its
extra rules and density, and treats the SRAMs as black boxes.

4. Run s10
----------

Run s10 is ``make signoff THREADS=8`` in a fresh clone of commit d44a3ea,
which differs from 06fc993 only in the empty pending list and in records.
It took about 60 minutes and ended::

   SIGNOFF PASS blc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its runs/signoff.csv equals s09's, and the project's clock script, the
clock-switch run, the four-state run and the scan shift simulation gave
s09's figures and verdicts again. The flow therefore repeats exactly at
eight threads from a clean checkout.

5. Run s11
----------

Run s11 is ``make signoff THREADS=8`` in a fresh clone of commit f6baf7d,
which adds the shift-mode tail of every bench run (section 6) to s10's
commit. It took about 60 minutes and ended::

   SIGNOFF PASS blc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its runs/signoff.csv differs from s10's only in the power, 31.69 mW against
31.83 mW, since the workload run now ends with 64 cycles of shift mode.
Branch coverage rose from 97.4% to 98.0% (337 of 344), line coverage stayed
at 98.8%, and mutants stayed at 28 of 30 and 20 of 20. The clock figures,
the clock-switch run, the four-state run and the scan shift simulation
repeated s09's. The routed picture and the congestion map in runs/ are
s11's, and the path excerpts are s09's, whose slacks s11 repeated.

6. Open
-------

The following items were not settled by runs r09 to s11.

* The cause of the RSZ-0074 stop on a kept wire to an SRAM pin was read
  from the log only. The flow removes such wires before repair, which
  avoids it, and the resizer's source was not read.
* The cause of the detailed router's DRT-0206 stop (run s05) is still not
  known beyond run r08's probes. The fallback that routes every signal net
  again was not taken in s09.
* Each ECO global route reported 19 gcells of no capacity with one wire
  over them. The detailed routes after them ended clean, and the cause was
  not examined.
* The two mutant survivors of run b01 stand, and the mutants check passes
  its bars with them. The first holds AVG1's enable at one, which adds
  reads of the macro in idle cycles whose data no unit takes, so it shows
  only at the macro's pins, which the bench does not reach. signoff's
  analysis that sets such mutants aside did not decide it. The second
  breaks the test-mode input of the clock multiplexer of the ``ref_b``
  synchronizer, which acts only while ``test_mode`` is high, when every
  functional output is held at zero. It would show in the scan shift
  simulation of the netlist, not in the RTL bench. A later bench step in
  test mode catches it (runs/s12_release.rst, section 1.4).
* Commit c91f06e ends every bench run with 64 cycles of shift mode, in
  which every functional output must stay at zero (specification, section
  10). It catches neither survivor. It was seen to fail on RTL copies with
  the test-mode gate taken off ``ring_out_frame`` and with ``corr_i``
  forced high in test mode. ``signoff run --only bench,gatesim,power`` on
  s09's build with it passed, and the power figure became 31.69 mW, since
  the workload run now ends in shift mode.
