#!/usr/bin/env python3
# usage: scripts/power_split.py [INSTANCES.tsv]
# Splits the power of sign-off's per-instance report into memories, clock,
# sequential and combinational cells, and counts cells and leakage by Vt.

import csv
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/signoff/ame/power/instances.tsv"
columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def fail(text):
    print(f"power_split: FAIL {text}")
    sys.exit(1)


def kind(name, cell):
    if cell.startswith("fakeram"):
        return "memories"
    if cell.startswith("ICG") or name.startswith(("clkbuf", "clkload")):
        return "clock"
    if cell.startswith(("SDF", "DFF", "DHL", "DLL")):
        return "sequential"
    return "combinational"


try:
    handle = open(path, newline="")
except OSError as error:
    fail(f"cannot read {path}: {error}")

groups = {key: [0, 0.0, 0.0, 0.0, 0.0] for key in ("memories", "clock", "sequential", "combinational")}
flavours = {key: [0, 0.0] for key in ("L", "R", "SL")}
with handle:
    reader = csv.reader(handle, delimiter="\t")
    if next(reader, None) != columns:
        fail(f"{path} does not start with the columns {' '.join(columns)}")
    for number, row in enumerate(reader, start=2):
        if len(row) != len(columns):
            fail(f"line {number} of {path} has {len(row)} fields")
        name, cell = row[0], row[1]
        try:
            internal, switching, leakage, total = (float(value) for value in row[2:])
        except ValueError:
            fail(f"line {number} of {path} has a figure that is not a number")
        if cell.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        group = groups[kind(name, cell)]
        group[0] += 1
        group[1] += internal
        group[2] += switching
        group[3] += leakage
        group[4] += total
        if not cell.startswith("fakeram"):
            flavour = cell.rsplit("_", 1)[-1]
            if flavour not in flavours:
                fail(f"line {number} of {path}: {cell} has no Vt suffix")
            flavours[flavour][0] += 1
            flavours[flavour][1] += leakage

total = sum(group[4] for group in groups.values())
if total <= 0:
    fail(f"{path} gives no power")
print(f"{'group':<15} {'cells':>7} {'internal mW':>12} {'switching mW':>13} {'leakage uW':>11} {'total mW':>9} {'share':>6}")
for key, (count, internal, switching, leakage, power) in groups.items():
    print(f"{key:<15} {count:>7} {internal * 1e3:>12.2f} {switching * 1e3:>13.2f} {leakage * 1e6:>11.2f} "
          f"{power * 1e3:>9.2f} {100 * power / total:>5.1f}%")
print(f"{'all':<15} {sum(group[0] for group in groups.values()):>7} {'':>12} {'':>13} "
      f"{sum(group[3] for group in groups.values()) * 1e6:>11.2f} {total * 1e3:>9.2f}")
cells = sum(count for count, _ in flavours.values())
leakage = sum(value for _, value in flavours.values())
print()
print(f"{'Vt':<6} {'cells':>7} {'share':>6} {'leakage uW':>11} {'share':>6}")
for flavour, (count, value) in flavours.items():
    print(f"{flavour:<6} {count:>7} {100 * count / cells:>5.1f}% {value * 1e6:>11.2f} "
          f"{100 * value / leakage if leakage else 0:>5.1f}%")
