..
   ============================================================================
   r04_clock_tree.rst  Core clock tree against the insertion budget
   ============================================================================

Run r04: core clock tree against the insertion budget
=====================================================

The plan allows 2.7 ns from the ``ref_a`` or ``ref_b`` pin to every
``core_clk`` sink at the slow corner, SRAM clock pins included, and 0.6 ns of
skew. The figures below come from ``scripts/measure_clocks.py`` on the
database after the tree and repair, with clock wires estimated on Metal4 and
Metal5. Skew is the spread of the late arrivals of the rising edge.

The stock tree builder, run on every clock of the func_a constraints, gave
5.09 ns of insertion and 0.77 ns of skew. Its report showed three causes::

   1.158 ^ clkbuf_0_ref_a/X (sg13g2_buf_16)
   1.920 ^ u_clock_switch.u_clock_or.u_cell/X (sg13g2_or2_2)
   5.321 ^ u_core.u_tbl1.u_macro/A_CLK (RM_IHPSG13_1P_512x32_c2_bm_bist)

A tree on ``ref_a`` itself put nine buffers ahead of the switch. The builder
moved the unfixed scan mux, the root of ``core_clk``, to the middle of its
sinks, so the OR gate drove 1.5 mm of wire. The SRAM clock pins were balanced
against the registers with chains of up to 15 delay buffers.

The stage (``flow/cts.tcl``) now fixes the switch's gates, OR and muxes in
the first rows beside the reference pins, leaves the reference nets without a
tree (one buffer takes the side loads of ``ref_a``, which had ten pins), and
takes the SRAM clock pins off the net before the builder runs. A fixed trunk
of five ``sg13g2_buf_16`` carries ``core_clk`` up the west side and east to the
middle of its sinks, and the tree starts at its end. The forward and backward
pass clock gates, which clock four fifths of the core's registers behind their
own trees, take the clock from the last trunk stage but one. Each SRAM clock
pin then joins the net one buffer above the leaf of its read registers.
Buffer distance went from 100 to 500 um and the cluster diameter from 60 to
100 um, and clock wires are estimated and routed on Metal4 and Metal5.
Three tree roots of small trees drove 16 branches, twice the kit's fanout
limit, which only the routed timing report showed. Each gets a copy beside
it that takes half the branches. A first version placed the copy amid its
branches, which loaded the settings clock gate with 200 um of wire and read
2.78 ns.

.. table:: Core clock figures, slow corner

   ==========================  ===========  ==========  ==========  ==========
   Figure                      Stock tree   Fixed root  Trunk       Final
   ==========================  ===========  ==========  ==========  ==========
   func_a insertion            5.09 ns      3.00 ns     2.84 ns     2.61 ns
   func_b insertion            4.25 ns      3.12 ns     2.96 ns     2.59 ns
   Skew, both modes            0.77 ns      0.61 ns     0.59 ns     0.39 ns
   SRAM clock pins (ns)        4.87-5.09    2.49-2.60   2.42-2.53   2.27-2.33
   bin_clk west skew           0.03 ns      not read    0.03 ns     0.11 ns
   ==========================  ===========  ==========  ==========  ==========

The fixed-root column still used the platform's clock wire resistance, which
is four times that of Metal4 and Metal5, and its bin_clk figure was read at
the registers' outputs by an early version of the script. The trunk column
has the early gate taps but the old buffer distance and diameter. In the final tree the ``ref_b``
side is 0.02 ns faster than ``ref_a``, after the ``ref_b`` synchronizer's
mux moved beside the switch; before, the port net ran 400 um to it and
func_b read 0.12 ns over func_a.

The SRAM clock pins arrive at 2.27 to 2.33 ns, about 0.3 ns ahead of the
latest registers, which gives the macros' input hold windows that much and
costs their read paths the same. The figures rest on placement estimates. On the extracted parasitics of the
routed database (run r05) insertion is 2.37 ns and skew 0.70 ns. A bad input was shown to fail:
the stock tree's database gave four figures over their limits and exit code
1, and a missing database gave "no database" and exit code 1.
