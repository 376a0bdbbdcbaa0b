Clock tree by level, balanced again on the groute stage's route
================================================================

This is the fourth tree for the 25 ps skew budget and the insertion delay target (well under a
quarter of the period, 278 ps). The three before it are in signoff/pending (row ``clock_skew``)
and in runs/clock_tree.rst, runs/clock_branches.rst and runs/clock_tree_levels.rst.

The tree of runs/clock_tree_levels.rst (tree 8) is now the tree stage of the flow, from its patch
against commit f177485, which applied to commit ffe772f without change. It met the targets on
the tree stage's own global route, but not on a fresh one once the scan chains were ordered by
clock leaf. This record finds why, adds the fix, and follows the tree through detailed routing, extraction
and sign-off. The flow is unchanged: the tree stays a patch, ``runs/clock_tree_route/clock_tree_route.patch``
(``patch -p1`` from the root of commit ffe772f; branch commits 9734545 and the report script after it).

Every database below starts from one ``make groute`` of a clean clone of commit ffe772f (build
``b10``): its ``4_scan.odb`` for the new tree, and its own ``6_groute.odb`` as the reference. The
new tree stage ran with 4 threads, the cts stage and the groute stage with 8, all with the scripts
of commit 9734545. Skew and latency come from ``scripts/check_clock_tree.tcl``, derates off, one
corner a session, on the database's own global routes (``PARASITICS=global_routing``) or on a
fresh global route with the groute stage's layers (``PARASITICS=fresh_route``, no pin access).

Why the top of the tree moved
-----------------------------

``scripts/tree_levels_report.tcl`` printed the arrival at the input of every cell above the
first level, at SS, once on the tree stage's own route (stored in ``5_tree.odb``) and once on a
fresh route of the same database. The cells below the port buffer moved:

.. list-table:: Arrival at the cell's input, SS, derates off (ps)
   :header-rows: 1

   * - cell
     - tree stage's route
     - fresh route
     - change
   * - ``clktree_port``
     - 6.9
     - 6.9
     - 0
   * - ``clktree_root_0``
     - 52.2
     - 53.9
     - +1.7
   * - ``clktree_root_1``
     - 55.0
     - 66.2
     - +11.2
   * - ``clktree_3_0`` to ``clktree_3_4``
     - 96.6 to 108.5
     - 98.6 to 114.9
     - -9.9 to +14.3
   * - 34 second-level cells
     - 139.2 to 158.9
     - 141.3 to 160.8
     - -13.3 to +15.0

The port buffer stands beside the ``clk`` port at (4.2, 39.7) um and drives both roots, at
(60.5, 85.0) and (127.5, 87.8) um, on one net; each root drives two or three third-level cells up
to 70 um away. A new route of these nets shifts whole halves and quarters of the tile against
each other by 10 to 15 ps. The balance of the tree stage is exact only on the route it was made
on, and no later stage routes the tile that way again: the groute stage runs pin access and a
new global route, and detailed routing follows that route's guides.

The fix
-------

The groute stage now balances the tree again on its own route, before any timing repair
(``flow/groute_balance.tcl``), with the procedures and settings of the tree stage: first-level
cells whose leaves are early get delay buffers toward the 90th percentile, then the leaf drivers
are resized in two rounds, each change routed again incrementally before the next is timed. That
session has SS alone loaded, as the tree stage does, and writes ``6_groute_balance.odb``. The
repair on global routes follows in a session of its own (``flow/groute.tcl``): in one session
with the balance, the first ``repair_timing`` after the balance's incremental routes stopped with
``EST-0104`` (inconsistent parasitics state), twice, once with the SDC read again and once with
only its derates set again.

The global-route layers (signals M2 to M7, the clock trunk on M6 and M7 with its double rule
kept) now stand in one file, ``flow/groute_layers.tcl``, which the tree stage, the groute stage,
the ECO stage and the clock tree check's fresh route read.

Results
-------

.. list-table:: SS unless noted, derates off
   :header-rows: 1

   * - figure
     - flow of ffe772f, groute stage's routes
     - tree 8, fresh route of ``5_tree.odb``
     - tree 8 with the groute-stage balance, groute stage's routes
     - target
   * - clk registers, min / 5% / mean / 95% / max (ps)
     - 365.0 / 373.1 / 395.0 / 421.1 / 430.9
     - 232.5 / 243.0 / 257.9 / 271.7 / 277.4
     - 252.2 / 257.0 / 263.9 / 269.9 / 275.5
     - below 278
   * - clk SRAM clock pins (ps)
     - 402.4 to 423.5
     - 238.5 to 272.9
     - 256.4 to 267.1
     - 
   * - register-path skew, setup / hold (ps)
     - 54.3 / 56.2
     - 40.4 / 37.8
     - 18.1 / 17.8
     - 25
   * - pin pairs above 25 ps, setup / hold
     - 3,713 / 1,109 of 28,091
     - 1,186 / 97 of 28,121
     - 0 / 0 of 28,079
     - none
   * - register-path skew at FF, setup / hold (ps)
     - not run
     - not run
     - 18.3 / 14.0
     - 25
   * - clk registers at FF, min / max (ps)
     - not run
     - not run
     - 172.6 / 195.6
     - 
   * - cfg_clk register paths, setup / hold (ps)
     - 60.1 / 5.1
     - 5.4 / 6.4
     - 6.8 / 6.7
     - 25
   * - buffers and clock gates in the clk network
     - 5,228 and 414
     - 684 and 1,043
     - 740 and 1,043
     - 
   * - check_clock_tree
     - FAIL
     - FAIL
     - PASS at SS and FF
     - 

The groute-stage balance read the leaves at 244.6 to 270.7 ps on the new route (tree stage:
243.3 to 263.7 ps on its own), delayed 48 first-level cells toward 264.6 ps, then resized 233
and 15 leaf drivers and delayed 7 and 4, and left the leaves at 253.4 to 273.2 ps::

    [INFO FLW-0130] Route balance, first level: 1280 register leaves of clk and cfg_clk, min 244.6, 5% 252.1, 50% 259.2, 95% 265.9, max 270.7 ps; SRAM leaves 243.3 to 267.1 ps.
    [INFO FLW-0131] Route balance, first level: 48 first-level cells delayed toward 264.6 ps.
    [INFO FLW-0132] Route balance, leaves 1: 233 leaf drivers resized and 7 delayed toward 267.9 ps.
    [INFO FLW-0132] Route balance, leaves 2: 15 leaf drivers resized and 4 delayed toward 268.2 ps.
    [INFO FLW-0130] After route balance: 1280 register leaves of clk and cfg_clk, min 253.4, 5% 255.8, 50% 262.9, 95% 269.6, max 273.2 ps; SRAM leaves 256.4 to 267.1 ps.

Timing through the stages, derated, flow estimates:

.. list-table::
   :header-rows: 1

   * - stage
     - flow of ffe772f
     - tree 8 with the groute-stage balance
   * - cts stage, setup SS / hold FF / TNS
     - -17.2 ps / +1.2 ps / -41.2 ps
     - +9.2 ps / +13.3 ps / 0
   * - groute stage before repair, setup SS / hold FF
     - -41.3 ps / -11.6 ps
     - -106.3 ps / -19.2 ps (TNS -4.47 ns)
   * - groute stage after repair, setup SS / hold FF
     - +30.0 ps / +15.0 ps after two passes
     - +33.2 ps / +15.0 ps after one pass
   * - cell area after the groute stage
     - 19,026 um2 (59%)
     - 18,537 um2 (57%)

The latest register is 2.5 ps under the insertion target on these routes, which meets it but is
not well under it. The tree has six cells above each leaf, SLVT ``BUFx24`` of about 35 ps each
at SS, and the port buffer's net and the root nets carry about 45 ps of wire.

Detailed routing, extraction and sign-off
-----------------------------------------

``make signoff`` then ran in the same work tree on these databases (fill onward, 12 routing
threads). Detailed routing ended at 0 violations in 25 min (39,056 at iteration 0, peak 16.3 GB).
The ECO stage's extraction read setup +33.5 ps at SS, hold -14.0 ps at FF and 8 slew pins. Its
round (the first one run on a real miss) hit DRT-1231 twice on ``SE`` pins of scan-enable buffers
(``net7428``, ``net7420``), took those nets' wires out as scripted, and ended at 218 violations
(116 shorts on M2) with unrouted nets, so round 0 was kept (FLW-0083, FLW-0088).

``scripts/check_clock_tree.tcl`` on the extracted SPEF: clk registers 246.3 to 299.3 ps at SS
(172.7 to 226.8 ps at FF), register-path skew 44.3 / 38.2 ps at SS and 47.5 / 39.3 ps at FF:
FAIL. The insertion delay fell from 403.1 to 299.3 ps against the released build; the skew did
not improve. Sign-off: ``SIGNOFF FAIL``, 25 passed; failed drc (12 M6.W.3 markers, where the
double-width trunk jogs vertically on M6, and 2 V1.S.2), slack (hold at FF -14.0 ps, 78
endpoints, every mode) and electrical (8 slew pins, worst 0.5165 ns at
``g_lane[1].u_lane/_15182_/B``). The other own checks passed (floorplan, utilization, Vt mix,
M7, scan flush, reset-x, BIST, abstract, boundary, BIST with SDF at SS and FF).

Why the extraction differs from the global route: the guides put the trunk's vertical runs on
M7 (``clktree_port_net`` M6 127 um, M7 101 um; ``clktree_3_3_net`` M7 118 um), and the detailed
router laid them on M5 (95 to 170 um of M5 per trunk net, none on M7). M7 keeps every third
track for the chip and its power landings take the others, so a double-width, double-spaced wire
finds no room there. Second-level inputs whose nets run mostly on M5 arrived 20 to 29 ps later
than the estimate; those mostly on M6 within 10 ps. This is the cause of the 44.3 ps.

What failed or went unchecked
-----------------------------

- The tree does not hold after detailed routing (44.3 ps), and the build fails sign-off, so it
  is not in the flow. The next attempt follows from the cause above: trunk on M5 and M6, where
  guides and wires agree, at single width with double spacing (no M6.W.3), and the clock wire
  estimate set to those layers. It was prepared and not run.
- The ECO round failed on its first real use (DRT-1231, then unrouted nets).
- The fresh-route figures of tree 8 were read without pin access; the groute stage runs it.
- The first groute-stage session and the repair session are separate because of EST-0104; the
  cause inside the tool was not found.
- ``scripts/placement_rc_calibrate.tcl`` and ``flow/floorplan.tcl`` still set the clock layers to
  M4 to M7. The first is a calibration run kept as it was made, and the floorplan's setting comes
  before any clock net is built; neither was changed.
