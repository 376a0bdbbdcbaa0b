Clock trunk on M5 and M6, and a wide spine
==========================================

This record holds the fifth, sixth and seventh trees for the 25 ps skew budget and the
insertion delay target (well under a quarter of the period, 278 ps). The four before them are in
signoff/pending (row ``clock_skew``) and in runs/clock_tree_route.rst, whose tree (tree 8
balanced again on the groute stage's route) every one of these starts from. The flow on main is
unchanged. The seventh tree, the routed balance stage and the shared incremental route are kept
as a patch, ``runs/clock_tree_spine/clock_tree_spine.patch`` (``git apply`` from the root of
commit 01ebe97; it holds the fourth tree's patch as well). The fifth and sixth trees differ from
it in ``trunk_rule`` (``flow/clock_balance.tcl``) and where ``flow/tree.tcl`` sets the rules,
as described in their sections, and ran without the routed balance stage.

Every database below comes from one build of the fifth tree's work tree from synthesis to
``4_scan.odb``; its stages up to scan stitching have the same inputs as main at 01ebe97.
Each tree then ran its own tree, cts and groute stages at the Makefile's 8 threads, and detailed
routing at 12. Skew and latency come from ``scripts/check_clock_tree.tcl``, derates off, one
corner a session, on the database's own global routes (``PARASITICS=global_routing``) or on the
ECO stage's extraction of the routed database. Arrivals by trunk cell come from
``scripts/tree_levels_report.tcl``; wire length by rule and layer from a one-off odb script
that was not kept.

Fifth tree: the trunk at the default width
------------------------------------------

The fourth tree's trunk, at twice the width on M6 and M7, was laid on M5 where its guides said
M7, and its wide jogs on M6 broke M6.W.3. The fifth keeps the trunk on M5 and M6, where guides and
wires can agree, at the default width and twice the spacing (``set_routing_layers -clock M5-M6``
in the groute, ECO and route stages; the clock wire estimate of the cts and ECO stages set to the
mean of the M5 and M6 fitted values, 15.4 ohm/um and 0.20 fF/um).

Its tree stage read the clk and cfg_clk register leaves at 262.2 to 349.3 ps at SS before the
balance and 313.1 to 349.3 ps after it (tree 8 on the same placement: 221.5 to 263.7 and 246.0 to
263.7 ps). At the default width the long nets above the first level cost 40 to 85 ps, and the
latest leaf stands 71 ps above the insertion target. The build was stopped in its cts stage.

The kit's width rules
---------------------

Two of the kit's rules bear on a wide trunk. The first was read before the sixth tree, the second
only after its detailed route:

- The sign-off deck's M4.W.3 to M7.W.3 forbid a width that is an even multiple of the minimum.
  The fourth tree's 64 nm trunk on M6 is one; its 12 M6.W.3 markers came from there.
- The technology LEF gives each routing layer a width table (``LEF58_WIDTHTABLE``): on M5 24,
  120, 216 nm and on, on M6 32, 160, 288 nm and on, that is, the default width or a wire that
  spans three, five or more tracks. The layers' spacing tables ask 72 nm beside any wire wider
  than the default.

Sixth tree: a spine at three times the width
--------------------------------------------

The first-level nets (at most 36 um) keep the fifth tree's rule (``clock_trunk``); every net
above them, from the ``clk`` port's net to the second level's outputs, gets ``clock_spine``, three times the
width (72 nm on M5, 96 nm on M6) at twice the spacing. This width is odd, so the deck's W.3 rules
pass it, but it is not in the width tables, which was seen only after the build.

.. list-table:: Sixth tree, SS unless noted, derates off
   :header-rows: 1

   * - figure
     - tree stage (its own route)
     - groute stage's routes
     - extracted routed database
     - target
   * - clk and cfg_clk register leaves, min / 5% / 50% / 95% / max (ps)
     - 231.8 / 235.0 / 243.8 / 248.0 / 260.4
     - 248.6 / 252.9 / 259.7 / 264.2 / 267.4
     - 244.1 / 252.2 / 261.6 / 271.7 / 279.4
     - 
   * - clk registers, min / 5% / mean / 95% / max (ps)
     - 
     - 248.6 / 255.0 / 260.1 / 264.7 / 269.4
     - 239.8 / 248.0 / 256.9 / 266.6 / 274.8
     - below 278
   * - clk registers at FF, min / max (ps)
     - 
     - 170.7 / 191.6
     - 167.8 / 204.0
     - 
   * - spread over every clk sink (ps)
     - 
     - 20.8
     - 35.0
     - 
   * - register-path skew, setup / hold (ps)
     - 
     - 15.5 / 15.1
     - 27.3 / 26.4
     - 25
   * - register-path skew at FF, setup / hold (ps)
     - 
     - 15.3 / 14.6
     - 30.8 / 27.9
     - 25
   * - check_clock_tree
     - 
     - PASS at SS and FF
     - FAIL at SS and FF
     - 

The leaf rows are the balance's own figures (mean arrival over each leaf driver's pins; the
extracted one is the first line of the routed balance below); the register rows are the check's,
on the ECO stage's extraction of the same database. The
clk network held 788 buffers and 1,043 clock gates. Timing through the stages, derated, flow
estimates: cts stage setup +0.5 ps at SS, hold +10.2 ps at FF, TNS 0; groute stage -94.5 ps /
-6.7 ps before repair and +35.8 ps / +15.0 ps after one pass; 18,533 um2 of cells (57%);
extraction +41.6 ps / +3.5 ps with 10 slew or capacitance pins.

Detailed routing (12 threads, with a second build running beside it for part of the time) took 1 h 18
min and ended its 8 rounds at 21 markers, all ``Rect Only`` on M5 at 7 places on 6 spine nets
(``clktree_2_10_net`` and five others), where a via's landing juts out of a 72 nm wire. The
spine used 1,775 um of M5 and 1,208 um of M6 (39 um of M7), the first-level nets 1,461 um of M5
and 1,169 um of M6.

Extracted against the global route, the cells above the first level moved by -3.2 to +11.8 ps
(SS, derates off, arrival at the cell's input):

.. list-table::
   :header-rows: 1

   * - cells
     - global route (ps)
     - extracted (ps)
     - change (ps)
   * - ``clktree_root_0`` / ``clktree_root_1``
     - 50.9 / 64.8
     - 53.6 / 71.7
     - +2.7 / +6.9
   * - ``clktree_3_0`` to ``clktree_3_4``
     - 95.9 to 112.4
     - 98.5 to 124.2
     - +2.6 to +11.8
   * - second level under ``clktree_3_2``
     - 153.4 to 156.0
     - 161.2 to 167.3
     - +7.3 to +11.8
   * - second level under ``clktree_3_0``
     - 139.9 to 144.6
     - 136.7 to 146.6
     - -3.2 to +2.0

The branch under ``clktree_root_1`` and ``clktree_3_2`` is the one that arrives late, and it
alone accounts for most of the growth from 15.5 to 27.3 ps. The build was stopped in its ECO
round: the tree breaks the width tables, and the 21 markers would have kept the round from
routing clean.

Seventh tree: the spine at the next legal width
-----------------------------------------------

The spine goes to 120 nm on M5 and 160 nm on M6, five times the minimum, a wire across three
tracks. With the wide spacing in the rule (72 nm on both layers, and again with 72 nm on M5 and
96 nm on M6 so that a wire takes four tracks on both), the tree stage's global route stopped on
``GRT-0228 Horizontal edge usage exceeds the maximum allowed (39, 253) usage=65155 limit=3300``.
Three one-off variants of the rule failed the same way: the wide width on M6 alone (edge (166,
254), usage 65,456), on M5 alone ((118, 178), 65,348), and with the ``clk`` port's net at the
default width ((39, 253), 65,155). A usage of 65,155 against a limit of 3,300 reads as a count
that went below zero in the router; the cause inside the tool was not found.

With the default spacing in the rule, the global route completes. The detailed router still
keeps 72 nm beside a wide wire, since it reads the layers' spacing tables themselves; only the
global router counts the spine as taking fewer tracks than it does (about 3,000 um of wire).
The tree stage then read the leaves at 213.2 to 246.5 ps before the balance and 224.6 to 243.2
ps after it, the lowest and narrowest of all the trees.

The groute stage's route did not keep that. On its own route, before its balance, the leaves
read 243.8 to 288.6 ps, and after it (161 first-level cells delayed, then 129 leaf drivers
resized) 270.3 to 291.9 ps, above the insertion target. The cells above the first level arrived
11 to 46 ps later on the groute stage's route than on the tree stage's route of the same tree
(``clktree_root_1`` 48.2 against 82.5 ps, ``clktree_3_2`` 89.5 against 134.8 ps, the second level
under it about 131 against 177 ps), and later than the sixth tree's spine on its groute route
(``clktree_root_1`` 64.8 ps). A fresh global route of the tree stage's own database, with the
groute stage's layers and no pin access (``tree_levels_report.tcl``, ``PARASITICS=fresh_route``),
falls between the two: ``clktree_root_1`` 58.6 ps, ``clktree_3_2`` 103.7 ps, the second level
134.4 to 150.7 ps. The cause was not found: the routes use the same layers, layer values and
rules, and the groute stage's route differs in pin access, in the cts stage's repairs and in
its congestion rounds; the global router also counts the spine at fewer tracks than the
detailed router will give it. The cts
stage had read setup +3.6 ps at SS and hold +9.4 ps at FF. The build was stopped in its groute
stage's repair, since the tree already misses the insertion target there.

Clock balance on the routed tile
--------------------------------

A new stage, ``flow/route_balance.tcl`` (target ``route-balance``, between ``route`` and
``eco``), balances the tree once more on the extraction of the routed database, with the groute
stage's procedures and settings: first-level cells toward the 90th percentile, then the leaf
drivers, each step routed again incrementally and extracted before the next is timed. Its
incremental route is now shared with the ECO stage (``flow/incremental_route.tcl``), which also
gained the way out that ``signoff help closing`` gives for an incremental route that does not
end clean: every signal wire taken out and the tile routed again on its guides (FLW-0140), and
an error when violations or unrouted nets remain (FLW-0083, FLW-0141); a missing marker report
is an error too (FLW-0142).

It was run once, on the sixth tree's routed database (a copy of the stage's scripts in a
scratch folder, 8 threads, the incremental route's marker limit raised from 0 to 27 there so
that the 27 ``Rect Only`` markers that the routed database carried would not stop it). On the
extraction of the routed tile it read the leaves at 244.1 to 279.4 ps (5% 252.2, 50% 261.6, 95%
271.7) and delayed 122 first-level cells toward 269.6 ps::

    [INFO FLW-0130] Routed balance, first level: 1280 register leaves of clk and cfg_clk, min 244.1, 5% 252.2, 50% 261.6, 95% 271.7, max 279.4 ps; SRAM leaves 254.2 to 271.4 ps.
    [INFO FLW-0131] Routed balance, first level: 122 first-level cells delayed toward 269.6 ps.
    [INFO FLW-0082] Routed balance, first: wires taken out of 221 new or changed nets.

The incremental route of those 221 nets was not small: the detailed router ran pin access on the
whole tile (12 min) and its first round over the whole tile (23 min), 46 min in all at 8
threads, and ended at 0 markers (251 after the first round; the 27 ``Rect Only`` markers went
too). The router's routed check then still found unrouted nets, so the stage took every signal
wire out and began a full route (printed as FLW-0090 in that run; the patch renumbers it
FLW-0140, since FLW-0090 is the groute stage's). Which nets the check found was not printed; the
stage now asks it to name them.
That full route (8 threads) was still in its first round, at 18,340 markers 80% through, when
the work stopped, so it has no result.

No extracted figure after the routed balance exists yet, so whether it holds the skew is not
known.

What failed or went unchecked
-----------------------------

- No tree of this record reached sign-off. The fifth misses the insertion target at the tree
  stage, the sixth breaks the kit's width tables and read 27.3 ps extracted, and the seventh
  misses the insertion target on the groute stage's route (270.3 to 291.9 ps).
- Why the seventh tree's spine arrived up to 46 ps later on the groute stage's route than on the
  tree stage's was not found.
- The routed balance has not produced a routed, extracted database, so its effect on the skew
  is not measured.
- GRT-0228 with a wide spacing in the rule was not taken further than the variants above.
- The global router counts the seventh tree's spine at fewer tracks than it takes.
