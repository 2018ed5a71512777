Sign-off of A2
==============

A2 is release 1.1's A stepping: the swap DMA change (``eco/20-swap-overlap.patch``) carried into the routed A layout by the functional ECO (``flow/a2_eco.tcl``) and the last fix (``flow/a2_fix.tcl``), both run by ``make a2`` (`a2-trials <a2-trials.rst>`_). This record gives its whole sign-off with ``--release`` in the clean ``make signoff`` of run ``release-1.1`` (`release-1.1 <release-1.1.rst>`_), run ``release-1.1-a2``, on the layout built there from commit ``e36862d``. It ended SIGNOFF PASS with nothing pending, and the project's checks passed on the layout (idle share 10.91%).

The layout differs from that of run ``clean-a2`` (commit ``c590f10``), the earlier A2 of release 1.1, in one step of the last fix: two chains of the change's buffers that took the tag table's outputs 9 and 10 round the table, five cells and about 3 mm of wire each, are taken out and their nets routed again in 276 and 270 um. That path, from ``A_DOUT[9]`` to ``u_tag.entry[9]``, held A2's setup at +0.003 ns and now has +0.524 ns; the worst setup path is now an A path of the tiles at +0.229 ns (`a2-trials <a2-trials.rst>`_, The tag-table path at its cause). Runs ``signoff-a2-1`` and ``clean-a2``, the earlier A2 sign-offs, are in the table of runs.

The failing test before
-----------------------

The workload's second, contended window reads 4.1165 M swaps/s on the release 1.0 RTL and fails against 4.375 (`contended-1.0 <contended-1.0.rst>`_). In this sign-off's bench, on the patched RTL, it reads 8.002 M swaps/s, and the first window 4.3755. The gate simulation of all twelve runs on the synthesized and final A2 netlists passed (24 of 24 items).

Checks
------

::

  PASS  equiv        6 of 6 items passed      (routed A2 netlist against the patched copy's synthesis)
  PASS  rtl          6 of 6 items passed      (against the patched RTL)
  PASS  frozen       7 of 7 items passed      (against the A layout: ports, clock tree, pins, pin order,
                                               outline, placement; 230 removed cells, 116 new flops and
                                               the new clock leaves as exceptions)
  PASS  slack        42 of 42 items passed    (setup +0.229 ns func, +0.289 ns shift; hold +0.061 ns)
  PASS  electrical   19 of 19 items passed    (worst slew 0.7307 ns at _058309_/B2, slow; limit 1.0)
  PASS  clocks       22 of 22 items passed
  PASS  drc          3 of 3 items passed      (main rules)
  PASS  lvs          12 of 12 items passed
  PASS  bench        17 of 17 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed      (27 of 30, 90%; control 19 of 20, 95%)
  PASS  goals        5 of 5 items passed      (ECO share 3.65%, contended rate 8.002, die area)
  PASS  record       23 of 23 items passed    (within 2% of runs/signoff.csv, row masbaton_seq_a2)
  SIGNOFF PASS masbaton_seq_a2: 31 passed; not applicable: rebuilt, levels, faults

The other 18 checks (lock, design, coverage, size, structure, crossings, placement, macros, grid, routing, antenna, power, ir, corners, parasitics, sdc, constrained, exceptions) passed too. The report gives ``"release": true``, and no check was left out.

``make equivalence-a2`` proved the routed A2 netlist equal to the patched RTL (the equivalence checker: EQUIVALENT, scan_en held at 0), and ``make eco-frozen-check`` found the sign-off's exception list equal to the plan's. ``make check-all-a2`` passed: all eight scan chains traced and shifted end to end with every one of the 9,866 flops, the new ones included; four-state reset; idle power; grid current density; hold buffers 1.95% of standard-cell area; reset domains.

The change by cells
-------------------

The sign-off counts 2,254 cells added and 230 removed against A's 68,112 placed cells, with no A cell resized or moved: an ECO share of 3.65% against the goal of 4%. Of the added cells, 619 are the plan's (116 of them scan flops), 20 are new clock leaves, and the rest are the repair's buffers, the repeaters at detours, and the last fix's 41 repeaters and one port buffer. The A2 route is a full one: the sign-off counts 30,276 nets routed differently from A's.

Timing and power against A and B
--------------------------------

.. list-table:: Whole sign-offs with ``--release``, A (run ``release-1.1-a``), B (``release-1.1-b``) and A2 (``release-1.1-a2``), with the earlier A2 (``clean-a2``)
   :header-rows: 1

   * - Figure
     - A
     - B
     - A2
     - earlier A2
   * - Setup slack, func, slow corner (ns)
     - +0.381
     - +0.380
     - +0.229
     - +0.003
   * - Setup slack, shift, slow corner (ns)
     - +0.855
     - +0.855
     - +0.289
     - +0.293
   * - Hold slack, fast corner (ns)
     - +0.086
     - +0.066 (60 ps)
     - +0.061
     - +0.079
   * - Workload power (mW)
     - 92.16
     - 92.16
     - 94.04
     - 94.03
   * - Static IR drop (%)
     - 0.08
     - 0.08
     - 0.09
     - 0.09
   * - Standard-cell area (um2)
     - 1,146,006
     - 1,146,200
     - 1,179,378
     - 1,179,676
   * - Placed cells
     - 68,112
     - 68,129
     - 70,152
     - 70,158
   * - Registers
     - 9,750
     - 9,750
     - 9,866
     - 9,866
   * - Wire length (um)
     - 5,485,517
     - 5,481,823
     - 6,118,059
     - 6,122,611
   * - Worst slew, slow corner (ns)
     - 0.803
     - 0.702
     - 0.731
     - 0.730
   * - Clock skew, port skew (ns)
     - 0.268, 0.139
     - 0.268, 0.140
     - 0.607, 0.298
     - 0.587, 0.283
   * - Swap rate, first and contended window (M swaps/s)
     - 4.3755, -
     - 4.3755, -
     - 4.3755, 8.002
     - 4.3755, 8.002
   * - Mutants caught, all and control (%)
     - 86.7, 95
     - the same bench
     - 90, 95
     - 86.7, 95
   * - ECO share (%)
     - -
     - 0.025
     - 3.65
     - 3.65

The clock skew and the clock-pin slew grew with the change's new clock leaves, within their limits (clock-pin slew 139.3 ps at the typical corner against 150 ps). Against the earlier A2, which has the same clock tree, clock skew reads 20 ps more and the ``core_clk`` port skew 15 ps more (0.298 ns against the limit of 0.5 ns, at ``u_dma.front_reads[0][2]``, a register of the change); the cause was not traced.

What went unchecked
-------------------

* The kit's extra DRC rules (over 10,000 cells) and its density rules were not run, as for release 1.0; the SRAM macros are black boxes to DRC and LVS.
* The activity for power comes from a run without cell delays, so glitch power is left out.
* The store banks' grant bound is checked in the top-level bench among the tiles only (`store-arbiter-mutant <store-arbiter-mutant.rst>`_).

Picture
-------

.. image:: ../doc/layout-a2.png

The routed A2 layout of run ``release-1.1-a2``, drawn from the same layout (the DEF sums agree) built in the working tree, by ``make picture LAYOUT_FOR_PICTURE=build/a2/masbaton_seq.def LAYOUT_PICTURE=doc/layout-a2.png``.
