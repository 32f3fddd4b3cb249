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
#
# Where the earlier run's JSON files were not kept, the before side is read
# from a table that this script wrote into a run record, from its After
# column: --before-record RECORD --before-table "Table 4." in place of
# BEFORE.json. The table's rows are rounded to 1 uW, so its groups may miss
# its total by up to 0.5 uW a row; the script fails if they miss it by
# more, if the table is not found, or if a row of it does not parse.
#
#   power_compare.py --before-record runs/R29_release_1_3.rst \
#     --before-table "Table 4." AFTER.json --title "Table 3. ..."

import argparse
import json
import re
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
    check_sum(name, data, 0.0005)
    return data


def check_sum(name, data, tolerance):
    total = sum(data["groups"].get(group, 0.0) for group in GROUPS)
    if abs(total - data["power_mw"]) > tolerance:
        fail(f"{name}: the groups add up to {total:.3f} mW, power_mw is {data['power_mw']:.3f}")


def load_table(record, prefix):
    """The After column of a table that this script wrote into a record."""
    path = Path(record)
    if not path.is_file():
        fail(f"{record} is missing")
    lines = path.read_text().splitlines()
    starts = [index for index, line in enumerate(lines) if line.startswith(f".. table:: {prefix}")]
    if len(starts) != 1:
        fail(f"{record}: {len(starts)} tables titled '{prefix}', expected one")
    name = f"{record}, {prefix}"
    rules = 0
    data = {"groups": {}, "units": {}, "power_mw": None}
    for line in lines[starts[0] + 1:]:
        if not line.strip():
            if rules:
                break
            continue
        if set(line.strip()) <= {"=", " "}:
            rules += 1
            if rules == 3:
                break
            continue
        if rules == 1:
            if line.split()[:3] != ["Row", "Before", "After"]:
                fail(f"{name}: header '{line.strip()}' does not parse")
            continue
        fields = re.match(r"^\s+(total|group: [a-z ]+?|unit: .+?)\s{2,}(-?[0-9.]+)\s+(-?[0-9.]+)\s+([-+][0-9.]+)\s*$", line)
        if not fields:
            fail(f"{name}: row '{line.strip()}' does not parse")
        row, after = fields.group(1), float(fields.group(3))
        if row == "total":
            data["power_mw"] = after
        elif row.startswith("group: "):
            if row[7:] not in GROUPS:
                fail(f"{name}: unknown group '{row[7:]}'")
            data["groups"][row[7:]] = after
        else:
            data["units"][row[6:]] = {"table": after}
    if rules != 3 or data["power_mw"] is None or len(data["groups"]) != len(GROUPS) or not data["units"]:
        fail(f"{name}: the table ends before its total, groups and units")
    check_sum(name, data, 0.0005 * (len(GROUPS) + 1))
    return data


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+", help="BEFORE.json AFTER.json, or AFTER.json with --before-record")
    parser.add_argument("--before-record", help="run record that holds the before side as a table")
    parser.add_argument("--before-table", help="start of that table's title, such as 'Table 4.'")
    parser.add_argument("--title", required=True)
    args = parser.parse_args()
    if args.before_record or args.before_table:
        if not (args.before_record and args.before_table) or len(args.files) != 1:
            fail("--before-record and --before-table go together, with AFTER.json alone")
        before, after = load_table(args.before_record, args.before_table), load(args.files[0])
    else:
        if len(args.files) != 2:
            fail("BEFORE.json and AFTER.json expected")
        before, after = load(args.files[0]), load(args.files[1])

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
