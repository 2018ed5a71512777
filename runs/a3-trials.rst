A3 clock tree and global route trials
=====================================

These trials take A3, the release 2.0 implementation, from the chosen floorplan through the clock tree and the global route on the release 2.0 netlist (83 register clock gates below the 30 unit gates). Every trial is a run of ``make a3-grt THREADS=4`` with the scripts of that trial. Only ``flow/clock_tree_a3.tcl`` changed, so every trial starts from the same placement. Figures are at the slow corner. Insertion, skew and SRAM leads are the clock tree step's own summary after its repair, with placement estimates. Overflow is that of the first global route, per layer, after the layer adjustments of ``flow/routing_layers.tcl``. Setup and hold come from ``5_global_route.rpt`` after the global route's repair. Cell area is the standard cells' area after that repair (the design area less 1,189,260 um2 of SRAMs).

The aims are those of the Masbaton-SEQ architecture, Release 2.0, Clock tree: core_clk insertion at most 2.0 ns at the slow corner, no delay cell in any tree, skew at most 0.3 ns per clock, and every SRAM clock pin 0.2 to 0.4 ns ahead of the flops behind its gate.

The starting point
------------------

The starting run (``r0``) missed the insertion aim and the tag table's lead. The latest groups were the DMA's ungated flops, the tag unit's 240 flops and the crossbar's groups. Everything else was balanced up to them with ``sg13g2_buf_1`` cells:

::

  Clock tree: group u_dma_u_clock_gate_u_cell_flops_root   core_clk  221 pins at 2.251 2.257 2.262 ns, root at 1.475 ns
  Clock tree: group u_tag.u_clock_gate.u_cell              core_clk  240 pins at 2.140 2.151 2.164 ns, root at 0.490 ns
  Clock tree: u_tag.u_table.u_macro/A_CLK lead -0.168 ns

Tracing the tree in ``4_cts.odb`` showed three causes.

* The tag unit's gate was not beside the pin. It is a member of the ``tag_unit`` bound, so detailed placement moved it back into its fence at (1446, 762), 672 um from where it was set. Its SRAM branch buffer stayed in the host strip at (1476, 1431), so the gate (``sg13g2_slgcp_1``, the only size) drove a 669 um wire up to that buffer. The gate's delay was 0.90 ns with a 1.15 ns slew, and the tag table's clock went from the hub up to the host strip and back down. The tile FIFOs' six unit gates sat in their own bounds for the same reason.
* The tree builder's tree from a gate at the pin to its unit wandered. On the DMA gate's net it went through the west gap of the instruction row, then east along the hub row to x 1,950 and back, about 2,300 um of wire for 965 um of distance, and took 0.90 ns.
* The host strip (y 1,400 to 1,460) carried the builder's top clock nets from the pin to the two gaps of the instruction row, one for each of the 25 core_clk unit gates, 10 port groups and 13 SRAM branches, beside the host buses. The congestion report lists 10 to 12 clock nets at each overflowing edge there.

Changes
-------

**Unit gates leave their bounds** (``r5``). Every unit gate is taken out of its region before it is set beside the pin. The tag table's branch then starts beside its gate, and its lead comes back inside the window.

**Trunks across the host strip and the instruction row** (``r1``, ``r6`` to ``r8``). Every clock net whose loads lie more than 250 um from its driver is fed through a chain of ``sg13g2_buf_16`` cells. The chain runs along a path that crosses each macro row through the gap that lengthens it least, with one buffer every 700 um and none inside a macro row. The loads move to the net of the chain's last buffer, and the tree builder builds the tree from there (``-clk_nets`` gets that net). A gate's net and a port group's net end their trunk 40 um past the instruction row, so the builder still builds the rest of the way to the unit. An SRAM branch takes its trunk all the way to its SRAM, so that the SRAM keeps its lead.

.. list-table:: Trials
   :header-rows: 1

   * - Trial
     - Change
     - core_clk least, mean, most (ns)
     - core_clk skew (ns)
     - SRAM lead (ns)
     - Overflow (tracks)
     - Result
   * - ``r0``
     - starting scripts
     - 2.219, 2.305, 2.411
     - 0.192
     - -0.168 to 0.346
     - 4,833
     - tag table late
   * - ``r5``
     - unit gates out of their bounds
     - 2.101, 2.187, 2.343
     - 0.242
     - 0.178 to 0.338
     - 5,173
     - kept
   * - ``r1``
     - with trunks all the way to each net's loads, a buffer every 400 um
     - 2.604, 2.715, 2.820
     - 0.216
     - 0.195 to 0.338
     - 2,611
     - insertion 0.5 ns later
   * - ``r3``
     - with widely spread loads also split in two, twice, at their middle
     - 2.797, 3.100, 3.421
     - 0.625
     - 0.231 to 0.324
     - 2,988
     - dropped
   * - ``r6``
     - trunks only across the strip and the instruction row
     - 2.307, 2.399, 2.542
     - 0.235
     - 0.193 to 0.333
     - 3,131
     -
   * - ``r7``
     - a trunk buffer every 700 um
     - 2.184, 2.288, 2.430
     - 0.246
     - 0.174 to 0.333
     - 3,456
     - tag table lead 0.174 ns
   * - ``r8``
     - SRAM branches trunked all the way
     - 2.188, 2.276, 2.456
     - 0.268
     - 0.258 to 0.329
     - 2,715
     - final

A full trunk (``r1``) is slower than the builder. Each ``sg13g2_buf_16`` stage costs 0.11 to 0.15 ns at the slow corner. The builder then starts again from the trunk's end at the unit's middle, and from there the DMA's tree still ran 0.66 ns across the hub to its far groups. Splitting spread loads (``r3``) added a stage at each split and left split buffers to be legalized out of the macros. Trunks that stop below the instruction row keep the builder's reach and take the strip's clock nets down to one wire each.

The final scripts, run again after the split code was removed, gave ``r8``'s figures exactly, so the runs repeat. A run in between that had lost the via resistance ahead of the tree builder read 2.277 to 2.471 ns and 2,856 tracks.

Before and after
----------------

.. list-table:: A3 at the global route, slow corner
   :header-rows: 1

   * - Figure
     - Start (``r0``)
     - Final (``r8``)
   * - setup WNS, TNS after the global route's repair (ns)
     - 0.00, 0.00
     - 0.00, 0.00
   * - worst setup slack after that repair (ns)
     - +0.54
     - +0.32
   * - worst setup slack after the tree's repair, placement estimates (ns)
     - -0.67
     - +0.42
   * - worst setup slack at the start of the global route's repair (ns)
     - -0.203, ``u_xbar.g_tile_buffer[1].u_buffer.u_head_gate`` gating check
     - +0.276, ``g_seq[1].u_tile.u_core.execute_value_2[17]``
   * - hold WNS after the global route's repair (ns)
     - +0.06
     - +0.10
   * - core_clk insertion least, mean, most (ns)
     - 2.219, 2.305, 2.411
     - 2.188, 2.276, 2.456
   * - skew: core_clk, link_clk, hclk (ns)
     - 0.192, 0.118, 0.095
     - 0.268, 0.110, 0.068
   * - link_clk insertion (ns)
     - 1.723 to 1.841
     - 1.587 to 1.697
   * - SRAM lead (ns)
     - -0.168 to 0.346
     - 0.258 to 0.329
   * - delay cells in the trees
     - 0
     - 0
   * - cells added after the tree builder, trunk buffers
     - 655, 0
     - 599, 159
   * - first route overflow: Metal2, Metal3, Metal4, Metal5 (tracks)
     - 555, 2,981, 140, 1,157
     - 328, 1,692, 89, 606
   * - overflow in all, first route and after the repair
     - 4,833, 4,323
     - 2,715, 2,454
   * - tightest area of the first route
     - 115% at (1814, 1382), host strip
     - 105% at (1051, 634), west hub channel
   * - cell area after the global route's repair (um2)
     - 1,193,318
     - 1,187,825

The host strip no longer leads the congestion report. In bins of 100 um, tile 1's band at x 1,600 to 1,800 and y 900 to 1,300 holds about 850 tracks, the south strip at x 800 to 1,100 about 330, and the host strip's worst bin (x 1,800 to 1,900) 87, against 346 at the start. The worst setup path after the repair ends at ``g_seq[1].u_tile.u_core.execute_value_2[17]`` (+0.32 ns).

Commands
--------

Each trial, from the repository's root::

  make a3-grt THREADS=4

The figures come from ``4_1_cts.log`` (lines ``Clock tree: ... registers at``, ``... lead``), ``5_1_grt.log`` (the final congestion report and the repair's first row) and ``5_global_route.rpt``. The paths were traced in ``4_cts.odb`` in the layout tool, with the LEF's via resistance and placement estimates.

What remains and what was not checked
-------------------------------------

* The insertion aim is not met. core_clk reaches its registers at 2.19 to 2.46 ns, against 2.0 ns. The latest groups are still the hub's: the DMA's ungated flops and the crossbar's and the context store's finer gates, whose loads spread over the hub's 1,350 um. A tree for them that costs fewer stages than the builder's is still needed.
* The global route still overflows by 2,715 tracks, mostly on Metal3 in tile 1's band beside the east gap of the instruction row, where the floorplan trials also left their remaining overflow.
* A root area below the instruction row was not tried, and neither were changes to the bounds of ``flow/regions.tcl``, the placement density or the layer adjustments, which are release 1.0's.
* Whether the trunk nets get the non-default rule that the builder gives its upper levels was not checked. The overflow that they save in the host strip may partly come from that rule.
* The gating checks at the unit gates were read only among the worst path of each path group. In the final run the worst check at a gate is that of the finer gate ``u_xbar.g_tile_buffer[1].u_buffer.u_head_gate`` at +0.73 ns. The unit gates' slacks were not listed one by one.
* Slew and capacitance after the global route's repair, the project's clock report (``flow/clock_report_a3.sh``), detailed routing and the sign-off were not run. Every figure is an estimate from the placement or from the global routes.
