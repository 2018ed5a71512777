Runs
====

Each row is one run of the flow on the full design (three tiles, 13 macros). Setup figures are at the slow corner (1.08 V, 125 C) with the specification's 5% derates and uncertainty; before the clock tree they use ideal clocks. Hold before the clock tree is not meaningful and is left out. A record of each run that decided something is linked from the first column. Records up to run ``signoff-4`` call the post-route repair stage the ECO stage (``make eco``, ``build/eco``). ``runs/signoff.csv`` holds the main figures of the latest whole sign-off of each stepping (rows ``masbaton_seq``, ``masbaton_seq_b``, ``masbaton_seq_a2``, ``masbaton_seq_b2``, ``masbaton_seq_a3`` and ``masbaton_seq_b3``), written by the sign-off command's ``--record``; the sign-off's record check compares later runs with it. The swap-rate measurement is in `swap-rate <swap-rate.rst>`_, and the hand-off views and their timing and power reports in `handoff <handoff.rst>`_.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - `trial-place <trial-place.rst>`_
     - first synthesis, incomplete tile RTL
     - detailed placement
     - -0.14
     - -1.03
     -
     - 0.2% (trial global route)
     -
     - 973,101
   * - `first-place <first-place.rst>`_
     - full RTL, ``a1f72b0``
     - detailed placement
     - +0.31
     - 0.00
     -
     -
     -
     - 996,037
   * - `first-route <first-route.rst>`_
     - full RTL, ``6aeea33``
     - routed, GDS
     - +0.63 (sign-off: met)
     - 0.00
     - +0.05 (fast)
     - none left after detailed routing
     - 0 router, 0 KLayout main rules
     - 1,121,263
   * - `test-paths <test-paths.rst>`_
     - RTL ``587f63f``, flow ``dfd36f9``
     - routed, GDS
     - +0.70
     - 0.00
     - met in func; shift output paths -11.8
     - none left after detailed routing
     - 0 router
     - not recorded
   * - `signoff-1 <signoff-1.rst>`_
     - ``ad744e7``
     - whole sign-off
     - +0.143 (sign-off)
     - 0.00
     - +0.052 (fast)
     - none
     - 0 (main rules), LVS clean
     - 1,143,495
   * - `grid-cuts <grid-cuts.rst>`_
     - ``0565d33``
     - routed, partial sign-off
     - met
     - 0.00
     - met
     - none
     - 0 router
     - not recorded
   * - `signoff-2 <signoff-2.rst>`_
     - ``5834538``
     - whole sign-off after the post-route repair
     - +0.224 (sign-off)
     - 0.00
     - +0.035 (fast)
     - none
     - 0 (main rules), LVS clean
     - 1,121,152

   * - `signoff-3 <signoff-3.rst>`_
     - ``c8bfb5d``
     - whole sign-off after the reset rework
     - +0.333 (sign-off)
     - 0.00
     - +0.093 (fast)
     - none
     - 0 (main rules), LVS clean
     - 1,145,041
   * - `signoff-4 <signoff-4.rst>`_
     - ``1664aa1``
     - whole sign-off on the frozen outline, SIGNOFF PASS
     - +0.245 (sign-off)
     - 0.00
     - +0.078 (fast)
     - none
     - 0 (main rules), LVS clean
     - 1,148,985
   * - `signoff-5 <signoff-5.rst>`_
     - ``a50e9b9`` (first attempt ``133b7ea``)
     - A stepping, whole sign-off under the final limits, SIGNOFF PASS (the first attempt failed on a ``scan_out`` buffer)
     - +0.381 (sign-off)
     - 0.00
     - +0.086 (fast)
     - none
     - 0 (main rules), LVS clean
     - 1,146,006
   * - `signoff-b1 <signoff-b1.rst>`_
     - ``a50e9b9``
     - B stepping, ECO and whole sign-off, SIGNOFF PASS
     - +0.380 (sign-off)
     - 0.00
     - +0.066 (fast, 60 ps)
     - none
     - 0 (main rules), LVS clean
     - 1,146,200
   * - `release-a, release-b <release-1.0.rst>`_
     - ``a886e56`` (layouts of ``4b5e9a1``, equal to ``a50e9b9``)
     - both steppings from a clean clone, whole sign-offs with ``--release``, SIGNOFF PASS
     - +0.381, +0.380 (sign-off)
     - 0.00
     - +0.086, +0.066 (fast)
     - none
     - 0 (main rules), LVS clean
     - 1,146,006, 1,146,200
   * - `a2-trial-1 <a2-trials.rst>`_
     - patched copy of ``9d1dd0e``, A2 plan of 849 cells on the layout of ``a50e9b9``
     - A2 functional ECO, whole sign-off as a trial: slack, electrical and clocks fail
     - -0.063 (sign-off)
     - -0.166
     - +0.047 (fast, flow's timing)
     - none
     - 0 (main rules), LVS clean
     -
   * - `a2-trial-2 <a2-trials.rst>`_
     - the same plan, A2 ECO of ``5516a07`` (median placement, new clock leaves, repeaters at detours, five rounds)
     - A2 functional ECO, whole sign-off as a trial: only slack fails
     - -0.016 (sign-off)
     - -0.016
     - +0.073
     - none
     - 0 (main rules), LVS clean
     - 1,178,756
   * - `signoff-a2-1 <signoff-a2.rst>`_
     - the same plan, A2 ECO of ``5516a07`` and last fix of ``800fe1e``
     - A2 whole sign-off with ``--record``: SIGNOFF PASS, 30 checks; project checks pass
     - +0.003 (sign-off)
     - 0.00
     - +0.079 (fast)
     - none
     - 0 (main rules), LVS clean
     - 1,179,652
   * - `clean-a <signoff-1.1.rst>`_
     - release 1.0 RTL, A rebuilt from a clean clone of ``c590f10`` (run ``clean-1.1``), release 1.0's DEF sum
     - A whole sign-off with ``--record``: SIGNOFF PASS, 29 checks; project checks pass
     - +0.381 (sign-off)
     - 0.00
     - +0.086 (fast)
     - none
     - 0 (main rules), LVS clean
     - 1,146,006
   * - `clean-b <signoff-1.1.rst>`_
     - B ECO on that A, release 1.0's DEF sum (run ``clean-1.1``)
     - B whole sign-off with ``--record``: SIGNOFF PASS, 30 checks; project checks pass
     - +0.380 (sign-off)
     - 0.00
     - +0.066 (fast, 60 ps)
     - none
     - 0 (main rules), LVS clean
     - 1,146,200
   * - `clean-a2 <signoff-a2.rst>`_
     - the same plan, A2 ECO of ``5516a07``, last fix with later rounds of ``ef767d4``, from a clean clone of ``c590f10`` (run ``clean-1.1``)
     - A2 whole sign-off with ``--record``: SIGNOFF PASS, 30 checks; project checks pass
     - +0.003 (sign-off)
     - 0.00
     - +0.079 (fast)
     - none
     - 0 (main rules), LVS clean
     - 1,179,676
   * - `clean-b2 <signoff-b2.rst>`_
     - B ECO on the A2 of ``clean-a2``, which changed nothing (run ``clean-1.1``)
     - B2 whole sign-off with ``--record``: SIGNOFF OPEN, frozen and the ECO-share goal pending (``tool:``); project checks pass
     - +0.003 (sign-off)
     - 0.00
     - +0.059 (fast, 60 ps)
     - none
     - 0 (main rules), LVS clean
     - 1,179,676
   * - `record-a2 <a2-trials.rst>`_
     - the same plan, A2 ECO of ``5516a07``, last fix of ``6970ee6`` (detour chains taken out), bench of ``6a11f78``
     - A2 whole sign-off with ``--record``: SIGNOFF PASS, 30 checks; project checks pass
     - +0.229 (sign-off)
     - 0.00
     - +0.061 (fast)
     - none
     - 0 (main rules), LVS clean
     - 1,179,378
   * - `record-b2 <a2-trials.rst>`_
     - B ECO on the A2 of ``record-a2``, which changed nothing
     - B2 whole sign-off with ``--record``: SIGNOFF OPEN, frozen and the ECO-share goal pending (``tool:``); project checks pass
     - +0.229 (sign-off)
     - 0.00
     - +0.041 (fast, 60 ps)
     - none
     - 0 (main rules), LVS clean
     - 1,179,378
   * - `release-1.1-a, release-1.1-b <release-1.1.rst>`_
     - release 1.0 RTL, A and B rebuilt from a clean clone of ``e36862d`` (run ``release-1.1``), release 1.0's DEF sums
     - whole sign-offs with ``--release``: SIGNOFF PASS; project checks pass
     - +0.381, +0.380 (sign-off)
     - 0.00
     - +0.086, +0.066 (fast, 60 ps for B)
     - none
     - 0 (main rules), LVS clean
     - 1,146,006, 1,146,200
   * - `release-1.1-a2 <signoff-a2.rst>`_
     - the A2 of ``record-a2``, rebuilt from that clone (run ``release-1.1``)
     - A2 whole sign-off with ``--release``: SIGNOFF PASS, nothing pending; project checks pass
     - +0.229 (sign-off)
     - 0.00
     - +0.061 (fast)
     - none
     - 0 (main rules), LVS clean
     - 1,179,378
   * - `release-1.1-b2 <signoff-b2.rst>`_
     - B ECO on that A2, which changed nothing (run ``release-1.1``)
     - B2 whole sign-off with ``--record``: SIGNOFF OPEN, frozen and the ECO-share goal pending (``tool:``); project checks and ``make check-b2-same`` pass
     - +0.229 (sign-off)
     - 0.00
     - +0.041 (fast, 60 ps)
     - none
     - 0 (main rules), LVS clean
     - 1,179,378
   * - `a3-floorplan t17 <a3-floorplan.rst>`_
     - release 1.1 RTL synthesized anew, A3's floorplan, release 1.0's tree scripts
     - global route
     - +0.47 (global-route estimate)
     - 0.00
     -
     - 1,271 tracks, 906 after repair
     -
     - 1,153,430
   * - `a3-trial c13 <a3-trials.rst>`_
     - release 2.0 RTL, A3's tree scripts on the ``t17`` placement
     - global route
     - +0.46 (global-route estimate)
     - 0.00
     - +0.09
     - 2,559 tracks
     -
     - 1,182,747
   * - `a3-route-1 <a3-trials.rst>`_
     - release 2.0 RTL, scripts of trial r8
     - routed and repaired; sign-off stopped by a cell and a net of one name
     - +0.053 (router)
     - 0.00
     - +0.059 (router, fast)
     - 2,715 tracks
     - 0
     - not read
   * - `a3-route-7, b3-route-7 <signoff-a3.rst>`_
     - release 2.0 RTL, ``b6c4316`` in a clean clone
     - A3 and B3 whole sign-offs with ``--record``: SIGNOFF PASS; project checks below
     - +0.234 (sign-off)
     - 0.00
     - +0.054, +0.033 (fast, 60 ps for B3)
     - 2,608 tracks at global route
     - 0 (main rules), LVS clean
     - 1,198,522, 1,198,609
   * - `a2-new <frame-ring-reset.rst>`_
     - release 1.1 RTL with the frame ring mend, A's flow, a trial in ``build/a2new``
     - routed and repaired; sign-off's parasitics, electrical and slack checks
     - +0.309 (sign-off)
     - 0.00
     - +0.077 (fast)
     - 148 tracks at global route
     - 0
     - not read
   * - `frame-rings <signoff-frame-rings.rst>`_
     - all six steppings, ``2c86944`` in a clean clone
     - whole sign-offs: A, B (``--release``), A2, B2 (``--record``) SIGNOFF PASS; A3, B3 SIGNOFF FAIL on mutants
     - +0.381, +0.380, +0.309, +0.312, +0.212, +0.212 (sign-off)
     - 0.00
     - +0.086, +0.066, +0.077, +0.056, +0.095, +0.075 (fast; 60 ps for B steppings)
     - 148 tracks at global route (A2)
     - 0 (main rules), LVS clean
     - A2 1,162,575, B2 1,162,827, A3 1,196,238
   * - `frame-rings-2 <signoff-frame-rings.rst>`_
     - all six steppings, ``007ac51`` in a clean clone, with the stopped-clock test in the release copies' bench
     - whole sign-offs with ``--release``: A, B, A2, B2, A3 SIGNOFF PASS; B3 (``--record``) SIGNOFF OPEN on its frozen check (``tool:``)
     - as ``frame-rings``
     - 0.00
     - as ``frame-rings``
     - as ``frame-rings``
     - 0 (main rules), LVS clean
     - as ``frame-rings``
