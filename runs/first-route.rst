First routed layout
===================

The flow after placement (clock trees, repair, global and detailed routing, antenna repair, fill and GDS) ran on the full RTL for the first time, from commit ``6aeea33``. A full run from the netlist took 4 minutes on 8 threads.

.. list-table:: Stage figures of the flow (slow / fast corner)
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Cells
     - Hold buffers
   * - placement, ideal clocks
     - +0.35 / +2.18
     - not repaired
     - 62,786
     - 0
   * - clock tree, after repair
     - +0.88 / +2.24
     - +0.03 / +0.03
     - 64,243
     - 401
   * - global route
     - +0.58 / +2.49
     - +0.16 / +0.07
     - 65,652
     - 1,165
   * - routed, extracted
     - +0.63 / +2.50
     - +0.05 / +0.05
     - 65,716
     - 1,165 (0.97% of cell area)

The 20 SRAM clock pins lead their units' flops by 0.240 to 0.348 ns at the slow corner, inside the planned 0.2 to 0.4 ns. Port registers lie within -0.115 to +0.097 ns of their clock's mean arrival. The router left no DRC marker, and antenna repair added 123 diodes at global route and 64 diodes and 143 jumpers after detailed routing.

The sign-off (``--only logic,timing,layout,decks,project`` on this layout, with the RTL of the same commit) then passed size, placement, grid, antenna, crossings, macros, equiv, rtl, parasitics, corners, routing, clocks, exceptions, constrained, sdc and LVS, and the kit's main DRC rules found no marker. It failed these items:

::

  fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input": hburst[0], ...
  fail slew/func/slow_1p08V_125C: 4 pins over; worst _041928_/S 1.082 ns (at most 1)
  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_tag.u_table.u_macro/A_DOUT[4] 64.16 fF (at most 64)
  fail hold/shift/slow_1p08V_125C: -0.64934 ns, u_ahb.bridge_write_data[19] to u_ctrl.access_write_data[19]; 136 of 19438 endpoints miss

Diagnosis. The unread AHB inputs (``hburst``, ``hprot``, ``htrans[0]``) are unread by design and had no entry. The slew misses were on the select pins of the reset synchronizers' scan bypass, driven by ``test_mode``, which the flow held constant and so never repaired. The sign-off's extraction also reads more slew than the flow's estimate. The shift-mode hold misses were functional crossing paths, which the shift constraints timed as one synchronous domain although the three trees differ by up to 2 ns.

Fixes, in the next run: an ``[[allow]]`` entry with its reason, ``test_mode`` and ``scan_en`` left free in the flow's constraints, slew and capacitance repaired 40% and 25% inside the limits, and the functional crossing bounds kept in shift mode.

Not checked in this run: the testbench on the netlists, power, IR drop and the kit's extra DRC rules (still running when the next run started).
