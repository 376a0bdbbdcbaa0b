#!/usr/bin/env python3
import re
import sys

# Copy a timed netlist (scripts/gls_timed_models.py) with the setup limits of one flop's D raised to 1.2 ns,
# longer than the clk period. Each capture after a change of D must then be reported.
if len(sys.argv) != 4:
    sys.exit("usage: sdf_setup_limit.py TIMED_NETLIST INSTANCE_PREFIX OUT")
netlist, prefix, out = sys.argv[1:]

text = open(netlist).read()
statement = re.compile(r"^ (\w+) #\(([^)]*(?:\([^)]*\)[^)]*)*)\) \\" + re.escape(prefix) + r"\S* \(", re.M)
found = list(statement.finditer(text))
if len(found) != 1:
    sys.exit(f"{len(found)} instances in {netlist} begin with {prefix}, expected one")
match = found[0]

parameters, count = re.subn(r"(\.setup_D_\w+\()[0-9.]+\)", r"\g<1>1.200000)", match.group(2))
if count == 0:
    sys.exit(f"{prefix} has no setup limits on D in {netlist}")
with open(out, "w") as file:
    file.write(text[:match.start(2)] + parameters + text[match.end(2):])
print(f"{out}: {count} setup limits on D of {match.group(0).split()[-2]} at 1.2 ns")
