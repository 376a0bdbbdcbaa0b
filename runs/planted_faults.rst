Planted faults at the ports
===========================

One-line faults planted in the RTL that passed every test of ``make ci``, and the test that now
fails on each. The RTL is that of commit 24d5ac8 and was not changed. Each fault was planted in a
copy of the repository and judged with

.. code-block:: text

   signoff run signoff/evt_tile.toml --only bench -j 4 --out <folder>

which builds the bench with Verilator and runs its twelve ``+test`` runs.

Entry field of the continuation word
------------------------------------

.. list-table::
   :header-rows: 1

   * - fault
     - seen at
   * - ``rtl/evt_pkg.sv``: ``localparam int EV_ENTRY_W = 15;`` in place of 14
     - ``mem_req_data[78]``, bit 14 of the continuation event word of a read request

``EV_ENTRY_W`` is used in three places. The two in ``evt_event_queue`` select the entry field of a
queued word into a 14-bit signal, so a 15-bit selection is cut back to the same 14 bits. The one in
``evt_egress`` builds the continuation word of a ``MEM_READ`` from the stored data word, and with
15 it copies ``data[14]`` into bit 14 of the word, where the interface specification (Memory
packets, and the event word table of Message packets) puts a reserved bit that the tile sends as
zero. The response still runs at ``data[13:0]``, since ingress keeps 14 bits of the entry.

The reference model already builds the expected read head with ``data[13:0]`` and every other
continuation bit zero, and compares all of bits 127:64. No program of the bench stored a
``MEM_READ`` data word with bit 14 set, so the fault never showed. The ``events`` run now sends
the ``E_TILE`` program a second time with the ``MEM_READ`` data word ``{18'h3FFFF, 14'h0F0}``
(bits 31:14 all set, entry ``E_CONT``), after the first ``TILE_ID load`` step. Any entry field
wider than 14 bits puts a one into bits 15:14 of the head's event word, and the gateway model
rejects the request.

.. list-table:: ``signoff run --only bench``
   :header-rows: 1

   * - RTL
     - bench
     - result
   * - as it stands
     - with the new step
     - ``PASS bench 16 of 16 items passed``; ``events`` ends ``BENCH PASS`` at 6 us
   * - fault planted
     - with the new step
     - ``FAIL bench 15 of 16 items passed``, ``events`` fails
   * - fault planted
     - as at 24d5ac8
     - ``PASS bench 16 of 16 items passed``

The failing run's first line:

.. code-block:: text

   BENCH FAIL: cycle 1802: mem_req: unexpected read head 000000a5030440f00000000420000380

Bits 79:64 of that head are ``40f0``: entry ``0x0F0`` with bit 14 set. The unmatched request stays
outstanding in the model, so every later ``wait_quiet`` of the run also ends with "did not
settle in 20000 cycles", and the run ends failed at 225 us of simulated time.
