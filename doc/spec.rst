Eddystone-EVT tile
==================

The tile is one compute node of a graph-analytics mesh of 512 tiles. Events arrive as messages from
the mesh router on the north edge and as memory responses from the HBM gateway on the south edge.
They are queued in arrival order, bound to one of 128 hardware threads, and run on ``LANES``
in-order RV32E lanes. The plan allowed 2 to 4 lanes, and the first synthesis set ``LANES`` = 2,
the count nearest to the planned size of about 50,000 instances (66,441 cells at two lanes and
82,923 at three, in the lane-count record under runs/). A thread runs until it stores to its yield register, which frees
its lane for the next event. The event model follows the UpDown manycore paper, sections 4.1 and
4.2, whose instruction set is not used.

The tile is one flat level, ``evt_tile``, on ASAP7 at 900 MHz. The ports, packets, registers and
the behaviour seen at them are in the tile interface specification. The signals between units are
in the unit interface note. The faults found in reviews of this plan are in the design review.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - contents
   * - ``evt_ingress``
     - msg_in (two classes) and mem_rsp buffers, packet assembly, thread allocation, credit
       return, one queue write per cycle, fill data, generation
   * - ``evt_event_queue``
     - event queue (1 x 128x64) and operand buffer (2 x 128x64) on one slot index,
       reservations, head and head+1 in flops with a bypass from ingress
   * - ``evt_thread_mgr``
     - thread states, pending counts, free-ID bitmap and search
   * - ``evt_dispatch``
     - lane grant, next-event slots, context read, operand merge, swap control
   * - ``evt_context_store``
     - 8 x 128x64, row = thread, macro k holds x(2k+1) and x(2k)
   * - ``evt_lane`` (``LANES`` copies)
     - five-stage RV32E pipeline with two register banks
   * - ``evt_fetch``
     - direct-mapped instruction cache (1 x 256x128), tags in flops, line buffers, fills
   * - ``evt_spm``
     - scratchpad (2 x 256x128), store buffers, lane crossbar
   * - ``evt_egress``
     - send staging, msg_out and mem_req arbitration, credit counters
   * - ``evt_cfg``
     - AXI4-Lite registers on ``cfg_clk``, counters and flags on ``clk``
   * - ``evt_mbist``
     - March C- for all 14 macros in parallel, core hold, fail flags
   * - ``evt_tap``
     - IEEE 1149.1 TAP with IDCODE, BYPASS and BIST registers

Every macro sits behind a wrapper with its BIST mux and compare (``evt_regfile_128x64``,
``evt_sram_256x128``). The clock gate (``evt_clock_gate`` on ICGx1), the synchronizer
(``evt_sync``), the reset synchronizer (``evt_reset_sync``) and the clock divider
(``evt_clock_div``) are wrappers too.

Event to first issue
--------------------

While fewer than two events are held, ingress writes an arriving event into the head or head+1
flops in the same cycle as the macro write. Counting the head cycle as 1:

1. The head event is valid in flops and a lane is granted. A lane with an empty slot follows the
   queue head, so it reads the entry line from the cache in this cycle.
2. The context row is read (not for a fresh thread), and the entry line reaches a line buffer.
3. The row and operands are loaded into the lane's idle bank, and the lane fetches the entry.
4. The first instruction is decoded.
5. It issues.

That is five cycles against the limit of six. When a fill or the other lane's fetch takes the
cache in cycle 1, the lane asks for no line in cycle 2, since the head has moved on and the slot
is not yet valid. It then reads the entry line in cycle 3 and takes it straight from the cache in
cycle 4, so the first instruction issues in cycle 6. The context read costs no cycle, because the
row arrives in the cycle in which a fresh thread's zeros would be loaded.

Lanes and throughput
--------------------

Each lane holds two banks of 15 x 32-bit registers. The incoming thread is loaded into the idle
bank while the current one runs. Instructions carry their bank and activation, so the old
thread's last results land in its own bank and a same-thread event that continues in the same
bank never sees the old activation's a0 to a3. With 16-instruction events each lane loses one
issue cycle per event, which gives 16/17 = 0.941 instructions per cycle per lane.

The context store has one read and one write port for all lanes, so the dispatcher grants at most
one swap-in per cycle and write-backs queue for the write port. A thread leaves the draining state
only after its write, so no row is read in the cycle in which it is written.

Scratchpad and instruction cache
--------------------------------

The scratchpad macros have no write mask, so every store is a read-modify-write. A one-row store
buffer per bank merges stores and writes back in the bank's next free cycle. Each bank grants one
lane per cycle in round-robin order.

The instruction cache serves one line per cycle. While a lane runs from a line buffer, fetch reads
the next line ahead of it, unless a yield with base x0 lies ahead in the buffered line, so an event
reads the lines it spans and, for its entry, the line after the entry line. Entry points can be any
word, so a 16-instruction event spans 4.75 lines on average (its 16 words start at any of the 4
positions of a line: 16/4 + 3/4). Three lanes at 16/17 then use 3 x 16/17 x 4.75/16 = 0.84 of the
cache's cycles before fills, and four lanes 1.12, which one read per cycle cannot serve. ``LANES``
is therefore at most 3 unless fetch is widened.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
   * - ``clk``
     - 1111 ps (900 MHz)
     - port
   * - ``cfg_clk``
     - 2222 ps
     - ``clk`` through the clock gate of ``evt_clock_div``, enabled every other cycle
   * - ``tck``
     - 20 ns
     - port, asynchronous to ``clk``

The chip top divides ``clk`` for its AXI fabric and sends its divider's output on ``cfg_phase``.
The tile registers it at the pin and follows it, so its ``cfg_clk`` rises on the same ``clk`` edge
as the chip's. ``cfg_clk`` is defined as a generated clock on the gate's output, its tree is
balanced to the ``clk`` mean, and the AXI ports are timed against it.

Clock tree
~~~~~~~~~~

The clock enters on the west edge. The tree is built by OpenROAD with SLVT buffers (root
BUFx16f, branches BUFx4 to BUFx12f), with sinks clustered within 40 um and at most 16 to a leaf,
and with the clock wires estimated as M5 (19 ohm/um, against the platform's 51 ohm/um average).
The tree builder treats the roughly 400 clock gates from synthesis as sinks of a tree of their
own and balances their subtrees against the free registers with delay buffers.

These steps follow the tree builder in the tree stage of the flow, which has the SS libraries
alone loaded, because with two corners in one session the generated clock's latency mixes them:

- A BUFx16f beside the ``clk`` port drives the tree's first buffers, so that the port's
  driving cell sees one input and a short wire.
- Each SRAM clock pin loads 25 fF, as much as a whole leaf cluster. The SRAM pins are taken off
  the clock before the tree is built. Afterwards each SRAM gets a clock buffer of its own at its
  pins, driven from the net above the register leaf nearest them.
- The balancer puts a chain of about 20 delay buffers ahead of the divider's clock gate, which
  would clock every ``cfg_clk`` register about 450 ps after the ``clk`` registers. The chain is
  removed, and the SDC is read again with the tree built, so the port budgets count from the
  mean arrival.
- The tile is routed globally with the groute stage's layers and the layer values fitted to
  extraction, and the rest of the balance is made on that route, which predicts the extracted
  clock arrivals far better than placement estimates do (runs/clock_tree_groute.rst). After
  each change the tile is routed again. An SRAM buffer later than the 95th percentile of the
  register-sink nets moves one buffer level up, behind an isolation buffer beside that level's
  driver. Early register-sink nets then get delay buffers up to that percentile. Last, the
  divider's gate takes its clock from one buffer level higher at a time while ``cfg_clk`` is
  later than the ``clk`` mean, and BUFx2 delay buffers go ahead of its clock pin while each
  brings the two means closer.
- repair_design mends slew and capacitance on placement estimates.

The cts stage repairs setup and hold with SS and FF loaded together, on a global route of the
tile, and the groute stage routes the tile again and repairs what its route adds.

The balance holds only on the route that it was made on, and detailed routing moves branches
against it. So after the ECO stage the tree can be balanced once more on the extraction of the routed
tile, by threshold voltage alone (``flow/vt_balance.tcl``, the ``vt`` stage; ``VT_BALANCE=0``
leaves it out). A tree cell (buffer or clock gate) whose
registers are early against their partners on a register path changes from SLVT to LVT, or to
RVT, whose cells of the same name have the same outline, pins and obstructions, so that no shape
moves and the extraction stays valid. Both corners are judged at once, a change is kept only if no
register pair rises above 22 ps nominal at either corner and no clock pin gets a slower edge than
the slowest one before, and changes that leave setup or hold negative are taken back. The
divider's clock gate is not changed. The balance can only delay, so it does not lower the
insertion delay, and a register whose hold margin is small (the head of a scan chain behind an
input port) limits how far its branch can be delayed.

``rst_n`` is asserted asynchronously and released through a synchronizer for each of ``clk`` and
``cfg_clk``. Functional flops use synchronous reset, because the ASAP7 scan flop has no
asynchronous reset. While a domain is in reset, every ready, valid and credit of its ports is held
low by the synchronizer output, which asserts at once. ``trst_n`` resets the TAP alone.

.. list-table::
   :header-rows: 1

   * - mode
     - clk
     - cfg_clk
     - tck
     - case analysis
   * - ``func``
     - 1111 ps
     - 2222 ps
     - 20 ns
     - ``scan_mode`` 0, ``scan_en`` 0
   * - ``shift``
     - 10 ns
     - ``clk``
     - 20 ns
     - ``scan_mode`` 1, ``rst_n`` 1, ``scan_en`` timed as an input
   * - ``bist``
     - 1111 ps
     - 2222 ps
     - 20 ns
     - ``scan_mode`` 0, ``scan_en`` 0

Test
----

All ``clk`` and ``cfg_clk`` flops are on 12 scan chains, stitched by placement and balanced.
The reset synchronizers and the TAP are not. ``scan_mode`` clocks the ``cfg_clk`` domain from
``clk``, opens every clock gate and makes the resets controllable from ``rst_n``.

The tester must hold ``rst_n`` high through scan test, in shift and capture cycles alike. In scan
mode ``rst_n`` bypasses the reset synchronizers, which are on no chain, so the resets stay
inactive and known, and the port gating that a reset drives is never switched during a scan test.
The reset paths are tested by simulation. The shift constraints hold ``rst_n`` at 1 by case
analysis, and the scan flush simulation shifts with ``rst_n`` high.

Synthesis maps every flop to a plain LVT flop, and the floorplan script swaps each one outside
the TAP and the reset synchronizers for the scan flop of the same drive. After placement the
10,964 scan flops are sorted by height into 12 bands of equal count. Each chain runs east along
the lower half of its band and back west along the upper half, so that both ends lie near the
scan pins on the west edge. Once the clock tree is built, each chain is ordered again within its
own flops: the flops of one clock gate follow one another, and within them those of one clock
leaf, with the groups taken along the same path. Neighbours then share most of their clock path,
which keeps the shift paths' hold misses at FF to the group boundaries. The chains hold 913 or
914 flops. The ASAP7 scan flop has only an inverted output, so each chain inverts its data once
per flop, and a chain never ends on a synchronizer's first stage. The chain list is written to
``reports/scan_chains.tsv`` for the scan flush simulation, and written again after the tree.

The clock domains are mixed along a chain without lockup latches. In shift mode ``cfg_clk``
runs from ``clk`` and every gate is open, so the chains see one tree, and the hold of each shift
path is mended at its scan input with delay cells of its own, which leaves the functional
loads of each flop output alone.

BIST runs with the core held. Its start, from the TAP or from AXI, drops every port's ready and
credit and stops dispatch and fetch as a reset would. The controller drives every macro through
the wrapper muxes at 900 MHz. Afterwards the core stays held until the next ``rst_n`` (R24 in the
design review), and BIST leaves every macro at zero.

Timing budget
-------------

At SS, 0.63 V and 100 C the period is 1111 ps. Flops are LVT and clock buffers SLVT, less the tree cells that the routed
balance changes to LVT or RVT (Clock tree). A scan flop costs
about 100 ps of clock-to-Q and setup with derate (97 ps from the SS Liberty before it).

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - period
     - 1111
   * - scan flop clock-to-Q and setup
     - 100
   * - setup uncertainty (specified)
     - 30
   * - 5% OCV on data
     - 45
   * - clock skew
     - 25
   * - clock OCV
     - 12
   * - left for logic
     - about 900

Placement sees ideal clocks, so the placed netlist is judged with 70 ps of setup uncertainty (30
specified plus 40 for skew and clock OCV) and accepted at a setup slack of -55 ps (5% of the
period) or better. The SRAM views are typical only and take a 10% derate, so a macro read costs
about 240 ps and its setup about 55 ps. These figures are estimates until extracted. SLVT is kept
for repair and capped at 32% of cells.

Every port is registered next to its pins. The message ports leave about 650 ps inside the tile
(1111 - 400 - 30 - derates) and the memory ports about 450 ps.

Floorplan
---------

The outline is a rectangle of 1.25:1, wide in x, at 53% utilization (standard cells and macros
over the core). It was computed from the frozen netlist and is now fixed in the floorplan script.

.. list-table::
   :header-rows: 1

   * - step
     - value
   * - standard cells of the scan netlist (after the scan flop swap)
     - 9,777.1 um2
   * - macros (11 x 280.9 + 3 x 1,404.5)
     - 7,303.3 um2
   * - core area at 53%
     - 17,080.4 / 0.53 = 32,227 um2
   * - core width, sqrt(32,227 x 1.25) = 200.71 um, up to whole sites of 0.054 um
     - 3,717 sites, 200.718 um
   * - core height, 200.718 / 1.25 = 160.57 um, up to whole rows of 0.27 um
     - 595 rows, 160.650 um
   * - core
     - 200.718 x 160.650 um = 32,245 um2, 52.97%
   * - die width, with a 2.16 um margin west, up to whole periods of the reserved M7 tracks (0.192 um)
     - 205.056 um, 1,068 periods, margin 2.178 um east
   * - die height, 205.056 / 1.25 on the 1 nm manufacturing grid
     - 164.045 um = 33,638 um2, margins 1.62 um south and 1.775 um north

The die is 1.25:1, since the chip tiles the die and not the core. Its width is a whole number of
periods of the reserved M7 tracks, so that the reserved tracks of tiles abutted in a row stay on
one grid. The rows must start a whole number of rows from the die's south edge, so the two margins
differ. Every horizontal track grid
moves with the core, and keeps its offset from the rows that the kit's own grid has. The vertical
grids keep the kit's offsets from the west edge, which the chip's M7 mesh links count from.

The cell and macro areas come from the floorplan report of the netlist synthesized at the freeze.
Scan stitching, the clock tree, repair and fill add cells later, so the placed and final
utilization is higher, and the figure that is fixed is the outline. The repairs after the freeze
added 325 um2 of cells (10,102 um2 at the floorplan of the eighth build), which fill the same core
to 54.0%.

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - size (um)
     - area (um2)
   * - fakeregfile_128x64 (context, event queue, operands)
     - 11
     - 8.36 x 33.6
     - 3,090
   * - fakeram_256x128 (instruction cache, scratchpad)
     - 3
     - 16.72 x 84.0
     - 4,213

Macro pins are on the left edge on M4, so no macro is rotated. Each stands upright as R0 or MY,
with its pins toward the logic that uses it and a channel of about 6 um in front of them. The
128x64 macros' pins are 24 nm squares on a 144 nm pitch, which the detailed router reaches only
when each pin lies on an M4 track and the macro's west edge on an M5 track. Each of these macros
therefore stands up to 8 sites east of its column's start and 24 nm above its row.

- North: a logic band under the message pins holds ingress, egress and the queue heads. Below it
  the context row of eight macros spans about 115 um from the west (8 columns of 14.4 um), and
  the event queue and operand buffers stand east of it.
- Middle: the lanes are stacked as stripes under the context row, lane 0 nearest. Each lane's
  banks are sliced by context macro, so the swap bus and the write-back mux run vertically inside
  each 14.4 um column, and only the lanes' register ports cross horizontally.
- South-east: the three 84 um macros stand in a row below the event queue, the instruction cache
  nearest the memory pins and fetch, the crossbar in front of the scratchpad banks.
- West: AXI registers, TAP, BIST controller and the scan ends.

Signals use M1 to M7, and every third M7 track is left free for the mesh links that the chip
runs over the tile. M8 and M9 carry power only. The vertical context bus uses M3, M5 and M7. The
horizontal layers are M2, M4 and M6, and the macros block M1 to M4, so only M6 crosses the
context row.

Power
-----

The grid and its IR estimate are described in the power note. Static drop is linear in current,
so 3% at 1.25 times virus power is 2.4% at virus power, the limit that sign-off judges. SRAM power
is added at the full-rate figures (1.5 mW per 128x64, 3.5 mW per 256x128).
