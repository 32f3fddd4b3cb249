#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : cgra_tile layout against its floorplan and scan targets
# ============================================================================

import os
import re
import sys
from pathlib import Path

UTILIZATION = (61.0, 63.0)
TOP_SIGNAL_LAYER = "M6"
ROW_HEIGHT = 0.27
CHAINS = 2
CHAIN_BALANCE = 0.02
LOCKUP_CELL = "DLLx1_ASAP7_75t_L"

LEF_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"]
SETUP = Path("flow/lib/setup.tcl")
STAGES = [Path("flow/cgra_tile") / name for name in ("floorplan.tcl", "global_place.tcl", "place.tcl")]

passed = []
failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    (passed if condition else failures).append(message)


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_macros():
    sizes = {}
    for name in LEFS:
        macro = None
        for line in (LEF_DIR / name).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def sections(text):
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        found[name] = [entry.strip() for entry in match.group(1).split(";") if entry.strip()] if match else []
    return found


def read_def(path):
    text = Path(path).read_text().replace("\\", "")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = [(int(x) / units, int(y) / units, int(count), int(step) / units)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    parts = sections(text)

    components = {}
    for entry in parts["COMPONENTS"]:
        words = entry.split()
        components[words[1]] = words[2]

    pins = {}
    for entry in parts["PINS"]:
        words = entry.split()
        if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
            continue
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", entry)
        layer = re.search(r"LAYER (\S+)", entry)
        pins[words[1]] = (int(placed.group(1)) / units, int(placed.group(2)) / units, layer.group(1) if layer else None)

    nets = {}
    for entry in parts["NETS"]:
        words = entry.split()
        nets[words[1]] = re.findall(r"\( (\S+) (\S+) \)", entry)
    return die, rows, components, pins, nets


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def utilization(rows, components, sizes):
    core_area = sum(count * step * ROW_HEIGHT for _, _, count, step in rows)
    cell_area = sum(sizes.get(master, 0.0) for master in components.values())
    return 100.0 * cell_area / core_area


def check_outline(die, rows, components, sizes):
    width, height = die[2] - die[0], die[3] - die[1]
    check(abs(width - height) < 1e-3, f"die is square ({width:.3f} x {height:.3f} um)")

    core_left = min(x for x, _, _, _ in rows)
    core_right = max(x + count * step for x, _, count, step in rows)
    core_bottom = min(y for _, y, _, _ in rows)
    core_top = max(y for _, y, _, _ in rows) + ROW_HEIGHT
    check(abs((core_right - core_left) - (core_top - core_bottom)) < 1e-3,
          f"core is square ({core_right - core_left:.3f} x {core_top - core_bottom:.3f} um)")
    check(len(rows) % 2 == 0, f"row count is even ({len(rows)})")

    missing = sorted({master for master in components.values() if master not in sizes})
    check(not missing, f"every cell has a size ({', '.join(missing[:5]) or 'none missing'})")


def expected_edge(name):
    if re.match(r"(chain_in_|nbr_in_)", name):
        return "west"
    if re.match(r"(chain_out_|nbr_out_)", name):
        return "east"
    return "south"


def check_pins(die, pins):
    width, height = die[2] - die[0], die[3] - die[1]
    wrong = []
    for name, (x, y, layer) in pins.items():
        gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(gaps, key=gaps.get)
        if edge != expected_edge(name):
            wrong.append(f"{name} on {edge}")
    check(not wrong, f"{len(pins)} pins on their edges ({', '.join(wrong[:5]) or 'all'})")

    high = [name for name, (x, y, _) in pins.items() if expected_edge(name) != "south" and y > height / 3.0]
    check(not high, f"link pins in the southern third ({', '.join(high[:5]) or 'all'})")

    unmatched = []
    for name, (_, y, _) in pins.items():
        if expected_edge(name) != "west":
            continue
        partner = name.replace("_in_", "_out_")
        if partner not in pins or abs(pins[partner][1] - y) > 1e-3:
            unmatched.append(name)
    check(not unmatched, f"west and east link pins at equal heights ({', '.join(unmatched[:5]) or 'all'})")


def check_layers():
    match = re.search(r"set routing_layers\s+(M\d+)-(M\d+)", SETUP.read_text())
    layers = match.groups() if match else ("none", "none")
    check(match is not None and layers[0] in ("M1", "M2") and layers[1] == TOP_SIGNAL_LAYER,
          f"signal routing from {layers[0]} to {layers[1]}, within M1..{TOP_SIGNAL_LAYER}")
    unset = [stage.name for stage in STAGES if "set_routing_layers -signal $routing_layers" not in stage.read_text()]
    check(not unset, f"every layout stage applies these layers ({', '.join(unset) or 'all'})")


def read_chains(path):
    chains = []
    for line in Path(path).read_text().replace("\\", "").splitlines():
        words = line.split()
        if not words or words[0] == "#":
            continue
        if words[0] == "chain":
            chains.append({"scan_in": words[2], "scan_out": words[3], "cells": [], "lockup": None})
        elif words[0] == "lockup":
            chains[-1]["lockup"] = words[1]
        else:
            chains[-1]["cells"].append(words[1])
    return chains


def check_chains(path, components, nets):
    chains = read_chains(path)
    lengths = [len(chain["cells"]) for chain in chains]
    check(len(chains) == CHAINS, f"{CHAINS} scan chains ({len(chains)} listed)")
    if lengths:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        check(spread <= CHAIN_BALANCE, f"chains balanced within {100 * CHAIN_BALANCE:.0f}% ({lengths}, {100 * spread:.2f}%)")

    scan_flops = {name for name, master in components.items() if master.startswith("SDFH")}
    listed = [cell for chain in chains for cell in chain["cells"]]
    check(set(listed) == scan_flops and len(listed) == len(scan_flops),
          f"every scan flop in exactly one chain ({len(listed)} listed, {len(scan_flops)} placed)")

    net_of = {}
    for net, connections in nets.items():
        for connection in connections:
            net_of[connection] = net
    for index, chain in enumerate(chains):
        net = net_of.get(("PIN", chain["scan_in"]))
        traced = []
        while net is not None:
            readers = [inst for inst, pin in nets[net] if pin == "SI" and components.get(inst, "").startswith("SDFH")]
            if len(readers) != 1:
                break
            traced.append(readers[0])
            net = net_of.get((readers[0], "QN"))
        lockup = chain["lockup"]
        ends = (net is not None and (lockup, "D") in nets[net]
                and components.get(lockup) == LOCKUP_CELL
                and ("PIN", chain["scan_out"]) in nets.get(net_of.get((lockup, "Q")), []))
        check(traced == chain["cells"] and ends,
              f"chain {index} wired as listed from {chain['scan_in']} through {lockup} to {chain['scan_out']}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

if len(sys.argv) != 4:
    sys.exit("usage: check_floorplan.py FLOORPLAN.def PLACED.def CHAINS.txt")

# The target holds for the cells as synthesized, swapped to scan and tapped,
# so it is taken before placement repair adds buffers.
sizes = read_macros()
_, planned_rows, planned_components, _, _ = read_def(sys.argv[1])
planned = utilization(planned_rows, planned_components, sizes)
check(UTILIZATION[0] <= planned <= UTILIZATION[1],
      f"floorplan utilization {planned:.2f}% within {UTILIZATION[0]:.0f}..{UTILIZATION[1]:.0f}%")

die, rows, components, pins, nets = read_def(sys.argv[2])
print(f"info  placed utilization {utilization(rows, components, sizes):.2f}%")
check_outline(die, rows, components, sizes)
check_pins(die, pins)
check_layers()
check_chains(sys.argv[3], components, nets)

print(f"{len(passed)} passed, {len(failures)} failed")
sys.exit(1 if failures else 0)
