Fifth make signoff: the balanced tile
=====================================

The fourth ``make signoff`` (runs/signoff_run4.rst) rebuilt the release flow and left the Vt
balance of the clock tree (runs/vt_balance.rst) untried by sign-off. This run is that build with
the balance: ``make signoff VT_BALANCE=1`` on a clean clone of commit fc69604, with an empty HOME
and the Makefile's other defaults (8 threads, ``VT_TIME_LIMIT`` 2400 s). Its ``build/flow-out``
was a copy of the fourth build's, up to and including the ECO stage. Every stage stamp up to
``6_eco`` was recomputed on the clone and matched, so make started at the ``vt`` stage. It ended
``SIGNOFF PASS``, and the balance is now on by default (``VT_BALANCE ?= 1``).

.. code-block:: text

   SIGNOFF PASS evt_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Lock is not applicable in a clone outside the project's folder, and record is not compared in a
run with ``--record``.

Stages
------

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - result
   * - vt: extraction, FF probe, balance, timing in and out
     - 49 min
     - 487 tree cells changed (234 to LVT, 253 to RVT), setup +26.1 ps at SS, hold +4.2 ps at FF
   * - final, GDS
     - 2 min
     -
   * - views
     - 6 min
     - LEF, SPEF, netlist, three SDC, SS and FF Liberty, GDS
   * - sign-off command (11 threads) beside the own checks (4 threads)
     - 34 min
     - ``SIGNOFF PASS``; 11 own checks passed and 2 failed (below)

The balance stopped at its time limit after 1,298 trials, with 746 steps kept on 491 cells and
14 pairs left that no step helped. Its hold step took back 4 changes.

.. code-block:: text

   Before, SS: 28472 pairs, worst skew 57.1 ps (54.4 nominal), 4079 above 23.1 ps; latencies 122.5 to 423.5 ps
   Balance: stopped at the time limit, worst pair 26.0 ps
   After, SS: 28472 pairs, worst skew 54.8 ps (52.2 nominal), 891 above 23.1 ps; latencies 122.5 to 423.5 ps
   After, FF: 28472 pairs, worst skew 38.9 ps (37.1 nominal), 109 above 23.1 ps; latencies 76.6 to 271.7 ps
   [INFO FLW-0162] SS alone, after it: worst setup 26.1 ps, worst hold 23.1 ps (derated)
   [INFO FLW-0162] FF alone, after it: worst setup 223.4 ps, worst hold 4.2 ps (derated)

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - fourth build (release flow)
     - this build (balanced)
   * - setup, every mode, SS
     - +25.9 ps
     - +26.1 ps (func and bist), +911.8 ps (shift)
   * - hold, every mode, FF
     - +4.2 ps
     - +4.2 ps
   * - hold, SS and TT
     -
     - +23.1 ps and +16.6 ps
   * - clock-pin slew at TT
     - 48.7 ps
     - 48.8 ps (limit 60)
   * - port registers of clk, spread at SS
     - 30.4 ps
     - 26.5 ps (limit 55.6)
   * - worst slew and capacitance
     - 0.296 ns, 19.08 fF
     - 0.302 ns, 19.08 fF (limits 0.32 ns, 23.04 fF)
   * - static IR drop, VDD / VSS
     - 1.91% / 1.88%
     - 1.91% / 1.88% (limit 2.4%)
   * - power at virus load, TT
     - 108.1 mW
     - 108.0 mW
   * - SLVT share of cells
     - passes
     - 19.9% of 86,745 (cap 32%)
   * - clk register-path skew at SS, setup / hold (own check)
     - 45.2 / 49.2 ps
     - 24.7 / 34.5 ps
   * - clk register-path skew at FF, setup / hold
     - not read
     - 24.0 / 23.9 ps
   * - cfg_clk register-path skew at SS, setup / hold
     - 52.2 / 5.2 ps
     - 52.2 / 24.2 ps
   * - cfg_clk register-path skew at FF, setup / hold
     - not read
     - 37.1 / 14.1 ps
   * - clk registers at SS
     - 343.0 to 403.3 ps
     - 350.6 to 403.3 ps

The tile holds 86,745 standard cells and 14 macros, taps, fill and decap aside, as the fourth
build did, since the balance only changes masters. The virus run gave 0.9582 instructions per
cycle and lane and the throughput run 1.8824 at two lanes (sign-off's bench figures). The worst
paths read by sign-off were:

.. code-block:: text

   setup/func/SS   0.026142 ns, g_lane[1].u_lane/dm_addr[6]$_DFF_P_/QN to g_lane[0].u_lane/_17198_/ENA
   hold/func/FF    0.004173 ns, u_ingress/in_data[300]$_DFF_P_/QN to u_ingress/buf_data[1196]$_DFF_P_/D
   hold/func/SS    0.023137 ns, u_ingress/in_data[104]$_DFF_P_/QN to u_ingress/buf_data[232]$_DFF_P_/D
   setup/shift/SS  0.9118 ns, u_mbist/done$_SDFFE_PN0P_/QN to u_tap/u_status_sync/stage1[16]$_DFF_P_/D
   drop/VDD        1.9116 % (at most 2.4), 13.4 mV at u_context_store/g_ctx[0].u_ram/u_macro (12.496, 125.508)

The routed layout is the fourth build's, since no shape moved (runs/layout_route.png shows the
third build, whose flow is the same). The sign-off figures are written to ``runs/signoff.csv`` by
this run (``--record``). Macro
timing and power rest on typical-only views, so the slack, power and drop figures are estimates.

Own checks
----------

Floorplan, utilization (58.7% routed), Vt mix, M7 reservation, the scan flush through all 12
chains, unknown control outputs after reset, memory BIST through the TAP, the abstract, the timing
models against flat timing (every port within 8.0 ps) and memory BIST with SDF at SS passed.

- ``check-clock-tree`` failed at both corners: clk hold skew 34.5 ps at SS (36 pairs above
  25 ps, the worst ``u_ingress/buf_data[55]`` at 352.2 ps to ``u_ingress/asm_word[55]`` at
  386.7 ps), and cfg_clk setup skew 52.2 ps at SS and 37.1 ps at FF (``u_cfg/cycle_count[31]`` at
  396.3 ps to ``u_cfg/axi_rdata[2]`` at 344.1 ps). clk setup at SS and both clk figures at FF now
  pass. The pending row ``clock_skew`` keeps it open.
- ``check-bist-sdf-ff`` failed in this run on a netlist that was not the build's, and passed when
  run again on the restored build (below), so every own check but these two passes.
- ``check-ir-hotspots`` was added after this run and run on its drop maps by hand: 7 hot spots on
  VDD and 7 on VSS, the worst 13.38 mV at the pins of ``g_ctx[0]``. The pending row
  ``ir_hotspots`` keeps it open.

The BIST failure at FF
----------------------

At 07:12, while the sign-off command was ending, ``make check-ir-hotspots`` was started on this
build from another checkout whose Makefile still had ``VT_BALANCE ?= 0``. Its prerequisite
``6_final.odb`` sent make back to the ``vt`` stamp, which then differed, so that make copied the ECO
stage's database to ``6_vt.odb`` and wrote ``6_final.odb`` and ``6_final.v`` again, unbalanced.
The FF BIST check, which had just begun, wrote its SDF from the balanced database and then found
the netlist changed under it:

.. code-block:: text

   build/flow-out/6_final.v: clkbuf_0_cfg_clk_regs is a BUFx16f_ASAP7_75t_SL in the netlist and a BUFx16f_ASAP7_75t_R in the SDF

The check stopped as it should. The sign-off command had read the database, netlist and GDS before
07:12 (its setup slack of +26.1 ps is the balanced tile's, and the fourth build's was +25.9 ps), and
the views are from 06:34. The balance's own output, ``6_vt_balance.odb``, was untouched, so it was
copied to ``6_vt.odb`` again with the stamp that ``VT_BALANCE=1`` writes, and ``make final
VT_BALANCE=1`` wrote a ``6_final.v`` equal to the views' netlist byte for byte. An earlier try
at that restoration left the stamp newer than the database, so make began the ``vt`` stage again;
it was stopped before its balance wrote anything, but it had written the stage's extraction and
report again, so the report lines above are taken from the run's log.

``make check-bist-sdf CORNER=ff VT_BALANCE=1`` on the restored build then gave:

.. code-block:: text

   NOTE bist_gls: 0 setup and hold violations, 0 more at synchronizer first stages
   PASS bist_sdf_ff: 14 of 14 macros passed, BIST_STATUS 0x50000 read through the TAP, done seen 3097 clk cycles after the start, IDCODE 0x1e7e0001 at FF (435 s, build/gls/bist_sdf_ff.log)

What failed or went unchecked
-----------------------------

- The clock tree check fails, as above. The insertion delay (latest clk register 403.3 ps) is
  unchanged, since the balance only delays.
- The hot spots are not cleared.
- No ``--release`` run was made on this build.
- TT was timed by the sign-off command only. The own clock tree check reads SS and FF.
