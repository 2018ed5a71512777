Masbaton-SEQ project checks
===========================

The sign-off command judges most of the targets in the Masbaton-SEQ specification. Five targets are outside its reach, and the project measures them with its own checks in ``checks/``. Each check prints one line per item with PASS or FAIL and the figure, ends with the line ``N passed, N failed``, and exits non-zero when any item fails. A check that cannot run fails too, whether a file is missing, a report has no figure, a line cannot be read or a tool stops early. The floorplan check (``checks/floorplan_check.tcl``) covers utilization, keep-outs, pins, macro orientation, chains and routing layers on the placed layout, and is not repeated here.

.. list-table:: Checks
   :header-rows: 1

   * - Target
     - Measures
     - Limit
   * - ``check-scan``
     - a pattern shifted through each scan chain of the netlist, and each chain's length and clock
     - every scan flop in one of eight chains (six on core_clk, one on link_clk, one on hclk), each pattern seen after exactly the chain's length
   * - ``check-reset``
     - the block's outputs after all three resets, in the RTL and the netlist
     - no control output unknown, data outputs known where their valid is high
   * - ``check-power``
     - idle standard-cell power over full-load standard-cell power, at the typical corner
     - at most 15%
   * - ``check-em``
     - the DC current in every segment and via of the power grid
     - the technology LEF's ``DCCURRENTDENSITY`` of each layer
   * - ``check-hold-buffers``
     - the area of hold buffers as a share of standard-cell area
     - under 10% (B stepping), reported for any layout
   * - ``check-reset-domains``
     - data paths from a flop that a reset of another domain can clear, in the synthesized netlist
     - none, but for paths into a synchronizer's first stage

Running the checks
------------------

You run every check from the repository's root through ``make``. ``make check-all`` runs all six and names those that failed. The checks read the repaired layout (``build/repaired``, the routed layout after its post-route repair) when it exists, else the final layout (``build/final``), and else the placed layout (``build/placed``). You can point them elsewhere with ``CHECK_LAYOUT``, or with ``CHECK_NETLIST`` and ``CHECK_DEF`` for a netlist and its DEF. Each check keeps its logs and work files under ``build/checks``. The command lines of the simulator and the timer are in ``tools/checks.mk``, and ``tools/README.rst`` names the tools.

.. code-block:: sh

   make check-all
   make check-scan CHECK_NETLIST=build/final/masbaton_seq.v
   make check-hold-buffers HOLD_LAYOUT=build/flow/results/ihp-sg13g2/masbaton_seq/base/6_final.odb

Scan shift
----------

``checks/scan_check.py`` first traces every chain in the netlist. It starts at ``scan_in[i]``, follows each net through buffers and inverters to the one scan data pin (``SCD``) that it feeds, and continues from that flop's ``Q`` until it reaches ``scan_out[i]``. Each chain's clock is traced back from its flops' clock pins through buffers and clock gates to a clock port. A chain fails when it forks, stops, meets a flop twice, ends on another chain's port, crosses clock domains or holds no register. Every scan flop must lie in a chain, and the chains per domain must match the plan. The trace also counts the flops behind a clock gate that has no test enable, since those shift only while their functional enable is high.

The testbench ``checks/scan_shift_tb.sv`` then shifts a 160-bit pattern into every chain at once, with all three clocks at 40 ns, ``scan_en`` and ``test_mode`` at 1 and the resets inactive. Each pattern starts with alternating bits, then a walking one and a walking zero with growing gaps, and ends in a random tail seeded by the chain's number, so that a chain of the wrong length, a swapped pair of chains or a stuck bit cannot match it. The check passes a chain when the whole pattern comes out of ``scan_out[i]`` after exactly the traced number of cycles.

The scan check runs on netlists only, because the RTL ties ``scan_out`` low.

Reset
-----

``checks/reset_tb.sv`` runs the block with idle inputs and all three clocks at their functional periods. All three resets are asserted 0.5 ns after the start, before the first clock edge, and held for 16 link_clk cycles while the clocks run. ``core_rst_n`` and ``link_rst_n`` are released between clock edges, and ``hresetn`` just after an hclk edge. The testbench then runs 40 hclk cycles, reads ``AHB_STATUS`` and ``ID`` over AHB, and runs 30 more link_clk cycles.

Every output is sampled 1 ns after the resets are asserted and then on each falling edge of its own clock. ``checks/reset_check.py`` runs the testbench on the RTL and on the netlist and judges the samples.

.. list-table:: Reset check outputs
   :header-rows: 1

   * - Outputs
     - Clock
     - Required
   * - ``cmd_ready``, ``cpl_valid``, ``scan_out``
     - core_clk
     - 0 or 1 in every sample
   * - ``rx_ready``, ``tx_valid``, ``tx_last``
     - link_clk
     - 0 or 1 in every sample
   * - ``hreadyout``, ``hresp``
     - hclk
     - 0 or 1 in every sample
   * - ``cpl_data``
     - core_clk
     - known where ``cpl_valid`` is high
   * - ``tx_data``
     - link_clk
     - each lane known where its ``tx_valid`` is high
   * - ``hrdata``
     - hclk
     - known on the edge that ends a read's data phase

The unknown samples of the data outputs are reported as well. The check also fails when the top module declares an output that is in neither group.

Idle-to-full power
------------------

``checks/power_check.py`` takes the activity from the testbench's ``test=idle`` and ``test=workload`` runs. Each run goes through the simulator twice. The RTL run gives the steady window that the testbench prints (``idle_start_ns`` to ``idle_end_ns``, and ``window_start_ns`` to ``window_end_ns``), cut to ``POWER_WINDOW_US`` (60 us). The netlist run then dumps the block's nets over that window as VCD, through the small module ``checks/power_window.sv``. The netlist run must pass the testbench and print the same window as the RTL. ``checks/activity.py`` turns the window into SAIF, with every instance pin given the activity of the net it sits on.

``checks/power_check.tcl`` reads the layout's DEF with the typical-corner Liberty (1.20 V, 25 C), the functional constraints and the parasitics. Parasitics come from ``POWER_SPEF`` when you give one, are extracted from a routed layout, and are estimated from placement otherwise. A figure from a placed layout is marked as an estimate, because its clock tree is not built yet. Each activity file must annotate at least 95% of the pins.

Standard-cell power is the timer's total less its macro and pad groups, so the clock tree's buffers and gates count in full. The switching of the nets that the clock ports drive is added as well, because no cell's figure holds it. On a placed layout those nets reach every flop on the ungated trunk. The idle figure must be at most 15% of the full-load figure.

Note that the idle window includes eight rounds of status reads over AHB, about 6.6 us apart, which wake each tile briefly.

DC current density
------------------

``checks/em_check.py`` reads the current files that the sign-off's ``ir`` check leaves in ``build/signoff/masbaton_seq/ir`` (``VDD.current.csv`` and ``VSS.current.csv``, one row per segment or via, in amperes). It fails when either file is missing, so you must run the sign-off on the same layout first. Each row is placed on the layout's DEF.

* A segment is matched to the special wire, macro supply pin or cell supply pin that holds both its ends, and its width is that shape's width across the segment. Its current must not exceed the layer's density times that width.
* A via row is matched to the DEF's via whose cut array meets the box between the row's two nodes. A via array can have several rows, whose currents are added. The sum is shared equally among the via's cuts, and each cut's current must not exceed the cut layer's density times the cut's area.

The cut layers are read in mA per um\ :sup:`2` of cut, as the specification does, so Via1 to Via4 allow 14.4 uA in each 0.19 um cut and TopVia1 allows 0.247 mA in each 0.42 um cut. Each via item also prints its use if the value were read per cut instead. You can judge that reading with ``--cut-reading cut``. Every row must be matched, and an unmatched row fails its layer.

.. list-table:: DC current densities of the technology LEF
   :header-rows: 1

   * - Layers
     - Density
   * - Metal1
     - 1 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
   * - TopMetal1
     - 15 mA/um
   * - Via1 to Via4
     - 0.4 mA/um\ :sup:`2`
   * - TopVia1
     - 1.4 mA/um\ :sup:`2`

``check-em-bad`` below runs the check on a small grid of its own, which needs no sign-off run.

Hold buffer share
-----------------

``checks/hold_buffer_check.tcl`` reads a DEF, or a database in the router's own session. The router's hold repair names each cell that it adds ``hold`` followed by a number, and marks it as coming from timing repair. The check sums those cells' area and divides it by the standard-cell area, with fill, decap and tap cells left out. The B stepping requires the share to be under 10%. The check reports the share for any layout, and you can change the name pattern with ``HOLD_PATTERN`` for an ECO that names its cells otherwise.

Reset domains
-------------

``checks/reset_domains.py`` reads the synthesized netlist (``build/synth``, so you run ``make synth`` first, or give ``RESET_DOMAINS_NETLIST``) with the typical-corner Liberty. ``scan_en`` and ``test_mode`` are held at 0 and carried through the logic. Each flop's clock is traced back through buffers, inverters and clock gates to core_clk, link_clk or hclk, whose own resets are core_rst_n, link_rst_n and hresetn. A flop's resets are the ports reached backwards through logic from the clear and preset pins that the Liberty names, together with the resets of every flop met on the way.

A crossing is a path through logic from flop A to the data pin of flop B, to a clock gate's enable or to an output port, where A has a reset that is neither the own reset of B's clock nor one of B's resets. A clock gate or output port takes the clock of the flops behind it and has no resets. Paths into a synchronizer's first stage are not counted. That stage is found by instance name, with the patterns in ``RESET_SYNCHRONIZERS`` (by default ``*sync.stage1*``, the first stage of every two-flop synchronizer). With the variable empty, the check falls back on structure and takes any flop whose output feeds only the data pin of one other flop on the same clock. The check prints every crossing and fails one item for each reset and clock with any crossing. It also fails when a cell is missing from the Liberty, a netlist line cannot be read, or no flop or listed clock is found.

``make check-reset-domains-bad`` runs it on ``tests/cases/reset_domains_foreign.v``, in which a core_clk flop cleared by link_rst_n feeds a flop cleared by core_rst_n, and passes when ``link_rst_n into core_clk`` fails.

The B layout
------------

``make check-all-b`` runs every check on the B stepping's layout. It runs ``check-all`` with ``CHECK_LAYOUT=b``, so the checks read ``build/b``, and keeps their logs and work files under ``build/checks-b``. The reset domain check reads the B netlist (``build/b/masbaton_seq.v``) in place of the synthesized one. The current check reads the current files of the B sign-off (``build/signoff/masbaton_seq_b/ir/``), so you must run the B sign-off first. ``make signoff`` runs the A sign-off and ``check-all``, then the B sign-off and ``check-all-b``.

.. code-block:: sh

   make check-all-b

A B stepping equal to its A
---------------------------

The sign-off's ``frozen`` check judges a stepping against the layout that its ECO starts from, but it stops when the start DEF's content equals the judged DEF's ("frozen.start is the final layout itself"), whatever folder holds it. When the B ECO changes nothing, the check and the ECO-share goal, which counts what the check finds, therefore cannot judge the B stepping. ``checks/same_layout.py`` stands in for them in that case: it compares the two DEFs byte for byte, passes when they are equal, since then every item that ``[frozen]`` names is unchanged and no cell is added, removed, resized or moved, and fails when they differ, naming the DEF sections that differ. A DEF that differs is for the sign-off's own check to judge. ``make check-b2-same`` and ``make check-b3-same`` run it on ``build/a2`` and ``build/b2``, or on ``build/a3`` and ``build/b3``, and ``make signoff-b2`` and ``make signoff-b3`` run it with its bad input only while the two DEFs are equal. Release 1.1's first B2 was such a case. The B ECO now adds cells on A2 and on A3, so the sign-off's own check judges B2 and B3.

.. code-block:: sh

   make check-b2-same

Bad inputs
----------

Each check has been seen to fail on a bad input, and a make target repeats it. The target passes when the check fails on the named item. The scan, reset and power cases start from the layout under check, and the power case needs the activity of an earlier ``check-power`` run.

.. list-table:: Bad inputs
   :header-rows: 1

   * - Target
     - Bad input
     - Failing item
   * - ``check-scan-bad``
     - a netlist copy whose middle flop of chain 7 has its scan input tied low (``tests/cases/scan_cut_link.py``)
     - ``chain 7 trace`` and ``chain 7 shift``
   * - ``check-reset-bad``
     - a netlist copy whose ``cmd_ready`` flop has its reset tied inactive (``tests/cases/reset_unreset_flop.py``)
     - ``netlist cmd_ready``
   * - ``check-power-bad``
     - the workload's activity file given in place of the idle one
     - ``idle share``
   * - ``check-em-bad``
     - a small grid (``tests/cases/em_grid.def``) with one Metal1 segment carrying 0.5 mA (``tests/cases/em_grid_VDD_over.current.csv``)
     - ``VDD Metal1``
   * - ``check-hold-buffers-bad``
     - a small DEF whose eight hold buffers are 18% of its cell area (``tests/cases/hold_buffers_over.def``)
     - ``hold buffer share``
   * - ``check-b2-same-bad``
     - B2's DEF with its first placed cell moved one site east (``tests/cases/move_first_cell.py``)
     - ``same layout``

``make check-bad`` runs the bad inputs of the six checks of ``check-all``, the reset-domain case included; ``check-b2-same-bad`` needs the B2 layout and runs with ``make signoff-b2``.

What the checks leave out
-------------------------

* The scan check shifts only. Capture, the scan outputs in functional mode and the tester's timing are not checked, and the simulation has no delays.
* The reset check drives idle inputs only. Traffic around each reset is the testbench's ``reset_core``, ``reset_link`` and ``reset_host`` runs.
* The power check counts no glitches, since the netlist runs without delays. SRAM power is left out of both figures.
* The current check trusts the sign-off's current files. A segment between two shapes of one cell pin takes the narrower shape's width.
* The reset domain check judges no SRAM inputs, and trusts the synchronizer names. Its structural fallback would take every flop that feeds a single flop on its own clock for a synchronizer.
* Hold buffers are found by name, so cells that a script inserts by hand count only if their names match ``HOLD_PATTERN``.
