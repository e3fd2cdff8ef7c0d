..
   ============================================================================
   s04_signoff.rst  make signoff from a clean clone
   ============================================================================

Runs s04 and s05: make signoff from a clean clone
=================================================

1. Run s04
----------

Run s04 is ``make signoff THREADS=8`` in a fresh clone of commit b0ab18d
with an empty build folder. It built every stage from synthesis to the GDS
and the hand-off views, with the open bank channels, the repair targets and
the routed-wire ECO of run r07 in one shift and one func_a round, and ran
the whole sign-off with ``--record``. The whole run ended::

   SIGNOFF FAIL blc (not signed off): 22 passed; failed: routing, antenna,
   lvs, parasitics, slack; open: clocks, electrical

Timing and antennas were met. The slack and antenna checks failed only on
their pending rows, which no longer had a miss to cover::

   FAIL  slack        57 of 58 items passed
           fail pending/*: nothing fails under the pending row blc:slack: remove the row
   FAIL  antenna      1 of 2 items passed
           fail pending/*: nothing fails under the pending row blc:antenna: remove the row

The table gives the worst slack of each mode and corner.

.. table:: Timing of run s04 (worst slack in ns)

   =======  ==========  ==========  ==========  ==========  ==============
   Mode     Setup slow  Hold slow   Hold typ    Hold fast   Output hold
                                                            fast
   =======  ==========  ==========  ==========  ==========  ==============
   func_a   +0.149      +0.100      +0.121      +0.066      +0.144
   func_b   +2.737      +0.100      +0.121      +0.066      +0.144
   shift    +26.771     +0.108      +0.096      +0.072      +0.121
   =======  ==========  ==========  ==========  ==========  ==============

The routing, lvs and parasitics checks failed on the same five nets::

   fail opens: 5 of 47622 signal nets open: _03337_ (_38938_/A2 on Metal1 at
   328.353 580.298 um does not reach _38936_/Y), _03331_ (_38938_/A1 on Metal1
   at 329.245 580.070 um does not reach _38930_/Y), _27018_ ...

The antenna rounds placed diodes beside their gates, and the diodes'
legalization moved neighbouring cells. Those cells' nets kept their old
wires, which no longer reached the moved pins. Each antenna round now
releases the wires of every net whose pins moved, as the ECO already did
for its own repairs.

The electrical check found one slew miss and three capacitance misses at
SRAM pins, the worst ``u_core.u_tbl0.u_macro/A_DOUT[22]`` with 84.27 fF
against 64 fF at the slow corner. The ECO now repairs capacitance with a
20% margin. The clocks check found eight clock pins over 150 ps at the
typical corner, the worst ``u_clock_switch.enable_b_reg/CLK`` at 180.88 ps.
The clock switch's registers had been placed 550 um from the ``ref_b``
synchronizer's clock mux that drives them, and the tree stage now places
them beside the switch.

The clock script on the final database gave 2.440 ns of ``core_clk``
insertion in func_a and 2.417 ns in func_b, 0.534 ns of skew over all
``core_clk`` sinks and 0.085 ns of ``bin_clk`` skew at the west registers.
The clock-switch run and the four-state run passed. The scan shift check
stopped on a fill cell, for which it had no model (``no model of cell
sg13g2_fill_8``). Its netlist now leaves fill cells out, and on the final
database of s04 all 13 of its checks then passed.

2. Run s05
----------

Run s05 is ``make signoff THREADS=8`` in the same clone after a pull to
commit 95435f3, which carries the fixes above and a second func_a ECO
round. Synthesis to placement had the same inputs as in s04, so make
reused them by their digests and started at the tree stage. The scan shift
fix of commit 81ea5df was pulled while the run was routing. The run did not
reach the GDS. The flow's own figures before the ECO are given below, setup
at the slow corner and hold at the fast corner.

.. table:: Flow figures of run s05, func_a

   ======================================  ===========  ===========
   Point                                   Setup WNS    Hold WNS
   ======================================  ===========  ===========
   After the tree-stage repair             +0.051 ns    +0.050 ns
   Global route, after repair              -0.077 ns    -0.154 ns
   Extracted routed wires                  -0.562 ns    -0.199 ns
   After the shift ECO                     -0.352 ns    -0.212 ns
   First func_a ECO, before routing        +0.033 ns    +0.050 ns
   ======================================  ===========  ===========

The first func_a ECO round stopped in its detailed route::

   Error: _28847_ 1 pin not visited #guides = 3
   Error: checkConnectivity break, net _28847_
   [ERROR DRT-0206] checkConnectivity error.

Net ``_28847_``, driven by ``_33182_/Y``, kept a wire piece at
(400.32, 821.10) um that no longer reached its pin. The same ECO had routed
cleanly in runs r07c and s04. This record first gave a kept wire that
leaves its fresh guides as the likely cause. A repeat of that session with
probes, run r08, showed that the net's pins, wire and guides were all
unchanged by the round's repair and global route, so that cause is ruled
out. The cause and the cure are given in section 2 of the record of runs
s06 and s07.
