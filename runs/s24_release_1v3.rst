..
   ============================================================================
   s24_release_1v3.rst  Release 1.3, second build: runs d24a to s26 and rel5
   ============================================================================

Release 1.3, second build: runs d24a to s26 and rel5
=====================================================

1. Runs
=======

Release 1.3's first build (runs s22 and s23, runs/s22_release_1v3.rst)
signed off capture as a fourth mode, and its release run rel4 passed. It
left three items of the release open. The SRAM read registers still stood
up to 874 um from their macros, no unit test showed the mutant draw's
survivors, and the capture plan had not been reviewed. The runs below
closed them. Run s26 is ``make signoff THREADS=8`` on the build of run s24
and is the record of release 1.3.

.. table:: Release 1.3 runs of the second build

   =====  ========  ==================================================  ==============  ============  ==================
   Run    Commit    Change                                              Stopped at      func_a setup  Verdict
   =====  ========  ==================================================  ==============  ============  ==================
   rel4   760d6c2   ``make release`` of the first build                 release         +0.318 ns     PASS, 29 passed
   d24a   760d6c2   read registers fixed at their pins, release 1.2's   global route    -0.360 ns     -
          and edit  RTL, own build folder
   t24a   -         input A0 of u_core_mux cut in capture, d24a's       report          -             no change
                    database after shift's repair
   d24b   b48c155   d24a with the kit multiplexer as reset bypass       global route    -0.266 ns     -
   s24    15715df   ``make signoff``, full build                        SDC view check  +0.214 ns     stopped by make
   s25    71774d1   a further func_a repair round on s24's ECO          closing round   +0.200 ns     stopped by hand
   c25    80159fd   useful skew stage on s24's ECO (``make close``)     closing stage   +0.292 ns     -
   s26    80159fd   ``make signoff`` on the build of s24 and c25        sign-off        +0.292 ns     PASS, 29 passed
   rel5   f314153   ``make release`` in a clean clone                   release         +0.292 ns     PASS, 29 passed
   =====  ========  ==================================================  ==============  ============  ==================

Runs d24a and d24b used build folders of their own. Their figures are at
the slow corner after the repair at global route. Run d24b's stages up to
global route are run s24's, which reproduced them exactly at eight threads.

2. Causes and fixes
===================

2.1 SRAM read registers
-----------------------

The placer pulls each read register towards its loads, so on release 1.3's
first build the registers stood up to 874 um from their ``A_DOUT`` pins,
and 58 of 288 macro outputs reached their register through buffers, 12 of
them added by the ECO to keep the pin's load limit.
``flow/place_global.tcl`` now finds each read register through the net of
its pin and fixes it, before global placement, in one of the two rows in
front of the pin outside the macro's halo. The registers are released to
legalization after global placement. ``make read-registers`` measures the
distance from each pin to its register's D pin.

.. table:: Read registers from their A_DOUT pins, 288 used outputs

   ==================  ===================  ===================
   Figure              1.3, rel4 (760d6c2)  1.3, s26
   ==================  ===================  ===================
   Nearest             11.1 um              13.1 um
   Mean                138.3 um             15.5 um
   Farthest            874.4 um (u_scr0)    25.2 um (u_scr1)
   Outputs buffered    58                   0
   ECO output buffers  12                   0
   ==================  ===================  ===================

Forty-eight outputs of u_scr0 and u_scr1 drive nothing, since their words
are 40 bits wide.

2.2 Reset bypass
----------------

The review of the capture plan (design review, section 6, row C3) found
that synthesis built each reset bypass, ``test_mode ? reset_n : released``,
from an AND-OR cell and an inverted select, which can pulse low when
``test_mode`` changes with both inputs high. The netlist of release 1.2
showed it for ``u_core_reset`` (``sg13g2_a21o_1``). The bypass is now the kit
multiplexer ``sg13g2_mux2_2``, instance ``u_bypass``. The change added 306
synthesized cells (36,654 to 36,960), since the bypass is no longer merged
with the reset logic behind it. In func_a the reset ports' paths still end
at the bypass's input A1 on the synthesized netlist, as they ended at the
gates before, so the constant select stops them there.

The mutant draw changed with the RTL. A new survivor, 16, holds the select
of ``u_clock_switch.u_reset_b.u_bypass`` at 0. Release 1.2's survivors are
now numbered 17, 22 and 106.

2.3 Closing func_a
------------------

Run s24 repeated run d24b through global route at -0.266 ns. Its ECO
rounds routed func_a at -0.002, +0.052 and +0.239 ns, and the last round
left +0.214 ns on one multiplier endpoint, 31 ps under release 1.2's setup
goal. The build then stopped at the SDC view check (section 2.4).

.. code-block:: text

   global route: setup -1.569 hold -0.205
   after repair_timing: setup -0.266 hold 0.007
   eco 3 func_a: routed: setup 0.052 hold -0.066 ... after setup repair: setup 0.306 hold -0.066
   eco 4 func_a: routed: setup 0.239 hold 0.035 ... after setup repair: setup 0.278 hold 0.035

The worst path runs from ``h_re_reg[15]`` of the first complex multiplier
through eight buffers and 28 gates, spread over 500 um, to ``im_re[32]``.
Run s25 added a fifth func_a repair round. repair_timing found no move on
that path but pin swaps, which gained 0.09 ns on its estimates and lost it
once the nets were routed.

.. code-block:: text

   close 1 func_a: routed: setup 0.214 hold 0.019 ... after setup repair: setup 0.304
   func_a: slow setup wns 0.200 ns ... slow hold wns 0.059 ns

The endpoint register had 7.0 ns of setup slack on its output paths and
0.35 ns of hold at its scan data pin. Stage 7.3 (``flow/close.tcl``) now
replaces the round. Each register that ends a func_a path under +0.30 ns
at the slow corner, with over 0.8 ns on its output paths and 0.15 ns of
hold at D and SCD at both corners, takes its clock through an
``sg13g2_buf_2`` beside it, up to three in a row while its setup stays
under the target. Run c25 buffered 11 clock pins and routed 19 nets.

.. code-block:: text

   close: u_core.u_forward_pass.g_multiplier[0].u_multiplier.im_re[32]_reg  buffer 1 setup 0.317 output 1.000 hold 0.310
   close: 11 registers, 11 leaf buffers
   close: 19 nets to route again
   func_a: slow setup wns 0.292 ns slow setup tns 0.000 ns slow hold wns 0.019 ns

The output figure of 1.000 is the bound of the search, so each of the 11
registers has at least 1 ns there. The buffers delay their sinks by about
0.1 ns at the slow corner, and the clock measurement still passes
(section 3.2).

2.4 SDC view of shift and capture
---------------------------------

The stand-alone SDC views of shift and capture missed the committed
constraints' worst setup by 17.0 ps in run s24, against a tolerance of
2 ps. Their tester budgets count from a reference register, which the
view took as the one nearest the mean ``ref_a`` arrival at all corners
together. Sign-off times one corner a session and takes the nearest at that
corner, which lay 16 ps later at the slow corner. The view now takes the
register nearest the mean at the slow corner, where the budgets bind
setup. Run s26's view check passed with no difference at the slow corner.

3. Results
==========

3.1 Sign-off
------------

Run s26 ended SIGNOFF PASS with 29 checks passed, and the clock
measurement, the own checks and the view checks passed. The table below is
written by ``scripts/compare_releases.py`` from the report.json of runs
rel4, whose figures equal run s23's, and s26.

.. table:: Worst slack in ns by mode and corner

   =======  ======  =====  ========  ========  ======
   Mode     Corner  Check  1.3, s23  1.3, s26  Change
   =======  ======  =====  ========  ========  ======
   func_a   slow    setup  +0.318    +0.292    -0.026
   func_a   slow    hold   +0.081    +0.019    -0.063
   func_a   typ     setup  +3.481    +3.452    -0.029
   func_a   typ     hold   +0.091    +0.085    -0.005
   func_a   fast    setup  +5.234    +5.243    +0.009
   func_a   fast    hold   +0.036    +0.043    +0.007
   func_b   slow    setup  +2.906    +2.880    -0.026
   func_b   slow    hold   +0.081    +0.019    -0.063
   func_b   typ     setup  +6.069    +6.040    -0.029
   func_b   typ     hold   +0.091    +0.085    -0.005
   func_b   fast    setup  +7.822    +7.828    +0.005
   func_b   fast    hold   +0.036    +0.043    +0.007
   shift    slow    setup  +26.768   +26.741   -0.027
   shift    slow    hold   +0.174    +0.170    -0.004
   shift    typ     setup  +27.589   +27.537   -0.053
   shift    typ     hold   +0.104    +0.103    -0.000
   shift    fast    setup  +28.030   +27.984   -0.046
   shift    fast    hold   +0.051    +0.057    +0.006
   capture  slow    setup  +23.950   +24.967   +1.017
   capture  slow    hold   +0.174    +0.170    -0.004
   capture  typ     setup  +25.922   +26.517   +0.595
   capture  typ     hold   +0.104    +0.103    -0.000
   capture  fast    setup  +27.016   +27.368   +0.351
   capture  fast    hold   +0.051    +0.057    +0.006
   =======  ======  =====  ========  ========  ======

.. table:: Layout figures

   ======================  =========  =========
   Figure                  1.3, s23   1.3, s26
   ======================  =========  =========
   Placed cells            46,714     47,025
   Cell area (um2)         629,125    630,192
   Utilization (%)         54.6       54.7
   Wire length (um)        1,856,456  1,887,049
   Vias                    287,793    290,032
   Power, workload_a (mW)  24.49      24.42
   IR drop (%)             0.029      0.032
   Registers               3,635      3,635
   Synthesized cells       36,654     36,960
   ======================  =========  =========

Sign-off's lines of run s26 are below.

.. code-block:: text

   PASS  slack        75 of 75 items passed, 151 s
   PASS  clocks       32 of 32 items passed, 373 s
   PASS  mutants      2 of 2 items passed, 514 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS blc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   setup_slack_ns=0.2921 hold_slack_ns=0.018586 power_mw=24.418 synth_cells=36960

The mutant draw caught 90.0% of all mutants and 95.0% of the control
mutants (93.3% and 95.0% on the first build), since the kit multiplexer
brought survivor 16. The worst clock pin slew at the typical corner rose
from 119.1 ps to 137.5 ps, against 150 ps, at ``u_egress.output_q[15]``, a
bin register that no leaf buffer of stage 7.3 drives. The setup goal of
+0.245 ns holds with 47 ps to spare. The slow-corner
hold of +0.019 ns stands below the ECO's hold margin of 0.05 ns, which the
ECO meets on its own extraction.

3.2 Clocks and crossings
------------------------

The clock measurement of run s26 gave the figures below.

.. table:: Clock figures

   ================================  ==========  ==========  =======
   Figure                            1.3, s23    1.3, s26    Limit
   ================================  ==========  ==========  =======
   core_clk insertion, func_a        2.416 ns    2.398 ns    2.7 ns
   core_clk insertion, func_b        2.384 ns    2.365 ns    2.7 ns
   core_clk skew                     0.428 ns    0.406 ns    0.6 ns
   bin_clk skew, west registers      0.166 ns    0.136 ns    0.5 ns
   Gray pointer bound, least slack   6.070 ns    6.138 ns    0 ns
   ================================  ==========  ==========  =======

The least slack of a crossing bound is that of the settings queue's write
pointer in func_a, 6.138 ns against its bound of 8.695 ns, from ``make
crossings``. With capture's hold repair in the flow, every bound keeps
over 6.1 ns.

3.3 Capture by class of path
----------------------------

``make capture-trees`` sorts the paths between the core, bin and ring
domains by their endpoint. The table gives the worst hold at the fast
corner before capture's hold repair (``make capture-trees-stage
STAGE=6_2_shift``, placement wires) and on the final database.

.. table:: Paths between domains in capture, fast corner

   ===============================  ==========  ==============  ==========
   Class of endpoint                Endpoints   Before repair   Final
   ===============================  ==========  ==============  ==========
   Synchronizer first stage         32          +0.172 ns       +0.154 ns
   Other functional data pin        118 to 123  +0.197 ns       +0.242 ns
   Scan data pin                    251         +0.168 ns       +0.169 ns
   ===============================  ==========  ==============  ==========

No path between domains needed a fix. The bin and ring trees end before
the core tree, by 0.342 and 0.640 ns at the slow corner, and each such path
has more than 0.15 ns of hold at the fast corner. Capture's only misses
before its repair were inputs from the tester, with its minimum of 0 ns,
at -0.070 ns (``u_ingress.sample_q[0]``), which the hold repair fixed. The
functional data pins of all capture paths end at +0.062 ns and the clock
gate enables at +0.193 ns at the fast corner. The selects of the test-mode
multiplexers follow a ``test_mode`` edge at the port by 0.36 to 2.80 ns,
and the scan enable pins follow ``scan_en`` by 0.45 to 4.66 ns, over both
corners. At the ``ref_a`` operating period of 8.695 ns the slowest
register path of test mode, into ``u_egress.answer_i[11]``, misses by
2.226 ns at the slow corner.

3.4 Unit tests
--------------

``make sram-test`` drives about 3,240 cycles into each SRAM wrapper and found
each of its three planted faults, which are survivors 17, 22 and 106 of the
draw. ``make reset-test`` checks the reset synchronizer and found both of
its planted faults, one of them survivor 16. The survivors stay listed for
signoff's draw, since the locked bench cannot show them. CI passed at
commit 15715df with both tests.

4. Pictures and excerpts
========================

runs/blc_1v3_route.png is the routed block of run s26, and
runs/blc_1v3_capture_trees.png its clock pins of capture by tree.
runs/blc_1v3_paths.txt holds the worst path of each mode and corner from
sign-off's reports, capture's included, runs/blc_1v3_capture_trees.txt the
capture tree reports and runs/blc_1v3_read_registers.txt the read register
reports of runs s26 and rel4.

5. What failed on the way
=========================

Run s24 stopped at the SDC view check, and run s25 was stopped by hand
once its closing round routed worse than its input. The first versions of
``flow/close.tcl`` stopped on a search that freed the path ends of the
loop around it (signal 11), on an ``insert_buffer`` name that the command
had changed, and on new buffers that legalization left locked (DPL-0033).
Runs d24a and d24b routed globally 0.17 to 0.26 ns worse than release
1.3's first build. At the tree stage of run d24a the same path families
led, and no path from a read register was among the 14 worst groups.

6. Release run
==============

Run rel5 is ``make release THREADS=8`` in a clean clone of commit
f314153, which adds this record and run s26's rows of runs/signoff.csv,
with an empty build folder. Its repair, ECO and useful-skew lines equal
runs s24 and c25, and it ended as below in 114 minutes. Its clock
measurement, own checks (clock switch, four-state, scan shift) and view
checks passed.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS blc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   views sdc: PASS

7. Not checked, and open
========================

* ``scan_en`` and ``test_mode`` are held by case analysis in every mode.
  Their delays to their pins are measured by ``make capture-trees`` but no
  mode times them against a budget.
* The reset ports have no removal check in capture, and their crossing
  entry there is taken on its reason.
* Capture is timed, not simulated. The equivalence check compares the
  netlists with ``scan_en`` and ``test_mode`` low.
* The protocol of interface section 8.2 for ``test_mode`` changes is stated,
  not simulated, and the kit multiplexer's hold of its output while the
  select changes is read from its transistor netlist, not simulated.
* Test mode at the ``ref_a`` operating rate misses by 2.226 ns and is not
  supported.
* Sign-off's hold of +0.019 ns at the slow corner lies below the ECO's
  margin of 0.05 ns.
* The reset test deposits a value into the synchronizer's second stage,
  since Icarus cannot force one word of an array, and its check of a
  ``test_mode`` change shows only the function.
* The SRAM test rests on the kit's functional SRAM model.
* Survivors 16, 17, 22 and 106 of the mutant draw stay, shown only by the
  unit tests. One rtl compare point rests on random cycles.
