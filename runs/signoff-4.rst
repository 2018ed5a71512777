Fourth whole sign-off, on the frozen outline
============================================

The layout was rebuilt with the outline hook holding the frozen core of 2,889.12 x 1,443.96 um (utilization 52.21% of the grown netlist), and the whole sign-off ran on the ECO layout of commit ``1664aa1`` with ``--record``. The bench carries the transmit gap bound and the ``sram_hold`` test, which catch the two survivors of run ``signoff-3`` that changed defined behaviour.

::

  PASS  bench        17 of 17 items passed
  PASS  mutants      2 of 2 items passed
  PASS  slack        39 of 39 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          12 of 12 items passed
  SIGNOFF PASS masbaton_seq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  figures: ... synth_cells=50666 die_area_um2=4.2379e+06 core_area_um2=4.1718e+06 cell_area_um2=1.149e+06
           power_mw=90.361 setup_slack_ns=0.24498 hold_slack_ns=0.077876

The same layout ran once before, on commit ``0f94c94``. There the mutant check caught 26 of 30 and still failed, because ``signoff/pending`` kept its row for the mutant figure and the sign-off fails a row under which nothing fails. Commit ``1664aa1`` removes the row and changes nothing else, and this run is the one recorded.

.. list-table:: Main figures, signoff-3 and signoff-4
   :header-rows: 1

   * - Figure
     - signoff-3
     - signoff-4
   * - setup slack, slow (func), shift
     - +0.333 ns, not recorded
     - +0.245 ns, +1.190 ns
   * - hold slack, fast (func)
     - +0.093 ns
     - +0.078 ns
   * - worst slew, slow
     - 0.812 ns
     - 0.791 ns
   * - clock latency, skew, clock-pin slew
     - 2.216 ns, 0.347 ns, 55 ps
     - 2.135 ns, 0.285 ns, 51 ps
   * - port register skew
     - 0.173 ns
     - 0.131 ns
   * - power (workload, typical)
     - 90.9 mW
     - 90.4 mW (30.6 mW SRAMs, 15.9 mW clock tree)
   * - static IR drop
     - 1.49 mV (0.12%)
     - 1.07 mV (0.09%)
   * - worst via current, rail stacks
     - 97.6% of the LEF's density
     - 76.4%
   * - coverage, lines and branches
     - 99.7%, 99.2%
     - 99.7%, 99.3%
   * - mutants, all and control
     - 80.0%, 95.0%
     - 86.7%, 95.0%
   * - core (um), placed cells, cell area
     - 2,894.40 x 1,447.74, 67,982, 1,145,041 um2
     - 2,889.12 x 1,443.96, 68,397, 1,148,985 um2
   * - bench time in the sign-off's simulator
     - not recorded
     - 28.5 s for twelve runs

Setup slack fell from +0.333 to +0.245 ns on the smaller core, and the worst path is still a tag table read (``u_tag.u_table`` DOUT to ``u_tag.entry``). The ECO's hold repair added 350 cells here. The project's checks all passed after the sign-off, with the idle share at 10.92%, the hold-buffer share at 1.33% and no reset-domain crossing.

Nothing was left unchecked beyond what the sign-off's notes give: the kit's extra DRC rules are off above 10,000 cells, glitch power is not counted, and the SRAMs are black boxes to LVS and DRC.

The whole sign-off was repeated on commit ``dda1565``, whose bench takes its ring expectations from the new ring view model, without ``--record``. It ended ``SIGNOFF PASS masbaton_seq: 30 passed`` with the record check comparing every figure with this run's ``runs/signoff.csv`` (21 of 21 items within 2%), and the project's checks all passed again. The continuous-integration script passed from a clean clone with an empty ``HOME`` in 17 minutes.
