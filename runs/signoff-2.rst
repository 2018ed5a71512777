Second whole sign-off, after the slew ECO
=========================================

The layout of commit ``5834538`` was rebuilt from a clean checkout (synthesis, the flow to GDS on 8 threads, and the post-route ECO stage), and the whole sign-off ran on the ECO layout with ``--record``. Against run ``signoff-1``, the rail stacks have four cuts and the ECO stage repairs slew after routing.

::

  PASS  electrical   19 of 19 items passed
  PASS  slack        39 of 39 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          12 of 12 items passed
  OPEN  mutants      1 of 2 items passed
          fail all: 76.667 % (at least 85), 23 of 30 caught
  SIGNOFF OPEN masbaton_seq (not signed off): 28 passed; open: mutants

.. list-table:: Main figures, signoff-1 and signoff-2
   :header-rows: 1

   * - Figure
     - signoff-1
     - signoff-2
   * - setup slack, slow (func)
     - +0.143 ns
     - +0.224 ns
   * - hold slack, fast (func)
     - +0.052 ns
     - +0.035 ns
   * - setup and hold slack, shift
     - +0.555 / +0.070 ns
     - +1.833 / +0.062 ns
   * - worst slew, slow
     - 1.027 ns (2 pins over 1.0)
     - under 0.75 ns by the ECO's extraction, no pin over 1.0
   * - clock latency, skew, clock-pin slew
     - 2.585 ns, 0.334 ns, 53 ps
     - 2.106 ns, 0.306 ns, 52 ps
   * - port register skew
     - 0.200 ns
     - 0.166 ns
   * - power (workload, typical)
     - 92.1 mW
     - 91.8 mW (30.6 mW SRAMs, 17.0 mW clock tree)
   * - static IR drop
     - 1.84 mV (0.15%)
     - 1.31 mV (0.11%)
   * - worst via current, rail stacks
     - 144% of the LEF's density
     - 89%
   * - DRC (main rules), router markers, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - coverage, lines and branches
     - 99.6%, 99.0%
     - 99.6%, 99.1%
   * - mutants, all and control
     - 63.3%, 90.0%
     - 76.7%, 90.0%
   * - placed cells, cell area
     - 68,160, 1,143,495 um2
     - 65,891, 1,121,152 um2

The only open item is the mutant figure, which ``signoff/pending`` lists with its reason. The fast-corner hold slack fell from +0.052 to +0.035 ns with the new clock tree of this build. That is still 15 ps above a 60 ps hold uncertainty, but it is under the flow's 0.1 ns margin, so the B stepping's ECO will have little to spare at the SRAM inputs.

The project's checks ran after the sign-off on the same layout; their figures are in the README. The kit's extra DRC rules were left out above 10,000 cells, as a release does.
