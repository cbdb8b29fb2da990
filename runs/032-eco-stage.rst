Frozen outline, repeating M9 straps and the ECO stage
=====================================================

Run 032 built commit b575cf5's netlist (the AXI readies held low in a core reset add one register,
49,434 cells) with the outline fixed at RTL freeze, the M9 straps on a 20.079 um pitch and the new ECO
stage, in ``build/flow`` (``make synth flow``, 4 threads, 6 for routing, 13 minutes). Sign-off ran its
layout groups only (``signoff run --only size,placement,structure,grid,lvs,crossings,equiv,parasitics,
electrical,slack,corners,routing,power,macros,exceptions,constrained,clocks,sdc,ir,drc,goals``); bench,
coverage, mutants, gatesim and rtl were not run, so the goals group had no bench figures and failed for
that reason alone. Every layout group passed.

The floorplan check read the die as 240.948 x 96.390 um, utilization 52.91% against 53%, and each
net's twelve M9 straps on one pitch (``chip_straps_repeat_M9 ok``). On run 030's placed DEF the same
check fails:

.. code-block:: text

   FAIL chip_straps_repeat_M9              pitch 21.6 um  VDD: die width 240.948 um is 11.155 pitches of 21.6 um; ...

ECO stage
---------

The ECO round opened the routed database with SS and FF loaded, read OpenROAD's SPEF of the routed
DEF for each, and repaired to 10 ps of setup and 12 ps of hold:

.. code-block:: text

   ECO start:
   worst slack max 13.6
   worst slack min 7.1
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 265 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1313 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.

Before the round the worst hold ends were an AXI input (``s_axi_wstrb[0]`` to ``request_byte0``,
7.1 ps) and a scan hop between two of the drain's data registers (8.0 ps). Where the 1,313 buffers went
was not counted. The mixed-corner session reads setup at 13.6 ps where SS alone
reads 22 ps, because the generated ``axi_clk`` takes mixed latencies there, so the setup margin did not
trigger.

.. list-table::
   :header-rows: 1

   * - figure
     - run 030 (sign-off)
     - run 032, flow's report
     - run 032, sign-off
   * - setup, func, SS (ps)
     - +23.9
     - +22.8
     - +23.3
   * - hold, FF (ps)
     - +6.5
     - +13.3
     - +13.5
   * - static drop VDD / VSS
     - 1.59% / 1.62%
     - 
     - 1.57% / 1.74%
   * - core_clk insertion / skew, SS (ps)
     - 318.4 / 37.7
     - 327.7 / 42.7 (clock check)
     - 
   * - SLVT share, final
     - 1.74%
     - 1.81% of 58,106 cells
     - 
   * - router markers
     - 0
     - 0
     - DRC, LVS pass

The drop rose by 0.12 points on VSS against run 030, with the M9 straps 1.5 um closer together but
shifted, and stays under the 2.5% limit (an estimate on the specification's SRAM powers). The clock
check now reads the flow's OpenROAD SPEF with via resistances, where before it extracted without them,
which adds about 9 ps to the insertion at SS.
