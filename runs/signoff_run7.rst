Seventh make signoff: the whole flow on a clean clone, with one-corner judgement
================================================================================

The fifth and sixth builds reused stages of earlier builds. This one ran every stage, from
synthesis, on a clean clone with an empty HOME, on this machine (15 cores, 47 GB), with the
Makefile's settings (8 threads a stage, 12 for detailed routing, ``ROUTE_END_ITER`` = 8,
``ECO_ROUNDS`` = 3, ``VT_BALANCE`` = 1, ``VT_TIME_LIMIT`` = 2400).

- ``make route`` ran at commit 33053c9, 12:45 to 14:59 (2 h 14 min).
- The clone then moved to a503755 and ran ``make eco`` (15:01 to 15:07), and moved to 7977c9a and
  ran ``make signoff`` (15:27 to 16:35): the ``vt`` stage, final, GDS, the views, the sign-off
  command and the own checks. The stamps of every stage up to ``route`` matched, since those
  commits change only the ECO stage, the Vt balance and records; make began at ``eco`` and then at
  ``vt``.
- The flow content of every stage is that of 7977c9a. The clock tree check of 1a18eea, which also
  judges the insertion delay, was run on the result afterwards (below).

The ECO stage's one-corner judgement and the Vt balance's corrections are described in
runs/eco_judge.rst.

Stages
------

.. include:: signoff_run7_stages.rst

Wall times (end of one stage's log to the end of the next): synthesis 1.7 min, floorplan and grid
1.9, placement 13.1, scan stitching 0.3, tree 7.5, cts 15.2, groute 20.4 (one repair pass), fill
1.5, detailed routing 71.8 (``detailed_route`` 1 h 5 min, 33.1 GB at its peak, 0 violations
after 7 rounds, 599,309 um), ECO 5.5 (extraction and one judgement a corner, no round), ``vt``
17.3, final and GDS 1.0, views 4.8, and the sign-off command 43 min (2,572 s, 11 threads) with the
own checks beside it. From synthesis to the end of the own checks the stages took 3 h 37 min.

ECO and Vt balance
------------------

The ECO stage's round 0, judged one corner a session, read setup +53.4 ps at SS and hold +4.9 ps
at FF with no slew, capacitance or antenna miss, so no round ran. The balance kept 424 steps on
284 cells in 579 trials (17 min, not at its time limit) and took none back:

.. code-block:: text

   Before, SS: 33216 pairs, worst skew 57.7 ps (54.9 nominal), 2155 above 23.1 ps; latencies 123.6 to 405.5 ps
   Before, FF: 33216 pairs, worst skew 33.8 ps (32.2 nominal), 121 above 23.1 ps; latencies 76.6 to 261.2 ps
   Balance: 579 trials, 424 steps kept (413 strict, 11 relaxed) on 284 cells, 5 pairs left above the bound
   Setup: 0 changes taken back; worst max slack 36.9 ps, cfg_clk corrected
   Hold: 0 changes taken back; worst min slack 4.9 ps, cfg_clk corrected
   After, SS: 33216 pairs, worst skew 28.2 ps (26.9 nominal), 5 above 23.1 ps; latencies 123.6 to 405.5 ps
   After, FF: 33216 pairs, worst skew 23.1 ps (22.0 nominal), 0 above 23.1 ps; latencies 76.6 to 261.2 ps
   [INFO FLW-0162] SS alone, after it: worst setup 36.9 ps, worst hold 19.2 ps (derated)
   [INFO FLW-0162] FF alone, after it: worst setup 216.4 ps, worst hold 4.9 ps (derated)

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS evt_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Lock is not applicable in a clone outside the project's folder, and record is not compared in a
run with ``--record``, which wrote ``runs/signoff.csv``. Sign-off's figures and worst items:

.. code-block:: text

   setup/func/SS   0.036898 ns, u_spm/buffer_words[125]$_DFF_P_/QN to g_lane[1].u_lane/g_bank[1].g_register[5].value[5]$_DFF_P_/D
   hold/func/SS    0.019173 ns, u_event_queue/head_operands[53]$_DFF_P_/QN to u_dispatch/slot_operands[53]$_DFF_P_/D
   hold/func/FF    0.004893 ns, u_ingress/buf_data[1153]$_DFF_P_/QN to u_fetch/u_icache/u_macro/wd_in[1]
   setup/shift/SS  0.92563 ns, u_mbist/core_hold$_SDFFE_PN0P_/QN to u_tap/u_status_sync/stage1[18]$_DFF_P_/D
   hold/shift/FF   0.004893 ns (the func path above)
   setup/bist/SS   0.036898 ns (the func path above)
   drop/VDD        1.7303 % (at most 2.4), 12.1 mV at u_context_store/g_ctx[0].u_ram/u_macro (12.496, 125.508)
   drop/VSS        1.7181 % (at most 2.4), 12 mV at u_context_store/g_ctx[0].u_ram/u_macro (12.496, 125.124)
   slew/func/SS    0 pins over; worst u_fetch/_14740_/A1 0.2988 ns (at most 0.32)
   capacitance     0 pins over; worst u_spm/u_bank1/_696_/Y 17.14 fF at SS (at most 23.04)
   clock slew/TT   58.855 ps (at most 60), u_dispatch/slot_operands[154]$_DFF_P_/CLK
   port spread     28.0 ps for clk at SS (at most 55.6)

Power 107.7 mW at TT at the virus load (89.5 mW of it in the macros, 7.5 mW in the clock
network), 86,028 placed cells (65,785 logic cells in sign-off's count, buffers and ties aside;
181,163 instances with taps, fill and decap), 11,560 um2 of standard cells, 58.8% utilization,
599,310 um of wire, 0 DRC markers judged (68,914 stock markers set aside). The virus run gave
0.9582 instructions per cycle and lane and the throughput run 1.8824 at two lanes. Macro timing
and power rest on typical-only views, so the slack, power and drop figures are estimates.

The clock-pin slew at TT (58.9 ps against 60) is at ``u_dispatch/slot_operands[154]``, one of 15
flops on a leaf net driven by a ``BUFx2`` SLVT sink buffer over 14 x 8 um
(``clksink_clk_2777784``), which the Vt balance did not change; the sixth build read 58.6 ps at
the same pin.

The routed layout of this build is ``runs/layout_route.png`` (M3 to M7, drawn from its GDS by
``scripts/gds_png.py``), and its drop maps ``runs/ir_hotspots/build7_vdd.png`` and
``build7_vss.png`` (drawn by ``make check-ir-hotspots``).

Own checks
----------

``scripts/signoff.sh`` ran 14 own checks beside and after the sign-off command: 12 passed
(floorplan, utilization 58.5% without taps and fill, Vt mix, M7 reservation, the scan flush through all 12 chains, reset
X, memory BIST through the TAP, abstract, boundary timing, memory BIST with SDF at SS and FF) and
two failed:

- ``check-clock-tree`` at SS (it passed at FF). With the check of 1a18eea, run afterwards on the
  final database and the views' SPEF at each corner:

  .. code-block:: text

     clk      registers 10853   336.5   349.7   359.6   373.9   386.2
     cfg_clk  registers   126   334.0   334.1   346.9   357.5   357.7
     violation: clk has 386.2 ps of insertion delay at SS, above a quarter of the clk period (277.7 ps)
     violation: cfg_clk has 357.7 ps of insertion delay at SS, above a quarter of the clk period (277.7 ps)
     clk      setup  skew   22.0 ps, ... 0 of 28115 pin pairs above 25 ps
     clk      hold   skew   26.9 ps, launch u_ingress/buf_data[767]$_DFF_P_/CLK (343.0), capture u_event_queue/u_opb1/u_macro/wclk (369.9), 2 of 28115 pin pairs above 25 ps
     violation: clk has 26.9 ps of hold skew on a register path at SS, above 25 ps
     cfg_clk  setup  skew   19.4 ps, 0 of 254 pin pairs above 25 ps
     cfg_clk  hold   skew   21.4 ps, 0 of 254 pin pairs above 25 ps
     FF: clk 248.8 ps insertion, skew 16.9 / 20.5 ps; cfg_clk 224.2 ps, 22.0 / 12.7 ps: PASS

  cfg_clk's skew at SS fell from 42.9 ps (sixth build) to 19.4 ps and clk's hold skew from 29.6
  to 26.9 ps. The balance's last pair is that SRAM write clock: the register's leaf buffer is
  already RVT, no step above it passed the balance's rules, and the SRAM's branch, below four delay
  buffers that the tree stage put at the top of the register tree, has no cell above SLVT to make
  faster.
- ``check-ir-hotspots``: 6 hot spots on VDD and 6 on VSS, all at the west context macros, the
  worst 12.11 mV (1.730%) and 12.03 mV (1.718%) at ``g_ctx[0]``, as in the sixth build.

``make signoff`` therefore ended with exit status 2. Both stand in ``signoff/pending``.

What failed or went unchecked
-----------------------------

- The clock tree check and the hot spot check fail (above).
- The route of this build differs from the sixth build's by 124 um of wire and one round (the
  sixth: 599,185 um, 8 rounds), though every stage before it had the same inputs; the global
  route matched to the micron (723,050 um).
- No ECO round ran, so the one-corner judgement of a round's gain was not exercised.
- The cts and groute stages still repair hold with both corners loaded, so they add delay cells
  on ``cfg_clk`` capture paths that FF alone does not need.

Release run
-----------

``signoff run signoff/evt_tile.toml --release -j 11 --out build/signoff/evt_tile_release`` ran from
the project's folder at commit 1a18eea, with this record's files and ``runs/signoff.csv`` of this
build in the working tree and ``build`` pointing at this build's folder, from 16:46 to 17:14
(28 min, empty HOME):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS evt_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The sign-off configuration, the RTL and the constraints are the same at 1a18eea as at 7977c9a.
