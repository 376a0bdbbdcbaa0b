Pins, global route and the first full sign-off run
==================================================

West-edge pins
--------------

The first global route on the tree-stage database stopped in pin access::

    [ERROR DRT-0074] No access point for PIN/axi_araddr[2].
    Error: groute.tcl, 18 DRT-0074

All 140 west pins failed. They were drawn 0.024 um wide and 0.384 um tall on M4, which is a
horizontal layer, so no M4 track ran into them. Each pin is now a 0.384 um stub along its
layer's direction, centred on a track (commit ba48ac2), and the flow was rebuilt from the
floorplan. Pin access then found an access point for every pin.

.. list-table::
   :header-rows: 1

   * - build
     - placed setup
     - tree stage setup SS
     - hold SS
     - hold FF
   * - 90e8416 placement, tree of 294054f
     - -14.0 ps
     - +8.1 ps
     - +17.9 ps
     - +10.3 ps
   * - ba48ac2
     - +1.6 ps
     - +9.0 ps
     - +18.4 ps
     - +8.0 ps

Global route does not converge
------------------------------

On the ba48ac2 tree-stage database, global routing ran its extra iterations for over 20 minutes
(about two minutes each) without finishing, taking the non-default rules off clock nets
between rounds (``GRT-0273``). The run was stopped. Three diagnostic runs on copies followed, with
all non-default rules removed first:

.. list-table::
   :header-rows: 1

   * - run
     - adjustment M2-M3 / M4-M7
     - result
   * - one extra iteration, congestion allowed
     - 0.35 / 0.25
     - 34,112 overflows in 70 s, wire 1,240,232 um
   * - 30 extra iterations
     - 0.35 / 0.25
     - stopped after 9 iterations, still congested
   * - 30 extra iterations
     - 0.20 / 0.20
     - no overflow after 23 iterations, 56 min 44 s, wire 1,360,476 um

The last run converged::

    M2              732121        334717           45.72%             0 /  0 /  0
    M3              908925        633057           69.65%             0 /  0 /  0
    M4              702991        315170           44.83%             0 /  0 /  0
    M5              714836        439232           61.45%             0 /  0 /  0
    M6              474824        152297           32.07%             0 /  0 /  0
    M7              408562        157540           38.56%             0 /  0 /  0
    Total          3942259       2032013           51.54%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:56:44

So the stage's layer adjustments were too tight for this tile rather than the demand too high for
it. ``flow/groute.tcl`` now uses 0.2 on every layer and takes the tree's non-default rules off
before routing (commit of this record). That stage has not been run again, no detailed route
was started, and the timing repair on global routes is still to be seen. M3 at 70% of its
derated capacity is the layer to watch in detailed routing.

The report of the first, one-iteration run::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              577077        241242           41.80%             5 /  1 / 162
    M3              737426        527833           71.58%             1 /  7 / 19045
    M4              691648        284720           41.17%             5 /  1 / 560
    M5              703004        467408           66.49%             1 /  5 / 8429
    M6              428914        131876           30.75%             4 /  1 / 829
    M7              383037        216349           56.48%             0 /  5 / 5087
    Total          3521106       1869428           53.09%            16 / 20 / 34112

The overflow is vertical (22,739 of 24,267 in the report's regions), on M3, M5 and M7, while
the horizontal layers stand at 31 to 42% of their capacity. Binned by 20 um, it lies in the lane
band from x = 20 to 140 um and y = 60 to 110 um, under the context row, and in the 6 um
channels between the context macros. The nets named in the regions are mostly the lanes',
ingress's, fetch's, dispatch's and the context buses (``load_regs``, ``ctx_rdata``,
``ctx_wdata``).

.. image:: congestion_groute.png

The picture shows that overflow over the die (red, brighter for more), drawn from the same
report by ``scripts/congestion_png.py``.

Reading of the cause: the context macros' pins face west into 6 um channels, and the load and
write-back buses of both lanes run from there down into the lane register banks, all on the
vertical layers. The global router also counts the reserved M7 tracks as free (M7 loses only
18% of its capacity at an adjustment of 0.15), so M7's real capacity is lower than shown.

Spreading the lane band was tried first, at global route. The placement density was set to
0.50 (the placer raised it to 0.54, its least legal value) in a separate build from the same
floorplan (``make cts OUT=build/exp-dens PLACE_DENSITY=0.50``, commit 5a91a74, which also has
the one-corner tree stage). The same one-iteration global route then gave:

.. list-table::
   :header-rows: 1

   * - placement density
     - placed setup
     - tree stage setup SS / hold FF
     - M3 / M5 / M7 usage
     - overflow
     - wire
   * - 0.60
     - +1.6 ps
     - +9.0 / +8.0 ps
     - 71.6 / 66.5 / 56.5%
     - 34,112
     - 1,240,232 um
   * - 0.54
     - -43.4 ps
     - +9.1 / +8.8 ps
     - 80.8 / 72.8 / 61.2%
     - 64,563
     - 1,344,304 um

Spreading made the vertical overflow nearly twice as large, so the demand is not local packing
but the length of the vertical buses between the context row and the lanes. If detailed routing
does not close with the looser adjustment, the next attempts, to be judged at global route in
the same way, are:

- Turn the bus horizontal, where M2, M4 and M6 stand at 31 to 42%. The context macros would
  stand in a column against the west edge with their pins facing east, and the lanes' register
  banks beside them, so that the load and write-back buses leave each macro along M4 and M6.
- Count the M7 reservation in the global router's capacity (an adjustment of about one half on
  M7 in place of the obstruction's small effect), so that the overflow it reports is real.
- Give the vertical layers less adjustment than the horizontal ones only once the demand fits,
  since a looser estimate alone moves the problem to the detailed router.

Global route on the one-corner tree
-----------------------------------

The flow was rebuilt from the stitched database of ba48ac2 through the one-corner tree stage
(commit a003877 scripts, ``make groute``, 8 threads). The tree stage ended at +11.2 ps of setup
and +15.3 ps of hold at SS, +8.7 ps of hold at FF, TNS 0 (flow figures, placement-estimated
wires).

Global routing at 0.2 on every layer converged with no overflow, but took 33 extra rounds and
85 minutes. The repair on global routes that followed had not finished its first
``repair_design`` pass over 82,185 nets 25 minutes later, and the run was stopped. The global
route had not been saved, so it was lost with the run. Two changes followed (commit e304438 and
3939606):

- The stage saves its database right after global routing and leaves repair to the ECO stage on
  extracted parasitics. Each net that repair changes on global routes is rerouted at once in
  the congested grid, which is what made the pass so slow.
- The demand is vertical, so M3 and M5 get an adjustment of 0.1 and the other layers keep 0.2.

The second setting was run beside the first on a copy of the tree-stage database (4 threads):

.. list-table::
   :header-rows: 1

   * - adjustment
     - rounds
     - time
     - wire
     - M3 / M5 usage
     - overflow
   * - 0.2 on M2 to M7
     - 33
     - 85 min
     - 1,373,347 um
     - 70.1 / 61.7%
     - 0
   * - 0.1 on M3 and M5, 0.2 on the others
     - 10
     - 11 min
     - 1,254,260 um
     - 62.5 / 54.5%
     - 0

::

    M2              732142        304437           41.58%             0 /  0 /  0
    M3             1040035        650231           62.52%             0 /  0 /  0
    M4              702991        255795           36.39%             0 /  0 /  0
    M5              808484        440639           54.50%             0 /  0 /  0
    M6              474824        108669           22.89%             0 /  0 /  0
    M7              408562        126570           30.98%             0 /  0 /  0
    Total          4167038       1886341           45.27%             0 /  0 /  0

The flow's global route database is that run's (the commands of ``flow/groute.tcl`` at
3939606, which differs from the run's script only in comments and in saving under the stage's
own name). Its fill failed (``DPL-0050 No fillers found for RVTN``), because only LVT fill was
named, so fill now has a stage of its own (``flow/fill.tcl``) with the fill of every Vt. After
fill, with parasitics estimated from the global routes::

    setup_ss_ps -161.1
    hold_ss_ps -11.7
    setup_ff_ps 209.9
    hold_ff_ps -55.2
    setup_tns_ps -18508.1

The worst setup path runs from an event queue head flop (an SDFHx1 driving 25 fF at 283 ps of
slew) through fetch to the instruction cache address, with 94 ps in one wire. The worst hold
path at FF ends on an ingress flop whose leaf clock net has 51 ps of wire delay to its far sink
on the global route. Both are left to the ECO stage, on extracted wires.

Detailed routing into the 128x64 macros
---------------------------------------

The first detailed route (commit 3939606, 12 threads) stopped six minutes into its first round::

    Failed to find a path between pin u_context_store/g_ctx\[0\].u_ram/u_macro/rdata_out[32] and source aps:
    ( 308 568 3 ) (Idx) / ( 7980 113772 ) (coords)
    [ERROR DRT-0255] Maze Route cannot find path of net ctx_rdata\[0\] in worker of routeBox ( 7980 111720 ) ( 11970 115710 ).

All 13 failing nets ran into the west pins of three 128x64 macros: context macros 0 and 3 and
operand buffer 0. Their pins are 24 nm squares on M4 at the macro's west edge. The three macros
have one thing in common that the others lack: their pin column starts 30 nm past an M5 track.

.. list-table::
   :header-rows: 1

   * - pin column past an M5 track
     - macros
     - first round
   * - 0 nm
     - context 1, 4, 7, operand buffer 1
     - routed
   * - 12 nm
     - context 2, 5, event queue
     - routed
   * - 30 nm
     - context 0, 3, 6, operand buffer 0
     - DRT-0255 on 0, 3 and operand buffer 0; 6 not reached

The fill stage moved the 30 nm class three sites (162 nm) east, onto a track (commit 4f3fb4f).
The second route then finished its first round, with 58,494 violations in 38 minutes, and
stopped on the connectivity check::

    Error: u_context_store/g_ctx\[1\].u_ram/macro_wdata\[7\] 1 pin not visited #guides = 17
    [ERROR DRT-0206] checkConnectivity error.

The same pin, ``wdata_in[7]``, failed on all ten macros the report names. The context row stands
at y = 109.080 um, half an M4 pitch off the M4 tracks, so every west pin of every 128x64 macro
lies between two tracks, and ``wdata_in[7]`` also straddles a global-route cell edge
(y = 119.700 um). The fill stage now also moves each 128x64 macro 24 nm up, onto the tracks,
together with the grid's vias onto its M4 supply bars (264 to 308 a macro, commit 7f78974). The
rows stand 2 um (north and south) and 6 um (east and west) away.

Both moves belong in the floorplan stage, which should put the macros on the tracks itself once
the flow is rebuilt from the floorplan. Until then they are a scripted step between global and
detailed routing. ``signoff run --only macros,placement,grid`` on a copy of the configuration
pointed at the moved, filled database of 7f78974 passed 11, 4 and 7 items (2 min 49 s).

.. image:: layout_fill.png

The picture shows that database (fill in grey, units in colour, macros in white halos), drawn by
``scripts/layout_dump.tcl`` and ``scripts/layout_png.py``.

With the moves, the third route finished its first round in 38 minutes with 49,196 violations
and passed the connectivity check. Its second round ran at about 4 minutes for each tenth of the
die (57,584 violations at 10%, 46,655 at 30%), with 35 GB of the machine's 47 GB in use at 12
threads. At that pace the route needs several more hours, and it was stopped unfinished when the
session's work was landed. A route at fewer threads would use less memory. The violation count
says that the 0.1 adjustment on M3 and M5 moved part of the congestion from the global to the
detailed router, as feared. The floorplan changes listed above under "Global route does not
converge" (a horizontal context bus, the M7 reservation counted in the global router's capacity)
are the next steps for routability.

Tree stage with one corner
--------------------------

A check of the tree with SS alone loaded found the ``cfg_clk`` mean about 50 ps after the
``clk`` mean, where the tree stage had reported 0.9 ps with SS and FF loaded together. The tree
now has a stage of its own with one corner (commit a003877). On the ba48ac2 placement it moves
the divider gate two levels higher::

    [INFO FLW-0053] Divider gate clocked from clknet_3_3__leaf_clk, cfg_clk now 31.7 ps after the clk mean.
    [INFO FLW-0053] Divider gate clocked from clknet_2_1_0_clk, cfg_clk now 1.0 ps after the clk mean.

That tree was not taken further than a repair run on a copy. The routing runs above used the
tree of the older stage.

Clock skew
----------

``make check-clock-tree`` on the ba48ac2 tree-stage database (registers and SRAM pins, derates
off, the worst setup and hold path of every endpoint) fails the 25 ps budget:

.. list-table::
   :header-rows: 1

   * - corner
     - clk insertion min / mean / max
     - worst clk setup skew
     - worst clk hold skew
   * - SS
     - 320.7 / 363.6 / 400.3 ps
     - 71.6 ps
     - 61.8 ps
   * - FF
     - 230.9 / 261.3 / 295.9 ps
     - 61.2 ps
     - 57.6 ps

The spread comes from the clock gates' subtrees, which the tree builder balances with delay
buffers in coarse steps. Timing repair sees this skew, so the flow's slack includes it.

Clock leaf balance
------------------

``flow/clock_balance.tcl`` times every buffer that drives register or SRAM clock pins and puts
delay buffers ahead of each leaf that arrives more than 6 ps before the 90th percentile of all
leaves. It runs in the ECO stage, on extracted parasitics, and had two trial runs:

.. list-table::
   :header-rows: 1

   * - trial
     - leaves
     - before, min / 5% / 95% / max
     - after
     - buffers
   * - tree-stage database (a003877), M5 clock wire estimate, derates off
     - 1,563
     - 294.1 / 312.3 / 340.3 / 348.6 ps
     - 333.0 / 333.9 / 350.9 / 386.0 ps
     - 1,434
   * - ECO stage on the global-route database (3939606), with a SPEF of the global-route
       estimate in place of extraction, derates on
     - 1,012
     - 321.3 / 335.5 / 378.0 / 434.4 ps
     - 369.2 / 370.7 / 385.1 / 434.4 ps
     - 1,333

The first trial also counted nets that feed further buffers, which is why one leaf overshot; such
nets are now left out. ``make check-clock-tree`` on the first trial's database still read 74.2 ps
of setup skew, because the check estimates clock wires with the platform's clock resistance
(51 ohm/um) where the balance used M5's, and it counts SRAM pins, which that trial left out.
Neither trial is a result: the balance is judged on the extracted routed tile, which does not
exist yet. The latest leaf (434 ps in the second trial) is late by its own wire, which delay
buffers cannot mend.

Utilization and Vt mix
----------------------

``scripts/check_utilization.tcl`` and ``scripts/check_vt_mix.tcl`` on the ba48ac2 tree-stage
database (83,985 instances, 3,098 taps, 14 macros)::

    utilization 57.5% without taps and fill, 57.7% with taps, 57.7% with taps, fill and decap
    at floorplan 53.0% (target 53%), now +4.5 points, ceiling 60%
    SLVT share 17.5% of 80873 cells, cap 32%

Both pass. LVT is 23.1% of the cells and RVT 59.4%.

First full sign-off run
-----------------------

``signoff run signoff/evt_tile.toml -j 6`` at commit a003877, with no routed database, took
6.5 minutes::

    SIGNOFF FAIL evt_tile (not signed off): 7 passed; failed: gatesim, equiv, rtl, structure,
    crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners,
    parasitics, slack, clocks, electrical, sdc, constrained, exceptions, record; not applicable:
    frozen, rebuilt, levels, faults

Lock, design, bench, coverage, mutants, size and goals passed. Every other check stopped on the
missing ``build/flow-out/6_final.odb``, and corners and gatesim on the missing final netlist.
Runs of single checks with ``--only`` on a copy of the tree-stage database of commit 294054f
(placement of 90e8416), with the configuration of the commit named, gave:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - gatesim (testbench of 29e9b8a)
     - 24 of 24 items
     - 483 s
   * - equiv (ccdd308, scan_en and scan_mode held at 0)
     - 6 of 6 items
     - 86 s
   * - rtl
     - 7 of 7 items
     - 714 s
   * - crossings
     - 12 of 12 items
     - 160 s
   * - structure
     - 7 of 7 items
     - 72 s
   * - placement, macros, grid
     - 4, 11 and 7 items
     - 45 to 134 s
   * - sdc, constrained, exceptions
     - error: extraction found no routed net
     -

Gate-level own checks
---------------------

The netlist of the ba48ac2 tree-stage database, with its clock tree, 3,166 SI delay cells and hold
buffers, was written with ``write_verilog`` and simulated in Icarus
(``make check-scan-flush check-bist-gls check-reset-x NETLIST=build/gls/5_cts.v``)::

    PASS scan_flush: 12 chains of 913 to 914 flops (10964 in all) flushed with 1956 bits each, 12520 bits compared, none wrong or unknown (376 s, build/gls/scan_flush.log)
    PASS bist: 14 of 14 macros passed, BIST_STATUS 0x50000 read through the TAP, done seen 3094 clk cycles after the start, IDCODE 0x1e7e0001 (82 s, build/gls/bist.log)
    PASS reset_x: 13 control outputs (16 bits) known in all 247 samples, 48 cycles in reset and 200 after, and 3 head and class outputs known while their valid is high (28 s, build/gls/reset_x.log)

The simulations have no delays, so they check the chains' connection, order and inversion, the
BIST path through the TAP and reset values, not timing.

Not run on this tile: any timing, power, IR, routing, antenna, DRC or LVS check, the hand-off
views, the M7 reservation check, and the gate-level own checks on a final routed netlist.

Detailed route in five rounds
-----------------------------

The route stage now stops after ``ROUTE_END_ITER`` rounds (4, so rounds 0 to 4) and passes on
what it has, with its violations in ``6_route_drc.rpt`` (commit ae86850). It ran on the filled
database of 7f78974, the one that run 3 above had used, on 12 threads. Its first round, and the
part of the second that run 3 had reached, repeated run 3 exactly. Later rounds converged much faster than the first two had suggested::

    [INFO DRT-0199]   Number of violations = 57584.
    [INFO DRT-0199]   Number of violations = 19503.
    [INFO DRT-0199]   Number of violations = 18410.
    [INFO DRT-0199]   Number of violations = 1709.
    [INFO DRT-0199]   Number of violations = 296.
    [INFO DRT-0267] cpu time = 27:37:48, elapsed time = 02:29:49, memory = 29332.15 (MB), peak = 36413.17 (MB)

The last round took 7.5 minutes. The router left 1,102,412 um of wire and 1,123,702 vias, and
``check_antennas`` found no violation. The 296 violations that remain::

    Viol/Layer          M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      7      0      2      0
    EOL                  7      0     12      0      3      0      1
    Metal Spacing        9      0     52      0      2      0      0
    Recheck              8      0      6      0      2      0      0
    Short               21      2     48      0      6      0      4
    eolKeepOut          45      0     44      0      9      0      6

Almost all of them lie in the lane band, between x = 20 and 75 um and y = 65 and 95 um, which is
also where global routing had its overflow. The count fell by a factor of 6 to 11 in each of the
last two rounds, which suggests that a few more short rounds would close the route, but that was not run.
The bound of 4 was set so that this pass reached GDS within the session.

.. image:: layout_route.png

The picture shows the routed tile's M3 (red), M4 (green), M5 (orange), M6 (violet) and M7 (teal)
from the GDS of this run, drawn by ``scripts/gds_png.py``. M7 carries most of the vertical
wiring over the lane band.

Extracted timing
----------------

The ECO stage ran with ``ECO_REPAIR=0`` and passed the routed database on. Its extraction
(``6_eco_before.txt``) agrees with sign-off's to the picosecond on the worst setup path::

    setup_ss_ps -253.9
    hold_ss_ps -15.8
    setup_ff_ps 199.5
    hold_ff_ps -54.0
    setup_tns_ps -107761.3
    electrical_violations 3550
    antenna_violations 0
    [INFO FLW-0056] extracted leaves of clk, 1012: min 326.8, 5% 343.6, 50% 363.1, 95% 386.4, max 444.6 ps

Setup is 93 ps and TNS 89 ns worse than the global-route estimate after fill. The worst path is
still the event queue head to the instruction cache address. Most slew misses are the test
enables of the clock gates (``SE``, 0.89 ns at SS), whose ``scan_mode`` net the flow holds by
case analysis until the ECO stage frees it for repair.

Vertical demand over the lane band
----------------------------------

Both the global overflow and the last detailed-route violations sit in the lane band, so the
nets that cross it were counted on the filled database of 7f78974 (``scripts/net_boxes.tcl`` and
``scripts/crossing_demand.py``). A net counts when its pin box crosses y = 85 um, is taller than
15 um, and is centred between x = 20 and 115 um. The unit is the first level of the net's name,
and nets that repair buffers made are counted as buffered::

    3734 nets cross y = 85.0 um between x = 20.0 and 115.0 um (pin box taller than 15.0 um)
       839  22.5%  buffered
       677  18.1%  u_ingress
       635  17.0%  g_lane[1].u_lane
       578  15.5%  g_lane[0].u_lane
       238   6.4%  u_fetch
       160   4.3%  u_dispatch
       140   3.7%  load_regs
       138   3.7%  u_context_store

That is about 39 crossing nets a micron, against 59 vertical tracks a micron on M3, M5 and the
two thirds of M7 that signals may use, before any local wiring. The context buses that the
floorplan was drawn around (``load_regs``, ``ctx_rdata``, ``ctx_wdata``) are only a few percent.
Ingress is the largest single unit, although it belongs in the north band: a tenth of its cells
stand at y = 35 um or lower, near the memory ports on the south edge, and the buses between its
two halves cross the whole die. Egress is split the same way. The memory ports have 600 ps of
external delay, so the placer keeps their first registers near the pins.

A region that held ingress and egress in the north band during global placement was tried on the
floorplan with the macros on their tracks (3 threads, both builds):

.. list-table::
   :header-rows: 1

   * - build
     - placed setup
     - tree stage setup SS
     - nets crossing y = 85 um
   * - macros on tracks
     - -14.0 ps
     - +2.3 ps
     - 3,810 (ingress 721)
   * - the same, ingress and egress in the north band
     - -233.4 ps (memory ports to egress, 110 endpoints)
     - -39.2 ps
     - 4,334 (ingress 515, context write data 264, event queue 242)

The region moved ingress only partly and pushed the queue heads and the context write-back out
of the band, so more nets crossed, and the memory ports' paths missed by 233 ps. Its global
route was still removing overflow after 18 extra rounds (about 40 minutes on 3 threads), where
the build without the region had finished after 11, and it was stopped there. The region was
dropped. A real cut in the crossing demand needs the memory ports' registers and the lanes'
register files arranged against the data flow, which is a floorplan change to be judged at
global route in the next build.

First full sign-off run on a routed tile
----------------------------------------

``make eco final gds ECO_REPAIR=0`` took 6 minutes after the route, ``make views`` 13 minutes
(abstract with 672 signal pins, SPEF, netlist, SDC, SS and FF Liberty written one corner a
session, GDS), and ``signoff run signoff/evt_tile.toml -j 10 --record`` 52 minutes, on the
database of ae86850::

    SIGNOFF FAIL evt_tile (not signed off): 7 passed; failed: gatesim, equiv, rtl, structure,
    crossings, placement, macros, grid, antenna, power, ir, corners, parasitics, sdc, constrained,
    exceptions, record; open: routing, drc, lvs, slack, clocks, electrical; not applicable:
    frozen, rebuilt, levels, faults

Every check that failed failed only on its own pending row, because the check now passes and the
row had to go. So lock, design, bench, coverage, mutants, size and goals pass, and so do gatesim
(24 of 24 on the routed netlist), equiv, rtl, structure, crossings, placement, macros, grid,
antenna, power, IR, corners, parasitics, sdc, constrained and exceptions. The rows were removed
and the open ones rewritten with the run's figures. ``--record`` wrote ``runs/signoff.csv``
(17 figures, among them 107.15 mW at virus load and 1,102,410 um of wire).

.. list-table::
   :header-rows: 1

   * - open check
     - items passed
     - what fails
   * - routing
     - 4 of 33
     - 68 shorts, 34,033 minimum-area and 15,548 corner-spacing markers, and spacing and end-of-line
       markers in the lane band
   * - drc
     - 2 of 9
     - V1.M2.EN.2 17,162, M3.S.6 2,364, M2.S.6 633, V1.S.3 16, M2.S.2 and M4.AUX.3 2 each, in 72 of
       the die's 357 windows; 7 M2 shapes of the database missing from the GDS
   * - lvs
     - 5 of 7
     - 24 shorts, the same 7 M2 shapes
   * - slack
     - 47 of 63
     - setup -253.9 ps at SS in func and bist mode (2,224 endpoints), hold -54.0 ps at FF, memory
       request outputs -53.7 ps, rst_n to ``axi_bvalid`` -209.5 ps in shift mode
   * - clocks
     - 21 of 30
     - port registers of clk spread 71.3 ps (limit 55.6), 2 clock pins at 141.6 ps of slew
   * - electrical
     - 1 of 19
     - 3,504 slew misses at SS (clock gate test enables on ``scan_mode``, 0.89 ns), 7 capacitance
       misses on egress flops

The minimum-area and corner-spacing markers are not in the router's own count of 296, so the
router and sign-off's rule check disagree on those rules. Their cause was not looked into yet.
The 7 missing M2 shapes were not explained either.

With the rows rewritten, a second run of the command on the same database (56 minutes) ended::

    SIGNOFF OPEN evt_tile (not signed off): 23 passed; open: routing, drc, lvs, slack, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The antenna check is not applicable there, since the kit has no antenna rules. The record check
passed against ``runs/signoff.csv``.

The own checks ran on the same database (``scripts/signoff.sh`` steps, with the sign-off command
left out since it had just run):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan rules
     - pass
   * - utilization
     - pass: 57.5% without taps and fill (cells 11,222.2 um2, macros 7,303.3 um2), 53.0% at the
       floorplan, ceiling 60%
   * - Vt mix
     - pass: SLVT 17.7% of 80,745 cells (LVT 23.0%, RVT 59.3%)
   * - M7 reservation
     - pass: 0 shapes on the 1,068 reserved tracks, no signal on M8 or M9
   * - clock tree, with the views' SPEF
     - fail: clk setup skew 140.1 ps, hold skew 97.2 ps at SS; insertion 311.2 to 459.8 ps
       (p5 326.9, p95 386.5)
   * - scan flush, 12 chains
     - pass: 10,964 flops, 12,520 bits compared (345 s)
   * - reset X
     - pass: 13 control outputs known after reset (27 s)
   * - memory BIST through the TAP
     - pass: 14 of 14 macros, BIST_STATUS 0x50000 (75 s)

The worst clock skew pair launches from an ingress flop whose leaf arrives at 459.8 ps, the
leaf with the long wire already seen on global routes, against an ingress buffer flop at
319.7 ps. That leaf is a branch of an ingress clock gate: its buffer (BUFx12f, at x = 106.7,
y = 106.4 um) drives 6 flops spread from y = 104 to 147 um, across the context row, because
ingress is split between the north band and the memory ports. Delay buffers cannot mend a late
leaf, so the next attempt must split such branches by place. The skew was 71.6 ps on the tree
stage's estimated wires.

Macros on the tracks from the floorplan
---------------------------------------

The floorplan stage now moves each 128x64 macro east by whole sites until its west edge lies on
an M5 track (0, 3 or 6 sites here) and 24 nm up, onto the M4 tracks, before the grid is built,
and fails (``FLW-0028``, ``FLW-0029``) when a macro's pins or edge lie off the tracks. The fill
stage no longer moves them (commit 88519b6). A copy of the script with the move left out stopped
as it should::

    [ERROR FLW-0028] u_context_store/g_ctx\[0\].u_ram/u_macro/rdata_out[0] lies off the M4 tracks.

A build of that floorplan through fill, on 3 threads beside the route, gave:

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - placement
     - setup -14.0 ps and ``signoff run --early`` 5 checks passed; on a 2-thread rebuild of the
       placement the floorplan and scan rules were clean, and both of their bad inputs failed
   * - tree stage
     - setup +2.3 ps and hold +15.6 ps at SS, hold +6.4 ps at FF
   * - global route
     - no overflow after 11 rounds, 16 min 37 s; M3 63.2%, M5 55.3%
   * - fill, global-route estimate
     - setup -148.8 ps at SS, hold -66.2 ps at FF

These figures come from 3 threads, so they do not repeat the 8-thread flow exactly. The routed
tile above was built before this change.

Power and IR drop at virus load
-------------------------------

Sign-off's power and IR checks passed on the routed tile of ae86850 (second run, with the
pending rows rewritten). Power at the virus load is 107.15 mW, with the macros' share only what
their Liberty and the configuration give. The static drop, with the supplies held at the
1,066 VDD and 1,040 VSS bump points under the pads::

    VDD  Worstcase IR drop: 1.34e-02 V   Percentage drop  : 1.92 %
    VSS  Worstcase IR drop: 1.32e-02 V   Percentage drop  : 1.89 %

Both lie under the 2.4% limit, and match the grid-only estimate (1.90% and 1.94%,
runs/ir_estimate.rst). No hot-spot work has been done. The maps show the worst drop in each
1 um square, white for none and dark red for the worst, drawn from sign-off's
``VDD.voltage.csv`` and ``VSS.voltage.csv`` by ``scripts/ir_map.py``. The worst drop lies in the
north-west corner of the north band, between bumps.

.. image:: ir_vdd.png

.. image:: ir_vss.png

ECO stage with repair, trial
----------------------------

The ECO stage with repair (the flow's default, ``ECO_REPAIR=1``) ran as a trial on a copy of the
routed database, on 6 threads beside the sign-off runs (``OUT=build/eco-trial``):

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - leaf balance, target 382.4 ps (90th percentile), 6 ps tolerance
     - 854 early leaves in 4 rounds, 1,244 delay buffers; leaves 326.8 to 444.6 ps (p5 343.6,
       p95 386.4) before, 376.5 to 444.6 ps (p5 378.0, p95 393.0) after
   * - ``repair_design``, ``scan_mode`` freed
     - 991 slew misses, 547 cells resized, 938 buffers
   * - ``repair_timing -setup``
     - 2,171 endpoints, TNS from -9.55 ns (after the steps above) to 0, worst +5.0 ps; 926 cells
       resized (594 by Vt), 16 cloned, 65 pin swaps
   * - scan hold
     - 653 delay cells ahead of scan inputs in 4 rounds
   * - ``repair_timing -hold``
     - 232 endpoints from -54.0 ps to +5.0 ps, 394 buffers
   * - rerouting
     - wires of 8,254 new or changed nets taken out; the incremental global route took about
       50 minutes on one thread

The slacks after repair are read on the extraction from before the edits, where a new net has no
parasitics, so they are optimistic until the stage extracts the rerouted tile.

The detailed route of the trial had reached 20% of its first round after 25 minutes on 6 threads
(29 GB), beside a CI run, and was stopped there, so the repaired tile was neither routed nor
extracted, and its timing is not known. Two things follow for the next build. The incremental
global route after repair is slow in this congestion, and the ECO's detailed route on thousands
of changed nets costs about as much as a first route, so repair belongs before detailed routing
as far as the global-route estimate allows. The leaf balance and ``repair_design`` together took
TNS from -107.8 ns to -9.6 ns before ``repair_timing`` started, which is the first sign that the
leaf balance serves setup as well as skew.

Repair on global routes
-----------------------

Setup and hold are now repaired in the global-route stage, on global-route parasitics, before
detailed routing (``flow/groute_repair.tcl``, commit dab8704). Each pass runs in the global
router's incremental mode: ``repair_timing -setup`` (30 ps margin, gate cloning off), delay cells
ahead of short scan inputs, ``repair_timing -hold`` (10 ps margin), then legalisation of the
changed cells alone (every other cell locked) and the incremental route of their nets. A second
pass of hold repair runs only when hold is still negative. ``repair_design`` does not run there.

The trial ran the procedure on the global-route database of the track-aligned floorplan trial
(88519b6, 6 threads, beside a ``make signoff`` build on 8), with the flow's scripts of dab8704:

.. list-table::
   :header-rows: 1

   * - global-route parasitics
     - setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - TNS (ns)
   * - before repair
     - -148.8
     - -34.2
     - -66.2
     - -11.2
   * - after one pass
     - +14.9
     - +10.6
     - +2.8
     - 0

The tools' own lines::

    [INFO RSZ-0040] Inserted 39 buffers.
    [INFO RSZ-0051] Resized 541 instances: 152 up, 0 up match, 0 down, 389 VT
    [INFO FLW-0055] Added 830 delay cells in front of scan inputs.
    [INFO RSZ-0032] Inserted 110 hold buffers.
    [INFO FLW-0090] After the first repair pass on global routes: setup 14.9 ps, hold 2.8 ps.

It took 835 s; 1,701 cells were legalised, the farthest by 13.7 um, and cell area went to
18,733 um2 (58%). Setup stopped short of its 30 ps margin at +14.9 ps with TNS at 0. The
incremental router prints no congestion report, so overflow after the repair is not known from
this run; the detailed route shows it. A first probe without the cell locking and with hold
repaired once before the reroute ended at +4.8 ps of setup and -42.2 ps of hold at FF, with
legalisation moving cells up to 19.8 um, which is why the changed cells alone move now.

In the ``make signoff`` build of dab8704 (8 threads) the same procedure ended at -104.0 ps of
setup at SS (TNS -0.21 ns) and +9.7 ps of hold at FF, where the trial had ended at +14.9 ps:
the setup pass resized 520 cells rather than 541, and one hold buffer that the hold pass put on a
context macro's write-data input (``u_context_store/g_ctx[3].u_ram/hold16393``, HB4xp67) drove
20.2 fF at 358.6 ps of slew, 258.6 ps of delay. Only hold was checked after the first pass, so
no pass followed. ``flow/groute_repair.tcl`` now repeats the whole pass, up to three times, while
setup or hold is negative. That pass, run by itself on a copy of the build's global-route
database (3 threads, 391 s, beside its detailed route), gave::

    [INFO FLW-0090] After repair pass 1 on global routes: setup 30.1 ps, hold 5.2 ps.

The build itself went on to detailed routing with the -104.0 ps path.
