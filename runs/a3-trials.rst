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

Shorter core_clk insertion
--------------------------

These trials (``c1`` to ``c14``) take the latest core_clk register clock pin from 2.456 to 2.194 ns at the slow corner. That is short of the 2.0 ns aim, and every other aim of the clock tree is kept. Every trial ran the flow's tree step and global route (``do-cts``, then ``do-5_1_grt``) on a copy of r8's placement, which the clock scripts do not change, with ``NUM_CORES=8``. Figures are read as in the trials above. Tree cells, slews and tree power come from ``flow/clock_report_a3.sh`` on ``4_cts.odb``.

Where the time went
~~~~~~~~~~~~~~~~~~~

Before balancing, r8's latest group was the DMA's 221 ungated flops at 2.225 ns. Traced in r8's ``4_cts.odb``, with arrivals after balancing, where the DMA's gate took no balancing buffer, and without the inverters that pass the falling edge::

  u_dma.u_clock_gate.u_cell/CLK                  sg13g2_slgcp_1 (1405, 1408) at 0.235
  _000851__trunk_0/A                             sg13g2_buf_16  (1470, 1412) at 0.513
  _000851__trunk_1/A                             sg13g2_buf_16  (1032, 1283) at 0.737
  clkbuf_0__000851__trunk_1/A                    sg13g2_inv_8   (1065,  660) at 0.935
  clkbuf_2_2__f__000851__trunk_1/A               sg13g2_inv_8   (1673,  569) at 1.214
  u_dma_u_clock_gate_u_cell_flops_root/A         sg13g2_buf_4   (1745,  758) at 1.485
  u_dma.front_request[5]$_DFFE_PP0P_/CLK         sg13g2_sdfrbpq_1 (2099, 713) at 2.278

Three causes were found.

* Each unit's trunk crosses the instruction row through one gap, the west one for the DMA. From the trunk's end the tree builder took four levels to reach the DMA's seven finer gates and its group buffer (0.75 ns), and the gates in the east half of the hub were fed from x 1,030 um.
* The DMA's ungated flops spread over 1,350 um behind one buffer at their middle, and their own tree took 0.79 ns.
* Balancing aimed every group at 2.225 ns, but after the repair and with the functional constraints' derates the padded groups read up to 0.23 ns later. The latest pin of r8 (2.456 ns) is in tile 2's completion FIFO, whose gate has twelve balancing buffers ahead of it.

Changes
~~~~~~~

**Direct feeds below the unit gates** (``c8``, ``c9``, ``c13``). A unit gate whose net drives finer gates and group buffers alone (10 nets) no longer gets a tree from the builder. Its loads are split into taps of at most eight cells within 250 um. The taps are bundled by the gap of the instruction row through which each one crosses, and each bundle gets its own trunk of ``sg13g2_buf_16`` cells, starting beside the gate, to the trunk's end below that gap. From there each tap gets its own chain, with stops spread evenly at most 700 um apart and outside the macro rows, ending in an ``sg13g2_buf_8`` that drives the tap's cells. Before balancing, the DMA's residency gate now receives the clock at 1.36 ns, against 1.44 ns in r8.

**A gate's own flops in several groups** (``c2`` on). The flops on a gate's net that also drives finer gates are split at the median of their wider side until each group spans at most 350 um, each group behind a buffer at its middle. The DMA's ungated flops form eight groups, the latest at 1.84 ns before balancing, against 2.23 ns for r8's one group.

**Balancing short of the latest group** (``c2`` on). Groups are delayed to 0.08 ns before the latest group of their clock, which saves about a tenth of the balancing buffers. With 0.16 ns (``c14``) the tag table's lead fell to 0.196 ns, so that value was not taken.

**SRAM branches recognised by their buffer.** After r8 the trunk and SRAM branch nets were renamed apart from their buffers. The test for an SRAM branch compared the net's name, so the branches' trunks stopped below the instruction row again. The scripts as they stood then give r7's figures (``c7``). The test now looks at the net's driver.

.. list-table:: Trials on r8's placement
   :header-rows: 1

   * - Trial
     - Change
     - core_clk least, mean, most (ns)
     - core_clk skew (ns)
     - SRAM lead (ns)
     - Overflow (tracks)
     - Result
   * - ``c1``
     - a tap and chain for every clock net whose loads lie far or spread over 300 um, with a buffer at each chain's head and the builder below each tap
     - 2.567, 2.941, 3.131
     - 0.564
     - 0.216 to 0.347
     -
     - five levels where the builder had four; dropped
   * - ``c2``
     - a gate's own flops in groups of at most 400 um, balancing 0.08 ns short, ``sg13g2_buf_8`` as a gate's first trunk buffer
     - 2.091, 2.213, 2.350
     - 0.259
     - 0.231 to 0.347
     -
     - the DMA's finer gates 0.2 ns later
   * - ``c3``
     - the builder given ``sg13g2_buf_4``, ``_8`` and ``_16`` alone
     - 2.257, 2.358, 2.491
     - 0.234
     - 0.220 to 0.327
     -
     - dropped
   * - ``c4``, ``c6``
     - groups of at most 700 or 900 um
     - 2.127, 2.221, 2.323; 2.080, 2.178, 2.272
     - 0.197; 0.191
     - 0.190 to 0.341; 0.240 to 0.334
     - 4,031; 3,349
     - overflow; dropped
   * - ``c5``
     - r8's scripts with balancing 0.08 ns short alone
     - 2.099, 2.184, 2.323
     - 0.224
     - 0.234 to 0.333
     - 2,672
     -
   * - ``c7``
     - r8's scripts after the nets were renamed
     - 2.184, 2.288, 2.430
     - 0.246
     - 0.174 to 0.333
     - 3,456
     - setup -0.83 ns after the tree's repair
   * - ``c8``
     - direct feeds below the unit gates, groups of at most 350 um, balancing 0.08 ns short
     - 2.062, 2.177, 2.274
     - 0.212
     - 0.224 to 0.342
     -
     -
   * - ``c9``
     - chain stops spread evenly
     - 2.053, 2.134, 2.225
     - 0.172
     - 0.224 to 0.339
     - 2,475
     -
   * - ``c10``, ``c11``, ``c12``
     - the builder's leaf clusters up to 100 um; a stop every 1,000 um; taps sharing a first stop
     - 2.086 to 2.307; 2.028 to 2.272; 2.038 to 2.250
     - 0.220; 0.244; 0.212
     - 0.223; 0.186; 0.224 (least)
     -
     - dropped
   * - ``c13``
     - a trunk buffer beside the gate for each bundle, since one buffer driving both gaps' trunks took 0.34 ns with a 0.30 ns slew
     - 2.017, 2.100, 2.194
     - 0.177
     - 0.224 to 0.334
     - 2,559
     - final
   * - ``c14``
     - balancing 0.16 ns short
     - 1.915, 2.009, 2.167
     - 0.252
     - 0.196 to 0.337
     -
     - tag table lead; dropped

The final scripts, run again, gave ``c13``'s ``4_cts.odb`` and ``5_1_grt.odb`` byte for byte.

Before and after
~~~~~~~~~~~~~~~~

.. list-table:: A3 at the tree and the global route, slow corner
   :header-rows: 1

   * - Figure
     - r8
     - Final (``c13``)
   * - core_clk insertion least, mean, most (ns)
     - 2.188, 2.276, 2.456
     - 2.017, 2.100, 2.194
   * - link_clk insertion least, mean, most (ns)
     - 1.587, 1.633, 1.697
     - 1.354, 1.410, 1.465
   * - hclk insertion least, mean, most (ns)
     - 0.833, 0.859, 0.901
     - 0.814, 0.865, 0.896
   * - skew: core_clk, link_clk, hclk (ns)
     - 0.268, 0.110, 0.068
     - 0.177, 0.111, 0.082
   * - SRAM lead (ns)
     - 0.258 to 0.329
     - 0.224 to 0.334
   * - tree cells: buffers, inverters, gates, delay cells
     - 1,358, 1,469, 159, 0
     - 1,443, 1,482, 159, 0
   * - trunk and tap buffers, cells added after the tree builder
     - 159, 599
     - 253, 587
   * - worst register clock pin slew, typical corner (ps)
     - 143.0, ``u_tag.u_table.u_macro/A_CLK``
     - 146.5, ``u_tag.u_table.u_macro/A_CLK``
   * - largest slew on a tree cell's pin (ns)
     - 0.283
     - 0.409, ``_000934__trunk0_0/A``
   * - setup WNS and worst slack after the tree's repair (ns)
     - 0.00, +0.42
     - 0.00, +0.34
   * - hold worst slack after the tree's repair (ns)
     - +0.03
     - +0.03
   * - setup WNS and worst slack after the global route's repair (ns)
     - 0.00, +0.32
     - 0.00, +0.46
   * - hold worst slack after the global route's repair (ns)
     - +0.10
     - +0.09
   * - first route overflow: Metal2, Metal3, Metal4, Metal5 (tracks)
     - 328, 1,692, 89, 606
     - 341, 1,580, 91, 547
   * - overflow in all, first route and after the repair
     - 2,715, 2,454
     - 2,559, 2,431
   * - tightest area of the first route
     - 105% at (1051, 634)
     - 103% at (1051, 634)
   * - cell area after the global route's repair (um2)
     - 1,187,825
     - 1,182,747
   * - clock tree power, typical corner, every gate open (mW)
     - 41.3
     - 43.0

What remains
~~~~~~~~~~~~

In ``c13`` the latest pins are groups that balancing delayed, such as ``u_ctrl``'s synchronizers, tile 0's register file and ``u_tag``, at 2.17 to 2.19 ns. They were aimed at 2.055 ns and came out about 0.13 ns later after the repair and with the derates. Before balancing, the latest groups are the context store's bank 0 response registers at 2.14 ns and the crossbar's finer gates at 2.03 to 2.08 ns. For the second entry of the crossbar's tile buffer 1 the way is 0.26 ns to the unit gate, 0.34 ns through the gate, which drives the first buffers of both bundles, 0.26 ns along the trunk to the east gap, 0.22 ns across the scratch row, 0.18 ns to the tap, 0.15 ns to the finer gate and 0.66 ns through the finer gate and its tree. The hub's loads lie under the middle instruction memory, so every way from the pin to them runs out to a gap at x 1,000 or 1,880 um and back, 1,400 to 1,600 um of Metal2 and Metal3 wire. At 0.2 to 0.3 ns for each 700 um stage, the hub's far groups cannot come in under about 2.0 ns before the derate with these layers. The aim therefore needs more than the clock scripts. Routing the trunks and chains on Metal4 and Metal5, which the global route's layer settings would have to allow for clock nets, and balancing the last 0.13 ns of drift after the repair rather than before it are the next steps. Neither was tried.

Not checked
~~~~~~~~~~~

* Detailed routing, extraction and the sign-off were not run. Every figure is an estimate from the placement or from the global routes.
* The trunk, chain and tap nets get no non-default rule, as in r8.
* The tree cell pin slew at the slow corner rose to 0.409 ns at the context store's first trunk buffer, which its gate drives together with a second one. It stays inside the repair's 0.6 ns aim, but the B stepping's 0.75 ns was not timed.
* The unit gates' gating checks were not listed one by one.
* Clock tree power at workload and idle was not measured.
* ``c1`` to ``c3``, ``c8``, ``c10`` to ``c12`` and ``c14`` were not routed globally.

Commands
~~~~~~~~

Each trial, in its own work folder holding a copy of r8's ``3_place.odb`` and ``3_place.sdc``::

  make -f $FLOW_HOME/Makefile DESIGN_CONFIG=CONFIG WORK_HOME=TRIAL NUM_CORES=8 do-cts
  make -f $FLOW_HOME/Makefile DESIGN_CONFIG=CONFIG WORK_HOME=TRIAL NUM_CORES=8 do-5_1_grt
  OPENROAD_EXE=LAYOUT_TOOL flow/clock_report_a3.sh TRIAL/results/ihp-sg13g2/masbaton_seq/base/4_cts.odb c13.rpt

CONFIG is ``flow/config_a3.mk`` with its clock hooks pointing at the trial's copies of the scripts, and the Makefile also gets the layout tool and the netlist as in ``tools/tools.mk``. The paths were traced in ``4_cts.odb`` with the LEF's via resistance, placement estimates and the flow's constraints.

Routed trials
-------------

The routed trials ran ``make a3 b3`` (the flow to the post-route repair, then the B ECO) and the sign-off's checks that judge a routed layout's timing and power: ``signoff run signoff/masbaton_seq_a3.toml --only parasitics,electrical,slack,power``. The first ran in the working tree with a whole sign-off of A3 and B3; the others ran in clones of the repository with the scripts named, at 8 layout threads. Detailed routing ended with no violation in every trial, although the global route left 2,600 to 2,700 tracks of overflow against the adjusted capacity, most of it in tile 1's band and the south strip. Insertion is the clock tree step's estimate; slack, hold and power are the sign-off's (hold at 40 ps of uncertainty, power at the typical corner in the workload window).

.. list-table:: Routed A3 trials
   :header-rows: 1

   * - Trial
     - Scripts
     - ``core_clk`` insertion (ns)
     - Setup, hold (ns)
     - Power (mW)
     - Sign-off's findings
   * - ``a3-route-1``
     - r8
     - 2.188, 2.276, 2.456
     - not read
     - not read
     - a trunk buffer and its net shared one name, so the sign-off's netlist reader stopped the rtl, structure, equivalence, crossings, power, IR, gate-level and frozen checks; those nets had no parasitics; two trunk nets drove 17 leaf buffers (fanout limit 8); hold -0.029 ns at ``u_host.wake``'s scan input. DRC, LVS, routing, clocks, coverage and mutants passed
   * - ``a3-route-2``
     - r8, nets renamed (``fd22ba0``)
     - 2.184, 2.288, 2.430
     - +0.109, +0.083
     - 65.16
     - fanout 17 on the same two nets; the tag table's lead 0.17 ns
   * - ``a3-route-3``
     - ``c13``
     - 2.017, 2.100, 2.194
     - -0.035, not read
     - not read
     - setup inside tile 2 (``memory_address`` to ``writeback_data``); fanout 17
   * - ``a3-route-4``
     - ``c13``, nets over eight loads split, groups balanced to the latest
     - 2.090, 2.189, 2.292
     - -0.063, not read
     - not read
     - setup inside tile 2: the tile's flops hang on groups up to 0.22 ns apart after routing
   * - ``a3-route-5``
     - as 4, flop groups not split by width
     - 2.036, 2.139, 2.333
     - -0.022, +0.105
     - 66.16
     - setup inside tile 2
   * - ``a3-route-6``
     - ``fd22ba0`` with the fanout split
     - 2.221, 2.289, 2.382
     - setup met, +0.095
     - 65.16
     - recovery -0.024 ns from ``core_rst_n`` in shift mode
   * - ``a3-route-7``
     - ``b6c4316``: ``c13``, fanout split, the post-route repair mending setup 0.1 ns inside the limit
     - 2.004, 2.103, 2.210
     - +0.234, +0.054
     - 66.94
     - none: parasitics, electrical, slack and power pass; B3 differs from A3
   * - ``a3-route-8``
     - as 7, flop groups not split by width
     - 1.980, 2.060, 2.199
     - +0.291, +0.034
     - 65.81
     - none, but hold is 16 ps short of the aim of 50 ps over the uncertainty; B3 equals A3

   * - ``a3-route-9``
     - as 7, the ungated groups' trunks of ``sg13g2_buf_4`` in place of ``sg13g2_buf_16``
     - 1.988, 2.078, 2.168
     - +0.157, +0.076
     - 66.07
     - none; of the project's checks, the grid's worst via stack falls from 186.5% to 153.8% of the current density read per um2 of cut (VDD, beside the pin) and from 170.7% to 144.4% (VSS, the instruction row's west gap), still over the limit; idle share 18.13% (idle 6.280 mW, of it 2.836 in the clock tree, against 3.638 in trial 7), still over 15%

Trial 7 is the A3 that was signed off (`signoff-a3 <signoff-a3.rst>`_). Trial 9 came after that sign-off and its scripts are committed, but only the checks named above ran on it. The post-route repair had mended hold and slew on the extracted wires since release 1.0 but not setup, and the tree's groups, which may lie up to 0.3 ns apart, left paths inside a tile 0.02 to 0.06 ns short once routed. Trial 8 met setup with more margin but left hold 16 ps under the aim, so the width limit of the flop groups stays.

The insertion aim of 2.0 ns is not met: the latest ``core_clk`` register pin lies at 2.21 ns in the tree step's estimate. The hub's loads lie under the middle instruction memory, so every clock path to them detours to a gap of the instruction row, and the finer gates and their local trees add 0.6 ns below the unit gates' trunks. The trials above left the global-route overflow in tile 1's band and the south strip, which the channels of the hub row do not reach; it is listed with the insertion as open.
