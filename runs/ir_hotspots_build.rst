IR hot spots, grid change in a full build
=========================================

The record IR hot spots tried a grid change over the eleven register files on the estimate: a
second M5 strap of each net midway between the core straps, with V4 on every supply bar and V5 on
every M6 strap of its net, and the M7 landings on one free track in 6 instead of 30
(``runs/ir_hotspots/pdn.patch``). On the estimate's sign-off map it cleared one hot spot of six
and lowered the worst drop by 1.2 mV, but its cost in M5 and M7 tracks over the context row had
not been judged by routing. This build judges it.

Run
---

A clean clone of commit fc69604 with the patch applied to ``flow/pdn.tcl``, an empty HOME and
the Makefile's defaults (8 threads, 12 for routing). Synthesis and the floorplan were copied from
the fourth build (runs/signoff_run4.rst), whose stamps matched, so make began at ``pdn``.
``make eco`` ran at fc69604. The clone then moved to d0258f9 with the patch kept, and ``make
signoff`` ran the rest, since the stamps up to the ECO stage were unchanged.

.. code-block:: text

   Added 63 M5 straps over the register files.
   Placed 12796 M7 landings between M6 and M8.

.. list-table:: Against the fourth build, the same flow on the current grid
   :header-rows: 1

   * - stage
     - figure
     - fourth build
     - with the grid change
   * - pdn
     - M7 landings
     - 9,167
     - 12,796
   * - place
     - setup at SS, ideal clocks (trial gate -55 ps)
     - -3.8 ps (TNS -48.4 ps)
     - +17.4 ps (TNS 0)
   * - cts
     - setup at SS / hold at FF after the tree stage's repair
     - -17.2 / +1.2 ps
     - -23.9 / +11.1 ps
   * - groute
     - setup at SS / hold at FF before repair
     - -41.3 / -11.6 ps
     - -31.0 / -2.8 ps
   * - groute
     - setup at SS / hold at FF after repair
     - +30.0 / +15.0 ps
     - +30.0 / +15.0 ps
   * - groute
     - overflow, wire length
     - 0 after 1 extra round, 723,501 um
     - 0 after 1 extra round, 723,050 um
   * - groute
     - M5 resource and usage
     - 801,968, 12.00%
     - 791,761, 11.84%
   * - groute
     - M7 resource and usage
     - 405,680, 0.51%
     - 402,192, 0.60%
   * - route
     - violations by round (12 threads)
     - 29,826 in the first, 0 after the eighth
     - 28,868, 5,175, 4,180, 160, 9, 3, 3, 0
   * - route
     - wall time, wire length
     - 1 h 52 min, 600,081 um
     - 1 h 28 min, 599,185 um
   * - route
     - wire on M5 / M7
     - 57,899 / 1,314 um
     - 56,657 / 1,415 um

The straps take 1.3% of the M5 resource and the landings 0.9% of M7, over the context row, and
global routing met them with the same single extra round and no overflow. The placer reads the
routing resource of the grid, so its result differs from the fourth build's, and the 21 ps of
placed slack are that difference rather than a gain of the grid.

Status
------

The ECO stage's extraction read hold at -2.5 ps at FF, so it ran a repair round (one scan-input
delay cell and 2 hold buffers). Its incremental route met DRT-1231 on
``u_ingress/buf_data[1462]/SE`` and then on ``u_fetch/tag[55][0]/SE``, each on a scan-enable net
that the round did not touch, and ``flow/eco.tcl`` took each net's wires out and routed again.
Each attempt routed the whole tile from the first round, about 15 minutes at 36 GB. The third
ended at 25 violations with nets unrouted:

.. code-block:: text

   [ERROR FLW-0083] The design has unrouted nets after ECO round 1.
   [WARNING FLW-0088] ECO round 1 stopped: FLW-0083. Round 0 is kept.

The routed database therefore went on unrepaired. The Vt balance then ended on its own bound,
not its time limit, in 13 minutes (544 trials, 263 cells changed, 7 pairs left). Its timing read
hold at FF +4.3 ps before and after, one corner a session, so the -2.5 ps of the ECO stage's
two-corner session was not a miss at FF alone. The build then went through final, the views and
``make signoff`` (the sign-off command and every own check) with the Makefile's defaults.

.. code-block:: text

   SIGNOFF PASS evt_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off and own checks, against the fifth build
   :header-rows: 1

   * - figure
     - fifth build, current grid
     - this build, grid change
   * - setup at SS, func and bist / shift
     - +26.1 / +911.8 ps
     - +37.1 / +927.4 ps
   * - hold at FF, every mode
     - +4.2 ps
     - +4.3 ps
   * - static IR drop, VDD / VSS
     - 1.91% / 1.88%
     - 1.73% / 1.72% (limit 2.4%)
   * - hot spots on sign-off's maps, VDD / VSS
     - 7 / 7
     - 6 / 6
   * - power at virus load, TT
     - 108.0 mW
     - 107.7 mW
   * - clock-pin slew at TT
     - 48.8 ps
     - 58.6 ps (limit 60)
   * - port registers of clk, spread at SS
     - 26.5 ps
     - 19.2 ps
   * - clk register-path skew, setup / hold, SS
     - 24.7 / 34.5 ps
     - 22.3 / 29.6 ps
   * - clk register-path skew, setup / hold, FF
     - 24.0 / 23.9 ps
     - 17.4 / 21.4 ps
   * - cfg_clk setup skew, SS / FF
     - 52.2 / 37.1 ps
     - 42.9 / 30.0 ps
   * - clk registers at SS
     - 350.6 to 403.3 ps
     - 339.9 to 385.8 ps
   * - standard cells, SLVT share
     - 86,745, 19.9%
     - 86,028, 20.1%
   * - utilization, routed
     - 58.7%
     - 58.5%

Every own check passed except the clock tree check (clk hold at SS and cfg_clk setup at both
corners) and the hot spot check. The drop fell by 1.3 mV on VDD, close to the estimate's 1.2 mV,
and one hot spot went on each rail. The six left are the pins and corners of the west context
macros, as the estimate predicted.

.. image:: ir_hotspots/build6_vdd.png

Drop on VDD at virus power from sign-off's map of this build, drawn by ``make check-ir-hotspots``
(``scripts/ir_hotspots.py``). The fifth build's maps are ``runs/ir_hotspots/build5_vdd.png`` and
``build5_vss.png``, and this build's VSS map ``build6_vss.png``.

Status
------

The grid change is now in ``flow/pdn.tcl``, identical to ``runs/ir_hotspots/pdn.patch``, and this
build is the sixth ``make signoff``. Its tree and slack differ from the fifth build's because
placement and routing changed with the grid, not because of the grid's own effect on timing.

What failed or went unchecked
-----------------------------

- The ECO round failed to route and left the round-0 database, so no repair was applied. The
  flow's own two-corner hold figure (-2.5 ps) and sign-off's (+4.3 ps) differ by 6.8 ps.
- Clock-pin slew at TT is 58.6 ps against 60 ps, 9.8 ps worse than the fifth build, on
  ``u_dispatch/slot_operands[154]``. Its cause was not read.
- No ``--release`` run was made on this build. A release run on the fifth build, started beside
  this build's detailed route, was stopped when the memory guard ended its routing check.
