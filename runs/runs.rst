Runs
====

One row per run that decided something. Setup and hold are at SS in functional mode, with ideal
clocks and 70 ps of setup uncertainty up to placement and with the built tree (30 ps) after it,
where hold is also given at FF. Setup and hold after the tree are the flow's own figures with
estimated wires, not sign-off's, up to global routing. Rows after detailed routing are extracted,
and the DRC count is the router's own.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2, cells + macros)
     - record
   * - synthesis, ``LANES`` = 3 and 2
     - e9315cc
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 10,321 / 8,310 + 7,303
     - size.rst
   * - grid-only IR estimate
     - fa96ca6
     - power grid on a stand-in floorplan
     - 
     - 
     - 
     - 
     - 
     - core 177 x 142 um
     - ir_estimate.rst
   * - placement, ``LANES`` = 3
     - RTL of about 06:30, uncommitted
     - detailed placement
     - -336.8
     - -168.3
     - +9.9
     - 
     - 
     - 
     - place.rst
   * - placement, ``LANES`` = 2
     - 67fa43d
     - detailed placement
     - -256.9
     - -79.4
     - +9.8
     - 
     - 
     - 9,246 + 7,303
     - place.rst
   * - placement, ``LANES`` = 2
     - 67fa43d with lane and scratchpad edits
     - detailed placement
     - -123.0
     - -3.1
     - +9.9
     - 
     - 
     - 9,375 + 7,303
     - place.rst
   * - placement, ``LANES`` = 2, timing round 1
     - 67fa43d with RTL changes
     - detailed placement
     - -140.5
     - -0.87
     - +9.8
     - 
     - 
     - 
     - timing.rst
   * - placement, ``LANES`` = 2, timing round 2
     - 90e8416
     - detailed placement
     - -14.0
     - -0.40
     - +9.9
     - 
     - 
     - 9,777 + 7,303 (53.0%)
     - timing.rst
   * - grid-only IR estimate on the flow's floorplan
     - 139bd5b
     - power grid
     - 
     - 
     - 
     - 
     - 
     - die 202.66 x 163.08 um
     - ir_estimate.rst
   * - tree stage, first repair
     - 041e19e
     - clock tree and repair
     - -122.3
     - -0.52
     - +10.7 (FF)
     - 
     - 
     - 
     - clock_tree.rst
   * - tree stage, SI delay cells
     - 294054f
     - clock tree and repair
     - +8.1
     - 0
     - +10.3 (FF)
     - 
     - 
     - 
     - clock_tree.rst
   * - placement with pins on tracks
     - ba48ac2
     - detailed placement
     - +1.6
     - 0
     - +9.9
     - 
     - 
     - 53.0% at floorplan
     - route.rst
   * - tree stage on that placement
     - ba48ac2
     - clock tree and repair
     - +9.0
     - 0
     - +8.0 (FF)
     - 
     - 
     - 57.7% with taps
     - route.rst
   * - global route
     - ba48ac2
     - global route, stopped
     - 
     - 
     - 
     - 34,112 (one iteration)
     - 
     - 
     - route.rst
   * - placement density 0.54, global route
     - 5a91a74
     - global route, one iteration
     - -43.4 (placed)
     - 
     - +8.8 (FF, tree stage)
     - 64,563
     - 
     - 
     - route.rst
   * - one-corner tree stage
     - a003877 scripts, ba48ac2 placement
     - clock tree and repair
     - +11.2
     - 0
     - +8.7 (FF)
     - 
     - 
     - 
     - route.rst
   * - global route, 0.2 on every layer
     - 07b5c66
     - global route (repair stopped)
     - 
     - 
     - 
     - 0 after 33 rounds
     - 
     - 
     - route.rst
   * - global route, 0.1 on M3 and M5, and fill
     - 3939606
     - global route and fill
     - -161.1 (global-route wires)
     - -18.5
     - -55.2 (FF)
     - 0 after 10 rounds
     - 
     - 58% with fill counted out
     - route.rst
   * - detailed route, first attempts
     - 3939606, 4f3fb4f
     - stopped in the first round (DRT-0255, then DRT-0206)
     - 
     - 
     - 
     - 
     - 58,494 after round 1
     - 
     - route.rst
   * - detailed route, 5 rounds (``ROUTE_END_ITER`` = 4), ECO passed through
     - ae86850
     - GDS, views and the full sign-off run
     - -253.9 (extracted)
     - -107.8
     - -54.0 (FF)
     - 0
     - 296
     - 11,222 + 7,303
     - route.rst
   * - macros on the tracks from the floorplan, trial through fill (3 threads)
     - 88519b6
     - global route and fill
     - -148.8 (global-route wires)
     - -11.2
     - -66.2 (FF)
     - 0 after 11 rounds
     - 
     - 
     - route.rst
   * - repair on global routes, trial on the fill-stage input of 88519b6 (6 threads)
     - dab8704 scripts
     - global route with repair (``flow/groute_repair.tcl``)
     - +14.9 (global-route wires)
     - 0
     - +2.8 (FF)
     - not reported by the incremental router
     - 
     - 18,733 um2 (58%)
     - route.rst
   * - first ``make signoff``, clean clone, 9 rounds of detailed route
     - dab8704 (``scripts/signoff.sh`` of b9c0b50)
     - GDS, views, full sign-off run (SIGNOFF OPEN) and own checks
     - -207.1 (extracted)
     - -12.5
     - -20.2 (FF)
     - 0 after 11 rounds
     - 2
     - 11,340 + 7,303
     - signoff_run.rst
   * - build with the fitted global-route estimate and the trimmed die, one round of detailed route
     - a945316
     - detailed route round 0 (54,587 violations left), extraction; not finished
     - +9.0 (global routes), -15.2 (extracted)
     - 0.0, -0.03
     - +11.4, -6.5 (FF)
     - 0 (after pin access and congestion rounds)
     - 54,587
     - 19,309 um2 (60%)
     - closure.rst
   * - second ``make signoff``, clean clone, 8 rounds of detailed route, ECO passed through
     - 9622ac1 to the tree stage, 275b4a5 after it
     - GDS, views, full sign-off run (routing, DRC, LVS, slack and clocks pass; electrical open) and own checks
     - +2.9 (extracted)
     - 0.0
     - +8.1 (FF)
     - 0 after 1 round
     - 0
     - 12,044 + 7,303
     - signoff_run2.rst
   * - third ``make signoff``, clean clone, 8 rounds of detailed route, no ECO round needed
     - 3eba468 to the tree stage, d976481 after it
     - GDS, views, full sign-off run (every check passes; electrical failed only on its stale pending row), own checks (clock tree fails) and the release run
     - +25.6 (extracted)
     - 0.0
     - +4.2 (FF)
     - 0 after 1 round
     - 0
     - 11,632 + 7,303
     - signoff_run3.rst
   * - fourth ``make signoff``, clean clone, the release flow under signoff 1.6d
     - f540d61
     - GDS, views, full sign-off run (every check passes), own checks (clock tree fails)
     - +25.9 (extracted)
     - 0.0
     - +4.2 (FF)
     - 0 after 1 round
     - 0
     - 11,632 + 7,303
     - signoff_run4.rst
   * - Vt balance of the fourth build's routed tree, 1800 s
     - a6c85ff
     - vt stage on the ECO stage's database, clock tree check
     - +26.1 (extracted)
     - 0.0
     - +4.2 (FF)
     - 
     - 
     - 11,632 + 7,303
     - vt_balance.rst
   * - fifth ``make signoff``, the fourth build through the ECO stage, then ``VT_BALANCE=1``
     - f540d61 to the ECO stage, fc69604 after it
     - GDS, views, full sign-off run (every check passes), own checks (clock tree and hot spots fail)
     - +26.1 (extracted)
     - 0.0
     - +4.2 (FF)
     - 0 after 1 round
     - 0
     - 11,632 + 7,303
     - signoff_run5.rst
   * - sixth ``make signoff``, grid change over the register files, from the power grid on
     - fc69604 with the grid change to the ECO stage, d0258f9 after it
     - GDS, views, full sign-off run (every check passes), own checks (clock tree and hot spots fail); ECO round failed to route, round 0 kept
     - +37.1 (extracted)
     - 0.0
     - +4.3 (FF)
     - 0 after 1 round
     - 0
     - 11,560 + 7,303
     - ir_hotspots_build.rst
   * - ECO stage and Vt balance judged one corner a session, on the sixth build's ECO database
     - a503755, 7977c9a
     - eco and vt stages in scratch folders, clock tree check (passes at SS and FF)
     - +37.1 (extracted)
     - 0.0
     - +4.3 (FF)
     - 
     - 
     - 11,560 + 7,303
     - eco_judge.rst
   * - seventh ``make signoff``, every stage from synthesis on one clean clone
     - 33053c9 to the route stage, 7977c9a after it
     - GDS, views, full sign-off run (every check passes), own checks (clock tree and hot spots fail)
     - +36.9 (extracted)
     - 0.0
     - +4.9 (FF)
     - 0 after 1 round
     - 0
     - 11,560 + 7,303
     - signoff_run7.rst
   * - first egress repair, an outgoing message per class, synthesis and floorplan only
     - 7eebdcb
     - floorplan (stopped: 54.4% at the floorplan)
     - 
     - 
     - 
     - 
     - 
     - 10,237 + 7,303 (floorplan)
     - signoff_run8.rst
   * - eighth ``make signoff``, repaired RTL and widened die, through detailed routing
     - 55d9067
     - route
     - +30.4 (global routes)
     - 0.0
     - +15.0 (FF, global routes)
     - 0
     - 0 after 8 rounds
     - 11,992 + 7,303
     - signoff_run8.rst
   * - eighth build, ECO stage of d5a0965
     - d5a0965
     - eco (round 1 left its 6 new nets unrouted, round 0 kept), stopped in sign-off
     - +34.5 (extracted)
     - 0.0
     - -1.1 (FF), 19 slew misses
     - 
     - 0
     - 11,992 + 7,303
     - signoff_run8.rst
   * - eighth build from the ECO stage, mended incremental global route
     - 6cd9107
     - GDS, views, full sign-off run (clocks fails on TT clock-pin slew), own checks (clock tree, hot spots and utilization fail)
     - +25.8 (extracted)
     - 0.0
     - +0.3 (FF)
     - 0
     - 0
     - 11,992 + 7,303
     - signoff_run8.rst
   * - ninth ``make signoff``, slot move and load-sized sink buffers, through the sign-off command
     - fbe7963 (own checks at f3ae727)
     - GDS, views, full sign-off run (SIGNOFF PASS on a database that the router had left with 26 violations), own checks
     - +41.5 (extracted)
     - 0.0
     - +4.1 (FF)
     - 0
     - 26 (ECO round kept with them)
     - 12,203 + 7,303
     - signoff_run9.rst
   * - ninth build from the new mend stage
     - 3566c4b
     - mend (0 router violations after one attempt), GDS, views, full sign-off run (SIGNOFF PASS), own checks (clock tree, utilization and hot spots fail)
     - +41.5 (extracted)
     - 0.0
     - +4.1 (FF)
     - 0
     - 0
     - 12,203 + 7,303
     - signoff_run9.rst
   * - tenth ``make signoff``, tree balanced on a global route, first pass
     - 650417a (synthesis to scan at 6017854, tree at 5120a4f)
     - GDS, views, full sign-off run (SIGNOFF FAIL: slack, electrical, after an ECO round stopped on DRT-1231), own checks (clock tree and hot spots fail, utilization passes)
     - +46.5 (extracted)
     - 0.0
     - -7.5 (FF, shift), 18 slew misses
     - 0
     - 0
     - 11,733 + 7,303
     - signoff_run10.rst
   * - tenth build, second pass from the ECO stage
     - 487cf3f
     - eco (one round, early clock pin, SE nets routed again), vt, mend, GDS, views, full sign-off run (SIGNOFF PASS), own checks (clock tree insertion delay and hot spots fail)
     - +44.0 (extracted)
     - 0.0
     - +5.2 (FF)
     - 0
     - 0
     - 11,744 + 7,303
     - signoff_run10.rst
