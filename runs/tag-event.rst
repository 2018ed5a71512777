Tag done events at the ports
============================

Run ``tag-event``, 2026-12-23, on commit ``45a2b33`` of the tests and rules (RTL unchanged since release 2.0's patches), in the four-state simulator.

The fault
---------

``rtl/tag_lookup.sv`` opens the tag unit's clock gate for any of its pending work, ``tag_done`` and a table access:

.. code-block:: systemverilog

   assign has_work = request.valid | read_valid | response_valid | clearing | active | (|pending)
                   | (|done_event) | memory_select;

With the last ``|`` made ``&`` (``tests/cases/tag_gate_done_and_select.sed``) the locked bench and every check of CI but the new bench pass. An outcome that writes no bucket (a duplicate insert, a probe, a delete miss, a full insert) leaves the unit with nothing but ``done_event`` to do after its report, so the gate closes with ``done_event`` high. ``tag_done`` then stays up until the unit's next request, and ``EVENT_STATUS.tag_done`` is set again in every cycle, so a write of 1 cannot clear it. The locked bench's firmware reads ``TAG_RESULT`` in a loop until it is done, so a request always follows the report there and closes the window, and none of its tests clears ``tag_done``.

The bench
---------

``tests/tag/tag_event_check_tb.sv`` (Masbaton-SEQ verification, Tag event bench) drives the block at its ports with the kit's SRAM models. Each tile in turn runs a hand-encoded firmware that posts six tag commands by plain ``TAG_CMD`` stores, stepped by doorbells, while the bench reads ``EVENT_STATUS`` over AHB. Each case requires ``tag_done`` to be raised, to read 0 after a write of 1 and 20 cycles later, the result to be the operation's, and no event from the result read.

Results
-------

.. list-table:: make tag-event-check and make tag-event-check-bad
   :header-rows: 1

   * - Sources
     - Design as built
     - With ``tag_gate_done_and_select.sed``
   * - release 1.0 (checkout)
     - 21 of 21 cases pass
     - 12 of 21 fail, ``probe_miss_tile0`` among them: rule passes
   * - release 1.1 (``build/eco``)
     - 21 of 21 pass
     - 12 of 21 fail: rule passes
   * - release 2.0 (``build/r20``)
     - 21 of 21 pass
     - 12 of 21 fail: rule passes

All twelve runs of the locked bench end with ``BENCH PASS`` with the mutant's ``tag_lookup.sv`` in place of the checkout's, started by hand as for the probe below.

On the built design ``tag_done`` reads set 18 to 20 core cycles after the doorbell that starts the post, as the bench polls it. On the mutant the insert and delete hit of each tile pass, since a bucket write keeps the gate open for the cycle that drops ``done_event``; the other four outcomes fail. Excerpt, release 1.0 with the mutant:

.. code-block:: text

   PASS insert_tile0: tag_done seen 18 cycles after the doorbell and cleared, TAG_RESULT 80000008
   FAIL duplicate_insert_tile0: tag_done still set after its clear: EVENT_STATUS 00000008, 00000008 20 cycles later
   FAIL probe_hit_tile0: tag_done still set after its clear: EVENT_STATUS 00000008, 00000008 20 cycles later
   FAIL probe_miss_tile0: tag_done still set after its clear: EVENT_STATUS 00000008, 00000008 20 cycles later
   PASS delete_hit_tile0: tag_done seen 20 cycles after the doorbell and cleared, TAG_RESULT 80000008
   FAIL delete_miss_tile0: tag_done still set after its clear: EVENT_STATUS 00000008, 00000008 20 cycles later
   tag_event_check: FAIL, 12 of 21 cases failed

The table access term alone
---------------------------

The fault also stops ``memory_select`` alone from opening the gate. The probe ``tests/cases/tag_gate_no_select.sed`` removes that term and nothing else. ``make tag-event-check`` with it in place (``TAG_EVENT_LOOKUP``) passes 21 of 21, and all twelve runs of the locked bench (``design.json``'s run table, with the probe's ``tag_lookup.sv`` in place of the checkout's) end with ``BENCH PASS``. By the reasoning in Masbaton-SEQ verification, Known misses and weaknesses, no port can show this part: with nothing else to do the unit's access is always a write, which is held to the next edge that the gate lets through and is done before any read.

Commands
--------

.. code-block:: sh

   make tag-event-check
   make tag-event-check TAG_EVENT_DESIGN=build/eco/design.json
   make tag-event-check TAG_EVENT_DESIGN=build/r20/design.json
   make tag-event-check-bad
   sed -f tests/cases/tag_gate_no_select.sed rtl/tag_lookup.sv > build/tag-event-probe/tag_lookup.sv
   make tag-event-check TAG_EVENT_LOOKUP=build/tag-event-probe/tag_lookup.sv TAG_EVENT_WORK=build/tag-event-probe

The locked bench's runs on the probe were started by hand, one simulator run per line of ``design.json``'s run table, with the file list of ``design.json`` in which ``rtl/tag_lookup.sv`` was replaced by the probe's copy, as ``make bench`` builds it.
