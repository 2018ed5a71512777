Sustained swap rate
===================

Each of the three sequencer tiles asks the context-swap DMA for one swap per command. The specification sets the sustained rate at 4.375 M swaps/s, which is 140 MHz / 32, one swap every 32 core_clk cycles and the DMA's rate without contention (Masbaton-SEQ specification, Context swap). The sign-off holds the figure ``bench_swap_rate_msps`` to at least 4.375. This record gives how the figure is measured, its value on the RTL and on the netlists of both steppings, and the DMA's rate when every tile stores to the context store without pause, for release 1.0 (A and B) and for release 1.1 (A2 and B2), whose DMA keeps its rate under store traffic.

Measurement
-----------

The ``workload`` run loads the ``workload`` program into every tile. Each pass of its loop starts at a deadline taken from ``CYCLE_COUNT`` and lasts exactly 96 cycles. The deadlines of tile t fall on 96 n + 32 t, so the three tiles ask in turn, one request every 32 cycles. A pass waits on ``SWAP_SYNC`` for the swap asked for in the previous pass, pops the next descriptor and writes ``SWAP_REQ``, which saves the other area into the previous command's slot and loads the next command's slot into it. The pass then works on the current command in its own area. If at least 36 cycles are left before the next deadline, it takes one received frame off its ring or echoes the header it holds as a one-word frame. A pass that starts 24 or more cycles late, or a refused swap, halts the tile. In the window the loop touches only its scratch, its local registers and the frame rings, so no tile accesses the store banks.

A swap is counted by the DMA's ``swap_count`` register, which AHB reads as ``SWAP_COUNT`` (0x8008). It steps at the edge that raises ``swap_done`` at the tile, one core_clk edge after the DMA's last port-B write of the loaded area has reached the scratch (for a save alone, once its store writes have been granted). A refused request raises ``swap_done`` with the error bit and is not counted.

The window opens once every tile has completed 40 commands, after the loops have settled. The testbench then holds the AHB bus and starts two ``SWAP_COUNT`` reads exactly 42,852 hclk cycles apart, which is 428.52 us, 60,000 core cycles and 625 passes. Both reads meet the three clocks and every loop at the same phase, so the count difference has no error at the window's ends. The figure is that difference divided by 428.52 us. Its resolution is one swap, 0.0023 M swaps/s. ``SWAP_WAIT_CYCLES`` of every tile is read before and after the window, and the run fails if any of them grew or if the rate is below 4.375. The run prints these lines:

::

  FIGURE window_start_ns 138869.1
  FIGURE window_end_ns 567389.1
  FIGURE swap_rate_msps 4.3755
   589229.1 ns workload: 1875 swaps in 428.52 us (60000 core cycles)

The sign-off's bench check builds the testbench with Verilator and runs each entry of the bench's ``plusargs`` in ``design.json`` from the project root, with ``+period_ns=7.142`` added. ``+test=workload`` is the first entry, and the bench's ``seconds`` (40) bound all twelve runs together. A line ``FIGURE name value`` becomes the figure ``bench_name``, taken from the workload's run, so ``swap_rate_msps`` becomes ``bench_swap_rate_msps``. The limits file holds it to at least 4.375 as a goal, and the record check holds it within 2% of the 4.3755 in ``runs/signoff.csv``. The power figures use the same run between ``window_start_ns`` and ``window_end_ns``.

Note that 1,875 swaps give 4.3755 rather than 4.3750 only because core_clk runs at 7.142 ns, a little faster than 140 MHz. The figure equals the demand of three tiles at one swap per 96 cycles, so it shows that the DMA keeps up with that demand, not how much room it has left. One swap fewer in the window would read 4.3732 and fail.

Results
-------

.. list-table:: Workload swap rate
   :header-rows: 1

   * - Run
     - Design
     - Simulator
     - Swaps in the window
     - M swaps/s
   * - bench, commit ``133b7ea``
     - RTL
     - four-state, as the ``bench`` target runs it
     - 1,875
     - 4.3755
   * - signoff-5, ``bench`` check
     - RTL
     - Verilator, as the sign-off builds it
     - 1,875
     - 4.3755
   * - signoff-5, ``gatesim`` check
     - A stepping, synthesized and final netlists, from three random starts and from all ones
     - Verilator, cells from Liberty, no delays
     - 1,875 in each of the eight runs
     - 4.3755 in each
   * - signoff-b1, ``gatesim`` check
     - B stepping, synthesized and final netlists, the same four starts
     - the same
     - 1,875 in each of the eight runs
     - 4.3755 in each
   * - signoff-5 and signoff-b1, ``check-power``
     - final netlist of each stepping
     - four-state, the power check's netlist run
     - 1,875
     - 4.3755

The layouts of runs signoff-5 and signoff-b1 were built at commit ``a50e9b9``. The RTL, testbench and firmware are the same in every commit named here.

The sign-off's ``gatesim`` check runs all twelve bench runs on the synthesized and the final netlist, with cells taken from Liberty and no delays. It does run the workload, and each of its eight workload logs prints the same three ``FIGURE`` lines and 1,875 swaps. The check judges only the bench's verdict and records no figure (its ``figures`` are empty in ``report.json``), so the rate on a netlist is found only in the logs, such as ``gatesim/final/run.test=workload.seed1.log``. Because the workload run fails below 4.375 or when a tile waits, a passing workload item still bounds the rate. The check passed in both runs:

::

  PASS  gatesim      24 of 24 items passed, 1283 s   (signoff-5)
  PASS  gatesim      24 of 24 items passed, 1472 s   (signoff-b1)

The power check (``make check-power``) also runs the workload on the netlist, to record the activity of its window, and its log ``workload_netlist.log`` carries the same ``FIGURE swap_rate_msps 4.3755``. That check judges the netlist run by its verdict and by the window's start against the RTL run, not by the rate. It passed on the layouts of both runs (idle share 11.03% for both).

DMA under saturating store traffic
----------------------------------

The README's known gaps give about 38.6 cycles per swap when every tile stores without pause. No test, run or log in the repository measures that case, and no plusarg of the bench produces it. The ``contention`` test and the swap tests crowd one bank from two tiles, or from all three in bursts of eight stores, around a few swaps. The case is therefore measured at unit level by ``tests/dma/dma_saturation_tb.sv`` (``make dma-saturation``, run dma-saturation, RTL of commit ``af0a479``, unchanged since). It holds the crossbar, the DMA and the context store. Every tile asks for its next swap as soon as the last one is done, saving one area's slot and loading the next as the workload does. Each tile's crossbar port takes one store to the store window in every cycle in which it is ready. With the hold rule, a tile issues no store while its own swap request waits and raises the request only once its input buffer is empty, as ``seq_local_regs`` does. Each figure counts ``swap_count`` over 20,000 cycles after 2,000 cycles of start-up.

.. list-table:: DMA rate under store traffic (run dma-saturation, RTL of commit ``af0a479``)
   :header-rows: 1

   * - Storing tiles
     - Banks stored to
     - Cycles per swap
     - M swaps/s at 140 MHz
   * - none
     -
     - 32.00
     - 4.375
   * - 1
     - both, alternately
     - 32.00
     - 4.375
   * - 2
     - bank 0 only
     - 35.97
     - 3.892
   * - 2
     - both, alternately
     - 36.50
     - 3.836
   * - 3
     - both, alternately, or bank 0 only, or bank 1 only
     - 44.05
     - 3.178
   * - 3, hold rule
     - both, alternately, or bank 1 only
     - 36.63
     - 3.822
   * - 3, hold rule
     - bank 0 only
     - 37.31
     - 3.752

The README once gave about 38.6 cycles per swap, a figure that no committed run had produced. It lies between the hold-rule cases and three tiles storing in every cycle. Without stores the DMA completes exactly one swap per 32 cycles, as the specification's schedule gives, with no margin over the workload's need.

The loss comes from the schedule of a swap, and the arbiters are fair. Each store bank has a round-robin arbiter (``hub_arbiter``) over four requesters, the three tiles and the DMA's port of that bank at the highest index. With all three tiles requesting, it grants the DMA one cycle in four. A swap needs eight DMA accesses on each bank (four save writes and four load reads), so on one bank they span at least 29 cycles from the first grant to the last. The specification counts on this share being enough, because a bank is busy only 8 cycles in 32. The RTL, however, cannot spread a swap's accesses over all 32 cycles:

* A swap is promoted only at the previous swap's last port-B write (``release_swap``). Its first save word is offered to the bank 6 cycles later, after the port-B read, the tile's DOUT register and the pairing of two 32-bit words, so the first grant comes 7 cycles after the promotion at the earliest.
* A load read is issued only after the save write of its row has entered the same in-order buffer, with at most two reads outstanding per bank.
* Port B writes the loaded area in order, only after all 16 reads, and stops when the next load word has not arrived. After the last read is granted, its data reaches the DMA 4 cycles later and port B still writes the words behind it, so the swap ends 6 or 7 cycles after its last grant.

In an uncontended swap the DMA is granted from cycle 7 to cycle 26 and the swap ends at cycle 32, so this fill and drain of about 13 cycles stays inside the 32. Under saturation it adds to the 29 cycles of paced grants. In a trace of one swap with three storing tiles, the swap is promoted at cycle 3002 and the DMA is granted bank 0 at cycles 3011, 3015 and so on to 3039. Port B waits at index 4 from cycle 3026 to 3035 for the third load word of bank 0, and the swap is released at cycle 3046, 44 cycles after its promotion.

Against the workload's need of one swap per 32 cycles, three tiles storing in every cycle leave the DMA 27% short (3.18 M swaps/s), and with the hold rule 13% to 14% short (3.75 to 3.82 M swaps/s). The workload does not reach the case, because its tiles never access the store banks in the window. The loss would shrink if the DMA were granted ahead of the tiles while a swap is active, or if a swap's save reads could start before the previous swap's port-B writes end. Neither has been tried.

Release 1.1
-----------

Release 1.1 (A2 and B2) overlaps two swaps in the DMA and gives it every second grant of a store bank (the Masbaton-SEQ specification, Context swap). The workload run has a second, contended window since then, in which every tile asks for its next swap as soon as its last one is done and stores to both banks between requests (`contended-1.0 <contended-1.0.rst>`_). It counts ``SWAP_COUNT`` over 20,000 core cycles, prints ``FIGURE swap_rate_contended_msps`` and fails below 4.375; the A2 and B2 sign-offs hold ``bench_swap_rate_contended_msps`` to at least 4.375 as a goal. The first window is unchanged.

.. list-table:: Workload swap rate, release 1.1
   :header-rows: 1

   * - Run
     - Design
     - Simulator
     - First window
     - Contended window
   * - release 1.0 RTL with the bench patch alone (`contended-1.0 <contended-1.0.rst>`_)
     - release 1.0 RTL
     - four-state
     - 1,875 swaps, 4.3755
     - 588 swaps, 4.1165: the run fails
   * - release-1.1-a2 and release-1.1-b2, ``bench`` check
     - patched RTL
     - Verilator, as the sign-off builds it
     - 1,875 swaps, 4.3755
     - 1,143 swaps, 8.002
   * - release-1.1-a2 and release-1.1-b2, ``gatesim`` check
     - synthesized and final netlists of A2 and of B2, from three random starts and from all ones
     - Verilator, cells from Liberty, no delays
     - 1,875 in each of the 16 workload runs, 4.3755
     - 1,143 in each, 8.002
   * - release-1.1-a2 and release-1.1-b2, ``check-power``
     - final netlist of each stepping
     - four-state, the power check's netlist run
     - 4.3755
     - 8.002

A2 and B2 have one netlist: the B ECO changed nothing on A2 (`signoff-b2 <signoff-b2.rst>`_), so the B2 rows repeat the A2 netlist's figures under the B stepping's sign-off.

The DMA's rate under saturating store traffic comes from the unit-level run on the patched copy, ``make dma-saturation DMA_ROOT=build/eco/src DMA_LIMIT=28``: 17.01 cycles per swap (8.23 M swaps/s at 140 MHz) in every row, with and without the tiles' hold rule and with one, two or three storing tiles, against 32.00 to 44.05 for release 1.0 in the table above. With ``DMA_LIMIT=28`` a hold-rule row above 28 cycles per swap fails, and the same target fails on the release 1.0 RTL. With one tile whose request is presented to the DMA again at once, the unit run completes one swap every 38 cycles (37 in release 1.0), since a swap still holds its tile's port B for 32 cycles. A tile that writes ``SWAP_REQ`` again at once sees one every 40 cycles, because its waiting write completes one cycle after swap-done and its request passes the tile's request registers before the DMA takes it; that figure is derived from the RTL's cycles, not measured by this record's runs. The workload's tiles ask in turn, so this case does not bind.

.. list-table:: Swap rate by release, at 140 MHz
   :header-rows: 1

   * - Case
     - Release 1.0 (A and B)
     - Release 1.1 (A2 and B2)
   * - workload, first window (demand of three tiles at 96 cycles per command)
     - 4.3755 M swaps/s
     - 4.3755 M swaps/s
   * - workload, contended window
     - 4.1165 M swaps/s, below 4.375
     - 8.002 M swaps/s
   * - unit level, three tiles storing with the hold rule
     - 36.63 to 37.31 cycles per swap
     - 17.01 cycles per swap
   * - unit level, three tiles storing in every cycle
     - 44.05 cycles per swap
     - 17.01 cycles per swap

Commands
--------

Run these from the repository's root with the layouts built (``make repair b-eco``). The four-state RTL figure is the first run of the ``bench`` target (``make bench``, log ``build/bench/run1.log``). The gate simulations are the sign-off's ``gatesim`` check, whose workload logs lie in its folder (``build/signoff/masbaton_seq/gatesim`` for A, ``build/signoff/masbaton_seq_b/gatesim`` for B). The power check's netlist run writes ``workload_netlist.log`` under its work folder.

.. code-block:: sh

   make bench
   grep "FIGURE swap_rate_msps" build/bench/run1.log

   grep -H "FIGURE swap_rate_msps" build/signoff/masbaton_seq/gatesim/*/run.test=workload.*.log
   grep -H "FIGURE swap_rate_msps" build/signoff/masbaton_seq_b/gatesim/*/run.test=workload.*.log

   make check-power
   make check-power CHECK_LAYOUT=b CHECK_WORK=build/checks-b
   grep -H "FIGURE swap_rate_msps" build/checks/power/workload_netlist.log build/checks-b/power/workload_netlist.log

   make dma-saturation

Not measured
------------

* Every netlist simulation is zero-delay, so it shows function and cycle counts but says nothing about timing.
* The saturating case was measured only at unit level. The unit testbench's tiles are request generators, not firmware, and there is no frame, tag or AHB traffic. A bench test for it would have every tile run the interpreter's swap operation with argument bit 1 (return at once) between store bursts (operation 3, argument 3) on both banks, and divide the ``SWAP_COUNT`` difference over a fixed window as the workload does.
* The workload's figure cannot show the DMA's margin, because the demand equals the DMA's uncontended rate.
