IR estimate of the power grid
=============================

The grid of ``flow/pdn.tcl`` was built on a stand-in floorplan and its static drop estimated with
``scripts/ir_estimate.py`` at 80 mW, before any cell is placed. The flow's own floorplan database
did not exist yet. The stand-in has the planned core (177.12 x 142.02 um, die 181.44 x 146.34 um),
the macros where ``flow/floorplan.tcl`` puts them, its row halos and taps, and the M7 obstructions
on the reserved tracks. It was kept in the build folder.

::

    python3 scripts/ir_estimate.py --db build/power/2_floorplan.odb --out build/power/run_final

Result
------

::

    power               80.0 mW: macros 27.0, lanes 30.3 over 6743 um2 (4.50 W/mm2), other rows 22.7 over 5763 um2 (3.93 W/mm2)
    bumps               50 um checkerboard, 16 um pads, 252 offsets
    M7 on mesh tracks   0
    VDD  worst         15.10 mV, 2.157% at x95_y45.15 (best 0.716% at x15_y45.75)
    VSS  worst         15.70 mV, 2.243% at x45.75_y45.75 (best 0.744% at x70_y30)
    limit               2.4% at virus power
    run time            prepare 22 s, 504 solves on 12 jobs 1182 s, total 1300 s
    IR ESTIMATE PASS

The 504 solves are 200 on the coarse grid of offsets (dx in 5 um steps, dy in 10 um steps) and 304
just past the points where a row or a column of bumps stops reaching the tile. Each solve took
about 28 s on a shared machine. The worst drop of each rail is one of the latter. From the coarse
grid alone the worst VSS drop was 2.10%, so the edge offsets are needed.

.. list-table:: Worst coarse drop for each y offset (%)
   :header-rows: 1

   * - dy (um)
     - 0
     - 10
     - 20
     - 30
     - 40
   * - VDD
     - 1.27
     - 1.50
     - 1.61
     - 1.80
     - 2.04
   * - VSS
     - 1.29
     - 1.54
     - 1.64
     - 1.86
     - 2.10

.. image:: ir_estimate_vss.png

The picture shows the VSS drop over the loads at its worst offset, from blue (none) to red (2.4%).
Grey boxes are the macros, black boxes the VSS pads and crosses their feed points. Only four VSS
bumps reach the tile there, since the column at x = -4.25 um and the row at y = -4.25 um fall just
outside it, and the lane band's south-west corner is about 100 um from the nearest of them. The
picture was redrawn from this run's voltages after the drawing was changed to fill each row, which
had left thin white lines.

Cause and fix
-------------

The first grid had the M8 and M9 straps of the plan, 1.6 um wide at 1 um spacing, with 0.12 um M5
straps every 5.4 um and 0.288 um M6 straps every 5.2 um of one net. It reached 2.99% on an early
coarse sweep, and 3.36% at the edge offsets. Fed at every M9 strap the drop is small (0.17% on the
final grid), so nearly all of it is lateral, from the bumps to the corners that lie far from any
bump of their net.

- M8 and M9 went to 0.48 um straps at 0.12 um spacing, which the DRM's width-dependent spacing
  allows. This raises each layer's cover from 62% to 80%.
- M6 went to 0.544 um straps every 3.6 um of one net, each under an M8 strap of its net, and M5 to
  0.12 um straps every 2.7 um.
- An M5 width of 0.216 um was tried and dropped, because pdngen's V4 pads on the SRAM bars then
  break M4.W.3 (6,934 markers on the whole die).

.. list-table:: Drop at the worst edge offsets (VDD at dx 95 to 95.15 um and dy 45.15 um, VSS at 45.75 and 45.75 um)
   :header-rows: 1

   * - grid
     - M5 (width / pitch of one net)
     - M6
     - M8 and M9
     - VDD
     - VSS
   * - first
     - 0.12 / 5.4
     - 0.288 / 5.2
     - 1.6 / 5.2
     - 2.97%
     - 3.36%
   * - intermediate
     - 0.216 / 5.4
     - 0.288 / 3.6
     - 0.48 / 1.2
     - 2.34%
     - 2.43%
   * - light M6
     - 0.12 / 2.7
     - 0.288 / 3.6
     - 0.48 / 1.2
     - 2.33%
     - 2.41%
   * - final
     - 0.12 / 2.7
     - 0.544 / 3.6
     - 0.48 / 1.2
     - 2.16%
     - 2.24%

The first grid's edge offsets are (95.15, 45.15) and (47.75, 47.75), since its first VSS straps lie
2.6 um further in.

Checks seen to fail
-------------------

- The first grid at its edge offsets gave ``IR ESTIMATE FAIL`` with exit code 1.
- A copy of the grid script with the wrong track phase, which puts the stubs on reserved M7 tracks,
  gave ``M7 on mesh tracks 92950`` (every stub and the M7 pads of its vias) and
  ``IR ESTIMATE FAIL`` with exit code 1.

Layout rules
------------

The grid alone was streamed to GDS and run through the flow's KLayout deck: M4 to M9 over the whole
die, and every layer in four windows of about 20 x 20 um (a die corner, the north-east corner, the
lane band and the edge of the regfile row). The only markers are the rules that sign-off leaves to
stock blocks (V2.M3, V4.M5, V5.M6 and V7.M8 AUX.2, and M8.S.8 and M9.S.8), and width markers where
the windows cut vias and wires.

Not run
-------

- The router's own rule check on the grid (the stubs, V6 and V7 against the LEF) and the LEF
  minimum-cut rule, which only detailed routing will show.
- The grid on the flow's own floorplan, which did not exist yet. On the stand-in,
  ``check_power_grid`` reported every shape of VDD and of VSS connected.
- Lower layers outside the four windows were not run through the deck, for time (the V1 arrays
  alone took over ten minutes without finishing).
- Placed cells, a power report and sign-off's IR check.
- Current density.

Rerun on the flow's floorplan
-----------------------------

With ``LANES`` = 2 the flow's floorplan is larger than the stand-in (die 202.66 x 163.08 um). We
ran the estimate again on ``build/flow/2_floorplan.odb`` from the flow of commit 139bd5b, with
offsets in 10 um steps in both axes plus the edge offsets, on 4 jobs:

::

    python3 scripts/ir_estimate.py --db build/flow/2_floorplan.odb --out build/me/ir --x-step 10 --y-step 10 --jobs 4

    power               80.0 mW: macros 27.0, lanes 45.3 over 10067 um2 (4.50 W/mm2), other rows 7.7 over 8980 um2 (0.86 W/mm2)
    bumps               50 um checkerboard, 16 um pads, 162 offsets
    VDD  worst         13.40 mV, 1.914% at x95.15_y45.15 (best 0.686% at x60_y0)
    VSS  worst         13.70 mV, 1.957% at x45.75_y45.75 (best 0.693% at x7.97_y0)
    run time            prepare 33 s, 324 solves on 4 jobs 1874 s, total 2058 s
    IR ESTIMATE PASS

The lane band found on this floorplan covers more rows, so at the same 80 mW the rows outside it
carry less power than in the first run. The worst drop of each rail is again at an edge offset.
This is still an estimate: no placed cell, no power from simulation and no sign-off IR check.

Rerun on the trimmed die
------------------------

The die was trimmed to 205.038 x 164.030 um (1.25:1) with the core, rows and macros kept, so the
grid moved 0.54 um south against the die's origin. We ran the estimate again on the power grid
database of that floorplan (``3_pdn.odb`` of the build of commit a945316, copied to
``build/power/3_pdn_trim.odb``), with the same steps, on 3 jobs::

    python3 scripts/ir_estimate.py --db build/power/3_pdn_trim.odb --out build/power/trim --x-step 10 --y-step 10 --jobs 3

    die                 205.04 x 164.03 um
    power               80.0 mW: macros 27.0, lanes 47.9 over 10645 um2 (4.50 W/mm2), other rows 5.1 over 9307 um2 (0.55 W/mm2)
    bumps               50 um checkerboard, 16 um pads, 162 offsets
    M7 on mesh tracks   0
    VDD  worst         13.30 mV, 1.900% at x95.15_y44.61 (best 0.679% at x60_y0)
    VSS  worst         13.60 mV, 1.943% at x45.75_y45.21 (best 0.694% at x10.37_y0)
    run time            prepare 43 s, 324 solves on 3 jobs 3423 s, total 3632 s
    IR ESTIMATE PASS

The worst offsets moved 0.54 um in y with the grid, and the drops are within 0.02 points of the
untrimmed die. ``signoff/evt_tile.power.toml`` now holds the feed points of these two offsets.

