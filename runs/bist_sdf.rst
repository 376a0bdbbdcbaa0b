Memory BIST with back-annotated delays
======================================

The March test now also runs through the TAP on the gate netlist with the delays of one corner,
SS or FF, taken from an SDF that OpenROAD writes for that corner. The bench is the zero-delay BIST
bench, which starts BIST with the TAP, polls ``BIST_STATUS`` and expects all 14 macros to pass.
The same planted stuck-at cell in scratchpad bank 1 must fail that macro alone. We made a dry run
on the clock-tree database of the build of commit a945316, before any routing,
with wires estimated from placement. The run on the routed netlist and its SPEF is still to be
made with the same targets.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - what it runs
   * - ``make check-bist-sdf CORNER=ss`` (or ``ff``)
     - writes the SDF, the timed models and the timed netlist, then the March test
   * - ``make check-bist-sdf-fails CORNER=ss`` (or ``ff``)
     - the stuck-at case (``tests/cases/bist_stuck_bank1.args``), then a copy of the netlist whose
       ``u_mbist/address[0]`` flop asks 1.2 ns of setup on D (``tests/cases/sdf_setup_limit.py``)

``NETLIST``, ``ODB`` and ``SPEF`` default to the final netlist, the final database and the hand-off
SPEF. An empty ``SPEF`` estimates the wires from placement, and ``SDF`` can name a ready SDF. The
netlist must come from the same database, and the generator stops on any cell that the two do not
share. Every run prints one PASS or FAIL line and fails on a missing file, a time-out
(``BIST_SDF_SECONDS``, 7200 by default) or a result it cannot read.

How the delays reach the simulation
-----------------------------------

``scripts/gls_sdf.tcl`` loads the SS or the FF Liberty as ``flow/common.tcl`` does for one corner
(the SRAM views are the single typical ones at both), reads the database, the SPEF or the
placement estimate and the BIST constraints with propagated clocks, and writes the SDF with
``write_sdf``.

The kit's cell models do have specify blocks, but Icarus cannot use them as they are. Their paths
are conditional, edge-sensitive or ``ifnone``, which Icarus rejects next to an edge path, their
timescale resolves 10 ps, and Icarus does not parse the COND expressions that OpenSTA writes. We
tried Icarus' own ``$sdf_annotate`` on a plain SDF: it took a minute for 2,000 cells, had not
placed 2,000 wire delays after 15 minutes, and splits escaped instance names at their dots. So
``scripts/gls_timed_models.py`` reads the SDF and writes the delays into a copy of the netlist in
the build folder:

- Each cell model keeps the kit's function and gets one plain path for each input-to-output pair,
  whose rise and fall delays are parameters of the instance.
- The delay of each pair is the worst over its SDF conditions, the largest at SS and the smallest
  at FF. Of each min:typ:max triple, SS takes the max and FF the min.
- Each wire to a cell or macro input becomes a continuous assignment with its rise and fall delay
  ahead of the pin. The wire from an input port includes the BUFx4 that the constraints set as its
  driver.
- The macro models get a clock-to-output path (218 ps from the SRAM Liberty at both corners).
- Every file resolves 1 fs, so the SDF's values are kept to the last digit.

.. list-table::
   :header-rows: 1

   * - delay or check
     - modelled
   * - cell delays, rise and fall, per input-output pair
     - yes, 84,250 cells
   * - wire delays to cell and macro inputs
     - yes, 201,571 wires
   * - wires to the tile's output ports
     - no, 320 wires (``tdo`` is read half a tck period after it changes)
   * - setup, hold, recovery and removal checks
     - yes, on the 11,510 flops, clock gates and macros
   * - width and period checks
     - no
   * - derates (5% cells and wires, 10% SRAM), clock uncertainty, jitter
     - no, nominal delays

Icarus has no timing checks of its own, so the generator adds them to the models. The limits are
those of each instance in the SDF, the largest over conditions and over the triple, with negative
limits taken as zero. A macro bus counts as one pin. The checks start 16 clk cycles after the
reset release, so the release itself is not checked. Violations at the first stages of
``u_tap/u_status_sync`` and ``u_tap/u_request_sync``, which sample the other clock by design, are
counted apart. Any other violation fails the run.

Under ``TIMED`` the bench keeps the clk period at exactly 1111 ps (555 ps high, 556 ps low) and
moves ``cfg_phase`` on the falling edge, inside the input window of the constraints, so that it is
seen at the same rising edge as in the zero-delay bench. tck is unchanged at 20 ns.

Dry run
-------

The netlist and both SDFs were written from a copy of ``5_cts.odb`` with placement parasitics,
each session at one thread::

    make check-bist-sdf CORNER=ss NETLIST=$DRY/5_cts.v ODB=$DRY/5_cts.odb SPEF= \
      GLS=/var/cache/h-bist/gls NUM_THREADS=1
    make check-bist-sdf-fails CORNER=ss ...   (and both again with CORNER=ff)

.. list-table::
   :header-rows: 1

   * - run
     - result
     - done after start (clk cycles)
     - violations
     - simulation (s)
     - target (min)
   * - zero-delay bench, same netlist
     - PASS, 14 of 14
     - 3094
     - not checked
     - 79
     - 
   * - ``check-bist-sdf`` SS
     - PASS, 14 of 14
     - 3097
     - 0
     - 408
     - 9.1
   * - ``check-bist-sdf`` FF
     - PASS, 14 of 14
     - 3097
     - 0
     - 434
     - 9.2
   * - stuck-at case SS
     - FAIL, macro 13 alone, ``BIST_STATUS`` 0x52000
     - 
     - 0
     - 487
     - 
   * - stuck-at case FF
     - FAIL, macro 13 alone, ``BIST_STATUS`` 0x52000
     - 
     - 0
     - 515
     - 
   * - setup case SS
     - FAIL, 14 of 14 macros, violations at ``u_mbist/address[0]`` alone
     - 
     - 2,558
     - 426
     - 
   * - setup case FF
     - FAIL, 14 of 14 macros, violations at ``u_mbist/address[0]`` alone
     - 
     - 2,558
     - 493
     - 

``check-bist-sdf-fails`` passed at both corners, in 17.8 minutes at SS and 19.3 minutes at FF for
both cases. The first violation at FF reads::

    NOTE timing: setup of D to posedge CLK at 1278.447 ns, 951.7 ps against 1200.0 ps,
    bist_tb.dut.u_mbist/address[0]$_SDFFE_PP0P_

Of the time of one target, the SDF session takes about 1.2 minutes, the generator 1 minute, the
compile 40 s and the simulation 6 to 7 minutes.

As a check that the delays arrive, the clock edges were probed at two sinks in the SS netlist and
compared with OpenSTA on the same database and parasitics, without derates (late clock path):

.. list-table::
   :header-rows: 1

   * - sink
     - simulation (ps after the clk port)
     - OpenSTA (ps)
   * - ``u_spm/u_bank1/u_macro/clk``
     - 394.8
     - 394.8
   * - ``u_mbist/address[0]$_SDFFE_PP0P_/CLK``
     - 390.3
     - 390.3

No violation at either corner agrees with the build's own timing of this database
(``5_cts_slack.txt``: setup +4.0 ps at SS, hold +14.4 ps at SS and +5.4 ps at FF, all with derates
and uncertainty). BIST finishes three clk cycles later than without delays. This was not traced,
and the synchronizers between tck and clk, which see their edges at other times, are the likely
cause.

Not checked
-----------

- The dry run used placement parasitics of an unrouted database. The routed netlist with its SPEF
  has not been run.
- The delays are nominal. A pass here does not replace the derated static timing, and the SRAM
  views are typical at both corners.
- Width and period checks, and the wires to output ports, are not modelled. Pulses shorter than a
  delay are filtered as by an inertial delay.
- The reset release and the first 16 clk cycles after it are not checked, and the core is held, so
  only the BIST, TAP and reset paths toggle.
- Icarus' ``$sdf_annotate`` is not used, so the SDF is never read by the simulator itself. The
  generator's output was compared with the SDF by hand for two cells and three wires only, and
  through the two clock arrivals above.
