Masbaton-SEQ specification
==========================

Masbaton-SEQ is the protocol sequencer array of an eight-PHY 3 Gb/s SAS/SATA I/O controller. Three RV32E sequencers run the protocol firmware, each for the PHYs that the PHY-to-port map gives it. Frame headers and command and response frames pass through four two-port frame buffers, which are also where the link clock meets the core clock. Data payload bypasses the block. Command contexts live in a shared context store, and a DMA swaps them into and out of the sequencers' scratch memories. A tag lookup table maps a tag and port to a context slot. A crossbar joins the sequencers and the DMA to these shared targets.

The block is built flat on IHP SG13G2 at 140 MHz, with 13 SRAM macros and about 31,000 standard cells. The specification's limits are kept in ``signoff/masbaton_seq.limits.toml``. What you see at every port and register, the firmware's address map and the descriptor and frame formats are given in the Masbaton-SEQ interface specification, which this page does not repeat. Context residency and the swap pipeline are model-checked, and the Masbaton-SEQ protocol model describes the models and what they leave out.

Units
-----

The top module is ``masbaton_seq``. Its parameter ``SEQUENCERS`` sets the number of sequencer tiles (2 to 4, default 3, see Sizing). Every unit below is one module in its own file.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Instance
     - Clock
     - Macros
     - Cells (estimate)
   * - sequencer tile, one per sequencer
     - ``seq_tile``
     - ``g_seq[i].u_tile``
     - core_clk
     - ``u_imem`` (1P 256x64), ``u_scratch`` (2P 256x32)
     - 6,000 each
   * - context-swap DMA
     - ``swap_dma``
     - ``u_dma``
     - core_clk
     -
     - 1,200
   * - context store
     - ``ctx_store``
     - ``u_ctx``
     - core_clk
     - ``u_bank0``, ``u_bank1`` (1P 256x64)
     - 600
   * - tag lookup
     - ``tag_lookup``
     - ``u_tag``
     - core_clk
     - ``u_table`` (1P 256x32)
     - 1,000
   * - crossbar
     - ``xbar``
     - ``u_xbar``
     - core_clk
     -
     - 3,000
   * - receive frame path, PHYs 0 to 3 and 4 to 7
     - ``frame_rx``
     - ``u_rx0``, ``u_rx1``
     - link_clk, core_clk
     - ``u_buffer`` (2P 256x32)
     - 1,000 each
   * - transmit frame path, PHYs 0 to 3 and 4 to 7
     - ``frame_tx``
     - ``u_tx0``, ``u_tx1``
     - link_clk, core_clk
     - ``u_buffer`` (2P 256x32)
     - 1,000 each
   * - host command and completion ports
     - ``host_if``
     - ``u_host``
     - core_clk
     -
     - 2,000
   * - AHB-Lite slave and control registers
     - ``ahb_slave``, ``ctrl_regs``
     - ``u_ahb``, ``u_ctrl``
     - hclk, core_clk
     -
     - 1,500

Every SRAM, clock gate and synchronizer sits behind a wrapper: ``sram_1p_256x64``, ``sram_1p_256x32`` and ``sram_2p_256x32`` (each holding the kit macro as ``u_macro``), ``clock_gate``, ``sync_2ff`` and ``reset_sync``. The SRAM wrappers tie the ``*_DLY`` pins to 1 and the BIST pins to 0, hold ``MEN`` low while ``test_mode`` is high, and drive each byte's eight mask pins from one byte-enable net.

With three tiles the block holds 13 macros. Their sizes are the ``SIZE`` statements of the kit's LEF files.

.. list-table:: SRAM macros
   :header-rows: 1

   * - Kit macro
     - Count
     - Used for
     - Size (um)
     - Area (um2)
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 5
     - three instruction memories, two store banks
     - 784.48 x 118.78
     - 5 x 93,181 = 465,903
   * - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 1
     - tag table
     - 416.64 x 118.78
     - 49,488
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 7
     - three scratch memories, four frame buffers
     - 702.83 x 136.97
     - 7 x 96,267 = 673,866
   * - total
     - 13
     -
     -
     - 1,189,257 (1.189 mm2)

The scratch memory is two-port so that the DMA can swap one context area through port B while the firmware works on the other through port A.

Data flow
---------

**Commands.** The queue manager sends fixed-length descriptors on ``cmd``. ``u_host`` registers them at the pins, reads the port field of the first word, and writes the descriptor into the command FIFO of the tile that serves that port. A descriptor for a full FIFO waits in the skid buffer with ``cmd_ready`` low, so the descriptors behind it wait as well. Completions and descriptors that the tiles write are merged round-robin onto ``cpl``.

**Frames.** A frame received from PHY p is written by ``u_rx0`` (PHYs 0 to 3) or ``u_rx1`` (PHYs 4 to 7) into that PHY's ring in the receive buffer, and raises an event at the tile that the PHY-to-port map names. The tile reads the header and the frame through the crossbar and then returns the read pointer. To send a frame, a tile writes a header word and the frame into a ring of ``u_tx0`` or ``u_tx1`` through the crossbar and publishes it, and the link side streams it out on lane p.

**Contexts.** A context is 64 bytes, one of the two context areas of a tile's scratch (words 0 to 15 and 16 to 31). The firmware works on one area while the DMA saves the other into the store and loads the next command's context in its place. The store holds 64 slots in its two banks.

**Tags.** A tile posts insert, probe and delete operations to ``u_tag``, which executes them one at a time, and the tile later loads its result register to learn the slot.

The crossbar connects these initiators and targets:

.. list-table:: Crossbar targets
   :header-rows: 1

   * - Target
     - Initiators
     - Behind it
   * - ``rx0``, ``rx1``
     - tiles
     - core side of the receive buffers
   * - ``tx0``, ``tx1``
     - tiles
     - core side of the transmit buffers
   * - ``tag``
     - tiles
     - command and result registers of ``u_tag``
   * - ``ctx0``, ``ctx1``
     - tiles, and the DMA port of that bank
     - store banks ``u_bank0``, ``u_bank1``

The DMA reaches only the store, because swaps are its only job. It has its own input buffer and response path for each bank, so a busy bank never blocks the other.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Setup uncertainty
     - Hold uncertainty (A, B)
   * - ``core_clk``
     - 7.142 ns (140 MHz)
     - chip PLL
     - 0.20 ns
     - 0.04 ns, 0.06 ns
   * - ``link_clk``
     - 13.333 ns (75 MHz)
     - PHYs
     - 0.40 ns
     - 0.04 ns, 0.06 ns
   * - ``hclk``
     - 10.0 ns (100 MHz)
     - fabric
     - 0.30 ns
     - 0.04 ns, 0.06 ns

The three clocks are asynchronous to one another. No clock is divided or generated inside the block. Data crosses between them only through the frame-buffer SRAMs and through two-flop synchronizers, which carry the Gray ring pointers, the four-phase request and acknowledge of the AHB bridge, and reset state. The data held behind the AHB request is stable while the request is up.

Every crossing path is bounded with ``set_max_delay -ignore_clock_latency`` of 7.0 ns and ``set_false_path -hold``. The bound must be shorter than the period of the fastest clock that steps a Gray pointer, which is core_clk at 7.142 ns. Consecutive steps change different bits one source period apart, so with every bit arriving within 7.0 ns the bits still arrive in the order in which they changed, and a sampled pointer is always a value that the source held. The remaining 0.14 ns covers clock skew between the source flops.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Domain
     - Asserted
     - Released
   * - ``core_rst_n``
     - core_clk
     - asynchronously
     - through a two-flop reset synchronizer
   * - ``link_rst_n``
     - link_clk
     - asynchronously
     - through a two-flop reset synchronizer
   * - ``hresetn``
     - hclk
     - asynchronously
     - taken directly, because the fabric already releases it synchronously to hclk

A reset clears only the flops of its own domain. Each domain's reset state reaches the other domains as data, through two-flop synchronizers, so no running flop and no port sees a clear that is asynchronous to its own clock. A receiving side closes its ports on a clock edge of its own and then flushes its end of the crossing.

Each frame buffer has a reset handshake between its two sides, made of two pairs of flops that are raised and dropped in turn: ``core_alive`` and ``link_ready`` carry a core reset to the link side, and ``link_alive`` and ``core_ready`` carry a link reset to the core side. A flop stays low until the other side has been seen to react, so even the shortest reset is seen, both ends of every ring are flushed, and neither side uses the other's counts before both have flushed. While the rings are not usable, each side clears its ring state on its own clock, and the link side closes ``rx_ready`` one edge before it clears. Each side's usable flag rises one edge after the handshake flop that it follows has crossed, so a count that changed together with that flop has passed its own synchronizer before it is used. In the other direction a reset clears a side's published counts together with its handshake flops, and a count and a flop cross in separate synchronizers whose first stages can take the change one edge apart. Each side therefore stops trusting a count one edge before the count's change can reach its use. The core side drops its usable flag as the other side's flop arrives low, and registers each received count once more. The link side keeps its usable flag on the third stage, starts a transmit frame only on a count that was pending on the edge before as well, and writes into a receive ring's free room only once the room has held for three edges.

The AHB bridge's request and acknowledge synchronizers are cleared only by their own side's reset and come out of it high, so each side waits until it has seen the other's flop low before it starts a transfer. No reset clears an SRAM except the tag table, which is cleared after a core reset.

A reset of the core domain alone returns the tiles, the DMA, the store, the tag unit, the crossbar and the host ports to their reset state, and the tiles are halted. ``cmd_ready`` and ``cpl_valid`` stay low until the core domain leaves reset. Every frame ring is flushed, and ``rx_ready`` falls by the third ``link_clk`` edge after ``core_rst_n`` is asserted. Words taken before that belong to the frame in progress. The receive side discards the rest of a frame in progress up to its ``rx_last``. The transmit side finishes a frame that it has already started, from the buffer and with ``tx_last`` on its final word, and flushes the ring only then. The AHB slave answers ERROR for core-domain addresses while the core domain is in reset, and an access in flight when the reset arrives ends with ERROR and is dropped. After the release the tag table is cleared in 256 cycles.

A reset of the link domain alone resets the link side of the four frame paths and flushes every ring. A frame crossing a port at that moment is cut, which is the only case in which the block cuts or merges a frame at a port. The core side sets each ring's ``FLUSHED`` flag as soon as it sees the reset, which raises the ``flush`` event at the tile that the ring's PHY is mapped to, and the rings read empty (receive) or full (transmit) until the flush has crossed back. Until the firmware clears the flag, the ring ignores the count writes of a frame that the firmware took before the flush, so the emptied ring stays consistent. The tiles, the host ports and the AHB slave run on.

A reset of the hclk domain alone resets the AHB slave and its end of the bridge, and the request falls. The core side sees the request fall, finishes an access that it had started without acknowledging it, and then waits for a new request, so it runs no phantom access. The slave's acknowledge synchronizer comes out of reset high, so the slave raises its next request only after it has seen the acknowledge of the cut access fall, and no access is repeated. An access in the first hclk cycle after the release is served normally. The core and link domains run on.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Constraints
     - Clocks
     - Case analysis
   * - ``func``
     - ``constraints/func.sdc``
     - as above
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - ``constraints/shift.sdc``
     - all three at 40 ns (25 MHz)
     - ``scan_en`` = 1, ``test_mode`` = 1

Pipelines and latencies
-----------------------

SRAM read path
~~~~~~~~~~~~~~

At the slow corner the clock-to-output is 5.08 to 5.45 ns on the single-port macros and 5.25 to 5.57 ns on the two-port one. Taking 5% late derate on it, 0.2 ns of uncertainty and about 0.25 ns of register setup out of the 7.142 ns period leaves about 1.0 ns for a single-port and 0.8 ns for a two-port macro, before the credit of the early SRAM clock (see Clock gating). Every SRAM output therefore goes straight into a register placed at the macro's pins, with at most one 2:1 mux in between, and nothing else reads DOUT in that cycle.

The SRAM inputs need up to 1.05 ns of hold on data and masks at the slow corner (1.22 ns, and 1.38 ns on the address, at 0.6 ns of clock slew) and 0.41 ns at the fast corner. Address setup is negative, so an address may come from logic, but ``MEN``, ``WEN`` and ``REN`` need up to 0.97 ns of setup. The kit's fast SRAM view is characterized at 1.32 V and -55 C, and hold at the fast corner uses it beside the standard cells' -40 C view.

Sequencer
~~~~~~~~~

The RV32E pipeline has six stages. Branches are predicted not taken.

.. list-table:: Sequencer pipeline
   :header-rows: 1

   * - Stage
     - Work
   * - fetch address
     - the next PC drives the instruction SRAM
   * - fetch data
     - DOUT, half select by PC[2], instruction register
   * - decode
     - decode and register read
   * - execute
     - ALU, branch resolution, load and store address, scratch SRAM driven
   * - memory
     - scratch DOUT registered, shared loads wait here for their response
   * - writeback
     - register file write

Each word of the instruction memory holds two instructions, and the memory keeps its output while ``MEN`` is low, so the last word read stays on ``DOUT``. The tile reads the memory only when it must:

* the held word is not valid,
* the fetch address is the second instruction of its word (``PC[2]`` set), or
* execute holds a valid branch or jump, taken or not.

The read is decided from registers alone. The stall and branch signals settle about 0.9 ns before the edge, and ``MEN`` needs 0.84 to 1.26 ns of setup on a macro clocked early, so a decision from the next fetch address would miss. The next address still drives the address pins in every cycle. Straight-line code therefore reads in every second cycle, and a stalled fetch on the first instruction of a word reads nothing. Every fetch read sets the held word's valid bit. Any other access to the instruction memory clears it, because it changes or may change ``DOUT``: an AHB read or write while the tile is halted. A halt and a reset clear it too. The held word needs no data register, only its valid bit, and no instruction, load or swap takes a cycle more or less than before.

A shared-target access puts a request into the tile's two-entry crossbar input buffer. Loads hold the pipeline in the memory stage until their response arrives, and stores are posted. Requests from one initiator leave in order, and a target serves them in order. The register file is 15 x 32 flip-flops with a clock gate on each register.

Firmware waits for work with a load from its event register, which stalls until an enabled event is pending. While it stalls, the gate of the pipeline and register file is closed. The event register, the command and completion FIFOs, the cycle counter and the scratch's port B have their own gates, opened by their own traffic, so a command, an event, a swap or an AHB access to a waiting tile is never lost. The pipeline's gate opens when an enabled event is pending or AHB accesses the tile.

Crossbar
~~~~~~~~

The crossbar follows the input-buffered router scheme of *Performance Evaluation of Adaptive Routers Based on the Number of Virtual Channels and Operating Frequencies* (section 3.1), with a round-robin arbiter at each output in place of its fixed priority. Each initiator's input buffer decodes the target of its head request and raises that target's request line. In one cycle a target's arbiter grants one request, the grant pops the winner's buffer, and the grant selects the payload mux into the target's request register. Every target answers with a fixed latency, so an initiator never receives two responses in one cycle. A response carries the initiator's number and returns through that initiator's response mux into its response register. The tag target's loads read result registers, which answer with the same latency as an SRAM.

Without contention a shared load takes the cycles below, counting the execute cycle that issues it as cycle 0.

.. list-table:: Shared-target load
   :header-rows: 1

   * - Cycle
     - Action
   * - 1
     - the memory stage writes the request into the input buffer
   * - 2
     - arbitration and grant, payload into the target's request register
   * - 3
     - the request register drives the SRAM (or selects a result register)
   * - 4
     - the SRAM reads, and DOUT is registered in the target's response register
   * - 5
     - the response mux loads the initiator's response register at the end of the cycle

The data is therefore in the initiator's response register within 5 core cycles of the request's arbitration, and a shared load holds the pipeline 5 cycles longer than a scratch load. An assertion in the crossbar checks that no uncontended load takes longer.

Context swap
~~~~~~~~~~~~

Word k of slot s (eight 64-bit words) lies in bank k[0] at row 4s + k[2:1], so each slot has four words in each bank. A swap request names the context area and an outgoing slot, an incoming slot, or both. The DMA serves waiting requests round-robin over the tiles.

The DMA runs two swaps at once, on two different tiles. The front swap saves its area: it reads the area through its tile's port B, 16 reads in 16 cycles, pairs the 32-bit words, and writes the four 64-bit words of each bank into the outgoing slot. In the cycle after its last read, once the back swap has finished, it becomes the back swap, which loads the area: 16 port-B writes, each as soon as its store word has arrived. A swap with only an incoming slot goes to the back at once, and one with only an outgoing slot finishes at the back when the store reads that follow its writes have returned. Swaps therefore finish in the order in which the DMA took them, and the next swap starts its reads while the previous one still writes. The move waits for the registered end of the reads rather than the last read's decision, which keeps the read decision out of the promotion's timing path and costs one cycle a swap. A swap for the tile whose area the back swap loads waits until that swap has finished, because the two would share one port B.

.. list-table:: Swap schedule without contention, swaps n and n + 1 on tiles A and B
   :header-rows: 1

   * - Cycles
     - Port B of tile A
     - Port B of tile B
     - Each store bank
   * - 0 to 15
     - 16 reads that save swap n's outgoing area
     -
     - swap n's 4 writes of its outgoing slot, each row's read of the incoming slot after that row's write
   * - 17 to 32
     - 16 writes that load swap n's incoming area, each as its word arrives
     - 16 reads that save swap n + 1's outgoing area
     - swap n's last reads, then swap n + 1's writes and reads
   * - 34 to 49
     - the next swap of tile A, if another tile's swap has run between
     - 16 writes that load swap n + 1's incoming area
     - swap n + 1's last reads, then the next swap's

A swap holds its tile's port B for 32 cycles. Without contention, and with requests from different tiles, the DMA completes one swap every 17 cycles (8.24 M swaps/s at 140 MHz), so three tiles that each ask once per 96 cycles use 53% of its rate. A tile that asks alone and writes ``SWAP_REQ`` again at once gets one swap every 40 cycles: the 32 cycles of port B, 6 of hand-off in the DMA (the move to the back, swap-done, taking the request, the residency check and the promotion) and 2 in the tile. The waiting ``SWAP_REQ`` write completes one cycle after swap-done, and its request passes the tile's request registers before the DMA takes it, 4 cycles after swap-done.

Each store bank takes the DMA's accesses through the DMA's in-order input buffer of that bank. A save word that is ready goes first, so a later swap's save write can enter ahead of an earlier swap's last reads. That order is harmless, because the earlier swap's incoming slot is resident, and a save into it is refused. The store reads belong to the oldest swap that still has reads to issue, and each read waits for the save write of its own row in its own swap, so a swap that saves and loads one slot reads what it saved. Because a swap's reads start only after every read of the swaps before it, and those followed their own writes, a swap that loads a slot which an earlier, overlapped swap saves reads the saved words. At most two reads per bank are outstanding, counting the load words that wait for port B, one in the DMA and one in the crossbar's response register. A read's credit returns when port B takes its word, or with its response for a discarded word, and both can return in one cycle. An assertion holds the count equal to the reads in flight and the words waiting. A swap with only an outgoing slot still reads each of its four rows of each bank, and discards the words. Its last read on each bank returns only after its writes there, so it finishes after its writes have been granted.

The store banks' arbiters give the DMA a larger share than the other targets' arbiters give any initiator. Each is a round-robin over two levels: while the DMA asks, the grants alternate between the DMA and the tiles, and the tiles are served round-robin among themselves. Under full contention the DMA thus receives every second grant of a bank, and the eight accesses of a swap on one bank take at most 16 cycles. A tile that keeps asking is granted within 2 x SEQUENCERS = 6 cycles of reaching the head of its input buffer, and the DMA within 2. Without the DMA the arbiter is the round-robin of the other targets, and a load without contention still returns within 5 cycles.

.. list-table:: Swap rate under saturating store traffic (run dma-saturation)
   :header-rows: 1

   * - Store traffic
     - Release 1.0, cycles per swap
     - Release 1.1, cycles per swap
   * - none
     - 32.00
     - 17.01
   * - three tiles, with the tiles' hold rule
     - 36.63 to 37.31
     - 17.01
   * - three tiles storing in every cycle
     - 44.05
     - 17.01

In release 1.0 the next swap started only at the previous swap's last port-B write, so 32 cycles per swap was the floor in every case. The DMA's rate then equalled the three tiles' demand, and a request that a tile raised late, because its input buffer had to drain first, delayed every later swap. Under store traffic the swap's fill and drain of about 13 cycles also added to its paced bank grants.

A tile whose firmware takes 96 cycles per command asks for one swap per 96 cycles, so three tiles ask for 3 x 140 / 96 = 4.375 M swaps/s. The workload measures this demand in its first window, in which no tile stores, and in its second window every tile asks again as soon as its swap is done and stores to both banks between requests, so the DMA sets the count.

Ordering follows three rules. A tile's swap request goes to the DMA only when the tile's own input buffer is empty, so its posted stores to the store are granted first. Swap-done is raised only after the DMA's store writes have been granted and the area has been loaded. Firmware reads a swapped-out slot directly only after swap-done. The bank buffers are in order, which orders a write and a later read of one slot across overlapped swaps. The DMA keeps a residency table of the 64 slots and refuses a load of a slot that is resident in another tile, with an error status. It counts completed swaps in a register that AHB can read.

The residency rules and this schedule, with its tables and the bank buffers, are the subject of the Masbaton-SEQ protocol model, which checks that a slot has one owner, that its data survives a save and a load, that swaps complete in order and that nothing deadlocks.

Tag lookup
~~~~~~~~~~

The key is tag[15:0] and port[1:0], the result a slot[5:0], and the hash folds the key into a home bucket among 256. Probing is linear until an empty bucket, and delete moves the following entries of the chain back, so there are no tombstones and any 64 keys fit. Probe and insert take 4 cycles plus one for each bucket after the first. After its result, a delete reads each later bucket of the chain up to the first empty one, one cycle each, takes one more cycle for each entry that it moves back, because the single-port table cannot read the next bucket in the cycle in which it writes the previous one, and one to clear the last hole. The next operation starts after that, so a delete at the head of a chain whose n later entries all move takes about 2n + 2 cycles after its result. With the 64 keys that the 64 slots need, the worst probe passes a chain of all 64 and ends on the 65th bucket, 4 + 64 = 68 cycles.

Operations are posted. A tile writes its command register, the unit executes the tiles' commands one at a time in round-robin order, and the tile loads its result register (done bit, outcome and slot) within the 5-cycle load latency. Completion also raises an event. After a core reset the table is cleared in 256 cycles. A command written during the clear waits in its register, and the result register reads busy.

Frame paths
~~~~~~~~~~~

Each receive buffer holds four rings of 64 words, one per PHY. Its link-side port is shared round-robin by its four PHYs, one word per link cycle, so ``rx_ready`` holds a PHY back while the others write. The writer reserves a header word at the start of a frame, fills it at ``rx_last`` with the length and status, and then publishes the write pointer to the core side. A frame is at most 63 words, which with its header fills a ring. A longer frame is cut at 63 words and flagged in its header.

Each pointer is a 7-bit Gray count. A published pointer steps by one count per source clock cycle toward its committed value, so exactly one bit changes between any two values that the other side can sample. A frame of n words therefore becomes fully visible n + 1 source cycles after its commit, plus two destination cycles of synchronizer. The reader can see a count that lies inside a frame, so it takes a frame only when the count covers the header and all its words. The tiles read through the crossbar and return the read pointer, which steps in the same way on core_clk.

A tile can return a read pointer before the write pointer that it sees has stepped up to it, for example when it drops a truncated frame after reading only its header. The two pointers then differ by more than 64, which a ring of 64 words cannot hold. The core side reads such a ring as empty, with ``WR_COUNT`` equal to ``RD_COUNT`` and no event, until the received write pointer has passed the returned one, so a frame is never presented twice.

Transmit is the mirror image. A tile writes a header word and the frame, then publishes. The link side streams each word once the count covers it and raises ``tx_last`` on the final one.

Host ports and AHB
~~~~~~~~~~~~~~~~~~

Every port is registered at the pins. A two-entry skid buffer behind each valid/ready port lets ready be registered as well, so ready follows the state behind it one cycle late. The AHB slave serves one transfer at a time. ``hreadyout`` stays low while the four-phase request and acknowledge carry the access to the core domain and back. Its 64 KB window holds the instruction and scratch memories (written while the tile is halted), tile control, the PHY-to-port map, DMA status and the swap counter, and frame status.

Clock gating, idle power and scan
---------------------------------

Each unit has one clock gate (``sg13g2_slgcp_1`` behind ``clock_gate``, with its test enable on ``scan_en``) at the first level of its clock tree, so an idle unit stops its whole subtree. Register banks with enables get finer gates below it. Only the synchronizers, the gates' enable registers and the tiles' cycle counters stay on the ungated trunk, about 6% of the clock load.

Below the unit gates, register groups that hold their value in most cycles have gates of their own, again ``clock_gate`` instances with the test enable on ``scan_en``. They are the 15 registers of each tile's register file and the tile's AHB answer register, the crossbar's input-buffer entries, target payload registers and response data registers, the DMA's save, load, low-save and swap-count registers and its residency table, the context store's response registers, and the host's descriptor and command skid registers. A gate's enable is its group's own load condition, taken from registers, and the gate also opens while the reset is asserted. The gates change no register's value in any cycle. They are instantiated in the RTL rather than left to synthesis, because synthesis infers a register gate only where the register's clear comes from a timed signal or a reset port, and every core-domain clear passes through a reset synchronizer's test bypass.

Idle standard-cell power must be at most 15% of full load, with every tile waiting on its event register, no frames, and the clock tree's own switching included.

An SRAM clock pin hangs on its unit's gated branch right after the gate, shallower than the unit's flops. The SRAMs are thereby clocked 0.2 to 0.4 ns before the flops that drive and capture them at the slow corner. This skew adds hold margin at the SRAM inputs, which the B stepping tightens, and setup room on the read path. It is built into the first clock tree, because the tree is frozen for the B ECO. The tree is built to the sign-off's 150 ps clock-pin slew at the typical corner.

Scan is full, with eight chains. No chain crosses a clock domain, so no lockup latch is needed, and no chain ends on a synchronizer's first stage. ``test_mode`` bypasses the reset synchronizers and holds every SRAM's ``MEN`` low. Chains are stitched in placement order after the first global placement. The scan ports are declared in the RTL with the outputs tied low until then.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Clock
     - Ports
   * - 0 to 5
     - core_clk
     - ``scan_in[5:0]``, ``scan_out[5:0]``
   * - 6
     - link_clk
     - ``scan_in[6]``, ``scan_out[6]``
   * - 7
     - hclk
     - ``scan_in[7]``, ``scan_out[7]``

Clock tree of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~

A3's tree has no delay cell. Every unit gate stands beside its clock's pin, so that an idle unit stops the long way to its registers too, and every finer gate stands at its loads. A net whose loads lie more than 250 um from its driver is fed by a trunk of ``sg13g2_buf_16`` cells that crosses each macro row through a gap, and the unit gates that drive finer gates feed them by chains of strong buffers grouped by the gap that they pass. A gate's own flops form groups no wider than 350 um. The groups of one clock are then balanced top down with buffers to within 0.08 ns of the latest, and a clock net left with more than eight loads is split behind buffers. Each SRAM's clock pin hangs on its gate through a branch of its own and leads the flops behind the same gate at the slow corner by an aim of 0.30 ns, inside a window of 0.18 to 0.36 ns once routed (A3, run ``a3-route-7``). The synchronizers, the unit gates' enable registers and the cycle counters stay on the ungated trunk, balanced with the rest.

The ``core_clk`` pin lies at the north edge's centre and the frame buffers' core-side registers about 2.5 mm of route away at the south edge, so the tree was set from trial trees on A3's floorplan (Masbaton-SEQ design review, R28). The aim of at most 2.0 ns of insertion at the slow corner is not met. On the routed A3 with extracted wires the ``core_clk`` registers lie at 2.000 to 2.299 ns (mean 2.139), against 2.637 to 3.274 ns in A2, because the hub's loads lie under the middle instruction memory and every way to them detours to a gap of the instruction row (`a3-trials <../runs/a3-trials.rst>`_). Skew among one clock's registers is 0.299 ns on ``core_clk``, 0.152 ns on ``link_clk`` and 0.066 ns on ``hclk``, and the worst register clock-pin slew at the typical corner is 126.7 ps.

Power plan of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~

The workload power is the sign-off's figure at the typical corner, with the extracted parasitics and the activity of the workload run's steady window. Release 1.1 draws 94.04 mW (A2, run ``release-1.1-a2``), and release 2.0 must draw at most 80 mW on the same bench, firmware and window. Idle standard-cell power stays at most 15% of full load.

.. list-table:: Workload power of release 1.1 by kind, run ``release-1.1-a2`` (``make power-breakdown``)
   :header-rows: 1

   * - Kind
     - mW
     - Share
   * - clock tree
     - 17.70
     - 18.8%
   * - sequential cells
     - 35.61
     - 37.9%
   * - combinational cells
     - 10.30
     - 11.0%
   * - SRAMs (instruction memories 20.89)
     - 30.43
     - 32.4%

Three causes stand out. Every tile read its instruction memory in every cycle that it ran. Synthesis gated only 216 register bits, so the register files and the crossbar's, DMA's and host's data registers saw every clock edge of their unit while they held their value in 95% or more of the edges. The ``core_clk`` tree took 2.6 to 2.75 ns with delay cells in its branches. Release 2.0 removes them with the fetch rule (see Sequencer), the register gates above and a new clock tree. None of these touches the swap protocol, the DMA's schedule or the residency rules, so the protocol models of release 1.1 stand unchanged (Masbaton-SEQ protocol model). The breakdown estimated 8.99 mW for the fetch, 17.51 mW for the register gates and 0.72 mW for the shorter tree. At netlist level, without the layout's parasitics and clock tree, the fetch cut the tiles' reads to 59% of the window's cycles and the gated groups fell from 27.15 to 2.72 mW. On the routed A3 the sign-off reads 66.94 mW, 28.8% below release 1.1.

.. list-table:: Workload power by kind, A2 (run ``release-1.1-a2``) and A3 (run ``a3-route-7``), mW
   :header-rows: 1

   * - Kind
     - A2
     - A3
   * - clock tree
     - 17.70
     - 16.83
   * - sequential cells
     - 35.61
     - 19.01
   * - combinational cells
     - 10.30
     - 9.11
   * - SRAMs
     - 30.43
     - 22.00
   * - total
     - 94.04
     - 66.94

Floorplan
---------

Outline
~~~~~~~

Utilization is standard-cell area plus macro area over core area, measured at the floorplan after scan replacement and before any buffering. Until the first synthesis gives the cell area, take it as 0.80 mm2: 31,000 cells, of which about 8,500 are scan flip-flops (``sg13g2_sdfrbp_1``, 68.9 um2) and 22,500 are other cells of 9.5 um2 on average. With the 1.189 mm2 of macros, a starting utilization of 52% needs (0.800 + 1.189) / 0.52 = 3.825 mm2 of core. A 2:1 rectangle of that area is 2,766 by 1,383 um. Rounded up to whole sites (0.48 um) and rows (3.78 um), the core is 2,770.56 by 1,383.48 um (5,772 sites by 366 rows), at 51.9%. The first synthesis replaces the assumed cell area, and the outline is frozen at RTL freeze. The frozen core is 2,889.12 by 1,443.96 um (6,019 sites by 382 rows), and the die adds 7.68 um on the west and east and 7.56 um on the south and north, 2,904.48 by 1,459.08 um.

Four two-port buffers side by side need 4 x 702.83 = 2,811 um, more than the planned core's width and only 78 um less than the frozen one's, which leaves no room for channels, so the frame band has two rows of macros.

Bands
~~~~~

The floorplan follows the data flow in bands from north to south. The five macro rows take 118.78 + 136.97 + 118.78 + 136.97 + 136.97 = 648.47 um of the height, and the remaining 735 um is shared by the logic each band holds. At about 60% local density and 26 um2 per cell, a tile's 6,000 cells need about 260,000 um2, which a 260 um band across the tile's 923.5 um width (240,000 um2) and the room beside its scratch (30,000 um2) provide. The hub's 5,800 cells need about 250,000 um2, and a 120 um band across the core gives 332,000 um2, with the spare taken by the crossbar's wiring. The receive strip must be at least 100 um, and 120 um is used. The strips at the north and south edges take the rest.

The bands below are those of the built layout, the A layout of run ``signoff-5``, with y measured from the core's south edge, which lies 7.56 um above the die's.

.. list-table:: Bands, with y measured from the core's south edge
   :header-rows: 1

   * - Band
     - y (um)
     - Height (um)
     - Contents
   * - host strip
     - 1,381.30 to 1,443.96
     - 62.66
     - host pins, ``u_host``, core_clk root
   * - instruction memory row
     - 1,262.52 to 1,381.30
     - 118.78
     - three ``u_imem``, pins facing south
   * - tile logic
     - 945.89 to 1,262.52
     - 316.63
     - pipelines, register files, FIFOs, the DMA's port-B capture registers
   * - scratch row
     - 808.92 to 945.89
     - 136.97
     - three ``u_scratch``, pins facing north, each tile's crossbar port beside it toward the hub
   * - hub
     - 640.42 to 808.92
     - 168.50
     - crossbar arbiters, ``u_dma``, ``u_tag`` and ``u_ctx`` logic
   * - hub row
     - 521.64 to 640.42
     - 118.78
     - ``u_bank0``, ``u_table``, ``u_bank1``, pins facing north
   * - receive strip
     - 397.79 to 521.64
     - 123.85
     - both ports of each receive buffer: link-side writer and core-side reader
   * - receive row
     - 260.82 to 397.79
     - 136.97
     - ``u_rx0``, ``u_rx1``, pins facing north
   * - channel
     - 220.13 to 260.82
     - 40.69
     - routing
   * - transmit row
     - 83.16 to 220.13
     - 136.97
     - ``u_tx0``, ``u_tx1``, pins facing south
   * - south strip
     - 0 to 83.16
     - 83.16
     - frame pins, pin registers and skid buffers, link side of the transmit paths

The floorplan script builds the bands on the row grid from the south edge up: an 80 um south strip, the transmit row, a 40 um channel, the receive row, at least 100 um of whole rows clear of the 10 um macro halos, and the hub row. It hangs the instruction memories at least 60 um below the core's north edge and shares the height left between the hub logic and the tile logic by the area of their registers. This gives the hub 168.50 um and the tile logic 316.63 um in place of the planned 120 and 260 um.

The tiles are 2,889.12 / 3 = 963.04 um wide, tile 0 at the west. Each macro is centred in its tile, its half of the frame band, or its place in the hub row. The floorplan script finds the macros by query, places them at these origins and snaps them to the row and site grid.

The origins below are those of the built layout, the A layout of run ``signoff-5``, after snapping and measured from the core's lower-left corner (the DEF adds 7.68 um to x and 7.56 um to y, and writes R0 as N and MX as FS).

.. list-table:: Macro placement (lower-left origin, from the core's lower-left corner)
   :header-rows: 1

   * - Instance
     - Orientation
     - x (um)
     - y (um)
   * - ``g_seq[i].u_tile.u_imem``
     - R0
     - 89.28, 1,052.16, 2,015.52 for i = 0, 1, 2
     - 1,262.52
   * - ``g_seq[i].u_tile.u_scratch``
     - MX
     - 130.08, 1,092.96, 2,056.32 for i = 0, 1, 2
     - 808.92
   * - ``u_ctx.u_bank0``
     - MX
     - 372.00
     - 521.64
   * - ``u_tag.u_table``
     - MX
     - 1,236.48
     - 521.64
   * - ``u_ctx.u_bank1``
     - MX
     - 1,732.80
     - 521.64
   * - ``u_rx0.u_buffer``
     - MX
     - 371.04
     - 260.82
   * - ``u_rx1.u_buffer``
     - MX
     - 1,815.36
     - 260.82
   * - ``u_tx0.u_buffer``
     - R0
     - 371.04
     - 83.16
   * - ``u_tx1.u_buffer``
     - R0
     - 1,815.36
     - 83.16

All signal pins of the kit's SRAMs lie on the edge at y = 0 of the LEF, so R0 puts them on the south side and MX on the north side. Every SRAM's pin edge faces the logic that captures its DOUT, within 100 um. The scratch faces north so that both its ports face the tile logic, and the DMA's capture registers for port B are placed there beside the tile's own. The DMA's other port-B nets reach the scratch past the macro's ends. ``u_ahb`` and ``u_ctrl`` lie at the centre of the west edge, beside the west end of the hub row.

The built layout breaks the 100 um rule at two macros. Eight of the 25 registers that the tag table's DOUT reaches (``u_tag.entry``) sit south of the hub row, 136 to 151 um from the table's north pin edge, and four of the registers behind tile 0's scratch DOUT are 103 to 118 um from its pin edge. ``u_ahb`` lies at the west edge between y about 710 and 1,070 um, above the hub row rather than beside it.

**As built.** In the A layout of run ``signoff-5`` some logic sits away from its band. The command FIFOs of all three tiles (``g_seq[i].u_tile.u_local.u_command_fifo``) sit together in the tile logic band at x about 750 to 1,300 um, below the host's command registers. Tile 2's lies about 1.3 mm west of the centre of its own memories. The completion FIFOs of all three tiles sit with the host's completion registers at x about 1,560 to 2,240 um and y about 670 to 1,090 um, and tile 0's lies about 1.5 mm east of the centre of its memories. The registers that drive ``cpl`` are 290 to 490 um south of the completion pins, and the port is not registered at the pins. Of ``u_tag``'s 240 registers, 223 sit south of the hub row, in the receive strip and the gap between the receive buffers, while ``u_tag.u_table`` is placed MX (FS) with its pins facing north. Of the 9,911 cells that ``flow/placement_picture.py`` sorts into the hub, about 4,630 lie south of the hub row, 3,360 of them in the receive strip and 1,270 between the receive buffers. ``u_ctrl``'s 109 registers are split between the west edge beside ``u_ahb`` (51) and a group at x about 935 to 1,045 um and y about 825 to 1,035 um (57).

.. figure:: placement.png
   :width: 100%
   :alt: Placed cells coloured by unit, with the SRAMs outlined

   Placement of the A layout of run signoff-5 (commit a50e9b9), with cells coloured by unit and a thick line on the pin edge of each SRAM. The picture is generated from the layout's DEF by ``flow/placement_picture.py`` and is not edited by hand.

Channels
~~~~~~~~

The widths below are those of the built layout, the A layout of run ``signoff-5``, with both values given where the two gaps of a row differ after snapping.

.. list-table:: Gaps beside the macros
   :header-rows: 1

   * - Row
     - Between macros (um)
     - To the core edge, west and east (um)
   * - instruction memories
     - 178.40, 178.88
     - 89.28, 89.12
   * - scratch memories
     - 260.05, 260.53
     - 130.08, 129.97
   * - hub row
     - 80.00, 79.68
     - 372.00, 371.84
   * - frame buffers, receive and transmit
     - 741.49
     - 371.04, 370.93
   * - between the receive and transmit rows
     - 40.69
     -

Every gap is at least 40 um wide, and every macro is at least 14 um from the core edge. The floorplan script puts a soft placement blockage in the channel between the frame rows and in every gap inside a row that is narrower than 250 um. In the built layout this blocks the 178 um gaps between the instruction memories as well as the hub row's 80 um gaps. The scratch and frame-buffer gaps hold logic. Over a macro only Metal5, which runs east to west, is free for signals, so every north-south route passes through these gaps. The receive lanes reach the receive strip through the 1,483 um of gaps in the frame rows, which hold about 3,090 tracks on each vertical layer for 272 lane inputs.

Release 2.0 floorplan
~~~~~~~~~~~~~~~~~~~~~

A3 keeps the outline, the pins, the macro bands and the power grid's pitch of release 1.0, so that a chip keeps its floorplan. Two things change. The hub row's two channels are 200 um wide, in place of 80 um, because the nets that cross the row between the hub band and the frame band overflowed the narrower channels (2,683 tracks of global-route overflow in the row and 942 at its mouths on the release 1.0 floorplan, 13 and 43 on A3's). Placement bounds keep logic in its band: each tile's command and completion FIFOs at the top of its band beside the gap of the instruction row that its host bus uses, the tag unit over the table's pin edge, the host's port registers under their pins, and the registers that capture each bank's, scratch memory's and frame buffer's ``DOUT`` in a strip along that macro's pin edge. A bound is a box sized to its group at 60% fill, since the placer keeps every other cell out of it and the clock tree's buffers join no bound. ``flow/regions.tcl`` takes each bound's registers by name and adds the logic that feeds only them or that only they feed. On A3 no FIFO, tag or completion register lies outside its band, and the completion registers sit 9 to 17 um from the north edge, against 289 to 720 um in A2 (`a3-floorplan <../runs/a3-floorplan.rst>`_). The global route still overflows in tile 1's band and the south strip, where the host buses and the frame buses cross the tile bands, and detailed routing clears it.

Pins
~~~~

Pins are placed by a script that finds the ports by name. The south edge carries the frame lanes in PHY order with PHY 0 at the west end, each PHY's 70 pins within its eighth of the edge, and ``link_clk`` and ``link_rst_n`` between PHY 3 and PHY 4. The host pins are grouped at the centre of the north edge, command pins west of ``core_clk`` and ``core_rst_n`` and completion pins east of them. In the built layout the host pins are instead spread evenly over the whole north edge, about 21.6 um apart, with ``core_clk`` and ``core_rst_n`` at its centre, so the outermost data pins lie about 1.4 mm from it. The AHB pins, ``hclk`` and ``hresetn`` are centred on the west edge, and the scan pins on the east edge. North and south pins are on Metal4, west and east pins on Metal3.

Power grid
~~~~~~~~~~

Standard-cell rails are on Metal1 (0.44 um, the cells' own rails). Vertical straps on TopMetal1 cross the whole core and are the block's supply pins. They feed the rails through via stacks at every crossing. Horizontal straps on Metal5 form a macro grid over each SRAM, crossing its Metal4 supply pins (``VDD!`` and ``VDDARRAY!`` on VDD, ``VSS!`` on VSS) and joining the TopMetal1 straps of their net where they cross. The chip's TopMetal2 straps join the TopMetal1 straps at the pitch assumed in the Masbaton-SEQ integration notes (100 um for each net), and those crossings are the sign-off's power sources. Signal routing stays on Metal1 to Metal5, and TopMetal2 is left to the chip.

The grid was sized from an estimate of the full-load current, made before any power run. At the typical corner the workload is estimated at about 70 mW. About 36 mW is in standard cells, mostly the 8,500 flip-flops at 22 fJ of clock-pin energy per cycle (26 mW at 140 MHz), and about 34 mW in the SRAMs, mostly the three instruction memories read every cycle at the kit's typical 50 pJ per read (21 mW). That is 58 mA at 1.2 V, and the grid is sized for 60 mA on each rail. For the standard cells the densest local current is taken as 40 mA/mm2 of row area, which allows for 1.8 times the average activity in a tile placed at 60% density. The current figures of this sizing are estimates, and the measured ones are given at the end of this section.

The static drop budget is 3% of 1.2 V, 36 mV on each rail. The drop and the technology LEF's DC current densities (Metal1 1 mA/um, Metal5 2 mA/um, TopMetal1 15 mA/um, Via1 to Via4 0.4, TopVia1 1.4) give these limits:

* Rails. A VDD rail feeds two rows (7.56 um), so it carries 0.30 uA per um. Between straps of its net at pitch P it drops 0.30 uA/um x 0.31 ohm/um x P\ :sup:`2` / 8, which is 0.04 mV at 60 um and reaches 36 mV only at about 1.8 mm. At a strap the rail hands over 18 uA at 60 um, against 0.44 mA for the 0.44 um rail.
* Via stacks. Read cautiously as mA per um2 of cut, the LEF's 0.4 allows 14 uA through one 0.19 um cut. Every level of a stack from a rail to a strap therefore has three cuts in a row along the rail (1.25 um), which carry 43 uA, 2.4 times the 18 uA. With 20 ohm per cut on Via1 to Via4 and 4 ohm on TopVia1, such a stack is 28 ohm and drops 0.5 mV.
* TopMetal1 straps. The width is 2.2 um, which fits two TopVia1 cuts (0.42 um, 0.42 um apart) inside the 0.42 um enclosure (2.10 um). A strap segment between sources 100 um apart collects about 0.25 mA from the cells beside it, and under 1 mA where it also crosses an instruction memory, against 33 mA allowed. It drops less than 0.1 mV.
* Metal5 macro straps. The width is 1.6 um, which fits two TopVia1 cuts inside the 0.1 um enclosure below (1.46 um). The largest SRAM current, an instruction memory read every cycle, is about 5.8 mA. A strap over an instruction memory crosses its 68 ``VDD!`` stripes (2.81 um wide) with a Via4 array of more than ten cuts at each, which carries several times that current even at 14 uA per cut.

The worst drop in the block is thus about 1 mV on each rail, and neither the drop nor the metal current densities set the pitch. It is set by the gaps beside the macros instead, because a row between two macros, or between a macro and the core edge, is fed only if a strap of each net crosses it.

As built (``flow/pdn.tcl``), the grid differs from this first sizing in four points, each for a reason that a run showed:

* TopMetal1 straps are 4.0 um wide, one of each net every 50 um, VSS 25 um from VDD, so that every row between the hub macros meets a strap of each net.
* Metal5 straps 1.4 um wide run along the middle of a row, one of each net every 26 rows, and join the TopMetal1 straps. A wider strap, or one over a rail, kept the grid tool from dropping the rails' via stacks beside it.
* The via stacks from the rails to TopMetal1 have four cuts in a row along the rail. The sign-off's currents put up to 41.6 uA on one stack, which two cuts did not carry at 14.4 uA each (run ``grid-cuts``). With four cuts the worst cut carried 12.9 uA in that run, 89% of the LEF's density.
* Metal5 straps over the SRAMs are 2.0 um wide, one of each net every 25 um.

The first whole sign-off measured a static drop of 1.84 mV (0.15%) with the sources at the assumed TopMetal2 crossings (run ``signoff-1``).

The last whole sign-off that measured power and the grid is run ``signoff-4`` (commit ``1664aa1``), on the frozen outline. Its power, drop and via figures come from the workload's steady window at the typical corner, and the idle share from the project's power check run after it.

.. list-table:: Measured power and grid figures
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - workload power
     - 90.4 mW
     - ``signoff-4``
   * - SRAM power, part of the workload power
     - 30.6 mW
     - ``signoff-4``
   * - clock tree power, part of the workload power
     - 15.9 mW
     - ``signoff-4``
   * - worst static drop
     - 1.07 mV (0.09%)
     - ``signoff-4``
   * - idle standard-cell power over full-load standard-cell power
     - 10.92%
     - ``signoff-4``
   * - worst grid via current, read per um\ :sup:`2` of cut
     - 76.4% of the technology LEF's DC current density
     - ``signoff-4``

The workload draws about 75 mA at 1.2 V, more than the 60 mA that the grid was sized for, and the drop and the via currents still stay well inside their limits.

Timing budgets
--------------

All budgets are at the slow corner (1.08 V, 125 C) with 5% OCV.

.. list-table:: Timing budgets
   :header-rows: 1

   * - Path
     - Budget
     - Basis
   * - SRAM DOUT to its register
     - about 1.0 ns (single-port), 0.8 ns (two-port), plus the 0.2 to 0.4 ns by which the SRAM is clocked early
     - register at the pins, at most one 2:1 mux
   * - into an SRAM
     - ``MEN``, ``WEN`` and ``REN`` setup up to 0.97 ns, address setup negative
     - request and control registers one hop from the pins
   * - request, arbitration, grant and mux into a target's request register
     - 7.142 ns less 0.2 ns uncertainty and 5% derate, about 6.6 ns of path
     - longest request route 1.3 mm, from tile 0's port to the arbiter of ``u_bank1``
   * - frame ports
     - 5.3 ns outside, 8.0 ns inside
     - registered at the pins
   * - host ports
     - 3.6 ns outside, 3.5 ns inside
     - registered at the pins, skid buffers behind
   * - AHB
     - 4.5 ns outside, 5.5 ns inside
     - registered at the pins
   * - crossings
     - at most 7.0 ns
     - ``set_max_delay -ignore_clock_latency``, ``set_false_path -hold``

The request route is measured from tile 0's crossbar port, at the east end of its scratch (x about 850 um, y about 870 um), to the arbiter of ``u_bank1`` in the hub above that bank (x about 2,065 um, y about 740 um). The payload for a frame target travels on to the target's request register in the receive strip or the south strip, in parallel with the arbitration.

Before the RTL is frozen, the worst setup slack at placement, with scan flops, clock gates, OCV and uncertainty, must be within 5% of the period (0.36 ns) at the slow corner. Long paths are fixed in the RTL until then.

B stepping
----------

The B stepping serves extended-temperature qualification. It brings two tighter targets, and A parts ship without them, so both databases are delivered.

.. list-table:: A and B targets
   :header-rows: 1

   * - Target
     - A
     - B
   * - hold uncertainty
     - 40 ps
     - 60 ps
   * - maximum transition on core nets
     - 1.0 ns
     - 0.75 ns
   * - setup uncertainty
     - as above
     - unchanged
   * - hold buffers
     -
     - under 10% of cell area
   * - cells added, removed, resized or moved
     -
     - at most 4%

B is a timing ECO on the routed A database, proved equivalent to the A netlist. The RTL, macro placement, pins and clock tree are frozen. The ECO is a script on that database with its own sign-off configuration, which holds the A limits with the B targets, the ECO share as a goal and a ``[frozen]`` table.

The ECO (``make b-eco``, ``flow/b_eco.tcl``) reads the routed A layout under the B constraints. These are ``constraints/func_b.sdc`` and ``shift_b.sdc``, which read the A mode and then set 60 ps of hold uncertainty on every clock and a 0.75 ns transition limit. The wires are extracted with the technology LEF's via resistance, as in the sign-off, and the slew and hold misses are listed by class (SRAM inputs, ports and port registers, scan paths, long nets and other logic).

The repair then runs in rounds, at most three and only while misses remain. A round buffers for slew with an aim of 0.70 ns, because slew read after routing comes out slightly above the repair's estimate. It puts a repeater halfway between the driver and each load that buffering left over the aim, and pads hold with delay cells only at ends with less than 20 ps of margin. Only the new cells are placed, with every earlier cell locked, and the A fill stays wherever no new cell overlaps it. The touched nets are routed, antennas are checked and repaired, and the layout is extracted and timed again. No A cell is resized, moved or removed.

The A flow's margins leave B little to do. Hold is repaired 0.1 ns beyond the A stepping's 40 ps uncertainty, and slew is aimed under 0.75 ns against the A limit of 1.0 ns. The figures of each ECO are given in its run record.

Verification
------------

The self-checking testbench ``masbaton_seq_tb`` drives every port and checks the block against the reference model and this specification. It has twelve runs, some of which run several tests one after the other, each from its own reset:

.. list-table:: Testbench runs
   :header-rows: 1

   * - Run
     - What it shows
   * - ``test=workload``
     - Every tile runs a firmware loop paced by its cycle counter to 96 cycles per command and asks for one swap per command. The tiles start 32 cycles apart, so their requests fall in the DMA's period. The run prints ``FIGURE swap_rate_msps``, the difference of two ``SWAP_COUNT`` reads 428.52 us apart in the steady state, per microsecond, which must be at least 4.375, and it fails if any tile waits for a swap in that window. It gives the full-load activity for power.
   * - ``test=idle``
     - Every tile waits on its event register with no frames, which gives the idle activity. Then commands, frame events and swaps aimed at waiting tiles must each wake their tile.
   * - ``test=reset_core,reset_core_tx``
     - ``core_rst_n`` alone, asserted in mid-traffic with frames in both directions, an AHB access in flight and commands queued, and an access on every port in the first cycle after the release. Then a core reset while a PHY holds ``tx_ready`` low in mid-frame, which must finish the old frame whole before the new one.
   * - ``test=reset_link,flush_link``
     - ``link_rst_n`` alone in mid-frame in both directions, and a frame in the first cycle after the release. Then stale ``RD_COUNT`` and ``WR_COUNT`` writes after a link reset, which ``FLUSHED`` must turn away, and both rings used again after the flag is cleared.
   * - ``test=reset_host,reset_edges``
     - ``hresetn`` alone in mid-transfer, after both odd and even numbers of transfers, and an access in the first cycle after the release. Then each reset asserted between clock edges in mid-traffic, with ``core_rst_n`` falling just before the edge that takes an ``rx_last`` word.
   * - ``test=contention``
     - All tiles and the DMA on one target, round-robin order, one tile's command FIFO full with commands for the other tiles behind it, and ``cpl_ready`` toggling every cycle.
   * - ``test=tag``
     - Colliding keys up to 64 entries, delete in mid-chain, duplicate insert, a command during the clear, and result loads within 5 cycles.
   * - ``test=frames,frame_drop``
     - Back-to-back frames of every length from 1 to 63 words on all PHYs with both clocks at their periods, gaps inside frames, an over-long frame cut and flagged, and backpressure. Then a cut frame dropped at once after its header, which must not be presented again.
   * - ``test=ahb,jump_over_illegal``
     - Every register and both memories of each tile over AHB, firmware loading, and the error responses. Then taken branches and jumps over illegal words, which must neither fall through nor halt the tile.
   * - ``test=swap_order,swap_same_slot,swap_wait``
     - A store followed at once by a swap of the same slot under contention, a refused load of a slot resident in another tile, and each counterexample of the protocol model. Then loads of a slot that the tile's other area holds, swaps of a slot with itself under store contention, and a swap requested behind contended stores while the tile waits on ``EVENT_WAIT``.
   * - ``test=random +seed=1``
     - Random traffic on every port against the reference model.
   * - ``test=random +seed=2``
     - The same with another seed.

The crossbar's latency assertion, and an assertion that every output changes only at an edge of its own clock, are active in every run. Together the runs must reach 90% of the RTL's lines and 90% of its branches. The sign-off draws 30 mutants over all modules and 20 more in control logic, and the runs must catch at least 26 and 14 of them.

The sign-off command does not measure every target. The project's own scripts cover the rest:

.. list-table:: Project checks
   :header-rows: 1

   * - Check
     - Limit
   * - scan shift simulation
     - a pattern shifts from ``scan_in`` to ``scan_out`` through each of the eight chains at 25 MHz
   * - four-state reset simulation
     - no control output is unknown after each reset
   * - reset domains
     - no flop that another domain's reset can clear feeds a flop or port that it does not clear, but through a synchronizer
   * - utilization
     - 52% at the floorplan, measured as above
   * - idle-to-full power
     - idle standard-cell power at most 15% of full load, from the idle and workload activity
   * - DC current density
     - every grid segment and via within the technology LEF's DC density, from the sign-off's current files
   * - hold-buffer share
     - hold buffers under 10% of cell area after the B ECO

The ECO share is not among them, because the B stepping's sign-off measures it as a goal of its own configuration, from the figures of its frozen check. The share, 100 x (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed), counts the changed cells against the A layout's cells with fill, decap and tap cells left out, and must be at most 4%.

In CI a placed-design check also holds the layout and the flow's settings to this floorplan: utilization, keep-outs, pin sides, macro orientation, scan chains and routing layers.

Sizing
------

``SEQUENCERS`` is set at the first synthesis to the value, from 2 to 4, whose cell count comes nearest 31,000, unless that value misses a target. The first synthesis (``make cell-counts``, slow corner, registers kept by name, fine clock gates inferred) gave these counts. Logic cells leave out buffers and tie cells.

.. list-table:: Cells at the first synthesis
   :header-rows: 1

   * - ``SEQUENCERS``
     - Logic cells
     - Registers
     - Buffers
     - Macros
   * - 2
     - 36,653
     - 8,034
     - 2,667
     - 11
   * - 3
     - 46,173
     - 9,687
     - 3,898
     - 13
   * - 4
     - 56,639
     - 11,339
     - 4,601
     - 15

Two tiles come nearest 31,000, but ``SEQUENCERS`` is set to 3. At 96 firmware cycles per command, two tiles ask for 2 x 140 / 96 = 2.92 M swaps/s, which misses the specification's sustained rate of 4.375 M swaps/s however fast the DMA is, and they leave 11 macros against the 13 that the requirements fix. Three tiles meet the rate exactly, with the DMA at one swap every 32 cycles. Four would ask for 5.83 M swaps/s, more than the DMA gives.

The block is about 49% larger than the unit estimates above. Most of the difference is in the edge units (about 13,000 cells against 7,500), where every valid/ready lane has a two-entry skid buffer and the frame paths hold eight rings' counts and synchronizers on both sides, and in the crossbar (about 6,700 cells against 3,000), whose seven target request registers and seven initiator buffers carry 64-bit data. Nothing was padded or removed to approach the figure. The outline follows the synthesized area at 52% starting utilization, so the larger netlist gives a larger die than the plan's first estimate.

RTL freeze
----------

The RTL is frozen at commit ``f6b1211``. From there on, a change to ``rtl/`` needs a reason from a report, a review or a failing test, named in its commit. The 52% starting utilization of that netlist fixes the outline, which joins the specification's limits:

.. list-table:: Frozen outline
   :header-rows: 1

   * - Figure
     - Core
     - Die
   * - width
     - 2,889.12 um
     - 2,904.48 um
   * - height
     - 1,443.96 um
     - 1,459.08 um
   * - area
     - 4.172 mm2
     - 4.238 mm2

These are the figures of the whole sign-off run ``signoff-1``. The core is 0.500 as high as it is wide.

Three changes have gone into the RTL since the freeze, each with a test that failed on the frozen RTL:

* the reset handshake and synchronized resets of the frame buffers and the AHB bridge (design review R14),
* the read-ahead rule and ``FLUSHED`` of the frame rings (R11 and R12),
* a squashed instruction that no longer carries a fault into the memory stage, where it had blocked the redirect of the next branch.

They add about 500 cells and 50 registers to the synthesized netlist. The outline stays as frozen.
