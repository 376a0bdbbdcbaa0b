#!/usr/bin/env python3
import re
import sys
from collections import deque

import netlist_edit

# Find the flop nearest to an output port in its fan-in and feed the flop's D from its own QN. The
# flop then has no reset and toggles from its power-up X, so the port must read X after reset.
if len(sys.argv) != 4:
    netlist_edit.fail("usage: output_unreset.py NETLIST PORT OUT")
netlist, port, out = sys.argv[1:]

text, instances = netlist_edit.read(netlist)
driver = {}
for instance in instances:
    for pin, net in instance.pins.items():
        if pin in netlist_edit.OUTPUTS:
            driver[netlist_edit.plain(net)] = instance

# The reset synchronizers (DFFASRHQN) have a reset of their own, so only plain flops qualify.
FLOP = re.compile(r"^(SDFH|DFFHQN)x\d+_ASAP7_75t_")

queue = deque([port])
seen = {port}
chosen = None
while queue and chosen is None:
    net = queue.popleft()
    cell = driver.get(net)
    if cell is None:
        continue
    if FLOP.match(cell.cell):
        chosen = cell
        break
    for pin, source in cell.pins.items():
        source = netlist_edit.plain(source)
        if pin not in netlist_edit.OUTPUTS and source not in seen and not source.startswith("{"):
            seen.add(source)
            queue.append(source)

if chosen is None:
    netlist_edit.fail(f"no flop found in the fan-in of {port}")
netlist_edit.write(out, text, {chosen: chosen.with_pin("D", chosen.pins["QN"])})
print(f"{port}: flop {chosen.name} ({chosen.cell}) now takes D from its own QN")
