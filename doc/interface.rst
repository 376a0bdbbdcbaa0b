Eddystone-EVT tile interface
============================

This is what is seen at the ports and in the registers of ``evt_tile``. It is written so that
the tile can be verified from it alone. Cycle counts are in ``clk`` periods, and an edge named
``n`` is the rising ``clk`` edge that starts cycle ``n``.

Ports
-----

Every port is registered next to its pins. The 128-bit ports share one handshake. A flit moves
on an edge where ``_valid`` and ``_ready`` are both high. The sender raises ``_valid`` only while
it holds a credit of the flit's class, and keeps ``_valid``, ``_head``, ``_class`` and
``_data`` stable until the flit moves. The receiver returns one credit of class ``c`` with a
one-cycle pulse on bit ``c`` of ``_credit`` when the flit leaves its buffer. Each buffer holds
``CREDITS`` = 4 flits per class, so a sender starts with 4 credits per class.

``_ready`` is high whenever the logic behind the port is out of reset. Space is promised by the
credits, so ``_ready`` never depends on the buffer's fill. A packet is a head flit
(``_head`` = 1) and the body flit that follows it in the same class.

``msg_out_head``, ``msg_out_class``, ``msg_out_data``, ``mem_req_head`` and ``mem_req_data`` have
no reset and are unknown after power-up until the first flit. A receiver takes them only in a
cycle in which ``_valid`` is high, and needs no other qualifier. ``_valid`` is low from the
assertion of ``rst_n`` until the tile offers its first flit, and the head, class and data flops
are written on the edge on which ``_valid`` rises.

.. list-table:: Message ports (north edge, ``clk``)
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``msg_in_valid``
     - in
     - 1
     - flit offered by the router
   * - ``msg_in_ready``
     - out
     - 1
     - tile out of reset and not held by BIST
   * - ``msg_in_head``
     - in
     - 1
     - head flit
   * - ``msg_in_class``
     - in
     - 1
     - 1 for an allocating event (thread ``8'hFF``), 0 for every other event
   * - ``msg_in_data``
     - in
     - 128
     - flit
   * - ``msg_in_credit``
     - out
     - 2
     - credit return, one bit for each class
   * - ``msg_out_valid``
     - out
     - 1
     - flit offered to the router
   * - ``msg_out_ready``
     - in
     - 1
     - router accepts
   * - ``msg_out_head``
     - out
     - 1
     - head flit
   * - ``msg_out_class``
     - out
     - 1
     - 1 when the event's thread field is ``8'hFF``
   * - ``msg_out_data``
     - out
     - 128
     - flit
   * - ``msg_out_credit``
     - in
     - 2
     - credit return from the router, one bit for each class

.. list-table:: Memory ports (south edge, ``clk``)
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``mem_req_valid``, ``mem_req_ready``, ``mem_req_head``
     - out, in, out
     - 1
     - handshake and head marker
   * - ``mem_req_data``
     - out
     - 128
     - flit
   * - ``mem_req_credit``
     - in
     - 1
     - credit return from the gateway
   * - ``mem_rsp_valid``, ``mem_rsp_ready``, ``mem_rsp_head``
     - in, out, in
     - 1
     - handshake and head marker
   * - ``mem_rsp_data``
     - in
     - 128
     - flit
   * - ``mem_rsp_credit``
     - out
     - 1
     - credit return to the gateway

The memory ports have one class. The message ports carry two classes with separate buffers and
credits, so that replies to live threads always enter while allocating events wait for a free
thread ID.

.. list-table:: Configuration, test and clock ports (west edge)
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - 900 MHz tile clock
   * - ``rst_n``
     - in
     - 1
     -
     - reset of the ``clk`` and ``cfg_clk`` domains, asserted asynchronously
   * - ``cfg_phase``
     - in
     - 1
     - ``clk``
     - the chip's ``cfg_clk`` divider output, high in each ``clk`` cycle that begins with a
       rising edge of the chip's ``cfg_clk``. Its phase may change only while ``rst_n`` is low, at
       least two ``clk`` cycles before ``rst_n`` rises.
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``
     - in, out, in
     -
     - ``cfg_clk``
     - write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in, out, in, in
     -
     - ``cfg_clk``
     - write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - out, in, out
     -
     - ``cfg_clk``
     - write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``
     - in, out, in
     -
     - ``cfg_clk``
     - read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out, in, out, out
     -
     - ``cfg_clk``
     - read data
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - in, in, in, out, in
     - 1
     - ``tck``
     - IEEE 1149.1 test access port
   * - ``scan_in[11:0]``, ``scan_out[11:0]``
     - in, out
     - 12
     - ``clk``
     - scan chain ends
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - shift enable
   * - ``scan_mode``
     - in
     - 1
     -
     - held high for scan test, low in operation

Message packets
---------------

The head flit carries the 64-bit event word in ``data[63:0]``. Bits 127 to 64 are sent as zero
and ignored on receipt. The body flit carries the four operands, operand 0 in ``data[31:0]`` up to
operand 3 in ``data[127:96]``.

.. list-table:: Event word
   :header-rows: 1

   * - bits
     - field
   * - 13:0
     - entry point, a word offset into the 64 KB code window (byte address ``entry * 4``)
   * - 18:16
     - operand count (0 to 4), carried for software. All four operands land in a0 to a3.
   * - 31:24
     - thread ID, 0 to 127, or ``8'hFF`` to allocate a new thread
   * - 40:32
     - destination tile
   * - others
     - reserved, not checked. The tile sends the staged words unchanged, so software writes the
       reserved bits as zero.

The destination tile is not checked on receipt. Packets of the two classes can interleave flit by
flit. Within a class, a body that arrives without a head is dropped and sets ``BAD_FRAME``, and a
head that follows a head replaces it.

Memory packets
--------------

A request and its response have the same head layout. The gateway returns the request's head
with the response.

.. list-table:: Memory head flit
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - byte address. Reads and fills are 16-byte lines (bits 3:0 sent as zero), writes are words
       (bits 1:0 sent as zero)
   * - 33:32
     - kind: 0 read, 1 write, 2 instruction fill
   * - 37:34
     - generation of the tile when the request was made
   * - 127:64
     - continuation event word (reads only, else zero)

The request's body is zero for reads and fills and carries the write data in ``data[31:0]`` for
writes. Other bits of a request are zero. Writes are posted and get no response. The response's body carries the 16 bytes of the
line, the byte at the line's address in ``data[7:0]``.

A read response becomes an event. Its thread and entry point come from the continuation word and
its four operands are the line's four words. A fill response writes the instruction cache line of
its address. A response whose generation differs from the tile's current one was requested
before the last reset. It is dropped and counted in ``STALE_COUNT`` and sets ``STALE_RSP``.

Event model
-----------

The event model follows the UpDown manycore paper, section 4.2.1 (Event Driven Scheduling),
with its instruction set replaced by RV32E. Events are queued in a queue of 128 slots and run on
``LANES`` lanes. Events of one source (``msg_in`` class 0, class 1, ``mem_rsp``) enter the queue
in arrival order. Events of different sources whose body flits are taken at least 7 cycles apart
enter in that order, unless the earlier one, or an event of its source ahead of it, waits for a
slot or an ID. Closer together, the order is free. Each thread has 15 registers x1 to x15, kept in the context
store while it is idle.

Thread states
~~~~~~~~~~~~~

A thread is *free*, *idle*, *owned* by a lane (running there, draining there, or holding that
lane's next-event slot) or *dead* (terminated with events or reads still outstanding). Each thread
has a pending count of its queued events, its events in a next-event slot and its outstanding
memory reads.

.. list-table:: Thread transitions
   :header-rows: 1

   * - event
     - effect
   * - allocating event accepted from ``msg_in`` class 1
     - the lowest free ID becomes idle and fresh, with a pending count of 1
   * - event for a live thread accepted from ``msg_in`` class 0
     - pending count + 1
   * - memory read issued
     - pending count + 1
   * - read response accepted for a live thread
     - queued as an event, pending count unchanged
   * - event leaves the head (dispatched or dropped)
     - pending count - 1
   * - event starts on a lane
     - the thread stays owned by that lane
   * - yield, and the slot holds no event of the thread
     - the bank drains and is written back, then the thread is idle
   * - yield and terminate
     - dead, or free at once if its pending count is zero. Its bank is not written back.
   * - dead thread's pending count reaches zero
     - free

A fresh thread starts with x1 to x15 at zero apart from a0 to a3. An ID returns to the free list
only when its thread has terminated and no event or read for it is outstanding, so a late event
or response never reaches a new owner of the ID.

Ingress
~~~~~~~

Ingress writes at most one event into the queue in each cycle. A read response takes priority,
and the two message classes alternate below it. A message event needs a slot that is neither
occupied nor reserved. While none is free, messages wait in their buffers and their credits are
not returned. A read response always has a reserved slot.

.. list-table:: Ingress outcomes
   :header-rows: 1

   * - packet
     - outcome
   * - class 1, thread ``8'hFF``, an ID free
     - allocated and queued
   * - class 1, thread ``8'hFF``, no ID free
     - waits at the head of the class 1 buffer. Class 0 keeps flowing.
   * - class 0, thread ``8'hFF``
     - dropped, ``BAD_CLASS``
   * - thread 128 to 254
     - dropped, ``BAD_THREAD``
   * - thread free or dead
     - dropped, ``DEAD_THREAD``
   * - thread idle or owned
     - queued
   * - read response, thread live, generation current
     - queued into its reserved slot
   * - read response, thread dead, generation current
     - dropped, ``DEAD_THREAD``, its reservation released and the pending count reduced
   * - fill response, generation current
     - instruction cache line written
   * - any response, stale generation
     - dropped, ``STALE_RSP``

Every drop of an event is counted in ``DROP_COUNT``, and every drop of a stale response in
``STALE_COUNT``.

Two allocations in consecutive cycles never get the same ID, because the search masks the ID just
handed out.

Dispatch
~~~~~~~~

The dispatcher takes the events at the queue head strictly in order, at most one in each cycle.
Each lane has one next-event slot beside its current activation. For the head event of thread T:

.. list-table:: Dispatch rule
   :header-rows: 1

   * - state of T
     - outcome
   * - owned by lane L
     - waits until L's slot is free, then goes to L's slot and runs in T's bank with the new
       operands, without a context swap
   * - idle
     - goes to a lane whose slot is free and whose other bank is free, preferring a lane that runs
       nothing, then the lowest-numbered. T's row (zero when fresh) and the operands are loaded
       into that bank.
   * - dead
     - dropped, ``DEAD_THREAD``

The head never waits while the slot of the lane that owns its thread is free. A thread is never
granted to two lanes. The context store has one read port, so at most one row is read in a cycle.
Its one write port takes the write-backs of drained banks, the lowest-numbered lane first, and a
thread becomes idle only after its row is written, so a row is never read in the cycle in which
it is written.
The slot that a dispatched event leaves in the queue stays reserved for that activation's memory
read. It is released at the yield if no read was made, or when the read's response enters the
queue.

A lane whose current activation yields starts the event in its slot in the next cycle. One issue
cycle is lost at each switch. Its operands reach a0 to a3 then, and results of the previous
activation for a0 to a3 that retire later are discarded. The new activation never receives a0
to a3 from the older one by forwarding. If the yield also terminates a thread whose next event is
in the slot, that event is dropped with ``DEAD_THREAD``.

Lanes
~~~~~

Each lane executes RV32E (the base integer set, registers x0 to x15) in five stages with full
forwarding. Bit 4 of a register field is ignored. FENCE, ECALL, EBREAK, the CSR instructions and
unknown encodings execute as no-operations. A thread starts at byte address ``entry * 4`` of the
64 KB code window, and program addresses wrap inside it.

Loads and stores address the scratchpad with bits 12:0 of the address, so higher bits are
ignored. A word access ignores address bits 1:0 and a halfword access bit 0. A word load from
``0xFFFF_F840`` (``THREAD_ID``) returns the current thread's ID and one from ``0xFFFF_F844``
(``TILE_ID``) the ``TILE_ID`` register. Other loads from the window return zero. The window is
``0xFFFF_F800`` to ``0xFFFF_FFFF``, and no load or store there reaches the scratchpad. Stores into
the window act as follows, whatever their width. A store of any width stages the whole source
register.

.. list-table:: Register window (byte address ``0xFFFF_F800`` + offset, for each lane)
   :header-rows: 1

   * - offset
     - name
     - action of a store
   * - 0x000 to 0x00C
     - ``SEND_OP0`` to ``SEND_OP3``
     - stage operand 0 to 3 of the next message
   * - 0x010
     - ``SEND_LO``
     - stage event word bits 31:0
   * - 0x014
     - ``SEND_HI``
     - event word bits 63:32, then send the staged message
   * - 0x020
     - ``MEM_ADDR``
     - stage a memory address
   * - 0x024
     - ``MEM_READ``
     - read the line at ``MEM_ADDR``. The response runs at entry ``data[13:0]`` of the same thread.
   * - 0x028
     - ``MEM_WRITE``
     - post a write of ``data`` to the word at ``MEM_ADDR``
   * - 0x030
     - ``YIELD``
     - end the activation
   * - 0x034
     - ``YIELD_TERM``
     - end the activation and terminate the thread
   * - others
     - 
     - no effect

Staged values stay in the lane across activations and threads. An activation may make one memory
read. A second one is dropped and sets ``SECOND_READ``. The continuation word of a read holds
the entry point, an operand count of 4, the current thread and this tile's ``TILE_ID``. Stores
with base register x0 are recognised in decode, so a yield switches fetch at once. A window store
through any other base register is found in execute and squashes the younger instructions as a
taken branch does.

Each lane holds up to two messages, one in its staging words and one outgoing, and one memory
request. A ``SEND_HI`` copies the staged words and its own into the outgoing message when that is
free. Otherwise its message stays in the staging words until it leaves, or until the outgoing
message leaves and it moves there. A lane holds at most one message of each class. Window stores
wait in the memory stage as follows:

- ``SEND_HI`` waits while the lane holds a message of the staged class, or a message in its
  staging words.
- ``SEND_OP0`` to ``SEND_OP3`` and ``SEND_LO`` wait while the staging words hold a message.
- ``MEM_ADDR``, ``MEM_READ`` and ``MEM_WRITE`` wait while the lane's memory request has not left.
- Other window stores never wait.

A store thus waits at most until a message of its own class, or the memory request, leaves. The
younger instructions wait behind a waiting store, so within one activation a packet can wait
behind an earlier packet of the other class or port.

A yield ends the activation only when none of its window stores can still wait, and its packets
may leave after it has ended. A lane whose activation waits for a window store is given no idle
thread, and an event of another thread in its slot, whenever it was given there, moves with its
registers to a lane that could take an idle thread, in the first cycle in which there is one. Only
a later event of the waiting activation's own thread waits with it.

Scratchpad
~~~~~~~~~~

The scratchpad holds 8 KB in two banks selected by address bit 4. Each bank serves one lane in a
cycle in round-robin order, and a lane that loses waits in its memory stage. The banks have no
write mask, so a store merges into a one-row buffer in front of its bank, which writes the row
back in the bank's next free cycle and serves later loads and stores to that row. Between lanes,
accesses to one bank take effect in grant order, and a lane's own accesses in program order.

Instruction cache
~~~~~~~~~~~~~~~~~

The instruction cache is direct mapped, 256 lines of 16 bytes, with tags and valid bits in flops,
so it covers 4 KB of the 64 KB code window. A miss requests a fill at ``CODE_BASE + (pc & 0xFFF0)``.
Fills take priority over lane reads of the cache. The cache is not coherent with memory writes.
It is emptied by ``rst_n`` only. One fill is outstanding at a time for the whole tile. A lane
always runs what the last fill of a line wrote, since the copies that lanes hold of a cache line
are dropped when a fill rewrites it.

Egress
~~~~~~

``msg_out`` serves the lanes' messages, up to two for each lane, in round-robin order among those
whose class holds a credit. A message that a lane has taken therefore never waits for a credit of
the other class. ``mem_req`` serves instruction fills first
and then the lanes' memory requests in round-robin order. Each message and memory request leaves
as two consecutive flits. The tile's credit counters start at 4 per class after ``rst_n``.

A lane's messages of one class leave in the order of their ``SEND_HI`` stores, and its memory
requests in program order. Other packets can leave in either order. A message can pass an earlier
message of the other class or an earlier memory request of its activation, and packets of
activations on different lanes, even of one thread, are not ordered.

Latency
~~~~~~~

The following figures hold for a tile that is idle, with the entry line in the instruction cache
and credits in hand.

.. list-table::
   :header-rows: 1

   * - path
     - cycles
   * - body flit of an event accepted at edge 0 to that event at the queue head
     - valid from edge 2
   * - head to first issue, counting both cycles
     - at most 6
   * - ``SEND_HI`` in execute in cycle ``e`` to the head flit on ``msg_out``
     - ``msg_out_valid`` from edge ``e + 3``

So an event whose first instruction is ``SEND_HI``, accepted at edge 0, shows its head flit on
``msg_out`` at edge ``head_to_issue + 4``. Head to first issue is 5 when the lane's read of the
entry line in the grant cycle is served, and 6 when a fill or the other lane's fetch takes the
instruction cache in that cycle.

Registers
---------

The registers are on AXI4-Lite in the ``cfg_clk`` domain, 32 bits wide, at word addresses.
Counters and error flags are kept in the ``clk`` domain, so no event is missed between
``cfg_clk`` edges. Unused addresses read zero and ignore writes, with response OKAY.

.. list-table:: Register map
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``ID``
     - RO
     - ``0x4556_5401``
     - tile identity
   * - 0x004
     - ``TILE_ID``
     - RW
     - 0
     - bits 8:0, this tile's mesh number. Bits 31:9 read zero.
   * - 0x008
     - ``CODE_BASE``
     - RW
     - 0
     - bits 31:16, the code window's base in memory. Bits 15:0 read zero.
   * - 0x00C
     - ``LANES``
     - RO
     - ``LANES``
     - number of lanes
   * - 0x010
     - ``BIST_CTRL``
     - WO
     - 
     - a write of bit 0 starts BIST, of bit 1 aborts it. Reads zero.
   * - 0x014
     - ``BIST_STATUS``
     - RO
     - 0
     - bits 13:0 fail per macro, bit 16 done, bit 17 running, bit 18 core held
   * - 0x020
     - ``ERR_FLAGS``
     - RW1C
     - 0
     - sticky error flags, below
   * - 0x024
     - ``DROP_COUNT``
     - RO
     - 0
     - events dropped that set ``DEAD_THREAD``, ``BAD_THREAD`` or ``BAD_CLASS``
   * - 0x028
     - ``STALE_COUNT``
     - RO
     - 0
     - stale responses dropped
   * - 0x02C
     - ``EVENT_COUNT``
     - RO
     - 0
     - events started on a lane
   * - 0x030
     - ``INSTR_COUNT``
     - RO
     - 0
     - instructions retired, all lanes. Every instruction that executes counts once, the yield
       store, no-operations and a dropped second read included.
   * - 0x034
     - ``CYCLE_COUNT``
     - RO
     - 0
     - ``clk`` cycles since reset
   * - 0x038
     - ``THREADS_LIVE``
     - RO
     - 0
     - threads that are not free

Counters are 32 bits and wrap. A flag that is set in the cycle in which it is cleared stays set.
A register write takes effect for requests made after its response.

.. list-table:: ``ERR_FLAGS``
   :header-rows: 1

   * - bit
     - name
     - set by
   * - 0
     - ``DEAD_THREAD``
     - an event or response for a free or dead thread
   * - 1
     - ``BAD_THREAD``
     - a thread field of 128 to 254
   * - 2
     - ``SECOND_READ``
     - a second memory read in one activation
   * - 3
     - ``STALE_RSP``
     - a response of an older generation
   * - 4
     - ``BAD_CLASS``
     - an allocating event in class 0
   * - 5
     - ``BAD_FRAME``
     - a body flit without a head

The AXI slave takes one write and one read at a time. Write address and data can arrive in either
order, and the response follows both. Writes honour ``axi_wstrb``. An address whose bits 1:0 are
not zero is unused. A read and a write to one register in the same cycle return the old value,
and a read whose address is taken before a write's response returns the value before or after
that write.

Memory BIST
-----------

BIST runs March C- on all 14 macros at once at ``clk`` speed: ascending write 0, ascending read 0
and write 1, ascending read 1 and write 0, descending read 0 and write 1, descending read 1 and
write 0, and a final read 0. Every macro is zero when BIST ends.

A start, from ``BIST_CTRL`` or from the TAP, holds the core as ``rst_n`` does. Every ready, valid
and credit of the message and memory ports drops in the cycle after the start, and dispatch and
fetch stop. After BIST ends or is aborted, the core and its message and memory ports stay held
until the next ``rst_n``, which also resets the port logic of the router and gateway, so no
credit is lost on either side. The results stay readable on AXI and the TAP until then. A start
while BIST runs or while the core is held is ignored. An abort stops the controller, sets done
and leaves the fail flags of the run so far. An abort while BIST is not running has no effect, and
a write of both bits starts BIST.

.. list-table:: Macro numbers in the fail flags
   :header-rows: 1

   * - bit
     - macro
   * - 0 to 7
     - context store, macro k holds x(2k+1) and x(2k)
   * - 8
     - event queue
   * - 9, 10
     - operand buffer, operands 0 and 1, then 2 and 3
   * - 11
     - instruction cache
   * - 12, 13
     - scratchpad banks 0 and 1

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Test-Logic-Reset selects
``IDCODE``, ``0x1E7E_0001``.

``tdo`` changes on the falling edge of ``tck`` and has no reset. It is defined at every rising
edge at which the controller is in Shift-IR or Shift-DR, the only states in which IEEE 1149.1
drives TDO. Elsewhere it may be unknown, in Test-Logic-Reset after power-up too, so the chip's TAP
takes it only in those two states.

.. list-table:: Instructions
   :header-rows: 1

   * - code
     - name
     - data register
   * - 0x1
     - ``IDCODE``
     - 32 bits, captured
   * - 0x8
     - ``BIST_CTRL``
     - 2 bits. Capture-DR loads zero. Update-DR with bit 0 set starts BIST, with bit 1 set
       aborts it.
   * - 0x9
     - ``BIST_STATUS``
     - 19 bits, captured, as in the AXI register
   * - 0xF and others
     - ``BYPASS``
     - 1 bit

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` alone
     - Asserted asynchronously. The ``clk`` and ``cfg_clk`` domains leave it through their own
       synchronizers, two edges of their clock after ``rst_n`` rises. Every ready, valid and
       credit output is low from the assertion. All threads become free, the queue and slots
       empty, the instruction cache invalid, the registers, counters and flags take their reset
       values, the credit counters return to 4 per class, BIST results clear and the generation
       advances by one. The TAP is untouched. Each port accepts a transfer in the first cycle
       after release.
   * - ``trst_n`` alone
     - The TAP enters Test-Logic-Reset with ``IDCODE`` selected. A running BIST is aborted. The
       core keeps running and its traffic is untouched. Test-Logic-Reset reached through ``tms``
       does not abort BIST; only ``trst_n`` does.

The generation is 4 bits and is not cleared by reset, so it has no defined value at power-up.

Scan
----

With ``scan_mode`` high, ``cfg_clk`` is ``clk``, every clock gate is open and the resets follow
``rst_n`` directly. Twelve chains run from ``scan_in[k]`` to ``scan_out[k]`` while ``scan_en`` is
high, over every ``clk`` and ``cfg_clk`` flop apart from the reset synchronizers. The TAP is not on
a chain. The chains' lengths and order are in the layout's scan report.

No register holds its value in scan mode, since every clock gate is open, so the state after
scan test is undefined until the next ``rst_n``. The generation, which reset does not clear, may
have any value then.
