Masbaton-SEQ design review
==========================

The plan was reviewed before any design work, against the requirements and the plan alone. Cases R11 to R16 were read from the plan after the RTL freeze, and each was run as a directed test on the frozen RTL. Each finding was worked through as a concrete case, step by step, and only faults that a case could show were kept. The plan was then fixed, and no requirement was eased. The table gives each finding with its failing case, its severity, the fix, and the testbench run or flow run that covers it.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The scratch was single-port with one context area, and a swap held it for 32 cycles, so the firmware could work on no context meanwhile. A command then took 96 + 32 = 128 cycles, and three tiles asked for 3 x 140 / 128 = 3.28 M swaps/s, short of 4.375. A measurement with tiles requesting swaps back to back would still have printed 4.375.
     - high
     - Two context areas in a two-port scratch (``RM_IHPSG13_2P_256x32_c2_bm_bist``), with the DMA on port B. Macro area rises from 1.049 to 1.189 mm2, still 13 macros. The workload runs the 96-cycle loop on every tile and fails if a tile waits for a swap.
     - ``test=workload`` and its swap-rate figure
   * - R2
     - The receive writer published its Gray write pointer once per frame, so a 9-word frame with its header moved it from 0000000 to 0001111. A core edge during the change could capture 0001000, which decodes to 15, and read stale words as a frame. The returned read pointer jumped in the same way.
     - high
     - A published Gray pointer steps by one count per source clock cycle toward its committed value.
     - ``test=frames`` (back-to-back frames of every length from 1 to 63 words on all PHYs, both clocks at their periods), and the constraint check that every pointer bit has its 7.0 ns bound
   * - R3
     - A probe whose key sat one bucket past home compared in cycle 5 and returned in cycle 6, a miss over an 8-bucket window returned in cycle 12, and a load after reset waited 256 cycles for the clear, all beyond the 5-cycle load limit. Tags 0x0000, 0x0101 and so on to 0x0808 fold to one bucket, so the ninth insert failed with 9 of 64 slots in use.
     - high
     - Posted commands with a result register for each tile that a load reads within 5 cycles, a done event, probing until an empty bucket, and delete that moves the following entries back.
     - ``test=tag`` (colliding keys up to 64 entries, delete in mid-chain, a command during the clear), the crossbar's latency assertion, and ``make tag-event-check`` (the done event of every outcome on every tile, raised, cleared and kept clear)
   * - R4
     - A tile waiting on its event register closed its gate over the scratch, the command FIFO and the event register. A command accepted for that tile, a frame event or a swap was lost, and the tile never woke.
     - high
     - The wait gate stops only the pipeline and register file. The event register, the FIFOs, the cycle counter and scratch port B have their own gates, opened by their own traffic.
     - ``test=idle`` (commands, frame events and swaps aimed at waiting tiles) and ``test=workload``
   * - R5
     - After an odd number of transfers both AHB toggles were 1, so a reset of the hclk domain alone made the core see request and acknowledge unequal and run a phantom access. A reset of the core domain alone replayed the last access. An extra synchronizer on ``hresetn`` lost a transfer in the first cycle after reset.
     - high
     - A four-phase handshake whose ends are each cleared only by their own reset, with synchronizers that come out of reset high, ERROR for an access in flight when the core domain resets, and ``hresetn`` taken directly.
     - ``test=reset_host`` and ``test=reset_core`` (each reset alone in mid-transfer, and an access in the first cycle after it)
   * - R6
     - A tile posted a store to slot 5 and then asked for a swap that loads slot 5. The DMA's read could win the bank ahead of the store, and the loaded context missed the update.
     - medium
     - A swap request waits until the tile's input buffer is empty, swap-done follows the granted store writes, and direct reads of a swapped-out slot wait for swap-done.
     - ``test=swap_order`` (a store followed at once by a swap of the same slot, under contention) and the protocol model
   * - R7
     - After a core reset ``rx_ready`` stayed high for 2 or 3 link cycles, a flushed writer published the second half of a frame as a new frame, and a transmit frame stopped without ``tx_last``. After a link reset a stale read pointer made a ring read as over-full.
     - medium
     - Each side's ring flops cleared by its own reset and the other end flushed through the ring's reset handshake, the receive side discards up to ``rx_last``, the transmit side finishes a started frame, and stale pointers are ignored after a flush.
     - ``test=reset_core`` and ``test=reset_link`` (each reset alone in mid-frame, in both directions)
   * - R8
     - The plan gave 0.85 ns and 0.34 ns of SRAM input hold. The kit's 256x64 needs 1.05 ns on data and masks at the slow corner (1.22 ns, and 1.38 ns on the address, at 0.6 ns of clock slew) and 0.41 ns at the fast corner. With the SRAM clocked 0.2 ns early, 0.33 ns of clock-to-output and 0.1 ns of wire, a store-bank input is 0.45 ns short in B. About 980 nets need a delay cell, and with a 20 ps margin in A the B stepping would reopen about 2.7% of the instances. The two-port clock-to-output is up to 5.57 ns, and ``MEN``, ``WEN`` and ``REN`` setup is positive.
     - medium
     - Figures corrected. The A flow repairs hold with at least 50 ps over its 40 ps uncertainty, and the clock tree meets the sign-off's clock-pin slew.
     - A and B sign-off hold at the slow and fast corners, and the ECO's instance count
   * - R9
     - With 3.6 ns of input and 3.6 ns of output budget in a 6.94 ns cycle (7.142 ns less 0.2 ns of uncertainty), ``cmd_ready`` cannot depend on the arriving port field. A registered ``cmd_ready`` lags by one cycle, so a descriptor for a full FIFO had nowhere to go. ``cpl_ready`` had the same lag.
     - medium
     - Two-entry skid buffers behind every registered valid/ready port, and head-of-line blocking stated in the Masbaton-SEQ interface specification.
     - ``test=contention`` (a full FIFO for one tile with commands for the others behind it, and ``cpl_ready`` toggling every cycle)
   * - R10
     - Four two-port frame buffers need 4 x 702.83 = 2,811 um in a row, against a core about 2,770 um wide. Both ports' pins are on one edge, so the upper buffer's readers could not sit in a blocked channel.
     - medium
     - Two rows. The transmit buffers stand above the south logic strip with pins facing south, and the receive buffers above them face north onto a strip of at least 100 um that serves both their ports.
     - the floorplan script, and the placed design and floorplan check
   * - R11
     - A receive ring's event and occupancy came from the two counts being unequal. A 70-word frame was cut to 63, so its commit moved the write count to 64, but the published count steps one link cycle at a time. Firmware that dropped the frame after its header returned read count 64 while the core side still saw about 16. The counts differed, so the ring looked occupied, and the firmware took the old header at word 0 a second time.
     - high
     - A ring whose received write count lies more than 64 below the returned read count reads empty, with ``WR_COUNT`` equal to ``RD_COUNT`` and no event, until the received count has passed it.
     - ``test=frames,frame_drop`` (``frame_drop``: a cut frame dropped at once, from an empty ring and across the count wrap)
   * - R12
     - After a reset of the link domain alone, both ends of each ring were cleared but the running firmware was not told. A read count of 21 returned for a frame taken before the reset, or a transmit frame half written before it and published after it, left the emptied ring with a false occupancy and sent stale words.
     - high
     - Each ring sets ``FLUSHED`` on a link-side flush and ignores count writes until firmware clears it. The flag raises the ``flush`` event (``EVENT_STATUS`` bit 5, ``FLUSH_PENDING``) at the tile that the PHY is mapped to, and ``FRAME_STATUS`` shows it.
     - ``test=reset_link,flush_link`` (``flush_link``: stale ``RD_COUNT`` and ``WR_COUNT`` writes after a link reset, then both rings reused)
   * - R13
     - With the ring pointers at both ends cleared by either reset, a core reset while a PHY held ``tx_ready`` low in mid-frame let the restarted firmware see an empty ring and write a new frame over the unsent words, which the link side then sent joined to the old frame. A reset test with ``tx_ready`` mostly high drained the old frame first and passed.
     - high
     - Already in the design: the link side keeps a started frame through a core reset, finishes it from the buffer, and only then rewinds. Until that has crossed back the core side reads the ring as full and ignores ``WR_COUNT`` writes.
     - ``test=reset_core,reset_core_tx`` (``reset_core_tx``: core reset with ``tx_ready`` held low after 10 of 40 words)
   * - R14
     - The clear pins of flops in one domain were driven by another domain's reset, so ``rx_ready`` fell at the moment ``core_rst_n`` was asserted, off any link clock edge. Falling 3 ns before the edge that took an ``rx_last`` word, it could leave the PHY counting the word as taken and the block not, which then dropped the next good frame. Core logic fed by ring state cleared by ``link_rst_n``, and the AHB bridge under either of its resets, had the same hazard. Neither RTL simulation nor clock-to-clock timing shows it.
     - high
     - A reset clears only its own domain. The other domains see it through synchronizers, close their ports on their own clock edge, and then flush. Each frame buffer has a four-flop reset handshake, and the AHB bridge's held data has no reset. ``rx_ready`` now falls by the third link edge after ``core_rst_n`` is asserted.
     - ``test=reset_host,reset_edges`` (every output changes only at its own clock's edge, each reset asserted between edges), and the netlist check ``make check-reset-domains``
   * - R15
     - The residency rule refused a load only of a slot resident in another tile. A tile holding slot 5 in one area could load a second copy into its other area, and the later saves of the two areas lost the first one's update. A swap naming slot 5 both ways issued the store reads while the save was still writing, and so could read old words.
     - medium
     - Already in the design: residency is kept per tile and area, a load of any resident slot is refused unless the same request saves it, and a store read waits for the save write of its word.
     - ``test=swap_order,swap_same_slot,swap_wait`` (``swap_same_slot``: three refused loads, and six swaps of a slot with itself, four under store contention)
   * - R16
     - The plan listed what stays outside a waiting tile's pipeline gate and left out the crossbar input buffer and the swap request. Two posted stores stuck behind contention on ``ctx0`` when the tile waited for ``swap_done`` would never have been granted, and the swap that waits for the empty buffer would have hung the tile.
     - high
     - Already in the design: the input buffers sit in the crossbar on its own gate, which stays open while any buffer holds a request, and the swap request lives on the gate of the event register.
     - ``test=swap_order,swap_same_slot,swap_wait`` (``swap_wait``: contended stores, a swap and an ``EVENT_WAIT`` at once, six rounds)

The review also worked through the macro area and the outline at 52%, the pin counts and pitches on every edge, the one-cycle request and grant path over the planned distances, the port budgets, the idle-power share of the ungated clock trunk (about 6% of the clock load), the current density in the straps, and the DMA's share of 8 cycles in 32 on each bank, and found them sound.

Release 1.1
-----------

The plan of the late change to the swap DMA (release 1.1) was reviewed against the requirements, the released design and the plan, before its RTL was written. The change itself, an architecture change of the DMA and of the store banks' arbiters, was then reviewed against the requirements, this specification and the patch, by a reviewer who had no part in it. Both reviews are in the table below, R17 to R21 from the plan and R22 onwards from the change.

.. list-table:: Review findings, release 1.1
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R17
     - A larger round-robin share for the DMA alone leaves 32 cycles per swap as the floor: the next swap starts only at the previous swap's last port-B write, and port B does 16 reads and 16 writes at one a cycle. The DMA's rate then equals the three tiles' demand exactly, and a request raised late, because a tile drains its input buffer first, delays every later swap, so the backlog never shrinks.
     - high
     - The next swap starts its port-B reads while the previous swap still writes, on another tile, with the bank buffers keeping read-after-write order. The store banks' arbiters also alternate between the DMA and the tiles. The saturation run must give 28 cycles per swap or fewer in every hold-rule row.
     - ``make dma-saturation DMA_LIMIT=28`` on the patched copy, and the workload's second window
   * - R18
     - The first window has no edge error only because every swap completes at the same loop phase at both reads. Under store traffic each completion is late by the current backlog, so one swap can fall outside the window, and 1,874 swaps read 4.3732. The figure also cannot read above the demand.
     - high
     - A second window in which each tile asks again as soon as its swap is done and stores between requests, so the DMA sets the count. The no-wait check stays on the first window.
     - ``test=workload`` and its figure ``swap_rate_contended_msps``
   * - R19
     - The requirements define B as a timing ECO on the A database with the RTL, macro placement, pins and clock tree frozen, and cells only added, resized or moved. The same functional change made on the B database would change the logic, add clock-tree sinks and remove cells.
     - high
     - A2 is a new implementation of the release 1.1 sources with A's flow and settings. B2 is the B stepping's timing ECO run on A2, frozen against A2 with the B stepping's keep list.
     - the frozen check of B2, and the equivalence of B2 with A2
   * - R20
     - CI places only the release 1.0 RTL, so an early sign-off of A2 and B2 on that layout would pass a new unconstrained flop and fail an exception that matches only new logic.
     - medium
     - CI builds the patched copy, synthesizes it, and runs the early sign-off of A2 and B2 on that netlist.
     - CI
   * - R21
     - The flow's GDS writer puts the write time into the GDS header, so a GDS rebuilt from the same commit has another SHA-256.
     - low
     - Release records give the DEFs' SHA-256, and a rebuilt GDS is compared with a released one by an XOR of the two layouts.
     - the release records
   * - R22
     - The change's target was not measured at the block's top: the RTL change touched no bench or firmware file, the workload run printed only its first window's 4.3755 M swaps/s, which the demand sets, and the A2 and B2 sign-offs hold a goal on a contended figure that nothing printed. The 28-cycle target was held only at unit level.
     - high
     - The workload run's second, contended window (its own patch, landed before the RTL change), which prints ``swap_rate_contended_msps`` and fails below 4.375. The 28-cycle bound stays with the unit-level saturation run, whose hold-rule rows fail above it.
     - ``test=workload`` (4.1165 on release 1.0, which fails; 8.002 on release 1.1) and ``make dma-saturation DMA_LIMIT=28``
   * - R23
     - The protocol model still described the 1.0 schedule. The specification said that each bank takes the DMA's accesses in swap order, but a later swap's save write can enter ahead of an earlier swap's last read (seen at cycles 399 and 400 of a unit run). A read's credit returned through a one-bit sum of a taken load word and a discarded response, so a cycle with both on one bank would have lost a credit, and two such cycles would hang the DMA. No run reached that cycle, and nothing stated why.
     - medium
     - The model follows the 1.1 schedule, with fence reads and their credits, the two-level arbiter and writes ahead of earlier reads. The specification states the real order and why it is harmless. Both credits return in one cycle, and an assertion holds each bank's count equal to its reads in flight plus its waiting words.
     - ``make model``, and the assertion in every bench and unit run
   * - R24
     - The specification gave a tile that asks alone one swap every 32 cycles, but a unit run with one tile asking again at once gave 36.97: release at cycle 427, swap-done 429, taken 430, checked 431, promoted 432, reads from 433 and writes to 464. The interface's "at most 17 cycles" was beaten by the measured 17.01.
     - low
     - The documents give the lone tile's rate as the tile sees it, one swap every 40 cycles in release 1.1 (32 of port B, 6 of hand-off in the DMA and 2 in the tile), and the measured rates under saturation.
     - the one-tile rows of ``make dma-saturation``, which give the DMA's 38 cycles with the request presented to it directly
   * - R25
     - The schedule table put a swap's four writes on a bank before its four reads, but each row's read follows its own write (bank 0 at cycles 5 and 6, 9 and 10, 13 and 14, 17 and 18).
     - low
     - The table gives the real order.
     - the uncontended row of ``make dma-saturation``
   * - R26
     - The unit saturation bench printed the gap between promotions as the time from promotion to release (16 cycles, where a swap takes 32), and checked no data: a mutant that lets a store read go before its own save write still printed 16.78 cycles per swap.
     - low
     - The saturation bench times each swap from its own promotion. A data-checking unit bench checks every store word and area against a reference model, with every kind of swap, loads of slots that an earlier swap in flight saves, resets in mid-swap and the arbiters' bounds.
     - ``make dma-check`` (fails on that mutant and on a store arbiter mutant that the sign-off's draw left alive)

The plan of release 2.0, a new implementation of the release 1.1 function with its power cut by 15%, was reviewed against the requirements, the plan with its release 2.0 part, and the released design's specification, power and clock records, fetch RTL and limits, before its RTL was written. It gave R27 to R29. One statement of the plan was corrected after the review: it first said that the finer register gates were never built, but synthesis infers them for register banks with a shared load enable, so the register-gate work starts from a measured breakdown. The breakdown then showed that synthesis had inferred gates for 216 register bits only, because it keeps the multiplexer of every register whose clear passes through a reset synchronizer's test bypass, so the release 2.0 register gates are instantiated in the RTL (`register-gates <../runs/register-gates.rst>`_).

.. list-table:: Review findings, release 2.0
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R27
     - A fetch read decided from the next fetch address puts the late stall and branch signals on the instruction memory's ``MEN``. ``memory_stall`` lies on A2's worst path (from ``u_tx0.flushed[0]`` through the tile's wait logic, +0.229 ns) and settles about 0.9 ns before the edge; comparing the next address with the held word's adds about 1.0 ns, and ``MEN`` needs 0.84 to 1.26 ns of setup on a macro clocked 0.29 ns early, so straight-line code misses by 0.9 to 1.4 ns.
     - high
     - The read is decided from registers alone: the held word's valid bit, the fetch address on the word's second instruction, and a valid branch or jump in execute. The next address goes only to the address pins.
     - the locked bench, ``make fetch-check`` (every read checked against the rule, and its bad input), and the sign-off's setup on ``A_MEN`` of each instruction memory
   * - R28
     - The frame buffers' core-side registers lie up to 2.5 mm of route from the ``core_clk`` pin. At about 0.4 ns per mm of repeated wire, plus a unit gate, a register gate and a leaf buffer, the tree takes 1.7 to 1.9 ns before fanout, so an insertion aim of 1.5 ns cannot be met.
     - medium
     - The insertion delay is set from a trial tree on the release 2.0 floorplan, at most 2.0 ns at the slow corner, with no delay cells and at most 0.3 ns of skew, and the SRAM lead is stated as a window.
     - the trial clock trees and the project's clock report of A3
   * - R29
     - The B ECO on A mended four nets only because A's repair extracted vias at a tenth of the technology LEF's resistance. A3 repairs with the sign-off's extraction and with hold margin above 60 ps, as A2's last fix did, and B2 shows the result: no change, and the sign-off's frozen check stops on a layout equal to its start.
     - low
     - B3 carries B2's two ``tool:`` rows while its layout equals A3's, and a byte comparison of the two DEFs, seen to fail on one moved cell, stands in.
     - B3's sign-off and ``make check-b3-same`` with its bad input
