Fifth whole sign-off, the A stepping under the final limits
===========================================================

The limits gained a goal on the die area (4,237,500 to 4,238,200 um2), and the constraints changed in one place: ``hresetn`` is now an AHB input with 4.5 ns outside against the mean ``hclk`` arrival and 0 ns inside (16.0 ns in shift), so that recovery and removal at the AHB flops are timed on the built tree. Its 5.5 ns max delay and the false path on its hold side are gone. The A flow's last stage is now called the post-route repair (``make repair``, ``build/repaired``).

The first whole sign-off of that build, on commit ``133b7ea``, failed one item:

::

  FAIL  electrical   18 of 19 items passed
          fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[6]
  SIGNOFF FAIL masbaton_seq (not signed off): 28 passed; failed: electrical

Each ``scan_out`` is driven by the AND gate that holds it low outside shift. Earlier layouts passed only because repair had buffered every one of these nets for its load, and in this build it left chain 6 alone. The scan stitch now gives every ``scan_out`` a buffer of its own, at the pin and kept as it is, so that the long wire from the chain's last flop lies before it, where repair can buffer it. A first version put the buffer at the last flop, and its wire to the east edge read 2.0 ns of slew at ``scan_out[7]``.

The layout was then rebuilt in a clean checkout (A flow at commit ``deaab39``, unchanged since) at 8 threads, and the whole sign-off ran on it with ``--record``. This is run ``signoff-5``:

::

  PASS  electrical   19 of 19 items passed
  PASS  slack        42 of 42 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          12 of 12 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        3 of 3 items passed
  SIGNOFF PASS masbaton_seq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  figures: ... synth_cells=50751 die_area_um2=4.2379e+06 core_area_um2=4.1718e+06 cell_area_um2=1.146e+06
           power_mw=92.162 setup_slack_ns=0.38079 hold_slack_ns=0.085989

The goals are the swap rate (4.3755 M swaps/s) and the die area (4,237,868.68 um2).

``hresetn`` at the AHB flops
----------------------------

.. list-table:: Worst ``hresetn`` slack, run signoff-5
   :header-rows: 1

   * - Mode
     - Recovery, slow corner
     - Removal, fast corner
     - Removal, slow corner
   * - func
     - +4.092 ns (``u_ahb.bridge_request``)
     - +0.220 ns (``u_ahb.hrdata[10]``)
     - +0.652 ns
   * - shift
     - +22.492 ns
     - +0.220 ns
     - +0.652 ns

Removal holds without a synchronizer, by 0.220 ns at the fast corner, so no RTL change was needed for it.

Before and after
----------------

.. list-table:: Main figures, signoff-4 and signoff-5
   :header-rows: 1

   * - Figure
     - signoff-4
     - signoff-5
   * - setup slack, slow (func), shift
     - +0.245 ns, +1.190 ns
     - +0.381 ns, +0.855 ns
   * - hold slack, fast (func)
     - +0.078 ns
     - +0.086 ns
   * - worst slew, slow
     - 0.791 ns
     - 0.803 ns (``_058683_/B1``)
   * - clock latency, skew, clock-pin slew
     - 2.135 ns, 0.285 ns, 51 ps
     - 2.586 ns, 0.268 ns, 52 ps
   * - port register skew
     - 0.131 ns
     - 0.139 ns
   * - power (workload, typical)
     - 90.4 mW (30.6 mW SRAMs, 15.9 mW clock tree)
     - 92.2 mW (30.5 mW SRAMs, 17.3 mW clock tree)
   * - static IR drop
     - 1.07 mV (0.09%)
     - 0.96 mV (0.08%)
   * - coverage, lines and branches
     - 99.7%, 99.3%
     - 99.7%, 99.3%
   * - mutants, all and control
     - 86.7%, 95.0%
     - 86.7%, 95.0%
   * - synthesized cells, placed cells, cell area
     - 50,666, 68,397, 1,148,985 um2
     - 50,751, 68,112, 1,146,006 um2
   * - die area
     - 4,237,868.68 um2 (no goal)
     - 4,237,868.68 um2

The worst setup path now runs from ``u_tx1.flushed[3]`` to ``g_seq[0].u_tile.u_core.execute_value_1[23]``, a flag of the transmit path read by tile 0 across the die. The tag table read of signoff-4 is no longer the worst. The core_clk latency grew by 0.45 ns with skew 17 ps smaller; the cause was not traced.

Unchecked
---------

The kit's extra DRC rules are left out above 10,000 cells, glitch power is not counted (the activity comes from a run without cell delays), the SRAMs are black boxes to LVS and DRC, and the crossings check takes the reset crossings ``core_rst_n`` and ``hresetn`` as listed, without verifying them. The post-route repair extracts with the platform's via resistance of 2 ohm, a tenth of the technology LEF's, so it judged slew lower than the sign-off does. Four nets are over the B stepping's 0.75 ns at the slow corner, and the B ECO mends them.
