Store arbiter mutant and the grant bound check
==============================================

The mutant check of the A2 sign-off, on the patched copy with its default draw, left mutant 29 alive. It holds bit 2 of ``masked`` at 0 in the arbiter of store bank 0 (``rtl/store_arbiter.sv`` line 22, ``assign masked = request & ~served;``, in ``u_xbar.g_store_target[0].u_arbiter``). Tile 2 then never counts among the requests above the last winner, and is granted only when no other tile or the DMA is among them. While tiles 0 and 1 both keep asking for bank 0, tile 2 waits until one of them stops. The interface specification (Where two requests meet) and the Masbaton-SEQ specification (Context swap) grant a request at the head of a tile's input buffer within 2S = 6 core cycles, so the mutant breaks a stated rule. Only the unit bench of ``make dma-check`` caught it, because it reads the arbiters' grants inside the crossbar. On the mutant copy below it fails 7 of its 8 runs, and the waits that it reports for tile 2 reach 147 cycles. No test of the top-level bench had two tiles keep one bank busy while a third waited for it. The workload's contended window does show the mutant, at 6.9168 M swaps/s with tile 2 asking for 310 swaps against 397 for tiles 0 and 1, but that is above the 4.375 bar, so the run passes.

The check
---------

``eco/30-store-grant-bound.patch`` applies after the contended window and the DMA change, and touches only ``tb/masbaton_seq_tb.sv`` of the patched copy. It adds a store bank grant bound to the ``contention`` test, after its store bursts. The bench sees only the ports. Loads and stores are interpreter commands on ``cmd``, and their results and times return as completions on ``cpl``, so the check needs no name inside the block and runs alike on the RTL, on netlists and on a mutated model.

Each tile first times one load from each bank alone, with the interpreter's timed load (core cycles between two ``CYCLE_COUNT`` reads around the load). Then, for each bank and each tile in turn, the other two tiles issue 192 word stores back to back into that bank, eight to a group, and the tile times six loads from a slot of its own in the same bank. The load alone is granted in its first cycle at the head of the input buffer, so under the bound a load behind the streams takes at most 2S - 1 = 5 cycles more than alone. A load that takes longer fails the run with ``error: tile T's load from store bank B took N cycles more than alone under two store streams, bound 5 (grant within 6 cycles)``. A stream whose completion comes before the last timed load's fails it too, because the bound was then not under test. At the end the streamed slots are read back against the reference model. The load words themselves are not checked.

The DMA does not swap during the streams. The check therefore holds the tiles to the bound among themselves, and a tile's turns behind the DMA stay with ``make dma-check``. A version whose streaming tiles posted swaps between their groups was tried and dropped. The interpreter completes a swap command before it takes the next burst, so the streams stopped while the DMA's bank accesses ran, and a monitor of the arbiter's requests (for analysis only, not part of the change) counted no cycle in which the DMA and a tile asked for bank 0 together.

The change alters no firmware, no image and nothing in ``design.json``. The first window (4.3755 M swaps/s), the contended window (8.002 M swaps/s), the power window and ``shared_load_extra_cycles`` (5) read as before, and no ``FIGURE`` line is added, so the record of the A2 and B2 sign-offs is untouched.

Commands
--------

The work folder is ``/var/cache/masbaton/mutant-work``. The patched copy with all three patches, and a copy with the mutant, were built as below. The mutant copy gives ``store_arbiter`` a parameter ``STUCK_LOW`` that clears bits of ``masked``, and ``xbar.sv`` sets it to ``4'b0100`` for bank 0 and to 0 for bank 1.

.. code-block:: sh

   make eco-tree ECO_DIR=/var/cache/masbaton/mutant-work/eco30
   make eco-tree ECO_DIR=/var/cache/masbaton/mutant-work/mutant30

The sign-off's A2 configuration was copied for each copy into ``config/eco30`` and ``config/mutant30``, with ``design`` and the synthesized netlist's path pointing into the copy. Every other line, and the included limits, stay the A2 configuration's. The runs below are named by their output folders.

.. code-block:: sh

   make dma-check DMA_ROOT=/var/cache/masbaton/mutant-work/mutant30/src \
       DMA_WORK=/var/cache/masbaton/mutant-work/dma-mutant30
   signoff run /var/cache/masbaton/mutant-work/config/mutant30/masbaton_seq_a2.toml -j 4 \
       --only lock,design,bench --out /var/cache/masbaton/mutant-work/signoff/bench-mutant30
   signoff run /var/cache/masbaton/mutant-work/config/eco30/masbaton_seq_a2.toml -j 4 \
       --only lock,design,bench --out /var/cache/masbaton/mutant-work/signoff/bench-eco30
   make bench DESIGN_JSON=/var/cache/masbaton/mutant-work/eco30/design.json \
       BENCH_DIR=/var/cache/masbaton/mutant-work/bench-eco30
   signoff run /var/cache/masbaton/mutant-work/config/eco30/masbaton_seq_a2.toml -j 4 \
       --only lock,design,bench,coverage,mutants --out /var/cache/masbaton/mutant-work/signoff/mutants-eco30

The run on the mutant
---------------------

Run ``bench-mutant30`` ends SIGNOFF FAIL on the bench check, with 16 of 17 items passed. Only ``test=contention`` fails, and the workload run passes with its contended window at 6.9168. The contention run's log::

   372888.3 ns contention: a store load alone takes 7 cycles between counter reads
   384915.4 ns error: tile 2's load from store bank 0 took 342 cycles more than alone under two store streams, bound 5 (grant within 6 cycles)
   384915.4 ns error: tile 0's stores to bank 0 ended before tile 2's timed loads
   384915.4 ns error: tile 1's stores to bank 0 ended before tile 2's timed loads
   398928.0 ns contention: store loads under two store streams took at most 342 and 1 cycles more than alone on banks 0 and 1, bound 5
   431224.1 ns contention: failed with 3 errors
  BENCH FAIL (3 errors)

Tile 2's first load waits until the streams of tiles 0 and 1 have ended. The four-state simulator gives the same lines on the mutant copy.

The runs on the patched copy
----------------------------

Run ``bench-eco30`` ends with the bench check passed, 17 of 17 items, all twelve runs of the patched ``design.json`` among them. ``make bench`` in the four-state simulator passes all twelve runs with the same figures. In the contention run every load under the streams takes at most 1 cycle more than alone, on both banks, and the streams go on for at least 122 cycles after the last timed load::

   372759.7 ns contention: a store load alone takes 7 cycles between counter reads
   396585.4 ns contention: store loads under two store streams took at most 1 and 1 cycles more than alone on banks 0 and 1, bound 5
   396585.4 ns contention: the streams went on for at least 122 cycles after the last timed load

The same figures come with seeds 1 to 6 and with core periods of 7.0 and 7.3 ns. The contention run was also built on the flattened synthesized and final A2 netlists of the A2 sign-off's gate simulation, with the patched bench in place of its own, and passed from all ones and from three random starts on each, with the same figures.

Run ``mutants-eco30`` draws the same 50 mutants as the A2 sign-off and passes. Mutant 29 is now caught by ``test=contention``. The draw over all modules catches 27 of 30 (90%, bar 26), and the control draw 19 of 20 (95%, bar 14), with mutant 90 proved equivalent and mutant 95 set aside as in the A2 sign-off. The survivors are 17, 21 and 25 of the first draw and 111 of the control draw. Coverage stays at 99.81% of lines and 99.55% of branches. From ``mutants.csv``::

   29,all,caught,test=contention,"../../var/cache/masbaton/mutant-work/eco30/src/rtl/store_arbiter.sv:22: bit 2 of '~served' stuck at 0, in the logic of u_xbar.g_store_target[0].u_arbiter.masked (Yosys's $not, pin Y, bit 2 of 4)"
   17,all,survived,,../../var/cache/masbaton/mutant-work/eco30/src/rtl/clock_gate.sv:10: u_tx0.u_link_gate.enable stuck at 1 at pin GATE of u_tx0.u_link_gate.u_cell
   21,all,survived,,../../var/cache/masbaton/mutant-work/eco30/src/rtl/seq_fifo.sv:41: g_seq[0].u_tile.u_local.u_completion_fifo.read_pointer is never reset
   25,all,survived,,../../var/cache/masbaton/mutant-work/eco30/src/rtl/sram_1p_256x64.sv:27: '~write' stuck at 1 at pin A_REN of g_seq[2].u_tile.u_imem.u_macro
   111,control,survived,,"../../var/cache/masbaton/mutant-work/eco30/src/rtl/frame_tx.sv:134: '(|(~idle)) | fetch_valid' inverted in '(|(~idle)) | fetch_valid | capture_valid', in the logic of u_tx0.link_busy"

The bench check took 29 s in run ``bench-eco30``, and the mutant check 508 s in run ``mutants-eco30``, both at 4 threads. A layout run shared the machine during the second.

Other mutants of the store arbiters
-----------------------------------

The same kind of edit, outside the draw, gave these results in the contention run.

.. list-table:: Bits of ``masked`` held at 0
   :header-rows: 1

   * - Bank
     - Bit
     - Contention run
   * - 0
     - 2 (tile 2, mutant 29)
     - fails, 342 cycles more than alone
   * - 1
     - 2 (tile 2)
     - fails, 342 cycles more than alone
   * - 0 and 1, each alone
     - 1 (tile 1)
     - fails, 13 cycles more than alone
   * - 0
     - 0 (tile 0)
     - passes
   * - 0
     - 3 (the DMA)
     - passes, and ``test=swap_order,swap_same_slot,swap_wait`` fails

Bit 0 matters only before the first tile grant after a reset, because every tile grant marks tile 0 as served. The DMA's bit is caught by the swap ordering run, not by this check.

Run time
--------

The contention run simulates 429 us in place of 404 us. In 10 interleaved pairs of Verilator runs it took 0.878 s on average against 0.836 s without the change. All twelve runs together took 13.35 and 13.24 s with the change and 13.30 and 13.31 s without it, in the sign-off's bench check.

In the whole sign-offs
----------------------

When this record was first written, the whole A2 and B2 sign-offs had not been run with the new bench, because the A2 layout in the build folder was being rebuilt. They were run later on the A2 and B2 of commit ``6970ee6`` with the bench patch of ``6a11f78`` (runs ``record-a2`` and ``record-b2``, ``--record``). In both the bench passed 17 of 17 items and the gate simulation of all twelve runs on the synthesized and final netlists 24 of 24. The A2 sign-off's mutant check, with its default draw, caught 27 of 30 (90%, bar 85%) and 19 of 20 in control logic (95%, bar 70%): mutant 29 is caught, and the survivors are 17, 21, 25 and 111, as in run ``mutants-eco30`` above. Coverage read 99.81% of lines and 99.55% of branches. The record runs wrote ``runs/signoff.csv`` again, for the new A2 layout; the bench's own figures in it did not move.
