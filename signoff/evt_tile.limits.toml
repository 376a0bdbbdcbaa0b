kind = "block"
kit = "asap7"

# Ceiling at twice the planned 50,000 instances, since synthesis settings alone move the count by half.
cells = 100000

[limits]
# 3% at 1.25 times virus power. Static drop is linear in load current, so the limit at virus power is 3% / 1.25.
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
workload = "test=virus"
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeram_256x128 = 3.5

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.111

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "cfg_clk"
modes = ["func", "bist"]
period_ns = 2.222

[[timing.clock]]
name = "tck"
modes = ["func", "bist", "shift"]
period_ns = 20.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

# PORTS
[[timing.port]]
name = ["msg_in_*", "msg_out_*"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["mem_req_*", "mem_rsp_*"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["axi_*"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["cfg_phase"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["scan_*"]
modes = ["func", "bist", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["clk", "tck", "rst_n", "trst_n"]
modes = ["func", "bist", "shift"]
driver = "BUFx4_ASAP7_75t_R"

# GOALS
[[goal]]
figure = "ipc_per_lane"
value = "bench_ipc / bench_lanes"
min = 0.9411

[[goal]]
figure = "bench_max_head_to_issue"
max = 6

# OUTLINE
# Fixed at RTL freeze from 53% utilization of the frozen netlist's cells and macros over the core.
# The bound admits the freeze outline (33,825.1 um2) and the same core in a die trimmed to exactly 1.25:1.
[[goal]]
figure = "die_area_um2"
min = 33600
max = 33826

# POWER VIRUS
# All lanes issue every cycle: the virus run prints 'FIGURE virus_ipc_per_lane', its instructions
# per cycle and lane, held at least to the tile's sustained rate with 16-instruction events (16/17).
[[goal]]
figure = "bench_virus_ipc_per_lane"
min = 0.94
