First make signoff run
======================

``make signoff`` ran in one piece on a clean clone of commit dab8704, in a build folder of its
own, on this machine (15 cores, 47 GB), from 04:25 to 09:59 UTC on 21 December 2026 (5 h 34 min). Its
``scripts/signoff.sh`` was that of b9c0b50, copied into the clone while the route ran, which adds
``--record`` to the sign-off command and changes nothing else. The flow's defaults stood:
``NUM_THREADS`` = 8, ``ROUTE_THREADS`` = 12, ``ROUTE_END_ITER`` = 8, ``ECO_REPAIR`` = 0.

Stages
------

.. include:: signoff_run_stages.rst

Wall time by stage, from the databases' times: synthesis 1 min 44 s, floorplan 20 s, power grid
1 min 28 s, placement 16 min 25 s, scan 17 s, tree 3 min 20 s, tree repair 8 min 16 s, global
route with repair 49 min, fill 2 min 14 s, detailed route 2 h 57 min (12 threads, 42.0 GB at its
peak), then ECO (extraction only), final, GDS and the views, and the sign-off command with the
own checks beside it (times below).

- Global route converged with 0 overflow after 11 extra rounds. Its repair ran one pass and
  ended at -104.0 ps of setup at SS, on one path through a hold buffer on a context macro's
  write-data input (runs/route.rst). The flow now repeats the pass while a slack is negative; a
  second pass on a copy of this database reached +30.1 ps.
- Detailed route ran all nine rounds (0 to 8) and ended at 2 violations of its own, with no
  antenna violation and 1,127,400 um of wire (M2 142,412, M3 372,861, M4 194,862, M5 264,885,
  M6 71,881, M7 80,497 um; M8 and M9 none).
- The ECO stage passed the routed database on unrepaired (``ECO_REPAIR`` = 0). Its extraction
  read -207.1 ps of setup at SS (TNS -12.6 ns) and -20.2 ps of hold at FF, with 4,175 slew or
  capacitance misses, and put the latest clock leaf at 460.5 ps::

      [INFO FLW-0056] extracted leaves of clk, 1026: min 333.0, 5% 355.1, 50% 384.1, 95% 435.2, max 460.5 ps
      [INFO FLW-0084] ECO repair is off: the routed database passes on unchanged.

Sign-off
--------

``signoff run signoff/evt_tile.toml -j 11 --record`` took 3,189 s (53 min), with the own checks
on 4 threads beside it. Its last line::

    SIGNOFF OPEN evt_tile (not signed off): 22 passed; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every open check stood in ``signoff/pending`` (with the rows of the earlier, five-round route,
rewritten after this run with the figures below). ``record`` was not applicable because this run
wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - open check
     - what it found
   * - routing
     - 1 short (VDD to ``g_lane[0].u_lane/_01819_`` on M3), 33,852 minimum-area markers (26,377 on
       M2), 16,568 corner-spacing markers, 36 end-of-line keep-out, 12 end-of-line spacing and 11
       metal spacing markers; 0 open nets, nothing above M7
   * - drc
     - V1.M2.EN.2 17,741, M3.S.6 2,512, M2.S.6 638, V1.S.3 38, M2.S.2 3 in 72 of the 357 windows;
       4 M2 shapes of the database missing from the GDS
   * - lvs
     - 1 short (the same), the same 4 missing M2 shapes
   * - slack
     - setup -207.1 ps at SS (541 endpoints, 12.51 ns in all), from
       ``u_dispatch/wb_sel_bank`` to a context macro's ``wdata_in[59]``; hold -20.2 ps at FF
       (123 endpoints, scan inputs); ``mem_req_data[101]`` -4.4 ps; shift mode ``rst_n`` to
       ``axi_awready`` -155.8 ps
   * - clocks
     - port registers of clk spread 66.2 ps at SS against 55.6 ps (29 of 517); 32 clock pins up to
       229.1 ps of slew at TT, on ``u_ingress/asm_word`` registers
   * - electrical
     - 4,141 pins over the slew limit at SS (worst 0.98 ns at ``u_fetch/tag[180][1]`` SI), 21
       egress flop outputs over the capacitance limit

Passed, among the rest: gatesim 24 of 24 on the routed netlist, equiv, crossings, placement,
macros, grid, power 107.33 mW at virus load (clock 6.82 mW, leakage 2.19 mW), and IR drop 1.92%
on VDD (13.4 mV) and 1.88% on VSS (13.2 mV) against 2.4%, both at the first context macro. The
IR maps in ``runs/`` are still those of the five-round route of ae86850; they were not drawn
again for this build.

Own checks
----------

From ``scripts/signoff.sh``, on the routed netlist and, for the clock tree, the views' SPEF::

    PASS check-floorplan (6 s)
    PASS check-utilization (5 s)
    PASS check-vt-mix (6 s)
    PASS check-m7 (39 s)
    FAIL check-clock-tree (292 s), see build/signoff-logs/check-clock-tree.log
    PASS check-scan-flush (360 s)
    PASS check-reset-x (37 s)
    PASS check-bist-gls (78 s)

- utilization 57.8% without taps and fill, 58.1% with taps; SLVT 17.8% of 82,264 cells;
- M7: 1,068 reserved tracks, 0 shapes on them, 0 signal shapes on M8 and M9;
- scan flush: 12 chains of 913 to 914 flops, 12,520 bits compared, none wrong or unknown;
- reset X: 13 control outputs known in all 247 samples; BIST: 14 of 14 macros through the TAP;
- clock tree: 141.6 ps setup and 123.8 ps hold skew at SS (121.1 and 115.5 ps at FF) against
  25 ps; registers of clk from 316.5 to 498.8 ps at SS, the latest ``u_ingress/asm_word[97]``.
  The tree-stage balance that halved the placement-estimate skew (runs/clock_tree.rst) came
  after this build.

``make signoff`` exited non-zero, as ``scripts/signoff.sh`` does while any own check fails.

Routing, DRC and LVS with the database written before extraction
-----------------------------------------------------------------

The ECO stage of this build read ``6_route.odb``, ran ``extract_parasitics`` and only then wrote
``6_eco.odb``, from which the final stage wrote the DEF and the GDS. Extraction drops the
router's patches from the database it works on, and the markers that the router never counted
(minimum area on M2, corner spacing, V1.M2.EN.2) fit that cause. The ECO stage now writes every
database before any extraction, and extracts in a session of its own (``flow/extract.tcl``) that
writes only the SPEF.

The rerun took this build's ``6_route.odb`` unchanged as ``6_eco.odb``, ran ``flow/final.tcl``
and the GDS step of main's Makefile (commit 23e6d57 and the uncommitted ECO change), and then
``signoff run signoff/evt_tile.toml --only routing,drc,lvs -j 8`` with its own output folder.
No new route was made.

.. list-table::
   :header-rows: 1

   * - check
     - ECO stage extracting in place
     - database written first
   * - routing
     - 1 short, 33,852 minimum-area, 16,568 corner-spacing and 59 other markers
     - 1 short (``Short/M3``, VDD to ``g_lane[0].u_lane/_01819_`` at 36.017 89.910 um)
   * - drc
     - V1.M2.EN.2 17,741, M3.S.6 2,512, M2.S.6 638, V1.S.3 38, M2.S.2 3, 4 M2 shapes missing
     - clean in every window (the pending row is now flagged for removal)
   * - lvs
     - the short and the 4 missing M2 shapes
     - the short alone

The short is one of the router's own two violations after its ninth round
(``reports/6_route_drc.rpt``)::

    violation type: Short
    	srcs: net:g_lane\[0\].u_lane/_01819_ net:VDD
    	bbox = (36.0150, 89.8930) - (36.0180, 89.9270) on Layer M3

It is a signal wire on M3 touching the M3 pad of a VDD via stack from M5 down to the rails,
left because ``ROUTE_END_ITER`` stopped the router at nine rounds. The ECO stage's rounds now
route again from the routed database, and the route writes its markers every round.
