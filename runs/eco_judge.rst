Hold at FF with two corners loaded: the ECO stage and the Vt balance
====================================================================

The sixth ``make signoff`` (runs/ir_hotspots_build.rst) started an ECO round on a hold miss of
-2.5 ps at FF that the sign-off command, which read +4.3 ps, does not have, and the round failed
to route. The sign-off command's notes on closing tools (``signoff help closing``, section
Every kit) say that with several corners in one session a divided clock gets the slow corner's
latency up to its divider at the fast corner too, so a flow repairs hold misses that sign-off,
one corner at a time, does not see. This record measures that on the sixth build and changes the
two places where the flow acts on such a figure.

Measurement
-----------

All sessions below read the sixth build's ECO stage database (``6_eco.odb``, round 0, which is the
routed database) with the ECO stage's own extraction (``6_eco_round0.spef``) and the func SDC with
``scan_en`` left free, as the ECO stage does (``free_scan_enable``). Slack is derated, as in the
flow. Scratch scripts, not kept; the FF-alone and SS-alone figures are also those of
``flow/eco_judge.tcl`` run on the same files.

.. list-table::
   :header-rows: 1

   * - session
     - worst setup at SS (ps)
     - worst hold at FF (ps)
     - hold of ``scan_in[8]`` to ``u_cfg/axi_rdata[0]/SI`` at FF (ps)
     - ``cfg_clk`` latency at ``u_cfg/axi_rdata[0]/CLK`` at FF (ps)
   * - SS and FF loaded, SDC then SPEF (the ECO stage's order)
     - 53.9
     - -2.5 (``u_cfg/axi_rdata[0]/SI``)
     - -2.5
     - 297.4
   * - SS alone / FF alone (``flow/eco_judge.tcl``)
     - 53.9
     - +4.3 (``u_fetch/u_icache/u_macro/wd_in[1]``)
     - +84.3
     - 220.8

With ``scan_en`` held at 0 as the func mode holds it, both sessions read +4.3 ps at FF, the
sign-off command's figure. The two-corner session gives the ``cfg_clk`` registers 76.6 ps too
much latency at FF, the SS arrival of ``clk`` at the clock gate that makes ``cfg_clk``. Every hold
path captured by ``cfg_clk`` then reads 76.6 ps worse at FF than it is, and every hold path
launched by ``cfg_clk`` and captured by ``clk`` reads that much better.

Changes
-------

- The ECO stage judges the tile one corner a session (``flow/eco_judge.tcl``, run by
  ``flow/eco.tcl`` for round 0 and each round): worst setup, worst hold, TNS, slew and capacitance
  misses and antennas at SS alone and at FF alone, with the repair's own constraints. Whether a
  round runs, and whether it gained, follows these figures. A session that fails, or a result
  without a figure, stops the stage (FLW-0172, FLW-0173). The repair itself still loads both
  corners, so a round over-repairs ``cfg_clk`` capture paths at FF; that adds delay cells, which
  sign-off judges.
- The Vt balance (``flow/vt_balance.tcl``) already corrected the ``cfg_clk`` latencies that it
  balances by the FF-alone delay of the clock gate. Its hold and setup steps, which take back the
  changes on a missing path, read the two-corner slack uncorrected. They now correct each path's
  slack at FF by the same offset, for a ``cfg_clk`` launch or capture (FLW-0167 if a path's corner
  can't be read). The record Clock balance by threshold voltage on the routed tile, section What
  limits cfg_clk, read the limit of ``cfg_clk`` as +4.7 ps of hold at ``scan_in[8]`` to
  ``u_cfg/axi_rdata[5]/SI`` in a two-corner session; with FF alone that path has about 80 ps.

The Vt balance on the sixth build's ECO stage database
----------------------------------------------------

Four runs of the ``vt`` stage (``flow/vt_balance.sh``, 8 threads, 2400 s limit) on the sixth build's
``6_eco.odb``, each a scratch output folder, each change added to the one before. The clock tree
check (``scripts/check_clock_tree.tcl``, one corner a session, derates off) then read the result
with the stage's own extraction.

.. list-table:: clk / cfg_clk register-path skew, setup / hold, ps
   :header-rows: 1

   * - balance
     - pairs
     - hold step took back
     - SS
     - FF
     - check
   * - sixth build's own stage (before these changes)
     - 28,510
     - 4
     - 22.3 / 29.6, 42.9 setup
     - 17.4 / 21.4, 30.0 setup
     - FAIL at SS and FF
   * - slack corrected for the cfg_clk offset at FF
     - 28,510
     - 0
     - 22.3 / 25.5, 20.8 / 21.1
     - 17.4 / 21.4, 21.9 / 10.7
     - FAIL at SS (3 clk hold pairs above 25 ps), PASS at FF
   * - and LVT clock gates made faster where no delay helps
     - 28,510
     - 0
     - 22.3 / 25.5, 19.1 / 21.2
     - 
     - FAIL at SS (1 gate made faster); FF not run
   * - and pairs from each corner's worst paths
     - 31,162
     - 0
     - 22.3 / 25.5, 19.3 / 21.3
     - 17.4 / 20.0, 21.9 / 12.6
     - FAIL at SS (2 pairs above 25 ps)
   * - and pairs from the worst paths without derates as well
     - 33,241
     - 0
     - 22.3 / 24.4, 19.5 / 16.4
     - 17.4 / 20.3, 22.1 / 10.7
     - PASS at SS and FF

The last pair that missed, ``u_spm/buffer_words[55]`` launching into
``g_lane[1].u_lane/g_bank[1].g_register[13].value[25]`` (25.5 ps hold skew at SS), is the check's
worst hold path of that endpoint with the derates off, and was not in the balance's pairs until
they were read without derates too. Every run timed the result one corner a session: setup +37.1
ps at SS and hold +4.3 ps at FF, as before the balance. The insertion delay does not change: the
clk registers stand at 339.9 to 385.8 ps at SS. The third run's first attempt stopped with Signal 11,
since it kept the path ends of one search past the next one; the script now uses each search's
ends before starting the next.

Not done
--------

- The cts and groute stages also repair hold with both corners loaded, so they add delay cells to
  ``cfg_clk`` capture paths that FF alone does not need (the 62 ps of ``HB4xp67`` and ``HB1xp67``
  cells on ``scan_in[8]`` to ``u_cfg/axi_rdata[0]/SI`` are theirs). They were left as they are, since
  the build that this session runs had passed them.
- No ECO round has run with the one-corner judgement, since round 0 of the sixth build passes it.
- The judge session has no bad-input target of its own; it stops on a failed session or a missing
  figure, which was not provoked.
