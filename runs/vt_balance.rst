Clock balance by threshold voltage on the routed tile
====================================================

Seven trees (signoff/pending, row ``clock_skew``, and runs/clock_tree_spine.rst) missed the 25 ps
budget for register-path skew because routing moves the branches against the estimates that the
tree is balanced on. The best of them read 15.5 ps on global routes and 27.3 ps extracted. A
balance made after routing, on the extraction itself, does not depend on that estimate, but every
balance tried so far (delay buffers, resized leaf drivers) changes cells and nets and needs a new
route, and the incremental route of the routed balance stage covered the whole tile and left nets
unrouted (runs/clock_tree_spine.rst).

Every cell of the clock tree is SLVT. The kit's LVT and RVT cells of the same name have the same
outline, pins and obstructions; the technology LEFs differ only in the implant layers named in
the obstructions (``BUFx24_ASAP7_75t_SL`` against ``_L``, ``ICGx5_ASAP7_75t_SL`` against ``_R``,
compared line by line). A tree cell changed from SLVT to LVT or RVT is slower and moves no
shape, so it needs no routing, and the extraction of the routed tile stays valid. On the sixth
tree's routed database, ``clkleaf_59`` (``BUFx16f``) changed to RVT moved its register
``u_cfg/instr_count[2]`` from 265.8 to 276.5 ps at SS, and the register's clock edge from 14.7 to
18.2 ps.

The stage
---------

``flow/vt_balance.tcl``, run by ``flow/vt_balance.sh`` as the Makefile's ``vt`` stage between
``eco`` and ``final`` (``6_vt.odb``, which ``flow/final.tcl`` now reads):

- The ECO stage's database is extracted in a session of its own (``6_vt.spef``).
- The register pairs are those of ``scripts/check_clock_tree.tcl``: the launch and capture clock
  pins of the worst setup and the worst hold path of every endpoint, ports and clock gates aside,
  between clocks of one root. A pair's skew is the larger of its SS and FF figures.
- Both corners are loaded in one session so that each change is judged at both. The timer then
  gives the generated clock ``cfg_clk`` the SS source latency at FF too (182.9 ps at the output of
  its clock gate at both corners on the sixth tree's database), so a first session with FF alone
  reads the gate's delay at FF (19.7 ps, against 34.0 ps at SS), and the FF latency of every
  ``cfg_clk`` sink is corrected by it. The gate itself is never changed.
- The balance only delays. It takes the worst pair above 22 ps nominal (the check's bound is 25
  ps), and changes the tree cell above the pair's early register that the late register does not
  share, nearest the register first, one step (SLVT to LVT, LVT to RVT). A step is kept when the
  pair's skew falls, no pair that it touches rises above the bound or its skew before at either
  corner, and no clock pin below it gets a slower edge than the slowest clock pin of the tree had
  before. A pair that no step helps is left.
- Changes on the launch side of a path that misses setup, or on the capture side of one that
  misses hold, are taken back.
- Setup at SS and hold at FF are then timed one corner a session, on the ECO stage's database and
  on the result, and the stage stops (FLW-0163, FLW-0164) if the result is below zero and below
  the figure before.

``make check-vt-balance-fails`` takes the 200 worst FF hold paths between registers in turn and
changes the tree cells above each capture register that its launch register does not share to
RVT, until hold at FF is negative, and requires the stage's timing of that copy to stop on hold
at FF. On the third trial below it changed 16 cells, read -42.1 ps, and the stage's timing
stopped with ``FLW-0164 Hold at FF is -42.1 ps after the Vt balance, 0.9 ps before``.

Trials on the sixth tree's routed database
------------------------------------------

The only routed database on hand at the start was the sixth tree's (``6_route.odb`` of its build,
runs/clock_tree_spine.rst), whose spine width the kit's width tables do not allow. It served to
develop the stage; none of it is a sign-off result.

.. list-table::
   :header-rows: 1

   * - run
     - pairs above 22 ps, worst skew before (SS / FF, nominal)
     - cells changed
     - worst skew after (SS / FF, nominal)
     - clock tree check after (setup / hold skew, SS and FF)
   * - SS alone, on the ECO stage's SPEF of that build
     - 108, 27.3 / not judged
     - 22 (24 steps in 29 trials)
     - 21.9 / 29.8
     - not run
   * - both corners, the same SPEF
     - 110 / 213, 27.3 / 30.8
     - 38 (50 steps in 78 trials)
     - 21.7 / 22.0
     - PASS: 21.4 / 21.7 ps at SS, 22.0 / 21.6 ps at FF
   * - ``make vt`` on a copy of the routed database, 6 threads
     - 102 / 209, 27.1 / 31.6
     - 40 (54 steps in 122 trials)
     - 21.7 / 22.6
     - PASS: 21.2 / 21.4 ps at SS, 22.6 / 23.2 ps at FF

The first run balanced SS alone and left FF at 29.8 ps, which is why both corners are judged
together. The third run was repeated once the relaxed step was added (a step that lets the pairs it
touches rise up to the worst pair's skew, where no strict step helps): 157 trials, 53 strict steps
and 1 relaxed one on the same 40 cells, and the same figures. In the third run the stage's own timing, one corner a session, read setup at SS from
-0.4 to +12.2 ps and hold at FF from +0.9 to +2.7 ps, and the latest clk register moved from 294.2
to 294.3 ps at SS. The changes were 14 ``BUFx24``, 4 ``BUFx12f`` and 22 clock gates (``ICGx5``,
``ICGx4DC``, ``ICGx2p67DC``, ``ICGx2``), 14 of them to RVT.

The ECO stage's SPEF of that build and a fresh extraction of its routed database are not the same
(144.6 against 160.8 MB, setup +41.6 against -0.4 ps at SS): that ECO stage ran from the sixth
tree's patched ``flow/eco.tcl``. A plain read and write of the routed database and a 12-thread
extraction both gave the 160.8 MB SPEF again, so the difference is not the database's read or the
thread count. The stage extracts the ECO stage's own output, which the sign-off command's timing
has agreed with in the third build (+25.6 ps at SS in both).
