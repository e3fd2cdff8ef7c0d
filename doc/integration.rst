..
   ============================================================================
   integration.rst  What chip integration provides to the BLC block
   ============================================================================

###############################################
BLC block integration notes
###############################################

1. Block
========

The ``blc`` block is the beam-loading compensation block of the storage-ring
LLRF chip, one per chip. It is a flat hard block in IHP SG13G2 with signal
routing on Metal1 to Metal5 and a power grid on Metal5 and TopMetal1.
TopMetal2 over the block belongs to the chip. Its ports and registers are
specified in the BLC block interface specification, and its design in the
BLC block specification. This document states what the chip must provide
and what the block hands over.

2. Clocks and resets
====================

2.1 Clocks
----------

The chip supplies four clocks. Their requirements are listed below.

.. table:: Clock requirements

   ============  ===========================  ===========================================================
   Port          Frequency                    Requirement
   ============  ===========================  ===========================================================
   ``ref_a``     115 MHz, 25 MHz in shift     Reference of mode A and the scan clock, also of
                 and capture                  capture. Enters at the southwest corner.
   ``ref_b``     88 MHz                       Reference of mode B, asynchronous to ``ref_a``. Enters
                                              at the southwest corner.
   ``bin_clk``   57.5 MHz (A), 44 MHz (B)     Forwarded by the field-feedback block with the error
                                              bus. Derived from the reference that the block's core
                                              runs on, at exactly half its rate, with any fixed phase,
                                              except as section 4.2 allows.
   ``ring_clk``  20 MHz                       Ring clock, asynchronous to the other clocks.
   ============  ===========================  ===========================================================

The reference that the core runs on may stop while no reset is asserted,
provided that ``bin_clk``, which is derived from it, stops with it and that
both restart without a pulse shorter than half a period. The block keeps
its state while they stand and goes on where it stopped. ``ring_clk`` keeps
running, ring reads are answered with the status that the core last sent,
and core-bound ring writes wait in the settings queue. Once its eight
entries are full, further writes are refused with SETTINGS_OVERRUN
(interface specification, section 4.3). The other reference may stop at
any time outside a mode switch. The clocks that the interface
specification, section 6.2, names for a reset must run while it is
asserted.

The insertion delay of ``core_clk`` from the ``ref_a`` or ``ref_b`` pin to
the block's sinks is budgeted at 2.7 ns at the slow corner in both
functional modes, with 0.6 ns of skew. The figures of release 1.6 (run
s34) are listed below. The chip's clock tree balances against the
insertion of the timing model of its mode and corner, which excludes the
on-chip derates as every model arc does.

.. table:: Clock insertion of the block, release 1.6, run s34

   ==========  ==========  =====================  =====================  ==========
   Mode        Reference   Model, slow / fast     Derated, slow          Skew
   ==========  ==========  =====================  =====================  ==========
   func_a      ``ref_a``   2.323 / 1.081 ns       2.468 ns               0.492 ns
   func_b      ``ref_b``   2.314 / 1.075 ns       2.435 ns               0.492 ns
   shift       ``ref_a``   2.028 / 0.954 ns       not measured           not measured
   capture     ``ref_a``   2.028 / 0.954 ns       not measured           not measured
   ==========  ==========  =====================  =====================  ==========

The derated figures and the skew are the project's clock measurement on the
slow-corner parasitics of the final database, with the 5% derates of
sign-off, over every ``core_clk`` register and SRAM clock pin. The model
figures are the largest ``max_clock_tree_path`` of the reference pin in the
mode's Liberty view. The ``bin_clk`` skew over the west port registers is
0.084 ns. Release 1.6's models lie about 0.022 ns below release 1.5's
(2.345 and 2.336 ns at the slow corner in run s30), so a chip tree
balanced to release 1.5 must be balanced again. In shift and capture the
insertion is the latest of the core, bin and ring trees, which all run on
``ref_a`` (specification, section 16.3).

2.2 Resets
----------

The three resets are asynchronous and active low, and may be asserted and
released in any order. Each reset must be held low for at least its minimum
length, while the clocks of the domains that it clears are running. The
minimum lengths are listed below. They are given in the interface
specification, section 6.2, and derived in the block specification,
section 4.2.

.. table:: Minimum reset lengths

   ==============  =========  ====================================================
   Reset           Minimum    Slowest domain that it clears
   ==============  =========  ====================================================
   ``rst_n``       200 ns     ``ring_clk``, four cycles of 50 ns
   ``bin_rst_n``   100 ns     ``bin_clk`` in mode B, four cycles of 22.7 ns
   ``ring_rst_n``  200 ns     ``ring_clk``, four cycles of 50 ns
   ==============  =========  ====================================================

Each reset port is bounded in the constraints by the period of the fastest
clock that it clears and has no hold check. ``test_mode`` is low in normal
operation. It may rise and fall without a reset only under the conditions
of the interface specification, section 8.2.

3. Port timing budgets
======================

3.1 Functional modes
--------------------

The west interface is source-synchronous with the forwarded ``bin_clk``.
Its budgets count from ``bin_clk`` at the block's pin, so the block's own
``bin_clk`` insertion is inside its budget. The ring budgets count from the
mean arrival of ``ring_clk`` at the block's ``ring_clk`` registers. The
budgets are listed below.

.. table:: Port budgets in func_a and func_b

   ==================  ==========  ============  ============  ============  =====================
   Ports               Clock       Mode          Max           Min           Reference
   ==================  ==========  ============  ============  ============  =====================
   ``err_*`` in        bin_clk     func_a        7.0 ns        0.8 ns        ``bin_clk`` pin
   ``err_*`` in        bin_clk     func_b        9.1 ns        0.8 ns        ``bin_clk`` pin
   ``corr_*`` out      bin_clk     func_a        7.0 ns        -0.8 ns       ``bin_clk`` pin
   ``corr_*`` out      bin_clk     func_b        9.1 ns        -0.8 ns       ``bin_clk`` pin
   ``ring_in_*`` in    ring_clk    both          22.0 ns       0.0 ns        mean clock arrival
   ``ring_out_*`` out  ring_clk    both          22.0 ns       0.0 ns        mean clock arrival
   ==================  ==========  ============  ============  ============  =====================

An input delay is the time after the clock edge at which the chip presents
the data at the block's pin. An output delay is the time before the next
clock edge at which the neighbour needs the data, and the minimum output
delay of -0.8 ns on ``corr_*`` is the neighbour's hold requirement of
0.8 ns. Every input is driven by ``sg13g2_buf_4`` and every output drives
20 fF, clocks and resets included.

3.2 Shift mode
--------------

The tester budgets of shift and capture count from the mean arrival of
``ref_a`` at the registers that it clocks directly in test mode, those of
the bin and ring domains and the clock switch, and not from the edge at the
pin. That arrival is listed below for each corner, as the shift view of
run s34 gives it in its comment.

.. table:: Mean ``ref_a`` arrival after the pin, run s34

   ==========  ============
   Corner      Arrival
   ==========  ============
   slow        1.53 ns
   typical     0.97 ns
   fast        0.66 ns
   ==========  ============

In shift mode the tester drives ``scan_in`` 0 to 10 ns after that arrival
and strobes ``scan_out`` 10 ns before the next one, so 20 ns of the 40 ns
period are left to the block. It holds the resets high and ``ref_b``,
``err_*`` and ``ring_in_*`` low while it shifts, so only the scan ports
carry a budget. The budgets are listed below.

.. table:: Port budgets in shift

   ====================  ==========  ============  ============  =====================
   Ports                 Clock       Max           Min           Reference
   ====================  ==========  ============  ============  =====================
   ``scan_in`` in        ref_a       10.0 ns       0.0 ns        mean clock arrival
   ``scan_out`` out      ref_a       10.0 ns       0.0 ns        mean clock arrival
   ====================  ==========  ============  ============  =====================

The functional outputs are held at zero in shift mode and carry no budget.

3.3 Capture mode
----------------

Capture mode, timed from release 1.3, is the cycle between the load and the
unload of the chains, with ``test_mode`` high and ``scan_en`` low. The
tester clocks ``ref_a`` at the 25 MHz of shift and keeps shift's budgets,
counted from the mean ``ref_a`` arrival of section 3.2, and applies them
also to ``err_*`` and ``ring_in_*``. They are listed below. ``ref_b`` is
held low. ``bin_clk`` and
``ring_clk`` may run or stand, since the block's test clock multiplexers
take ``ref_a`` in their place. When the block goes on operating in test
mode instead (interface specification, section 8.2), ``bin_clk`` and
``ring_clk`` must stand while ``test_mode`` changes, and the west inputs
must keep capture's budget or ``err_valid`` must stay low.

.. table:: Port budgets in capture

   =========================================  ==========  ============  ============  =====================
   Ports                                      Clock       Max           Min           Reference
   =========================================  ==========  ============  ============  =====================
   ``scan_in``, ``err_*``, ``ring_in_*`` in   ref_a       10.0 ns       0.0 ns        mean clock arrival
   ``scan_out`` out                           ref_a       10.0 ns       0.0 ns        mean clock arrival
   =========================================  ==========  ============  ============  =====================

The resets reach their registers' clears directly in test mode. The tester
changes a reset only after a falling edge of ``ref_a`` and at least 40 ns
before the next rising edge, so capture bounds the delay of each reset port
by the 40 ns period and has no removal check on it. ``scan_en`` changes in
the same way, between the last shift edge and the capture edge. The latest
of its scan enable pins follows the port by a few nanoseconds (capture tree
report of the run record). The
functional outputs are held at zero and carry no budget. The same
constraints time the block when it goes on operating in test mode
(interface specification, section 8.2), so that operation is timed with
``ref_a`` at 25 MHz or less.

4. Neighbour obligations
========================

4.1 Field-feedback block
------------------------

The field-feedback block sends one bin per valid ``bin_clk`` cycle and marks
bin 0 of every turn with ``err_turn``. A turn holds 2 to 512 bins. A window
uses one bin count for all its turns, and a table is live by the third
marker after its window closes when the bin count is 64 or more. The block
answers every valid bin two ``bin_clk`` edges later, and a muted bin has
``corr_valid`` low and zero data.

4.2 Mode switch
---------------

A mode switch changes the reference of the core and the rate of
``bin_clk``. The sequence is given in the interface specification,
section 7. The field-feedback block must keep to the following rules.

* It may send the bins of the first two muted turns, Tm and Tm + 1, at
  either rate.
* It must send every bin from the marker of turn Tm + 2 on at the new rate.
* It must change the rate without a ``bin_clk`` pulse shorter than half a
  period of the faster rate.
* It must not use the corrections of turns Tm to Tm + 2, which are muted
  for the bin counts and spacings that the interface specification, section
  7, lists.

Turn Tm is the first turn in which the block's output is muted after the
request. The tables are kept through the switch. The first window after the
switch averages turns from Tm + 4 on when N is at least 64, so the errors of
the muted turns, and of the first unmuted turn that still answers muted
corrections over the lookahead, never enter a table. ``bin_clk`` may stay at
the mode B rate across a core reset.

4.3 Software
------------

Software reaches the block as node 5 of the control ring. A message passes
the block in exactly two ``ring_clk`` cycles. Software must load every gain
word that a turn uses before it sets CONTROL.LOOP_ENABLE, because the gain
memory is never cleared. It sets CONTROL.PASS_HOLD while it loads a new gain
profile during operation. After a core reset the core applies the queued
writes that it had not yet taken, the block sends its held settings to the
core again, and writes are refused until STATUS.CORE_RESET is clear. Every
write answered without ERROR therefore takes effect, and software need not
repeat a gain load that a core reset interrupted.

4.4 Test mode without a reset
-----------------------------

The block may go on operating in test mode without a reset (interface
specification, section 8.2). The field-feedback block and the ring client
then keep the rules below.

* They stop ``bin_clk`` and ``ring_clk`` low for at least 5 ns on each side
  of a ``test_mode`` edge, and for at least one of their periods before the
  first ``ref_a`` edge after ``test_mode`` rises.
* They start them again no sooner than 40 ns after the last ``ref_a`` edge
  before ``test_mode`` falls.
* The field-feedback block holds ``err_valid`` low while ``test_mode`` is
  high, or drives the west inputs from ``ref_a`` within capture's budget.
* The ring carries no message while ``test_mode`` is high.

5. Power
========

The block takes one supply, VDD at 1.2 V nominal and 1.08 V at the slow
corner, and VSS. The chip connects to the block's TopMetal1 grid from
TopMetal2. The block's supply pins are 34 ``VDD`` and 34 ``VSS`` shapes on
TopMetal1. The block holds its static IR drop to 3% of the supply on each
rail, measured from its own grid pins. In run s21 of release 1.2 the drop
was 0.030% of the supply (0.36 mV) at 24.48 mW of the ``workload_a`` run,
fed over all its TopMetal1 pins. The chip's grid above the block adds its own
drop, so the chip has the rest of its IR budget for its own levels.

6. Hand-off views
=================

6.1 Files
---------

The block is handed over with the files listed below, in ``build/flow`` of
the checkout. ``make release`` builds all of them from a clean checkout and
then runs the sign-off at the release bars. Of its parts, ``make final``
builds the layout, netlist and abstract and ``make views`` the rest. All of
them come from the one routed database ``final.odb``.

.. table:: Hand-off files

   ===========================  ==============================================================
   File                         Purpose
   ===========================  ==============================================================
   ``final.gds``                Layout of the routed block, streamed with the kit's cell and
                                SRAM layouts.
   ``final.lef``                Abstract for the chip's floorplan and router. It holds the
                                outline, every signal pin on its planned side, the ``VDD``
                                and ``VSS`` pins on TopMetal1, and obstructions on Metal1 to
                                Metal5 and TopMetal1 over the whole block.
   ``final_MODE_CORNER.lib``    Timing model of one mode (``func_a``, ``func_b``, ``shift``,
                                ``capture``) at one corner (``slow``, ``fast``), eight files
                                in all.
   ``final.v``                  Verilog netlist of the routed block, scan chains included,
                                without filler cells.
   ``final_CORNER.spef``        Extracted parasitics of the routed block at the ``slow``,
                                ``typ`` and ``fast`` corners.
   ``final_MODE.sdc``           Stand-alone constraints of one mode, four files in all.
   ===========================  ==============================================================

Release 1.2 is handed over in ``build/flow`` as above. Its outline, pins
and pin order are release 1.1's, so its abstract can replace release 1.1's
in place, while its cells, clock tree and routing are new. Release 1.1 was
handed over with the same files in ``build/eco1/flow`` of its own commit,
written by the same rules from the ECO'd database. Its outline, pins, pin
order and obstructions are release 1.0's, so its abstract can replace
release 1.0's in place. Its netlist holds the 62 cells of the ECO, and its
timing models and constraints are written and checked as release 1.0's
are. A chip floorplanned with release 1.0's abstract needs no change.

6.2 Timing models
-----------------

Each model is written from flat timing of the block with the extracted
parasitics of its corner and the constraints of its mode, in a session with
that corner alone. The port driving cell of the constraints is left out, so
that the chip's own driver is not counted twice, and an input arc starts
from an ideal edge at the pin. The models carry no on-chip variation. The
chip applies its own derates of 5% to them, as it does to its own cells.

Input arcs are setup and hold checks against the clock pin of the port's
interface, and output arcs are clock-to-output delays over a table of
output load. Every arc counts from the clock at the block's pin, so the
block's own clock insertion is inside it. The clock tree path of ``ref_a``
and ``ref_b`` gives the insertion to every register and SRAM clock pin that
the reference clocks in the model's mode, through the clock switch. For
that, the models take ``core_clk`` as its reference clock itself, which it
is at the block's pins. A clock generated inside the block reaches no pin
of a model, so its registers would otherwise be left out of the insertion
and its port arcs dropped.

Each clock-to-output arc is a table over the whole load on the output's
net. The model gives each output pin a capacitance of 0.8 to 6.6 fF, which
is the block's own wire and pins from its output buffer to the port, and a
chip timer adds it to the load that it sees outside the block. The arcs
hold with the chip's clocks propagated. With ideal clocks, OpenSTA takes
the clock pin's clock tree path off each clock-to-output arrival, which is
1.721 ns on ``bin_clk`` and 1.112 ns on ``ring_clk`` in the func_a model at
the slow corner.

The figures below set chosen arcs of the func_a model against flat timing
of the block at the slow corner on release 1.0's final database, without
the derates, as the model is written. Output arcs are read at 20 fF plus
the pin's own capacitance. The func_b model has the same port arcs. The
capture model has setup and hold arcs of ``err_*``, ``ring_in_*`` and
``scan_in`` to ``ref_a`` and clock-to-output arcs of ``scan_out``, and its
insertion is the latest of the core, bin and ring trees on ``ref_a``. Each
compared arc of every mode and corner equals flat timing without derates
within 1 ps.

.. table:: Model arcs against flat timing, func_a, slow corner, release 1.0 database

   ==============================  ================  ================
   Arc                             Model             Flat
   ==============================  ================  ================
   ``err_*`` setup to bin_clk      0.615 ns          0.615 ns
   ``err_*`` hold to bin_clk       0.388 ns          0.388 ns
   ``corr_*`` clock to output      3.407 ns          3.407 ns
   ``ring_in_*`` setup             2.696 ns          2.696 ns
   ``ring_in_*`` hold              0.477 ns          0.477 ns
   ``ring_out_*`` clock to output  1.946 ns          1.946 ns
   ``ref_a`` insertion             2.290 ns          2.290 ns
   ==============================  ================  ================

The models handed over with release 1.0 in run rel1 count the 20 fF output
load of the constraints twice in their clock-to-output arcs. The wires that
each session reduced for its flat figures kept that load.
``write_timing_model`` sets the output loads aside and adds the load back
from the output buffer's delay table, but it started from arrivals that
already held the 20 fF. Each model is now written after a fresh read of the
parasitics. At 20 fF plus the pin capacitance the release 1.0 arcs read 91
to 101 ps over flat timing at the slow corner and about 38 ps over it at
the fast corner. The comparison of run rel1 gave 77 to 84 ps and 33 to 35
ps, because it read the tables at 20 fF alone.

The full comparison of every mode and corner is written by ``make views``
to ``reports/8_view_models.txt`` in the build folder. It fails where a
compared arc differs from flat timing without derates by more than 2 ps.

6.3 Parasitics
--------------

The parasitics are extracted once at nominal with the kit's extraction
rules. The typical file is that extraction, and the slow and fast files
scale its capacitance by 1.12 and 0.88, which is how sign-off reads the
corners. Resistance is the same in all three files.

6.4 Constraints
---------------

Each SDC view is written from the committed constraints of its mode on the
final database. It sources no file and uses no Tcl variable. Each
exception, case analysis and disabled arc keeps its reason as a comment,
and the file states that it is generated. The ring budgets of the
functional modes and the tester budgets of shift and capture count from the
mean clock arrival at the registers of that clock (section 3). The view names the register nearest
that mean at the slow corner as the ``-reference_pin`` of those delays, and
lists the mean arrival at each corner in a comment. Sign-off times one
corner a session, and there the register nearest the mean can differ with
the corner. The comment names that register too, and at the typical and
fast corners the worst slack of a view differs from sign-off's by the
distance between the two registers where a budgeted port path is the worst
path of its mode and corner. The reference registers are timed one corner
a session. In run s34 the shift and capture views read setup 3.6 ps and
1.6 ps above sign-off at the typical and fast corners, with over 26 ns of
slack.

.. table:: Reference registers of the SDC views, release 1.6, run s34

   =========  ============  ===========================================================  ===============
   Mode       Clock         Reference pin                                                Mean, slow
   =========  ============  ===========================================================  ===============
   func_a     ``ring_clk``  u_ring_client.coefficient_im[11]_reg/CLK                     1.113 ns
   func_b     ``ring_clk``  u_ring_client.coefficient_im[11]_reg/CLK                     1.113 ns
   shift      ``ref_a``     u_ingress_fifo.u_read_pointer_sync.stage_first[2]_reg/CLK    1.526 ns
   capture    ``ref_a``     u_ingress_fifo.u_read_pointer_sync.stage_first[2]_reg/CLK    1.526 ns
   =========  ============  ===========================================================  ===============

Timing of ``final.v`` with the SPEF of a corner under a view gives the worst
setup and hold slack of the committed constraints at that corner, within
2 ps apart from the case above. ``make views`` checks the worst figure of
each mode this way and writes every corner to ``reports/8_view_sdc.txt``.
The views of release 1.6 were also set against the slacks of its record
run s34. Every figure below equals sign-off's except the setup of shift
and capture at the fast corner, which the views read 1.6 ps higher.

.. table:: Worst slack under the SDC views, release 1.6, run s34

   =========  ============  ==============  ==============
   Mode       Corner        Setup           Hold
   =========  ============  ==============  ==============
   func_a     slow          +0.3133 ns      +0.0524 ns
   func_a     fast          +5.2147 ns      +0.0461 ns
   func_b     slow          +2.9013 ns      +0.0524 ns
   func_b     fast          +7.8027 ns      +0.0461 ns
   shift      slow          +26.6478 ns     +0.1894 ns
   shift      fast          +27.9168 ns     +0.0538 ns
   capture    slow          +24.6497 ns     +0.1893 ns
   capture    fast          +27.2367 ns     +0.0538 ns
   =========  ============  ==============  ==============

The block is not signed off until one run gives SIGNOFF PASS. The current
state of sign-off and the figures reached are given in the repository's
README.
