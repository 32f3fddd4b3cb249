#!/usr/bin/env python3
# ============================================================================
# power_compare.py : a level's power by group and unit, before and after
# ============================================================================
#
# Reads two JSON files that scripts/power_breakdown.py wrote for the same
# level (--json), and prints one reStructuredText table: each group and each
# unit in mW before, after, and the change. A unit found on one side only is
# shown with 0 on the other. The script fails if either file is missing or
# lacks a section, or if its groups do not add up to its power_mw.
#
#   power_compare.py BEFORE.json AFTER.json --title "Table 3. ..."

import argparse
import json
import sys
from pathlib import Path

GROUPS = ["clock network", "registers", "combinational", "macros"]


def fail(message):
    sys.exit("power_compare: " + message)


def load(name):
    path = Path(name)
    if not path.is_file():
        fail(f"{name} is missing")
    data = json.loads(path.read_text())
    for key in ("groups", "units", "power_mw"):
        if key not in data:
            fail(f"{name} has no {key}")
    total = sum(data["groups"].get(group, 0.0) for group in GROUPS)
    if abs(total - data["power_mw"]) > 0.0005:
        fail(f"{name}: the groups add up to {total:.3f} mW, power_mw is {data['power_mw']:.3f}")
    return data


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--title", required=True)
    args = parser.parse_args()
    before, after = load(args.before), load(args.after)

    rows = [("total", before["power_mw"], after["power_mw"])]
    rows += [(f"group: {group}", before["groups"].get(group, 0.0), after["groups"].get(group, 0.0)) for group in GROUPS]
    units = list(before["units"]) + [unit for unit in after["units"] if unit not in before["units"]]
    for unit in units:
        rows.append((f"unit: {unit}", sum(before["units"].get(unit, {}).values()),
                     sum(after["units"].get(unit, {}).values())))

    width = max(len(row[0]) for row in rows)
    rule = f"   {'=' * width}  {'=' * 9}  {'=' * 9}  {'=' * 9}"
    print(f".. table:: {args.title}\n")
    print(rule)
    print(f"   {'Row':<{width}}  {'Before':<9}  {'After':<9}  {'Change':<9}")
    print(rule)
    for name, first, second in rows:
        print(f"   {name:<{width}}  {first:<9.3f}  {second:<9.3f}  {second - first:<+9.3f}")
    print(rule)


if __name__ == "__main__":
    main()
