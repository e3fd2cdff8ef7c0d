..
   ============================================================================
   s14_release_1v1.rst  Release 1.1 ECO: runs e1 to e4, s14, s15 and rel2
   ============================================================================

Release 1.1 ECO: runs e1 to e4, s14, s15 and rel2
==================================================

1. ECO plan
===========

Release 1.1 adds STATUS bit 9, TABLE_CLIPPED, as a functional ECO on
release 1.0's routed database (BLC block release 1.1 ECO plan, sections 1
to 7). The RTL change is a patch. Synthesis of the patched RTL gives four
new registers, ``u_core.u_control.clipped_seen_reg``,
``u_core.u_control.status[9]_reg``, ``u_status_sync.held[41]_reg`` and
``u_status_sync.ring_status[41]_reg``, and changes the next state of
``u_ring_client.output_data[9]_reg``. The ECO logic between tapped 1.0
nets, ``blc_eco1_logic``, maps to 44 cells with an area script. The plan
set the targets at most 80 cells added and at most 300 nets rerouted
before the first ECO run. A review of the plan, held before any ECO
script was written, gave 15 findings, and the design review lists them with
their answers (section 4).

The stage runs in six steps on a copy of ``build/flow/final.odb``, each
writing a database: insert (``eco1_1_insert``), place (``eco1_2_place``),
clock and scan (``eco1_3_scan``), repair (``eco1_4_repair``), route
(``eco1_5_route``) and route fixes (``eco1_6_fix``). ``flow/final.tcl`` then
writes the final database, netlist, abstract and parasitics, and the 1.0
rules of ``flow/flow.mk`` write the hand-off views of the ECO'd layout in
``build/eco1/flow``.

2. Stage figures
================

The ECO stage's own lines of run s15's build are below. The three lines
that name no leaf print an instance handle where the sibling leaf buffer's
name was meant, which the script's message gets wrong.

::

   eco1: 44 logic cells from build/eco1/flow/eco1_logic.v
   eco1: u_ring_client.request_address\[3\] at the fanout limit, eco1_fanout_buffer_0 takes _52230_/A
   eco1: net7026 at the fanout limit, eco1_fanout_buffer_1 takes _63879_/S
   eco1: net4825 at the fanout limit, eco1_fanout_buffer_2 takes _63860_/A2
   eco1: no register leaf of ... with a free load within reach, eco1_clock_leaf_3 on clknet_5_5__leaf_core_clk_trunk_47992_regs
   eco1: u_core.u_control.clipped_seen_reg clocked from eco1_clock_leaf_net_3, 1 loads, root core_clk
   eco1: u_core.u_control.status\[9\]_reg clocked from eco1_clock_leaf_net_3, 2 loads, root core_clk
   eco1: no register leaf of ... with a free load within reach, eco1_clock_leaf_4 on clknet_5_9__leaf_core_clk_trunk_47992_regs
   eco1: u_status_sync.held\[41\]_reg clocked from eco1_clock_leaf_net_4, 1 loads, root core_clk
   eco1: no register leaf of ... with a free load within reach, eco1_clock_leaf_5 on clknet_3_2__leaf_ring_clock_regs
   eco1: u_status_sync.ring_status\[41\]_reg clocked from eco1_clock_leaf_net_5, 1 loads, root ring_clock
   eco1: 83 nets with new loads, none over 8
   eco1: 99 fillers removed under 54 new cells
   eco1: u_core.u_control.clipped_seen_reg stitched into chain 2 between u_core.u_settings.command_address\[3\]_reg and u_core.u_forward_pass.gain_index\[8\]_reg
   eco1: u_core.u_control.status\[9\]_reg stitched into chain 2 between u_core.u_settings.command_data\[1\]_reg and u_core.u_settings.command_data\[0\]_reg
   eco1: u_status_sync.held\[41\]_reg stitched into chain 3 between u_status_sync.held\[40\]_reg and u_status_sync.held\[0\]_reg
   eco1: u_status_sync.ring_status\[41\]_reg stitched into chain 4 between u_status_sync.ring_status\[33\]_reg and u_status_sync.ring_status\[24\]_reg
   eco1: chains of 447, 447, 449, 448, 448, 447, 447, 448 flops
   eco1: 54 new cells and 134 changed nets open to repair, 149319 cells and 47775 nets dont-touch
   eco1: repair added 8 cells and resized 3 that no longer fit
   eco1: 142 nets to route
   antenna round 1: 0 nets
   eco1 fix: net7712 on u_core.u_control.clipped_seen_reg/SCE routed again round a Via2 blockage

No register leaf of the two clock trees had a free load within 250 um of
the new registers, so the clock step added three leaf buffers of the
sibling leaves' master, ``sg13g2_buf_16``, each on its sibling leaf's
driver net. ``clipped_seen`` and ``status[9]`` share one.

Repair in func_a buffered the long nets of the clip detector. Before it,
``eco1_cell_77/Y`` had a transition of 3.23 ns against the 0.9 ns repair
limit on its 1.3 mm way from the backward pass to ``clipped_seen_reg``.
Repair in shift mode found nothing to do. The detailed route of the 142
released nets took 3 minutes on eight threads and ended with 0 violations,
as did the route fix.

The picture runs/blc_eco1.png shows the routed block with the new cells
marked. The clip detector lies beside the backward pass's result registers
in the north-east, the clear decoder and ``clipped_seen_reg`` beside the
settings registers, and the transfer and STATUS read cells beside the
status transfer and the ring client in the south-west.

3. Results
==========

Run e4 is ``signoff run signoff/blc_eco1.toml`` in run s15's build folder
at commit e119ff9, without ``--record``. It passed every check but the
record, which needs a first ``--record``. Run s14 is ``make signoff`` at
commit 9484dc9 in the same build, and passed both configurations. Run s15
is ``make signoff`` at commit 95fdf7f, after the clock step's change of
section 4, and its figures below are release 1.1's. Release 1.0's figures
are those of its run in the same build, equal to rel1's.

3.1 Frozen figures and targets
------------------------------

The frozen check compares the ECO'd layout with release 1.0's final
database. Its items and figures are below.

.. table:: Frozen check of the ECO'd layout

   =============  ======  =========
   Item           Status  Result
   =============  ======  =========
   placement      pass    0 changes
   pins           pass    0 changes
   pin_order      pass    0 changes
   outline        pass    0 changes
   cells_added    figure  62
   cells_removed  figure  0
   cells_resized  figure  0
   cells_moved    figure  0
   nets_rerouted  figure  212
   =============  ======  =========

3.2 Slack
---------

The worst slack of each mode and corner, release 1.0 against release 1.1,
is below. Every figure is signoff's.

.. table:: Worst slack in ns by mode and corner

   ======  ======  =====  ===========  ===========  ======
   Mode    Corner  Check  Release 1.0  Release 1.1  Change
   ======  ======  =====  ===========  ===========  ======
   func_a  slow    setup  +0.248       +0.245       -0.004
   func_a  slow    hold   +0.141       +0.141       +0.000
   func_a  typ     setup  +3.278       +3.273       -0.005
   func_a  typ     hold   +0.125       +0.142       +0.018
   func_a  fast    setup  +4.983       +4.978       -0.005
   func_a  fast    hold   +0.074       +0.075       +0.001
   func_b  slow    setup  +2.836       +2.833       -0.004
   func_b  slow    hold   +0.141       +0.141       +0.000
   func_b  typ     setup  +5.866       +5.861       -0.005
   func_b  typ     hold   +0.125       +0.142       +0.018
   func_b  fast    setup  +7.571       +7.566       -0.005
   func_b  fast    hold   +0.074       +0.075       +0.001
   shift   slow    setup  +26.730      +26.731      +0.002
   shift   slow    hold   +0.280       +0.280       -0.000
   shift   typ     setup  +27.537      +27.543      +0.007
   shift   typ     hold   +0.158       +0.155       -0.003
   shift   fast    setup  +27.971      +27.975      +0.004
   shift   fast    hold   +0.080       +0.075       -0.005
   ======  ======  =====  ===========  ===========  ======

The worst func_a path is release 1.0's, ``u_core.phase_reg`` to
``u_core.u_avg0.u_macro``, 3.6 ps tighter. Its launch clock arrives 3.7 ps
later: the tree stage ``clkbuf_2_0_0_core_clk_trunk_47992_regs`` takes
0.1965 ns for 0.1897 ns and the stage before it 3.4 ps less. The cause
within the tree was not traced further. No path through an ECO cell is
among the worst of any mode. The worst such paths, in the excerpts of
runs/eco1_paths.txt, are the clip detector into ``clipped_seen_reg`` with
4.201 ns of setup slack at the slow corner and ``clipped_seen_reg``'s scan
hop with 0.248 ns of hold slack in shift at the fast corner. In run s14 the
worst shift hold at the slow corner had fallen to +0.262 ns, and in run s15
it is release 1.0's +0.280 ns again.

3.3 Layout and clock figures
----------------------------

The layout figures are below. Power rose by 0.49 mW. The power run is the
patched workload_a run, which reads STATUS more often, on a netlist with
the ECO's cells and routed nets; the share of each was not measured.

.. table:: Layout figures

   ======================  ===========  ===========
   Figure                  Release 1.0  Release 1.1
   ======================  ===========  ===========
   Placed cells            47,793       47,855
   Cell area (um2)         663,744      664,724
   Wire length (um)        1,891,682    1,899,910
   Vias                    293,996      294,778
   Power, workload_a (mW)  31.69        32.18
   IR drop (%)             0.046        0.046
   Registers               3,621        3,625
   Synthesized cells       37,151       37,857
   ======================  ===========  ===========

The project's clock script on the extracted wires of both final databases
gave the figures below.

.. table:: Clock insertion and skew

   ====================================  ===========  ===========
   Figure                                Release 1.0  Release 1.1
   ====================================  ===========  ===========
   func_a core_clk insertion             2.376 ns     2.376 ns
   func_b core_clk insertion             2.368 ns     2.368 ns
   core_clk skew, all sinks              0.477 ns     0.477 ns
   SRAM clock, earliest to latest        2.077 to     2.082 to
                                         2.230 ns     2.230 ns
   bin_clk skew at the west registers    0.091 ns     0.091 ns
   Final utilization                     55.9%        56.0%
   ====================================  ===========  ===========

4. What failed on the way
=========================

Four trials on copies of release 1.0's databases and five sign-offs of the
ECO'd layout came before run s15. Each failure and its fix is below.

.. table:: Failures before run s15

   ===========  ====================================================  =====================================================
   Run          Failure                                               Fix
   ===========  ====================================================  =====================================================
   trial        DPL-0036 after fill was cleared in windows round the  Each new cell goes into the nearest stretch of fill
                new cells (683 fillers), one cell found no site       of its width, and only fillers under it go (87)
   trial        RSZ-3009 in hold repair on a 1.0 buffer, with 1.0     Repair is repair_design alone. Setup and hold are
                cells dont-touch                                      signoff's on the extracted layout
   trial        RSZ-0074 on a reset net whose 1.0 wires missed the    Changed nets lose their wires before repair
                new pin
   trial        DPL-0005, three cells resized by repair overlapped    Resized cells that overlap fill are placed again
                fill
   e1           signoff's netlist reader stopped on a cell and a net  ``eco1_cell_N``, ``eco1_net_N`` and
                both named ``eco1_fanout_0``                          ``eco1_fanout_buffer_N`` names
   e2           Hold in shift missed by 0.330 ns at the slow corner,  Scan hops only between two flops of the new
                ``ring_status[41]`` ahead of a core flop              register's own clock tree
   e3           One M2.b notch of 0.210 um on the scan enable of      Route fix stage: the net is routed again with the
                ``clipped_seen_reg``, which the router took as clean  Via2 cut blocked over the pin. A Metal2 blockage
                                                                      left a spacing violation that the router could not
                                                                      clear
   s14          SIGNOFF PASS, but ``ring_status[41]`` hung on         A new register joins only a leaf whose loads are
                ``clknet_1_0__leaf_ring_clock``, 285 um away, a net   all registers, within 250 um, else a new leaf
                that feeds the settings queue's clock gates. Its      buffer on the sibling leaf's driver net
                load rose from 41 to 113 fF, the queue rows' clock
                came 37 ps later and a shift hold hop fell from
                0.298 to 0.262 ns
   e2, e3       Gate simulation of reset_core from random starts:     A quiet step before the pulse. The specification
                the ``rst_n`` pulse after turn 146 started within     mutes the port while ``rst_n`` is low, so the
                34.8 ns of the last bin and muted two answers         bench's expectation was wrong, not the design
   ===========  ====================================================  =====================================================

Runs e2 and e3 also showed that signoff counts no filler as a start cell in
the frozen check, so removing fillers under new cells leaves the placement
item at 0 changes.

5. Release run
==============

Run rel2 is ``make release THREADS=8`` in a clone of the repository with an
empty build folder and an empty HOME. The clone was made at commit e119ff9
and built release 1.0 from synthesis to its views. It was moved forward to
commit 95fdf7f before its ECO stage ran, so that the ECO used the clock
step of run s15, and to commit 9aa62a0, which holds run s15's record,
before ``make release``. Its content stamps then rebuilt nothing. The build
took about 100 minutes and the release part about 20, with other runs
sharing the machine. Its ECO'd ``final.def`` and ``final.v`` are identical
to run s15's.

The release lines of both configurations are below.

::

   SIGNOFF PASS blc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS blc-eco1: 31 passed; not applicable: rebuilt, levels, faults

The clock script, the own checks (clock switch 16 of 16 seeds, four-state,
scan shift with 8 chains of 3,581 flops as in the ECO's chain report) and
the SDC views against the run's slacks passed for both releases, and
``make release`` ended with exit status 0. A ``make release`` in a clone
made at commit 9aa62a0 itself was not run.

6. Not checked, and open
========================

* The same-cycle rule of a clear and an event is shown by the unit test of
  the patched status logic, not at the ports. A copy of the RTL in which the
  clear wins passes all twelve bench runs.
* Mutant survivor 10 of release 1.0, AVG1's enable stuck at 1, is still the
  only survivor of the standard draw. A draw with ``--seed 2`` caught 25 of
  30, with five survivors in unchanged release 1.0 logic. Nothing was
  changed for it.
* The route fix lists one net by name. A change upstream of the route that
  moves that net's access makes the fix stale; the stage then still routes
  the net round the blockage, and signoff's DRC decides.
* Test mode with ``scan_en`` low is not timed by any sign-off mode, as the
  interface specification's test-mode section says.
* Release 1.0's delivered timing models carry the double-counted output load
  described in the integration notes. Release 1.1's models are written by
  the corrected script.
