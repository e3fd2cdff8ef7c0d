..
   ============================================================================
   r07_channels.rst  Open bank channels, slew targets and routed repair
   ============================================================================

Run r07: bank channels, repair targets and antennas
===================================================

Run r07 answers the misses of whole run s03. It is two runs of ``make final``
from the synthesized netlist of commit 0a74435, side by side in separate
work trees. Run r07a keeps the floorplan of s03 and r07b opens the bank
channels. Both carry the same new repair settings. Run r07a ran on four
threads and r07b on eight. Both were stopped or judged at global route, as
the flow intends, and only r07b went on to detailed routing.

1. Causes
---------

The worst func_a path of s03 ran from ``u_core.phase_reg`` to
``u_core.u_avg0.u_macro/A_MEN`` through three nets that repair had left at
the kit's 2.5 ns slew table limit::

   4  224.0484  2.8475  2.2769  6.5344 ^ _53610_/Y (sg13g2_a21oi_1)
   2  145.2438  1.3875  2.0592  8.5936 v _53611_/Y (sg13g2_inv_1)
   8  228.2778  1.1687  1.2300  9.8237 v fanout4349/X (sg13g2_buf_1)

Those three stages took 5.6 ns of the 8.7 ns period. Their nets run from
the averager's registers south of AVG1 round the east end of the bank into
the AVG channel. The placer counts half-perimeter wire length and does not
see that the bank blocks the straight line. The pin-side soft blockages took
32 um of the 70 um channel, so the placer kept only the read registers
there. The same detour gave the capacitance misses on ``A_DOUT`` and the
read registers.

2. Changes
----------

The changes below went into both runs, except the floorplan, which only
r07b has.

.. table:: Changes of run r07

   ==============================  ==============================================
   Stage                           Change
   ==============================  ==============================================
   Floorplan (r07b)                Bank channels 90 um, no soft blockage in them
   Placement and repair            Data nets repaired to 0.9 ns and 500 um
   Global route                    Rebuffer cells of the tree stage removed first
   Detailed route                  Up to three rounds of diodes and rerouting
   Extraction                      Slow corner read at 1.12 times the nominal
                                   capacitance, fast corner at 0.88
   ==============================  ==============================================

The first attempt removed the rebuffer cells inside the incremental global
route and crashed the router in ``grt::GlobalRouter::removeNet``. They are
now removed before the global route. The tree-stage repair of r07b had
strung 45 ``sg13g2_buf_1`` rebuffer cells in a row on a func_a path into
``u_core.u_avg1.u_macro/A_DIN[33]``, and 169 were removed in all.

3. Results
----------

The table compares the two runs. Setup is func_a's at the slow corner, from
the flow's own reports.

.. table:: Runs r07a and r07b

   =====================================  ====================  ====================
   Figure                                 r07a, old channels    r07b, open channels
   =====================================  ====================  ====================
   Setup after the tree, estimates        +0.003 ns             -0.937 ns
   Setup at global route, before repair   -5.225 ns             -1.592 ns
   Global route overflow                  11                    0
   Setup at global route, after repair    not run               -0.232 ns
   Setup, extracted routed wires          not run               -0.218 ns
   Hold, extracted, fast corner           not run               -0.256 ns
   Router violations                      not run               0
   Antenna nets after rounds 1, 2, 3      not run               5, 1, 0
   =====================================  ====================  ====================

Run r07a had the better figure on placement estimates and the far worse one
on global-route wires, with overflow on Metal1, Metal3 and Metal5, so it was
stopped there. In r07b the func_b setup on extracted wires was +2.370 ns,
and shift setup +26.636 ns with fast-corner hold of -0.030 ns.

4. Clock arrivals
-----------------

The clock script on the extracted wires of r07b read a core_clk insertion
of 2.620 ns and a skew of 0.823 ns against 0.6. The arrivals by group show
where the spread comes from.

.. table:: core_clk arrivals on extracted wires of r07b, func_a, slow corner

   ============================  =======  =========  =========  =========
   Sinks                         Count    Earliest   Mean       Latest
   ============================  =======  =========  =========  =========
   Backward pass registers       318      1.797 ns   1.993 ns   2.132 ns
   Forward pass registers        858      1.953 ns   2.090 ns   2.182 ns
   Settings registers            219      2.134 ns   2.232 ns   2.270 ns
   AVG0 read registers           64       2.239 ns   2.464 ns   2.596 ns
   AVG1 read registers           64       2.239 ns   2.489 ns   2.606 ns
   SRAM clock pins               14       2.136 ns   2.287 ns   2.620 ns
   ============================  =======  =========  =========  =========

The AVG1 clock pin was the latest sink. Its tap buffer stood at
``read_data[0]``, at the channel's west end, and the tap net
``clkbuf_5_9__f`` carried 0.425 pF to reach it, which gave the buffer
0.618 ns of delay. The tree stage now taps each macro from the read register
nearest its clock pin and places the tap buffer between them. The datapath
clock gates of the forward and backward passes hang on one more buffer after
the second-last trunk stage, which moves their registers later.

5. Run r07c, taps and repair on routed wires
--------------------------------------------

Run r07c repeated r07b from the tree stage in the same work tree, with the
new SRAM taps and gate buffer of commit 1d5443b and the ECO stage as it
stood from commit c4b75f5 to 6e2d093. Its figures are the flow's own at
the slow corner for setup and the fast corner for hold.

.. table:: Run r07c, func_a

   ======================================  ===========  ===========  ==========
   Point                                   Setup WNS    Setup TNS    Hold WNS
   ======================================  ===========  ===========  ==========
   After the tree-stage repair             +0.032 ns    0            +0.050 ns
   Extracted routed wires                  -0.250 ns    -7.211 ns    -0.167 ns
   After ECO of shift and func_a           -0.054 ns    -0.251 ns    +0.034 ns
   After a second func_a round             +0.050 ns    0            +0.041 ns
   ======================================  ===========  ===========  ==========

The first ECO order, shift, func_b and func_a, failed in two ways. The
func_b session's hold repair took func_a setup from -0.250 to -1.124 ns,
since it saw only func_b's 2.3 ns of setup slack, and the func_a session
then stopped in repair_timing with RSZ-0074 on a hold buffer of the func_b
session whose incremental guide missed one of its pins. The ECO now repairs
shift and then func_a twice, and routes the changed nets after a full
global route. On placement estimates after the tree, r07c read a
``core_clk`` skew of 0.321 ns and SRAM clock arrivals of 2.32 to 2.36 ns.

6. Open
-------

Run r07b's routed database could not be repaired in place at first. An ECO
session that extracted the wires and then routed again started detailed
routing from 272,000 violations, since extraction rewrites the routed
wires. Extraction now runs in a session of its own before each ECO. The
router also refused its own off-grid access to SRAM pins and ports when it
read them back (DRT-1010, non-orthogonal wire), so those nets are routed
again in every ECO. Clock-pin slew at the typical corner was not measured
in r07, and the routed skew of the new taps was measured in run s04.
