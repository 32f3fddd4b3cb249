#!/usr/bin/env python3
# ============================================================================
# rewire_si.py : netlist copy with one scan input rewired
# ============================================================================

import re
import sys
from pathlib import Path

source, target = sys.argv[1], sys.argv[2]
text = Path(source).read_text()

# The first scan flop takes the scan input net of the second, so both hang on
# one predecessor and the first one's own predecessor drops off its chain
inputs = list(re.finditer(r"\.SI\(([^()]+)\)", text))
if len(inputs) < 2:
    sys.exit(f"{source} has fewer than two SI pins")
first, second = inputs[0], inputs[1]
Path(target).write_text(text[:first.start(1)] + second.group(1) + text[first.end(1):])
print(f"rewired SI from {first.group(1)} to {second.group(1)} in {target}")
