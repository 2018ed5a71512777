Test paths in the flow
======================

This run took the fixes of the first routed layout: ``test_mode`` and ``scan_en`` free in the flow's constraints, wider slew and capacitance margins, and the functional crossing bounds in shift mode. It also gave each scan chain a buffer at ``scan_in`` and an AND with ``scan_en`` at ``scan_out``, because the project's scan check had shown ``scan_out`` driven straight from the last flop, which left it unknown or high in functional operation. The RTL was that of commit ``587f63f``.

The sign-off's timing and structure groups then passed electrical (no slew, capacitance or fanout miss at any corner), structure and the corners, with a worst setup slack of +0.70 ns in the flow's report. One item failed:

::

  fail output_setup/shift/slow_1p08V_125C: -11.846 ns (at least 0), core_rst_n to rx_ready[0]; 24 of 388 endpoints miss

Diagnosis. Commit ``587f63f`` had masked ``rx_ready``, ``tx_valid`` and ``tx_last`` with synchronized resets so that a simulation from a random start sees them low in reset. In shift mode those synchronizers are bypassed, which joined the reset pins to the outputs through a few gates, a pin-to-pin path under the reset's 7.0 ns bound and the ports' 16 ns output delay.

Fix. The masks now take their own synchronized resets without a scan bypass (commit ``f6b1211``), as the host ports already did. The reset pins' recovery paths through the bypass, which had missed shift mode's 7.0 ns bound by 1.45 ns in the first routed layout, met it once the flow timed them.
