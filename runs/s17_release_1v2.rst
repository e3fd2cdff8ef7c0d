..
   ============================================================================
   s17_release_1v2.rst  Release 1.2: runs s17 to s21 and rel3
   ============================================================================

Release 1.2: runs s17 to s21 and rel3
======================================

1. Runs
=======

Release 1.2 implements release 1.1's function again at lower power
(specification, section 15). Run s16 (runs/s16_release_1v2.rst) was its
first sign-off. The runs below closed it. Each is ``make signoff
THREADS=8`` unless the table says otherwise, and runs t17b and t17c ran
beside run s17 in a second worktree and build folder.

.. table:: Release 1.2 closing runs

   =====  ========  ==========================================  ===============  ===========  ===========
   Run    Commit    Change                                      Stopped at       Setup slack  Verdict
   =====  ========  ==========================================  ===============  ===========  ===========
   s17    d030951   SRAM outputs repaired to 80% of their       sign-off         +0.310 ns    FAIL,
                    limit, setup margins 0.20 / 0.10 / 0.30                                   electrical
   t17b   2d5e385   s17 with the placement and tree setup       route            -0.205 ns    stopped
                    margin at 0.05                                               routed
   t17c   8358e2f   s17 with SRAM outputs repaired to 50%       ECO round 3      +0.245 ns    stopped
                                                                                 repaired
   s18    b95a3d2   s17 with macro outputs buffered in the ECO  ECO round 2      -            stopped
                    by their extracted load
   s19    f368aef   s18 with the round's database name kept     ECO round 3      -1.640 ns    stopped
                                                                                 routed
   s20    6749cd9   s19 with the new buffers legalized at once  sign-off         +0.304 ns    FAIL, grid
                                                                                              and ir
   s21    a5e567e   s20 with the buffers' supplies joined       sign-off         +0.304 ns    PASS
   rel3   556ff3c   ``make release`` in a clean clone           release          +0.304 ns    PASS
   =====  ========  ==========================================  ===============  ===========  ===========

2. Causes and fixes
===================

2.1 Setup slack
---------------

Run s16 ended at +0.143 ns of func_a setup slack against the goal of
+0.245 ns. Its flow repaired setup to +0.05 ns before the tree and after
it, to 0 ns on global-route wires, and to +0.03 ns on extracted wires, so
no stage aimed at the goal. Global-route wires read about 0.16 ns slower
than extracted ones (s16: -0.121 ns repaired, +0.038 ns routed). Run s17
repaired to +0.20 ns on placement wires, to +0.10 ns on global-route wires
and to +0.30 ns on extracted wires. The flow's own lines of run s17 are
below.

.. code-block:: text

   repair func_a: before: setup -0.084 hold -0.116 after: setup 0.213 hold 0.051
   global route: setup -0.984 hold -0.225
   after repair_timing: setup -0.101 hold -0.211
   route func_a: slow setup wns -0.130 ns, tns -0.222 ns
   eco 2 func_a: routed: setup -0.016  after setup repair: setup 0.300  after hold repair: setup 0.256
   eco 3 func_a: routed: setup 0.247   after setup repair: setup 0.321  after hold repair: setup 0.321

Sign-off read +0.310 ns. Run t17b kept the placement and tree margin at
+0.05 ns and routed at -0.205 ns, 0.075 ns worse than s17, and was stopped
there.

2.2 SRAM output load
--------------------

Run s16 failed one SRAM output, SCR0 A_DOUT[34], at 69.9 fF against the
pin's 64 fF. The read registers behind the SRAMs load only after a read
(specification, section 15.3), and placement puts them by their fanout, 270
to 350 um from the macro pins of SCR0, TBL0 and TBL1. Repair before
routing estimated SCR0 A_DOUT[36] at 50.6 fF and routing gave it 79.9 fF.
The ECO on routed wires strips the wire of every net on a macro pin before
its repair (the router cannot read back its own off-grid access to those
pins), so its repair_design saw these nets without wires. Run s17's
margin of 20% before routing was not enough, and its sign-off failed
electrical alone.

.. code-block:: text

   FAIL  electrical  capacitance/func_a/slow_1p08V_125C: 2 pins over; worst u_core.u_scr0.u_macro/A_DOUT[36] 79.88 fF (at most 64), u_core.u_scr0.u_macro/A_DOUT[41] 66.42 fF (at most 64)
   SIGNOFF FAIL blc (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

Run t17c held macro outputs to half their limit before routing. That
buffered 39 SRAM outputs on s17's placement, but the layout changed with
them, routed at -0.286 ns, and the last ECO round repaired only to
+0.245 ns. It was stopped.

Run s18 keeps s17's layout up to the ECO, where each round now reads the
extracted load of every macro output at the slow corner and, above 80% of
the limit, hands the net's loads to a buf_4 beside the pin, held from
repair. On s17's third-round input this picked six outputs, from 79.2 to
51.7 fF, and SCR0 read_data[36] kept 0.937 ns of setup slack behind its
buffer. Run s18 was stopped in its second round. The step named its new
net ``output``, the variable that holds the round's database name, so round
1 wrote its database under the net's handle and round 2 read run s17's
first-round database, which the build folder still held. Since commit
f368aef each round removes its output first and fails when none is
written.

Run s19 placed the new buffers at their pins and left them to the round's
legalization after repair. Over the SRAM edges they made the refresh route
before repair congest (GRT-0115), and the nets that it rerouted fell back
from extracted wires. Its second round then read the figures below, hold
repair inserted 490 buffers against s17's 101, and the third round routed
at -1.640 ns on an AVG0 write-data pin. It was stopped.

.. code-block:: text

   routed: setup -0.016 hold -0.138
   eco: u_core.u_scr0.u_macro/A_DOUT[38] 51.4 fF, buffered by macro_output_buffer_4
   eco: u_core.u_scr0.u_macro/A_DOUT[4] 59.7 fF, buffered by macro_output_buffer_5
   eco: u_core.u_tbl0.u_macro/A_DOUT[17] 61.7 fF, buffered by macro_output_buffer_6
   [WARNING GRT-0115] Global routing finished with congestion.
   after repair_design: setup 0.887 hold -0.551

Run s20 legalizes the new buffers at once with every other cell held. On
s19's second-round input the refresh route then kept -0.016 and -0.138 ns.
Run s20's lines are below.

.. code-block:: text

   eco 1 shift:  eco: u_core.u_scr0.u_macro/A_DOUT[36] 79.8 fF, buffered by macro_output_buffer_0
                 eco: u_core.u_scr0.u_macro/A_DOUT[41] 66.2 fF, buffered by macro_output_buffer_1
                 eco: u_core.u_scr0.u_macro/A_DOUT[49] 61.7 fF, buffered by macro_output_buffer_2
                 eco: u_core.u_scr0.u_macro/A_DOUT[50] 55.6 fF, buffered by macro_output_buffer_3
   eco 2 func_a: routed: setup -0.016 hold -0.138
                 eco: u_core.u_scr0.u_macro/A_DOUT[38] 51.4 fF, buffered by macro_output_buffer_4
                 eco: u_core.u_scr0.u_macro/A_DOUT[4] 59.7 fF, buffered by macro_output_buffer_5
                 eco: u_core.u_tbl0.u_macro/A_DOUT[17] 61.7 fF, buffered by macro_output_buffer_6
                 after setup repair: setup 0.303  after hold repair: setup 0.263 hold 0.050
   eco 3 func_a: routed: setup 0.250 hold 0.031
                 after setup repair: setup 0.321  after hold repair: setup 0.321 hold 0.050

The third round found no macro output over the bound. Run s20's sign-off
passed every check but two. The new buffers are dont_touch, so that repair
leaves them in place, and global_connect skips such cells (ODB-0383).
Their VDD and VSS pins were on no net, and signoff's grid and ir checks
failed on them.

.. code-block:: text

   ERROR ir     error run: the current of macro_output_buffer_3, macro_output_buffer_2, macro_output_buffer_1 and 4 more cannot be counted, since their supply pins are on no supply net
   SIGNOFF FAIL blc (not signed off): 27 passed; failed: grid, ir; not applicable: frozen, rebuilt, levels, faults, record

The cells abut the rails, so the GDS was connected and LVS passed, but the
database was not. Since commit a5e567e the final stage clears the hold
before it joins every cell's supplies. Run s21 reran the stages from the
final database on, and its layout and timing are run s20's.

2.3 Clock pins and shift skew
-----------------------------

Run s16 failed the clock-pin slew at typical on five pins, where a delay
buffer of the early-leaf step sat at its branch buffer, 500 um from its
registers, and the shift port skew of ref_a, where a scan chain ended on
the clock switch's reset register. Both fixes of commit 52a79b3 (delay
buffers at the centre of their loads, no chain end on a clock switch
register) passed in runs s17 and s20.

3. Release 1.1 against release 1.2
==================================

Release 1.1's figures are its record run s15 for sign-off (the reproduction
of commit ed6f874 gave the same), run p1 for the flow's power breakdown and
the clock measurement of its record. Release 1.2's are run s21's.

3.1 Power
---------

Sign-off's power check on the workload_a run read the figures below.

.. table:: Sign-off power on workload_a, typical corner, in mW

   ==============  ============  ============  =======
   Group           Release 1.1   Release 1.2   Change
   ==============  ============  ============  =======
   Clock           8.482         3.316         -5.166
   Sequential      7.888         5.897         -1.991
   Combinational   5.642         5.086         -0.556
   Macro           10.169        10.181        +0.012
   Leakage         0.011         0.010         -0.001
   Total           32.181        24.480        -7.701
   ==============  ============  ============  =======

Release 1.2 draws 24.48 mW against the goal of 27.3 mW, 23.9% under
release 1.1.

The flow's breakdown of the same run (``make power-report`` on each routed
database with its typical SPEF, tables generated by scripts/compare_power.py) sets the groups and units against each
other. It reads within 0.1 mW of sign-off on both releases.

Release 1.1's column is run p1 on its routed database, and release 1.2's
is ``make power-report`` on run s20's (24.375 mW, sign-off 24.480 mW).

.. table:: Power by group in mW

   ==================  ============  ============  =================
   Group               Dynamic, 1.1  Dynamic, 1.2  Change of Dynamic
   ==================  ============  ============  =================
   Clock tree          8.478         3.312         -5.166
   Flops               7.842         5.822         -2.020
   SRAMs               10.152        10.163        +0.011
   Other logic         5.637         5.067         -0.570
   Leakage, all cells  0.0113        0.0102        -0.001
   Total               32.120        24.375        -7.745
   ==================  ============  ============  =================

.. table:: Power by unit in mW

   ======================  ======  ======  ======
   Unit                    1.1     1.2     Change
   ======================  ======  ======  ======
   u_core.u_forward_pass   6.366   5.428   -0.938
   u_core.u_avg0           3.437   3.091   -0.346
   u_core.u_avg1           3.220   2.848   -0.372
   u_core.u_backward_pass  2.146   1.517   -0.629
   u_core.u_tbl1           1.514   1.326   -0.188
   (shared clock trunk)    2.551   1.218   -1.333
   u_core.u_tbl0           1.367   1.173   -0.194
   u_core.u_scr0           1.369   1.118   -0.251
   u_core.u_averager       1.977   1.091   -0.886
   u_core.u_scr1           1.325   1.087   -0.238
   u_ingress_fifo          1.210   1.000   -0.210
   u_egress                0.583   0.532   -0.051
   22 further units        5.056   2.946   -2.110
   Total                   32.120  24.375  -7.745
   ======================  ======  ======  ======

.. table:: Clock tree cells by type, power in mW

   ==============  ==========  ==========  ===========  ===========  ============  ============  =================
   Cell            Count, 1.1  Count, 1.2  Leaves, 1.1  Leaves, 1.2  Dynamic, 1.1  Dynamic, 1.2  Change of Dynamic
   ==============  ==========  ==========  ===========  ===========  ============  ============  =================
   sg13g2_buf_16   867         31          638          2            8.226         0.732         -7.494
   sg13g2_buf_8    21          145         8            7            0.156         0.747         +0.591
   sg13g2_slgcp_1  38          52          0            0            0.051         0.085         +0.034
   sg13g2_mux2_2   3           3           1            1            0.015         0.014         -0.001
   sg13g2_inv_4    23          -           0            -            0.011         -             -
   sg13g2_inv_1    217         -           0            -            0.007         -             -
   sg13g2_inv_2    11          -           0            -            0.004         -             -
   sg13g2_buf_1    1           2           0            0            0.004         0.005         +0.001
   sg13g2_or2_2    1           1           0            0            0.003         0.003         +0.000
   sg13g2_inv_8    1           -           0            -            0.002         -             -
   sg13g2_buf_4    -           743         -            668          -             1.726         -
   Total           1183        977         647          678          8.478         3.312         -5.166
   ==============  ==========  ==========  ===========  ===========  ============  ============  =================

.. table:: Cells between each clock's root and its sinks

   ========  =========  =========  ========  ========  =============
   Clock     Mean, 1.1  Mean, 1.2  Max, 1.1  Max, 1.2  Change of Max
   ========  =========  =========  ========  ========  =============
   core_clk  10.5       9.1        12        11        -1.000
   bin_clk   7.6        7.8        8         8         +0.000
   ring_clk  5.5        6.5        6         7         +1.000
   ref_a     1.0        1.0        1         1         +0.000
   ref_b     2.0        2.0        2         2         +0.000
   ========  =========  =========  ========  ========  =============

.. table:: Clock net capacitance in pF and its switching power in mW

   ========  ==========  ==========  ==============  ==============  ===================
   Clock     Total, 1.1  Total, 1.2  Switching, 1.1  Switching, 1.2  Change of Switching
   ========  ==========  ==========  ==============  ==============  ===================
   core_clk  30.72       23.49       2.494           1.318           -1.176
   bin_clk   12.09       9.34        0.267           0.256           -0.011
   ring_clk  4.93        3.83        0.070           0.056           -0.014
   ref_a     0.22        0.19        0.032           0.027           -0.005
   ref_b     0.05        0.04        0.004           0.003           -0.001
   Total     48.01       36.90       2.867           1.661           -1.206
   ========  ==========  ==========  ==============  ==============  ===================

The clock gates that release 1.2 adds are listed below with the share of
core_clk cycles in which each passes a pulse and in which any of its flops
changes, from the same breakdown.

.. table:: New clock gates in workload_a

   ===========================================  =====  ========  ==========  ===========
   Gate                                         Flops  Duty (%)  Change (%)  Power below
   ===========================================  =====  ========  ==========  ===========
   u_core.u_averager.g_slot[0].u_slot_gate      41     20.3      20.3        0.100
   u_core.u_averager.g_slot[1].u_slot_gate      41     19.3      19.3        0.094
   u_core.u_avg0.u_read_gate                    64     16.5      16.5        0.091
   u_core.u_avg1.u_read_gate                    64     14.3      14.3        0.084
   u_core.u_control.u_pass_copy_gate            52     0.2       0.1         0.003
   u_core.u_control.u_table_gate                39     0.2       0.2         0.003
   u_core.u_gain.u_read_gate                    16     14.3      14.3        0.025
   u_core.u_scr0.u_read_gate                    40     6.7       6.7         0.023
   u_core.u_scr1.u_read_gate                    40     6.7       6.7         0.024
   u_core.u_settings.u_command_gate             26     1.3       1.3         0.005
   u_core.u_table_reader.u_back_gate            35     1.5       1.5         0.034
   u_core.u_tbl0.u_read_gate                    32     22.0      22.0        0.059
   u_core.u_tbl1.u_read_gate                    32     25.3      25.2        0.069
   u_status_sync.u_held_gate                    34     6.2       0.2         0.017
   ===========================================  =====  ========  ==========  ===========

3.2 Clock tree
--------------

The tables above give the clock tree's composition. The pictures show
release 1.1's clock cells and release 1.2's, each square a clock cell
coloured by size (buf_4 green, buf_8 yellow, buf_16 red, clock gates cyan,
muxes and other cells magenta), with a line from each to the centre of the
flops and SRAMs that it drives. Both are drawn by ``make clock-picture``'s scripts
(flow/clock_cells.tcl and scripts/clock_picture.py), release 1.1's from
its routed database of the clean ``make signoff`` of commit ed6f874.

.. image:: blc_1v1_clock.png
   :width: 600
   :alt: Clock cells of release 1.1 by size

.. image:: blc_1v2_clock.png
   :width: 600
   :alt: Clock cells of release 1.2 by size

Release 1.1's tree had 867 buf_16, 638 of them leaves and 47 dummy loads,
and its ECO's three leaves were buf_16s driving one or two flops. Release
1.2's tree has 31 buf_16, two of them leaves (the ref_a side buffer, five
flops, and a leaf of the control table clock, five flops). No buf_16 leaf
drives fewer than five sinks. The tree's other buffers are 743 buf_4 and
145 buf_8, and 668 of its 678 leaves are buf_4.

The project's clock script on the extracted wires of each final database
gave the figures below.

.. table:: Clock insertion and skew on extracted wires, slow corner

   ====================================  ===========  ===========
   Figure                                Release 1.1  Release 1.2
   ====================================  ===========  ===========
   func_a core_clk insertion             2.376 ns     2.446 ns
   func_b core_clk insertion             2.368 ns     2.413 ns
   core_clk skew, all sinks              0.477 ns     0.456 ns
   SRAM clock, earliest to latest,       2.082 to     2.044 to
   func_a                                2.230 ns     2.169 ns
   bin_clk skew at the west registers    0.091 ns     0.176 ns
   Clock-pin slew, typical (signoff)     98.1 ps      118.6 ps
   Final utilization                     56.0%        54.6%
   ====================================  ===========  ===========

Both modes stay under the limits of 2.7 ns of insertion, 0.6 ns of skew,
0.5 ns at the west bin_clk registers and 150 ps of clock-pin slew. The
smaller leaves add about 0.07 ns of insertion, and the SRAM taps on common
leaves narrow the SRAM clock spread from 0.148 to 0.125 ns.

3.3 Timing
----------

Worst slack of each mode and corner at sign-off is below.

.. table:: Worst slack in ns by mode and corner

   ======  ======  =====  ========  ========  ======
   Mode    Corner  Check  1.1, s15  1.2, s21  Change
   ======  ======  =====  ========  ========  ======
   func_a  slow    setup  +0.245    +0.304    +0.059
   func_a  slow    hold   +0.141    +0.038    -0.102
   func_a  typ     setup  +3.273    +3.478    +0.205
   func_a  typ     hold   +0.142    +0.105    -0.038
   func_a  fast    setup  +4.978    +5.239    +0.261
   func_a  fast    hold   +0.075    +0.051    -0.024
   func_b  slow    setup  +2.833    +2.892    +0.059
   func_b  slow    hold   +0.141    +0.038    -0.102
   func_b  typ     setup  +5.861    +6.066    +0.205
   func_b  typ     hold   +0.142    +0.105    -0.038
   func_b  fast    setup  +7.566    +7.827    +0.261
   func_b  fast    hold   +0.075    +0.051    -0.024
   shift   slow    setup  +26.731   +26.769   +0.037
   shift   slow    hold   +0.280    +0.171    -0.109
   shift   typ     setup  +27.543   +27.591   +0.048
   shift   typ     hold   +0.155    +0.110    -0.045
   shift   fast    setup  +27.975   +28.034   +0.059
   shift   fast    hold   +0.075    +0.058    -0.017
   ======  ======  =====  ========  ========  ======

Every slack is met at every corner. func_a setup gained 0.059 ns, and hold
fell to the ECO's margin of 0.05 ns less the change on extraction (+0.038
ns at the slow corner, +0.051 ns at the fast).

The worst func_a setup path runs from
``g_multiplier[0].u_multiplier.x_im_reg[17]`` to ``im_re[33]`` inside
the forward pass, at +0.304 ns. Its launch clock arrives at 2.322 ns and
its capture clock at 2.104 ns at the slow corner, both through the forward
pass gate and the same branch buffer, so 0.183 ns of the difference is
given back as reconvergence pessimism. The rest is the two leaf branches.
The launch branch buffer ``clkbuf_5_11`` drives 47.6 fF and takes 0.208 ns,
and its leaf ``clkbuf_leaf_29`` 0.200 ns, where the capture branch
``clkbuf_5_15`` drives 32.7 fF. Neither register sits behind a delay buffer
of the early-leaf step, so the launch shift of release 1.1's worst path
(an ECO buffer's input on the net above) has no counterpart here. Release
1.1's worst path, ``u_core.phase_reg`` to AVG0, is gone: the phase copies
split its fanout, and the five worst func_a paths that sign-off reports all lie in the
forward pass's multiplier and low-pass.

3.4 Area and layout
-------------------

The layout figures of sign-off are below.

.. table:: Layout figures

   ======================  =========  =========
   Figure                  1.1, s15   1.2, s21
   ======================  =========  =========
   Placed cells            47,855     46,693
   Cell area (um2)         664,724    628,817
   Utilization (%)         56.0       54.6
   Wire length (um)        1,899,910  1,855,496
   Vias                    294,778    287,622
   Power, workload_a (mW)  32.18      24.48
   IR drop (%)             0.046      0.030
   Registers               3,625      3,635
   Synthesized cells       37,857     36,654
   ======================  =========  =========

Release 1.2 uses 35,907 um2 less cell area than release 1.1. Its clock
tree holds 743 buf_4, 145 buf_8 and 31 buf_16 where release 1.1's held 867
buf_16 and 252 dummy-load inverters. The split of the area change between
the tree and the rest was not measured.

3.5 What each measure gave
--------------------------

The plan of specification section 15.3 estimated each measure's saving on
the clock-tree database. The routed figures are set against it below.
Measures that act on the same group cannot be told apart on the routed
database, so they share a row.

.. table:: Measures of release 1.2 and what they gave

   ==========================================  ==========  ======================================
   Measure                                     Estimate    Routed, p1 against s20
   ==========================================  ==========  ======================================
   Clock buffers sized to their level's load,  4.3 mW      Clock tree 8.478 to 3.312 mW (-5.17),
   no dummy loads, gates on their own tree                 buf_16 867 to 31, clock net
                                                           capacitance 48.0 to 36.9 pF
   Register gating (read registers, slots,     1.19 mW     Flops 7.842 to 5.822 mW (-2.02),
   address pipeline, control, settings,                    with the clock-pin power of the
   status, table reader)                                   flops on the resized leaves
   No live-table read for a bin that adds      0.04 mW     SRAMs 10.152 to 10.163 mW (+0.01),
   none                                                    not seen
   Slot phase copies                           none        Other logic 5.637 to 5.067 mW (-0.57)
                                                           with the gated registers' fanout;
                                                           func_a setup +0.245 to +0.304 ns
   Implementation on sign-off's Liberty        none        Flow estimate within 0.11 mW of
                                                           sign-off on both releases
   ==========================================  ==========  ======================================

The total fell by 7.70 mW at sign-off against 5.53 mW planned. The flops'
group holds their clock-pin power, which both the gates and the resized
leaves change, and how the 2.02 mW divides between the two was not
measured. The clock group's saving is that of the final tree, whose
branches differ from those of run c9 on which the estimate was made.

4. Pictures and excerpts
========================

runs/blc_1v2_route.png is the routed block, runs/blc_1v2_clock.png the
clock cells above, and runs/blc_1v2_paths.txt the worst setup and hold path
of each mode and corner from run s21's sign-off reports, cut by
scripts/path_excerpts.py.

5. Release run
==============

Run rel3 is ``make release THREADS=8`` in a clean clone of commit
556ff3c, which adds this record and run s21's rows of runs/signoff.csv,
with an empty build folder. The clone stayed at 556ff3c for the whole run.
It built every stage and view from synthesis. Its global-route and ECO
lines that were compared equal run s20's, and its sign-off figures equal
run s21's. It ended as below, with the clock measurement
(insertion 2.446 and 2.413 ns), the own checks (clock switch, four-state,
scan shift of all eight chains) and the model and SDC view checks passed,
and make ended with status 0. It took 91 minutes on eight threads.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=24.48 period_ns=8.695 setup_slack_ns=0.30377 hold_slack_ns=0.03834 ...
   SIGNOFF PASS blc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

6. Not checked, and open
========================

The mutant draw on the release 1.2 RTL leaves three survivors, each
without a port-visible effect: u_gain's read gate held open (survivor 16),
TBL1's enable held at one (22), and TBL1's read gate opening after writes
(106). Survivor 10 is set aside by signoff's rule. The locked bench cannot
take a test for them, and the RTL is not changed to remove them.

Signoff's rtl check rests one compare point, ``u_core.u_forward_pass.
remainder[6]``, on 20,000 random cycles and not on a proof, and it compares
only with scan_en and test_mode low. Hold at the slow corner is +0.038 ns,
the ECO's hold margin less the change on extraction, and no hold margin is
left beyond it. The ECO's third round is the last one timed before its
route, so its routed result is seen only by the final timing and
sign-off. The AVG write-data loads and the SRAM read registers' distance
from their macros were not changed at placement, only buffered in the ECO.
The density rules and the kit's extra DRC rules were not run by signoff at
this size, as in releases 1.0 and 1.1. Release 1.1's open items stand:
the same-cycle clear rule is shown only by the status unit test, and test
mode with scan_en low is not timed.
