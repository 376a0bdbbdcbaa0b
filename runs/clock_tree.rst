Clock tree and scan repair
==========================

These runs took the placed netlist of commit 90e8416 (same RTL and synthesis as the freeze)
through scan stitching and the tree stage. The placement figures were the same as before
(setup -14.0 ps, hold +9.9 ps, ideal clocks).

Scan stitching
--------------

``make scan`` cut the 10,964 scan flops into 12 chains in 26 s::

    [INFO FLW-0044] Stitched 10964 scan flops into 12 chains of 913 to 914.

Tree, first attempts
--------------------

The first tree run stopped at once because the regfile macros have ``rclk`` and ``wclk`` and not
``clk``. The second hung every SRAM on one leaf of the gate tree, 35 to 94 um away, because the
search for leaves followed only buffers named ``clkbuf``, and the tree builder had split the
clock into a tree for the clock gates (``clk``) and one for the registers (``clk_regs``)::

    [INFO CTS-0011]  Clock net "clk" for macros has 414 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 2589 sinks.

A probe of the tree alone (no repair) then gave these arrivals at SS, derated:

.. list-table::
   :header-rows: 1

   * - sinks
     - before
     - after the fixes below
   * - ``clk`` registers, 5th to 95th percentile
     - 345 to 383 ps
     - 346 to 383 ps
   * - SRAM clock pins
     - 425 to 437 ps (context store)
     - 345 to 388 ps
   * - ``cfg_clk`` registers
     - 803 to 810 ps
     - 0.9 ps of mean offset to ``clk``

- An SRAM clock pin loads 25 fF, so a leaf buffer with two of them arrives 70 ps late. Each
  SRAM now gets a leaf buffer of its own beside the nearest register leaf.
- The latency balancer had put 21 delay buffers ahead of the divider's clock gate. They are
  removed, and the gate is moved up the tree one level at a time::

      [INFO FLW-0051] Removed 21 delay buffers ahead of the divider's clock gate.
      [INFO FLW-0052] cfg_clk mean arrival is 36.7 ps after the clk mean.
      [INFO FLW-0053] Divider gate clocked from clknet_leaf_0_clk, cfg_clk now 22.1 ps after the clk mean.
      [INFO FLW-0053] Divider gate clocked from delaynet_46_clk, cfg_clk now 0.9 ps after the clk mean.

Repair
------

The first full tree stage freed ``scan_en`` for hold repair and ended at -122.3 ps of setup.
Two causes were read from the paths:

- ``scan_en`` to every SE pin was timed at 1111 ps with 444 ps of input delay (-1447 ps before
  repair). Its setup belongs to shift mode at 10 ns, so the flow leaves it, and the scan inputs,
  out of setup repair.
- Hold repair put 5,618 buffers of up to 180 ps on flop outputs, because the shift path from
  each QN to the next SI is short. The BIST core hold flop then fed the port gating through a
  hold buffer, 122 ps short at SS. Shift paths are now mended at the SI pin with delay cells of
  their own, and hold repair may no longer break setup.

.. list-table::
   :header-rows: 1

   * - tree stage
     - setup SS
     - hold SS
     - hold FF
     - TNS
     - hold cells
   * - first repair
     - -122.3 ps
     - +18.4 ps
     - +10.7 ps
     - -0.52 ns
     - 5,618 buffers
   * - SI delay cells, no setup break
     - +8.1 ps
     - +17.9 ps
     - +10.3 ps
     - 0
     - 3,529 SI cells, 84 buffers

Setup at FF was +215.2 ps. The stage took 18 minutes on 8 threads.

Equivalence
-----------

``signoff run --only equiv`` on a copy of that database failed 6,465 of 11,076 registers. The
scan swap ties the test enable of every clock gate inferred by synthesis to ``scan_mode``, where
synthesis tied it low, so the two netlists differ while ``scan_mode`` is high. With
``scan_mode`` held at 0 as well as ``scan_en`` under ``[[inserted]]``, equiv passed 6 of 6 items
in 86 s. Scan mode is covered by the scan flush simulation instead.

Not run on this database: timing sign-off (it needs routed wires), gate-level simulation and
the own checks.

Leaf balance at the tree stage (trial)
--------------------------------------

The ECO stage's leaf balance (``flow/clock_balance.tcl``) was tried at the tree stage instead,
on placement parasitics, as a copy of the stitched database of the track-aligned floorplan
(88519b6), with the scripts of dab8704 and 4 threads: ``flow/tree.tcl``, then
``balance_leaves clk 0.95 5 5 -placement`` with every old cell locked during legalisation, then
``flow/cts.tcl``, then ``scripts/check_clock_tree.tcl`` at SS and FF on placement parasitics.
The same check on the unbalanced tree-stage output of the same floorplan trial is the reference.

.. list-table::
   :header-rows: 1

   * - placement parasitics
     - leaves of clk (tree stage)
     - register sinks at SS, min to max
     - setup skew SS
     - hold skew SS
     - setup skew FF
   * - tree as built
     - 316.7 to 372.6 ps
     - 335.1 to 402.1 ps
     - 64.4 ps
     - 65.4 ps
     - 
   * - leaves balanced to their 95th percentile
     - 351.8 to 373.4 ps (999 buffers)
     - 332.0 to 411.4 ps
     - 73.9 ps
     - 75.7 ps
     - 60.1 ps

The balance narrowed the spread of the leaves it sees and widened the spread at the registers,
so it was not taken into the flow. Two causes were read from the reports. The balance skips a net
driven straight by a clock gate, since its driver is no buffer, and the earliest registers (332.0
ps, ``u_ingress/buf_data``) sit on such nets. And the balance times clock wires as M5 (the tree
stage's ``set_wire_rc -clock -layer M5``), while the check estimates them with the platform's
clock wire values, so the two disagree on every leaf's wire. Tree-stage setup after the repair
was +7.0 ps at SS and hold -5.8 ps at FF, with 18,721 um2 of cells.

Register-sink balance at the tree stage (trial)
-----------------------------------------------

Two changes to the trial above, on the same tree-stage output (the unbalanced one, 3 threads),
judged by ``scripts/check_clock_tree.tcl`` at SS on placement parasitics straight after the
balance, before the tree stage's repair:

- every clock net that drives register or SRAM clock pins counts, whether its driver is a buffer
  or a clock gate, and whether or not it also drives further buffers or gates. On a net of the
  first kind the delay buffer goes ahead of the driver (ahead of a gate's CLK pin); on a net that
  also feeds the tree further down, it goes between the net and its register pins alone, at their
  centroid;
- the clock wires are timed with the platform's estimate (no ``set_wire_rc -clock -layer M5``),
  as the check does. On the routed tile of ae86850 the check's placement estimate (registers
  343.5 to 387.2 ps, 5th to 95th percentile) stood nearer the extracted leaves (343.6 to 386.4
  ps) than the tree stage's M5 estimate (330.4 to 356.9 ps).

.. list-table::
   :header-rows: 1

   * - placement parasitics, SS, before repair
     - register sinks, min / 5% / 95% / max (ps)
     - spread over every sink
     - setup skew
     - hold skew
     - pin pairs above 25 ps
   * - tree as built
     - 334.6 / 344.1 / 390.2 / 404.0
     - 72.1 ps
     - 63.6 ps
     - 63.6 ps
     - 1,099 (setup)
   * - register sinks balanced to the 95th percentile of 1,576 nets
     - 384.0 / 386.3 / 407.9 / 417.5
     - 33.5 ps
     - 32.6 ps
     - 32.2 ps
     - 60 (setup)

The balance added 2,066 buffers (BUFx2 and BUFx4, SLVT) in 3 rounds, and the mean insertion
delay rose by 27 ps. The worst pairs left are within one lane register (``g_register[2]``, 384.2
against 416.8 ps), whose leaf wires are long.

``flow/cts.tcl`` (repair and legalisation, 3 threads) then ran on the balanced tree, and the check
again at SS and FF:

.. list-table::
   :header-rows: 1

   * - after the tree stage's repair, placement parasitics
     - setup skew SS / FF
     - hold skew SS / FF
     - setup SS
     - hold FF
     - scan delay cells, hold buffers
     - cell area
   * - tree as built (the floorplan trial's own tree stage)
     - 64.4 ps / not run
     - 65.4 ps / not run
     - +2.3 ps
     - +6.4 ps
     - 3,430, 3,135
     - 18,633 um2
   * - register sinks balanced
     - 37.2 ps / 36.0 ps
     - 45.6 ps / 50.6 ps
     - +2.1 ps
     - +1.2 ps
     - 3,940, 3,136
     - 18,828 um2

The repair and legalisation gave back part of the gain (registers 356.6 to 414.9 ps at SS), but
the skew stays about 40% below the tree as built. It is the first change that brought the skew
well down; it is not yet in the flow, and its clock power and its effect after routing have not
been measured.

Register-sink balance in the tree stage
---------------------------------------

The balance is now part of ``flow/tree.tcl`` (``balance_register_sinks`` in
``flow/clock_balance.tcl``): after the tree is legalised, on the platform's clock wire
estimate, with only the new buffers moving in a second legalisation. A first placement of the
balance ahead of the tree's legalisation, with ``flow/cts.tcl`` also on the platform's estimate,
left 60.0 ps of setup skew at SS (register sinks 356.7 to 434.1 ps), so it follows the
legalisation, and ``flow/cts.tcl`` keeps its M5 clock wire estimate, as in the trial above.

Run on a copy of the stitched database of the first ``make signoff`` build (commit of this
record, 3 threads, ``flow/tree.tcl`` then ``flow/cts.tcl``), beside that build's detailed route::

    [INFO FLW-0092] before register-sink nets of clk, 1576: min 357.1, 5% 374.3, 50% 391.3, 95% 414.6, max 433.5 ps
    [INFO FLW-0095] Added 2055 clock buffers ahead of early clk register sinks.
    [INFO FLW-0092] after register-sink nets of clk, 1576: min 409.6, 5% 410.4, 50% 419.8, 95% 432.8, max 443.5 ps

``scripts/check_clock_tree.tcl`` on its tree-stage output, placement parasitics:

.. list-table::
   :header-rows: 1

   * - corner
     - register sinks, min / 5% / 95% / max (ps)
     - setup skew
     - hold skew
   * - SS
     - 356.6 / 383.6 / 404.7 / 413.6
     - 37.2 ps (73 pairs above 25 ps)
     - 44.3 ps
   * - FF
     - 251.1 / 269.8 / 287.5 / 298.9
     - 34.8 ps (40 pairs)
     - 45.2 ps

The tree stage ended at +11.6 ps of setup at SS and +1.2 ps of hold at FF. The worst pairs are
registers of ``u_ingress/buf_data`` at 356 to 359 ps, which the balance did not reach; why is not
yet known. The skew is still above the 25 ps budget, and the routed tile of the first
``make signoff`` build was made before this change.
