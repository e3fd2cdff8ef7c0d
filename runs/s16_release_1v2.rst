..
   ============================================================================
   s16_release_1v2.rst  Release 1.2 power runs, first sign-off run
   ============================================================================

Release 1.2 power runs
======================

1. Runs
=======

Release 1.2 implements release 1.1's function again at lower power
(specification, section 15). The runs below weighed the measures on the
clock-tree database, with the flow's power estimate (``make power-report``)
and the clock measurement on placement wires, and then ran the flow to
sign-off once. Insertion and skew are core_clk's in func_a.

.. table:: Release 1.2 runs

   =====  ========  ===============================================  ==========  ========  ==========
   Run    Commit    Change                                           Insertion   Skew      Power
   =====  ========  ===============================================  ==========  ========  ==========
   p1     4263deb   release 1.1's routed database, flow estimate     routed      routed    32.12 mW
   c1     4263deb   builder with buf_2, buf_4 and buf_8 (1.0 place)  2.658 ns    0.466 ns  -
   c2     4263deb   every level sized to the slew target, buf_2 up   3.488 ns    0.827 ns  -
   c3     4263deb   leaves buf_4 up, branches buf_8 up               2.669 ns    0.390 ns  -
   c4     4263deb   leaves buf_2 up, branches kept                   2.698 ns    0.508 ns  -
   c5     4263deb   c3 without dummy loads, slew target 0.16 ns      2.664 ns    0.395 ns  -
   c6     8f64d63   c5 on the folded RTL and sign-off's Liberty      2.781 ns    0.461 ns  -
   c7     8f64d63   levels above the first keep the builder's size   2.687 ns    0.480 ns  -
   c8     8f64d63   leaves sized alone                               2.720 ns    0.518 ns  -
   c9     155fcf8   c7 with the RTL measures                         3.075 ns    1.042 ns  23.94 mW
   c10    155fcf8   gate clock pins moved up their trees             2.868 ns    0.836 ns  -
   c11    155fcf8   gates on a tree of their own                     2.791 ns    0.823 ns  -
   c12    155fcf8   SRAM taps on common leaves, early leaves         2.750 ns    0.544 ns  -
   c13    155fcf8   pass gates two trunk stages before the last      2.704 ns    0.525 ns  -
   c14    155fcf8   arrivals read with the built tree                2.704 ns    0.513 ns  -
   c15    d73693d   SRAM taps on the leaf itself                     2.704 ns    0.397 ns  -
   s16    02f0b79   make signoff                                     see 2       see 2     24.464 mW
   =====  ========  ===============================================  ==========  ========  ==========

Runs c1 to c5 ran on release 1.0's placement, the rest on the folded
RTL's. Run c2 shows why branches keep buf_8 at least, and run c9 why the
clock gates of the RTL measures needed their own tree. Power at default
activity fell from 12.8 mW to 5.94 mW in the clock group between release
1.0's tree and run c5.

2. Run s16
==========

Run s16 is ``make signoff THREADS=8`` at commit 02f0b79 from a build
folder that held the tree of run c15's settings. It ended SIGNOFF FAIL
with 24 checks passed and power, ir, clocks, electrical and goals failed.
The signoff lines are listed below.

.. code-block:: text

   ERROR power  error run: power.workload is plusargs, or one of the bench's runs: test=workload_a,seed=1, ...
   FAIL  electrical  capacitance/func_a/slow_1p08V_125C: 1 pins over; worst u_core.u_scr0.u_macro/A_DOUT[34] 69.94 fF (at most 64)
   FAIL  clocks  slew/func_a/typ_1p20V_25C: 164.84 ps (at most 150), u_egress.answer_i[13]_reg/CLK; 5 of 3635 pins over
   FAIL  clocks  port_skew/shift/slow_1p08V_125C/ref_a: 1.3201 ns (at most 1.2), u_clock_switch.u_reset_a.released_reg/CLK at 0.1948, mean 1.515
   FAIL  goals  setup_slack_ns: 0.14256 (at least 0.245)
   figures: synth_cells=36654 cell_area_um2=6.281e+05 setup_slack_ns=0.14256 hold_slack_ns=0.036551

Slack, hold, DRC, LVS, routing, antenna, gatesim, equivalence, rtl,
crossings, bench, coverage and mutants passed. The own checks passed
(clock switch 16 of 16 seeds, four-state, scan shift of every chain) and
so did the SDC views. With the workload named as ``test=workload_a,seed=1``,
``signoff run --only power,ir`` on s16's routed database read power_mw
24.464 mW against the goal of 27.3 mW and release 1.1's 32.18 mW, and the
IR check passed. Run s16's rows were not kept in runs/signoff.csv.

The causes found and the fixes of commit 52a79b3 are listed below. None of
them has run to GDS.

.. list-table:: Run s16 failures
   :header-rows: 1
   :widths: 28 44 28

   * - Failure
     - Cause
     - Fix
   * - power and ir could not run
     - power.workload named plusargs with a space
     - the run's name, test=workload_a,seed=1
   * - clock-pin slew 165 ps at typical
     - clock_delay_buffer_25 left at its branch buffer, 500 um from its registers
     - delay buffers placed at their loads
   * - shift port skew 1.32 ns on ref_a
     - a chain ended on the clock switch's reset register, clocked straight from ref_a
     - no chain ends on a clock switch register
   * - setup slack +0.143 ns, goal +0.245 ns
     - ingress pointer to window register path, its launch 0.19 ns later behind a delay buffer
     - routed repair aims at +0.30 ns
   * - A_DOUT[34] of SCR0 at 69.9 fF
     - not traced
     - open

3. Not checked, and open
========================

The fixes above are untested beyond placement, which CI runs. The SCR0
output load was not traced. The release run of release 1.2 has not run,
and runs/signoff.csv still holds release 1.0's and 1.1's rows. Survivors
16, 22 and 106 of the mutant draw on the release 1.2 RTL change no port
(a read gate held open, extra TBL1 reads, the read gate opening after
writes), and survivor 10 is now set aside by signoff's rule.
