..
   ============================================================================
   r01_sizing.rst  Choice of the number of FIR taps
   ============================================================================

Run r01: sizing the inverse-model FIR
=====================================

The specification plans about 31,000 cells and lets ``TAPS`` take 2 to 4,
chosen after the first synthesis to come nearest that count. The first
synthesis of the full RTL with ``TAPS`` = 2 gave 37,670 logic cells, counted
without buffers and ties. Synthesis with ``TAPS`` = 4 (``flow/synth.tcl``
with ``TAPS=4``, at commit 8024524) gave 51,516 logic cells and
629,000 um2 of cell area.

.. table:: Cell counts against TAPS

   ======  ===================  ===============  =========================
   TAPS    Logic cells          Cell area        Run
   ======  ===================  ===============  =========================
   2       37,670, now 37,137   480,076 um2      first synthesis, then p01
   4       51,516               629,000 um2      r01
   ======  ===================  ===============  =========================

``TAPS`` stays at 2, the planned value, since every larger value moves the
count further from 31,000. The count at ``TAPS`` = 2 is 20% over the
estimate, well within the ceiling of 62,000. It has not been broken down by
unit. Neither padding nor a cut in function was made. ``TAPS`` = 3 was not
synthesized.
