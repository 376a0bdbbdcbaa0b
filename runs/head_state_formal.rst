Head-state faults, formal check
===============================

The record Testbench debts (section Head-state faults) lists two one-line faults in the head-state
logic that all twelve bench runs pass: the grant correction of ``push_fresh`` removed in
``evt_event_queue`` (``push_fresh_next = push_fresh``), and ``push_fresh`` forced to 0 for a
class-0 message in ``evt_ingress``. We checked both with the formal scripts in ``tests/formal``.
The script applies each fault to a copy of ``rtl/`` and never edits ``rtl/``. The figures below
come from ``tests/formal/run.sh`` with ``FORMAL_BUILD`` set to a build folder outside the checkout,
on yosys 0.69 with sby and yices, apart from the long runs named in the results, which used job
files with the same sources and commands.

Model
-----

The model holds the event side and the lanes of ``evt_tile``: ingress, event queue, thread manager,
dispatch, context store and both lanes (``tests/formal/core.sv``). The fetch unit, scratchpad,
egress, configuration registers, BIST and TAP are cut away. Their outputs into the model are free
inputs, shared by both copies, and every output of the model into them is compared. A difference
that reaches a tile output must first appear at one of these compared outputs, so the cut can add
false differences but never hide one.

The following choices were made for the formal runs:

- The register file macros are plain memories (``tests/formal/macros.sv``), like the bench models
  without their stuck-at hooks.
- The lanes' gated register flops are rewritten in the copies as flops on ``clk`` with the clock
  gate's enable, which is the gate's function with ``scan_mode`` low.
- The BIST bus is idle. A BIST start holds the core in reset until the next ``rst_n``, and the
  core reset is a free input, so a BIST run appears as a reset with unchanged memory contents.
- The core reset is low at the first two edges, and every later assertion lasts at least two
  edges (tile interface specification, Resets).
- A message or response flit is offered only while the sender holds a credit of its class, four
  per class after reset, and an offer stays unchanged until it moves (tile interface
  specification, Ports).
- Memory responses are otherwise free. Their thread, kind and generation are not tied to any
  request.

Checks
------

There are three kinds of check:

- Miter: the original and the faulted copy side by side with the same inputs, every model output
  compared in every cycle, from one all-zero power-up state (``miter.sv``). BMC only.
- Shadow: the original copy alone with a second head-freshness flop that follows the faulted
  copy's update rule, asserted equal to ``head_fresh`` in every cycle in which dispatch grants the
  head to an idle thread (``shadow.sv``). The invariants between units in ``invariants.svh`` are
  asserted in the same run.
- Miter proof: the shadow check with the faulted copy added. Every register of the faulted copy
  (264, listed from the original by the script) must equal the original's, ``head_fresh`` must
  equal the shadow flop, and the load pipeline's freshness bits must be equal while they carry a
  load. The faulted copy's macros are removed and read from the original's, which is exact while
  their inputs agree, and that agreement is asserted.

The invariants, all proven as assertions and none assumed:

- The free thread ID is free, and a live head event's thread is live.
- A bank that is busy and not terminated holds a live thread that is not fresh, and no two such
  banks hold the same thread.
- The owner that dispatch keeps for the head is a busy, unterminated bank holding the head's
  thread. A full slot points at a busy, unterminated bank holding the slot's thread.
- Each lane runs exactly when dispatch thinks it runs, in the same bank and thread. A yield that
  leaves a bank is in flight once, keeps the bank busy and has no write-back due, and never
  names the bank of a slot event that loads a new thread.
- Pipeline facts of the lane: an instruction in decode or execute belongs to a running
  activation, decode's yield flag matches its instruction, and no result is written to x0.
- Ingress credits balance against the sender's count, the front flops match the buffer, and
  ``thread_fresh`` is the table's freshness of the assembled thread.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - fault
     - result
     - depth
     - time
   * - ``miter_live``
     - ``push_live = 1'b1`` (bad input)
     - difference at cycle 11, as expected
     - BMC 14
     - 8 min 26 s
   * - ``shadow_inverted``
     - pushed freshness inverted (bad input)
     - difference at cycle 6, as expected
     - BMC 8
     - 16 s
   * - ``shadow_grant``
     - grant correction
     - proven
     - k-induction 8
     - 2 min 47 s
   * - ``prove_grant``
     - grant correction
     - undecided, stopped with induction open at step 2 and the base case at cycle 7
     - k-induction 8
     - 64 min
   * - ``miter_grant``
     - grant correction
     - no difference in cycles 0 to 11, cycle 12 unfinished after 62 min
     - BMC 40, stopped
     - 80 min
   * - ``shadow_class0``
     - class 0
     - undecided, induction fails
     - k-induction 8
     - 2 min 10 s
   * - ``miter_class0``
     - class 0
     - no difference in cycles 0 to 11, cycle 12 unfinished after 60 min
     - BMC 40, stopped
     - 80 min
   * - ``bmc_class0``
     - class 0
     - no difference in cycles 0 to 18, cycle 19 unfinished after 6 min
     - BMC 40, stopped
     - 28 min

The bad-input miter fails as the bench does. Thread 0 is allocated at cycle 5, starts on lane 0 at
cycle 8 and terminates at cycle 9, while a class-0 message for it goes straight to the head. The
original marks the new head dead and drops it at cycle 10, and the faulted copy grants it, so the
slot's entry point differs from cycle 11 (the path is shortened)::

   SBY [miter_live] engine_0: ##   0:07:06  Checking assertions in step 11..
   SBY [miter_live] engine_0: ##   0:07:50  Assert failed in evt_formal_miter: miter.sv:111.5-111.36

The shadow check of the grant correction closed::

   SBY [shadow_grant] summary: engine_0 (smtbmc yices) returned pass for basecase
   SBY [shadow_grant] summary: engine_0 (smtbmc yices) returned pass for induction
   SBY [shadow_grant] summary: successful proof by k-induction.

The shadow proof compares the original with the faulted update rule, not with the faulted design.
The step from it to equal outputs rests on where ``head_fresh`` is read, which we took from the
RTL. Its one reader is ``load_stage1_fresh`` in dispatch. That flop reaches ``ctx_ren`` only
together with ``load_stage1_valid``, and ``load_stage2_fresh``, which selects zeros or the context
row for ``load_regs``. A lane writes ``load_regs`` into a bank only under ``load_valid``, which is
``load_stage2_valid``. An idle grant starts exactly that pipeline, so a difference in
``head_fresh`` in any other cycle reaches no other register. The miter proof checks this step by
tool. It ran from a job file written by hand with the sources and commands of the script's
``prove_grant`` job, and had not closed when it was stopped at the time limit:

.. code-block:: text

   engine_0.basecase: ##   0:29:16  Checking assertions in step 7..
   engine_0.induction: ##   0:50:13  waiting for solver (30 minutes)

The grant-correction fault is therefore proven equivalent on the original design's shadow check and
by the fan-out argument above, and as a miter of the two designs it stays undecided. No
counterexample was found for it at any depth.

The class-0 fault stays undecided. The induction counterexample starts from a state in which a
fresh, live thread has no event in the queue. A class-0 message for it is pushed straight behind a
head of another thread that is granted, so the grant correction does not apply, and the next cycle
grants it to an idle lane with ``head_fresh`` 1 in the original and 0 in the faulted copy. The
state is not reachable if a fresh thread's allocating event stays queued until it is granted, which
is the argument in Testbench debts. Proving that needs the queue contents in the invariants (the
position of the allocating event, tracked through the flops and the macro) and the slot accounting
that keeps the queue from overwriting an unread slot. That accounting holds only if every read
response answers a read, which the model's free memory responses do not respect (tile interface
specification, Memory packets). Neither was built in the time given to this check.

The miter BMC depths were reached by runs of the same miter started with ``MITER_DEPTH=40`` and
stopped, one run per fault, before ``memory -nomap -nordff`` replaced ``memory -nomap`` in the
script. The BMC of the shadow check was run the same way from a job file written by hand. The
script's defaults (``MITER_DEPTH=12``, ``SHADOW_DEPTH=19``) stop at the depths these runs
completed. A bounded run shows only that no difference appears within its depth, and the miter
depth of 12 cycles ends before a thread's first write-back.

Not checked
-----------

- The class-0 fault, beyond the bounds above.
- The cut units, whose outputs are free. The fetch unit's instruction stream, the scratchpad's
  grants and the egress's window handshake can therefore take values the tile never produces,
  which can only add behaviour.
- Scan mode, the clock gates themselves, the reset synchronizers and the ``cfg_clk`` and ``tck``
  domains.
- Memory responses that match an outstanding request. They are free, which covers them but also
  lets the queue overflow, a case the model includes and the tile never meets.
- The miter runs start from an all-zero power-up state of the unreset flops. The shadow and
  proof runs start from any state (the two copies from any equal one).
