..
   ============================================================================
   p01_placement.rst  Flow to placement on the full RTL
   ============================================================================

Run p01: synthesis to placement
===============================

Run p01 is the flow part of ``make ci`` in a clean clone at commit ad07a69,
on eight threads. Synthesis, floorplan, power grid, global placement with
scan stitching, and repair with detailed placement took about two minutes.
The outline comes from 52% starting utilization, with the cell area counted
after the scan flops are swapped in.

.. table:: Floorplan figures

   ==========================  ===========================
   Figure                      Value
   ==========================  ===========================
   Cell area with scan         559,962 um2
   Macro area                  805,159 um2
   Core                        1,984.8 um by 1,323.0 um
   Utilization                 52.0% at floorplan, 53.0% placed
   Scan flops                  3,577
   Plain synchronizer stages   44
   Chains                      seven of 447 flops, one of 448
   ==========================  ===========================

The worst setup path at the slow corner in func_a runs from a coefficient
register of the forward pass's complex multiplier to a product register.
The coefficient bit drives the whole partial-product array, so the fanout
repair strings four buffers after the register (about 1.6 ns) before the
adder tree. The next worst is the low-pass loop's multiply. The flow's report
gives::

   Startpoint: u_core.u_forward_pass.g_multiplier[0].u_multiplier.h_im_reg[0]_reg
   Endpoint:   u_core.u_forward_pass.g_multiplier[0].u_multiplier.im_im[33]_reg

An earlier flow version legalized only after timing repair, which moved the
repaired cells and cost 0.17 ns. Legalizing before repair as well gave the
figures below.

.. table:: Placed timing, slow corner, ideal clocks

   =======  =================  ============  ============
   Mode     Setup WNS before   Setup WNS     Hold WNS
   =======  =================  ============  ============
   func_a   -0.162 ns          +0.049 ns     -0.365 ns
   func_b   not recorded       +2.637 ns     -0.365 ns
   shift    not recorded       +26.752 ns    +0.316 ns
   =======  =================  ============  ============

The hold misses are before the clock tree and hold repair. They are the
``corr_*`` outputs against the neighbour's 0.8 ns hold and the SRAM data
inputs. The SRAM ``A_DIN[63]`` nets of AVG0 and AVG1 reached 0.63 ns of
transition against the macros' 0.6 ns limit in one version. IR drop, the
clock trees and routing were not run here. The picture is
``runs/blc_place.png``, and the worst paths of each mode are in
``runs/blc_place_paths.txt``.
