#!/usr/bin/env python3
"""Prints the top's bump map, rebuilt from the feed points in its sign-off configuration.

usage: scripts/bump_table.py CONFIG TOP_DEF

The rows and columns are rebuilt with the rule of scripts/bumps.py from the die of TOP_DEF and the rows
of the points, and the points that the rule gives are compared with those of CONFIG. The script fails
when they differ, so the map it prints is the one that sign-off is given.
"""
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import bumps  # noqa: E402


def read_die(def_path):
    # header only
    header = ""
    with open(def_path) as text:
        for line in text:
            if line.startswith(("ROW", "COMPONENTS")):
                break
            header += line
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", header, re.M)
    area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", header, re.M)
    if not units or not area:
        sys.exit("bump_table: no UNITS or DIEAREA in the DEF header")
    return [int(value) / int(units.group(1)) for value in area.groups()]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    config_path, def_path = sys.argv[1:]
    with open(config_path, "rb") as text:
        sources = tomllib.load(text).get("power", {}).get("sources", {})
    if set(sources) != {"VDD", "VSS"}:
        sys.exit(f"bump_table: [power] sources of {config_path} name {sorted(sources)}, not VDD and VSS")
    points = {rail: {(round(x, 3), round(y, 3)) for layer, x, y in items if layer == "M9"} for rail, items in sources.items()}
    for rail, items in sources.items():
        if len(points[rail]) != len(items):
            sys.exit(f"bump_table: {rail} has points off M9 or given twice")
    die = read_die(def_path)

    # rows from the points, columns from the rule
    row_ys = sorted({round(y + bumps.PAD / 2, 3) for rail in points for x, y in points[rail]
                     if (x, round(y + bumps.PAD, 3)) in points[rail]})
    if len(row_ys) < 2:
        sys.exit("bump_table: fewer than two rows of bumps")
    steps = {round(upper - lower, 3) for lower, upper in zip(row_ys, row_ys[1:])}
    if max(steps) - min(steps) > 0.002:
        sys.exit(f"bump_table: rows stand {sorted(steps)} um apart, not at one pitch")
    pitch = (row_ys[-1] - row_ys[0]) / (len(row_ys) - 1)
    straps = {rail: [(x, 2.0, die[1], die[3]) for x in sorted({x for x, _ in points[rail]})] for rail in points}
    rebuilt, counts = bumps.bumps(straps, pitch, row_ys, die)

    for rail in points:
        again = {(round(x, 3), round(y, 3)) for x, y in rebuilt[rail]}
        if again != points[rail]:
            sys.exit(f"bump_table: the rule gives {len(again)} points on {rail}, the configuration "
                     f"{len(points[rail])}, {len(again ^ points[rail])} differ")

    left, right = die[0] + bumps.PAD / 2, die[2] - bumps.PAD / 2
    columns = int((right - left) // pitch) + 1
    start = (die[0] + die[2] - (columns - 1) * pitch) / 2
    print(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {len(row_ys)} rows by {columns} columns {pitch:.3f} um apart")
    print(f"rows at y = {row_ys[0]:.3f} + {pitch:.3f} j um, j = 0 to {len(row_ys) - 1} (last {row_ys[-1]:.3f} um)")
    print(f"columns at x = {start:.3f} + {pitch:.3f} k um, k = 0 to {columns - 1} (last {start + (columns - 1) * pitch:.3f} um)")
    print("VDD where j + k is even, VSS where it is odd")
    for rail in ("VDD", "VSS"):
        print(f"{rail}: {counts[rail]} bumps, {len(points[rail])} points")


if __name__ == "__main__":
    main()
