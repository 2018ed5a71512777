First whole sign-off
====================

``make signoff`` rebuilt every stage from a clean checkout of commit ``ad744e7`` (synthesis, the flow to GDS on 8 threads) and ran the whole sign-off in both modes at the slow, typical and fast corners. The flow took about 5 minutes and the sign-off 29 minutes.

.. list-table:: Main figures (run signoff-1, commit ``ad744e7``)
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow / typical / fast (func)
     - +0.143 / +2.133 / +2.573 ns
   * - hold slack, slow / typical / fast (func)
     - +0.143 / +0.103 / +0.052 ns
   * - setup and hold slack, shift mode
     - +0.555 ns setup, +0.070 ns hold at the fast corner
   * - clock latency, skew, clock-pin slew
     - 2.585 ns (core_clk, slow), 0.334 ns, 53 ps (typical)
   * - port register skew
     - 0.200 ns
   * - power (workload, typical)
     - 92.1 mW, of which 30.5 mW in the SRAMs and 17.2 mW in the clock tree
   * - static IR drop
     - 1.84 mV (0.15%)
   * - DRC (main rules), LVS, router markers
     - 0, clean, 0
   * - sustained swap rate
     - 4.3755 M swaps/s
   * - coverage
     - 99.6% of lines, 99.0% of branches
   * - core, die
     - 2,889.12 x 1,443.96 um (4.172 mm2), 2,904.48 x 1,459.08 um (4.238 mm2)
   * - placed cells, cell area, utilization
     - 68,160, 1,143,495 um2, 55.9% after the tree and repairs

27 checks passed, among them bench, coverage, gatesim (every run on the synthesized and final netlists from three random starts and from all ones), equiv, rtl, crossings, slack, clocks, power, ir, routing, antenna, drc, lvs and goals. Three failed:

::

  FAIL  electrical   17 of 19 items passed
        fail slew/func/slow_1p08V_125C: 2 pins over; worst remap27228/B 1.027 ns (at most 1), load_slew24919/X 1.022 ns (at most 1)
  FAIL  mutants      1 of 2 items passed
        fail all: 63.333 % (at least 85), 19 of 30 caught
  FAIL  record       (no runs/signoff.csv yet)

Diagnosis. The slew misses are one net of 663 um, driven by ``sg13g2_dlygate4sd3_1``, a buffer that slew repair put in and hold repair later turned into a delay cell. The sign-off's maximum RC is 12% above the flow's nominal extraction, which gives the last 2.7%. The mutant figure is that of the testbench at this commit; the tests added afterwards catch 23 of 30 (see the verification guide). The record had not been written yet.

The project's current-density check on this run's grid currents failed: the two-cut via stacks from the Metal1 rails to TopMetal1 carried up to 20.8 uA per cut, 144% of the technology LEF's 0.4 mA/um2 on a 0.19 um cut (5.2% if the value is read per cut). The stacks were widened to four cuts (commit ``0565d33``).

The kit's extra DRC rules were left out above 10,000 cells, as a release does.
