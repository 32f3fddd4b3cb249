#!/usr/bin/env python3
# ============================================================================
# power_sources.py : supply sources of the top's sign-off configurations
# ============================================================================
"""Compare or write the supply sources of the top's configurations.

    power_sources.py check GRID CONFIG [CONFIG ...]
    power_sources.py write GRID CONFIG [CONFIG ...]

GRID is the power_sources.toml that the top's grid stage writes. Each
CONFIG holds one sources.VDD and one sources.VSS array under [power].
"""

import re
import sys

NETS = ("VDD", "VSS")
POINT = re.compile(r'\[\s*"(M\d+)"\s*,\s*(-?[0-9.]+)\s*,\s*(-?[0-9.]+)\s*\]')


def fail(message):
    print(f"power sources: {message}")
    sys.exit(1)


def points(text):
    found = POINT.findall(text)
    rest = POINT.sub("", text).replace(",", "").strip()
    if rest:
        raise ValueError(f"unparsed text {rest[:40]!r}")
    return [(layer, round(float(x), 3), round(float(y), 3)) for layer, x, y in found]


def arrays(text, name):
    """Each net's points and the span of its array in the text."""
    result = {}
    for net in NETS:
        heads = list(re.finditer(rf"^sources\.{net}\s*=\s*\[", text, re.M))
        if len(heads) != 1:
            fail(f"{name}: {len(heads)} sources.{net} arrays, one expected")
        start = heads[0].start()
        depth, end = 0, None
        for index in range(heads[0].end() - 1, len(text)):
            depth += {"[": 1, "]": -1}.get(text[index], 0)
            if depth == 0:
                end = index + 1
                break
        if end is None:
            fail(f"{name}: sources.{net} is not closed")
        try:
            source_points = points(text[heads[0].end():end - 1])
        except ValueError as error:
            fail(f"{name}: sources.{net}: {error}")
        if not source_points:
            fail(f"{name}: sources.{net} is empty")
        result[net] = (source_points, start, end)
    return result


def formatted(net, source_points):
    ordered = sorted(source_points, key=lambda point: (point[2], point[1]))
    cells = [f'["{layer}", {x:7.3f}, {y:7.3f}]' for layer, x, y in ordered]
    lines = [", ".join(cells[index:index + 4]) for index in range(0, len(cells), 4)]
    return f"sources.{net} = [\n  " + ",\n  ".join(lines) + "\n]"


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in ("check", "write"):
        print(__doc__.strip())
        sys.exit(2)
    action, grid_path, configs = sys.argv[1], sys.argv[2], sys.argv[3:]
    try:
        grid_text = open(grid_path).read()
    except OSError as error:
        fail(str(error))
    grid = {net: value[0] for net, value in arrays(grid_text, grid_path).items()}

    status = 0
    for config in configs:
        try:
            text = open(config).read()
        except OSError as error:
            fail(str(error))
        found = arrays(text, config)
        if action == "check":
            for net in NETS:
                have, want = sorted(found[net][0]), sorted(grid[net])
                if have != want:
                    missing = sorted(set(want) - set(have))[:3]
                    extra = sorted(set(have) - set(want))[:3]
                    print(f"FAIL  {config}: sources.{net} has {len(have)} points, the grid {len(want)};"
                          f" missing {missing}, not on the grid {extra}")
                    status = 1
                else:
                    print(f"PASS  {config}: sources.{net}, {len(have)} points")
        else:
            for net in ("VSS", "VDD"):
                _, start, end = found[net]
                text = text[:start] + formatted(net, grid[net]) + text[end:]
                found = arrays(text, config)
            with open(config, "w") as handle:
                handle.write(text)
            print(f"wrote {config}: {len(grid['VDD'])} VDD and {len(grid['VSS'])} VSS points")
    sys.exit(status)


if __name__ == "__main__":
    main()
