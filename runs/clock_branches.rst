Clock branches from the tree stage to extraction
================================================

The tree stage builds the clock ``clk`` (1111 ps) of the tile as two trees off the ``clk``
port. One serves the clock gates (``clknet_0_clk`` and below, 414 sinks, which the tree builder
calls the macro tree). The other serves the registers that no gate drives (``clk_regs``) and
starts behind four ``BUFx16f`` delay buffers (``delaybuf_62_clk`` to ``delaybuf_65_clk``) that
balance it against the gate tree. Below each gate the builder clusters the registers in leaves of at most
16 sinks within 40 um. The SRAM clock pins hang on leaf buffers of their own (``clkbuf_macro_*``).

We measured where the latency and the skew of these branches go between the tree stage and the
extracted routed tile. Every figure below comes from the first ``make signoff`` build of commit
dab8704, whose tree predates the register-sink balance now in the tree stage. The databases were
read as they are: ``5_cts.odb`` (after the tree stage's repair), ``6_fill.odb`` (global routes)
and ``6_route.odb`` with its OpenRCX extraction ``6_eco_before.spef``.

Method
------

``scripts/clock_branches.tcl`` follows every master clock from its port through buffers and
clock gates, and reads each register and SRAM clock pin's arrival. Derates are off, as in
``scripts/check_clock_tree.tcl``, so all latencies are nominal. It groups the sinks by clock, by
clock gate and by branch (the net at the third branching level below the port), and prints for
each group the sink count, buffer levels, the arrival at the driver's input, the min, mean and
max latency, the wire delay along the path, the sinks' box, the driver's distance to their
centroid, the leaf nets' HPWL and routed length, and the worst slew at the clock pins. It then
lists the latest leaf nets and the detailed-route length per layer::

    CORNER=ss ODB=<db> [SPEF=<spef> | PARASITICS=global_routing] [CLOCK_LAYER=M5] \
      openroad -exit -no_init -threads 4 scripts/clock_branches.tcl

These runs were made, 4 threads each:

.. list-table::
   :header-rows: 1

   * - label
     - database
     - parasitics
     - corner
   * - tree stage view
     - ``5_cts.odb``
     - placement, clock wire as M5 (``CLOCK_LAYER=M5``, as the tree stage times it)
     - SS
   * - placement
     - ``5_cts.odb``
     - placement, platform clock wire (51 ohm/um)
     - SS
   * - global route
     - ``6_fill.odb``
     - ``estimate_parasitics -global_routing``
     - SS
   * - extracted
     - ``6_route.odb``
     - ``6_eco_before.spef``
     - SS and TT

The wire column counts the delay of the ``clk`` port net, the SDC's driving cell (``BUFx4``)
included. On ``5_tree.odb`` the tree stage view gave 298.6 to 349.7 ps for the ``clk``
registers, close to ``5_cts.odb`` (296.3 to 348.6 ps).

The script stops with an error on a missing database (``FLW-0100``), a missing SPEF
(``FLW-0101``) and a global-route request on a database without routes (``FLW-0102``). Each of the
three was run once on such an input and failed.

Insertion delay by stage
------------------------

.. list-table:: ``clk`` registers (10,853 pins), SS, ps
   :header-rows: 1

   * - view
     - min
     - 5%
     - median
     - 95%
     - max
     - spread
   * - tree stage view
     - 296.3
     - 311.9
     - 326.1
     - 337.3
     - 348.6
     - 52.3
   * - placement
     - 335.1
     - 343.5
     - 365.9
     - 387.2
     - 402.1
     - 67.0
   * - global route
     - 321.6
     - 331.0
     - 353.7
     - 393.4
     - 481.1
     - 159.5
   * - extracted
     - 316.5
     - 328.9
     - 368.2
     - 417.0
     - 498.8
     - 182.3

Against the extracted latency of each pin, the tree stage view is 47.5 ps early on average
(standard deviation 22.9 ps, correlation 0.54), the placement view 6.7 ps early (17.6 ps, 0.81)
and the global-route view 14.0 ps early (8.1 ps, 0.97, never more than 29.1 ps off). Only the
global-route view sees the shape of the routed tree.

.. list-table:: Mean latency and mean wire delay by kind of sink, SS, ps
   :header-rows: 1

   * - sinks
     - count
     - tree stage view
     - placement
     - global route
     - extracted
     - wire, tree stage view to extracted
   * - ungated registers
     - 2,589
     - 324.4
     - 354.1
     - 343.9
     - 344.9
     - 87.7 to 97.0
   * - gated registers, ``asm_word`` gates left out
     - 8,054
     - 325.6
     - 369.8
     - 362.7
     - 380.7
     - 100.1 to 142.2
   * - ``u_ingress/_8428_``, ``_8429_``, ``_8430_``
     - 210
     - 318.5
     - 364.7
     - 391.7
     - 411.2
     - 103.4 to 174.1
   * - SRAM clock pins
     - 25
     - 340.4
     - 376.9
     - 372.0
     - 374.7
     - 100.3 to 121.3

At the tree stage the gated and ungated registers stood 1.2 ps apart. After extraction they are
35.8 ps apart, and the wire delay accounts for most of the change.

Worst branches
--------------

Clock gates by their latest register, extracted at SS. The gate input column is the arrival at
the gate's clock pin, the box is that of its sinks and dist runs from the gate to their
centroid.

.. list-table::
   :header-rows: 1

   * - gate
     - sinks
     - levels
     - gate input, tree view / extracted
     - latency max, tree view / placement / global route / extracted
     - box, dist
     - leaf HPWL / routed (ratio)
     - worst slew SS / TT
   * - ``u_ingress/_8429_`` (``asm_word``)
     - 64
     - 8
     - 241.8 / 334.4
     - 333.3 / 390.8 / 481.1 / 498.8
     - 24x50 um, 15 um
     - 135 / 253 um (1.88)
     - 107.4 / 102.6 ps
   * - ``u_ingress/_8430_`` (``asm_word``)
     - 64
     - 8
     - 241.8 / 334.7
     - 334.2 / 392.6 / 457.6 / 484.8
     - 28x51 um, 17 um
     - 133 / 234 um (1.76)
     - 84.4 / 78.8 ps
   * - ``u_egress/_3112_``
     - 32
     - 9
     - 262.1 / 356.3
     - 333.4 / 380.1 / 408.3 / 430.7
     - 26x9 um, 4 um
     - 59 / 78 um (1.32)
     - 18.2 ps SS
   * - ``u_event_queue/_2454_``
     - 149
     - 7
     - 232.9 / 325.8
     - 321.9 / 375.8 / 394.1 / 421.1
     - 24x15 um, 1 um
     - 136 / 211 um (1.54)
     - 18.4 ps SS
   * - ``u_ingress/_8428_`` (``asm_word``, ``fill_line``, ``rsp_gen``)
     - 82
     - 8
     - 211.1 / 250.8
     - 323.7 / 362.8 / 408.4 / 419.3
     - 37x116 um, 14 um
     - 262 / 443 um (1.69)
     - 229.0 / 229.1 ps
   * - ungated ``clk`` sinks, SRAMs included
     - 2,614
     - 11
     - 
     - 354.6 / 406.7 / 431.4 / 438.6
     - 199x160 um
     - 2,810 / 4,169 um (1.48)
     - 52.4 / 41.8 ps

Over all 420 clock gates the mean gate input rose from 256.5 ps (tree stage view) to 300.5 ps
(extracted), and the latest from 274.3 to 356.3 ps.

Branches at the third branching level, extracted at SS:

.. list-table::
   :header-rows: 1

   * - branch
     - sinks
     - levels
     - input, tree view / extracted
     - latency, extracted min / mean / max
     - box
     - leaf HPWL / routed (ratio)
   * - ``clknet_2_3_0_clk`` (gates)
     - 2,208
     - 7-10
     - 137.6 / 170.6
     - 341.3 / 385.5 / 498.8
     - 113x157 um
     - 4,516 / 6,404 um (1.42)
   * - ``clknet_2_1_0_clk`` (gates)
     - 4,273
     - 7-9
     - 137.9 / 171.5
     - 351.8 / 387.7 / 418.4
     - 126x160 um
     - 8,384 / 10,778 um (1.29)
   * - ``clknet_2_1_0_clk_regs``
     - 413
     - 11
     - 215.0 / 222.8
     - 344.8 / 369.6 / 438.6
     - 87x116 um
     - 460 / 692 um (1.50)
   * - ``clknet_2_3_0_clk_regs``
     - 944
     - 11
     - 215.1 / 219.6
     - 333.5 / 345.3 / 388.7
     - 122x59 um
     - 883 / 1,349 um (1.53)
   * - ``clknet_2_2_0_clk_regs``
     - 632
     - 11
     - 215.1 / 219.6
     - 316.5 / 325.1 / 335.8
     - 82x62 um
     - 650 / 963 um (1.48)

Latest leaf nets, extracted at SS:

.. list-table::
   :header-rows: 1

   * - leaf net
     - loads
     - latency
     - slew SS
     - HPWL / routed
     - routed by layer (um)
   * - ``clknet_3_1_0_u_ingress/_4862_``
     - 5
     - 466.8 to 498.8
     - 107.4
     - 43.1 / 117.9
     - M2 45, M3 35, M4 7, M5 7, M6 25
   * - ``clknet_3_1_0_u_ingress/_4863_``
     - 5
     - 461.6 to 484.8
     - 84.4
     - 44.3 / 109.1
     - M2 18, M3 8, M4 49, M5 35
   * - ``clknet_3_5__leaf_u_ingress/_4861_``
     - 17
     - 416.4 to 419.3
     - 229.0
     - 62.6 / 158.4
     - M2 55, M3 21, M4 42, M5 35, M6 5
   * - ``clknet_leaf_25_clk_regs``
     - 16
     - 436.6 to 438.6
     - 38.5
     - 30.7 / 43.5
     - M2 11, M3 19, M4 14

Layers
------

Detailed-route length per layer on ``6_route.odb``. A leaf net drives register or SRAM clock
pins, a gate net drives clock gates and no sink, and a trunk net drives buffers alone.

.. list-table::
   :header-rows: 1

   * - nets
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - total
   * - clock trunk
     - 2.5%
     - 5.2%
     - 44.0%
     - 42.4%
     - 4.5%
     - 1.4%
     - 11,403 um
   * - clock gate
     - 1.5%
     - 8.0%
     - 39.0%
     - 40.7%
     - 10.8%
     - 0.1%
     - 1,528 um
   * - clock leaf
     - 39.9%
     - 48.6%
     - 9.7%
     - 1.3%
     - 0.4%
     - 0.1%
     - 24,141 um
   * - signal
     - 12.1%
     - 33.1%
     - 17.1%
     - 23.8%
     - 6.5%
     - 7.4%
     - 1,090,329 um

``flow/groute.tcl`` sets ``-clock M4-M7``, and the trunk and gate nets follow it. The global
router applies the clock range only to clock nets without register sinks (the guides of
``6_fill.odb`` show the same split), so the leaf nets are routed as signals. 88.5% of their
length lies on M2 and M3, at 46 and 36 ohm/um in the platform's RC table, against 19 ohm/um on
M5, which the tree stage assumes for every clock wire. M6 and M7 (12 ohm/um) carry 6% of the
trunk.

Causes
------

The 182 ps spread at extraction (316.5 to 498.8 ps) has four parts.

- The ``asm_word`` gates straddle the context store. The registers of ``u_ingress/_8429_`` and
  ``_8430_`` sit in two halves, at y = 101 to 106 um and at y = 147 to 150 um, below and above
  the row of register-file macros at y = 109 um. Their nets cross or skirt the row and detour.
  ``clknet_0_u_ingress/_4862_`` is routed 127 um for an HPWL of 48.5 um, and its leaf
  ``clknet_3_1_0_u_ingress/_4862_`` 118 um for 43 um. The lower half arrives 55 ps after the upper
  half of the same gate. ``_8428_`` spans 116 um in y, and its leaf
  ``clknet_3_5__leaf_u_ingress/_4861_`` (158 um, mostly M2 and M3) has a slew of 229 ps. Taken
  out, these three gates leave a spread of 122.1 ps.
- The gate tree gets later than the register tree. The register tree is balanced against the gate
  tree with four delay buffers, which are cells, while the gate tree's extra delay is wire. It
  lies in the port net to ``clkbuf_0_clk`` (164 um routed, 89.6 ps against 42.8 ps to
  ``delaybuf_62_clk``) and in long gate-tree nets such as ``delaynet_6_clk`` (144 um routed for
  an HPWL of 58 um). Wire delay grows from the estimate to extraction, and cell delay hardly
  does. The gate-tree branch inputs rose
  33 ps and the register-tree inputs 5 to 12 ps, so the gated registers ended 35.8 ps behind the
  ungated ones.
- Trunk nets that cross the context row detour. ``clknet_4_6__leaf_clk_regs`` spans 14x112 um and
  is routed 243 um for an HPWL of 126 um. It puts 63.8 ps of wire and a 201 ps slew ahead of
  ``clkbuf_leaf_25_clk_regs``, the latest ungated registers (438.6 ps). Its driver stands at
  y = 96.7 um and its loads at 144 to 161 um. The leaf buffers of the SRAMs ``g_ctx[3]`` and
  ``g_ctx[4]`` hang on the same net and arrive at 435.6 and 438.2 ps, while the other context
  SRAMs arrive at 370 to 383 ps.
- The leaf nets are routed on M2 and M3 and are 1.34 times their HPWL overall (1.76 to 2.73 on
  the worst leaves).

The tree stage's estimate differs from extraction because the estimate times every clock wire
as M5. It comes out 47.5 ps early on average and, more to the point, cannot see which branches
have long wires. On one pin it is 165.5 ps off the extracted latency. The platform's clock
wire value comes closer (6.7 ps early), and the global-route estimate matches the extracted
shape (correlation 0.97, within 29.1 ps on every pin).

Recommendations
---------------

- The tree should be balanced, or at least checked and repaired, on global-route parasitics.
  That is the first view that agrees with extraction. At the tree stage the platform's clock
  wire value should replace the M5 estimate.
- Branches must not cross the context store. Each of ``u_ingress/_8428_``, ``_8429_`` and
  ``_8430_`` should be cloned into one gate for the registers below the row and one for those
  above it. The register tree needs the same split where a net spans the row
  (``clknet_4_6__leaf_clk_regs``).
- The leaf nets will stay on M2 and M3, so they must be short. A cluster diameter of 20 to
  25 um instead of 40 um, with the leaf buffer inside its cluster, should keep a leaf to about
  25 um of M2 and M3. The ``asm_word`` leaves ran 43 to 63 um of HPWL.
- The trunk can move up. ``set_routing_layers -clock M6-M7`` (or ``M5-M7``) should cut the
  trunk's resistance per um by about 40% against M4 and M5, by the platform's RC table. A
  non-default rule of double width on the upper trunk levels alone (``clock_tree_synthesis
  -apply_ndr``) is the other way to lower it. The
  flow removes all clock rules today because the router did not converge with them, so either
  change has to be tried against the congestion first.
- The gate tree and the register tree should meet at one root near the port. Now the port net
  runs 164 um to ``clkbuf_0_clk`` and is balanced by delay cells on the other side.
- The gate tree clusters its gates up to 4 in 168 um (the builder's own choice,
  ``CTS-0029``). ``-macro_clustering_max_diameter`` should bound that to about 40 um.
- Each SRAM leaf buffer should be hung by arrival on the global-route estimate rather than by
  distance alone, so that ``g_ctx[3]`` and ``g_ctx[4]`` do not land on a late branch.

Not measured
------------

- No tree was rebuilt. None of the recommendations above was tried, so their effect is not
  known.
- The register-path skew (141.6 ps setup and 123.8 ps hold in the sign-off run) was not
  measured again. All figures here are pin latencies with derates off.
- The TT run used the extracted SPEF, which has a single RC corner. FF was not run.
- The global-route view's routed length was not read, since guides give no wire length. Only
  detailed-route wires were measured per layer.
- The resistance per layer in the OpenRCX rules was not compared with the platform's RC table.
- The tree of the current flow (with the register-sink balance) has not been routed, so none of
  these figures applies to it.
