Hand-off views and reports of both steppings
============================================

``make views`` built the views of both steppings from the routed databases of runs ``signoff-5`` (A) and ``signoff-b1`` (B), at commit ``09097fa``, into ``build/views/a`` and ``build/views/b``. Each stepping's set holds the merged GDS, the LEF abstract, Liberty and SPEF at the slow, typical and fast corners, the Verilog netlist, the SDC of each mode and the timing reports. Every Liberty file was written in a session with its corner alone, from the functional constraints without driving cells. openroad read every view back, and all 72 checks passed (36 for each stepping). The clone of run ``release-1.1`` built both sets again from its own databases with the same netlist, LEF, SPEF and Liberty files, byte for byte, and the same 72 checks passed (`release-1.1 <release-1.1.rst>`_).

A first build took the cell library from the kit's folder, whose revision differs from the one that the flow and the sign-off read, and its fast hold report gave 0.018 ns where the sign-off gave 0.086 ns. The views now take the cell library from the flow platform's folder, and their hold agrees with the sign-off's to 1 ps.

Timing
------

The reports come from the router's timer on the extracted views. Its worst setup path of ``core_clk``, from ``u_tx1.flushed[3]`` to ``g_seq[0].u_tile.u_core.execute_value_1[23]``, reads 0.274 ns, where the sign-off reads 0.381 ns on the same path. The router's timer is 0.107 ns more pessimistic there, and the Liberty views, which it writes, carry that pessimism. Hold agrees with the sign-off.

.. list-table:: Worst setup slack by group, slow corner (ns)
   :header-rows: 1

   * - Stepping, mode
     - ``core_clk``
     - ``link_clk``
     - ``hclk``
     - asynchronous (recovery)
     - port to port bounds
   * - A, func
     - 0.274
     - 4.079
     - 2.796
     - 0.850
     - 4.761
   * - B, func
     - 0.273
     - 4.081
     - 2.796
     - 0.850
     - 4.761
   * - A, shift
     - 21.198
     - 20.046
     - 20.777
     - 0.804
     - 2.261
   * - B, shift
     - 21.197
     - 20.048
     - 20.777
     - 0.804
     - 2.261

::

  reports/hold_summary.rpt, A
  mode   corner   group           worst ns  total ns  failing under 0.1 endpoints
  func   fast     asynchronous       0.209     0.000        0        0      9638
  func   fast     core_clk           0.085     0.000        0        5     16620
  func   fast     hclk               0.104     0.000        0        0       237
  func   fast     link_clk           0.104     0.000        0        0      4192

  reports/hold_summary.rpt, B (60 ps uncertainty)
  func   fast     asynchronous       0.188     0.000        0        0      9638
  func   fast     core_clk           0.065     0.000        0       41     16620
  func   fast     hclk               0.084     0.000        0       13       237
  func   fast     link_clk           0.084     0.000        0       63      4192

Hold is 0.02 ns lower in B at every end, the uncertainty that B adds. The worst slew is 0.799 ns at ``_058683_/B1`` in A (limit 1.0 ns) and under 0.75 ns in B, and the worst load is 48 fF at an instruction memory's ``A_DOUT[43]`` in both (limit 64 fF).

Power
-----

The workload power is the sign-off's, on the typical corner with the extracted parasitics and the activity of the workload's window. The idle and full-load standard-cell figures are the project's power check, over the idle and the workload windows of the same bench.

.. list-table:: Power, runs signoff-5 and signoff-b1 (mW)
   :header-rows: 1

   * - Figure
     - A
     - B
   * - workload, total
     - 92.16
     - 92.16
   * - internal, switching, leakage
     - 71.25, 20.90, 0.017
     - 71.25, 20.89, 0.017
   * - clock tree, sequential, combinational, SRAMs
     - 17.25, 35.19, 9.18, 30.54
     - 17.26, 35.19, 9.18, 30.54
   * - standard cells at full load (project check)
     - 51.51
     - 51.51
   * - standard cells idle (project check)
     - 5.68 (11.03%)
     - 5.68 (11.03%)

Release 1.1 views (A2 and B2)
-----------------------------

``make views-a2 views-b2`` built the A2 and B2 sets from the routed databases of ``make a2`` and ``make b2`` in the working tree, with the layout scripts of commit ``e36862d`` (``build/views/a2`` and ``build/views/b2``, 4 threads). Their DEFs have the sums of the layouts of runs ``record-a2`` and ``record-b2`` (SHA-256 ``1f31fb003cd9...`` for both). openroad read every view back, and all 72 checks passed (36 for each stepping). The clone of run ``release-1.1`` built both sets again from its own databases with the same netlist, LEF, SPEF and Liberty files, byte for byte, and the same 72 checks passed (`release-1.1 <release-1.1.rst>`_). The B ECO changed nothing on A2, so the two sets share their netlist, LEF and SPEF byte for byte; their Liberty files differ in the transition index, which ends at the 0.75 ns limit in B2, and their SDC and reports in the B constraints. An earlier set, from the A2 of run ``clean-a2``, showed the setup path from the tag table to ``u_tag.entry[9]`` violated at -0.005 ns; the A2 of this release takes out the chain of buffers that detoured that path round the tag table (``a2-trials``).

.. list-table:: Worst slack by group, slow corner for setup, fast corner for hold (ns), release 1.1 views
   :header-rows: 1

   * - Stepping, mode
     - ``core_clk`` setup
     - asynchronous (recovery)
     - ``core_clk`` hold
     - ``link_clk`` hold
     - ``hclk`` hold
   * - A2, func
     - 0.183
     - 0.319
     - 0.064
     - 0.100
     - 0.104
   * - B2, func (60 ps)
     - 0.183
     - 0.319
     - 0.044
     - 0.080
     - 0.084
   * - A2 and B2, shift
     - 20.488
     - 0.237
     -
     -
     -

No report of either set, setup, hold or limits, in either mode at any of the three corners, holds a violated path or pin. The router's timer reads A2's worst ``core_clk`` setup path, from ``u_tx0.flushed[0]`` to ``g_seq[1].u_tile.u_core.execute_value_1[31]``, at +0.183 ns, where the sign-off reads +0.229 ns on the same path (run ``record-a2``): 0.046 ns more pessimistic, as it was 0.107 ns on A's worst path, so the Liberty arcs err on the safe side. The path from ``A_DOUT[9]`` to ``u_tag.entry[9]`` reads +0.509 ns when the router's timer reads it alone on the views' slow SPEF, against +0.524 ns in the sign-off. The worst slew in the views is 0.730 ns at ``_058309_/B2`` (the sign-off reads 0.731 ns at the same pin), and the worst load 45 fF at ``g_seq[1].u_tile.u_imem.u_macro/A_DOUT[50]`` against 64 fF.

Not checked
-----------

The GDS is copied, not compared with the LEF. The Liberty files were read only by openroad. No Liberty is written for scan shift. The 18 port bits without arcs in the functional Liberty are ``scan_en`` and ``test_mode``, which the mode holds by case analysis, the eight ``scan_out``, which that case analysis holds at 0, and the bits of ``hburst``, ``hprot`` and ``htrans[0]``, which the block never reads. The router's timer leaves the bounds between the three clocks out of the Liberty models, since they are exceptions with ``-to``.

Views of the steppings with the frame ring mend
-----------------------------------------------

``make views-a2 views-b2 views-a3 views-b3`` built the four sets in the working tree, from the layouts of ``make b2 b3``, whose DEF sums equal those of run ``frame-rings``. openroad read every view back, and all 144 checks passed (36 for each stepping). No setup, hold or limits report of any corner or mode shows a violated path. The router's timer reads each stepping's worst ``core_clk`` setup path more pessimistically than the sign-off: 0.045 ns on A2 and 0.101 ns on A3.

.. list-table:: Worst setup slack by group, func mode, slow corner, and worst core_clk hold, fast corner (ns)
   :header-rows: 1

   * - Stepping
     - ``core_clk``
     - ``link_clk``
     - ``hclk``
     - asynchronous (recovery)
     - port to port bounds
     - ``core_clk`` hold
   * - A2
     - 0.264
     - 4.215
     - 3.161
     - 1.685
     - 3.804
     - 0.077
   * - B2
     - 0.268
     - 4.215
     - 3.161
     - 1.675
     - 3.805
     - 0.057
   * - A3
     - 0.111
     - 3.894
     - 3.110
     - 1.611
     - 3.949
     - 0.094
   * - B3
     - 0.111
     - 3.894
     - 3.110
     - 1.611
     - 3.949
     - 0.074

The views were not built again in the clone of run ``frame-rings``.
