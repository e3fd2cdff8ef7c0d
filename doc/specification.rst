..
   ============================================================================
   specification.rst  BLC block design specification
   ============================================================================

###############################################
BLC block specification
###############################################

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

The first window starts at the first marker after a core or bin-side reset.
A window closes at the marker that ends its W-th turn, and the next window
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

The backward pass of a window starts when its forward pass has finished, the
backward pass of the previous window has finished and that window's table
has been swapped in. It reads the live table and writes the other bank.

A finished table is swapped in when the table reader next wraps to entry 0.
While no table is valid the reader is idle, and the first table is swapped in
as soon as it is finished. The swap sets the table-valid flag, latches the
table's bin count as N_live and increments TABLE_COUNT. The table reader
reads N_live entries per turn, starting at entry 0, and marks entry 0 as the
first entry of a turn.

6.3 Table latency
-----------------

A window that closes at marker T0 is live from marker T3 when N is at least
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
bin-side reset, after an ingress overflow and at the start of the first
window after a mode switch.
