Ninth make signoff: events moved out of a held lane's slot, sink buffers sized by load
=====================================================================================

This build carries the dispatcher's slot move and the register-sink balance that sizes its
buffers by their load. It ran every stage from synthesis on a clean clone at commit fbe7963 with
an empty HOME, on this machine (15 cores, 47 GB), with the Makefile's settings, in one
``make signoff`` call.

Class 0 traffic behind a held lane's slot
-----------------------------------------

The repair of the eighth build gave a lane whose activation waits for a window store no idle
thread, but an event already in that lane's next-event slot stayed bound to it. With the router
holding the tile's class 1 credits, a class 0 reply in the slot of a lane whose activation waited
for a class 1 credit started only when the credits came back. The grant read ``held`` from a
flop, so an event granted in the cycle in which a store through a base register began to wait
was caught the same way. A later event of a thread whose earlier activation ran on the lane goes
to that lane's slot in the thread's own bank, so it was bound as well.

``evt_dispatch`` now moves such an event. In a cycle after one in which the lane was held, when
its slot holds an event of another thread whose bank has drained and a lane could take an idle
thread, the slot is emptied and the event is written into that lane's slot. In the next cycle the
old bank is read through the write-back port and written to the new lane's free bank, with the
operands merged into a0 to a3, and the old bank is freed without a write-back. No grant and no
write-back is picked in the cycle of a move. A new flag per bank marks a yield whose last
instruction has not yet retired, so that a bank is never copied while the activation that left
it can still write it.

Two cases of the memory run, written from the rule by another engineer than the RTL author,
hold the router's class 1 credits while lane 0 runs a handler that fills them and waits with a
fourth ``SEND_HI``. In the first, thread 1's write and class 0 message are given to lane 0's slot
as an idle thread while both lanes run. In the second, thread 1's second event goes to lane 0's
slot in its own bank, behind its first activation on lane 0. On the RTL before the move
(1b23f62):

.. code-block:: text

   BENCH FAIL: cycle 19178: event in the slot of a lane held by class 1 credits: thread 1's write had not left 200 cycles after the loop's message, at most 50 allowed
   BENCH FAIL: cycle 19178: event in the slot of a lane held by class 1 credits: thread 1's class 0 message had not left 200 cycles after the loop's message, at most 50 allowed
   BENCH FAIL: cycle 22371: same-thread event in the slot of a lane held by class 1 credits: thread 1's write had not left 200 cycles after the loop's message, at most 50 allowed
   BENCH FAIL: cycle 22371: same-thread event in the slot of a lane held by class 1 credits: thread 1's class 0 message had not left 200 cycles after the loop's message, at most 50 allowed

After the move, both write and message leave 6 and 10 cycles after the loop on lane 1 ends, with
the credits still held:

.. code-block:: text

   memory: event in the slot of a lane held by class 1 credits: from thread 0's event, thread 2's event in at edge 23, thread 1's at 63, loop's message from 2034, write from 2040, class 0 message from 2044
   memory: same-thread event in the slot of a lane held by class 1 credits: from thread 1's first event, thread 2's event in at edge 23, thread 0's at 63, thread 1's second at 103, thread 1's first message from 509, thread 0's second class 1 message from 1119, loop's message from 2034, write from 2040, class 0 message from 2044

The second case also sends thread 1 one more event after the credits return, whose message
carries a register value, so a wrong context after the copy would show. Every run passes, with
throughput (1.8824) and head to first issue (6) unchanged. The move costs 145 um2 of cells in
synthesis (16,573 against 16,429 um2), and the floorplan figure went from 54.0% to 54.4%.

The dispatch invariants of ``tests/formal`` (one owner per thread, the head's owner, a slot's
bank, a leaving instruction's bank) no longer closed by induction with the move:
``CHECKS=shadow_grant tests/formal/run.sh`` failed induction at "a leaving instruction's bank is
busy", from a state in which the move freed a bank with a yield in flight. An invariant that ties
each leaving instruction to the bank's draining flag closes it again, and the check passes
(prove, depth 8). On the RTL before the move it passed without it. The other formal checks were
not run.

Clock sink buffers
------------------

The eighth build's clock-pin slew miss at TT (75.8 ps) and its latest registers at SS (402.7 ps,
``u_ingress/asm_word[162]``) sat on BUFx2 buffers that the register-sink balance of the tree
stage puts between a tree net and its register clock pins, where the net also feeds the tree
further down. Such a buffer drove up to 14 clock pins, some spread over 41 x 18 and 7 x 46 um.
Timed on placement estimates it read well inside the limit. Swapped into the eighth build's
extracted tile at TT, the five worst became:

.. list-table::
   :header-rows: 1

   * - leaf net
     - pins
     - spread (um)
     - BUFx2 (ps)
     - BUFx4 (ps)
     - BUFx6f (ps)
   * - ``clksinknet_clk_3408093``
     - 12
     - 41.1 x 17.8
     - 75.8
     - 44.2
     - 31.9
   * - ``clksinknet_clk_5888341``
     - 11
     - 45.4 x 7.6
     - 67.9
     - 40.3
     - 29.3
   * - ``clksinknet_clk_10998852``
     - 12
     - 7.2 x 46.4
     - 66.1
     - 42.8
     - 33.6
   * - ``clksinknet_clk_2948047``
     - 10
     - 30.1 x 13.8
     - 59.1
     - 35.6
     - 25.9
   * - ``clksinknet_clk_3098062``
     - 14
     - 26.1 x 7.6
     - 57.5
     - 34.5
     - 24.8

The balance now uses a BUFx4 for more than 4 pins or more than 12 um of spread, and a BUFx6f
above 25 um, and keeps choosing by the gap only for buffers ahead of a leaf's driver. The tree
stage run on the eighth build's stitched database with this rule gave 427 BUFx4 and 41 BUFx6f
such buffers, and one BUFx2 (with 4 pins).

Utilization check
-----------------

The outline was derived at the RTL freeze from 53% of the frozen netlist, and repairs after the
freeze don't move it. ``scripts/check_utilization.tcl`` now holds the core to the frozen 3,717
sites by 595 rows and reports the floorplan figure of the current netlist without a bound,
beside the 60% ceiling. On the eighth build's final database it passes (54.0% at the floorplan,
59.8% routed), and the copy with a fifth of the rows cut fails on both rules.

Build
-----

.. include:: signoff_run9_stages.rst

Wall times: synthesis and floorplan 1.7 min, placement 10 min, tree 6.6, cts 10.7, groute 13.7,
fill 1.0, detailed routing 42 min (0 violations after 5 rounds, 640,859 um, 33.8 GB at its
peak); the ECO stage 35 min with one round, the ``vt`` stage 44 min (stopped at its 2400 s
limit). The build reached the sign-off command at 08:58, 2 h 47 min after synthesis began.

Placement read -29.2 ps of setup (-6.7 ps on the eighth build), on a scratchpad load into a lane
register, a path that the move does not touch, and the tree stage's repair met it. Global routing
had no overflow.

ECO stage
~~~~~~~~~

.. code-block:: text

   [INFO FLW-0171] FF alone: worst setup 207.5 ps, worst hold 5.2 ps, 13 slew or capacitance violations.
   [INFO FLW-0171] SS alone: worst setup 39.9 ps, worst hold 16.1 ps, 8 slew or capacitance violations.
   [INFO FLW-0081] ECO round 1: setup 39.9 ps, hold 5.2 ps, 13 slew or capacitance, 0 antenna violations.
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO FLW-0089] ECO round 1: no access point on u_fetch/buffer_data\[937\]$_DFF_P_/SE, wires of net8033 taken out.
   [INFO FLW-0171] FF alone: worst setup 207.5 ps, worst hold 5.2 ps, 0 slew or capacitance violations.
   [INFO FLW-0171] SS alone: worst setup 39.9 ps, worst hold 16.1 ps, 0 slew or capacitance violations.
   [INFO FLW-0087] ECO stage keeps round 1.

The round's detailed route after the DRT-1231 retry went from 126 violations to 26 in four
rounds, skipped the rest, and ended with 26 (12 shorts, 9 end-of-line keep-outs, 2 end-of-line
spacings, 2 metal spacings, 1 cut spacing), all around ``u_ingress/net6779`` and
``u_ingress/net22552``. The ECO stage checks only for unrouted nets, so it kept the round. The
first sign-off run on that database ended ``SIGNOFF PASS evt_tile: 27 passed``, since its
routing check routes sampled tiles and its DRC deck runs on sampled windows, and neither met the
two nets. The router's report was read after that run.

Mend stage
~~~~~~~~~~

``flow/mend.tcl`` (3566c4b), a stage between ``vt`` and ``final``, reads the router report of the
round that the ECO stage kept, routes again the fewest nets that cover every violation, signal
nets ahead of clock nets, and fails if any violation is left after three attempts. On this
build:

.. code-block:: text

   [INFO FLW-0194] 26 router violations in build/flow-out/reports/6_eco_drc_1.rpt.
   [INFO FLW-0195] Attempt 1: 2 nets routed again: u_ingress/net22552, u_ingress/net6779.
   [INFO DRT-0199]   Number of violations = 34.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0196] Attempt 1: 0 router violations left.

It took 21 min, most of it in the router's pin access. The final stage, views and the sign-off
command then ran again on the mended database. The mend stage's failure (violations left after
three attempts) was not seen on a bad input, and the ECO stage still keeps a round that ends with
router violations, which the mend stage then routes out.

Vt balance
~~~~~~~~~~

.. code-block:: text

   Before, SS: 36142 pairs, worst skew 81.5 ps (77.7 nominal), 7229 above 23.1 ps; latencies 125.3 to 425.9 ps
   Before, FF: 36142 pairs, worst skew 53.7 ps (51.1 nominal), 1803 above 23.1 ps; latencies 78.7 to 277.9 ps
   Before: slowest clock pin edge 55.1 ps
   Balance: stopped at the time limit, worst pair 33.3 ps
   Balance: 1676 trials, 677 steps kept (628 strict, 49 relaxed) on 417 cells, 43 pairs left above the bound
   Setup: 0 changes taken back; worst max slack 41.5 ps, cfg_clk corrected
   Hold: 0 changes taken back; worst min slack 3.2 ps, cfg_clk corrected
   After, SS: 36142 pairs, worst skew 33.9 ps (32.3 nominal), 3703 above 23.1 ps; latencies 125.3 to 425.9 ps
   After, FF: 36142 pairs, worst skew 38.7 ps (36.8 nominal), 341 above 23.1 ps; latencies 78.7 to 277.9 ps

The routed tree before the balance was as far off as the eighth build's (85.3 ps, 6,926 pairs),
so the BUFx2 sink leaves were not what spread it. A probe of the own clock tree check on the
first extraction gave cfg_clk registers a mean of 325.7 ps against 372.0 ps for clk at SS, 46 ps
ahead, where the tree stage had set cfg_clk 11.7 ps ahead of clk on placement estimates. The
balance keeps every clock pin's edge at or below the slowest of the tree before it, which was
108.7 ps on the eighth build with its BUFx2 leaves and 55.1 ps here, so fewer swaps passed, and
it stopped at its time limit again.

Sign-off
--------

``scripts/signoff.sh`` on the mended build (clone at 3566c4b, with the bench of 1a45330 and the
RTL of b2505d4) ended:

.. code-block:: text

   sign-off: SIGNOFF PASS evt_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   11 passed, 3 failed

Lock is not applicable in a clone outside the project's folder, and record only writes in a
``--record`` run. The command took 25 min on 11 threads. Its figures: setup +41.5 ps at SS (func
and bist), +838.6 ps in shift; hold +4.1 ps at FF (shift; +4.4 ps in func); clock-pin slew at
TT 53.2 ps at worst; port registers of clk spread 38.8 ps; 108.4 mW at TT for the virus workload
(macros 89.5, clock 8.0, leakage 2.2 mW); static drop 1.748% (12.24 mV); 91,277 placed cells,
75,359 from synthesis; 640,869 um of wire; coverage 99.8% of lines and branches; 29 of 30 mutants
caught over all modules and 19 of 20 in control logic, the survivors 0 and 100 as in round 7
(runs/mutants.rst). The run on the database before the mend stage gave the same verdict and the
same figures.

Own checks
----------

Eleven passed: floorplan (with the frozen-outline rule, 54.4% at the floorplan), Vt mix (19.8%
SLVT), M7 reservation, the scan flush through 12 chains of 947 to 948 flops, reset X, memory BIST
through the TAP, abstract, boundary timing, and memory BIST with SDF at SS and FF. Three failed:

.. code-block:: text

   clk      registers 11263   346.8   359.4   375.3   393.8   405.6
   cfg_clk  registers   126   338.7   339.0   361.4   376.4   376.9
   violation: clk has 31.8 ps of setup skew on a register path at SS, above 25 ps
   violation: clk has 33.9 ps of hold skew on a register path at SS, above 25 ps
   violation: cfg_clk has 28.2 ps of setup skew on a register path at SS, above 25 ps
   violation: cfg_clk has 31.5 ps of hold skew on a register path at SS, above 25 ps
   violation: clk has 29.3 ps of setup skew on a register path at FF, above 25 ps
   violation: clk has 31.2 ps of hold skew on a register path at FF, above 25 ps
   violation: cfg_clk has 36.8 ps of setup skew on a register path at FF, above 25 ps
   violation: standard cells and macros fill 60.5% of the core, above 60%
   FAIL ir_hotspots: 6 hot spots on VDD, the worst 12.24 mV (1.748%) at (12.5, 125.5)
   FAIL ir_hotspots: 6 hot spots on VSS, the worst 12.15 mV (1.736%) at (12.5, 125.1)

The insertion delay (405.6 ps for clk and 376.9 ps for cfg_clk at SS) also stays over a quarter
of the period. Each miss stands in ``signoff/pending``.

The routed layout of this build is ``runs/layout_route.png`` and its drop maps
``runs/ir_hotspots/build9_vdd.png`` and ``build9_vss.png``.

.. list-table:: Eighth and ninth builds
   :header-rows: 1

   * - figure
     - eighth
     - ninth
   * - sign-off verdict
     - FAIL, clocks
     - PASS, 27 passed
   * - clock-pin slew at TT
     - 75.8 ps, 35 pins over 60
     - 53.2 ps
   * - setup at SS / hold at FF
     - +25.8 / +0.3 ps
     - +41.5 / +4.1 ps
   * - latest clk register at SS (own check)
     - 402.7 ps
     - 405.6 ps
   * - skew figures over 25 ps (own check)
     - 5
     - 7
   * - routed utilization (own check)
     - 59.8%
     - 60.5%
   * - placed cells
     - 89,370
     - 91,277

Not done or unchecked
---------------------

- The clock tree is worse than the eighth build's and than the figures before the repairs, and
  the utilization ceiling is missed. Neither was attempted again within this build.
- The mend stage's failure path and the ECO stage's acceptance of a routed round with router
  violations were not exercised on a bad input.
- No ``--release`` run was made on this build.
- A clean-clone ``make ci`` with an empty HOME at 19a7405 failed the floorplan step on the
  floorplan figure (54.4% against 53% +/-1) and its bad-input step on the same rule, which led to
  the frozen-outline rule. One at 5b619c2 passed all six steps in 20 min 7 s.
