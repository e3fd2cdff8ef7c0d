..
   ============================================================================
   s29_release_1v5.rst  Release 1.5: runs d29a to s32
   ============================================================================

Release 1.5: runs d29a to s32
=============================

1. Runs
=======

Release 1.5 changes three rules of release 1.4 (specification, section 18)
and lays the block out again from synthesis on release 1.4's flow,
constraints and outline. The runs below built the layout of each state of
the RTL. Run s30 is ``make signoff THREADS=8`` in a clean clone of commit
a763a52 and failed one item of its sign-off. Run s31 signed off the same
build after that item was corrected, and its sign-off is release 1.5's
record.

.. table:: Release 1.5 runs

   =====  ========  ===================================================  ===============  ============  ==================
   Run    Commit    Change                                               Stopped at       func_a setup  Verdict
   =====  ========  ===================================================  ===============  ============  ==================
   d29a   c6cae74   first 1.5 RTL, flow to placement                     placement        -0.323 ns     stopped by hand
   d29b   73c374c   drop one cycle after the close, full build and a     sign-off         +0.322 ns     FAIL, 21 passed
                    ``signoff run`` on the earlier bench
   b29    614cc49   tests of the three faults merged,                    function         -             PARTIAL, 4 passed
                    ``signoff run --only lock,design,bench,coverage,
                    mutants``
   s29    ceceb46   ``make signoff`` in a clean clone, kept GAIN writes  views            +0.301 ns     stopped by hand
   b30    cc65fa8   settings queue kept through a core reset,            function         -             PARTIAL, 4 passed
                    function checks
   s30    a763a52   ``make signoff`` in a clean clone                    sign-off         +0.290 ns     FAIL, 27 passed
   s31    1045c8d   ``make signoff`` in s30's clone, crossing entry      sign-off         +0.290 ns     PASS, 28 passed
                    corrected, no stage rebuilt
   s32    1045c8d   ``make signoff`` in a second clean clone             sign-off         +0.290 ns     PASS, 28 passed
   =====  ========  ===================================================  ===============  ============  ==================

The setup figures of runs d29a, d29b and s29 are the flow's own, at
placement for d29a and at the closing stage for d29b and s29. Runs b29 and
b30 ran in the integration worktree, b30 with the pending list emptied as
committed in 79de08e.

2. What the early runs found
============================

Run d29a placed the first 1.5 RTL and missed func_a setup by 0.323 ns on a
path from the ingress queue's read pointer through the marker, the close
and the drop into the backward pass start::

   Startpoint: u_ingress_fifo.read_pointer[3]_reg
   Endpoint: u_core.u_backward_pass.scratch_address[8]_reg
                                    -0.323   slack (VIOLATED)

The drop of the old count's windows is now a register set at the close,
and no pass starts in its cycle (commit 73c374c). Run d29b placed that RTL
at +0.212 ns, where release 1.4 placed at +0.240 ns, and its ECO took
func_a from -0.585 ns after routing to +0.300 ns.

Run d29b's ``signoff run`` was made on the probe worktree, whose bench was
still release 1.4's, so its bench, coverage, mutant and gate simulation
checks failed on the bin_count_change run that the new rule changes, and
its rtl check compared the layout of 73c374c with later RTL. Three of its
failures concern the layout itself::

   fail slew/func_a/slow_1p08V_125C: 1 pins over; worst u_core.u_scr0.u_macro/A_DIN[36] 0.5963 ns (at most 0.5952)
   fail slew/func_a/typ_1p20V_25C: 186.42 ps (at most 150), u_egress.output_i[12]_reg/CLK; 8 of 3913 pins over
   fail cell_area_um2: 6.637e+05, recorded as 6.3739e+05 (within 1.27e+04)

The clock slew came from two leaf buffers of the ``bin_clk`` tree that the
tree builder placed 805 um and 833 um from their four and five registers at
the west edge. The builds of s29 and s30 have no leaf farther than 341 um
from its sinks, and the flow has no guard against such a leaf (section 5).
The cell area rose with the kept GAIN writes of the ring client, 450
flip-flops against 199, from 18,102 um2 to 39,153 um2 of the ring client.

Run b29 passed the function checks on the merged tests, after one RTL
mend: a reset whose resend carried eight kept GAIN writes left seven of
them kept for good, and GAIN writes 14 us later were refused (commit
100e581). CI on run s29's commit then failed the floorplan check::

   utilization 0.533 at floorplan, 0.548 placed
   FAIL floorplan utilization 0.533, target 0.52

Run s29 was stopped by hand in the views stage, at +0.301 ns. The kept GAIN
writes gave way to a settings queue that keeps its entries through a core
reset, with a row base and no storage of its own (commit 86b3b2d), and the
starting utilization fell to 0.524. Run b30 passed the function checks on
that RTL with the same survivors as release 1.4.

3. Run s30
==========

Run s30 built commit a763a52 from an empty folder on eight threads in 112
minutes, on cores of its own beside CI and function runs. Routing ended
func_a at -0.026 ns, the ECO's two func_a rounds took it to +0.301 ns, and
the useful-skew stage left +0.290 ns at sign-off. Its sign-off failed one
item and passed 27 checks::

   FAIL  crossings    18 of 19 items passed, 90 s
           fail synchroniser/u_ingress_fifo.write_pointer_gray[*]_reg: u_settings_fifo.write_pointer[3]_reg: matches no crossing that an earlier entry has not taken
   SIGNOFF FAIL blc (not signed off): 27 passed; failed: crossings

With the renumbering, synthesis no longer merges the settings queue's
binary and Gray top bits, so the Gray register that the list already names
crosses, and the binary top bit crosses nothing. The entry was removed from
the sign-off configuration (commit 1045c8d). The layout was not touched.

Run s31 is ``make signoff THREADS=8`` in run s30's clone after a
fast-forward to commit 1045c8d. Every stage's digest matched, so no stage
was rebuilt, and the run took 17 minutes. Its runs/signoff.csv is identical
to run s30's::

   SIGNOFF PASS blc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   func_a core_clk insertion           2.489  <= 2.7         pass
   func_a core_clk skew                0.482  <= 0.6         pass
   floorplan utilization               0.524  0.52 +- 0.01   pass
   views sdc: PASS

The clones lie outside the project's tree, where the locked files that the
lock check compares cannot be reached, so it had nothing to compare. ``signoff lock``
was run on the release commit, 925d046, in the project's tree::

   pass files: 0 of 3 locked files are missing or changed
   pass pending: 0 pending rows are not on the locked list
   LOCK PASS

Run s32 is ``make signoff THREADS=8`` of commit 1045c8d in a second clean
clone, started when run s30's sign-off failed, so that one run from an
empty folder signs off the release. It rebuilt every stage on eight threads
and took 115 minutes from the empty folder to the end of its checks. Every
stage repeated run s30, and it ended as run s31 did::

   SIGNOFF PASS blc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   floorplan utilization               0.524  0.52 +- 0.01   pass
   views sdc: PASS

Its runs/signoff.csv is identical to run s31's, which release 1.5 holds.

4. Figures
==========

The figures of release 1.5's record beside release 1.4's are listed below.

.. table:: Run s30 against release 1.4's record run s28

   ==================================  ===============  ===============
   Figure                              s28 (1.4)        s30 (1.5)
   ==================================  ===============  ===============
   Synthesized cells                   38,015           38,125
   Starting / final utilization        52.3% / 54.9%    52.4% / 55.2%
   Cell area                           637,391 um2      645,413 um2
   func_a setup, routed / final        -0.549 / +0.321  -0.026 / +0.290
   func_b setup, slow                  +2.909 ns        +2.878 ns
   Hold, slow / fast, ns               +0.140 / +0.051  +0.068 / +0.048
   capture setup, slow                 +23.539 ns       +23.955 ns
   Power, workload_a                   22.70 mW         23.04 mW
   IR drop                             0.036%           0.042%
   Clock-pin slew, typical             78.1 ps          84.3 ps
   core_clk insertion, func_a          2.561 ns         2.489 ns
   core_clk skew                       0.519 ns         0.482 ns
   Gray bus least slack                6.750 ns         6.148 ns
   Read registers from their pins      13.1 to 51.0 um  13.1 to 25.2 um
   Capture at 8.695 ns                 misses 1.833 ns  misses 2.511 ns
   Coverage, lines / branches          99.2% / 98.6%    99.5% / 99.0%
   Mutants, all / control              86.7% / 85.0%    86.7% / 85.0%
   ==================================  ===============  ===============

5. Not checked
==============

The following failed, was left out or is not checked.

* No release run of release 1.5 has been made.
* Run d29b's tree had two ``bin_clk`` leaf buffers placed 805 and 833 um
  from their registers, which failed the typical clock-pin slew. The trees
  of runs s29 and s30 have none farther than 341 um, and the flow has no
  step that moves or splits such a leaf.
* Run d29b's SCR0 data pin A_DIN[36] was 1.1 ps over its slew limit at the
  slow corner. Run s30's worst SRAM pin slew is within its limit, and the
  ECO has no margin of its own for the SRAM pins.
* Hand-made mutants of the new core control logic that survive the bench
  are the pointer of the backward bank at a drop and the guards that stop
  both pass starts in the drop's cycle. The signoff draw landed in none of
  them.
* The tests of the three faults are listed in the specification, sections
  11.2 and 18.3, with what they leave out.
