Clock tree balanced on a global route
=====================================

The ninth ``make signoff`` build (runs/signoff_run9.rst) signed off, but its own clock tree
check read clk registers up to 405.6 ps at SS and seven skew figures over the 25 ps budget. This
record finds where its routed tree moved away from the tree stage's balance, and follows the
change that balances the tree where the routed tile is predicted well.

Where the routed tree moved
---------------------------

``scripts/check_clock_tree.tcl`` (derates off, SS) was run on four databases of the ninth build
with a copy that also reads global-route parasitics (the groute stage's fitted layer values) and
writes every sink's latency: ``5_tree.odb`` and ``5_cts.odb`` on placement estimates,
``6_fill.odb`` on its global routes, and ``6_route.odb`` with the extraction that the ECO stage
made of it before any repair. The change of each register's latency from each estimate to
extraction:

.. list-table:: Extracted latency less estimated latency, per register, SS, derates off (ps)
   :header-rows: 1

   * - estimate
     - clock
     - registers
     - mean
     - deviation
     - 5% to 95%
     - min to max
   * - tree stage, placement
     - clk
     - 11,288
     - -44.5
     - 13.8
     - -69.0 to -21.6
     - -78.0 to -15.3
   * - cts stage, placement
     - clk
     - 11,288
     - -42.5
     - 13.4
     - -66.8 to -21.2
     - -76.9 to -15.0
   * - groute stage, global routes
     - clk
     - 11,288
     - -27.9
     - 4.1
     - -35.8 to -22.1
     - -39.7 to -15.5
   * - tree stage, placement
     - cfg_clk
     - 126
     - -53.9
     - 1.7
     - -56.4 to -51.6
     - -56.7 to -51.1
   * - groute stage, global routes
     - cfg_clk
     - 126
     - -23.2
     - 1.2
     - -24.7 to -21.5
     - -25.0 to -21.1

The tree stage balanced the register sinks on placement estimates to within 17 ps (5th to 95th
percentile, 408.3 to 424.8 ps), and the same registers spread over 47 ps once extracted (346.5 to
393.8 ps). The global route predicts the extraction to a deviation of 4.1 ps, so a balance made
on it holds. The cfg_clk offset has a second cause: the tree stage set cfg_clk against clk
(11.7 ps ahead) before the register-sink balance, which then moved the clk mean 29.6 ps later
and did not move cfg_clk, whose registers are not clk sinks. The probe on ``5_tree.odb`` already
read cfg_clk 36.9 ps ahead of the clk mean.

The trial route also showed where the insertion delay goes (``5_tree.odb`` with its route,
derates off): the clk port, whose driving cell is a BUFx4, drove 31.5 fF to the two first tree
buffers at 137 ps of slew and 51 to 76 ps of delay; the register tree sits behind six
latency-balancing BUFx16f (120 ps) that match it to the branches behind clock gates.

The tree stage now
------------------

``flow/tree.tcl``, in this order, all at SS with only that corner loaded:

- The tree builder's tree as before, then a BUFx16f beside the clk port drives the tree's two
  first inputs. Probe on the trial route: every clk register 21 ps earlier (BUFx8: 13 ps).
- SRAM clock buffers, the divider gate's delay chain taken out, constraints read again, the
  tree legalised, as before.
- A global route of the whole tile with the groute stage's layers (``flow/route_layers.tcl``,
  now read by both stages) and the fitted layer values. After every change below the tile is
  routed globally again (25 s) and estimated: in the router's incremental mode a buffer
  insertion after connections had changed through the database stopped with EST-0104
  (inconsistent parasitics state), which an estimate on placement just before the insertion
  avoids.
- SRAM buffers later than the 95th percentile of the register-sink nets move one buffer level
  up, behind a BUFx16f isolation buffer beside that level's driver. Moved up without it, the
  SRAM buffers came within 10 ps of the percentile but the register leaves beside them became
  up to 62 ps late (the wires moved to the shared net), and a BUFx24 on that net's driver did not
  help.
- The register-sink balance of flow/clock_balance.tcl toward the 95th percentile, each round
  legalised before it is timed.
- cfg_clk: the divider gate is clocked from one level higher while cfg_clk is later than the
  clk mean, then BUFx2 delay buffers go ahead of its clock pin while each brings the means
  closer.
- repair_design, from the cts stage, on placement estimates; the cts stage's setup and hold
  repair now runs on a global route (below).

Trial runs of the tree stage on the ninth build's ``4_scan.odb`` (same netlist and placement),
8 threads, scripts of this change (derated, SS, on the trial route, per register-sink net):

.. list-table::
   :header-rows: 1

   * - run
     - before the balance, 5% / 50% / 95% / max (ps)
     - after, min / 5% / 50% / 95% / max (ps)
     - cfg_clk after the clk mean
   * - balance on the trial route, no port buffer
     - 375.8 / 395.7 / 418.2 / 460.8
     - 404.2 / 414.7 / 426.0 / 435.6 / 463.1 (after legalisation at the end)
     - 21.1 ps
   * - with the port buffer, each round legalised, SRAM buffers behind isolation buffers
     - 354.0 / 374.2 / 395.9 / 437.6
     - 390.9 / 392.0 / 402.1 / 411.9 / 426.0
     - 2.1 ps

In the last run the latest nets are leaves of one gated branch (``u_event_queue``'s gate
``_1291_``, 423.8 to 426.0 ps), which no delay buffer can make earlier.

Repair after the tree
---------------------

On placement estimates the balanced tree reads skewed: ``5_tree.odb`` of the last run gave
setup -271.6 ps at SS there (the instruction cache's clock 56 ps ahead of the register that
launches into it), against -108.1 ps on its own trial route (a clock gate's enable from
``mem_req_ready``). So the cts stage (``flow/cts.tcl``) no longer repairs on placement
estimates: it routes the tile globally and runs the groute stage's repair
(``repair_on_global_routes``) with 10 ps of setup, 15 ps of hold and 10 ps of scan-input hold
margin; the groute stage then routes from scratch and repairs what its route adds, as before.

In the tenth build
------------------

The tenth ``make signoff`` build (runs/signoff_run10.rst) carries this tree stage and cts stage.
On its first extraction, before the ECO stage and the Vt balance, the own clock tree check read
clk registers 347.2 to 380.2 ps at SS (5th percentile to max; the ninth build 346.5 to 405.6),
cfg_clk 1.7 ps after the clk mean (46.3 ps ahead on the ninth), and 14 and 36 pin pairs above
25 ps (2,435 and 2,238 on the ninth).

What is left are single registers that sit near the driver of a leaf whose other pins lie far
away, so that they arrive early within their own net, which the balance times by its latest
pin. A trial pass in the tree stage that gives a pin more than 15 ps ahead of the target a
buffer of its own (``runs/clock_tree_groute/early_pins.patch``, ``git apply`` at f4cac48) found
one such pin on the trial route (ninth build's ``4_scan.odb``, 3 threads, stopped after the tree
stage), while the worst one of the tenth build, ``u_ingress/rsp_kind[0]``, was early only on the
groute stage's new route. The ECO stage therefore gives such a pin its buffer on the extraction
(``delay_early_clock_pins`` in ``flow/eco.tcl``).
