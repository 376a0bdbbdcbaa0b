Hand-off views and their checks
===============================

No routed tile existed for this work, so the views were written from a copy of the tree-stage
database (``5_cts.odb``, written at 14:54 UTC on 21 December 2026) of the build that ran in
``build/flow-out`` from commit a945316. The copy and
every view lived in a folder of their own. ``flow/views_spef.tcl`` extracts a routed database
only, so the SPEF and netlist came from ``estimate_parasitics -placement`` with the platform's wire
values instead. Every figure below is therefore an estimate on an unrouted tile, and the run must
be repeated on the final database. Each session ran on one thread, at most three at a time.

The commands were those of the Makefile, with ``OUT`` and ``ODB`` pointing at the copy::

    make -j3 -k OUT=... ODB=.../5_cts.odb NUM_THREADS=1 check-abstract check-abstract-fails \
      .../evt_tile.shift.sdc .../evt_tile.bist.sdc check-boundary check-boundary-fails

It took 8 min 43 s after the abstract and the estimated SPEF had been written.

Abstract
--------

``scripts/check_abstract.tcl`` reads the abstract and the pin table line by line and stops on any
line it does not know. It then compares every port's shapes (name, direction, layer and box) with
the database, checks that the 1,068 reserved M7 tracks are clear of every abstract shape over the
die height, and that every shape of every net on M1 to M9 lies under an obstruction of its layer
or a pin of its own net::

    abstract: evt_tile, 205.038 by 164.03 um, 674 pins, 1082 obstruction rectangles
    pins: 672 signal pins and 333 supply rectangles compared with the database, 672 pin table rows
    M7: 1068 reserved tracks from x 0.016 every 0.192 um, clearance 0.048 um either side, 0 blocked
    database shapes checked by layer: M7 119171, M8 99725, M6 61677, M4 62960, M5 41725, M9 44789, M2 29799, M1 1830, M3 83907; 0 router patches
    check_abstract: PASS

The tree-stage database has no signal wiring yet, so only the grid's shapes were covered here. The
reading of router patches was tried on a copy with a hand-made wire and patch, which the check
flagged as uncovered. ``make check-abstract-fails`` edits copies of the abstract with
``tests/cases/abstract_edit.py``, and each failed on its own fault:

.. list-table::
   :header-rows: 1

   * - case
     - result
   * - M7 obstruction across the reserved track at x = 102.544 um
     - ``reserved M7 track at x 102.544 is blocked in the abstract by 102.400 77.015 102.688 87.015``
   * - ``msg_in_data[64]`` moved by 0.192 um
     - ``pin msg_in_data[64] differs: 1 database shapes missing from the abstract (M5 55.248 163.646 55.272 164.030), ...``
   * - M8 obstruction left out
     - 99,725 M8 shapes of the grid uncovered, nothing else
   * - a ``SYMMETRY`` line added
     - ``line 11 is not read by this check: SYMMETRY X Y R90 ;``
   * - no pin table
     - ``PINS names no file``

The pin table of this build puts the north pins from x = 6.156 to 198.876 um (268, about 0.72 um
apart), the south pins from x = 6.156 to 112.620 um (264, about 0.40 um) and the west pins from
y = 5.616 to 158.256 um (140, about 1.10 um). ``VDD`` has 167 and ``VSS`` 166 straps as pins on M9.

Integration SDC
---------------

``flow/views_spef.tcl`` wrote the SDC of func mode alone, after the SPEF, in a session with SS
loaded. The new ``flow/views_sdc.tcl`` writes one file per mode in a session of its own, with SS
and FF loaded, so that the register named by each ``-reference_pin`` lies near the mean arrival at
both corners. ``write_sdc`` resolves the budgets, so the files source nothing. The two corners
gave each SRAM derate twice, and the copies are removed.

.. list-table:: Reference registers against the mean register arrival (midway between early and late)
   :header-rows: 1

   * - mode, clock
     - reference register
     - SS offset (ps)
     - FF offset (ps)
   * - func and bist, ``clk``
     - ``u_dispatch/slot_operands[243]``
     - -0.4
     - -0.3
   * - func and bist, ``cfg_clk``
     - ``u_cfg/axi_rdata[17]``
     - 0.0
     - -1.0
   * - func and bist, ``tck``
     - ``u_tap/u_status_sync/stage1[16]``
     - -1.8
     - +1.3
   * - shift, ``clk``
     - ``u_thread_mgr/pending[205]``
     - +0.2
     - -0.2
   * - shift, ``tck``
     - ``u_tap/u_status_sync/q[16]``
     - -0.3
     - -0.4

In shift mode OpenSTA clocks only 2,603 registers of ``clk``, because an ICG whose test enable is
held at 1 passes no edge there, so that mean leaves out the gated registers. Each of the three
files was read in plain ``sta`` with the kit's SS libraries and the views' netlist and SPEF
alone. Apart from the tap cells, which have no timing view, no name failed to match (3, 2 and 3
clocks in func, shift and bist).

Timing models
-------------

``write_timing_model`` relates a check only to a clock that enters at a port. With ``cfg_clk``
defined on the divider's gate, the models of ``flow/views_lib.tcl`` at ac14b10 had no arc on any
AXI port. The models are now written from the func integration SDC without ``set_driving_cell``
and without ``cfg_clk``, so ``clk`` reaches the AXI registers through the same gate.

.. list-table:: SS model of the same database
   :header-rows: 1

   * - model
     - timing groups
     - AXI pins with arcs
     - ``check-boundary``
   * - ``flow/views_lib.tcl`` of ac14b10
     - 787
     - 0 of 106
     - fail on 156 figures: 153 of AXI ports, setup and hold of ``scan_in[0]``, whose first
       register is on ``cfg_clk``, and the recovery of ``rst_n`` (19.4 ps off)
   * - this change
     - 942
     - 95 of 106
     - pass

The 11 AXI pins left without an arc are ``axi_wdata[9]`` to ``[15]``, which nothing reads, and the
constant ``axi_bresp`` and ``axi_rresp``. The driving cells stay out because ``write_timing_model``
counts the clock port's driver into every arc, which made a top read hold 23 ps better than flat
timing did (``signoff help closing``). That effect was not measured on this tile.

Boundary timing
---------------

``scripts/boundary_timing.tcl`` times the database flat, one corner a session, from the func
integration SDC without driving cells, once with the SDC's derates and once without, as the model
is made. ``scripts/boundary_table.py`` evaluates the models at the SDC's loads and holds every port
to flat timing within the 8 ps of hold uncertainty::

    boundary_table: PASS, every port within 8.0 ps of flat timing (largest differences: input setup 0.0 ps, input hold 0.0 ps, clock to output, late 5.5 ps, register clock latency, least early 0.0 ps, register clock latency, greatest late 0.0 ps)

Worst figure of each group in ps, Liberty / flat without derate:

.. list-table::
   :header-rows: 1

   * - group
     - figure
     - SS
     - FF
   * - message inputs (134)
     - setup / hold
     - 192.0 / 192.0, 263.4 / 263.4
     - 15.3 / 15.3, 241.4 / 241.4
   * - message outputs (134)
     - clock to output, late / early
     - 807.5 / 807.7, 484.7 / 457.0
     - 522.6 / 522.9, 333.2 / 317.4
   * - memory inputs (132)
     - setup / hold
     - 43.3 / 43.3, 255.1 / 255.1
     - -26.9 / -26.9, 207.7 / 207.7
   * - memory outputs (73)
     - clock to output, late / early
     - 762.8 / 763.3, 564.1 / 536.2
     - 477.3 / 477.7, 371.5 / 355.5
   * - ``cfg_phase``
     - setup / hold
     - -117.4 / -117.4, 199.4 / 199.4
     - -151.1 / -151.1, 184.7 / 184.7
   * - AXI inputs (58)
     - setup / hold
     - -54.8 / -54.8, 265.8 / 265.8
     - -101.3 / -101.3, 222.8 / 222.8
   * - AXI outputs (37)
     - clock to output, late / early
     - 673.9 / 679.1, 490.1 / 462.8
     - 437.4 / 442.3, 329.5 / 314.6
   * - scan inputs (12)
     - setup / hold
     - 112.9 / 112.9, 252.9 / 252.9
     - -36.7 / -36.7, 194.2 / 194.2
   * - scan outputs (12)
     - clock to output, late / early
     - 715.4 / 715.9, 514.0 / 488.7
     - 483.0 / 483.5, 346.2 / 330.9
   * - ``tms``, ``tdi``
     - setup / hold
     - 163.4 / 163.4, -38.6 / -38.6
     - 60.4 / 60.4, 4.6 / 4.6
   * - ``tdo`` (``tck`` fall)
     - clock to output, late / early
     - 233.0 / 233.9, 221.5 / 214.1
     - 132.6 / 133.5, 130.4 / 126.4
   * - ``clk`` registers
     - latency least early / greatest late
     - 327.4 / 327.4, 395.0 / 395.0
     - 242.4 / 242.4, 308.0 / 308.0

The input arcs and the clock tree paths equal flat timing. The late clock-to-output falls short of
flat timing by up to 5.5 ps, because the model drops the capacitance of the port's own wire. The
model keeps only the late clock-to-output, so its earliest output change lies 28 ps (SS) and
16 ps (FF) later than flat timing on the message outputs, which would make hold at the top that
much optimistic. The early figures are printed and not held to the tolerance. The generated table
(``views/boundary_timing.rst``) also gives every figure with the SDC's derates.

``make check-boundary-fails`` writes the FF model in a session with both corners loaded
(``tests/cases/lib_two_corners.tcl``). Its message outputs read 801.6 ps late against 522.9 ps
flat, the slow corner's figure, and the check failed on 257 figures.

Not checked
-----------

- Nothing of this ran on a routed tile: no signal wire, router patch or extracted SPEF was seen.
- The GDS view, the views target as a whole and the M7 reservation check ahead of the abstract
  were not run, since they need the routed database.
- Whether a top's router reaches the pins under the whole-layer obstructions was not tried, nor
  were the models or the SDC used in a top-level session.
- The shift-mode reference registers were chosen among the registers that OpenSTA clocks with the
  clock gates' test enables held.
