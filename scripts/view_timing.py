#!/usr/bin/env python3
# ============================================================================
# view_timing.py : tile timing view against flat timing, port by port
# ============================================================================

import argparse
import csv
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("folder", help="folder with flat_CORNER.tsv and abstract_CORNER.tsv")
parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
parser.add_argument("--worst", type=int, default=3, help="ports listed for each corner and check")
parser.add_argument("--optimism", type=float, default=5.0,
                    help="ps by which the view may promise more slack than flat timing at any port")
arguments = parser.parse_args()

CHECKS = {"setup": "setup", "hold": "hold"}
CORNER_NAMES = {"slow": "SS", "fast": "FF", "typical": "TT"}


def read(path):
    if not path.is_file():
        sys.exit(f"view timing: {path} does not exist\nFAIL")
    slacks = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            for check in CHECKS:
                if row[check]:
                    slacks[(row["tile"], row["port"], check)] = float(row[check])
    return slacks


def read_references(path):
    if not path.is_file():
        sys.exit(f"view timing: {path} does not exist\nFAIL")
    with open(path) as handle:
        return {row["clock"]: row["reference"] for row in csv.DictReader(handle, delimiter="\t")}


# ----------------------------------------------------------------------------
# Worst ports of the flat design and the view's slack on them
# ----------------------------------------------------------------------------

folder = Path(arguments.folder)
rows = []
failures = []
for corner in arguments.corners:
    flat = read(folder / f"flat_{corner}.tsv")
    view = read(folder / f"abstract_{corner}.tsv")
    if not flat or not view:
        failures.append(f"{corner}: no timed port")
    # Both models must time the same port budgets, counted from the same registers
    flat_references = read_references(folder / f"flat_{corner}.references")
    view_references = read_references(folder / f"abstract_{corner}.references")
    for clock in sorted(set(flat_references) | set(view_references)):
        if flat_references.get(clock) != view_references.get(clock):
            failures.append(f"{corner}: the port budgets of {clock} count from {flat_references.get(clock) or 'no register'} "
                            f"flat and from {view_references.get(clock) or 'no register'} through the view")
    for check in CHECKS:
        ports = sorted((slack, key) for key, slack in flat.items() if key[2] == check)
        if not ports:
            failures.append(f"{corner} {check}: no timed port in flat timing")
        for slack, key in ports[:arguments.worst]:
            if key not in view:
                failures.append(f"{key[0]}/{key[1]}: timed flat, not through the view at {corner}")
                continue
            rows.append((CORNER_NAMES[corner], check, f"{key[0]}/{key[1]}", slack, view[key], view[key] - slack))
        common = {key: view[key] - flat[key] for key in flat if key in view and key[2] == check}
        if common:
            print(f"{CORNER_NAMES[corner]} {check}: {len(common)} ports, view minus flat from "
                  f"{min(common.values()):+.1f} to {max(common.values()):+.1f} ps")
        optimistic = sorted((difference, key) for key, difference in common.items() if difference > arguments.optimism)
        if optimistic:
            difference, key = optimistic[-1]
            failures.append(f"{corner} {check}: the view gives more slack than flat timing by over "
                            f"{arguments.optimism} ps at {len(optimistic)} ports, {difference:+.1f} ps at {key[0]}/{key[1]}")

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

print()
print(f"{'Corner':<7} {'Check':<6} {'Port':<34} {'Flat':>8} {'View':>8} {'View-flat':>10}")
for corner, check, port, flat_slack, view_slack, difference in rows:
    print(f"{corner:<7} {check:<6} {port:<34} {flat_slack:8.1f} {view_slack:8.1f} {difference:+10.1f}")
print()
for failure in failures:
    print(f"FAIL  {failure}")
if failures:
    print("FAIL")
    sys.exit(1)
print("PASS")
