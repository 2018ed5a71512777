Masbaton-SEQ verification
=========================

The testbench ``masbaton_seq_tb`` drives every port of ``masbaton_seq`` and checks what comes out against a reference model written from the Masbaton-SEQ interface specification. The tiles run small RV32E programs that the testbench loads over AHB, and commands on ``cmd`` tell them what to do. Each command's completion on ``cpl`` carries a result that the reference model predicts, so tag lookups, context swaps and memory accesses inside the block are checked through the ports. Frames sent on the receive lanes come back on the transmit lanes of the same PHY and are compared word for word.

Running the testbench
---------------------

The sign-off builds the testbench with Verilator and runs it once for each entry of the run table below, from the project root, with ``+period_ns=7.142`` added. To run it yourself against the RTL, assemble the firmware, then build with the RTL and testbench files that ``design.json`` lists and the kit's functional cell and SRAM models. Verilator 5.046 takes the kit's model of the ``sg13g2_slgcp_1`` clock-gate cell as it is:

.. code-block:: sh

   tests/cases/build_firmware.sh
   C=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
   M=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
   verilator --binary --timing -Wno-fatal --timescale 1ns/1ps +define+FUNCTIONAL --top-module masbaton_seq_tb \
       $(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))') \
       $C/sg13g2_udp.v $C/sg13g2_stdcell.v \
       $M/RM_IHPSG13_1P_256x64_c2_bm_bist.v $M/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
       $M/RM_IHPSG13_2P_256x32_c2_bm_bist.v $M/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
       $M/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
   obj_dir/Vmasbaton_seq_tb +test=frames,frame_drop +period_ns=7.142

``make bench`` runs the same file list in the four-state simulator (see ``tools/README.rst``), once for each run.

``+test=`` takes one test or a list of tests separated by commas, which run one after the other in the order given. Each test starts from its own reset and boot, with fresh reference models, fresh driver and monitor counts, and the random sources seeded from ``+seed=`` as at the start of a run, so a test behaves as it does alone. Every progress line carries the name of the test that prints it, and each test ends with a line that says whether it passed. A run fails when any of its tests fails. It then prints ``BENCH FAIL`` with the error count and ends with ``$fatal``, so the simulator exits with an error and ``make bench`` fails. A run whose tests all pass ends with ``BENCH PASS``. A watchdog fails the run when a test is still running 3 ms of simulated time after its start.

The clocks run at 7.142 ns (``core_clk``), 13.333 ns (``link_clk``) and 10.0 ns (``hclk``), with different phase offsets, so that their edges drift against each other. For the first test of a run every reset is asserted at 0.5 ns, before the first clock edge. Before each later test all three are asserted at once, 1.3 ns after a ``core_clk`` edge and at least 0.3 ns away from any ``link_clk`` or ``hclk`` edge. ``link_rst_n`` is released 2.67 ns after a ``link_clk`` edge, ``core_rst_n`` 0.75 ns after a ``core_clk`` edge about 40 ns later, and ``hresetn`` 1 ns after the next ``hclk`` edge.

Every other input also changes 1 ns after the rising edge of its clock, and every output is sampled at the edge. The drivers set the values for the next cycle at the edge, and a process of their own module applies them 1 ns later. Keep to this when you add stimulus, for two reasons. A value driven at the edge itself races with the block's gated clocks. Verilator also does not re-evaluate the block's combinational logic after a write made from a class method, such as the tasks of the ``bench`` class, so a port written there directly is not seen by the clock gates and decoders behind it.

.. list-table:: Testbench files
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/ref_model.sv``
     - reference model: tag table, context store and residency table, frame scoreboard and ring counts, the core view of each ring (read-ahead rule, ``FLUSHED``, ``FLUSH_PENDING`` and ``FRAME_STATUS``), descriptor routing and completion merge, AHB map and errors
   * - ``tb/ahb_master.sv``
     - AHB-Lite master with single transfers, incrementing bursts, IDLE and BUSY cycles, and a response-protocol monitor
   * - ``tb/host_port.sv``
     - command driver and completion monitor, with the reset and hold rules of both ports
   * - ``tb/frame_lanes.sv``
     - receive drivers and transmit monitors for the eight PHYs, with gaps, backpressure, the reset rules of both lanes and the bound on transmit gaps
   * - ``tb/masbaton_seq_tb.sv``
     - clocks, resets, the block and the runs
   * - ``tests/cases/*.S``
     - firmware, assembled into ``tests/cases/*.hex`` by ``tests/cases/build_firmware.sh``

Firmware
--------

Three programs run on the tiles. ``interp`` is a command interpreter used by every test except ``workload``. It waits on ``EVENT_WAIT`` for a command, a received frame or a doorbell. A received frame that is complete in its ring is copied to the transmit ring of the same PHY, with its first word inverted when the receive header flags it as truncated. A doorbell is answered with a completion whose low word is ``0xF0`` plus the tile number. ``workload`` runs the timed loop described below. ``tag_clear`` posts one tag insert as soon as it starts, for the test that checks the table clear after a core reset.

An interpreter command is one descriptor. Word 0 holds the port in bits 1:0, the operation in bits 7:4, its argument in bits 15:8 and a sequence number in bits 31:16, with operand A in its high half. Word 1 holds operand B in its low half and operand C in its high half. The completion returns the low half of word 0 and then the result.

.. list-table:: Interpreter operations
   :header-rows: 1

   * - Op
     - Name
     - Action and result
   * - 0
     - echo
     - A xor B xor C
   * - 1
     - tag
     - writes A to ``TAG_CMD``, then returns ``TAG_RESULT`` once its done bit is set
   * - 2
     - swap
     - writes A to ``SWAP_REQ`` and returns ``SWAP_SYNC``. Argument bit 0 first stores B at address C, bit 1 returns 0 at once without waiting. Bit 2 stores B at address C and B+1 at C+48 just before the write, then issues 64 word stores in consecutive cycles to words 0 to 63 of transmit buffer 1, word w taking B+2+(w mod 4), and returns ``SWAP_STATUS`` as read after the last store in bits 5:4 and ``SWAP_SYNC`` in bits 1:0
   * - 3
     - store
     - stores B at address A, as a byte, halfword or word (argument 0, 1 or 2). Argument 3 issues eight word stores back to back, 16 bytes apart, which take B to B+7, and repeats them C more times
   * - 4
     - load
     - loads from address A with ``lb``, ``lh``, ``lw``, ``lbu`` or ``lhu`` (argument 0, 1, 2, 4 or 5). Argument 3 issues eight word loads back to back, 16 bytes apart, repeats them C more times and returns the XOR of the eight words
   * - 5
     - fill
     - scratch words A to A+C-1 take B, B+1 and so on
   * - 6
     - hash
     - hash of scratch words A to A+C-1
   * - 7
     - store fill
     - C words from address A, the argument in words apart, take B, B+1 and so on
   * - 8
     - store hash
     - hash of C words from address A, the argument in words apart
   * - 9
     - fault
     - jumps to faulting instruction number ``arg`` at address ``0x700 + 4 arg``
   * - 10
     - wait event
     - sets ``EVENT_ENABLE`` to A, returns ``EVENT_WAIT``, then clears the events in B
   * - 11
     - spin
     - stays busy for A core cycles
   * - 12
     - registers
     - the OR of x1 to x15 as they were when the program started
   * - 13
     - timed load
     - core cycles between two ``CYCLE_COUNT`` reads around a load from A
   * - 14
     - sync
     - ``SWAP_SYNC``
   * - 15
     - upper
     - the result of ``AUIPC`` with the upper immediate ``0xABCDE``, less the address of the next instruction, which is always ``0xABCDDFFC``. Argument 1 instead makes A passes of a loop in which a taken branch skips two illegal words and lands on a jump, and a jump skips two illegal words and lands on the loop's taken branch. It returns the passes in bits 31:16 and the number of times the jump at the branch target fell through in bits 15:0

The hash starts at 0 and, for each word, rotates left by 3 bits and then takes the exclusive OR with the word.

Runs
----

The twelve runs group the tests that share a subject, so that the sign-off's limit of twelve runs holds. ``workload`` and ``idle`` run alone, because the power check reads their ``FIGURE`` lines.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Tests
   * - ``test=workload``
     - the timed loop of the swap-rate measurement
   * - ``test=idle``
     - waiting tiles, then events aimed at them
   * - ``test=reset_core,reset_core_tx``
     - core reset in mid-traffic, and with a transmit frame held
   * - ``test=reset_link,flush_link``
     - link reset in mid-frame, and the ``FLUSHED`` handshake
   * - ``test=reset_host,reset_edges``
     - ``hresetn`` pulses, and each reset between clock edges
   * - ``test=contention``
     - shared targets under load
   * - ``test=tag``
     - the tag table
   * - ``test=frames,frame_drop``
     - frames of every length, and cut frames dropped at once
   * - ``test=ahb,jump_over_illegal,sram_hold``
     - the AHB map, halt causes, jumps over illegal words, and a frame received in test mode
   * - ``test=swap_order,swap_same_slot,swap_wait``
     - swap ordering, one slot named twice, and a swap waited for on ``EVENT_WAIT``
   * - ``test=random +seed=1``
     - random traffic
   * - ``test=random +seed=2``
     - random traffic from another seed

.. list-table:: Tests
   :header-rows: 1

   * - Test
     - Drives
     - Checks
     - Finding
   * - ``workload``
     - the 96-cycle loop on every tile, commands for all tiles, frames on all eight PHYs
     - every completion against the model's context data, every echoed frame header, no tile waiting for a swap in the window, the swap rate
     - R1, R4
   * - ``idle``
     - tiles in ``EVENT_WAIT`` for 40 us with all clocks running, then a doorbell, a command, a frame and two swaps aimed at each waiting tile
     - no output moves, ``TILE_STATUS``, ``TILE_PC``, ``EVENT_STATUS``, ``SWAP_COUNT``, ``FRAME_STATUS``, ``DMA_STATUS`` and ``TAG_STATUS`` stay put, ``CYCLE_COUNT`` advances, every event wakes its tile and every swap lands
     - R4
   * - ``reset_core``
     - random commands, frames both ways and AHB reads, a core reset under an AHB read in flight and half-sent frames, a command and receive words waiting at the release, AHB accesses in the first cycle after the release and once ``AHB_STATUS`` clears. Then a second core reset with a frame started on every PHY of transmit buffer 0 and held there by ``tx_ready`` low, and with tile 0's completion FIFO full behind a low ``cpl_ready``
     - ``cmd_ready``, ``cpl_valid`` and ``rx_ready`` low in reset, ERROR for the access in flight and for core addresses in reset, frames never cut or merged, receive frames discarded up to ``rx_last``, started transmit frames finished, all traffic after the release. While the held frames wait, each ring of buffer 0 reads ``RD_COUNT`` = ``WR_COUNT`` + 64 and ignores a ``WR_COUNT`` write, the idle rings of buffer 1 read equal counts and ``FRAME_STATUS`` reads 0. Once the frames have left, the counts are equal, and frames and tile 0's completions flow again
     - R5, R7
   * - ``reset_core_tx``
     - a core reset while PHY 0 holds ``tx_ready`` low after taking 10 words of a 40-word transmit frame, then tile 0 alone restarted with every PHY mapped to it and a new 25-word frame on PHY 0
     - while the old frame is held, transmit ring 0 reads ``RD_COUNT`` = ``WR_COUNT`` + 64, ``FRAME_STATUS`` does not show it and PHY 0 takes no word. Once ``tx_ready`` rises, the held frame and the new one come back whole and separate
     -
   * - ``reset_link``
     - the same traffic and a link reset in mid-frame on both lanes
     - ``rx_ready`` and ``tx_valid`` low in reset, no cut or merged frame after the release, every frame sent after the release looped back, commands and AHB undisturbed
     - R7
   * - ``flush_link``
     - the firmware's frame and flush handling off on every tile, a 20-word frame received and its header read, half a transmit frame written, then a link reset, a stale ``RD_COUNT`` of 21 and a stale ``WR_COUNT`` of 21, the ``flush`` event and two rounds of frames on every PHY
     - the rings ignore the stale counts, ``FLUSHED`` reads 1 on every ring both ways, ``EVENT_STATUS.flush``, ``FLUSH_PENDING`` of each tile shows its own PHYs and ``FRAME_STATUS`` reads ``0xFFFF0000``. Once the firmware has cleared the flags, every count, ``FLUSHED``, ``FLUSH_PENDING`` and ``FRAME_STATUS`` reads 0, and every frame after the flush comes back with nothing stale
     -
   * - ``reset_host``
     - traffic on tiles 0 and 1, six ``hresetn`` pulses under a write in flight at different points of the handshake and after odd and even numbers of transfers, a write in the first cycle after each release
     - the first write lands, no replayed or phantom write overtakes it, at most one doorbell per dropped doorbell write, commands and frames undisturbed
     - R5
   * - ``reset_edges``
     - random traffic, then each reset alone between edges of its clock: ``core_rst_n`` 3 ns before the ``link_clk`` edge that takes an ``rx_last`` word of PHY 0, under AHB reads, then ``link_rst_n``, then ``hresetn`` under a read in flight
     - the port-edge assertion below, all traffic against the model, and frames and commands after each release
     -
   * - ``contention``
     - all tiles storing to bank 0 and posting tag operations while the DMA swaps, bursts of eight back-to-back stores from every tile into bank 0 while the DMA swaps, so that each tile's crossbar input buffer fills, a full command FIFO for tile 0 with commands for tiles 1 and 2 behind it, ``cpl_ready`` toggling every cycle
     - all results, every word of the burst slots after each round, no command accepted while the head descriptor waits, the blocked tiles' completions after tile 0 frees its FIFO, completions held while ``cpl_ready`` is low
     - R6, R9
   * - ``tag``
     - 64 keys in one chain, a duplicate, probes that hit and miss, deletes at the head, middle and end of the chain, two tiles on one key, a full table, an op 0 write, an insert posted during the clear after a core reset
     - every outcome and slot, one serial order for the two tiles, full and miss on a full table, the insert waits for the clear with ``TAG_RESULT.busy`` set
     - R3
   * - ``frames``
     - four rounds of 63-word frames on PHYs 0 to 3 at once with no gaps or backpressure, then every length from 1 to 63 words on every PHY in a shuffled order, frames of 64, 70 and 100 words, pace changes between back-to-back, gappy and stalled transmit
     - every frame looped back whole and in order, at least 50 link cycles in which three lanes of one transmit buffer are in mid-frame with ``tx_ready`` high, over-length frames cut at 63 and flagged, ``FRAME_STATUS`` empty at the end
     - R2
   * - ``frame_drop``
     - a 70-word frame on PHY 0, which is cut to 63 words, dropped by the firmware straight after its event while the write count still steps, once from an empty ring and once across the count wrap, each followed by a 13-word frame
     - the header shows the cut, ``WR_COUNT`` and ``RD_COUNT`` read the returned count both at once and in four later reads, ``RX_PENDING`` stays clear, nothing comes back for the dropped frame and the next frame comes back once, ``FRAME_STATUS`` empty at the end
     -
   * - ``ahb``
     - every register and both memories of each tile, wrong sizes, misaligned and unmapped addresses, IDLE, BUSY, ``hsel`` low, a held ``hready``, bursts, a frame waiting on every PHY while the tiles are halted, with each PHY mapped in turn to each tile and to 3 and the others to 3, memories while running, a bad port, a doorbell to a halted tile, each halt cause, a frame for an unmapped PHY
     - reset values, read-back values, ERROR answers with no effect, ``EVENT_STATUS.rx`` at the mapped tile alone, the ``upper`` result on each tile, ``HOST_STATUS`` set and cleared, ``TILE_STATUS`` cause and ``TILE_PC``, registers zero after reset, ``SWAP_COUNT`` and ``SWAP_WAIT_CYCLES``, ``FRAME_STATUS`` bits
     - R5
   * - ``jump_over_illegal``
     - the interpreter's ``upper`` operation with argument 1 on every tile, in three rounds of 1 to 17 passes
     - every pass is made and no jump falls through, and the tiles run on (``TILE_STATUS``) and answer an echo. A squashed illegal word must not block the branch or jump that follows it into execute
     -
   * - ``sram_hold``
     - two 31-word frames on PHY 0, which fill receive ring 0 once. Then PHY 0 mapped to no tile, ``test_mode`` raised with ``scan_en`` low and the resets inactive, a third 31-word frame, ``test_mode`` lowered and PHY 0 mapped back to tile 0. Then frames of 31 and 5 words
     - the third frame comes back as the first, because the ring words were not written in test mode, and the two frames after it come back whole. ``FRAME_STATUS`` empty at the end
     -
   * - ``swap_order``
     - from a fresh reset, the first load, a save and a second load of tile 0's area 0 between loads of tiles 1 and 2 that the residency rules refuse, then 24 stores each followed at once by a swap loading the same slot and 8 by a swap saving into it, while tiles 1 and 2 load and store both banks, then refused swaps and swaps with only out, only in, or the same slot both ways. Then the cases from the protocol models given below
     - every ``SWAP_STATUS``, the loaded context holds the store, the saved slot holds the area, refusals change nothing and leave ``SWAP_COUNT`` alone, a released slot can be loaded elsewhere, and the checks of each case below
     - R6
   * - ``swap_same_slot``
     - tile 0 holding slot 5 in area 0 asks to load it into area 1 three ways: alone, with a save into slot 6 and with a save into slot 5. Then six swaps that save area 0 into slot 5 and load slot 5 in one request, the last four while tiles 1 and 2 store to one bank in every cycle
     - the three loads are refused, raise ``swap_done`` and leave both areas, slot 6 and ``SWAP_COUNT`` alone. Each swap of slot 5 with itself loads exactly what it saved, word by word, and the crowding stores end after it
     -
   * - ``swap_wait``
     - six rounds in which tile 0 stores two words to bank 0 of the incoming slot, writes ``SWAP_REQ`` and at once waits on ``EVENT_WAIT`` for ``swap_done``, while tiles 1 and 2 store to bank 0 in every cycle and tile 1 has a swap of its own pending
     - tile 0 wakes with ``swap_done`` and the expected ``SWAP_STATUS``, its area shows both stores, the crowding stores end after it woke and are all in the store
     -
   * - ``random``
     - random commands on every tile, random frames, AHB reads and doorbells from the seed, with random ready and valid gaps on every port
     - every result, frame and register value against the model
     -

In the ``sram_hold`` test ``test_mode`` holds the ``MEN`` pin of every SRAM low, while the ring counts, which are registers, go on as usual. Receive ring 0 therefore publishes the third frame over words that still hold the first, and the interpreter copies the first frame's header and payload to the transmit ring. No other SRAM is accessed while ``test_mode`` is high. The tiles wait in ``EVENT_WAIT`` and PHY 0 raises no event, because a tile woken with its instruction memory held off would fetch stale words. The reset synchronizers pass the reset pins straight through in test mode, which changes nothing while the pins are inactive. ``test_mode`` is driven 1 ns after a ``link_clk`` edge, as the lane inputs are.

In release 1.1 the ``contention`` test also checks the store banks' grant bound. The interface specification (Where two requests meet) has a request at the head of a tile's input buffer granted within 2S = 6 core cycles. The check is part of the patched copy's bench (``eco/30-store-grant-bound.patch``), so you run it in the tree that ``make eco-tree`` builds. Each tile first times a load from each bank alone, with the interpreter's timed load. Then, on each bank and for each tile in turn, the other two tiles issue 192 stores back to back into that bank while the tile times six loads from it. A load alone is granted in its first cycle at the head, so a load under the two streams may take at most 5 cycles longer. A longer one fails the run with an error that gives the tile, the bank and the extra cycles. The check also fails when a stream ends before the last timed load, because the bound was then not under test. At the end each tile reads its streamed slots back against the reference model. On the RTL the loads take at most 1 cycle longer than alone. The DMA does not swap during the streams, so the check holds the tiles to the bound among themselves. A tile's turns behind the DMA are checked only at unit level, by ``make dma-check``.

Every run also checks that a transmit lane in mid-frame, with ``tx_ready`` high, keeps ``tx_valid`` low for at most the 5 link cycles that the interface specification allows. The count restarts at every cycle with ``tx_ready`` low. The monitor cannot see the ring counts, so it relies on the firmware, which publishes every frame whole.

Every run also checks that each output changes only in the time step of a rising edge of its own clock, or when its own domain's reset is asserted. The outputs of the core domain are ``cmd_ready``, ``cpl_valid`` and ``cpl_data``, those of the link domain ``rx_ready``, ``tx_valid``, ``tx_last`` and ``tx_data``, and those of the AHB domain ``hreadyout``, ``hresp`` and ``hrdata``. A change at any other time shows a path from another domain's reset pin to the port. The ``reset_edges`` test asserts each reset away from the edges of the other clocks to bring such paths out, and reports every port that moved off its edge.

An RTL simulation cannot show metastability. It shows a foreign reset that reaches a port directly, but not one that reaches a flop inside the block near that flop's clock edge. The reset-domain check on the synthesized netlist (``make check-reset-domains``) covers the logic behind the ports.

Tests from the protocol models
------------------------------

Each counterexample of the protocol models is replayed at the end of the ``swap_order`` test, with the outcome that the context swap rules of the interface specification give. Every swap result, area word and slot is checked against the reference model, and each case also checks the points below. The cases run in this order, each after the previous one has drained.

.. list-table:: Cases from the protocol models
   :header-rows: 1

   * - Case
     - Stimulus
     - Checks
   * - save into another slot
     - Tile 0 loads slot 5 into area 0 with a load-only swap, writes new data into the area and saves it into slot 6 with a save-only swap. Tile 1 then asks to load slot 5. Tile 0 loads slot 7 into area 0 with a load-only swap, and tile 1 asks for slot 5 again.
     - The save succeeds and ``SWAP_COUNT`` rises by 1. Slot 6 equals the area, and the area is unchanged. Tile 1's first load is refused. The second load succeeds with slot 5's contents from before the load, because the slot was released without a save.
   * - stores after a swap request
     - Tile 0 stores two words to bank 1 of slot 9, writes ``SWAP_REQ`` to save area 1 and load slot 9, and then stores to transmit buffer 1 in 64 consecutive cycles. Meanwhile tiles 1 and 2 issue 128 loads each from bank 1, back to back. The case is repeated on slot 10 with tiles 1 and 2 storing to bank 1 in every cycle instead, so that the two stores are still queued when ``SWAP_REQ`` is written.
     - The swap completes without error and has finished when the firmware reads ``SWAP_STATUS`` after the 64th store, so the request was taken while the later stores waited. The loaded area shows both stores, and all 64 later stores are in the buffer. Tiles 1 and 2 finish after tile 0's swap.
   * - load under bank contention
     - Tiles 1 and 2 each issue 192 stores to bank 1 in every cycle while tile 0 saves area 0 and loads a slot with known data into it. The case is repeated with the stores on bank 0.
     - Each of the 16 words of area 0, word 15 included, equals the slot. Tiles 1 and 2 finish after tile 0's swap, and their stores are all in the store.
   * - read data waiting
     - Tile 0 asks for a load-only swap of area 1 with no other traffic. Then tiles 0 and 1 each ask for a swap with a load part at the same time, so that the DMA takes them back to back.
     - Each loaded area equals its slot, word by word.

In the second case the firmware's ``SWAP_STATUS`` read gives the bound. A request that was held until the later stores had gone would still be busy when they end, because a save and load moves 32 words through the scratch's port B after the DMA takes the request. Only the repeat with stores on bank 1 keeps the two earlier stores queued at the request, because a load from each of tiles 1 and 2 at a time leaves bank 1 free often enough to grant them at once.

Swap-rate measurement
---------------------

In the ``workload`` run each tile's loop waits for a deadline from ``CYCLE_COUNT`` at its top, so one pass takes exactly 96 core cycles. The deadlines of tile t fall on 96 n + 32 t, so the three tiles ask for swaps in turn. A pass first waits with ``SWAP_SYNC`` for the swap asked for in the previous pass, takes the next descriptor and asks for the swap of the other area, which saves the previous command's slot and loads the next one. It then works on the current command in its own area. The work reads two words of the context, adds operand A to one and XORs it into the other, and returns the old values in the completion, so the model checks every word that a swap moved. If time is left, the pass takes one complete frame off a receive ring or echoes the header of the last one as a one-word frame. A pass that starts 24 or more cycles late, or a refused swap, halts the tile.

The window starts after every tile has completed 40 commands. The testbench holds the AHB bus from the first ``SWAP_COUNT`` read to the second, and starts the two reads exactly 42,852 ``hclk`` cycles apart. That is 428.52 us, or exactly 60,000 core cycles and 625 passes. Both reads therefore see the same phase of the two clocks and of every loop, and the count difference has no error at the window's ends. The figure is that difference divided by 428.52 us, printed with four decimals as ``FIGURE swap_rate_msps``. Its resolution is one swap in the window, 0.0023 M swaps/s. Three tiles at one swap per 96 cycles give 1,875 swaps and 4.3755. ``SWAP_WAIT_CYCLES`` of each tile is read just before the first read and just after the second, and the run fails if it grew. The run also prints ``window_start_ns`` and ``window_end_ns``, which bound the full-load activity for power. The ``idle`` run prints ``idle_start_ns`` and ``idle_end_ns`` around its 40 us of waiting.

Results
-------

Every run passes in Verilator, as the sign-off builds it, and in the four-state simulator, from the resets asserted as above. The ``workload`` run measures 1,875 swaps in the window, 4.3755 M swaps/s, with no tile waiting. The ``jump_over_illegal`` test fails on the RTL before the memory stage cleared the fault flag of a squashed instruction. There every loop ends after its first pass and the jump at the branch target falls through once.

The table gives the time of each run in Verilator 5.046, built as the sign-off builds it and run one after the other on one core. The sign-off allows 40 s for all runs together.

.. list-table:: Run times in Verilator
   :header-rows: 1

   * - Run
     - Simulated
     - Wall time
   * - ``test=workload``
     - 604 us
     - 2.5 s
   * - ``test=idle``
     - 301 us
     - 1.0 s
   * - ``test=reset_core,reset_core_tx``
     - 1,279 us
     - 4.3 s
   * - ``test=reset_link,flush_link``
     - 603 us
     - 1.8 s
   * - ``test=reset_host,reset_edges``
     - 848 us
     - 2.9 s
   * - ``test=contention``
     - 404 us
     - 1.6 s
   * - ``test=tag``
     - 658 us
     - 1.9 s
   * - ``test=frames,frame_drop``
     - 1,519 us
     - 4.1 s
   * - ``test=ahb,jump_over_illegal,sram_hold``
     - 772 us
     - 1.9 s
   * - ``test=swap_order,swap_same_slot,swap_wait``
     - 1,151 us
     - 3.6 s
   * - ``test=random +seed=1``
     - 356 us
     - 1.4 s
   * - ``test=random +seed=2``
     - 360 us
     - 1.2 s
   * - all twelve
     -
     - 27.6 s

With another sign-off running on the same machine, the twelve runs took 33 to 36 s.

The ``ahb`` and ``jump_over_illegal`` tests also pass in the four-state simulator with the block's flops started at random, from two seeds.

Mutants
~~~~~~~

With its default draw the sign-off's mutant check catches 26 of the 30 mutants drawn over all modules, against a bar of 26, and 19 of the 20 drawn in control logic, against a bar of 14 (run ``signoff-4``). One mutant of the control draw is proved equivalent, and one of each draw is set aside by rule. The transmit gap bound and the ``sram_hold`` test catch the two survivors of run ``signoff-3`` that changed behaviour which the specifications define. The remaining survivors change nothing that the interface specification fixes at the ports, so no test written from it can catch them. The table gives them with the numbers of the check's ``mutants.csv``.

.. list-table:: Surviving mutants
   :header-rows: 1

   * - Mutant
     - Change
     - Why no port shows it
   * - 16
     - link-side clock gate of ``u_tx0`` always enabled
     - The link side's registers only change earlier, so a published count is taken one link cycle sooner. No latency from a ``WR_COUNT`` write to ``tx_valid`` is specified.
   * - 29
     - pipeline clock gate of tile 1 always enabled
     - Every stage holds in ``EVENT_WAIT`` with the clock running, and the tile resumes one cycle sooner after an event. No wake-up latency is specified.
   * - 111 (control)
     - a term of the link-side gate enable of ``u_tx0`` inverted
     - The gate closes while a frame waits for its count, and the wake term opens it again when the count arrives. Only the timing of the frame changes, within the transmit gap bound.
   * - 21
     - read pointer of tile 0's completion FIFO not reset
     - A reset clears both entries and the count, and the two entries are used alike, so the FIFO gives the same head and count from either pointer value. The mutant is equivalent, but its proof does not finish.
   * - 25
     - ``A_REN`` high during writes to tile 2's instruction memory
     - The SRAM then writes through to its output, but every use of that output follows a new read.

In release 1.1 the sign-off draws its mutants from the patched copy (``make eco-tree``), whose bench adds the contended window and the store banks' grant bound. In the A2 sign-off of run ``frame-rings-2-a2`` its draw over all modules catches 27 of the 30 mutants (90%, bar 85%) and its control draw 20 of 20 (100%, bar 70%), and release 2.0's draw (run ``frame-rings-2-a3``) 26 of 30 and 20 of 20, with survivor 13 of that draw caught by ``make residency-check``. The survivors are 17, 21 and 25, of the same kinds as 16, 21 and 25 above (the link-side clock gate of ``u_tx0`` always enabled, the completion FIFO's read pointer not reset, ``A_REN`` high during instruction memory writes), and, in the earlier run ``frame-rings``, 29: ``link_alive`` of ``u_rx0``'s handshake set without waiting to see ``core_ready`` low. The locked bench never stops a clock, so the core side always samples a link reset and mutant 29 changes nothing at its ports there. ``eco/36-link-reset-stopped-core.patch`` therefore adds the test ``link_reset_stopped_core`` to the release copies' bench, in the run ``reset_link,flush_link``: with two frames through every ring it stops ``core_clk``, pulses ``link_rst_n``, requires ``rx_ready`` low and no word taken, and once ``core_clk`` runs again requires every ring flagged and empty and each held frame presented once after the flags are cleared. On a copy with mutant 29 that run fails, and run ``frame-rings-2`` catches it. ``make frame-check`` catches the mutant at unit level too, and ``make frame-stopped-bad`` repeats that. An earlier draw of release 1.1 left mutant 29 as tile 2 missing from the masked candidates of store bank 0's arbiter, which the grant bound of the ``contention`` test catches.

Release 2.0 unit benches
------------------------

The release 2.0 changes touch no port, register or cycle count, so the locked bench of release 1.1 runs them unchanged (``make r20-bench``) and gives the same figures and logs cycle for cycle. Two checks of their own stand beside it.

``make fetch-check`` runs ``tests/fetch/fetch_check_tb.sv`` on one tile with the kit's SRAM models, from the release 2.0 copy in ``build/r20/src`` (``FETCH_ROOT`` takes another). It loads hand-encoded programs over the tile's AHB port while the tile is halted, starts it, and checks the results, the cycle of every marker, load and halt against the six-stage pipeline, and the exact list of cycles in which the instruction memory's ``MEN`` is high against the fetch rule (Masbaton-SEQ specification, Sequencer). Its seven cases are straight code with a rerun, taken and not-taken branches and jumps within and across words, AHB writes to the held word and the next one, an AHB read while halted, a reset in mid-run, stalls on both halves of a word, and a stop and restart by ``TILE_CTRL``. On the release 1.1 copy, which reads in every cycle, every case passes its result and cycle checks and fails its read check. ``make fetch-check-bad`` runs it on a copy in which only a reset clears the held word's valid bit, and requires the ``write_held_word`` case to fail.

The register gates change no register's value in any cycle. The equivalence checker proves the gated netlist equal to the fetch change's netlist register by register, and the locked bench, ``make fetch-check``, ``make dma-check`` and the reset checks give the same results as before the gates (``register-gates`` run record).

Frame ring benches
------------------

``make frame-check`` runs the frame ring benches across resets, on the release 1.1 copy (``FRAME_ROOT`` takes the release 2.0 copy, as CI does). ``tests/frame/rx_flush_check_tb.sv`` drives the block at its ports for each of PHYs 0 to 3 and at 2, 3 and 4 sequencers. Tile 0's hand-encoded firmware reads a receive ring after a frame, after a link reset with a new frame arriving while ``FLUSHED`` is set, after clearing the flag and after returning the frame, and the bench requires the ring to read empty while flagged and the frame to be presented exactly once. Four unit benches take the four counts that a reset clears, each across a reset with the handshake flop's way to the other side delayed 2 ns (skewed) and without (aligned). The skewed variants first check that the count's synchronizer does take the change one edge before the flop's.

.. list-table:: Unit benches of the frame rings
   :header-rows: 1

   * - Bench
     - Count and reset
     - Rule checked
   * - ``tx_reset_check_tb``
     - transmit write count, core reset
     - no frame leaves that firmware did not publish, a started frame leaves whole, a frame published afterwards leaves normally
   * - ``rx_reset_check_tb``, ``+reset=core``
     - receive read count, core reset
     - no word is written beyond the room of the last returned count, and the cut frame is discarded
   * - ``rx_reset_check_tb``, ``+reset=link``
     - receive write count, link reset
     - ``WR_COUNT`` never shows words that were not received, ``ring_pending`` never rises, and the ring is flagged
   * - ``tx_flush_check_tb``
     - transmit read count, link reset
     - ``RD_COUNT`` reads the returned count or ``WR_COUNT`` + 64 until the flush has crossed back, and ``WR_COUNT`` writes are ignored then

``rx_reset_check_tb`` with ``+reset=stopped`` stops ``core_clk``, pulses ``link_rst_n`` and lets the link side run on, and then requires ``rx_ready`` to stay low until ``core_clk`` runs again and the ring to be flagged and read empty once it does, because each side's flush is acknowledged through the other side's clock.

``make frame-check-bad`` builds the release 1.1 sources without ``eco/35-frame-ring-reset.patch`` and requires ``flagged_empty``, ``skewed_idle_phy``, ``skewed_written_room``, ``skewed_received_counts`` and ``skewed_returned_counts`` to fail, and ``make frame-stopped-bad`` requires ``stopped_flushed_ring`` to fail on a copy whose handshake sets ``link_alive`` without waiting for ``core_ready`` low.

Tag event bench
---------------

``make tag-event-check`` runs ``tests/tag/tag_event_check_tb.sv`` at the block's ports, on the checkout's sources (release 1.0) or, with ``TAG_EVENT_DESIGN``, on a patched copy's; CI runs it on all three releases. The bench loads a small hand-encoded firmware into each tile in turn, leaves it six tag commands in the tile's scratch and steps it by doorbells. Only the doorbell wakes the firmware's ``EVENT_WAIT``, so ``tag_done`` shows in ``EVENT_STATUS`` without waking the tile. For each command the firmware writes 1 to ``tag_done``, posts the command by a plain ``TAG_CMD`` store, clears ``tag_done`` again on the next doorbell, and reads ``TAG_RESULT`` on the third. Between the doorbells the bench reads the tile's ``EVENT_STATUS`` over AHB, which is no traffic to the tag unit. The commands give each outcome of the interface specification's tag operations table for a key that is present and one that is not: an insert, a duplicate insert, a probe hit, a probe miss, a delete hit and a delete miss, each tile on its own key and port from an empty table. An insert into a full table, which also writes no bucket, is not among them. Each case requires ``tag_done`` to be raised within 300 core cycles, to read 0 after the clear and 20 cycles later (over AHB and in the firmware), the result to be the operation's, and no event from the result read. The cases cover three tiles, the built configuration, with the tag unit otherwise idle.

The locked bench's ``interp`` firmware reads ``TAG_RESULT`` in a loop until it is done, so tag unit traffic always follows a result there, and none of its tests clears ``tag_done``; it passes all twelve runs in the four-state simulator with the mutant below. ``make tag-event-check-bad`` applies ``tests/cases/tag_gate_done_and_select.sed`` to ``tag_lookup.sv`` of each release: the tag unit's clock gate then stays open for ``tag_done``, or for a table access, only when both are up. An outcome that writes no bucket then leaves ``tag_done`` high until the unit's next request, and ``EVENT_STATUS.tag_done`` cannot be cleared. The rule requires ``probe_miss_tile0`` to fail; the duplicate insert, probe hit, probe miss and delete miss of every tile fail, 12 of the 21 cases, on each release (``tag-event`` run record).

Known misses and weaknesses
---------------------------

* The ``tag`` test, which posts a tag command during the clear, loads ``tag_clear`` before the core reset and starts the tile as soon as ``AHB_STATUS`` clears, because reloading over AHB takes longer than the 256-cycle clear. It relies on the instruction memory keeping its contents over a core reset, which the interface specification does not state.
* After a link reset the firmware may be copying a frame whose rings are flushed under it. ``FLUSHED`` now turns away its late ``WR_COUNT`` write, and ``flush_link`` checks that no stale frame leaves. The ``reset_link`` and ``reset_edges`` tests still accept unexpected transmit frames for 20 us after the release and only report how many they saw (none in run ``signoff-4``), so they would not catch a stale frame on their own.
* The load latency of shared targets is bounded, not measured. A tag result load without contention may take at most 6 cycles more than a local register load, which allows one cycle between the execute stage and arbitration. The crossbar's assertion gives the exact check. Tag operation times are not checked.
* Round-robin order in the crossbar, the DMA and the tag unit is not checked directly, only that every request is served. The transmit read port is checked only through the bound on gaps inside a frame. The latency from a published count to ``tx_valid`` and the wake-up latency of a waiting tile are not checked, because the interface specification gives neither of them. ``DMA_STATUS`` and ``TAG_STATUS`` are checked for their idle values and for reserved bits only.
* A write to a read-only AHB register is not sent. The interface specification gives it OKAY and no effect, and a read of ``DOORBELL`` 0, but no test checks either.
* ``hreadyout`` high and ``hresp`` low during ``hresetn`` are checked as AHB-Lite asks, although the interface specification does not state it.
* In the ``reset_host`` test the testbench cannot tell whether a write in flight landed, only that the write after the release wins and that nothing else changed.
* The workload echoes only frame headers. Payload is checked in the other runs, where the interpreter copies whole frames.
* The random runs keep each tile on its own slots and its own tag port, so that results do not depend on the order between tiles. Races between tiles on one slot or key are covered only by the ``tag``, ``contention`` and ``swap_order`` tests.
* ``jump_over_illegal`` squashes only words that decode as illegal. A squashed load or store whose address would fault is not tested directly.
* A later test of a run starts at another phase of the three clocks than it does alone, so its random traffic meets the block at other moments.
* The scan ports are checked only for ``scan_out`` low in functional mode. ``test_mode`` is raised once, in the ``sram_hold`` test, with ``scan_en`` low, and only receive buffer 0 is shown to hold its words. The expected frame follows from ``MEN`` low and from the counts running on, which the specification implies but does not state.
* The fetch rule's clear of the held word on an AHB access cannot be caught by any bench: the tile reaches its instruction memory over AHB only while halted, and the halt has cleared the bit already (mutant ``tests/cases/fetch_hold_no_access_clear.sed``, which ``make fetch-check`` passes). The fetch bench also reads a few of the core's internal signals for its per-cycle check, so a rename breaks its build.
* The depth of the DMA's response queues is not visible at the ports. The read-data case checks only that no loaded word is lost or taken out of order.
* No bench can catch the tag unit's clock gate losing the table access term of its enable (probe ``tests/cases/tag_gate_no_select.sed``, which ``make tag-event-check`` and all twelve runs of the locked bench pass in the four-state simulator, ``tag-event`` run record). An access with nothing else for the unit to do is always a write: the clear's last bucket, or a delete's last hole. Its SRAM write is then held to the next edge that the gate lets through, which comes with the unit's next request, and that request cannot read the table before the write is done. Only the supply current shows the difference.
* The frame ring benches force nets inside ``frame_tx``, ``frame_rx`` and ``ring_handshake``, so a rename breaks their build, and they cover the rings of ``u_rx0`` and ``u_tx0`` only. The stopped-clock case runs on the receive path alone, so the same handshake fault in a transmit path is not caught. No bench checks that ``rx_ready`` falls by the third ``link_clk`` edge after a core reset while the ring is not stalled. After a core reset a receive ring is flushed, so a word written over in the window is never read back, and only the unit bench's watch of the buffer's write port shows it.
* A frame ring's guard against a count cleared by a reset has one edge of margin over the handshake flop's synchronizer, which holds while the crossings meet their 7.0 ns bound in the layout.
* The interface specification's statements on halts of waiting instructions, ``TILE_PC`` after reset, the port field, a fault's clear of ``run``, the PC's width, encodings outside RV32I, loads of write-only registers and stalled outputs describe the design as built, and no test was added for them.
