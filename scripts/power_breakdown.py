#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : a level's power by group, kind and unit
# ============================================================================
#
# Reads a sign-off run's power check: power/instances.tsv (each instance's
# internal, switching and leakage power), the final netlist that it was
# computed on (layout/final.v) and report.json (power_mw), together with the
# clock pin table of clock_pin_power.tcl, and writes the level's power
#
#   by group: clock network (clock buffers and inverters traced from the clock
#             ports, clock gates, and the registers' clock pins), registers
#             (the rest of their power), combinational cells, macros;
#   by kind:  internal, switching, leakage, and what sign-off adds for macros
#             (power.macro_mw, and each hardened block at its own run's power);
#   by unit:  the tile's PEs (multiplier, adder path, accumulators, switchbox,
#             context store), merge, chain, control, clock tree, hold and
#             repair buffers; the top's spine, load port, result buffer,
#             address generators, register block and AXI slave, MBIST
#             controller, TAP, sequencer, hold and repair buffers, clock tree,
#             SRAMs and tiles.
#
# A cell that no unit takes is counted under "unplaced" and listed. The
# groups must add up to sign-off's power_mw within 1 nW, or the script fails;
# so it does on a missing file, an unparsed line or a register without its
# clock pin's share.

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow" / "lib"))
import tile_units  # noqa: E402

GROUPS = ["clock network", "registers", "combinational", "macros"]
KINDS = ["internal", "switching", "leakage", "added for macros"]

REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER_OR_INVERTER = re.compile(r"^(BUF|INV|HB|CKINV)")
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
HOLD = re.compile(r"^hold\d+$")
REPAIR = re.compile(r"^(rebuffer|input|output|split|wire|place|load_slew|max_cap|max_length)\d+$")

CLOCK_PORTS = {"tile": ["clk"], "top": ["clk", "axi_clk", "jtag_tck"]}
MACROS = {"fakeram_256x64": "SRAMs", "cgra_tile": "tiles"}

TILE_UNITS = [
    ("pe0.multiplier", "PE0 multiplier"), ("pe0.adder", "PE0 adder path"), ("pe0.accumulator", "PE0 accumulators"),
    ("pe1.multiplier", "PE1 multiplier"), ("pe1.adder", "PE1 adder path"), ("pe1.accumulator", "PE1 accumulators"),
    ("pe0.switchbox", "PE0 switchbox"), ("pe1.switchbox", "PE1 switchbox"),
    ("pe0.context", "PE0 context store"), ("pe1.context", "PE1 context store"), ("context", "context read-back"),
    ("merge", "merge"), ("chain", "chain buffers"),
    ("pe0.control", "PE0 control"), ("pe1.control", "PE1 control"), ("control", "tile control"),
]

TOP_RULES = [
    (r"u_spine\.", "spine"),
    (r"u_load_port\.", "load port"),
    (r"u_result_buffer\.", "result buffer"),
    (r"g_bank\[\d+\]\.u_addr_gen\.", "address generators"),
    (r"(u_registers|u_axi_slave|u_axi_reset)\.", "register block and AXI slave"),
    (r"u_mbist\.", "MBIST controller"),
    (r"u_tap\.", "TAP"),
    (r"u_sequencer\.", "sequencer"),
    (r"(u_core_reset\.|tile_rst_n\[|core_in_reset|tiles_released)", "resets"),
    (r"scan_lockup_", "scan lockup latches"),
]
TOP_UNITS = [unit for _, unit in TOP_RULES] + ["top control"]


def top_register_unit(name):
    for pattern, unit in TOP_RULES:
        if re.match(pattern, name):
            return unit
    return "top control"


def fail(message):
    sys.exit("power_breakdown: " + message)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_table(path, columns):
    if not path.is_file():
        fail(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != columns:
        fail(f"{path}: the header is not {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            fail(f"{path}:{number}: {len(fields)} fields, not {len(columns)}")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: a power is not a number: {line}")
        rows.append((fields[0], fields[1], values))
    if not rows:
        fail(f"{path} has no instance")
    return rows


def read_power_mw(run):
    report = run / "report.json"
    if not report.is_file():
        fail(f"{report} is missing")
    figures = json.loads(report.read_text()).get("figures", {})
    if "power_mw" not in figures:
        fail(f"{report} has no power_mw")
    return float(figures["power_mw"])


# Cells that the clock reaches through buffers, inverters and clock gates,
# from the clock ports
def clock_network(cells, directions, ports):
    loads = defaultdict(list)
    outputs = defaultdict(list)
    for name, master, connections in cells:
        for pin, net in connections.items():
            direction = directions.get(master, {}).get(pin)
            if direction == "input":
                loads[net].append((name, master))
            elif direction == "output":
                outputs[name].append(net)
    network = set()
    pending = [port for port in ports if port in loads]
    seen = set(pending)
    while pending:
        net = pending.pop()
        for name, master in loads[net]:
            if name in network or not (BUFFER_OR_INVERTER.match(master) or CLOCK_GATE.match(master)):
                continue
            network.add(name)
            for out in outputs[name]:
                if out not in seen:
                    seen.add(out)
                    pending.append(out)
    return network


# ----------------------------------------------------------------------------
# Breakdown
# ----------------------------------------------------------------------------

def breakdown(arguments):
    run = Path(arguments.run)
    instances = read_table(run / "power" / "instances.tsv",
                           ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"])
    clock_pins = {name: values[0] for name, _, values in
                  read_table(Path(arguments.clock_pins), ["instance", "cell", "clock_internal_w"])}
    power_mw = read_power_mw(run)
    netlist = run / "layout" / "final.v"
    if not netlist.is_file():
        fail(f"{netlist} is missing")

    directions = tile_units.read_directions(arguments.lef)
    cells = tile_units.read_netlist(netlist)
    masters = {name: master for name, master, _ in cells}
    if arguments.level == "tile":
        units = tile_units.assign(netlist, arguments.lef)
        names = dict(TILE_UNITS)
        order = [label for _, label in TILE_UNITS]
    else:
        units = tile_units.assign(netlist, arguments.lef, register_unit=top_register_unit,
                                  gate_unit=top_register_unit, units_list=TOP_UNITS, macros=set(MACROS))
        names = {unit: unit for unit in TOP_UNITS}
        order = list(TOP_UNITS)
    order += ["hold buffers", "repair buffers", "clock tree", "SRAMs", "tiles", "physical cells", "unplaced"]
    network = clock_network(cells, directions, CLOCK_PORTS[arguments.level])

    # Macros that sign-off adds: each tile at its own run's power, and the
    # rest (power.macro_mw) shared equally among the SRAMs
    tile_power_mw = read_power_mw(Path(arguments.tile_run)) if arguments.tile_run else 0.0
    counts = defaultdict(int)
    for _, cell, _ in instances:
        counts[cell] += 1
    listed_mw = sum(values[0] + values[1] + values[2] for _, _, values in instances) * 1e3
    added_mw = power_mw - listed_mw
    tiles_mw = counts["cgra_tile"] * tile_power_mw
    if counts["cgra_tile"] and not arguments.tile_run:
        fail("the level holds tiles: give --tile-run")
    sram_added_mw = added_mw - tiles_mw
    if counts["fakeram_256x64"] == 0 and abs(sram_added_mw) > 1e-6:
        fail(f"sign-off's power_mw is {added_mw:.6f} mW over the instances' sum, with no macro to take it")
    if sram_added_mw < -1e-6:
        fail(f"the tiles' {tiles_mw:.6f} mW exceed what sign-off added ({added_mw:.6f} mW)")

    group = defaultdict(float)
    kind = defaultdict(float)
    unit_group = defaultdict(lambda: defaultdict(float))
    unit_cells = defaultdict(int)
    unplaced = []
    for name, cell, (internal, switching, leakage, total) in instances:
        if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
            fail(f"{name}: the kinds do not add up to its total")
        internal, switching, leakage = internal * 1e3, switching * 1e3, leakage * 1e3
        kind["internal"] += internal
        kind["switching"] += switching
        kind["leakage"] += leakage
        own = internal + switching + leakage
        shares = {}
        if cell in MACROS:
            unit = MACROS[cell]
            extra = tiles_mw / counts[cell] if cell == "cgra_tile" else sram_added_mw / counts[cell]
            kind["added for macros"] += extra
            shares["macros"] = own + extra
        elif PHYSICAL_ONLY.match(cell):
            unit = "physical cells"
            shares["combinational"] = own
        elif name in network or CLOCK_GATE.match(cell):
            unit = "clock tree"
            shares["clock network"] = own
        elif REGISTER.match(cell):
            if name not in clock_pins:
                fail(f"register {name} has no clock pin share in {arguments.clock_pins}")
            pin = min(clock_pins[name] * 1e3, internal)
            shares["clock network"] = pin
            shares["registers"] = own - pin
            unit = names.get(units.get(name))
        else:
            shares["combinational"] = own
            if HOLD.match(name):
                unit = "hold buffers"
            elif REPAIR.match(name):
                unit = "repair buffers"
            else:
                unit = names.get(units.get(name))
        if unit is None:
            unit = "unplaced"
            unplaced.append(name)
        unit_cells[unit] += 1
        for key, value in shares.items():
            group[key] += value
            unit_group[unit][key] += value

    total = sum(group.values())
    if abs(total - power_mw) > 1e-6:
        fail(f"the groups add up to {total:.6f} mW, sign-off's power_mw is {power_mw:.6f} mW")
    if abs(sum(kind.values()) - power_mw) > 1e-6:
        fail(f"the kinds add up to {sum(kind.values()):.6f} mW, not {power_mw:.6f} mW")
    missing = set(clock_pins) - set(masters)
    if missing:
        fail(f"{len(missing)} clock pin rows name no cell of the netlist, such as {sorted(missing)[0]}")
    return power_mw, group, kind, unit_group, unit_cells, order, unplaced


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)))
    lines += [rule, ""]
    return "\n".join(lines)


def report(arguments, result):
    power_mw, group, kind, unit_group, unit_cells, order, unplaced = result

    def share(value):
        return f"{100.0 * value / power_mw:.1f}%"

    text = [f"Power of {arguments.name} by group, kind and unit (mW), from {arguments.run}; "
            f"sign-off's power_mw {power_mw:.3f}", ""]
    rows = [[g, f"{group[g]:.3f}", share(group[g])] for g in GROUPS]
    rows.append(["total", f"{sum(group.values()):.3f}", share(sum(group.values()))])
    text.append(table("By group", ["group", "mW", "share"], rows))
    rows = [[k, f"{kind[k]:.3f}", share(kind[k])] for k in KINDS]
    text.append(table("By kind", ["kind", "mW", "share"], rows))
    rows = []
    for unit in order:
        if unit not in unit_group:
            continue
        values = unit_group[unit]
        rows.append([unit, unit_cells[unit]] + [f"{values.get(g, 0.0):.3f}" for g in GROUPS]
                    + [f"{sum(values.values()):.3f}", share(sum(values.values()))])
    text.append(table("By unit (the registers' clock pins count in their unit, under clock network)",
                      ["unit", "cells"] + GROUPS + ["total", "share"], rows))
    if unplaced:
        text.append("Unplaced cells: " + " ".join(sorted(unplaced)))
    else:
        text.append("Unplaced cells: none")
    return "\n".join(text) + "\n"


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="a level's power by group, kind and unit")
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    parser.add_argument("--name", required=True, help="the configuration's name, for the title")
    parser.add_argument("--run", required=True, help="the sign-off run's folder")
    parser.add_argument("--clock-pins", required=True, help="table of clock_pin_power.tcl")
    parser.add_argument("--tile-run", help="the tile's sign-off run, whose power_mw each tile counts at")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with every master's pin directions")
    parser.add_argument("--output", help="file to write the tables to")
    parser.add_argument("--json", help="file to write the figures to")
    arguments = parser.parse_args()
    result = breakdown(arguments)
    text = report(arguments, result)
    if arguments.output:
        Path(arguments.output).write_text(text)
    if arguments.json:
        power_mw, group, kind, unit_group, unit_cells, order, unplaced = result
        Path(arguments.json).write_text(json.dumps({
            "power_mw": power_mw, "groups": group, "kinds": kind,
            "units": {unit: dict(values) for unit, values in unit_group.items()},
            "unplaced": sorted(unplaced)}, indent=1, sort_keys=True) + "\n")
    sys.stdout.write(text)
