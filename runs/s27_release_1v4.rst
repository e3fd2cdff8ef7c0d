..
   ============================================================================
   s27_release_1v4.rst  Release 1.4: runs d27a to s28
   ============================================================================

Release 1.4: runs d27a to s28
=============================

1. Runs
=======

Release 1.4 mends six faults of release 1.3 (specification, section 17.1)
and lays the block out again from synthesis. The runs below built the
layout of each state of the RTL, and each stopped run was stopped by hand
once a test had found a fault in the RTL that it built. Run s27 is ``make
signoff THREADS=8`` on the first complete build and failed two items.
Run s28 is the build that mends them, and its sign-off is release 1.4's
record.

.. table:: Release 1.4 runs

   =====  ========  ===================================================  ===============  ============  ==================
   Run    Commit    Change                                               Stopped at       func_a setup  Verdict
   =====  ========  ===================================================  ===============  ============  ==================
   d27a   191689c   first 1.4 RTL, full build                            detailed route   +0.010 ns     stopped by hand
   d27b   e9cf505   status copy without reset, reader epoch bound        detailed route   -             stopped by hand
   d27c   7a0b471   realign requests name their epoch, two-entry start   synthesis        -             stopped by hand
   b27    47735f9   ``signoff run --only lock,design,bench,coverage,     function         -             PARTIAL, 5 passed
                    mutants``
   s27    47735f9   ``make signoff``, full build                         sign-off         +0.311 ns     FAIL, 27 passed
   s28    9392ee9   outline frozen, early clock leaves split by place    sign-off         +0.321 ns     PASS, 29 passed
   =====  ========  ===================================================  ===============  ============  ==================

Run d27a's setup figure is the repair's last line at global route. Runs
d27b and d27c were stopped before any stage whose figure was read.

2. What stopped the early runs
==============================

Run d27a was stopped when the structural check of the ``ring_clk`` domain
(``make ring-reset-test``) named one register on the first 1.4 RTL,
``u_status_sync.ring_status``, which copied ``u_status_sync.held`` while
``rst_n`` could clear it asynchronously. The held word lost its reset, and
no transfer starts during a core reset (commit bebaa21).

Run d27b was stopped when a measurement bench of switches found turns
answered in part after a switch, 1 of 2, 1 of 4, 2 of 5 and 1 of 8 bins.
The egress, still aligned on the old epoch, drained the queue at the
switch's restart and lost alignment, and its request then ended the epoch
of the switch's own restart. A turn could also start on entry 0 alone and
lose its second bin. The requests now name their epoch, and a turn starts
only with a second entry in the queue (commit 7a0b471). Over 960 switches
the same bench then gave no turn answered in part.

Run d27c was stopped when the latency test of bin_count_change found its
first 83-bin table live at T4::

   table 30: closed at turn 74, live 4 markers after its close (turn 78), stated at most 3

The last 241-bin table waited for a reader wrap that 83-bin turns reach
only at a restart, and table 30's backward pass waited for it. It now
swaps at once when the window that waits for it has another bin count
(commit 47735f9). Run b27 on that commit passed the lock, design, bench,
coverage and mutant checks, with 99.2% of lines, 98.6% of branches and 26
of 30 and 17 of 20 mutants caught.

3. Run s27
==========

Run s27 passed 27 checks and failed two::

   FAIL  clocks       28 of 32 items passed, 388 s
           fail slew/func_a/typ_1p20V_25C: 164.26 ps (at most 150), u_egress_fifo.read_pointer[1]_reg/CLK; 5 of 3661 pins over
   FAIL  goals        5 of 6 items passed, 0 s
           fail die_area_um2: 2.7134e+06 (at most 2.7e+06)
   SIGNOFF FAIL blc (not signed off): 27 passed; failed: clocks, goals

The floorplan sized the core from the synthesized cell area at 52%
utilization, and release 1.4's cells raised it from release 1.3's 559,962
um2 to 567,314 um2 with scan flip-flops. The die grew from 2,005.0 by
1,345.7 um to 2,010.7 by 1,349.5 um. The outline is now frozen at release
1.3's core of 4,135 sites by 350 rows, which starts at 52.3%.

The five clock pins over the slew limit hung on one delay buffer of the
tree stage's early leaves, a ``sg13g2_buf_4`` placed at the centroid of
five registers between x = 529 and x = 1,237 um. The early registers of a
net are now split into groups of one cluster diameter, 100 um, each with a
buffer of its own.

The rest of run s27 is listed below beside release 1.3's record.

.. table:: Run s27 against release 1.3's record run s26

   ==================================  ===============  ===============
   Figure                              s26 (1.3)        s27
   ==================================  ===============  ===============
   func_a setup, slow                  +0.292 ns        +0.311 ns
   func_b setup, slow                  +2.880 ns        +2.899 ns
   Hold, slow / fast, ns               +0.019 / +0.043  +0.074 / +0.047
   capture setup, slow                 +24.967 ns       +23.714 ns
   Synthesized cells                   36,960           38,015
   Cell area                           630,192 um2      637,979 um2
   Power, workload_a                   24.42 mW         22.58 mW
   IR drop                             0.032%           0.029%
   Mutants, all / control              90.0% / 95.0%    86.7% / 85.0%
   Clock-pin slew, typical             137.5 ps         164.3 ps
   ==================================  ===============  ===============

Release 1.4's clock measurement reads the slow-corner parasitics. On run
s27's database it gave 2.490 ns of ``core_clk`` insertion in func_a and
2.458 ns in func_b, with 0.502 ns of skew, and 0.148 ns of ``bin_clk``
skew over the 67 west port registers. The workload_a run of release 1.4's
bench differs from release 1.3's, so the power figures compare two
workloads. The SDC views read setup within 6.7 ps of sign-off at every
corner, against 16.3 ps in run s26, since the reference registers are now
timed one corner a session.

4. Run s28
==========

Run s28 built commit 9392ee9 from synthesis on eight threads and ran the
steps of ``make signoff`` on it by hand. ``signoff run --record`` started
once the final stage had written its database, beside the views stage, and
the clock measurement, the own checks and the view check followed once the
views were written. Each step passed::

   SIGNOFF PASS blc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   func_a core_clk insertion           2.561  <= 2.7         pass
   func_a core_clk skew                0.519  <= 0.6         pass
   floorplan utilization               0.523  0.52 +- 0.01   pass
   views sdc: PASS

The frozen outline is denser, so routing ended func_a at -0.549 ns, where
run s27 had +0.029 ns. The ECO's two func_a rounds took it to +0.321 ns, and
the useful-skew stage found nothing to gain.

.. table:: Run s27 and run s28

   ==================================  ===============  ===============
   Figure                              s27              s28
   ==================================  ===============  ===============
   Die area                            2,713,386 um2    2,698,035 um2
   Starting utilization                52.0%            52.3%
   func_a setup, routed / final        +0.029 / +0.311  -0.549 / +0.321
   Hold, slow / fast, ns               +0.074 / +0.047  +0.140 / +0.051
   Clock-pin slew, typical             164.3 ps         78.1 ps
   core_clk insertion, func_a          2.490 ns         2.561 ns
   core_clk skew                       0.502 ns         0.519 ns
   Early-leaf delay buffers            not counted      80
   Power, workload_a                   22.58 mW         22.70 mW
   ==================================  ===============  ===============

No release run of run s28's commit has been made, so no clean clone has
reproduced it. The capture mode at the ``ref_a`` operating period misses by
1.833 ns on run s28's database (``make capture-trees``) and stays signed off
at 25 MHz only. One read register of SCR0 stands 51.0 um from its pin,
where release 1.3 had 25.2 um at most, and none is buffered.
