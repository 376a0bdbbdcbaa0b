include = ["signoff/evt_tile.limits.toml", "signoff/evt_tile.coverage.toml", "signoff/evt_tile.power.toml"]
design = "design.json"

[vars]
flow = "build/flow-out"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/evt_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/evt_tile.shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/evt_tile.bist.sdc"]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp"]
reason = "every AXI4-Lite access completes with response OKAY, unused addresses included"

[[allow]]
what = "constant_output"
names = ["mem_req_data[38]", "mem_req_data[39]", "mem_req_data[40]", "mem_req_data[41]", "mem_req_data[42]", "mem_req_data[43]", "mem_req_data[44]", "mem_req_data[45]", "mem_req_data[46]", "mem_req_data[47]", "mem_req_data[48]", "mem_req_data[49]", "mem_req_data[50]", "mem_req_data[51]", "mem_req_data[52]", "mem_req_data[53]", "mem_req_data[54]", "mem_req_data[55]", "mem_req_data[56]", "mem_req_data[57]", "mem_req_data[58]", "mem_req_data[59]", "mem_req_data[60]", "mem_req_data[61]", "mem_req_data[62]", "mem_req_data[63]", "mem_req_data[78]", "mem_req_data[79]", "mem_req_data[80]", "mem_req_data[81]", "mem_req_data[83]", "mem_req_data[84]", "mem_req_data[85]", "mem_req_data[86]", "mem_req_data[87]", "mem_req_data[95]", "mem_req_data[105]", "mem_req_data[106]", "mem_req_data[107]", "mem_req_data[108]", "mem_req_data[109]", "mem_req_data[110]", "mem_req_data[111]", "mem_req_data[112]", "mem_req_data[113]", "mem_req_data[114]", "mem_req_data[115]", "mem_req_data[116]", "mem_req_data[117]", "mem_req_data[118]", "mem_req_data[119]", "mem_req_data[120]", "mem_req_data[121]", "mem_req_data[122]", "mem_req_data[123]", "mem_req_data[124]", "mem_req_data[125]", "mem_req_data[126]", "mem_req_data[127]"]
reason = "reserved bits of the memory head flit and of its continuation event word, and body bits above the write word, are sent as zero"

[[allow]]
what = "unread_input"
names = ["axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]"]
reason = "no writable register field lies in bits 15 to 9"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis, and the scan flop swap ties the test enable of every clock gate that synthesis inferred to scan_mode, where synthesis tied it low; the RTL has the scan ports with outputs tied low, and scan mode is tested by the scan flush simulation"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asserted asynchronously and released through evt_reset_sync in each of the clk and cfg_clk domains"

[[crossing]]
scheme = "synchroniser"
from = ["trst_n"]
to = ["u_tap.u_request_sync.stage1"]
reason = "trst_n aborts a running BIST through the clk synchronizer of the TAP requests"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 resets the TAP asynchronously, and trst_n is released while tck is stopped"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start_request", "u_tap.abort_request"]
reason = "BIST start and abort requests are held for a tck period, many clk cycles, and each crosses through its own evt_sync bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.*"]
to = ["u_tap.u_status_sync.stage1"]
reason = "BIST status crosses into tck through evt_sync, one flop each. Bits that change on one clk edge may settle on either side of it, so the TAP keeps a value only when two successive synchronized samples agree, and Capture-DR loads the kept value. The status changes when BIST starts, ends, aborts or finds a fault; these lie more than a tck period apart, an abort just after a start aside, so a sample taken while bits settle is followed by a settled one that differs from it, and it is not kept"

# MUTANTS
[[mutants.keep]]
module = "evt_reset_sync"
reason = "its asynchronous assertion is its function, and the mutant netlist makes every flop synchronous, so the ports would stay open for a cycle after rst_n falls"

[[mutants.keep]]
module = "evt_tap"
reason = "IEEE 1149.1 resets the TAP asynchronously with trst_n while tck may be stopped, and the mutant netlist makes every flop synchronous, so the TAP would never reset there"
