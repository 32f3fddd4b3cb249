#!/usr/bin/env python3
# ============================================================================
# scan_patterns.py : shift patterns and expected values per scan chain
# ============================================================================

import argparse
import random
import re
import sys
from pathlib import Path

MARKER_WIDTH = 32
MARKER_START = 16
SEARCH_MARGIN = 32
COMPARED_BITS = 256
SNAPSHOTS = 32
SEED = 1
INSTANCE = "dut"

parser = argparse.ArgumentParser()
parser.add_argument("chains", help="scan_chains.txt written by the stitch")
parser.add_argument("output", help="folder for the generated files")
arguments = parser.parse_args()


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


# ----------------------------------------------------------------------------
# Chain file
# ----------------------------------------------------------------------------

def read_chains(path):
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path}:{number}"
        if words[0] == "chain":
            chains.append({"index": int(words[1]), "scan_in": words[2], "scan_out": words[3],
                           "length": int(words[4]), "inverted": int(words[5]), "cells": [],
                           "ends_in_latch": False})
        elif not chains:
            sys.exit(f"{where}: cell before the first chain line")
        elif words[0] == "lockup":
            chains[-1]["ends_in_latch"] = True
        elif words[0] == "tile":
            add_block(chains[-1], words, where)
        elif words[0].isdigit():
            position = int(words[0])
            if position != len(chains[-1]["cells"]) + 1:
                sys.exit(f"{where}: position {position} out of order")
            chains[-1]["cells"].append({"instance": words[1], "cell": words[2], "inverted": int(words[3])})
            chains[-1]["ends_in_latch"] = False
        else:
            sys.exit(f"{where}: line not understood")
    for chain in chains:
        if chain["length"] != len(chain["cells"]):
            sys.exit(f"{path}: chain {chain['index']} holds {len(chain['cells'])} cells "
                     f"against a length of {chain['length']}")
    return chains


# A hardened block's chain enters at a given position, with the inversion
# that the cells ahead of it give.
def add_block(chain, words, where):
    first, instance, block_chain, length, offset, definition = words[1:7]
    if int(first) != len(chain["cells"]) + 1:
        sys.exit(f"{where}: block chain at position {first} out of order")
    if not Path(definition).is_file():
        sys.exit(f"{where}: {definition} does not exist")
    cells = [block for block in read_chains(definition) if block["index"] == int(block_chain)]
    if len(cells) != 1 or len(cells[0]["cells"]) != int(length):
        sys.exit(f"{where}: chain {block_chain} of {definition} is not {length} cells long")
    for cell in cells[0]["cells"]:
        chain["cells"].append({"instance": instance + "/" + cell["instance"], "cell": cell["cell"],
                               "inverted": cell["inverted"] ^ int(offset)})
    chain["ends_in_latch"] = cells[0]["ends_in_latch"]


if not Path(arguments.chains).is_file():
    sys.exit(f"{arguments.chains} does not exist")
chains = read_chains(arguments.chains)
if not chains:
    sys.exit(f"{arguments.chains} holds no chain")
chains.sort(key=lambda chain: chain["index"])
for index, chain in enumerate(chains):
    if (chain["index"], chain["scan_in"], chain["scan_out"]) != (index, f"scan_in[{index}]", f"scan_out[{index}]"):
        sys.exit(f"{arguments.chains}: chain {chain['index']} is not the one from scan_in[{index}] to scan_out[{index}]")

longest = max(chain["length"] for chain in chains)
shift_cycles = longest + SEARCH_MARGIN + COMPARED_BITS
count = len(chains)

# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

# Random bits give every position a distinct history over the last snapshots,
# so a cell listed at the wrong position is seen, and they hold a marker that
# is found at scan_out only at the true length.
def complement(bits):
    return [1 - bit for bit in bits]


def marker_is_unique(bits, start, length, inverted):
    marker = bits[start:start + MARKER_WIDTH]
    expected = [bits[cycle - length] ^ inverted if cycle >= length else None
                for cycle in range(shift_cycles)]
    hits = 0
    for cycle in range(shift_cycles - MARKER_WIDTH + 1):
        window = expected[cycle:cycle + MARKER_WIDTH]
        if None in window:
            continue
        if window == marker or window == complement(marker):
            hits += 1
    return hits == 1


def codes_are_distinct(bits, chain):
    first_edge = shift_cycles - SNAPSHOTS
    seen = set()
    for position, cell in enumerate(chain["cells"], 1):
        code = tuple(bits[edge - position + 1] ^ cell["inverted"]
                     for edge in range(first_edge, shift_cycles))
        if code in seen:
            return False
        seen.add(code)
    return True


stimulus = []
for chain in chains:
    marker_start = MARKER_START + chain["index"]
    for attempt in range(100):
        generator = random.Random(SEED * 1000 + chain["index"] * 100 + attempt)
        bits = [generator.randint(0, 1) for _ in range(shift_cycles)]
        if (marker_is_unique(bits, marker_start, chain["length"], chain["inverted"])
                and codes_are_distinct(bits, chain)):
            break
    else:
        sys.exit(f"no usable pattern for chain {chain['index']}")
    stimulus.append(bits)

# ----------------------------------------------------------------------------
# Stimulus and expected scan_out per cycle
# ----------------------------------------------------------------------------

output = Path(arguments.output)
output.mkdir(parents=True, exist_ok=True)

with open(output / "scan_stimulus.mem", "w") as file:
    for cycle in range(shift_cycles):
        file.write("".join(str(stimulus[index][cycle]) for index in reversed(range(count))) + "\n")

# scan_out is sampled before each rising edge, so bit k of scan_in shows
# there before edge k + length, whatever the lockup latches in between.
with open(output / "scan_expected.mem", "w") as file:
    for cycle in range(shift_cycles):
        line = ""
        for index in reversed(range(count)):
            chain = chains[index]
            source = cycle - chain["length"]
            line += "x" if source < 0 else str(stimulus[index][source] ^ chain["inverted"])
        file.write(line + "\n")

# ----------------------------------------------------------------------------
# Chain parameters
# ----------------------------------------------------------------------------

def sv_list(values):
    return "'{" + ", ".join(str(value) for value in values) + "}"


with open(output / "scan_chains.svh", "w") as file:
    file.write(f"localparam int CHAIN_COUNT   = {count};\n")
    file.write(f"localparam int SHIFT_CYCLES  = {shift_cycles};\n")
    file.write(f"localparam int SNAPSHOTS     = {SNAPSHOTS};\n")
    file.write(f"localparam int MARKER_WIDTH  = {MARKER_WIDTH};\n")
    file.write(f"localparam int MARKER_START [CHAIN_COUNT] = "
               f"{sv_list(MARKER_START + chain['index'] for chain in chains)};\n")
    file.write(f"localparam int LENGTH [CHAIN_COUNT] = {sv_list(chain['length'] for chain in chains)};\n")
    file.write(f"localparam bit INVERTED [CHAIN_COUNT] = "
               f"{sv_list(chain['inverted'] for chain in chains)};\n")
    file.write(f"localparam bit ENDS_IN_LATCH [CHAIN_COUNT] = "
               f"{sv_list(int(chain['ends_in_latch']) for chain in chains)};\n")

# ----------------------------------------------------------------------------
# Stored bit of every position over the last edges
# ----------------------------------------------------------------------------

# An SDFH cell has only QN, so its stored bit is the complement of that pin.
# Other cells would need their own timing in the bench.
def stored_bit(instance, cell):
    if not cell.startswith("SDFH"):
        sys.exit(f"{instance}: scan cell {cell} is not a rising-edge SDFH")
    path = ".".join([INSTANCE] + [escaped(part) for part in instance.split("/")])
    return f"~{path}.QN"


first_edge = shift_cycles - SNAPSHOTS
with open(output / "scan_positions.svh", "w") as file:
    file.write("task automatic check_positions(input int snapshot);\n")
    for index, chain in enumerate(chains):
        bits = stimulus[index]
        for position, cell in enumerate(chain["cells"], 1):
            code = 0
            for snapshot, edge in enumerate(range(first_edge, shift_cycles)):
                code |= (bits[edge - position + 1] ^ cell["inverted"]) << snapshot
            file.write(f"  check_position({index}, {position}, {stored_bit(cell['instance'], cell['cell'])}, "
                       f"{SNAPSHOTS}'h{code:0{SNAPSHOTS // 4}x}, snapshot);\n")
    file.write("endtask\n")

print(f"{count} chains, {', '.join(str(chain['length']) for chain in chains)} cells, "
      f"{shift_cycles} shift cycles")
