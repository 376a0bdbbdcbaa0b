# Eddystone-EVT tile

Eddystone-EVT is the event-driven, many-threaded compute tile of a graph-analytics manycore. Events
arrive as messages from the mesh router and as memory responses from the HBM gateway, are queued
in arrival order, bound to one of 128 hardware threads, and run on in-order RV32E lanes (two, set
from the first synthesis). Yield, send and memory requests are stores to a register window. The
tile is one flat block, `evt_tile`, on ASAP7 at 900 MHz with 14 SRAM macros.

![Routed tile, signal layers M3 to M7](runs/layout_route.png)

The picture shows the routed tile of the ninth `make signoff` build (commits fbe7963 and
3566c4b, runs/signoff_run9.rst), signal layers M3 (red) to M7 (teal), drawn from its GDS by
`scripts/gds_png.py`. The row of eleven 128x64 macros (context store, event queue, operand
buffer) stands under the north band of ingress and egress, the lanes fill the middle, and the
instruction cache and the two scratchpad banks stand in the south-east.

## Release 1.0

Release 1.0 is the build of the third `make signoff`, run on a clean clone with an empty HOME
(runs/signoff_run3.rst): stages up to the tree-stage repair at commit 3eba468, global route and
the rest at commit d976481, and the sign-off configuration and open list of commit 9dd0b88.
`signoff run signoff/evt_tile.toml --release` on that build ended

    SIGNOFF PASS evt_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It ran with `-j 11 --out build/signoff/evt_tile_release` from 07:05 to 07:31 (26 min), with
the lock check comparing the locked limits and the record check holding the run's 20 figures to
the `runs/signoff.csv` that the build's own sign-off run had just written (committed in 4df10f9).
Frozen, antenna, rebuilt, levels and faults have nothing to judge on this tile. A fourth `make
signoff` rebuilt the same flow on a clean clone of f540d61 under signoff 1.6d and ended `SIGNOFF
PASS evt_tile: 27 passed` (lock not applicable in a clone outside the project's folder), with
setup +25.9 ps at SS and hold +4.2 ps at FF (runs/signoff_run4.rst). The fifth added the Vt
balance of the clock tree to that build, from its ECO stage on, and ended `SIGNOFF PASS evt_tile:
27 passed` with setup +26.1 ps and hold +4.2 ps (runs/signoff_run5.rst); the balance has been in
the default flow since. The sixth rebuilt the tile from the power grid on with added M5 straps
and M7 landings over the register files, and ended `SIGNOFF PASS evt_tile: 27 passed` with setup
+37.1 ps, hold +4.3 ps and 1.73% of drop (runs/ir_hotspots_build.rst); that grid is in the flow
since. No `--release` run was made on the fourth, fifth or sixth build. The seventh built every
stage from synthesis on a clean clone with the flow of commit 7977c9a, in which the ECO stage and
the Vt balance judge the fast corner in sessions of their own, and ended `SIGNOFF PASS evt_tile:
27 passed` with setup +36.9 ps and hold +4.9 ps (runs/signoff_run7.rst). `signoff run
signoff/evt_tile.toml --release -j 11 --out build/signoff/evt_tile_release` on that build, run
from the project's folder with the build in its place, ended

    SIGNOFF PASS evt_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

from 16:46 to 17:14 (28 min), with the lock check comparing the locked limits and the record
check holding its 20 figures to the `runs/signoff.csv` that the build's own sign-off run wrote.

The eighth build carries the repaired RTL and the widened die (runs/signoff_run8.rst). Its
sign-off run ended `SIGNOFF FAIL evt_tile: 26 passed; failed: clocks`, on the clock-pin slew at
TT (75.8 ps against 60 at one fetch leaf), which now stands in `signoff/pending`, so the command
gives SIGNOFF OPEN on that build. No `--release` run was made on it. Three of the project's own
checks fail on it too: the clock tree check, the IR hot spot check and, since the repairs, the
utilization check's starting figure. All stand in `signoff/pending`, so the design is not signed
off, and release 1.0 remains the third build.

The ninth build moves an event of another thread out of a held lane's slot and sizes the clock
sink buffers by their load (runs/signoff_run9.rst). Its sign-off run ended `SIGNOFF PASS
evt_tile: 27 passed`, with the clock-pin slew at TT at 53.2 ps. Three of the project's own checks
fail on it: the clock tree, the routed utilization ceiling (60.5% against 60%) and the IR hot
spots. All three stand in `signoff/pending`, so the design is not signed off. No `--release`
run was made on it.

The tenth build balances the clock tree on a global route of the tile and repairs timing after
the tree on a global route (runs/clock_tree_groute.rst, runs/signoff_run10.rst). Its first pass
kept an unrepaired ECO database (a routed round stopped on a pin without access point) and
failed sign-off on slack and electrical; the ECO stage was changed for that and for a clock pin
early within its net, and the build was run again from the ECO stage at 487cf3f. That pass ended
`SIGNOFF PASS evt_tile: 27 passed`, with setup +44.0 ps, hold +5.2 ps and the clock-pin slew at
TT at 42.1 ps. Every skew figure of the own clock tree check is within 25 ps, the latest clk
register arrives at 380.1 ps at SS (405.6 on the ninth build), and the routed utilization is
59.1% (60.5%). Two own checks still fail: the clock tree check on its insertion delay rule (a
quarter of the period) and the IR hot spots. Both stand in `signoff/pending`, so the design is
not signed off. No `--release` run was made on it.

## Targets and results

Figures come from the tenth `make signoff` build and its sign-off run (runs/signoff_run10.rst):
synthesis to scan on a clean clone at commit 6017854, the tree stage to routing at 5120a4f and
650417a (the scripts those stages read are the same), and the ECO stage to the sign-off command
at 487cf3f. `signoff run` times every mode with extracted parasitics. Rows that name another
run come from it. Run records are in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| setup slack, routed, every mode | >= 0 at SS | +44.0 ps at SS (func and bist), +838.2 ps in shift (sign-off) | runs/signoff_run10.rst |
| hold slack, routed, every mode | >= 0 at FF | +5.2 ps at FF in every mode (sign-off), after one ECO round | runs/signoff_run10.rst |
| setup / hold on global routes, after repair | >= 0 | +24.3 ps at SS / +15.0 ps at FF (flow estimate) | runs/signoff_run10.rst |
| global route overflow | 0 | 0 | runs/signoff_run10.rst |
| detailed route violations | 0 | 0 after 6 rounds; 0 after the ECO round; 638,566 um of wire (sign-off) | runs/signoff_run10.rst |
| DRC and LVS | clean | clean (sign-off) | runs/signoff_run10.rst |
| slew and capacitance | within Liberty and SDC | 0 misses in every mode and corner (sign-off) | runs/signoff_run10.rst |
| clock-pin slew at TT | <= 60 ps | 42.1 ps (sign-off) | runs/signoff_run10.rst |
| port registers of clk, spread | <= 55.6 ps | 11.1 ps at TT (sign-off) | runs/signoff_run10.rst |
| clock skew on register paths | 25 ps (budget) | clk 21.8 ps setup, 21.7 ps hold at SS, 19.7 / 20.6 ps at FF; cfg_clk 8.8 / 11.1 ps at SS, 9.0 / 7.2 ps at FF (own check, extracted) | runs/signoff_run10.rst |
| clock insertion delay | well under a quarter of the period (277.7 ps) | open: clk registers to 380.1 ps, cfg_clk to 362.0 ps at SS; 258.0 ps at FF (own check) | runs/signoff_run10.rst |
| placed setup slack at SS | >= -55 ps (trial gate) | -29.2 ps | runs/signoff_run10.rst |
| instructions per cycle per lane | >= 0.9411 | 0.9412 (FIGURE ipc 1.8824, FIGURE lanes 2) | testbench `+test=throughput` |
| virus instructions per cycle per lane | >= 0.94 | 0.9583 | sign-off, runs/signoff_run10.rst |
| queue head to first issue | <= 6 cycles | 6 at worst, when a fill or the other lane's fetch takes the cache in the grant cycle; 5 otherwise, for a fresh thread, the lane's last thread and a thread whose row is read from the context store alike | testbench `+test=latency` |
| coverage, lines and branches | >= 90% | 99.8% and 99.8% (sign-off) | runs/signoff_run10.rst |
| placed instances | about 71,500 synthesized and 82,000 placed at two lanes (corrected planned size, see below) | 84,146 standard cells and 14 macros placed, taps, fill and decap aside; 75,359 from synthesis | runs/signoff_run10.rst |
| utilization | 53% at the floorplan on the frozen netlist, fixing the outline; the own check's ceiling is 60% routed, the placement density | core as frozen, 54.4% at the floorplan for the current netlist; 59.1% routed without taps and fill (own check; 60.5% on the ninth build) | runs/signoff_run10.rst |
| outline | 1.25:1, wide in x, fixed at freeze; die area 33,600 to 33,826 um2 | die 205.056 x 164.045 um (33,638 um2), 1,068 reserved M7 track periods wide; core 200.718 x 160.650 um | runs/signoff_run10.rst |
| SLVT share of cells | <= 32% | 20.7% of 84,146 cells (own check) | runs/signoff_run10.rst |
| scan chains | 12, balanced | 12 of 947 to 948 flops, ordered by clock leaf, flush passes on the routed netlist | runs/signoff_run10.rst |
| power at virus load | | 107.8 mW at TT (sign-off, macros estimated) | runs/signoff_run10.rst |
| static IR drop at virus power | <= 2.4% per rail | 1.746% at `g_ctx[0]` (sign-off) | runs/signoff_run10.rst |
| IR hot spots | cleared | open: 5 on each rail at the west context macros on sign-off's maps, the worst 12.22 mV (own check) | runs/signoff_run10.rst |
| memory macros | 14 | 14, BIST passes through the TAP on the routed netlist, zero-delay and with SDF at SS and FF | runs/signoff_run10.rst |

The macro timing views are typical only, so every slack above is an estimate, as are the power
and IR drop figures of the macros.

The planned size of about 50,000 instances was an estimate made before synthesis. At two lanes,
the least that the lane count allows, the frozen RTL gives 71,507 cells from synthesis (the
floorplan's instance count, including the 14 macros) and 86,745 standard cells after scan, the
clock tree and repair in the third `make signoff` build, 7,079 of them scan-input delay cells
(runs/signoff_run3.rst; the lane count is set in runs/size.rst). The planned size is corrected
to the synthesized figure, and the tile is neither padded nor cut to meet the estimate. Repair
buffers count, so every build's record gives its cell count.

## Status

The RTL was frozen at commit 90e8416. Three faults found by tests at the tile's ports and in the
BIST status crossing were repaired after it, at commits 7eebdcb and 55d9067, each with a test
that fails on the RTL before the repair (runs/signoff_run8.rst):

- class 0 messages and memory requests of one activation waited behind a class 1 message of an
  earlier activation on the same lane, for as long as the router held the class 1 credits;
- a lane ran its buffered copy of an instruction line after a fill had rewritten that line;
- a BIST status capture over the TAP could hold bits of two states.

A fourth was repaired at b2505d4 with two tests that fail before it (runs/signoff_run9.rst): an
event of another thread in the next-event slot of a lane whose activation then waited for a
class 1 credit waited with it. The dispatcher now moves such an event, with its registers, to a
lane that can take an idle thread.

The die was widened at the same time, to 205.056 um, a whole number of the reserved M7 tracks'
period, so that abutted tiles keep one track grid. Any later change to `rtl/` needs its reason
from a report or a failing test. The change proposed for the IR hot spots, gating the register
files' clocks, is kept as a patch (runs/ir_hotspots_gating.rst).

A one-line fault planted in the RTL at 24d5ac8, `EV_ENTRY_W` set to 15, passed every test: it
copies bit 14 of a `MEM_READ` data word into a reserved bit of the read request's continuation
word (`mem_req_data[78]`), and no bench program stored such a word. The `events` run now issues
a read whose data word has bits 31:14 set, and fails on the fault; the RTL is unchanged
(runs/planted_faults.rst).

The third `make signoff` (runs/signoff_run3.rst) routed the tile clean in 8 rounds and 1 h 35
min, and its extraction met setup, hold, slew and capacitance without an ECO round. Its sign-off
run passed every check that applies, electrical included, and failed only on the pending row of
electrical, which the build no longer needed and which was then taken out. The release run on
the same build then ended SIGNOFF PASS (section Release 1.0). The fourth, fifth and sixth
builds (runs/signoff_run4.rst, runs/signoff_run5.rst, runs/ir_hotspots_build.rst) gave the same
verdict under signoff 1.6d, the fifth on the Vt-balanced tree and the sixth with the changed grid
as well, and so did the seventh, built from synthesis in one clone (runs/signoff_run7.rst). The
eighth, with the repaired RTL, failed only on the clock-pin slew at TT (runs/signoff_run8.rst).
The ninth, with the slot move and the sink buffers sized by their load, passed (runs/signoff_run9.rst),
and so did the tenth, with the tree balanced on a global route, in its second pass from the ECO
stage (runs/signoff_run10.rst).

Closed:

- `signoff run signoff/evt_tile.toml` on the tenth build's routed tile passes design, bench,
  coverage, mutants, size, goals, gatesim (24 of 24), equiv, rtl, structure, crossings,
  placement, macros, grid, power, IR, corners, parasitics, sdc, constrained, exceptions, routing,
  DRC, LVS, slack, clocks (clock-pin slew 42.1 ps at TT) and electrical: `SIGNOFF PASS evt_tile:
  27 passed`. Lock passes when run from the project's folder; frozen, antenna, rebuilt, levels
  and faults do not apply (nothing is frozen, the kit has no antenna rules, no view is listed for
  rebuilding, no macro is a hardened block and no fault of the project's own is listed), and
  record compares only in a run without `--record`.
- On the routed netlist, the own checks for the floorplan and scan rules, the Vt mix, the M7
  reservation, the scan flush through all 12 chains, unknown control outputs after reset, memory
  BIST through the TAP, the abstract against the database, the timing models against flat
  timing, and memory BIST with SDF at SS and FF pass. Each own check was seen to fail on a bad
  input. The utilization check passes (59.1% routed) and the clock tree check passes every skew
  figure; the clock tree check's insertion delay rule and the IR hot spot check fail (Open). The floorplan and
  utilization checks hold the core to the outline frozen from 53% of the frozen netlist, and
  report the current netlist's figure at the floorplan (54.4%) without a bound.
- The hand-off views are built by `make views`: LEF abstract with the pin table, SPEF, netlist,
  SDC, SS and FF Liberty written one corner a session, and GDS.

Open (signoff/pending lists each):

- Clock insertion delay (`check-clock-tree`, row clock_tree). On the tenth build the latest clk
  register arrives at 380.1 ps at SS, against a quarter of the period (277.7 ps); every skew
  figure is within the 25 ps budget (21.8 ps at worst). The ninth build read 405.6 ps with seven
  skew figures over, the seventh 386.2 ps with one. Attempts at the insertion delay: the trees of
  runs/clock_tree.rst, runs/clock_tree_levels.rst, runs/clock_tree_route.rst (299.3 ps extracted,
  44.3 ps of skew) and runs/clock_tree_spine.rst (274.8 ps at a width the kit's tables do not
  allow), and the port buffer of runs/clock_tree_groute.rst. The tree builder matches the free
  registers to the branches behind the clock gates with six BUFx16f at the root of the register
  tree, and every later balance only delays.
- IR hot spots (`check-ir-hotspots`, row ir_hotspots). Sign-off's drop maps of the sixth, seventh
  to ninth builds show 6 on each rail, all at the west context macros, the worst 12.24 mV (1.75%) on the ninth, within the
  2.4% drop limit; the tenth build shows 5 on each rail, the worst 12.22 mV. The M5 straps and M7 landings over the register files that this build added
  cleared one on each rail and lowered the drop by 1.3 mV (runs/ir_hotspots_build.rst). Gating each register file's clocks
  by its enables clears all of them in the estimate and passes the bench, but it is an RTL change
  that no build has, and it lowers power only at the testbench's activity, not at the
  specification's virus (runs/ir_hotspots_gating.rst).

Known weaknesses:

- The ECO stage times the functional mode alone. Hold in shift mode on the AXI inputs to the cfg
  registers, which count from the clk mean there, is covered by 15 ps more hold uncertainty on
  cfg_clk in its hold repair (+5.2 ps at FF in shift on the tenth build), not by timing shift
  mode itself.
- The tree stage balances on its own global route, and the groute stage routes the tile anew:
  a clock pin early within its net on the new route is mended only by the ECO stage's early-pin
  rule, on the extraction (one pin on the tenth build, runs/clock_tree_groute.rst).
- The fetch yield flag mutant is caught by a fill of a line past a yield, a check that holds only
  with the yield line already buffered, so it runs on a warm cache beside a loop that reads no
  lines. Under cache contention the throughput check asks for 16/17 on average
  (runs/test_debts.rst).
- An intermittent `reset_core` failure (a read response's activation ran ahead of an earlier
  event of the same thread) was seen once with an intermediate fetch design. It was not seen again
  on the final RTL over 3,000 seeds. The bench's order for a message and a response of one thread
  on the same edge was left to the simulator and now follows ingress, which gives that symptom in
  a directed case, but `reset_core` has no traffic that it could fail. The cause is not found.
- Two faults planted in the head-state logic (no grant correction of `push_fresh`, and
  `push_fresh` low for class 0) are not caught by the testbench. A formal check over the event
  side and the lanes proved the first fault's update rule equal at every idle grant, but the
  two-design proof and every check of the second stayed undecided (runs/head_state_formal.rst,
  `tests/formal/run.sh`, which exits 1 while a check is undecided). The third, in `push_live`,
  fails `hazards` (runs/test_debts.rst).
- The virus run issues 0.958 instructions per cycle and lane, but the macros and the ports fall
  short of "every cycle" for architectural reasons (doc/power.rst, Virus workload), so power and
  IR drop are signed at that load. Its stores to row 0 of the scratchpad are not checked, since
  the lanes race on that row.
- The M8 and M9 straps rely on reading the kit's M8 and M9 spacing rules as width-based
  (doc/power.rst).
- `msg_out_head`, `msg_out_class`, `mem_req_head` and `tdo` have no reset and read X until their
  first use in a four-state simulation. The interface specification lets a receiver rely on valid
  (on the shift states for `tdo`), and the reset check, run on the routed netlist, requires both
  valids at 0 and reads IDCODE on `tdo`.
- The scan chains mix clock domains and gated branches without lockup latches. Their hold is
  judged by timing and mended with delay cells at the scan inputs (7,079 in this build), and the
  flush simulation checks only connection, order and inversion.
- Hold at FF is thin: +4.1 ps in sign-off on the ninth build (+0.3 ps on the eighth), on macro
  views that are typical only. The eighth build's ECO round was the first of any build to run to
  the end (runs/signoff_run8.rst). The ninth's ECO round kept a detailed route with 26 router
  violations, since the stage checks only for unrouted nets, and sign-off's sampled routing and
  DRC checks passed it; the mend stage (`flow/mend.tcl`) now routes such violations out and fails
  if any remain, but its failure was not seen on a bad input (runs/signoff_run9.rst). Earlier rounds had
  stopped on DRT-1231, or left the repair's new nets without global route guides and unrouted;
  the second cause is mended in `flow/eco.tcl`, the cause of DRT-1231 on untouched nets is not
  found.
- The cts and groute stages repair hold with both corners loaded, where `cfg_clk` capture paths
  read 76.6 ps worse at FF than with FF alone, so they add delay cells that FF alone does not
  need (runs/eco_judge.rst).
- Sign-off's DRC deck ran on 72 of the die's 357 windows, drawn by its seed, and set aside 68,425
  markers in 17 rules that it does not judge on stock blocks either.
- The release build went through `make signoff` in two calls on one clean clone: the first
  global-route stage was stopped in detailed routing and its repair loop changed (fdd6dc2).
- Verilator 5.046 kept one NAND of the reset synchronizer at its time-0 value in netlist
  simulation. The testbench drives the DUT from copies of `rst_n` and `scan_mode` to avoid it.
- A yield waits a cycle behind a message store in execute whenever the lane still holds a
  message, whether or not that store would wait.
- An event of another thread leaves the slot of a held lane only when another lane could take an
  idle thread. With both lanes held it waits, as the queue head does.
- The latency run reaches head to first issue of 6 by lining up a fill or the other lane's fetch
  with the grant cycle. It fails above 6 but does not ask for 6, so a change that stopped the
  contention lining up would pass with 5. A lane that takes its entry line straight from the cache
  still reads the next line when the entry line ends in a yield, which can fill a line past the
  yield; this was seen while building those cases and is left as it is.

## Use

Tools: `signoff` (the project's sign-off command), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog,
KLayout, GNU make, Python 3 with numpy, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`.

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/evt_tile.toml --only lock,design,bench,coverage,mutants`, the flow
through placement (`make place`), `signoff run --early` on the placed database, scan stitching
and the floorplan and scan rules script, with its bad inputs. The function checks run beside
the flow. A clean-clone run at commit e23f18b with an empty HOME passed all six steps in 24
minutes on 8 threads (flow 1,235 s with function 320 s beside it, early 152 s, placed setup
-3.8 ps), against the 20-minute aim. One at commit 7a5ed1b passed all six in 20 min 20 s, and one at eee443b, on the repaired RTL, in
14 min 47 s (flow 677 s, function 187 s beside it, early 89 s, placed setup -6.7 ps). One at
5b619c2, with the slot move, passed all six in 20 min 7 s on 8 threads (flow 1,035 s, function
253 s beside it, early 121 s, placed setup -29.2 ps).

`make signoff` builds the tile from the RTL to GDS and the hand-off views (`make views`: LEF
abstract with the pin table, SPEF, netlist, SDC, SS and FF Liberty, GDS), then runs the sign-off
command and every own check (`scripts/signoff.sh`). Stages are `make synth floorplan pdn place
scan tree cts groute fill route eco vt mend final gds`, each saving its database in `build/flow-out`;
`tree` balances the clock tree on a global route of the tile (runs/clock_tree_groute.rst), and
`cts` and `groute` repair setup and hold on global routes before detailed routing. A
stage reruns when the content of its scripts or settings changes. `ROUTE_END_ITER` bounds the
detailed router's rounds (default 8, the router's own is 64). The ECO stage repairs the extracted
tile in at most `ECO_ROUNDS` rounds (default 3), and judges whether a round is needed and whether
it gained one corner a session, as sign-off times it (`flow/eco_judge.tcl`, runs/eco_judge.rst);
`ECO_REPAIR=0` passes it on unrepaired. The
`vt` stage balances the clock tree on the extraction of the routed tile by changing tree cells
from SLVT to LVT or RVT, and LVT clock gates to SLVT where no delay helps, which moves no shape,
for at most `VT_TIME_LIMIT` seconds (default 2400;
`flow/vt_balance.sh`, runs/vt_balance.rst); `VT_BALANCE=0` passes the ECO stage's database on
instead, and `make check-vt-balance-fails` shows the stage's timing of its result stopping on a
hold miss. The `mend` stage routes again the nets that cover any router violation left on the
routed database (`flow/mend.tcl`). `make check-ir-hotspots` reads sign-off's drop maps after the sign-off command and fails
on any hot spot (doc/power.rst, Hot spots).
The sign-off command and the own checks run side by side (`SIGNOFF_THREADS`, default 11, and
`CHECK_THREADS`, default 4). Icarus Verilog is needed for the gate-level checks. On this machine the
third `make signoff` took 1 h 14 min from synthesis through global route and fill (the stopped
first global route aside), 1 h 44 min in detailed routing (12 threads, 32.6 GB at its peak),
15 minutes from the ECO stage through the views, and 37 minutes in the sign-off command, which
writes `runs/signoff.csv` (`--record`); the first took 5 h 34 min. The seventh took 3 h 37 min
from synthesis to the end of the own checks in one clone: 2 h 14 min to the end of detailed
routing (1 h 5 min of it in the router, 33.1 GB at its peak), 5.5 min in the ECO stage, 17 min in
the `vt` stage and 43 min in the sign-off command (runs/signoff_run7.rst). The eighth took 1 h 21
min to the end of detailed routing (34 min in the router) and, from the ECO stage on, 28 min in
the ECO stage with one round, 41 min in the `vt` stage (at its time limit) and 17 min in the
sign-off command (runs/signoff_run8.rst). The ninth took 2 h 47 min from synthesis to the
sign-off command (42 min in the router, 35 min in the ECO stage, 44 min in the `vt` stage at its
limit); its mend stage took 21 min and the sign-off command 25 min (runs/signoff_run9.rst). The tenth
took 15 min from synthesis to scan, 15 min in the tree stage, 27 in the cts stage, 12 in the
groute stage and 52 in detailed routing (48 in the router, 33.3 GB at its peak); in its second
pass the ECO stage took 48 min with one round, the `vt` stage 6 min and the sign-off command
26 min (runs/signoff_run10.rst). Every later make call on a build must use the build's settings: the own checks
depend on the final database, so a check run with another `VT_BALANCE` sends make back through
the stamps and builds the `vt` stage and everything after it again (runs/signoff_run5.rst).
The own checks also compare the abstract with the database (`check-abstract`), the timing models
with flat timing (`check-boundary`) and run memory BIST with back-annotated delays at SS and FF
(`check-bist-sdf CORNER=ss|ff`); each has a `-fails` target that shows it failing on bad input.
`scripts/run_record.py` writes a build's stage table (runs/signoff_run3_stages.rst), and
`scripts/drc_markers.py` sorts a routing round's markers by rule, region and unit.
`tests/formal/run.sh` runs the formal checks of two head-state faults (runs/head_state_formal.rst);
it needs sby and Yices and exits 1 while a check is undecided, so CI does not run it.

Patches of trials that no build uses are kept under `runs/` with their records and are not
applied by make or CI. Each applies with `git apply` from the repository root at the commit
given here, the commit of its run where the record names one:
`runs/clock_tree_gr/*.patch` at a035550 (applies up to 29d1f54),
`runs/clock_tree_levels/clock_tree_levels.patch` at f177485,
`runs/clock_tree_route/clock_tree_route.patch` at ffe772f (up to f540d61),
`runs/clock_tree_spine/clock_tree_spine.patch` at 01ebe97 (up to f540d61),
`runs/clock_tree_groute/early_pins.patch` at f4cac48 and
`runs/ir_hotspots/regfile_gating.patch` at 3eba468. `runs/ir_hotspots/pdn.patch` is in
`flow/pdn.tcl` since the sixth build.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the testbench, its reference model and the behavioural macro models; `tb/gls/` the gate-level benches |
| `constraints/` | SDC by mode (func, shift, bist) |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, unit interfaces, design review, power, integration notes |
| `runs/` | run table and records |
| `scripts/` | own checks, the gate-level simulation driver, the sign-off and CI drivers |
| `tests/cases/` | bad inputs that each own check must fail on |
| `tests/formal/` | formal models and scripts for the head-state faults |
