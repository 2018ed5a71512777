Sign-off of B2
==============

B2 is release 1.1's B stepping: the B ECO (``flow/b_eco.tcl``, unchanged in method) run on a copy of the routed A2 database by ``make b2``, and judged against the B limits (60 ps of hold uncertainty on every clock, 0.75 ns transition limit, setup uncertainty and port budgets as for A) by ``signoff/masbaton_seq_b2.toml``. This record gives its whole sign-off with ``--record`` in the clean ``make signoff`` of run ``release-1.1`` (`release-1.1 <release-1.1.rst>`_), run ``release-1.1-b2``, on the A2 of run ``release-1.1-a2``. It ends SIGNOFF OPEN: every check passes but ``frozen``, which the sign-off cannot run on this layout, and the ECO-share goal, which takes its figures from ``frozen``; both stand in ``signoff/pending`` with reasons that start with ``tool:``.

The B ECO on A2
---------------

The ECO times A2 under the B constraints on an extraction with the technology LEF's via resistance, as the sign-off does (``6_0_b_a_misses.rpt``):

::

  b_eco: a, slow corner, worst max slack 0.183 ns
  b_eco: a, fast corner, worst min slack 0.044 ns
  b_eco: a, no slew misses
  b_eco: a, no hold misses
  b_eco: 0 cells added, 0 A cells resized, 0 moved, 0 misses left

With nothing to mend it runs no round, and B2's DEF is A2's byte for byte (SHA-256 ``1f31fb003cd9bebe52e633d6c7b580e9b9e3061bcca54bad8c0a39920aedac1c``); the netlists are equal too. A2 carries no slew over 0.75 ns because its last fix puts repeaters on every wire over 0.72 ns and, after routing, on every pin still over 0.73 ns (`a2-trials <a2-trials.rst>`_, Later rounds of the last fix, and B2). On an earlier A2 with one pin at 0.76 ns the B ECO repaired the whole layout to 0.70 ns, and its routes in the channels beside the tag table did not converge.

The B stepping of release 1.0 added 17 buffers to A. B2 does not carry them: it starts from A2, which has its own repeaters on those nets or routes them anew.

Checks
------

::

  OPEN  frozen       0 of 1 items passed
          error run: frozen.start is the final layout itself [open: tool: ...]
  PASS  slack        42 of 42 items passed    (setup +0.229 ns func, +0.289 ns shift; hold +0.041 ns)
  PASS  electrical   19 of 19 items passed    (worst slew 0.7307 ns at _058309_/B2, slow; limit 0.75)
  PASS  clocks       22 of 22 items passed
  PASS  equiv        6 of 6 items passed
  PASS  drc          3 of 3 items passed      (main rules)
  PASS  lvs          12 of 12 items passed
  PASS  mutants      2 of 2 items passed      (27 of 30; control 19 of 20)
  OPEN  goals        4 of 5 items passed      (eco_changed_cells_pct: no figure cells_added)
  SIGNOFF OPEN masbaton_seq_b2 (not signed off): 28 passed; open: frozen, goals; not applicable: rebuilt,
  levels, faults, record

The other checks passed as in A2's sign-off. With ``--record`` the record check compares nothing; the run wrote B2's figures into ``runs/signoff.csv``, equal to those of run ``record-b2``.

The sign-off's ``frozen`` check stops whenever the start DEF's content equals the judged DEF's. A byte copy of A2's DEF in another folder, named as the start in a scratch configuration, stopped it in the same way (``--only frozen``), so the check compares contents, not paths, and it cannot judge a stepping whose ECO changed nothing. The goal ``eco_changed_cells_pct`` counts the cells that ``frozen`` finds added, removed, resized and moved, and has no figure without it. ``make check-b2-same`` stands in for both: it compares the two DEFs byte for byte, passes when they are equal, since then every item that ``[frozen]`` names is unchanged and the ECO share is 0%, and fails otherwise. It is seen to fail on B2's DEF with its first placed cell moved one site (``make check-b2-same-bad``). ``make signoff-b2`` runs both.

``make equivalence-b2`` proved the B2 netlist equal to A2's, register by register (the equivalence checker: EQUIVALENT). ``make check-all-b2`` passed: all eight scan chains shifted end to end with every one of the 9,866 flops, four-state reset, idle share 10.91%, grid current density, hold-buffer share 1.95% of standard-cell area, and no reset-domain crossing.

Timing and power against B and A2
---------------------------------

.. list-table:: B (run ``release-1.1-b``), A2 (``release-1.1-a2``) and B2 (``release-1.1-b2``)
   :header-rows: 1

   * - Figure
     - B
     - A2
     - B2
   * - Setup slack, func, slow corner (ns)
     - +0.380
     - +0.229
     - +0.229
   * - Setup slack, shift, slow corner (ns)
     - +0.855
     - +0.289
     - +0.289
   * - Hold slack, fast corner (ns)
     - +0.066 at 60 ps
     - +0.061 at 40 ps
     - +0.041 at 60 ps
   * - Worst slew, slow corner (ns)
     - 0.702
     - 0.731
     - 0.731 (limit 0.75)
   * - Workload power (mW)
     - 92.16
     - 94.04
     - 94.04
   * - Static IR drop
     - 0.08% (0.95 mV)
     - 0.09% (1.10 mV)
     - 0.09% (1.10 mV)
   * - Placed cells
     - 68,129
     - 70,152
     - 70,152
   * - Standard-cell area (um2)
     - 1,146,200
     - 1,179,378
     - 1,179,378
   * - Clock skew, port skew (ns)
     - 0.268, 0.140
     - 0.607, 0.298
     - 0.607, 0.298
   * - Worst clock-pin slew, typical corner (ps)
     - 52.2
     - 139.3
     - 139.3
   * - Swap rate, first and contended window (M swaps/s)
     - 4.3755, -
     - 4.3755, 8.002
     - 4.3755, 8.002
   * - ECO share against its start (%)
     - 0.025 (against A)
     - 3.65 (against A)
     - 0 (against A2, by the byte comparison)

Hold is 20 ps lower in B2 than in A2 at every end, the uncertainty that B adds, and no end misses. The worst setup path is A2's, from ``u_tx0.flushed[0]`` to ``g_seq[1].u_tile.u_core.execute_value_1[31]``, at +0.229 ns. The earlier B2, run ``clean-b2``, read +0.003 ns setup and +0.059 ns hold on the earlier A2.

What went unchecked
-------------------

* The sign-off's ``frozen`` check and the ECO-share goal did not run on B2 (above); the byte comparison stands in for them.
* The kit's extra DRC rules (over 10,000 cells) and its density rules were not run, as for release 1.0; the SRAM macros are black boxes to DRC and LVS.
* The activity for power comes from a run without cell delays, so glitch power is left out.
* The reset crossings ``core_rst_n`` and ``hresetn`` are taken as listed, not verified.
