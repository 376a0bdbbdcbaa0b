RTL freeze
==========

The RTL is frozen at commit 90e8416, the last commit that changed ``rtl/``. Later commits change
the testbench, constraints, flow and documents only.

The back-end runs of this round were read for anything that calls for an RTL change:

.. list-table::
   :header-rows: 1

   * - run
     - finding
     - RTL change
   * - coverage (runs/coverage.rst)
     - three points no legal input reaches, all in ``evt_egress``, excluded with reasons
     - none
   * - gatesim on the synthesized and tree-stage netlists
     - six failing items, all from the testbench (fault hook naming, a Verilator scheduling
       fault, a generation prediction after scan mode)
     - none
   * - equiv, rtl, structure, crossings, size on the tree-stage netlist
     - pass, with the constant outputs and unread inputs listed under ``[[allow]]``
     - none
   * - flow timing after the tree
     - +9.0 ps setup at SS, +8.0 ps hold at FF (estimated wires)
     - none
   * - global route
     - vertical congestion in the lane band (runs/route.rst)
     - none yet; the fixes tried first are in the floorplan and placement

The outline is fixed with the RTL: 3,717 sites by 595 rows, a core of 200.718 x 160.650 um and a
die of 205.038 x 164.970 um (33,825 um2), derived in the floorplan section of the
specification from the frozen netlist's 9,777.1 um2 of cells and 7,303.3 um2 of macros at 53%.

Not yet run on the frozen RTL: a routed, extracted timing run in any mode, power and drop at
virus load, and DRC and LVS. A change that those call for in the RTL needs its reason from the
report that shows it.
