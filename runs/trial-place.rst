Trial placement
===============

The floorplan, macro, pin, grid and scan scripts were first run on a netlist synthesized while the tile RTL was still being written (49,468 cells). The outline came to a core of 2,883.84 by 1,440.18 um at 52.06% starting utilization, and the floorplan check passed all 12 items.

Placed with scan flops and ideal clocks, the slow corner showed a worst slack of -0.14 ns and a total of -1.03 ns. The worst path ran from a receive ring's write-count synchronizer in ``u_rx1`` through the count compare and the PHY map to tile 2's event logic and on into its execute stage, across most of the die's height.

Fix. The receive ring's "not empty" event is now registered in the frame path before it leaves for the tiles. The event reaches a tile one core cycle later, which the interface specification allows for (``RX_PENDING`` follows the counts a few cycles late).

A trial global route overflowed on 0.2% of the die, worst near the hub row at (1728, 590) um. It was not pursued on this netlist.

Not checked in this run: hold, slew, the clock tree and routing.
