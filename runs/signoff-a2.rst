Sign-off of A2
==============

A2 is release 1.1's A stepping: the swap DMA change (``eco/20-swap-overlap.patch``) carried into the routed A layout by the functional ECO (``flow/a2_eco.tcl``) and the last fix (``flow/a2_fix.tcl``), both run by ``make a2`` (`a2-trials <a2-trials.rst>`_). This record gives its whole sign-off in the clean ``make signoff`` of run ``clean-1.1`` (`signoff-1.1 <signoff-1.1.rst>`_), run ``clean-a2``, on the layout built there from commit ``c590f10``. It ended SIGNOFF PASS with 30 checks passed and its figures recorded in ``runs/signoff.csv`` (row ``masbaton_seq_a2``), and the project's checks passed on the layout (idle share 10.91%).

The layout differs from that of the first A2 sign-off, run ``signoff-a2-1`` (commit ``800fe1e``), by one repeater: the last fix now extracts its routed layout again and puts a repeater on every pin still over 0.73 ns, which on this layout was ``eco_a2_490/B`` at 0.76 ns, so that the B ECO finds nothing to mend. Setup, hold (to 1 ps), the clock figures and the swap rates of both runs are the same; the added cell brings 2,260 cells added against 2,259, 70,158 placed against 70,157, 24 um2 more cell area, 79 um more wire and 4 uW more power, and the worst slew at the slow corner falls from 0.76 to 0.73 ns.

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
  PASS  slack        42 of 42 items passed
  PASS  electrical   19 of 19 items passed
  PASS  clocks       22 of 22 items passed
  PASS  drc          3 of 3 items passed      (main rules)
  PASS  lvs          12 of 12 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        5 of 5 items passed      (ECO share 3.65%, contended rate 8.002, die area)
  SIGNOFF PASS masbaton_seq_a2: 30 passed; not applicable: rebuilt, levels, faults, record

``make equivalence-a2`` proved the routed A2 netlist equal to the patched RTL (the equivalence checker: EQUIVALENT, scan_en held at 0). ``make check-all-a2`` passed: all eight scan chains traced and shifted end to end with every one of the 9,866 flops, the new ones included; four-state reset; idle power; grid current density; hold buffers; reset domains.

The change by cells
-------------------

The sign-off counts 2,260 cells added and 230 removed against A's 68,112 placed cells, with no A cell resized or moved: an ECO share of 3.65% against the goal of 4%. Of the added cells, 619 are the plan's (116 of them scan flops), 20 are new clock leaves, and the rest are the repair's buffers, the repeaters at detours and the last fix's two clones, 35 repeaters and one port buffer. The A2 route is a full one: 30,280 nets differ from A's.

Timing and power against A and B
--------------------------------

A and B are the figures recorded in ``runs/signoff.csv`` for runs ``signoff-5`` and ``signoff-b1``.

.. list-table:: Whole sign-offs, A (run ``signoff-5``), B (``signoff-b1``) and A2 (``clean-a2``)
   :header-rows: 1

   * - Figure
     - A
     - B
     - A2
   * - Setup slack, func, slow corner (ns)
     - +0.381
     - +0.380
     - +0.003
   * - Setup slack, shift, slow corner (ns)
     - +0.855
     - +0.855
     - +0.293
   * - Hold slack, func, fast corner (ns)
     - +0.086
     - +0.066
     - +0.079
   * - Workload power (mW)
     - 92.16
     - 92.16
     - 94.03
   * - Static IR drop (%)
     - 0.08
     - 0.08
     - 0.09
   * - Standard-cell area (um2)
     - 1,146,006
     - 1,146,200
     - 1,179,676
   * - Placed cells
     - 68,112
     - 68,129
     - 70,158
   * - Registers
     - 9,750
     - 9,750
     - 9,866
   * - Wire length (um)
     - 5,485,517
     - 5,481,823
     - 6,122,611
   * - Worst slew, slow corner (ns)
     - 0.803
     - 0.702
     - 0.730
   * - Clock skew (ns)
     - 0.268
     - 0.268
     - 0.587
   * - Port skew (ns)
     - 0.139
     - 0.140
     - 0.283
   * - Worst clock-pin slew, typical corner (ps)
     - 52.2
     - 52.2
     - 139.3
   * - Swap rate, first window (M swaps/s)
     - 4.3755
     - 4.3755
     - 4.3755
   * - Swap rate, contended window (M swaps/s)
     - -
     - -
     - 8.002
   * - ECO share (%)
     - -
     - 0.02
     - 3.65

Setup slack is thin: +0.003 ns on the path from the tag table's output to ``u_tag.entry[9]``, an A path that the full route took round the tag table and that the last fix mended by cloning the table's output buffer. The clock skew and the clock-pin slew grew with the new leaves, within the limits. The router's timer, which writes the hand-off views, reads this path at -0.005 ns, 8 ps below the sign-off.

What went unchecked
-------------------

* The kit's extra DRC rules (over 10,000 cells) and its density rules were not run, as for release 1.0; the SRAM macros are black boxes to DRC and LVS.
* The activity for power comes from a run without cell delays, so glitch power is left out.
* The ``--release`` run of A2 has not been run: release 1.1 waits for B2, whose sign-off stands open (`signoff-b2 <signoff-b2.rst>`_).
* On the A2 of run ``signoff-a2-1`` the B ECO had found one slew miss (0.76 ns) and, repairing the whole layout to 0.70 ns, did not converge (14 slew misses and -0.053 ns setup after three rounds); the one added repeater of this A2 removes that miss (`a2-trials <a2-trials.rst>`_).

The A layout was rebuilt during this work: ``make signoff-a2`` of an earlier commit overrode the synthesis folder and design for its equivalence check, which rebuilt the first stages of A's flow from the patched netlist (fixed in commits ``90bb99d`` and ``457b76a``). ``make repair b-eco`` then rebuilt A and B from the floorplan with the released DEF sums (``347240560b...`` and ``71b8c1b5...``), and A2 started from that A.

Picture
-------

.. image:: ../doc/layout-a2.png

The routed A2 layout of run ``clean-a2``, drawn from the same layout built in the working tree with the layout scripts of commit ``ef767d4`` (the DEF sums agree), by ``make picture LAYOUT_FOR_PICTURE=build/a2/masbaton_seq.def LAYOUT_PICTURE=doc/layout-a2.png``.
