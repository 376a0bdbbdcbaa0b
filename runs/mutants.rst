Mutants
=======

``signoff run signoff/evt_tile.toml --only mutants`` draws 30 mutants over all modules and 20 more
in control logic, and requires 26 and 14 of them to be caught. Each survivor was answered with a
better test where one could be found. The RTL was never changed to remove a mutant.

Two modules are simulated as written, with no mutant inside (``[[mutants.keep]]``): the reset
synchronizer and the TAP. Both depend on asynchronous resets, and the mutant netlist makes every
flop synchronous, so with them inside the runs ``registers`` and ``bist_tap`` failed with no
mutant on (first two attempts of the first round).

.. list-table::
   :header-rows: 1

   * - round
     - RTL
     - survivors
     - answer
   * - 1
     - three lanes, the working tree between commits 580a87a and e9315cc
     - 0 (egress ``mem_last`` reset value), 12 (BIST compare of context macro 1), 99 (scratchpad
       store flag), 100 (event queue write enable), 102 (bank freed at terminate)
     - 12, 99 and 102 caught by new checks in ``bist_tap``, ``bist_axi``, ``latency`` and
       ``hazards`` (commit a255df4); 0 and 100 argued equivalent below
   * - 2
     - two lanes, 67fa43d
     - 6 (fetch yield flag), 25 (thread 126's read match), 30 (``mem_rsp`` framing), 100
       (scratchpad bank 0 round-robin pointer)
     - 25, 30 and 100 caught by new checks in ``exhaust``, ``memory`` and ``throughput`` (commit
       7abcf5e); 6 still survives
   * - 3
     - 90e8416 with the bench of ee578ff
     - 0 (egress ``mem_last``), 4 (fetch ``read_wanted`` of lane 0), 24 (fetch yield flag, the
       same as round 2's 6), 99 (event queue write enable)
     - 4 caught by a new check in ``latency`` (commit 6f8781a): a cached two-line loop on lane 0
       must take the same cycles per turn beside lane 1's ten-line stream as alone (1000 against
       1000 cycles for 200 turns on the RTL, 1173 against 1000 with the mutant)
   * - 4
     - 90e8416 with the bench of 6f8781a
     - 0, 24, 99 as in round 3
     - 0 and 99 argued equivalent, 24 open
   * - 5
     - 90e8416 with the bench of 6ff0c18 and the ``throughput`` check below
     - 0, 99 as in round 3
     - 24 caught by a new check in ``throughput``: every work event of a thread run back to back on
       lane 1 beside a loop of jumps on lane 0 must take 17 cycles (240 of 240 on the RTL, 235 of
       240 with the mutant)
   * - 6
     - 90e8416 with the bench of the testbench debts record, where that check asks for 16/17 on
       average
     - 0, 99 as in round 3
     - 24 passes the average (4085 cycles for 240 events, 0.940024 per cycle) and is caught by a
       new check in ``throughput``: no fill of a line past a yield (2 such fills with the mutant,
       lines 0x360 and 0x36A, none on the RTL)

   * - 7
     - 73fdf9a, after the egress, fetch and TAP repairs, with the bench of the same commit
     - 0, 100 (event queue write enable, round 3's 99 under the new draw)
     - both as argued below; 29 of 30 caught over all modules and 19 of 20 in control logic
       (``signoff run signoff/evt_tile.toml --only design,bench,coverage,mutants -j 3``, ``PASS
       mutants 4 of 4 items passed, 236 s``)
   * - 8
     - b2505d4, the dispatcher's slot move, with the bench of 1a45330 in the ninth build's sign-off
       run (f3ae727)
     - 0, 100 as in round 7
     - both as argued below; 29 of 30 caught over all modules and 19 of 20 in control logic
       (``PASS mutants 4 of 4 items passed, 881 s`` in the full run, runs/signoff_run9.rst)

The round 4 run passed: ``PASS mutants 4 of 4 items passed, 246 s``, with bench_ipc 1.8824,
bench_lanes 2 and bench_head_to_issue 5.

The round 5 run passed: ``PASS mutants 4 of 4 items passed, 325 s``, with 29 of 30 mutants caught
over all modules and 19 of 20 in control logic. The bench run beside it gave ``PASS bench 16 of
16 items passed`` with the same three figures.

The round 6 run (``signoff run signoff/evt_tile.toml --only mutants -j 3``) passed: ``PASS
mutants 4 of 4 items passed, 523 s``, with 29 of 30 caught over all modules and 19 of 20 in
control logic.

Survivors argued equivalent:

- Egress ``mem_last`` is the memory request round-robin pointer. Its reset value only decides which
  lane wins the first memory request after ``rst_n`` when both wait, and the specification names
  no first lane. With two lanes the inverted bit gives the same order.
- The event queue macro's write enable stuck at 1 writes the push word into the slot at the write
  pointer, which holds no unread event and is written again by the next push before any read. The
  pointers can only meet with 128 unread events in the macro, which cannot happen because the head
  flops hold an event whenever the macro does. During BIST the BIST bus drives the pins.

Survivor answered in round 5:

- The fetch yield flag marks a yield in a line buffer and stops the next-line prefetch. Inverted
  on word 2 of lane 1's first buffer, it drops that prefetch for lines with no yield there, so
  lane 1 asks for the next line only at the last word, where a critical read of lane 0 can take
  the cache first and cost lane 1 an issue cycle. The new check runs sixteen work events of one
  thread on lane 1 while lane 0 runs a loop of jumps that reads two lines in every four cycles.
  Together the lanes ask for 0.79 lines per cycle, less than three lanes of 16-instruction events
  (0.84), so every work event must take 17 cycles. The start of the work events is moved over
  sixteen cycles of the loop. The mutant gave five events of 18 cycles, both in a mutated copy of
  ``evt_fetch.sv`` and in the mutant netlist under six seeds, and the RTL none.
- We first tried a late slot event. The arrival of the next event of a thread was swept against
  a yield in word 2 on lane 1, beside a ten-line loop and beside jump loops on lane 0. With the
  mutant the switch still cost one issue cycle in every case but one, and that one came from the
  missing prefetch before a jump, not from the entry line. The mutant did make some late events
  take 6 cycles from head to first issue instead of 5, but the RTL does the same in some
  alignments once the entry line is not already in a line buffer, so that figure was not used.

Weakness of the round 5 check: the specification derives 16 of 17 cycles per 16-instruction event
from average fetch bandwidth, and the check asks for exactly 17 cycles on every event under
contention. A later change to the fetch arbitration that keeps the average could fail it.

Survivor answered in round 6:

- The check beside the jump loop now asks for 16/17 instructions per cycle on average, with 1%
  allowed, which the mutant meets. The mutant also clears the flag of a real yield in word 2, and
  lane 1 then reads the line after the yield. The new check runs programs that yield in word 0 to
  3 of their third line, with every line after a yield pushed out of the cache, and fails any fill
  of such a line. The testbench debts record gives the runs and the bad inputs of both checks.
