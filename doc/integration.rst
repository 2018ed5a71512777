Masbaton-SEQ integration notes
==============================

Masbaton-SEQ is delivered as one flat hard block, once for each stepping. Its core is 2,889.12 by 1,443.96 um and its die 2,904.48 by 1,459.08 um. The core is set 7.68 um in from the west and east edges and 7.56 um in from the south and north edges, which leaves room for pin access. The outline was fixed at RTL freeze by the 52% starting utilization and does not follow later netlists. The LEF of the outline remains the reference for placement. The block is designed to sit unrotated (R0), with its south edge against the PHY link layers and its north edge toward the queue manager. The behaviour of every port is given in the Masbaton-SEQ interface specification, and the design, floorplan and clocking in the Masbaton-SEQ specification.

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
     - Active low. Assert it at any time. Release it synchronously to ``hclk``, within the AHB input budget given under port timing below, because the AHB flops take it without a synchronizer.

The three clocks are asynchronous to one another, and the block needs no phase relation between them. Each reset is asserted asynchronously and may be asserted alone, and the block then behaves as the Masbaton-SEQ specification describes. A domain leaves reset only while its own clock runs. After a reset of either ``core_clk`` or ``link_clk`` domain, the frame rings come back into use only once both clocks run, because each side's flush is acknowledged through the other side's clock, and ``rx_ready`` stays low until then. The clock insertion delay of each clock at each corner is in the block's Liberty. The mean arrival at the registers, which every port budget counts from, was this in run ``signoff-5``:

.. list-table:: Mean clock arrival at the registers, A stepping, run signoff-5
   :header-rows: 1

   * - Clock
     - Slow corner
     - Typical corner
     - Fast corner
   * - ``core_clk``
     - 2.586 ns
     - 1.618 ns
     - 1.066 ns
   * - ``link_clk``
     - 1.821 ns
     - 1.155 ns
     - 0.779 ns
   * - ``hclk``
     - 1.007 ns
     - 0.626 ns
     - 0.412 ns

The registers at each port group lie within 0.14 ns of their clock's mean arrival at every corner. The B stepping keeps the A clock tree, so its arrivals are the same.

Port timing at chip level
-------------------------

Every data port is registered at the pins, and ``hresetn`` goes directly to the clear pins of the AHB flops. The chip must meet the outside budgets below. Each is counted from the mean arrival of the port's clock at the block's port registers, so the chip's clock skew between its own registers and the block's counts against the chip's share. The minimum delay on every input and output is 0 ns, which means that the chip must not change an input before the clock edge reaches the block's port registers.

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
   * - ``hresetn`` release
     - hclk
     - 4.5 ns
     - ``sg13g2_buf_4``

``hresetn`` is timed as an AHB input. Its rising edge must reach the pin no earlier than the mean ``hclk`` arrival at the AHB flops and at most 4.5 ns after it, and the recovery and removal checks at every AHB flop are timed against that window on the built clock tree. Its falling edge is not timed and can come at any time.

The frame budget assumes that the link layers abut the south edge. The host budget of 3.6 ns allows for the queue manager sitting across the die. A chip path that needs more than these figures must be registered on the chip side.

Scan
----

``scan_en`` and ``test_mode`` are static in each mode. Hold both at 0 in functional operation. For shift, set both to 1, run all three clocks at 25 MHz (40 ns), and hold the three resets inactive. ``test_mode`` takes each reset pin past its synchronizer and holds every SRAM disabled. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``, and the chain table of the Masbaton-SEQ specification gives each chain's clock. In shift mode the scan pins and every other data port are timed with 16 ns outside in each direction. ``hresetn`` gets the same 16 ns against ``hclk``, so a tester that releases it in shift mode must also do so synchronously to ``hclk``.

Power
-----

The block's supply pins are its TopMetal1 straps, 4.0 um wide, one strap of each net every 50 um and VSS 25 um from VDD, running over the whole core height. The chip joins them from TopMetal2 straps, which run east to west across the block.

The block's static IR analysis assumes this chip grid: one TopMetal2 strap of each net every 100 um, VDD at 25 um and VSS at 75 um above the die's south edge and every 100 um from there, with a TopVia2 array at every crossing with a block strap of the same net. Over the block that is 15 VDD straps (the last at 1,425 um) and 14 VSS straps (the last at 1,375 um). Their crossings with the block's 58 straps of each net are the power sources of the analysis, 870 on VDD and 812 on VSS. ``make power-sources`` writes them from the straps of the repaired layout. A chip grid that is sparser, or placed differently, must be given back to the block for a new sign-off, because the drop along the TopMetal1 straps grows with the square of the distance between sources.

.. list-table:: Power and static drop of the A stepping, run signoff-5
   :header-rows: 1

   * - Figure
     - Value
   * - workload power, typical corner
     - 92.2 mW, about 77 mA on each rail at 1.2 V
   * - SRAMs, clock tree
     - 30.5 mW, 17.3 mW
   * - block's worst static drop on VDD, from the TopMetal2 crossings
     - 0.85 mV (0.07%)
   * - block's worst static drop on VSS
     - 0.96 mV (0.08%)
   * - left to the chip's grid, on the worse rail
     - 35.0 mV (2.92%)

The specification's static drop limit is 3% of the 1.2 V supply, 36 mV on each rail, counted from the chip's supply to every cell and SRAM supply pin. The block's share is its own drop from the TopMetal2 crossings to those pins, and the rest is left to the chip's grid, from its supply through the TopMetal2 straps to the crossings. The B stepping adds 17 buffers to the A layout and draws the same power within the sign-off's resolution (run ``signoff-b1``).

Hand-off views
--------------

``make views`` builds the views of each stepping from its routed database, the A set into ``build/views/a`` and the B set into ``build/views/b``. For A that database is the layout after the post-route repair (``make repair``, ``build/repaired``). The views are built, not committed.

.. list-table:: Views for each stepping
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the routed block, merged with the kit's standard-cell and SRAM layouts
   * - LEF
     - abstract with the outline, signal pins, TopMetal1 supply pins and obstructions on Metal1 to TopMetal1
   * - Liberty
     - the block's timing at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``, one file for each corner
   * - netlist
     - Verilog of the routed block, with scan
   * - SPEF
     - parasitics of the routed block, one file for each corner
   * - SDC
     - ``func`` and ``shift`` constraints
   * - timing reports
     - the block's timing as the views were written

Each Liberty file is written with its own corner alone loaded. The views are timed by the router's own timer, which read the worst ``core_clk`` setup path 0.107 ns more pessimistic than the sign-off did (0.274 against 0.381 ns in run ``signoff-5``), so the Liberty arcs err on the safe side for setup. Hold in the views agrees with the sign-off to 1 ps. The constraints leave out their driving cells when a view is written, so no arc of the Liberty counts a driver that the chip replaces with its own. The fast Liberty takes the SRAMs from the kit's fast view at 1.32 V and -55 C, the only fast SRAM view that the kit has.

Context swap rate
-----------------

Each tile's firmware asks the swap DMA for one context swap per command. The rate that a chip sees depends on the release and on whether the firmware stores to the context store while it swaps.

.. list-table:: Swap rate by release, at 140 MHz
   :header-rows: 1

   * - Case
     - Release 1.0 (A and B)
     - Release 1.1 (A2 and B2)
   * - without store traffic, requests from different tiles
     - one swap every 32 cycles, 4.375 M swaps/s, the whole demand of three tiles at 96 cycles per command
     - one swap every 17 cycles, 8.24 M swaps/s
   * - one tile asking alone, writing ``SWAP_REQ`` again at once
     - not measured as a tile sees it
     - one swap every 40 cycles: 32 of port B, 6 of hand-off in the DMA and 2 in the tile
   * - every tile storing to the store as fast as the tiles' hold rule lets it (unit-level saturation runs)
     - 36.6 to 37.3 cycles per swap, 3.75 to 3.82 M swaps/s, so the tiles wait
     - 17.0 cycles per swap, 8.23 M swaps/s
   * - the workload's contended window (RTL, testbench's second window)
     - 4.1165 M swaps/s, below the specification's 4.375
     - 8.002 M swaps/s
   * - longest wait of a tile's request at the head of its input buffer, at a store bank
     - 4 cycles (one round-robin over three tiles and the DMA)
     - 6 cycles (the DMA takes every second grant while it asks)

Release 1.1 changes only the DMA's schedule and the store banks' arbiters, so firmware, registers and ports are the same in both releases. A 1.0 chip meets the specification's 4.375 M swaps/s only with firmware that does not store to the context store while its swaps run; a 1.1 chip meets it under any store traffic. The Masbaton-SEQ specification (Context swap) gives both schedules.

B stepping
----------

The B stepping is a timing ECO on the routed A database, called the B ECO. It times every clock in both modes with 60 ps of hold uncertainty, where A has 40 ps, and with a 0.75 ns transition limit, where A has 1.0 ns. Setup uncertainty and the port budgets are unchanged, so the budgets in these notes apply to B as well. The RTL, macro placement, pins, clock tree and outline are frozen, so the two LEF files describe the same block, while the GDS, netlist, SPEF and Liberty differ. ``make views`` builds the B set into ``build/views/b``. Use the set of views that matches the stepping being built.

.. list-table:: What differs between the steppings, runs signoff-5 and signoff-b1
   :header-rows: 1

   * - Item
     - A
     - B
   * - hold uncertainty, transition limit
     - 40 ps, 1.0 ns
     - 60 ps, 0.75 ns
   * - cells
     - 68,112 placed
     - the same, and 17 buffers on four long nets
   * - netlist
     - reference
     - proved equal to A, register by register
   * - worst setup slack, slow corner
     - +0.381 ns
     - +0.380 ns
   * - worst hold slack, fast corner
     - +0.086 ns at 40 ps
     - +0.066 ns at 60 ps
   * - worst slew, slow corner
     - 0.803 ns
     - 0.702 ns
   * - clock tree, pins, outline, macros
     - reference
     - unchanged
   * - workload power, static drop
     - 92.16 mW, 0.96 mV
     - 92.16 mW, 0.95 mV

A chip that meets the A budgets meets the B budgets, because the ports, their budgets and the clock arrivals are the same. The chip's own hold checks at the block's edge must use the B Liberty and 60 ps of uncertainty for the B stepping.

Release 1.1 by stepping
-----------------------

Release 1.1 carries two functional changes into both steppings: the swap DMA's overlapped schedule with the store banks' two-level arbiters, and the frame rings' guards across resets. A2 is a new implementation of the release 1.1 sources with A's flow and settings, and B2 is the B ECO run on A2. The pins, pin order, outline, macros, supply straps and LEF are those of release 1.0, and so are the registers seen over AHB and the firmware. The ports behave as in release 1.0 except where a frame ring meets a reset: a receive ring flagged by a link reset reads empty and shows a frame that arrived meanwhile once, after the flag is cleared, and neither side acts on a count that a reset of the other side has cleared (Masbaton-SEQ interface specification, Frame rings, and Masbaton-SEQ specification, Clocks, resets and modes). Release 1.0 can show such a frame twice, and can send four stale words of an old frame after a core reset. What differs besides is the layout inside the outline, the timing views and the swap rate under store traffic. ``make views`` builds the A2 and B2 sets into ``build/views/a2`` and ``build/views/b2``.

.. list-table:: Release 1.0 against release 1.1, runs frame-rings-a (A), frame-rings-b (B), frame-rings-a2 (A2) and frame-rings-b2 (B2)
   :header-rows: 1

   * - Item
     - A
     - A2
     - B
     - B2
   * - start of the stepping
     - RTL freeze
     - the release 1.1 RTL, the whole flow with A's settings
     - A's routed database, B ECO
     - A2's routed database, B ECO (22 cells added, 0.032%)
   * - placed cells, registers
     - 68,112, 9,750
     - 68,562, 10,002
     - 68,129, 9,750
     - 68,584, 10,002
   * - worst setup slack, slow corner, sign-off's timer
     - +0.381 ns
     - +0.309 ns
     - +0.380 ns
     - +0.312 ns
   * - worst ``core_clk`` setup slack, slow corner, the views' reports (router's timer)
     - +0.274 ns
     - +0.264 ns
     - +0.273 ns
     - +0.268 ns
   * - worst hold slack, fast corner
     - +0.086 ns at 40 ps
     - +0.077 ns at 40 ps
     - +0.066 ns at 60 ps
     - +0.056 ns at 60 ps
   * - worst slew, slow corner
     - 0.803 ns
     - 0.758 ns
     - 0.702 ns
     - 0.701 ns
   * - mean ``core_clk`` arrival at the registers, slow, typical, fast
     - 2.586, 1.618, 1.066 ns
     - 2.335, 1.467, 0.986 ns
     - as A
     - 2.337, 1.468, 0.986 ns
   * - mean ``link_clk`` arrival at the registers, slow, typical, fast
     - 1.821, 1.155, 0.779 ns
     - 1.627, 1.037, 0.704 ns
     - as A
     - as A2
   * - ``core_clk`` port registers' spread about that mean, slow corner
     - 0.14 ns
     - 0.11 ns
     - as A
     - 0.11 ns
   * - workload power, static drop
     - 92.16 mW, 0.96 mV
     - 92.56 mW, 1.10 mV
     - 92.16 mW, 0.95 mV
     - 92.57 mW, 1.10 mV
   * - idle share of full load
     - 11.03%
     - 12.61%
     - 11.03%
     - 12.61%
   * - swap rate, contended window of the workload
     - 4.1165 M swaps/s
     - 8.002 M swaps/s
     - 4.1165 M swaps/s (the same RTL as A)
     - 8.002 M swaps/s

A chip moving from 1.0 to 1.1 keeps its floorplan, pin connections, supply straps and firmware. It takes the A2 or B2 views in place of A or B, and checks again the ``core_clk`` and ``link_clk`` ports. Their registers are now clocked earlier: ``core_clk`` by 0.25 ns at the slow corner (0.15 ns typical, 0.08 ns fast), and ``link_clk`` by 0.19 ns (0.12 ns typical, 0.08 ns fast). The ``hclk`` arrival differs from A's by 1 ps. Every port register lies within 0.12 ns of its clock's mean, against the sign-off's port-skew limit of 0.5 ns. The port budgets of these notes are unchanged for 1.1.

A2 is a new layout of the same outline. Every standard cell and every signal wire inside the outline is placed and routed anew, so no part of A's SPEF, routes or timing views carries over to A2 or B2: take every view of the stepping being built. B2 is A2 with the B ECO's 22 cells and 183 nets routed again, and has views of its own. The chip's hold checks at the block's edge use the B2 Liberty and 60 ps of uncertainty for the B stepping, as for B.

The two timers read setup differently. The sign-off's timer, on the sign-off's own extraction, reads A2's worst setup path at +0.309 ns. The router's timer, which writes the views, reads A2's worst ``core_clk`` path at +0.264 ns, 0.045 ns more pessimistic, as it reads A's 0.107 ns more pessimistic. The sign-off's timer is the one that signs off. The views' setup and hold reports of A2 and B2 show no violated path at any corner in either mode, so a chip that times the block from its Liberty is on the safe side of the sign-off for setup.

Release 2.0 by stepping
-----------------------

Release 2.0 is a new implementation of the release 1.1 function, built from synthesis, with the workload power cut from 92.56 to 66.98 mW. A3 is its A stepping and B3 the B ECO on the routed A3. The ports, their behaviour, the registers seen over AHB, the cycle counts and the firmware are release 1.1's, and so are the outline, the pin positions and order, the macro bands and the power grid's pitch. The macros keep their bands, but the hub row's channels are 200 um wide, so the store banks stand further from the tag table than in release 1.x. Release 2.0 is not signed off (README, Status).

.. list-table:: Release 1.1 against release 2.0, runs frame-rings-a2 (A2), frame-rings-b2 (B2), frame-rings-a3 (A3) and frame-rings-b3 (B3)
   :header-rows: 1

   * - Item
     - A2
     - B2
     - A3
     - B3
   * - start of the stepping
     - the release 1.1 RTL, the whole flow with A's settings
     - A2's routed database, B ECO (22 cells added)
     - the release 2.0 RTL, the whole flow with A3's settings
     - A3's routed database, B ECO (it found nothing to mend)
   * - placed cells
     - 68,562
     - 68,584
     - 70,532
     - 70,532: A3's layout, byte for byte
   * - worst setup slack, slow corner, sign-off's timer
     - +0.309 ns
     - +0.312 ns
     - +0.212 ns
     - +0.212 ns
   * - worst hold slack, fast corner
     - +0.077 ns at 40 ps
     - +0.056 ns at 60 ps
     - +0.095 ns at 40 ps
     - +0.075 ns at 60 ps
   * - mean ``core_clk`` arrival at the registers, slow corner
     - 2.335 ns
     - 2.337 ns
     - 2.025 ns
     - as A3
   * - port skew at the ``core_clk`` port registers, slow corner (sign-off)
     - 0.113 ns
     - 0.112 ns
     - 0.159 ns
     - as A3
   * - workload power, static drop
     - 92.56 mW, 1.10 mV
     - 92.57 mW, 1.10 mV
     - 66.98 mW, 2.10 mV
     - 66.98 mW, 2.10 mV

A chip moving from 1.1 to 2.0 keeps its floorplan, pin connections, supply straps and firmware, and takes the A3 or B3 views in place of A2 or B2. It checks again three things. The clock arrivals at the port registers: ``core_clk`` now reaches the registers about 0.31 ns earlier at the slow corner, and the port budgets are measured from that mean arrival, so the chip's own paths to and from the host, frame and AHB ports are timed again with the new views. The Liberty views: every timing arc and pin capacitance comes from a new layout, since nothing of A2's netlist, routes or SPEF carries over. The power: the workload figure falls by 25.58 mW, while the static drop rises from 1.10 to 2.10 mV (0.18% of the supply) with the new cell placement, within the 3% that the chip shares out between the levels. B3's views are A3's, since the B ECO changed no cell, apart from the Liberty's 0.75 ns transition limit.
