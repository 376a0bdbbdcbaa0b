Power grid
==========

The tile has one supply pair, VDD at 0.7 V and VSS, on a single grid from the M1 rails to an M9
mesh. The chip's bumps land on M9 on a 50 um pitch, VDD and VSS alternating in a checkerboard, so
each net has one bump per 5,000 um2. The grid is built by ``flow/pdn.tcl`` after the floorplan and
is judged by sign-off at virus power against a static drop of 2.4% (16.8 mV) on each rail.

Grid
----

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch of one net (um)
     - gap to the other net (um)
     - use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - 0.252
     - followpin rails, stacked, V1 along their length
   * - M5
     - vertical
     - 0.12
     - 2.7
     - 0.072
     - straps over the core and the SRAMs, V2 to V4 stacks down to every rail
   * - M6
     - horizontal
     - 0.544
     - 3.6
     - 1.256
     - straps, each centred under an M8 strap of its own net
   * - M7
     - vertical
     - 0.032
     - stubs only
     -
     - via landings between M6 and M8
   * - M8
     - horizontal
     - 0.48
     - 1.2
     - 0.12
     - mesh
   * - M9
     - vertical
     - 0.48
     - 1.2
     - 0.12
     - mesh and block pins, bump landing

.. list-table:: Connections
   :header-rows: 1

   * - layers
     - vias
   * - M1 to M2
     - V1 arrays along the rails
   * - M2 to M5
     - V2, V3 and V4 stack at every rail crossing (3, 2 and 2 cuts)
   * - M4 to M5
     - 2 cuts on each SRAM supply bar that an M5 strap crosses (macro grid)
   * - M5 to M6
     - V5 array of 16 cuts at each crossing
   * - M6 to M8
     - M7 stubs with 6 V6 and 6 V7 cuts at 78 nm pitch
   * - M8 to M9
     - V8 array of 4 x 4 cuts at 114 nm pitch at each crossing

Both SRAM types have VDD and VSS as M4 bars across their full width (0.768 um pitch), so the core
M5 straps that run over them only need V4. The macro grid adds nothing else, and the core straps on
M5 and above pass over the macros.

M7 carries no strap. Every third M7 track, counted from the first one at x = 0.016 um, is kept free
for the chip's mesh links, and the other tracks carry signals. Each M6 strap is joined to the M8
strap above it by a stub one track wide on one free track in every 30 (1.92 um), placed by the
script after ``pdngen``. The stubs use 1 track in 30 at each M6 strap and never a reserved track.
The V6 and V7 cuts stand 78 nm apart because pdngen's own 34 nm breaks the deck's 45 nm
(V6.S.1-2-3).

Over each register file (``fakeregfile_128x64``), which loads its area about five times as densely
as the lane band at virus power, the script adds a second M5 strap of each net midway between the
core straps (63 in all), with V4 on every supply bar and V5 on every M6 strap of its net, and
places the M7 stubs on one free track in 6 (0.384 um) instead of 30, still off the reserved
tracks (12,796 stubs in all, against 9,167). On sign-off's maps this lowered the worst drop from
1.91% to 1.73% and cleared one hot spot on each rail (runs/ir_hotspots_build.rst).

Sizing
------

A rail carries up to 80 mW / 0.7 V = 114 mA. At the worst bump offset only 4 bumps of a net fall
on the tile, about 29 mA each, and a corner can lie about 100 um from the nearest bump of its net
(a row and a column of that net's bumps both just outside the die). The drop is then set by the
lateral resistance of the grid, not by the vias or the rails.

- M8 and M9 are 0.4 ohm/sq (sign-off's resistance). The DRM's spacing rules M8.S.6 to M8.S.8 step
  from 0.12 um to 0.5 um and 1 um with the size of the facing edges. Read as widths, as the
  technology LEF reads the two upper steps, straps just under 0.5 um may stand 0.12 um apart and
  cover 80% of the layer, against 62% for 1.6 um straps at 1 um. Each net then has 1.0 ohm/sq in
  the strap direction on each layer, against 1.3 with 1.6 um straps. Read literally as edge
  lengths, every long strap would need 1 um. The LEF alone allows 0.04 um at this width, and
  sign-off's deck leaves these rules to stock blocks, so neither would catch a tighter spacing.
- M6 adds 0.38 ohm/sq x 3.6 / 0.544 = 2.5 ohm/sq of one net in x, and M5 adds
  0.46 x 2.7 / 0.12 = 10.4 ohm/sq in y. With 0.288 um M6 straps the worst drop rises from 2.24% to
  2.41%, so M6 stays at the widest strap in its width table, at the routing cost below.
- M5 stays at the platform's 0.12 um. At 0.216 um pdngen puts a V4 pad of 0.216 x 0.096 um on
  each SRAM supply bar, which breaks M4.W.3 (an M4 width of 4 x 24 nm).
- M8 straps wider than 1.8 um would need two cuts in one via from below (MINIMUMCUT), which the
  single-cut stubs do not give.
- A stacked M1 and M2 rail is 28 ohm/um. At 4.5 W/mm2 it loads 1.7 uA/um, so a 2.7 um span between
  M5 straps drops under 0.1 mV.
- A stub of 6 V6 and 6 V7 cuts is 2.7 ohm. About 3,600 stubs per net carry 32 uA each on average
  (0.1 mV).
- With every M9 strap fed at once, which removes the lateral part, the estimate below gives 0.17%.

Routing cost
------------

.. list-table::
   :header-rows: 1

   * - layer
     - tracks taken
   * - M5
     - 20% (0.12 um strap and 0.072 um spacing on each side, twice in 2.7 um)
   * - M6
     - 38% (0.544 um strap and 0.072 um spacing on each side, twice in 3.6 um)
   * - M7
     - one free track in 30 has a 0.44 um stub at every M6 strap, about every 1.8 um
   * - M8, M9
     - all (power only)

M6 is the only horizontal layer over the context row, where these straps leave 325 of its 525
tracks. With 0.288 um M6 straps 399 would be left, but the worst drop would be 2.41%.

IR estimate
-----------

This is an estimate before placement, from the grid alone. It is run by ``scripts/ir_estimate.py``
on the floorplan database (``flow/pdn.tcl`` is applied if the database has no grid yet) and uses
OpenROAD's ``analyze_power_grid`` on the grid exactly as pdngen and the stubs built it. Well-tap cells are placed every 2.16 um along every row as loads, so that the
current enters the M1 rails as placed cells would, and each is given its share of the power map by
``set_pdnsim_inst_power``. Resistances are the platform's extraction values, with M8 and M9 at
0.01 (0.4 ohm/sq), the value that sign-off takes.

.. list-table:: Power map (80 mW, the top of the expected 60 to 80 mW)
   :header-rows: 1

   * - region
     - power
     - density
   * - each fakeregfile_128x64, over its footprint
     - 1.5 mW
     - 5.3 W/mm2
   * - each fakeram_256x128, over its footprint
     - 3.5 mW
     - 2.5 W/mm2
   * - lane band: rows from the west edge to 6 um short of the south-east macros, from 10 um
       above the south edge up to the regfile row
     - 30.3 mW
     - 4.5 W/mm2
   * - all other rows
     - 22.7 mW
     - 3.9 W/mm2

Bump (i, j) is placed at (die x + dx + 50 i, die y + dy + 50 j) and is VDD when i + j is even.
Each bump feeds its own net at the centres of the M8 and M9 crossings of that net under a 16 um
square pad, clipped to the die. The pad size is an assumption until the bump is specified. A bump
whose pad reaches no crossing of its net feeds nothing, because a bump outside the tile feeds the
neighbour. A row of tiles sees every x offset over the 100 um period, and rows of tiles see any y
offset, so the estimate runs dx over 100 um in 5 um steps and dy over 50 um in 10 um steps (a shift
of 50 um in y equals one of 50 um in x). It also runs the offsets just past each point where a row
or a column of bumps stops reaching the tile, since the drop steps up there.

.. list-table:: Result (estimate on the stand-in floorplan)
   :header-rows: 1

   * - rail
     - worst drop
     - at offset (dx, dy)
     - best drop
   * - VDD
     - 2.16% (15.1 mV)
     - (95, 45.15)
     - 0.72%
   * - VSS
     - 2.24% (15.7 mV)
     - (45.75, 45.75)
     - 0.74%

The worst case of each rail is the one described under Sizing, with the hot lane band in the
south-west corner and a row and a column of that rail's bumps just outside the die. With the row's
bumps on the south edge (dy = 0), no x offset drops more than 1.29%.

The script also writes the feed points of the worst offset in the form of sign-off's
``power.sources`` (about 630 points per net), lists the drop at every offset, and draws the drop
over the loads at the worst offset of each rail. It fails if any offset exceeds the limit or if a
stub lies on a reserved M7 track. Sign-off must be given these sources, because without them it
feeds each net over all of its M9 pins and shows almost no drop.

Not covered
-----------

- No placed cells. Sign-off's drop at virus power on the routed tile replaces this estimate.
- The power map is estimated. The drop scales with power, so 60 mW gives three quarters of the
  figures above.
- The table above is from a stand-in with the planned core (177.12 x 142.02 um) and macro
  positions, because the flow's floorplan database did not exist yet. On the flow's floorplan at
  two lanes (die 202.66 x 163.08 um), with offsets in 10 um steps and the edge offsets, the worst
  drops were 1.91% on VDD and 1.96% on VSS (the IR estimate record under runs/). On the die
  trimmed to 205.038 x 164.030 um they were 1.90% on VDD at (95.15, 44.61) and 1.94% on VSS at
  (45.75, 45.21), and sign-off's sources are those of these two offsets.
- The pad size is assumed. Pads larger than 16 um reach tiles from further out and lower the worst
  case.
- Abutted tiles whose meshes joined at their edges would feed each other's corners. The estimate,
  like sign-off, treats the tile alone.
- Current density is not checked (the technology LEF gives no limits).

Virus workload
--------------

Sign-off takes the tile's power, and so the current behind the drop, from the activity of the
testbench's virus run (``+test=virus``). The virus is defined as every lane issuing in every
cycle, every macro accessed in every cycle and all four 128-bit ports streaming random data. The
run holds the tile at the highest load it sustains for a window of 15,000 cycles. The other 2,133
cycles of the run allocate 32 threads, write their scratchpad areas, warm the instruction cache
and drain the tile.

We build the load as follows:

- Every event runs 23 instructions of straight-line code, so a lane loses only the switch cycle
  and issues in 23 of every 24 cycles. No loaded value is used within two instructions of its
  load.
- A message event from the router makes three messages, two memory writes and one memory read.
  The read response runs as an event of its own and makes two messages and three writes. After a
  message event the router allocates a thread with a chance of one in eight (89 allocations beside
  591 message events in the run below). Such a thread runs one event of the same size and
  terminates.
- A scratchpad access in an even instruction slot goes to bank 0 and one in an odd slot to bank 1.
  An event takes an even number of cycles, so two lanes that meet in a bank once are a cycle apart
  from then on and do not meet again.
- Every store goes to row 0, which stays in both row buffers. No store waits for a write-back, and
  the buffer is written back in the cycles without a load. Loads read other rows and always reach
  the macro.
- Window stores that make a packet stand at least four instructions apart, so the lane's last
  packet of that kind has left before the next one is stored and no store waits.
- The gateway answers reads after 30 to 60 cycles, when the reading activation has ended, so no
  response waits at the queue head for the lane that owns its thread. Operands, line data, write
  data, addresses and the thread fields of replies are random.

The reference model still checks every message and memory request and the counters at the end of
the run. The stores to row 0 are not checked, since the lanes race on that row. Each thread
stores the first word of each bank of its area a second time, after the buffer has moved on, so
that the other words of the row are filled from the macro, and the loads of the area check that
fill.

.. list-table:: Virus activity over the 15,000-cycle window
   :header-rows: 1

   * - item
     - figure
     - at the definition
   * - instructions per cycle and lane
     - 0.9583 (0.8905 over the whole run)
     - 1
   * - context store, reads and writes per cycle, each of 8 macros
     - 0.078 and 0.078
     - 1 and 1
   * - event queue, reads and writes per cycle
     - 0.083 and 0.083
     - 1 and 1
   * - operand buffers, reads and writes per cycle, each of 2 macros
     - 0.083 and 0.083
     - 1 and 1
   * - instruction cache, reads per cycle
     - 0.565
     - 1
   * - scratchpad bank 0, reads and write-backs per cycle
     - 0.328 and 0.172
     - 1 together
   * - scratchpad bank 1, reads and write-backs per cycle
     - 0.328 and 0.161
     - 1 together
   * - ``msg_in_valid`` duty
     - 0.089
     - 1
   * - ``msg_out_valid`` duty
     - 0.423
     - 1
   * - ``mem_req_valid`` duty
     - 0.411
     - 1
   * - ``mem_rsp_valid`` duty
     - 0.078
     - 1

The lanes come within the switch cycle of the definition, and the goal of 0.94 is met. The
virus run before this change issued 0.771 instructions per cycle and lane over its whole run
(27,912 instructions in 18,091 cycles at commit 09ac72e). The rest of the table falls short of
the definition for these reasons:

- A lane's memory stage makes one access in a cycle, to the scratchpad or to the register window.
  Of the 24 cycles of an event, 8 go to window stores (five packets and three staging stores), 2
  to ALU instructions, one of them where the yield needs a free memory stage, and 2 to the yield
  and the switch. Each bank therefore sees a request in about every other cycle. A load reaches
  the macro once and a store once, when its row buffer is written back. More scratchpad accesses
  would take window stores away from the output ports.
- A cache line holds four instructions, which the lane keeps in a line buffer. Straight-line code
  then reads one line per four instructions and lane, 0.5 per cycle for two lanes, and the reads
  ahead for the entry lines of waiting events add the rest. More reads would need taken jumps,
  which cost two issue cycles each.
- The event queue and the operand buffers are written once when an event arrives and read once
  when it moves into the head flops. A thread's context row is read when the thread is swapped in
  and written when it is written back, and an allocated thread starts without a read while a
  terminated one is not written back. At 24 cycles per event and two lanes that is 1/12 per
  cycle. Shorter events would raise these rates and lower the issue rate (16/17 = 0.941 with
  16 instructions).
- An event arrives as two flits, and the lanes take one event in 12 cycles, so ``msg_in`` and
  ``mem_rsp`` together carry 2/12 = 0.167 flits per cycle. The read responses are half of the
  events.
- The lane's window is ready again three cycles after a packet, or four behind the other lane's
  packet, so an event makes five packets. Two lanes then offer 20 flits in 24 cycles to
  ``msg_out`` and ``mem_req`` together.

The figures come from two runs, with seed 1, of the testbench of commit 8641b75.
The instructions per cycle and the port duties are printed by the virus run of
``signoff run signoff/evt_tile.toml --only bench -j 4``, which reported
``bench_virus_ipc_per_lane`` = 0.9583. The sign-off bench may not reach inside the tile, so the
macro accesses are counted on the macro pins by a probe that the testbench builds only with
``EVT_MACRO_PROBE`` defined. The probe run used the kit's cell models that
``make build/gls/asap7_cells.v`` writes:

.. code-block:: sh

   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     -DEVT_MACRO_PROBE --Mdir OUT --top-module evt_tile_tb -j 4 \
     rtl/evt_pkg.sv rtl/evt_[!p]*.sv tb/macros/*.sv build/gls/asap7_cells.v \
     tb/evt_faults_pkg.sv tb/evt_model.sv tb/evt_tile_tb.sv
   OUT/Vevt_tile_tb +verilator+seed+1 +test=virus +period_ns=1.111

It gave the same instruction count, port duties and run length as the sign-off run. Sign-off's
power check averages the whole run of 17,149 cycles, setup and drain included.

Power and drop at this load
---------------------------

``signoff run signoff/evt_tile.toml --only power,ir`` with this testbench, on the routed tile of
the first ``make signoff`` build of commit dab8704 (database written before extraction), gave:

.. list-table::
   :header-rows: 1

   * - figure
     - virus before (that build's own run)
     - virus of 8641b75
   * - power at TT
     - 107.33 mW
     - 107.88 mW (macros 89.53, clock 6.79, leakage 2.19 mW)
   * - static drop, VDD
     - 1.92%
     - 1.91% (13.4 mV)
   * - static drop, VSS
     - 1.88%
     - 1.88% (13.2 mV)

The macros give 89.5 of the 107.9 mW, and the total rose by 0.5 mW. Both drops stay under the
2.4% limit, the worst at the first context macro, so the grid needed no change. The power of the
current build is judged again by its own sign-off run.

Hot spots
---------

A hot spot is a place whose drop stands well above its surroundings for a local reason, such as a
dense load or a thin grid, so that straps, via stacks or a spread of cells can act on it. The slow
bowl that the bump pattern sets over tens of microns (see Sizing) is not a hot spot.

``scripts/ir_hotspots.py`` finds them on the drop map of one rail. It reads sign-off's
``NET.voltage.csv`` or the ``ir_worst_NET.voltage.csv`` of the IR estimate, together with the die,
macros, clock cells and M5 to M7 straps that ``scripts/ir_layout_dump.tcl`` writes from a
database::

    ODB=build/flow-out/6_route.odb LAYOUT=layout.txt openroad -no_init -exit scripts/ir_layout_dump.tcl
    python3 scripts/ir_hotspots.py VDD.voltage.csv layout.txt --rail 0.7 --png vdd.png --table vdd.csv

A clock cell is any cell that drives a net of type CLOCK, so tree buffers, the macros' leaf buffers
and clock gates all count. The script stops with exit code 1 on a missing file or on a row or line
it cannot read, as it did on ``tests/cases/ir_voltage_unparsed.csv`` (a letter in the second
voltage). With ``--require-none NET`` it also exits 1 on any hot spot. ``make check-ir-hotspots``
runs it that way on both rails of sign-off's own maps (``build/signoff/evt_tile/ir``) once the
sign-off command has written them, so ``make signoff`` judges the hot spots of every build. On the
fifth build's maps it failed with 7 hot spots on each rail (runs/signoff_run5.rst), and on a copy
of the VDD map with every voltage set to 0.695 V it passed. The dump stops with an error on a database without supply straps, as it did on the
floorplan database.

.. list-table:: Definition
   :header-rows: 1

   * - item
     - rule
   * - window
     - 10 x 10 um, on a 5 um step over the die
   * - hot spot
     - a window whose worst drop is at least 20% above the median drop of the 50 x 50 um square
       centred on it, is not exceeded by any point within 5 um of the window, and is at least half
       the limit (8.4 mV). Overlapping hot windows count as one hot spot.
   * - clock cluster
     - a window holding at least three times the mean number of clock cells per window outside the
       macros (59 cells on the routed tile)
   * - macro corner
     - the worst drop within 5 um of a macro corner, marked when it lies in the worst 5% of the map
   * - cause
     - the pins of a macro, a macro corner within 5 um, an M5 or M6 strap end within 2 um or a clock
       cluster, and otherwise the bowl

The second test keeps out a window on the flank of a larger bowl, and the floor keeps out a spot
beside a bump, whose drop is small anyway. A fixed count of 8 clock cells in 10 um does not work on
this tree. Its 5,144 clock cells average 20 in every 100 um2 outside the macros, and 612 of the
1,240 windows hold 8 or more.

The maps go from white (no drop) to dark red (the limit unless ``--full-scale-mv`` is given), with a
bar below marked at each quarter. Each macro is filled with the drop at its pins and outlined in
black. Clock cells are blue dots, clock clusters blue boxes, and hot spots green boxes with their
worst point as a green square.
