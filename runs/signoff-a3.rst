Sign-off of A3 and B3
=====================

A3 is release 2.0's A stepping: the release 2.0 sources (the release 1.1 sources with ``eco/40-fetch-hold.patch`` and ``eco/50-register-gates.patch``) synthesized anew and taken through the whole flow with A3's own floorplan bounds, clock trees and repair settings (``make a3``). B3 is the B stepping's ECO script, unchanged, on the routed A3 (``make b3``). Both were built in a clean clone of commit ``b6c4316`` at 8 layout threads, and signed off there with ``make -k -j2 signoff-a3 signoff-b3 SIGNOFF_ARGS=--record`` (runs ``a3-route-7`` and ``b3-route-7``). That commit's build inputs are those of the commits after it up to this record's.

Checks
------

::

  PASS  equiv        6 of 6 items passed      (routed A3 netlist against the release 2.0 synthesis)
  PASS  rtl          6 of 6 items passed      (against the release 2.0 RTL)
  PASS  slack        42 of 42 items passed    (setup +0.234 ns func, +0.502 ns shift; hold +0.054 ns)
  PASS  electrical   19 of 19 items passed    (worst slew 0.7922 ns at load_slew24280/A, slow; limit 1.0)
  PASS  power        5 of 5 items passed      (66.94 mW at the typical corner in the workload window)
  PASS  clocks       22 of 22 items passed
  PASS  drc          3 of 3 items passed      (main rules)
  PASS  lvs          12 of 12 items passed
  PASS  bench        17 of 17 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  coverage     3 of 3 items passed      (lines 99.8%, branches 97.5%)
  PASS  mutants      2 of 2 items passed      (26 of 30, 86.7%; control 20 of 20, 100%)
  PASS  goals        5 of 5 items passed      (power 66.94 mW against at most 80; die area)
  SIGNOFF PASS masbaton_seq_a3: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

  PASS  frozen       7 of 7 items passed      (against A3: ports, logic, clock tree, pins, pin order,
                                               outline, placement)
  PASS  slack        42 of 42 items passed    (setup +0.234 ns; hold +0.033 ns at 60 ps)
  PASS  goals        6 of 6 items passed      (ECO share 0.015%, 11 cells added; power 66.94 mW)
  SIGNOFF PASS masbaton_seq_b3: 30 passed; not applicable: rebuilt, levels, faults, record

The other checks of each run (lock, design, size, structure, crossings, placement, macros, grid, routing, antenna, ir, corners, parasitics, sdc, constrained, exceptions) passed too. The record check had no earlier row of A3 or B3 to compare with, and ``--record`` wrote their rows into ``runs/signoff.csv``. These were ``--record`` runs, not ``--release`` runs: release 2.0 is declared only from one clean ``make signoff`` of all six steppings, which was not run.

B3 is not A3's layout: the B ECO added 11 cells (0.015% of A3's 71,606) for slew or hold at the B limits, so the sign-off's frozen check judged B3 against A3 and passed, and the ECO-share goal had its figures. Design review R29 had expected B3 to equal A3, and the byte comparison (``make check-b3-same``) stands in only in that case.

Power
-----

.. list-table:: Workload power at the typical corner (mW), the sign-off's figures
   :header-rows: 1

   * - Kind
     - A2 (run ``release-1.1-a2``)
     - A3 (run ``a3-route-7``)
   * - clock tree
     - 17.70
     - 16.83
   * - sequential cells
     - 35.61
     - 19.01
   * - combinational cells
     - 10.30
     - 9.11
   * - SRAMs
     - 30.43
     - 22.00
   * - total
     - 94.04
     - 66.94, 28.8% less; goal at most 80

The fetch rule cut the SRAMs by 8.43 mW, near the breakdown's estimate of 8.99 mW for the instruction memories. The register gates cut the sequential cells by 16.60 mW, against an estimate of 17.51 mW. The clock tree fell by 0.87 mW only. It has no delay cells now, but it holds 159 gates (82 in A2) and 1,446 buffers (417), among them the trunks' strong buffers and the balancing buffers.

Clock tree
----------

The project's clock report (``flow/clock_report_a3.sh`` on the routed DEF with the sign-off's SPEF and workload activity):

.. list-table:: Clock trees of A2 and A3, slow corner, extracted wires
   :header-rows: 1

   * - Figure
     - A2 (run ``release-1.1-a2``)
     - A3 (run ``a3-route-7``)
   * - ``core_clk`` insertion, least, mean, most (ns)
     - 2.637, 2.887, 3.274
     - 2.000, 2.139, 2.299
   * - skew among the registers of ``core_clk``, ``link_clk``, ``hclk`` (ns)
     - 0.637, 0.233, 0.067
     - 0.299, 0.152, 0.066
   * - ``link_clk``, ``hclk`` insertion, most (ns)
     - see `a3-clock-tree <a3-clock-tree.rst>`_
     - 1.461, 0.868
   * - SRAM lead over the flops behind the same gate (ns)
     - 0.246 to 0.449
     - 0.184 to 0.354
   * - tree cells: buffers, inverters, gates, delay cells
     - 417, 1,863, 82, 99
     - 1,446, 1,482, 159, 0
   * - worst register clock-pin slew, typical corner
     - 139.3 ps
     - 126.7 ps (limit 150 ps)
   * - clock-tree power, workload, typical corner
     - 17.7 mW
     - 16.83 mW

The ``core_clk`` insertion misses its aim of at most 2.0 ns by 0.30 ns at the latest pin, the clock pin of ``u_host.u_port_reset.stage1`` (`a3-trials <a3-trials.rst>`_ gives the cause). The SRAM leads lie in a window of 0.18 to 0.36 ns, the second receive buffer's port A at the low end.

Fetch timing
------------

.. list-table:: Setup slack at each instruction memory's ``A_MEN``, slow corner, the sign-off's timer (ns)
   :header-rows: 1

   * - Tile
     - A2 (run ``release-1.1-a2``)
     - A3 (run ``a3-route-7``)
   * - 0
     - +3.818
     - +3.607
   * - 1
     - +4.069
     - +3.336
   * - 2
     - +4.028
     - +4.220

In both releases the worst path to ``A_MEN`` starts at the tile's ``access_state`` register, the AHB access's state, and not at a register of the fetch decision. The worst hold path to ``A_MEN`` in A3 starts at ``held_word_valid``, with 0.63 ns to spare.

Project checks
--------------

``make check-all-a3`` and ``check-all-b3`` ran after the sign-offs, on the same layouts. The scan shift (19 checks, eight chains end to end), the reset check (26), the hold-buffer share (1.31% of cell area, 1,753 hold cells) and the reset domains (7) passed. Two failed on both steppings::

  FAIL idle share: 19.95% of full load (limit 15%)
  PASS idle power: 7.076 mW in standard cells (sequential 3.404, combinational 0.030, clock 3.638, ...)
  PASS full-load power: 35.461 mW in standard cells (sequential 18.252, combinational 4.161, clock 13.045, ...)
  FAIL VDD Via1: worst 26.9 uA of 14.4 uA allowed (186.5%) at (1442.68, 1425.06), ... 6.7% if read per cut
  FAIL VSS Via1: worst 24.7 uA of 14.4 uA allowed (170.7%) at (1017.68, 1262.52), ... 6.2% if read per cut

The idle share was 10.91% in A2, with 5.684 mW idle against 52.085 mW at full load. The register gates took 16.8 mW of sequential power out of full load, as planned, but the idle clock power rose from 2.151 to 3.638 mW. An estimate of A3's idle power by cell, on placement parasitics and the idle activity, puts about 3.9 mW in the trunks and leaf trees of the ungated groups and 0.54 mW in the balancing buffers: each unit's ungated group (its synchronizers, the gates' enable registers, the tiles' cycle counters) has a trunk of strong buffers of its own from the pin and is balanced up to the latest group, where A2 had one tree shared by gated and ungated loads up to the unit gates beside the units. The design review had bounded the share at 15% as long as full-load power fell by no more than 13.6 mW beyond what the trunk saves; here it fell by 16.6 mW and the trunk grew.

The via stacks that fail join the Metal5 straps to the Metal1 rails beside the ``core_clk`` pin, where the unit gates, the group roots and the trunks' first buffers stand together, and at the west gap of the instruction row, which the trunks cross. Read per cut, as the sign-off's IR analysis counts vias, they carry 6.7% and 6.2% of the limit; the project reads the technology LEF's via current density per um2 of cut (`grid-cuts <grid-cuts.rst>`_), and by that reading they fail. Both misses stand in ``signoff/pending`` (rows ``check-power-a3`` and ``check-em-a3``).

``make equivalence-a3`` proved the routed A3 netlist equal to the release 2.0 RTL, and ``make equivalence-b3`` the B3 netlist equal to A3's, register by register (the equivalence checker: EQUIVALENT in both).

``make views-a3 views-b3`` then built the hand-off views of both steppings in the same clone (GDS, LEF, netlist, SPEF and Liberty at three corners, SDC by mode). openroad read every view back, and all 72 checks passed (36 for each stepping); no setup, hold or limits report of the views holds a violated path. The views' own timer reads A3's worst hold at the fast corner at +0.063 ns on ``core_clk``, and its worst setup at the slow corner at +0.165 ns.
