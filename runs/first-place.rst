First placement of the full RTL
===============================

The full RTL (commit ``a1f72b0``, three tiles) was synthesized at the slow corner and placed with ``make place``. Synthesis gave 46,173 logic cells, 9,687 registers and 3,898 buffers. The outline script sized the core at 2,888.6 by 1,444.0 um for 52.02% starting utilization, and the flow's floorplan step then added 5,202 tie and repair cells, which brought it to 52.39% after scan replacement.

.. list-table:: Placed figures
   :header-rows: 1

   * - Figure
     - Trial placement
     - First placement
   * - Worst setup slack, slow corner (ns)
     - -0.14
     - +0.31
   * - Total negative slack (ns)
     - -1.03
     - 0.00
   * - Utilization at the floorplan
     - 52.06%
     - 52.02%

The worst path is now the recovery check of the core reset synchronizer's output at a tile register, and the worst register-to-register path has positive slack. The placed netlist was proved equal to the RTL (scan held off), the constraints passed the sign-off's early checks in both modes, and the floorplan check passed all 12 items: eight chains of 1,278, 1,278, 1,279, 1,278, 1,278, 1,278 (core_clk), 1,924 (link_clk) and 94 (hclk) flops.

The placed timing is within the 0.36 ns that the specification allows before RTL freeze. Not checked in this run: the clock tree, hold, slew and routing.
