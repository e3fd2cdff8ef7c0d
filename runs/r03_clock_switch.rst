..
   ============================================================================
   r03_clock_switch.rst  First clock-switch run with late synchronizers
   ============================================================================

Run r03: clock switch with late-resolving synchronizers
=======================================================

The clock-switch run (``tests/clock_switch/run.py``) makes 40 live switches
over 16 seeds. Every synchronizer is replaced by a model that resolves a
changing bit to the old or the new value, up to one cycle late, chosen per bit
from the seed. At commit 08e76e6 eight seeds failed, all on switches from A to
B. The run printed, for seed 1::

   RESULT seed 1 FAIL ... turn 31 (Tm-1) muted from bin 16 at 54,324 ns

The turn before the first muted one lost alignment part-way. The core
switched the clock at the marker where it set the mute, while the egress was
still playing that turn. After the clock gap the table reader, which issues
two reads in three core cycles, could not refill the egress queue at the old
bin rate, and an egress pointer that resolved one cycle late then emptied the
queue. Narrowing showed it: with late resolution only in the egress queue's
write-pointer synchronizer six seeds failed, and with it only in the clock
switch, the ingress queue or the core none did.

The core now changes the clock one marker later, at the marker that starts
the first muted turn, and ends the switch at the second marker after the
switch completes. The port timeline of the interface specification, section
7, is unchanged: turn Tm is the first muted turn, Tm + 2 the first averaged
and Tm + 3 the first unmuted one.

.. table:: Before and after

   =========================  ================  ================
   Figure                     Commit 08e76e6    Commit 62b1a09
   =========================  ================  ================
   Seeds passed               8 of 16           16 of 16
   Switches A to B failed     8 of 24           0 of 24
   Longest core_clk gap       51.5 ns           46.8 ns
   Shortest core_clk phase    over 4.35 ns      over 4.35 ns
   =========================  ================  ================

The run checks the RTL only. Gate-level and timing effects of the switch are
left to static timing of the switch's cells.
