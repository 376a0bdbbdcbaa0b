# Eddystone-EVT tile

Eddystone-EVT is the event-driven, many-threaded compute tile of a graph-analytics manycore. Events
arrive as messages from the mesh router and as memory responses from the HBM gateway, are queued
in arrival order, bound to one of 128 hardware threads, and run on in-order RV32E lanes (two, set
from the first synthesis). Yield, send and memory requests are stores to a register window. The
tile is one flat block, `evt_tile`, on ASAP7 at 900 MHz with 14 SRAM macros.

![Routed tile, signal layers M3 to M7](runs/layout_route.png)

The picture shows the routed tile of the first `make signoff` build (commit dab8704), signal
layers M3 (red) to M7 (teal), drawn from its GDS by `scripts/gds_png.py`. The row of eleven 128x64 macros (context store, event queue,
operand buffer) stands under the north band of ingress and egress, the lanes fill the middle, and
the instruction cache and the two scratchpad banks stand in the south-east. M7 carries most of the
vertical wiring over the lane band.

## Targets and results

The RTL is frozen at commit 90e8416 (see Status). Routed figures come from the first
`make signoff` build, run in one piece on a clean clone of commit dab8704 (nine rounds of
detailed routing, ECO stage passed through unrepaired) and timed by `signoff run` with
extracted parasitics (runs/signoff_run.rst). Earlier rows name their run. Run records are in
`runs/`.

| target | specification | measured | run |
|---|---|---|---|
| setup slack at SS, routed | >= 0 | -207.1 ps, 541 endpoints, TNS -12.5 ns (sign-off) | runs/signoff_run.rst |
| hold slack at FF, routed | >= 0 | -20.2 ps, 123 endpoints (sign-off) | runs/signoff_run.rst |
| setup / hold after the tree | >= 0 | +2.3 ps at SS / +6.4 ps at FF (flow estimate, first make signoff build) | runs/signoff_run.rst |
| setup / hold on global routes, after repair | >= 0 | -104.0 ps at SS / +9.7 ps at FF (flow estimate, same build) | runs/signoff_run.rst |
| global route overflow | 0 | 0 after 11 rounds (0.1 on M3 and M5, 0.2 elsewhere) | runs/signoff_run.rst |
| detailed route violations | 0 | 2 after 9 rounds (`ROUTE_END_ITER` = 8) | runs/signoff_run.rst |
| DRC and LVS | clean | open: 1 short, V1.M2.EN.2 and corner-spacing markers in the lane band, 4 M2 shapes missing from the GDS | runs/signoff_run.rst |
| placed setup slack at SS | >= -55 ps (trial gate) | -14.0 ps (floorplan with the macros on the tracks, CI run of 505bd13) | README, Use |
| instructions per cycle per lane | >= 0.9411 | 0.9412 (FIGURE ipc 1.8824, FIGURE lanes 2) | testbench `+test=throughput` |
| queue head to first issue | <= 6 cycles | 5 | testbench `+test=latency` |
| coverage, lines and branches | >= 90% | 100% and 100%, with 3 exclusions | runs/coverage.rst |
| placed instances | about 71,500 synthesized and 82,000 placed at two lanes (corrected planned size, see below) | 82,264 cells and 14 macros routed, taps and fill aside | runs/signoff_run.rst |
| utilization | 53% at the floorplan | 53.0% at the floorplan, 57.8% routed (without taps and fill) | runs/signoff_run.rst |
| outline | 1.25:1, wide in x, fixed at freeze; die area 33,600 to 33,826 um2 | die 205.038 x 164.030 um (33,632 um2), core 200.718 x 160.650 um, floorplan of the build of a945316 (not yet routed) | doc/spec.rst |
| SLVT share of cells | <= 32% | 17.8% routed | runs/signoff_run.rst |
| clock skew on register paths | 25 ps (budget) | 141.6 ps setup, 123.8 ps hold at SS, routed and extracted; 37.2 ps at the tree stage with the new balance (not yet routed) | runs/signoff_run.rst, runs/clock_tree.rst |
| scan chains | 12, balanced | 12 of 913 to 914 flops, flush passes on the routed netlist | runs/signoff_run.rst |
| power at virus load | | 107.33 mW (sign-off, macros estimated) | runs/signoff.csv |
| static IR drop at virus power | <= 2.4% per rail | 1.92% VDD, 1.88% VSS (sign-off; maps in runs/ from the ae86850 route) | runs/signoff_run.rst |
| memory macros | 14 | 14, BIST passes through the TAP on the routed netlist | runs/signoff_run.rst |

The macro timing views are typical only, so every slack above is an estimate, as are the power
and IR drop figures of the macros.

The planned size of about 50,000 instances was an estimate made before synthesis. At two lanes,
the least that the lane count allows, the frozen RTL gives 71,507 cells from synthesis (the
floorplan's instance count, including the 14 macros) and 82,264 cells after scan, the clock
tree and repair in the first `make signoff` build (runs/signoff_run.rst; the lane count is set
in runs/size.rst). The planned size is
corrected to this figure, and the tile is neither padded nor cut to meet the estimate. Repair
buffers count, so every build's record gives its cell count.

## Status

The RTL is frozen at commit 90e8416. The runs of the back end so far called for no RTL change:
the gate-level failures were in the testbench, coverage found no unreachable RTL beyond three
written exclusions, and crossings, structure and equivalence pass on the routed netlist. Any
later change to `rtl/` needs its reason from a report or a failing test.

`make signoff` has run in one piece on a clean clone of commit dab8704 (5 h 34 min on this
machine, runs/signoff_run.rst): the flow from the RTL to GDS and the hand-off views, nine rounds
of detailed routing (2 router violations left), the ECO stage passing the routed tile on
unrepaired, `signoff run` in every mode, and the own checks. It ends SIGNOFF OPEN with 22 checks
passed, so the tile is not signed off: routing, DRC, LVS, slack, clocks and electrical stay open,
each listed in `signoff/pending` with its figures, and the own clock tree check fails.

The flow on main has moved past that build in ways that no routed build has seen yet
(runs/closure.rst): the ECO stage writes its databases before extraction, which took the DRC
markers and the missing shapes away on a rerun of that build's route, and repairs the extracted
tile in rounds with incremental routing; the global-route estimate uses layer RC fitted to
extraction, and the tree stage repairs on a placement estimate calibrated to it; the repair on
global routes repeats while a slack is negative; the tree stage balances early register sinks;
and the die is trimmed to 1.25:1. A build of commit a945316 ran in this form of the flow, before
the calibrated tree-stage repair and the scan order fix were added, through one round of detailed
routing. Its global-route estimate after repair read +9.0 ps of setup at SS and +11.4 ps of hold
at FF, and extraction of the one-round route -15.2 ps and -6.5 ps (runs/closure.rst). A second build
from the same placement with both added read -19.0 ps of setup at SS and -0.03 ns of TNS on
global routes before any repair there, against -300.6 ps and -185 ns, with no overflow after one
extra round of global routing (runs/scan_order.rst).

Closed:

- `signoff run signoff/evt_tile.toml` on the routed tile passes lock, design, bench, coverage,
  mutants, size, goals, gatesim (24 of 24), equiv, rtl, structure, crossings, placement, macros,
  grid, power, IR, corners, parasitics, sdc, constrained and exceptions (record is not applicable
  in the run that writes it). The antenna check
  does not apply, since the kit has no antenna rules.
- On the routed netlist, the own checks for utilization, Vt mix, the M7 reservation, the scan
  flush through all 12 chains, unknown control outputs after reset and memory BIST through the
  TAP pass. Each own check was seen to fail on a bad input.
- The hand-off views are built by `make views`: LEF abstract with the pin table, SPEF, netlist,
  SDC, SS and FF Liberty written one corner a session, and GDS.

Open (signoff/pending lists each):

- Routing and LVS: one short on M3, VDD to a lane net, left by the router after its nine rounds.
  The DRC markers and the 4 missing M2 shapes came from the ECO stage writing its database after
  extraction, and went with the fix on a rerun (runs/signoff_run.rst).
- Timing: -207.1 ps of setup at SS (TNS -12.5 ns) and -20.2 ps of hold at FF on extracted wires,
  and 4,141 slew misses, in the first build. The estimates are now calibrated to extraction and
  the ECO stage repairs in rounds, but no routed build has been made with them.
- Clock skew on register paths is 141.6 ps routed against the 25 ps budget, set by late ingress
  leaves with long wires and by early gated branches. A trial tree judged on global routes
  improves every clock figure and meets none of the targets (runs/clock_tree_gr.rst).

Known weaknesses:

- The fetch yield flag mutant is caught by a fill of a line past a yield, a check that holds only
  with the yield line already buffered, so it runs on a warm cache beside a loop that reads no
  lines. Under cache contention the throughput check now asks for 16/17 on average
  (runs/test_debts.rst).
- An intermittent `reset_core` failure (a read response's activation ran ahead of an earlier
  event of the same thread) was seen once with an intermediate fetch design. It was not seen again
  on the final RTL over 3,000 seeds. The bench's order for a message and a response of one thread
  on the same edge was left to the simulator and now follows ingress, which gives that symptom in
  a directed case, but `reset_core` has no traffic that it could fail. The cause is not found.
- The virus run issues 0.958 instructions per cycle and lane, but the macros and the ports fall
  short of "every cycle" for architectural reasons (doc/power.rst, Virus workload), so power and
  IR drop are signed at that load. Its stores to row 0 of the scratchpad are not checked, since
  the lanes race on that row.
- The M8 and M9 straps rely on reading the kit's M8 and M9 spacing rules as width-based
  (doc/power.rst).
- Two faults planted in the head-state logic (no grant correction of `push_fresh`, and
  `push_fresh` low for class 0) are not caught by the testbench and are argued equivalent, not
  proved. The third, in `push_live`, fails `hazards` (runs/test_debts.rst).
- `msg_out_head`, `msg_out_class`, `mem_req_head` and `tdo` have no reset and read X until their
  first use in a four-state simulation. The interface specification lets a receiver rely on valid
  (on the shift states for `tdo`), and the reset check requires both valids at 0 and reads IDCODE
  on `tdo`, so far on the RTL only.
- The scan chains mix clock domains and gated branches without lockup latches. Their hold is
  judged by timing, and the flush simulation checks only connection, order and inversion.
- Verilator 5.046 kept one NAND of the reset synchronizer at its time-0 value in netlist
  simulation. The testbench drives the DUT from copies of `rst_n` and `scan_mode` to avoid it.

## Use

Tools: `signoff` (the project's sign-off command), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog,
KLayout, GNU make, Python 3 with numpy, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`.

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/evt_tile.toml --only lock,design,bench,coverage,mutants`, the flow
through placement (`make place`), `signoff run --early` on the placed database, scan stitching
and the floorplan and scan rules script, with its bad inputs. The function checks run beside
the flow. A clean-clone run at commit 505bd13 with an empty HOME passed all six steps in 26
minutes (flow 1,368 s with function 376 s beside it, early 168 s, placed setup -14.0 ps),
against the 20-minute aim.

`make signoff` builds the tile from the RTL to GDS and the hand-off views (`make views`: LEF
abstract with the pin table, SPEF, netlist, SDC, SS and FF Liberty, GDS), then runs the sign-off
command and every own check (`scripts/signoff.sh`). Stages are `make synth floorplan pdn place
scan tree cts groute fill route eco final gds`, each saving its database in `build/flow-out`;
`groute` repairs setup and hold on global routes before detailed routing. A
stage reruns when the content of its scripts or settings changes. `ROUTE_END_ITER` bounds the
detailed router's rounds (default 8, the router's own is 64). The ECO stage repairs the extracted
tile in at most `ECO_ROUNDS` rounds (default 3); `ECO_REPAIR=0` passes it on unrepaired.
The sign-off command and the own checks run side by side (`SIGNOFF_THREADS`, default 11, and
`CHECK_THREADS`, default 4). Icarus Verilog is needed for the gate-level checks. On this machine the first
`make signoff` took 5 h 34 min, of it 2 h 57 min in detailed routing (12 threads, 42 GB at its
peak) and 53 minutes in the sign-off command, which writes `runs/signoff.csv` (`--record`).
The own checks also compare the abstract with the database (`check-abstract`), the timing models
with flat timing (`check-boundary`) and run memory BIST with back-annotated delays at SS and FF
(`check-bist-sdf CORNER=ss|ff`); each has a `-fails` target that shows it failing on bad input.
`scripts/run_record.py` writes a build's stage table (runs/signoff_run_stages.rst).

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
