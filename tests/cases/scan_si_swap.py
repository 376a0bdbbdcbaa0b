#!/usr/bin/env python3
import sys

import netlist_edit

# Swap the scan inputs of two flops in one chain, a third and two thirds along it. The chain then
# skips the stretch between them, which closes into a ring, so scan_out must differ from the flush's
# expectation.
if len(sys.argv) != 5:
    netlist_edit.fail("usage: scan_si_swap.py NETLIST CHAINS_TSV CHAIN OUT")
netlist, chains, chain, out = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]

members = {}
with open(chains) as file:
    next(file)
    for line in file:
        fields = line.split()
        if len(fields) != 4:
            netlist_edit.fail(f"unparsed line in {chains}: {line.rstrip()}")
        if int(fields[0]) == chain:
            members[int(fields[1])] = fields[2].replace("\\", "")
if len(members) < 3:
    netlist_edit.fail(f"chain {chain} has {len(members)} flops in {chains}")

length = len(members)
first, second = members[length // 3], members[2 * length // 3]
text, instances = netlist_edit.read(netlist)
by_name = {instance.name: instance for instance in instances}
for name in (first, second):
    if name not in by_name or "SI" not in by_name[name].pins:
        netlist_edit.fail(f"scan flop {name} not found in {netlist}")

a, b = by_name[first], by_name[second]
if a.pins["SI"] == b.pins["SI"]:
    netlist_edit.fail(f"{first} and {second} share their scan input net")
netlist_edit.write(out, text, {a: a.with_pin("SI", b.pins["SI"]), b: b.with_pin("SI", a.pins["SI"])})
print(f"chain {chain}: swapped SI of {first} (position {length // 3}) and {second} (position {2 * length // 3})")
