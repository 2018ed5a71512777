Masbaton-SEQ interface specification
====================================

This page gives what can be seen at the block's ports, at its AHB registers and in the address space of the sequencer firmware. It is written so that a testbench can check every rule on it without reading the RTL. The units, floorplan and clocking are in the Masbaton-SEQ specification.

Throughout, ``S`` is the number of sequencer tiles (the ``SEQUENCERS`` parameter, 3 in this implementation), and tiles are numbered 0 to S-1. "Core cycle" means one period of ``core_clk``. All multi-bit fields are little-endian, and reserved bits read as 0 and are ignored on write.

Ports
-----

Every port is registered at the pins. Each valid/ready port has a two-entry skid buffer behind it, so its ready output comes from a register, held low by its domain's reset, and follows the state behind it one cycle late. A transfer takes place on a rising clock edge at which valid and ready are both high. An output that raises valid holds valid, data and last until the transfer, unless its domain's reset cuts it. The logic behind an idle input port is clock-gated, so its ready output (``cmd_ready``, ``rx_ready``) can stay low until valid has been offered for one cycle. A source must therefore never wait for ready before it raises valid.

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 140 MHz
   * - ``core_rst_n``
     - in
     - 1
     -
     - core-domain reset, active low, asynchronous
   * - ``link_clk``
     - in
     - 1
     -
     - link clock from the PHYs, 75 MHz
   * - ``link_rst_n``
     - in
     - 1
     -
     - link-domain reset, active low, asynchronous
   * - ``hclk``
     - in
     - 1
     -
     - AHB fabric clock, 100 MHz
   * - ``hresetn``
     - in
     - 1
     -
     - AHB reset, active low, asserted asynchronously and released synchronously to ``hclk`` by the fabric
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_data[63:0]``
     - in, out, in
     - 1, 1, 64
     - core_clk
     - command descriptors from the queue manager
   * - ``cpl_valid``, ``cpl_ready``, ``cpl_data[63:0]``
     - out, in, out
     - 1, 1, 64
     - core_clk
     - completions to the queue manager
   * - ``rx_valid[7:0]``, ``rx_ready[7:0]``, ``rx_last[7:0]``, ``rx_data[255:0]``
     - in, out, in, in
     - 8, 8, 8, 256
     - link_clk
     - received frames, one lane per PHY
   * - ``tx_valid[7:0]``, ``tx_ready[7:0]``, ``tx_last[7:0]``, ``tx_data[255:0]``
     - out, in, out, out
     - 8, 8, 8, 256
     - link_clk
     - transmitted frames, one lane per PHY
   * - ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``
     - in
     - 1, 1, 8
     -
     - scan controls, held low in functional mode
   * - ``scan_out[7:0]``
     - out
     - 8
     -
     - scan chain outputs, low in functional mode

PHY ``p`` uses bit ``p`` of each one-bit vector and bits ``32p+31`` to ``32p`` of each data vector.

Host command port
-----------------

A command descriptor is two 64-bit words, sent as two transfers on ``cmd``. Bits 1:0 of the first word are the port field, which names the tile that receives the descriptor. Both words, the port field included, are passed to the firmware unchanged.

Each tile has a command FIFO of two descriptors. A descriptor whose tile FIFO is full waits in the skid buffer, and ``cmd_ready`` stays low until that FIFO has room, so the descriptors behind it wait too (head-of-line blocking). A descriptor whose port field is S or more is discarded after its second word and sets ``HOST_STATUS.bad_port``.

Completion port
---------------

A completion is one 64-bit word, written by a tile's firmware. Each tile has a completion FIFO of two words. Completions from the tiles are merged round-robin onto ``cpl``. Completions from one tile leave in the order that the tile wrote them. The order between tiles is free. ``cpl_data`` is held while ``cpl_valid`` is high and ``cpl_ready`` is low.

Frame ports
-----------

A frame is a sequence of 32-bit words on one PHY lane, ending with the word on which ``rx_last`` (or ``tx_last``) is high. Gaps (valid low) may occur anywhere inside a frame, in both directions. Frames are at most 63 words long.

Receive. The four PHYs of a receive buffer (PHYs 0 to 3 on ``u_rx0``, 4 to 7 on ``u_rx1``) share its link-side write port round-robin, one word per link cycle. ``rx_ready`` for a PHY therefore falls while the other PHYs of its group are writing, and also when the PHY's ring has no free word. A frame of more than 63 words is cut: words 64 onwards up to and including the ``rx_last`` word are accepted and discarded, and the header is flagged as truncated. A complete frame raises the RX event at the tile that ``PHY_MAP`` names for its PHY.

Transmit. A frame leaves on ``tx`` once the firmware has published it. The four PHYs of a transmit buffer share its link-side read port round-robin, one word per link cycle, so ``tx_valid`` may fall between words of a frame (a gap) while the port serves other PHYs. Once the count covers the whole frame, ``tx_valid`` is low for at most 5 consecutive link cycles with ``tx_ready`` high between two words of the frame. ``tx_last`` is high with the final word and only then.

Frame rings
~~~~~~~~~~~

Each frame buffer holds four rings of 64 words, ring ``r`` (PHY ``4g + r`` of buffer group ``g``) at words ``64r`` to ``64r + 63``. Each ring has a write count and a read count of 7 bits, counting words modulo 128. The ring word of a count ``c`` is ``c[5:0]``. The ring is empty when the counts are equal and holds ``(write - read) mod 128`` words, at most 64.

A frame occupies a header word followed by its payload words, in consecutive ring words.

.. list-table:: Frame header word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 5:0
     - ``length``
     - payload words, 1 to 63
   * - 8
     - ``truncated``
     - receive only: the frame was longer than 63 words and was cut
   * - others
     -
     - 0

Receive rings are written by the link side. The writer reserves the header word when the first word of a frame arrives, writes the payload behind it, and at ``rx_last`` writes the header. It then publishes the new write count to the core side. Transmit rings are written by the firmware, which writes the header and payload and then publishes by writing ``WR_COUNT``. A transmit header with length 0 is consumed and sends nothing.

A published count crosses to the other clock as a Gray code that steps by one count per source clock cycle toward the committed value. The reader therefore can see a count that lies inside a frame. Firmware reading a receive ring must wait until ``(WR_COUNT - RD_COUNT) mod 128`` is at least ``length + 1`` before it reads the whole frame. The link side of a transmit ring sends each word only when the count covers it.

Firmware can return a receive read count beyond the write count that the core side has received so far, for example when it drops a frame after reading only its header. The core side then treats the ring as empty until the received count has passed the returned one: ``WR_COUNT`` reads the same as ``RD_COUNT``, and the ring's ``RX_PENDING`` and ``FRAME_STATUS`` bits read 0. A ring is judged in this way whenever ``(received write count - RD_COUNT) mod 128`` exceeds 64, so a frame is never presented twice.

A reset of the link domain flushes every ring while the firmware may be in the middle of a frame. The core side therefore sets every ring's ``FLUSHED`` flag as soon as it sees the link reset, before the flush has crossed back. Each frame buffer sets the flags of its own rings, so the receive and transmit flags of one PHY can rise some cycles apart. While a flag is set, ``RD_COUNT`` writes to a receive ring and ``WR_COUNT`` writes to a transmit ring are ignored, and the tiles that the rings' PHYs are mapped to see the ``flush`` event. Firmware abandons the frame it was working on and then writes 1 to ``FLUSHED``, after which the ring is used from counts 0 as usual. Writing 1 to a clear flag does nothing.

While the flag is set, a receive ring reads empty with both counts 0. Frames that arrive meanwhile are presented after the flag is cleared. In release 1.0 such a frame is shown while the flag is set, and shown again once it is cleared. Until the flush has crossed back, a transmit ring reads full (``RD_COUNT`` = ``WR_COUNT`` + 64) and ignores ``WR_COUNT`` writes, as after a core reset, even once the flag is cleared. After that it reads 0 and 0.

The flags are set only when the link domain resets while the core domain is out of reset, so a power-on reset or a core reset leaves them clear. A link reset during which ``core_clk`` is stopped sets them once ``core_clk`` runs again, and ``rx_ready`` stays low until then. A link reset sets the flags only if the core side has seen the link domain out of reset since the last reset of either domain. Before that the rings hold nothing.

Firmware address space
----------------------

Each tile runs RV32E firmware from its own instruction memory of 512 instructions. The instruction fetched at byte address ``a`` is instruction ``a[10:2]``. The PC keeps bits 10:0 only, so firmware keeps its jump and branch targets below ``0x800``. Data addresses are decoded on bits 15:0, and bits 31:16 are ignored.

.. list-table:: Tile data address map
   :header-rows: 1

   * - Address
     - Region
     - Access
   * - ``0x0000`` to ``0x03FF``
     - scratch memory, 256 words
     - byte, halfword, word
   * - ``0x1000`` to ``0x10FF``
     - tile local registers
     - word
   * - ``0x2000`` to ``0x2FFF``
     - receive buffer 0 (PHYs 0 to 3)
     - word
   * - ``0x3000`` to ``0x3FFF``
     - receive buffer 1 (PHYs 4 to 7)
     - word
   * - ``0x4000`` to ``0x4FFF``
     - transmit buffer 0 (PHYs 0 to 3)
     - word
   * - ``0x5000`` to ``0x5FFF``
     - transmit buffer 1 (PHYs 4 to 7)
     - word
   * - ``0x6000`` to ``0x6007``
     - tag lookup
     - word
   * - ``0x8000`` to ``0x8FFF``
     - context store, 64 slots of 64 bytes
     - word

Any other address, an access to an unused offset inside a region, or a byte or halfword access outside the scratch memory halts the tile with a bus-error cause. A misaligned access halts it with cause 3, ahead of a bus error. Loads and stores at ``0x2000`` and above travel through the crossbar (shared targets). A load from a shared target returns its data to the tile's response register within 5 core cycles of the request's arbitration when there is no contention. Stores to shared targets are posted. Requests from one tile leave in program order and each target serves them in order, so a load after a store to the same target address returns the stored data.

The context areas are scratch words 0 to 15 (area 0, bytes ``0x00`` to ``0x3F``) and words 16 to 31 (area 1, bytes ``0x40`` to ``0x7F``).

Context store window. Byte ``b`` of slot ``s`` is at ``0x8000 + 64s + b``. Word ``k`` of a slot (8 bytes, ``k`` = 0 to 7) lies in store bank ``k[0]`` at row ``4s + k[2:1]``. A swap moves scratch word ``2k`` of the area to the low half of store word ``k`` and word ``2k+1`` to the high half, so the store window shows a saved area in the same byte order as the scratch.

Frame buffer windows (offsets from the region base):

.. list-table:: Frame buffer window
   :header-rows: 1

   * - Offset
     - Name
     - Receive buffer
     - Transmit buffer
   * - ``0x000`` to ``0x3FF``
     - ring words, word ``w`` at ``4w``
     - read only (writes are ignored)
     - read and write
   * - ``0x400 + 16r``
     - ``WR_COUNT`` of ring ``r``
     - read only: the write count as received from the link side, or ``RD_COUNT`` while the received count lies more than 64 below it
     - read and write: a write publishes a new write count
   * - ``0x404 + 16r``
     - ``RD_COUNT`` of ring ``r``
     - read and write: a write returns the read count to the link side
     - read only: the read count as received from the link side
   * - ``0x408 + 16r``
     - ``FLUSHED`` of ring ``r``
     - bit 0 reads 1 from a link-domain flush until firmware writes 1 to it
     - as the receive buffer

Counts are in bits 6:0. A written count must lie within 64 of the other count, or the ring's content is undefined until it is flushed by a reset.

Tag lookup window:

.. list-table:: Tag lookup registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - ``0x0``
     - ``TAG_CMD``
     - write
     - 31:30 ``op`` (1 insert, 2 probe, 3 delete, 0 none), 23:18 ``slot`` (insert), 17:16 ``port``, 15:0 ``tag``
   * - ``0x4``
     - ``TAG_RESULT``
     - read
     - 31 ``done``, 30 ``busy``, 29:28 ``outcome``, 5:0 ``slot``

Each tile has its own ``TAG_CMD`` and ``TAG_RESULT`` at these offsets. See the tag lookup section below.

Tile local registers
~~~~~~~~~~~~~~~~~~~~

Offsets from ``0x1000``. All are word registers. Writes to read-only registers are ignored. Loads of write-only registers return 0 and have no effect.

.. list-table:: Tile local registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields and behaviour
   * - ``0x00``
     - ``EVENT_STATUS``
     - read, write 1 to clear bits 4:2
     - 0 ``cmd`` (command FIFO not empty), 1 ``rx`` (``RX_PENDING`` not 0), 2 ``swap_done``, 3 ``tag_done``, 4 ``doorbell``, 5 ``flush`` (``FLUSH_PENDING`` not 0). Bits 1:0 and 5 follow their sources. Bits 4:2 are set by their events and held until cleared.
   * - ``0x04``
     - ``EVENT_ENABLE``
     - read, write
     - bits 5:0, one per event. Reset 0.
   * - ``0x08``
     - ``EVENT_WAIT``
     - read
     - the load waits until ``EVENT_STATUS & EVENT_ENABLE`` is not 0 and then returns that value. While it waits, the tile's pipeline clock is stopped.
   * - ``0x0C``
     - ``CYCLE_COUNT``
     - read
     - free-running core-cycle counter, 0 at reset
   * - ``0x10``
     - ``TILE_ID``
     - read
     - the tile's number
   * - ``0x14``
     - ``RX_PENDING``
     - read
     - bit ``p``: PHY ``p`` is mapped to this tile and its receive ring is not empty, as the frame rings section defines it. It follows the ring's counts a few core cycles late, so after a ``RD_COUNT`` write the firmware judges the ring by its counts.
   * - ``0x18``
     - ``FLUSH_PENDING``
     - read
     - bit ``p``: PHY ``p`` is mapped to this tile and ``FLUSHED`` of its receive or transmit ring is set
   * - ``0x20``, ``0x24``
     - ``CMD_WORD0_LO``, ``CMD_WORD0_HI``
     - read
     - first word of the descriptor at the head of the command FIFO (0 when empty)
   * - ``0x28``, ``0x2C``
     - ``CMD_WORD1_LO``, ``CMD_WORD1_HI``
     - read
     - second word of the head descriptor (0 when empty)
   * - ``0x30``
     - ``CMD_POP``
     - write
     - removes the head descriptor. Ignored when the FIFO is empty.
   * - ``0x34``
     - ``CMD_COUNT``
     - read
     - descriptors in the command FIFO, 0 to 2
   * - ``0x40``
     - ``CPL_LO``
     - write
     - low half of the next completion
   * - ``0x44``
     - ``CPL_HI``
     - write
     - high half. The write pushes ``{CPL_HI, CPL_LO}`` into the completion FIFO, and waits while the FIFO is full.
   * - ``0x48``
     - ``CPL_COUNT``
     - read
     - completions in the completion FIFO, 0 to 2
   * - ``0x50``
     - ``SWAP_REQ``
     - write
     - 5:0 ``out_slot``, 6 ``out_valid``, 13:8 ``in_slot``, 14 ``in_valid``, 16 ``area``. Requests a swap. The write waits while the tile's previous swap is busy. A write with neither valid bit set is ignored.
   * - ``0x54``
     - ``SWAP_STATUS``
     - read
     - 0 ``busy``, 1 ``error`` (the last swap was refused)
   * - ``0x58``
     - ``SWAP_SYNC``
     - read
     - waits while a swap of this tile is busy, then returns ``SWAP_STATUS``
   * - ``0x5C``
     - ``SWAP_WAIT_CYCLES``
     - read
     - core cycles in which this tile waited on ``SWAP_SYNC`` or on a ``SWAP_REQ`` write. Cleared by reset only.

Sequencer tiles
---------------

The pipeline implements RV32E (registers x0 to x15) without extensions. x1 to x15 are 0 after a core reset. ``FENCE`` executes as a no-operation. The tile halts, with the cause recorded in ``TILE_STATUS``, on ``ECALL`` or ``EBREAK``, on an illegal instruction (every encoding that RV32I does not define, ``WFI``, ``MRET`` and ``FENCE.I`` included, any use of x16 to x31, any CSR instruction), on a misaligned load or store, and on a bus error. The instruction that halts the tile has no effect, and ``TILE_PC`` holds its address.

A tile is halted after reset. It is started by writing ``TILE_CTRL.run`` = 1 over AHB, and then fetches from address 0. Writing ``run`` = 0 halts it once the instructions already past the fetch stage have completed. An instruction that is waiting (a load of ``EVENT_WAIT`` or ``SWAP_SYNC``, or a write of ``SWAP_REQ`` or ``CPL_HI``) is abandoned, has no effect, and ``TILE_PC`` holds its address. A swap that the tile has already requested still completes. The instruction and scratch memories can be accessed over AHB only while the tile is halted.

Firmware waits for work with a load from ``EVENT_WAIT``. A command, a frame, a finished swap, a finished tag operation and an AHB doorbell each wake it if enabled. Events that arrive while a tile waits are never lost, and an AHB access to a waiting tile is served.

Context swaps
-------------

A tile asks for a swap with one write to ``SWAP_REQ``. The request names a context area of the tile, an outgoing slot to save the area into, an incoming slot to load the area from, or both. The request is passed to the DMA only when the tile's crossbar input buffer is empty, so every store that the tile issued before the request reaches the store first. Until the DMA has taken the request, the tile holds every later load and store to a shared target, so the buffer drains and the request cannot wait for ever. A tile has at most one swap busy.

The DMA serves waiting requests round-robin over the tiles. It runs the swaps of two different tiles at once, one saving its area while the other loads, so it completes one swap every 17 core cycles while requests from different tiles are waiting. A tile that asks alone and writes ``SWAP_REQ`` again at once gets one swap every 40 core cycles: 32 cycles of port B, 6 of hand-off in the DMA and 2 in the tile. With every tile storing to the store between its requests, the DMA completes one swap every 17.0 cycles on average (unit-level saturation runs), 8.2 M swaps/s at 140 MHz. Release 1.0 ran one swap at a time: one every 32 cycles without contention, and one every 36.6 to 37.3 cycles under that store traffic. It keeps a residency table of the 64 slots. When it takes a request it checks:

* ``out_slot`` must not be resident, or must be the slot that is resident in this same tile and area.
* ``in_slot`` must not be resident once the save has been applied, so ``in_slot`` = ``out_slot`` is allowed.

If either check fails, the request is refused: nothing is copied, the table is unchanged, ``SWAP_STATUS.error`` is set and the ``swap_done`` event is raised. Otherwise the save copies the area into ``out_slot`` and marks that slot not resident, and the load copies ``in_slot`` into the area and marks it resident in this tile and area. A save into the slot that the area holds leaves the area holding no slot. A save into another slot leaves the area holding its slot, which stays resident, so ``out_slot`` receives a copy. A load releases the slot that the area held, saved or not, and a load without a save releases it without saving it. A request with only ``out_valid`` leaves the area's contents as they were. Under contention on a store bank the load waits for its words, so a swap can hold the scratch's port B for more than 32 cycles.

``swap_done`` is raised, and ``busy`` falls, only after the DMA's store writes have been granted and the area has been loaded. The firmware must not touch the area from the ``SWAP_REQ`` write until ``busy`` falls, and reads a saved slot through the store window only after ``swap_done``. ``SWAP_COUNT`` counts swaps that completed without error.

The order of a tile's store to a slot and a DMA swap of the same slot is fixed by the rule above: a store issued before the ``SWAP_REQ`` write is in the slot before the swap reads it. A store to a slot issued after the ``SWAP_REQ`` write and before ``swap_done`` races with the swap, and the outcome is undefined.

Tag lookup
----------

The tag table maps a key (``tag[15:0]``, ``port[1:0]``) to a slot. It has 256 buckets, and the home bucket of a key is ``tag[7:0] XOR tag[15:8] XOR {port, port, port, port}``. Each bucket holds one entry or is empty.

A tile writes its ``TAG_CMD`` to post an operation. This clears its ``done`` and sets its ``busy``. The unit executes the tiles' posted operations one at a time, in round-robin order over the tiles, and then writes the tile's ``TAG_RESULT`` and raises its ``tag_done`` event. A ``TAG_CMD`` written while that tile's previous operation is still busy is ignored.

.. list-table:: Tag operations
   :header-rows: 1

   * - Operation
     - Outcome 0
     - Outcome 1
     - Outcome 2
     - Outcome 3
   * - insert
     - inserted, ``slot`` as given
     - never
     - duplicate: the key is present, ``slot`` is the stored one, nothing changes
     - full: no empty bucket, nothing changes
   * - probe
     - hit, ``slot`` is the stored one
     - miss
     - never
     - never
   * - delete
     - deleted, ``slot`` is the removed one
     - miss, nothing changes
     - never
     - never

Probing is linear from the home bucket until the key or an empty bucket is found, over at most 256 buckets. Delete shifts the following entries of the chain back, so the table has no tombstones and any 256 keys fit. An operation's result and ``tag_done`` come 4 core cycles after it starts, plus one for each bucket visited after the first. After its result, a delete reads each later bucket of the chain up to the first empty one, one core cycle each. It takes one more cycle for each entry that it moves back, and one to clear the last hole. The next operation of any tile starts after that (``TAG_STATUS`` bit 1 stays set meanwhile). A delete at the head of a chain whose n later entries all move takes about 2n + 2 cycles after its result. A miss and a full insert report slot 0. A ``TAG_CMD`` write with ``op`` 0 is ignored, and a read of ``TAG_CMD`` returns 0. After a core reset the table is cleared in 256 core cycles. Operations posted during the clear wait, and ``TAG_RESULT.busy`` reads 1 until they are done. Two tiles posting operations on the same key are executed in the round-robin order, and each gets the outcome of its own operation against the table as the previous one left it.

AHB registers
-------------

The slave accepts 32-bit transfers (``hsize`` = 2) aligned to a word. It serves one transfer at a time. ``hreadyout`` stays low while the transfer is carried to the core domain and back, which takes a few cycles of each clock. ``htrans`` IDLE and BUSY get a zero-wait OKAY. Bursts are served as a sequence of single transfers. A write to a read-only register gets OKAY and is ignored, and a read of ``DOORBELL`` returns 0. Every error is the standard two-cycle ERROR response, and an erroring write has no effect.

An ERROR is returned for: an unmapped address, a transfer of another size or a misaligned one, an access to a tile number of S or more, an instruction or scratch memory access while the tile is running, any core-domain address while the core domain is in reset, and a transfer that was in flight when the core domain was reset (it is dropped).

.. list-table:: AHB address map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields and behaviour
   * - ``0x1000t + 0x000`` to ``0x7FF``
     - instruction memory of tile ``t``
     - read, write while halted
     - instruction ``i`` at ``4i``
   * - ``0x1000t + 0x800`` to ``0xBFF``
     - scratch memory of tile ``t``
     - read, write while halted
     - word ``w`` at ``0x800 + 4w``
   * - ``0x1000t + 0xC00``
     - ``TILE_CTRL``
     - read, write
     - 0 ``run``. Reset 0. A halt by a fault clears ``run``.
   * - ``0x1000t + 0xC04``
     - ``TILE_STATUS``
     - read
     - 0 ``halted``, 1 ``waiting`` (in ``EVENT_WAIT``), 7:4 ``cause`` (0 halted by ``TILE_CTRL`` or reset, 1 ``ECALL`` or ``EBREAK``, 2 illegal instruction, 3 misaligned access, 4 bus error)
   * - ``0x1000t + 0xC08``
     - ``TILE_PC``
     - read
     - address of the halting instruction, or of the next instruction while running. Reads 0 after reset.
   * - ``0x1000t + 0xC0C``
     - ``DOORBELL``
     - write
     - any write sets ``EVENT_STATUS.doorbell`` of the tile
   * - ``0x1000t + 0xC10``
     - ``EVENT_STATUS``
     - read
     - as the tile's local register
   * - ``0x1000t + 0xC14``
     - ``SWAP_WAIT_CYCLES``
     - read
     - as the tile's local register
   * - ``0x1000t + 0xC18``
     - ``SWAP_STATUS``
     - read
     - as the tile's local register
   * - ``0x1000t + 0xC1C``
     - ``CYCLE_COUNT``
     - read
     - as the tile's local register
   * - ``0x8000``
     - ``ID``
     - read
     - ``0x4D530000 + S``
   * - ``0x8004``
     - ``PHY_MAP``
     - read, write
     - bits ``2p+1:2p``: the tile of PHY ``p``. A value of S or more sends that PHY's events to no tile. Reset 0.
   * - ``0x8008``
     - ``SWAP_COUNT``
     - read
     - swaps completed without error
   * - ``0x800C``
     - ``DMA_STATUS``
     - read
     - 3:0 swap waiting, one bit per tile, 8 a swap in progress
   * - ``0x8010``
     - ``HOST_STATUS``
     - read, write 1 to clear
     - 0 ``bad_port``
   * - ``0x8014``
     - ``FRAME_STATUS``
     - read
     - 7:0 receive ring not empty (core view), 15:8 transmit ring not empty (core view), 23:16 receive ring ``FLUSHED``, 31:24 transmit ring ``FLUSHED``
   * - ``0x8018``
     - ``TAG_STATUS``
     - read
     - 0 ``clearing``, 1 an operation in progress
   * - ``0xFFFC``
     - ``AHB_STATUS``
     - read
     - 0 the core domain is in reset. Served in the ``hclk`` domain, so it answers OKAY during a core reset.

Where two requests meet
-----------------------

* Crossbar. Each shared target has its own round-robin arbiter over the initiators that can reach it (tiles 0 to S-1 for every target, and the DMA's port of the bank for each store bank). The order between initiators is free. At a frame buffer or the tag table no initiator waits more than one turn of the others. At a store bank the grants alternate between the DMA and the tiles while the DMA asks, and the tiles take turns among themselves, so a request at the head of a tile's input buffer is granted within 2S core cycles and one at the head of the DMA's within 2. In release 1.0 every store bank was one round-robin over S + 1 initiators, with the DMA last in each turn.
* Two tiles on one tag key. Executed in the unit's round-robin order, each against the table that the previous operation left.
* A tile's store and a DMA swap on one slot. Ordered by the ``SWAP_REQ`` write, as the context swap section gives.
* AHB and firmware on one scratch word. Not possible: AHB reaches the scratch only while the tile is halted, and is refused otherwise.
* AHB and the DMA on one scratch. AHB uses port A and the DMA port B. A word that both write in one cycle holds one of the two values, and which one is not defined.
* Two completions. Merged round-robin, order between tiles free.

Resets
------

Each clock domain has its own asynchronous active-low reset. ``core_rst_n`` and ``link_rst_n`` are released inside the block through two-flop synchronizers. ``hresetn`` is used directly. A reset clears only the flops of its own domain. The other domains learn of it through synchronizers, close their ports on a clock edge of their own, and then flush their side of each crossing, so no port and no running logic sees a reset edge that is asynchronous to its clock. No port accepts a transfer while the logic behind it is in reset: ``cmd_ready`` is low and ``cpl_valid`` is low while the core domain is in reset, ``tx_valid`` is low while the link domain is in reset, and ``rx_ready`` is low while the link domain is in reset and from the third link clock edge after ``core_rst_n`` is asserted (the fourth, if the synchronizer's first stage resolves late) until the rings are in use again. Words accepted before that edge belong to the frame in progress, which is discarded.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Tiles halt and lose their state, FIFOs empty, the DMA, tag table (cleared again), store and crossbar restart, and every frame ring is flushed. A receive frame in progress on the link side is discarded up to its ``rx_last``. The link side can read a header until it learns of the reset, by the third ``link_clk`` edge after ``core_rst_n`` falls (the fourth, if late). A frame whose header it has read leaves whole, after the reset if need be, and the ring is flushed after it. Until that flush has crossed back, a transmit ring reads full to the core side (``RD_COUNT`` = ``WR_COUNT`` + 64), writes to its ``WR_COUNT`` are ignored, and its ``FRAME_STATUS`` bit reads 0. The AHB slave answers ERROR for core-domain addresses while ``AHB_STATUS`` bit 0 is set, which lasts up to four ``hclk`` cycles after the core domain leaves reset. A transfer in flight whose acknowledge had not yet reached the AHB side ends with ERROR.
   * - ``link_rst_n``
     - Link-side state and every frame ring are flushed. A frame on ``tx`` is cut. Receive words are refused until the link side is out of reset. The core side sets every ring's ``FLUSHED`` flag as soon as it sees the link reset and raises the ``flush`` event. Until the flush has crossed back, a transmit ring reads full and ignores ``WR_COUNT`` writes, as the frame rings section describes.
   * - ``hresetn``
     - The AHB slave and its side of the bridge restart. A transfer in flight is dropped on the AHB side. The core side still completes an access that it had started (a write lands), but sends no answer, and later transfers are unaffected.

The first transfer after a reset ends is accepted on the first edge at which its port's ready (or ``hreadyout``) is high. For AHB after a core reset, that is the first transfer issued once ``AHB_STATUS`` bit 0 reads 0.
