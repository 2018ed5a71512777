A3 floorplan
============

A3 is release 2.0's new implementation of the block, a full flow from a new netlist. Its floorplan keeps release 1.0's outline (die 2,904.48 by 1,459.08 um), pins and power grid (``flow/outline.tcl``, ``flow/pins.tcl`` and ``flow/pdn.tcl`` unchanged) and its macro bands. This record gives the trials that chose A3's floorplan, at placement and global route. They ran on a trial netlist, the release 1.1 RTL synthesized (51,271 cells), with release 1.0's clock tree scripts. The release 2.0 netlist will differ in the tiles' fetch logic and a few register clock gates.

The settings are in ``flow/config_a3.mk``, which is ``flow/config.mk`` with three changes: the hub row's channels are 200 um wide (``HUB_CHANNEL``, read by ``flow/macros.tcl``), ``PRE_GLOBAL_PLACE_TCL`` runs ``flow/regions.tcl``, and the clock tree section is kept apart for A3's own clock scripts. ``flow/band_report.tcl`` measures a placed DEF's bands, and ``flow/congestion_picture.tcl`` draws the congestion map.

What was wrong
--------------

The released A2 layout of release 1.1 and the release 1.0 flow run on the trial netlist (trial ``t0``) both show the three faults that A3 removes. The figures below come from ``flow/band_report.tcl`` on each placed DEF, in um from the die's lower-left corner. The tile band is the tile's own third of the core's width, between the bottom of its scratch row and the bottom of its instruction row.

.. list-table:: Outliers before A3
   :header-rows: 1

   * - Figure
     - A2 (released)
     - Release 1.0 flow, trial netlist (``t0``)
   * - tile 0 completion FIFO (131 registers), centroid, share outside its tile band
     - (1990, 898), 100%
     - (2068, 1162), 100%
   * - tile 1 completion FIFO
     - (2056, 899), 98%
     - (2176, 1137), 100%
   * - tile 2 command FIFO (259 registers)
     - (1138, 1070), 100%
     - (1033, 994), 100%
   * - tile 1 command FIFO, tile 2 completion FIFO, outside their bands
     - 9%, 34%
     - 47%, 0%
   * - ``u_tag`` registers south of the hub row (y 529.2 to 648.0), of 240
     - 223 (93%)
     - 238 (99%)
   * - registers behind the tag table's DOUT, farthest from its pin edge, and how many over 100 um
     - 151 um, 5 of 22
     - 147 um, 23 of 25
   * - ``u_host.u_completion_skid`` registers, below the north edge (median)
     - 289 to 720 um (403)
     - 9 to 410 um (47)
   * - registers that drive ``cpl_*``, from their pin (median, farthest)
     - 601, 1,060 um
     - 290, 771 um

Without bounds the host's command and completion buses pull each tile's FIFOs to the host registers, which lie over the middle of the north edge, and the tag unit's logic settles south of the hub row although the table's pins face north. In ``t0`` the hub row's channels (80 um) and their mouths carried 3,625 of the 5,747 tracks by which the first global route exceeded the tracks that it may fill, almost all of it on the vertical layers inside the two channels beside the tag table. The nets that cross the row (565 in ``t0``) are mostly the hub's own, between its logic north and south of the row, and the crossbar's frame targets.

The worst setup path at placement in ``t0`` is the core reset's recovery path to ``u_dma.front_request[0]`` (-0.60 ns, ideal clocks), through a chain of some 40 buffers from the north edge to the hub; the worst ``core_clk`` path is the tag table's DOUT to ``u_tag.entry[16]`` (+0.29 ns), whose register sits south of the hub row. In the released A2 the worst sign-off path runs from ``u_tx0`` in the south strip to tile 1's execute stage.

Synthesis names
---------------

The trial netlist names only registers and clock gates by their module (9,896 of 51,271 cells). Synthesis can keep the hierarchy for naming only, optimize across it, and write a flat netlist in which every cell's name begins with its module's path (``g_seq[1].u_tile.u_local.u_command_fifo._1004_``). A synthesis so (see ``tools/``) of the repository's RTL, which lacks the A2 change's 116 DMA registers, gave 51,203 cells, all but 549 top-level cells named by module, and every register under the name that the trial netlist gives it. The flow placed it with the same bounds, which select cells by name (trial ``t15p``, on the floorplan of ``t14``): 3,283 and 2,476 tracks of overflow, and +0.39, +0.71 and +0.49 ns of ``core_clk`` slack at placement, after the tree and at the global route, within the spread of two starts of ``t14``.

For the trial netlist ``flow/regions.tcl`` takes each bound's named cells and adds the logic that only they feed or that feeds only them, up to six levels. On a tile's FIFOs this rule took 1,364 cells where the netlist named by module has 1,363, and on the tag unit 1,376 where it has 1,284.

Bounds
------

The placer keeps every other cell out of a region's box, and clock tree buffers join no region, so a bound that covered a whole band would empty it of its own unnamed logic and of the clock tree. Each bound is therefore a box sized to its group at 60% fill, found from the macro placement, the rows and the pins:

* each tile's FIFOs, at the top of its tile band beside the gap in the instruction row through which its bus reaches the host pins (tile 0 east, tile 1 command west and completion east, tile 2 west);
* the tag unit, over the tag table's pin edge;
* the registers behind the DOUT of each store bank, scratch, receive buffer and transmit buffer, with the gate before them, in a strip along the pin edge; of a transmit buffer only the core side's registers, since its link side's are the frame pins' registers;
* the host's command and completion port registers, under their own pins at the top of the host strip (registers only).

Partial blockages at 40% density cover 80 um of the hub band over each channel's north mouth.

Trials
------

Each trial ran the flow to the global route's repair (``make flow-cts``, then the flow's ``grt`` target) in its own folder under ``build/flow-a3f``, at 8 threads. Overflow counts the tracks by which gcell edges exceed the tracks that the router may fill after the layer adjustments of ``flow/routing_layers.tcl``; in every trial each such edge still had free tracks. The first figure is the first global route, the second the state after the repair's incremental routes. "Row" is the overflow within the hub row and up to 7 um above it, "mouths" 70 um above and below. Slack is the worst ``core_clk`` setup slack at the slow corner: at placement with ideal clocks, after the tree with placement parasitics, and at the start of the repair on the global routes.

.. list-table:: Trials on the trial netlist
   :header-rows: 1

   * - Trial
     - Change, and the reason
     - Overflow, first and after repair
     - Row, mouths
     - Slack at placement, tree, global route (ns)
   * - ``t0``
     - release 1.0 flow
     - 5,747, 4,832
     - 2,683, 942
     - +0.29, +0.81, +0.63
   * - ``t1``
     - bounds for the tile FIFOs (centre of the tile band), the tag registers and the host skid registers
     - 8,533, 6,740
     - 2,989, 529
     - +0.14, +0.74, +0.48
   * - ``t2``
     - logic taken into the bounds by connection; the bank-side registers of the crossbar and DMA bound over the banks, because 52% of the crossbar's registers had moved south of the row
     - 10,432, 8,755
     - 2,660, 2,110
     - -1.55, +0.35, -0.03
   * - ``t3``
     - bank-side bounds dropped (they crowded the hub band and gave the crossbar's arbitration path -1.55 ns); channels 140 um
     - 5,780, 4,628
     - 121, 132
     - +0.10, +0.56, +0.42
   * - ``t4``
     - all command and completion registers of ``u_host`` in the host strip, since ``u_host.command_data`` sat in the tile band and its buses overflowed there
     - 5,553, 5,177
     - 278, 155
     - +0.04, +0.60, +0.26
   * - ``t5``
     - FIFO bounds moved beside the instruction row's gaps, because the buses ran from the gaps across the tile bands; host bounds back to registers, because the strip could not hold their logic in pin order; channels 160 um
     - 2,998, 2,453
     - 91, 269
     - +0.27, +0.57, +0.34
   * - ``t6``, ``t7``
     - placement density 0.66 for the hub band, which was at 0.6; in ``t6`` also both of tile 1's FIFOs at its west gap. Tile 0's logic spilled into the hub band, and the tile bands overflowed more; dropped
     - 4,886, 4,610; 4,355, 2,945
     - 22, 51; 151, 268
     - 0.00, +0.64, +0.17; -0.56, +0.49, +0.61
   * - ``t8``
     - each tile's crossbar port bound under its scratch, since the three response registers crowded the west channel's mouth; dropped after ``t12``
     - 4,863, 3,260
     - 185, 143
     - +0.18, +0.69, +0.32
   * - ``t9`` to ``t12``
     - tile 1's FIFOs together in the middle of its band (``t9``), channels 200 um (``t10``), the command registers in the middle of the host strip (``t11``), crossbar ports in the scratch row's gaps (``t12``). The middle FIFO bound crowded tile 1's fetch logic under its instruction memory; the ports in the gaps gave 15,370; all dropped but the channel width
     - 5,376 to 15,370
     - 49 to 518
     - -0.43 to +0.43 at the global route
   * - ``t13``
     - ``t5`` with 200 um channels, because the residual row overflow lay at the channels' bank sides
     - 3,152, 1,760
     - 104, 227
     - +0.22, +0.41, +0.20
   * - ``t14``
     - partial blockages over the channels' north mouths, where the remaining hub overflow turned into the hub band
     - 2,254, 2,008
     - 48, 111
     - +0.10, +0.59, +0.36
   * - ``t16``
     - DOUT capture bounds for the banks, scratches and receive buffers, because in ``t14`` bank 1's capture registers lay up to 758 um and scratch 0's up to 175 um from their pin edges
     - 1,554, 1,313
     - 8, 69
     - +0.13, +0.34, +0.31
   * - ``t17`` (chosen)
     - the same for the transmit buffers' core side, whose response registers lay up to 545 um away
     - 1,271, 906
     - 13, 43
     - +0.08, +0.39, +0.38
   * - ``t18``
     - the registers that write each bank bound over it, since the DMA's save path and the crossbar's store targets sat in the receive strip in every bounded trial; the first route overflowed twice as much and the tree's slack fell to +0.14 ns; dropped
     - 2,778, 582
     - 160, 312
     - -0.03, +0.14, +0.07

The trials vary with the placer's start as much as with some of the changes. ``t14`` placed from a second seed (``t14s2``) gave 1,069 and 877 tracks where the first gave 2,254 and 2,008, so differences below about a factor of two between single trials are not read as an effect. The chosen floorplan from the second seed (``t17s2``) gave 897 and 766 tracks (25 in the row, 23 at the mouths), +0.12, +0.22 and +0.36 ns of slack, and the same band figures to within 30 um.

The chosen floorplan
--------------------

The chosen floorplan is ``t17``, run again as the folder's own flow (``build/flow-a3f``), whose placed and routed databases equal ``t17``'s byte for byte.

.. list-table:: Before and after, trial netlist, slow corner
   :header-rows: 1

   * - Figure
     - Release 1.0 flow (``t0``)
     - A3 (``t17``)
   * - setup WNS and TNS at placement, every path group (ideal clocks)
     - -0.60, -23.83 ns (core reset recovery)
     - 0.00, 0.00 ns
   * - worst ``core_clk`` setup path at placement
     - +0.29 ns, tag table to ``u_tag.entry[16]``
     - +0.08 ns, tile 1's scratch to ``writeback_data[30]``
   * - worst ``core_clk`` setup after the tree, placement parasitics
     - +0.81 ns
     - +0.39 ns, ``u_rx1`` buffer to ``response_data[6]``
   * - worst setup at the global route, before and after its repair
     - +0.63 ns; WNS and TNS 0.00 ns
     - +0.38 ns; WNS and TNS 0.00 ns
   * - worst ``core_clk`` setup path after the global route's repair, global-route parasitics
     - +0.64 ns, tag table to ``u_tag.entry[2]``
     - +0.47 ns, ``u_rx1`` buffer to ``response_data[6]``
   * - first global route's overflow on Metal2, Metal3, Metal4, Metal5 (tracks)
     - 2,703, 1,911, 527, 606
     - 134, 840, 11, 286
   * - overflow in all, first route and after the repair
     - 5,747, 4,832
     - 1,271, 906
   * - overflow in the hub row, and at its channels' mouths
     - 2,683, 942
     - 13, 43
   * - tightest area of the first global route, share of what detailed routing can fill
     - 113% at (1224, 590)
     - 98% at (965, 677)
   * - nets that cross the hub row
     - 565
     - 558
   * - cell area at placement and after the global route's repair
     - 1,106,904 and 1,149,691 um2
     - 1,108,907 and 1,153,430 um2
   * - utilization, cells and macros over the core, after scan replacement; at placement; after the global route
     - 52.89%, 55.6%, 56.6%
     - 52.89%, 55.7%, 56.7%
   * - FIFO registers outside their tile band, every tile
     - 10% to 100%
     - 0%
   * - ``u_tag`` registers south of the hub row
     - 238 of 240
     - 0
   * - farthest register behind a DOUT, every SRAM but the transmit buffers
     - 160 um, 28 over 100 um
     - 74 um, none over 100 um
   * - farthest register behind a transmit buffer's DOUT
     - 342 um, 173 over 100 um
     - 108 um, 2 over 100 um
   * - ``u_host.u_completion_skid`` registers below the north edge; ``cpl_*`` drivers from their pins (median, farthest)
     - 9 to 410 um; 290, 771 um
     - 9 to 17 um; 68, 654 um

In the chosen floorplan each tile's FIFOs sit in its own band, within 0.3 of the tile's width of the gap that their bus takes (centroids between x 773 and 914 um for tile 0, 1,119 and 1,791 um for tile 1, 2,028 and 2,104 um for tile 2). The floorplan check (``checks/floorplan_check.tcl`` on the placed DEF, with ``FLOW_CONFIG=flow/config_a3.mk``) passes all 12 items: every channel at least 40.7 um wide and those under 250 um blocked for cells, every SRAM flush with the core edge or at least 14 um from it, and 102.1 um of open rows in the receive strip.

The hub row's channels are 200 um, and the row's ends 252 um from the core edge. The remaining overflow lies on the horizontal layers of tile 1's band near x 1,700 um, beside the gap at x 1,844 to 2,023 um in the instruction row. In ``t8`` the nets there ran from tile 1's band to tile 2's FIFOs beside that gap and up it to the host strip.

Pictures: ``doc/placement-a3.png`` is ``flow/placement_picture.py`` on the placed DEF of the chosen floorplan. ``doc/congestion-a3.png`` is ``flow/congestion_picture.tcl`` on the DEF after the global route's repair; the DEF carries no routes, so the script routes it again globally with the flow's layers and adjustments, in ten rounds, and the picture shows that router's use of the tracks (the SRAMs read as full). That route left 201 tracks of overflow; the figures of the table are the flow's own.

Commands
--------

The chosen floorplan was run from the repository's root to the tree with::

  make flow-cts FLOW_CONFIG=flow/config_a3.mk FLOW_WORK=$PWD/build/flow-a3f \
    SYNTH_DIR=TRIAL STAMPS=TRIAL_STAMPS -o TRIAL/masbaton_seq.v

where ``TRIAL`` is the trial netlist's folder and ``TRIAL_STAMPS`` a stamp folder of its own, and then to the global route's repair with the project's ``FLOW_MAKE`` line of ``tools/tools.mk``, written out with the same work folder, netlist and 8 threads and the flow's ``grt`` target, for which the Makefile has no target of its own. The ``-o`` keeps make from synthesizing into the trial netlist's folder. The trials ran the same two commands with the work folder ``build/flow-a3f/tN``. The band figures come from ``LAYOUT_DEF=DEF openroad -exit -no_init flow/band_report.tcl`` on a DEF written from each placed database.

Not checked
-----------

Detailed routing, hold, slew and capacitance after the global route's repair, the clock tree (release 1.0's scripts were used, and bounded registers take their clock from leaves outside the bounds), the sign-off and the equivalence of a netlist synthesized with module names. The host's ``cmd_ready`` is driven by a register 1,400 um from its pin, as in the release 1.0 flow on this netlist. The hub's crossbar and the DMA's save path still lie partly south of the hub row (65% of the crossbar's registers, among them its store and register targets, and 24% of the DMA's), and their nets cross the row through the wide channels; bounding them (``t18``) was not taken. The figures are of two placement starts of the chosen floorplan and one of each other trial.
