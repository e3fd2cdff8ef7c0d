..
   ============================================================================
   r05_route.rst  First routed layout and GDS of the BLC block
   ============================================================================

Run r05: route and GDS
======================

Run r05 is ``make final views`` on eight threads, from the clock tree of run
r04 to the GDS, the netlist, the SPEF, the abstract and the Liberty views.
Signals are routed on Metal1 to Metal5 with clock nets on Metal4 and Metal5.
Timing is read in every mode at both corners on parasitics extracted from
the routed database with the platform's rules.

Global routing had no overflow at 19.8% usage, but func_a setup fell from
0.00 ns after the tree to -3.1 ns::

   3    0.307    4.567    3.426    8.493 ^ _53906_/Y (sg13g2_o21ai_1)
   1    0.271    3.499    2.536   16.239 ^ _54109_/Y (sg13g2_a22oi_1)
                   0.228    0.003   17.341 ^ u_core.u_avg0.u_macro/A_DIN[6]

The driver of ``A_DIN[6]`` sits just south of AVG1 and its load in the AVG
channel, so the routed net runs round the 785 um bank. Placement estimates
from pin distances and does not see it. In the placed database 118 nets join
the AVG channel to cells south of AVG1, and 133 join the table channel to
cells south of TBL1. Both channels hold almost no logic (the placed picture
shows them empty), because the pin-side soft blockages of the two facing
banks cover 32 um of each 70 um channel. Repair on the routed wires
(``repair_design``, then setup repair) took setup back to about -0.7 ns.

Hold repair on the routed wires ran for over ten minutes on one thread and
was stopped. It now runs on placement estimates inside the incremental
route, which leaves the SRAM address and data inputs short at the fast
corner, where the macros want 0.85 ns of hold::

   0.850    1.844   library hold time
           -0.315   slack (VIOLATED)   u_core.u_avg1.u_macro/A_ADDR[4]

Detailed routing went from 10,845 violations after the first pass to none
after the sixth, in about nine minutes. check_antennas found 17 nets over
the ratio, mostly the west inputs behind their hold delay cells. An ECO
round on the routed database (repair on extracted parasitics, incremental
route) was tried and stopped: ``repair_design`` could not buffer the routed
detour nets (RSZ-0075).

.. table:: First route against the rerun with split tree roots

   ==========================  ====================  ====================
   Figure                      First route           Rerun
   ==========================  ====================  ====================
   func_a setup WNS, slow      -1.081 ns             -2.242 ns
   func_a setup TNS, slow      -24.08 ns             -68.37 ns
   func_a hold WNS, slow/fast  -0.021 / -0.315 ns    -0.019 / -0.183 ns
   func_b setup WNS, slow      +1.507 ns             +0.346 ns
   func_b hold WNS, slow/fast  -0.021 / -0.315 ns    -0.019 / -0.183 ns
   shift hold WNS, slow/fast   +0.027 / -0.000 ns    +0.032 / -0.035 ns
   Router violations           0                     0
   Antenna nets                17                    17
   Clock fanout over 8         2 roots               0 (2 data buffers)
   ==========================  ====================  ====================

The rerun, with the tree roots split, met setup at 0.001 ns after repair
on the routed wires, but hold repair and the incremental route after it
took func_a back to -1.41 ns, and it was -2.24 ns extracted. Its worst path
runs from ``u_core.phase_reg`` through a chain of about forty
``rebuffer*`` cells (``sg13g2_buf_1``) to ``u_core.u_avg0.u_macro/A_DIN[4]``;
the netlist holds 146 such cells. These chains are the next thing to
remove, ahead of repair at global route.

On the extracted parasitics of the final database, ``core_clk`` insertion is
2.37 ns in func_a and 2.34 ns in func_b, within 2.7 ns, but skew is 0.70 ns
against 0.6: the registers behind the two early pass gates arrive at
1.67 ns, 0.3 ns sooner than on the estimates. The SRAM clock pins arrive at
1.75 to 2.04 ns and the west bin_clk registers within 0.09 ns.

Open after this run: the detour nets round AVG1 and TBL1 (a floorplan
matter, since the channels are left empty), hold at the SRAM inputs at the
fast corner, the antenna nets, and slew misses on the detour nets and at the
AVG clock pins. The power grid still has Metal5 only over the SRAMs: core
Metal5 stripes, tried once more both between the SRAM grids and as pairs
laid over rails of their own net, again left the Metal1 rails under them
without a path to TopMetal1 (PDN-0178, then PDN-0179). IR drop was not run.
