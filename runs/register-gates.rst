Register clock gates of release 2.0
===================================

Release 2.0 gates 83 register groups below their units' clock gates, as ``eco/50-register-gates.patch`` on top of the fetch change (``eco/40-fetch-hold.patch``). Each gate is a ``clock_gate`` instance (``sg13g2_slgcp_1``) with ``scan_en`` on its test enable, so shift opens every gate. Its enable is the group's own load condition, taken from registers or a few gates behind them, ORed with the inverted reset. The registers keep their RTL enables, so a gate only removes edges at which the register would have held its value. Every register takes the same value in every cycle as on the fetch change. The ports, the interface specification's registers and every cycle count stay unchanged. Synchronizers, the unit gates' enable registers and the tiles' cycle counters stay on the ungated trunk.

Measured on the synthesized netlists over the workload window, the gated groups draw 2.72 mW instead of 27.15 mW, gates included, and the netlist's flops draw 25.08 mW instead of 49.88 mW. These are netlist-level figures, without the layout's parasitics, clock tree or scan flops.

Why the gates are instantiated
------------------------------

Synthesis infers a register gate only where the register's asynchronous clear comes from a timed signal or a reset port. Every core-domain register here is cleared through a reset synchronizer's test bypass (``rst_n = test_mode ? async_rst_n : stage2`` in ``rtl/reset_sync.sv``), and the functional constraints bound the path from the ``core_rst_n`` port with a ``set_max_delay`` exception. Synthesis therefore keeps the hold multiplexers of nearly every register. Syntheses with the settings of ``tools/synth.tcl`` show this:

.. list-table:: Register gates that synthesis infers
   :header-rows: 1

   * - Synthesis
     - Gates inferred
     - Register bits behind them
   * - full design, release 2.0 fetch change, as built (``make r20-synth`` before this change)
     - 40
     - 216
   * - the same RTL with the tiles' reset taken straight from the ``core_rst_n`` port
     - 460
     - 2,430
   * - one tile synthesized alone, its register file gated
     - 231
     - 1,261

The 40 gates sit on ``u_tx0.skid_data``, ``u_tx1.skid_data`` and the AHB slave's bridge and read-data registers. Changing the reset to suit synthesis would change the reset scheme and its scan bypass, so the gates are instantiated in the RTL through ``rtl/clock_gate.sv``, as the unit gates are. One gate serves registers that share an enable.

Groups and enables
------------------

The candidates are the groups that the power breakdown of A2 (``runs/power-breakdown.rst``) flags as holding in most cycles, from the largest estimated saving down to about 0.1 mW. Each enable below is the register's exact load condition, except where a wider one is named. A wider enable is safe, because the register's own enable still holds it at those edges.

.. list-table:: Gated groups
   :header-rows: 1

   * - Group
     - Gates
     - Enable
   * - ``g_seq[*].u_tile.u_core.u_regfile.registers``
     - 15 in each tile, one for each register
     - ``write_enable && write_address == i``, from the writeback registers ``writeback_write`` and ``writeback_destination``
   * - ``g_seq[*].u_tile.u_core.answer``
     - 1 in each tile
     - ``access.valid || access_state != ACCESS_IDLE`` (wider than its loads)
   * - ``u_xbar.g_tile_buffer[*]`` and ``g_dma_buffer[*]``, ``u_buffer.head_data`` and ``second_data``
     - 2 in each of the 5 input buffers
     - the head's and the second entry's load conditions, from ``head_valid``, ``second_valid``, the push and the target arbiters' grant
   * - ``u_xbar.g_register_target[*]`` and ``g_store_target[*]`` payload (``initiator``, ``write``, ``address`` or ``row``, ``write_data``, ``byte_enable``)
     - 1 in each of the 7 targets
     - ``|request``, from the input buffers' head registers
   * - ``u_xbar.tile_response_data``, ``u_xbar.dma_response_data``
     - 1 for each initiator (3 and 2)
     - the response hit, from the targets' response registers
   * - ``u_dma.hold_data``, ``hold_row``
     - 1 for each bank
     - ``arrival_high``, from the stage-3 registers
   * - ``u_dma.load_data``
     - 1 for each bank
     - ``take_load``, the load register's condition, from ``held``, ``parked``, the response kind and the write decision
   * - ``u_dma.save_low``, ``u_dma.swap_count``
     - 1 each
     - ``stage3_valid & ~stage3_index[0]``, ``finish_valid``
   * - ``u_dma.u_residency`` (``resident``, ``area_slot``, ``area_valid``)
     - 1
     - ``check`` (wider than ``apply``), which keeps the residency lookup off the enable path
   * - ``u_ctx.g_bank[*].response_data``, ``response_initiator``
     - 1 for each bank
     - ``read_pending``
   * - ``u_host.command_data``
     - 2, one for each 64-bit half
     - ``word_taken`` with ``~have_first`` or ``have_first``
   * - ``u_host.u_command_skid.out_data``, ``skid_data``
     - 2, through the skid buffer's ``DATA_GATES`` parameter
     - ``main_free & ~clear``, ``~skid_valid``

Every gate also opens while the reset is asserted, as the pipeline, FIFO and host gates already do, because a flop whose reset is low from the start is cleared in simulation only by a clock edge. ``seq_core``, ``seq_regfile``, ``xbar_input_buffer``, ``swap_residency`` and ``skid_buffer`` take ``scan_en`` as a new port inside the hierarchy, and ``frame_rx`` connects it to its skid buffers, whose ``DATA_GATES`` stays off. The top's ports are unchanged. To gate ``answer`` and ``command_data`` on their own, their assignments move out of the blocks that they shared with ``access_state`` and ``have_first`` into blocks of their own, with the same conditions.

Measurement
-----------

Both netlists were synthesized with ``tools/synth.tcl``: the fetch change alone into ``build/r20-fetch/synth`` (``make synth DESIGN_JSON=build/r20-fetch/design.json SYNTH_DIR=build/r20-fetch/synth STAMPS=build/r20-fetch/stamps``, from the tree that ``flow/eco_tree.py`` builds with ``eco/10`` to ``eco/40``) and this change by ``make r20-synth``. Each netlist ran the locked bench's ``+test=workload`` in the simulator as ``checks/power_check.py`` runs a netlist, with ``checks/power_window.sv`` dumping the block's nets from ``window_start_ns`` to ``window_end_ns`` (138,899.1 to 567,419.1 ns, 60,000 core cycles, the sign-off's power window). ``checks/activity.py`` turned the dump into SAIF. Both runs passed with the same window, and the timer annotated every pin (188,368 and 189,416 pins).

OpenROAD's timer then read the typical-corner Liberty (``CHECK_LIBERTY``), the netlist, ``constraints/func.sdc`` and the SAIF, and gave each instance's power with ``sta::instance_power``. The synthesized netlist has no clock buffers, so a unit gate drives up to 866 clock pins, and the timer's clock slews reach 5 to 15 ns. Their internal power then comes from far outside the Liberty tables: the instruction memories, whose activity is the same in both netlists, read 1.39 mW before and 3.14 mW after. Every flop, gate and SRAM clock pin was therefore given the tree's target slew of 150 ps with ``set_assigned_transition``. Then the SRAMs draw the same 21.87 mW in both netlists. At 30 ps the flops' figures are the same to the last digit shown.

For each group the table gives the flops' power before, the same flops' power after, and the power of the group's gates, which includes the switching of their gated clock nets. The saving is the first less the other two. The switching that the unit gates no longer spend on these clock pins is not credited to the groups.

Results
-------

.. list-table:: Register groups before and after, netlist level, workload window (mW)
   :header-rows: 1

   * - Register group
     - Flops
     - Gates
     - Gate open (share of core_clk edges)
     - Flops before
     - Flops after
     - Gates
     - Saving
   * - ``g_seq[0].u_tile.u_core.u_regfile.registers``
     - 480
     - 15
     - 0.0% to 21.2%
     - 3.777
     - 0.173
     - 0.049
     - 3.555
   * - ``g_seq[1].u_tile.u_core.u_regfile.registers``
     - 480
     - 15
     - 0.0% to 21.2%
     - 3.782
     - 0.173
     - 0.049
     - 3.559
   * - ``g_seq[2].u_tile.u_core.u_regfile.registers``
     - 480
     - 15
     - 0.0% to 21.2%
     - 3.781
     - 0.173
     - 0.049
     - 3.558
   * - ``u_xbar.tile_response_data``
     - 192
     - 3
     - 0.9%
     - 1.218
     - 0.015
     - 0.007
     - 1.197
   * - ``u_dma.hold_data``, ``hold_row``
     - 144
     - 2
     - 12.5%
     - 1.211
     - 0.198
     - 0.018
     - 0.994
   * - ``u_dma.load_data``
     - 128
     - 2
     - 12.5%
     - 1.070
     - 0.175
     - 0.018
     - 0.878
   * - ``u_host.command_data``
     - 128
     - 2
     - 3.1%
     - 1.071
     - 0.047
     - 0.007
     - 1.017
   * - ``u_xbar.dma_response_data``
     - 128
     - 2
     - 12.5%
     - 0.921
     - 0.177
     - 0.018
     - 0.726
   * - ``u_xbar.g_dma_buffer[0].u_buffer.head_data``
     - 73
     - 1
     - 25.0%
     - 0.527
     - 0.177
     - 0.016
     - 0.334
   * - ``u_xbar.g_dma_buffer[0].u_buffer.second_data``
     - 73
     - 1
     - 0.0%
     - 0.458
     - 0.000
     - 0.002
     - 0.456
   * - ``u_xbar.g_dma_buffer[1].u_buffer.head_data``
     - 73
     - 1
     - 25.0%
     - 0.529
     - 0.178
     - 0.016
     - 0.335
   * - ``u_xbar.g_dma_buffer[1].u_buffer.second_data``
     - 73
     - 1
     - 0.0%
     - 0.458
     - 0.000
     - 0.002
     - 0.456
   * - ``u_xbar.g_tile_buffer[0].u_buffer.head_data``
     - 54
     - 1
     - 2.8%
     - 0.355
     - 0.013
     - 0.003
     - 0.339
   * - ``u_xbar.g_tile_buffer[0].u_buffer.second_data``
     - 54
     - 1
     - 0.0%
     - 0.339
     - 0.000
     - 0.002
     - 0.337
   * - ``u_xbar.g_tile_buffer[1].u_buffer.head_data``
     - 54
     - 1
     - 2.8%
     - 0.355
     - 0.013
     - 0.003
     - 0.338
   * - ``u_xbar.g_tile_buffer[1].u_buffer.second_data``
     - 54
     - 1
     - 0.0%
     - 0.339
     - 0.000
     - 0.002
     - 0.337
   * - ``u_xbar.g_tile_buffer[2].u_buffer.head_data``
     - 54
     - 1
     - 2.8%
     - 0.355
     - 0.013
     - 0.003
     - 0.339
   * - ``u_xbar.g_tile_buffer[2].u_buffer.second_data``
     - 54
     - 1
     - 0.0%
     - 0.339
     - 0.000
     - 0.002
     - 0.337
   * - ``u_dma.u_residency`` (``resident``, ``area_slot``, ``area_valid``)
     - 106
     - 1
     - 3.1%
     - 0.829
     - 0.027
     - 0.004
     - 0.797
   * - ``u_host.u_command_skid.out_data``
     - 64
     - 1
     - 6.2%
     - 0.539
     - 0.045
     - 0.005
     - 0.489
   * - ``u_host.u_command_skid.skid_data``
     - 64
     - 1
     - 6.2%
     - 0.541
     - 0.044
     - 0.005
     - 0.492
   * - ``u_xbar.g_store_target[0]`` payload
     - 84
     - 1
     - 25.0%
     - 0.608
     - 0.202
     - 0.018
     - 0.388
   * - ``u_xbar.g_store_target[1]`` payload
     - 84
     - 1
     - 25.0%
     - 0.610
     - 0.203
     - 0.018
     - 0.390
   * - ``u_xbar.g_register_target[0]`` payload
     - 20
     - 1
     - 2.1%
     - 0.136
     - 0.004
     - 0.002
     - 0.129
   * - ``u_xbar.g_register_target[1]`` payload
     - 20
     - 1
     - 2.1%
     - 0.136
     - 0.005
     - 0.002
     - 0.130
   * - ``u_xbar.g_register_target[2]`` payload
     - 49
     - 1
     - 2.1%
     - 0.322
     - 0.009
     - 0.003
     - 0.310
   * - ``u_xbar.g_register_target[3]`` payload
     - 49
     - 1
     - 2.1%
     - 0.322
     - 0.009
     - 0.003
     - 0.310
   * - ``u_xbar.g_register_target[4]`` payload
     - 31
     - 1
     - 0.0%
     - 0.195
     - 0.000
     - 0.002
     - 0.193
   * - ``u_ctx.g_bank[0].response_data``, ``response_initiator``
     - 67
     - 1
     - 12.5%
     - 0.364
     - 0.094
     - 0.008
     - 0.262
   * - ``u_ctx.g_bank[1].response_data``, ``response_initiator``
     - 67
     - 1
     - 12.5%
     - 0.366
     - 0.095
     - 0.008
     - 0.263
   * - ``g_seq[0].u_tile.u_core.answer``
     - 34
     - 1
     - 0.0%
     - 0.260
     - 0.000
     - 0.002
     - 0.257
   * - ``g_seq[1].u_tile.u_core.answer``
     - 34
     - 1
     - 0.0%
     - 0.257
     - 0.000
     - 0.002
     - 0.254
   * - ``g_seq[2].u_tile.u_core.answer``
     - 34
     - 1
     - 0.0%
     - 0.260
     - 0.000
     - 0.002
     - 0.257
   * - ``u_dma.save_low``
     - 32
     - 1
     - 25.0%
     - 0.280
     - 0.089
     - 0.010
     - 0.181
   * - ``u_dma.swap_count``
     - 32
     - 1
     - 3.1%
     - 0.245
     - 0.008
     - 0.003
     - 0.234
   * - total
     - 3,647
     - 83
     -
     - 27.15
     - 2.36
     - 0.36
     - 24.43

Every group's saving exceeds the power of its gates by far, and the smallest saving is 0.129 mW (``u_xbar.g_register_target[0]``). No gate was dropped. Among the single register-file gates the smallest saving is 0.185 mW, against 0.008 mW for that gate. The second entries of the input buffers, the tag target's payload and the tiles' answers never load in the window, but they hold 0.2 to 0.5 mW each before the change.

.. list-table:: Netlist power by kind, workload window (mW)
   :header-rows: 1

   * - Kind
     - Fetch change
     - With register gates
     - Change
   * - flops (9,869)
     - 49.88
     - 25.08
     - -24.81
   * - unit gates (30)
     - 2.03
     - 1.52
     - -0.50
   * - register gates (83)
     -
     - 0.36
     - +0.36
   * - inferred gates (40, then 46)
     - 0.02
     - 0.02
     - 0.00
   * - other standard cells
     - 4.02
     - 4.10
     - +0.08
   * - SRAMs
     - 21.87
     - 21.87
     - 0.00
   * - total
     - 77.81
     - 52.95
     - -24.86

The unit gates' figure falls because they drive fewer clock pins, which without a tree is not a layout figure. The netlist's flops are ``sg13g2_dfrbpq_1``, of which one that holds draws 8.2 uW here. The flow's scan replacement turns them into ``sg13g2_sdfrbpq_1``, which the power breakdown measures at about 6.1 uW in the A2 layout, so the saving in a layout is expected to be about a quarter smaller than the netlist's 24.4 mW. That is an estimate, not a measurement.

Left out
--------

The power breakdown's candidates above 0.1 mW are all gated. These groups were considered and left out:

* ``u_host.u_completion_skid.out_data`` and ``skid_data`` load in nearly every cycle: ``skid_valid`` was never high in the window and ``out_valid`` was high 3.1% of the time, so a gate would close at no more than 3% of the edges. A narrower enable, such as one that waits for ``in_valid``, would change the stored value.
* The tiles' pipeline registers (``fetch_data``, ``held_instruction``, ``execute_value_1``, ``memory_result``, ``writeback_data`` and the like) load in nearly every cycle, and an enable that skips those loads would change their state. The breakdown flags none of them.
* The receive skid buffers (``u_rx*.g_phy[*].u_skid``, 16 groups), ``u_dma.current_request``, ``next_request`` and ``front_request``, and the smaller flagged groups have estimates below 0.1 mW each. They were not tried. The skid buffers could take the gates through ``DATA_GATES`` alone.

Synthesis
---------

.. list-table:: Synthesized netlist (``build/r20/synth/reports/cells.txt``)
   :header-rows: 1

   * - Figure
     - Fetch change
     - With register gates
   * - cells
     - 51,213
     - 51,605
   * - registers
     - 9,869
     - 9,869
   * - ``sg13g2_slgcp_1`` (unit and register gates)
     - 30
     - 113
   * - ``sg13g2_lgcp_1`` (inferred)
     - 40
     - 46
   * - area (um2)
     - 2,043,388
     - 2,049,807
   * - setup slack by synthesis's layout estimate at 7.142 ns
     - 0.14 ns
     - 0.19 ns

The worst path is the tile's ``execute_source_1`` to ``memory_fault`` in both. The six more inferred gates come from a different split of ``u_tx0.skid_data`` and ``u_tx1.skid_data`` (128 bits gated before and 160 after), which this change does not touch. On synthesis's timer the clock-gating setup slack of the new gates' enables is at least 1.58 ns (the tile input buffers' head gates, through the target arbiters), and at least 3.5 ns at the register-file gates. The worst gate check of the design stays at a unit gate, ``u_tx0.u_core_gate``, with 0.10 ns (0.16 ns at ``u_tx1.u_core_gate`` before), whose logic this change does not touch.

Tests
-----

.. list-table:: Tests on the release 2.0 copy with this change
   :header-rows: 1

   * - Command
     - Result
   * - ``make r20-bench THREADS=4``
     - 12 of 12 runs BENCH PASS. Every FIGURE line is the same as on the fetch change alone (``window_start_ns`` 138899.1, ``window_end_ns`` 567419.1, ``swap_rate_msps`` 4.3755, ``swap_rate_contended_msps`` 8.0020, ``idle_start_ns`` 220719.1, ``idle_end_ns`` 273849.1, ``shared_load_extra_cycles`` 5), and so is every other line of the twelve logs
   * - ``make fetch-check``
     - 7 passed, 0 failed
   * - ``make dma-check DMA_ROOT=build/r20/src``
     - 8 runs pass, with the same swap, refusal, load and wait counts as on the fetch change
   * - ``make dma-saturation DMA_ROOT=build/r20/src``
     - 17.01 cycles per swap in all 13 cases, as on the fetch change
   * - ``make r20-synth THREADS=4``
     - as in the table above
   * - ``make check-reset`` on the RTL and the synthesized netlist
     - 26 passed, 0 failed, as on the fetch change
   * - ``make check-reset-domains`` on the synthesized netlist
     - 7 passed, 0 failed, as on the fetch change
   * - the equivalence checker, synthesized netlist of the fetch change against this one, register by register, with each kit clock gate read as the enable of its flops
     - equivalent, in every mode (``scan_en`` free). A copy in which one register-file gate takes the enable of the next register was found not equivalent.
   * - the simulator on the synthesized netlist, ``+test=workload`` and ``+test=reset_core,reset_core_tx``, flops starting at all ones and at random values
     - all four runs pass
   * - the bench built with Verilator (``--binary --timing``, as the sign-off's bench check builds it), all twelve runs, on both copies
     - all pass, with logs equal line for line but for the run times. The runs take 47.8 s of processor time in all instead of 32.7 s.

The extra Verilator time comes from the kit's cell model of the new gates. With the cell, the workload run takes 6.0 s with the gates and 2.8 s without. With a behavioral latch in place of the cell in both copies, as a trial only, it took 3.1 s and 2.5 s. The sign-off aims at 40 s for all runs and notes more than that, and its mutants check, which repeats the RTL runs, will take about half as long again. The equivalence check reads the gates as enables, so it does not judge glitches on the gated clocks. The runs from all ones and random values show less than they seem: a netlist whose register-file gates lack the reset term passed the workload from the same starts.

Not checked
-----------

No layout was built, so the clock tree with 83 more gates, the clock-gating checks with the tree's insertion delay, hold, scan shift (``make check-scan``), idle power and the project's equivalence of a layout netlist with the RTL were not run, and neither was any part of the sign-off (gatesim, mutants and coverage among them). The power figures are from the synthesized netlists at netlist level, without parasitics, clock buffers or scan flops, with an assigned clock slew and over the workload window alone.
