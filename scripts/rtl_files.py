#!/usr/bin/env python3
# ============================================================================
# rtl_files.py : RTL files that a top module reaches
# ============================================================================

import re
import sys
from pathlib import Path

rtl = Path("rtl")
instance = re.compile(r"^\s*(cgra_\w+)\s*(?:#|\w+\s*\()", re.MULTILINE)

order = ["cgra_pkg"]
pending = [sys.argv[1]]
while pending:
    module = pending.pop(0)
    if module in order:
        continue
    order.append(module)
    text = (rtl / f"{module}.sv").read_text()
    for name in instance.findall(text):
        if (rtl / f"{name}.sv").exists() and name not in order:
            pending.append(name)

print(" ".join(str(rtl / f"{module}.sv") for module in order))
