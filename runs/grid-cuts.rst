Four-cut rail stacks and the project's checks
=============================================

The project's checks ran on the layout of the first whole sign-off (run ``signoff-1``, commit ``ad744e7``) with the sign-off's grid currents.

.. list-table:: Project checks on signoff-1
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - 8 chains (1,279, 1,278, 1,279, 1,278, 1,279, 1,278 on core_clk, 1,932 on link_clk, 94 on hclk), every pattern seen at scan_out after exactly the traced length
   * - four-state reset
     - no control output unknown after reset, RTL and final netlist
   * - idle power
     - 5.586 mW idle against 51.337 mW at full load in standard cells, 10.88% (limit 15%), clock tree included, typical corner, extracted parasitics
   * - hold buffers
     - 1,327 cells, 1.13% of standard-cell area
   * - current density
     - failed: up to 20.8 uA per cut on two-cut rail stacks, 144% of 14.4 uA

The scan check first failed on this layout because its trace stopped at the AND gate that now holds each ``scan_out`` low outside shift. The trace follows that gate's chain input, and the shift itself had already shown every pattern at the right cycle.

The technology LEF gives Via1 to Via4 a DC current density of 0.4, which the LEF's units make mA per um2 of cut, 14.4 uA through one 0.19 um cut. Read per cut instead, the same currents use 5.2%. The specification takes the first reading. The stacks from the Metal1 rails to TopMetal1 were widened from two cuts to four (commit ``0565d33``), and the flow and the sign-off's grid checks were run again on that layout:

.. list-table:: Worst via current, before and after
   :header-rows: 1

   * - Rail stacks
     - VDD
     - VSS
     - IR drop
   * - two cuts (signoff-1)
     - 14.6 uA (101%)
     - 20.8 uA (144%)
     - 0.15%
   * - four cuts
     - 12.9 uA (89%)
     - 10.9 uA (76%)
     - passed

The four-cut layout passed setup, hold, routing, antennas, the grid and IR drop in the sign-off, and all 22 items of the current-density check. It failed slew on three pins (worst 1.081 ns), on nets other than those of signoff-1, which the post-route repair stage is meant to remove.
