#!/usr/bin/env python3
import sys
from pathlib import Path

import numpy as np

# Slack error of each placement estimate against the fitted global-route estimate, on the global route's worst
# endpoints. Usage: placement_rc_compare.py CAL_OUT [WORST]
folder = Path(sys.argv[1])
worst = int(sys.argv[2]) if len(sys.argv) > 2 else 500


def slacks(path):
    table = {}
    for line in path.read_text().splitlines():
        name, slack = line.split()
        table[name] = float(slack)
    return table


reference = slacks(folder / "groute_layer_rc.slack")
order = sorted(reference, key=reference.get)[:worst]
print(f"{'estimate':20s} {'shared':>6s} {'mean error':>10s} {'mean abs':>9s} {'correlation':>11s}")
for path in sorted(folder.glob("*.slack")):
    if path.stem == "groute_layer_rc":
        continue
    estimate = slacks(path)
    shared = [name for name in order if name in estimate]
    if len(shared) < 10:
        sys.exit(f"{path.name}: only {len(shared)} of the {worst} worst endpoints")
    error = np.array([estimate[name] - reference[name] for name in shared])
    correlation = np.corrcoef([estimate[name] for name in shared], [reference[name] for name in shared])[0, 1]
    print(f"{path.stem:20s} {len(shared):6d} {error.mean():10.1f} {np.abs(error).mean():9.1f} {correlation:11.2f}")
