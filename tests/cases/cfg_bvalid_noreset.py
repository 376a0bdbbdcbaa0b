#!/usr/bin/env python3
import sys

# Copy evt_cfg.sv without the reset of the write response's valid flop. With axi_bready low the
# flop holds its power-up X, so axi_bvalid must read X after reset.
if len(sys.argv) != 3:
    sys.exit("usage: cfg_bvalid_noreset.py EVT_CFG_SV OUT")
source, out = sys.argv[1:]

text = open(source).read()
reset = "    if (!cfg_rst_n) begin\n      aw_full <= 1'b0;\n      w_full <= 1'b0;\n      b_valid <= 1'b0;\n"
if text.count(reset) != 1:
    sys.exit(f"the reset branch of b_valid was not found once in {source}")
with open(out, "w") as file:
    file.write(text.replace(reset, reset.replace("      b_valid <= 1'b0;\n", "")))
print(f"{out}: b_valid has no reset")
