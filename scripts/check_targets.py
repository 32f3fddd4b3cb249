#!/usr/bin/env python3
# ============================================================================
# check_targets.py : layout and design targets outside sign-off
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from fnmatch import fnmatch
from pathlib import Path

TILE_UTILIZATION = 62.0
UTILIZATION_BAND = 1.0
CHANNEL_LIMIT = 12.0
CHANNEL_PLAN = 10.0
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
CHAIN_BALANCE = 2.0
PLANNED_CELLS = {"cgra_tile": 25000, "cgra_array": 15000}
CELL_LIMITS = {"cgra_tile": 50000, "cgra_array": 30000}
IR_DROP_LIMIT = 3.0
POWER_MARGIN = 1.25
LATENCY_LIMIT = 5

LEF_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef"]
PHYSICAL_CELLS = ["TAPCELL*", "FILLER*", "DECAP*", "*ENDCAP*"]
TAP_CELLS = ["TAPCELL*"]

results = []


def report(name, measured, target, passed):
    results.append(passed)
    print(f"{'ok  ' if passed else 'FAIL'}  {name:<40} {measured:<28} {target}")


def missing(name, path):
    report(name, "input missing", str(path), False)


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def macro_sizes(extra_lefs):
    sizes = {}
    for path in [LEF_DIR / name for name in CELL_LEFS] + list(extra_lefs):
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, include_unplaced=False):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    components = []
    for entry in section.group(1).split(";"):
        words = entry.split()
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", entry)
        if len(words) >= 3 and words[0] == "-" and placed:
            components.append({"name": words[1].replace("\\", ""), "master": words[2],
                               "x": int(placed.group(1)) / units, "y": int(placed.group(2)) / units,
                               "orientation": placed.group(3)})
        elif len(words) >= 3 and words[0] == "-" and include_unplaced:
            components.append({"name": words[1].replace("\\", ""), "master": words[2],
                               "x": None, "y": None, "orientation": None})
    return {"units": units, "die": die, "rows": rows, "components": components}


def is_physical(master):
    return any(fnmatch(master, pattern) for pattern in PHYSICAL_CELLS)


def standard_cells(layout):
    return [part for part in layout["components"]
            if re.search(r"_ASAP7_75t_(L|SL|R)$", part["master"]) and not is_physical(part["master"])]


# ----------------------------------------------------------------------------
# Tile floorplan
# ----------------------------------------------------------------------------

def tile_utilization(tile, sizes):
    rows = tile["rows"]
    units = tile["units"]
    left = min(int(x) for x, _, _, _ in rows) / units
    bottom = min(int(y) for _, y, _, _ in rows) / units
    right = max(int(x) + int(count) * int(step) for x, _, count, step in rows) / units
    top = max(int(y) for _, y, _, _ in rows) / units + ROW_HEIGHT
    core_area = (right - left) * (top - bottom)

    # Cells and taps over the core, as the floorplan sizes it
    used = sum(sizes[part["master"]][0] * sizes[part["master"]][1] for part in tile["components"]
               if not is_physical(part["master"]) or any(fnmatch(part["master"], tap) for tap in TAP_CELLS))
    return 100.0 * used / core_area, left, right, bottom, top


# The target sizes the outline from the synthesized cells, the scan flops and
# the taps; the clock tree, repair and hold buffers then fill the core
# further, and that final figure is printed for information.
def check_tile(tile, sizes, floorplan):
    if floorplan:
        planned = tile_utilization(floorplan, sizes)[0]
        report("tile utilization at the floorplan", f"{planned:.1f}%",
               f"{TILE_UTILIZATION:.0f}% +- {UTILIZATION_BAND:.0f}",
               abs(planned - TILE_UTILIZATION) <= UTILIZATION_BAND)
    utilization, left, right, bottom, top = tile_utilization(tile, sizes)
    print(f"info  {'tile utilization, final':<40} {utilization:.1f}%")

    die_width = tile["die"][2] - tile["die"][0]
    die_height = tile["die"][3] - tile["die"][1]
    report("tile die square", f"{die_width:.3f} x {die_height:.3f} um", f"sides within {ROW_HEIGHT} um",
           abs(die_width - die_height) <= ROW_HEIGHT)
    report("tile core square", f"{right - left:.3f} x {top - bottom:.3f} um", f"sides within {ROW_HEIGHT} um",
           abs((right - left) - (top - bottom)) <= ROW_HEIGHT)
    return die_width, die_height


# ----------------------------------------------------------------------------
# Top floorplan
# ----------------------------------------------------------------------------

def check_top(top, tile_size, sizes):
    tile_width, tile_height = tile_size
    tiles = {}
    srams = {}
    for part in top["components"]:
        index = re.match(r"g_(tile|bank)\[(\d+)\]", part["name"])
        if part["master"] == "cgra_tile" and index:
            tiles[int(index.group(2))] = part
        elif part["master"] == "fakeram_256x64" and index:
            srams[int(index.group(2))] = part
    if sorted(tiles) != list(range(8)) or sorted(srams) != list(range(8)):
        report("top macros", f"{len(tiles)} tiles, {len(srams)} SRAMs", "8 and 8", False)
        return

    # Rows: tiles 0 to 3 west to east below, 4 to 7 east to west above
    lower = [tiles[index] for index in range(4)]
    upper = [tiles[index] for index in range(4, 8)]
    for index, part in tiles.items():
        expected = ("FS", "MX") if index < 4 else ("FN", "MY")
        report(f"tile {index} orientation", part["orientation"], " or ".join(expected), part["orientation"] in expected)
    report("lower row below upper row", f"{max(p['y'] for p in lower):.3f} < {min(p['y'] for p in upper):.3f} um",
           "tiles 0-3 lower", max(p["y"] for p in lower) + tile_height <= min(p["y"] for p in upper))
    report("lower row runs west to east", " ".join(f"{p['x']:.1f}" for p in lower), "x rising",
           all(a["x"] < b["x"] for a, b in zip(lower, lower[1:])))
    report("upper row runs east to west", " ".join(f"{p['x']:.1f}" for p in upper), "x falling",
           all(a["x"] > b["x"] for a, b in zip(upper, upper[1:])))

    # Channels between neighbours in a row
    widths = []
    for row in (lower, sorted(upper, key=lambda part: part["x"])):
        for west, east in zip(row, row[1:]):
            widths.append(east["x"] - (west["x"] + tile_width))
    report("channel width, widest", f"{max(widths):.3f} um", f"at most {CHANNEL_LIMIT:.0f} um", max(widths) <= CHANNEL_LIMIT)
    report("channel width against plan", f"{min(widths):.3f} to {max(widths):.3f} um",
           f"{CHANNEL_PLAN:.0f} um within one site", all(abs(width - CHANNEL_PLAN) <= SITE_WIDTH for width in widths))

    # The channels hold no logic cells
    cells = standard_cells(top)
    inside = 0
    for row in (lower, sorted(upper, key=lambda part: part["x"])):
        for west, east in zip(row, row[1:]):
            low, high = west["x"] + tile_width, east["x"]
            bottom, ceiling = west["y"], west["y"] + tile_height
            for part in cells:
                width = sizes.get(part["master"], (0.0, 0.0))[0]
                if part["x"] < high and part["x"] + width > low and bottom <= part["y"] < ceiling:
                    inside += 1
    report("logic cells in channels", str(inside), "0", inside == 0)

    # SRAM t lies in the column of tile t
    sram_width = sizes["fakeram_256x64"][0]
    for index in range(8):
        low = tiles[index]["x"]
        high = low + tile_width
        sram_low = srams[index]["x"]
        sram_high = sram_low + sram_width
        report(f"SRAM {index} in column of tile {index}", f"{sram_low:.1f}-{sram_high:.1f} in {low:.1f}-{high:.1f}",
               "inside", low <= sram_low and sram_high <= high)


# ----------------------------------------------------------------------------
# Threshold voltage share, scan chains, instance counts
# ----------------------------------------------------------------------------

def check_vt(level, path):
    if not Path(path).is_file():
        missing(f"SLVT share {level}", path)
        return
    output = subprocess.run([sys.executable, "scripts/vt_share.py", str(path)], capture_output=True, text=True)
    verdict = output.stdout.strip().splitlines()[-1] if output.stdout.strip() else output.stderr.strip()
    share = re.search(r"SLVT share (\S+)", verdict)
    report(f"SLVT share {level}", share.group(1) if share else verdict, "at most 28%", output.returncode == 0)


def chain_lengths(path):
    lengths = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["chain"]:
            lengths[int(words[1])] = int(words[4])
    return lengths


def check_chains(level, path, count):
    if not Path(path).is_file():
        missing(f"scan balance {level}", path)
        return
    lengths = chain_lengths(path)
    if len(lengths) != count:
        report(f"scan chains {level}", f"{len(lengths)} chains", f"{count}", False)
        return
    spread = 100.0 * (max(lengths.values()) - min(lengths.values())) / min(lengths.values())
    report(f"scan balance {level}", f"{min(lengths.values())}-{max(lengths.values())} flops, {spread:.2f}%",
           f"within {CHAIN_BALANCE:.0f}%", spread <= CHAIN_BALANCE)


def check_count(level, layout):
    cells = len(standard_cells(layout))
    ratio = cells / PLANNED_CELLS[level]
    report(f"instances {level}", f"{cells} ({ratio:.2f} x plan {PLANNED_CELLS[level]})",
           f"at most {CELL_LIMITS[level]}", cells <= CELL_LIMITS[level])


# ----------------------------------------------------------------------------
# Static IR drop, both levels added
# ----------------------------------------------------------------------------

def check_ir_drop(tile_report, top_report):
    drops = []
    for level, path in (("cgra_tile", tile_report), ("cgra_array", top_report)):
        try:
            drops.append(float(json.loads(Path(path).read_text())["figures"]["ir_drop_pct"]))
        except (OSError, KeyError, ValueError, TypeError):
            missing(f"IR drop {level}", path)
            return
    total = sum(drops)
    # Static drop scales with current, so 3% at 1.25 times the workload's
    # power is 2.4% at the workload's power
    scaled = total * POWER_MARGIN
    report("IR drop, tile + top", f"{drops[0]:.2f} + {drops[1]:.2f} = {total:.2f}%",
           f"under {IR_DROP_LIMIT / POWER_MARGIN:.1f}%", total < IR_DROP_LIMIT / POWER_MARGIN)
    report(f"IR drop at {POWER_MARGIN} x power", f"{scaled:.2f}%", f"under {IR_DROP_LIMIT:.0f}%", scaled < IR_DROP_LIMIT)


# ----------------------------------------------------------------------------
# Setup at SS in every mode, and the paths that touch an SRAM pin
# ----------------------------------------------------------------------------

MODES = {"cgra_tile": ["func", "shift", "capture"], "cgra_array": ["func", "shift", "capture", "mbist"]}


def check_setup_floor(floor_ps, tile_report, top_report):
    for level, path in (("cgra_tile", tile_report), ("cgra_array", top_report)):
        try:
            figures = json.loads(Path(path).read_text())["figures"]
        except (OSError, KeyError, ValueError, TypeError):
            missing(f"setup at SS, {level}", path)
            continue
        for mode in MODES[level]:
            key = f"setup_slack_{mode}_SS_ns"
            if key not in figures:
                report(f"setup at SS, {level}, {mode}", "no figure", f"at least +{floor_ps:.0f} ps", False)
                continue
            slack_ps = 1000.0 * float(figures[key])
            report(f"setup at SS, {level}, {mode}", f"{slack_ps:+.1f} ps", f"at least +{floor_ps:.0f} ps",
                   slack_ps >= floor_ps)


def check_sram_slack(top_run, reference):
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    import sram_slack
    try:
        for name, measured, limit, passed in sram_slack.compare(top_run, reference):
            report(name, measured, limit, passed)
    except SystemExit as error:
        report("SRAM paths", "input missing", str(error), False)


# ----------------------------------------------------------------------------
# Bank read to operand, from the RTL bench
# ----------------------------------------------------------------------------

def check_latency(bench):
    if not bench or not Path(bench).is_file():
        missing("bank read to operand", bench)
        return
    output = subprocess.run([str(bench), f"+max_cycles={LATENCY_LIMIT}"], capture_output=True, text=True)
    found = re.search(r"bank read to operand: (\d+) to (\d+) cycles", output.stdout)
    if not found:
        report("bank read to operand", "no figure", f"at most {LATENCY_LIMIT} cycles", False)
        print(output.stdout[-2000:] + output.stderr[-2000:])
        return
    worst = int(found.group(2))
    report("bank read to operand", f"{worst} cycles", f"at most {LATENCY_LIMIT} cycles",
           output.returncode == 0 and worst <= LATENCY_LIMIT)


def main():
    parser = argparse.ArgumentParser(description="targets that sign-off does not measure")
    parser.add_argument("--tile-def", default="build/cgra_tile/final/cgra_tile.def")
    parser.add_argument("--tile-floorplan", default="build/cgra_tile/floorplan.def")
    parser.add_argument("--top-def", default="build/cgra_array/final/cgra_array.def")
    parser.add_argument("--tile-lef", default="build/cgra_tile/views/cgra_tile.lef")
    parser.add_argument("--tile-chains", default="build/cgra_tile/scan_chains.txt")
    parser.add_argument("--top-chains", default="build/cgra_array/scan_chains.txt")
    parser.add_argument("--tile-report", default="build/signoff/cgra_tile/report.json")
    parser.add_argument("--top-report", default="build/signoff/cgra_array/report.json")
    parser.add_argument("--latency-bench", default="")
    parser.add_argument("--setup-floor-ps", type=float,
                        help="least setup slack at SS in every mode of both levels (900 MHz: 10 ps)")
    parser.add_argument("--top-run", help="the top's sign-off run, for the SRAM paths")
    parser.add_argument("--sram-reference", help="release 1.2's SRAM path slacks, which the top keeps")
    arguments = parser.parse_args()

    print(f"{'':6}{'target':<40} {'measured':<28} limit")
    tile_size = None
    sizes = macro_sizes([arguments.tile_lef] if Path(arguments.tile_lef).is_file() else [])

    if Path(arguments.tile_def).is_file():
        tile = read_def(arguments.tile_def)
        if Path(arguments.tile_floorplan).is_file():
            floorplan = read_def(arguments.tile_floorplan, include_unplaced=True)
        else:
            floorplan = None
            missing("tile floorplan utilization", arguments.tile_floorplan)
        tile_size = check_tile(tile, sizes, floorplan)
        check_count("cgra_tile", tile)
    else:
        missing("tile floorplan", arguments.tile_def)

    if not Path(arguments.top_def).is_file():
        missing("top floorplan", arguments.top_def)
    else:
        top = read_def(arguments.top_def)
        if tile_size:
            check_top(top, tile_size, sizes)
        else:
            missing("top floorplan, tile size", arguments.tile_def)
        check_count("cgra_array", top)

    check_vt("cgra_tile", arguments.tile_def)
    check_vt("cgra_array", arguments.top_def)
    check_chains("cgra_tile", arguments.tile_chains, 2)
    check_chains("cgra_array", arguments.top_chains, 16)
    check_ir_drop(arguments.tile_report, arguments.top_report)
    if arguments.setup_floor_ps is not None:
        check_setup_floor(arguments.setup_floor_ps, arguments.tile_report, arguments.top_report)
    if arguments.sram_reference:
        check_sram_slack(arguments.top_run, arguments.sram_reference)
    check_latency(arguments.latency_bench)

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
