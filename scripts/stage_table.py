#!/usr/bin/env python3
# ============================================================================
# stage_table.py : depth and wire share of each stage's worst path
# ============================================================================

import re
import sys

POINT = re.compile(r"^\s*(?:\d+\s+)?(-?\d+\.\d)\s+(-?\d+\.\d)\s+[v^]\s+(\S+)\s+\((\S+)\)")
SLACK = re.compile(r"^\s*(-?\d+\.\d)\s+slack")


def parse(path):
    stages = []
    current = None
    for line in open(path):
        if line.startswith("STAGE "):
            current = {"name": line[6:].strip(), "points": [], "slack": None, "clock": True}
            stages.append(current)
        elif current is None:
            continue
        elif line.startswith("REGISTERS "):
            current["registers"] = int(line.split()[1])
        elif line.startswith("NEAR "):
            current["near"] = int(line.split()[1])
        elif "data arrival time" in line:
            current["clock"] = None
        elif SLACK.match(line) and current["slack"] is None:
            current["slack"] = float(SLACK.match(line).group(1))
        elif current["clock"] is not None:
            found = POINT.match(line)
            if found:
                current["points"].append((float(found.group(1)), found.group(3), found.group(4)))
    return stages


def main():
    if len(sys.argv) != 2:
        print("usage: stage_table.py STAGE_PATHS")
        return 2
    stages = parse(sys.argv[1])
    if not stages:
        print(f"{sys.argv[1]}: no stage found")
        return 1
    print(f"{'stage':<36} {'regs':>5} {'<10%':>5} {'slack':>7} {'cells':>5} {'cell ps':>8} {'wire ps':>8} {'wire':>5}")
    for stage in stages:
        points = stage["points"]
        # A point on the instance before it is an arc through that cell; a
        # point on a new instance is its input pin, reached over a wire
        start = next((i for i, point in enumerate(points) if point[1].endswith("/CLK") or point[2] == "in"), None)
        if start is None or stage["slack"] is None:
            print(f"{stage['name']}: path not parsed")
            return 1
        if points[start][2] == "in":
            stage["name"] += f" (from {points[start][1]})"
        cells, wires, depth = [], [], set()
        previous = points[start][1].rsplit("/", 1)[0]
        for delay, pin, _ in points[start + 1:]:
            instance = pin.rsplit("/", 1)[0]
            if instance == previous:
                cells.append(delay)
                depth.add(instance)
            else:
                wires.append(delay)
            previous = instance
        cell_delay = sum(cells)
        wire_delay = sum(wires)
        share = 100.0 * wire_delay / (cell_delay + wire_delay)
        print(f"{stage['name']:<36} {stage['registers']:>5} {stage['near']:>5} {stage['slack']:>7.1f} "
              f"{len(depth):>5} {cell_delay:>8.1f} {wire_delay:>8.1f} {share:>4.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
