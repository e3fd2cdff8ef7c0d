..
   ============================================================================
   specification.rst  BLC block design specification
   ============================================================================

###############################################
BLC block specification
###############################################

1. Design
=========

The ``blc`` block computes a per-bin beam-loading correction for one RF
station of the storage ring. The field-feedback block on the west side sends
the cavity error of every bin, up to 512 bins per turn. The block averages the
error of each bin over a window of 2 to 256 turns, passes the averages through
an inverse cavity model, a per-bin gain and a zero-phase low-pass, and adds
the result to the correction table that it plays back to the west side in
every turn. Software loads the coefficients, the window and the gains over the
control ring. The block is implemented flat in IHP SG13G2 with the top module
``blc`` and seven single-port SRAMs, and it processes one bin per two core
cycles in both rate modes.

This edition describes release 1.6. Sections 14 to 19 give what each
release from 1.1 on changed.

The data flow is shown below. Everything between the two queues runs on
``core_clk``.

.. code-block:: text

   err_*  --> ingress --16-entry queue--> averager --> forward pass --> backward pass
   bin_clk                               AVG0, AVG1    GAIN, SCR0/1    SCR0/1, TBL0/1
                                                                             |
   corr_* <-- egress  <--8-entry queue--- table reader <---- live table -----+
   bin_clk

   ring_* <-> ring client --8-entry settings queue--> core control
   ring_clk               <--status transfer---------

The units and their instances in ``blc`` are listed below.

.. table:: Units

   ======================  ===============  ===========  ==================================================
   Unit                    Instance         Clock        Function
   ======================  ===============  ===========  ==================================================
   Clock switch            u_clock_switch   references   Glitch-free choice of ``ref_a`` or ``ref_b``
   Ingress                 u_ingress        bin_clk      Samples ``err_*`` and fills the ingress queue
   Egress                  u_egress         bin_clk      Plays one queue entry per bin on ``corr_*``
   Ring client             u_ring_client    ring_clk     Ring protocol, held settings, status reads
   Core                    u_core           core_clk     Averager, passes, table reader, core control
   Queues                  u_ingress_fifo,  two clocks   Gray-pointer queues across the clock boundaries
                           u_egress_fifo,
                           u_settings_fifo
   Status transfer         u_status_sync    two clocks   Core status towards the ring client
   ======================  ===============  ===========  ==================================================

2. Clocks and modes
===================

2.1 Clocks
----------

The block has four modes on one layout. In func_a the core runs on
``ref_a``, in func_b on ``ref_b``, and in shift every register shifts on
``ref_a`` at 25 MHz. In capture, from release 1.3, ``test_mode`` is high
and ``scan_en`` low, and every register loads its functional data on
``ref_a`` at 25 MHz (section 16). The clocks of each mode are given below
with their setup uncertainty, which is 3% of the clock's own period. The
hold uncertainty is 50 ps on every clock.

.. table:: Clocks per mode

   ==========  ================================  ==============  ==============  ==============  ==============
   Clock       Source                            func_a          func_b          shift           capture
   ==========  ================================  ==============  ==============  ==============  ==============
   ref_a       port ``ref_a``                    8.695 ns        8.695 ns        40.0 ns         40.0 ns
   ref_b       port ``ref_b``                    11.363 ns       11.363 ns       not defined     not defined
   core_clk    output of u_core_mux              from ref_a      from ref_b      from ref_a      from ref_a
   bin_clk     port ``bin_clk``                  17.391 ns       22.727 ns       not defined     not defined
   ring_clk    port ``ring_clk``                 50.0 ns         50.0 ns         not defined     not defined
   ==========  ================================  ==============  ==============  ==============  ==============

.. table:: Setup uncertainty

   ==========  ==========  ==========  ==========  ==========
   Clock       func_a      func_b      shift       capture
   ==========  ==========  ==========  ==========  ==========
   ref_a       0.261 ns    0.261 ns    1.2 ns      1.2 ns
   ref_b       0.341 ns    0.341 ns
   core_clk    0.261 ns    0.341 ns    1.2 ns      1.2 ns
   bin_clk     0.522 ns    0.682 ns
   ring_clk    1.5 ns      1.5 ns
   ==========  ==========  ==========  ==========  ==========

The four clock ports are mutually asynchronous. The neighbour derives
``bin_clk`` from the same reference as ``core_clk``, so the long-run bin rate
is exactly half the core rate, but the phase between them is unknown and
``bin_clk`` is treated as asynchronous. Sign-off applies a 5% derate to cells
and nets, early and late, at the slow corner (1.08 V, 125 C) and the fast
corner.

2.2 Clock switch
----------------

The switch sits at the southwest corner, next to the reference pins. Each
reference pin drives a latch-based clock gate (``sg13g2_slgcp_1`` inside
``blc_clock_gate``) directly. The gate's enable register, ``enable_a`` or
``enable_b``, is clocked by its own reference and fed by a two-stage
synchronizer. A side is enabled only after the enable of the other side has
been seen low, so the two gated clocks are never on together. The two gated
clocks are combined by an OR cell, and a scan clock multiplexer, the kit cell
instance u_core_mux, follows and selects ``ref_a`` while ``test_mode`` is
high. The output pin of u_core_mux is the root of ``core_clk``. Both
reference paths therefore pass exactly three cells of the same types, and
only the register paths of the switch see the enables.

The ``ref_b`` side registers are clocked through their own scan multiplexer,
which feeds nothing else. ``bin_clk`` and ``ring_clk`` pass through the scan
multiplexers u_bin_clock_mux and u_ring_clock_mux, which select ``ref_a`` in
test mode. In func_a and func_b the constraints hold ``enable_a`` and
``enable_b`` by case analysis, so each mode times one reference path.

A switch takes a few cycles of each reference. The latch in each gate closes
and opens only while its clock is low, so ``core_clk`` never carries a pulse
shorter than half a period of the reference that produced it. The gap between
the last edge of the old clock and the first edge of the new one was 31 to
47 ns in the clock-switch run, with synchronizers that resolve up to one
cycle late. The core makes the switch only while the output is muted
(interface specification, section 7).

2.3 Insertion budget
--------------------

The chip's clock budget allows 2.7 ns of insertion from the ``ref_a`` or
``ref_b`` pin to every ``core_clk`` sink (register and SRAM clock pins) at the
slow corner, in both functional modes, with at most 0.6 ns of skew over the
same sinks. The budget is divided as follows.

.. table:: Core clock insertion budget

   ==============================================  ========  ==================================
   Part                                            Budget    Basis
   ==============================================  ========  ==================================
   Clock gate, OR cell and u_core_mux              0.8 ns    about 0.77 ns with the 5% derate
   Clock tree from u_core_mux to the sinks         1.7 ns    southwest corner to the far macros
   Margin                                          0.2 ns
   Total                                           2.7 ns
   ==============================================  ========  ==================================

The 0.77 ns of the switch comes from the kit's slow-corner tables at the
loads of short local wires and a 0.1 ns input slew, with the 5% derate. Both
functional modes share one tree below u_core_mux, so the two modes differ
only in the switch cells, which are of the same types. The tree must reach
the north-east macros from the southwest corner, about 3.2 mm of Manhattan
distance at the planned outline. The ``bin_clk`` tree must hold its skew to
0.5 ns over the west port registers.

The channel between AVG0 and AVG1 opens only to the east (section 9.2), so
its registers take ``core_clk`` from a tree of their own, rooted at a
buffer in the channel's east mouth. A branch of the common tree would reach
them round AVG1.

After the ECO, the close stage reads the late rising arrival of every
``core_clk`` register and SRAM clock pin at the slow corner. A register that
the tree reaches more than 0.55 ns before the latest sink takes its clock
through a leaf buffer beside it, while its output paths keep 0.30 ns of
setup slack and its hold paths 0.15 ns. The 50 ps below the budget cover the
extraction of the new leaf nets. On release 1.6's build it buffered three
registers under one shallow leaf of the backward pass's gated tree, which
the tree reached 1.860 to 1.887 ns after the pin, against 2.468 ns for the
latest sink (run s34).

The clock measurement reads the slow-corner parasitics of the final
database (``final_slow.spef``, the nominal extraction with its capacitance
times 1.12) with the slow Liberty and the 5% derates, and fails without
them. On release 1.6's database (run s34) it gave 2.468 ns of insertion in
func_a and 2.435 ns in func_b, and 0.492 ns of skew over all ``core_clk``
sinks, within the budget. The ``bin_clk`` skew over the west port
registers was 0.084 ns. Up to release 1.3 the measurement read the nominal extraction,
which gave 2.398 ns in func_a on run s26's database. No
clock pin drives more than 8 loads, the kit's fanout limit, since the tree
stage splits any root with more into copies.

3. Ports
========

The ports, their widths, clocks and protocols are specified in the BLC block
interface specification, sections 2 to 4. The port timing budgets, the
drivers and loads that the chip presents, and the obligations of the
neighbours are given in the BLC block integration notes, section 3. The side
of the outline on which each port is placed is given in section 9.3.

Every switching port meets one buffer cell next to its pin, so that the
chip sees the same load and drive at each port whatever logic lies behind
it. The clock ports ``bin_clk`` and ``ring_clk`` meet their clock
multiplexers. ``ref_a`` meets its clock gate and the scan multiplexer
``u_core_mux`` directly, and ``ref_b`` its clock gate. The other loads of
each reference pin share one buffer.

4. Resets
=========

4.1 Structure
-------------

The three resets ``rst_n``, ``bin_rst_n`` and ``ring_rst_n`` are
asynchronous and active low. What each of them clears, and what it leaves,
is specified in the BLC block interface specification, section 6. Each reset
is asserted asynchronously and released through a two-stage reset
synchronizer (``blc_reset_sync``) in every clock domain that it clears. The
core keeps running through ``bin_rst_n`` and ``ring_rst_n`` alone, so the
core's copies of those two resets are asserted synchronously on ``core_clk``.
The ring client keeps its held settings through ``rst_n`` and decides from
its copy of it whether to refuse a write to the core, so that copy is a
two-stage data synchronizer on ``ring_clk``, ``u_ring_core_sync``, without a
reset. It is asserted on the second or third ``ring_clk`` edge after
``rst_n`` falls and released two edges after ``rst_n`` rises. It clears the
ring side of the status transfer synchronously, and it sets a resend flag of the ring client that has no
reset either, so that a core reset that ends inside ``ring_rst_n`` is still
followed by a resend. No ring-side register reads anything that ``rst_n``
clears asynchronously. The copy does not empty the settings queue. In its
second cycle the queue's write side renumbers its entries from the oldest
one that it has not seen taken, and a row base keeps each entry in its row,
so the core's side, which ``rst_n`` restarts at pointer zero, applies those
entries after the reset (interface specification, section 4.3). The write
side reads the read position two cycles after its synchronizer and holds it
from the copy on, so the renumbering never reads the pointer that ``rst_n``
is clearing, and an entry that the core popped less than a ring cycle
before the fall is applied again. The renumbering falls at the latest on
the fourth ``ring_clk`` edge after the fall, 200 ns at most, so within the
minimum length of ``rst_n`` and while the core's side is still in reset.
The core's side loads the row base only in its first cycle after a reset
and while a ring reset clears it, when it cannot pop. The resent CONTROL
reaches the core under the otherwise unused address 0x100, and only it
marks the settings as current (section 6.2), so a CONTROL among the kept
entries does not open the first window before the resent WINDOW. The ring
client marks every entry of a resend as it pushes it, and the queue keeps
the mark with the row. In the renumbering cycle the write side turns each
row's mark into a drop flag, which the next push into that row clears, and
the core pops a dropped entry without applying it. The kept entries of an
earlier resend, its CONTROL under 0x100 among them, therefore never reach
the core's settings, and only the resend that follows the latest core reset
marks the settings as current.
Every queue pointer or toggle that enters ``core_clk`` from a domain with its
own reset passes two synchronizer stages more than the core's copy of that
reset. The core therefore stops popping before a cleared pointer arrives,
and no entry is replayed after a reset of the other side.

In test mode each domain's reset is taken from its reset port through a
multiplexer after the synchronizer, so that shifting never clears a
register.

4.2 Minimum lengths
-------------------

A reset must last long enough for every copy of it to be asserted in the
slowest domain that it clears, and for the register behind that copy to act.
A synchronously asserted copy passes two stages and may resolve one cycle
late, so it is asserted at the latest on the third edge of its clock after
the reset falls. One more cycle lets the cleared register take effect before
the release begins. Each reset must therefore last four cycles of the
slowest clock that it clears, with that clock running. The results are given
below and agree with the minimum lengths of the interface specification,
section 6.2.

.. table:: Minimum reset lengths

   ==============  ===========================================  ==================  ==========  ==========
   Reset           Domains cleared                              Slowest clock       4 cycles    Specified
   ==============  ===========================================  ==================  ==========  ==========
   ``rst_n``       core_clk, ref_a, ref_b, bin_clk, ring_clk    ring_clk, 50 ns     200 ns      200 ns
   ``bin_rst_n``   bin_clk, core_clk                            bin_clk, 22.727 ns  90.9 ns     100 ns
   ``ring_rst_n``  ring_clk, core_clk                           ring_clk, 50 ns     200 ns      200 ns
   ==============  ===========================================  ==================  ==========  ==========

The four-stage pointer synchronizers fit within the same lengths. After
``ring_rst_n`` falls, the core's copy is asserted within three core cycles,
and the cleared write pointer of the settings queue reaches the core after
at most five core cycles, 57 ns in mode B. The copy is released at the
earliest two core cycles after ``ring_rst_n`` rises, so at the minimum length
the cleared pointer is seen more than 140 ns before the core resumes popping.
The ingress queue's write pointer under ``bin_rst_n`` arrives after at most
57 ns in the same way, against a minimum length of 100 ns.

4.3 First bin after a reset
---------------------------

The ingress pushes a bin into its queue only while ``core_running``, a
two-stage copy of the core's ``core_started`` flag on ``bin_clk``, is set.
The bin sampled on a rising edge of ``bin_clk`` is taken when
``core_running`` has risen by that edge. Below, each synchronizer may
resolve one cycle late, as in the clock-switch run.

After ``bin_rst_n`` alone ``core_started`` stays set. The bin-side reset
synchronizer releases on the 2nd edge after ``bin_rst_n`` rises and
``core_running`` rises two edges later. With both synchronizers late, bins
are taken from the 6th edge, in either mode.

After ``rst_n`` the core runs on ``ref_a`` (interface specification,
section 6.1) and waits for the chain below, counted in ``ref_a`` edges
after ``rst_n`` rises with each synchronizer late.

.. table:: Core start after rst_n, latest case

   ========================================================  ==============
   Step                                                      ``ref_a`` edge
   ========================================================  ==============
   Clock switch reset synchronizer u_reset_a releases        3
   Enable request synchronizer u_request_a_sync sets         6
   ``enable_a`` sets                                         7
   First ``core_clk`` edge through the clock gate            8
   Core reset synchronizer u_core_reset releases             10
   ``core_started`` sets                                     11
   ========================================================  ==============

The 11th ``ref_a`` edge comes at most 95.6 ns after ``rst_n`` rises. At
most six ``bin_clk`` edges fit in that time at the mode A rate (17.391 ns)
and five at the mode B rate (22.727 ns), which ``bin_clk`` may keep across
a core reset. ``core_running`` rises on the second ``bin_clk`` edge after
``core_started``, or the third when it resolves late, so bins are taken
from the 9th edge after ``rst_n`` rises at the mode A rate and from the 8th
at the mode B rate. With no late synchronizer and the most favourable
phases, bins are taken from the 5th edge after ``rst_n`` (the 4th at the
mode B rate) and from the 4th after ``bin_rst_n``, so bins on earlier edges
are never taken.

5. Processing
=============

5.1 Notation
------------

All values are two's complement integers unless stated otherwise. The
operator ``>>>`` is an arithmetic right shift, which rounds towards minus
infinity. ``satK(v)`` limits v to the range of a signed K-bit value. Bin
indices run from 0 to N - 1, where N is the bin count that a window latched
from its first turn, and ``mod N`` gives a result in that range. A complex
value is written (re, im), and every operation below applies to I and Q
alike unless a complex product is named.

5.2 Averaging
-------------

A window of W turns starts at a turn marker. For every bin b of its first
turn the averager writes the error into the accumulating bank, and for every
later turn it adds the error::

   S[b] = e[b]                          first turn
   S[b] = sat32(S[b] + e[b])            later turns

The window closes at the marker that ends its W-th turn, and the banks swap.
W is latched when the window starts. N is latched from the window's first
turn, and a turn with another count abandons the window (section 6.3).

5.3 Forward pass
----------------

The forward pass reads the closed bank and applies, for every bin b in
ascending order, the normalization, the inverse-model FIR, the gain and the
forward half of the low-pass::

   x[b] = sat18(S[b] >>> NORMALIZE)
   a[b] = sum over t = 0 .. TAPS-1 of  h[t] * x[(b + L - t) mod N]   (complex products)
   u[b] = sat18(a[b] >>> 14)
   v[b] = sat18((u[b] * g[b]) >>> 14)
   y[b] = y[b-1] + ((c * (4 * v[b] - y[b-1])) >>> 16),   y[-1] = 0

Here h[t] is the complex tap (COEF_RE(t), COEF_IM(t)) in Q2.14, L the
lookahead, g[b] the real gain word of bin b in Q2.14, and c the unsigned
low-pass coefficient in Q0.16. The complex product of x = (xr, xi) and
h = (hr, hi) is (xr*hr - xi*hi, xr*hi + xi*hr), and the sum a[b] is formed at
full precision before the shift. The low-pass state y is 20 bits wide and
never overflows, since each step moves it towards 4 * v[b] by less than the
whole distance. The pass writes y[b] to the scratch bank.

5.4 Backward pass
-----------------

The backward pass reads the scratch bank in descending bin order, applies the
backward half of the low-pass, rounds to 16 bits and adds the live table::

   z[b] = z[b+1] + ((c * (y[b] - z[b+1])) >>> 16),   z[N] = 0
   r[b] = sat16((z[b] + 2) >>> 2)
   T'[b] = sat16(T[b] + r[b])     if the table is valid and b < N_live
   T'[b] = r[b]                   otherwise

T is the live table and N_live its bin count. T' is written to the other
table bank together with its bin count N, and becomes the live table at the
next swap. Entries of T at or above N_live were never written by a pass and
are not added.

In release 1.1, every entry T'[b] that the pass writes with an I or Q
component of +32767 (0x7FFF) or -32768 (0x8000) sets STATUS.TABLE_CLIPPED
(section 6.6). This includes entries that ``sat16`` limited and entries whose
sum was exactly at full scale.

5.5 Settings of a window
------------------------

NORMALIZE, LOOKAHEAD, LOWPASS and the taps are latched at the window's close
into a copy that travels with the window through both passes. A write to any
of them during a pass therefore takes effect from the next window that
closes. A gain word takes effect when it is written. The order of a gain
write and a forward-pass read of the same bin is free, so a pass uses either
the old or the new word for that bin.

6. Schedule and control
=======================

6.1 Bin slots and memory ports
------------------------------

Every core unit works on a bin slot of two ``core_clk`` cycles, and every
single-port SRAM offers one access per cycle. The accesses of each bank per
slot are given below.

.. table:: SRAM accesses per bin slot

   ==================  ==========================================================
   Bank                Accesses in one slot
   ==================  ==========================================================
   Accumulating AVG    One read and one write (read, read, write, write per two slots)
   Closed AVG          One forward-pass read
   GAIN                One forward-pass read, and one gain write when one is queued
   Forward SCR         One forward-pass write
   Backward SCR        One backward-pass read
   Live TBL            One backward-pass read and one table-reader read
   Next TBL            One backward-pass write
   ==================  ==========================================================

The table reader may use both cycles of the live bank while no backward pass
runs. The averager takes at most two bins from the ingress queue in every
four cycles, so it keeps up with one bin per slot.

6.2 Windows, passes and table swaps
-----------------------------------

The first window after a bin-side reset starts at the first marker after
it. After a core reset, the first window starts at the first marker that the
core sees once the ring client's resend of the held settings has applied
CONTROL, its last word (interface, section 6.3). Bins taken before that
marker are discarded, so the first window averages the held WINDOW. The
first window after a mode switch starts as section 6.7 gives. A window closes at the marker that ends its W-th turn, and the next window
starts at the same marker. At every marker the count of the turn that ended
is compared with the window's N. On a mismatch the window is abandoned,
WINDOW_ABANDONED is set, and a new window starts at that marker.

A closed window's forward pass starts as soon as all of the following hold:
the forward pass of the previous window has finished, the scratch bank that
it will write has been read by the backward pass that used it, and the loop
is enabled with no pass hold. A window that closes while the loop is
disabled or a pass hold is set is discarded. When a window closes while the
other averager bank still holds a window whose forward pass has not finished
reading it, the window that closes is discarded, and the next window starts
in the same bank.

A window whose N differs from that of the last window taken for a forward
pass is the first window of a new bin count. It is discarded if it closes
while a forward pass still runs. When it is taken, every older window whose
table is not finished is dropped. A backward pass that runs on such a window
stops and writes nothing more, and a window that waits for its backward pass
frees its scratch bank. A finished table is kept. The dropped windows
averaged turns of the old count, whose tables no turn of the new count plays
whole. The new window's passes then start at once.

The backward pass of a window starts when its forward pass has finished, the
backward pass of the previous window has finished and that window's table
has been swapped in. It reads the live table and writes the other bank. The
table that it adds to is therefore the one live at its start, which after a
drop is older than the last window of the old count.

A finished table is swapped in when the table reader next wraps to entry 0.
With a small N a table can be replaced before any turn plays it.
While no table is valid the reader is idle, and the first table is swapped in
as soon as it is finished. A finished table whose bin count differs from
N_live is also swapped in as soon as it is finished, since the reader's wraps
no longer meet the markers. The reader then restarts on it, the rest of the
turn in progress is muted, and REALIGNED is set. The swap sets the table-valid flag, latches the
table's bin count as N_live and increments TABLE_COUNT. The table reader
reads N_live entries per turn, starting at entry 0, and marks entry 0 as the
first entry of a turn.

6.3 Table latency
-----------------

A window that closes at marker T0 is live by marker T3 when N is at least
64, for any W. The forward pass takes N + TAPS - 1 slots plus its pipeline,
the backward pass takes N slots plus its pipeline, and the reader wraps a
little more than eight bins ahead of the marker, since the egress queue holds
eight entries. The derivation of the bound, and the marker at which a table
goes live for smaller N, are given in section 6.5.

6.4 Muting and egress alignment
-------------------------------

The core mutes the output while no table is valid, while a mode switch
mutes it (interface, section 7) and while it is in reset. The egress samples
the mute level at each marker, so the output is muted or unmuted for whole
turns. When the egress loses alignment it asks the core to restart the table
reader. The reader then restarts at entry 0 with a new epoch, and the egress
discards the entries of the old epoch. The reader also restarts after a
bin-side reset, after an ingress overflow, at the swap of a table of another
bin count and at the end of a mode switch.

The epoch is a two-bit Gray count that the reader sends to the egress
through a two-stage synchronizer, and each entry carries the epoch in which
it was read. The epoch changes in the cycle after a restart, at least two
core cycles before the first entry of the new epoch is pushed, so the
egress knows an epoch as current, or as the one that follows it, before any
of its entries arrive. The egress discards every entry of any other epoch
and drops an alignment on it, so no entry that a restart has ended reaches
the port. The reader stops pushing in a restart cycle. Under ``bin_rst_n``
it holds through the cycle after the core's copy of the reset falls and
clears its epoch, since the cleared egress starts again from epoch 0. At the
end of a mode switch the mute clears four core cycles after the restart, so
the egress knows the new epoch before the first unmuted marker.

6.5 Minimum bin count
---------------------

The table of a window that closes at marker T0 is live from T3 when its
backward pass has written the last entry before the table reader reads
entry 0 for marker T3. The latencies that enter this bound are named below
with their budgets in core cycles.

.. table:: Latency budgets of the schedule

   =======  ======================================================================  ======
   Symbol   Latency                                                                 Budget
   =======  ======================================================================  ======
   t_in     marker at the west port until core control sees it                      12
   t_start  enabling event until the first read of a pass                           8
   t_fwd    last closed-bank read until the last scratch write                      16
   t_bwd    last scratch read until the last table write                            16
   t_lead   table reader's read of an entry until its bin arrives at the west port  24
   t_mute   core mute level until the egress can sample it                          8
   =======  ======================================================================  ======

The reader lead covers the eight entries of the egress queue (16 cycles) and
up to eight cycles of synchronizer, read and register latency. The ingress
latency covers the input register, the queue write, a four-stage pointer
synchronizer with one late cycle, and the read register.

Times are counted from the arrival of marker T0 at the west port, with
back-to-back bins, so that a turn of N bins lasts 2N core cycles. The forward
pass reads N + TAPS - 1 entries and the backward pass N entries, one per
slot. The backward pass therefore finishes at::

   F = t_in + t_start + 2 (N + TAPS - 1) + t_fwd + t_start + 2 N + t_bwd

The backward pass waits only for its own forward pass. The previous window
closed at T-2 or earlier, so its table was swapped in before T1, while the
forward pass ends after T1. The reader reads entry 0 for marker T3 no earlier
than 6N - t_lead, so the table is live from T3 when F <= 6N - t_lead, which
gives::

   2 N >= D,   D = t_in + 2 t_start + t_fwd + t_bwd + t_lead + 2 (TAPS - 1)

With the budgets, D is 86 cycles for TAPS = 2 and 90 cycles for TAPS = 4, so
the bound is met from N = 43 and N = 45. The minimum N_min = 64 holds with a
margin of 21 bins for TAPS = 2 and 19 bins for TAPS = 4. The first table
after a core reset is swapped in as soon as it is finished, and the egress
sees the cleared mute at T3 when F + t_mute <= 6N, which is a weaker
condition. A table never goes live before T3 with back-to-back bins, since
F exceeds 4N. Idle cycles between bins give the passes more time and can make
a table live at T2.

For N below the bound, a table goes live at the latest from marker Tk, where
k is the smallest integer for which F <= 2kN - t_lead::

   k = 2 + ceil(D / 2N)

The marker counts that follow from the budgets are listed below.

.. table:: Latest live marker for small bin counts

   ==========  ==============  ==============
   N           k, TAPS = 2     k, TAPS = 4
   ==========  ==============  ==============
   45 to 63    3               3
   43 to 44    3               4
   32          4               4
   24          4               4
   16          5               5
   12          6               6
   8           8               8
   4           13              14
   2           24              25
   ==========  ==============  ==============

The bound holds for the first window after the loop is enabled, and for every
window when W >= k. For N of 64 or more, k is 3, and the bound holds for W =
2 as well. The previous window then closed at T-2, its table went live by
its own T3, which is T1, and it was therefore swapped in before this
window's forward pass ended. The bound thus passes from each window to the
next.

The first window of a new bin count that section 6.2 does not discard starts
this chain again, whatever the count before it. No forward pass runs when it
is taken, and its close frees both scratch banks, so its forward pass starts
within t_start of the close as the first term of F assumes. No backward pass
of the old count runs after that. A finished table of the old count that is
not yet live is swapped in at once when this window's backward pass waits
for it, since its count differs, and the backward pass starts in the next
cycles, inside its t_start. The backward pass therefore waits only for its
own forward pass, F holds with the budgets above, and the table is live by
T3 for N of 64 or more and by Tk for smaller N, for any W. Without the drop,
the backward pass would wait for the passes of the last window of the old
count, about 4 N_old core cycles from that window's close, which exceeds
the new count's budget when N falls.

For N below 64 and W < k, the backward pass of a window can wait for the
previous table to be swapped in, windows queue behind each other, and the
rules of section 6.2 discard some of them. A later table can then go live
after Tk.

The averager sets a separate lower limit. It reads two bins and then writes
both back, in the order read, read, write, write over two slots. A read
issued in cycle t returns its data in cycle t + 2, and the sum is written in
that cycle. The two bins of a group must therefore be different entries, and
an entry must be written before it is read again. Both hold for N >= 2,
because the two bins of a group are consecutive and an entry is read again N
bins later, in a later group. With N = 1 a group would read entry 0 twice
before writing it, and one error would be lost. The interface therefore
admits N from 2 to 512.

6.6 Status path
---------------

Core control forms the core's part of STATUS in one register, which follows
its sources one core cycle later. Each sticky bit is a register of its own,
set by its event and cleared by its bit of STATUS_CLEAR, and an event in the
cycle of a clear wins. The sources are listed below. Bits 6 and 7 are formed
by the ring client.

.. table:: Sources of the core's status bits

   ===  ==================  ==================================================  ==========================
   Bit  Field               Source                                              Clear
   ===  ==================  ==================================================  ==========================
   0    TABLE_VALID         table-valid flag                                    live, follows its source
   1    MODE                ``running_a`` and ``running_b`` of the clock        live, follows its source
                            switch, two stages into the core
   2    MUTED               core mute register                                  live, follows its source
   3    SWITCH_BUSY         mode switch sequence not idle                       live, follows its source
   4    INGRESS_OVERFLOW    overflow toggle of the ingress, four stages         STATUS_CLEAR bit 4, ``rst_n``
   5    WINDOW_ABANDONED    abandon pulse of the averager                       STATUS_CLEAR bit 5, ``rst_n``
   8    REALIGNED           restart toggle of the egress, four stages, and      STATUS_CLEAR bit 8, ``rst_n``
                            the swap of a table of another bin count
   9    TABLE_CLIPPED       full-scale table write of the backward pass,        STATUS_CLEAR bit 9, ``rst_n``
                            release 1.1
   ===  ==================  ==================================================  ==========================

The backward pass flags a table write whose I or Q component is 0x7FFF or
0x8000, taken from the registers that drive the table bank's data input in
the cycle of the write. The sticky register takes the flag at the next edge
and the status register one edge later, so TABLE_CLIPPED is set two core
cycles after the write.

The status transfer u_status_sync carries a 48-bit word to the ring side.
Its bits 47:32 are the core's part of STATUS, so TABLE_CLIPPED is bit 41,
and bits 31:16 and 15:0 are LIVE_COUNT and TABLE_COUNT. The core side loads
the word into a held register and toggles its request whenever the
acknowledge, returned through four stages, equals the request. The ring side
sees the request through two stages, copies the held word into its status
copy and returns the acknowledge. Every completed handshake thus refreshes
the ring's copy, a few ring cycles apart. The ring client answers a STATUS
read with bits 15:8 and 5:0 of the STATUS part of the copy, and with its own
CORE_RESET (bit 7) and SETTINGS_OVERRUN (bit 6).

``rst_n`` clears the core side's request and acknowledge copy, and the ring
client's two-stage copy of ``rst_n`` clears the ring's copy synchronously, so
STATUS reads 0x0080 while the core is in reset. The held word has no reset,
since the ring side may be copying it when ``rst_n`` falls. It changes only
at a transfer, and no transfer starts while the core is in reset.
``ring_rst_n`` clears the ring side, the acknowledge included. The core's
synchronously asserted copy of it holds the request low and leaves the held
word and the core's status as they are. When that copy is released, the
core starts a transfer of its current status, so the ring's copy shows the
kept sticky bits from the first refresh after the reset on. A read in the
first ring cycle after the reset returns 0x0000 (interface specification,
section 6.5). ``bin_rst_n`` does not reach the status transfer.

In release 1.0, bit 9 of the core's status and bit 41 of the held word and
of the ring's copy are constant zero, and synthesis removed their
registers. Release 1.1 adds them (section 14).

6.7 First window after a mode switch
------------------------------------

The switch ends at the second marker after the clock change, as the core
sees it, with the reader restart and the mute clear of section 6.4. The
first window after it averages only turns that were played unmuted, from
their first bin and over the lookahead before it. It starts at the first
marker that the core sees once all of the following have passed since the
end of the switch:

* 32 core cycles, which cover the marker latency t_in, the four cycles from
  the restart to the mute clear and the mute latency t_mute, so that the
  next marker starts a turn that the egress plays unmuted,
* the next marker, and
* 64 bins from that marker on, which cover the largest lookahead of 63 bins.

Until then the core takes the bins and discards them. With back-to-back
bins and N of 64 or more, the first unmuted turn is Tm + 3 and the first
averaged turn Tm + 4, in the turn numbering of the interface
specification, section 7. A smaller N gives a later first window, and
idle cycles between bins can give a later one too. A switch that mutes the
output in this interval ends the wait, and its own end starts it again. A
request that is cancelled in step 1 of the interface specification, section
7, mutes nothing and leaves the wait running.

7. Memories
===========

7.1 Instances
-------------

The seven SRAMs are IHP single-port macros, each behind a wrapper module in
u_core. The macro instance inside every wrapper is u_macro. The instances are
listed below.

.. table:: SRAM instances

   ==========  ==================================  ======  ================  ===============================
   Instance    Macro                               Words   Size (um)         Role
   ==========  ==================================  ======  ================  ===============================
   u_avg0      RM_IHPSG13_1P_512x64_c2_bm_bist     512     784.48 x 191.34   averager bank, I and Q sums
   u_avg1      RM_IHPSG13_1P_512x64_c2_bm_bist     512     784.48 x 191.34   averager bank, I and Q sums
   u_scr0      RM_IHPSG13_1P_512x64_c2_bm_bist     512     784.48 x 191.34   scratch bank, low-pass state
   u_scr1      RM_IHPSG13_1P_512x64_c2_bm_bist     512     784.48 x 191.34   scratch bank, low-pass state
   u_tbl0      RM_IHPSG13_1P_512x32_c2_bm_bist     512     416.64 x 191.34   correction table bank
   u_tbl1      RM_IHPSG13_1P_512x32_c2_bm_bist     512     416.64 x 191.34   correction table bank
   u_gain      RM_IHPSG13_1P_512x16_c2_bm_bist     512     236.80 x 191.34   per-bin gain
   ==========  ==================================  ======  ================  ===============================

The macros cover 805,160 um2. They are not cleared by any reset, and the
table-valid flag, the stored bin count of each table and the loop-enable
setting keep their power-up contents away from the output.

7.2 Wrappers
------------

Each wrapper ties ``A_DLY`` to 1, every ``A_BM`` bit high and the BIST port
off. The memory enable is ``A_MEN = enable & ~test_mode``, so every macro is
disabled in shift mode. ``A_WEN`` is the write request and ``A_REN`` its
inverse. Every ``A_DOUT`` bit is captured on every clock by a register in the
wrapper, with no logic in front of it. A read presented in cycle t therefore
has its data on ``read_data`` in cycle t + 2.

7.3 Read path
-------------

The macro's clock-to-output delay leaves little of the func_a period. The
budget of the path from the SRAM clock pin to the capture register is derived
below for the slow corner.

.. table:: SRAM read path at the slow corner

   ==============================================  ==========  ==========
   Item                                            func_a      func_b
   ==============================================  ==========  ==========
   Clock period                                    8.695 ns    11.363 ns
   Setup uncertainty                               0.261 ns    0.341 ns
   Clock-to-output, largest of the three macros    6.73 ns     6.73 ns
   Same with the 5% derate                         7.07 ns     7.07 ns
   Left for wire, skew and the register's setup    1.36 ns     3.95 ns
   ==============================================  ==========  ==========

The capture register must therefore sit next to the macro's output pins, and
the clock of the capture register must not arrive earlier than the macro's
clock by more than a small part of the 1.36 ns.

7.4 Hold windows
----------------

The macros need long hold times on their inputs, above all at the slow
corner. The largest hold constraints of the kit's tables are given below, at
the smallest slews and over the whole table.

.. table:: SRAM input hold windows

   =================  ==============  ==============  ==============  ==============
   Pin, macro         Slow, minimum   Slow, largest   Fast, minimum   Fast, largest
                      slews           in the table    slews           in the table
   =================  ==============  ==============  ==============  ==============
   A_DIN, 512x64      1.05 ns         1.22 ns         0.41 ns         0.48 ns
   A_DIN, 512x32      0.91 ns         1.08 ns         0.36 ns         0.43 ns
   A_DIN, 512x16      0.74 ns         0.90 ns         0.30 ns         0.36 ns
   A_ADDR, all        0.85 ns         1.38 ns         0.34 ns         0.64 ns
   =================  ==============  ==============  ==============  ==============

The clock tree taps the SRAM clock pins early, within the 0.6 ns skew budget,
which shortens the hold requirement of the registers that drive the macros.
Hold buffers placed in the halo on each macro's pin side cover the rest.

8. Clock-domain crossings
=========================

Every crossing uses one of the structures below. Every synchronizer,
including the reset synchronizers and the pointer synchronizers, is built
from the module ``blc_sync``, whose first stage is named ``stage_first``. The
constraints put no clock groups between the functional clocks. Every
crossing is bounded by ``set_max_delay -ignore_clock_latency`` and has
``set_false_path -hold``.

.. table:: Clock-domain crossings

   ==============================  ================  ================  ==============================================
   Crossing                        From              To                Structure
   ==============================  ================  ================  ==============================================
   Ingress queue, u_ingress_fifo   bin_clk           core_clk          16 entries, Gray pointers, words qualified
                                                                       by the synchronized pointer, four stages
                                                                       into the core
   Egress queue, u_egress_fifo     core_clk          bin_clk           8 entries, Gray pointers, words qualified,
                                                                       four stages into the core
   Settings queue,                 ring_clk          core_clk          8 entries of {address, data}, Gray pointers,
   u_settings_fifo                                                     words and drop flags qualified, four stages
                                                                       into the core, row base loaded only while
                                                                       the core's side cannot pop, drop flags set
                                                                       only while the core is in reset (section 4.1)
   Status, u_status_sync           core_clk          ring_clk          toggle request and acknowledge, data held
                                                                       while the request is open (section 6.6)
   Ingress overflow                bin_clk           core_clk          toggle, four stages, one-cycle pulse
   Egress restart request          bin_clk           core_clk          toggle, four stages, one-cycle pulse
   Mute                            core_clk          bin_clk           level, two stages, sampled at markers
   Reader epoch                    core_clk          bin_clk           two-bit Gray count, two stages, bound of
                                                                       the faster period (section 6.4)
   Switch enables                  ref_a, ref_b      each other        two-stage synchronizers in u_clock_switch
   Switch state                    ref_a, ref_b      core_clk          two stages (``running_a``, ``running_b``)
   Switch select                   core_clk          ref_a, ref_b      level, two stages in each reference domain
   Resets                          each reset        each domain       reset synchronizers, synchronously
                                                                       asserted copies in the core, and the ring
                                                                       client's data copy of ``rst_n``
   ==============================  ================  ================  ==============================================

8.1 Delay bounds
----------------

A crossing path is bounded by the period of its capturing clock, with one
exception. A Gray-coded pointer must reach its synchronizer within one
period of the faster of its two clocks, whichever side launches it, so that
at most one of its bits is in flight at any capture edge. A slower bound
would let the synchronizer capture a code that the pointer never held. The
reader epoch of section 6.4, also in Gray code, takes the same bound. The
bounds and the worst routed arrival of each crossing in run s13, from
``make crossings``, are listed below. The arrivals count from the launching
clock at its port and leave the launching register's clock latency out.
The least slack of a Gray pointer bus is 6.670 ns, so the spread of its
bits' launch times, at most the 0.477 ns skew of ``core_clk``, stays far
inside the bound.

.. table:: Crossing bounds and worst routed arrivals in ns, slow corner, run s13

   ==========================  ==================  ==========  ==========  ==========  ==========
   Crossing                    Bound               func_a      func_b      Arrival A   Arrival B
   ==========================  ==================  ==========  ==========  ==========  ==========
   Ingress write pointer       faster period       8.695       11.363      1.783       1.783
   Ingress read pointer        faster period       8.695       11.363      0.474       0.474
   Egress write pointer        faster period       8.695       11.363      0.518       0.518
   Egress read pointer         faster period       8.695       11.363      1.834       1.834
   Settings write pointer      faster period       8.695       11.363      1.783       1.783
   Settings read pointer       faster period       8.695       11.363      0.510       0.510
   Ingress queue words         capturing period    8.695       11.363      6.086       6.086
   Egress queue words          capturing period    17.391      22.727      7.367       7.367
   Settings queue words        capturing period    8.695       11.363      3.673       3.673
   Status data                 capturing period    50.000      50.000      0.793       0.793
   Status handshake            capturing period    8.695       11.363      1.702       1.702
   Ingress overflow toggle     capturing period    8.695       11.363      1.668       1.668
   Egress restart toggle       capturing period    8.695       11.363      1.785       1.785
   Mute                        capturing period    17.391      22.727      0.650       0.650
   Core started                capturing period    17.391      22.727      0.357       0.357
   Switch enables              capturing period    11.363      8.695       1.289       1.509
   Switch select               capturing period    11.363      11.363      1.724       3.851
   ==========================  ==================  ==========  ==========  ==========  ==========

The reasons for the capturing period are these. A one-bit level or toggle
changes at most once in several capturing cycles, so one period of delay
only moves the cycle in which it is seen. A queue word or the held status
is read only after the synchronized pointer or request shows it written,
which takes at least two capturing cycles, so it is stable when it is read.
The resets are bounded by the period of the fastest clock that they clear,
as section 4 states.

9. Floorplan
============

9.1 Outline
-----------

The outline is a rectangle of aspect 1.5:1 with the long side east to west.
Its core area is the synthesized cell area, scan flip-flops included, plus
the macro area, divided by the starting utilization of 0.52::

   A_core = (A_cells + 805,160 um2) / 0.52
   width  = sqrt(1.5 A_core),   height = width / 1.5

With the first estimate of 0.5 mm2 of cells, the core is 2.51 mm2, about
1,940 um by 1,294 um. Up to release 1.3 the flow computed the outline from
the synthesized netlist, so the outline followed the cell area. In run p01
the synthesized cell area with scan flip-flops was 559,962 um2, which gave
a core of
1,984.8 um by 1,323.0 um and a die of 2,005.0 um by 1,345.7 um.

From release 1.4 the outline is frozen at that core of 4,135 sites by 350
rows. Release 1.4's mends raised the cell area with scan flip-flops to
567,314 um2, and an outline computed from it exceeded the die area limit of
2,700,000 um2 in run s27 (2,713,386 um2), so the starting utilization is
52.3% instead.

9.2 Macro placement
-------------------

The macros are placed along the data flow. The averager banks sit in the
north-west, the gain memory between them and the tables, the table banks in
the north-east and the scratch banks in a south row. The figure below shows
the arrangement.

.. code-block:: text

    North +------------------------------------------------------------------+
          | AVG0 (R0, pins S)           | GAIN (R0) |     | TBL0 (R0, pins S) |
          |   averager channel          |           |     |   table channel   |
          | AVG1 (MX, pins N)           |                 | TBL1 (MX, pins N) |
    West  |  ingress, egress              forward pass      backward pass     |  East
    bin   |  bin_clk registers            FIR, gain         low-pass          |
          | corner block  |  ring  | SCR0 (MX, pins N)  | SCR1 (MX, pins N)   |
    South +------------------------------------------------------------------+
            ref_a ref_b rst_n test  ring pins

The placement rules are listed below.

.. table:: Macro placement

   ==========  ============  ================  ================================================
   Macro       Orientation   Pins face         Position
   ==========  ============  ================  ================================================
   AVG0        R0            south             north row, west end
   AVG1        MX            north             under AVG0, across the averager channel
   GAIN        R0            south             north row, east of AVG0
   TBL0        R0            south             north row, east end
   TBL1        MX            north             under TBL0, across the table channel
   SCR0        MX            north             south row, east of the corner block and ring pins
   SCR1        MX            north             south row, east end
   ==========  ============  ================  ================================================

No macro is rotated by 90 degrees, so the Metal2 signal pins stay on a
horizontal edge and the Metal4 supply straps run north to south under the
Metal5 stripes. AVG0 and AVG1 face each other across a channel that holds the
averager's read registers, adder, saturation and bank select, so each bit's
pins on the two banks are aligned vertically. TBL0 and TBL1 face each other
across the backward pass's table channel in the same way. The north row is
784.48 + 236.80 + 416.64 = 1,437.92 um long, which leaves about 500 um of a
1,940 um core for halos and channels. The south row is 1,568.96 um long.

Each bank channel is 90 um high between the facing banks. Every macro has a
hard halo of 4 um, in which no row is placed. The channels carry no further
placement blockage, so that the placer keeps the averager and table logic
between the banks' pins and gives the rest of each channel to hold buffers.
Macros are placed on the manufacturing grid with their pins on the routing
tracks.

9.3 Pins
--------

Each port is placed on the side that faces its neighbour. The pin sides are
listed below.

.. table:: Pin sides

   ==========================================  ================================================
   Ports                                       Side
   ==========================================  ================================================
   ``err_*``, ``corr_*``, ``bin_clk``,         west edge, beside the ingress and egress
   ``bin_rst_n``                               registers
   ``ring_*``, ``ring_clk``, ``ring_rst_n``    south edge, between the corner block and SCR0
   ``ref_a``, ``ref_b``, ``rst_n``,            south edge at the southwest corner
   ``test_mode``, ``scan_en``
   ``scan_in``, ``scan_out``                   west edge at the southwest corner
   ==========================================  ================================================

No ring net runs under a macro, and the clock trunk leaves the corner block
on Metal4 and Metal5.

9.4 Power grid
--------------

The standard-cell rails are on Metal1. The grid uses Metal5 and TopMetal1,
and TopMetal2 is left to the chip. Metal5 stripes cross every macro and
connect to its Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` straps. The static
IR drop must stay within 3% on each rail, measured from the block's own grid
pins, since the chip's grid above the block adds its own drop. The grid
built so far has Metal5 only over the macros, with TopMetal1 stripes over the
Metal1 rails elsewhere, because Metal5 stripes in the logic area cut the
rails from TopMetal1 in the tries made. The drop has not been measured yet.

10. Test
========

Every register is a scan flip-flop except the first stage of each
synchronizer, which belongs to no chain. The registers form eight chains of
balanced length, stitched by location after global placement, from
``scan_in[k]`` to ``scan_out[k]``. In run p01 seven chains held 447
flip-flops and one held 448.

In shift mode ``test_mode`` and ``scan_en`` are high. Every clock domain then
runs on ``ref_a`` through its scan multiplexer, at 25 MHz. Each domain's reset
comes from its reset port, past the synchronizer, so shifting never clears a
register. The clock gates are latch-based cells whose test enable is
``scan_en``, so they are open while shifting. Every SRAM is disabled, and the
functional outputs are held at zero.

In capture mode ``test_mode`` stays high and ``scan_en`` is low. The clocks
and resets are those of shift mode, but every scan flip-flop loads its
functional data input, and each clock gate passes the clock only when its
functional enable is high. The tester applies one or more capture edges of
``ref_a`` at the 25 MHz of shift between the load and the unload of the
chains. Capture is timed as the fourth sign-off mode from release 1.3
(section 16).

What the block keeps when ``test_mode`` rises and falls without a reset, and
the conditions for it, are stated in the interface specification, section 8.

11. Verification
================

11.1 Reference model
--------------------

The Python module ``model.blc_model`` is the reference model of this
specification and of the interface specification. Its functions
``average``, ``forward_pass``, ``backward_pass`` and ``window_table`` compute
section 5 bit for bit. Its class ``BlcModel`` follows the block turn by turn
at the ports, with the windows, pass chaining, table swaps, muting, egress
alignment and the mode switch of section 6 and of the interface
specification. It carries every event time as an interval between the
shortest latency and the budget of section 6.5, and marks a turn inexact
when the answer depends on where the latency falls. The model leaves out
the resets, the bins of the turns around a clock switch, idle cycles between
bins, ingress overflow, settings overrun and refused writes. After ``rst_n``
alone, ``BlcModel.core_reset`` gives the block as the resend leaves it, with
the held settings and every GAIN write that was answered without ERROR. The
model has its own hand-computed checks, run with
``python3 -m unittest model.test_blc_model``.

11.2 Testbench runs
-------------------

The self-checking testbench drives the block from this specification and
compares every output bin with the model. Every run checks the output timing
of the interface specification, section 3.2, one answer per valid bin,
muting in whole turns, and the two-cycle ring latency. Every run ends with 64
cycles of shift mode at 25 MHz (section 10), in which bins, ring words and
scan data keep arriving and every functional output must stay at zero. The
runs are listed below.

.. table:: Testbench runs

   ===================  ==============================================================
   Run                  Content
   ===================  ==============================================================
   workload_a           mode A, N = 512, W = 2, settings and gains loaded over the
                        ring, several table swaps, a switch to B and back
   workload_b           the same in mode B
   min_n                N = 64 and a smaller N against the marker count of 6.5, and a
                        switch to B and back with each N from 8 to 5, every turn
                        answered whole or muted whole, REALIGNED clear
   reset_core           ``rst_n`` alone in mid-traffic, the resend of the held
                        settings, an access in the first cycle after the reset,
                        GAIN writes answered as ``rst_n`` falls, eight GAIN
                        writes queued behind a stopped core clock, and a second
                        ``rst_n`` that falls during the resend after a first
   reset_bin            ``bin_rst_n`` alone in mid-turn, realignment of the egress,
                        and with N = 65 and W = 3 a reset of 100 ns falling 6, 5 or
                        4 bins before a marker, after which the first turn answered
                        is answered whole, REALIGNED clear
   reset_ring           ``ring_rst_n`` alone, swept over the cycles of a ring
                        transfer, no replay of a queued setting
   resets_together      all resets at their minimum length from random start states
   ring_traffic         back-to-back writes in mode B, overrun, refusal, read-back,
                        forwarding of other nodes' words
   bin_count_change     N changed within a window and at a close, N growing after
                        the first table, every table of a new N live by the third
                        marker after its close with W = 2 and W = 5, N falling at
                        a window close from 272 to 69 and 275 to 71 with W = 3 and
                        269 to 82 with W = 2, the first window of the new count
                        dropping the old count's backward pass and live by T3,
                        and from 512 to 4 with
                        W = 14 and 505 to 4 with W = 16, every 4-bin table live
                        by T13, the 8th 4-bin window after 505 bins closing
                        while the old forward pass writes its scratch bank
   settings_in_passes   coefficient and gain writes in every phase of both passes
   power_up_tables      first table from random SRAM contents
   mode_switch          switches while passes run with the neighbour early and late,
                        a neighbour too late that overflows the ingress queue, a
                        switch from B to A carried out in six turns sent in test
                        mode, then a closed loop through a cavity across a switch
                        to B with W = 16 and back to A with W = 32, and a switch
                        to B with N = 160 whose wait for the first window meets a
                        request for A cancelled in step 1
   ===================  ==============================================================

The test-mode step of mode_switch checks the clock switch in test mode. A switch
from B to A is requested over the ring, and the next six turns are sent on
``ref_a`` with ``test_mode`` high and ``scan_en`` low. Every register, the
``ref_b`` side of the switch included, then runs on ``ref_a`` (section 10),
so the switch completes within those turns. After test mode is left, a
STATUS read must show mode A with no mute and no switch in progress, and
the next three turns must play the kept table in full. The first turn after
test mode is not checked, since its queue entries were read while the SRAMs
were disabled. ``test_mode`` is changed only while all four clocks are low.
The step relies on the block keeping its state when test mode is entered
and left without a reset. The interface specification, section 8.2, states
the conditions for it, and the step meets them. ``scan_en`` stays low, the
resets stay high, the ring is idle, the loop has been disabled since well
before test mode and stays disabled until the closed-loop steps, which start
with a core reset, and the turns in test mode carry one bin in every second
``ref_a`` cycle.

The GAIN-write steps of reset_core check that every write
answered without ERROR takes effect across a core reset (interface
specification, section 4.3). With W = 2, N = 96, the loop on and the gains
loaded, ``rst_n`` falls 5 ns after a rising edge E0 of ``ring_clk`` and
stays low for 250 ns. Single GAIN writes have their data word sampled on
E0 + 1 or E0 + 2, and must be answered without ERROR, or on E0 + 4, and must
be refused. Bursts of three writes, one message every two ring cycles, end with
a data word on E0 + 1 or E0 + 2. One burst writes the same bin twice, and
one carries LOWPASS and is followed by a refused GAIN write. A write whose
data word is sampled on E0 + 3 may be answered either way, and the turns
after it are checked against the tables of the answer given. Eight GAIN
writes then fill the queue while the core clock stands, two more are refused
with SETTINGS_OVERRUN, and ``rst_n`` falls as the clock restarts. The first
tables after each reset are checked whole. The vector generator fails unless
every write, accepted or refused, changes the first table when its answer is
reversed, the earlier of two writes to one bin aside. After each check the
bins are written again with the values that they should hold, so that a lost
write fails the turns after its own reset alone. Simulation resolves every
synchronizer in time, so the write decoded on E0 + 3 is always refused.

The double-reset steps of reset_core check the first window after a core
reset that falls during the resend of an earlier one (interface
specification, section 6.3). With W = 2, N = 68, the loop on and the gains
loaded, ``rst_n`` falls 5 ns after a rising edge of ``ring_clk`` for 200 ns,
and falls again for 250 ns at 420, 470, 496, 540, 610, 660, 700 or 740 ns
after it rises. The eight gaps place the second fall across the first
resend, as the table below gives.

.. table:: Second fall of rst_n in the double-reset steps

   ======  =====================================================================
   Gap     Resent CONTROL of the first resend
   ======  =====================================================================
   420 ns  not yet pushed when the ring client's copy of ``rst_n`` is set
   470 ns  pushed on the ring edge at which the copy is first seen set, when
           the queue renumbers its entries
   496 ns  pushed after the second fall, before the copy is set
   540 ns  pushed one ring edge before the second fall
   610 ns  queued and not yet taken by the core
   660 ns  taken by the core 19 ns before the fall, so kept as not seen taken
   700 ns  taken 60 ns before the fall, kept
   740 ns  taken 100 ns before the fall, kept
   ======  =====================================================================

The queue keeps entries of the first resend in every case, and its CONTROL
from 470 ns on. The next marker reaches the core during the second resend,
so the first window must start at the marker after it. Its table must be the
model's for the held settings and W = 2, and it must be live by the third
marker after the window's close. At 496 ns the held settings are the reset
values with WINDOW = 2, and the marker reaches the core about when the
resent WINDOW is applied. The positions rest on a simulation in which every
synchronizer resolves in time, so a copy of ``rst_n`` that is set a cycle
late is not simulated.

The closed-loop steps of mode_switch check the first window after a switch
(interface specification, section 7). The bench's cavity adds to the beam
loading of each bin, 4000 to 10000 in I and in Q, the correction that the
block answered L = 37 bins earlier, turned by 11/64 of a turn. The block is
set to the inverse, with COEF(0) = -exp(-j phase), LOOKAHEAD = L, gains of
1.0, LOWPASS = 0xFFFF and NORMALIZE = log2 W, and N = 96, so that one
window's table cancels the beam loading. The loop is held off for one window
after the first close, so that no window averages a turn played before the
first table. The largest cavity error of every turn must stay within 64 LSB
before each switch and from Tm + 4 on, through the first table after the
switch. The settled error is 2 LSB.

A third closed-loop step sets N = 160, L = 12, a phase
of 23/64 of a turn and W = 16, and switches from A to B. 400 ns after the
marker of Tm + 2 at the west port, CONTROL is written with mode A and at
once with mode B again, which cancels the request in step 1. The error must
stay within 64 LSB from Tm + 4 on, through the first two tables after the
switch, and STATUS must read mode B with no mute and no switch in progress.

The workload runs print the figures below, which the sign-off limits hold.

.. table:: Figures

   ========================================  ==========================================  ==========
   Line                                      Meaning                                     Limit
   ========================================  ==========================================  ==========
   ``FIGURE core_cycles_per_bin_a X``        core cycles per bin over whole turns of     2.0
                                             back-to-back bins in mode A, every bin
                                             accounted for
   ``FIGURE core_cycles_per_bin_b X``        the same in mode B                          2.0
   ``FIGURE table_live_turns K``             largest number of markers from a window's   3
                                             close to the first turn played from its
                                             table, with N of 64 or more
   ========================================  ==========================================  ==========

11.3 Clock-switch run
---------------------

The clock-switch run makes 40 live switches between A and B over 16 seeds,
each seed in fewer than 50,000 cycles. A simulation model of ``blc_sync``
replaces the synchronizer and resolves each change at random to the old or
the new value, up to one cycle late. The neighbour model changes the
``bin_clk`` rate at both ends of the interval that the interface
specification, section 7, allows. The run passes when no ``core_clk`` pulse
is shorter than half a ``ref_a`` period (4.35 ns), no bin is lost, duplicated
or shifted, and the tables are unchanged.

11.4 Other checks
-----------------

The project's own scripts add a scan shift simulation through every chain, a
short four-state simulation in which no control output is unknown after
reset, the insertion measurement of section 2.3 in func_a and func_b, and a
check of the placed database against section 9 (utilization, halos, pin
sides, macro orientation, chains and routing layers).

Release 1.4 adds two checks, each seen to fail on planted faults. The unit
test of the egress (``make egress-test``) drives ``blc_egress`` alone with a
modelled queue. It checks that a new epoch's entries that arrive before the
synchronizer shows the epoch start a whole turn, that the egress aligns
after four restarts without an alignment between them, and that no entry of
an ended epoch reaches the port. The structural check of the ``ring_clk``
domain (``make ring-reset-test``) elaborates the RTL and fails if a ring
register that ``rst_n`` does not clear reads ``rst_n``, or a register that
it clears asynchronously, other than through the first stage of a
synchronizer.

12. Sizing
==========

12.1 Planned size
-----------------

The parameter ``TAPS`` sets the number of complex taps of the inverse-model
FIR, from 2 to 4. One complex multiplier serves two taps and is shared over
the two cycles of a slot, so the throughput does not depend on ``TAPS``.
Taps from ``TAPS`` up to 3 have register addresses that read zero. The
first estimate of the block was about 31,000 cells, and ``TAPS`` was to be
chosen after the first synthesis to come nearest to it. ``TAPS`` is 2, the
smallest setting, and it gave 37,137 logic cells in run p01, counted without
buffers and ties, against 51,516 with ``TAPS`` set to 4 in run r01. The
planned size of the block is therefore 37,137 logic cells and seven SRAMs,
20% over the first estimate and within the ceiling of 62,000 in the sign-off
limits. The function is the one specified, with nothing added or removed
to meet either figure.

12.2 Cells by unit
------------------

The flow synthesizes flat, so a second synthesis of the same RTL with the
same cells and mapping script keeps the hierarchy for a count by unit. Its
total is 39,028 cells with the seven macros, 1,884 more than the flat
netlist, because no logic is shared across unit boundaries. The count by
unit from the report ``synth_units.txt`` of ``make size`` is listed below.

.. table:: Logic cells by unit, TAPS = 2

   ================================  ========  =======
   Unit                              Cells     Share
   ================================  ========  =======
   Ingress and its queue             1,635     4.2%
   Averager                          1,393     3.6%
   Forward pass, complex multiplier  11,341    29.1%
   Forward pass, low-pass            6,332     16.2%
   Forward pass, other               5,396     13.8%
   Backward pass, low-pass           6,332     16.2%
   Backward pass, other              800       2.0%
   Table reader                      513       1.3%
   SRAM wrappers and macros          364       0.9%
   Core control and settings         1,589     4.1%
   Egress and its queue              1,067     2.7%
   Ring client and settings queue    2,197     5.6%
   Clocks, resets and top            69        0.2%
   Total                             39,028    100.0%
   ================================  ========  =======

The arithmetic of the passes holds the difference. The shared complex
multiplier and the two low-pass filters take 24,005 cells, 61% of the
block. Each low-pass filter forms two products of a 20-bit sample or state
by a 17-bit coefficient in one slot, and the complex multiplier forms four
18 by 16 products, so these three units alone come close to the whole
first estimate. The control, queue and ring units together take under 8,000
cells.

13. RTL freeze
==============

The RTL was frozen at commit 62b1a09, the last change of ``rtl/``. The first
whole sign-off runs on the routed block, s01 and s02, called for no RTL
change, since their misses lie in the layout and the netlist written from
it, and line and branch coverage were 98.8% and 97.4%. The later whole
runs s04, s06, s07 and s09 called for no RTL change either. Run s09 is
the first whole run with no miss, and release 1.0 (run rel1) was built
from the same RTL. From the freeze on, an RTL change needs a reason from a
report, a review or a failing test, named in its commit message.

Release 1.1 leaves ``rtl/`` as frozen for release 1.0 and carries its RTL
change as a patch on a copy (section 14.2).

14. Release 1.1
===============

14.1 Change
-----------

Release 1.1 adds STATUS bit 9, TABLE_CLIPPED, which station software reads to
learn that a correction table has clipped. The bit is sticky. It is set at
most two core cycles after the backward pass writes an entry of the next
table whose I or Q component equals +32767 (0x7FFF) or -32768 (0x8000),
whether ``sat16`` limited it or the sum was exact (sections 5.4 and 6.6).
Writing 1 to STATUS_CLEAR bit 9 clears it, and an event in the cycle of the
clear wins, as for bits 4, 5 and 8. ``rst_n`` clears it with the rest of the
core's status, and ``bin_rst_n``, ``ring_rst_n`` and a mode switch keep it.
STATUS still reads 0x0080 while the core is in reset. What software sees is
specified in the interface specification, sections 5.4, 5.5, 6.4, 6.5 and 9.

Nothing else changes. The ports, the rest of the register map, the timing
of every other STATUS bit, the throughput of one bin per two core cycles and
the table latency of section 6.3 are those of release 1.0. A release 1.0
layout reads bit 9 as 0.

The RTL change touches the four modules below.

.. table:: RTL change of release 1.1

   ======================  ==============================================================
   Module                  Change
   ======================  ==============================================================
   ``blc_backward_pass``   new output ``table_clipped``, a table write with a full-scale
                           I or Q component
   ``blc_settings``        ``status_clear`` widened to four bits, the new bit from data
                           bit 9 of a STATUS_CLEAR write
   ``blc_core_control``    new sticky register ``clipped_seen``, copied into status bit 9
   ``blc_core``            wiring of ``table_clipped`` and the wider ``status_clear``
   ======================  ==============================================================

The status transfer and the ring client are unchanged in the RTL, since
they already carry and read bit 9 of the status word (section 6.6).

14.2 Build
----------

This section describes the build of release 1.1 at its own commit. From
release 1.2 on, release 1.1's RTL, model, vectors and checks are the main
sources, and the ECO patches, stage scripts and configuration have left the
tree. Releases 1.0 and 1.1 are rebuilt with ``make release`` from their own
commits.

At release 1.1, release 1.0's RTL, scripts, testbench and run record stayed
as they were, so ``make`` still rebuilt release 1.0's database and its own
sign-off configuration still judged it. Every RTL, model, vector and testbench change
of release 1.1 is a patch in ``eco/patches``. ``make eco1-source`` copies
``rtl``, ``model``, ``tb`` and ``tests`` to ``build/eco1``, applies the
patches in name order with ``patch -p1``, and writes the copy's design
description with ``scripts/eco_design.py``. The release 1.0 synthesis script
turns the patched RTL into the netlist against which equivalence judges the
changed layout.

Release 1.1 is a functional ECO on release 1.0's routed database. It keeps
release 1.0's placement, clock trees, pins and outline, and no release 1.0
cell is moved or removed. The ECO is a scripted stage on release 1.0's final
database, and it writes a database after each of its steps. It finds every
net that it taps by query from the register, macro pin or port that drives
it. It adds the new cells, places them in free sites beside the cells that
they connect to, with every release 1.0 cell fixed, and makes each new
register a scan flip-flop stitched into a chain. Each new register is
clocked from a leaf buffer that stays within the fanout limit of 8. Only the
new and changed paths are repaired, and routing is incremental. The new
registers carry the names that synthesis of the patched RTL gives them, so
that equivalence pairs them. The taps, the new registers and the steps are
given in the BLC block release 1.1 ECO plan.

The sign-off configuration of release 1.1, ``blc-eco1``, includes the same
locked limits as release 1.0. Its frozen table starts from release 1.0's
final database and keeps the placement, the pins, the pin order and the
outline. Its own goals, set from the ECO plan before the first ECO run, are
listed below.

.. table:: ECO goals

   ==================  ===========
   Figure              Limit
   ==================  ===========
   ``cells_added``     at most 80
   ``nets_rerouted``   at most 300
   ==================  ===========

14.3 Verification
-----------------

The patched copy is judged by lock, design, bench, coverage and mutants at
the usual bars under the configuration of release 1.1. The patched model
predicts bit 9 for every full-scale entry that a backward pass writes, with
the earliest and latest time of each, and a read whose bit 9 the timing
cannot decide leaves it out of its mask. The twelve runs of release 1.0
carry the new cases, each added after or before release 1.0's steps, which
stay as they were. The table below gives the run that shows each case.

.. table:: Release 1.1 cases and the runs that show them

   ==================================================  ===============================================================
   Case                                                Run and what it reads
   ==================================================  ===============================================================
   A gain profile that clips sets bit 9                reset_core: gains near 2.0 on bins 0 to 15 saturate both signs
                                                       of I and Q, and STATUS goes from 0x0001 to 0x0201
   An exact full-scale entry, without saturation,      reset_bin (I at +32767), reset_ring (I at -32768), mode_switch
   sets it                                             (Q at -32768) and resets_together (Q at +32767): one non-zero
                                                       gain and a searched low-pass coefficient reach the value
                                                       exactly, bit 9 is clear before the table and set after it
   A profile inside full scale leaves it clear         workload_a and workload_b: six STATUS reads each over 38 turns
                                                       of 512 bins show bit 9 at 0
   STATUS_CLEAR bit 9 clears it                        reset_core: a clear with the loop off gives 0x0001 twice
   A clear while entries clip leaves it set            reset_core: a clear written while a backward pass still writes
                                                       full-scale entries is followed by 0x0201
   An event wins over a clear in its cycle             unit test of the status logic (tests/status),
                                                       driven cycle by cycle, since the ports cannot place a clear in
                                                       a given core cycle
   ``rst_n`` clears it                                 reset_core: 0x0080 during a 2 us ``rst_n`` with bit 9 set
                                                       before, 0x0004 after. resets_together: bit 9 at 0 after all
                                                       three resets
   ``bin_rst_n`` keeps it                              reset_bin: 0x0221 after each of two resets
   An A/B switch keeps it                              mode_switch: 0x0203 in mode B and 0x0201 back in mode A
   ``ring_rst_n`` keeps it, shown from the first       reset_ring: five resets, three in mode A and two in mode B, each
   refresh, and a first-cycle read returns 0x0000      followed by six STATUS reads from the client's first cycle
   ==================================================  ===============================================================

A copy of the patched RTL in which a clear wins over an event in its cycle
passes all twelve runs, which is why that rule is shown by the unit test,
which fails on that copy. The clock-switch run, the four-state simulation
and the scan shift simulation through every chain, with the chain lengths
that the ECO stage writes, run on the changed design as well. Release 1.0's
configuration must still pass on release 1.0's database.

15. Release 1.2
===============

Release 1.2 is a new implementation of release 1.1's function at lower
power. The ports, the register map, the function at every port cycle, the
outline, the pins, the modes and every sign-off limit are those of release
1.1. The RTL changes of this section only stop clocks and memory reads
whose results nothing uses, and the physical flow is rebuilt from
synthesis.

15.1 Power of release 1.1
-------------------------

Power is judged on the locked testbench run ``+test=workload_a +seed=1`` at
the ``ref_a`` period of 8.695 ns over its whole length of 442.8 us, at the
typical corner (1.2 V, 25 C), with extracted parasitics. Sign-off read
32.18 mW on release 1.1's routed database in run s15. The flow's own
estimate (``make power-report``, section 15.6) read 32.12 mW on the same
database in run p1, and its split by group is listed below.

.. table:: Release 1.1 power by group, run p1

   ==================  ======  ========  =========  ========  =======
   Group               Cells   Internal  Switching  Total     Share
   ==================  ======  ========  =========  ========  =======
   Clock tree          1,183   5.61 mW   2.87 mW    8.48 mW   26.4%
   Flops               3,625   7.57 mW   0.28 mW    7.84 mW   24.4%
   SRAMs               7       10.15 mW  0          10.15 mW  31.6%
   Other logic         43,047  2.06 mW   3.57 mW    5.64 mW   17.6%
   Leakage, all cells                               0.01 mW   0.04%
   ==================  ======  ========  =========  ========  =======

The clock tree held 867 ``sg13g2_buf_16``, which drew 8.23 mW of its
8.48 mW. Of them 638 were leaves, most driving four to eight flops, and 47
were the tree builder's dummy loads, which drive nothing. A buf_16 presents
17.0 fF at its input and a flop's clock pin 2.9 fF, so the buffers' inputs
loaded the tree more than the flops did. The clock nets held 48.0 pF, 27.2
pF of it in pins. In workload_a ``core_clk`` runs on ``ref_b`` for 31.8% of
the time, so its mean rate over the run is 105.9 MHz.

The units that draw most are listed below. Clock cells count with the unit
whose flops they drive, and the trunk from the clock switch to the tree
roots is shown apart.

.. table:: Release 1.1 power by unit, run p1

   ======================  =====  =====  =====  ===========  =======
   Unit                    Flops  SRAMs  Logic  Clock tree   Total
   ======================  =====  =====  =====  ===========  =======
   u_core.u_forward_pass   1.96   0      3.09   1.31         6.37 mW
   u_core.u_avg0           0.25   2.77   0.12   0.30         3.44 mW
   u_core.u_avg1           0.26   2.58   0.07   0.31         3.22 mW
   Clock trunk             0      0      0      2.55         2.55 mW
   u_core.u_backward_pass  0.87   0      0.68   0.59         2.15 mW
   u_core.u_averager       0.56   0      0.81   0.61         1.98 mW
   u_core.u_tbl1           0.14   1.24   0      0.13         1.51 mW
   u_core.u_scr0           0.15   1.06   0.01   0.14         1.37 mW
   u_core.u_tbl0           0.14   1.12   0.02   0.10         1.37 mW
   u_core.u_scr1           0.16   1.04   0.01   0.12         1.33 mW
   u_ingress_fifo          0.75   0      0.13   0.33         1.21 mW
   u_core.u_control        0.59   0      0.04   0.38         1.01 mW
   ======================  =====  =====  =====  ===========  =======

Every existing clock gate already runs close to its registers' change
rate. The forward and backward pass gates pass 29.1% and 26.6% of the core
cycles, the ingress, egress and settings queue rows 5.7%, 4.5% and 1.5%,
and the settings and window gates 0.2%. The ungated register groups that
load on a condition are listed below with the share of their clock's cycles
in which they load, from the register-level count of the same run.

.. table:: Ungated register groups of release 1.1 that load on a condition

   ===========================================  ====  ======  ========
   Registers                                    Bits  Loads   Power
   ===========================================  ====  ======  ========
   ``u_avg0.read_data``, ``u_avg1.read_data``   128   16.4%,  0.50 mW
                                                      14.2%
   ``u_tbl0.read_data``, ``u_tbl1.read_data``   64    23.0%,  0.28 mW
                                                      25.1%
   ``u_scr0.read_data``, ``u_scr1.read_data``   80    6.6%    0.31 mW
   ``u_gain.read_data``                         16    14.2%   0.07 mW
   averager slot registers                      82    25.0%   0.34 mW
   backward pass address pipeline               72    26.6%   0.23 mW
   core control scratch copies and table count  88    0.1%    0.24 mW
   ``u_status_sync.held``                       34    6.1%    0.15 mW
   settings command register                    26    1.1%    0.06 mW
   table reader waiting entry                   35    1.4%    0.07 mW
   ===========================================  ====  ======  ========

The SRAMs draw their power per access, 68.9 pJ for a read and 80.0 pJ for a
write of a 512x64 bank at the typical corner, and the access counts of the
run reproduce each bank's figure within 5%. The averager already skips the
read of a window's first turn. The backward pass read 512 live entries
that no bin used, before the first table was valid.

15.2 Target
-----------

The power goal is at most 27.3 mW in sign-off's power check on workload_a,
15% under release 1.1's 32.18 mW of run s15. Setup slack at the slow corner
must stay at least +0.245 ns, release 1.1's func_a figure, so that no power
measure spends timing margin. Both are goals of the sign-off configuration,
set before the first release 1.2 run. Every other limit stands, among them
core_clk insertion of at most 2.7 ns and skew of at most 0.6 ns in both
modes, a clock-pin slew of at most 150 ps at the typical corner, the fanout
limit of 8 on clock nets and bin_clk skew of at most 0.5 ns at the west
registers.

15.3 Measures
-------------

Each measure was weighed on the clock-tree database, before routing, with
the flow's power estimate on workload_a activity. The table gives each
measure's estimated saving against release 1.1, its cost and whether it is
taken.

.. table:: Power measures of release 1.2

   ==============================================  ========  ==================================  =====
   Measure                                         Saving    Cost and risk                       Taken
   ==============================================  ========  ==================================  =====
   Clock buffers sized to their level's load       4.3 mW    Leaves slower by about 0.1 ns,      yes
                                                             insertion up about 0.1 ns
   No dummy loads in the tree                      included  Builder's balance slightly coarser  yes
                                                   above
   SRAM read registers load only after a read      0.52 mW   Seven gates and seven flops; gated  yes
                                                             registers late unless the gate
                                                             moves up the tree
   Averager slot registers gated per slot          0.14 mW   Two gates                           yes
   Backward address pipeline on the pass gate      0.12 mW   None                                yes
   Control scratch copies and table registers      0.20 mW   Two gates, opened during reset      yes
   Settings command register gated on its pops     0.06 mW   One gate                            yes
   Status held word gated on its transfers         0.07 mW   One gate on a crossing source       yes
   Table reader waiting entry gated                0.08 mW   One gate                            yes
   No live-table read for a bin that adds none     0.04 mW   One term in the read enable         yes
   Slot phase copies for the averager and passes   none      Four flops, phase fanout split      yes
   Implementation on sign-off's Liberty            none      Repair sees sign-off's tables       yes
   ==============================================  ========  ==================================  =====

The clock buffer sizes follow the loads. After the tree builder, every
buffer that it placed takes the smallest of buf_4, buf_8 and buf_16 (buf_8
and buf_16 for the first level of branches) whose loads see a slew of at
most 0.16 ns on placement wires at the slow corner, leaves first. Higher
levels keep the builder's sizes. Sizing every branch down to buf_2 met the
slew target but took insertion to 3.49 ns (run c2), and sizing the first
branch level alone instead of two levels cut the insertion by 0.09 ns (runs
c6 and c7). The cluster size stays at 8 and the diameter at 100 um, since
the fanout limit of 8 binds the leaves, and the trunk from the switch to
the middle of the sinks stays, since it holds the insertion down.

A clock gate hung on a leaf puts its registers a gate and a gated tree
behind the rest of its clock, and AVG1's read registers arrived 0.5 ns
after the median register that way (run c9). Every core_clk gate except
the clock switch's therefore takes its clock two trunk stages before the
last. The forward and backward pass gates, which clock four fifths of the
core's registers, hang there through one buffer, and the other gates
through a tree of their own. Each SRAM clock pin joins the leaf of the
nearest register whose clock passes no gate, or that leaf's parent when
the leaf has no free load, so that the macro clocks with the common
registers and ahead of its gated read registers. Registers that still
arrive more than 0.20 ns before their clock's median, where the builder's
tree ends a level or two early, get a buf_4 delay buffer on their net,
placed at the centre of its registers.

The RTL measures gate only groups of 16 bits or more whose load condition
is true in well under half of the cycles. Each new gate is a
``blc_clock_gate`` whose test enable is ``scan_en``, so shift clocks every
flop. An SRAM read register can stop after writes and idle cycles because
the macro's output changes only on a read. The phase copies load the same
next state as ``frame[0]``, so each is exact, and they split its 394 loads
between the units.

15.4 Measures not taken
-----------------------

The measures below were weighed and left out.

.. table:: Measures not taken

   =============================================  ===========  ===================================================
   Measure                                        Saving       Reason
   =============================================  ===========  ===================================================
   Table reader front entry gated                 0.05 mW      Loads in 38.5% of cycles
   Averager window state gated                    0.05 mW      Loads in 42.7% of cycles
   Pass track and index registers gated           0.11 mW      Each needs an enable of its own; left for a later
                                                               release
   AVG write data held between writes             0 in         Sign-off's power counts no SRAM input-pin energy,
                                                  sign-off     and the hold logic would sit on the worst func_a
                                                               path
   Backward pass live adder inputs held           0.03 mW      Combinational power only
   SRAM clock stopped while idle                  0.04 mW      An idle cycle costs 0.35 pJ a macro
                                                  a macro
   Leaves of buf_2                                0.3 mW       Leaf delay spread added 0.12 ns of skew (run c4)
   Larger clusters                                none         The fanout limit of 8 binds every leaf
   =============================================  ===========  ===================================================

15.5 Estimate and sign-off
--------------------------

The flow's estimate reads the same libraries, constraints and parasitics as
sign-off and the activity of the same run. On release 1.1's routed
database it read 32.12 mW against sign-off's 32.18 mW (run p1), and with
placement wires instead of extracted ones 32.41 mW. On the clock-tree
database with the RTL measures and buffer sizing (run c9) it read 23.94 mW,
of which the clock tree took 3.09 mW and the flops 5.86 mW. On the routed
release 1.2 database of run s20 it read 24.375 mW against sign-off's
24.48 mW (run s21, same layout), with the clock tree at 3.31 mW and the
flops at 5.82 mW.

15.6 Files and commands
-----------------------

Every stage of the flow reads the platform's cell Liberty, release 0.1.3 in
``$FLOW_HOME/platforms/ihp-sg13g2/lib``, which sign-off times with, and the
kit's SRAM Liberty. The platform's 512x64 view differs from the kit's only
in one ``max_capacitance`` written in farads. The kit's own cell Liberty,
release 0.1.4, is read only to make the simulation models of the own
checks. ``make power-report POWER_DB=... [POWER_SPEF=...]`` runs the
workload on the database's netlist in Verilator, writes a SAIF and reads it
into OpenROAD at the typical corner. It fails when fewer than 90% of the
pins are annotated.

16. Release 1.3
===============

Release 1.3 adds capture, the cycle of a scan pattern in which ``test_mode``
is high and ``scan_en`` low, as a fourth sign-off mode on one layout with
the other three. Its ports, register map, function, outline, pins and
every sign-off limit are those of release 1.2. Two changes reach the
netlist. The reset bypass of each domain is the kit multiplexer (section
16.5), and the SRAM read registers stand at their macros' pins. The flow
is release 1.2's, with capture joined to its hold repair and a useful-skew
stage after the ECO, and rebuilds the layout from synthesis.

16.1 State that capture times
-----------------------------

Up to release 1.2 no mode timed the block with ``test_mode`` high and
``scan_en`` low. In func_a and func_b ``test_mode`` is low, and shift holds
``scan_en`` high, so the functional data input of every scan flip-flop was
timed on ``ref_a`` in no mode. In test mode ``core_clk``, the bin domain and
the ring domain all run on ``ref_a``, each through its own multiplexer and
tree (section 2.2). The queue words, Gray pointers, status handshake and
toggles that cross between them are asynchronous in the functional modes,
where only the bounds of section 8.1 hold them. In test mode they are paths
of one clock, and their hold depends on how far apart the trees' insertion
delays lie. The same state serves the operation of the interface
specification, section 8.2, in which the block keeps its state and goes on
operating in test mode.

16.2 Test protocol and constraints
----------------------------------

A scan pattern loads the chains in shift, applies one capture edge of
``ref_a`` with ``scan_en`` low, and unloads the chains in shift. A pattern
may apply up to two capture edges, since capture times every register path
at the full period between any two edges. The tester keeps the items below
through capture.

.. table:: Tester in capture

   ============================  ==========================================================
   Item                          Tester
   ============================  ==========================================================
   ``ref_a``                     pulses at 40 ns, 25 MHz, the rate of shift
   ``test_mode``                 high for the whole pattern
   ``scan_en``                   low from at least 10 ns after the last shift edge to 10 ns
                                 after the capture edge
   ``ref_b``                     low
   Resets                        high, or changed only after a falling edge of ``ref_a``
                                 and at least 40 ns before the next rising edge
   ``err_*``, ``ring_in_*``,     applied 0 to 10 ns after the mean ``ref_a`` arrival at the
   ``scan_in``                   registers (integration notes, section 3.2)
   ``scan_out``                  strobed 10 ns before the next mean ``ref_a`` arrival
   ``bin_clk``, ``ring_clk``     free, since their multiplexers select ``ref_a``
   ============================  ==========================================================

The highest ``ref_a`` rate with ``test_mode`` high is 25 MHz, both for scan
patterns and for the operation of interface section 8.2. Capture's
constraints time exactly this protocol and are listed below. They follow
shift's, except that ``scan_en`` is low and the tester also drives the
functional inputs.

.. table:: Capture constraints

   ==========================  ====================================================
   Item                        Setting
   ==========================  ====================================================
   ``ref_a``                   40.0 ns, setup uncertainty 1.2 ns, hold 50 ps
   ``core_clk``                generated at u_core_mux from ``ref_a``, divided by 1
   ``test_mode``, ``scan_en``  held at 1 and 0 by case analysis
   ``ref_b``                   held at 0, since it reaches only the deselected input
                               of u_core_mux
   ``bin_clk``, ``ring_clk``   no clock, since their multiplexers select ``ref_a``
   ``scan_in``, ``err_*``,     input delay 10.0 ns max and 0.0 ns min from the mean
   ``ring_in_*``               ``ref_a`` arrival at the registers
   ``scan_out``                output delay 10.0 ns max and 0.0 ns min, as above
   ``corr_*``, ``ring_out_*``  no budget, held at zero by ``test_mode``
   Reset ports                 bounded by 40 ns, with no removal check
   ==========================  ====================================================

In test mode each reset port drives its domain's clears past the
synchronizer (section 4.1), so the reset crossing scheme of the functional
modes does not apply. The sign-off configuration gives the reset ports a
crossing entry of their own in capture, taken on its reason. A reset that
changes after a falling edge of ``ref_a`` and 40 ns before the next rising
edge reaches every clear well inside that window, since the latest
register clock arrives 2.2 ns after the port at the slow corner. In the
operation of interface section 8.2 every reset stays high.

16.3 Clock trees in capture
---------------------------

In capture a register takes ``ref_a`` through one of four roots, or from the
port directly. ``make capture-trees`` sorts every register and SRAM clock
pin by its root and gives the late rising arrival from the ``ref_a`` pin,
and the worst register path between each pair of trees. The trees of the
record run s26 are listed below.

.. table:: Capture clock trees, run s26, late arrival from the ``ref_a`` pin

   ==========================  =====  ==================  ==================
   Root                        Sinks  Slow                Fast
   ==========================  =====  ==================  ==================
   u_core_mux (core)           2,500  1.777 to 2.204 ns   0.780 to 1.005 ns
   u_bin_clock_mux (bin)       677    1.511 to 1.862 ns   0.687 to 0.810 ns
   u_ring_clock_mux (ring)     462    1.269 to 1.564 ns   0.562 to 0.679 ns
   u_sync_b_clock_mux          5      0.441 ns            0.180 to 0.181 ns
   ``ref_a`` pin, no mux       5      0.205 to 0.213 ns   0.089 to 0.095 ns
   ==========================  =====  ==================  ==================

The core tree's sinks are the ``core_clk`` registers and the seven SRAM clock
pins. Its latest sink arrives 0.342 ns after the bin tree's latest and
0.640 ns after the ring tree's at the slow corner. For hold the figure that
counts is the latest capture less the earliest launch. From the bin tree
into the core tree it is 0.693 ns at the slow corner and 0.318 ns at the
fast corner, and from the ring tree 0.935 ns and 0.443 ns. A path from the
bin or ring tree into the core tree is therefore launched early and
captured late, which is the case that hold must cover.

16.4 Paths between domains by class
-----------------------------------

``make capture-trees`` sorts the paths between the core, bin and ring
domains by their endpoint. The table gives each class, its fix and its
worst hold at the fast corner before capture's hold repair (database after
shift's repair, placement wires, ``make capture-trees-stage``) and on the
final database of run s26.

.. table:: Paths between domains in capture, fast corner

   ==========================  =========  ===========  =========  =========  ================================
   Class of endpoint           Endpoints  Examples     Before     Final      Fix
   ==========================  =========  ===========  =========  =========  ================================
   Synchronizer first stage    32         Gray         +0.172 ns  +0.154 ns  none needed; the flow's hold
                                          pointers,                          repair keeps the margin
                                          toggles
   Other functional data pin   118 to     queue words  +0.197 ns  +0.242 ns  none needed
                               123        under a
                                          pointer
   Scan data pin               251        chain hops   +0.168 ns  +0.169 ns  none needed
   ==========================  =========  ===========  =========  =========  ================================

The count of the second class differs between corners, since an endpoint
counts where its worst hold path crosses domains. No path between domains
needed balancing of the trees or an exception. The only capture misses
before its repair were inputs from the tester with its minimum of 0 ns, at
-0.070 ns into ``u_ingress.sample_q[0]``. The flow's hold repair fixed
them, and with it in the flow every crossing bound of section 8.1 keeps
over 6.1 ns (run s26). Capture has no false or multicycle path. A
synchronizer's first stage belongs to no chain.

The same report gives the worst hold of all functional data pins, +0.062 ns
at the fast corner, and of the clock gate enables, +0.193 ns, and the
delays from ``test_mode`` and ``scan_en`` to their pins. A ``test_mode``
edge reaches the multiplexer selects 0.36 to 2.80 ns after the port, and a
``scan_en`` edge reaches the scan enable pins 0.45 to 4.66 ns after it,
over both corners.

16.5 Flow and netlist
---------------------

The flow repairs hold in capture after shift, on placement wires after the
tree and on extracted wires in an ECO round. The repair order is shift,
capture, func_b and func_a after the tree, and shift, capture, func_a and
func_a on routed wires. Capture's setup has over 20 ns to spare and is not
repaired. The flow writes a timing model of capture at the slow and fast
corners and an SDC view, and checks them as it does the other modes'.

The SRAM read registers are fixed, before global placement, in the two
rows in front of their ``A_DOUT`` pins, and released to legalization after
it. On run s26's database they stand 13.1 to 25.2 um from their pins, and
no macro output is buffered, where release 1.3's first build (run rel4)
had them up to 874 um away with 58 outputs buffered.

The reset bypass of each domain was inferred logic up to release 1.2, which
synthesis built from an AND-OR cell with an inverted select. It could pulse
low when ``test_mode`` changed with both inputs high and so clear a domain.
It is now the kit multiplexer ``sg13g2_mux2_2`` (u_bypass), whose output
node holds its level while the select changes with both inputs equal.

After the ECO, a useful-skew stage gives each register that ends a func_a
path under +0.30 ns at the slow corner, with room on its output and hold
paths, a later clock through a leaf buffer. In run s26 it buffered 11
clock pins and took func_a from +0.214 to +0.292 ns.

16.6 Results
------------

Run s26 (``make signoff``) ended SIGNOFF PASS with 29 checks passed, four
modes timed at three corners each. Capture's worst slacks are listed below.

.. table:: Capture slack, run s26

   ===========  ==========  ==========  ==========
   Check        Slow        Typical     Fast
   ===========  ==========  ==========  ==========
   Setup        +24.967 ns  +26.517 ns  +27.368 ns
   Hold         +0.170 ns   +0.103 ns   +0.057 ns
   ===========  ==========  ==========  ==========

func_a's setup slack is +0.292 ns against the goal of +0.245 ns, and the
worst hold of all modes is +0.019 ns, in func_a and func_b at the slow
corner. The run record gives every mode and corner.

16.7 Test mode at the operating rate
------------------------------------

``make capture-trees`` also gives the slack of every register path of
capture at the ``ref_a`` operating period of 8.695 ns with its 3%
uncertainty. Between registers of one clock the setup slack moves only with
the period and the uncertainty, so it follows from the slack at 40 ns
exactly. On run s26's database the slowest register path needs 10.660 ns
at the slow corner, into ``u_egress.answer_i[11]`` in the bin domain, which
runs at 17.391 ns in func_a. At 8.695 ns it misses by 2.226 ns, and the
shortest period at which every register path meets is 10.990 ns. Test mode
is therefore signed off at 25 MHz alone, and operation in test mode at the
``ref_a`` rate of 115 MHz is not timed.

16.8 Not covered
----------------

The following is not covered by capture mode or by any other mode.

* ``scan_en`` and ``test_mode`` are held by case analysis in every mode, so
  their nets are timed in none. ``make capture-trees`` measures their
  delays to their pins (section 16.4), which the protocol's windows
  exceed several times.
* The reset ports have no removal check in capture, and their crossing
  entry there is taken on its reason without a structural check.
* Capture is timed and not simulated. The final netlist is proved equal to
  the synthesized one only with ``scan_en`` and ``test_mode`` low, and the
  scan shift simulation only shifts. No run loads a pattern, applies a
  capture edge and compares the unloaded response.
* Launch-on-capture and launch-on-shift transition patterns at the
  operating rate are not supported (section 16.7).

17. Release 1.4
===============

Release 1.4 mends six faults of release 1.3 and lays the block out again
from synthesis with release 1.3's flow, constraints and floorplan. Its
ports, register map, outline, pins and sign-off limits are those of
release 1.3. The behaviour that it changes is listed in the interface
specification, section 12.

17.1 Faults and mends
---------------------

Each fault is listed below with its cause in release 1.3, its mend and the
test that fails on release 1.3 and passes on release 1.4.

.. table:: Faults of release 1.3

   =====================================  =====================================  =====================================  =====================================
   Fault                                  Cause in release 1.3                   Mend                                   Test
   =====================================  =====================================  =====================================  =====================================
   Tables live after T3 with W = 2 once   backward pass waits for the previous   a table of another bin count, or the   bin_count_change, cases of 241 to 83
   one table was late, and after a        swap, and a swap waits for a reader    last one of the old count when a new   bins with W = 2 and 138 to 108 bins
   change of bin count                    wrap, which no longer meets the        window waits for it, is swapped at     with W = 5, every table by T3
                                          markers after a change of count        once with a reader restart (6.2)
   First window after ``rst_n`` of 16     window started at the first marker,    windows wait until the resend has      reset_core, ``rst_n`` at bin 47 of a
   turns                                  before the resent WINDOW               applied CONTROL (6.2)                  66-bin turn, W = 2 held
   First turn after a reader restart      entries read before the restart        reader held one cycle longer and no    reset_bin, ``bin_rst_n`` 6, 5 and 4
   answered in part, REALIGNED clear      entered the cleared queue or reached   push in a restart cycle, epochs sent   bins before a marker, min_n, switches
                                          the first unmuted marker               to the egress, which drops ended ones  with N of 5 to 8, egress unit test
                                                                                 (6.4)
   First window after a switch averages   drain ended at the second marker       first window after 32 cycles, a        mode_switch, expected first table
   a muted turn                           after the clock change                 marker and 64 bins (6.7)               and a closed loop through a cavity
   Ring client reads an asynchronously    refusal formed from the reset          two-stage data copy of ``rst_n``,      structural check of the ``ring_clk``
   asserted copy of ``rst_n`` as data     synchronizer's output and a queue      synchronous clears, status held word   domain (``make ring-reset-test``)
                                          that it cleared                        without reset (4.1, 6.6)
   Clock budget measured at nominal       measurement read the nominal           measurement reads ``final_slow.spef``  ``make clocks`` fails unless both
   wire capacitance                       extraction                             and fails without it (2.3)             modes name the slow parasitics
   =====================================  =====================================  =====================================  =====================================

The mends add 1,055 cells to synthesis (38,015 against 36,960, runs s27
and s28). They add four registers of state to
core control for the first window after a switch, a two-bit epoch with its
synchronizer to the egress, the egress's record of a lost epoch, which the
core reads with the restart request so that it restarts only on the epoch
that was lost, and a second-entry flag of the egress queue, so that a turn
starts only with the entry behind entry 0 present. The reader epoch into
the egress takes the Gray pointers' bound of the faster period.

17.2 Results
------------

Run s28 is release 1.4's record. It signed off the build of commit 9392ee9
with 29 checks passed, and its clock measurement, own checks and view
checks passed. Its figures are the README's. The outline is release 1.3's
(section 9.1), and the early clock leaves of the tree stage are split into
groups of one cluster diameter, which took the worst clock-pin slew at the
typical corner from 164.3 ps in run s27 to 78.1 ps. The reader epoch
reaches the egress with 7.845 ns of slack under its bound in func_a, and
the least slack of a Gray bus is 6.750 ns (``make crossings``).

17.3 Not covered
----------------

The following is not covered in release 1.4.

* No release run of release 1.4 has been made, so no clean clone has yet
  reproduced run s28.
* The bench's model covers bin counts of 64 and more. The first window
  after a switch for smaller N, and the muted turns of a switch for N below
  10 with back-to-back bins, were measured with a bench outside the
  repository and are not checked by a test.
* The egress's allowance for an entry that arrives ahead of its epoch is
  shown only by the egress unit test, since RTL simulation resolves every
  synchronizer in time.
* The ring reset check is structural and does not simulate the race of a
  write decoded as ``rst_n`` falls.


18. Release 1.5
===============

Release 1.5 changes three rules of core control and the ring client and
lays the block out again from synthesis with release 1.4's flow,
constraints, outline and floorplan. Its ports, register map, pins and
sign-off limits are those of release 1.4. The behaviour that it changes is
listed in the interface specification, section 13.

18.1 Changes
------------

Each change is listed below with the units that carry it, the sections
that state it and the bench steps that check it.

.. table:: Changes of release 1.5

   ===================================  ===========================  ==============  ====================================
   Change                               Units                        Sections        Bench steps
   ===================================  ===========================  ==============  ====================================
   The first window of a new bin count  core control, backward       6.2, 6.5        bin_count_change, N falling at a
   drops every older window whose       pass (abort input)                           close from 272 to 69, 275 to 71 and
   table is not finished, and it is                                                  269 to 82, and from 512 and 505 to 4
   discarded while a forward pass runs
   Only a switch that mutes ends the    core control                 6.7             mode_switch, closed loop with a
   wait for the first window after a                                                 request cancelled in step 1
   switch
   A core reset keeps the queue         settings queue, ring         4.1, 8, and     reset_core, GAIN writes as ``rst_n``
   entries that the core may not have   client (resent CONTROL       interface 4.3,  falls and eight queued behind a
   applied, and the core applies them   alias), settings             6.3             stopped core clock
   after the reset
   ===================================  ===========================  ==============  ====================================

The changes add 110 cells to synthesis (38,125 against 38,015, runs s28
and s30). Core control gains the drop register and the count compare, the
backward pass an abort input, and the settings queue a row base on each
side, a held read position two stages behind its synchronizer and the
alias of the resent CONTROL. The starting utilization of the frozen outline
is 52.4%.

18.2 Results
------------

Run s31 is release 1.5's record. It signed off the build of run s30,
``make signoff`` in a clean clone of commit a763a52, with 28 checks passed,
and its clock measurement, own checks and view checks passed. The lock
check, which a clone outside the project's tree cannot reach, was run on
the release commit in the tree. Run s32, ``make signoff`` of the same
commit in a second clean clone from an empty folder, repeated the build and
the record. Its figures are the README's. The routed
layout placed no read register more than 25.2 um from its SRAM pin, and
none is buffered. The least slack of a Gray bus
is 6.148 ns on the settings queue's write pointer (``make crossings``).

18.3 Not covered
----------------

The following is not covered in release 1.5.

* No release run of release 1.5 has been made.
* The bench's model covers bin counts of 64 and more. The cases that fall
  from 512 and 505 bins to 4 bins are worked by hand in the vector
  generator. A drop that meets a window waiting for its backward pass, or a
  finished table waiting for its swap, is not reached by a bench step.
* The wait after a switch is tested with one cancelled request, from A to
  B, in the marker phase of the wait.
* Simulation resolves every synchronizer in time, so a write decoded on the
  third ``ring_clk`` edge after the fall of ``rst_n`` is always refused. A
  second core reset during the resend, a ring reset with entries kept, and
  a pop of the core in the cycles after ``ring_rst_n`` falls are not
  simulated.
* Capture at the ``ref_a`` operating period misses by 2.511 ns at the slow
  corner (``make capture-trees``), so capture is signed off at 25 MHz only,
  as in release 1.4.

19. Release 1.6
===============

Release 1.6 mends one fault of release 1.5 and lays the block out again
from synthesis with release 1.5's flow, constraints, outline and floorplan.
Its ports, register map, pins and sign-off limits are those of release 1.5.
The behaviour that it changes is listed in the interface specification,
section 14.

19.1 Fault and mend
-------------------

The fault is listed below with its cause in release 1.5, its mend and the
test that fails on release 1.5 and passes on release 1.6.

.. table:: Fault of release 1.5

   =====================================  =====================================  =====================================  =====================================
   Fault                                  Cause in release 1.5                   Mend                                   Test
   =====================================  =====================================  =====================================  =====================================
   First window after a second ``rst_n``  the settings queue kept the first      the ring client marks each resend      reset_core, second fall of ``rst_n``
   that falls during, or a ring cycle or  resend's CONTROL under 0x100, and the  entry, and the queue drops every       420 to 740 ns after the first rise,
   two after, the resend of a first one   core applied it after the new reset,   marked entry that a clear keeps,       W = 2, N = 68, the first table live
   starts before the second resend, with  so it marked the settings current     also one pushed in the renumbering     by the third marker after its close
   the reset WINDOW or one marker early   before the new resend                  cycle (4.1)                            (11.2)
   =====================================  =====================================  =====================================  =====================================

The mend adds two flip-flops per row of the settings queue, the mark and
the drop flag, and the core's side reads the drop flag of the row that it
pops. The drop flags cross to ``core_clk`` as a qualified crossing (section
8). Synthesis gives 38,112 cells against release 1.5's 38,125 (runs s34
and s30), and the starting utilization of the frozen outline is 52.4%.
Synthesis maps the whole netlist again, so the difference is not the cost
of the mend alone.

19.2 Results
------------

Run s34 is release 1.6's record. It is ``make signoff`` in a clean clone
of commit 84c41e1 from an empty folder, and it ended SIGNOFF PASS with 28
checks passed. Its clock measurement, own checks and view checks passed.
The lock check, which a clone outside the project's tree cannot reach, was
run on the release commit in the tree. Its figures are the README's. The
close stage gave three registers of the backward pass's gated tree one
leaf buffer each (section 2.3), which took the ``core_clk`` skew from
0.608 ns in run s33, the same build without that step, to 0.492 ns. The
least slack of a Gray bus is 6.736 ns on the egress queue's read pointer
(``make crossings``). The worst clock-pin slew at the typical corner is
116.0 ps, at u_gain's read register behind its read gate, against 84.3 ps
in release 1.5. The farthest SCR0 read register stands 63.1 um from its
pin, unbuffered, and the farthest of every other macro 18.0 um
(``make read-registers``).

19.3 Not covered
----------------

The following is not covered in release 1.6.

* No release run of release 1.6 has been made.
* The double-reset steps run in mode A only, with the queue holding no kept
  GAIN write beside the kept resend entries. A third core reset, and a ring
  reset between the two core resets, are not simulated.
* Simulation resolves every synchronizer in time, so the place of each
  second fall in the resend assumes that the ring client's copy of
  ``rst_n`` is set on the second ``ring_clk`` edge after the fall, never on
  the third.
* reset_core uses all 128 tables of the bench's vector layout, so no step
  can be added to that run without a larger layout.
* Capture at the ``ref_a`` operating period is not signed off, as in
  release 1.5.
