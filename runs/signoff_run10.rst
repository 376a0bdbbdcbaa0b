Tenth make signoff: the clock tree balanced on a global route
=============================================================

This build carries the tree stage that balances the clock tree on a global route of the tile
and the cts stage that repairs timing on a global route (runs/clock_tree_groute.rst), on the RTL
of the ninth build. It ran on a clean clone with an empty HOME, on this machine (15 cores,
47 GB), with the Makefile's settings: ``make scan`` at commit 6017854, then ``make signoff`` at
5120a4f, stopped once the tree stage had written its database and run again at 650417a, which
changed the groute stage's scan-input hold margin. The scripts that synthesis to scan read are
the same at all three commits, and the tree stage's at 5120a4f and 650417a, so make ran each
stage once.

Why
---

The ninth build's own clock tree check read clk registers up to 405.6 ps at SS and seven skew
figures over the 25 ps budget, and its routed utilization 60.5% of the core against the 60%
ceiling. runs/clock_tree_groute.rst finds the cause of the first: the tree stage balanced on
placement estimates, against which each register's extracted arrival moved with a deviation of
13.8 ps, while the groute stage's global route predicts it to 4.1 ps; and cfg_clk was set
against clk before the register-sink balance moved clk 30 ps later. The second followed from the
first: the groute stage, seeing the skew of the routed tree, put 6,275 scan-input delay cells and
903 hold buffers on top of the 3,378 hold buffers and 1,097 scan-input cells that the cts
stage's repair on placement estimates had placed (counted by name in the ninth build's
databases).

Build
-----

.. include:: signoff_run10_stages.rst

Wall times: synthesis to scan 15 min, tree 15 min, cts 27 min (its repair now on a global route,
two passes), groute 12 min, fill 1 min, detailed routing 52 min (0 violations after 6 rounds,
48 min in the router, 33.3 GB at its peak).

Tree stage (SS, derated, per register-sink net on its trial route):

.. code-block:: text

   [INFO FLW-0049] Port buffer clkbuf_port at (4.2, 39.6) um drives 2 tree inputs.
   [INFO FLW-0098] clknet_macro_5 now clocked from clknet_3_3_0_clk_regs behind an isolation buffer: 8.9 ps after the target, was 41.5.
   [INFO FLW-0098] clknet_macro_6 now clocked from clknet_3_3_0_clk_regs behind an isolation buffer: 6.6 ps after the target, was 42.1.
   [INFO FLW-0092] before register-sink nets of clk, 1618: min 325.3, 5% 354.0, 50% 374.2, 95% 395.9, max 437.6 ps
   [INFO FLW-0095] Added 2063 clock buffers ahead of early clk register sinks.
   [INFO FLW-0054] Delay buffer 0 ahead of the divider gate, cfg_clk now 2.1 ps after the clk mean.
   [INFO FLW-0092] final register-sink nets of clk, 1618: min 390.9, 5% 392.0, 50% 402.1, 95% 411.9, max 426.0 ps

The cts stage's repair on its global route added 1,125 scan-input delay cells and 3,513 hold
buffers in two passes (setup +10.1 ps, hold +15.0 ps), against 1,097 and 3,378 in the ninth
build's cts stage (counted by name in the databases). The groute stage's fresh route read setup
-12.6 ps and hold +8.0 ps at FF before its repair, and no scan input below its 10 ps margin;
its repair added 173 hold buffers and no scan-input cell (setup +24.3 ps after three passes,
hold +15.0 ps), against 903 hold buffers and 6,275 scan-input cells at the 20 ps margin of the
ninth build. Cell area after the groute
stage: 19,127 um2 with taps (19,596 um2 on the ninth build).

The own clock tree check (``scripts/check_clock_tree.tcl``, derates off) on the groute stage's
global routes (a copy of the check that reads them) and on the ECO stage's first extraction of
the routed tile, before any repair or Vt balance:

.. list-table::
   :header-rows: 1

   * - figure
     - ninth, global routes
     - tenth, global routes
     - ninth, extracted
     - tenth, extracted
   * - clk registers at SS, 5% / mean / 95% / max (ps)
     - 373.6 / 399.9 / 425.4 / 437.0
     - 368.2 / 377.8 / 387.7 / 399.7
     - 346.5 / 372.0 / 393.8 / 405.6
     - 347.2 / 357.4 / 367.7 / 380.2
   * - cfg_clk mean against the clk mean at SS
     - -51.0
     - +4.6
     - -46.3
     - +1.7
   * - clk skew at SS, setup / hold (ps)
     - 61.8 / 81.1
     - 35.6 / 32.0
     - 60.4 / 74.5
     - 33.1 / 31.7
   * - clk pin pairs above 25 ps at SS, setup / hold
     - 2,706 / 2,461
     - 19 / 28
     - 2,435 / 2,238
     - 14 / 36
   * - cfg_clk skew at SS, setup / hold (ps)
     - 74.6 / 5.9
     - 9.3 / 9.2
     - 72.3 / 5.2
     - 8.8 / 11.0
   * - at FF: clk max, clk skew setup / hold, cfg_clk skew setup / hold (ps)
     - not run
     - not run
     - not run
     - 258.0; 22.3 / 33.0; 9.1 / 7.2

The worst clk pairs are single registers near the driver of a leaf whose other pins lie 30 um
away: ``u_ingress/rsp_kind[0]`` sits 2 um from the BUFx16f that drives it and nine other
registers, seven around (116, 100) um and two at (129, 90) um, and arrives 24 ps before them on the groute stage's route (348.4 against
367.2 to 372.5 ps). On the tree stage's trial route no clock pin was more than 15 ps ahead of
the balance target (a trial pass that gives such pins a buffer of their own found one), so the
difference comes from the groute stage's new route of that net, after which nothing balances
single pins.

First pass: ECO stage, Vt balance and sign-off at 650417a
---------------------------------------------------------

The ECO stage's first extraction read setup +47.1 ps at SS, hold +2.0 ps at FF and 18 slew
misses at FF. Its round repaired them, but the detailed route of the round stopped with DRT-1231
on a scan flop's SE pin without an access point, a new one at each of its three attempts
(``u_ingress/buf_data[788]``, ``u_egress/send_hi[45]``, ``u_fetch/tag[154][1]``, then
``u_egress/out_op[37]``), so the stage kept the unrepaired routed database (FLW-0088). The Vt
balance then ran in 9 minutes, well inside its limit:

.. code-block:: text

   Before, SS: 34744 pairs, worst skew 37.3 ps (35.6 nominal), 186 above 23.1 ps; latencies 125.8 to 399.2 ps
   Before, FF: 34744 pairs, worst skew 34.7 ps (33.0 nominal), 11 above 23.1 ps; latencies 79.0 to 270.9 ps
   Balance: 196 trials, 42 steps kept (37 strict, 5 relaxed) on 32 cells, 5 pairs left above the bound
   After, SS: 34744 pairs, worst skew 32.2 ps (30.6 nominal), 5 above 23.1 ps; latencies 125.8 to 399.1 ps
   After, FF: 34744 pairs, worst skew 32.9 ps (31.3 nominal), 1 above 23.1 ps; latencies 79.0 to 268.8 ps

(The ninth build's balance started from 7,229 pairs above the bound at SS and stopped at its
40-minute limit.) The mend stage found no router violation. ``scripts/signoff.sh`` ended:

.. code-block:: text

   sign-off: SIGNOFF FAIL evt_tile (not signed off): 25 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   11 passed, 3 failed

- electrical: the 18 slew misses that the ECO round would have repaired, the worst 337.4 ps at FF
  against 320 ps on ``u_ingress/_7149_/A1`` (14 at SS, 10 at TT).
- slack: hold in shift mode at FF, -7.5 ps from ``axi_awvalid`` to ``u_cfg/aw_full`` and -2.9 ps
  from ``axi_wvalid`` to ``u_cfg/w_full``. In shift mode the cfg registers are clocked by clk and
  these inputs count from the clk mean; with cfg_clk now at the clk mean (it was 46 ps ahead on
  the ninth build) the path lost that lead. The ECO stage times the functional mode alone, where
  the inputs count from the cfg_clk mean.
- Setup +46.5 ps at SS; 107.8 mW; 11,733 um2 of standard cells; 638,505 um of wire;
  coverage, mutants (survivors 0 and 100, as before), equivalence, crossings, DRC, LVS, routing,
  clocks (clock-pin slew at TT) and IR passed.

Own checks: floorplan (54.4% at the floorplan), utilization (59.0% routed without taps and fill:
11,733 um2 of 84,044 cells and 7,303 um2 of macros, against 60.5% on the ninth build), Vt mix (20.7% SLVT), M7, scan flush (12 chains of 947 to
948), reset X, memory BIST, abstract, boundary and BIST with SDF at SS and FF passed. IR hot
spots failed as before (5 on each rail, the worst 12.22 mV, 1.746%). The clock tree check:

.. code-block:: text

   clk      registers 11263   331.9   347.6   357.4   367.2   380.1      (SS, derates off)
   cfg_clk  registers   126   355.4   355.6   359.1   362.0   362.1
   clk      setup  skew   27.9 ps, launch u_ingress/buf_rd[4]$_SDFF_PN0_/CLK (359.8), capture u_ingress/rsp_kind[0]$_DFF_P_/CLK (331.9), 1 of 29280 pin pairs above 25 ps
   clk      hold   skew   27.0 ps, launch u_ingress/rsp_kind[0]$_DFF_P_/CLK (331.9), capture u_ingress/rsp_kind[1]$_DFF_P_/CLK (358.9), 1 of 29280 pin pairs above 25 ps
   cfg_clk  setup  skew    8.8 ps;  cfg_clk hold skew 11.0 ps
   clk      registers 11263   221.5   235.9   242.1   249.2   256.0      (FF)
   clk      setup  skew   20.6 ps;  clk hold skew 31.3 ps, launch u_ingress/rsp_kind[0] (221.5), capture u_event_queue/freed[0] (252.8), 1 of 29307 pin pairs above 25 ps
   cfg_clk  setup  skew    9.1 ps;  cfg_clk hold skew 7.2 ps

The latest clk register arrives at 380.1 ps at SS (405.6 on the ninth build, 386.2 asked), and
three skew figures are over 25 ps (seven on the ninth), all three on ``u_ingress/rsp_kind[0]``,
the register that arrives early within its own net (above). The insertion delay stays over a
quarter of the period, as on every build.

Changes after the first pass
----------------------------

Three changes to the ECO stage (``flow/eco.tcl``), then ``make signoff`` again in the same
clone from the ECO stage on:

- aba67dd: on DRT-1231 at an SE pin, the wires of every net that reaches an SE pin are taken out
  at once, and four attempts are allowed.
- 5fab83d: on the extraction, a register clock pin more than 10 ps (derated, SS) ahead of the
  median of its net's clock pins gets a BUFx2 of its own. Run on this build's extraction, the
  rule picked ``u_ingress/rsp_kind[0]`` alone (13.8 ps ahead).
- 487cf3f: the round's hold repair sees cfg_clk with 15 ps more hold uncertainty, for the shift
  mode's AXI inputs.

Second pass: from the ECO stage at 487cf3f
------------------------------------------

``make signoff`` in the same clone at 487cf3f reran the ECO stage and everything after it (the
other stages' inputs were unchanged). The ECO stage took 48 min:

.. code-block:: text

   [INFO FLW-0081] ECO round 1: setup 47.1 ps, hold 2.0 ps, 18 slew or capacitance, 0 antenna violations.
   [INFO FLW-0102] ECO round 1: u_ingress/rsp_kind[0]$_DFF_P_/CLK was 13.8 ps ahead of its net's median, a BUFx2 now clocks it.
   [INFO FLW-0103] ECO round 1: 1 early clock pins delayed.
   [INFO RSZ-0038] Inserted 4 buffers in 3 nets.
   [INFO FLW-0082] ECO round 1: wires taken out of 200 new or changed nets.
   [INFO FLW-0089] ECO round 1: no access point on u_ingress/buf_data\[788\]$_DFF_P_/SE, wires of net7992 taken out.
   [INFO FLW-0089] ECO round 1: no access point on u_egress/send_hi\[45\]$_DFF_P_/SE, wires of net7972 taken out.
   [INFO FLW-0091] ECO round 1: wires of 206 nets that reach SE pins taken out.
   [INFO DRT-0199]   Number of violations = 6936.
   [INFO DRT-0199]   Number of violations = 810.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0087] ECO stage keeps round 1.

The round's extraction read setup +47.0 ps at SS, hold +5.2 ps at FF and no slew or capacitance
miss. The Vt balance took 6 min and left no pair above its bound:

.. code-block:: text

   Before, SS: 34708 pairs, worst skew 37.1 ps (35.3 nominal), 168 above 23.1 ps; latencies 125.8 to 399.2 ps
   Before, FF: 34708 pairs, worst skew 29.5 ps (28.1 nominal), 8 above 23.1 ps; latencies 79.0 to 270.9 ps
   Balance: 58 trials, 48 steps kept (46 strict, 2 relaxed) on 35 cells, 0 pairs left above the bound
   After, SS: 34708 pairs, worst skew 22.9 ps (21.8 nominal), 0 above 23.1 ps; latencies 125.8 to 399.1 ps
   After, FF: 34708 pairs, worst skew 22.5 ps (21.5 nominal), 0 above 23.1 ps; latencies 79.0 to 270.9 ps

The mend stage found no router violation. The own clock tree check on the hand-off SPEF:

.. code-block:: text

   clk      registers 11263   343.6   348.9   358.0   367.7   380.1      (SS, derates off)
   cfg_clk  registers   126   355.4   355.6   359.1   361.9   362.0
   clk      setup  skew   21.8 ps, 0 of 29270 pin pairs above 25 ps
   clk      hold   skew   21.7 ps, 0 of 29270 pin pairs above 25 ps
   cfg_clk  setup  skew    8.8 ps;  cfg_clk hold skew 11.1 ps
   clk      registers 11263   229.9   236.2   242.3   249.6   258.0      (FF)
   clk      setup  skew   19.7 ps;  clk hold skew 20.6 ps, 0 of 29305 pin pairs above 25 ps
   cfg_clk  setup  skew    9.0 ps;  cfg_clk hold skew 7.2 ps

Every skew figure is within the 25 ps budget and the latest clk register arrives at 380.1 ps at
SS. The check still fails on its insertion delay rule, a quarter of the clk period (277.7 ps), at
SS for both clocks, as on every build.

``scripts/signoff.sh`` on the second pass ended:

.. code-block:: text

   sign-off: SIGNOFF PASS evt_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   12 passed, 2 failed

Lock is not applicable in a clone outside the project's folder, and record only writes in a
``--record`` run (``runs/signoff.csv`` is this run's). The command took 26 min on 11 threads. Its
figures: setup +44.0 ps at SS (func and bist), +838.2 ps in shift; hold +5.2 ps at FF in every
mode (shift: ``axi_bready`` to ``u_cfg/b_valid``); clock-pin slew at TT 42.1 ps; clk port
registers spread 11.1 ps at TT; 107.8 mW at TT for the virus workload (macros 89.5, clock 7.6,
leakage 2.2 mW); static drop 1.746% (12.22 mV); 84,146 placed cells, 75,359 from synthesis;
638,566 um of wire; coverage 99.8% of lines and branches; 29 of 30 mutants caught over all
modules and 19 of 20 in control logic, the survivors 0 and 100 as in round 8 (runs/mutants.rst).

Own checks: floorplan, utilization (59.1% routed without taps and fill: 11,744 um2 of 84,146
cells and 7,303 um2 of macros), Vt mix (20.7% SLVT), M7 reservation, scan flush (12 chains of 947
to 948 flops), reset X, memory BIST through the TAP, abstract, boundary timing and memory BIST
with SDF at SS and FF passed. The clock tree check failed on its insertion delay rule alone
(above), and the IR hot spot check as before (5 hot spots on each rail, the worst 12.22 mV on VDD
and 12.13 mV on VSS at ``g_ctx[0]``). Both stand in ``signoff/pending``.

The routed layout of this build is ``runs/layout_route.png`` (M3 to M7, drawn from its GDS by
``scripts/gds_png.py``) and its drop maps ``runs/ir_hotspots/build10_vdd.png`` and
``build10_vss.png`` (drawn by ``make check-ir-hotspots``).

.. list-table:: Ninth and tenth builds
   :header-rows: 1

   * - figure
     - ninth
     - tenth
   * - sign-off verdict
     - PASS, 27 passed
     - PASS, 27 passed (second pass)
   * - setup at SS / hold at FF
     - +41.5 / +4.1 ps
     - +44.0 / +5.2 ps
   * - clock-pin slew at TT
     - 53.2 ps
     - 42.1 ps
   * - latest clk register at SS (own check)
     - 405.6 ps
     - 380.1 ps
   * - skew figures over 25 ps (own check)
     - 7
     - 0 (worst 21.8 ps)
   * - routed utilization (own check)
     - 60.5%
     - 59.1%
   * - placed cells
     - 91,277
     - 84,146
   * - power at TT, virus
     - 108.4 mW
     - 107.8 mW

Not done or unchecked
---------------------

- The insertion delay stays above a quarter of the period, as on every build, and the IR hot
  spots stay; both stand in ``signoff/pending``.
- The build is not one ``make signoff`` call: the ECO stage changed after the first pass and
  make ran it and the stages after it again in the same clone.
- The early clock pin rule of the ECO stage found one pin on this build; it was tried on a trial
  tree stage only as a tree-stage pass (runs/clock_tree_groute.rst).
- The groute stage's scan-input hold margin went from 20 to 10 ps; hold at FF is +5.2 ps after
  one ECO round, as on earlier builds, but scan-input hold at extraction was not compared pin by
  pin with the global-route estimate.
- No ``--release`` run was made on this build, and no clean-clone ``make ci`` was run after these
  changes, which touch no stage that CI runs.
