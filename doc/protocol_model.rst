Masbaton-SEQ protocol model
===========================

Context residency and the swap pipeline are checked in two Murphi models before the DMA's RTL is written. The message model (``model/residency.m``) holds the residency rules and the messages between the tiles, the DMA and the store, with no timing. The cycle model (``model/swap_pipeline.m``) holds the DMA's schedule cycle by cycle, with its table, both bank buffers, the round-robin bank arbiters and the store's fixed latency. Both check that a slot has one owner, that a slot's data survives a save and a load, that swaps complete in the order the DMA took them and that nothing deadlocks. The rules they check are those of the context swap section of the Masbaton-SEQ specification, with the changes that this page gives under Findings.

You run both with ``make model``, which calls ``model/run_models.sh``. The script builds each verifier with Rumur into ``build/model``, runs it with four threads, prints the state count of every run and exits with an error when a run fails or cannot be built. ``model/run_models.sh counterexamples`` also rebuilds each model with the rule as it was first written and checks that the counterexample below is found again. The runs are not part of CI.

Message model
-------------

Two tiles, the DMA and two slots take part. Each tile has one context area, because the legality rules treat every (tile, area) pair alike and a second area only adds table entries. A slot has two store words, one in each bank, and the data of one of them is followed. That word is chosen at reset, so both banks are covered.

The firmware of a tile can, in any order, write new data into its area while no swap of it is busy, write ``SWAP_REQ`` with any combination of parts and slots (refused ones included), post a store to a slot and load from a slot. Its store requests pass through a two-entry buffer that serves both banks in order. The request leaves the tile only when that buffer is empty. The DMA takes waiting requests round-robin, checks them against its table when it takes them, and keeps up to two swaps in flight. Each swap issues, word by word, the store write of the outgoing slot and then the store read of the incoming slot into the DMA's own two-entry buffer for the word's bank. The store serves the heads of all buffers in any order. Swap-done is raised for the oldest swap once its writes are granted and its read data is in the area.

Every receiver checks that it expects what arrives. Swap-done for a tile without a busy swap, read data for no swap, a second swap-done and an overflowing response queue are errors.

Cycle model
-----------

The cycle model has three tiles. Tiles 0 and 1 ask for swaps, and tile 2 only loads the store banks. Each rule firing is one core cycle, in which at most one firmware action of tile 0 or tile 1 and one request of tile 2 take place. A slot has eight store words, in bank k[0] for word k as in the store.

Each bank arbiter is round-robin over tiles 0 to 2 and the DMA's port for that bank, and a grant pops the winner's buffer in the cycle of the request. A granted access drives the SRAM in the next cycle, a read reaches the bank response register one cycle later and the initiator's response register in the fourth cycle. A request from one initiator is served in the order it was issued, so a read after a write of the same word returns the new data.

.. list-table:: Swap schedule in the cycle model
   :header-rows: 1

   * - Stage
     - Steps
     - Work
   * - take
     - 1 cycle
     - checks and updates the table, when the save stage is free
   * - save
     - 0 to 15
     - scratch read of word j in step j, store write of store word k in step 2k+2 and store read in step 2k+3 (k = 0 to 6)
   * - tail
     - 2 cycles
     - store write and store read of word 7, then hand-over to the load stage
   * - load
     - 0 to 15
     - scratch write of word j in step j, from the response queue of the bank of store word j/2

The save stage hands over to the tail when its scratch reads are done, and the next swap can then be taken, so the next swap's scratch reads run beside the previous swap's load. A push to a full bank buffer stops the save stage or the tail, and the save stage also waits while the tail still has a push to make, so that the DMA's requests enter each bank buffer in swap order. Read data waits in a response queue of three entries for each bank. The load stage writes the scratch only when its word has arrived. Swap-done is raised when the load stage has written its last word and every store write of the swap has been granted. A swap without a load part passes through the load stage in order, as soon as its writes are granted.

The model is run in two forms, because one run with both data and full traffic does not finish in five minutes.

.. list-table:: Runs of the cycle model
   :header-rows: 1

   * - Run
     - Data
     - Table
     - Traffic besides the swaps
     - Requests
   * - data
     - one store word of each slot, chosen at reset (all eight in turn)
     - kept, refusals included
     - tile 2 on the bank of the followed word, and tile 0's own stores and loads of the followed word
     - every combination
   * - timing
     - none
     - not kept, every request is taken
     - tile 2 on either bank, and stores from tiles 0 and 1 to either bank at any time
     - swaps with a load part only

Deadlock is checked in the timing run and in the message model in the same way. At any point the firmware (and tile 2) may stop for good. From then on every cycle must change the state until every swap is done and every buffer is empty, and a state that no longer changes is reported as a deadlock.

Firmware discipline
-------------------

Both models assume the firmware rules of the Masbaton-SEQ interface specification, section Context swaps. A tile does not touch the area of a busy swap. A tile uses the store window on a slot only while the slot is not resident and no busy or waiting swap names it, and two tiles never use one slot at once. A tile does not name in ``SWAP_REQ`` a slot that another tile has a store or load queued for. Cases outside these rules are firmware faults, and their outcome is not defined.

Results
-------

Every run below ended with no error. The time is for four threads on the project's build machine.

.. list-table:: Model runs
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
   * - message model
     - 16,868,256
     - 74,200,176
     - 97 s
   * - cycle model, data run
     - 10,157,696
     - 37,366,144
     - 210 s
   * - cycle model, timing run
     - 7,904,316
     - 55,964,198
     - 215 s

With the rules as changed below, no state has a slot with two owners or an area with two slots, no load returns stale data, no swap completes out of order and no deadlock is reached. A response queue of three entries for each bank never overflows.

Findings
--------

Four rules of the plan had to change or be added. Each is a counterexample of the model with the rule as first written, and ``model/run_models.sh counterexamples`` finds each one again.

.. list-table:: Counterexamples
   :header-rows: 1

   * - Rule as written
     - Case that fails
     - Rule as changed
   * - ``out_slot`` is legal if it is not resident or is the slot resident in this area
     - A tile loads slot 0 and then saves its area into slot 1. Slot 0 stays resident in an area that the table calls empty, no tile can load it again, and a later load puts two slots in one area.
     - ``out_slot`` is legal if it is the slot resident in this area, or if this area holds no slot and ``out_slot`` is not resident.
   * - the request leaves the tile when the tile's input buffer is empty
     - A tile writes ``SWAP_REQ`` with one store queued and issues a store in the next cycle. The earlier store is granted, but the buffer is never empty while the firmware keeps storing, so the swap can wait for ever.
     - The request leaves when every crossbar request that the tile issued before the ``SWAP_REQ`` write has been granted. A count of the buffer's entries at the write, lowered by each grant, gives this.
   * - the load writes scratch words 0 to 15 in the 16 cycles after the save
     - Tiles 0, 1 and 2 store to bank 1 in turn, so the DMA wins bank 1 once in four cycles. The read of word 7 is granted late, and the load stage reaches word 7 before its data.
     - The load stage holds a scratch write until its store word has arrived. The swap then holds port B for more than 32 cycles.
   * - the DMA has one response path for each bank (depth not given)
     - One swap with a load part and no other traffic. Words 0, 2 and 4 of bank 0 have arrived before the load stage starts, and a queue of two overflows.
     - Each bank has a response queue of three entries. The bank answers at a fixed latency and cannot be held, so a smaller queue would need a stall that the plan does not have.

The first change matters to firmware, because a request that saves an area holding a slot into another slot is now refused with an error. Saving an area into a new slot works as before when the area holds no slot (after a save-only swap, or from reset).

Decisions
---------

These points are not fixed by the plan, and the models take them as follows. The RTL must follow them or the models must be run again.

* A refused request is answered with an error when the DMA takes it. It uses no stage, moves no data, leaves the table as it was and is not counted. The completion order is checked among accepted swaps only.
* A swap names its parts. A part that the request does not have is skipped in the schedule, but the steps keep their cycles, so a save-only or a load-only swap holds the save stage for 16 steps.
* The store write of word k leaves in step 2k+2 and its read in step 2k+3, because the scratch output register adds one cycle after the read of the high half. The last word's write and read therefore leave in the tail, in the first two cycles of the next swap.
* The DMA pushes at most one request in a cycle, and a push to a full bank buffer stops the whole save stage, scratch reads included.
* Data at rest is checked once the whole design is idle, and each direct load is checked against the last value stored or saved before it was issued.

Limits
------

The models leave out the following. Each was left out to keep a run under five minutes or because it does not touch the protocol.

* Each tile has one context area, and only two tiles ask for swaps.
* Only one store word of each slot carries data in a run. The other words move and are counted, but their data is not followed.
* In the cycle model only one firmware action of tiles 0 and 1 takes place in a cycle.
* The data run has less traffic than the timing run, and the timing run has no save-only swaps, no refusals and no data.
* Tile 2's loads and the responses to them are not modelled beyond the arbitration.
* Resets, AHB accesses to the scratch and the ``SWAP_COUNT`` counter are not modelled.
* A store that one tile makes to a slot before another tile swaps that slot in is not ordered by the protocol. The models only let the tile that made the store swap the slot.

The data run is weaker than its state count suggests. With its traffic, the last store write of a swap is granted long before the load stage ends, so raising swap-done without waiting for the writes still passed the data run when it was tried. In the same way, the swap's first store read leaves at least seven cycles after the ``SWAP_REQ`` write, later than the tile's two queued stores can be granted, so the run cannot show that the request must wait for them. Both rules are kept, because they are what orders these accesses when the timing is closer than the model's. A table check taken out of the DMA, and a store read issued before the store write of the same word, were each found by the data run.

Tests from counterexamples
--------------------------

**Save into another slot while the area holds a slot.** Tile 0 loads slot 5 into area 0 with a load-only swap and waits for ``SWAP_SYNC``. It then writes ``SWAP_REQ`` with ``out_valid`` set, ``out_slot`` = 6, ``in_valid`` clear and ``area`` = 0. The test checks that ``SWAP_STATUS.error`` is set, that ``SWAP_COUNT`` does not change, that slot 6 in the store window holds what it held before and that area 0 still holds slot 5's context. Tile 1 then asks to load slot 5 and must be refused, and after tile 0 saves area 0 into slot 5, tile 1's load of slot 5 must succeed with the saved data.

**Swap request with stores after it.** Tile 0 issues two stores to bank 1 of the store, writes ``SWAP_REQ`` for a save and load of area 1, and then issues a store every cycle to a frame buffer for at least 64 cycles, while tiles 1 and 2 load bank 1 back to back. The DMA must take the request (``DMA_STATUS`` shows the swap in progress) while the stores continue, at most 10 core cycles after the ``SWAP_REQ`` write when no other swap is busy, and the loaded area must show the two stores that came before the request.

**Load under full contention on one bank.** Tiles 1 and 2 store to bank 1 of the store every cycle, and tile 0 stores to bank 1 between its own instructions, while tile 0 swaps a known context into area 0. After ``SWAP_SYNC`` returns, every word of area 0 must equal the slot's context, word 15 (the high half of store word 7) included, and swap-done must not come before the last scratch write. The test repeats with the contention on bank 0.

**Read data waiting for the load.** Tile 0 asks for a load-only swap with no other traffic, then for two swaps back to back from tiles 0 and 1 with a load part each. Every loaded area must equal its slot. Run with an assertion on the DMA's response queues, the test must also show that a queue holds three words at its fullest and never overflows.
