Release 1.1
===========

Release 1.1 is the swap DMA's overlapped schedule and the store banks' two-level arbiters (the patches in ``eco/``) carried into both steppings: A2, the functional ECO on the routed A database, and B2, the B ECO on A2. This record gives the one clean ``make signoff`` that built and judged it, run ``release-1.1``, and its four sign-offs ``release-1.1-a``, ``release-1.1-b``, ``release-1.1-a2`` and ``release-1.1-b2``.

The run
-------

A fresh clone of commit ``e36862d``, with ``build/`` a link to an empty folder, ran::

  make signoff THREADS=7 SIGNOFF_ARGS_A=--release SIGNOFF_ARGS_B=--release \
    SIGNOFF_ARGS_A2=--release SIGNOFF_ARGS_B2=--record

It rebuilt A, B, A2 and B2 from the RTL to GDS at the layout's pinned 8 threads (72 minutes), then ran the whole sign-off of each with its project checks, A and B side by side and then A2 and B2. The call ended with exit 0 after 2 hours 20 minutes.

Layouts
-------

.. list-table:: DEF sums of the rebuilt layouts (SHA-256)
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
     - ``1f31fb003cd9bebe52e633d6c7b580e9b9e3061bcca54bad8c0a39920aedac1c``
   * - B2
     - ``build/b2/masbaton_seq.def``
     - ``1f31fb003cd9bebe52e633d6c7b580e9b9e3061bcca54bad8c0a39920aedac1c``, A2's

A and B came out with release 1.0's sums, so release 1.0 is rebuilt exactly. A2 and B2 have the sums that the same scripts gave twice in the working tree (runs ``record-a2`` and ``record-b2``). The B ECO found nothing to mend on A2 (``b_eco: 0 cells added, 0 A cells resized, 0 moved, 0 misses left``), so B2's DEF is A2's.

Verdicts
--------

Each sign-off's last line and its project checks, in the order they ended:

::

  SIGNOFF PASS masbaton_seq: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS masbaton_seq_b: 31 passed; not applicable: rebuilt, levels, faults
  check-all: all passed                      (A: idle share 11.03%, hold buffers 1.64%)
  check-all: all passed                      (B: the same)
  PASS same layout: the two DEFs are equal byte for byte, so every frozen item is unchanged
  PASS bad input: the check exits 2 with FAIL same layout
  SIGNOFF OPEN masbaton_seq_b2 (not signed off): 28 passed; open: frozen, goals; not applicable: rebuilt,
  levels, faults, record
  SIGNOFF PASS masbaton_seq_a2: 31 passed; not applicable: rebuilt, levels, faults
  check-all: all passed                      (A2: idle share 10.91%, hold buffers 1.95%)
  check-all: all passed                      (B2: the same)

A, B and A2 ran with ``--release``: each report gives ``"release": true``, verdict PASS and no check left out, and their record checks found every main figure within 2% of ``runs/signoff.csv`` (22, 22 and 23 items). B2 ran with ``--record`` and ends SIGNOFF OPEN on its two ``tool:`` rows alone, ``frozen`` and the ECO-share goal (`signoff-b2 <signoff-b2.rst>`_); every other check of the B limits passed, and ``make check-b2-same`` passed. Its recorded figures equal those already committed. The equivalence checker gave EQUIVALENT for the A2 plan against the patched RTL, B against A, B2 against A2, and the routed A2 against the patched RTL.

.. list-table:: Main figures of run release-1.1
   :header-rows: 1

   * - Figure
     - A (``release-1.1-a``)
     - B (``release-1.1-b``)
     - A2 (``release-1.1-a2``)
     - B2 (``release-1.1-b2``)
   * - setup slack, func and shift, slow corner (ns)
     - +0.381, +0.855
     - +0.380, +0.855
     - +0.229, +0.289
     - +0.229, +0.289
   * - hold slack, fast corner (ns)
     - +0.086 (40 ps)
     - +0.066 (60 ps)
     - +0.061 (40 ps)
     - +0.041 (60 ps)
   * - worst slew, slow corner (ns)
     - 0.803 (limit 1.0)
     - 0.702 (limit 0.75)
     - 0.731 (limit 1.0)
     - 0.731 (limit 0.75)
   * - workload power (mW), static drop (mV)
     - 92.16, 0.96
     - 92.16, 0.95
     - 94.04, 1.10
     - 94.04, 1.10
   * - placed cells, standard-cell area (um2)
     - 68,112, 1,146,006
     - 68,129, 1,146,200
     - 70,152, 1,179,378
     - 70,152, 1,179,378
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
   * - coverage (lines, branches), mutants (all, control)
     - 99.7%, 99.3%; 86.7%, 95%
     - the same
     - 99.8%, 99.5%; 90%, 95%
     - the same

Views
-----

``make -j2 views-a2 views-b2 THREADS=7`` in the same clone, after the sign-offs, built both sets of hand-off views from the rebuilt databases (``build/views/a2`` and ``build/views/b2``). openroad read every view back: all 72 checks passed, 36 for each stepping (netlist and parasitics, the Liberty of each corner, the constraints of each mode). No setup, hold or limits report of either set holds a violated path or pin, in either mode at any corner. The worst ``core_clk`` setup slack at the slow corner is +0.183 ns in both sets, and the worst ``core_clk`` hold slack at the fast corner +0.064 ns in A2 (40 ps) and +0.044 ns in B2 (60 ps). The netlist, LEF, SPEF and Liberty files are byte for byte those built in the working tree for `handoff <handoff.rst>`_.

What went unchecked
-------------------

* B2's ``frozen`` check and ECO-share goal: the sign-off stops on a start equal to the judged layout (`signoff-b2 <signoff-b2.rst>`_). ``make check-b2-same`` stands in and passed.
* The kit's extra DRC rules (over 10,000 cells) and its density rules, as for release 1.0; the SRAM macros are black boxes to DRC and LVS.
* Glitch power, since the activity comes from runs without cell delays.
* The store banks' grant bound is checked in the top-level bench among the tiles only; a tile's turns behind the DMA are checked by ``make dma-check`` at unit level, which the sign-off does not run (`store-arbiter-mutant <store-arbiter-mutant.rst>`_).

Known weaknesses
----------------

* Two ``make`` calls that build the patched copy (``make eco-tree``) at the same time in one build folder can collide: both write its ``build/eco/src.new`` folder, and one stopped with an error while this release's records were made. ``make signoff`` builds the copy before its sign-offs and calls it again only from A2's equivalence, so its own steps do not collide; two commands started side by side by hand, such as ``make b2`` and ``make signoff-a2``, can.
* Duplicated code is left as it is: the core-side target staging in ``frame_rx`` and ``frame_tx``, the two round-robin arbiters (``hub_arbiter``, ``round_robin_arbiter``), the make rules of the post-route repair and B ECO variants, the macro LEF readers of the placement picture and the grid current check, the routing and export tail of ``flow/a2_eco.tcl`` and ``flow/a2_fix.tcl``, and in ``flow/a2_fix.tcl`` the terminal walks ``output_term`` and ``driven_net``.
