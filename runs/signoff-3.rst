Third whole sign-off, after the reset rework
============================================

The layout of commit ``c8bfb5d`` was built from a clean checkout (synthesis, the flow to GDS on 8 threads, and the post-route ECO stage), and the whole sign-off ran on the ECO layout with ``--record``. Against run ``signoff-2``, the RTL carries the reset handshake of the frame buffers, the synchronized AHB bridge, the read-ahead rule and ``FLUSHED`` of the rings and the squashed-fault fix, and the ECO stage also repairs hold on the extracted wires.

::

  PASS  bench        17 of 17 items passed
  PASS  slack        39 of 39 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          12 of 12 items passed
  OPEN  mutants      1 of 2 items passed
          fail all: 80 % (at least 85), 24 of 30 caught
  SIGNOFF OPEN masbaton_seq (not signed off): 28 passed; open: mutants
  figures: ... synth_cells=50666 die_area_um2=4.2566e+06 core_area_um2=4.1903e+06 ...
           power_mw=90.931 setup_slack_ns=0.33275 hold_slack_ns=0.093144

The first build of this RTL, before the hold repair was added to the ECO stage, passed sign-off timing with 7 ps of hold slack at the fast corner, on the data inputs of ``u_rx1``'s frame buffer. The ECO stage now repairs hold on the extracted parasitics to 50 ps over the uncertainty at both corners. It added 388 cells on 17 endpoints, and the hold slack rose to +0.093 ns.

The run also showed that the outline had moved. The outline hook sized the core from the netlist at 52%, and the netlist had grown by about 500 cells since the freeze, so the core came out 2,894.40 x 1,447.74 um instead of the frozen 2,889.12 x 1,443.96 um. The sign-off has no check on the outline, so nothing failed. The hook now takes the frozen core size from the flow settings, and the next whole run rebuilds on it.

.. list-table:: Main figures, signoff-2 and signoff-3
   :header-rows: 1

   * - Figure
     - signoff-2
     - signoff-3
   * - setup slack, slow (func)
     - +0.224 ns
     - +0.333 ns
   * - hold slack, fast (func)
     - +0.035 ns
     - +0.093 ns
   * - worst slew, slow
     - no pin over 1.0 ns
     - 0.812 ns
   * - clock latency, skew, clock-pin slew
     - 2.106 ns, 0.306 ns, 52 ps
     - 2.216 ns, 0.347 ns, 55 ps
   * - port register skew
     - 0.166 ns
     - 0.173 ns
   * - power (workload, typical)
     - 91.8 mW
     - 90.9 mW (30.6 mW SRAMs, 16.3 mW clock tree)
   * - static IR drop
     - 1.31 mV (0.11%)
     - 1.49 mV (0.12%)
   * - worst via current, rail stacks
     - 89% of the LEF's density
     - 97.6%
   * - coverage, lines and branches
     - 99.6%, 99.1%
     - 99.7%, 99.2%
   * - mutants, all and control
     - 76.7%, 90.0%
     - 80.0%, 95.0%
   * - core (um), placed cells, cell area
     - 2,889.12 x 1,443.96, 65,891, 1,121,152 um2
     - 2,894.40 x 1,447.74, 67,982, 1,145,041 um2

The mutant figure is the only open item. Of the six survivors, two change behaviour that the specifications define (the transmit read port's round-robin order, and an SRAM enable in test mode) and get tests of their own. The others change only clock-gate enables, which no port shows, or are equivalent.

The project's checks ran after the sign-off. The current check first failed because it looked for the sign-off's current files in the default folder, not this run's; given this run's folder it passed, with the worst via at 97.6% of the density read per um2 of cut (3.5% per cut). The idle share was 10.93% and the hold-buffer share 1.79%.
