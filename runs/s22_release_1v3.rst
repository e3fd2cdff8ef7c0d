..
   ============================================================================
   s22_release_1v3.rst  Release 1.3: capture mode, runs t22a to s23 and rel4
   ============================================================================

Release 1.3: capture mode, runs t22a to s23 and rel4
=====================================================

1. Runs
=======

Release 1.3 adds capture, with ``test_mode`` high and ``scan_en`` low, as a
fourth sign-off mode on one layout (specification, section 16). The runs
below built and judged it. Runs s22 and s23 are ``make signoff THREADS=8``
in the main build folder.

.. table:: Release 1.3 runs

   =====  ========  ==============================================  ==============  ============  ===========
   Run    Commit    Change                                          Stopped at      Setup slack   Verdict
   =====  ========  ==============================================  ==============  ============  ===========
   t22a   41c37fe   capture mode judged on release 1.2's final      timing and      +0.304 ns     PARTIAL,
                    database (``signoff run --only                  crossings                     9 passed
                    timing,crossings``)
   t22b   cdb7af4   ``flow/capture_trees.tcl`` on the same          report          -             -
                    database
   s22    41c37fe   flow rebuilt with capture in the hold repair    sign-off        +0.318 ns     FAIL, lock
                    after the tree and in an ECO round
   s23    cdb7af4   bench package taken from the lock, build of     sign-off        +0.318 ns     PASS
                    s22 reused
   rel4   record    ``make release`` in a clean clone               release         section 5     section 5
   =====  ========  ==============================================  ==============  ============  ===========

2. Causes and fixes
===================

2.1 Capture on the release 1.2 layout
-------------------------------------

Capture's constraints (``constraints/blc_capture.sdc``) follow shift's.
``ref_a`` runs at 40 ns with 1.2 ns of setup uncertainty, ``core_clk`` is
generated at u_core_mux, ``test_mode`` and ``scan_en`` are held at 1 and 0,
and ``ref_b`` is held at 0. The tester's budgets of 10 ns apply to
``scan_in``, ``err_*``, ``ring_in_*`` and ``scan_out``. The reset ports are
bounded by the period with no removal check, and a capture-only
``[[crossing]]`` entry of scheme other takes them, since the reset scheme
fails where test mode bypasses the synchronizers.

Run t22a judged these constraints on release 1.2's final database before
any flow change. Every timing check and the crossing check passed, so the
mode needed no new exception.

.. code-block:: text

   PASS  crossings    16 of 16 items passed, 22 s
   PASS  slack        75 of 75 items passed, 58 s
   PASS  clocks       32 of 32 items passed, 124 s
   slack hold/capture/fast_1p32V_m40C 0.058036 ns, u_ring_client.normalize[6]_reg/Q to u_settings_fifo.g_row[5].word[6]_reg/SCD
   clocks port_skew/capture/slow_1p08V_125C/ref_a 1.0663 ns (at most 1.2), u_clock_switch.u_reset_b.released_reg/CLK at 0.4181, mean 1.484

Release 1.2 met capture's hold by chance, through hold buffers placed for
shift and for the functional modes. Run t22b sorted the clock pins of the
same database by tree. The bin and ring trees end 0.46 ns and 0.74 ns
before the core tree at the slow corner, and the worst hold between two
trees at the fast corner was +0.188 ns, bin to core, at
u_core.u_averager.slot_error[53]. No flow stage repaired capture, so a
later layout could lose that margin without a failing stage.

2.2 Capture in the flow
-----------------------

Run s22 adds capture to the flow's modes. Hold is repaired in capture
after shift, on placement wires after the tree and in a second ECO round
on routed wires. The flow also writes capture's timing models, SDC view and
per-stage timing. The lines of run s22 below show that capture still
missed hold by 0.087 ns on placement wires after shift's repair, and that
on routed wires it kept 0.039 ns against the repair margin of 0.05 ns.

.. code-block:: text

   repair shift: before: setup 27.085 hold -1.002 after: setup 26.643 hold 0.043
   repair capture: before: setup 24.095 hold -0.087 after: setup 24.095 hold 0.051
   repair func_b: before: setup 2.504 hold -0.635 after: setup 2.504 hold 0.051
   repair func_a: before: setup -0.084 hold -0.116 after: setup 0.213 hold 0.051
   global route: setup -0.991 hold -0.225
   eco 1 shift: routed: setup 26.695 hold 0.040  after hold repair: setup 27.061 hold 0.051
   eco 2 capture: routed: setup 24.003 hold 0.039  after hold repair: setup 24.003 hold 0.051
   eco 3 func_a: routed: setup -0.002 hold -0.105  after setup repair: setup 0.278 ...
   eco 4 func_a: routed: setup 0.236 hold 0.021  after setup repair: setup 0.334 ...

The extra ECO round changes the routed input of the func_a rounds. Twelve
SRAM outputs were buffered by the ECO where run s20 buffered seven, and
func_a's last round started at +0.236 ns against run s20's +0.250 ns.
Sign-off read +0.318 ns.

2.3 Locked bench package
------------------------

Run s22's sign-off failed only the lock check.

.. code-block:: text

   FAIL  lock         2 of 3 items passed, 0 s
           fail files: 1 of 31 locked files are missing or changed: tb/blc_tb_pkg.sv

The locked copy of the bench package now reads its vectors from
``tests/cases``. The project took it, which also ended the copy of the
vectors into the release 1.1 build folder and the pending row that listed
it. Run s23 reused run s22's build, since nothing that the flow reads had
changed, and ended SIGNOFF PASS.

3. Release 1.2 against release 1.3
==================================

3.1 Slack
---------

The table below is written by ``scripts/compare_releases.py`` from the
report.json of runs s21 and s23.

.. table:: Worst slack in ns by mode and corner

   =======  ======  =====  ========  ========  ======
   Mode     Corner  Check  1.2, s21  1.3, s23  Change
   =======  ======  =====  ========  ========  ======
   func_a   slow    setup  +0.304    +0.318    +0.014
   func_a   slow    hold   +0.038    +0.081    +0.043
   func_a   typ     setup  +3.478    +3.481    +0.004
   func_a   typ     hold   +0.105    +0.091    -0.014
   func_a   fast    setup  +5.239    +5.234    -0.005
   func_a   fast    hold   +0.051    +0.036    -0.016
   func_b   slow    setup  +2.892    +2.906    +0.014
   func_b   slow    hold   +0.038    +0.081    +0.043
   func_b   typ     setup  +6.066    +6.069    +0.004
   func_b   typ     hold   +0.105    +0.091    -0.014
   func_b   fast    setup  +7.827    +7.822    -0.005
   func_b   fast    hold   +0.051    +0.036    -0.016
   shift    slow    setup  +26.769   +26.768   -0.001
   shift    slow    hold   +0.171    +0.174    +0.003
   shift    typ     setup  +27.591   +27.589   -0.002
   shift    typ     hold   +0.110    +0.104    -0.007
   shift    fast    setup  +28.034   +28.030   -0.003
   shift    fast    hold   +0.058    +0.051    -0.007
   capture  slow    setup  -         +23.950   -
   capture  slow    hold   -         +0.174    -
   capture  typ     setup  -         +25.922   -
   capture  typ     hold   -         +0.104    -
   capture  fast    setup  -         +27.016   -
   capture  fast    hold   -         +0.051    -
   =======  ======  =====  ========  ========  ======

Capture's setup is bound by the tester's 10 ns input budget on
``ring_in_frame``, and its hold at the typical and fast corners by a scan
data pin of u_tbl0's read register, the same hop that binds shift. The
worst hold of all modes moved from func_a at the slow corner (+0.038 ns)
to func_a at the fast corner (+0.036 ns). The ECO's hold margin is 0.05 ns
on its own extraction, so sign-off's figure again lies below the margin.

3.2 Layout
----------

.. table:: Layout figures

   ======================  =========  =========
   Figure                  1.2, s21   1.3, s23
   ======================  =========  =========
   Placed cells            46,693     46,714
   Cell area (um2)         628,817    629,125
   Utilization (%)         54.6       54.6
   Wire length (um)        1,855,496  1,856,456
   Vias                    287,622    287,793
   Power, workload_a (mW)  24.48      24.49
   IR drop (%)             0.030      0.029
   Registers               3,635      3,635
   Synthesized cells       36,654     36,654
   ======================  =========  =========

Capture cost 21 placed cells and 308 um2. The clock measurement gave
2.416 and 2.384 ns of core_clk insertion in func_a and func_b (release 1.2
2.446 and 2.413 ns), 0.428 ns of skew (0.456 ns) and 0.166 ns of bin_clk
skew at the west registers (0.176 ns). The least slack of a Gray pointer
bus under its bound is 6.070 ns (6.098 ns).

3.3 Capture trees
-----------------

``make capture-trees`` on run s22's database gave the figures below, and
run t22b the same figures on release 1.2's database.

.. table:: Capture trees at the slow corner, latest arrival from the ``ref_a`` pin

   ==========  ===========  ===========
   Tree        1.2, t22b    1.3, s22
   ==========  ===========  ===========
   core        2.264 ns     2.231 ns
   bin         1.808 ns     1.822 ns
   ring        1.522 ns     1.530 ns
   ==========  ===========  ===========

.. table:: Worst hold between trees at the fast corner

   ==========  ==========  ===========  ===========
   Launch      Capture     1.2, t22b    1.3, s22
   ==========  ==========  ===========  ===========
   bin         core        +0.188 ns    +0.201 ns
   core        bin         +0.222 ns    +0.221 ns
   ring        core        +0.256 ns    +0.257 ns
   core        ring        +0.365 ns    +0.361 ns
   ==========  ==========  ===========  ===========

The slowest register path of capture at the slow corner needs 10.810 ns
plus uncertainty on release 1.3 and 10.522 ns on release 1.2, both into
``u_egress.answer_i[2]``. At the ``ref_a`` operating period of 8.695 ns
they miss by 2.376 ns and 2.088 ns. Test mode is signed off at 25 MHz
alone (interface specification, section 8.4).

4. Pictures and excerpts
========================

runs/blc_1v3_route.png is the routed block of run s22.
runs/blc_1v3_capture_trees.png shows every clock pin of capture by tree,
brighter the later its clock arrives, with the roots in white. The core
tree (yellow) reaches from the southwest corner to the far SRAMs, the bin
tree (blue) covers the west queues and the egress, and the ring tree
(magenta) the south. runs/blc_1v3_capture_trees.txt holds the capture tree
reports of both corners.

5. Release run
==============

Run rel4 is ``make release THREADS=8`` in a clean clone of the commit that
adds this record and run s23's rows of runs/signoff.csv, with an empty
build folder. Its result is given in runs/runs.rst.

6. Not checked, and open
========================

* ``scan_en`` is held by case analysis in every mode, so its own net is
  timed in none.
* The reset ports have no removal check in capture, and their crossing
  entry there is taken on its reason.
* Capture is timed, not simulated. The equivalence check compares the
  netlists with ``scan_en`` and ``test_mode`` low, and the scan shift
  simulation only shifts.
* Test mode at the ``ref_a`` operating rate misses by 2.376 ns and is not
  supported.
* Sign-off's fast-corner hold of +0.036 ns lies below the ECO's margin of
  0.05 ns, as in release 1.2.
* The items of release 1.2's record stand: survivors 16, 22 and 106 of the
  mutant draw, one rtl compare point on random cycles, SRAM read registers
  270 to 350 um from their macros.
