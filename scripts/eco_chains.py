#!/usr/bin/env python3
# ============================================================================
# eco_chains.py : scan chain definition with the ECO's new registers
# ============================================================================
"""usage: eco_chains.py START_CHAINS ANCHOR OUTPUT CELL NEW_REGISTER...

Copies the start layout's chain definition and puts the new registers,
cells of type CELL clocked by the anchor's clock, right after ANCHOR. Each
scan cell inverts, so the registers behind them change their inversion when
an odd number comes in.
"""

import sys


def main():
    if len(sys.argv) < 6:
        sys.exit(__doc__)
    start, anchor, output, cell = sys.argv[1:5]
    new_registers = sys.argv[5:]
    lines = open(start).read().splitlines()

    chain_line = None
    anchor_line = None
    for index, line in enumerate(lines):
        fields = line.split()
        if fields and fields[0] == "chain":
            chain_line = index
        elif len(fields) == 5 and fields[1] == anchor:
            if anchor_line is not None:
                sys.exit(f"eco chains: {anchor} stands twice in {start}")
            anchor_line = index
            anchor_chain = chain_line
    if anchor_line is None:
        sys.exit(f"eco chains: {anchor} is not in {start}")

    position, _, _, inverted, clock = lines[anchor_line].split()
    position = int(position)
    inverted = int(inverted)
    added = []
    for offset, register in enumerate(new_registers, 1):
        added.append(f"{position + offset} {register} {cell} {(inverted + offset) % 2} {clock}")
    shift = len(new_registers)
    flip = shift % 2

    result = []
    index = 0
    while index < len(lines):
        line = lines[index]
        fields = line.split()
        if index == anchor_chain:
            fields[4] = str(int(fields[4]) + shift)
            fields[5] = str((int(fields[5]) + flip) % 2)
            line = " ".join(fields)
        elif anchor_line < index and fields and fields[0] == "chain":
            result.extend(lines[index:])
            break
        elif anchor_line < index and len(fields) == 5 and fields[0].isdigit():
            fields[0] = str(int(fields[0]) + shift)
            fields[3] = str((int(fields[3]) + flip) % 2)
            line = " ".join(fields)
        result.append(line)
        if index == anchor_line:
            result.extend(added)
        index += 1

    with open(output, "w") as handle:
        handle.write("\n".join(result) + "\n")
    print(f"eco chains: {shift} registers after {anchor}, chain {lines[anchor_chain].split()[1]} "
          f"now {int(lines[anchor_chain].split()[4]) + shift} long")


if __name__ == "__main__":
    main()
