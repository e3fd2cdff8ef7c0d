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
   ``ref_a``     115 MHz, 25 MHz in shift     Reference of mode A and the scan clock. Enters at the
                                              southwest corner.
   ``ref_b``     88 MHz                       Reference of mode B, asynchronous to ``ref_a``. Enters
                                              at the southwest corner.
   ``bin_clk``   57.5 MHz (A), 44 MHz (B)     Forwarded by the field-feedback block with the error
                                              bus. Derived from the reference that the block's core
                                              runs on, at exactly half its rate, with any fixed phase.
   ``ring_clk``  20 MHz                       Ring clock, asynchronous to the other clocks.
   ============  ===========================  ===========================================================

The insertion delay of ``core_clk`` from the ``ref_a`` or ``ref_b`` pin to
the block's sinks is budgeted at 2.7 ns at the slow corner in both
functional modes, with 0.6 ns of skew. The chip's clock tree balances
against that figure. The value reached is to be measured after clock tree
synthesis and will be given in the block's timing models.

2.2 Resets
----------

The three resets are asynchronous and active low, and may be asserted and
released in any order. Each reset must be held low for at least its minimum
length, while the clocks of the domains that it clears are running. The
minimum lengths are given in the interface specification, section 6.2, and
derived in the block specification, section 4.2. ``test_mode`` must be low
and static in operation.

3. Port timing budgets
======================

3.1 Functional modes
--------------------

The west interface is source-synchronous with the forwarded ``bin_clk``.
Its budgets count from ``bin_clk`` at the block's pin, so the block's own
``bin_clk`` insertion is inside its budget. The ring budgets count from the
mean arrival of ``ring_clk`` at the block's port registers. The budgets are
listed below.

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

In shift mode the tester drives every input up to 10 ns after the ``ref_a``
edge at the pin and strobes ``scan_out`` 10 ns before the next edge, so 20 ns
of the 40 ns period are left to the block. The budgets are listed below.

.. table:: Port budgets in shift

   =========================================  ==========  ============  ============
   Ports                                      Clock       Max           Min
   =========================================  ==========  ============  ============
   ``scan_in``, resets, ``err_*``,            ref_a       10.0 ns       0.0 ns
   ``ring_in_*`` in
   ``scan_out`` out                           ref_a       10.0 ns       0.0 ns
   =========================================  ==========  ============  ============

The functional outputs are held at zero in shift mode and carry no budget.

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
* It must not use the corrections of turns Tm to Tm + 2, which are muted.

Turn Tm is the first turn in which the block's output is muted after the
request. The tables are kept through the switch.

4.3 Software
------------

Software reaches the block as node 5 of the control ring. A message passes
the block in exactly two ``ring_clk`` cycles. Software must load every gain
word that a turn uses before it sets CONTROL.LOOP_ENABLE, because the gain
memory is never cleared. It sets CONTROL.PASS_HOLD while it loads a new gain
profile during operation. After a core reset the block sends its held
settings to the core again, and writes are refused until STATUS.CORE_RESET
is clear.

5. Power
========

The block takes one supply, VDD at 1.2 V nominal and 1.08 V at the slow
corner, and VSS. The chip connects to the block's TopMetal1 grid from
TopMetal2. The block holds its static IR drop to 3% of the supply on each
rail, measured from its own grid pins. The chip's grid above the block adds
its own drop, so the chip must budget its share of the total on its own
levels. The drop reached is to be measured.

6. Hand-off views
=================

6.1 Files
---------

The block is handed over with the files listed below. Each is built by make
from a clean checkout of the repository, ``make final`` for the layout,
netlist and abstract and ``make views`` for the rest, and all of them come
from the one routed database ``final.odb``.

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
   ``final_MODE_CORNER.lib``    Timing model of one mode (``func_a``, ``func_b``, ``shift``)
                                at one corner (``slow``, ``fast``), six files in all.
   ``final.v``                  Verilog netlist of the routed block, scan chains included,
                                without filler cells.
   ``final_CORNER.spef``        Extracted parasitics of the routed block at the ``slow``,
                                ``typ`` and ``fast`` corners.
   ``final_MODE.sdc``           Stand-alone constraints of one mode, three files in all.
   ===========================  ==============================================================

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

The clock-to-output arcs read up to 85 ps slower than flat timing at the
slow corner and up to 35 ps slower at the fast corner, for the same load.
The offset changes little over the table, so these arcs are
pessimistic by that amount.

The figures below set chosen arcs of the models against flat timing of the
block at the slow corner.

.. table:: Model arcs against flat timing, slow corner

   ==========================  =========  ================  ================
   Arc                         Mode       Model             Flat
   ==========================  =========  ================  ================
   ``err_*`` setup             func_a     TODO-FIGURE       TODO-FIGURE
   ``err_*`` hold              func_a     TODO-FIGURE       TODO-FIGURE
   ``corr_*`` clock to output  func_a     TODO-FIGURE       TODO-FIGURE
   ``ring_in_*`` setup         func_a     TODO-FIGURE       TODO-FIGURE
   ``ring_out_*`` clock to     func_a     TODO-FIGURE       TODO-FIGURE
   output
   ``core_clk`` insertion      func_a     TODO-FIGURE       TODO-FIGURE
   from ``ref_a``
   ``core_clk`` insertion      func_b     TODO-FIGURE       TODO-FIGURE
   from ``ref_b``
   ==========================  =========  ================  ================

The full comparison of every mode and corner is written by ``make views``
to ``reports/8_view_models.txt`` in the build folder.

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
functional modes and the tester budgets of shift mode count from the mean
clock arrival at the port registers. The view names the register nearest
that mean at every corner as the ``-reference_pin`` of those delays, and
lists the mean arrival at each corner in a comment. Sign-off times one
corner a session, and there the register nearest the mean can differ with
the corner. The comment names that register too, and the worst slack of a
view differs from sign-off's by the distance between the two registers
where a budgeted port path is the worst path of its mode and corner.

.. table:: Reference registers of the SDC views

   =========  ============  ========================================  ===============
   Mode       Clock         Reference pin                             Mean, slow
   =========  ============  ========================================  ===============
   func_a     ``ring_clk``  TODO-FIGURE                               TODO-FIGURE
   func_b     ``ring_clk``  TODO-FIGURE                               TODO-FIGURE
   shift      ``ref_a``     TODO-FIGURE                               TODO-FIGURE
   =========  ============  ========================================  ===============

Timing of ``final.v`` with the SPEF of a corner under a view gives the worst
setup and hold slack of the committed constraints at that corner, within
2 ps apart from the case above. ``make views`` checks this at every mode
and corner and writes the result to ``reports/8_view_sdc.txt``. The worst slacks of the release run
are listed below.

.. table:: Worst slack under the SDC views, release run

   =========  ============  ==============  ==============
   Mode       Corner        Setup           Hold
   =========  ============  ==============  ==============
   func_a     slow          TODO-FIGURE     TODO-FIGURE
   func_a     fast          TODO-FIGURE     TODO-FIGURE
   func_b     slow          TODO-FIGURE     TODO-FIGURE
   func_b     fast          TODO-FIGURE     TODO-FIGURE
   shift      slow          TODO-FIGURE     TODO-FIGURE
   shift      fast          TODO-FIGURE     TODO-FIGURE
   =========  ============  ==============  ==============

The block is not signed off until one run gives SIGNOFF PASS. The current
state of sign-off and the figures reached are given in the repository's
README.
