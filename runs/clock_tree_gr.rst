Clock tree balanced on global routes
====================================

A trial of the tree stage builds the ``clk`` tree from one buffer beside the ``clk`` port, with every
clock gate an SLVT ``ICGx4``, register clusters of at most 22 um and gate clusters of at most
40 um. A clock gate whose registers lie on both sides of the context row is cloned before the
tree is built, one gate a side, and a tree buffer whose loads straddle the row is cloned after.
The tree is then routed globally with the settings of the groute stage and the fitted layer
values, and the early register-sink nets get delay buffers up to the 95th percentile of those
arrivals. Last, each SRAM leaf buffer moves up the tree until the SRAM's clock pins stand about
40 ps ahead of the registers that launch into it. Its ``flow/cts.tcl`` times the clock wires with
the platform's estimate in place of M5.

These changes were tried on copies of the stitched database (``4_scan.odb``) of a ``make``
build with the flow of commit a035550 (placed setup -3.8 ps), with 4 threads a run. Against the
current flow they lower the insertion delay, the register-path skew, the clock-pin slew and the
SRAM hold misses, but none of the targets is met, and setup at SS before repair is worse. The
trial's changes to ``flow/tree.tcl``, ``flow/clock_balance.tcl`` and ``flow/cts.tcl`` are kept as
patches against commit a035550 in ``runs/clock_tree_gr/`` (``patch -p1`` from the repository root). The flow itself is unchanged.

Method
------

Each tree was judged before timing repair, on a fresh global route of its ``5_tree.odb`` with
the layers and adjustments of ``flow/groute.tcl`` (clock nets without their rules, no
``pin_access``), and on ``estimate_parasitics -global_routing`` with ``flow/layer_rc.tcl``
sourced after ``setRC.tcl``. That estimate predicts the extracted latencies (correlation 0.97,
"Clock branches from the tree stage to extraction", section Insertion delay by stage). Latency
and skew come from the code of ``scripts/check_clock_tree.tcl`` on those parasitics, derates
off, at SS and FF, one corner a session. The largest clock-pin slew and the slacks come from a
TT, an SS and an FF session with derates on. The reference is the
``5_tree.odb`` that the same build made with the current ``flow/tree.tcl`` (8 threads).

Results
-------

.. list-table:: Before timing repair, global-route parasitics (nominal latencies)
   :header-rows: 1

   * - figure
     - current flow
     - structure only
     - proposed
     - proposed, clock layers M6-M7
   * - clk registers at SS, min / median / max (ps)
     - 385.3 / 416.2 / 498.0
     - 296.4 / 331.6 / 394.3
     - 357.0 / 377.7 / 432.7
     - 339.8 / 368.6 / 405.7
   * - skew on register paths at SS, setup / hold (ps)
     - 97.2 / 105.0
     - 74.5 / 91.7
     - 105.7 / 123.1 (SRAM pins); 60.6 / 71.9 between registers
     - 115.8 / 115.8 (SRAM pins); 53.6 / 54.7 between registers
   * - skew at FF, setup / hold (ps)
     - 100.4 / 101.6
     - 74.9 / 83.1
     - 85.8 / 99.6
     - 92.8 / 74.1
   * - largest clock-pin slew at TT (ps), pins above 60 ps
     - 302.9, 84
     - 182.6, 86
     - 267.0, 80
     - 174.5, 71
   * - gated less ungated registers, mean at SS (ps)
     - -11.2
     - +22.5
     - +10.9
     - +11.5
   * - port registers of clk, spread at SS / FF (ps)
     - not run / 98.3
     - not run
     - 55.6 / 68.8
     - 23.1 / 34.9
   * - SRAM data inputs, worst hold at FF (ps), pins below 0
     - -86.8, 427
     - -39.4, 160
     - -21.6, 41
     - -7.8, 8
   * - setup WNS at SS, hold WNS at SS / FF (ps)
     - -320.3, -138.7 / -141.5
     - -365.9, -60.2 / -84.2
     - -356.9, -96.0 / -102.0
     - -337.6, -46.5 / -59.1
   * - buffers and inverters in the clk network
     - 5,228
     - 2,887
     - 6,034 (3,168 for the balance)
     - 6,034
   * - tree stage run time
     - 14 min (8 threads)
     - 6 min
     - 47 min
     - (same tree)

The "structure only" column is the proposed tree without the balance on global routes and
without the SRAM schedule. The last column is the proposed tree routed with ``-clock M6-M7`` in
place of ``M4-M7``, a change to ``flow/groute.tcl`` that has not been made.

The structure takes about 100 ps off the latest register. The port net no longer runs 150 um on
the port's driving cell, and the three ingress gates (``u_ingress/_8428_``, ``_8429_``,
``_8430_``) each got a northern twin::

    [INFO FLW-0110] Clock gate u_ingress/_8429_ split at the context row, u_ingress/_8429__north clocks its northern registers.
    [INFO FLW-0111] Split 13 clock nets at the context row.

The balance then lifted the register-sink nets of the tree-stage route to within 47.5 ps of each
other (derated)::

    [INFO FLW-0092] before register-sink nets of clk and cfg_clk, 1586: min 307.5, 5% 325.7, 50% 343.4, 95% 385.0, max 416.8 ps
    [INFO FLW-0095] Added 3168 clock buffers ahead of early clk and cfg_clk register sinks.
    [INFO FLW-0092] after register-sink nets of clk and cfg_clk, 1586: min 381.0, 5% 382.1, 50% 392.6, 95% 403.8, max 428.5 ps

On a fresh global route of the same database the registers spread from 357.0 to 432.7 ps again
(365.1 to 416.7 ps between the 5th and 95th percentile), and register paths keep 60.6 ps of
setup skew and 71.9 ps of hold skew at SS. The 3,168 new nets were unrouted when the balance
timed them, the nets above them kept their old routes, and the second route of the tile
detours differently. How far one global route predicts another on a single pin was not
measured.

Against the targets the proposed tree misses every one: the latest register at SS is 432.7 ps
(target below 278 ps), register-path skew 60.6 and 71.9 ps (25 ps), clock-pin slew 267.0 ps at
TT (60 ps), port registers 55.6 ps at SS and 68.8 ps at FF (55.6 ps), and 41 SRAM write pins
still miss hold at FF.

Causes of what is left
----------------------

- The latest registers sit north of the context row. A clone placed among its northern loads
  hangs on the net above it, and that wire crosses the row: ``clkbuf_4_7__f_clk_regs_north/A``
  sees 267 ps of slew at TT, and in the structure-only tree the stage into it cost 82 ps at SS.
  The same crossing sets the latest registers (``u_ingress/in_data``, ``buf_data``).
- The insertion delay is spent in 10 to 11 levels. On two paths traced through the
  structure-only tree, five stages carry 58 to 88 ps each, mostly wire: the port buffer to the
  tree's root, two upper tree nets and the row crossings. The tree builder places its levels on
  the M5 estimate, while the router lays the trunk on M4 and M5 and the leaves on M2 and M3,
  whose fitted resistance is 1.8 times the extracted value.
- Only late SRAMs are moved. ``u_event_queue/u_opb0``, ``u_fetch/u_icache`` and both scratchpad
  banks were already 70 ps early and stayed there, so the worst pairs of the skew check are SRAM
  pins (``u_event_queue/u_opb0/u_macro/wclk`` at 298.4 ps against a launch at 404.1 ps), and setup
  at the SRAM inputs is 52.6 ps worse than in the current flow (-356.9 against -304.3 ps).
  ``g_ctx[4]`` moved up only one level (381 ps expected, 346 ps aimed at), so 41 of its write
  pins still miss hold at FF.
- An SRAM scheduled ahead of its registers is by design a skew the check reports above 25 ps. An
  intentional offset needs an exception in the check, or the SRAMs must stay within 25 ps.

Clock layers M6 and M7 for the trunk take 27 ps off the latest register, 7 to 17 ps off the
register-path skew and 93 ps off the worst clock-pin slew, and bring the port registers to
23.1 ps of spread at SS. The global route converged in 731 s against 998 s with M4 to M7.

What failed or went unchecked
-----------------------------

- Two further trees were stopped. Leaving out ``-balance_levels``, with BUFx8 to BUFx16f,
  a BUFx24 root and the row clones beside their original buffers, made the tree-stage route
  later (95th percentile 391.1 ps, max 498.2 ps). ``repair_clock_nets -max_wire_length 60`` after
  the split put the 95th percentile at 490.7 ps, and delay buffers made in the database, without
  ``insert_buffer``, lost their clock arrivals in the timer (218 of 1,586 nets measured).
- The balance with ``insert_buffer`` takes about 25 minutes at 4 threads, and the tree-stage
  global route 12 to 17 minutes. The stage took 47 minutes in all.
- ``pin_access`` was left out of every global route here (over 15 minutes at 4 threads).
- No variant went through ``flow/cts.tcl``, the groute stage, detailed routing or extraction.
  The choice of the platform estimate in ``flow/cts.tcl`` rests on one comparison on the
  unbalanced tree: against its global-route latencies the platform value read 7.1 ps late
  (deviation 15.3 ps, correlation 0.78) and M5 42.3 ps early (17.4 ps, 0.71).
- Equivalence, the scan flush and the floorplan check were not run on the cloned gates.
- ``make`` does not yet rerun the tree stage when ``flow/layer_rc.tcl`` changes.
