Testbench code coverage
=======================

The coverage check of ``signoff`` builds the twelve testbench runs with line and branch coverage
and counts them together over the RTL, with every instance of a module counted once. It needs
90% of the lines and 90% of the branches (both arms of every ``if`` and ``?:``, every case item).
The bench already passed before this round, so the work went into the few points left and into
written reasons for those that no legal input reaches.

Figures are from the working tree on top of commit 759dc19. The first run had ``rtl/`` and
``tb/`` as committed. The exclusions sit in ``signoff/evt_tile.coverage.toml``, which the
configuration now includes. The last row was run on a copy of the configuration in
``build/signoff/cov-config/`` whose only change was that include line.

.. list-table::
   :header-rows: 1

   * - run
     - command
     - lines
     - branches
   * - before, bench of 759dc19
     - ``signoff run signoff/evt_tile.toml --only coverage -j 4 --out build/signoff/cov``
     - 99.76% (1241 of 1244)
     - 98.86% (520 of 526)
   * - after, new bench, no exclusions
     - ``signoff run signoff/evt_tile.toml --only coverage -j 4 --out build/signoff/cov-bench``
     - 99.92% (1243 of 1244)
     - 99.43% (523 of 526)
   * - after, new bench with exclusions
     - ``signoff run build/signoff/cov-config/evt_tile.toml --only coverage -j 4 --out build/signoff/cov-after``
     - 100% (1237 of 1237)
     - 100% (521 of 521)

All three runs passed the check. The report of the last one reads ``lines | pass | 100 % (at least
90), 1237 of 1237 covered`` and ``branches | pass | 100 % (at least 90), 521 of 521 covered``.

Points left before
------------------

Every module other than the four below had all its lines and branches covered.

.. list-table::
   :header-rows: 1

   * - module
     - point (uncovered.txt)
     - answer
   * - ``evt_egress``
     - line 72, ``default: ;`` of the window index case
     - excluded
   * - ``evt_egress``
     - line 130, else arm of ``if (msg_free)``
     - excluded
   * - ``evt_egress``
     - line 236, else arm of ``if (mem_free)``
     - excluded
   * - ``evt_lane``
     - lines 358 and 359, ``else if (redirect)`` of the execute valid flop
     - new check in ``hazards``
   * - ``evt_reset_sync``
     - line 24, the ``scan_mode`` arm of the reset output
     - new check in ``reset_core``
   * - ``evt_tap``
     - line 56, Capture-IR with TMS high
     - new check in ``reset_tap``

Tests added
-----------

Each new check was first run against a copy of the RTL in ``build/`` with the covered logic
broken, and failed there. ``rtl/`` was not changed.

- ``hazards``: a program sends a message and then stores to ``SEND_OP0`` through a base register
  while that message is still pending, so the store waits in the memory stage with the younger
  ``addi`` already in execute. The redirect must drop that ``addi``, which is fetched again. Four
  such events run on one thread and their messages are matched against the reference model.
  With the flop's ``else if (redirect)`` arm removed, ``s0`` counts twice and every message fails
  (``msg_out: unexpected packet ... body 00005900000058000000000200005700``).
- ``reset_core``: ``scan_mode`` is raised while ``rst_n`` is low. Both clock domains must follow
  ``rst_n`` with no synchronizer edges (tile interface specification, Scan), so
  ``msg_in_ready``, ``mem_rsp_ready``, ``axi_awready``, ``axi_wready`` and ``axi_arready`` are
  checked high before the first ``clk`` edge after release, and every ready, valid and credit
  output is checked low at once when ``rst_n`` falls again. The bench's port checks are disarmed
  for this step only, and the run then leaves scan mode through an ordinary reset and ends with
  its usual traffic. With the bypass removed the run fails (``ports not open in scan_mode as
  rst_n rises``).
- ``reset_tap``: IDCODE is loaded from BYPASS along Capture-IR, Exit1-IR, Pause-IR, Exit2-IR and
  Shift-IR. The captured ``01`` in bits 1:0 is checked on TDO, and IDCODE is read back. With
  Capture-IR always going to Shift-IR the run fails (``instruction register captured 1111 before
  Exit1-IR``, ``IDCODE reads 0x00000000``).

The twelve runs take 7.9 s of simulation together (6.4 s before), from the per-run wall times of
the bench step below, on a machine that other jobs were loading.

Exclusions
----------

Each entry in ``signoff/evt_tile.coverage.toml`` gives its reason. A ``text`` that names an
``if`` line matches both of its arms, so the last two entries leave out two points each.

- ``default: ;`` in ``evt_egress``. A lane raises ``win_valid`` only for a store whose window
  index passes its ``send_index`` test, and that test admits exactly the nine indices the case
  names (0 to 5 and 8 to 10).
- The else arms of ``if (msg_free)`` and ``if (mem_free)``. They need ``msg_out_ready`` or
  ``mem_req_ready`` low while the tile holds a flit. The interface keeps a receiver's ready high
  whenever its port logic is out of reset (Ports), and the router's and gateway's port logic is
  reset by ``rst_n`` with the tile (Memory BIST), so ready is already high when egress leaves
  reset. The arms only guard against a neighbour outside the interface, and no bench stimulus
  drops ready there.

Mutants
-------

``signoff run build/signoff/cov-config/evt_tile.toml --only design,bench,mutants -j 4 --out
build/signoff/cov-mut`` passed: ``PASS bench 16 of 16 items passed``, ``PASS mutants 4 of 4 items
passed, 404 s``, 28 of 30 caught over all modules and 19 of 20 in control logic, the same as
before the change (``build/signoff/cov-mut0``, same command on ``signoff/evt_tile.toml``).
The survivors are unchanged: 0 (egress ``mem_last`` reset value), 24 (fetch yield flag) and 99
(event queue write enable). The reset synchronizer and the TAP are kept free of mutants, so the
new checks there cannot move these figures.

Survivor 24 was studied and stays open. We built a copy of the RTL in ``build/`` with the yield
flag of word 2 of lane 1's first line buffer inverted, which is our reading of
``u_fetch.buffer_yield[18] inverted (... bit 2 of 4)``, and compared every ``msg_out`` and
``mem_req`` flit of the twelve runs with those of the unchanged RTL. The copy passes every run,
but its flits leave one to a few cycles apart from the original in six runs (``memory``,
``reset_core``, ``reset_tap``, ``exhaust``, ``throughput``, ``virus``), so it is not equivalent.
Two causes were traced:

- with both lanes running cold code, a next-line fill is requested a cycle later (warm-up of
  ``throughput``, whose IPC figure stays 1.8824)
- in ``memory``, lane 1 lacks the line after an event's entry line because an earlier prefetch
  was skipped. The read of that line arrives while the event moves from the head to the slot,
  when the lane wants no line, and evicts the entry line, so the start costs one more fetch cycle

Three directed tries gave the same timing with and without the fault:

- the switch from a yield to the slot's event on lane 1 with its lines in the cache, 9 edges
  between the two messages (seven instructions after the first send, one lost cycle, then the
  second send) for a yield in each word of its line, with the second event's body flit sent up
  to 9 cycles after its head
- a cold straight-line event on lane 0 against the same event on lane 1
- a ten-line loop on lane 1 alone against the same loop beside a second ten-line loop on lane 0

The interface fixes start timing for an idle tile, which always starts on lane 0, and for the
switch from a yield to the slot's event, which the first try checked. Head to issue may take 6
cycles against 5 by design. Neither of the two traced cases breaks a written rule, so a check
would need a timing rule for starts on other lanes or for fills, and these tries were not kept
in the bench.

Not covered or not run
----------------------

- With the exclusions no line or branch is left. Without them (``signoff/evt_tile.toml`` as it
  stands) the three ``evt_egress`` points above remain, and the check still passes.
- The check counts lines and branches only. Expressions, state transitions and toggles of RTL
  with procedures are not measured.
- Gate-level simulation was not run.
