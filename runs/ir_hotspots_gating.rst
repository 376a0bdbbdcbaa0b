IR hot spots, register file clock gating
========================================

The record IR hot spots left the hot spots at the west end of the context row open and traced
them to the register files' own load. Most of that load is their clock pins. The Liberty view of
``fakeregfile_128x64`` charges 1.345 pJ on each edge of ``rclk`` and of ``wclk``, which is 4.84 mW
for a file at 1.111 ns and 53.3 mW for the 11 files, while the virus run reads and writes each
file in fewer than one cycle in ten. We gated each file's two clocks with its own enables and
judged the change with the function checks and the IR estimate on sign-off's map.

The change is kept as a patch in ``runs/ir_hotspots/regfile_gating.patch`` (``patch -p1`` from
the repository root). It has not been built, so every figure below comes from simulation of the
RTL and from the grid estimate with a lowered macro figure.

.. image:: ir_hotspots/gating_vdd.png

Drop on VDD at virus power with gated register files (sign-off map below), drawn as in the record
IR hot spots. No window is marked, since no drop reaches the floor of 8.4 mV.

Change
------

``evt_regfile_128x64`` gets two ``evt_clock_gate`` instances after its BIST mux. ``rclk`` is
gated by ``macro_ren`` and ``wclk`` by ``macro_wen``, so BIST accesses open the gates exactly as
functional ones do. The test enable is ``scan_mode``, as in ``evt_lane`` and ``evt_clock_div``,
which holds both gates open in scan mode and gives the macros the free-running clock they have
today. ``scan_mode`` reaches the module as a new input through ``evt_context_store`` and
``evt_event_queue`` from the tile port.

.. list-table:: Files of the patch
   :header-rows: 1

   * - file
     - change
   * - ``rtl/evt_regfile_128x64.sv``
     - input ``scan_mode``, gates ``u_read_gate`` and ``u_write_gate``, macro clocks ``read_clk``
       and ``write_clk``
   * - ``rtl/evt_context_store.sv``
     - input ``scan_mode``, passed to the eight files
   * - ``rtl/evt_event_queue.sv``
     - input ``scan_mode``, passed to ``u_evq``, ``u_opb0`` and ``u_opb1``
   * - ``rtl/evt_tile.sv``
     - ``scan_mode`` connected to ``u_event_queue`` and ``u_context_store``

Gating keeps the function only if the macro does nothing on an edge with its enable low. We read
both views of the macro for this:

- The bench model (``tb/macros/fakeregfile_128x64.sv``) writes the row only under ``if (wen_in)``
  at a rising ``wclk``, and loads ``rdata_out`` only under ``if (ren_in)`` at a rising ``rclk``.
  With the enable low the edge changes nothing, and ``rdata_out`` holds its last read in both
  designs, which the BIST compare of the read data relies on.
- The Liberty view describes no function for an idle edge. It has a ``memory()`` group, an
  unconditional ``rising_edge`` arc from ``rclk`` to ``rdata_out``, and clock pin power with no
  ``when`` condition, so it charges 1.345 pJ on every edge whatever the enables are. The power
  therefore falls only when the edges themselves are removed.

Function checks
---------------

``signoff run signoff/evt_tile.toml --only design,bench -j 3`` was run from a clone of commit
1b00f4d with the patch applied, and from a clone without it:

.. code-block:: text

   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        16 of 16 items passed, 45 s
   figures: bench_ipc=1.8824 bench_lanes=2 bench_head_to_issue=5 bench_virus_ipc_per_lane=0.9582

The clone without the patch gave the same lines apart from run times, and its twelve run logs are the same as those of
the patched clone apart from paths and run times. The virus run printed
``virus: 28778 instructions in 15016 cycles, 0.9582 per cycle and lane``.

The bench was seen to fail on two wrong gates, each run with ``--only bench`` on a further clone:

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - ``wclk`` gated by ``macro_ren``
     - 0 of 12 runs passed, the first at cycle 302 of ``events`` (``msg_out: unexpected packet``),
       and ``AXI BIST: BIST failed macros 0x07ff``
   * - ``rclk`` gated by ``ren`` ahead of the BIST mux
     - ``bist_tap`` and ``bist_axi`` failed with ``BIST failed macros 0x07ff``, the other ten passed

Access rates and clock power
----------------------------

The access rates come from the probe build of the Power grid notes (section Virus workload), with
the patched RTL, the cell models of ``make build/gls/asap7_cells.v`` and ``+verilator+seed+1
+test=virus +period_ns=1.111``. A copy of the testbench outside the repository also counted the
rising edges at each file's ``rclk`` and ``wclk``. Over the 15,000-cycle window these equal the
enable counts, 1,168 and 1,168 for each context file and 1,250 and 1,248 for the event queue and
each operand buffer.

.. code-block:: text

   virus: accesses per cycle and macro, reads and writes
   virus:   context store (8)      0.078 0.078
   virus:   event queue            0.083 0.083
   virus:   operand buffer 0       0.083 0.083
   virus:   operand buffer 1       0.083 0.083

The clock pin power of a file is 2 x 1.345 pJ for each read or write, times the accesses per
cycle, at 1.111 ns.

.. list-table:: Clock pin power at virus load
   :header-rows: 1

   * - files
     - reads and writes per cycle
     - ungated
     - gated, 15,000-cycle window
     - gated, whole run of 17,209 cycles
   * - each context file (8)
     - 0.0779 + 0.0779
     - 4.84 mW
     - 0.377 mW
     - 0.344 mW
   * - event queue, each operand buffer (3)
     - 0.0833 + 0.0832
     - 4.84 mW
     - 0.403 mW
     - 0.371 mW
   * - all 11
     -
     - 53.27 mW
     - 4.23 mW
     - 3.87 mW

The 22 gates cost little in return. From the LVT TT Liberty, an idle gate takes about 1.5 fJ a
cycle on its ``CLK`` pin (2.27 fF and its internal power), about 1.3 uW each and 0.03 mW for all
22, which the map below leaves out. Note that the saving holds only at the activity the bench
reaches. At the definition of the virus, with every macro accessed in every cycle, each file
would draw its full 4.84 mW again.

IR estimate
-----------

We repeated the sign-off map runs of the record IR hot spots on the grid database
``build/flow-out/3_pdn.odb`` of the build of commit 3eba468, copied, with sign-off's feed points.
Each run used its own copy of ``scripts/ir_estimate.py`` beside a copy of the limits file holding
its macro figures. The gated figure of a register file is sign-off's 1.5 mW plus the event queue's
0.40 mW of clock pins, taken for all 11 files because the script holds one figure per macro. The
total falls by 11 x 4.44 mW, and the rows keep their density.

.. list-table:: Runs
   :header-rows: 1

   * - run
     - register file, SRAM
     - options
   * - ungated
     - 6.34 mW, 5.92 mW
     - ``--power-mw 107.9 --lane-density 1.02 --offsets 45.75,45.21 95.15,44.61 --jobs 3``
   * - gated
     - 1.90 mW, 5.92 mW
     - ``--power-mw 59.06 --lane-density 1.02``, the same offsets, ``--jobs 2``
   * - maps and hot spots
     - the ``ir_worst_NET.voltage.csv`` of both runs, and ``6_route.odb`` of the build of commit
       9622ac1 for macros and clock cells
     - ``scripts/ir_layout_dump.tcl`` (one thread), ``scripts/ir_hotspots.py`` with its default
       scale and floor

.. code-block:: text

   power               59.1 mW: macros 38.7, lanes 10.9 over 10645 um2 (1.02 W/mm2), other rows 9.5 over 9307 um2 (1.03 W/mm2)
   VDD  worst         4.81 mV, 0.687% at x95.15_y44.61 (best 0.404% at x45.75_y45.21)
   VSS  worst         4.73 mV, 0.676% at x45.75_y45.21 (best 0.483% at x95.15_y44.61)
   IR ESTIMATE PASS

The ungated run reported 13.60 mV on VDD and 13.30 mV on VSS, and its maps list the six hot spots
of the record with the same drops, so the newer grid database gives the record's result.

.. list-table:: Sign-off map, sign-off's feed points
   :header-rows: 1

   * - register files
     - worst drop, VDD
     - worst drop, VSS
     - median drop, VDD / VSS
     - hot spots, VDD / VSS
     - macro corners in the worst 5%, VDD / VSS
   * - ungated
     - 13.55 mV (1.94%)
     - 13.30 mV (1.90%)
     - 2.99 / 2.99 mV
     - 6 / 6
     - 10 / 10
   * - gated
     - 4.81 mV (0.69%)
     - 4.73 mV (0.68%)
     - 2.00 / 1.99 mV
     - 0 / 0
     - 5 / 4

The drops are read from the voltage files at the loads and macro pins. The worst point is still
the pins of ``g_ctx[0]``, at (12.5, 125.5) um.

The hot spots clear because no window reaches the floor of 8.4 mV. The context files still stand
above their surroundings, by less than before. Run with the floor set near zero
(``--limit-pct 0.01``), the script lists 18 windows on VDD and 15 on VSS, against 22 and 20
ungated. On VDD the pins of ``g_ctx[0]`` to ``g_ctx[3]`` stand 37%, 30%, 34% and 74% above the
median around them, against 55%, 48%, 54% and 111%. What remains at each file is 1.90 mW over
its 8.36 x 33.6 um, most of it sign-off's 1.5 mW.

The routed tile of commit 9622ac1 has a fourth clock cluster, 59 cells in x 60 to 70 um,
y 150 to 160 um, with a worst drop of 7.44 mV ungated and 2.86 mV gated on VDD. The record had
three on its older tile.

Not covered
-----------

The patch is in no build. A build with it would have to check the following:

- The enable timing at the 22 gates. ``macro_ren`` and ``macro_wen`` come from core logic through
  the BIST mux and must reach the gate's latch ahead of the rising edge, in the functional and
  BIST modes.
- The macro clock pins on the register file tree. Each pin now hangs behind a gate, and the
  clock tree stage must balance the gated pins against the flops that launch the macro inputs.
- Hold at the macro inputs, since the gate delays the macro clock against those flops.
- Scan. Sign-off's scan entry says that the scan swap ties the test enable of every inferred
  gate to ``scan_mode``. These gates are instantiated with it already, like those of the lane.
  The shift mode, the scan flush simulation and the scan swap were not run on the patch.
- The formal model, which instantiates the event queue and context store without ``scan_mode``
  and rewrites only the lane's gated flops. It would need the port tied low and the macro clocks
  rewritten the same way.
- Sign-off's power and IR checks with the gated activity, gate-level simulation, equivalence and
  mutants. None was run.

The map keeps the limits of the record IR hot spots. It lowers only the clock pin power, keeps
sign-off's 1.5 mW for each file and the 1.02 W/mm2 over the rows, omits the clock power moved by
the gating and the gates' own power, and gives each macro one point of the voltage files. Bump
offsets other than sign-off's two were not run.
