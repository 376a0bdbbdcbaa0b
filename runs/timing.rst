Placed setup timing closed at 900 MHz
=====================================

The placement of commit 67fa43d (``LANES`` = 2) missed the -55 ps gate by 202 ps. Its failing
endpoints were led by one path class: a lane's registered scratchpad address went through the
bank arbitration to the other lane's grant, through that lane's stall logic to its yield report,
and into the thread manager's per-thread update (128 entries). Other classes ran from dispatch
through a lane into fetch's address logic, and from fetch's line lookup into decode.

Two rounds of RTL changes followed, each judged at placement with ``make place`` (4 threads) on a
frozen copy of the RTL.

- Round 1: the lane reports a yield only when flops show that execute will move and cannot
  redirect, so the scratchpad grant no longer reaches the yield outputs. The fetch address is the
  lane's ``pc`` flop. The scratchpad keeps one-hot load selects set at the grant. Fetch compares
  its candidate lines from flops. The thread manager takes a terminate one cycle after the yield
  and searches for a free ID from flops for both outcomes of an allocation. Dispatch takes new
  drops and slot releases from flops.
- Round 2: the event queue and dispatch work out the next head's state for both outcomes of a pop
  and pick one at the end. A push that goes straight to the head brings its own thread state.
  Ingress keeps each buffer's front head bit and thread in flops. Fetch compares "next line"
  against stored copies of the line minus one.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
     - worst path class
   * - 67fa43d
     - 66,427
     - -256.9
     - -79.4
     - 
     - lane > scratchpad grant > lane > thread manager
   * - round 1
     - 
     - -140.5
     - -0.87
     - 17
     - event queue > dispatch > event queue > thread manager
   * - round 2 (commit 90e8416)
     - 71,500
     - -14.0
     - -0.40
     - 52
     - scratchpad macro > load alignment > lane 1 bank write

Round 2 was run twice with the same command and gave the same figures, and a third time by
``.ci/run`` in a clean clone of commit 90e8416 with an empty HOME (``PASS place-gate: Placed setup
slack -14.0 ps meets the -55 ps gate.``, 6 passed and 0 failed, about 31 minutes in all). Hold with ideal clocks is
+9.9 ps, and the electrical report is empty. The placed database holds 73,307 instances, 3,098 of
them taps, and utilization is 53.7% after placement (53.0% at the floorplan, die 205.04 x 164.97
um). SLVT is 20.7% of the synthesized cells. After each change all twelve testbench runs passed
(FIGURE ipc 1.8824 on two lanes, FIGURE head_to_issue 5).

What is left on the worst path:

.. code-block:: text

     worst ps endpoints  units on the path
        -14.0        52  u_spm > g_lane[1].u_lane

The load data leaves the scratchpad macro, passes the lane's load alignment and drives 30 bank
flops and the forwarding muxes, with about 160 ps of slew after placement.

Not checked:

- A same-thread event that is written into an idle lane's slot now starts one cycle later than
  before, which gives 5 cycles from head to issue instead of 4 in that case. No testbench run
  measures that case, and the latency run's figure (5) is for an idle thread.
- Three one-line faults planted in the new head-state logic (the push-time owner correction,
  ``push_live``, and ``push_fresh`` forced to 0) were not caught by the testbench. Planted again
  later, the ``push_live`` fault fails ``hazards``. The other two still pass every run and are
  argued equivalent without a proof (Testbench debts, Head-state faults).
- Shift and BIST modes are not timed by the flow. No clock tree or routing yet.
