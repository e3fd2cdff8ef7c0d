..
   ============================================================================
   s06_signoff.rst  make signoff with the ECO route fallback
   ============================================================================

Runs r08, s06, s07 and s08: make signoff with the ECO route fallback
====================================================================

1. Run r08, the stop of run s05
-------------------------------

Run r08 repeated the first func_a ECO round of run s05 at eight threads,
from s05's shift-round database and its extracted wires, with probes on
net ``_28847_`` at the start, after the release of changed nets and after
the global route. The probes read the same two pins, a kept wire and the
same six guides at all three points::

   probe start: wire 1 pins _33195_ sg13g2_nand2_2 {404160 816480}
     _33182_ sg13g2_nand3_1 {398400 820260} guides Metal1 396000 820800 ...
   probe global_routed: wire 1 pins _33195_ sg13g2_nand2_2 {404160 816480}
     _33182_ sg13g2_nand3_1 {398400 820260} guides Metal1 396000 820800 ...

The net was neither changed by repair nor given new guides, so the break
came from the detailed router itself, which rerouted part of a kept net
next to the new cells and left the driver's access stub behind. The router
then stopped again with DRT-0206 on the same net, as in s05.

The ECO and the antenna rounds of both routing stages now catch the error
and route every signal net again on the guides of the session's global
route (commit 07dae20). In r08 that route ended with eight violations,
Metal2 shorts and spacing against VDD rails at the north edge and beside
``net1614``. The antenna rounds then passed, and the second func_a round,
run in r08 at four threads, routed its changed nets with no violation.

2. Run s06
----------

Run s06 is ``make signoff THREADS=8`` in a fresh clone of commit 906293f
with an empty build folder. It reached the GDS in about 110 minutes. Its
first func_a ECO round stopped in the router as in s05 and then took the
new route of every signal net::

   [ERROR DRT-0206] checkConnectivity error.
   route: detailed route stopped (DRT-0206), every signal net is routed again

The whole sign-off then ended::

   SIGNOFF FAIL blc (not signed off): 24 passed; failed: clocks; open:
   routing, lvs, parasitics, electrical

Timing was met in every mode and corner. The table gives the worst slack of
each mode and corner.

.. table:: Timing of run s06 (worst slack in ns)

   =======  ==========  ==========  ==========  ==========
   Mode     Setup slow  Hold slow   Hold typ    Hold fast
   =======  ==========  ==========  ==========  ==========
   func_a   +0.224      +0.123      +0.141      +0.069
   func_b   +2.813      +0.123      +0.141      +0.069
   shift    +26.793     +0.245      +0.141      +0.071
   =======  ==========  ==========  ==========  ==========

The clock-pin slew of the clock switch's registers passed once they were
placed beside the switch. The clocks check failed only on its pending row,
which no longer had a miss to cover::

   FAIL  clocks       24 of 25 items passed
           fail pending/*: nothing fails under the pending row blc:clocks: remove the row

Four misses were left, and each had its own cause.

Two nets were open at one cell::

   fail opens: 2 of 47661 signal nets open: _17606_ (_53864_/A1 on Metal1 at
   105.060 1086.580 um does not reach _53795_/Y), _17673_ (_53864_/A2 on
   Metal1 at 105.580 1086.580 um does not reach _54103_/B)

In the second func_a round, setup repair swapped the two inputs of the
o21ai cell ``_53864_`` in place (RSZ-0043). Neither net changed its cells,
masters or locations, so both kept wires that ended on the other pin. Net
``_17673_`` was also one of run s04's five open nets. The signature of a
net now holds the pin name of each of its cells.

Two SRAM outputs carried more load than their limit, and one SRAM input
had too slow an edge::

   fail capacitance/func_a/slow_1p08V_125C: 2 pins over; worst
   u_core.u_scr0.u_macro/A_DOUT[39] 68.07 fF (at most 64), ...
   fail slew/func_a/slow_1p08V_125C: 1 pins over; worst
   u_core.u_scr1.u_macro/A_DIN[19] 0.6984 ns (at most 0.5952)

The ECO repaired load and slew before setup and hold repair. Setup repair
then sized up the loads on the SRAM read paths, and hold repair put delay
cells on SRAM inputs. The ECO now repairs slew and load once more after
hold repair.

The electrical check also found 48 ports with no buffer::

   fail port_buffers: 48 ports meet logic with no buffer or pad between:
   bin_rst_n, corr_i[0], corr_i[10], corr_i[14], corr_i[15] and 43 more

This item failed in run s04 too. It was the one item that s04's check
summary left to its report, and the pending row of s04 did not name it.
The flow never buffered its ports. The placement stage now runs
``buffer_ports`` on inputs and outputs, with the scan inputs freed from
case analysis for it, and the clock ports are left to the tree.

The project's clock script found 0.650 ns of ``core_clk`` skew against
0.6 ns, with the latest sink ``u_core.u_avg1.read_data[1]_reg`` at
2.567 ns. The same figure was 0.652 ns on the routed wires before the ECO,
so the tree stage, not the ECO, set it. The latest leaf hung on a branch
buffer south of AVG1 at (246.7, 850.5) um, which drove leaves in the
channel between AVG0 and AVG1 up to (95.0, 1069.7) um::

   0.072   0.127  10.434 ^ clkbuf_5_9__f_core_clk_trunk_47867_regs/X (sg13g2_buf_16)
   0.065   0.521  10.955 ^ clkbuf_leaf_18_core_clk_trunk_47867_regs/X (sg13g2_buf_16)

That channel opens only to the east, so the routed branch ran round the
macro, and the leaf took 0.52 ns. The 128 ``core_clk`` sinks in the
channel now get a tree of their own from a buffer at the channel's east
mouth, at (775, 1098) um.

The clock-switch run passed 16 of 16 seeds, the four-state run passed, and
the scan shift simulation passed all 13 of its checks on the final
database. DRC had 0 markers, the antenna check passed and IR drop passed.

3. Run s07
----------

Run s07 is ``make signoff THREADS=8`` in a fresh clone of commit d28ebba
with an empty build folder, which carries the four fixes of section 2. It
reached the GDS in about 82 minutes. No detailed route of its ECO stopped,
so the fallback was not used. The whole sign-off ended::

   SIGNOFF FAIL blc (not signed off): 24 passed; failed: routing, lvs,
   parasitics, clocks; open: electrical

The routing, lvs, parasitics and clocks checks failed only on their pending
rows, which had no miss left to cover. No net was open, LVS matched, every
loaded net had parasitics at every corner, and the clock-pin slew was at
most 102.4 ps at the typical corner. The slew and capacitance items of the
electrical check passed, and so did the port buffers of every port but one.

The table gives the worst slack of each mode and corner.

.. table:: Timing of run s07 (worst slack in ns)

   =======  ==========  ==========  ==========  ==========  ==============
   Mode     Setup slow  Hold slow   Hold typ    Hold fast   Output hold
                                                            fast
   =======  ==========  ==========  ==========  ==========  ==============
   func_a   +0.275      +0.128      +0.104      +0.073      +0.189
   func_b   +2.863      +0.128      +0.104      +0.073      +0.189
   shift    +26.744     +0.222      +0.128      +0.077      +0.153
   =======  ==========  ==========  ==========  ==========  ==============

The project's clock script on the final database's extracted wires read
2.390 ns of ``core_clk`` insertion in func_a and 2.369 ns in func_b, and
0.483 ns of skew over all sinks, against 0.650 ns in s06. The latest sink
was ``u_core.u_settings.window_normalize[0]_reg`` and the earliest
``u_core.u_backward_pass.operand[5]_reg``. The ``bin_clk`` skew at the west
registers was 0.089 ns. On the routed wires before the ECO the same script
read 2.391 ns and 0.483 ns, so the channel tree, not the ECO, removed the
excess.

The table compares the misses of s06 and s07.

.. table:: Misses of runs s06 and s07

   ======================================  ====================  ====================
   Item                                    s06 (906293f)         s07 (d28ebba)
   ======================================  ====================  ====================
   Open nets (routing, lvs, parasitics)    2                     0
   SRAM pins over load or slew limit       3                     0
   Ports with no buffer                    48                    1 (ref_b)
   Clock pins over fanout 8                0                     2
   core_clk skew, project's script         0.650 ns              0.483 ns
   func_a setup, slow corner               +0.224 ns             +0.275 ns
   Hold, fast corner                       +0.069 ns             +0.073 ns
   ======================================  ====================  ====================

Two misses were left in the electrical check::

   fail fanout/func_a/slow_1p08V_125C: 2 pins over; worst
   clkbuf_0_channel_clock7993/X 16 (at most 8),
   clkbuf_0_channel_clock7993_split/X 16 (at most 8)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: ref_b

The tree builder gave the channel tree a root with 32 branches, and the
tree stage's split made only one copy of it. Roots now get as many copies
as the limit needs, in strips from west to east. Port ``ref_b`` met its
clock gate and the ``ref_b`` synchronizer's scan mux directly. The mux now
takes a buffer as ``ref_a``'s side pins do, and both reference pins still
reach ``u_core_mux`` through three cells of the same types. Both fixes are
in commit 1e7d736. A tree-stage trial of that commit on s07's placed
database read no clock driver over 8 loads, and the port ``ref_b`` then
met its clock gate and one buffer.

The clock-switch run passed 16 of 16 seeds, the four-state run passed, and
the scan shift simulation passed all 13 of its checks on the final
database, whose eight chains held all 3,577 scan flip-flops. DRC had 0
markers and the router reported 0 violations. The static IR drop was
0.060%, the power 31.72 mW and the cell area 662,256 um2.

The routing congestion map of s07's final database is runs/blc_congestion.png.
It was drawn after a fresh global route with the flow's settings, which
had no overflow. Outside the macros, 3,561 of 36,498 gcells were over 80%
usage and the worst was at 100%. The map is hottest in the AVG channel,
in the logic west of the middle below AVG1 and along the north edge of the
south row. The regular stripes of high usage lie under the TopMetal1
straps of the power grid, whose stacked vias down to the Metal1 rails take
part of each gcell's capacity.

4. Run s08
----------

Run s08 is ``make signoff THREADS=8`` in a fresh clone of commit 1e7d736
with an empty build folder. Its tree stage split six roots and left no
clock driver over 8 loads, and on the routed wires before the ECO the
project's clock script read 2.379 ns of insertion and 0.481 ns of skew in
func_a. The flow's func_a setup on those wires was -0.710 ns. The shift
round and the first func_a round passed, the latter from -0.284 ns to
+0.059 ns before routing. The second func_a round crashed in setup
repair::

   Signal 11 received
    2# grt::GlobalRouter::getPinGridPositions(odb::dbNet*)
    3# rsz::Resizer::makeBufferedNetGroute(sta::Pin const*, sta::Scene const*)
    7# rsz::UnbufferMove::doMove(sta::Path const*, float)

A trial that repeated the crashed round with ``-skip_buffer_removal``
crashed again in setup repair, this time in the global router's callback
for a resized cell::

    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
    4# odb::dbInst::swapMaster(odb::dbMaster*)
    6# rsz::SizeUpMove::doMove(sta::Path const*, float)

Both crashes lie in the global router's data, which the ECO session reads
from the database's guides and does not build itself. The same ECO ran
through in s06 and s07, and the cause in s08's database was not found. The
flow is unchanged, so ``make signoff`` at the latest commit does not reach
the GDS, and s07 is the whole run of record. Run s08 reached no GDS, so the
fixes of commit 1e7d736 are not yet measured by a whole run.

5. Open
-------

The two electrical misses of s07 stand in signoff/pending until a whole
run measures the fixes of commit 1e7d736, which needs the ECO crash of
section 4 cured first. The ECO's fallback routes every
signal net again, which took about 26 minutes in run s06 and changes every
wire of the block. The cause of the router's DRT-0206 stop was not found
further than section 1.
