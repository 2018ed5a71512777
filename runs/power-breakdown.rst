Power breakdown of release 1.1 (A2)
===================================

The A2 layout of release 1.1 draws 94.04 mW in the sign-off's workload power of run ``release-1.1-a2``, at the typical corner (1.20 V, 25 C) with the extracted parasitics and the activity of the workload's steady window. This record splits that figure by kind, unit and register, and estimates the three release 2.0 changes against the goal of 80 mW (15% below 94.04 mW). Every figure below is from run ``release-1.1-a2`` and was made by ``make power-breakdown``, which runs ``checks/power_breakdown.py`` on the sign-off's ``power`` and ``activity`` folders and its ``report.json`` (``build/signoff/masbaton_seq_a2``) and on the A2 netlist and DEF (``build/a2``), with the kit's typical-corner Liberty. It writes all tables, the full register list among them, to ``build/power-breakdown/power_breakdown.rst``.

Method
------

The script reads the power of every instance (``instances.tsv``), the activity of every pin (``activity.tcl``), the flat netlist and the DEF. It traces each clock from its port through buffers, inverters, delay cells and the clock pins of gates. This gives 2,461 clock-tree cells, exactly the cells that the sign-off itself counts as clock (``clocks.log``), and 9,886 clock pins. A cell with a hierarchical name belongs to its unit. A cell without one (synthesis, repair, hold and tie cells) takes the unit of most of its loads, or of its driver if it has no load. For every flop the script reads its clock path, the toggle rates of its clock pin and output, and the cell that feeds its output back to its input, whose select gives the share of time in which the register loads.

The script stops with a failure on a missing file, on any line of the sign-off's files that it cannot read, on an instance of the netlist missing from ``instances.tsv`` or the reverse, on a DEF whose components differ from the netlist, and when the instances do not sum to the sign-off's ``power_mw`` within 0.01 mW. Here they sum to 94.040 mW, as the sign-off's figure. On ``instances.tsv`` cut after 100,000 lines it stops as below, and ``make power-breakdown-bad`` requires that failure::

   FAIL instances: 211538 in the netlist, 99999 in instances.tsv, 111539 of the netlist's missing from it (such as FILLER_327_1202), 0 not in the netlist
   9 passed, 1 failed
   PASS bad input: the check exits 2 with FAIL instances

Cut in the middle of a line, the same file stops at that line (``cannot read``), and a copy with one flop raised by 0.02 mW stops at the total (``FAIL total: instances sum to 94.060 mW against the sign-off's 94.040 mW``).

By kind
-------

The clock tree is every cell on a clock path from a port to the clock pins, clock gates and delay cells included. Sequential cells are the flops, and combinational cells are every other standard cell, with repair buffers, ties and hold cells on data nets. This is the sign-off's own rule, so the split gives its ``clock_power_mw``, ``sequential_power_mw``, ``combinational_power_mw`` and ``macro_power_mw`` to the last digit, and the figures of run ``signoff-5`` compare with it directly.

.. list-table:: Power by kind (mW)
   :header-rows: 1

   * - Kind
     - Run ``signoff-5`` (A, release 1.0)
     - Run ``release-1.1-a2``
     - Share
     - Change
   * - clock tree
     - 17.25
     - 17.70
     - 18.8%
     - +0.45
   * - sequential
     - 35.19
     - 35.61
     - 37.9%
     - +0.42
   * - combinational
     - 9.18
     - 10.30
     - 11.0%
     - +1.12
   * - SRAMs
     - 30.54
     - 30.43
     - 32.4%
     - -0.11
   * - instruction memories (3)
     -
     - 20.89
     - 22.2%
     -
   * - scratch memories (3)
     -
     - 4.82
     - 5.1%
     -
   * - store banks (2)
     -
     - 2.24
     - 2.4%
     -
   * - tag table
     -
     - 0.00
     - 0.0%
     -
   * - frame buffers (4)
     -
     - 2.48
     - 2.6%
     -
   * - total
     - 92.16
     - 94.04
     - 100.0%
     - +1.88

OpenSTA's ``report_power`` sorts a cell with a memory or macro Liberty into Macro, then a cell whose every output is on the clock network into Clock, then a cell with a flop or latch into Sequential, and the rest into Combinational. A small netlist with a clock buffer, a clock gate, a flop, two antenna cells and a decap cell, put through ``report_power`` alone, showed that a cell without outputs counts as Clock. The script applies that rule to the instances too. It moves the 141,596 fill, antenna and decap cells into Clock, which changes the split by their 1.3 nW of leakage, so both rules give 17.70, 35.61, 10.30 and 30.43 mW. The tag table draws only its 0.1 uW of leakage, because ``u_tag``'s gate stays closed in the workload window.

By unit
-------

.. list-table:: Power by unit, run ``release-1.1-a2`` (mW)
   :header-rows: 1

   * - Unit
     - Sequential
     - Combinational
     - SRAMs
     - Total
     - Share
   * - tile 0
     - 5.91
     - 2.23
     - 8.57
     - 16.71
     - 17.8%
   * - tile 1
     - 5.90
     - 2.26
     - 8.57
     - 16.73
     - 17.8%
   * - tile 2
     - 5.91
     - 2.40
     - 8.57
     - 16.87
     - 17.9%
   * - ``u_dma``
     - 3.65
     - 1.05
     -
     - 4.70
     - 5.0%
   * - ``u_ctx``
     - 0.56
     - 0.28
     - 2.24
     - 3.09
     - 3.3%
   * - ``u_tag``
     - 0.01
     - 0.00
     - 0.00
     - 0.01
     - 0.0%
   * - ``u_xbar``
     - 6.43
     - 1.70
     -
     - 8.13
     - 8.6%
   * - ``u_rx0``
     - 1.88
     - 0.11
     - 1.24
     - 3.22
     - 3.4%
   * - ``u_rx1``
     - 1.89
     - 0.14
     - 1.22
     - 3.24
     - 3.4%
   * - ``u_tx0``
     - 0.61
     - 0.02
     - 0.01
     - 0.65
     - 0.7%
   * - ``u_tx1``
     - 0.64
     - 0.02
     - 0.01
     - 0.67
     - 0.7%
   * - ``u_host``
     - 2.18
     - 0.06
     -
     - 2.24
     - 2.4%
   * - ``u_ahb`` and ``u_ctrl``
     - 0.04
     - 0.00
     -
     - 0.04
     - 0.0%
   * - top level and other
     - 0.01
     - 0.03
     -
     - 0.05
     - 0.0%
   * - clock tree
     -
     -
     -
     - 17.70
     - 18.8%

A tile's SRAMs are its instruction memory (6.96 mW) and its scratch (1.60 mW). Of the clock tree, core_clk's takes 15.65 mW and link_clk's 2.00 mW.

Register groups
---------------

Flops are grouped by their RTL register, the instance name without the synthesis suffix and without bit indices. The 175 groups of at least 8 flops hold 29.40 mW of the 35.61 mW of sequential power. The edges that reach a group are its clock pins' toggle rate over its port's (link_clk and hclk for their own flops). A value change is an output toggle at one of those edges, averaged over the bits. That average is below 50% in every group, so it cannot tell which registers hold. The share of edges at which at least one bit changes is bounded below by the busiest bit and above by the sum over the bits. Where the register has an enable, the share of time that its feedback select is not holding bounds it too, per shared enable. A group holds in most cycles when these upper bounds put its loads at no more than half of the edges that reach it. That flags 105 groups, with 21.06 mW of sequential power. The 15 groups with the most power:

.. list-table:: Register groups with the most sequential power, run ``release-1.1-a2``
   :header-rows: 1

   * - Register
     - Flops
     - Clock gate
     - Edges reaching
     - Value changes (per bit)
     - At least one bit changes
     - Loads (enable)
     - mW
     - Holds in most cycles
   * - ``g_seq[0].u_tile.u_core.u_regfile.registers``
     - 480
     - ``g_seq[0].u_tile.u_pipe_gate``
     - 100.0%
     - 0.8%
     - 7.2% to 100.0%
     - 5.3%
     - 2.642
     - yes
   * - ``g_seq[2].u_tile.u_core.u_regfile.registers``
     - 480
     - ``g_seq[2].u_tile.u_pipe_gate``
     - 100.0%
     - 0.8%
     - 7.0% to 90.2%
     - 5.6%
     - 2.636
     - yes
   * - ``g_seq[1].u_tile.u_core.u_regfile.registers``
     - 480
     - ``g_seq[1].u_tile.u_pipe_gate``
     - 100.0%
     - 0.8%
     - 6.9% to 88.8%
     - 5.2%
     - 2.633
     - yes
   * - ``u_xbar.tile_response_data``
     - 192
     - ``u_xbar.u_clock_gate``
     - 83.6%
     - 0.1%
     - 0.6% to 5.3%
     - 1.8%
     - 0.947
     - yes
   * - ``u_dma.hold_data``
     - 128
     - ``u_dma.u_clock_gate``
     - 98.2%
     - 6.0%
     - 7.0% to 37.2%
     - 18.6%
     - 0.672
     - yes
   * - ``u_dma.load_data``
     - 128
     - ``u_dma.u_clock_gate``
     - 98.2%
     - 5.9%
     - 7.1% to 39.5%
     - 19.7%
     - 0.670
     - yes
   * - ``u_host.command_data``
     - 128
     - ``u_host.u_gate``
     - 100.0%
     - 1.4%
     - 3.1% to 15.5%
     - 5.1%
     - 0.621
     - yes
   * - ``u_xbar.dma_response_data``
     - 128
     - ``u_xbar.u_clock_gate``
     - 83.6%
     - 6.9%
     - 8.4% to 46.3%
     - 23.2%
     - 0.588
     - yes
   * - ``u_host.u_completion_skid.out_data``
     - 64
     - ``u_host.u_gate``
     - 100.0%
     - 2.8%
     - 3.3% to 100.0%
     - 100.0%
     - 0.404
     - not known
   * - ``u_host.u_completion_skid.skid_data``
     - 64
     - ``u_host.u_gate``
     - 100.0%
     - 2.8%
     - 3.3% to 100.0%
     - 100.0%
     - 0.397
     - not known
   * - ``u_xbar.g_dma_buffer[1].u_buffer.second_data``
     - 73
     - ``u_xbar.u_clock_gate``
     - 83.6%
     - 0.0%
     - 0.0% to 0.0%
     - 0.0%
     - 0.373
     - yes
   * - ``u_xbar.g_dma_buffer[0].u_buffer.second_data``
     - 73
     - ``u_xbar.u_clock_gate``
     - 83.6%
     - 0.0%
     - 0.0% to 0.0%
     - 0.0%
     - 0.372
     - yes
   * - ``u_dma.u_residency.resident``
     - 64
     - ``u_dma.u_clock_gate``
     - 98.2%
     - 0.1%
     - 0.1% to 6.4%
     - 93.2%
     - 0.348
     - yes
   * - ``u_xbar.g_dma_buffer[0].u_buffer.head_data``
     - 73
     - ``u_xbar.u_clock_gate``
     - 83.6%
     - 7.7%
     - 22.5% to 85.6%
     - 43.0%
     - 0.334
     - yes
   * - ``u_xbar.g_dma_buffer[1].u_buffer.head_data``
     - 73
     - ``u_xbar.u_clock_gate``
     - 83.6%
     - 7.8%
     - 22.5% to 43.5%
     - 43.5%
     - 0.333
     - yes

The clock gates are the ``u_cell`` instances of the named wrappers. "Loads (enable)" is the mean over the group's enables. In each register file the script finds 15 enables, one for each register, and a few bits without one. Of the 70 groups that are not flagged, 24 have a bit that changes at more than half of their edges, 11 see no edge in the window (``u_tag`` among them), 5 are behind fine gates, and 30 can be shown neither to hold nor to change in most cycles. The tiles' pipeline registers (``execute_value_1``, ``memory_result``, ``writeback_data`` and the like) are among those 30, since their enables are high in nearly every cycle. The tiles' ``cycle_count`` runs on the ungated trunk and counts every edge.

Synthesis inferred register-level gates below the unit gates for five groups only: ``u_tx0.skid_data`` (24 gates), ``u_tx1.skid_data`` (12 gates for half of its 128 bits), and ``u_ahb.bridge_write_data``, ``u_ahb.hrdata`` and ``u_ahb.bridge_address`` (6, 6 and 3 gates under ``u_ahb.u_gate``). Together they draw 0.03 mW. The Masbaton-SEQ specification (Sequencer) gives the register file a clock gate on each register, but the netlist has none, so all 480 flops of each register file see every edge that their tile's pipeline gate passes.

Estimates for release 2.0
-------------------------

.. list-table:: Estimated savings against run ``release-1.1-a2`` (mW)
   :header-rows: 1

   * - Change
     - Saving
     - Range
   * - fetch: instruction memory read only for a new word or a branch
     - 8.99
     - 7.77 to 10.19
   * - register gates: 228 gates on the 105 flagged groups
     - 17.51
     - 17.51 to 18.81
   * - core_clk insertion at most 2.0 ns, no delay cells
     - 0.72
     - 0.08 to 0.72
   * - sum
     - 27.23
     - 25.35 to 29.72
   * - power after the changes
     - 66.81
     - 64.32 to 68.69

The sum meets the goal of 80 mW with 13.2 mW to spare. The fetch change and the shorter tree alone leave 84.33 mW, so the goal needs at least 4.3 mW of register gates. The gates of the three register files give 7.20 mW of that.

Fetch. Each instruction memory's ``A_MEN`` is high over the whole window (no toggle, probability 1), so every tile reads in every cycle. The macro's Liberty charges its clock pin 49.634 pJ at a rising edge with ``MEN`` and ``REN`` high and ``WEN`` low, 0.3104 pJ with ``MEN`` low, and nothing at a falling edge. The timer averages rise and fall and weighs each condition by the pins' probabilities. That gives 6.95 mW for each macro, which the script reproduces from the Liberty and the pin activity to the sign-off's figure. Under the rule of the Masbaton-SEQ specification (Sequencer) a tile reads when its fetch is on the second instruction of a word or execute holds a branch or jump. ``fetch_pc[0]`` is high 50.6% of the time, and ``execute_branch``, ``execute_jump`` and ``execute_jump_register`` 10.2%, 1.5% and 0% (these are set also for an invalid instruction, so they bound the branches from above). Reads fall to 50.6% to 62.4% of the cycles, 56.4% when the two are taken as independent, and 37.6% to 49.4% of the reads are avoided. The estimate sets ``MEN``'s probability to that share with one toggle a cycle at most, and keeps every other pin's activity, so each tile saves 3.00 mW (2.59 to 3.40 mW). The valid bit of the held word and its logic are not counted.

Register gates. The timer gives a flop's clock pin the unconditioned arc of ``sg13g2_sdfrbpq_1`` plus its conditional arcs, weighed by the flop's own D and Q probabilities. A holding flop takes 21.8 to 21.2 fJ a clock toggle over 20 to 150 ps of slew, about 6.1 uW at every core_clk edge. The sign-off's internal power of the 1,669 flops that hold still is 0.973 to 1.005 times this model at 30 ps (median 0.998). Each shared enable of a flagged group gets one ``sg13g2_lgcp_1``, and its flops then see only the edges at which the group's upper bound says it loads. The gate's own power, from its Liberty arcs at the unit's clock rate, the enable's toggle rate and the flops' clock-pin load, is subtracted, and a gate that saves less than it draws is left out. The 228 gates draw 0.37 mW. The upper end of the range puts the loads at the busiest bit's share. Where the sum over the bits is below the enable's share (``u_dma.u_residency.resident``), the gate needs an enable of its own that has not been designed.

Clock tree. Every core_clk flop lies 13 to 16 cells from the port (mean 15.23). A gated flop's path runs through 6 trunk cells, one of the 25 unit gates and the inner stages below it, with 0.70 delay cells on average. The tree holds 1,478 inverters, 271 buffers, 53 delay cells and the 25 gates, and the farthest clock pin is 2,463 um (Manhattan) from the port. The sign-off's mean core_clk arrival at the slow corner is 2.750 ns, 0.181 ns a stage. Reaching 2.0 ns takes out 4.15 stages, of which the delay cells give 0.70. The estimate drops the delay cells' own power and takes the remaining 3.45 stages as the same share of the 12.57 inner stages' internal power (2.36 mW). Switching power stays, because the same wire and clock pins remain to be driven.

.. list-table:: core_clk tree by part, run ``release-1.1-a2``
   :header-rows: 1

   * - Part
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
     - Routed wire (mm)
   * - trunk (ungated)
     - 59
     - 0.65
     - 1.23
     - 1.88
     - 27.8
   * - unit gates
     - 25
     - 0.07
     - 0.02
     - 0.10
     - 0.3
   * - below the gates
     - 433
     - 1.71
     - 5.20
     - 6.91
     - 109.0
   * - delay cells
     - 53
     - 0.08
     - 0.02
     - 0.10
     - 0.4
   * - leaf drivers
     - 1,257
     - 1.58
     - 5.08
     - 6.66
     - 100.6

The delay cells take 0.6% of the core_clk tree's 15.65 mW and the trunk 12%, so a shorter tree saves little. If the 2.0 ns goal applies at the typical corner, where the arrival is 1.725 ns, the present tree already meets it and only the delay cells' 0.08 mW is saved.

Not measured
------------

All savings are estimates from per-pin rates of the one workload window, not a new power run. The rates give no joint probabilities, so the share of edges at which a register takes a new value is only bounded, and the enable detection reads one feedback cell under independence, which errs towards loading. The 30 groups that can be shown neither to hold nor to change in most cycles got no gate, and neither did the flops of groups under 8 flops, which draw 6.21 mW. Gating was not timed, and the leaf nets' switching that register gates would also save (up to 5 mW on core_clk) is not counted. The clock-tree estimate assumes equal delay per stage and no rebalancing, and the tree was not rebuilt. The three changes are summed as independent. The fetch estimate leaves the address pins' activity as it is, and idle power was not estimated.

Commands
--------

.. code-block:: sh

   make power-breakdown
   make power-breakdown-bad

The first takes about 20 s on one thread.
