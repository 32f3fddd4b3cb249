#!/usr/bin/env python3
# ============================================================================
# vt_share.py : standard cells by threshold voltage, SLVT cap
# ============================================================================

import argparse
import gzip
import re
import sys
from fnmatch import fnmatch
from pathlib import Path

SLVT_LIMIT = 28.0

FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|SL|R)$")

# Physical-only cells are left out. The kit places its endcaps as tap cells.
PHYSICAL_CELLS = ["TAPCELL*", "FILLER*", "DECAP*", "*ENDCAP*"]

VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as stream:
            return stream.read()
    return path.read_text()


def def_masters(text):
    match = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not match:
        return []
    entries = match.group(1).split(";")
    return [words[2] for words in (entry.split() for entry in entries) if len(words) >= 3 and words[0] == "-"]


def verilog_masters(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\(",
                          re.M | re.S)
    return [name for name, _ in instance.findall(text) if name not in VERILOG_WORDS]


# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

def count(masters):
    cells = {flavour: 0 for flavour in FLAVOURS.values()}
    physical = 0
    macros = 0
    for master in masters:
        flavour = STANDARD_CELL.search(master)
        if any(fnmatch(master, pattern) for pattern in PHYSICAL_CELLS):
            physical += 1
        elif flavour:
            cells[FLAVOURS[flavour.group(1)]] += 1
        else:
            macros += 1
    return cells, physical, macros


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells in a DEF or Verilog netlist")
    parser.add_argument("design", type=Path, help="DEF or Verilog file, optionally gzipped")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    path = arguments.design
    if not path.is_file():
        print(f"vt_share: {path} does not exist")
        return 2
    text = read_text(path)
    is_def = re.search(r"^\s*COMPONENTS\s+\d+\s*;", text, re.M) is not None
    masters = def_masters(text) if is_def else verilog_masters(text)
    cells, physical, macros = count(masters)
    total = sum(cells.values())
    if total == 0:
        print(f"vt_share: no standard cells found in {path}")
        return 2

    # Report
    print(f"{path}")
    print(f"  {'cells':<18} {'count':>8} {'share':>8}")
    for flavour, number in cells.items():
        print(f"  {flavour:<18} {number:>8} {100.0 * number / total:>7.2f}%")
    print(f"  {'standard total':<18} {total:>8}")
    print(f"  {'tap, fill, endcap':<18} {physical:>8}  left out")
    print(f"  {'macros':<18} {macros:>8}  left out")
    share = 100.0 * cells["SLVT"] / total
    verdict = "exceeds" if share > arguments.limit else "within"
    print(f"SLVT share {share:.2f}% {verdict} the {arguments.limit:.0f}% cap")
    return 1 if share > arguments.limit else 0


if __name__ == "__main__":
    sys.exit(main())
