..
   ============================================================================
   interface.rst  BLC block ports, protocols and registers
   ============================================================================

###############################################
BLC block interface specification
###############################################

1. Overview
===========

The ``blc`` block exchanges three kinds of traffic with the chip. The
field-feedback block on the west side sends one cavity error per bin and
receives one correction per bin, both on the forwarded ``bin_clk``. The
control ring on the south side carries register writes and reads on
``ring_clk``. The southwest corner brings the two reference clocks, the
core reset and the test controls.

This document states everything that can be seen at the ports and in the
registers. The arithmetic of the correction is given in the specification,
section 5, and the reference model implements both documents.

2. Ports
========

The ports are listed below by interface. Every input is driven by a
``sg13g2_buf_4`` and every output drives 20 fF.

.. table:: Ports

   ===================  =====  =========  ============  =========================================
   Port                 Dir    Width      Clock         Function
   ===================  =====  =========  ============  =========================================
   ``ref_a``            in     1          (clock)       Reference for mode A, 115 MHz
   ``ref_b``            in     1          (clock)       Reference for mode B, 88 MHz
   ``rst_n``            in     1          async         Core reset, active low
   ``bin_clk``          in     1          (clock)       Forwarded bin clock, 57.5 or 44 MHz
   ``bin_rst_n``        in     1          async         Bin-side reset, active low
   ``err_i``            in     16         ``bin_clk``   In-phase error, two's complement
   ``err_q``            in     16         ``bin_clk``   Quadrature error, two's complement
   ``err_turn``         in     1          ``bin_clk``   First bin of a turn (turn marker)
   ``err_valid``        in     1          ``bin_clk``   A bin is present
   ``corr_i``           out    16         ``bin_clk``   In-phase correction
   ``corr_q``           out    16         ``bin_clk``   Quadrature correction
   ``corr_valid``       out    1          ``bin_clk``   A correction is present
   ``ring_clk``         in     1          (clock)       Ring clock, 20 MHz
   ``ring_rst_n``       in     1          async         Ring reset, active low
   ``ring_in_data``     in     16         ``ring_clk``  Ring word from the upstream node
   ``ring_in_frame``    in     1          ``ring_clk``  First word of a message
   ``ring_out_data``    out    16         ``ring_clk``  Ring word to the downstream node
   ``ring_out_frame``   out    1          ``ring_clk``  First word of a message
   ``test_mode``        in     1          static        Test mode, low in operation
   ``scan_en``          in     1          ``ref_a``     Scan shift enable
   ``scan_in``          in     8          ``ref_a``     Scan chain inputs
   ``scan_out``         out    8          ``ref_a``     Scan chain outputs
   ===================  =====  =========  ============  =========================================

3. Bin protocol
===============

3.1 Error input
---------------

The neighbour presents one bin in each ``bin_clk`` cycle in which
``err_valid`` is high. The block samples ``err_*`` on the rising edge of
``bin_clk``. A turn is the sequence of bins from one turn marker up to the
next one, and ``err_turn`` is high together with ``err_valid`` on the first
bin of every turn (bin 0). ``err_turn`` is ignored while ``err_valid`` is
low. Bins may arrive back to back or with idle cycles between them, so the
bin rate never exceeds one bin per ``bin_clk`` cycle.

The bin count N of a turn is the number of valid bins from its marker up to
and excluding the next marker. N must lie between 2 and 512. Bins received
before the first marker after a reset are discarded.

3.2 Correction output
---------------------

The block answers every valid bin with exactly one output cycle. For the bin
sampled on rising edge n, ``corr_valid``, ``corr_i`` and ``corr_q`` change
on rising edge n + 2 and hold for one cycle. In cycles that answer no bin,
``corr_valid`` is low and both data outputs are zero.

For an answered bin, ``corr_valid`` is high and ``corr_i`` and ``corr_q``
hold entry b of the live correction table, where b is the bin's position in
its turn. A muted bin is answered with ``corr_valid`` low and zero data.

The core's mute is applied for whole turns, since the egress samples it at
markers only. A turn is answered when all of the following hold at its
marker:

* a correction table is valid (specification, section 6.2),
* the core is not muting the output for a mode switch (section 7), and
* the egress is aligned, which means that the bin at the marker receives
  entry 0 of the live table.

While a table is valid, the egress checks its alignment at every bin. When a
marker meets an entry other than entry 0, when entry 0 meets a bin other than
a marker, or when no entry is ready for a bin, the egress loses alignment and
the rest of that turn is muted. The table reader then restarts at entry 0,
and the egress is aligned again at the first marker after the restarted entry
0 has reached it. This is the next marker unless alignment was lost within a
few bins of it. While no table is valid the reader is idle and the egress
does not check alignment.

4. Ring protocol
================

4.1 Messages
------------

The ring is a chain of nodes. Every message has two words. The first word,
the header, is sent with ``ring_in_frame`` high, and the second word, the
data, follows in the next cycle with ``ring_in_frame`` low. Words with
``ring_in_frame`` low that do not follow a header are idle words.

The header fields are given below.

.. table:: Header word

   =======  ==========  ================================================
   Bits     Field       Meaning
   =======  ==========  ================================================
   15:13    NODE        Node address. The BLC block is node 5.
   12       WRITE       1 for a write, 0 for a read
   11       RESPONSE    0 in a request, 1 in a response
   10       ERROR       Set in a response when a write was refused
   9:0      ADDRESS     Register address (section 5)
   =======  ==========  ================================================

4.2 Forwarding and responses
----------------------------

Every word leaves on ``ring_out_*`` exactly two ``ring_clk`` cycles after it
arrives on ``ring_in_*``. Words of other nodes, responses and idle words pass
unchanged. A request to node 5, a header with RESPONSE low followed by a data
word, is replaced in the same two cycles by its response. The response header
is the request header with RESPONSE set and ERROR set for a refused write.
The response data word is the register's value for a read, and the written
data for a write.

A header that is followed by another header is not a request. It is passed
unchanged, and the second header is taken as a new message.

4.3 Writes to the core
----------------------

Writes to settings and gain words are sent to the core through an eight-entry
queue and take effect in the core in the order in which they were accepted.
A write is refused, and has no effect, in the following cases:

* the core is in reset (``rst_n`` low, or its synchronized copy on the ring
  side not yet released),
* the ring client is sending its held settings again after a core reset
  (section 6.3), or
* the queue is full. The SETTINGS_OVERRUN status bit is then set.

The queue drains one entry in about six core cycles, so a burst of writes on
the ring, one message every two ``ring_clk`` cycles, never fills it in normal
operation.

5. Registers
============

5.1 Register map
----------------

The registers are listed below. The ring client holds the last accepted value
of every setting, and a read returns that held value. Status registers are
read from a copy that the core refreshes every few ring cycles. Addresses not
listed read zero, and writes to them are acknowledged and ignored.

.. table:: Register map

   ============  ===============  ======  =======  ===============================================
   Address       Name             Access  Reset    Contents
   ============  ===============  ======  =======  ===============================================
   0x000         CONTROL          RW      0x0000   Loop enable, pass hold and mode request
   0x001         WINDOW           RW      0x0010   Turns per window, 2 to 256
   0x002         LOOKAHEAD        RW      0x0000   Lookahead L in bins, 0 to 63
   0x003         NORMALIZE        RW      0x0004   Right shift of the sums, 0 to 15
   0x004         LOWPASS          RW      0x4000   Low-pass coefficient c, unsigned Q0.16
   0x005         STATUS_CLEAR     W       0x0000   Write 1 to clear a sticky status bit
   0x008+2t      COEF_RE(t)       RW      note 1   Real part of FIR tap t, signed Q2.14
   0x009+2t      COEF_IM(t)       RW      0x0000   Imaginary part of FIR tap t, signed Q2.14
   0x010         STATUS           R       note 2   Block status
   0x011         LIVE_COUNT       R       0x0000   Bin count N of the live table
   0x012         TABLE_COUNT      R       0x0000   Tables made live since the core reset, modulo 2^16
   0x200+b       GAIN(b)          W       none     Gain of bin b, signed Q2.14, b = 0 to 511
   ============  ===============  ======  =======  ===============================================

Note 1: COEF_RE(0) resets to 0x4000 (1.0), and the other taps reset to zero.
Taps t from ``TAPS`` up to 3 are not built. Their addresses read zero and
ignore writes. Note 2: STATUS reads 0x0080 while the core is in reset.

GAIN words are write-only and read zero. The gain memory is not cleared by
any reset, so software must load every gain word that a turn uses before it
sets the loop enable.

5.2 CONTROL
-----------

.. table:: CONTROL fields

   =====  ===========  ==========================================================
   Bit    Field        Meaning
   =====  ===========  ==========================================================
   0      LOOP_ENABLE  Passes may run. Cleared, no new pass starts.
   1      PASS_HOLD    No new pass starts while set, for a gain profile load.
   2      MODE_B       Requested clock: 0 for mode A (``ref_a``), 1 for mode B
   =====  ===========  ==========================================================

A pass that has started always completes. Its table is swapped in as usual.

5.3 WINDOW, LOOKAHEAD, NORMALIZE and LOWPASS
--------------------------------------------

A WINDOW value below 2 is taken as 2 and a value above 256 as 256. LOOKAHEAD
uses bits 5:0 and NORMALIZE bits 3:0. The lookahead is used modulo the
window's bin count N.

5.4 STATUS
----------

.. table:: STATUS fields

   =====  =================  ======  ===============================================================
   Bit    Field              Kind    Meaning
   =====  =================  ======  ===============================================================
   0      TABLE_VALID        live    A table computed since the core reset is live
   1      MODE               live    Clock running in the core: 0 for ``ref_a``, 1 for ``ref_b``
   2      MUTED              live    The core mutes the output (no valid table, or a mode switch)
   3      SWITCH_BUSY        live    A mode switch is in progress
   4      INGRESS_OVERFLOW   sticky  A bin was lost because the ingress queue was full
   5      WINDOW_ABANDONED   sticky  A window was abandoned (bin count change, overflow, reset)
   6      SETTINGS_OVERRUN   sticky  A write was refused because the settings queue was full
   7      CORE_RESET         live    The core is in reset or its settings are being sent again
   8      REALIGNED          sticky  The egress lost alignment and restarted the table reader
   =====  =================  ======  ===============================================================

A sticky bit is cleared by writing 1 to the same bit of STATUS_CLEAR.

6. Resets
=========

6.1 Reset behaviour
-------------------

Each of the three resets is asynchronous and active low. Each is released
through a synchronizer in every clock domain that it clears. Every crossing
between two domains is cleared on both sides while either side's reset is
asserted. The memories are never cleared.

.. table:: What each reset does alone

   ==============  ============================================================================
   Reset           Effect when asserted alone
   ==============  ============================================================================
   ``rst_n``       Clears the clock switch (mode A), core control, the datapath, the
                   table-valid flag and the core side of every crossing. The ring client keeps
                   its held settings and refuses writes to the core. Ring reads and forwarding
                   go on. The output is muted until a table computed after the reset is live.
   ``bin_rst_n``   Clears the ingress and the egress and flushes both bin queues on both sides.
                   The averaging window in progress is abandoned, the tables are kept, and the
                   table reader restarts at entry 0. The output is muted until the first
                   marker at which the egress is aligned.
   ``ring_rst_n``  Clears the ring client, its held settings and the ring side of the settings
                   queue and status transfer. The core keeps its applied settings and goes on.
                   Ring words that arrive during the reset are neither accepted nor forwarded,
                   and ``ring_out_*`` are low.
   ==============  ============================================================================

While ``bin_rst_n`` or ``rst_n`` is asserted, no bin is accepted, and
``corr_valid`` stays low.

6.2 Minimum reset lengths
-------------------------

Each reset must be held low for at least the time given below, so that every
synchronized copy of it is seen in the slowest clock domain that it clears.
The clocks named must be running during the reset.

.. table:: Minimum reset lengths

   ==============  =========  ====================================================
   Reset           Minimum    Slowest domain that it clears
   ==============  =========  ====================================================
   ``rst_n``       200 ns     ``ring_clk``, four cycles of 50 ns
   ``bin_rst_n``   100 ns     ``bin_clk`` in mode B, four cycles of 22.7 ns
   ``ring_rst_n``  200 ns     ``ring_clk``, four cycles of 50 ns
   ==============  =========  ====================================================

6.3 Settings after a core reset
-------------------------------

After ``rst_n`` is released, the ring client sends all its held settings to
the core again, in address order from WINDOW to the last tap, and CONTROL
last. Core-bound writes are refused until this is done, and STATUS bit 7
stays set until then. A held mode request of B therefore starts a mode switch
after every core reset.

7. Mode switch
==============

A write that changes CONTROL.MODE_B requests a switch of the core clock. The
switch is made in the following steps, where markers are counted as the core
sees them.

1. No new pass starts. The core waits until every running pass has finished
   and its table has been swapped in.
2. At the next marker the core mutes the output, abandons the averaging
   window in progress and starts to drain the ingress queue, one bin per core
   cycle, without averaging.
3. At the following marker, which starts the first muted turn, the clock
   switch changes the core clock to the requested reference. The clock gap
   therefore never falls into a turn that is still played.
4. The core keeps draining until the second marker after the switch has
   completed. The neighbour must change the rate of ``bin_clk`` within this
   interval.
5. At the second marker after the switch has completed, a new window starts,
   the table reader restarts at entry 0 and the core stops muting.

A mute that the core sets or clears at a marker takes effect at the west port
from the next marker, because the egress samples it only at markers.

Seen at the west port, the first muted turn is Tm. The neighbour may send the
bins of turns Tm and Tm + 1 at either rate, and must send every bin from the
marker of turn Tm + 2 on at the new rate. The first averaged turn is Tm + 2,
and the first unmuted turn is Tm + 3, when N is at least 64. The tables are
kept throughout.

A request that arrives while a switch is in progress is served after it. A
request for the mode that is already running has no effect.
