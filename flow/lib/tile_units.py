#!/usr/bin/env python3
# ============================================================================
# tile_units.py : unit of every cell of the routed tile
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# ----------------------------------------------------------------------------
# Units, in the order of the report and of the tie break
# ----------------------------------------------------------------------------

UNITS = [
    "pe0.multiplier", "pe0.adder", "pe0.accumulator",
    "pe1.multiplier", "pe1.adder", "pe1.accumulator",
    "pe0.switchbox", "pe1.switchbox",
    "pe0.context", "pe1.context", "context",
    "merge",
    "chain", "pe0.control", "pe1.control", "control",
    "clock", "buffer",
]

# Register names to units inside a PE, the first match wins. The accumulator
# is the FMA result register, which feeds the addend back, together with the
# PE's five partials, so the rounding ahead of it counts there too.
PE_RULES = [
    (r"u_fma\.stage\d+_(valid|side)\b", "control"),
    (r"u_fma\.out_(valid|side)\b", "control"),
    (r"u_fma\.stage1_product_(low|high)\b", "multiplier"),
    (r"u_fma\.stage2_product\[", "multiplier"),
    (r"u_fma\.stage\d+_", "adder"),
    (r"u_fma\.out_(result|flags)\b", "accumulator"),
    (r"partial\[", "accumulator"),
    (r"u_context\.", "context"),
    (r"select_constant\b", "context"),
    (r"(operand_a|operand_b|forward_data|previous_broadcast)\b", "switchbox"),
    (r"", "control"),
]
TILE_RULES = [
    (r"u_merge\.", "merge"),
    (r"u_chain_(in|out)\.", "chain"),
    # The read-back register is mostly the context stores' read port
    (r"cfg_(rdata|rvalid)\b", "context"),
    (r"", "control"),
]

REGISTERS = re.compile(r"^(SDF|DFF|DHL|DLL)")
CLOCK_GATES = re.compile(r"^ICG")
BUFFERS = re.compile(r"^(BUF|HB)")
# Repeaters that the layout flow inserts, inverters among them
REPEATERS = re.compile(r"^(rebuffer|hold|input|output|split|wire)\d+$")
CLOCK_TREE = re.compile(r"^clk(buf|load|net)")
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# Only data and clock-gate enable pins end a cone, so the scan chain and the
# scan enable tree do not pull gates towards the registers they reach.
ENDPOINT_PINS = {"D", "ENA"}


def register_unit(name):
    pe = re.match(r"u_pe([01])\.(.*)$", name)
    if pe:
        for pattern, unit in PE_RULES:
            if re.match(pattern, pe.group(2)):
                return "pe" + pe.group(1) + "." + unit
    for pattern, unit in TILE_RULES:
        if re.match(pattern, name):
            return unit
    return "control"


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master, pin = words[1], None
                directions.setdefault(master, {})
            elif len(words) >= 2 and words[0] == "PIN" and master:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1].lower()
            elif len(words) >= 2 and words[0] == "END" and words[1] == master:
                master = pin = None
    return directions


INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    body = text[text.index(";") + 1:]
    cells = []
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "inout", "wire", "assign", "endmodule"):
            continue
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            if net:
                connections[pin] = plain(net)
        cells.append((plain(name), master, connections))
    return cells


# ----------------------------------------------------------------------------
# Assignment
# ----------------------------------------------------------------------------

# Registers keep their hierarchical names in the final netlist, but gates are
# flat, and the synthesis stage netlists name registers only. A gate therefore
# takes the unit of most registers in its fan-out cone, which ends at the next
# register. A tie goes to the unit with more of the nearest registers, then to
# the one listed first in UNITS. A gate that reaches no register takes the
# majority of its fan-in cone instead. Buffers and the repeaters that the
# layout flow inserts are passed through, and shown with the clock tree.

def majority(cone, nearest, unit_masks, units=UNITS):
    best = None
    for index, unit in enumerate(units):
        mask = unit_masks.get(unit, 0)
        count = (cone & mask).bit_count()
        if count == 0:
            continue
        key = (count, (nearest & mask).bit_count(), -index)
        if best is None or key > best[0]:
            best = (key, unit)
    return best[1] if best else None


def gate_unit(name):
    pe = re.match(r"u_pe([01])\.", name)
    return "pe" + pe.group(1) + ".control" if pe else "control"


# Another level passes its own register and clock gate rules, its list of
# units, and the masters of its macros, which end cones like outputs
def assign(netlist_path, lef_paths, register_unit=register_unit, gate_unit=gate_unit, units_list=UNITS,
           macros=()):
    directions = read_directions(lef_paths)
    cells = read_netlist(netlist_path)

    masters = {}
    drivers = {}
    loads = defaultdict(list)
    for name, master, connections in cells:
        if master not in directions:
            raise SystemExit("tile_units: no LEF directions for " + master)
        masters[name] = master
        for pin, net in connections.items():
            direction = directions[master].get(pin)
            if direction == "output":
                drivers[net] = name
            elif direction == "input":
                loads[net].append((name, pin))

    units = {}
    register_bit = {}
    unit_masks = defaultdict(int)
    gates = []
    for name, master, connections in cells:
        if PHYSICAL_ONLY.match(master):
            continue
        if master in macros:
            units[name] = master
            continue
        if CLOCK_GATES.match(master):
            # Drawn with the clock tree, while its enable cone is control
            units[name] = "clock"
            endpoint_unit = gate_unit(name)
        elif REGISTERS.match(master):
            units[name] = endpoint_unit = register_unit(name)
        else:
            gates.append(name)
            if CLOCK_TREE.match(name):
                units[name] = "clock"
            elif BUFFERS.match(master) or REPEATERS.match(name):
                units[name] = "buffer"
            continue
        register_bit[name] = len(register_bit)
        unit_masks[endpoint_unit] |= 1 << register_bit[name]

    outputs = defaultdict(list)
    inputs = defaultdict(list)
    for name, master, connections in cells:
        if PHYSICAL_ONLY.match(master):
            continue
        for pin, net in connections.items():
            direction = directions[master].get(pin)
            if direction == "output":
                outputs[name].append(net)
            elif direction == "input":
                inputs[name].append((pin, net))

    def walk(start, successors, finish, done):
        # Each node is finished after its successors, and a loop is cut
        if start in done:
            return
        visiting = {start}
        stack = [(start, iter(successors(start)))]
        while stack:
            name, pending = stack[-1]
            advanced = False
            for successor in pending:
                if successor not in done and successor not in visiting:
                    visiting.add(successor)
                    stack.append((successor, iter(successors(successor))))
                    advanced = True
                    break
            if not advanced:
                stack.pop()
                visiting.discard(name)
                done[name] = finish(name)

    # Fan-out cones as bit sets of registers, with the registers at the
    # smallest depth kept apart for the tie break
    def fanout_edges(name):
        edges = []
        for net in outputs[name]:
            for load, pin in loads[net]:
                if load in register_bit:
                    if pin in ENDPOINT_PINS:
                        edges.append((load, pin))
                elif load in masters and not PHYSICAL_ONLY.match(masters[load]) and masters[load] not in macros:
                    edges.append((load, None))
        return edges

    cone = {}

    def gate_successors(name):
        return [load for load, pin in fanout_edges(name) if pin is None]

    def finish_fanout(name):
        bits = 0
        depth = None
        near = 0
        for load, pin in fanout_edges(name):
            if pin is not None:
                candidate = (0, 1 << register_bit[load])
                bits |= candidate[1]
            elif load in cone and cone[load][1] is not None:
                load_bits, load_depth, load_near = cone[load]
                bits |= load_bits
                candidate = (load_depth + 1, load_near)
            else:
                continue
            if depth is None or candidate[0] < depth:
                depth, near = candidate
            elif candidate[0] == depth:
                near |= candidate[1]
        return (bits, depth, near)

    for name in gates:
        walk(name, gate_successors, finish_fanout, cone)

    # Fan-in cones, only for the gates whose fan-out cone holds no register
    source = {}

    def drivers_of(name):
        result = []
        for pin, net in inputs[name]:
            driver = drivers.get(net)
            if driver is not None and driver in masters and masters[driver] not in macros:
                result.append(driver)
        return result

    def gate_predecessors(name):
        return [driver for driver in drivers_of(name) if driver not in register_bit]

    def finish_fanin(name):
        bits = 0
        for driver in drivers_of(name):
            if driver in register_bit:
                bits |= 1 << register_bit[driver]
            else:
                bits |= source.get(driver, 0)
        return bits

    for name in gates:
        if name in units:
            continue
        bits, depth, near = cone[name]
        unit = majority(bits, near, unit_masks, units_list)
        if unit is None:
            walk(name, gate_predecessors, finish_fanin, source)
            unit = majority(source[name], 0, unit_masks, units_list)
        units[name] = unit
    return units


def report(units, stream=sys.stdout):
    totals = defaultdict(int)
    for unit in units.values():
        totals[unit] += 1
    for unit in UNITS:
        stream.write("%-16s %6d\n" % (unit, totals.get(unit, 0)))
    stream.write("%-16s %6d\n" % ("unassigned", totals.get(None, 0)))
    stream.write("%-16s %6d\n" % ("total", len(units)))


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="unit of every cell of the routed tile")
    parser.add_argument("netlist", help="final netlist of cgra_tile")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files that give every master's pin directions")
    parser.add_argument("--output", help="file to write 'instance unit' lines to, sorted by instance")
    arguments = parser.parse_args()
    units = assign(arguments.netlist, arguments.lef)
    if arguments.output:
        with open(arguments.output, "w") as out:
            for name in sorted(units):
                out.write(name + " " + (units[name] or "unassigned") + "\n")
    report(units)
