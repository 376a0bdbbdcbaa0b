Third make signoff run
======================

The third ``make signoff`` ran on a clean clone of main, with an empty HOME, on this machine
(15 cores, 47 GB). It is the first routed build with the scan chains ordered by clock leaf after
the tree, the scan-mode enable tree repaired at the tree stage, and global-route repair that runs
until setup keeps its margin.

The clone started at commit 3eba468 and built every stage up to the tree-stage repair
(``5_cts.odb``). The first global-route stage stopped its repair after one pass at +13.0 ps of
setup on the fitted estimate, because the loop ended at zero rather than at its 30 ps margin,
while the second build's extraction had read 27 ps less than its global-route estimate. The run
was stopped 20 minutes into detailed routing, the loop was changed (fdd6dc2), the ECO round's
handling of DRT-1231 was added (b488e49, d976481), the clone was moved to d976481 and
``make signoff`` went on. The content stamps of the stages up to ``5_cts`` were unchanged, so only
global route and the stages after it ran again. Two rows of ``signoff/pending`` were changed on
main while the sign-off command ran (section Sign-off). Every setting is the Makefile's: 8
threads a stage, 12 for detailed routing, ``ROUTE_END_ITER`` = 8, ``ECO_ROUNDS`` = 3.

Stages
------

.. include:: signoff_run3_stages.rst

Wall time by stage, from the logs' times: synthesis, floorplan and power grid 4 min, placement
14 min, scan 15 s, tree 9 min, tree repair 20 min, global route with repair 24 min (the run at
d976481), fill 2 min, detailed route 1 h 44 min (1 h 35 min in ``detailed_route``, 12 threads, 32.6 GB at
its peak), the ECO stage with its extraction 7 min, final 3 min, GDS 1 min, views 4 min, and
sign-off 37 min with the own checks beside it.

- The tree stage ordered the 12 chains by clock leaf: 1,003 hops between clock gates instead of
  8,116, and 2,295 between leaves instead of 8,668. The register-sink balance added 2,342 clock
  buffers and left the leaf nets of clk between 430.4 and 462.0 ps on the placement estimate.
- The tree-stage repair freed ``scan_mode`` for ``repair_design``, which found 172 slew misses and
  inserted 200 buffers. It then added 1,047 scan-input delay cells (7,684 in the second build)
  and 3,031 hold buffers, and read -17.2 ps of setup at SS and +1.2 ps of hold at FF.
- Global route ended with no overflow after one extra round, 723,501 um. Before repair the fitted
  estimate read -41.3 ps of setup at SS and -11.6 ps of hold at FF. The first pass (84 cells
  resized and 4 buffers for setup, 6,018 scan-input delay cells, 442 hold buffers) ended at
  +13.0 ps of setup, and the second pass (14 more delay cells) at +30.0 ps and +15.0 ps.
- Detailed route ended after round 7 with no violation and 600,099 um of wire (M2 130,090,
  M3 233,425, M4 146,370, M5 57,895, M6 31,003, M7 1,314 um).
- The ECO stage's extraction read +25.6 ps of setup at SS, +0.9 ps of hold at FF and no slew,
  capacitance or antenna miss, so it ran no round and passed the routed database on.

The scan order by leaf took the tree stage's delay cells from 7,684 to 1,047, but global route
added 6,018 where the second build added 3,828, so the two stages together added 7,065 against
11,512.

.. list-table:: Detailed route by round (12 threads)
   :header-rows: 1

   * - round
     - violations after it
     - minutes
   * - 0
     - 29,836
     - 26
   * - 1
     - 5,390
     - 29
   * - 2
     - 4,155
     - 23
   * - 3
     - 139
     - 14
   * - 4
     - 2
     - 2
   * - 5 to 7
     - 1, 1, 0
     - 1

Sign-off
--------

``scripts/signoff.sh`` ran ``signoff run signoff/evt_tile.toml -j 11 --record`` for 2,218 s
(37 min), with the own checks on 4 threads beside it. Its last line::

    SIGNOFF FAIL evt_tile (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Electrical failed only on its pending row, which this build no longer needed::

    FAIL  electrical   19 of 20 items passed, 618 s
            fail pending/*: nothing fails under the pending row evt_tile:electrical: remove the row

Every slew and capacitance item passed in every mode and corner. The worst slew is 0.2957 ns at
SS against 0.32 ns (``g_lane[1].u_lane/_16678_/A2``), and the worst capacitance 19.08 fF against
23.04 fF. The row was taken out of ``signoff/pending`` on main (7b2fc18) after the command had
read the file. The utilization row went out as well (5a537d6), since the own check now passes.
The release run below reads the file without them.

.. list-table:: Worst slack by mode and corner (sign-off, extracted)
   :header-rows: 1

   * - mode
     - setup SS (ps)
     - setup TT (ps)
     - setup FF (ps)
     - hold SS (ps)
     - hold TT (ps)
     - hold FF (ps)
   * - func
     - +25.6
     - +168.3
     - +224.1
     - +31.4
     - +19.9
     - +4.2
   * - shift
     - +836.6
     - +882.2
     - +907.2
     - +31.4
     - +19.9
     - +4.2
   * - bist
     - +25.6
     - +168.3
     - +224.1
     - +31.4
     - +19.9
     - +4.2

The worst setup path at SS runs from ``u_spm/buffer_words[248]`` to a lane register
(``g_lane[1].u_lane/g_bank[0].g_register[3].value[0]``), as in the second build. The worst hold
path at FF runs from ``u_ingress/in_data[300]`` to ``u_ingress/buf_data[1196]``, +4.2 ps, where the
flow's own extraction read +0.9 ps.

.. list-table:: Other figures of this run
   :header-rows: 1

   * - figure
     - value
   * - routing
     - 0 opens of 87,609 signal nets, 0 shorts, 0 rule violations
   * - DRC
     - 258 rules run, 0 missing shapes between the database and the GDS; the deck ran on 72 of
       the die's 357 windows
   * - LVS
     - 0 shorts, 0 opens of 87,611 nets, 0 unlabelled ports of 674
   * - clock-pin slew at TT
     - 48.71 ps (limit 60), 0 of 11,076 pins over
   * - port registers of clk, spread
     - 30.4 ps at SS, 21.7 ps at TT, 17.8 ps at FF in func and bist (limit 55.6 ps)
   * - power at virus load
     - 108.1 mW at TT, 89.5 mW of it in the macros
   * - static IR drop
     - 1.91 % on VDD, 1.88 % on VSS, both at ``g_ctx[0]`` (limit 2.4 %)
   * - utilization (sign-off)
     - 59.0 %
   * - cells (sign-off's count, buffers and ties aside)
     - 65,785
   * - placed standard cells (sign-off)
     - 86,745
   * - wire length
     - 600,100 um
   * - virus
     - 0.9582 instructions per cycle and lane

Own checks
----------

From ``scripts/signoff.sh``, on the routed netlist and, for the clock tree, the views' SPEF::

    PASS check-floorplan (10 s)
    PASS check-utilization (6 s)
    PASS check-vt-mix (7 s)
    PASS check-m7 (63 s)
    FAIL check-clock-tree (278 s)
    PASS check-scan-flush (368 s)
    PASS check-reset-x (42 s)
    PASS check-bist-gls (53 s)
    PASS check-abstract (108 s)
    PASS check-boundary (229 s)
    PASS check-bist-sdf-ss (478 s)
    PASS check-bist-sdf-ff (576 s)

Utilization is 58.7 % of the core without taps (59.0 % with them) against the 60 % ceiling:
11,632 um2 of cells and 7,303 um2 of macros in 32,245 um2.

The clock tree check read, at SS with derates off::

    clk      registers 10853   342.9   350.7   373.1   393.9   403.1      (min p5 mean p95 max, ps)
    violation: clk has 45.2 ps of setup skew on a register path at SS, above 25 ps
    violation: clk has 48.9 ps of hold skew on a register path at SS, above 25 ps
    violation: cfg_clk has 51.9 ps of setup skew on a register path at SS, above 25 ps

and 29.6 ps of setup and 31.9 ps of hold skew at FF. The second build read 50.0 and 43.1 ps at SS
and a latest register at 397.3 ps. The budget stays open (``signoff/pending``, row clock_skew).

Release run
-----------

With the electrical and utilization rows out of ``signoff/pending`` (clone at commit 9dd0b88,
``runs/signoff.csv`` as the build's sign-off run had written it, committed in 4df10f9), the
release bars were run on the same build, alone on 11 threads, from 07:05 to 07:31 (26 min)::

    signoff run signoff/evt_tile.toml --release -j 11 --out build/signoff/evt_tile_release
    PASS  electrical   19 of 19 items passed, 676 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS evt_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock check compared the project's copy of the locked limits and passed. Every figure matched
the build's first sign-off run.

Local CI
--------

``.ci/run`` on a clean clone of 41e4cee with an empty HOME and ``NUM_THREADS=4``, beside the release
run, passed all six steps in about 25 minutes (flow 1,247 s, function 658 s, early 203 s, placed
setup -3.8 ps).

Not done in this build
----------------------

- The clock skew budget of 25 ps is missed (own check, 45.2 ps at SS), and the latest register at
  403.1 ps stands above a quarter of the period.
- The register-file clock gating that clears the IR hot spots in the estimate is a patch and not
  in this build.
- No ECO round ran, so the DRT-1231 handling in ``flow/eco.tcl`` is still untried end to end.
