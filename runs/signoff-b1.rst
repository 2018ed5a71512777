First whole sign-off of the B stepping
======================================

The B stepping is the A layout of run ``signoff-5`` under 60 ps of hold uncertainty on every clock in both modes and a 0.75 ns transition limit, with setup uncertainty and every port budget unchanged. ``make b-eco`` copies the repaired A database into the flow variant ``b_eco`` and runs ``flow/b_eco.tcl`` on it. The A build is never written. The layout was built in the clean checkout of run ``signoff-5`` (commit ``a50e9b9``), and the whole sign-off of ``signoff/masbaton_seq_b.toml`` ran on it with ``--record``.

Misses before the ECO
---------------------

The ECO first times the A layout under the B constraints, on an extraction that takes the technology LEF's 20 ohm per via as the sign-off does. The platform's RC settings give 2 ohm. On an earlier A layout an extraction with them found no slew miss where the sign-off found two (0.79 and 0.78 ns); with the LEF's values it found both (at 0.76 and 0.77 ns), and its worst setup and hold slack came within 10 ps of the sign-off's.

.. list-table:: A layout under the B constraints, before the ECO (``6_0_b_a_misses.rpt``)
   :header-rows: 1

   * - Class
     - Slew over 0.75 ns
     - Hold under 0 ns
   * - SRAM inputs
     - 0
     - 0
   * - port registers
     - 0
     - 0
   * - scan paths
     - 0
     - 0
   * - long nets
     - 4 (0.75 to 0.80 ns, slow corner)
     - 0
   * - other logic
     - 0
     - 0

::

  slew slow  long_net    _058683_/B1        0.800 ns over 0.750
  slew slow  long_net    output5880/A       0.790 ns over 0.750
  slew slow  long_net    rebuffer19369/X    0.790 ns over 0.750
  slew slow  long_net    remap24915/B       0.750 ns over 0.750
  b_eco: a, fast corner, worst min slack 0.065 ns

The sign-off itself, run on the A layout under the B configuration (``--only electrical,slack -D layout=repaired``, run b-before), found the same four pins and no timing miss:

::

  FAIL  electrical   17 of 19 items passed
          fail slew/func/slow_1p08V_125C: 4 pins over; worst _058683_/B1 0.8031 ns (at most 0.75), output5880/A 0.7864 ns (at most 0.75)
          fail slew/shift/slow_1p08V_125C: 4 pins over; worst _058683_/B1 0.8031 ns (at most 0.75), output5880/A 0.7864 ns (at most 0.75)
  PASS  slack        42 of 42 items passed

No end misses hold at 60 ps. The A flow repairs hold 0.1 ns beyond its own 40 ps on estimated wires and again by 0.05 ns on extracted ones, and the worst end keeps +0.065 ns under B. The four slew misses are long nets. The A repair aims under 0.75 ns as well, but it extracts with the platform's via resistance and held the cells on paths near their hold margin at their size, and it left two pins over 0.75 ns by its own reading.

The ECO
-------

One round mended all four. Repair buffered 16 nets and put one repeater halfway along the routed wire into ``remap24915/B``, which repair does not cut for length. Every A cell was held at its size and place, only the new cells were placed, the A fill was kept wherever no new cell overlapped it, and the 33 touched nets were routed again with no antenna violation.

.. list-table:: Changes by kind
   :header-rows: 1

   * - Kind
     - Cells
   * - ``sg13g2_buf_1``
     - 3
   * - ``sg13g2_buf_2``
     - 9
   * - ``sg13g2_buf_4``, one of them the repeater
     - 3
   * - ``sg13g2_buf_8``
     - 2
   * - A cells resized, moved or removed
     - 0
   * - delay cells for hold
     - 0

The sign-off's frozen check agrees: 17 cells added, none removed, resized or moved, 69 nets rerouted, and no change to ports, logic, clock tree, pins, pin order, outline or placement. The ECO share is 0.025% of the A layout's 68,112 cells, against 4%. ``make equivalence-b`` proves the B netlist equal to the A netlist register by register in every mode.

Sign-off
--------

::

  PASS  frozen       7 of 7 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        42 of 42 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          12 of 12 items passed
  PASS  goals        4 of 4 items passed
  SIGNOFF PASS masbaton_seq_b: 30 passed; not applicable: rebuilt, levels, faults, record
  figures: ... cell_area_um2=1.1462e+06 power_mw=92.161 setup_slack_ns=0.38018 hold_slack_ns=0.065993
           eco_changed_cells_pct=0.024959

.. list-table:: A and B, runs signoff-5 and signoff-b1
   :header-rows: 1

   * - Figure
     - A (signoff-5), A limits
     - B (signoff-b1), B limits
   * - setup slack, slow (func), shift
     - +0.381 ns, +0.855 ns
     - +0.380 ns, +0.855 ns
   * - hold slack, fast (func)
     - +0.086 ns at 40 ps
     - +0.066 ns at 60 ps
   * - worst slew, slow
     - 0.803 ns (limit 1.0)
     - 0.702 ns (limit 0.75)
   * - clock latency, skew, port skew
     - 2.586 ns, 0.268 ns, 0.139 ns
     - 2.586 ns, 0.268 ns, 0.140 ns
   * - power (workload, typical)
     - 92.16 mW
     - 92.16 mW
   * - static IR drop, VDD and VSS
     - 0.85 mV, 0.96 mV
     - 0.86 mV, 0.95 mV
   * - placed cells, cell area
     - 68,112, 1,146,006 um2
     - 68,129, 1,146,200 um2
   * - swap rate, die area
     - 4.3755 M swaps/s, 4,237,868.68 um2
     - 4.3755 M swaps/s, 4,237,868.68 um2

The placed cell count rises by 17, the ECO's buffers.

Project checks on the B layout
------------------------------

``make check-all-b`` ran every project check on the B layout: the scan shift through all eight chains, the four-state reset, the idle power share, the grid current density from the B sign-off's current files, the hold-buffer share, and the reset domains of the B netlist. Their results are in the table of the README.

Unchecked
---------

As for A: the kit's extra DRC rules are off above 10,000 cells, glitch power is not counted, the SRAMs are black boxes to LVS and DRC, and the reset crossings are taken as listed. The ECO judged hold and slew on one extraction per round, with the capacitance scaled by 1.12 and 0.88 for the slow and fast corners as the sign-off does.
