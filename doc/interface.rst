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

This edition specifies release 1.6 of the block. Sections 9 to 14 list
what each release from 1.1 on changed at the ports and in the registers,
and sections 2 to 8 state the behaviour of release 1.6.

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
   ``test_mode``        in     1          static        Test mode, low in operation (section 8)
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

Bins are taken from the 6th rising edge of ``bin_clk`` after ``bin_rst_n``
rises and from the 9th after ``rst_n`` rises, or the 8th while ``bin_clk``
runs at the mode B rate (specification, section 4.3). Bins on earlier
edges can be discarded.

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
0 and the entry behind it have reached it. This is the next marker when
alignment was lost 9 or more bins before it, in either mode and with or
without idle cycles, and can be
the marker after it otherwise. While no table is valid the reader is idle
and the egress does not check alignment.

A finished table whose bin count differs from the live table's is swapped in
at once, and so is the last table of the old count when a window of a new
count waits for it (specification, section 6.2). The table reader then
restarts on the new table, the rest of the turn in progress is muted, and
REALIGNED is set. The first window of a new bin count drops every older
window whose table is not finished, so that its own table is live by the
third marker after its close for N of 64 or more, as for any window
(specification, sections 6.2 and 6.5). No entry that the reader read before a restart reaches the
output, so every turn is answered whole, muted whole, or answered up to an
alignment loss or such a swap and muted from there.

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
ERROR in a request is ignored.
The response data word is the register's value for a read, and the written
data for a write.

A header that is followed by another header is not a request. It is passed
unchanged, and the second header is taken as a new message.

4.3 Writes to the core
----------------------

Writes to settings and gain words are sent to the core through an eight-entry
queue and take effect in the core in the order in which they were accepted.
A write is refused, and has no effect, in the following cases:

* the core is in reset, as the ring client's synchronized copy of ``rst_n``
  shows it, from the second or third ``ring_clk`` edge after ``rst_n`` falls
  to the second edge after it rises,
* the ring client is sending its held settings again after a core reset
  (section 6.3), or
* the queue is full. The SETTINGS_OVERRUN status bit is then set.

The ring client decides the refusal once, at the edge that decodes the
header, from signals of its own clock. The ERROR bit of the response and the
held value therefore always agree.

Every write that is answered without ERROR takes effect, also when a core
reset follows it. A core reset keeps every queue entry that the ring client
has not seen the core take, as it saw the queue one or two ``ring_clk``
cycles before the fall of ``rst_n``, and the core applies those entries after the
reset, in the order in which they were accepted and ahead of the resend.
This covers the writes still queued when ``rst_n`` falls and the writes
decoded after the fall but before the copy of ``rst_n`` is set. The effect
of such a write is listed below.

.. table:: Writes accepted near the fall of rst_n

   ==============================  ==========================================================
   Write                           Effect
   ==============================  ==========================================================
   GAIN(b)                         Applied after the reset, before the resend.
   CONTROL, WINDOW, LOOKAHEAD,     Applied after the reset, and then again with the held
   NORMALIZE, LOWPASS, COEF        value by the resend, which alone opens the first window.
   STATUS_CLEAR                    Bit 6 acts in the ring client at once. The core-held bits
                                   are cleared by ``rst_n`` in any case, and the clear is
                                   applied before any of them can be set again.
   Other addresses                 Acknowledged and ignored.
   ==============================  ==========================================================

An entry that the core applied in the last one or two ring cycles before the
fall is applied again, with the same value. The ring client's own resend of
the held settings (section 6.3) is the exception. A core reset drops every
kept entry of a resend, so the core never applies it after the reset, and
the next resend sends the held values again. The queue drains one entry in
about six core cycles, so a burst of writes on the ring, one message every
two ``ring_clk`` cycles, never fills it in normal operation. The queue
counts an entry as taken, and its place as free, two ring cycles after it
sees the core's pop.

5. Registers
============

5.1 Register map
----------------

The registers are listed below. The ring client holds the last accepted value
of every setting, and a read returns that held value. Status registers are
read from a copy that the core refreshes every few ring cycles (section 6.5).
Addresses not listed read zero. Writes to read-only, unlisted and unbuilt
addresses are acknowledged and ignored, also while the core is in reset.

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
Taps t from ``TAPS`` up to 3 are not built, and their addresses read zero.
Note 2: STATUS reads 0x0080 while the core is in reset, bit 9 included,
from the second edge after the ring client's copy of ``rst_n`` is set
(section 6.4).
After ``ring_rst_n`` alone it reads 0x0000 until the first refresh of the
ring's status copy (section 6.5).

GAIN words and STATUS_CLEAR read zero. The gain memory is not cleared by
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

A pass that has started completes whatever CONTROL says, and its table is
swapped in as usual. Only the first window of a new bin count stops the
passes of older windows (section 3.2).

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
   5      WINDOW_ABANDONED   sticky  A window was abandoned (bin count change, overflow, reset),
                                     not set by a mode switch
   6      SETTINGS_OVERRUN   sticky  A write was refused because the settings queue was full
   7      CORE_RESET         live    The core is in reset or its settings are being sent again
   8      REALIGNED          sticky  The table reader restarted after an alignment loss, or on a
                                     table of another bin count (section 3.2)
   9      TABLE_CLIPPED      sticky  An entry of a new table was written at full scale (section 5.5)
   =====  =================  ======  ===============================================================

Bits 10 to 15 read zero. Between a switch and one requested during it, a
read can show SWITCH_BUSY as 0, and STATUS.MODE then shows the mode reached.

A sticky bit is set by its event and stays set until it is cleared by
writing 1 to the same bit of STATUS_CLEAR. The core holds bits 4, 5, 8 and
9, and the ring client holds bit 6. The clear of a core-held bit reaches
the core through the settings queue like any other write to the core, and a
STATUS_CLEAR write that is refused (section 4.3) clears no bit, bit 6
included. When the event of a core-held bit falls in the core cycle in
which its clear is applied, the event wins and the bit stays set.

A STATUS read returns the ring's status copy as it stands when the response
data word is formed, two ring cycles after the request header arrives. A
core-held bit that the core sets or clears is therefore seen by reads from
the next refresh of that copy on. How the resets and a mode switch act on
the sticky bits is given in section 6.4.

5.5 TABLE_CLIPPED
-----------------

TABLE_CLIPPED shows that a correction table has reached full scale. The core
sets it at most two core cycles after the backward pass writes an entry of
the next table whose I or Q component equals +32767 (0x7FFF) or -32768
(0x8000). This holds for every entry that the pass writes, whether the
saturation ``sat16`` of the specification, section 5.4, limited the sum or
the sum was exact at full scale. An entry that stays inside full scale in
both components does not set the bit.

The bit is set when the entry is written into the next table, not when that
table goes live, so it can be seen before the swap that makes the clipped
table live. Writing 1 to STATUS_CLEAR bit 9 clears it, and an entry written
at full scale in the cycle in which the clear is applied leaves it set.
``rst_n`` clears it with the other core-held status bits. ``bin_rst_n``,
``ring_rst_n`` and a mode switch keep it.

6. Resets
=========

6.1 Reset behaviour
-------------------

Each of the three resets is asynchronous and active low. Each is released
through a synchronizer in every clock domain that it clears. Every crossing
between two domains is cleared on both sides while either side's reset is
asserted, except that a core reset keeps the settings queue's entries that
the core may not have applied (section 4.3). The memories are never
cleared.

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
``corr_valid`` stays low. What each reset does to the sticky STATUS bits is
given in section 6.4, and what STATUS reads after ``ring_rst_n`` in section
6.5.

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

After ``rst_n`` is released, the core first applies the queue entries that
the reset kept (section 4.3), without those of an earlier resend, which the
reset drops. The ring client then sends all its held
settings to the core again, in address order from WINDOW to the last tap,
and CONTROL last. Core-bound writes are refused until this is done, and
STATUS bit 7 stays set until then. A held mode request of B therefore starts a mode switch
after every core reset. The resend also follows a core reset that ends while
``ring_rst_n`` is still low, with the held values that the ring reset left.

No window starts before CONTROL has been applied. The first window after a
core reset starts at the first marker that the core sees after that, so it
averages the held WINDOW, and its table is the update that the held
settings call for. The bins up to that marker are taken and discarded. This
holds for the resend that follows the latest core reset, also when
``rst_n`` falls again while an earlier resend is still being sent.

6.4 Sticky status bits
----------------------

The resets and a mode switch act on the sticky STATUS bits as listed below.
A bit that is kept can still be set by a new event.

.. table:: Sticky bits under each reset and a mode switch

   ===  ==================  ===========  ==========================  =============  ==================  ===========
   Bit  Field               Held in      ``rst_n``                   ``bin_rst_n``  ``ring_rst_n``      Mode switch
   ===  ==================  ===========  ==========================  =============  ==================  ===========
   4    INGRESS_OVERFLOW    core         cleared                     kept           kept (note)         kept
   5    WINDOW_ABANDONED    core         cleared                     kept, and set  kept (note)         kept
                                                                     if a window
                                                                     was being
                                                                     averaged
   6    SETTINGS_OVERRUN    ring client  cleared, and held clear     kept           cleared             kept
                                         while the core is in reset
   8    REALIGNED           core         cleared                     kept           kept (note)         kept
   9    TABLE_CLIPPED       core         cleared                     kept           kept (note)         kept
   ===  ==================  ===========  ==========================  =============  ==================  ===========

Note: a core-held bit that ``ring_rst_n`` keeps is read as 0 until the first
refresh of the ring's status copy after the reset (section 6.5).

While the core is in reset, STATUS reads 0x0080, since the ring's status
copy is cleared and only CORE_RESET is set. The ring client's copy of
``rst_n`` (section 4.3) clears the status copy one edge after it is set. A
read whose response data word is formed before the copy is set shows the
status from before the reset. One formed on the next edge shows CORE_RESET
with the other bits from before the reset, and reads formed from the edge
after that show 0x0080. After ``rst_n`` is released the core-held bits read
0 until an event sets them again.

6.5 Status reads after a ring reset
-----------------------------------

The ring client reads STATUS, LIVE_COUNT and TABLE_COUNT from its copy of
the core's status, which the status transfer refreshes every few ring
cycles. ``ring_rst_n`` clears this copy, and the core keeps its own status.
The core starts a new transfer as soon as its copy of ``ring_rst_n`` is
released, and the ring's copy is refreshed when that transfer completes on
the ring side. In simulation the first refresh is made on the fifth rising
edge of ``ring_clk`` after ``ring_rst_n`` rises, two edges after the ring
client's first cycle, so a STATUS read whose request header arrives on the
fourth edge or later shows the refreshed copy.

The ring client leaves reset through a two-stage synchronizer, so it accepts
ring words from the third rising edge of ``ring_clk`` after ``ring_rst_n``
rises, or one edge later when the synchronizer resolves late. The first ring
cycle after the reset is the cycle whose word that edge samples.

A STATUS read whose request header arrives in the first ring cycle after
``ring_rst_n`` alone returns 0x0000. Every bit reads 0, the live bits and the
kept core-held sticky bits included. CORE_RESET reads 0 because the core is
not in reset, and SETTINGS_OVERRUN reads 0 because the reset cleared it. The
status transfer is released by the same synchronizer as the ring client and
needs two more ring cycles to see the core's request, so the first refresh
falls no earlier than the cycle in which this read's response data is
formed, and the read takes the copy from before the refresh. LIVE_COUNT and
TABLE_COUNT read 0x0000 in the same way.

Every read whose response data is formed after the first refresh shows the
core's status, with the kept sticky bits 4, 5, 8 and 9. Reads of the
settings return the values that ``ring_rst_n`` restored (section 5.1), while
the core goes on with the settings that it applied before the reset.

7. Mode switch
==============

A CONTROL write requests a switch of the core clock when its MODE_B differs
from the mode that the core runs or is switching to. The switch is made in
the following steps, where markers are counted as the core sees them.

1. No new pass starts. The core waits until every running pass has finished
   and its table has been swapped in. A window that closes in these steps,
   or waits for its forward pass, is discarded.
2. At the next marker the core mutes the output, abandons the averaging
   window in progress and starts to drain the ingress queue, one bin per core
   cycle, without averaging.
3. At the following marker, which starts the first muted turn, the clock
   switch changes the core clock to the requested reference. The clock gap
   therefore never falls into a turn that is still played.
4. The core keeps draining until the second marker after the switch has
   completed. The neighbour must change the rate of ``bin_clk`` within this
   interval.
5. At the second marker after the switch has completed, the table reader
   restarts at entry 0, and four core cycles later the core stops muting.
6. The first window starts at the first marker that the core sees once 32
   core cycles, a further marker and 64 bins have passed since step 5. The
   bins up to it are taken and discarded, so the window averages only turns
   that were played unmuted, over the largest lookahead too.

A mute that the core sets or clears at a marker takes effect at the west port
from the next marker, because the egress samples it only at markers.

Seen at the west port, the first muted turn is Tm. The neighbour may send the
bins of turns Tm and Tm + 1 at either rate, and must send every bin from the
marker of turn Tm + 2 on at the new rate. When N is at least 64 and the bins
come back to back, the first unmuted turn is Tm + 3 and the first averaged
turn is Tm + 4. The tables are kept throughout.

The muted turns depend on the bin count and on the spacing of the bins, as
listed below. A short turn can end before a change of the mute reaches the
egress, so the change then takes effect one marker later.

.. table:: Muted turns of a switch

   ==========  =====================================  ==============  ==============
   N           Bins                                   Muted turns     First unmuted
   ==========  =====================================  ==============  ==============
   10 to 512   any spacing                            Tm to Tm + 2    Tm + 3
   6 to 9      at least one idle cycle after each     Tm to Tm + 2    Tm + 3
   2 to 9      any other spacing                      not specified   not specified
   ==========  =====================================  ==============  ==============

Every turn of a switch is answered whole or muted whole, for every N. An
alignment loss in the muted turns, which the clock gap can cause, waits for
the restart of step 5, so a switch sets no REALIGNED for N of 10 or more.

A request that restores the running mode before the clock has changed
cancels the switch. In step 1 nothing is muted and SWITCH_BUSY clears, and
the wait of step 6 after an earlier switch goes on as if no request had
come. In step 2 the steps run to their end with the clock unchanged. Any other
request that arrives while a switch is in progress is served after it, so
the block always ends in the mode last requested.

8. Test mode
============

8.1 Effect of test_mode
-----------------------

``test_mode`` is low in operation. With ``test_mode`` and ``scan_en`` high,
the registers form the scan chains and shift on ``ref_a`` (specification,
section 10). The table below lists what ``test_mode`` changes, whatever the
level of ``scan_en``.

.. table:: Effect of test_mode

   ==============================  ====================================  ======================================
   Item                            ``test_mode`` low                     ``test_mode`` high
   ==============================  ====================================  ======================================
   ``core_clk``                    ``ref_a`` or ``ref_b``, as the clock  ``ref_a``, whatever the clock switch
                                   switch enables them                   enables
   Bin and ring domains            ``bin_clk`` and ``ring_clk``          ``ref_a``
   Clock switch enable registers   ``ref_a`` side on ``ref_a``,          both sides on ``ref_a``
                                   ``ref_b`` side on ``ref_b``
   Reset of each domain            reset port through the domain's       reset port directly, past the
                                   reset synchronizer                    synchronizer
   SRAMs                           enabled by their units                disabled, no read and no write
   ``corr_*``, ``ring_out_*``      driven by the block                   held at zero
   ==============================  ====================================  ======================================

``test_mode`` asserts no reset. While it is high, a reset port that falls
clears its domains at once, and a reset port that rises releases them at
once, with no synchronization to ``ref_a``. The reset synchronizers keep
running on ``ref_a``, so a synchronizer whose port has been high for two
``ref_a`` cycles is released when ``test_mode`` falls, and the domain stays
out of reset.

The four clock multiplexers that ``test_mode`` drives, one each for
``core_clk``, the bin domain, the ring domain and the ``ref_b`` side of the
clock switch, are single kit cells (``sg13g2_mux2_2``) and are not
glitch-free. A change of ``test_mode`` while one of their inputs is high can
give a register a short pulse or take an edge from it.

From release 1.3 the reset bypass of each domain is the same kit cell. Its
output holds its level while ``test_mode`` changes with both of its inputs
high, so a ``test_mode`` change with every reset released does not clear a
domain. In releases 1.0 to 1.2 the bypass was built from gates that could
pulse low at that moment.

8.2 Test mode without a reset
-----------------------------

``test_mode`` can rise and fall without a reset. The block is then not reset,
and every register keeps its state across both changes of ``test_mode`` and
goes on operating, clocked by ``ref_a`` while ``test_mode`` is high, when all
of the following hold:

* ``scan_en`` stays low while ``test_mode`` is high. A ``ref_a`` edge with
  ``scan_en`` high shifts every chain, and the functional state is lost.
* ``rst_n``, ``bin_rst_n`` and ``ring_rst_n`` have been released in every
  domain before ``test_mode`` rises, and stay high until it has fallen.
* ``test_mode`` changes only while ``ref_a``, ``ref_b``, ``bin_clk`` and
  ``ring_clk`` are all low, and all four stay low for at least 5 ns before
  and 5 ns after the change at the ports. The neighbours stop ``bin_clk``
  and ``ring_clk`` for it. At the slow corner the selects move up to
  2.8 ns after a ``test_mode`` edge at the port, and the multiplexer inputs
  up to 0.5 ns after a clock edge (capture tree report of run s26).
* The last edge of each functional clock comes at least one of that
  clock's periods before the first ``ref_a`` edge after ``test_mode``
  rises, and the last ``ref_a`` edge comes at least 40 ns before the first
  functional edge after ``test_mode`` falls. A path launched on the last
  edge of one clock then settles before the first edge of the other
  captures it. Without this gap a bin path, which needs up to 10.66 ns at
  the slow corner (run s26), would be captured by ``ref_a`` after the 8.70 ns high
  time of ``bin_clk`` alone.
* The neighbour holds ``err_valid`` low while ``test_mode`` is high, or
  drives the west inputs from ``ref_a`` within capture's budget (section
  8.4). Inputs launched on
  ``bin_clk`` reach registers that ``ref_a`` clocks with no synchronizer,
  and a metastable ``err_valid`` can corrupt the ingress queue for good.

The SRAMs keep their contents while ``test_mode`` is high, because nothing
writes them, but the reads made in that time return data that the block
does not define. The registers go on operating on that data. The following
is therefore not kept, and the user must allow for it as stated:

* A pass that runs while ``test_mode`` is high writes nothing, and its table
  is swapped in with whatever its bank held before. In release 1.1 such a
  pass can also set TABLE_CLIPPED. Before ``test_mode`` rises, LOOP_ENABLE
  must be cleared or PASS_HOLD set, and every window whose forward pass has
  started must have finished its backward pass. No STATUS bit shows a
  running pass, so the wait is taken from the table latency (specification,
  section 6.3).
* Bins averaged while ``test_mode`` is high are lost, and the window in
  progress when it falls holds undefined sums. LOOP_ENABLE must stay clear,
  or PASS_HOLD set, until that window has closed, at most W of its turns
  after ``test_mode`` falls, so that the window is discarded (specification,
  section 6.2).
* The entries that the table reader read while ``test_mode`` was high, at
  most the eight of the egress queue and the two of the reader's buffer, are
  played for the first bins after ``test_mode`` falls, and their data is not
  defined.

Bins and ring words are sampled on ``ref_a`` while ``test_mode`` is high. The
core takes one bin per two ``ref_a`` cycles, so the neighbour must send at
most one valid bin in every two ``ref_a`` cycles, or the ingress queue
overflows (section 5.4, INGRESS_OVERFLOW). The bins sent in test mode are
not answered, since ``corr_*`` are held at zero, except that a bin sampled
in the last two ``ref_a`` cycles before ``test_mode`` falls can be answered
after it, with data that is not defined. The ring must carry no message while
``test_mode`` is high, because words are sampled at the ``ref_a`` rate and
``ring_out_*`` forward nothing. The muting and the egress alignment go on
through test mode as in operation.

8.3 Core clock selection
------------------------

While ``test_mode`` is high, ``core_clk`` is ``ref_a`` whatever the clock
switch selects, and the enable registers of both sides of the switch run on
``ref_a``. A mode switch
that is requested before or during test mode therefore goes on without
``ref_b`` and can complete in test mode. When ``test_mode`` falls,
``core_clk`` comes from the reference whose clock gate is enabled at that
moment, and STATUS.MODE shows that reference. If test mode ends while a
switch has disabled one side and not yet enabled the other, ``core_clk``
stays low until the switch completes on the references, as in the gap of a
switch in operation.

8.4 Timing in test mode
-----------------------

From release 1.3 the sign-off mode capture times the block with
``test_mode`` high and ``scan_en`` low, with ``ref_a`` at 25 MHz, the rate
of shift (specification, section 16). Every register path is then timed
for setup and hold at the slow and fast corners, the paths between the
core, bin and ring domains included, since all of them run on ``ref_a`` in
test mode. The inputs are timed as the tester drives them, 0 to 10 ns
after the mean ``ref_a`` arrival at the registers, and ``scan_out`` as the
tester strobes it, 10 ns before the next one (integration notes, section
3.2).

Test mode is therefore timed with ``ref_a`` at up to 25 MHz, both for the
capture cycles of scan patterns and for the operation of section 8.2. At a
higher rate it is not signed off. On the layout of release 1.6 the slowest
register path in test mode needs 10.19 ns at the slow corner, in the bin
domain at ``u_egress.answer_i``, so at the ``ref_a`` rate of 115 MHz it
misses by 1.75 ns, and the shortest period at which every register path
would meet with 3% uncertainty is 10.50 ns (run s34). The testbench run
mode_switch makes a mode switch in test mode, in simulation without delays
only (specification, section 11.2).

Releases 1.0 to 1.2 were not timed in this state.

9. Release 1.1
==============

Release 1.1 is a functional change of release 1.0 made on its layout. The
differences seen at the ports and in the registers are listed below.

.. table:: Differences from release 1.0

   ========================  ==============================  ==============================================
   Item                      Release 1.0                     Release 1.1
   ========================  ==============================  ==============================================
   STATUS bit 9              reads 0                         TABLE_CLIPPED, sticky (section 5.5)
   STATUS_CLEAR bit 9        ignored                         clears TABLE_CLIPPED
   ========================  ==============================  ==============================================

A release 1.0 layout reads STATUS bit 9 as 0 at all times, so software that
runs on both releases must not take a 0 in bit 9 as proof that no table
clipped. Nothing else differs. The ports, the rest of the register map, the
timing of every other STATUS bit, the throughput and the table latency are
those of release 1.0. Sections 6.4, 6.5 and 8 state behaviour that release
1.0 already has, except for bit 9, and that its edition of this document
left out.

10. Release 1.2
===============

Release 1.2 implements release 1.1's function again at lower power. Its
ports, register map, reset behaviour, throughput and table latency are
those of release 1.1, and every statement of sections 2 to 9 holds for it.
It stops the clock of register groups in the cycles in which they would
load an unchanged value, and it reads no live-table entry for a bin that
adds none. None of this can be seen at the ports.

With ``test_mode`` high the SRAMs are disabled, and in release 1.2 their
read registers keep their last value, where release 1.1 loaded whatever the
disabled macro presented. Section 8.2 leaves the data read in test mode
undefined in both releases.

11. Release 1.3
===============

Release 1.3 is release 1.2 with its timing in test mode signed off. Its
ports, register map, reset behaviour, throughput, table latency and every
statement of sections 2 to 10 are those of release 1.2. Its layout is built
again by the same flow, which now also repairs the capture mode, so its
cells and wires differ from release 1.2's while its outline and pins do
not. The only change that a user can rely on is section 8.4. Test mode,
whether for the capture cycles of scan patterns or for the operation of
section 8.2, is timed with ``ref_a`` at up to 25 MHz.

12. Release 1.4
===============

Release 1.4 mends the table latency, the first windows after a core reset
and a mode switch, the restarts of the table reader and the ring client's
copy of ``rst_n``, and it is laid out again from synthesis. Its ports,
register map, outline and pins are those of release 1.3. The differences
that a user can see are listed below.

.. table:: Differences from release 1.3

   ==============================  ==================================  ==================================
   Item                            Release 1.3                         Release 1.4
   ==============================  ==================================  ==================================
   Table latency, N of 64 or more  T3 for W of 3 or more, later for    T3 for every W, after a change of
                                   W = 2 once one table was late       bin count too (sections 3.2, 7)
   Table of another bin count      swapped at a wrap of the reader     swapped at once, REALIGNED set
                                                                       (section 3.2)
   First window after ``rst_n``    from the first marker, which could  from the first marker after the
                                   take WINDOW = 16                    resend (section 6.3)
   First window after a switch     Tm + 2, a muted turn                Tm + 4 for N of 64 or more
                                                                       (section 7)
   Turns after a restart of the    the first could be answered in      answered whole or muted whole,
   table reader                    part, REALIGNED clear               unless alignment is lost
   Write decoded as ``rst_n``      ERROR and the held value could      one decision (section 4.3)
   falls                           disagree
   ==============================  ==================================  ==================================

Everything else in sections 2 to 11 holds for release 1.4.

13. Release 1.5
===============

Release 1.5 mends the first table of a new bin count, the wait for the first
window after a switch and the writes accepted as ``rst_n`` falls, and it is
laid out again from synthesis. Its ports, register map, outline and pins are
those of release 1.4. The differences that a user can see are listed below.

.. table:: Differences from release 1.4

   ==============================  ==================================  ==================================
   Item                            Release 1.4                         Release 1.5
   ==============================  ==================================  ==================================
   First table of a new bin count  after T3 when N fell at a window    by T3 for N of 64 or more, by Tk
                                   close, and after Tk below 64 bins   below, whatever the count before
                                                                       (section 3.2)
   Older windows at a new count    passes ran to their swap            unfinished passes dropped
                                                                       (section 5.2)
   Request cancelled in step 1     ended the wait of step 6, so the    leaves the wait running
   after a switch                  first window could average turns    (section 7)
                                   that followed muted ones
   GAIN write accepted near the    lost when decoded before the copy   takes effect, kept in the queue
   fall of ``rst_n``               of ``rst_n`` was set or still       and applied after the reset
                                   queued at the fall                  (section 4.3)
   Place of a taken queue entry    free once the core's pop was seen   free two ring cycles later
                                                                       (section 4.3)
   ==============================  ==================================  ==================================

Everything else in sections 2 to 12 holds for release 1.5.

14. Release 1.6
===============

Release 1.6 mends the first window after a core reset that falls during, or
just after, the resend of an earlier one, and it is laid out again from
synthesis. Its ports, register map, outline and pins are those of release
1.5. The difference that a user can see is listed below.

.. table:: Differences from release 1.5

   ==============================  ==================================  ==================================
   Item                            Release 1.5                         Release 1.6
   ==============================  ==================================  ==================================
   First window after a second     could start before the second       starts at the first marker after
   ``rst_n`` that falls during,    resend had applied WINDOW, with     the second resend's CONTROL, with
   or a ring cycle or two after,   the reset WINDOW of 16 turns, or    the held WINDOW (sections 4.3,
   the resend of a first one       one marker early                    6.3)
   Kept entry of a resend          applied again after the reset       dropped (section 4.3)
   ==============================  ==================================  ==================================

Everything else in sections 2 to 13 holds for release 1.6.
