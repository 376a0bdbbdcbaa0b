Global-route parasitics against extraction
==========================================

The groute stage repairs setup on parasitics estimated from the global routes
(``estimate_parasitics -global_routing`` with the platform's ``setRC.tcl``). In the first make
signoff build of commit dab8704 that estimate left setup at -104.0 ps at SS, and the OpenRCX
extraction of the routed tile read -207.1 ps. We compared the two on the same netlist, fitted
per-layer resistance and capacitance to the extraction, and wrote the result as
``flow/layer_rc.tcl``, which the groute and fill stages source after ``setRC.tcl``.

Method
------

Every figure here comes from that build. The estimate was made on ``6_fill.odb``, and the extracted
timing on ``6_route.odb`` with ``6_eco_before.spef`` read in. Both sessions load the SS libraries
alone, read the functional constraints as the groute stage does (scan enable freed, clock tree
built) and run 4 threads. They reproduce the build's own figures:

.. list-table::
   :header-rows: 1

   * - session
     - WNS (ps)
     - TNS (ns)
     - build report
   * - extracted
     - -207.1
     - -12.56
     - -207.1 ps, -12.56 ns (``6_eco_before.txt``)
   * - estimate, ``setRC.tcl``
     - -104.0
     - -0.21
     - -104.0 ps, -0.21 ns (``6_groute_slack.txt``)

``scripts/rc_correlation.tcl`` runs in one of two modes. The extracted run keeps its 300 worst
setup endpoints and their slack, and an estimate run reads the slack of exactly those endpoints and
prints the error table. Each run also writes its worst paths as a JSON path report and, for the
estimate, the estimated parasitics as SPEF. ``scripts/rc_fit.py compare`` matches the two path
reports arc by arc for wire delay (arcs of 2 ps or more in extraction), and the two SPEF files net
by net for total capacitance and total resistance.

The comparison is repeated from the repository root, with the flow's environment (``OUT``,
``FLOW_HOME``, ``SDC``, ``NUM_THREADS``) set and ``WORK`` an empty folder::

    RC_MODE=extracted RC_WORK=$WORK RC_DB=$OUT/6_route.odb RC_SPEF=$OUT/6_eco_before.spef \
      openroad -exit -no_init -threads 4 scripts/rc_correlation.tcl
    RC_MODE=estimate RC_WORK=$WORK RC_TAG=layer_rc RC_LAYER_RC=flow/layer_rc.tcl RC_DB=$OUT/6_fill.odb \
      openroad -exit -no_init -threads 4 scripts/rc_correlation.tcl
    scripts/rc_fit.py compare --extracted-paths $WORK/extracted.paths.json \
      --estimate-paths $WORK/layer_rc.paths.json --extracted-spef $OUT/6_eco_before.spef \
      --estimate-spef $WORK/layer_rc.spef

For the fit, ``scripts/rc_fit.py wires`` (under ``openroad -python``) sums each routed net's
centre-line length per layer and its vias per cut layer from ``6_route.odb``. Its totals agree with
the router's own summary (M3 372,861 um, 1,155,612 vias). ``scripts/rc_fit.py fit`` then solves, by
least squares with no negative terms, the SPEF total capacitance of each net (ground and coupling,
no pin capacitance) against its layer lengths plus a via count, and the sum of its resistors
against its layer lengths and vias per cut layer. Nets shorter than 2 um are left out. Signal nets
(25,484) and clock nets (1,493) were fitted apart.

Per-layer fit
-------------

.. list-table::
   :header-rows: 1

   * - layer
     - R setRC (ohm/um)
     - R fit, signal (ohm/um)
     - R fit, clock (ohm/um)
     - C setRC (fF/um)
     - C fit, signal (fF/um)
     - C fit, clock (fF/um)
   * - M2
     - 46.23
     - 29.71
     - 29.74
     - 0.1845
     - 0.1748
     - 0.1968
   * - M3
     - 36.33
     - 31.27
     - 31.30
     - 0.1540
     - 0.1853
     - 0.1874
   * - M4
     - 20.31
     - 18.02
     - 18.05
     - 0.1894
     - 0.2078
     - 0.2121
   * - M5
     - 19.30
     - 18.98
     - 18.99
     - 0.1716
     - 0.2094
     - 0.2070
   * - M6
     - 11.86
     - 11.87
     - 11.88
     - 0.1761
     - 0.1897
     - 0.1821
   * - M7
     - 12.53
     - 12.50
     - 12.58
     - 0.1470
     - 0.1881
     - 0.2933

Via resistance came out at 17.6 to 17.7 ohm for V1 to V3, 12.2 ohm for V4 and V5 and 8.6 ohm for V6
(``setRC.tcl``: 17.2, 11.8 and 8.2 ohm). The router put no wire on M1 and no via in V7, so those keep
the ``setRC.tcl`` values. Resistance is exact to 0.2 % for 80 % of nets. Capacitance scatters with
the neighbours (fitted over extracted from 0.90 to 1.21 for 80 % of signal nets). A fit over only
the nets with 90 % of their length on two layers gave the same values within 3 %.

The via term is 0.007 fF per via, about 3.5 % of the tile's extracted capacitance. The estimate
puts no capacitance on vias, so this term is not carried over. The clock resistance matches the
signal values. Clock capacitance is within 4 % of them on M3 to M6, 13 % higher on M2, and off on
M7, where the clock has only 184 um of wire. We use one set of values for every net, since the
estimate takes clock parasitics from ``set_layer_rc`` as well and ``set_wire_rc`` does not enter
it.

Against ``setRC.tcl``, the extraction has a third less resistance on M2 and 14 % less on M3, and
8 to 28 % more capacitance on M3 to M7.

Why the extracted values alone do not close the gap
---------------------------------------------------

With the fitted values as they stand, the mean slack error on the 300 endpoints fell only from
76.6 to 56.7 ps. Net totals were no longer the problem. Over the 580 nets on those paths, the
estimated capacitance is 0.95 of the extracted one and the resistance 0.90. The wire delay, though,
came out at half the extracted one. The estimate's driver-to-sink resistance is short of the
detailed route's even where the total agrees. On one 153-sink net (``u_event_queue/net4035``)
the ``setRC.tcl`` estimate and the extraction have the same total resistance (17.6 and 18.3 kohm),
but the resistance from the driver to the farthest sink is 2.0 and 3.6 kohm, and the wire delay to
its sinks is about 70 against 135 ps. The loss grows with fanout:

.. list-table::
   :header-rows: 1

   * - fanout
     - arcs
     - extracted wire delay (ps)
     - ``setRC.tcl``
     - extracted values
     - ``flow/layer_rc.tcl``
   * - 1 to 3
     - 126
     - 1,782
     - 0.80
     - 0.78
     - 1.01
   * - 4 to 30
     - 182
     - 4,101
     - 0.72
     - 0.63
     - 0.90
   * - over 30
     - 127
     - 12,410
     - 0.55
     - 0.44
     - 0.75

The ratios are estimated over extracted wire delay, summed over the arcs that both path reports
share (the arc count and extracted sum are those of the ``setRC.tcl`` comparison and move by a few
per cent between runs).

A uniform correction through the layer values is therefore a compromise. The nets of fanout over
30 carry two thirds of the wire delay on these paths, so they set it.

Calibration
-----------

We scaled the fitted resistance of M2, M3, V1 and V2 and kept every other fitted value. Scaling
every layer instead (x1.6) gave a similar mean error but put the launch clock latency 46 ps above
extraction, against 15 ps for the lower layers alone at x2.0. The clock trunks are on M4 to M7.

A calibration judged only on the extraction's worst endpoints is biased. Those endpoints are the
ones the estimate reads too fast, so a factor tuned on them reads the rest too slow. Each factor
was therefore also judged the other way round, on the estimate's own 300 worst endpoints, and on
the union of both sets (386):

.. list-table::
   :header-rows: 1

   * - M2, M3, V1, V2 resistance
     - extraction's worst 300, mean (ps)
     - estimate's worst 300, mean (ps)
     - union, mean / mean absolute (ps)
     - estimate WNS (ps)
     - estimate TNS (ns)
   * - x1.6
     - +20.8
     - +5.8
     - +10.8 / 23.9
     - -157.1
     - -7.69
   * - x1.8
     - +7.9
     - -12.2
     - -4.0 / 22.3
     - -169.4
     - -13.62
   * - x2.0
     - -5.3
     - -30.5
     - -19.1 / 29.8
     - -182.2
     - -21.12

The estimate's worst 300 in this table are those of the x2.0 run, and error is the estimate's
slack less the extracted one. We chose x1.8. It centres the error on the union, and its TNS is
within 9 % of the extracted -12.56 ns. ``flow/layer_rc.tcl`` holds these values and names the
commands that regenerate it.

Results
-------

On the extraction's 300 worst setup endpoints at SS:

.. list-table::
   :header-rows: 1

   * - estimate
     - mean error (ps)
     - mean absolute error (ps)
     - largest error (ps)
     - within 21 ps
     - worst endpoint, extracted / estimate (ps)
     - data path delay, estimate/extracted
   * - ``setRC.tcl``
     - +76.6
     - 76.6
     - +146.4
     - 0 of 300
     - -207.1 / -104.0
     - 0.919
   * - extracted values
     - +56.7
     - 56.7
     - +113.6
     - 28 of 300
     - -207.1 / -120.8
     - 0.940
   * - ``flow/layer_rc.tcl``
     - +7.9
     - 15.7
     - +81.4
     - 212 of 300
     - -207.1 / -169.4
     - 0.980

The data path delay is the mean arrival from the launch clock pin to the endpoint. 21 ps is 10 %
of the extracted WNS. On the estimate's own 300 worst endpoints with ``flow/layer_rc.tcl``, the
mean error is -12.2 ps, the mean absolute error 21.1 ps and the largest -114.5 ps
(``u_event_queue/h1_operands[118]$_DFF_P_/D``). There, ``setRC.tcl`` reads +65.6 ps.

Net parasitics and wire delay on the same paths (sum of estimate over sum of extracted, with the
median and the 10th and 90th percentiles of the per-net or per-arc ratio):

.. list-table::
   :header-rows: 1

   * - quantity
     - ``setRC.tcl``
     - ``flow/layer_rc.tcl``
   * - data wire delay
     - 0.61 (median 0.71, 0.52 to 1.00)
     - 0.81 (median 0.88, 0.70 to 1.33)
   * - net capacitance
     - 0.87 (median 1.09, 0.79 to 3.5)
     - 0.95 (median 1.15, 0.85 to 3.4)
   * - net resistance
     - 1.04 (median 1.26, 0.94 to 2.2)
     - 1.45 (median 1.98, 1.21 to 3.7)
   * - clock wire delay
     - 0.98 (median 0.97, 0.78 to 1.22)
     - 1.15 (median 1.18, 0.92 to 1.63)

The per-net capacitance ratio is wide (3.4 at the 90th percentile) although the sums agree
within 5 %. We did not look into which nets make up that tail. Net resistance is high by design.
Clock latency at the launch pins rose from 365.6 to 391.2 ps against 377.4 ps extracted, and the
capture-less-launch skew of these paths reads 12.9 ps short of extraction (5.5 ps with
``setRC.tcl``). For setup that is pessimistic.

The largest remaining error is ``g_lane[1].u_lane/execute_a[17]$_SDFF_PP0_/D``, at -107.5 ps
extracted and -26.1 ps estimated (+39.0 ps with ``setRC.tcl``). We did not trace its path.

Whole-tile check
----------------

The factor above was chosen on a few hundred endpoints, so we also compared every candidate over the
whole tile on the same build (first make signoff build of commit dab8704). Each session loads the SS
and FF libraries, as the groute stage does, and the extracted session reads the SPEF for both
corners. Setup is taken at SS and hold at FF, one path per endpoint, over all 24,023 setup
endpoints. Error is again the estimate's slack less the extracted one, over the 3,359 endpoints
with extracted setup slack below +100 ps and over the 300 worst. These sessions were run from a
scratch script that is not in the repository. ``M2 M3 V1 V2`` is the resistance factor of those
layers, and ``other`` the factor of M4 to M7 and V3 to V6 (``--other-scale``).

.. list-table::
   :header-rows: 1

   * - estimate
     - setup WNS (ps)
     - setup TNS (ns)
     - setup violations
     - hold WNS (ps)
     - hold TNS (ns)
     - hold violations
     - error below +100 ps, mean / median / p90 (ps)
     - error on worst 300, mean / median / p90 (ps)
   * - extracted
     - -207.1
     - -12.56
     - 544
     - -20.2
     - -0.575
     - 124
     -
     -
   * - ``setRC.tcl``
     - -104.0
     - -0.21
     - 11
     - +9.7
     - 0
     - 0
     - +53.8 / +52.9 / +78.9
     - +76.6 / +83.0 / +99.7
   * - fit, x1.0
     - -120.8
     - -1.33
     - 89
     - +6.2
     - 0
     - 0
     - +26.4 / +21.8 / +51.5
     - +56.7 / +41.2 / +103.3
   * - M2 M3 V1 V2 x1.3
     - -138.7
     - -2.72
     - 182
     - +6.1
     - 0
     - 0
     - +18.7 / +15.7 / +39.0
     - +39.2 / +31.5 / +69.1
   * - M2 M3 V1 V2 x1.5
     - -150.8
     - -5.19
     - 301
     - +5.4
     - 0
     - 0
     - +13.1 / +12.0 / +32.3
     - +27.1 / +27.4 / +49.0
   * - M2 M3 V1 V2 x1.8 (``flow/layer_rc.tcl``)
     - -169.4
     - -13.62
     - 466
     - -3.1
     - -0.003
     - 1
     - +4.0 / +5.8 / +24.5
     - +7.9 / +7.7 / +26.5
   * - V1 V2 x3.0
     - -138.3
     - -3.42
     - 228
     - +1.5
     - 0
     - 0
     - +17.3 / +15.1 / +39.2
     - +35.6 / +30.4 / +65.8
   * - M2 x1.8
     - -142.5
     - -2.82
     - 187
     - +6.3
     - 0
     - 0
     - +19.9 / +18.5 / +39.6
     - +37.7 / +31.7 / +65.6
   * - every layer x1.3
     - -131.1
     - -6.00
     - 320
     - -17.1
     - -0.506
     - 107
     - +10.7 / +8.1 / +29.6
     - +30.6 / +18.2 / +70.8
   * - M2 M3 V1 V2 x1.6, other x1.2
     - -151.7
     - -10.69
     - 463
     - -9.5
     - -0.126
     - 33
     - +4.8 / +5.0 / +23.2
     - +14.8 / +16.2 / +38.6
   * - M2 M3 V1 V2 x1.6, other x1.3
     - -149.3
     - -12.57
     - 508
     - -17.4
     - -0.531
     - 99
     - +2.0 / +1.9 / +20.6
     - +11.5 / +11.1 / +38.3
   * - M2 M3 V1 V2 x1.6, other x1.4
     - -146.9
     - -14.82
     - 575
     - -25.0
     - -1.454
     - 229
     - -1.2 / -1.3 / +18.5
     - +8.1 / +6.3 / +38.9
   * - M2 M3 V1 V2 x1.7, other x1.3
     - -155.5
     - -15.88
     - 546
     - -17.4
     - -0.548
     - 105
     - -1.2 / -0.7 / +18.7
     - +5.0 / +8.9 / +27.6
   * - M2 M3 V1 V2 x1.8, other x1.3
     - -161.9
     - -19.54
     - 615
     - -17.6
     - -0.566
     - 105
     - -4.4 / -3.5 / +16.4
     - -1.6 / +2.0 / +17.1

On this build the x1.8 file is not pessimistic over the whole tile. Its setup TNS is 8 % above
extraction, it reads 466 violating endpoints against 544, and the mean error over the 3,359
endpoints is still +4.0 ps (optimistic). Adding ``set_wire_rc -clock`` to the fitted values left
every slack unchanged, which confirms that the global-route estimate takes the clock nets from
``set_layer_rc`` too.

Hold at FF is where the lower-layer factor falls short. Every candidate that leaves the resistance
of M4 to M7 unscaled reads at most one hold violation against 124 extracted, 103 of them on scan
inputs (SI). Over the 2,613 endpoints with extracted hold slack below +20 ps the error is +6.5 ps
on average and +19.6 ps at the 90th percentile with x1.8. A factor of 1.3 on M4 to M7 and V3 to V6,
where the clock trunks run, brings it to +0.9 and +6.8 ps, and 1.4 overshoots. The upper-layer
factor also adds setup TNS, so the lower-layer factor drops from 1.8 to 1.6 to keep TNS at the
extracted value.

The error still depends on the path. With fanout taken as the largest number of loads of any net on
the extracted worst path (endpoints below +100 ps, mean / 90th percentile in ps):

.. list-table::
   :header-rows: 1

   * - largest fanout
     - endpoints
     - fit, x1.0
     - x1.8
     - x1.6, other x1.3
   * - 4 to 8
     - 115
     - +9.7 / +20.4
     - -14.0 / +11.9
     - -14.0 / +11.6
   * - 9 to 16
     - 2,448
     - +21.2 / +34.5
     - +7.1 / +23.5
     - +2.2 / +17.2
   * - 17 to 64
     - 483
     - +42.1 / +84.1
     - +0.9 / +38.9
     - +3.5 / +50.8
   * - 65 to 128
     - 165
     - +26.8 / +43.5
     - -18.0 / -0.7
     - -11.3 / +8.6
   * - over 128
     - 134
     - +81.7 / +109.6
     - 0.0 / +14.0
     - +22.0 / +39.3

With the recommended values, paths whose nets hold over 800 um of routed wire (192 endpoints) read
+13.5 ps and paths of 20 or more nets (138) read -17.5 ps. Per-layer values cannot follow this,
because it comes from the shape of the routes. Scaling V1 and V2 alone (x3.0) or M2 alone (x1.8)
behaved like M2 M3 V1 V2 at x1.3 in every fanout group and left the group over 128 at +46 ps, so
neither is a better knob. A setup margin on the fitted values is worse as well. A 30 ps margin on
x1.0 gives -10.78 ns and 588 violations, but 189 of those pass in extraction and 145 extracted
violations are missed, where x1.6 with other x1.3 has 103 false and 139 missed.

No per-layer setting brings WNS within 20 ps. The extracted WNS is one endpoint,
``u_context_store/g_ctx[3].u_ram/u_macro/wdata_in[59]``, and the next is -107.5 ps. On that path the
hold buffer ``u_context_store/g_ctx[3].u_ram/hold16393`` (HB4xp67) drives 22 fF on a two-pin net
that detailed routing made 110 um long for 39 um between its pins, and the stage takes 277 ps. Every
estimate ranks it worst (-149.3 ps with the recommended values). Reaching -207 ps by a margin would
need about 40 ps on x1.8, which reads -51.8 ns of TNS.

We recommend ``--resistance-scale 1.6 --scaled-layers M2 M3 V1 V2 --other-scale 1.3``. Setup TNS is
-12.57 ns against -12.56 ns, violations 508 against 544 (7 % short), and hold at FF -17.4 ps,
-0.531 ns and 99 violations against -20.2 ps, -0.575 ns and 124. WNS reads 58 ps short for the
reason above. A factor of 1.65 gives -14.20 ns and 526 violations if the count matters more.

Placement estimate at the tree stage
------------------------------------

The tree stage repairs on placement parasitics, with the platform's single signal wire value
(``set_wire_rc -signal``, 32.3 ohm/um and 0.173 fF/um). On the tree-stage database of the build of
commit a945316 that estimate read +4.0 ps of setup at SS and no violation, while the groute stage's
fitted estimate of the same netlist on its global routes read -300.6 ps and -185.3 ns. The groute
stage then spent 40 minutes on its first setup pass alone. ``scripts/placement_rc_calibrate.tcl``
compares the placement estimate at several wire scales with the fitted global-route estimate on
one database, and ``scripts/placement_rc_compare.py`` matches their endpoints (4 threads, SS
alone, on a copy of that ``5_cts.odb``)::

    CAL place_r1.0_c1.0      WNS      4.0 ps  TNS        0.0 ps  endpoints 0
    CAL place_r1.5_c1.15     WNS    -97.8 ps  TNS   -29878.6 ps  endpoints 1406
    CAL place_r2.0_c1.15     WNS   -156.1 ps  TNS   -90823.0 ps  endpoints 2093
    CAL place_r2.5_c1.15     WNS   -214.9 ps  TNS  -177056.9 ps  endpoints 2541
    CAL groute_layer_rc      WNS   -313.1 ps  TNS  -186427.9 ps  endpoints 2964
    CAL groute_setrc         WNS   -189.6 ps  TNS   -36132.7 ps  endpoints 896

On the global route's 500 worst endpoints (those that also stand among the placement estimate's
2,000 worst; the others read better there, so the errors below are understated):

.. list-table::
   :header-rows: 1

   * - estimate
     - endpoints shared
     - mean error (ps)
     - correlation
   * - placement, platform value
     - 233
     - +203.4
     - -0.15
   * - placement, R x2.0, C x1.15
     - 298
     - +96.1
     - 0.35
   * - placement, R x2.5, C x1.15
     - 302
     - +57.1
     - 0.38
   * - global routes, ``setRC.tcl``
     - 500
     - +86.7
     - 0.94

At 2.5 times the resistance and 1.15 times the capacitance (the fitted capacitance of M3 to M7
over the platform's), the placement estimate gives the fitted estimate's total negative slack
within 5 %. It cannot rank the worst endpoints, since the placement's Steiner trees do not see
the detours around the context row, so the worst paths are still left to the groute stage.
``flow/cts.tcl`` now repairs on these values.

The tree-stage repair was run again from the same ``5_tree.odb`` with them (4 threads, 45 minutes
for setup, area 19,079 um2 against 18,907 um2) and the result judged on a fresh global route with
the fitted values, before any repair there:

.. list-table::
   :header-rows: 1

   * - tree-stage repair
     - setup SS WNS (ps)
     - setup TNS (ns)
     - setup endpoints
     - hold FF WNS (ps)
   * - platform values (the build's own ``6_groute_before_repair.txt``)
     - -300.6
     - -185.3
     - 3,188
     - -104.4
   * - R x2.5, C x1.15 (``pin_access`` left out)
     - -291.3
     - -57.4
     - 795
     - -127.4

The worst path stays, but three quarters of the failing endpoints and 69 % of the TNS are gone
before the groute stage starts. Hold at FF reads 23 ps worse, since the tree stage's hold repair
now sees slower wires.

Not checked
-----------

- Setup at FF and hold at SS were not compared, and clock latency was not compared for the
  whole-tile candidates.
- The recommended values (x1.6 on M2, M3, V1 and V2, x1.3 on M4 to M7 and V3 to V6) are not yet in
  ``flow/layer_rc.tcl``, which still holds x1.8 on the lower layers alone. The wire table and the
  SPEF that ``scripts/rc_fit.py`` regenerates it from were lost with the machine of that build,
  so the file waits for the extraction of the next routed build.
- The groute stage has run on ``flow/layer_rc.tcl`` once (build of commit a945316), but no build
  has yet been routed and extracted after it, so we do not know whether the tile then routes to
  better extracted slack.
- The scale factor was chosen on this build's endpoints alone, with no held-out build.
- Wire delays come from the JSON path report, which rounds arrivals to four significant digits
  (1 ps above 1 ns). Arcs under 2 ps were left out of the ratios.
- The extracted session reported 594 drivers without parasitics in the SPEF. We did not look into
  them.
- Coupling capacitance was grounded at full value, as ``read_spef`` does by default and as the
  ECO stage reads it.
