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

Why the routes detour
---------------------

The slew misses of run ``a2-trial-1`` sit on nets whose routes are up to ten times their span: a two-pin net 24 x 166 um across was routed over 2,204 um. All of them cross the row of the store banks and the tag table (y 529.2 to 648.0 um), which the tracks can only cross in the channels between the macros, since the macros block Metal2 to Metal4 and Metal5 runs east to west. In the A layout the channel west of the tag table (x 1,164.2 to 1,244.2 um) already carries 17,936 um of Metal2 and 18,666 um of Metal4 over its 119 um height, about nine in ten of its vertical tracks, and the channel east of it as much. The swap DMA lies on both sides of that row (of its registers between x 900 and 1,900 um, 268 are south of the row and 91 north of it), so the change adds nets that cross it. A net that does not fit through a channel goes round a bank, some 800 um each way. Three further findings shaped the script:

* Legalization filled the channel west of the tag table with the change's cells (452 cells in it, against 58 in A), since the A placement had left it empty. The plan places a new cell at the centroid of the cells around it, which for the DMA often falls on the macros, and legalization then put 411 new cells north of the row and 406 south of it.
* The new flops hung on leaves of their unit's tree up to 500 um away, which gave their clock pins 0.7 ns of slew.
* Repair buffers a net along its straight tree, so that the two halves of a detoured net detour again.

Trials of this session
----------------------

Each trial ran ``flow/a2_eco.tcl`` as it stood on a copy of the repaired A layout (flow variants ``a2_t1`` to ``a2_t9``, 7 threads; the last one gave the same figures as ``make a2`` at 8 threads, round by round). Slack is the worst setup slack at the slow corner under the flow's constraints, and slew misses count pins over 1.0 ns, after the routed repair round named.

.. list-table:: Trials with new clock leaves for the new flops
   :header-rows: 1

   * - Trial
     - Placement of the new cells
     - Routing
     - Result
   * - ``a2_t1``
     - plan's place; channels between macros blocked
     - changed nets only
     - global routing left 542% of what detailed routing can fill at (1,656.0, 532.8) um, the mouth of the channel east of the tag table; detailed routing at 274 violations after 32 passes (25 minutes); stopped
   * - ``a2_t2``
     - as ``a2_t1``
     - every net, then changed nets per round
     - after the first route -1.240 ns and 106 slew misses; the first round's route stayed at 40 to 50 violations; stopped
   * - ``a2_t3``
     - median of each new cell's connections; channels blocked
     - changed nets only
     - 580% at the same mouth; detailed routing at about 1,600 violations after 16 passes; stopped
   * - ``a2_t4``
     - as ``a2_t3``
     - as ``a2_t3``, with the A flow's layer adjustments read again before the incremental route
     - the same figures as ``a2_t3``, pass by pass: the adjustments were already in force; stopped
   * - ``a2_t5``
     - as ``a2_t3``
     - every net, then changed nets per round
     - after the first route -0.104 ns, 86 slew misses; the first round's route stayed at 14 to 67 violations for 30 minutes; stopped
   * - ``a2_t6``
     - as ``a2_t3``, and repeaters at the far end of detours
     - as ``a2_t5``
     - 127 repeaters; the same stall; stopped
   * - ``a2_t7``
     - as ``a2_t6``
     - every net again in every round
     - round 2: -0.876 ns on the reset's recovery path, whose A buffers the new route took round a macro; stopped
   * - ``a2_t8``
     - median, channels open, repeaters at detours
     - every net again in every round
     - -0.007, -0.035, -0.074, -0.812 ns and 69, 44, 17, 27 slew misses after rounds 1 to 4: no convergence; stopped
   * - ``a2_t9``
     - median, channels open, repeaters at detours
     - every net once, then changed nets per round
     - -0.007, -0.689, -0.009, -0.013 ns and 69, 34, 3, 1 slew misses after rounds 1 to 4, 0 DRC violations after each route; ``make a2`` at 8 threads gave the same figures round by round, so the trial was stopped and the build went on (below)

The A2 layout
-------------

``make a2`` builds A2 in two stages from a copy of the repaired A layout: ``flow/a2_eco.tcl`` (flow variant ``a2_eco``) carries out the plan and routes it, and ``flow/a2_fix.tcl`` (variant ``a2``) mends the setup paths that the ECO's rounds leave short. The ECO stage now does what the trials above found:

* each new cell starts at the median of its nets' other pins, three passes over, before legalization;
* a new flop stays on its planned clock leaf only while that leaf keeps to eight sinks and lies within 60 um; the others get 20 new leaves, inverters like their siblings, each beside a group of up to eight new flops and on the nearest branch of the same gated tree with room (``eco_a2_clock_leaf_*``, listed as clock-tree exceptions in the frozen table);
* every signal net is routed once, with repair on the global routes first, and then up to five repair rounds on the extracted wires, each of which puts a repeater at the far end of every detoured route that misses 0.75 ns before the usual repair, and routes only the nets of the cells that it changed.

.. list-table:: The ECO stage of ``make a2``, worst setup slack at the slow corner under the flow's constraints and pins over 1.0 ns, after each route
   :header-rows: 1

   * - Stage
     - Setup slack (ns)
     - Slew misses
     - Repeaters at detours
     - Nets routed again
     - DRC violations
   * - first route
     - -0.007
     - 69
     -
     - every net
     - 0
   * - round 1
     - -0.689
     - 34
     - 93
     - 1,032 pins' nets
     - 0
   * - round 2
     - -0.009
     - 3
     - 45
     - 674
     - 0
   * - round 3
     - -0.013
     - 1
     - 16
     - 124
     - 0
   * - round 4
     - -0.026
     - 0
     - 7
     - 69
     - 0
   * - round 5, then fill
     - -0.027
     - 0
     - 1
     - 14
     - 0

The incremental routes of the rounds took 10 to 20 minutes each in the crowded channel mouths; the whole stage took 62 minutes at 8 threads. Its layout passed every check of the A2 sign-off but slack (run ``a2-trial-2``, ``signoff run signoff/masbaton_seq_a2.toml -j 6`` on the layout of commit ``5516a07``): SIGNOFF FAIL with 29 passed, setup -0.016 ns on one end, ``u_tag.u_table.u_macro/A_DOUT[9]`` to ``u_tag.entry[9]``, an A path whose net the first route took round the tag table. Electrical, clocks (the new leaves) and frozen passed, and so did the project's checks on that layout (``make check-all-a2``: scan shift of all 9,866 flops, four-state reset, idle power, grid current density, hold buffers 1.95% of cell area, reset domains). ``make equivalence-a2`` proved its netlist equal to the patched RTL. ECO share 3.60%, power 94.02 mW.

The last fix stage works on that path. The ECO's repair may not resize A cells, and here the weak stages are A cells: the table's output buffer ``max_cap26411`` (size 1) and, on the next bit, ``max_cap26412``. A step either sizes up a cell on the worst path where the larger cell fits at its own origin (an A cell only into free sites, a cell of the change also over other cells of the change, which legalization moves), or gives the path's next pin to a clone of the cell on free sites beside it; the step that gains most on the timer's estimate is taken, until the path has 50 ps or no step gains. Sizing up ``remap25574`` or the change's ``rebuffer31227`` by itself lost slack; a repair_timing pass with sizing, pin swaps and cloning, with A cells sized back where they did not fit, left the path 0.05 ns worse, and was dropped. The stage then puts one repeater on free sites for the loads of every net over 0.72 ns, so that B2 starts under its own limit of 0.75 ns.

On the layout of the five rounds the last fix stage took these steps in its first trial (flow variant ``a2_diag``):

* ``max_cap26411`` cloned as ``eco_a2_clone_0`` (``sg13g2_buf_8``) for ``rebuffer31227/A``, ``max_cap26412`` cloned as ``eco_a2_clone_1`` (``sg13g2_buf_16``) for ``rebuffer31001/A``, and ``rebuffer31227`` sized from ``sg13g2_inv_2`` to ``sg13g2_inv_8``; the timer's estimate then gave the path to ``u_tag.entry[9]`` 0.038 ns, and no further step gained;
* 34 repeaters (``eco_a2_slew*``) for the loads of nets over 0.72 ns;
* 39 cells changed and 76 nets routed again, with 0 DRC and 0 antenna violations.

It ended at -0.006 ns setup (slow corner) and +0.055 ns hold (fast corner) under the flow's constraints, with no pin over 1.0 ns. The sign-off's timer, run on it for parasitics, slack and electrical alone, read +0.0015 ns setup and no electrical miss under the A2 configuration, and under the B2 configuration one pin over 0.75 ns: the output port ``cpl_data[10]`` at 0.7525 ns, driven by a delay cell of A (``rebuffer10435``) over 614 um of wire, which the B ECO's own extraction put under 0.75 ns, so that B2 would have kept it. The stage therefore also gives every output port over 0.68 ns a buffer of its own. Its first form put the buffer beside the pin and moved the port to a new net: the sign-off's equivalence check then failed (``cpl_data[10]`` differs, and a loop through it), because the old net kept the port's name in the netlist, and the driver's wire to the buffer was 0.77 ns. The stage now keeps the port's net on the port and moves the driver to the new net, with the buffer halfway between driver and pin.

Later rounds of the last fix, and B2
------------------------------------

On the A2 layout of run ``signoff-a2-1`` the B ECO found one pin over its limit of 0.75 ns, ``eco_a2_490/B`` at 0.76 ns: the net ``net30355``, 464 um long, driven by ``rebuffer31020``, a one-drive buffer of the ECO's own repair. The B ECO answers a single miss by repairing the whole layout to 0.70 ns, and its repeaters and incremental routes in the channels beside the tag table did not converge (14 slew misses and -0.053 ns after three rounds). The last fix therefore now extracts its routed layout again after its first round and adds repeaters in up to three more rounds, each saved as ``6_0_a2_fix_round_N.odb``, until no pin is over the round's aim, so that the B ECO finds nothing to mend.

* A first form (commit ``6ab6a57``) aimed its later rounds at 0.70 ns. Its second round found 52 pins over 0.70 ns and put 28 repeaters, several of them in the channels west and east of the tag table. The detailed router then swung between 1 and 64 violations for 37 minutes, every one of them at x 1,163 to 1,183 um and y 572 to 651 um, the mouth of the channel west of the tag table; the run was stopped.
* The slews of the first round's routed layout, read with the sign-off's extraction settings (``6_0_a2_fix_round_1.odb``, slow corner): ``eco_a2_490/B`` 0.76 ns and its driver's output 0.74 ns, six pins at 0.72 ns, and every other pin at 0.71 ns or less. On long internal nets this extraction read within 4 ps of the B sign-off in run ``signoff-b1`` (0.800 against 0.803 ns, 0.790 against 0.786 ns); only at output ports has the sign-off read up to 0.03 ns more, and ports keep their aim of 0.68 ns.
* The later rounds now aim at 0.73 ns (commit ``ef767d4``). In ``make b2`` the second round found two pins over it, added one repeater for ``net30355`` and routed two nets again; the third round found none. The layout ended at -0.005 ns setup (slow) and +0.082 ns hold (fast) under the flow's constraints, with no pin over 0.75 ns.

The B ECO (``flow/b_eco.tcl``, unchanged) then timed that A2 under the B constraints and found no slew over 0.75 ns and no hold miss at 60 ps (worst hold +0.062 ns, fast corner), so it added, resized and moved no cell: B2's DEF is A2's, byte for byte (SHA-256 ``f957b6560def...``), and B2 differs from A2 only in the constraints and limits it is signed off against.

The tag-table path at its cause
-------------------------------

In run ``clean-a2`` A2 met setup by 3 ps, and the router's timer, which writes the hand-off views, read the same path at -0.005 ns: ``u_tag.u_table.u_macro/A_DOUT[9]`` to ``u_tag.entry[9]``. Both timers were read on that path before the fix was chosen (the router's timer on the last fix's database, with the flow's extraction and again with the sign-off's SPEF; the sign-off's timer in its own report):

* In A the table's output 9 drives ``max_cap26411`` (``sg13g2_buf_1``), which drives ``remap25574``, 257 um away, on the way to the entry register; the router's timer read that path at +0.872 ns in A.
* In A2 the net from ``max_cap26411`` no longer reached ``remap25574`` directly. It went through five cells of the change, ``rebuffer31227`` and ``rebuffer31228`` (the ECO's repair), ``load_slew30319`` and ``load_slew30779`` (its slew repair) and ``eco_a2_detour30752`` (a repeater at a detour), over 2,932 um of wire between ends 257 um apart. The ECO's full route had taken the net round the tag table, because the channels beside it were full, and each later repair buffered the detour along its length instead of shortening it. Output 10 had the same kind of chain, ``rebuffer31001``, ``rebuffer31002``, ``eco_a2_detour30697``, ``load_slew30774`` and ``load_slew30775``, over 3,076 um for 256 um.
* The two clones of the earlier last fix made the chain's first stage stronger but kept its 2.9 mm of wire and five stages. Taking the chain out gained the path 0.52 ns on the sign-off's timer (table below).

The fix is therefore to take the detour out, not to drive it harder. The last fix (``flow/a2_fix.tcl``) now begins with that step: on every setup path below its aim of 50 ps at the slow corner it looks for runs of the change's buffers and inverters (``sg13g2_buf_*``, ``sg13g2_inv_*`` with an even count of inverters), each but the last with a single load, whose wires are longer than three times the distance between their ends plus 200 um. Each such run is taken out, its loads are connected back to the net that fed it, and that net alone is routed again (incremental global route, then the detailed router). A cells are not touched. The stage then goes on as before: sizing and cloning on any path still below the aim, and repeaters for slew.

On the A2 of this release the step took out exactly the two chains above, 10 cells. The router then routed ``net25834`` (output 9) in 276 um and ``net25835`` (output 10) in 270 um, through the channel beside the table. No path was left below the aim, so no cell was sized or cloned. The slew rounds then put 35 repeaters and one port buffer, 5 and then 1 more repeater, and found no pin over 0.73 ns in the fourth round: 42 cells added, resized or moved by the stage, and 10 removed.

.. list-table:: The tag-table path and the A2 layout before and after, slow corner for setup, fast corner for hold
   :header-rows: 1

   * - Figure
     - Before: A2 of run ``clean-a2`` (last fix of commit ``ef767d4``)
     - After: A2 of run ``record-a2`` (last fix of commit ``6970ee6``)
   * - ``A_DOUT[9]`` to ``u_tag.entry[9]``, sign-off's timer
     - +0.003 ns
     - +0.524 ns
   * - the same path, router's timer on the views' parasitics
     - -0.005 ns
     - +0.509 ns
   * - ``A_DOUT[10]`` to ``u_tag.entry[10]``, sign-off's and router's timer
     - +0.075, +0.065 ns
     - +0.785, +0.770 ns
   * - worst ``core_clk`` setup slack, func, sign-off's timer
     - +0.003 ns (the tag path)
     - +0.229 ns (``u_tx0.flushed[0]`` to ``g_seq[1].u_tile.u_core.execute_value_1[31]``, an A path)
   * - worst setup slack, router's timer (the last fix's end, and the views' func report)
     - -0.005 ns, -0.005 ns
     - +0.183 ns, +0.183 ns
   * - func endpoints within 50 ps at the slow corner, sign-off's timer
     - 1
     - 0 (of 21,618 setup and output ends)
   * - the same, router's timer at the last fix's start and end, and in the views' session
     - 2, then 1; not counted
     - 2, then 0 (0 already after the chains were taken out); 0
   * - worst hold slack, sign-off's timer, with 40 ps (A2) and 60 ps (B2) uncertainty
     - +0.079, +0.059 ns
     - +0.061, +0.041 ns
   * - worst slew, sign-off's timer
     - 0.730 ns
     - 0.731 ns (``_058309_/B2``)
   * - ECO share (cells added, removed, resized or moved, of A's 68,112)
     - 3.65% (2,260 added, 230 removed)
     - 3.65% (2,254 added, 230 removed)

So the path that ended the margin now has half a nanosecond, and the worst setup path of A2 is an A path of the tiles, which the change did not touch; its wires are those of the ECO's full route (A's worst setup slack was +0.381 ns). Hold stays met at the fast corner: +0.061 ns with 40 ps of uncertainty, and +0.041 ns with B2's 60 ps (run ``record-b2``). The sign-off's timer counts 30,276 nets routed differently from A (``nets_rerouted``).

``make b2`` ran the B ECO (``flow/b_eco.tcl``, unchanged) on this A2: it found no slew over 0.75 ns and no hold miss at 60 ps, and changed nothing, so B2's DEF is again A2's byte for byte (SHA-256 ``1f31fb003cd9...``). Two builds of ``make a2`` at 8 threads gave the same DEF.
