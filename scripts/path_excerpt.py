#!/usr/bin/env python3
# ============================================================================
# path_excerpt.py : short excerpts of the worst timing paths
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

ROW = re.compile(r"(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\((\S+)\)")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack")
ARRIVAL = re.compile(r"^\s*(-?\d+\.\d+)\s+data arrival time")


class Unreadable(Exception):
    pass


# Paths of an OpenSTA report, each with its points and slack
def read_paths(path, scale):
    paths = []
    current = None
    for line in Path(path).read_text().splitlines():
        if line.startswith("Startpoint:"):
            current = {"start": line.split(None, 1)[1], "end": None, "launch": [], "capture": [],
                       "slack": None, "arrival": None, "side": "launch", "lines": []}
            paths.append(current)
            continue
        if current is None:
            continue
        if line.startswith("Endpoint:"):
            current["end"] = line.split(None, 1)[1]
        elif ARRIVAL.match(line) and current["arrival"] is None:
            current["arrival"] = float(ARRIVAL.match(line).group(1)) * scale
            current["side"] = "capture"
        elif SLACK.match(line) and current["slack"] is None:
            current["slack"] = float(SLACK.match(line).group(1)) * scale
        else:
            found = ROW.search(line)
            if found:
                delay, time, edge, pin, cell = found.groups()
                current[current["side"]].append((float(delay) * scale, float(time) * scale, edge, pin, cell))
            elif line.strip().endswith(("clock uncertainty", "clock reconvergence pessimism",
                                        "library setup time", "library hold time")):
                words = line.split()
                current["lines"].append((" ".join(words[2:]), float(words[0]) * scale))
    for path in paths:
        if path["slack"] is None or not path["launch"]:
            raise Unreadable(f"{path}: a path without slack or points")
    return paths


# The launching register's clock pin splits the clock from the data
def excerpt(label, path):
    points = path["launch"]
    # An input port's path shows the clock of its reference register first
    name = path["start"].split()[0]
    if "(input port" in path["start"]:
        start = next((i for i, point in enumerate(points) if point[3] == name), None)
    else:
        start = next((i for i, point in enumerate(points) if point[3].endswith(("/CLK", "/clk"))), None)
    if start is None:
        raise Unreadable(f"the path from {name} has no start point")
    clock_at = points[start][1]
    data = points[start + 1:]
    lines = [f"{label}: slack {path['slack']:+.1f} ps",
             f"  startpoint  {path['start']}",
             f"  endpoint    {path['end']}",
             ("  input delay, clock included".ljust(36) if points[start][4] == "in"
              else "  launch clock at the startpoint".ljust(36)) + f"{clock_at:8.1f} ps"]
    if data:
        first = data[0]
        label = f"  first cell ({first[4].split('_ASAP7')[0]})" if points[start][4] == "in" else "  clock to output"
        lines.append(label.ljust(36) + f"{first[0]:8.1f} ps")
        rest = data[1:]
        if rest:
            heaviest = sorted(rest, key=lambda point: -point[0])[:3]
            names = ", ".join(f"{point[4].split('_ASAP7')[0]} {point[0]:.1f}" for point in heaviest)
            lines.append(f"  {len(rest)} more cells".ljust(36) + f"{sum(point[0] for point in rest):8.1f} ps"
                         f"   (largest: {names})")
    lines.append(f"  data arrival".ljust(36) + f"{path['arrival']:8.1f} ps")
    capture = path["capture"]
    if capture:
        lines.append(f"  capture clock at the endpoint".ljust(36) + f"{capture[-1][1]:8.1f} ps")
    for name, value in path["lines"]:
        lines.append(f"  {name}".ljust(36) + f"{value:8.1f} ps")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="short excerpts of the worst timing paths")
    parser.add_argument("--label", required=True)
    parser.add_argument("--unit", choices=["ns", "ps"], default="ns", help="time unit of the reports")
    parser.add_argument("reports", nargs="+", help="OpenSTA path reports; the worst path over all is shown")
    arguments = parser.parse_args()
    scale = 1000.0 if arguments.unit == "ns" else 1.0
    found = []
    for report in arguments.reports:
        if not Path(report).is_file():
            print(f"path excerpt: {report} does not exist")
            return 1
        try:
            paths = read_paths(report, scale)
        except (Unreadable, ValueError, IndexError) as error:
            print(f"path excerpt: {report}: {error}")
            return 1
        if not paths:
            print(f"path excerpt: {report} holds no path")
            return 1
        found.extend((path["slack"], report, path) for path in paths)
    slack, report, path = min(found, key=lambda item: item[0])
    try:
        text = excerpt(f"{arguments.label} ({Path(report).parent.parent.name} mode)"
                  if Path(report).parent.parent.name in ("func", "shift", "capture", "mbist")
                       else arguments.label, path)
    except Unreadable as error:
        print(f"path excerpt: {report}: {error}")
        return 1
    print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
