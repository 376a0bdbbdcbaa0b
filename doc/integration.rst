Integration notes
=================

The tile is placed flat in a row of the mesh with a neighbour tile on its east edge. These notes
list what the chip must provide around it.

Resets
------

- The router's port logic facing ``msg_in`` and ``msg_out``, the gateway's port logic facing
  ``mem_req`` and ``mem_rsp``, and the AXI master must be reset with the tile's ``rst_n``. The tile
  restarts its credit counters at 4 per class and drops partial packets, so both sides only agree
  after a common reset.
- After BIST the core and its message and memory ports stay held until the next ``rst_n``. The
  chip must pulse ``rst_n`` (and so reset the facing port logic) before traffic resumes. The BIST
  result can be read on AXI or the TAP before that reset.
- The tile's read generation is 4 bits. Sixteen resets must take longer than the longest time a
  memory response can stay outstanding in the gateway, or a response from 16 resets ago would be
  accepted.
- ``trst_n`` resets the TAP only and aborts a running BIST. It should be asserted at power-up.

Ports
-----

- ``msg_in`` and ``msg_out`` carry two classes (``_class``) with separate buffers and credits
  (``_credit[1:0]``), and the router must keep them apart along the whole path, so that replies to
  waiting threads are never blocked behind allocating events.
- Each buffer holds 4 flits per class. A sender starts with 4 credits per class after reset.
- ``cfg_phase`` is the chip's ``cfg_clk`` divider output, high in each ``clk`` cycle that begins
  with a rising edge of the chip's ``cfg_clk``. The AXI master must run on that divided clock.
- Pins lie on the north edge (message ports), the south edge (memory ports) and the west edge
  (clocks, AXI, TAP, scan), each in the bit order of its bus. The abstract records the order.

Physical
--------

- Every third M7 track over the tile is free for the chip's mesh links. M8 and M9 carry the
  tile's power mesh.
- Bumps lie on a 50 um pitch, VDD and VSS in a checkerboard, landing on M9. The tile's share of
  the static drop budget is the 2.4% at virus power that it is signed off to. A chip level that
  adds its own drop must take it from the same 3% budget, because drops of the levels add.

Views
-----

``make views`` writes the hand-off views from the final database into ``build/flow-out/views``.
None has been built from a routed tile yet.

- The LEF abstract closes every layer that the tile uses over the whole die, and leaves the
  reserved M7 tracks open. Its pins keep the order of the floorplan, which
  ``evt_tile.pins.txt`` lists with each pin's edge.
- The SS and FF timing models are written one corner a session, from an SDC without the
  input driving cell, so the top's own drivers are not counted twice. They carry no derate, so
  the top applies its own.
- The SPEF, netlist and SDC come from the same database. The SDC's port delays are referenced
  to the registers' mean clock arrival at SS.

Test
----

- Twelve scan chains run from ``scan_in[k]`` to ``scan_out[k]`` with ``scan_mode`` high and
  ``scan_en`` as the shift enable, at up to 100 MHz.
- Memory BIST is started from ``BIST_CTRL`` on AXI or the TAP instruction ``BIST_CTRL`` (0x8).
