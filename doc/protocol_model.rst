Masbaton-SEQ protocol model
===========================

Context residency and the swap pipeline are checked in two Murphi models. The message model (``model/residency.m``) holds the residency rules and the messages between the tiles, the DMA and the store, with no timing. The cycle model (``model/swap_pipeline.m``) holds the DMA's schedule cycle by cycle, with its table, both bank buffers, the round-robin bank arbiters and the store's fixed latency. Both check that a slot has one owner, that a slot's data survives a save and a load, that swaps complete in the order the DMA took them and that nothing deadlocks. The rules they check are those of the interface specification, section Context swaps, as the RTL implements them.

You run both with ``make model``, which calls ``model/run_models.sh``. The script builds each verifier with Rumur into ``build/model`` (or into ``$MODEL_BUILD`` when you set it), runs it with four threads, prints the state count of every run and exits with an error when a run fails or cannot be built. ``model/run_models.sh counterexamples`` also rebuilds each model with a rule as it was first written and checks that its counterexample is found again. The runs are not part of CI.

Swap rules
----------

The DMA checks a request against its residency table when it takes it. A request that fails either check is refused with an error and changes nothing.

.. list-table:: Residency rules
   :header-rows: 1

   * - Part
     - Legal when
     - Effect on the table
   * - save into ``out_slot``
     - ``out_slot`` is not resident, or it is the slot that this (tile, area) holds
     - ``out_slot`` is no longer resident. The area holds no slot if ``out_slot`` is the slot it held, and otherwise keeps its slot, which stays resident.
   * - load from ``in_slot``
     - ``in_slot`` is not resident once the save is applied (``in_slot`` = ``out_slot`` is legal)
     - The slot that the area held is released, saved or not, and ``in_slot`` becomes resident in the area.

A save into another slot therefore writes a copy. After a load of slot 0 and a save-only swap into slot 1, slot 0 stays resident in the area and slot 1 holds the area's data. A later load into that area releases slot 0 without saving it, so slot 0 keeps the data it had before the first load.

A tile passes its request to the DMA only when its crossbar input buffer is empty. From the ``SWAP_REQ`` write until the DMA takes the request, the tile holds every later load and store to a shared target, so the buffer drains. The load stage writes a scratch word only when its store word has arrived. The DMA keeps at most two store reads outstanding for each bank and issues the next one only when there is room for its data.

Message model
-------------

Two tiles, the DMA and two slots take part. Each tile has one context area, because the legality rules treat every (tile, area) pair alike and a second area only adds table entries. A slot has two store words, one in each bank, and the data of one of them is followed. That word is chosen at reset, so both banks are covered.

The firmware of a tile can, in any order, write new data into its area while no swap of it is busy, write ``SWAP_REQ`` with any combination of parts and slots (refused ones included), post a store to a slot and load from a slot. Its stores and loads, which the model makes to the followed word only, pass in order through a two-entry buffer. The tile issues none while its request waits, and the request leaves the tile when the buffer is empty. The DMA takes waiting requests round-robin, checks them against its table when it takes them, and keeps up to two swaps in flight. Each swap issues, word by word, the store write of the outgoing slot and then the store read of the incoming slot into the DMA's own two-entry buffer for the word's bank. The store serves the heads of all buffers in any order. Swap-done is raised for the oldest swap once its writes are granted and its read data is in the area.

Every receiver checks that it expects what arrives. Swap-done for a tile without a busy swap, read data for no swap, a second swap-done and an overflowing response queue are errors.

Cycle model
-----------

The cycle model has three tiles. Tiles 0 and 1 ask for swaps, and tile 2 only adds requests to the store banks. Each firing of the clock rule is one core cycle, in which at most one firmware action of tile 0 or tile 1 and one request of tile 2 take place. A slot has eight store words, in bank k[0] for word k as in the store.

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
     - scratch read of word j in step j, store write of store word k in step 2k+2 (k = 0 to 6)
   * - tail
     - 1 cycle or more
     - store write of word 7, then hand-over to the load stage
   * - load
     - 0 to 15
     - scratch write of word j in step j, from the response queue of the bank of store word j/2
   * - read issue
     - beside the stages
     - store read of word k once its store write is in the bank buffer, in word order for each bank

The save stage hands over to the tail when its scratch reads are done, and the next swap can then be taken, so the next swap's scratch reads run beside the previous swap's load. A push to a full bank buffer stops the save stage or the tail, and the save stage also waits while the tail still has a push to make, so that the DMA's writes enter each bank buffer in swap order. Store reads are issued for the oldest swap that has reads left. A younger swap issues reads only when the older one has pushed all its writes and reads. A save write has priority over a read on the same bank, and each bank buffer takes one push in a cycle. A read counts as outstanding from its push until the load stage has written its word into the scratch, and a bank with two outstanding reads takes no more. Read data waits in a response queue of two entries for each bank, which stands for the DMA's load register and the crossbar's response register. The load stage writes the scratch only when its word has arrived. Swap-done is raised when the load stage has written its last word and every store write of the swap has been granted. A swap without a load part passes through the load stage in order, as soon as its writes are granted.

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
     - tile 2 on either bank, stores from tile 0 to either bank and stores from tile 1 to bank 1
     - swaps with a load part only

Deadlock is checked in the timing run and in the message model in the same way. At any point the firmware (and tile 2) may stop for good. From then on every cycle must change the state until every swap is done and every buffer is empty, and a state that no longer changes is reported as a deadlock.

Firmware discipline
-------------------

Both models assume the firmware rules of the interface specification, section Context swaps. A tile does not touch the area of a busy swap. A tile uses the store window on a slot only while the slot is not resident and no busy or waiting swap names it, and two tiles never use one slot at once. A tile does not name in ``SWAP_REQ`` a slot that another tile has a store or load queued for. Cases outside these rules are firmware faults, and their outcome is not defined.

Results
-------

Every run below ended with no error. The time is for four threads on the project's build machine, which was shared with other jobs.

.. list-table:: Model runs
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
   * - message model
     - 10,084,064
     - 42,744,912
     - 51 s
   * - cycle model, data run
     - 11,718,208
     - 42,978,656
     - 244 s
   * - cycle model, timing run
     - 8,684,790
     - 52,559,976
     - 230 s

No state has a slot with two owners or an area with two slots, no load returns stale data, no swap completes out of order and no deadlock is reached. No swap request waits behind a store issued after it, no scratch write comes before its data and no response queue of two entries overflows.

Findings
--------

Four rules of the specification as first written fail in the models, and the RTL resolves each of them. Each row below is a counterexample of the model with the rule as first written, and ``model/run_models.sh counterexamples`` finds each one again. The passing runs above use the rule as the design has it.

.. list-table:: Counterexamples
   :header-rows: 1

   * - Rule as first written
     - Case that fails
     - Rule as the design has it
   * - A save marks ``out_slot`` not resident and leaves the area holding no slot (run ``residency_save_empties_area``)
     - A tile loads slot 0 and then saves its area into slot 1. Slot 0 stays resident in an area that the table calls empty, no tile can load it again, and a later load puts two slots in one area.
     - Only a save into the slot that the area holds empties the area. A save into another slot writes a copy and the area keeps its slot. A load releases the slot that the area held, saved or not.
   * - The request leaves the tile when the tile's input buffer is empty, and the tile goes on issuing (run ``swap_pipeline_empty_buffer``)
     - A tile writes ``SWAP_REQ`` with one store queued and issues a store in the next cycle. The earlier store is granted, but the buffer is never empty while the firmware keeps storing, so the swap can wait for ever.
     - The request still waits for an empty buffer, but the tile holds every later shared load and store until the DMA has taken the request, so the buffer drains.
   * - The load writes scratch words 0 to 15 in the 16 cycles after the save (run ``swap_pipeline_fixed_load``)
     - Tiles 0, 1 and 2 store to bank 1 in turn, so the DMA wins bank 1 once in four cycles. A read of bank 1 is granted late, and the load stage reaches its word before the data.
     - The load stage holds a scratch write until its store word has arrived. A swap under full contention then holds port B for more than 32 cycles.
   * - The DMA issues each store read as soon as its save write has gone, with one response path for each bank of unstated depth (run ``swap_pipeline_read_limit``)
     - One swap with a load part and no other traffic. Words 0, 2 and 4 of bank 0 have arrived before the load stage starts, and a queue of two overflows.
     - At most two store reads are outstanding on each bank, one word in the DMA's load register and one in the crossbar's response register. The next read is issued only when the load stage has taken a word, so no queue can overflow.

.. list-table:: Counterexample runs
   :header-rows: 1

   * - Run
     - Error found
     - States
     - Time
   * - ``residency_save_empties_area``
     - invariant "slot owner holds the slot"
     - 359,427
     - 1 s
   * - ``swap_pipeline_empty_buffer``
     - swap request waits behind a later store
     - 1,197
     - 0 s
   * - ``swap_pipeline_fixed_load``
     - load writes the scratch before its data has arrived
     - 231,967
     - 5 s
   * - ``swap_pipeline_read_limit``
     - DMA response queue overflows
     - 32,008
     - 1 s

The first change matters to firmware. A save into another slot is accepted and leaves the area's own slot resident. A later load into the area releases that slot without saving it, so you must also save the area into its own slot if that slot is to keep the area's changes.

Decisions
---------

These points are not fixed by the specification, and the models take them as follows.

* A refused request is answered with an error when the DMA takes it. It uses no stage, moves no data, leaves the table as it was and is not counted. The completion order is checked among accepted swaps only.
* A swap names its parts. A part that the request does not have is skipped in the schedule, but the steps keep their cycles, so a save-only or a load-only swap holds the save stage for 16 steps.
* The store write of word k leaves in step 2k+2, because the scratch output register adds one cycle after the read of the high half. The last word's write therefore leaves in the tail, in the first cycle of the next swap.
* A push to a full bank buffer stops the whole save stage, scratch reads included. A held store read stops nothing but the reads behind it.
* Data at rest is checked once the whole design is idle, and each direct load is checked against the last value stored or saved before it was issued.

Limits
------

The models leave out the following. Each was left out to keep a run under five minutes or because it does not touch the protocol.

* Each tile has one context area, and only two tiles ask for swaps.
* Only one store word of each slot carries data in a run. The other words move and are counted, but their data is not followed.
* In the cycle model only one firmware action of tiles 0 and 1 takes place in a cycle.
* The data run has less traffic than the timing run, and the timing run has no save-only swaps, no refusals and no data. In the timing run tile 1 stores to bank 1 only, so four initiators meet on bank 1 but only three on bank 0. With tile 1 on both banks the run had not ended after 300 s (11.3 million states).
* The cycle model keeps the overlapped schedule of the design description. The RTL starts a swap's scratch reads only after the previous swap's last scratch write, and it reads back the saved slot of a save-only swap before it raises swap-done. Neither is modelled.
* The message model issues store reads with no limit into a response queue of two entries. Its area takes read data as soon as it arrives, so the queue does not fill there, and the read limit is checked in the cycle model only.
* Tile 2's loads and the responses to them are not modelled beyond the arbitration.
* Resets, AHB accesses to the scratch and the ``SWAP_COUNT`` counter are not modelled.
* A store that one tile makes to a slot before another tile swaps that slot in is not ordered by the protocol. The models only let the tile that made the store swap the slot.

The data run is weaker than its state count suggests. With its traffic the last store write of a swap is granted long before the load stage ends, so raising swap-done without waiting for the writes still passed when it was tried. The swap's first store read reaches its bank six cycles after the ``SWAP_REQ`` write at the earliest, and with three initiators on that bank the tile's two queued stores are granted before then, so letting the request leave at once also passed. With four initiators on the bank the second store can still be waiting in that cycle, which is the case the rule covers. Both rules are therefore kept on this reasoning, not on a counterexample. A table check taken out of the DMA, and a store read issued before the store write of the same word, were each found by the data run.

Tests from counterexamples
--------------------------

**Save into another slot while the area holds a slot.** Fill slot 5 with context A and slot 6 with context B through the store window. Tile 0 loads slot 5 into area 0 with a load-only swap and waits for ``SWAP_SYNC``, then writes context C into area 0. It then writes ``SWAP_REQ`` with ``out_valid`` set, ``out_slot`` = 6, ``in_valid`` clear and ``area`` = 0. You check that ``SWAP_STATUS.error`` is clear, that ``SWAP_COUNT`` rose by one, that slot 6 in the store window now holds C and that area 0 still holds C. A load-only swap of slot 5 by tile 1 must be refused, because slot 5 is still resident in tile 0's area 0, and a load-only swap of slot 6 by tile 1 must succeed with C. Tile 0 then loads slot 7 into area 0 with a load-only swap. This releases slot 5 without a save, so slot 5 must still hold A in the store window, and tile 1 can now load slot 5 and must see A.

**Swap request with stores after it.** Tile 0 stores to two words of slot 9 that lie in bank 1 and then writes ``SWAP_REQ`` to save area 1, which holds no slot, into slot 8 and load slot 9. It then stores to other slots in bank 1 as fast as it can for 200 cycles, while tiles 1 and 2 store to bank 1 back to back. A monitor on tile 0's input buffer must see no new request enter it between the ``SWAP_REQ`` write and the DMA taking the request (tile 0's bit of ``DMA_STATUS`` falls). Before its last store tile 0 reads ``EVENT_STATUS``, and the ``swap_done`` bit must already be set. After ``SWAP_SYNC``, area 1 must hold slot 9 with the two stores, slot 8 must hold area 1 as it was, and every store issued after the request must be in the store.

**Load under full contention on one bank.** Tiles 1 and 2 store to bank 1 of the store every cycle, and tile 0 stores to bank 1 between its own instructions, while tile 0 swaps a known context into area 0. Right after ``SWAP_SYNC`` returns, tile 0 reads all 16 words of area 0, and each must equal the slot's context, word 15 (the high half of store word 7) included. The swap takes longer than 32 core cycles in this test, which ``CYCLE_COUNT`` read before and after shows. The test repeats with the contention on bank 0.

**Store reads waiting for the load.** Tile 0 asks for a load-only swap with no other traffic, and then tiles 0 and 1 ask for swaps with a load part back to back, once with no other traffic and once with tile 2 loading bank 0 every cycle. Every loaded area must equal its slot. An assertion must check that no bank ever has more than two store reads of the DMA granted whose data has not yet been written to the scratch, and that no read data reaches the DMA while both its load register and the crossbar's response register hold a word. A cover point must show two reads outstanding on bank 0 in the load-only swap.
