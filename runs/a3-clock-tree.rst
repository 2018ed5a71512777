A3 clock tree trials
====================

A3 moves every unit clock gate beside its clock's pin, so that an idle unit stops the long way to its
registers too, and builds its trees without delay cells. The trials below ran the tree step alone on
a copy of the release 1.0 placement, with the new hooks ``flow/clock_tree_a3.tcl`` and
``flow/post_cts_a3.tcl``, and the project's clock report ``flow/clock_report_a3.sh`` measured each
result. The release 2.0 placement was not yet available, so no trial ran on it.

How the tree is built
---------------------

``clock_tree_a3.tcl`` runs before the tree builder:

* Every SRAM clock pin is taken off its gate and given a branch buffer (``sg13g2_buf_2``) beside the
  gate. Until the tree is built, that buffer hangs on the gate's clock input, so the builder
  repeats the long way to the SRAM as it does for the registers.
* Every unit gate (a gate on a port's net) is placed 20 um inside the core from its clock pin. Every
  finer gate is placed in the middle of the pins that it drives.
* The ungated flops of each port form one group for each unit, behind a buffer beside the pin. The
  flops on a gate's net that also drives finer gates form one group behind a buffer at their middle.
* The builder then builds one tree on each port, gate, group and SRAM branch net alone
  (``-clk_nets``).

``post_cts_a3.tcl`` then moves each SRAM branch behind its gate and balances the groups top down. A
gate or group buffer gets the delay that every group below it still lacks, as ``sg13g2_buf_1`` cells
ahead of its clock input, until the latest group below it is within half a step (0.05 ns) of the
latest group of its clock. Where a gate's SRAMs would lead its flops by less than 0.30 ns, part of
that delay goes behind the gate, ahead of the flops' tree alone. Each SRAM branch is trimmed with
buffers beside the SRAM to 0.30 ns before the mean of the flops behind the same gate. The repair
then runs as in ``post_cts.tcl``, and the SRAM branches are trimmed again. The vias carry the
technology LEF's 20 ohm in every estimate of the step.

Trials
------

Every trial ran ``make do-cts`` of the flow with ``NUM_CORES=4`` on the release 1.0 placement. The
figures of the trials are the step's own, at the slow corner, after the repair.

.. list-table:: Trial trees
   :header-rows: 1

   * - Trial
     - Change
     - core_clk insertion (ns)
     - core_clk skew (ns)
     - Result
   * - t1
     - gates beside the pins, balancing at each group's root, SRAM branches as ``sg13g2_buf_8``
       repeaters every 400 um after the tree
     - 1.548 to 1.825
     - 0.277
     - frame buffer SRAMs clocked up to 0.17 ns after their flops, 572 added cells, 24 link gates
       with 8 buffers each
   * - t2, t3
     - balancing top down ahead of each clock input; SRAM repeaters ``sg13g2_buf_16`` every 700 or
       500 um
     - 1.500 to 1.853
     - 0.354
     - SRAM leads from -0.30 to 0.35 ns
   * - t4
     - SRAM branches built by the tree builder, moved behind the gate before balancing
     - 1.579 to 1.759
     - 0.180
     - four SRAM pins lead by 0.04 to 0.15 ns
   * - t5
     - part of the delay behind the gate where the SRAMs lead by too little
     - 1.589 to 1.718
     - 0.129
     - kept

The groups as the builder left them in t1 show where the time goes. A unit gate beside the pin is
clocked at 0.21 ns, and its tree reaches the registers 2.4 mm away at the south edge (``u_tx0``'s
core side) at 1.32 ns. The latest groups were ``u_dma`` and ``u_xbar`` at 1.56 ns, whose registers
spread over 1.3 to 1.6 mm, and ``u_tx1``'s link flops at 1.91 ns behind their group buffer. The
earliest were the tiles' ungated groups at 0.72 to 1.01 ns, which take 6 to 9 buffers each:

::

  Clock tree: group u_tx0.u_core_gate.u_cell      core_clk  108 pins at 1.312 1.315 1.320 ns, root at 0.215 ns
  Clock tree: group u_xbar.u_clock_gate.u_cell    core_clk 1318 pins at 1.531 1.559 1.578 ns, root at 0.209 ns
  Clock tree: group core_clk_u_host_root          core_clk    3 pins at 0.720 0.723 0.724 ns, root at 0.214 ns

Three causes were found and fixed. In t1 and t2 the skew grew by 0.1 to 0.2 ns after balancing,
because the SRAM branches' first repeaters loaded the unit gates (``sg13g2_slgcp_1``), whose delay
rose from 0.21 to 0.34 ns. From t4 on, the branches hang on the gates before balancing, through a
``sg13g2_buf_2``. The repeaters placed by script were slower than the builder's trees, so the
frame buffers' core-side SRAMs came after their flops. The builder now builds these branches too.
Balancing each group at its own root gave the 24 finer gates of ``u_tx0``'s link side 8 buffers
each. The top-down balancing gives the common delay to the unit gate once.

Before and after
----------------

The report ``flow/clock_report_a3.sh`` measures each clock's flops (SRAMs apart) late at the slow
corner with the functional constraints and their 5% derates, the SRAM lead over the mean of the flops
behind the same gate, the tree's cells from each port to the clock pins, and at the typical corner
the worst register clock pin slew and the tree cells' power. The release 1.0 columns are the same
tree step run in this folder with the release scripts (``before``), whose database is byte for byte
the release 1.0 clean build's. The trial figures come from the step's databases. A2 is the routed
release 1.1 layout with the sign-off's extracted SPEF.

.. list-table:: Clock trees
   :header-rows: 1

   * - Figure
     - Release 1.0 tree step
     - t5 tree step
     - A2, routed
   * - core_clk insertion least, mean, most (ns)
     - 2.471, 2.602, 2.724
     - 1.589, 1.655, 1.718
     - 2.637, 2.887, 3.274
   * - core_clk skew (ns)
     - 0.252
     - 0.129
     - 0.637
   * - link_clk insertion (ns), skew (ns)
     - 1.875 to 2.018, 0.143
     - 1.899 to 2.023, 0.124
     - 1.804 to 2.037, 0.233
   * - hclk insertion (ns), skew (ns)
     - 1.073 to 1.122, 0.049
     - 0.856 to 0.894, 0.038
     - 1.036 to 1.103, 0.067
   * - SRAM lead, slow corner (ns)
     - 0.270 to 0.348
     - 0.265 to 0.331
     - 0.246 to 0.449
   * - tree cells: buffers, inverters, gates, delay cells
     - 417, 1843, 82, 99
     - 687, 1952, 82, 0
     - 417, 1863, 82, 99
   * - cells added after the tree builder
     - 280
     - 392
     -
   * - worst register clock pin slew, typical (ps)
     - 54.6
     - 63.7
     - 139.3
   * - clock tree power, typical (mW)
     - 28.7
     - 31.2
     - 17.7 (workload)
   * - setup WNS after the repair (ns)
     - 0.91
     - 0.26
     -
   * - hold WNS after the repair (ns), hold buffers
     - 0.01, 519
     - 0.06, 589
     -

The trial meets the aims at this step: core_clk insertion at most 1.72 ns, skew at most 0.13 ns on
every clock, no delay cell, 64 ps of clock pin slew at the typical corner, and every SRAM lead inside
0.2 to 0.4 ns. On the measured trial, the SRAM window can be restated as 0.25 to 0.35 ns at the step,
aimed at 0.30 ns. Routing moved A2's leads by up to 0.1 ns from the release 1.0 step's, so the window
after routing is 0.2 to 0.4 ns.

Setup is worse than the release 1.0 tree's at this step. The repair ends at +0.26 ns against
+0.91 ns, and the ends that bind are the unit gates' gating checks (``g_seq[0].u_tile.u_pipe_gate``,
``u_rx1.u_core_gate``). Beside the pin a gate is clocked at 0.3 to 0.7 ns, while its enable register
is clocked at the trunk's 1.6 ns and sits up to 1.5 mm away, so the enable path loses about 1 ns
against the release 1.0 placement of the gates. This is the cost of gating the long way, and it
should be weighed against the idle power that it saves before the release 2.0 floorplan is fixed.

The figures were made with these commands, from the repository's root:

::

  make -f $FLOW_HOME/Makefile DESIGN_CONFIG=CONFIG WORK_HOME=TRIAL NUM_CORES=4 do-cts
  OPENROAD_EXE=LAYOUT_TOOL flow/clock_report_a3.sh TRIAL/results/ihp-sg13g2/masbaton_seq/base/4_cts.odb t5.rpt
  flow/clock_report_a3.sh A2.def a2.rpt SIGNOFF_A2/parasitics ACTIVITY.tcl

CONFIG is ``flow/config.mk`` with ``PRE_CTS_TCL`` and ``POST_CTS_TCL`` set to the new hooks, A2.def is
A2's routed DEF, SIGNOFF_A2 the sign-off's output folder of A2, and ACTIVITY.tcl the workload
activity of A2's power check.

Notes on the figures
--------------------

Estimates from a DEF read skew and insertion far above those from the step's database: the same t5
layout read 1.653 to 2.171 ns (skew 0.519) from ``4_cts.def`` and 1.589 to 1.718 ns from
``4_cts.odb``, and the release 1.0 step read 0.589 against 0.252. The DEF read back leaves the tree's
clock nets without their non-default rules in the estimate, so the report reads a placed layout from
its database (give ``4_cts.odb`` in place of the DEF and set ``OPENROAD_EXE`` to the tool that wrote
it), and a routed one from its DEF with the extracted SPEF.

A2's routed tree reads 0.3 ns later than the release 1.0 tree at its step (2.887 ns mean against
2.602), and its skew 0.637 ns against 0.252. A trial tree will move likewise once it is routed, so
the 1.72 ns of t5 leaves about 0.3 ns of the 2.0 ns aim. The release 1.x figure of 0.607 ns of
skew on A2 was read by the sign-off, and this report reads 0.637 ns from the same SPEF, because it
takes the late arrivals at both ends.

The trial's tree takes 9% more power than the release 1.0 tree with every gate open (31.2 against
28.7 mW), because each unit now drives its own long way from the pin and the ungated groups take up
to 9 balancing buffers. With real enables the gated long ways stop with their units, which this
figure does not show.

Clock tree power is the power of the tree's cells, with the switching of the nets they drive and of
the clock pins on them. A2's uses the workload activity. The trials have no activity, so every
tree pin toggles twice in each period of its clock, as if every gate were open.

Not checked
-----------

* No trial ran on the release 2.0 placement, which had not appeared. Its finer gates below the
  unit gates were handled only as on the release 1.0 netlist (24 and 12 finer gates below
  ``u_tx0``'s and ``u_tx1``'s link gates, 16 below ``u_ahb``'s).
* No trial was routed, extracted or signed off. Insertion, skew and SRAM leads after routing are
  not known.
* The B stepping's 0.75 ns slew and 60 ps hold were not timed on the trial. The largest slew on a
  tree cell's pin at the slow corner was 0.200 ns on t5 and 0.178 ns on the release 1.0 step.
  A2's worst register clock pin slew at the typical corner is 139.3 ps, close to the 150 ps limit.
* Clock tree power at full and idle load on the trial, and the idle-to-full ratio, need the
  workload activity of the release 2.0 netlist.
