..
   ============================================================================
   s33_release_1v6.rst  Release 1.6: runs d33 to s34
   ============================================================================

Release 1.6: runs d33 to s34
============================

1. Runs
=======

Release 1.6 mends one fault of release 1.5 (specification, section 19) and
lays the block out again from synthesis on release 1.5's flow,
constraints and outline. The runs below built the layout of each state of
the RTL and the flow. Run s34 is ``make signoff THREADS=8`` in a clean
clone of commit 84c41e1, and its sign-off is release 1.6's record.

.. table:: Release 1.6 runs

   =====  ========  ===================================================  ===============  ============  ==================
   Run    Commit    Change                                               Stopped at       func_a setup  Verdict
   =====  ========  ===================================================  ===============  ============  ==================
   d33    1c3a632   first mend, ``make signoff`` in a clean clone        detailed route   -             stopped by hand
   b33    307d161   double-reset steps merged, second mend, function     function         -             PARTIAL, 4 passed
                    checks
   ci33   307d161   ``.ci/run`` in a clean clone, empty HOME             CI               -             passed
   s33    307d161   ``make signoff`` in a clean clone                    own checks       +0.313 ns     PASS, 28 passed,
                                                                                                        clock skew failed
   c33    14db949   close stage with early clock sinks, on a copy of     close            -             stopped by hand
                    s33's build
   c33b   84c41e1   the same with arrivals read after a timing update    own checks       +0.313 ns     PASS, 28 passed
   s34    84c41e1   ``make signoff`` in a clean clone                    own checks       +0.313 ns     PASS, 28 passed
   =====  ========  ===================================================  ===============  ============  ==================

The setup figures are sign-off's. Run b33 ran in the integration worktree
with the pending list emptied as committed in 307d161.

2. Mend and bench
=================

Run d33 built the first mend, in which the queue turned the resend mark of
each row into a drop flag in its renumbering cycle. It was stopped in
detailed routing when the new double-reset steps of reset_core failed on
that RTL at a gap of 470 ns between the first rise of ``rst_n`` and the
second fall::

   ERROR 690820.377 ns  turn 346: expected a muted turn, 68 of 68 bins answered (table -3)

On the ring edge at which the ring client's copy of ``rst_n`` is first seen
set, the client is still sending and may push, and the queue renumbers on
the same edge. A push into a row took priority over the mark, so the
resent CONTROL pushed on that edge kept a clear drop flag and opened a
window one marker early. A probe of the bench outside the repository found
second falls from 450 to 495 ns failing and every gap from 380 to 445 ns
and from 500 to 800 ns passing. A push in the renumbering cycle now sets
its row's drop flag from its own mark (commit d190f6d). Run b33 passed the
bench, coverage and mutant checks with the eight double-reset cases.

The double-reset steps fail on release 1.5's RTL at every gap from 470 ns
on, and pass at 420 ns, where no CONTROL is kept::

   ERROR 667169.977 ns  turn 326: 0 of 68 bins answered, expected 68 from table 110
   ERROR 666457.100 ns  ring: read of 010 gave 0004, expected 0001 under mask feff

The signoff mutant draw of release 1.6 places one mutant on the new logic,
``u_settings_fifo.read_dropped`` stuck at 0 (mutant 29). On the mended RTL
it survived release 1.5's bench, and reset_core now catches it. Six hand-made mutants of the
mend were run on the bench of 307d161 (``signoff run --only bench``) and
are listed below.

.. table:: Hand-made mutants of the mend

   ==============================================  ===================================================
   Mutant                                          Result
   ==============================================  ===================================================
   Push in the renumbering cycle not dropped       caught by reset_core, turn 346
   (the first mend)
   Ring writes marked instead of resend entries    caught by reset_core, a GAIN write lost (turn 231)
   Every entry marked                              caught by reset_core, turn 231
   Drop flag not cleared by a push                 caught by min_n, reset_core and bin_count_change
   Drop flag ignored by the core                   caught by reset_core, turn 326
   Resend CONTROL counted only when the next row   survives
   is not dropped
   ==============================================  ===================================================

The survivor reads the drop flag of the row behind the resent CONTROL one
cycle after it is applied. That row is free, and the bench never finds its
flag set at that moment.

3. Runs s33, c33 and c33b
=========================

Run s33 built commit 307d161 from an empty folder on eight threads. It
placed func_a at +0.157 ns, routed it at +0.036 ns, and the ECO took it to
+0.313 ns. Its sign-off ended SIGNOFF PASS with 28 checks passed, and its
own checks and view checks passed, but the clock measurement failed::

   func_a core_clk skew                0.608  <= 0.6         FAIL  earliest u_core.u_backward_pass.lowpass[6]_reg/CLK
   func_b core_clk skew                0.608  <= 0.6         FAIL  earliest u_core.u_backward_pass.lowpass[6]_reg/CLK

Three registers of the backward pass's gated datapath tree, under one
shallow leaf of that tree, were reached 1.860 to 1.887 ns after the
reference pin, against 2.468 ns for the latest SRAM read register. The next
register was at 1.976 ns. The ECO does not touch the tree, and the
useful-skew stage only delays registers that end failing setup paths. The
close stage now also gives each ``core_clk`` register that is more than
0.55 ns ahead of the latest sink a leaf buffer, while its output paths keep
0.30 ns and its hold paths 0.15 ns (commit 14db949). The three registers
had 0.251 ns or more of hold room at D and SCD in every mode.

Run c33 ran that stage on a copy of run s33's build. It read each arrival
before the timing update of its buffer, so it gave each register two
buffers where one was enough, and it was stopped by hand. Commit 84c41e1
updates timing before the read. Run c33b then gave each register one
buffer::

   close: latest core_clk sink 2.468, floor 1.918
   close: u_core.u_backward_pass.lowpass[6]_reg    buffer 1 early 1.982 output 1.000 hold 0.229
   close: 3 early registers, 3 leaf buffers in all

Its sign-off ended SIGNOFF PASS with 28 checks passed, and its clock
measurement, own checks and view checks passed. The buffers moved func_a
setup from +0.31315 ns to +0.31328 ns, hold from +0.046097 ns to
+0.046099 ns, and the cell area by 27 um2::

   SIGNOFF PASS blc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   func_a core_clk skew                0.492  <= 0.6         pass  earliest u_core.u_gain.read_done_reg/CLK
   views sdc: PASS

4. Run s34
==========

Run s34 is ``make signoff THREADS=8`` of commit 84c41e1 in a clean clone
from an empty folder, on seven cores beside run c33b and CI. It took 123
minutes to the end of its checks. Every stage repeated run s33 up to the
ECO and run c33b from the close stage on. Its 251 stage reports equal
theirs apart from the date lines of the parasitics files, its layout
picture is the same file, and its runs/signoff.csv is identical to run
c33b's::

   SIGNOFF PASS blc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   func_a core_clk insertion           2.468  <= 2.7         pass  u_core.u_avg0.read_data[49]_reg/CLK
   func_a core_clk skew                0.492  <= 0.6         pass  earliest u_core.u_gain.read_done_reg/CLK
   floorplan utilization               0.524  0.52 +- 0.01   pass
   views sdc: PASS

The clone lies outside the project's tree, where the locked files that the
lock check compares cannot be reached, so it had nothing to compare.
``signoff lock`` was run on the release commit, 6db70df, in the project's
tree::

   pass files: 0 of 3 locked files are missing or changed
   pass pending: 0 pending rows are not on the locked list
   LOCK PASS

CI (``.ci/run`` in a clean clone with an empty HOME) passed at commit
84c41e1 in about eight minutes, beside run s34.

5. Figures
==========

The figures of release 1.6's record beside release 1.5's are listed below.

.. table:: Run s34 against release 1.5's record run s31

   ==================================  ===============  ===============
   Figure                              s31 (1.5)        s34 (1.6)
   ==================================  ===============  ===============
   Synthesized cells                   38,125           38,112
   Starting / final utilization        52.4% / 55.2%    52.4% / 55.1%
   Cell area                           645,413 um2      642,599 um2
   func_a setup, routed / final        -0.026 / +0.290  +0.036 / +0.313
   func_b setup, slow                  +2.878 ns        +2.901 ns
   Hold, slow / fast, ns               +0.068 / +0.048  +0.052 / +0.046
   capture setup, slow                 +23.955 ns       +24.650 ns
   Power, workload_a                   23.04 mW         22.62 mW
   IR drop                             0.042%           0.040%
   Clock-pin slew, typical             84.3 ps          116.0 ps
   core_clk insertion, func_a          2.489 ns         2.468 ns
   core_clk skew                       0.482 ns         0.492 ns
   bin_clk west skew                   0.148 ns         0.084 ns
   Gray bus least slack                6.148 ns         6.736 ns
   Read registers from their pins      13.1 to 25.2 um  13.1 to 63.1 um
   Capture at 8.695 ns                 misses 2.511 ns  misses 1.753 ns
   Coverage, lines / branches          99.5% / 99.0%    99.5% / 99.0%
   Mutants, all / control              86.7% / 85.0%    86.7% / 85.0%
   ==================================  ===============  ===============

The clock-pin slew is worst at u_gain's read register, behind the read
gate of its wrapper, where release 1.5's was 84.3 ps. It stays within the
limit of 150 ps, and no cause was sought.

6. Not checked
==============

The following failed, was left out or is not checked.

* No release run of release 1.6 has been made.
* The flow has no guard against a clock tree leaf placed far from its
  sinks. The close stage now raises registers that the tree reaches too
  early, but it does not move or split a leaf.
* The survivor of the hand-made mutants above, and the cases that the
  specification, section 19.3, lists as not covered.
* One SCR0 read register stands 63.1 um from its pin, unbuffered, against
  25.2 um in release 1.5 (``make read-registers``). No cause was sought.
* The worst clock-pin slew at the typical corner rose from 84.3 ps to
  116.0 ps, at u_gain's read register. No cause was sought.
* The early-sink step of the close stage has acted on one build only, and
  only on registers with wide output and hold room. Its effect on a
  register with little room is not tried.
