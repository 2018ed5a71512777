Frame rings across resets
=========================

Two faults let the frame rings double or invent frame data around a reset. Both were in release 1.0's RTL and so in every release built on it. They are mended by ``eco/35-frame-ring-reset.patch``, a release 1.1 patch that release 2.0 carries too, and caught by the benches of ``make frame-check``.

Faults
------

A receive ring whose ``FLUSHED`` flag a link reset had set showed a frame that arrived meanwhile. Its ``WR_COUNT`` followed the received write count whatever the flag, while ``RD_COUNT`` writes were ignored and ``RX_PENDING`` was masked with the flag. With ``PHY_MAP`` = 0, a 3-word frame taken and returned at counts 4, a link reset, and a 10-word frame after the flags rose, tile 0 read ``WR_COUNT`` 11 and ``RD_COUNT`` 0, consumed the frame, and after clearing the flag read the same counts and the same header again.

A reset clears a side's published Gray count at the moment it clears its handshake flops, and the other side learns of both through separate two-flop synchronizers whose first stages can take the change one edge apart within the 7.0 ns bound of the crossings. On the transmit path the count's way to its use (two synchronizer flops, then ``write_seen``) was as long as the usable flag's (two flops of ``core_ready``, then the usable flop). With ``core_rst_n`` falling 1 ns before a ``link_clk`` edge and ``core_ready``'s way 2 ns longer than the count's, an idle ring 0 at read count 68 saw the cleared count as pending, read ring word 4 of an old frame as a header and sent ``0xA0000005`` to ``0xA0000008`` with ``tx_last``. The same race stood wherever a reset clears a published count:

.. list-table:: Counts cleared by a reset, and their use on the other side
   :header-rows: 1

   * - Count
     - Reset
     - Used for
     - Before the mend
     - After
   * - transmit write count
     - core
     - starting a frame (``pending``)
     - 3 flops against the flag's 3
     - an idle ring starts a frame only on a count pending on the edge before as well (4 against 3)
   * - receive read count
     - core
     - free room for received words
     - 2 flops, used at once, against 3
     - room is trusted once it has held for three edges (4 against 3)
   * - receive write count
     - link
     - ``WR_COUNT``, ``RX_PENDING``
     - 2 flops, used at once, against 3
     - registered once more (3), and ``core_usable`` falls as ``link_ready`` arrives low (2)
   * - transmit read count
     - link
     - ``RD_COUNT``, the transmit ``FRAME_STATUS`` bit
     - 2 flops, used at once, against 3
     - registered once more (3), against the same 2-flop flag

The link side's usable flag keeps its timing, so ``rx_ready`` still falls by the third ``link_clk`` edge after ``core_rst_n`` (the fourth if late), and the link side still reads a transmit header until then. ``WR_COUNT`` of a receive ring now reads ``RD_COUNT`` while the ring is flagged or not usable. The patch adds 136 flops (28 count registers and 8 room-history flops in each receive path, 28 count registers and 4 pending flops in each transmit path), all on the free-running clocks.

Tests
-----

``make frame-check`` runs five benches on the release 1.1 copy, and CI also runs them on the release 2.0 copy. ``rx_flush_check_tb`` drives the block at its ports, with tile 0's firmware loaded over AHB, once for each of PHYs 0 to 3 and at 2, 3 and 4 sequencers: a frame that arrives while the flag is set must be presented exactly once, after the clear. The four unit benches take one count each (the table above): ``tx_reset_check_tb`` (transmit write count, core reset), ``rx_reset_check_tb`` with ``+reset=core`` (receive read count: no port A write beyond the room of the last returned count) and ``+reset=link`` (receive write count: ``WR_COUNT`` never reads words that were not received, ``ring_pending`` never rises), and ``tx_flush_check_tb`` (transmit read count: ``RD_COUNT`` reads the returned count or ``WR_COUNT`` + 64). Each runs skewed, with delayed copies of the handshake flops forced onto their synchronizers' inputs and a check that the count's first stage does take the change one edge before the flop's, and aligned. ``make frame-check-bad`` builds the release 1.1 sources without the mend and must see each bench fail:

.. code-block:: text

   FAIL flagged_empty_phy0: WR_COUNT 11 and RD_COUNT 0 while FLUSHED is set, both must read 0
   FAIL presented_once_phy0: the counts present the frame 2 times: flagged 1, cleared 1, returned 0, later 0
   FAIL skewed_idle_phy: PHY 0 sent 4 words after the reset that no firmware published: a0000005 a0000006 a0000007 a0000008 (last)
   FAIL skewed_written_room: port A wrote d1000016 into ring word 4 (count 68) 41.0 ns after the core reset, on link edge 4, over a word not returned at RD_COUNT 68; link_usable fell on link edge 4
   FAIL skewed_received_counts: core edge 3 after the link reset read WR_COUNT 0 against RD_COUNT 68, 60 words not received
   FAIL skewed_returned_counts: core edge 3 after the link reset read RD_COUNT 0 against WR_COUNT 68, neither returned nor full

With the mend all five pass, 74 cases on each copy. Without it, the transmit write count fails only when skewed, which is why a zero-delay simulation of the whole block did not show it, but the three counts that were used as they left their synchronizers fail aligned too. Scratch copies each lacking one part of the mend (room trusted after two edges, no ``write_seen`` or no ``read_seen`` register on the core side) each failed only their skewed variant. After a core reset the receive ring is flushed, so the word written over in the first of those cases is never read back, and only the bench's watch of port A shows it.

The first sign-off of all six steppings with the mend (run ``frame-rings``) drew a new mutant from the edited ``ring_handshake.sv``: ``link_alive`` of ``u_rx0`` set without waiting to see ``core_ready`` low. Only a link reset that the core side cannot sample while it lasts shows it, and the locked bench never stops a clock, so it survived every draw and put A3 and B3 at 25 of 30 caught, one under the bar. ``rx_reset_check_tb`` gained ``+reset=stopped`` (``make frame-stopped-bad`` runs it on the mutant), and ``eco/36-link-reset-stopped-core.patch`` adds ``link_reset_stopped_core`` to the release copies' top-level bench, so that the sign-off's own mutant check sees it:

.. code-block:: text

   865665.6 ns error: rx_ready 0x21 with core_clk stopped after a link reset
   ... FRAME_STATUS 0x00000000 ... expected 0xffff0000
   BENCH FAIL (58 errors)

Layout
------

Release 1.1's A2 was a functional ECO on the routed A layout with an ECO share of 3.65% against a goal of 4%. The planner (``flow/eco_plan.py``) found 256 registers to add for the mended sources, against 116 before, so the new logic, its repair buffers and clock leaves would have had about 240 cells of room. A2 was therefore built anew from the patched copy's synthesis with A's flow and settings, and B2 by the B ECO on it. The first such build, trial ``a2-new`` in ``build/a2new``, was judged by the sign-off's parasitics, electrical and slack checks:

.. list-table:: A2 trial a2-new against release 1.1's first A2 (run release-1.1-a2)
   :header-rows: 1

   * - Figure
     - First A2 (functional ECO)
     - a2-new (whole flow)
   * - worst setup slack, slow corner
     - +0.229 ns
     - +0.309 ns
   * - worst hold slack, fast corner, 40 ps
     - +0.061 ns
     - +0.077 ns
   * - electrical checks
     - pass, worst slew 0.731 ns
     - pass
   * - overflow left by global routing
     - not run again
     - 148 tracks (A: 176), cleared by detailed routing
   * - B ECO on it
     - no change, so B2 was A2's layout
     - 22 cells added, 42 nets routed again

The committed build (``make a2``) gave the trial's DEF byte for byte (sum ``c64cfbf17ed6...``), since the RTL between them differs only in comments. The ECO scripts of the first A2 (``flow/a2_eco.tcl``, ``flow/a2_fix.tcl``, ``flow/eco_plan.py``, ``flow/eco_frozen.py``, ``tools/eco_plan.mk``, ``signoff/masbaton_seq_a2.frozen.toml``) stay in the tree outside the build. They ran at commit ``e36862d``.

B2 now differs from A2, so the sign-off's frozen check judges it and B2's two ``tool:`` rows are gone. Tried again on a byte copy of the new A2 as the judged layout, the frozen check of signoff 1.6d still stops with "frozen.start is the final layout itself", so ``signoff-b2`` keeps the byte comparison for a B ECO that changes nothing.

Not done
--------

- The benches force nets inside ``frame_tx`` and ``ring_handshake``, so a renamed net breaks them (loudly).
- The benches cover the rings of ``u_rx0`` and ``u_tx0`` (PHYs 0 to 3). The second frame buffers are the same modules.
- No bench checks ``rx_ready``'s fall by the third link edge after a core reset in a ring that is not stalled.
- The new flops run on the free-running clocks. Their share of the idle power is not measured apart from the sign-offs' totals.
- The margin is one edge, which holds only while the crossings meet their 7.0 ns bound in the layout.
