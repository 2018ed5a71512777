Release 1.0
===========

Release 1.0 is the A and B steppings of runs ``signoff-5`` and ``signoff-b1``, signed off again with ``--release`` from a clean clone, in runs ``release-a`` and ``release-b``.

The clone was made from commit ``4b5e9a1``, and ``make signoff THREADS=8 SIGNOFF_THREADS=7 SIGNOFF_ARGS=--release`` rebuilt both layouts from nothing. Their DEFs are byte for byte those of runs ``signoff-5`` and ``signoff-b1`` (the same SHA-256), and ``make equivalence-b`` proved the B netlist equal to the A netlist again. The first sign-offs of that call were stopped, because the clone's ``runs/signoff.csv`` still held the figures of run ``signoff-4``. The clone was then moved forward to commit ``a886e56``, which adds only the recorded figures of runs ``signoff-5`` and ``signoff-b1``, and ``make -k -j2 signoff-a signoff-b SIGNOFF_THREADS=7 SIGNOFF_ARGS=--release`` ran both release sign-offs on the built layouts, each followed by its project checks.

::

  PASS  record       21 of 21 items passed
  SIGNOFF PASS masbaton_seq: 30 passed; not applicable: frozen, rebuilt, levels, faults

  PASS  frozen       7 of 7 items passed
  PASS  record       22 of 22 items passed
  SIGNOFF PASS masbaton_seq_b: 31 passed; not applicable: rebuilt, levels, faults

Both reports give ``"release": true``, verdict PASS and no check left out, and ``signoff/pending`` does not exist. The record check found every main figure within 2% of runs ``signoff-5`` and ``signoff-b1``.

.. list-table:: Main figures of the release runs
   :header-rows: 1

   * - Figure
     - release-a
     - release-b
   * - setup slack, slow corner
     - +0.381 ns
     - +0.380 ns
   * - hold slack, fast corner
     - +0.086 ns (40 ps)
     - +0.066 ns (60 ps)
   * - workload power, static drop
     - 92.16 mW, 0.96 mV
     - 92.16 mW, 0.95 mV
   * - placed cells, die area
     - 68,112, 4,237,868.68 um2
     - 68,129, 4,237,868.68 um2
   * - ECO share
     -
     - 0.025%

The project's checks then passed on both layouts (``check-all: all passed`` twice): the scan shift through all eight chains (9,750 of 9,750 scan flops), the four-state reset, the idle share at 11.03%, the grid current density, the hold-buffer share at 1.64%, and no reset-domain crossing. The call ended with exit 0.

Layout sums
-----------

The DEFs of release 1.0 have these SHA-256 sums (``make layout-sums``). A rebuild from a clean checkout must give the same.

.. list-table:: Released DEFs
   :header-rows: 1

   * - Stepping
     - DEF
     - SHA-256
   * - A
     - ``build/repaired/masbaton_seq.def``
     - ``347240560bbf07a81bc1b2d710d6c5f764d2aaadf946822907148acea9c2be3c``
   * - B
     - ``build/b/masbaton_seq.def``
     - ``71b8c1b5a1d1367a1ae605de898ab6a9efc020a2389b41e88b0d12872a173f37``

The GDS writer puts the write time into the file's header, so a rebuilt GDS has another sum. Compare it with a released copy by content instead, with ``make layout-compare LAYOUT_REFERENCE=FOLDER``, which runs KLayout's ``strmxor`` on each layout. After the layout's thread count was pinned at 8 (commit ``dabb153``), ``make repair b-eco`` rebuilt both steppings from the floorplan in 6 minutes: both DEFs gave the sums above, and ``strmxor`` found no differences between each rebuilt GDS and the one of the release clone (6.7 and 7.3 minutes at 6 to 8 threads). After the B ECO script learned to put back start cells that its repair shifts (commit ``85feb51``), ``make b-eco`` rebuilt B with the same DEF sum, since on A its repair shifts none.

Density rules
-------------

The sign-off runs the kit's main DRC rules but not its density rules, because the block carries no metal or active fill: its fill is filler cells only, and the chip fills its metal layers, TopMetal2 included, once the blocks are placed. The density deck was run once on the released A layout with the sign-off's own DRC (``[decks] density`` set in a configuration of its own, ``--only drc``, 31 minutes). Every layer with a minimum lies below it, as a block without fill must:

::

  Activ      Density % = 33.24%  [Min = 35.00%,  Max = 55.00%]
  GatPoly    Density % = 22.79%  [Min = 15.00%]
  Metal1     Density % = 26.55%  [Min = 35.00%,  Max = 60.00%]
  Metal2     Density % = 15.83%  [Min = 35.00%,  Max = 60.00%]
  Metal3     Density % = 20.80%  [Min = 35.00%,  Max = 60.00%]
  Metal4     Density % = 18.17%  [Min = 35.00%,  Max = 60.00%]
  Metal5     Density % = 15.39%  [Min = 35.00%,  Max = 60.00%]
  TopMetal1  Density % = 15.82%  [Min = 25.00%,  Max = 70.00%]
  TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

The density rules are therefore unchecked in every release of the block. No maximum is exceeded. The chip's fill must bring Activ and Metal1 to Metal5 to 35% and the two top metals to 25% over the block's area, and the integration notes say so.

What the release leaves out is what every run of this design leaves out: the kit's density rules (above), the kit's extra DRC rules above 10,000 cells, glitch power, the inside of the SRAMs in DRC and LVS, and a proof of the reset crossings beyond their listed scheme. The known gaps of the README stand, among them the swap DMA's shortfall under saturating store traffic, which the workload does not reach.
