#!/usr/bin/env python3
# usage: scripts/power_groups.py [--netlist FINAL.v] [--report report.json] [--limits LIMITS.toml]
#                                [--lef CELLS.lef ...] [--gates GATES.tsv] [--depth N] [INSTANCES.tsv]
import argparse
import collections
import json
import os
import re
import sys
import tomllib
from pathlib import Path

here = Path(__file__).resolve().parent.parent
columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
physical = ("FILLER", "DECAP", "TAPCELL")
registers = ("SDF", "DFF", "DHL", "DLL", "ASYNC_DFF")
repeaters = ("BUF", "INV", "HB")


def fail(text):
    print(f"power_groups: FAIL {text}")
    sys.exit(1)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


parser = argparse.ArgumentParser()
parser.add_argument("instances", nargs="?", type=Path, default=Path("build/signoff/ame/power/instances.tsv"))
parser.add_argument("--netlist", type=Path, help="default: layout/final.v of the same sign-off folder")
parser.add_argument("--report", type=Path, help="default: report.json of the same sign-off folder")
parser.add_argument("--limits", type=Path, default=here / "signoff/ame.limits.toml")
parser.add_argument("--lef", type=Path, action="append", default=[])
parser.add_argument("--gates", type=Path, help="gates.tsv of scripts/power_activity")
parser.add_argument("--depth", type=int, default=0, help="name levels kept below each unit")
options = parser.parse_args()
folder = options.instances.parent.parent
netlist_path = options.netlist or folder / "layout/final.v"
report_path = options.report or folder / "report.json"

# per-instance power
lines = read_text(options.instances).splitlines()
if not lines or lines[0].split("\t") != columns:
    fail(f"{options.instances} does not start with the columns {' '.join(columns)}")
power = {}
for number, line in enumerate(lines[1:], start=2):
    row = line.split("\t")
    if len(row) != len(columns):
        fail(f"line {number} of {options.instances} has {len(row)} fields")
    try:
        figures = [float(value) for value in row[2:]]
    except ValueError:
        fail(f"line {number} of {options.instances} has a figure that is not a number")
    if row[0] in power:
        fail(f"line {number} of {options.instances} repeats {row[0]}")
    power[row[0]] = (row[1], figures)
if not power:
    fail(f"{options.instances} holds no instance")

# the specification's memory power, added per instance
try:
    limits = tomllib.loads(read_text(options.limits))
    added_mw = {cell: float(value) for cell, value in limits["power"]["macro_mw"].items()}
except (tomllib.TOMLDecodeError, KeyError, TypeError, ValueError) as error:
    fail(f"{options.limits} gives no power.macro_mw: {error}")

try:
    report = json.loads(read_text(report_path))
except ValueError as error:
    fail(f"{report_path} is not JSON: {error}")


def find(tree, key):
    if isinstance(tree, dict):
        if key in tree:
            return tree[key]
        tree = list(tree.values())
    if isinstance(tree, list):
        for item in tree:
            found = find(item, key)
            if found is not None:
                return found
    return None


power_mw = find(report, "power_mw")
if not isinstance(power_mw, (int, float)):
    fail(f"{report_path} gives no power_mw")

# cell pins
lefs = options.lef
if not lefs:
    if not os.environ.get("FLOW_HOME"):
        fail("neither --lef nor FLOW_HOME is given, so the cell views cannot be found")
    kit = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lef"
    lefs = [kit / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    lefs += [kit / f"{cell}.lef" for cell in added_mw]
pins = {}
for path in lefs:
    macro = pin = None
    for line in read_text(path).splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = pins.setdefault(words[1], {})
        elif macro is None:
            continue
        elif words[0] == "PIN":
            pin = macro.setdefault(words[1], ["INPUT", "SIGNAL"])
        elif pin is not None and words[0] == "DIRECTION":
            pin[0] = words[1]
        elif pin is not None and words[0] == "USE":
            pin[1] = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] in macro:
            pin = None
if not pins:
    fail("the cell views hold no macro")

# netlist
text = read_text(netlist_path)
if "endmodule" not in text:
    fail(f"{netlist_path} ends before endmodule")
body = text[text.index(";") + 1:text.rindex("endmodule")]
ports = {}
cells = {}
connections = {}
statement = re.compile(r"\s*(\S+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*)\)\s*$", re.S)
connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
for part in body.split(";"):
    words = part.split()
    if not words:
        continue
    if words[0] in ("wire", "input", "output"):
        if words[0] != "wire":
            ports[words[-1].lstrip("\\")] = words[0]
        continue
    match = statement.match(part)
    if not match or match[1] not in pins:
        fail(f"{netlist_path} has a statement that does not parse: {' '.join(words)[:120]}")
    name = match[2].lstrip("\\")
    cells[name] = match[1]
    connections[name] = {pin: net.lstrip("\\") for pin, net in connection.findall(match[3]) if net}
missing = [name for name, (cell, _) in power.items() if name not in cells and not cell.startswith(physical)]
if missing:
    fail(f"{len(missing)} instances of the power report are not in {netlist_path}, such as {missing[0]}")
extra = [name for name in cells if name not in power]
if extra:
    fail(f"{len(extra)} instances of {netlist_path} have no power, such as {extra[0]}")

driver = {}
sinks = collections.defaultdict(list)
for name, cell in cells.items():
    for pin, net in connections[name].items():
        if pin not in pins[cell]:
            fail(f"{name} ({cell}) has a pin {pin} that its view lacks")
        direction, use = pins[cell][pin]
        if direction == "OUTPUT":
            driver[net] = (name, pin)
        elif direction == "INPUT":
            clock = use == "CLOCK" or (cell in added_mw and pin == "clk")
            sinks[net].append((name, pin, clock))


# clock network, from the clock ports through repeaters and gates
def is_register(cell):
    return cell.startswith(registers)


clock_tree = set()
register_clock = {}
gate_registers = collections.Counter()
for port in ("clk", "ring_clk"):
    if port not in ports:
        fail(f"{netlist_path} has no port {port}")
    queue = [(port, None)]
    seen = set()
    while queue:
        net, gate = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin, clock in sinks.get(net, []):
            cell = cells[name]
            if cell.startswith("ICG") and pin == "CLK":
                queue.append((connections[name]["GCLK"], name))
            elif clock and is_register(cell):
                register_clock[name] = (port, gate)
                if gate:
                    gate_registers[gate] += 1
            elif not clock and cell.startswith(repeaters) and not name.startswith("spare_"):
                clock_tree.add(name)
                queue.extend((net, gate) for pin, net in connections[name].items() if pins[cell][pin][0] == "OUTPUT")
unclocked = [name for name, cell in cells.items() if is_register(cell) and name not in register_clock]

# units: the top-level instances of the hierarchy, the datapath by its own instances
def named_unit(name):
    if name.startswith("spare_"):
        return "spare cells"
    if "." in name:
        parts = name.split(".")
        top = 2 if parts[0] == "u_datapath" else 1
        below = [re.sub(r"\[\d+\]|\$.*", "", part) for part in parts[top:top + options.depth]]
        return ".".join(parts[:top] + below)
    if "$" in name:
        return "top level"
    return None


unit = {}
for name, cell in cells.items():
    if cell in added_mw:
        unit[name] = name.removesuffix(".memory")
    elif name in clock_tree or name.startswith(("clkbuf", "clkload")):
        unit[name] = "clock tree"
    elif (found := named_unit(name)) is not None:
        unit[name] = found

# A cell without a hierarchical name takes the unit of the nearest named cell
# that it feeds, or failing that of the nearest named cell that feeds it. The
# memories are no seeds, so that their address and data logic goes to the unit
# that drives it.
seeds = [name for name in cells
         if name in unit and unit[name] not in ("clock tree", "spare cells") and cells[name] not in added_mw]
queue = collections.deque(seeds)
while queue:
    name = queue.popleft()
    for pin, net in connections[name].items():
        if pins[cells[name]][pin][0] != "INPUT" or net not in driver:
            continue
        source = driver[net][0]
        if source not in unit:
            unit[source] = unit[name]
            queue.append(source)
queue = collections.deque(seeds)
while queue:
    name = queue.popleft()
    for pin, net in connections[name].items():
        if pins[cells[name]][pin][0] != "OUTPUT":
            continue
        for target, _, _ in sinks.get(net, []):
            if target not in unit:
                unit[target] = unit[name]
                queue.append(target)
for name in cells:
    unit.setdefault(name, "unattributed")


# groups
def group_of(name, cell):
    if cell.startswith(physical):
        return "fill and taps"
    if cell in added_mw:
        return name.removesuffix(".memory")
    if name.startswith("spare_"):
        return "spare cells"
    if unit.get(name) == "clock tree":
        return "clock tree"
    if cell.startswith("ICG"):
        return "clock gates"
    if is_register(cell):
        return "registers"
    return "logic"


def group_totals():
    totals = collections.Counter()
    for name, (cell, figures) in power.items():
        totals[group_of(name, cell)] += figures[3] * 1e3 + added_mw.get(cell, 0.0)
    return totals


def table(title, key):
    totals = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, (internal, switching, leakage, total)) in power.items():
        row = totals[key(name, cell)]
        row[0] += 1
        row[1] += internal * 1e3
        row[2] += switching * 1e3
        row[3] += leakage * 1e6
        row[4] += added_mw.get(cell, 0.0)
    print(f"{title:<36} {'cells':>6} {'internal mW':>11} {'switching mW':>12} {'leakage uW':>10} "
          f"{'added mW':>8} {'total mW':>8} {'share':>6}")
    memories = sorted(key for key in totals if key.endswith(("u_sram", "u_memory")))
    order = sorted((key for key in totals if key not in memories), key=lambda key: -sum(totals[key][1:3]))
    overall = 0.0
    for key in order + memories:
        count, internal, switching, leakage, added = totals[key]
        total = internal + switching + leakage / 1e3 + added
        overall += total
        print(f"{key:<36} {count:>6} {internal:>11.3f} {switching:>12.3f} {leakage:>10.2f} "
              f"{added:>8.2f} {total:>8.3f} {100 * total / power_mw:>5.1f}%")
    print(f"{'sum':<36} {sum(row[0] for row in totals.values()):>6} {'':>11} {'':>12} {'':>10} {'':>8} {overall:>8.3f}")
    return overall


def unit_table():
    totals = collections.defaultdict(collections.Counter)
    for name, (cell, (internal, switching, leakage, total)) in power.items():
        key = "fill and taps" if cell.startswith(physical) else unit[name]
        group = group_of(name, cell)
        if cell in added_mw:
            group = "memory"
        elif group == "spare cells":
            group = "registers" if is_register(cell) else "logic"
        totals[key]["cells"] += 1
        totals[key][group] += total * 1e3 + added_mw.get(cell, 0.0)
    kinds = ["registers", "clock gates", "logic", "clock tree", "memory"]
    print(f"{'unit':<44} {'cells':>6} " + " ".join(f"{kind + ' mW':>14}" for kind in kinds) + f" {'total mW':>8} {'share':>6}")
    memories = sorted(key for key in totals if key.endswith(("u_sram", "u_memory")))
    order = sorted((key for key in totals if key not in memories), key=lambda key: -sum(totals[key][kind] for kind in kinds))
    for key in order + memories:
        row = totals[key]
        total = sum(value for kind, value in row.items() if kind != "cells")
        print(f"{key:<44} {row['cells']:>6} " + " ".join(f"{row[kind]:>14.3f}" for kind in kinds)
              + f" {total:>8.3f} {100 * total / power_mw:>5.1f}%")


print(f"power of {options.instances}, {len(power)} instances, sign-off power_mw {power_mw:.3f}")
print()
by_group = table("group", group_of)
print()
unit_table()
print()
difference = by_group - power_mw
print(f"sum of the groups {by_group:.3f} mW against power_mw {power_mw:.3f} mW: {difference:+.3f} mW")
totals = group_totals()
memories = sum(value for key, value in totals.items() if key.endswith(("u_sram", "u_memory")))
spare_registers = sum(figures[3] * 1e3 for name, (cell, figures) in power.items() if name.startswith("spare_") and is_register(cell))
spare_logic = totals["spare cells"] - spare_registers
for key, ours in (("macro_power_mw", memories), ("clock_power_mw", totals["clock tree"] + totals["clock gates"]),
                  ("sequential_power_mw", totals["registers"] + spare_registers),
                  ("combinational_power_mw", totals["logic"] + spare_logic + totals["fill and taps"])):
    value = find(report, key)
    print(f"  {key:<24} report {value if value is not None else 'not given':>9.3f}  groups {ours:>9.3f}" if value is not None
          else f"  {key:<24} not given in {report_path}")

# registers behind clock gates
print()
print(f"{'clock':<10} {'registers':>9} {'gated':>7} {'share':>6}")
for port in ("clk", "ring_clk"):
    clocked = [gate for name, (source, gate) in register_clock.items() if source == port and not name.startswith("spare_")]
    gated = sum(1 for gate in clocked if gate)
    print(f"{port:<10} {len(clocked):>9} {gated:>7} {100 * gated / len(clocked) if clocked else 0:>5.1f}%")
spares = sum(1 for name in register_clock if name.startswith("spare_"))
print(f"spare flip-flops left out: {spares}; registers reached by no clock port: {len(unclocked)}")

# gate duties from the workload, weighted by the registers behind each gate
if options.gates:
    lines = read_text(options.gates).splitlines()
    if not lines or lines[0].split("\t") != ["gate", "edges", "open"]:
        fail(f"{options.gates} does not start with the columns gate edges open")
    duty = {}
    for number, line in enumerate(lines[1:], start=2):
        row = line.split("\t")
        try:
            duty[row[0] + ".gate"] = int(row[2]) / int(row[1])
        except (IndexError, ValueError, ZeroDivisionError):
            fail(f"line {number} of {options.gates} does not parse")
    gates = [name for name, cell in cells.items() if cell.startswith("ICG")]
    unmatched = [name for name in gates if name not in duty] + [name for name in duty if name not in cells]
    if unmatched:
        fail(f"{len(unmatched)} clock gates are in only one of {netlist_path} and {options.gates}, such as {unmatched[0]}")
    groups = collections.defaultdict(lambda: [0, 0, 0.0])
    for name in gates:
        row = groups[re.sub(r"\[\d+\]", "[*]", name.removesuffix(".gate"))]
        row[0] += 1
        row[1] += gate_registers[name]
        row[2] += gate_registers[name] * duty[name]
    print()
    print(f"{'clock gate group':<62} {'gates':>5} {'registers':>9} {'duty':>7}")
    for name, (count, behind, weighted) in sorted(groups.items(), key=lambda item: -item[1][1]):
        print(f"{name:<62} {count:>5} {behind:>9} {100 * weighted / behind if behind else 0:>6.2f}%")
    behind = sum(row[1] for row in groups.values())
    weighted = sum(row[2] for row in groups.values())
    print(f"{'all':<62} {len(gates):>5} {behind:>9} {100 * weighted / behind if behind else 0:>6.2f}%")
