Testbench debts
===============

Four weaknesses of the testbench were taken up together: the throughput check that caught the
fetch yield flag mutant only through an exact cycle count, the head-state faults that were argued
equivalent, the ``reset_core`` failure that was seen once, and the outputs without reset. The RTL
is that of commit 90e8416 throughout and was not changed.

Planted faults were run on a copy of ``rtl/`` with the one-line change named, built with
``verilator --binary --timing`` from the bench's file list, the two macro models and the clock
gate cell's model, and run with the ``+test`` of the check. Sign-off figures come from the commands given with them.

Fetch yield flag
----------------

Mutant 24 of the third round inverts ``u_fetch.buffer_yield[18]``, the yield flag of word 2 in
line buffer 0 of lane 1. With the flag set on a word that holds no yield, lane 1 skips the
next-line prefetch and asks for the next line only at the last word, where a read of lane 0 can
take the cache first. With the flag cleared on a real yield, lane 1 reads the line after the
yield, which no event runs.

The ``throughput`` check of the fifth round caught the first effect by asking for exactly 17
cycles for every work event beside the jump loop. The specification derives 16/17 instructions
per cycle and lane as an average (Lanes and throughput), and the cache's share as an average too
(Scratchpad and instruction cache), so that check now asks for the average. Over the sixteen
shifts it divides 16 x 240 instructions by the cycles from the first to the last work event of
each shift and allows 1% below 16/17, as the same-thread pairs do. The count of events that took
other than 17 cycles is printed and not judged.

The mutant is now caught through the second effect. The specification's cache paragraph states
that fetch reads the next line only while no yield with base x0 lies ahead in the buffered line,
so an event reads only the lines it spans and the line after its entry line. That sentence was
added with this check, since the 4.75-line figure rests on it. A new part of ``throughput`` runs
16 programs that enter at word 0 to 3 of a line A and yield at word 0 to 3 of line A + 2. Line
A + 3 is never run and is no entry line. After one pass warms the cache, a program on the same
cache index pushes every A + 3 out of it. Then 12 passes of the 16 programs run, each on the lane
beside a two-line loop that runs from its own line buffers, alternating lanes, in three orders.
The gateway fails any fill of an A + 3 line.

.. list-table:: ``+test=throughput``
   :header-rows: 1

   * - RTL
     - work events beside the jump loop
     - fills of a line past a yield
     - run
   * - as it stands
     - 4080 cycles, 0.941176 per cycle, none off 17
     - 0 in 192 events
     - pass
   * - mutant 24 planted by hand (``buffer_yield ^ 4'b0100`` for lane 1, buffer 0)
     - 4085 cycles, 0.940024 per cycle, 5 of 18 cycles
     - 5 (lines 0x347, 0x360, 0x36A, 0x35B, 0x365)
     - fail
   * - no next-line prefetch on lane 1 (``want_valid[1]`` low)
     - 4909 cycles, 0.782237 per cycle
     - 0
     - fail (average rate, and the pairs at 0.8297)

The rate check passes the mutant, as intended, and fails the prefetch fault. The fill check fails
the mutant and passes the RTL. Sixty seeds of ``throughput`` with
``+verilator+rand+reset+2`` passed. The fill of line 0x347 (a yield in word 1) came when lane 1
reached that yield line before it was in a buffer: a line that arrives by the bypass shows no
yield flag, so the line after it is read. The RTL does the same whenever a yield line arrives
late, which is why the check runs on a warm cache beside a loop that reads no lines.

In the sign-off mutant run (round 6 of the mutant record) mutant 24 met the average rate and
failed on the fill check:

.. code-block:: text

   throughput: 240 work events on lane 1 beside the jump loop in 4085 cycles, 0.940024 instructions per cycle, 5 events other than 17 cycles
   BENCH FAIL: cycle 20401: fill of code line 0x360, which lies past a yield and is no entry line
   BENCH FAIL: cycle 20420: fill of code line 0x36a, which lies past a yield and is no entry line

Head-state faults
-----------------

The placed timing record lists three one-line faults planted in the head-state logic. They were
planted again here, as no copy of them was kept:

.. list-table::
   :header-rows: 1

   * - fault
     - change
     - twelve runs
   * - grant correction of ``push_fresh``
     - ``push_fresh_next = push_fresh`` in ``evt_event_queue``
     - all pass
   * - class-0 ``push_fresh``
     - ``push_fresh`` 0 for a class-0 message in ``evt_ingress``
     - all pass
   * - terminate correction of ``push_live``
     - ``push_live = 1'b1`` in ``evt_thread_mgr``
     - ``hazards`` fails (an unexpected message, then ``DROP_COUNT`` after the head bypass sweep)

The third is caught by the empty-queue sweep of ``hazards``. The first two are unchanged, and
neither has been shown equivalent or told apart. The argument for both is:

- ``head_fresh`` is read only when dispatch grants the head to an idle thread. A pushed value
  reaches ``head_fresh`` only in the first cycle after the push. After that the table is looked
  up again.
- Without the grant correction, ``head_fresh`` is 1 in the cycle after the head's thread was
  granted and its next event went straight behind it. Dispatch then finds that thread owned by
  the granted bank, so no idle grant follows. A same-lane grant carries ``push_fresh`` low,
  because a thread that a bank holds is not fresh, and a grant killed by a terminate leaves
  ``push_live`` low.
- A class-0 message of a fresh thread can only follow the thread's allocating event, which is
  still queued. It reaches the head straight from the push only when that event is granted in the
  same cycle, where the grant correction already gives 0.

Both rest on invariants between units (a thread held by a bank is not fresh, and a fresh thread's
allocating event is queued ahead of its messages), so a check of ``evt_event_queue`` alone cannot
decide them. Yosys ``equiv_make`` and ``equiv_simple -seq 4`` on the queue with and without the
first fault, macros as black boxes, proved 648 of 651 equivalence points and left
``push_fresh_next`` and ``fresh_next[1:0]`` unproven, since the module's inputs allow the
difference. No proof over the tile was run. In the twelve runs the first fault's condition came
up 3 times (all in ``hazards``) and was never followed by an idle grant, and the second fault's
condition never came up. These counts came from a copy of ``evt_tile.sv`` with a counting
process, and show only that the first corner is reached.

A formal check over the event side and the lanes followed (runs/head_state_formal.rst,
``tests/formal/run.sh``). The grant correction's faulted update rule was proven by k-induction
to give the same freshness as the original at every idle grant, with about 40 invariants between
the units proven alongside. The two-design miter proof of that fault and every check of the
class-0 fault stayed undecided, with no difference found in 12 miter cycles and 19 cycles of a
single-copy check. Both faults therefore stay listed as argued, the first with its key step
proven.

``reset_core`` order
--------------------

The failure was described as a read response's activation that ran ahead of an earlier event of
the same thread, seen once with an intermediate fetch design. We tried three things.

Seeds: on the current RTL, ``+test=reset_core`` passed for seeds 1 to 1000, for seeds 1001 to
2000 with ``+verilator+rand+reset+2`` (both with the bench before the change below), and for seeds
1 to 1000 with the changed bench.

A directed case (``check_same_thread_order`` at the end of ``reset_core``): one thread gets an
``E_ECHO`` message, which adds a0 to s0, and the response to its read, whose ``E_CONT`` sends s0.
The response's body is moved from three edges before the message body to three edges after it.
The run prints ``response body after the message body of one thread by 3 2 1 0 -1 -2 -3 edges``
and passes, and it fails unless the same edge and both one-edge cases occur.

The model: the bench gave each event to the model in the block that moved its body, and the
message and response blocks run in an order of the simulator's choosing. Ingress queues a
response ahead of a message that completes in the same cycle (tile interface specification,
Ingress), so a build that ran the message block first would expect the message's effect in the
response's activation. With the response's delivery moved to the falling edge in a scratch copy
of the bench, the directed case fails at the same edge with exactly the reported symptom:

.. code-block:: text

   BENCH FAIL: cycle 742: msg_out: unexpected packet class 0 head 0000041600043e01 body 188a1f6c...
     open: thread 0 activation 14 (message, entry 0x20): 1 messages, 0 memory requests missing
     open: thread 0 activation 15 (read response, entry 0xf0): 1 messages, 0 memory requests missing

The bench now holds a message body and gives it to the model after any response whose body moves
on the same edge, or at the next edge, before a reset and at the end of the run. With ingress
changed to take messages ahead of a response (bad input), ``reset_core`` fails in the directed
case with the same symptom.

This does not explain the failure that was seen. The rest of ``reset_core``, as it stands and in
every commit since the bench was added, gives no thread both a message and a read response whose
activations depend on their order: the threads of ``E_READ`` and those of ``E_LOOP`` in the traffic
are apart, and the other reads are cut by resets. Its cause is unexplained. The model still follows
port order for a message that waits in ingress for a queue slot while a later response enters,
which only a full queue can cause.

Outputs without reset
---------------------

``msg_out_head``, ``msg_out_class``, ``msg_out_data``, ``mem_req_head`` and ``mem_req_data`` are
written on the edge at which their valid rises, and each valid is its flop ANDed with the core
reset, which asserts at once. ``tdo`` changes on the falling edge of ``tck`` from the shift
register, which Capture-DR and Capture-IR load. Every consumer in the benches takes them only with
their qualifier: the ``msg_out`` and ``mem_req`` receivers of the main bench on a transfer, the
reset check on valid, and the TAP drivers of the main bench and the BIST bench only the bits
shifted in Shift-IR and Shift-DR. The tile interface specification now says so (Ports, TAP).

The reset check (``tb/gls/reset_x_tb.sv``) now also requires ``msg_out_valid`` and
``mem_req_valid`` to read 0 in every sample, since no packet is offered, and reads IDCODE through
Shift-DR after ``trst_n``, with ``tdo`` known and right at every rising ``tck`` edge there. The run
lasts until the read ends, 731 samples against 247. It was run on the elaborated RTL only, with
``scripts/gls_elaborate.sh`` and the ``iverilog`` and ``vvp`` commands of ``scripts/gls_sim.sh``
into a scratch folder.

.. list-table::
   :header-rows: 1

   * - RTL
     - reset check before
     - reset check now
   * - as it stands
     - pass
     - pass, ``tdo gave IDCODE 0x1e7e0001 in Shift-DR``
   * - ``tests/cases/egress_offer_at_reset.py`` (msg_out offers a known head flit from reset)
     - pass
     - ``FAIL reset_x: msg_out_valid not 0 in 682 of 731 samples with no packet offered``
   * - ``tests/cases/tap_idcode_uncaptured.py`` (Capture-DR keeps the register under IDCODE)
     - pass
     - ``FAIL reset_x: tdo is x in Shift-DR for IDCODE bit 0, expected 1``, 32 failures

Both cases are now part of ``make check-reset-x-fails``, beside the RTL without the reset of
``axi_bvalid`` and a netlist whose ``mem_req_valid`` flop has no reset. Run on a clean clone of
d976481 against the routed netlist of the second ``make signoff`` build, each of the four failed
as intended::

    PASS check-reset-x-fails: axi_bvalid X in the RTL case, mem_req_valid X in the netlist case, msg_out_valid offered from reset, tdo X in Shift-DR

The netlist run of ``make check-reset-x`` passed in the second ``make signoff`` build
(runs/signoff_run2.rst). The head, class and data outputs still read X while their valid is low,
which the check notes and allows.
