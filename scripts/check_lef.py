#!/usr/bin/env python3
# usage: scripts/check_lef.py [ABSTRACT.lef [FINAL.def]]
import bisect
import os
import re
import sys

NUMBER = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"


def stop(text):
    print(f"FAIL check_lef: {text}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        stop(f"cannot read {path} ({error.strerror})")


def statements(text):
    text = re.sub(r'"[^"]*"', '""', text)
    text = re.sub(r"#[^\n]*", "", text)
    return [part.split() for part in text.split(";") if part.split()]


name = "ame_" + os.environ["GRADE"] if os.environ.get("GRADE") else "ame"
lef_path = sys.argv[1] if len(sys.argv) > 1 else f"build/{name}/views/{name}.lef"
def_path = sys.argv[2] if len(sys.argv) > 2 else f"build/{name}/final.def"
tech_path = os.environ.get("TECH_LEF")
if not tech_path:
    if not os.environ.get("FLOW_HOME"):
        stop("neither TECH_LEF nor FLOW_HOME is set, so the technology LEF cannot be found")
    tech_path = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/asap7_tech_1x_201209.lef")

# m7 rules from the technology LEF
tech_text = "\n".join(read(tech_path))
# where the LEF is silent on USEMINSPACING OBS, the stricter OFF is taken
min_spacing_obs = bool(re.search(r"^\s*USEMINSPACING\s+OBS\s+ON\s*;", tech_text, re.M))
block = re.search(r"(?ms)^\s*LAYER\s+M7\s*$(.*?)^\s*END\s+M7\s*$", tech_text)
if not block:
    stop(f"{tech_path} has no LAYER M7")
width = None
direction = None
plain_spacing = None
table = None
for statement in statements(block.group(1)):
    if statement[0] == "WIDTH" and len(statement) == 2:
        width = float(statement[1])
    elif statement[0] == "DIRECTION":
        direction = statement[1]
    elif statement[0] == "SPACING" and len(statement) == 2:
        plain_spacing = float(statement[1])
    elif statement[:2] == ["SPACINGTABLE", "PARALLELRUNLENGTH"]:
        rows = " ".join(statement[2:]).split("WIDTH")
        lengths = [float(value) for value in rows[0].split()]
        table = []
        for row in rows[1:]:
            values = [float(value) for value in row.split()]
            if len(values) != len(lengths) + 1:
                stop(f"{tech_path}: M7 spacing table row 'WIDTH {row.strip()}' does not match its {len(lengths)} run lengths")
            table.append((values[0], values[1:]))
if width is None or direction not in ("VERTICAL", "HORIZONTAL") or (plain_spacing is None and table is None):
    stop(f"{tech_path}: M7 lacks a WIDTH, a DIRECTION or a spacing rule")


def spacing(shape_width, run_length):
    if table is None:
        return plain_spacing
    wider = max(shape_width, width)
    row = [values for limit, values in table if limit <= wider + 1e-9][-1]
    return row[max(index for index, limit in enumerate(lengths) if limit <= run_length + 1e-9)]


# m7 track grid and die from the DEF
# The technology LEF gives M7 no OFFSET, and the platform's track file starts
# the grid at 0.016 um rather than at the LEF's default of half a pitch, so only
# the layout's own TRACKS place the reserved tracks.
axis = "X" if direction == "VERTICAL" else "Y"
units = None
die = None
patterns = []
try:
    with open(def_path) as handle:
        for line in handle:
            if match := re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line):
                units = int(match.group(1))
            elif match := re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", line):
                die = [int(value) for value in match.groups()]
            elif match := re.match(r"\s*TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+(?:MASK\s+\d+\s+(?:SAMEMASK\s+)?)?LAYER\s+([^;]*);", line):
                if match.group(1) == axis and "M7" in match.group(5).split():
                    patterns.append([int(value) for value in match.group(2, 3, 4)])
            elif re.match(r"\s*(COMPONENTS|NETS|SPECIALNETS)\b", line):
                break
except OSError as error:
    stop(f"cannot read {def_path} ({error.strerror})")
if units is None or die is None:
    stop(f"{def_path} gives no UNITS or no rectangular DIEAREA before its components")
if len(patterns) != 1:
    stop(f"{def_path} has {len(patterns)} M7 track patterns along {axis}, one is expected")
start, count, step = patterns[0]
if count == 0:
    stop(f"{def_path} has an M7 track pattern of zero tracks")
low_edge = die[0] if axis == "X" else die[1]
reserved = [start + index * step - low_edge for index in range(count) if index % 3 == 0]
others = [start + index * step - low_edge for index in range(count) if index % 3 != 0]
die_along = die[3] - die[1] if axis == "X" else die[2] - die[0]
die_across = die[2] - die[0] if axis == "X" else die[3] - die[1]


def dbu(text):
    return round(float(text) * units)


# abstract
obstructions = []
pins = {}
macro = None
size = None
origin = (0, 0)
section = []
layer = None
rule_width = None
obs_spacing = None
pin = None
lines = read(lef_path)
ended = False
for number, line in enumerate(lines, 1):
    text = " ".join(line.split("#", 1)[0].split())
    where = section[-1] if section else "LIBRARY"
    words = text.rstrip(";").split()
    if not text:
        continue
    if where == "LIBRARY" and re.fullmatch(r'(VERSION \S+|BUSBITCHARS "\S+"|DIVIDERCHAR "\S+") ;', text):
        continue
    if where == "LIBRARY" and text == "UNITS":
        section.append("UNITS")
    elif where == "UNITS" and re.fullmatch(rf"DATABASE MICRONS {NUMBER} ;", text):
        pass
    elif where == "UNITS" and text == "END UNITS":
        section.pop()
    elif where == "LIBRARY" and text == "END LIBRARY":
        ended = True
    elif where == "LIBRARY" and len(words) == 2 and words[0] == "MACRO" and macro is None:
        macro = words[1]
        section.append("MACRO")
    elif where == "MACRO" and re.fullmatch(r"(CLASS|FOREIGN|SYMMETRY|SITE|PROPERTY) .* ;", text):
        pass
    elif where == "MACRO" and re.fullmatch(rf"SIZE ({NUMBER}) BY ({NUMBER}) ;", text):
        size = (dbu(words[1]), dbu(words[3]))
    elif where == "MACRO" and re.fullmatch(rf"ORIGIN ({NUMBER}) ({NUMBER}) ;", text):
        origin = (dbu(words[1]), dbu(words[2]))
    elif where == "MACRO" and len(words) == 2 and words[0] == "PIN":
        pin = words[1]
        pins[pin] = {"use": "SIGNAL", "shapes": []}
        section.append("PIN")
    elif where == "PIN" and re.fullmatch(r"(DIRECTION|SHAPE|ANTENNA\w+|TAPERRULE|MUSTJOIN|NETEXPR) .* ;", text):
        pass
    elif where == "PIN" and re.fullmatch(r"USE \w+ ;", text):
        pins[pin]["use"] = words[1]
    elif where == "PIN" and text == "PORT":
        section.append("PORT")
    elif where == "PIN" and text == f"END {pin}":
        section.pop()
    elif where == "MACRO" and text == "OBS":
        section.append("OBS")
    elif where in ("PORT", "OBS") and text == "END":
        section.pop()
        layer = None
    elif where == "PORT" and re.fullmatch(r"CLASS \w+ ;", text):
        pass
    elif where in ("PORT", "OBS") and (match := re.fullmatch(
            rf"LAYER (\S+)(?: EXCEPTPGNET)?(?: SPACING ({NUMBER})| DESIGNRULEWIDTH ({NUMBER}))? ;", text)):
        layer = match.group(1)
        obs_spacing = dbu(match.group(2)) if match.group(2) else None
        rule_width = dbu(match.group(3)) if match.group(3) else None
    elif where in ("PORT", "OBS") and layer and (match := re.fullmatch(
            rf"(RECT|POLYGON)(?: MASK \d+)?((?: {NUMBER}){{4,}}) ;", text)):
        values = [dbu(value) for value in match.group(2).split()]
        if len(values) % 2 or (match.group(1) == "RECT" and len(values) != 4):
            stop(f"{lef_path}:{number}: odd coordinates in '{text}'")
        xs = [value + origin[0] for value in values[0::2]]
        ys = [value + origin[1] for value in values[1::2]]
        shape = {"layer": layer, "box": (min(xs), min(ys), max(xs), max(ys)), "line": number}
        if where == "OBS":
            shape.update(rule_width=rule_width, spacing=obs_spacing)
            obstructions.append(shape)
        else:
            pins[pin]["shapes"].append(shape)
    elif where == "MACRO" and macro and text == f"END {macro}":
        section.pop()
    else:
        stop(f"{lef_path}:{number}: unparsed line '{line.strip()}'")
if not ended or section or macro is None:
    stop(f"{lef_path} ends before END LIBRARY or inside {section[-1] if section else 'nothing'}")
if size is None or abs(size[0] - (die[2] - die[0])) > 1 or abs(size[1] - (die[3] - die[1])) > 1:
    stop(f"{lef_path} gives {macro} the size {size} and {def_path} a die of {die}, so they are of different layouts")

failures = []


def report(verdict, check, text):
    print(f"{'PASS' if verdict else 'FAIL'} {check}: {text}")
    if not verdict:
        failures.append(check)


def across(box):
    return (box[0], box[2]) if axis == "X" else (box[1], box[3])


def along(box):
    return (box[1], box[3]) if axis == "X" else (box[0], box[2])


report(len(reserved) > 0, "m7-tracks",
       f"{len(reserved)} reserved of {count} M7 tracks (TRACKS {axis} {start} DO {count} STEP {step} of {def_path}, index % 3 == 0)")

# reserved tracks
# A shape closes a track where it reaches within the spacing that the track's
# minimum-width wire needs from it.
half = dbu(width) // 2
m7_obstructions = [shape for shape in obstructions if shape["layer"] == "M7"]
m7_pins = [dict(shape, pin=name) for name, data in pins.items() for shape in data["shapes"] if shape["layer"] == "M7"]
closed = {}
for shape in m7_obstructions + m7_pins:
    low, high = across(shape["box"])
    bottom, top = along(shape["box"])
    if top <= 0 or bottom >= die_along:
        continue
    run = min(top, die_along) - max(bottom, 0)
    shape_width = min(high - low, top - bottom)
    if "pin" not in shape:
        if shape["rule_width"] is not None:
            shape_width = shape["rule_width"]
        elif min_spacing_obs:
            shape_width = dbu(width)
    clearance = shape.get("spacing") or dbu(spacing(shape_width / units, run / units))
    first = bisect.bisect_left(reserved, low - half - clearance)
    last = bisect.bisect_right(reserved, high + half + clearance)
    for track in reserved[first:last]:
        if low < track + half + clearance and high > track - half - clearance:
            owner = f"pin {shape['pin']}" if "pin" in shape else "obstruction"
            kind = "covers" if low < track + half and high > track - half else f"lies within {clearance / units:g} um of"
            closed.setdefault(track, f"{owner} at line {shape['line']} {kind} the track at {(track + low_edge) / units:g} um")
example = f", such as: {closed[min(closed)]}" if closed else ""
report(len(reserved) > 0 and not closed, "m7-reserved",
       f"{len(closed)} of {len(reserved)} reserved tracks closed by {len(m7_obstructions)} M7 obstructions "
       f"and {len(m7_pins)} M7 pin shapes{example}")

# other m7 tracks stay covered over the die, where the block's own wires run
spans = {}
for shape in m7_obstructions:
    low, high = across(shape["box"])
    first = bisect.bisect_left(others, low + half)
    last = bisect.bisect_right(others, high - half)
    for track in others[first:last]:
        spans.setdefault(track, []).append(along(shape["box"]))
open_tracks = []
for track in others:
    reach = 0
    for bottom, top in sorted(spans.get(track, [])):
        if bottom <= reach:
            reach = max(reach, top)
    if reach < die_along:
        open_tracks.append(track)
example = f", such as the track at {(open_tracks[0] + low_edge) / units:g} um" if open_tracks else ""
report(not open_tracks, "m7-cover",
       f"{len(others) - len(open_tracks)} of {len(others)} other M7 tracks under an obstruction over the whole block{example}")

# supply pins are the m9 straps
for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    shapes = pins.get(name, {}).get("shapes", [])
    straps = [shape for shape in shapes if shape["layer"] == "M9"]
    strays = sorted({shape["layer"] for shape in shapes if shape["layer"] != "M9"})
    verdict = name in pins and pins[name]["use"] == use and straps and not strays
    detail = f"{len(straps)} M9 port rectangles, USE {pins[name]['use']}" if name in pins else "no such pin"
    if strays:
        detail += f", also on {', '.join(strays)}"
    report(verdict, f"supply-{name}", detail)

signals = [name for name, data in pins.items() if data["use"] not in ("POWER", "GROUND")]
print(f"INFO pins: {len(signals)} signal, {len(pins) - len(signals)} supply, in {lef_path}")
if failures:
    print(f"check_lef: FAIL {' '.join(failures)}")
    sys.exit(1)
print("check_lef: PASS")
