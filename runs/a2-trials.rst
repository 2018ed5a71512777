A2 trials
=========

A2 is the functional ECO that carries the swap DMA change (``eco/20-swap-overlap.patch``) into the routed A database: ``make eco-plan`` works out the netlist changes, ``make eco-equivalence`` proves the planned netlist equal to the patched RTL, and ``flow/a2_eco.tcl`` places, repairs and routes them on a copy of the repaired A layout (``make a2``). This record gives the trials that have been run so far. None of them gave a layout that meets the A limits, so A2 and B2 have had no whole sign-off yet.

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

Next steps
----------

* The current RTL registers the DMA's read eligibility a cycle ahead, which brought the worst setup slack from -0.855 to -0.146 ns. Its layout has 0 DRC violations, hold +0.047 ns at the fast corner and 20 pins over the 1.0 ns slew limit after two repair rounds.
* Let the ECO's repair resize an A cell whose net gained loads, counted in the ECO share, and keep the repair's other limits.
* Keep the change's new cells out of the channel west of the tag table, and route incrementally, so that the A routes stay.
* Then build B2 on A2, run both whole sign-offs, and a clean ``make signoff`` of all four layouts.

Not run
-------

No whole sign-off of A2 or B2, no B2 layout, no netlist equivalence of a routed A2, and none of the project's checks on an A2 or B2 layout.
