#!/usr/bin/env python3
# ============================================================================
# eco_netlist.py : patched netlist with the start layout's scan chains
# ============================================================================
"""Give the synthesized netlist of the patched RTL the scan connections of
the start layout, so that the layout takes on the functional change alone.

usage: eco_netlist.py NETLIST SCAN_MAP INSERT_AFTER OUTPUT NEW_REGISTERS

Registers of the start layout become their scan cells again with the same
SI and SE sources, the lockup latches come back, and the tiles' scan inputs
and the scan outputs get their sources. Registers that the start layout
lacks are new: they become scan cells in the chain after INSERT_AFTER, in
the order of their names, which NEW_REGISTERS lists.
"""

import re
import sys

SCAN_TWINS = {
    "DFFHQNx1_ASAP7_75t_L": "SDFHx1_ASAP7_75t_L",
    "DFFHQNx2_ASAP7_75t_L": "SDFHx2_ASAP7_75t_L",
    "DFFHQNx3_ASAP7_75t_L": "SDFHx3_ASAP7_75t_L",
}
INVERTER = "INVx1_ASAP7_75t_L"

INSTANCE = re.compile(r"^  (\S+) (\\\S+|\S+)\s+\(\n(.*?)\n  \);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(((?:[^()]|\{[^}]*\})*)\)")


def fail(message):
    sys.exit(f"eco netlist: {message}")


def plain(name):
    return name[1:].rstrip() if name.startswith("\\") else name


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?", name) else f"\\{name} "


class Netlist:
    def __init__(self, text):
        self.text = text
        self.cells = {}
        self.order = []
        for match in INSTANCE.finditer(text):
            name = plain(match.group(2))
            pins = [[pin, expr.strip()] for pin, expr in PIN.findall(match.group(3))]
            self.cells[name] = {"cell": match.group(1), "pins": pins, "span": match.span()}
            self.order.append(name)
        self.added = []
        self.wires = []

    def pin_expr(self, name, pin):
        cell = self.cells.get(name)
        if cell is None:
            fail(f"{name} is not in the patched netlist")
        for entry in cell["pins"]:
            if entry[0] == pin:
                return entry[1]
        bus = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        if bus:
            for entry in cell["pins"]:
                if entry[0] == bus.group(1) and entry[1].startswith("{"):
                    parts = [part.strip() for part in entry[1].strip("{} ").split(",")]
                    return parts[len(parts) - 1 - int(bus.group(2))]
        fail(f"{name} has no pin {pin} in the patched netlist")

    def set_pin(self, name, pin, expr):
        cell = self.cells[name]
        for entry in cell["pins"]:
            if entry[0] == pin:
                entry[1] = expr
                return
        bus = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        if bus:
            for entry in cell["pins"]:
                if entry[0] == bus.group(1) and entry[1].startswith("{"):
                    parts = [part.strip() for part in entry[1].strip("{} ").split(",")]
                    parts[len(parts) - 1 - int(bus.group(2))] = expr
                    entry[1] = "{ " + ", ".join(parts) + " }"
                    return
        cell["pins"].append([pin, expr])

    def driver_of(self, expr):
        for name in self.order:
            cell = self.cells[name]
            for pin, value in cell["pins"]:
                if value == expr and pin in ("Y", "Q", "QN", "L", "H"):
                    return name, pin
        fail(f"nothing drives {expr} in the patched netlist")

    def add(self, cell, name, pins):
        self.cells[name] = {"cell": cell, "pins": [list(entry) for entry in pins], "span": None}
        self.added.append(name)

    def write(self):
        pieces = []
        position = 0
        for name in self.order:
            start, end = self.cells[name]["span"]
            pieces.append(self.text[position:start])
            pieces.append(self.format(name))
            position = end
        tail = self.text[position:]
        body = "".join(self.format(name) for name in self.added)
        tail = tail.replace("endmodule", body + "endmodule", 1)
        text = "".join(pieces) + tail
        declarations = "".join(f"  wire {escaped(wire)};\n" for wire in self.wires)
        first_wire = text.find("\n  wire ")
        if first_wire < 0:
            fail("no wire declaration to follow")
        return text[:first_wire + 1] + declarations + text[first_wire + 1:]

    def format(self, name):
        cell = self.cells[name]
        pins = ",\n".join(f"    .{pin}({expr})" for pin, expr in cell["pins"])
        return f"  {cell['cell']} {escaped(name)} (\n{pins}\n  );\n"


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    netlist_file, map_file, insert_after, output, register_file = sys.argv[1:6]
    netlist = Netlist(open(netlist_file).read())
    lines = [line.split() for line in open(map_file) if line.strip()]
    entries = [line for line in lines if line[0] != "plain"]
    if not entries:
        fail(f"{map_file} is empty")
    known = {line[1] for line in lines if line[0] in ("flop", "plain", "lockup")}
    new_registers = sorted(name for name in netlist.order
                           if netlist.cells[name]["cell"] in SCAN_TWINS and name not in known)

    lockups = {entry[1]: f"{entry[1]}_q" for entry in entries if entry[0] == "lockup"}
    inverters = {}

    def source(kind, name, pin, parity):
        if kind == "port":
            expr = name
        elif name in lockups:
            expr = lockups[name]
        else:
            expr = netlist.pin_expr(name, pin)
        if parity == "1":
            if expr not in inverters:
                wire = f"eco_scan_inverted_{len(inverters)}"
                netlist.add(INVERTER, f"eco_scan_inverter_{len(inverters)}", [["A", expr], ["Y", wire]])
                netlist.wires.append(wire)
                inverters[expr] = wire
            expr = inverters[expr]
        return expr

    # new registers follow INSERT_AFTER, and its successor follows them
    following = ("pin", insert_after, "QN", "0")
    chain_links = {}
    for register in new_registers:
        chain_links[register] = following
        following = ("pin", register, "QN", "0")
    successors = 0
    for entry in entries:
        data = slice(2, 6) if entry[0] == "output" else slice(3, 7)
        if entry[data] == ["pin", insert_after, "QN", "0"]:
            entry[data] = list(following)
            successors += 1
    if new_registers and successors != 1:
        fail(f"{insert_after} feeds {successors} scan inputs, expected one")

    for entry in entries:
        kind = entry[0]
        if kind == "flop":
            name, cell = entry[1], entry[2]
            if name not in netlist.cells:
                print(f"eco netlist: {name} is not in the patched netlist, left out")
                continue
            netlist.cells[name]["cell"] = cell
            netlist.set_pin(name, "SI", source(*entry[3:7]))
            netlist.set_pin(name, "SE", source(*entry[7:11]))
        elif kind == "lockup":
            name, cell = entry[1], entry[2]
            netlist.wires.append(lockups[name])
            netlist.add(cell, name, [["CLK", source(*entry[7:11])], ["D", source(*entry[3:7])], ["Q", lockups[name]]])
        elif kind == "block":
            netlist.set_pin(entry[1], entry[2], source(*entry[3:7]))
        elif kind == "output":
            driver, pin = netlist.driver_of(entry[1])
            cell = netlist.cells[driver]["cell"]
            if not cell.startswith("BUF"):
                fail(f"{entry[1]} is driven by {cell}, expected a buffer")
            netlist.set_pin(driver, "A", source(*entry[2:6]))
        else:
            fail(f"unknown line in {map_file}: {' '.join(entry)}")

    for register in new_registers:
        if register not in netlist.cells:
            fail(f"new register {register} is not in the patched netlist")
        cell = netlist.cells[register]["cell"]
        if cell not in SCAN_TWINS:
            fail(f"new register {register} is a {cell}, which has no scan twin")
        netlist.cells[register]["cell"] = SCAN_TWINS[cell]
        netlist.set_pin(register, "SI", source(*chain_links[register]))
        netlist.set_pin(register, "SE", "scan_en")

    with open(output, "w") as handle:
        handle.write(netlist.write())
    with open(register_file, "w") as handle:
        handle.write("".join(f"{register}\n" for register in new_registers))
    print(f"eco netlist: {len(entries)} scan connections, {len(lockups)} lockup latches, "
          f"{len(inverters)} inverters, {len(new_registers)} new scan registers after {insert_after}")


if __name__ == "__main__":
    main()
