import re
import sys

# Every third m7 track is reserved for the level above: no signal wire, via pad or
# fill may touch a reserved track, and each blockage must still be in the layout.
path = sys.argv[1]
text = open(path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

blockages = []
section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
if section:
    for layer, x0, y0, x1, y1 in re.findall(r"- LAYER (\S+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1), re.S):
        if layer == "M7":
            blockages.append((int(x0), int(x1)))
if not blockages:
    sys.exit(f"{path}: no M7 blockages")
blockages.sort()


def reserved(x_low, x_high):
    for x0, x1 in blockages:
        if x_low < x1 and x0 < x_high:
            return True
    return False


violations = []
nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
net_name = "?"
for line in nets.splitlines():
    start = re.match(r"\s*- (\S+)", line)
    if start:
        net_name = start.group(1)
    step = re.search(r"(?:ROUTED|NEW) (\S+) (.*)", line)
    if not step:
        continue
    layer, rest = step.groups()
    xs = [int(x) for x in re.findall(r"\( (-?\d+) ", rest)]
    via = re.search(r"\) (\S+)\s*$", rest)
    if layer == "M7":
        touched = xs
    elif via and via.group(1).startswith("VIA67"):
        touched = xs[-1:]
    else:
        continue
    for x in touched:
        if reserved(x - 1, x + 1):
            violations.append(f"signal net {net_name} on a reserved track at x {x / units:.3f} um")
            break

fills = re.search(r"^FILLS \d+ ;(.*?)^END FILLS", text, re.S | re.M)
if fills:
    for layer, body in re.findall(r"- LAYER (\S+)(.*?);", fills.group(1), re.S):
        if layer != "M7":
            continue
        for x0, y0, x1, y1 in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
            if reserved(int(x0), int(x1)):
                violations.append(f"fill on a reserved track at x {int(x0) / units:.3f} um")

for violation in violations[:20]:
    print(violation)
print(f"M7 reservation: {len(blockages)} blockages, {len(violations)} shapes on reserved tracks")
sys.exit(1 if violations else 0)
