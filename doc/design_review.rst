Design review
=============

Each row is a fault in the plan, shown with a concrete case before design work started. R1 to R19
come from the first review of the plan and R20 to R25 from a second one. R26 to R31 were found in
the first full build and its sign-off run, R32 in the second, R33 in the third and R34 in the
sixth. The fixes are in the
specification (the tile interface and the plan), and the last column names the testbench run or
layout run that shows the fault is gone.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Events E1 and E2 for one thread arrive back to back. E2 waits at the head until the thread
       is idle, about 22 cycles, and no other lane is fed. Pairs give 1.33 instructions per cycle
       against 2.82.
     - serious
     - One next-event slot per lane. An event for a running or draining thread goes to that lane's
       slot and runs in the same bank with new operands.
     - ``throughput`` (same-thread pairs in the mix), ``hazards``
   * - R2
     - The queue is full of message events, a running thread stores a read, no slot is free and the
       lane waits in the memory stage. Slots are freed only by dispatch, which waits on the lanes.
     - serious
     - The slot that a dispatched event leaves stays reserved for its one read until the yield.
       A second read in one activation is dropped and flagged.
     - ``exhaust`` (queue filled while every event reads), ``memory`` (second read)
   * - R3
     - Allocating events take all 128 IDs. The head is an allocating event with no free ID, and
       every release is a response queued behind it.
     - serious
     - IDs are allocated at ingress. With no free ID the allocating class waits while responses
       and replies keep entering (see R20).
     - ``exhaust``
   * - R4
     - Allocating events at head and head+1 both get ID 5 from a look-ahead search. The same
       happens when head+1 names the thread granted in that cycle.
     - serious
     - The search masks the ID just handed out. The head+1 flag is compared with the thread
       granted in the same cycle.
     - ``hazards``
   * - R5
     - An event into an empty queue reaches the head flops only through the macro, and issues 7
       cycles after it is at the head.
     - serious
     - Ingress writes the head or head+1 flops directly while fewer than two events are held.
     - ``latency`` (FIGURE head_to_issue, goal at most 6)
   * - R6
     - A yield through a base register other than x0 is not seen in decode, so the thread never
       yields or runs on in the old bank.
     - serious
     - Execute checks every store address against the window and squashes the younger
       instructions on an unflagged window store.
     - ``memory``, ``hazards``
   * - R7
     - ``rst_n`` alone between a head and a body flit. After release the body is taken as a head,
       credits are lost, reads return with no reservation, and an accepted AXI write gets no
       response.
     - serious
     - A head marker on every port, a generation on reads, credit counters restarted, and the
       facing port logic and AXI master reset with ``rst_n`` (integration notes).
     - ``reset_core``
   * - R8
     - BIST started while threads run clears the macros under live queue, thread and cache
       state, and the first dispatch after BIST runs an all-zero event.
     - serious
     - BIST holds the core as a reset does and drops every ready and credit. The core stays held
       until the next ``rst_n`` (see R24).
     - ``bist_tap``, ``bist_axi``
   * - R9
     - The tile's own ``cfg_clk`` divider has no phase relation to the chip's. One ``clk`` period
       off, the AXI ports have 111 ps and fail while sign-off passes.
     - serious
     - ``cfg_phase`` from the chip's divider is registered at the pin and the tile's divider
       follows it.
     - ``registers``
   * - R10
     - At about 3 W/mm2 one feed point per bump drops an estimated 4 to 5%, against 2.4% at virus
       power. The context row (5.3 W/mm2 of macro power) was not on the hot-spot list.
     - serious
     - Finely interleaved M9 nets fed under each bump's pad footprint, wide M8 and M9, M7 for via
       landings only, the context row on the hot-spot list, and a grid-only estimate before
       placement.
     - grid-only IR estimate, then sign-off IR at virus power with maps before and after
   * - R11
     - The setup budget took 70 ps for a scan flop, where the SS Liberty gives 97 ps for LVT and
       133 ps for RVT, and placement with ideal clocks hides about 40 ps of skew and clock OCV.
     - serious
     - LVT flops, about 900 ps of logic per stage, and the placed netlist judged with 70 ps of
       setup uncertainty.
     - placed timing at SS in the run records
   * - R12
     - With lanes side by side, 512 read bits, the write-back mux and the operands cross every lane
       boundary, about 1,152 wires where only M6 passes the context row.
     - serious
     - Banks sliced by context macro, lanes as stripes under the context row, register reads on
       a distributed AND-OR bus.
     - global route congestion map and layout picture of the floorplan
   * - R13
     - Unaligned entry points make a 16-instruction event span 4.75 lines, so three lanes use 0.84
       of the instruction cache, not 0.75.
     - minor
     - Figure restated, four line buffers per lane (current, next, entry and the line after it),
       throughput run with unaligned entries.
     - ``throughput``
   * - R14
     - Every store is a read-modify-write, so two stores to one bank in a row cost an issue cycle.
     - minor
     - One-row store buffer per bank, and the throughput mix is stated.
     - ``throughput`` (back-to-back stores)
   * - R15
     - Ready flops with synchronous reset stay high up to a cycle after ``rst_n`` falls.
     - minor
     - Every ready and valid is gated by the reset synchronizer output, which asserts at once.
     - ``reset_core``
   * - R16
     - A one-cycle drop pulse in ``clk`` is missed by a counter on ``cfg_clk``.
     - minor
     - Counters and error flags stay in the ``clk`` domain.
     - ``registers`` (counters against the model)
   * - R17
     - With ``scan_en`` held by case analysis in every mode, its tree is never timed.
     - minor
     - In shift mode only ``scan_mode`` is held, and ``scan_en`` is timed as an input.
     - shift-mode constraints, timed by sign-off
   * - R18
     - OpenROAD's MX keeps pins on the west edge, so two banks facing each other need MY.
     - minor
     - Macros are placed as R0 or MY.
     - floorplan rules script in CI
   * - R19
     - The bump checkerboard repeats every 100 um, so tiles in a row see it at different offsets.
     - minor
     - The drop is judged at the worst offset.
     - own IR estimate over the offsets of a row
   * - R20
     - All 128 threads wait for replies on ``msg_in``. With no free ID the port closes, the replies
       cannot enter, and the tile and the mesh behind it hang. Stalling only allocating messages
       does not help while one waits at the front of a shared buffer.
     - serious
     - Two message classes with their own buffers and credits, carried through the router.
       Only the allocating class stops when no ID is free.
     - ``exhaust``
   * - R21
     - A thread's next event starts in the same bank while the old activation's ``lw a0`` is
       still in flight. Forwarding gives the new event the old load value and the write-back
       overwrites operand 0.
     - serious
     - Instructions carry their activation as well as their bank. Once the new operands are in
       a0 to a3, older writes and forwards to a0 to a3 are discarded.
     - ``hazards``
   * - R22
     - A thread terminates while another of its events is queued or its read is outstanding. The
       ID is reused, the old event runs as the first event of the new thread, and the new
       thread's event or the old response goes to the wrong owner.
     - serious
     - A pending count per thread of queued events, slot events and reads. A terminated thread
       stays dead, its remaining events are dropped and flagged, and the ID is freed at zero.
     - ``hazards``, ``exhaust``
   * - R23
     - Lane 0 runs thread 5 and its slot holds thread 9. The head is another thread-5 event and
       lane 1 is free, so the rule "any lane whose slot is free" loads a stale row on lane 1 and
       thread 5 runs twice.
     - serious
     - A grant to any free lane is allowed only for an idle thread. A thread that is owned by a
       lane waits for that lane's slot.
     - ``hazards``
   * - R24
     - BIST resets the tile's port logic but not the router's or gateway's, so credits in flight
       are lost on both sides and ``msg_in`` stops after BIST.
     - serious
     - After BIST the core and its message and memory ports stay held until the next ``rst_n``,
       which also resets the facing port logic. BIST results stay readable until then.
     - ``bist_tap``, ``bist_axi``
   * - R25
     - A one-bit generation returns to its old value after two resets, so a response from before
       both is accepted.
     - serious
     - A 4-bit generation. The integration notes require 16 resets to take longer than any
       response can stay outstanding.
     - ``reset_core`` (two resets with a read outstanding)
   * - R26
     - The ECO stage extracts the routed database and writes it afterwards. Extraction drops the
       router's patches, so the GDS has 33,852 minimum-area and 16,568 corner-spacing markers
       and lacks 4 M2 shapes that the router never saw as violations.
     - serious
     - Every database is written before any extraction, which runs in a session of its own that
       writes only the SPEF.
     - rerun of routing, drc and lvs on the first build's routed database (runs/signoff_run.rst):
       drc clean, routing and lvs down to the router's own short
   * - R27
     - The clock tree is balanced on the tree stage's estimate and reads 37 ps of skew there, but
       141.6 ps extracted. Gates with registers on both sides of the context row set the latest
       leaves and 229 ps slews.
     - serious
     - Judge the tree on global routes, which predict extraction, and clone gates per side of
       the row. A trial improves every figure but meets no target yet.
     - open: the third build reads 45.2 ps of register-path skew at SS extracted and the
       latest register at 403.1 ps (runs/signoff_run3.rst); three trees have missed the budget
       (runs/clock_tree_gr.rst, runs/clock_tree_levels.rst), four more since
       (runs/clock_tree_route.rst, runs/clock_tree_spine.rst, runs/vt_balance.rst); the Vt
       balance of the routed tree, in the flow since the fifth build, takes clk to 24.7 / 34.5 ps
       at SS, cfg_clk stays at 52.2 ps (runs/signoff_run5.rst)
   * - R28
     - The repair on global routes meets -104 ps on its estimate, which extraction reads as
       -207 ps, and the tree stage reads +4 ps where global routes read -300 ps.
     - serious
     - Per-layer RC fitted to extraction for the global routes, and a placement estimate
       calibrated to them for the tree stage's repair.
     - third ``make signoff`` build (runs/signoff_run3.rst): +30.0 ps on global routes after
       two repair passes, +25.6 ps extracted, and slack passes in every mode
   * - R29
     - In shift mode the reset's delay constraint meets the AXI output delay through the
       scan-mode reset bypass and misses by 155.8 ps, a path no tester exercises.
     - moderate
     - The tester holds ``rst_n`` high through scan test, and the shift constraints say so by
       case analysis.
     - slack and crossings on the first build's routed tile with the new constraints; scan flush
   * - R30
     - The power virus issues 0.72 instructions per cycle and lane, so power and IR drop are
       signed below the mission's load.
     - serious
     - Events of 23 straight-line instructions, banks alternated by slot and ports streaming.
     - ``virus`` (FIGURE virus_ipc_per_lane 0.9583)
   * - R31
     - The die is 205.038 x 164.970 um, 1.2429:1, while the outline that the chip tiles is
       specified at 1.25:1.
     - moderate
     - The north and south margins are trimmed to a die of 205.038 x 164.030 um with the core,
       rows, tracks and macros kept.
     - floorplan report of the build of commit a945316 (die 205.038 x 164.030 um)
   * - R32
     - The scan chains are stitched by placement before the tree, so most neighbours hang on
       different clock gates. The derates on their unshared clock paths then need 7,684
       scan-input delay cells at the tree stage and 3,828 more on global routes, and the routed
       tile fills 60.0 % of the core.
     - moderate
     - Each chain is ordered again by clock gate and leaf once the tree is built, keeping its
       flops, ends and length.
     - third ``make signoff`` build: 1,047 delay cells at the tree stage and 6,032 on global
       routes, 7,079 against 11,512, and 58.7 % of the core routed (runs/signoff_run3.rst)
   * - R33
     - ``scan_mode`` is held by case analysis in every stage after placement, so its buffer tree
       to the clock gates' test enables is built once on the platform's wire values and never
       repaired. The routed tile had 88 slew misses at SS on those pins, up to 0.386 ns against
       0.32 ns.
     - moderate
     - The tree-stage repair frees ``scan_mode`` for ``repair_design``, as placement does.
     - third ``make signoff`` build: 0 slew misses in every mode and corner, worst 0.296 ns
       (runs/signoff_run3.rst)
   * - R34
     - The ECO stage and the Vt balance of the clock tree time both corners in one session. There
       the timer gives the generated clock ``cfg_clk`` the SS arrival of ``clk`` at its clock gate
       at FF too, 76.6 ps late on the sixth build. Hold of ``scan_in[8]`` into
       ``u_cfg/axi_rdata[0]/SI`` read -2.5 ps at FF against +84.3 ps with FF alone. The ECO stage
       started a round on that miss, which failed to route, and the balance took back the
       changes that delayed the ``cfg_clk`` registers.
     - moderate
     - The ECO stage judges misses one corner a session. The balance corrects each path's slack
       at FF for a ``cfg_clk`` launch or capture, and takes its register pairs from each
       corner's worst paths, with and without derates, as the clock tree check does.
     - seventh ``make signoff`` build: no ECO round (hold +4.9 ps at FF alone), ``cfg_clk``
       skew 19.4 / 21.4 ps at SS from 42.9 ps (runs/signoff_run7.rst, runs/eco_judge.rst)
