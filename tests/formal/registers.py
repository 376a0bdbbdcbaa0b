#!/usr/bin/env python3
import sys

registers_list, memories_list, output_path = sys.argv[1:]

# Checked apart in the wrapper, because the faulted copy may differ there.
SPECIAL = {"u_event_queue.head_fresh", "u_dispatch.load_stage1_fresh", "u_dispatch.load_stage2_fresh"}
OUTPUTS = """msg_in_ready msg_in_credit mem_rsp_ready mem_rsp_credit err_set cnt_drop cnt_stale cnt_start
cnt_retire threads_live bist_fail if_req if_pc fill_valid fill_line fill_data head_valid head_entry head1_valid
head1_entry slot_valid slot_entry dm_req dm_we dm_addr dm_wdata dm_size generation win_valid win_index win_data
win_thread""".split()


def names(path):
    found = []
    for line in open(path):
        line = line.strip()
        if not line or "$" in line:
            continue
        found.append(line.split("/", 1)[1])
    return found


# The macros of the faulted copy are replaced by the original's, so their read registers go too.
registers = [name for name in names(registers_list)
             if name not in SPECIAL and not name.endswith("u_macro.rdata_out")]
memories = names(memories_list)
if len(registers) < 100 or len(memories) != 11:
    sys.exit(f"registers.py: unexpected lists, {len(registers)} registers and {len(memories)} memories")

lines = ["  // Written by registers.py from the register list of the original copy.", ""]
lines.append("  always_comb begin")
lines.append("    if (first_step) begin")
for name in registers:
    lines.append(f"      assume (u_fault.{name} == u_core.{name});")
lines.append("    end")
for name in registers:
    lines.append(f"    assert (u_fault.{name} == u_core.{name});")
for name in OUTPUTS:
    lines.append(f"    assert (u_fault.{name} == u_core.{name});")
lines.append("  end")
lines.append("")

with open(output_path, "w") as out:
    out.write("\n".join(lines) + "\n")
print(f"registers.py: {len(registers)} registers, {len(memories)} memories shared")
