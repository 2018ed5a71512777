Contended swap window on release 1.0
=====================================

The ``workload`` run now measures the swap rate a second time, while every tile stores to both store banks between its swap requests. On the release 1.0 RTL this window reads 4.1165 M swaps/s and the run fails, because the DMA that runs one swap at a time falls behind one swap per 32 cycles under store traffic. On the RTL with the overlapped DMA it reads 8.2680 M swaps/s and the run passes. In both cases the DMA, not the tiles' firmware, sets the count. The change is ``eco/10-contended-window.patch``, which touches only the testbench, the firmware and the bench's data list in ``design.json``. The overlapped DMA is ``eco/20-swap-overlap.patch``.

The overlapped DMA measured in this record is the first version of the change. The version in ``eco/20-swap-overlap.patch`` now moves the front swap back one cycle later and decides its store reads a cycle ahead, both for timing, and reads 1,143 swaps, 8.002 M swaps/s, in the same window (the sign-off's bench check on the patched copy).

Window
------

The first window, its figures, its check that no tile waits on a swap, and the power window between ``window_start_ns`` and ``window_end_ns`` are unchanged. After the first window and its checks, the testbench halts the three tiles and loads the ``contend`` program (``tests/cases/contend.S``) over AHB. It writes a request table, a check list and a few settings into each tile's scratch above the two context areas, where no swap reaches them.

Each tile's table first saves whatever slot each area holds, so that no slot stays resident, and then loads the tile's pool slots t + 3n (n = 0 to 15) into its two areas in turn. Every later request saves the slot that its area loaded two swaps before. After the last entry the firmware wraps to the first entry of the repeating part. Each tile stores to its own slot 48 + t, which no swap touches.

The firmware loop is short:

#. Write the next request to ``SWAP_REQ`` as soon as ``SWAP_STATUS`` shows the last swap done. A refused swap halts the tile on ``EBREAK``.
#. Fetch the request after it from the table and check for a doorbell.
#. Store to both banks of the tile's slot while the swap runs, reading ``SWAP_STATUS`` before every three stores, and go round again.

The hold rule of the RTL keeps the tile's stores back while its request waits and raises the request only once the tile's input buffer is empty, so the firmware does nothing for it. Three stores to a check keep the banks busy enough to slow the 1.0 DMA, and the next request still rises about 13 cycles after the last swap is done.

Once every tile has reported the hashes of the areas that the workload left, the loops run for 1,000 core cycles. The testbench then holds the AHB bus for 64 quiet hclk cycles and starts two ``SWAP_COUNT`` reads exactly 14,284 hclk cycles apart (142.84 us, 20,000 core cycles). Both reads cross to the core at the same phase, so the difference counts the swaps done in exactly 20,000 core cycles. A DMA at one swap per 32 cycles reads 625 swaps (4.3755), and 624 swaps read 4.3685. Between the reads ``DMA_STATUS`` is sampled about every 100 ns. The run prints ``FIGURE swap_rate_contended_msps`` and fails below 4.375, the limit of the ``bench_swap_rate_contended_msps`` goal of the A2 and B2 sign-offs.

A doorbell then stops each loop after its next request. The firmware waits for that swap, leaves its count in the store slot and reports how many swaps it asked for. The testbench applies the same requests to its reference model, rings a second doorbell and checks the firmware's hashes of both areas, the 16 pool slots and the store slot of every tile, and then ``SWAP_COUNT`` against the model.

Commands
--------

Build the copy with the bench patch alone, on the release 1.0 RTL, and the copy with every patch, and run the bench in the four-state simulator:

.. code-block:: sh

   make eco-tree ECO_DIR=build/eco-1.0 ECO_PATCHES=eco/10-contended-window.patch
   make bench DESIGN_JSON=build/eco-1.0/design.json BENCH_DIR=build/eco-1.0/bench
   make eco-tree
   make bench DESIGN_JSON=build/eco/design.json BENCH_DIR=build/eco/bench
   grep -E "FIGURE|swaps in|DMA_STATUS|asked for|error" build/eco-1.0/bench/run1.log

The testbench finds ``contend.hex`` through the folder that holds its own source (``__FILE__``), so it runs both from the root and from a patched copy, in both simulators. For the Verilator timing, the bench was built as the sign-off builds it (``--binary --timing``, 4 build threads) and each entry of the bench's ``plusargs`` was run from the root with ``+period_ns=7.142``.

Results
-------

.. list-table:: Swaps in the contended window of 20,000 core cycles
   :header-rows: 1

   * - RTL
     - Swaps
     - M swaps/s
     - Cycles per swap
     - ``DMA_STATUS``: swap in progress, request waiting
     - Run
   * - release 1.0
     - 588
     - 4.1165
     - 34.0
     - 1,415 and 914 of 1,415 samples
     - fails on this figure alone
   * - overlapped DMA
     - 1,181
     - 8.2680
     - 16.9
     - 1,415 and 79 of 1,415 samples
     - passes

Both simulators give the same figures. The 1.0 workload run prints:

::

  FIGURE swap_rate_msps 4.3755
  FIGURE swap_rate_contended_msps 4.1165
   822959.1 ns workload: 588 swaps in 142.84 us (20000 core cycles) from 672959.1 to 815799.1 ns, every tile storing
   822959.1 ns workload: DMA_STATUS showed a swap in progress in 1415 of 1415 samples and a request waiting in 914
   823319.1 ns error: contended swap rate 4.1165 M/s is below 4.375
   857989.1 ns workload: 660 contended swaps, both areas and 17 slots of each tile checked
  BENCH FAIL (1 errors)

The other eleven runs pass on release 1.0, and all twelve pass on the overlapped DMA. The overlapped DMA's 16.9 cycles per swap match the 16.78 to 17.01 that the specification gives for saturating stores with the tiles' hold rule (Context swap). The 1.0 DMA's 34.0 lie between its 32.00 without traffic and its 36.6 to 37.3 at saturation.

Who sets the count
~~~~~~~~~~~~~~~~~~

To tell the DMA's share from the firmware's, the window was run again with a measurement-only module bound into the tiles' local registers and the DMA, outside the patch. It times each tile's swaps between 690 and 800 us.

.. list-table:: Cycles of one tile's swap cycle, averaged over the three tiles
   :header-rows: 1

   * - Step
     - Release 1.0
     - Overlapped DMA
   * - swap done to ``SWAP_REQ`` write (firmware)
     - 10.0
     - 10.5
   * - ``SWAP_REQ`` write to request raised (input buffer drains)
     - 2.0
     - 2.0
   * - raised to taken by the DMA
     - 22.0
     - 1.0
   * - taken to done
     - 68.0
     - 37.3
   * - whole cycle
     - 102.0
     - 50.8

On release 1.0 each request waits 22 cycles to be taken and 34 more for the swap ahead of it, so the DMA sets the count. On the overlapped DMA the front stage was free with no checked request in 288 of 15,402 cycles (1.9%). Even if each of those cycles had been used, the window would have held at most about 17 more swaps (1.4%), so that is the most that the firmware can have cost. With a loop that only polls and never stores, the overlapped DMA reads 8.6600 (1,237 swaps) and release 1.0 reads exactly 4.3755.

The firmware's own limit follows from its 13.5 cycles between a swap's end and the next request being taken. A swap holds its tile's port B for at least 32 cycles, and each tile has one swap at a time, so three tiles can ask for at most 3 x 140 / 45.5 = 9.2 M swaps/s. That is 2.2 times the 1.0 figure but only 12% above the overlapped DMA's, and 5% above its 8.75 without store traffic.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each new check was seen to fail once, with a trial image of ``contend`` in a scratch copy on the overlapped DMA. A request that names another tile's slot halts the tiles (``error: tile 0 halted in the contended window (swap refused), TILE_STATUS 0x00000011``). A wrong last store fails the store slots' hashes, and a count report one short fails the area hashes (``error: completion 0x... is not the next owed completion of any tile``). Without ``contend.hex`` the run fails with ``error: firmware image build/eco/src/tests/cases/contend.hex is empty or missing``.

Run time
--------

The workload run simulates 864 us in place of 611 us. Loading ``contend`` and its tables and letting the loops settle take 67 us, the window 143 us, and the stop and read-back 42 us. In 10 interleaved pairs of Verilator runs the workload took 3.69 s on average against 2.70 s without the change (minimum 2.66 s against 1.94 s). All twelve runs took 28.9, 27.2 and 27.0 s with the change and 25.1, 25.4 and 30.4 s without it, on a shared machine with a load of 7 to 14 on 15 cores. The spread between passes is larger than the change. The sign-off's gate simulation and mutant runs repeat the workload run, so they grow by the same share.

Limits of the measurement
-------------------------

* Edge error. Both reads sample ``SWAP_COUNT`` at the same core phase, so the ends add no error. The count can still differ by one swap with the phase of the swaps inside the window, and one swap is 0.0070 M swaps/s.
* Margin. Release 1.0 reads 37 swaps (5.9%) below 625, and the overlapped DMA 556 swaps above.
* The 1.0 shortfall depends on the store pattern. Some trial loops with lighter traffic (one or two stores to a check) kept release 1.0 at exactly 4.3755. Loops with four to six stores to a check read 7.5 to 8.25 on the overlapped DMA, because they see the done status later. The chosen loop read 4.1165 to 4.1235 on release 1.0 and 8.205 to 8.268 on the overlapped DMA when the tiles' starts were staggered by a delay loop, and gave the same figures for seeds 1 to 5.
* The firmware would limit a DMA faster than about 9 M swaps/s, such as one that overlaps three swaps.

Not run
-------

* The sign-off was not run on the release 1.0 copy.
* Gate-level and power runs of the new workload were not made. Both run the workload, so on release 1.0 they fail with it.
* The measurement-only module is not part of the change, and no run of the change depends on it.
