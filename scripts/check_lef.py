#!/usr/bin/env python3
# ============================================================================
# check_lef.py : abstract pins against the routed layout
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("lef", help="abstract of the block")
parser.add_argument("def_file", metavar="def", help="final DEF of the same block")
arguments = parser.parse_args()

# (x, y) of a pin shape in the orientation of its placement
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def fail(message):
    print(f"abstract check: {message}")
    print("FAIL")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Layout pins
# ----------------------------------------------------------------------------

def read_def(path):
    dbu = None
    die = None
    text = []
    special = []
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith(("PINS", "SPECIALNETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "PINS":
                text.append(line)
            elif section == "SPECIALNETS":
                special.append(line)
    if dbu is None or die is None or not text:
        fail(f"{path} has no units, die area or PINS section")

    pins = {}
    for entry in " ".join(text).split(";"):
        words = entry.split()
        if not words or words[0] != "-":
            continue
        name = words[1]
        pin = pins.setdefault(name, {"direction": None, "shapes": []})
        if "DIRECTION" in words:
            pin["direction"] = words[words.index("DIRECTION") + 1]
        ports = re.split(r"\+ PORT", entry) if "+ PORT" in entry else [entry]
        for port in ports:
            placement = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not placement:
                continue
            origin_x, origin_y, orient = int(placement.group(1)), int(placement.group(2)), placement.group(3)
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+ LAYER (\S+)(?: \+ \w+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                corners = [ORIENT[orient](int(x), int(y)) for x, y in ((x1, y1), (x2, y2))]
                xs = [origin_x + x for x, _ in corners]
                ys = [origin_y + y for _, y in corners]
                pin["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
    return dbu, die, pins, read_special(special)


# Supply wiring as rectangles by net, from its paths and shapes
def read_special(lines):
    nets = {}
    for entry in " ".join(lines).split(";"):
        match = re.match(r"\s*- (\S+)", entry)
        if not match:
            continue
        shapes = nets.setdefault(match.group(1), [])
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW) (\S+) (\d+)[^()]*\( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)",
                entry):
            half = int(width) // 2
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            if x1 == x2:
                shapes.append((layer, (x1 - half, min(y1, y2), x1 + half, max(y1, y2))))
            else:
                shapes.append((layer, (min(x1, x2), y1 - half, max(x1, x2), y1 + half)))
        for layer, x1, y1, x2, y2 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            shapes.append((layer, (int(x1), int(y1), int(x2), int(y2))))
    return nets


# ----------------------------------------------------------------------------
# Abstract pins
# ----------------------------------------------------------------------------

def read_lef(path, dbu):
    size = None
    pins = {}
    pin = layer = None
    in_port = False
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
        elif words[0] == "PIN":
            pin = pins.setdefault(words[1], {"direction": None, "shapes": []})
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "PORT" and pin is not None:
            in_port = True
        elif words[0] == "LAYER" and in_port:
            layer = words[1]
        elif words[0] == "RECT" and in_port:
            values = [round(float(value) * dbu) for value in words[-4:]]
            pin["shapes"].append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                          max(values[0], values[2]), max(values[1], values[3]))))
        elif words[0] == "END" and in_port and len(words) == 1:
            in_port = False
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in pins:
            pin = None
        elif words[0] == "OBS":
            pin = None
    if size is None:
        fail(f"{path} has no SIZE")
    return size, pins


# ----------------------------------------------------------------------------
# Pins, layers, shapes and sides
# ----------------------------------------------------------------------------

def side(box, width, height):
    x1, y1, x2, y2 = box
    sides = [name for name, touches in (("west", x1 <= 0), ("south", y1 <= 0),
                                        ("east", x2 >= width), ("north", y2 >= height)) if touches]
    return "+".join(sides) or "inside"


def within(inner, outer):
    return inner[0] >= outer[0] and inner[1] >= outer[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


for path in (arguments.lef, arguments.def_file):
    if not Path(path).is_file():
        fail(f"{path} does not exist")

dbu, die, layout, supplies = read_def(arguments.def_file)
size, abstract = read_lef(arguments.lef, dbu)
width, height = die[2] - die[0], die[3] - die[1]
problems = []
shapes = 0

if size != (width, height):
    problems.append(f"abstract size {size} against the die {width} x {height} (database units)")
for name in sorted(set(layout) - set(abstract)):
    problems.append(f"{name}: in the layout, missing from the abstract")

# A supply without a pin in the layout is reached through its own straps, so
# its abstract shapes are held against that wiring
for name in sorted(set(abstract) - set(layout)):
    if name not in supplies:
        problems.append(f"{name}: in the abstract, not a port of the layout")
        continue
    wiring = [(layer, (x1 - die[0], y1 - die[1], x2 - die[0], y2 - die[1]))
              for layer, (x1, y1, x2, y2) in supplies[name]]
    drawn = abstract[name]["shapes"]
    stray = [shape for shape in drawn if not any(wire[0] == shape[0] and within(shape[1], wire[1]) for wire in wiring)]
    if stray:
        problems.append(f"{name}: {len(stray)} abstract shapes lie on no wire of the net, the first {stray[0]}")
    top_layer = max((wire[0] for wire in wiring), key=lambda layer: int(layer.lstrip("M")), default=None)
    bare = [wire for wire in wiring if wire[0] == top_layer
            and not any(shape[0] == top_layer and within(shape[1], wire[1]) for shape in drawn)]
    if not wiring or bare:
        problems.append(f"{name}: {len(bare)} straps on {top_layer} have no shape in the abstract")
    shapes += len(drawn)

for name in sorted(set(layout) & set(abstract)):
    placed = [(layer, (x1 - die[0], y1 - die[1], x2 - die[0], y2 - die[1]))
              for layer, (x1, y1, x2, y2) in layout[name]["shapes"]]
    drawn = abstract[name]["shapes"]
    if layout[name]["direction"] != abstract[name]["direction"]:
        problems.append(f"{name}: direction {abstract[name]['direction']} against {layout[name]['direction']}")
    if not placed:
        problems.append(f"{name}: no shape in the layout")
    if not drawn:
        problems.append(f"{name}: no shape in the abstract")
    for layer, box in drawn:
        shapes += 1
        homes = [shape for shape in placed if shape[0] == layer and within(box, shape[1])]
        if not homes:
            layers = sorted({shape[0] for shape in placed})
            problems.append(f"{name}: {layer} {box} lies within no pin shape of the layout (layers {', '.join(layers)})")
        elif side(box, width, height) != side(homes[0][1], width, height):
            problems.append(f"{name}: on the {side(box, width, height)} side, the layout's pin on the "
                            f"{side(homes[0][1], width, height)}")
    for layer, box in placed:
        if not any(shape[0] == layer and within(shape[1], box) for shape in drawn):
            problems.append(f"{name}: layout shape {layer} {box} has no shape in the abstract")

for problem in problems[:40]:
    print(f"abstract check: {problem}")
if len(problems) > 40:
    print(f"abstract check: {len(problems) - 40} more")
print(f"abstract check: {len(layout)} ports, {shapes} abstract shapes, {len(problems)} problems, "
      f"{arguments.lef} against {arguments.def_file}")
if problems:
    print("FAIL")
    sys.exit(1)
print("PASS")
