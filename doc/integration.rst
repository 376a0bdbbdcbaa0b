Integration notes
=================

The tile is placed flat in a row of the mesh, with the mesh router on its north edge, the HBM
gateway on its south edge and the chip's clock, reset, AXI fabric, TAP and scan on its west
edge. Every port is registered next to its pins. These notes list what the chip must provide
around the tile and what it must time at the tile's edge.

Pins
----

Pins are spread evenly along three edges, each bus in ascending bit order, and none lies on the
east edge. The views' pin table (``evt_tile.pins.txt``) gives each pin's edge, its number along
the edge and its centre.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - order
   * - north
     - M5
     - 268
     - west to east: ``msg_in_valid``, ``msg_in_ready``, ``msg_in_head``, ``msg_in_class``,
       ``msg_in_data[0:127]``, ``msg_in_credit[0:1]``, then ``msg_out_valid``,
       ``msg_out_ready``, ``msg_out_head``, ``msg_out_class``, ``msg_out_data[0:127]``,
       ``msg_out_credit[0:1]``
   * - south
     - M5
     - 264
     - west to east, all west of the instruction cache: ``mem_req_valid``, ``mem_req_ready``,
       ``mem_req_head``, ``mem_req_data[0:127]``, ``mem_req_credit``, then ``mem_rsp_valid``,
       ``mem_rsp_ready``, ``mem_rsp_head``, ``mem_rsp_data[0:127]``, ``mem_rsp_credit``
   * - west
     - M4
     - 140
     - south to north: ``scan_in[0:11]``, ``scan_out[0:11]``, ``scan_en``, ``scan_mode``,
       ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``clk``, ``rst_n``, ``cfg_phase``, then
       the AXI write address, write data, write response, read address and read data channels,
       each as valid, ready, payload

In the pin table of the views written from the tree-stage database of the build of commit a945316 (hand-off
views record under runs/), the north pins run from x = 6.156 to 198.876 um at a pitch of about
0.72 um, the south pins from x = 6.156 to 112.620 um at about 0.40 um, and the west pins from
y = 5.616 to 158.256 um at about 1.10 um. The floorplan script places the pins from the fixed
outline, so a later build places them alike. ``VDD`` and ``VSS`` are the tile's only other pins.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
   * - ``clk``
     - 1111 ps (900 MHz), 10 ns in scan shift
     - chip clock tree, to the ``clk`` pin
   * - ``cfg_clk``
     - 2222 ps
     - inside the tile, ``clk`` gated on every other cycle
   * - ``tck``
     - 20 ns
     - chip TAP controller, asynchronous to ``clk``

The chip divides ``clk`` by two for its AXI fabric and sends its divider's output on
``cfg_phase``, high in each ``clk`` cycle that begins with a rising edge of the chip's
``cfg_clk``. The tile registers ``cfg_phase`` at the pin and gates its own ``cfg_clk`` from it,
so both rise on the same ``clk`` edge. The AXI master must run on that divided clock, and
``cfg_phase`` must be timed like any other ``clk`` input. The phase of ``cfg_phase`` may change
only while ``rst_n`` is low, at least two ``clk`` cycles before ``rst_n`` rises.

Resets
------

- ``rst_n`` is asserted asynchronously and released through a synchronizer in each of the
  ``clk`` and ``cfg_clk`` domains. Every ready, valid and credit output is low from the assertion.
- The router's port logic facing ``msg_in`` and ``msg_out``, the gateway's port logic facing
  ``mem_req`` and ``mem_rsp``, and the AXI master must be reset with the tile's ``rst_n``. The tile
  restarts its credit counters and drops partial packets, so both sides only agree after a common
  reset.
- After BIST ends or is aborted, the core and its message and memory ports stay held until the
  next ``rst_n``. The chip must pulse ``rst_n``, and with it the facing port logic, before traffic
  resumes. The BIST result can be read on AXI or the TAP before that reset.
- The read generation is 4 bits and is not cleared by reset. Sixteen resets must take longer than
  the longest time a memory response can stay outstanding in the gateway, or a response from 16
  resets ago would be accepted as current.
- ``trst_n`` resets the TAP alone and aborts a running BIST. It should be asserted at power-up.
- In scan test the tester holds ``rst_n`` high through shift and capture cycles.

Credits
-------

Each receiving buffer holds 4 flits per class, and each sender starts with 4 credits per class
after ``rst_n``. A credit is returned as a one-cycle pulse on the bit of its class.

.. list-table::
   :header-rows: 1

   * - port
     - classes
     - credits after reset
     - buffer the chip must provide
   * - ``msg_in``
     - 2 (``_class``)
     - router holds 4 per class
     - none, the tile buffers 4 per class
   * - ``msg_out``
     - 2
     - tile holds 4 per class
     - router input, 4 flits per class
   * - ``mem_req``
     - 1
     - tile holds 4
     - gateway input, 4 flits
   * - ``mem_rsp``
     - 1
     - gateway holds 4
     - none, the tile buffers 4

The router must keep the two message classes apart along the whole path, so that replies to
waiting threads are never blocked behind allocating events.

Timing at the tile's edge
-------------------------

The tile's port budgets count from the mean clock arrival at its registers, at every corner. An
input delay of 400 ps means that the data reaches the pin 400 ps after the clock edge reaches the
tile's registers on average, and a minimum of 0 ps means that it may change at that edge and no
earlier. The tile was signed off with every input driven by a BUFx4_ASAP7_75t_R and its outputs
loaded as below.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, max / min (ps)
     - output delay, max / min (ps)
     - output load (fF)
   * - message ports
     - ``clk``
     - 400 / 0
     - 400 / 0
     - 5
   * - memory ports
     - ``clk``
     - 600 / 0
     - 600 / 0
     - 10
   * - ``cfg_phase``
     - ``clk``
     - 600 / 0
     -
     -
   * - AXI
     - ``cfg_clk``
     - 1000 / 0
     - 1000 / 0
     - 10
   * - ``scan_in``, ``scan_en``, ``scan_out``
     - ``clk``
     - 445 / 0 (4000 / 0 in shift)
     - 445 / 0 (4000 / 0 in shift)
     - 10
   * - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 9000 / 0
     - 9000 / 0
     - 10

``rst_n`` and ``trst_n`` are asynchronous. The tile bounds its own path from each of them to
1111 ps, and the top needs no clock relation for either. The scan budget is 40% of the ``clk``
period.

The top must therefore:

- clock the router's and gateway's port registers at the tile's mean register arrival, or count
  the difference against its own side of each budget. On the routed tile of release 1.0 (the
  third ``make signoff`` run) the extracted ``clk`` registers arrive from 342.9 to 403.1 ps at SS,
  mean 373.1 ps (own clock tree check), and sign-off puts the tile's own port registers of ``clk``
  within 30.4 ps of its mean ``clk`` arrival of 364.7 ps, against the 55.6 ps that it allows;
- meet the budgets above on its own wires and logic, with its own derate;
- time the AXI ports as paths of the divided clock. With the Liberty models these ports relate to
  ``clk``, so the top needs a multicycle of 2 for setup and 1 for hold on them;
- time hold at the tile's outputs flat, with the netlist and SPEF, or from the early figures of
  the boundary comparison, because the models carry the late clock-to-output only.

Physical
--------

- The die is 205.056 x 164.045 um. Tiles of a row abut east to west at a pitch of 205.056 um,
  which is 1,068 periods of the reserved M7 tracks (0.192 um), 3,204 M7 tracks and 4,272 M5
  tracks. Every tile's reserved tracks and north-edge M5 pins therefore lie on the chip's own M7
  and M5 grids when the row starts on them.
- Every third M7 track over the tile, counted from the first at x = 0.016 um on the 0.064 um
  pitch, is left free for the chip's mesh links: 1,068 tracks, 0.192 um apart. The chip may route
  a minimum-width M7 wire along any of them at minimum spacing, because the tile keeps 0.048 um
  clear on each side of the track centre over the whole die height. The other M7 tracks carry the
  tile's signals and its M6 to M8 power landings. The M7 reservation check found no shape on the
  1,068 tracks in the third ``make signoff`` run (release 1.0).
- M8 and M9 carry the tile's power mesh only, straps of 0.48 um with VDD and VSS alternating every
  0.6 um, M8 horizontal and M9 vertical. The M9 straps are the tile's ``VDD`` and ``VSS`` pins.
- Bumps lie on a 50 um pitch, VDD and VSS in a checkerboard, and land on the M9 straps under each
  pad, so each net has one bump per 5,000 um2. The drop figures assume a 16 um pad, which stays an
  assumption until the bump is specified.
- Sign-off's power check gave 108.12 mW at TT for the virus workload on the routed tile of
  release 1.0 (macros 89.52 mW, clock 7.94 mW, leakage 2.23 mW), and its static drop was 1.91%
  (13.4 mV) on VDD and 1.88% (13.2 mV) on VSS, both at the first context macro (runs/signoff_run3.rst). The tile is signed off to 2.4% at virus power, its share of the
  chip's 3% at 1.25 times virus power. A chip level that adds its own drop must take it from the
  same 3%, because the drops of the levels add.

Views
-----

``make views`` writes the hand-off views from the final database into ``build/flow-out/views``.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - ``evt_tile.lef``
     - abstract: pins as placed, every used layer obstructed over the whole die except the
       reserved M7 tracks, ``VDD`` and ``VSS`` as pins on M9
   * - ``evt_tile.pins.txt``
     - pin, direction, edge, number along the edge, layer and centre
   * - ``evt_tile.v``, ``evt_tile.spef``
     - netlist and extracted parasitics of the same database
   * - ``evt_tile.func.sdc``, ``evt_tile.shift.sdc``, ``evt_tile.bist.sdc``
     - constraints of each mode, resolved to plain commands, sourcing no other file
   * - ``evt_tile_ss.lib``, ``evt_tile_ff.lib``
     - timing models, one corner each
   * - ``evt_tile.gds``
     - layout, with the SRAM cells empty

Note the following when the views are used:

- The SDC states each budget with ``-reference_pin`` on the register nearest the mean arrival at
  SS and FF, so it applies with the netlist and SPEF. It keeps the tile's own drivers, loads and
  5% derates.
- The models are written from the func SDC without its driving cells, so the top's own drivers
  are not counted twice. They carry no derate, so the top applies its own to the tile's instance.
- The models relate the AXI ports to ``clk``, because a model can only refer to a clock that
  enters at a port. ``clk`` reaches the ``cfg_clk`` registers through the divider's gate with the
  latency that ``cfg_clk`` has, so the figures are those of ``cfg_clk``.
- ``make check-abstract`` compares the abstract and the pin table with the database, and
  ``make check-boundary`` compares the models with flat timing of the same database and SPEF.
  The comparison table is in the hand-off views record.

Test
----

- Twelve scan chains run from ``scan_in[k]`` to ``scan_out[k]`` with ``scan_mode`` high and
  ``scan_en`` as the shift enable, at up to 100 MHz.
- Memory BIST is started from ``BIST_CTRL`` on AXI or with the TAP instruction ``BIST_CTRL``
  (0x8).
