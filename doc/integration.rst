Masbaton-SEQ integration notes
==============================

Masbaton-SEQ is delivered as one flat hard block, once for each stepping. Its planned core is 2,770.56 by 1,383.48 um, and the die adds a margin for the pins. The LEF of the frozen outline is the reference for placement. The block is designed to sit unrotated (R0), with its south edge against the PHY link layers and its north edge toward the queue manager. The behaviour of every port is given in the Masbaton-SEQ interface specification, and the design, floorplan and clocking in the Masbaton-SEQ specification.

Pins
----

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Pins
     - Order
     - Layer
     - Count
   * - south
     - ``rx_*``, ``tx_*``, ``link_clk``, ``link_rst_n``
     - PHY 0 at the west end to PHY 7 at the east end, each PHY's 70 pins within its eighth of the edge, ``link_clk`` and ``link_rst_n`` between PHY 3 and PHY 4
     - Metal4
     - 562
   * - north
     - ``cmd_*``, ``cpl_*``, ``core_clk``, ``core_rst_n``
     - one group at the centre, command pins to the west, clock and reset in the middle, completion pins to the east
     - Metal4
     - 134
   * - west
     - AHB-Lite slave, ``hclk``, ``hresetn``
     - one group at the centre
     - Metal3
     - 99
   * - east
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - one group at the centre
     - Metal3
     - 18
   * - top
     - ``VDD``, ``VSS``
     - TopMetal1 straps over the whole core height
     - TopMetal1
     -

PHY p uses bit p of each one-bit lane vector and bits 32p+31 to 32p of each data vector. The block's signals stay on Metal1 to Metal5 and its supply on TopMetal1, and the LEF obstructs those layers over the whole block. TopMetal2 over the block belongs to the chip.

Clocks and resets
-----------------

.. list-table:: Clock and reset inputs
   :header-rows: 1

   * - Port
     - Drive
   * - ``core_clk``
     - 140 MHz (7.142 ns) from the chip PLL. The tree's root is in the host strip behind the north pins.
   * - ``link_clk``
     - 75 MHz (13.333 ns) from the PHYs, entering at the centre of the south edge.
   * - ``hclk``
     - 100 MHz (10.0 ns) from the fabric.
   * - ``core_rst_n``
     - Active low. Assert and release it at any time. The block releases its core domain two ``core_clk`` edges after the pin rises.
   * - ``link_rst_n``
     - Active low. Assert and release it at any time. The block releases its link domain two ``link_clk`` edges after the pin rises.
   * - ``hresetn``
     - Active low. Assert it at any time, but the fabric must release it synchronously to ``hclk``, within the 4.5 ns that the AHB inputs get, because the AHB flops take it without a synchronizer.

The three clocks are asynchronous to one another, and the block needs no phase relation between them. Each reset is asserted asynchronously and may be asserted alone, and the block then behaves as the Masbaton-SEQ specification describes. A domain leaves reset only while its own clock runs. After a reset of either ``core_clk`` or ``link_clk`` domain, the frame rings come back into use only once both clocks run, because each side's flush is acknowledged through the other side's clock, and ``rx_ready`` stays low until then. The clock insertion delay of each clock at each corner is in the block's Liberty.

Port timing at chip level
-------------------------

Every port is registered at the pins. The chip must meet the outside budgets below. Each is counted from the mean arrival of the port's clock at the block's port registers, so the chip's clock skew between its own registers and the block's counts against the chip's share. The minimum delay on every input and output is 0 ns, which means that the chip must not change an input before the clock edge reaches the block's port registers.

.. list-table:: Outside budgets, functional mode
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, output delay
     - Driver and load that the block is timed with
   * - ``rx_*``, ``tx_*``
     - link_clk
     - 5.3 ns, 5.3 ns
     - ``sg13g2_buf_2``, 10 fF
   * - ``cmd_*``, ``cpl_*``
     - core_clk
     - 3.6 ns, 3.6 ns
     - ``sg13g2_buf_4``, 20 fF
   * - AHB-Lite
     - hclk
     - 4.5 ns, 4.5 ns
     - ``sg13g2_buf_4``, 15 fF

The frame budget assumes that the link layers abut the south edge. The host budget of 3.6 ns allows for the queue manager sitting across the die. A chip path that needs more than these figures must be registered on the chip side.

Scan
----

``scan_en`` and ``test_mode`` are static in each mode. Hold both at 0 in functional operation. For shift, set both to 1, run all three clocks at 25 MHz (40 ns), and hold the three resets inactive. ``test_mode`` takes each reset pin past its synchronizer and holds every SRAM disabled. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``, and the chain table of the Masbaton-SEQ specification gives each chain's clock. The scan pins are timed in shift mode with 16 ns outside in each direction.

Power
-----

The block's supply pins are its TopMetal1 straps, 4.0 um wide, one strap of each net every 50 um and VSS 25 um from VDD, running over the whole core height. The chip joins them from TopMetal2 straps, which run east to west across the block. The block is signed off with this assumed chip grid: one TopMetal2 strap of each net every 100 um, VDD at 25 um and VSS at 75 um above the die's south edge and every 100 um from there, with a TopVia2 array at every crossing with a block strap of the same net. Those crossings are the power sources of the block's static IR analysis. A chip grid that is sparser must be given back to the block for a new sign-off, because the drop along the TopMetal1 straps grows with the square of the distance between sources.

The full-load current is estimated at about 60 mA on each rail at the typical corner, of which about half is drawn by the SRAMs. This is an estimate from the kit's typical access energies and the cells' clock-pin energy, and the block's power report replaces it.

The specification's static IR-drop limit is 3% on each rail. The block is flat, so it is one level, and the whole 3% is its own, measured from the TopMetal2 crossings to every cell and SRAM supply pin. The chip's drop from its supply to those crossings adds to the block's, so the chip level must leave the block its 3% and count its own drop in the chip's budget.

Hand-off views
--------------

.. list-table:: Views for each stepping
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the routed block, merged with the kit's standard-cell and SRAM layouts
   * - LEF
     - outline, signal pins, TopMetal1 supply pins, obstructions on Metal1 to TopMetal1
   * - Liberty
     - the block's timing at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
   * - netlist
     - Verilog of the routed block, with scan
   * - SPEF
     - parasitics of the routed block, with maximum and minimum RC
   * - SDC
     - ``func`` and ``shift`` constraints

The Makefile builds these views from the routed database. The fast Liberty takes the SRAMs from the kit's fast view at 1.32 V and -55 C, the only fast SRAM view that the kit has.

The B stepping has its own routed database and its own set of views, made by the timing ECO on the A database. The ECO freezes the outline, pins, macro placement and clock tree, so the two LEF files describe the same block, while the GDS, netlist, SPEF and Liberty differ. Use the set that matches the stepping being built.
