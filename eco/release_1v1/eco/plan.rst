.. ============================================================================
.. plan.rst  ECO plan of release 1.1, the TABLE_CLIPPED flag
.. ============================================================================

=========================================
BLC block release 1.1 ECO plan
=========================================

1. Scope
========

Release 1.1 adds STATUS bit 9, TABLE_CLIPPED, to release 1.0 as a functional
ECO on release 1.0's routed database. The bit is sticky. It is set at most two
core cycles after the backward pass writes an entry of the next table whose I
or Q component is +32767 (0x7FFF) or -32768 (0x8000). Writing 1 to
STATUS_CLEAR bit 9 clears it, and an event in the cycle of a clear wins.
``rst_n`` clears it. ``bin_rst_n``, ``ring_rst_n`` and a mode switch keep it.

The placement, clock trees, pins and outline of release 1.0 do not move. No
1.0 cell is moved or removed.

2. RTL change
=============

The change is the patch eco/patches/01_rtl.patch on release 1.0's RTL. The
patched RTL is synthesized by the 1.0 synthesis script into the netlist that
equivalence compares the ECO'd layout with. The changes are listed below.

.. table:: RTL changes

   =========================  ===================================================================
   Module                     Change
   =========================  ===================================================================
   ``blc_backward_pass``      New output ``table_clipped``, the table write of an entry with a
                              full-scale I (``result_held_re``) or Q (``result``) component
   ``blc_settings``           ``status_clear`` widens to four bits, bit 3 from data bit 9
   ``blc_core_control``       New register ``clipped_seen``, set by ``table_clipped``, cleared
                              by ``status_clear[3]``, copied into ``status[9]``
   ``blc_core``               Wiring of ``table_clipped`` and the wider ``status_clear``
   =========================  ===================================================================

The clip flag is taken from the write itself, so the bit is set one cycle
after the write in ``clipped_seen`` and two cycles after it in the core's
status word. The status word reaches the ring side through the existing
handshake, whose held and ring copies gain bit 41.

3. Registers
============

Synthesis of the patched RTL gives the four new registers below, and no 1.0
register is lost. One 1.0 register changes its next-state function.

.. table:: New and changed registers

   =======================================  =========  ============  ===================================
   Register                                 Kind       Clock         Next state
   =======================================  =========  ============  ===================================
   ``u_core.u_control.clipped_seen_reg``    new        core          clip or (kept and not cleared)
   ``u_core.u_control.status[9]_reg``       new        core          ``clipped_seen``
   ``u_status_sync.held[41]_reg``           new        core          ``status[9]`` on a new transfer
   ``u_status_sync.ring_status[41]_reg``    new        ring          ``held[41]`` on a transfer
   ``u_ring_client.output_data[9]_reg``     changed    ring          ORs ``ring_status[41]`` into a
                                                                     STATUS read
   =======================================  =========  ============  ===================================

Release 1.0 synthesized ``status[9]``, ``held[41]`` and ``ring_status[41]`` as
constant zero and removed them, so all four new registers take these names.

4. ECO logic
============

The new logic is the module ``blc_eco1_logic`` (eco/blc_eco1_logic.sv). Its
inputs are nets of the 1.0 database and its outputs drive the D pins of the
five registers. It is mapped to cells by Yosys and ABC with an area script
(44 cells in a trial mapping). Its parts are listed below.

.. table:: ECO logic

   ========================  ===========================================================================
   Part                      Function
   ========================  ===========================================================================
   Clip detect               ``table_write`` and a full-scale ``result`` or ``result_held_re``
   Clear                     ``command_valid``, ``command_address`` equal to 0x005, ``command_data[9]``
   Sticky bit                clip, or ``clipped_seen`` and no clear
   Held copy                 the select of ``held[40]``'s load multiplexer chooses ``held[41]`` or
                             ``status[9]``
   Ring copy                 the select of ``ring_status[40]``'s multiplexer chooses
                             ``ring_status[41]`` or ``held[41]``
   STATUS read               1.0's next state of ``output_data[9]`` ORed with ``ring_status[41]`` on
                             a STATUS read that no header request overrides
   ========================  ===========================================================================

Release 1.0 loads 0 into ``output_data[9]`` on a STATUS read, because
``status[9]`` is constant zero there. The OR therefore changes only that load,
and 1.0's read multiplexer stays as it is.

5. Taps
=======

Each tapped net is found by query from the register, macro pin or port that
drives it, and never by a synthesis net name. Where a buffer tree carries
the signal, the branch with a free load nearest to the new cell is taken, so
that no driver exceeds the fanout limit of 8. The taps are the Q nets of
``u_core.table_write_reg``, ``u_core.u_backward_pass.result[*]_reg``,
``result_held_re[*]_reg``, ``u_core.u_settings.command_valid_reg``,
``command_address[*]_reg`` and ``command_data[9]_reg``, the select nets of
the D multiplexers of ``held[40]_reg`` and ``ring_status[40]_reg``, the D
net of ``output_data[9]_reg``, the Q nets of ``u_ring_client.input_frame_reg``,
``input_data[15:11]_reg``, ``request_pending_reg``, ``request_write_reg`` and
``request_address[*]_reg``, and the buffered net of port ``ring_in_frame``.
The stage stops if a sibling register's D pin is not driven by a multiplexer
whose inputs come from the expected registers.

6. Physical steps
=================

The ECO stage starts from release 1.0's ``final.odb`` and writes a database
after each of the steps below. Every new instance and net name starts with
``eco1_``, except the four registers, which take the patched RTL's names.

1. Insert. Every 1.0 instance is set FIXED. The mapped ECO cells and the four
   registers are created, the registers as ``sg13g2_sdfrbpq_1`` scan flops,
   and connected to the taps. Each register takes the reset net of a sibling
   register of 1.0 that the same reset clears, as listed below.
2. Place. Each new cell starts at the centre of the pins that it connects.
   Only the fillers in a window round each new cell are removed, detailed
   placement puts the new cells in free sites with the 1.0 cells fixed, and
   the gaps left are filled again.
3. Clock. Each new register is connected to a leaf clock net of its
   sibling's clock tree, found by tracing the sibling's leaf buffer back to
   the first cell that is not a buffer, so that no gated leaf is taken. The
   nearest such leaf with fewer than 8 loads is used.
4. Scan. Each new register is stitched into the chain hop nearest to it, as
   scan data from the hop's first flop and into the hop's second flop, with
   ``SCE`` on a scan enable branch with a free load. The first and last hop
   of each chain, which carry the scan ports' budgets, are not used. The
   stage writes the new chain lengths, and the scan shift check compares the
   traced chains with them.
5. Repair. Only the new and changed nets are repaired, by sizing and
   buffering of the ECO cells, and hold on the new paths in shift mode and
   the functional modes at the fast corner.
6. Route. Global route with ``-start_incremental`` and ``-end_incremental``,
   wires removed only from nets whose pins changed, then detailed route and
   antenna repair of those nets.
7. Extract and report. Parasitics at three corners, timing of every mode and
   corner, and the picture with the new cells marked.

Every net that gains a load, the taps and the reset, clock and scan enable
branches alike, is held to the fanout limit of 8. A driver already at the
limit gets a new buffer for the ECO loads.

.. table:: Sibling registers

   =======================================  ========================================  ===================
   New register                             Sibling for reset and clock tree          Reset
   =======================================  ========================================  ===================
   ``u_core.u_control.clipped_seen_reg``    ``u_core.u_control.realigned_seen_reg``   core reset
   ``u_core.u_control.status[9]_reg``       ``u_core.u_control.status[8]_reg``        core reset
   ``u_status_sync.held[41]_reg``           ``u_status_sync.held[40]_reg``            core reset
   ``u_status_sync.ring_status[41]_reg``    ``u_status_sync.ring_status[40]_reg``     ring side reset
   =======================================  ========================================  ===================

The multiplexer polarity of the held and ring copies is taken from the pin
that carries the sibling's own Q, and the stage stops if the sibling's D
driver is not such a multiplexer.

7. Targets
==========

The targets below are set before the first ECO run and are not raised.

.. table:: ECO targets

   ==================  ===========  ============================================================
   Figure              Limit        Basis
   ==================  ===========  ============================================================
   ``cells_added``     at most 80   44 logic cells and 4 flops, with up to 32 for repair,
                                    clock and antenna cells
   ``nets_rerouted``   at most 300  about 66 tapped nets, 48 new nets, and clock, reset, scan
                                    enable and chain nets, about 130 in all, with as many again
                                    for neighbours that the router rips up
   ==================  ===========  ============================================================

Every 1.0 figure of the sign-off limits still applies to the ECO'd layout.

8. Verification
===============

The patched copy passes lock, design, bench, coverage and mutants at the
usual bars under the ECO's configuration. The ECO'd layout passes the whole
sign-off, with equivalence against the patched RTL's netlist, rtl against
the patched RTL and the frozen check against release 1.0's database. The
clock-switch run, the four-state run and the scan shift simulation run on
the ECO'd design. Release 1.0's configuration still passes on release 1.0's
database.

Whether fill cells count in ``cells_added`` and in the frozen placement is
read from the first frozen run on a trial database, before the targets are
used. The targets do not change with it.

9. Changes made while the stage was built
=========================================

The sections above are the plan as it was reviewed. The stage differs from
it in the points below, each found in a trial on a copy of the database.

.. table:: Changes from the plan

   ==========================  ==================================================================
   Step                        Change and reason
   ==========================  ==================================================================
   Names                       Logic cells are ``eco1_cell_N``, their nets ``eco1_net_N`` and the
                               fanout buffers ``eco1_fanout_buffer_N`` on ``eco1_fanout_net_N``.
                               A cell and a net of one name stopped signoff's netlist reader.
   Fanout                      ``request_address[3]`` and two buffered branches had 8 loads and
                               no free branch. A new ``sg13g2_buf_2`` takes the nearest logic load
                               of each, so the three nets keep 8 loads.
   Place                       Each new cell goes into the nearest stretch of fill of its width,
                               within 60 um in y, and only the fillers under it are removed.
                               Windows of fill round the new cells removed 683 fillers and left
                               detailed placement with no legal site for one cell (DPL-0036).
   Repair                      Repair is ``repair_design`` alone, with every 1.0 cell and every
                               unchanged net dont-touch. Hold repair stopped on a 1.0 buffer
                               (RSZ-3009), so setup and hold of the new paths are judged by
                               signoff on the extracted layout. The changed nets lose their 1.0
                               wires before the global route, since repair could not build a
                               tree from wires that miss the new pins (RSZ-0074).
   Scan                        A new register is stitched only between two flops of its own
                               clock tree. The first trial put ``ring_status[41]`` ahead of a
                               core flop, and hold in shift missed by 0.330 ns at the slow corner.
   Picture                     The picture is drawn from an instance table by
                               scripts/eco_picture.py, since the GUI's highlight does not run in
                               a batch session.
   ==========================  ==================================================================
