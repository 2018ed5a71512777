Masbaton-SEQ protocol model
===========================

Context residency and the swap pipeline are checked in two Murphi models. The message model (``model/residency.m``) holds the residency rules and the messages between the tiles, the DMA and the store, with no timing. The cycle model (``model/swap_pipeline.m``) holds the DMA's schedule of release 1.1 cycle by cycle, with its swap registers, counters and queues, its input buffer of each bank, the two-level bank arbiters and the store's fixed latency. Both check that a slot has one owner, that a slot's data survives a save and a load, that swaps complete in the order the DMA took them and that nothing deadlocks. The rules they check are those of the interface specification, section Context swaps, as the RTL implements them.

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

A tile passes its request to the DMA only when its crossbar input buffer is empty. From the ``SWAP_REQ`` write until the DMA takes the request, the tile holds every later load and store to a shared target, so the buffer drains. The back swap writes a scratch word only when its store word has arrived. The DMA keeps at most two store reads outstanding for each bank and issues the next one only when there is room for its data.

Message model
-------------

Two tiles, the DMA and two slots take part. Each tile has one context area, because the legality rules treat every (tile, area) pair alike and a second area only adds table entries. A slot has two store words, one in each bank, and the data of one of them is followed. That word is chosen at reset, so both banks are covered.

The firmware of a tile can, in any order, write new data into its area while no swap of it is busy, write ``SWAP_REQ`` with any combination of parts and slots (refused ones included), post a store to a slot and load from a slot. Its stores and loads, which the model makes to the followed word only, pass in order through a two-entry buffer. The tile issues none while its request waits, and the request leaves the tile when the buffer is empty. The DMA takes waiting requests round-robin, checks them against its table when it takes them, and keeps up to two swaps in flight. Each swap issues, word by word, the store write of the outgoing slot and then the store read of the incoming slot into the DMA's own two-entry buffer for the word's bank. The store serves the heads of all buffers in any order. Swap-done is raised for the oldest swap once its writes are granted and its read data is in the area.

Every receiver checks that it expects what arrives. Swap-done for a tile without a busy swap, read data for no swap, a second swap-done and an overflowing response queue are errors.

Cycle model
-----------

The cycle model follows the RTL of the swap DMA, the crossbar's store ports and the store register by register. It calls the two swaps in flight front and back, as the specification does. Each firing of the clock rule is one core cycle, in which each tile can take one firmware action. A slot has eight store words, word k in bank k[0] at row k[2:1] as in the store, and each store word is a pair of scratch words of the area.

Two tiles take part, because that is the smallest number at which a tile's store meets the other tile's and the DMA's accesses at one bank. Both ask for swaps, and in the timing run both also store. Each tile has one swap at a time, as the RTL's tile does, because its ``SWAP_REQ`` write stalls until swap-done of the previous one.

The DMA holds a swap in one of three registers.

.. list-table:: Swap registers
   :header-rows: 1

   * - Register
     - Filled when
     - Work
     - Emptied when
   * - next
     - the DMA takes a waiting request, round-robin over the tiles
     - checks the request against the table in the following cycle, and answers a refused one with an error
     - it is refused, or it is promoted once the front register is empty or moves on in the same cycle, unless the back swap after that cycle is on the same tile
   * - front
     - next is promoted
     - 16 port-B reads of the area in index order, an odd index only when the hold register of its bank is empty or being pushed
     - its reads are decided (at once for a swap without a save part) and the back register is empty or released in the same cycle. Its write and read counts move with it.
   * - back
     - the front swap moves on
     - 16 port-B writes of the area in index order, each when its store word is in the load register or arrives in that cycle
     - its last write is decided, or, without a load part, the fence of each bank has arrived

A scratch read passes three stages, tagged with its tile, index and outgoing slot, and reaches the DMA three cycles after it is decided. An even word waits in the low-half register, and an odd word fills the hold register of its bank with the pair and its row. The hold register is pushed into the bank's input buffer whenever the buffer has room, ahead of any read.

The store reads of a bank belong to the back swap until it has issued four there, and then to the front swap. A read is issued when the hold register is empty, the buffer has room, fewer than two of the bank's reads are in flight or waiting for port B, and, in a swap that saves, the swap has pushed more writes than reads on the bank. Its kind is noted in a queue of two entries for each bank: a load word, a discarded word of a swap without a load part, or that swap's fence, which is its last read of the bank. A load word waits in the load register, or in the crossbar's response register while the load register is full, and its credit returns when port B takes its high half. A discarded word returns its credit when it arrives.

Each bank arbiter is the two-level round robin of the RTL. While the DMA asks, the grants alternate between the DMA and the tiles, and the tiles are served round-robin among themselves. A grant pops the winner's buffer in the cycle of the request. The request register drives the array in the next cycle, a read word is in the store's response register in the third cycle after its grant, and in the DMA's response register in the fourth. A tile's store is the head of its input buffer, which asks for one bank until it is granted. It carries no data, because a tile may store only to rows that no swap in flight touches.

Besides the four properties above, the model checks the points below. A check that needs the residency table runs in the data run only, and one that needs every swap on one slot runs in the timing and three-tile runs only.

.. list-table:: Checks of the cycle model
   :header-rows: 1

   * - Check
     - Runs
   * - A slot has at most one owner, and an area holds only a slot that it owns.
     - data
   * - A loaded area holds, in both halves, the data that the table expects, and an idle store holds the data last saved into each slot.
     - data
   * - Each port-B write takes the word that was read for the back swap and the row of its index, and each save word pairs two reads of one index pair.
     - all
   * - A store read finds its row as the last save of its own or an older swap left it, and no newer swap's save write passes it. Every swap uses slot 0 here.
     - timing, three tiles
   * - Swaps complete in the order in which their checks passed, and every store write of a swap is granted before its swap-done.
     - all
   * - No hold register is overwritten, no kind queue or response register overflows, and each bank's credit count equals its reads in flight plus its waiting words.
     - all
   * - A tile that keeps asking at a bank is granted within 2 x 2 = 4 cycles, and the DMA within 2.
     - timing
   * - The DMA never spends four cycles in a row with work and nothing moving (no decision, push, issue, grant, response or register move).
     - all

The model is run in three forms, because data and stores together take the states far beyond a five-minute run. With tile 0 storing to the bank of the followed word, one followed word alone gave 5.1 million states in 140 s.

.. list-table:: Runs of the cycle model
   :header-rows: 1

   * - Run
     - Tiles
     - Data and table
     - Requests
     - Stores
   * - data
     - 2
     - one store word of each slot, chosen at reset (all eight in turn), with the table and refusals
     - every combination of parts and slots
     - none
   * - timing
     - 2
     - no data or table, every request is taken
     - save only, load only, save and load, all of slot 0
     - tile 0 to either bank, tile 1 to bank 1
   * - three tiles
     - 3
     - as the timing run
     - as the timing run
     - none

The three-tile run is the only one in which a swap waits in next while the front and back registers are both in use, and in which all three registers move in one cycle.

Deadlock is checked by a count of the cycles in which the DMA has work and nothing in it moves. A move is a request taken, checked or promoted, a swap moved on or released, a decision on port B, a push, a grant to the DMA, a response, or a word in the scratch or store pipeline. Four cycles in a row without one are an error. The message model keeps its own check, in which the firmware may stop for good and every state must then move on until all is idle.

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
     - 52 s
   * - cycle model, data run
     - 6,785,932
     - 10,789,672
     - 135 s
   * - cycle model, timing run
     - 3,192,239
     - 14,882,794
     - 145 s
   * - cycle model, three tiles
     - 226,078
     - 354,184
     - 24 s

No state has a slot with two owners or an area with two slots, no load returns stale data, no swap completes out of order and no deadlock is reached. No swap request waits behind a store issued after it, no port-B write comes before its data, no response queue overflows and no requester waits longer at a bank than its bound. The release 1.1 schedule therefore passes every check of the model, and no fault of the RTL was found.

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
     - Tile 0 writes ``SWAP_REQ`` with a store to bank 1 queued, and in the cycle in which that store is granted it issues a store to bank 0. Its buffer is not empty in the next cycle, and a tile that stores in every such cycle keeps its request waiting for ever.
     - The request still waits for an empty buffer, but the tile holds every later shared load and store until the DMA has taken the request, so the buffer drains.
   * - The load writes scratch words 0 to 15 in the 16 cycles after the save (run ``swap_pipeline_fixed_load``)
     - Tile 1 asks for a load-only swap with no other traffic. The swap moves to the back register in the cycle after its promotion, and its first port-B write is due while its first store reads are still in the bank buffers, four cycles before the data.
     - The back swap holds a port-B write until its store word is in the load register or arrives in that cycle.
   * - The DMA issues each store read as soon as its save write has gone, with one response path for each bank of unstated depth (run ``swap_pipeline_read_limit``)
     - One load-only swap with no other traffic. The back swap issues a read of each bank in each of its first three cycles, and the third read finds both entries of the bank's kind queue in use, before any word has arrived.
     - At most two store reads are outstanding on each bank, one word in the DMA's load register and one in the crossbar's response register. The next read is issued only when port B has taken a word or a discarded word has arrived, so no queue can overflow.

.. list-table:: Counterexample runs
   :header-rows: 1

   * - Run
     - Error found
     - States
     - Time
   * - ``residency_save_empties_area``
     - invariant "slot owner holds the slot"
     - 1,539,272
     - 6 s
   * - ``swap_pipeline_empty_buffer``
     - swap request waits behind a later store
     - 3,747
     - 0 s
   * - ``swap_pipeline_fixed_load``
     - load writes the scratch before its data has arrived
     - 3,353
     - 0 s
   * - ``swap_pipeline_read_limit``
     - DMA response queue overflows
     - 1,422
     - 0 s

The state counts of a failing run depend on the order in which the four threads meet the error, so they differ from one run to the next.

The first change matters to firmware. A save into another slot is accepted and leaves the area's own slot resident. A later load into the area releases that slot without saving it, so you must also save the area into its own slot if that slot is to keep the area's changes.

Two rules of the release 1.1 RTL never act in the model. A swap for the tile that the back swap loads is never held back, because a tile writes ``SWAP_REQ`` only after swap-done of its previous swap, which comes two cycles after that swap has left the back register. Runs with that hold replaced by an error passed in the data, timing and three-tile forms. A taken load word and a discarded read also never return their credits on one bank in one cycle, and runs that flag the case pass in all three forms. The one-bit credit sum of an earlier version of the RTL would therefore have lost no credit, and the model with that sum passed all three forms too. The RTL returns both credits in one cycle all the same, and the model checks each bank's count against its reads in flight and its waiting words.

Decisions
---------

These points are not fixed by the specification, and the models take them as follows.

* A refused request is checked in the cycle after the DMA takes it and answered with an error in the next. It never enters the front register, moves no data, leaves the table as it was and is not counted. The completion order is checked among accepted swaps only.
* A tile's input buffer is modelled by its head. A new store can enter in the cycle after the head is granted, as it does from the buffer's second entry, but a tile never has two stores queued.
* The word that a scratch read returns is taken from the area when the read is decided. Nothing else writes that area in the three cycles before it arrives, because the back swap is on another tile and the firmware does not touch a busy area. A port-B write is applied to the area when it is decided, before the port register and the array take it, which no reader can see before swap-done.
* The data run keeps, of each pair of states that differ only by every data value inverted, the one in which slot 0 of the store holds a zero. All its checks compare values, so this halves its states and hides no case.
* The timing and three-tile runs give every swap slot 0 and keep no table, so each store read is checked against the version of its row that the swaps in flight leave. This is stronger than the design needs, because the table never lets a newer swap save into a slot that an older swap in flight loads, and the schedule passes it all the same.
* A write of a swap is tagged with the swap's tile, and a store read with the tile and the row, for the checks alone. The RTL keeps neither tag past the hold register and the request.
* The DMA's credit count is wider than the RTL's two bits, so that the run without the read limit reports the overflow and not a wrapped count.
* Data at rest is checked once the whole design is idle.

Limits
------

The models leave out the following. Each was left out to keep a run under five minutes or because it does not touch the protocol.

* Each tile has one context area. The data and timing runs of the cycle model have two tiles, so their arbiter bound for a tile is 4 cycles and not the design's 6. The three-tile run has no stores and no data.
* The data run has no stores, so its swaps never wait for a grant. Contention is covered by the timing run, which checks order through its versions and tags but follows no data values.
* In the timing run tile 1 stores to bank 1 only, so both tiles and the DMA meet on bank 1 but only tile 0 and the DMA on bank 0. With tile 1 on both banks and no grant bounds checked, the run took 427 s (6.9 million states).
* Only one store word of each slot carries data in the data run. The other words move and are counted, but their data is not followed.
* The tiles' stores carry no data, so the rule that a request waits for an empty input buffer is checked for its data in the message model only. The cycle model checks that the buffer drains.
* The message model issues store reads with no limit into a response queue of two entries. Its area takes read data as soon as it arrives, so the queue does not fill there, and the read limit is checked in the cycle model only.
* The tiles' loads and the responses to them are not modelled beyond the arbitration.
* Resets, AHB accesses to the scratch and the ``SWAP_COUNT`` counter are not modelled.
* A store that one tile makes to a slot before another tile swaps that slot in is not ordered by the protocol. The message model only lets the tile that made the store swap the slot.

Faults put into the model's copy of the schedule show what the runs can find. Each row is a single change, run in the form named.

.. list-table:: Faults put into the schedule
   :header-rows: 1

   * - Change
     - Run
     - Error found
     - States
   * - A store read waits only until its swap's writes on the bank equal its reads.
     - timing
     - store read does not see the last save of its row
     - 1,044
   * - The same change.
     - data
     - loaded context is stale
     - 2,510,616
   * - Store reads belong to the front swap whenever there is one.
     - timing
     - load writes a word read for another swap or row
     - 200,538
   * - The fence is the first read of a bank, not the last.
     - timing
     - swap done before its store writes are granted
     - 51,155
   * - No read is marked as a fence.
     - timing
     - DMA makes no progress
     - 923,706
   * - A load word returns its credit when it arrives.
     - timing
     - DMA response queue overflows
     - 216,813
   * - Each bank arbiter is a plain round robin over the tiles and the DMA.
     - timing
     - DMA waits longer than its bound at a store bank
     - 2,628
   * - The tiles start again from tile 0 after every grant to the DMA.
     - timing
     - tile waits longer than its bound at a store bank
     - 13,363
   * - An odd scratch read does not wait for its bank's hold register.
     - timing
     - none
     - 3,192,239

The last change is harmless with this arbiter. The next word for a hold register arrives four cycles after the check that the change removes, and by then the held word has always been pushed, because the DMA is granted within 2 cycles and its buffer then has room.

Tests from counterexamples
--------------------------

**Save into another slot while the area holds a slot.** Fill slot 5 with context A and slot 6 with context B through the store window. Tile 0 loads slot 5 into area 0 with a load-only swap and waits for ``SWAP_SYNC``, then writes context C into area 0. It then writes ``SWAP_REQ`` with ``out_valid`` set, ``out_slot`` = 6, ``in_valid`` clear and ``area`` = 0. You check that ``SWAP_STATUS.error`` is clear, that ``SWAP_COUNT`` rose by one, that slot 6 in the store window now holds C and that area 0 still holds C. A load-only swap of slot 5 by tile 1 must be refused, because slot 5 is still resident in tile 0's area 0, and a load-only swap of slot 6 by tile 1 must succeed with C. Tile 0 then loads slot 7 into area 0 with a load-only swap. This releases slot 5 without a save, so slot 5 must still hold A in the store window, and tile 1 can now load slot 5 and must see A.

**Swap request with stores after it.** Tile 0 stores to two words of slot 9 that lie in bank 1 and then writes ``SWAP_REQ`` to save area 1, which holds no slot, into slot 8 and load slot 9. It then stores to other slots in bank 1 as fast as it can for 200 cycles, while tiles 1 and 2 store to bank 1 back to back. A monitor on tile 0's input buffer must see no new request enter it between the ``SWAP_REQ`` write and the DMA taking the request (tile 0's bit of ``DMA_STATUS`` falls). Before its last store tile 0 reads ``EVENT_STATUS``, and the ``swap_done`` bit must already be set. After ``SWAP_SYNC``, area 1 must hold slot 9 with the two stores, slot 8 must hold area 1 as it was, and every store issued after the request must be in the store.

**Load under full contention on one bank.** Tiles 1 and 2 store to bank 1 of the store every cycle, and tile 0 stores to bank 1 between its own instructions, while tile 0 swaps a known context into area 0. Right after ``SWAP_SYNC`` returns, tile 0 reads all 16 words of area 0, and each must equal the slot's context, word 15 (the high half of store word 7) included. The swap takes longer than 32 core cycles in this test, which ``CYCLE_COUNT`` read before and after shows. The test repeats with the contention on bank 0.

**Store reads waiting for the load.** Tile 0 asks for a load-only swap with no other traffic, and then tiles 0 and 1 ask for swaps with a load part back to back, once with no other traffic and once with tile 2 loading bank 0 every cycle. Every loaded area must equal its slot. An assertion must check that no bank ever has more than two store reads of the DMA granted whose data has not yet been written to the scratch, and that no read data reaches the DMA while both its load register and the crossbar's response register hold a word. A cover point must show two reads outstanding on bank 0 in the load-only swap.
