#!/usr/bin/env python3
import sys

# Copy evt_egress.sv so that msg_out leaves reset offering a head flit of class 0: the valid flop
# resets to 1 and the head and class flops get reset values. Every output stays known, so only a
# check that msg_out_valid reads 0 after reset can fail on it.
if len(sys.argv) != 3:
    sys.exit("usage: egress_offer_at_reset.py EVT_EGRESS_SV OUT")
source, out = sys.argv[1:]

text = open(source).read()
edits = [
    ("    if (!rst_n) begin\n      msg_valid_q <= 1'b0;\n",
     "    if (!rst_n) begin\n      msg_valid_q <= 1'b1;\n"),
    ("  always_ff @(posedge clk) begin\n    if (msg_body_go) begin\n      msg_head_q <= 1'b0;\n",
     "  always_ff @(posedge clk) begin\n    if (!rst_n) begin\n      msg_head_q <= 1'b1;\n      msg_class_q <= 1'b0;\n"
     "    end\n    else if (msg_body_go) begin\n      msg_head_q <= 1'b0;\n"),
]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"an edited line was not found once in {source}: {old.splitlines()[1].strip()}")
    text = text.replace(old, new)
with open(out, "w") as file:
    file.write(text)
print(f"{out}: msg_out offers a head flit from reset")
