Unit interfaces
===============

The tile is built from the units below, one module each, wired in ``evt_tile``. This note gives
the timing of the signals that pass between them. Cycle ``n`` starts at rising ``clk`` edge ``n``,
and "at the end of the cycle" means at the next edge. Lane-indexed signals are packed arrays
with one entry per lane.

.. list-table::
   :header-rows: 1

   * - unit
     - contents
   * - ``evt_ingress``
     - msg_in and mem_rsp flit buffers and packet assembly, thread allocation, credit return, one
       queue write per cycle, fill data to the instruction cache, the generation counter
   * - ``evt_event_queue``
     - event queue (one 128x64 macro) and operand buffer (two 128x64 macros) on one slot index,
       reservation count, head and head+1 in flops with a bypass from ingress
   * - ``evt_thread_mgr``
     - thread states, pending counts, free-ID bitmap and search
   * - ``evt_dispatch``
     - lane grant, next-event slots, context read, operand merge, bank load and write-back
   * - ``evt_context_store``
     - eight 128x64 macros, row = thread, macro k holds x(2k+1) and x(2k)
   * - ``evt_lane``
     - RV32E pipeline with two register banks, one instance per lane
   * - ``evt_fetch``
     - instruction cache (one 256x128 macro, tags and valid bits in flops), line buffers, fill requests
   * - ``evt_spm``
     - two scratchpad banks (two 256x128 macros), store buffers, lane crossbar
   * - ``evt_egress``
     - send staging, msg_out and mem_req arbitration, credit counters
   * - ``evt_cfg``
     - AXI4-Lite registers on ``cfg_clk``, counters and error flags on ``clk``
   * - ``evt_mbist``
     - March C- controller, core hold and per-macro fail flags
   * - ``evt_tap``
     - IEEE 1149.1 TAP, BIST start and abort towards ``clk``
   * - wrappers
     - ``evt_regfile_128x64``, ``evt_sram_256x128``, ``evt_clock_gate``, ``evt_sync``,
       ``evt_reset_sync``, ``evt_clock_div``

Dispatch and lanes
------------------

``slot_valid[l]`` is high while lane ``l``'s next-event slot holds an event that may start. With
``slot_same`` low it rises no earlier than the cycle in which ``load_valid`` writes the event's
bank, so a lane that starts it in that cycle decodes from the loaded bank one cycle later. With
``slot_same`` high the event runs in ``slot_bank``, which already holds its thread, and the lane
writes ``slot_operands`` into a0 to a3 when it starts the event. Such an event starts no earlier
than the cycle after the slot is written, so the lane's start decision comes from flops.

``start[l]`` is high in the cycle in which the lane takes the slot's event as its activation and
begins to fetch its entry point. The slot is free from the next cycle.

``load_valid``, ``load_bank`` and ``load_regs`` write a whole bank at the end of the cycle
(x1 in bits 31:0 up to x15 in bits 479:448, with the operands already in a0 to a3). Dispatch
never loads a bank that holds the current activation or that has not drained.

``wb_regs`` is the content of bank ``wb_bank``, read without a clock.

When lane ``l`` was held in the last cycle (``held``, the activation waits for a window store) and
its slot holds an event of another thread whose bank has drained, dispatch moves the event to a
lane that could take an idle thread. The slot of lane ``l`` empties, its ``slot_valid`` falls
without ``start``, and in the next cycle ``wb_regs`` of the event's bank is written to the new
lane's bank through ``load_valid`` with the operands in a0 to a3. The old bank is freed without a
write-back. No grant and no write-back is made in the cycle of the move.

``yield`` is high for one cycle when the activation ends, with its thread, its bank, whether it
terminates the thread (``yield_term``) and whether it made a memory read (``yield_read``). The
lane may start its slot's event in the next cycle. A yield leaves decode only when flops show that
execute will move and cannot redirect, so it waits a cycle behind a scratchpad access held in the
memory stage or behind a store through a base register.

``drained`` is high for one cycle once the last instruction of an activation that left bank
``drained_bank`` has retired. It follows every yield after which the lane does not continue in
the same bank. Dispatch may write the bank back from the next cycle, unless the thread
terminated, and may reuse it once the write is done.

Lanes and fetch
---------------

``if_req[l]`` and ``if_pc[l]`` give the word address that the lane's fetch stage wants in this
cycle, straight from its program counter flop. ``if_valid[l]`` and ``if_instr[l]`` answer in the same cycle from the lane's line buffers.
While ``if_valid`` is low, the lane asks again in the next cycle.

``slot_valid``, ``slot_entry``, ``head_valid``, ``head_entry``, ``head1_valid`` and
``head1_entry`` are hints from flops, so that fetch can bring an entry line into a line buffer
before it is wanted.

``fill_req`` and ``fill_req_line`` (address bits 15:4 in the code window) stay high until
``fill_ack``, which egress gives in the cycle it takes the request. ``fill_valid``,
``fill_line`` and ``fill_data`` come from ingress for one cycle, and fetch writes the line and its
tag at the end of that cycle. At the same edge it empties every line buffer of every lane that
holds a line of the filled cache index, including one written at that edge from the read before
the fill.

Lanes and scratchpad
--------------------

A lane's memory stage raises ``dm_req`` with ``dm_we``, ``dm_addr`` (bits 12:0), ``dm_size``
(0 byte, 1 halfword, 2 word) and ``dm_wdata`` (the data in its low bits), and holds them until
``dm_gnt``, which the scratchpad gives in the same cycle. For a load, ``dm_rdata`` in the next
cycle is the whole word at ``dm_addr[12:2]`` after every earlier granted store, and the lane
selects and extends the bytes.

Lanes and egress
----------------

A lane's memory stage raises ``win_valid`` for every window store other than ``YIELD`` and
``YIELD_TERM``, with the word index of its offset (``win_index``, offset bits 7:2), the data and
the current thread, and holds them until ``win_ready``. ``win_ready`` is decoded from
``win_index`` and flops of the egress, so it does not depend on ``win_valid`` in the same cycle.
The egress also gives each lane ``msg_clear`` and ``mem_clear`` from flops, high while the lane
holds no message or no memory request. A yield in decode waits while a store in execute could
wait in the next cycle by these flops, or while the store in memory waits, and the lane raises
``held`` to the dispatcher meanwhile, which then gives it no idle thread. A second ``MEM_READ`` in one
activation is not passed on, and the lane raises ``err_second_read`` for one cycle.

Macros and BIST
---------------

``evt_regfile_128x64`` has a read port (``ren``, ``raddr``, ``rdata``) and a write port
(``wen``, ``waddr``, ``wdata``). ``evt_sram_256x128`` has one port (``ce``, ``we``, ``addr``,
``wdata``, ``rdata``). In both, read data appears after the edge that takes the read and holds
until the next read. A write to the row being read in the same edge of a 128x64 macro is never
made by the design.

Both take the ``bist_bus_t`` bus of ``evt_pkg``. While ``bist.sel`` is high the macro's pins follow
the bus and the functional inputs are ignored. ``bist_fail`` is high in a cycle with
``bist.check`` high in which any read data bit differs from ``bist.ebit``. ``evt_mbist`` drives
one bus for the 128x64 macros and one for the 256x128 macros and collects the 14 fail outputs.

Configuration
-------------

``tile_id`` and ``code_base`` come from ``cfg_clk`` registers and are read in the ``clk`` domain,
which is safe because ``cfg_clk`` is ``clk`` divided in phase. ``err_set``, ``cnt_drop``,
``cnt_stale``, ``cnt_start`` and ``cnt_retire`` are one-cycle pulses in the ``clk`` domain.
``bist_start`` and ``bist_abort`` from ``evt_cfg`` and ``evt_tap`` are one-cycle ``clk`` pulses.
