#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chains traced through a final netlist
# ============================================================================

import argparse
import fnmatch
import os
import re
import sys
from pathlib import Path

SCAN_FLOPS = ["SDFH*"]
LOCKUP_LATCHES = ["DLLx*"]
BUFFERS = ["BUFx*", "HB*"]
INVERTERS = ["INVx*", "CKINVDC*"]
CLOCK_GATES = ["ICGx*"]

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="final netlist of the level")
parser.add_argument("output", help="scan chain definitions to write")
parser.add_argument("--lef", nargs="+", default=[], help="LEF files that give every master's pin directions")
parser.add_argument("--block", action="append", default=[], metavar="MASTER=DEFINITION",
                    help="hardened block and its own scan chain definitions")
arguments = parser.parse_args()


class TraceError(Exception):
    pass


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


# ----------------------------------------------------------------------------
# Pin directions
# ----------------------------------------------------------------------------

def read_lef(path, directions):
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


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            tokens.append(("name", escaped))
        elif name is not None:
            tokens.append(("name", name))
        elif constant is not None:
            tokens.append(("constant", constant))
        elif number is not None:
            tokens.append(("number", number))
        else:
            tokens.append(("symbol", symbol))
    return tokens


def statements(tokens):
    statement = []
    for token in tokens:
        if token == ("name", "endmodule"):
            if statement:
                yield statement
            yield [token]
            statement = []
        elif token == ("symbol", ";"):
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.assigns = []


def read_range(tokens, position):
    if tokens[position] != ("symbol", "["):
        return None, position
    msb = int(tokens[position + 1][1])
    if tokens[position + 2] == ("symbol", ":"):
        lsb = int(tokens[position + 3][1])
        return (msb, lsb), position + 5
    return (msb, msb), position + 3


def bits_of(name, bit_range):
    if bit_range is None:
        return [name]
    msb, lsb = bit_range
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# An expression is read as a list of bits, most significant first
def read_expression(tokens, position, module):
    kind, value = tokens[position]
    if (kind, value) == ("symbol", "{"):
        bits = []
        position += 1
        while tokens[position] != ("symbol", "}"):
            if tokens[position] == ("symbol", ","):
                position += 1
                continue
            part, position = read_expression(tokens, position, module)
            bits += part
        return bits, position + 1
    if kind == "constant":
        width = int(value.split("'")[0])
        return [f"'{value}"] * width, position + 1
    if kind == "name":
        bit_range, after = read_range(tokens, position + 1)
        if bit_range is not None:
            return bits_of(value, bit_range), after
        if module.widths.get(value):
            return bits_of(value, module.widths[value]), position + 1
        return [value], position + 1
    raise TraceError(f"unexpected {value!r} in an expression")


def read_netlist(path):
    modules = {}
    module = None
    for statement in statements(tokenize(Path(path).read_text())):
        if not statement:
            continue
        keyword = statement[0][1]
        if keyword == "module":
            module = Module(statement[1][1])
            modules[module.name] = module
        elif keyword == "endmodule":
            module = None
        elif module is None:
            continue
        elif keyword in ("input", "output", "inout", "wire"):
            bit_range, position = read_range(statement, 1)
            names = [value for kind, value in statement[position:] if kind == "name"]
            for name in names:
                module.widths[name] = bit_range
                if keyword == "input":
                    module.inputs += bits_of(name, bit_range)
                elif keyword == "output":
                    module.outputs += bits_of(name, bit_range)
        elif keyword == "assign":
            equals = statement.index(("symbol", "="))
            left, _ = read_expression(statement, 1, module)
            right, _ = read_expression(statement, equals + 1, module)
            module.assigns += list(zip(left, right))
        elif statement[0][0] == "name" and len(statement) > 2 and statement[1][0] == "name":
            master, instance = keyword, statement[1][1]
            connections = []
            position = 3
            while position < len(statement):
                if statement[position] == ("symbol", "."):
                    pin = statement[position + 1][1]
                    if statement[position + 3] == ("symbol", ")"):
                        bits, position = [], position + 4
                    else:
                        bits, position = read_expression(statement, position + 3, module)
                        position += 1
                    connections.append((pin, bits))
                else:
                    position += 1
            module.instances[instance] = (master, connections)
    return modules


# ----------------------------------------------------------------------------
# Block definitions
# ----------------------------------------------------------------------------

def read_definition(path):
    if not Path(path).is_file():
        raise TraceError(f"{path} does not exist")
    chains = {}
    chain = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            chain = {"scan_in": words[2], "scan_out": words[3], "length": int(words[4]),
                     "inverted": int(words[5]), "cells": [], "lockups": [], "blocks": []}
            chains[words[3]] = chain
        elif chain is None:
            raise TraceError(f"{path}:{number}: line before the first chain")
        elif words[0] == "lockup":
            chain["lockups"].append({"instance": words[1], "cell": words[2], "clock": words[3],
                                     "after": int(words[4])})
        elif words[0] == "tile":
            raise TraceError(f"{path}:{number}: a block inside a block is not handled")
        elif words[0].isdigit():
            chain["cells"].append({"instance": words[1], "cell": words[2], "inverted": int(words[3]),
                                   "clock": words[4]})
        else:
            raise TraceError(f"{path}:{number}: line not understood")
    for chain in chains.values():
        if len(chain["cells"]) != chain["length"]:
            raise TraceError(f"{path}: chain to {chain['scan_out']} holds {len(chain['cells'])} cells "
                             f"against a length of {chain['length']}")
    return chains


# ----------------------------------------------------------------------------
# Tracer
# ----------------------------------------------------------------------------

class Design:
    def __init__(self, module, directions, blocks):
        self.module = module
        self.directions = directions
        self.blocks = blocks
        self.drivers = {}
        self.pins = {}
        for bit in module.inputs:
            self.drive(bit, ("port", bit))
        for left, right in module.assigns:
            self.drive(left, ("assign", right))
        for instance, (master, connections) in module.instances.items():
            if master not in directions:
                raise TraceError(f"{instance}: master {master} is in no LEF given")
            pins = {}
            for pin, bits in connections:
                if len(bits) == 1 and pin in directions[master]:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
            self.pins[instance] = pins
            for pin, bit in pins.items():
                if directions[master].get(pin) == "output" and not bit.startswith("'"):
                    self.drive(bit, (instance, pin))
        self.clocks = {}

    def drive(self, net, driver):
        if net in self.drivers:
            raise TraceError(f"net {net} has two drivers, {self.drivers[net]} and {driver}")
        self.drivers[net] = driver

    def net(self, instance, pin):
        net = self.pins[instance].get(pin)
        if net is None:
            raise TraceError(f"{instance} has nothing on pin {pin}")
        return net

    def clock_of_net(self, net):
        if net in self.clocks:
            return self.clocks[net]
        seen = set()
        start = net
        while True:
            if net in seen:
                raise TraceError(f"clock loop through net {net}")
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                raise TraceError(f"clock net {net} has no driver")
            instance, pin = driver
            if instance == "port":
                clock = pin
                break
            if instance == "assign":
                net = pin
                continue
            master = self.module.instances[instance][0]
            if matches(master, BUFFERS + INVERTERS):
                net = self.net(instance, "A")
            elif matches(master, CLOCK_GATES):
                net = self.net(instance, "CLK")
            else:
                raise TraceError(f"unknown cell {master} ({instance}) on the clock path of net {start}")
        self.clocks[start] = clock
        return clock

    # From scan_out back to a port, one element a step, in reverse shift order
    def trace(self, scan_out, owners):
        elements = []
        net = scan_out
        visited = set()
        while True:
            driver = self.drivers.get(net)
            if driver is None:
                raise TraceError(f"broken chain: net {net} has no driver")
            instance, pin = driver
            if instance == "port":
                elements.append(("start", pin))
                break
            if instance == "assign":
                net = pin
                continue
            master = self.module.instances[instance][0]

            # A block carries one chain a scan_out pin
            element = (instance, pin) if master in self.blocks else instance
            if element in visited:
                raise TraceError(f"loop through {instance}")
            visited.add(element)
            if element in owners:
                raise TraceError(f"{instance} is on the chains to {owners[element]} and {scan_out}")
            owners[element] = scan_out
            if matches(master, SCAN_FLOPS):
                if pin != "QN":
                    raise TraceError(f"{instance} ({master}) joins the chain on pin {pin}, not QN")
                elements.append(("flop", instance, master, self.clock_of_net(self.net(instance, "CLK"))))
                net = self.net(instance, "SI")
            elif matches(master, LOCKUP_LATCHES):
                elements.append(("lockup", instance, master, self.clock_of_net(self.net(instance, "CLK"))))
                net = self.net(instance, "D")
            elif matches(master, BUFFERS):
                net = self.net(instance, "A")
            elif matches(master, INVERTERS):
                elements.append(("inverter", instance, master))
                net = self.net(instance, "A")
            elif master in self.blocks:
                definition, chains = self.blocks[master]
                chain = chains.get(pin)
                if chain is None:
                    raise TraceError(f"{instance} ({master}) pin {pin} ends no chain of {definition}")
                clocks = {}
                for cell in chain["cells"] + chain["lockups"]:
                    if cell["clock"] not in clocks:
                        clocks[cell["clock"]] = self.clock_of_net(self.net(instance, cell["clock"]))
                elements.append(("block", instance, master, chain, definition, clocks))
                net = self.net(instance, chain["scan_in"])
            else:
                raise TraceError(f"unknown cell {master} ({instance}) on the chain to {scan_out}")
        return list(reversed(elements))


# ----------------------------------------------------------------------------
# Chains in shift order
# ----------------------------------------------------------------------------

def chain_lines(index, scan_out, elements):
    scan_in = elements[0][1]
    lines = []
    lockups = []
    blocks = []
    clocks = []
    position = 0
    parity = 0

    def crossed(clock):
        if not clocks or clocks[-1] != clock:
            clocks.append(clock)

    for element in elements[1:]:
        kind = element[0]
        if kind == "flop":
            _, instance, master, clock = element
            position += 1
            lines.append(f"{position} {instance} {master} {parity} {clock}")
            crossed(clock)
            parity ^= 1
        elif kind == "inverter":
            parity ^= 1
        elif kind == "lockup":
            _, instance, master, clock = element
            lockups.append(f"lockup {instance} {master} {clock} {position}")
            crossed(clock)
        elif kind == "block":
            _, instance, master, chain, definition, block_clocks = element
            first = position + 1
            inside = [(cell_position, cell["clock"]) for cell_position, cell in enumerate(chain["cells"], 1)]
            inside += [(lockup["after"] + 0.5, lockup["clock"]) for lockup in chain["lockups"]]
            for _, clock in sorted(inside):
                crossed(block_clocks[clock])
            for lockup in chain["lockups"]:
                lockups.append(f"lockup {instance}/{lockup['instance']} {lockup['cell']} "
                               f"{block_clocks[lockup['clock']]} {position + lockup['after']}")
            blocks.append(f"tile {first} {instance} {chain['index']} {chain['length']} {parity} {definition}")
            lines.append(blocks[-1])
            position += chain["length"]
            parity ^= chain["inverted"]
    if position == 0:
        raise TraceError(f"the chain from {scan_in} to {scan_out} holds no scan flop")
    head = f"chain {index} {scan_in} {scan_out} {position} {parity} {'>'.join(clocks)}"
    return [head] + lines + lockups, position


def port_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def main():
    directions = {}
    for lef in arguments.lef:
        if not Path(lef).is_file():
            raise TraceError(f"{lef} does not exist")
        read_lef(lef, directions)
    if not Path(arguments.netlist).is_file():
        raise TraceError(f"{arguments.netlist} does not exist")
    modules = read_netlist(arguments.netlist)
    if not modules:
        raise TraceError(f"{arguments.netlist} holds no module")
    module = list(modules.values())[-1]

    blocks = {}
    for entry in arguments.block:
        master, _, definition = entry.partition("=")
        chains = read_definition(definition)
        for chain in chains.values():
            chain["index"] = port_index(chain["scan_out"])
        # The output names the block's file as the hand-off holds it, from
        # the output's own folder, never by a build path
        named = os.path.relpath(definition, os.path.dirname(os.path.abspath(arguments.output)))
        blocks[master] = (named, chains)

    design = Design(module, directions, blocks)
    scan_outs = sorted((bit for bit in module.outputs if re.match(r"scan_out\b", bit)), key=port_index)
    scan_ins = [bit for bit in module.inputs if re.match(r"scan_in\b", bit)]
    if not scan_outs:
        raise TraceError(f"{module.name} has no scan_out port")

    owners = {}
    errors = []
    chains = []
    for scan_out in scan_outs:
        try:
            elements = design.trace(scan_out, owners)
            if elements[0][1] not in scan_ins:
                raise TraceError(f"the chain to {scan_out} starts at port {elements[0][1]}, not at a scan_in port")
            chains.append((scan_out, elements))
        except TraceError as error:
            errors.append(f"{scan_out}: {error}")

    starts = [elements[0][1] for _, elements in chains]
    for scan_in in scan_ins:
        if starts.count(scan_in) == 0 and not errors:
            errors.append(f"{scan_in}: reaches no scan_out port")
        elif starts.count(scan_in) > 1:
            errors.append(f"{scan_in}: starts {starts.count(scan_in)} chains")

    # Cells that the chains skip show a break as well as a missing port does
    for instance, (master, _) in module.instances.items():
        if master in blocks:
            for pin in blocks[master][1]:
                if (instance, pin) not in owners:
                    errors.append(f"{instance}: chain to its {pin} is on no chain of {module.name}")
    orphans = [instance for instance, (master, _) in module.instances.items()
               if matches(master, SCAN_FLOPS + LOCKUP_LATCHES) and instance not in owners]
    if orphans:
        errors.append(f"{len(orphans)} scan cells are on no chain, the first {orphans[0]}")
    if errors:
        raise TraceError("\n".join(errors))

    lines = [f"# {module.name} scan chains, traced from {os.path.basename(arguments.netlist)}",
             "# chain INDEX SCAN_IN SCAN_OUT LENGTH INVERTED_AT_SCAN_OUT CLOCKS_IN_SHIFT_ORDER",
             "# POSITION INSTANCE CELL INVERTED CLOCK",
             "# tile FIRST_POSITION INSTANCE CHAIN LENGTH OFFSET DEFINITION",
             "# lockup INSTANCE CELL CLOCK AFTER_POSITION"]
    lengths = []
    for scan_out, elements in chains:
        chain, length = chain_lines(port_index(scan_out), scan_out, elements)
        lines += chain
        lengths.append(length)
    output = Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.with_suffix(".new").write_text("\n".join(lines) + "\n")
    output.with_suffix(".new").replace(output)
    lockups = sum(line.startswith("lockup") for line in lines)
    print(f"scan chains: {module.name}, {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(lengths)} in all, {lockups} lockup latches, written to {output}")


try:
    main()
except TraceError as error:
    print(f"scan chains: FAIL\n{error}", file=sys.stderr)
    sys.exit(1)
