# EGRESS
[[coverage.exclude]]
module = "evt_egress"
text = ["default: ;"]
reason = "A lane raises win_valid only for a window store whose index passes its send_index test, which admits exactly the nine indices named in this case (0 to 5 and 8 to 10), so no input reaches the default arm."

[[coverage.exclude]]
module = "evt_egress"
text = ["if (msg_free) begin"]
reason = "The else arm needs msg_out_ready low while msg_out_valid is high. The tile interface specification (Ports) keeps a receiver's ready high whenever the logic behind the port is out of reset, and the router's port logic is reset by rst_n together with the tile (Memory BIST), so ready is high before egress leaves reset and the arm only guards against a router outside the interface."

[[coverage.exclude]]
module = "evt_egress"
text = ["if (mem_free) begin"]
reason = "The else arm needs mem_req_ready low while mem_req_valid is high. The tile interface specification (Ports) keeps a receiver's ready high whenever the logic behind the port is out of reset, and the gateway's port logic is reset by rst_n together with the tile (Memory BIST), so ready is high before egress leaves reset and the arm only guards against a gateway outside the interface."
