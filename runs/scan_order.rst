Scan chain order
================

``flow/scan_stitch.tcl`` is meant to cut the scan flops into twelve bands by height and run each
chain east along the lower half of its band and back west along the upper half. Its sort read
the wrong field of each entry, so the bands were cut by x and each half sorted by x again. Every
chain ran up and down a strip about 17 um wide in the order of x alone, and each scan input was
wired to a flop anywhere in the height of the tile. The sort now reads y, and nothing else changed.

The scan input shares the net of the previous flop's output with its functional loads, so every
long hop also loaded a functional net. This fits what the first builds showed without a cause:
vertical overflow on M3, M5 and M7 over the lane band (runs/route.rst), the slew misses at scan
inputs up to 0.98 ns at SS, and the thousands of delay cells that hold repair put in front of scan
inputs.

We stitched the placed database of the build of commit a945316 both ways and measured the
distance from each scan input's driver to the input (Manhattan, cell origins):

.. list-table::
   :header-rows: 1

   * - stitch
     - sum over 10,964 scan inputs
     - mean
     - hops over 20 um
     - longest
   * - by x (the build's own ``4_scan.odb``)
     - 438,682 um
     - 40.0 um
     - 6,071
     - 308.9 um
   * - by height, as intended
     - 26,369 um
     - 2.4 um
     - 50
     - 155.8 um

The first ``make signoff`` build routed 1,127,400 um of wire in all, so the stitch by x stood for
about a third of it. A global route of each ``4_scan.odb`` (no clock tree, the groute stage's
layers and adjustments, 30 extra iterations allowed, 3 threads) gave:

.. list-table::
   :header-rows: 1

   * - stitch
     - result
     - wire
     - M3 / M5 / M7 usage
   * - by x
     - still congested after 11 extra iterations (stopped)
     -
     -
   * - by height
     - no overflow after 1 extra iteration
     - 685,892 um
     - 38.0 / 10.4 / 0.5 %

The floorplan check now also measures the chains: it fails when neighbouring flops stand more
than 5 um apart on average. On the stitch by x it reads 39.9 um and fails, on the stitch by height
2.3 um. ``make check-floorplan-fails`` adds a copy of the stitched database whose chains are
stitched again in the order of their flops' names, which reads 8.1 um and must fail.

A copy of that placement went on through the tree stage with the new order and the calibrated
tree-stage repair (``build/flow-new``, 6 threads). The scan inputs' hold repair there needed 7,684
delay cells (6,416 inputs below the 10 ps margin in its first round), where the same stage had
needed 3,967 on the stitch by x: the long hops had added delay that short ones lack. A shift
path from one flop's output straight to its neighbour's scan input misses hold at FF whenever the
two clock pins stand further apart than the flop's clock-to-output less the hold time, and with
neighbours on different leaves of the tree that is the common case. Stitching again after the tree
is built, neighbours on one leaf first, would remove most of these cells; it has not been tried.

On the global routes of that build the tile routed with no overflow after one extra iteration and
731,458 um of wire, and the fitted estimate read -19.0 ps of setup at SS before any repair there
(runs/closure.rst). No build has yet been routed in detail and extracted with the new order, so its effect on slew and on
detailed routing time is not measured yet.
