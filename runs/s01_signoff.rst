..
   ============================================================================
   s01_signoff.rst  First whole sign-off run on the routed block
   ============================================================================

Run s01: first whole sign-off run
=================================

Run s01 is the first whole ``signoff run signoff/blc.toml`` on a routed
database. It judged a copy of ``final.odb``, ``final.gds`` and ``1_synth.v``
built by the make flow at commit f37d7ce (out folder build/signoff/full1),
and ended::

   SIGNOFF FAIL blc (not signed off): 16 passed; failed: gatesim, equiv, rtl,
   structure, crossings, antenna, power, ir, parasitics, slack, clocks,
   electrical, sdc, record

The layout checks passed: placement, macros, grid, routing (0 router
violations), drc (0 markers, main rules) and lvs (12 of 12 items, the SRAMs
as the kit's black boxes). The function checks passed too: design, bench,
coverage and mutants.

Seven checks could not run, because Yosys could not read the final netlist::

   ERROR: Cannot add cell `\core_clk_trunk_07224' because a signal with the
   same name was already created

The clock-tree stage names its trunk buffers like the nets they drive. The
same trunk nets were the five nets that ``parasitics`` found without
parasitics at every corner.

.. table:: Timing of run s01 (worst slack in ns)

   =======  ============  ===========  ==========  ==========
   Mode     Setup slow    Hold slow    Hold typ    Hold fast
   =======  ============  ===========  ==========  ==========
   func_a   -1.536        +0.043       -0.121      -0.285
   func_b   +1.052        +0.043       -0.121      -0.285
   shift    +25.112       +0.185       +0.085      +0.031
   =======  ============  ===========  ==========  ==========

The worst setup path runs from ``u_core.u_forward_pass.pass_source_bank_reg``
to the FIR's delay line, and 132 of 7,593 endpoints miss in func_a. The worst
hold paths end on SRAM address pins (``u_core.u_avg1.u_macro/A_ADDR[4]``) and
four ``corr_q`` outputs miss the neighbour's hold by up to 23 ps. Other
misses were 17 antenna nets on the ``err_i`` inputs (ratio up to 275 against
200), 73 slew and 9 capacitance pins, two clock buffers at a fanout of 16,
SRAM clock-pin slew (0.71 ns at typical) and eight register clock pins at
312 ps of slew at typical. The shift-mode scan port budgets were read
against the mean clock arrival. They are pin budgets, and the configuration
now says so (commit da4c3de). ``record`` had no committed figures yet.
