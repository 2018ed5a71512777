Sign-off of all six steppings with the frame ring mend
======================================================

Two clean runs of ``make signoff`` judged the six steppings after the frame ring mend. The second, after the release copies' bench gained a test for the mutant that the first left alive, is the one that signs off.

Run frame-rings
---------------

Run ``frame-rings`` is one clean ``make signoff`` in a fresh clone of commit ``2c86944`` with an empty build folder, called as ``make signoff THREADS=6 SIGNOFF_ARGS_A=--release SIGNOFF_ARGS_B=--release`` and ``--record`` for A2, B2, A3 and B3. It rebuilt every layout from synthesis in 11 minutes and signed them off in pairs, from 02:49 to 04:19. Before B3's sign-off started, the clone was brought to commit ``0d30770``, which adds B3's two ``tool:`` rows to ``signoff/pending`` and changes no build input. Its stepping runs are named ``frame-rings-a`` to ``frame-rings-b3``.

.. list-table:: DEF sums (first 16 hex digits)
   :header-rows: 1

   * - A
     - B
     - A2
     - B2
     - A3
     - B3
   * - ``347240560bbf07a8``
     - ``71b8c1b5a1d1367a``
     - ``c64cfbf17ed689ae``
     - ``8f46fb1b2ab9862b``
     - ``18b1f54d0d0f3f52``
     - ``18b1f54d0d0f3f52``

A and B have release 1.0's sums, so release 1.0 is rebuilt exactly. The working tree's ``make a2 b2 a3 b3`` gave the same sums for the other four.

Verdicts
~~~~~~~~

.. code-block:: text

   SIGNOFF PASS masbaton_seq: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS masbaton_seq_b: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS masbaton_seq_a2: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS masbaton_seq_b2: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF FAIL masbaton_seq_a3 (not signed off): 27 passed; failed: mutants; ...
   SIGNOFF FAIL masbaton_seq_b3 (not signed off): 26 passed; failed: mutants; open: frozen, goals; ...

The equivalence checker proved B equal to A, A2 and A3 equal to their patched RTL, and B2 and B3 equal to A2 and A3 (EQUIVALENT each time). ``check-all`` passed on A, B, A2 and B2, and failed on A3 and B3 on the idle share and the grid's via current density, as before the mend.

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - A2
     - B2
     - A3
     - B3
   * - setup slack, slow corner
     - +0.309 ns
     - +0.312 ns
     - +0.212 ns
     - +0.212 ns
   * - hold slack, fast corner
     - +0.077 ns (40 ps)
     - +0.056 ns (60 ps)
     - +0.095 ns (40 ps)
     - +0.075 ns (60 ps)
   * - worst slew
     - 0.758 ns
     - 0.701 ns
     - 0.742 ns
     - 0.742 ns
   * - placed cells, registers
     - 68,562, 10,002
     - 68,584, 10,002
     - 70,532, 10,005
     - as A3
   * - workload power
     - 92.56 mW
     - 92.57 mW
     - 66.98 mW
     - 66.98 mW
   * - static drop
     - 0.09%
     - 0.09%
     - 0.18%
     - 0.18%
   * - ECO share, B ECO
     -
     - 0.032% (22 cells)
     -
     - 0 (DEF equal to A3's)
   * - mutants, all and control
     - 86.7%, 100%
     - the same bench
     - 83.3%, 100%
     - the same bench
   * - idle share (project check)
     - 12.61%
     - 12.61%
     - 20.06%
     - 20.06%
   * - worst grid via, per um2 of cut (project check)
     - 73.8%
     - 73.8%
     - 171.6%
     - 171.6%
   * - hold buffers (project check)
     - 1.28%
     - 1.29%
     - 1.36%
     - 1.36%

A's and B's figures are release 1.0's to the last digit (setup +0.381 and +0.380 ns, hold +0.086 and +0.066 ns, 92.16 mW). The ``--record`` runs wrote the rows of A2, B2, A3 and B3 into ``runs/signoff.csv``.

A2's ``core_clk`` reaches its registers at 2.335 ns mean at the slow corner, against 2.750 ns for the first A2 and 2.586 ns for A, with a port skew of 0.113 ns. A3's mean arrival is 2.025 ns.

Misses
~~~~~~

The mutant check failed on A3 and B3: 25 of 30 caught against a bar of 26. The survivors are 13 (the residency table updated on a refused check), 17, 21 and 25, of the known kinds, and 29, which the mend's edit of ``ring_handshake.sv`` brought into the draw: ``link_alive`` of ``u_rx0`` set without waiting to see ``core_ready`` low. The locked bench never stops a clock, so the core side always samples a link reset there. The same mutant survived in A2's and B2's draw, which still met the bar with 26 of 30. ``make frame-check`` catches it at unit level with a link reset under a stopped ``core_clk``.

A3's idle share is 20.06% (idle 7.159 mW: sequential 4.165, clock 2.956) and its worst grid via carries 171.6% of the current density read per um2 of cut, both release 2.0 misses that stand in ``signoff/pending``. Against run ``a3-route-7`` the idle share rose from 19.95%, and the mend's 112 count registers on the free-running ``core_clk`` are part of that; their own share was not measured.

Run frame-rings-2
-----------------

Run ``frame-rings-2`` is one clean ``make signoff THREADS=6 SIGNOFF_ARGS=--release SIGNOFF_ARGS_B3=--record`` in a fresh clone of commit ``007ac51``, which adds ``eco/36-link-reset-stopped-core.patch`` to the release copies, from 04:48 to 06:13. It rebuilt all six layouts with the DEF sums of run ``frame-rings``, since the patch changes only the bench. Its stepping runs are named ``frame-rings-2-a`` to ``frame-rings-2-b3``.

.. code-block:: text

   SIGNOFF PASS masbaton_seq: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS masbaton_seq_b: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS masbaton_seq_a2: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS masbaton_seq_b2: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS masbaton_seq_a3: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN masbaton_seq_b3 (not signed off): 27 passed; open: frozen, goals; not applicable: lock, rebuilt, levels, faults, record

A, B, A2, B2 and A3 passed with ``--release``, whose record check found every main figure within 2% of the rows that run ``frame-rings`` wrote; B3's ``--record`` wrote the same row again. The equivalence checker gave EQUIVALENT five times (B, A2, B2, A3, B3). ``check-all`` passed on A, B, A2 and B2 with the figures of run ``frame-rings``, and failed on A3 and B3 on the idle share (20.06%) and the grid's via current density (171.6%), so ``make signoff`` ended with exit 2.

The mutant check caught 27 of 30 on A2 and B2 (90%; survivors 17, 21, 25) and 26 of 30 on A3 and B3 (86.7%; survivors 13, 17, 21, 25), 20 of 20 in control logic on all four: mutant 29 is now caught by ``link_reset_stopped_core``. Every other figure is run ``frame-rings``'s.
