A2 trials
=========

A2 is the functional ECO that carries the swap DMA change (``eco/20-swap-overlap.patch``) into the routed A database: ``make eco-plan`` works out the netlist changes, ``make eco-equivalence`` proves the planned netlist equal to the patched RTL, and ``flow/a2_eco.tcl`` places, repairs and routes them on a copy of the repaired A layout (``make a2``). This record gives the trials that have been run so far. None of them gave a layout that meets the A limits. The best was signed off once as a trial (run ``a2-trial-1``, below), and B2 has not been built on it yet.

Plan size
---------

The ECO share goal of the A2 sign-off counts cells added, removed, resized and moved against A's 68,112 placed cells, at most 4%. The plan's own share came down in four steps. Each row is the plan of the patched RTL of its time, on the A layout of run ``signoff-5``.

.. list-table:: Plans
   :header-rows: 1

   * - Plan
     - Cells added
     - Cells removed
     - Share of A
   * - cones rebuilt from the new netlist, nets reused by signature
     - 1,957
     - 1,917
     - 5.7%
   * - with rectification at one net
     - 1,463
     - 1,314
     - 4.1%
   * - RTL keeps the released DMA's register names where their role stays (``current_valid``, ``current_request``, ``writing``, ``reading``, ``read_count``, ``write_count``, ``port_write``, and ``current_tile`` for the tile of the save path)
     - 1,513
     - 1,224
     - 4.0%
   * - with rectification of an enable and its complement together, which the register banks' per-bit muxes need (``load_data``, the crossbar's DMA buffers)
     - 696
     - 311
     - 1.5%
   * - the RTL whose front swap moves back a cycle after its last read
     - 616
     - 217
     - 1.2%
   * - the current RTL, which also decides its store reads a cycle ahead
     - 619
     - 230
     - 1.2%

The current plan adds 116 registers, all scan flops on their unit's gated clock, and makes 127 scan-chain edits. ``make eco-equivalence`` proved its netlist equal to the patched RTL (``Verdict: EQUIVALENT``, scan_en held at 0), and ``make eco-plan`` gives it again byte for byte.

Layout
------

.. list-table:: Layout trials, slow-corner setup slack and slew misses after the last repair round
   :header-rows: 1

   * - Trial
     - Routing
     - DRC
     - Setup slack
     - Slew misses
   * - plan of 1,957 cells
     - incremental, touched nets only
     - 6,933 (stopped)
     - not reached
     -
   * - plan of 1,463 cells
     - every signal net again
     - 0
     - -0.865 ns
     - 192
   * - empty plan, as a control
     - every signal net again
     - 0
     - +0.445 ns
     - 104
   * - plan of 696 cells
     - incremental, touched nets only
     - 2,400 to 3,400, not converging
     - not reached
     -
   * - plan of 696 cells
     - every net again, repaired on the global routes, then incremental
     - 0
     - -1.158 ns
     - 41
   * - plan of 616 cells
     - every net again, repaired on the global routes, then incremental
     - 0 after the first route
     - -0.855 ns after the first route
     - 69
   * - plan of 619 cells (current RTL)
     - every net again, repaired on the global routes, then two incremental rounds
     - 0
     - -0.146 ns
     - 20

Incremental routing of the changed nets leaves the global routes over capacity at one spot, up to 569% of the tracks near (1152, 605) um, in the channel west of the tag table where the A routes already fill the tracks and the DMA's logic sits. The detailed router then does not converge there. Routing every signal net again clears the DRC, but the control run with an empty plan shows that it routes the unchanged A placement worse than the A flow did (104 slew misses where A has none), so part of the remaining misses is the reroute's and not the change's.

The worst setup paths of the two trials before the current RTL run through the change's new decision logic into wide register banks: first from ``hold_valid`` through the read decision and the promotion into the front swap's registers (-1.158 ns), which the final RTL removes by moving the front swap back a cycle later, and then from ``current_valid`` through the read owner's compare and the DMA's request valid into the crossbar's DMA buffer (-0.855 ns). On both, A cells that kept their size drive nets to which the change added far loads (``rebuffer18251``, an inverter of size 1, adds 0.6 ns), because the ECO's repair may not resize A cells.

Sign-off of the best trial
--------------------------

Run ``a2-trial-1`` is the whole A2 sign-off (``signoff run signoff/masbaton_seq_a2.toml -j 6``) of the layout of the current plan, with the A2 frozen table of commit ``9894fba``. The logic checks pass: ``equiv`` proves the routed A2 netlist equal to the patched copy's synthesis, ``rtl`` to the patched RTL, and ``frozen`` keeps ports, pins, pin order, outline, placement and clock tree against the A layout with the 230 removed cells and 116 new flops as its exceptions. So do the bench, the gate simulation of all twelve runs, coverage, mutants, crossings, structure, placement, grid, antenna, routing, power, IR drop, DRC, LVS and the goals: the ECO share is 3.18% (1,935 cells added, counting the repair's, and 230 removed, against 68,112), the contended swap rate 8.002 M swaps/s, and the die area unchanged. The workload draws 94.10 mW with a static drop of 0.12%, against 92.16 mW and 0.08% in release 1.0. The run ends SIGNOFF FAIL with 27 checks passed. The record check has no row for A2 yet, and three checks fail:

::

  FAIL  electrical   13 of 19 items passed
        fail slew/func/slow_1p08V_125C: 20 pins over; worst load_slew31125/A 1.79 ns (at most 1)
  FAIL  slack        41 of 42 items passed
        fail setup/func/slow_1p08V_125C: -0.063449 ns (at least 0), u_dma.current_tile[1]$_DFFE_PP0P_/Q to
        u_dma.save_low[29]$_DFFE_PP0P_/D; 3 of 21153 endpoints miss, by 0.1663 ns in all
  FAIL  clocks       19 of 22 items passed
        fail port_skew/func/slow_1p08V_125C/core_clk: 0.70456 ns (at most 0.5), u_dma.front_reads[0][2]$_DFF_PP0_/CLK
        fail slew/func/typ_1p20V_25C: 697.62 ps (at most 150), u_dma.front_reads[0][0]$_DFF_PP0_/CLK; 72 of 9866 pins over

The slew misses sit on the repair's buffers of A nets that the full reroute detoured, and the setup miss runs through the released save path (``current_tile`` to ``save_low``) over two of them. The clock misses are the new flops: each was moved to the nearest clock leaf of its unit with room under the fanout limit of 8, and some of those leaves are far from the flop, so their clock pins see 0.7 ns of slew at the typical corner.

B2 on this layout stopped twice in the B ECO's legalization. The first time the fill that the script puts back overlapped 32 A2 cells that the repair had shifted; ``flow/b_eco.tcl`` now puts such cells back (commit ``85feb51``). The second time, in the B ECO's second round, two of its long-wire repeaters overlapped A2 buffers after that put-back (DPL-0033).

Next steps
----------

* Give the new flops clock leaves of their own: clone a leaf buffer of the unit's tree beside each group of up to eight new flops, listed as clock-tree exceptions, in place of hanging them on distant leaves.
* Run more repair rounds on the extracted wires, or mend the last slew pins and the three setup ends by a scripted ECO on the routed A2 database, as the release 1.0 repair did.
* Keep the change's cells out of the channel west of the tag table, so that incremental routing converges and the A routes stay.
* Make the B ECO's legalization of its own repeaters tolerate the start cells that it puts back, then build B2, run both whole sign-offs, the clean ``make signoff`` of all four layouts, and the release runs.

Not run
-------

No B2 layout and no B2 sign-off, no ``make equivalence-a2`` beside the sign-off's own ``equiv`` and ``rtl``, and none of the project's checks (scan shift, four-state reset, idle power, grid current density, hold-buffer share, reset domains) on an A2 or B2 layout.
