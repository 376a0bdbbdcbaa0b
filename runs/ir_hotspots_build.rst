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

Detailed routing ended clean in as many rounds as the fourth build's, and in less time. The ECO
stage had not ended when this record was written: its extraction read hold at -2.5 ps, so it ran a
repair round (one scan-input delay cell and 2 hold buffers). Its incremental route met DRT-1231
on ``u_ingress/buf_data[1462]/SE`` and then on ``u_fetch/tag[55][0]/SE``, each on a net that the
round did not touch, and ``flow/eco.tcl`` took each net's wires out and routed again. Each
attempt routes the whole tile from the first round, about 15 minutes at 36 GB, and the third is
the last that the stage allows. Nothing
after detailed routing is judged here: the ECO stage, sign-off's IR check on the changed grid and
the hot spot check on sign-off's maps. The flow keeps the current grid until a build with the
change has passed sign-off.
