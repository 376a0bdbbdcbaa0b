First make signoff run
======================

``make signoff`` ran in one piece on a clean clone of commit dab8704, in a build folder of its
own, on this machine (15 cores, 47 GB), from 04:25 UTC on 21 December 2026. Its
``scripts/signoff.sh`` was that of b9c0b50, copied into the clone while the route ran, which adds
``--record`` to the sign-off command and changes nothing else. The flow's defaults stood:
``NUM_THREADS`` = 8, ``ROUTE_THREADS`` = 12, ``ROUTE_END_ITER`` = 8, ``ECO_REPAIR`` = 0.

Stages
------

.. include:: signoff_run_stages.rst

Wall time by stage, from the databases' times: synthesis 1 min 44 s, floorplan 20 s, power grid
1 min 28 s, placement 16 min 25 s, scan 17 s, tree 3 min 20 s, tree repair 8 min 16 s, global
route with repair 49 min, fill 2 min 14 s, detailed route 2 h 57 min (12 threads, 42.0 GB at its
peak), then ECO (extraction only), final, GDS and the views, and the sign-off command with the
own checks beside it (times below).

- Global route converged with 0 overflow after 11 extra rounds. Its repair ran one pass and
  ended at -104.0 ps of setup at SS, on one path through a hold buffer on a context macro's
  write-data input (runs/route.rst). The flow now repeats the pass while a slack is negative; a
  second pass on a copy of this database reached +30.1 ps.
- Detailed route ran all nine rounds (0 to 8) and ended at 2 violations of its own, with no
  antenna violation and 1,127,400 um of wire (M2 142,412, M3 372,861, M4 194,862, M5 264,885,
  M6 71,881, M7 80,497 um; M8 and M9 none).
- The ECO stage passed the routed database on unrepaired (``ECO_REPAIR`` = 0). Its extraction
  read -207.1 ps of setup at SS (TNS -12.6 ns) and -20.2 ps of hold at FF, with 4,175 slew or
  capacitance misses, and put the latest clock leaf at 460.5 ps::

      [INFO FLW-0056] extracted leaves of clk, 1026: min 333.0, 5% 355.1, 50% 384.1, 95% 435.2, max 460.5 ps
      [INFO FLW-0084] ECO repair is off: the routed database passes on unchanged.

Sign-off
--------

The sign-off command started at 09:06 with the own checks beside it. Its results are added here
once it has ended.
