#!/usr/bin/env python3
# ============================================================================
# untimed_units.py : register clock pins without a clock edge, by unit
# ============================================================================
"""Counts the register clock pins that a flat timing session found without
a clock edge (one pin a line, as scripts/flat_timing.tcl writes them when
UNCLOCKED_LIST is set), by unit: the tiles' FMAs, the rest of the tiles, and
each unit of the top with its generate indices dropped. A line that is not a
pin of a tile or of the top's netlist stops the count with an error."""

import re
import sys

TILE_PIN = re.compile(r"^g_tile\[\d+\]\.u_tile/(\S+)/CLK$")
TOP_PIN = re.compile(r"^([A-Za-z_][\w\[\].]*?)\.[^/]+/CLK$")


def unit_of(pin):
    tile = TILE_PIN.match(pin)
    if tile:
        return "tiles, FMA" if ".u_fma." in tile.group(1) else "tiles, other"
    top = TOP_PIN.match(pin)
    if top and "/" not in pin[:-4]:
        parts = pin.split(".")
        unit = parts[0]
        if re.fullmatch(r"g_\w+\[\d+\]", unit) and len(parts) > 2:
            unit = f"{unit}.{parts[1]}"
        return "top, " + re.sub(r"\[\d+\]", "[*]", unit)
    return None


def main(argv):
    if len(argv) != 2:
        print("usage: untimed_units.py PINS", file=sys.stderr)
        return 2
    counts = {}
    total = 0
    with open(argv[1]) as handle:
        for number, line in enumerate(handle, 1):
            pin = line.strip()
            unit = unit_of(pin)
            if unit is None:
                print(f"untimed_units: line {number} unparsed: {line.rstrip()}", file=sys.stderr)
                return 1
            counts[unit] = counts.get(unit, 0) + 1
            total += 1
    if not total:
        print("untimed_units: no pins listed", file=sys.stderr)
        return 1
    for unit in sorted(counts, key=lambda name: (-counts[name], name)):
        print(f"{counts[unit]:8d}  {unit}")
    print(f"{total:8d}  in all")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
