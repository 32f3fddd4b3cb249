#!/usr/bin/env python3
# ============================================================================
# handoff_readme.py : contents and notes of the hand-off
# ============================================================================

import hashlib
import re
import subprocess
import sys
from pathlib import Path

KINDS = [
    (r"\.gds$", "layout, cells merged in"),
    (r"\.lef$", "abstract"),
    (r"\.(slow|typical|fast)\.lib$", "timing model, {} corner"),
    (r"\.v$", "final netlist"),
    (r"\.spef$", "parasitics, every corner"),
    (r"\.scan_chains$", "scan chains, traced from the netlist"),
    (r"\.(\w+)\.sdc$", "constraints, {} mode"),
]

# Usage: handoff_readme.py RELEASE README FILES...
release = sys.argv[1]
readme = Path(sys.argv[2])
files = [Path(name) for name in sys.argv[3:]]
if not re.fullmatch(r"\d+\.\d+", release):
    sys.exit(f"{release}: a release number such as 1.3 is expected first")


def kind(path):
    for pattern, text in KINDS:
        match = re.search(pattern, path.name)
        if match:
            return text.format(*match.groups())
    sys.exit(f"{path}: no kind of view known for this name")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:16]


def liberty_comment(path):
    match = re.search(r'comment : "([^"]*)"', path.read_text(errors="replace")[:4000])
    return match.group(1) if match else "no comment"


commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()

# ----------------------------------------------------------------------------
# File tables by level
# ----------------------------------------------------------------------------

lines = ["========", "Hand-off", "========", "",
         f"These views of release {release} were built by ``make handoff`` at commit {commit or 'unknown'}",
         "from the final databases of the tile and of the top with the ECO of release",
         "1.2. Each table gives",
         "a level's files with the first 16 hex digits of their SHA-256.", ""]
levels = {}
for path in files:
    if not path.is_file():
        sys.exit(f"{path} does not exist")
    levels.setdefault(path.parent.name, []).append(path)

for number, (level, paths) in enumerate(levels.items(), 1):
    rows = [(path.name, kind(path), f"{path.stat().st_size:,}", digest(path)) for path in paths]
    widths = [max(len(row[column]) for row in rows + [("File", "View", "Bytes", "SHA-256")]) for column in range(4)]
    rule = "  ".join("=" * width for width in widths)
    lines += [f"{number} {level}", "=" * (len(level) + 2), "",
              f"Table {number} lists the views of {level}.", "",
              f".. table:: Table {number}. {level}", "",
              "   " + rule,
              "   " + "  ".join(text.ljust(width) for text, width in zip(("File", "View", "Bytes", "SHA-256"), widths)),
              "   " + rule]
    lines += ["   " + "  ".join(text.ljust(width) for text, width in zip(row, widths)) for row in rows]
    lines += ["   " + rule, ""]

# ----------------------------------------------------------------------------
# Notes
# ----------------------------------------------------------------------------

notes = [
    "The platform has one set of extraction rules, with no corner in it, so each level has one",
    "SPEF, which serves the slow, typical and fast corners alike. Parasitics that differ by",
    "corner would need rules that the platform does not have.",
    "",
    "The SRAM fakeram_256x64 has a typical timing model only and no layout. The array's GDS",
    "holds it as an empty cell, and every corner's timing model of the array takes the SRAM's",
    "typical timing, so those models are estimates. The comment of each timing model gives",
    "its basis:",
    "",
]
for path in files:
    if path.suffix == ".lib":
        notes.append(f"- ``{path.name}``: {liberty_comment(path)}")
notes += ["",
          "A scan chain file lists each chain's cells in shift order, with the inversion of the",
          "bit that each cell holds against the bit shifted in, its clock and the lockup latches.",
          "A chain of the array that passes through a tile names the tile's chain, which the",
          "tile's own file lists.", ""]
lines += [f"{len(levels) + 1} Notes", "=" * (len(str(len(levels) + 1)) + 6), ""] + notes

readme.write_text("\n".join(lines))
print(f"hand-off: {len(files)} files listed in {readme}")
