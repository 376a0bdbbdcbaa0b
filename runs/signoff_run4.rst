Fourth make signoff run: the release flow under signoff 1.6d
==========================================================

Release 1.0 was signed off by an earlier version of the sign-off command. This run rebuilt the
same flow on a clean clone of commit f540d61 (the flow of Release 1.0; only records changed since
it), with an empty HOME, on this machine (15 cores, 47 GB), and ran the sign-off command of
version 1.6d on it. Every setting is the Makefile's: 8 threads a stage, 12 for detailed routing,
``ROUTE_END_ITER`` = 8, ``ECO_ROUNDS`` = 3.

The clone's ``make signoff`` ran from synthesis through the ECO stage (23:46 to 03:14). It was then
stopped and the clone moved to commit 69735b8 for the Vt balance stage (runs/vt_balance.rst). A
second clone at f540d61 took a copy of the first clone's flow-out folder, whose content stamps up
to ``6_eco`` are those of f540d61, and its ``make signoff`` ran final, GDS, the views and the
sign-off from there (03:59 to 04:53).

Figures
-------

- Global route and fill ended by 01:13; detailed routing took 1 h 52 min in ``detailed_route``
  (12 threads, 32.7 GB at its peak) and ended with no violation and 600,081 um of wire.
- The ECO stage's extraction read +25.9 ps of setup at SS, +1.0 ps of hold at FF (flow estimate)
  and no slew, capacitance or antenna miss, so it ran no round (the third build: +25.6 and +0.9
  ps).
- ``signoff run signoff/evt_tile.toml --record`` ended::

      SIGNOFF PASS evt_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

  Lock is not applicable in a clone outside the project's folder (no locked files beside it);
  ``signoff run --only lock`` passed on main at f540d61 this session. Setup +25.9 ps at SS and
  hold +4.2 ps at FF in every mode, power 108.1 mW, IR drop 1.91% (13.4 mV), utilization 59.0%.
  The 18 recorded figures were within 2% of ``runs/signoff.csv`` of the third build (setup
  0.025862 against 0.025648 ns, hold 0.004173 against 0.004197 ns, wire 600,081 against
  600,100 um, the rest equal); the committed file is left as the third build wrote it.
- The own checks passed but for the clock tree check, as in the third build: register-path skew
  45.2 ps setup and 49.2 ps hold for clk at SS, 52.2 ps setup for cfg_clk at SS, clk registers at
  343.0 to 403.3 ps (extracted SPEF of the hand-off views).

The run reproduces Release 1.0 under signoff 1.6d. A ``--release`` run was not made on it.
