Eighth make signoff: the repaired RTL and the widened die
=========================================================

This build carries the repairs of the egress, the instruction line buffers and the BIST status
crossing, and the die widened to a whole number of reserved M7 track periods. It ran every stage
from synthesis on a clean clone with an empty HOME, on this machine (15 cores, 47 GB), with the
Makefile's settings.

- ``make route`` ran at commit 55d9067, 00:59 to 02:20 (1 h 21 min; detailed routing 34 min 42 s,
  33.7 GB at its peak, 0 violations after 8 rounds, 627,068 um).
- The clone moved to d5a0965 and ran ``make signoff``. Its ECO stage kept the unrepaired
  database (below), and the call was stopped in the sign-off command.
- The clone moved to 6cd9107, with the mended ECO stage, and ran ``make signoff`` again, from the
  ECO stage on (03:36 on).

Repairs
-------

Four faults were found by tests at the tile's ports and by reading the constraints and the
floorplan against the requirements. Three needed RTL changes (7eebdcb, then 55d9067) and one a
floorplan change, so all four went into this one build.

Class 0 traffic behind a class 1 credit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``evt_egress`` kept one staged message and one memory request per lane and held ``win_ready``
low while either waited, whatever its class. A lane also ended an activation at a decode-stage
yield while an older window store still waited in its memory stage, and the dispatcher then gave
the lane the next event of any thread. With the router holding the tile's class 1 credits, a
class 0 reply and a memory write of another thread waited behind an allocation's message.

The fix has three parts:

- Each lane has two message buffers, its staging words and one outgoing message. A ``SEND_HI``
  copies the staging words out when the outgoing message is free, and otherwise stays in the
  staging words beside an outgoing message of the other class, and moves out when that leaves.
  ``win_ready`` is decoded from the store's index, so a store waits only for a packet of its
  own kind, at most until a message of its own class or the memory request leaves.
- A yield in decode waits while a window store in execute could still wait in the next cycle, by
  the egress's ``msg_clear`` and ``mem_clear`` flops, or while the store in memory waits.
- The lane raises ``held`` meanwhile, and the dispatcher gives a held lane no idle thread.

A first version kept an outgoing message per class beside the staging words. It passed the same
tests, but took 61 um2 more in synthesis (egress 611.7 against 550.9 um2) and put the floorplan
utilization at 54.4%, over the floorplan check's 54%, so the two-buffer version replaced it
before the build.

Stale instruction line buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``evt_fetch`` keeps four line buffers per lane, matched by line number, and never emptied one
when a fill rewrote the cache index that it copied. A fill now empties every buffer of its index,
and a buffer written in the fill's cycle from the read before it stays empty.

BIST status over the TAP
~~~~~~~~~~~~~~~~~~~~~~~~

``evt_mbist`` changes several status bits on one ``clk`` edge, and ``evt_tap`` synchronized the
19 bits one flop each and captured them, so a capture could mix bits of two states. The TAP now
keeps a synchronized value only when two successive ``tck`` samples agree, and Capture-DR loads
the kept value. The crossing entry of the sign-off configuration gives that scheme as its reason.
RTL simulation cannot show the fault, so the test is sign-off's crossing check on this build.

Die width and the M7 track period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The die was 205.038 um wide, 0.174 um over a whole number of the reserved tracks' period
(3 x 0.064 um), so abutted tiles' reserved tracks left the chip's M7 grid. The east margin is now
2.178 um and the die 205.056 x 164.045 um (1,068 periods, 33,638 um2), with the core, rows, west
margin and south margin unchanged. ``scripts/check_floorplan.tcl`` fails a die width that is not
a whole number of periods, and ``make check-floorplan-fails`` widens the die by one site and
expects exactly that failure.

Tests
~~~~~

Each test was run on the RTL before the repairs (573e6bb) with the new testbench, and on the
repaired RTL. Lines from the runs before:

.. code-block:: text

   BENCH FAIL: cycle 8118: class 1 credits held, 3 SEND_HI on lane 0, lane 1 idle: thread 1's write had not left 1697 cycles after its event, at most 50 allowed
   BENCH FAIL: cycle 10557: class 1 credits held, 4 SEND_HI on lane 0, lane 1 idle: thread 1's write had not left 1697 cycles after its event, at most 50 allowed
   BENCH FAIL: cycle 13006: class 1 credits held, 3 SEND_HI on lane 0, lane 1 looping: thread 1's write had not left 1697 cycles after its event, at most 50 allowed
   BENCH FAIL: cycle 15440: class 1 credits held, 4 SEND_HI on lane 0, lane 1 looping: thread 1's write had not left 737 cycles after the loop's message, at most 50 allowed
   BENCH FAIL: cycle 16080: class 0 message after class 1 messages without credits: it had not left 300 cycles after the event, at most 50 allowed
   BENCH FAIL: cycle 53196: code rewritten, A run 0 after B: the lines of entry 0xc00 put 2, 1 and 2 in the message, the last fills wrote 2
   BENCH FAIL: cycle 113579: CODE_BASE moved, A run 0 after B: the lines of entry 0xc00 put 2, 1 and 2 in the message, the last fills wrote 2

On the repaired RTL every run passes. With the class 1 credits held, thread 1's write left 13
cycles and its class 0 message 17 cycles after its event. With four ``SEND_HI`` on lane 0 and
lane 1 busy, thread 1 went to lane 1's slot and its packets left after the loop's message, before
the credits returned. Every run of handler A after B carried the new code. The model now matches
a message against the oldest expected message of its class in an activation, and the mixed-class
case fails with the old strict model, so the relaxed matching is exercised.

ECO stage
---------

The first ``make signoff`` call on the routed tile (at d5a0965) judged round 0 one corner a
session and found hold -1.1 ps at FF (``u_event_queue/u_evq/u_macro/wdata_in[39]``) and 18 slew
misses at SS, 19 at FF, all on one net of the thread manager: ``u_thread_mgr/net5268``, a BUFx10
driving 49 loads over 39 x 24 um, whose extracted wire gave up to 352 ps at its far loads against
the 320 ps limit. Round 1 inserted 5 hold buffers and 1 slew buffer and routed to 0 violations,
but left six nets unrouted (FLW-0083), so the stage kept round 0.

A run of the round with ``design_is_routed -verbose`` named the six nets, all new ones from the
repair. A probe after ``global_route -end_incremental`` showed the six changed nets with guides
(5 to 190) and the six new ones with none. With ``global_route -start_incremental`` moved ahead of
the repair, the new nets got guides (2 to 203) and the repair was the same. That is the fix in
``flow/eco.tcl`` (6cd9107), and the build was run again from the ECO stage with it:

.. code-block:: text

   [INFO FLW-0171] FF alone: worst setup 197.3 ps, worst hold -1.1 ps, 19 slew or capacitance violations.
   [INFO FLW-0171] SS alone: worst setup 34.5 ps, worst hold 25.1 ps, 18 slew or capacitance violations.
   [INFO FLW-0081] ECO round 1: setup 34.5 ps, hold -1.1 ps, 19 slew or capacitance, 0 antenna violations.
   [INFO FLW-0082] ECO round 1: wires taken out of 12 new or changed nets.
   [INFO FLW-0171] FF alone: worst setup 197.3 ps, worst hold 5.5 ps, 0 slew or capacitance violations.
   [INFO FLW-0171] SS alone: worst setup 34.5 ps, worst hold 27.9 ps, 0 slew or capacitance violations.
   [INFO FLW-0087] ECO stage keeps round 1.

This is the first ECO round of any build that ran to the end.

Stages
------

.. include:: signoff_run8_stages.rst

The route rounds above are those of ``make route``; the ECO round routed its 12 nets to 0
violations in 8 rounds. Wall times: synthesis and floorplan 1.2 min, placement 10.3, scan 0.2,
tree 5.4, cts 8.0, groute 13.3, fill 1.1, detailed routing 38.5; on the mended run the ECO stage
28 min (one round, 13 min of it in the router), the ``vt`` stage 41 min (stopped at its 2400 s
limit), final and views 6 min and the sign-off command 17 min (11 threads), with the own checks
beside and after it.

Vt balance
----------

.. code-block:: text

   Balance: stopped at the time limit, worst pair 27.0 ps
   Balance: 1208 trials, 414 steps kept (369 strict, 45 relaxed) on 270 cells, 34 pairs left above the bound
   Setup: 0 changes taken back; worst max slack 25.8 ps, cfg_clk corrected
   Hold: 0 changes taken back; worst min slack 0.3 ps, cfg_clk corrected
   After, SS: 34110 pairs, worst skew 29.8 ps (28.4 nominal), 526 above 23.1 ps; latencies 124.4 to 422.9 ps
   After, FF: 34110 pairs, worst skew 42.5 ps (40.5 nominal), 243 above 23.1 ps; latencies 78.7 to 275.3 ps

Unlike the seventh build's, the balance ran to its time limit, and it lowered the FF hold slack
from 5.5 ps to 0.3 ps.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL evt_tile (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   setup/func/SS   0.025813 ns, u_spm/buffer_words[79]$_DFF_P_/QN to g_lane[0].u_lane/g_bank[0].g_register[4].value[26]$_DFF_P_/D
   hold/func/SS    0.017307 ns, u_egress/send_op[174]$_DFF_P_/QN to u_egress/out_op[174]$_DFF_P_/D
   hold/func/FF    0.000309 ns, g_lane[0].u_lane/g_bank[0].g_register[13].value[17]$_DFF_P_/QN to u_context_store/g_ctx[6].u_ram/u_macro/wdata_in[49]
   setup/shift/SS  0.87943 ns, u_mbist/done$_SDFFE_PN0P_/QN to u_tap/u_status_sync/stage1[16]$_DFF_P_/D
   drop/VDD        1.7411 % (at most 2.4), 12.2 mV at u_context_store/g_ctx[0].u_ram/u_macro (12.496, 125.508)
   drop/VSS        1.7291 % (at most 2.4), 12.1 mV at u_context_store/g_ctx[0].u_ram/u_macro (12.496, 125.124)
   slew/func/SS    0 pins over; worst u_dispatch/_4553_/A 0.3085 ns (at most 0.32)
   capacitance     0 pins over; worst u_context_store/g_ctx[4].u_ram/_363_/Y 15.28 fF at FF (at most 23.04)
   clock slew/TT   75.775 ps (at most 60), u_fetch/buffer_valid[3]$_SDFFE_PN0P_/CLK; 35 of 11515 pins over
   port spread     29.6 ps for clk at SS (at most 55.6)

Crossings passed with the TAP's agreement filter and the new reason of the BIST status entry
(11 of 11 items); sign-off notes that it judges structure only, so the agreement itself rests on
the reasoning in the entry. Power was 108.1 mW at TT at the virus load, 67,860 cells in sign-off's
count (89,370 placed standard cells, 11,992 um2), 627,080 um of wire, 0 DRC markers judged
(70,526 stock markers set aside). The bench figures were ipc 1.8824 at two lanes, 6 cycles head to
first issue and 0.9583 virus instructions per cycle and lane. Lock is not applicable in a clone
outside the project's folder; ``signoff run --only lock`` from the project's folder passed.
Macro timing and power rest on typical-only views, so slack, power and drop are estimates.

The clock-pin slew miss is new. The pin's leaf, ``clksinknet_clk_3408093``, is a BUFx2 SLVT sink
buffer of the tree stage with 12 loads over 40 x 18 um, which the Vt balance left alone. It stands
in ``signoff/pending``, and no fix was attempted in this session.

Own checks
----------

``scripts/signoff.sh`` ran 14 own checks beside and after the sign-off command: 10 passed
(floorplan, Vt mix with 19.8% SLVT, M7 reservation, the scan flush through all 12 chains of 947
to 948 flops, reset X, memory BIST through the TAP, abstract, boundary timing, memory BIST with SDF
at SS and FF) and four failed, the sign-off command counted among them:

- ``check-utilization``: 54.0% at the floorplan against the 53% target (half a point allowed);
  59.8% routed without taps and fill, 60.1% with taps, under the 60% ceiling.

  .. code-block:: text

     violation: utilization at floorplan 54.0%, target 53%
     cells     89370 instances    11991.8 um2
     utilization 59.8% without taps and fill, 60.1% with taps, 85.1% with taps, fill and decap

- ``check-clock-tree``:

  .. code-block:: text

     violation: clk has 402.7 ps of insertion delay at SS, above a quarter of the clk period (277.7 ps)
     violation: cfg_clk has 383.1 ps of insertion delay at SS, above a quarter of the clk period (277.7 ps)
     violation: clk has 26.6 ps of setup skew on a register path at SS, above 25 ps
     violation: clk has 40.4 ps of hold skew on a register path at SS, above 25 ps
     violation: clk has 33.8 ps of hold skew on a register path at FF, above 25 ps
     violation: cfg_clk has 41.0 ps of setup skew on a register path at FF, above 25 ps

- ``check-ir-hotspots``: 6 hot spots on each rail at the west context macros, the worst 12.19 mV
  (1.741%) on VDD and 12.10 mV (1.729%) on VSS at ``g_ctx[0]``, as in the sixth and seventh builds
  (maps ``runs/ir_hotspots/build8_vdd.png`` and ``build8_vss.png``).

The floorplan check also read the new die width rule on this build: clean, while
``check-floorplan-fails``'s widened copy failed on ``die width 205.110 um is not a whole number
of reserved M7 track periods (0.192 um), 0.054 um over`` and nothing else (run by hand on the
scan stage's database, and again by ``make check-floorplan-fails`` in a clean-clone ``make ci`` at
eee443b, which passed all six steps). The layout picture ``runs/layout_route.png`` is drawn from this build's
GDS by ``scripts/gds_png.py``.

What failed or went unchecked
-----------------------------

- Sign-off's clocks check fails on the clock-pin slew at TT, and the clock tree, utilization and
  hot spot checks fail. Each stands in ``signoff/pending``. No ``--release`` run was made.
- The clock tree is worse than the seventh build's, and the Vt balance stopped at its time limit
  and cut the FF hold slack to 0.3 ps. The cause was not looked into.
- The repairs' tests run at the ports with the bench's router and gateway. The crossing fix rests
  on sign-off's structural check and on the reasoning in its entry, since no simulation shows it.
- An event already in a held lane's slot, or granted in the cycle in which a store through a base
  register begins to wait, still waits behind that store (README, known weaknesses).
