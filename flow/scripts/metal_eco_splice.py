#!/usr/bin/env python3
"""Splice the nets that a metal-only ECO routed into its base DEF.

usage: metal_eco_splice.py TECH_LEF BASE_DEF ROUTED_DEF NETS_FILE OUT_DEF
"""

import collections
import re
import sys

FROZEN = {"V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "Pad"}


def layer_widths(tech_lef):
    widths = {}
    name = None
    for line in open(tech_lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER" and not line.startswith(" "):
            name = words[1]
        elif len(words) >= 2 and words[0] == "WIDTH" and name and name not in widths:
            widths[name] = round(float(words[1]) * 1000)
        elif len(words) >= 2 and words[0] == "END" and words[1] == name:
            name = None
    return widths


def via_layers(tech_lef, def_lines):
    layers = {}
    name = None
    for line in open(tech_lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "VIA":
            name = words[1]
            layers[name] = set()
        elif len(words) >= 2 and words[0] == "LAYER" and name:
            layers[name].add(words[1])
        elif len(words) >= 2 and words[0] == "END" and words[1] == name:
            name = None
    inside = False
    for line in def_lines:
        if line.startswith("VIAS "):
            inside = True
        elif line.startswith("END VIAS"):
            break
        elif inside:
            match = re.match(r"\s*- (\S+)", line)
            if match:
                name = match.group(1)
                layers[name] = set()
            found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
            if found:
                layers[name].update(found.groups())
            layers[name].update(re.findall(r"\+ RECT (\S+)", line))
    return layers


def net_entries(lines):
    """The NETS section's entries by name, each its list of lines, and the section's bounds."""
    entries = collections.OrderedDict()
    start = end = None
    name = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            start = index
        elif line.startswith("END NETS"):
            end = index
            break
        elif start is not None:
            if line.startswith("    - "):
                name = line.split()[1]
                entries[name] = []
            entries[name].append(line)
    if start is None or end is None:
        raise SystemExit("metal eco splice: no NETS section")
    return entries, start, end


def routing_elements(entry):
    """The routing of one entry, each element a string without NEW."""
    text = " ".join(line.strip() for line in entry)
    routing = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", text, maxsplit=1)
    if len(routing) < 2:
        return []
    routing = re.sub(r"\+ (?:USE|SOURCE|WEIGHT|NONDEFAULTRULE|SHAPE)\s+\S+", " ", routing[1])
    return [element.strip().rstrip(";").strip() for element in re.split(r"\bNEW\b", routing) if element.strip(" ;")]


def element_shapes(element, vias):
    """One routing element as wires (layer, axis, track, low, high), vias and patches."""
    tokens = re.findall(r"\(|\)|[^\s()]+", element)
    layer = tokens[0]
    found = []
    points = []
    index = 1
    x = y = None
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            values = []
            index += 1
            while tokens[index] != ")":
                values.append(tokens[index])
                index += 1
            if values[0] == "*":
                values[0] = x
            if values[1] == "*":
                values[1] = y
            x, y = int(values[0]), int(values[1])
            points.append((layer, x, y))
        elif token == "RECT":
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
            found.append(("rect", layer, x + dx1, y + dy1, x + dx2, y + dy2))
            index += 6
        elif token in ("MASK", "TAPER", "TAPERRULE", "STYLE"):
            index += 1 if token == "TAPER" else 2
            continue
        elif token in vias:
            found.append(("via", token, x, y, tuple(sorted(vias[token]))))
            metals = [name for name in vias[token] if name != layer and name.startswith("M")]
            layer = metals[0] if metals else layer
        else:
            raise SystemExit(f"metal eco splice: cannot read '{token}' in '{element}'")
        index += 1
    for (layer_1, x1, y1), (layer_2, x2, y2) in zip(points, points[1:]):
        if layer_1 != layer_2:
            continue
        if y1 == y2:
            found.append(("wire", layer_1, "x", y1, min(x1, x2), max(x1, x2)))
        else:
            found.append(("wire", layer_1, "y", x1, min(y1, y2), max(y1, y2)))
    return found


def shapes(entry, vias):
    """The wiring of one entry as shapes: wires merged along their tracks, vias and patches."""
    found = set()
    tracks = collections.defaultdict(list)
    for element in routing_elements(entry):
        for shape in element_shapes(element, vias):
            if shape[0] == "wire":
                tracks[shape[1:4]].append(shape[4:6])
            else:
                found.add(shape)
    for key, spans in tracks.items():
        spans.sort()
        low, high = spans[0]
        for span in spans[1:]:
            if span[0] <= high:
                high = max(high, span[1])
            else:
                found.add(("wire",) + key + (low, high))
                low, high = span
        found.add(("wire",) + key + (low, high))
    return found


def covered(shape, base, widths):
    """Whether a shape adds nothing to the base's wiring."""
    if shape in base:
        return True
    for other in base:
        if shape[0] == "wire" and other[0] == "wire" and shape[1:4] == other[1:4] and other[4] <= shape[4] and shape[5] <= other[5]:
            return True
        if shape[0] == "rect" and other[0] == "wire" and shape[1] == other[1]:
            half = widths[other[1]] // 2
            if other[2] == "x":
                box = (other[4] - half, other[3] - half, other[5] + half, other[3] + half)
            else:
                box = (other[3] - half, other[4] - half, other[3] + half, other[5] + half)
            if box[0] <= shape[2] and box[1] <= shape[3] and shape[4] <= box[2] and shape[5] <= box[3]:
                return True
    return False


def trim(element, base, widths):
    """A straight wire of a branch without the length that runs along the net's own
    wire on its track: the router draws over its landing, which leaves overlapping
    wires and dead ends. Slivers shorter than the wire's width go."""
    match = re.fullmatch(r"(M\d+) \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", element)
    if not match:
        return element
    layer, x1, y1, x2, y2 = match.groups()
    x1, y1 = int(x1), int(y1)
    x2 = x1 if x2 == "*" else int(x2)
    y2 = y1 if y2 == "*" else int(y2)
    if y1 == y2:
        key, low, high = (layer, "x", y1), min(x1, x2), max(x1, x2)
    else:
        key, low, high = (layer, "y", x1), min(y1, y2), max(y1, y2)
    pieces = [(low, high)]
    for shape in base:
        if shape[0] != "wire" or shape[1:4] != key:
            continue
        cut = []
        for piece_low, piece_high in pieces:
            if shape[5] <= piece_low or shape[4] >= piece_high:
                cut.append((piece_low, piece_high))
                continue
            if piece_low < shape[4]:
                cut.append((piece_low, shape[4]))
            if shape[5] < piece_high:
                cut.append((shape[5], piece_high))
        pieces = cut
    if pieces == [(low, high)]:
        return element
    pieces = [piece for piece in pieces if piece[1] - piece[0] >= widths[layer]]
    if len(pieces) != 1:
        return None if not pieces else element
    low, high = pieces[0]
    if key[1] == "x":
        return f"{layer} ( {low} {y1} ) ( {high} * )"
    return f"{layer} ( {x1} {low} ) ( * {high} )"


def join_branch(entry, branch, vias, widths):
    """A base entry with a branch's pins and wiring added, its own lines unchanged.
    The branch's landing is wiring of the net already: what lies on it is dropped."""
    text = "".join(branch)
    head = re.split(r"\+ USE ", text, maxsplit=1)[0]
    own = set(re.findall(r"\( \S+ \S+ \)", " ".join(entry).split("+ USE")[0]))
    pins = [pin for pin in re.findall(r"\( \S+ \S+ \)", head) if not pin.startswith("( PIN ") and pin not in own]
    lines = list(entry)
    for index, line in enumerate(lines):
        if "+ USE " in line:
            lines[index] = line.replace("+ USE ", " ".join(pins) + " + USE ", 1)
            break
    else:
        raise SystemExit(f"metal eco splice: no USE in {entry[0].split()[1]}")
    base = shapes(entry, vias)
    elements = []
    for element in routing_elements(branch):
        element = trim(element, base, widths)
        if element and not all(covered(shape, base, widths) for shape in element_shapes(element, vias)):
            elements.append(element)
    if elements:
        lines[-1] = lines[-1].rstrip().rstrip(";").rstrip() + "\n"
        lines.extend(f"      NEW {element}\n" for element in elements)
        lines[-1] = lines[-1].rstrip() + " ;\n"
    return lines


def frozen(shape):
    if shape[0] == "via":
        return bool(set(shape[4]) & FROZEN)
    return shape[1] in FROZEN


def main():
    tech_lef, base_def, routed_def, nets_file, out_def = sys.argv[1:6]
    base = open(base_def).readlines()
    routed = open(routed_def).readlines()
    vias = via_layers(tech_lef, base)
    vias.update(via_layers(tech_lef, routed))
    widths = layer_widths(tech_lef)
    base_entries, start, end = net_entries(base)
    routed_entries = net_entries(routed)[0]

    # Each line names a net whose routed entry replaces the base's, or is added for
    # a new net, or a net and its branch, whose pins and wiring are added to the
    # base's entry of the net. The frozen layers must come out as in the base.
    faults = []
    report = []
    patched = {}
    layers = set()
    for line in open(nets_file):
        names = line.split()
        if not names:
            continue
        name = names[0]
        routed_name = names[-1]
        if routed_name not in routed_entries:
            faults.append(f"{routed_name} is not in the routed layout")
            continue
        entry = routed_entries[routed_name]
        if len(names) > 1:
            entry = join_branch(base_entries[name], entry, vias, widths)
        patched[name] = entry
        if {shape for shape in shapes(base_entries.get(name, []), vias) if frozen(shape)} != \
           {shape for shape in shapes(entry, vias) if frozen(shape)}:
            faults.append(f"{name} differs from V4 up")
        old = collections.Counter(shape for element in routing_elements(base_entries.get(name, [])) for shape in element_shapes(element, vias))
        new = collections.Counter(shape for element in routing_elements(entry) for shape in element_shapes(element, vias))
        for shape in (new - old) + (old - new):
            layers.update(vias[shape[1]] if shape[0] == "via" else [shape[1]])
        state = "new" if name not in base_entries else "branch added" if len(names) > 1 else "rerouted"
        report.append(f"{name} {state}: {sum((new - old).values())} shapes added, {sum((old - new).values())} removed")

    if faults:
        for fault in faults:
            print(f"metal eco splice: {fault}")
        raise SystemExit(1)

    # the patched DEF: every line of the base but the changed nets' entries
    out = base[:start]
    out.append(f"NETS {len(base_entries) + len(set(patched) - set(base_entries))} ;\n")
    for name, entry in base_entries.items():
        out.extend(patched.get(name, entry))
    for name, entry in patched.items():
        if name not in base_entries:
            out.extend(entry)
    out.extend(base[end:])
    with open(out_def, "w") as file:
        file.writelines(out)
    for line in report:
        print(f"metal eco splice: {line}")
    order = sorted(layers, key=lambda name: (int(re.sub(r"\D", "", name) or 0), name[0] == "V"))
    print(f"metal eco splice: {len(patched)} nets spliced into {out_def}, changing {' '.join(order)}")


if __name__ == "__main__":
    main()
