..
   ============================================================================
   r06_closure.rst  Netlist names, trunk parasitics, slews and antennas
   ============================================================================

Run r06: first closure round on the routed block
================================================

Run r06 is ``make final views`` on eight threads from the clock-tree stage,
at commit 0a74435, followed by ``make clocks`` and the sign-off checks
antenna, parasitics, electrical, slack, clocks and structure (out folder
``build/signoff/backend2``). It answers the whole sign-off run s01 on the
final database of commit f37d7ce, which failed for the reasons below
besides timing.

1. Trunk names
--------------

Yosys refused the final netlist::

   ERROR: Cannot add cell `\core_clk_trunk_07224' because a signal with
   the same name was already created.

``insert_buffer`` appends one number to both its ``-buffer_name`` and its
``-net_name``, and the trunk stage gave both the same stem, so each of the
five trunk buffers shared its name with the net it drives. The same clash
was the cause of the five trunk nets that sign-off read with no or partial
parasitics: the SPEF nodes ``*42979:24`` of net ``core_clk_trunk_07224``
were looked up as pin ``24`` of the instance of that name. The nets were
routed and extracted all along. The buffers are now named
``core_clk_trunk_buffer_N``; the structure and parasitics checks pass.

2. SRAM clock pins
------------------

AVG0 and AVG1 were tapped on one tree net, whose wire to both macros gave
``A_CLK`` a slew of 0.71 ns at the typical corner against 0.476. Each SRAM
clock pin now has its own ``sg13g2_buf_8`` at its read registers, driven
from the tap net. No SRAM clock pin is over its slew limit any more. On the
placement estimates the SRAM clock pins arrive at 2.41 to 2.51 ns, still
ahead of the latest register at 2.61 ns.

3. Slews after timing repair
----------------------------

Setup and hold buffers added after ``repair_design`` at global route left
long nets unrepaired (``wire4039/A`` at 4.2 ns, on ``u_avg0.address[8]``).
The global-route stage now repairs slews again after timing repair, both
times with a margin of 30%. Slow-corner slew misses fell from 73 pins to
42, and func_a setup at global route from -1.41 to -0.58 ns::

   global route: setup -2.800 hold -0.150
   after repair_design: setup -1.626 hold -0.142
   after repair_timing: setup -0.576 hold -0.142

4. Antennas
-----------

The antenna ratio margin at global route went from 10 to 40. It changed
nothing: the global-route check was clean both times, and the router's own
check after detailed routing still finds 17 nets, ``err_i[13]`` again at
a ratio of 274.89 on Metal3 at its hold buffer. The violations come from
wires the detailed router lays differently from the global route, so only
``repair_antennas`` on the routed database followed by an incremental
``detailed_route`` can remove them. That loop costs another router run of
6 to 12 minutes and was not tried in this round.

5. Figures
----------

The table compares sign-off run s01 (commit f37d7ce) and the flow's own
extracted timing of run r05 with run r06.

.. table:: Sign-off and flow figures before and after run r06

   =======================================  ====================  ====================
   Figure                                   Before                After r06
   =======================================  ====================  ====================
   func_a setup WNS / TNS, slow (flow)      -2.242 / -68.37 ns    -0.823 / -35.22 ns
   func_a setup WNS, slow (sign-off)        -1.536 ns             -1.472 ns
   func_a setup endpoints missing           132                   144
   func_b setup WNS, slow (flow)            +0.346 ns             +1.765 ns
   hold WNS func_a/func_b, slow (flow)      -0.019 ns             -0.073 ns
   hold WNS func_a/func_b, fast (flow)      -0.183 ns             -0.163 ns
   hold WNS func_a, fast (sign-off)         -0.285 ns             -0.122 ns
   shift hold WNS, slow / fast (flow)       +0.032 / -0.035 ns    +0.124 / -0.001 ns
   Netlist read by Yosys                    no                    yes
   Nets short of parasitics                 5                     0
   Antenna nets                             17                    17
   Slew misses, slow                        73 (4.22 ns)          42 (3.43 ns)
   SRAM A_CLK slew, typical                 0.715 ns              within limit
   Capacitance misses, slow                 9                     12
   Fanout over 8                            3                     0
   Clock pin slew over 150 ps, typical      8 (312 ps)            9 (410 ps)
   Global route overflow                    0                     0
   Router violations                        0                     0
   =======================================  ====================  ====================

Clock figures on the placement estimates of the tree stage are unchanged:
``core_clk`` insertion 2.613 ns (func_a) and 2.594 ns (func_b) against
2.7, skew 0.391 ns against 0.6, and ``bin_clk`` skew 0.106 ns over the 67
west registers.

6. Open
-------

The func_a setup miss remains, with ``u_core.phase_reg`` to
``u_core.u_avg0.u_macro/A_MEN`` at -1.47 ns in sign-off. The capacitance
misses now sit on the AVG1 read path (``u_core.u_avg1.read_data[0]_reg/Q``
at 359 fF, ``A_DOUT[6]`` at 115 fF against 64), which is the detour round
AVG1. Both point at the floorplan: the pin-side soft blockages cover 32 um of
each 70 um bank channel and the channel logic is placed outside it. The
rebuffer chains and the channel blockage were not touched in this round.
The clock pins of the AVG1 read registers got worse, 410 ps at
``u_core.u_avg1.read_data[19]_reg/CLK`` against 150. Those leaf nets were
not examined in this round. Hold at the SRAM data inputs (``u_avg1.read_data[40]_reg/Q`` to
``A_DIN[40]``, -0.122 ns fast) and five ``corr_q`` output holds at the fast
corner (-0.045 ns) remain, as do the 17 antenna nets.
