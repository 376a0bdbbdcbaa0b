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
``eco`` and ``final`` (``6_vt.odb``, which ``flow/final.tcl`` now reads). It runs by default
(``VT_BALANCE=1``) since the fifth ``make signoff`` (below); ``VT_BALANCE=0`` copies the ECO
stage's database. The balance loop ends after ``VT_TIME_LIMIT`` seconds (default 2400) with the
steps kept so far.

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

The release tree
----------------

The fourth ``make signoff`` (runs/signoff_run4.rst) rebuilt the release flow. Its clone was moved
to commit 69735b8 after the ECO stage, and ``make vt`` ran there on the ECO stage's database
(8 threads, the Makefile's default). That first run had no time limit: after 70 minutes, 775 steps
and 1,446 trials, it was still lowering its worst open pair (25.5 ps derated) and was stopped, so
it wrote nothing. The time limit was added (a6c85ff) and the stage ran again with
``VT_TIME_LIMIT=1800``; the balance took the same steps in the same order up to the limit.

.. code-block:: text

   Before, SS: 28472 pairs, worst skew 57.1 ps (54.4 nominal), 4079 above 23.1 ps; latencies 122.5 to 423.5 ps
   Before, FF: 28472 pairs, worst skew 39.5 ps (37.6 nominal), 910 above 23.1 ps; latencies 76.6 to 271.7 ps
   Balance: stopped at the time limit, worst pair 26.7 ps
   Balance: 1062 trials, 686 steps kept (657 strict, 29 relaxed) on 454 cells, 4 pairs left above the bound
   Hold: 4 changes taken back; worst min slack 4.2 ps
   After, SS: 28472 pairs, worst skew 54.8 ps (52.2 nominal), 1145 above 23.1 ps; latencies 122.5 to 423.5 ps
   After, FF: 28472 pairs, worst skew 38.9 ps (37.1 nominal), 110 above 23.1 ps; latencies 76.6 to 271.7 ps

The worst pair the loop tracks leaves out the pairs it found no step for; the 52.2 ps left at SS
is one of them. The stage's own timing, one corner a session: setup at SS +25.9 ps before and
+26.1 ps after, hold at FF +4.2 ps before and after. 450 cells stayed changed (BUFx16f, BUFx12f,
BUFx4, BUFx2; 229 of them to RVT).

``scripts/check_clock_tree.tcl`` on the result and the stage's extraction, against the same check
on the rebuilt release (runs/signoff_run4.rst, hand-off SPEF):

.. list-table::
   :header-rows: 1

   * - figure
     - release flow
     - after the Vt balance
   * - clk register-path skew at SS, setup / hold
     - 45.2 / 49.2 ps (2,152 / 603 pairs above 25 ps)
     - 25.4 / 34.5 ps (36 / 47 pairs above 25 ps)
   * - cfg_clk register-path skew at SS, setup / hold
     - 52.2 / 5.2 ps
     - 52.2 / 24.2 ps
   * - clk register-path skew at FF, setup / hold
     - not read in this run
     - 24.0 / 23.9 ps
   * - cfg_clk register-path skew at FF, setup / hold
     - not read in this run
     - 37.1 / 14.1 ps
   * - clk registers at SS
     - 343.0 to 403.3 ps
     - 349.8 to 403.3 ps
   * - check_clock_tree
     - FAIL at SS
     - FAIL at SS and FF

The check still fails. What is left:

- The cfg_clk setup pairs: ``u_cfg/axi_rdata`` registers of cfg_clk at 344 ps capture from clk
  registers at 396 ps (``u_cfg/cycle_count``). Every tree cell of cfg_clk sits above many other
  cfg_clk registers, so the balance found no step for these pairs (4 pairs left above the bound).
- The balance only delays, so the latest registers (403.3 ps) set the ceiling and the insertion
  delay does not fall. Speeding a late branch would take a larger cell and a new route.
- 36 setup and 47 hold pairs of clk above 25 ps at SS, the worst 34.5 ps on ingress
  (``buf_data`` to ``asm_word``), where the loop had not reached when the time limit stopped it.

Sign-off of the balanced tile
-----------------------------

The fifth ``make signoff`` (runs/signoff_run5.rst) ran the stage with its default limit of 2400 s
on the same ECO stage's database: 1,298 trials, 487 cells changed after the hold step took back 4,
and ``SIGNOFF PASS`` with setup +26.1 ps at SS, hold +4.2 ps at FF, clock-pin slew 48.8 ps at TT
and a port register spread of 26.5 ps. The clock tree check read clk at 24.7 / 34.5 ps at SS and
24.0 / 23.9 ps at FF, and cfg_clk at 52.2 / 24.2 ps at SS, so clk setup at SS and clk at FF now
pass. The stage has run by default since.

What limits cfg_clk
-------------------

The ``u_cfg/axi_rdata`` registers hang below their own clock gate (``u_cfg/_2726_``) and a buffer
(``clkbuf_0_u_cfg/_1473_``) with four leaf buffers. Every path into them starts at a later register
(counters of clk at 382 to 396 ps, ``u_cfg/tile_id`` at 364 ps), so they could be delayed by about
30 ps with no register pair against it. A trace of the loop's first 420 s on the ECO stage's
database (a copy of the script that prints each pick and trial) showed it doing so: for the pair
of ``u_cfg/stale_count[25]`` and ``u_cfg/axi_rdata[25]`` (55.2 ps derated) the leaf step failed
the strict rule by 0.05 ps on a sibling leaf's pair, ``clkbuf_0_u_cfg/_1473_`` went to LVT and
then to RVT, and the gate to RVT. The hold step of that shortened run took back 2 changes. On the
full run's result, that buffer is SLVT and the gate LVT again, so the hold step took them back
there too. In a separate session on the ECO stage's database, with both corners, the worst hold
path into these registers was ``scan_in[8]`` to ``u_cfg/axi_rdata[5]/SI`` at +4.7 ps; the leaf to
LVT left it +3.5 ps, the buffer to LVT +3.4 ps and the gate to RVT +1.6 ps, each alone. The
steps together delay the group by more than that margin, so the input port's hold at the head of
chain 8 sets the limit. Only a hold buffer on that scan input, a new cell and route, would free it.

Correction: that reading is wrong. The separate session had both corners loaded, and with both
loaded the timer gives ``cfg_clk`` the SS arrival of ``clk`` at its clock gate at FF as well, 76.6
ps too late on the sixth build. With FF alone the same path into ``u_cfg/axi_rdata[0]/SI`` has
+84.3 ps of hold (runs/eco_judge.rst). The balance corrected the latencies that it balances, but
its hold step read the uncorrected slack and took back changes that no real path needed taken
back. The hold and setup steps now correct each path's slack at FF for a ``cfg_clk`` launch or
capture (runs/eco_judge.rst, with the balance's result on the sixth build's ECO stage database).

What failed or went unchecked
-----------------------------

- The clock tree check fails on the release tree after the balance; the budget stays open.
- The balance is slow on the release tree: each step near the root re-reads thousands of
  latencies, and 1,062 trials took 30 minutes.
- Mixed threshold voltages in the tree were judged at SS and FF by the stage and the clock tree
  check, and at TT only by the sign-off command.
- The hold step does not log which changes it takes back; that they were the cfg_clk ones above is
  read from the changed cells before and after it.
