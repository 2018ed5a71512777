Clean sign-off of all four steppings
====================================

This run judged release 1.1's earlier A2, whose setup margin was 3 ps. Release 1.1 was declared later from run ``release-1.1`` on a new A2 (`release-1.1 <release-1.1.rst>`_).

Run ``clean-1.1`` is one ``make signoff THREADS=7 SIGNOFF_ARGS=--record`` in a fresh clone of commit ``c590f10`` with an empty build folder. It rebuilt A, B, A2 and B2 from the RTL to GDS at the layout's pinned 8 threads, then ran the whole sign-off of each with its project checks, A and B side by side (runs ``clean-a`` and ``clean-b``) and then A2 and B2 (runs ``clean-a2`` and ``clean-b2``).

Layouts
-------

.. list-table:: DEF sums of the rebuilt layouts (``make layout-sums``, and ``sha256sum`` for A2 and B2)
   :header-rows: 1

   * - Stepping
     - DEF
     - SHA-256
   * - A
     - ``build/repaired/masbaton_seq.def``
     - ``347240560bbf07a81bc1b2d710d6c5f764d2aaadf946822907148acea9c2be3c``, release 1.0's
   * - B
     - ``build/b/masbaton_seq.def``
     - ``71b8c1b5a1d1367a1ae605de898ab6a9efc020a2389b41e88b0d12872a173f37``, release 1.0's
   * - A2
     - ``build/a2/masbaton_seq.def``
     - ``f957b6560defd4af7b8b47407b3b72c4be8a0a9082fc9cd487f5bf7de54987a8``
   * - B2
     - ``build/b2/masbaton_seq.def``
     - ``f957b6560defd4af7b8b47407b3b72c4be8a0a9082fc9cd487f5bf7de54987a8``, A2's

A and B came out with release 1.0's sums, so release 1.0 is rebuilt exactly. A2 and B2 have the sums that the same scripts gave in the working tree. The build took 49 minutes, from the synthesis to B2's GDS.

Verdicts
--------

The call ended with exit 0 after 1 hour 53 minutes. Each sign-off's last line and its project checks:

::

  SIGNOFF PASS masbaton_seq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS masbaton_seq_b: 30 passed; not applicable: rebuilt, levels, faults, record
  check-all: all passed                      (A: idle share 11.03%, hold buffers 1.64%)
  check-all: all passed                      (B: the same)
  PASS same layout: the two DEFs are equal byte for byte, so every frozen item is unchanged
  PASS bad input: the check exits 2 with FAIL same layout
  SIGNOFF PASS masbaton_seq_a2: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF OPEN masbaton_seq_b2 (not signed off): 28 passed; open: frozen, goals; not applicable: rebuilt,
  levels, faults, record
  check-all: all passed                      (A2: idle share 10.91%, hold buffers 1.94%)
  check-all: all passed                      (B2: the same)

``make equivalence-b`` proved B equal to A, ``make equivalence-a2`` A2 equal to the patched RTL and ``make equivalence-b2`` B2 equal to A2 (the equivalence checker gave EQUIVALENT each time), and ``make eco-frozen-check`` found the A2 sign-off's exception list equal to the plan's. With ``--record`` the record check has nothing to compare and is not applicable; the run wrote its figures into ``runs/signoff.csv``, whose A and B rows it left unchanged and whose A2 row it moved to this layout, and it added the B2 row.

.. list-table:: Main figures of run clean-1.1
   :header-rows: 1

   * - Figure
     - A (``clean-a``)
     - B (``clean-b``)
     - A2 (``clean-a2``)
     - B2 (``clean-b2``)
   * - setup slack, func and shift, slow corner (ns)
     - +0.381, +0.855
     - +0.380, +0.855
     - +0.003, +0.293
     - +0.003, +0.293
   * - hold slack, fast corner (ns)
     - +0.086 (40 ps)
     - +0.066 (60 ps)
     - +0.079 (40 ps)
     - +0.059 (60 ps)
   * - worst slew, slow corner (ns)
     - 0.803 (limit 1.0)
     - 0.702 (limit 0.75)
     - 0.730 (limit 1.0)
     - 0.730 (limit 0.75)
   * - workload power (mW), static drop (mV)
     - 92.16, 0.96
     - 92.16, 0.95
     - 94.03, 1.11
     - 94.03, 1.11
   * - placed cells, standard-cell area (um2)
     - 68,112, 1,146,006
     - 68,129, 1,146,200
     - 70,158, 1,179,676
     - 70,158, 1,179,676
   * - ECO share
     -
     - 0.025% of A
     - 3.65% of A
     - not counted by the sign-off; 0 by the byte comparison
   * - swap rate, first and contended window (M swaps/s)
     - 4.3755, -
     - 4.3755, -
     - 4.3755, 8.002
     - 4.3755, 8.002

A and B give release 1.0's figures to the last digit. B2 is open on two items that the sign-off could not judge (`signoff-b2 <signoff-b2.rst>`_), so release 1.1 is not declared and its ``--release`` runs were not started.

What went unchecked
-------------------

* B2's ``frozen`` check and ECO-share goal did not run (`signoff-b2 <signoff-b2.rst>`_); ``make check-b2-same`` stands in.
* No ``--release`` run of A2 or B2, since B2's sign-off is open; release 1.1 is not declared.
* The kit's extra DRC rules (over 10,000 cells) and its density rules, as for release 1.0; the SRAM macros are black boxes to DRC and LVS.
* Glitch power, since the activity comes from runs without cell delays.
