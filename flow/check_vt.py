#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

SLVT_LIMIT = 0.32                      # the specification's, of the cells at each level
KIT_CELL = re.compile(r"_ASAP7_75t_([A-Z]+)$")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_cells(path):
    cells = []
    problems = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            try:
                master, count, area = fields
                count = int(count)
                area = float(area)
                if count < 0 or area < 0 or not math.isfinite(area):
                    raise ValueError
            except ValueError:
                problems.append(f"line {number} unparsed: {line.rstrip()!r}")
                continue
            cells.append((master, count, area))
    if not cells and not problems:
        problems.append("no cells")
    return cells, problems


def judge(level, path, limit):
    if not os.path.isfile(path):
        return False, f"{path} is missing", []
    cells, problems = read_cells(path)
    counts = {"LVT": 0, "RVT": 0, "SLVT": 0}
    areas = {"LVT": 0.0, "RVT": 0.0, "SLVT": 0.0}
    outside = []
    for master, count, area in cells:
        match = KIT_CELL.search(master)
        if not match and "ASAP7" in master:
            problems.append(f"{master} is not a kit cell name")
            continue
        if not match:
            outside.append(f"{master} x{count}")
            continue
        if match.group(1) not in VT_NAMES:
            problems.append(f"{master} has no known flavour")
            continue
        if PHYSICAL.search(master):
            continue
        vt = VT_NAMES[match.group(1)]
        counts[vt] += count
        areas[vt] += count * area
    total = sum(counts.values())
    if total == 0 and not problems:
        problems.append("no logic cells")
    if problems:
        return False, f"{path} is unreadable, as listed above", problems
    share = counts["SLVT"] / total
    area_share = areas["SLVT"] / sum(areas.values()) if sum(areas.values()) else 0.0
    ok = share <= limit
    detail = (f"SLVT {counts['SLVT']} of {total} cells ({100 * share:.1f}%), {100 * area_share:.1f}% of their area, "
              f"{'at most' if ok else 'above'} {100 * limit:.0f}% of the cells; "
              f"not counted: {', '.join(outside) or 'none'} ({path})")
    return ok, detail, []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lists", nargs="+", metavar="LEVEL=PATH", help="cell list as 'master count area' lines")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT)
    args = parser.parse_args()

    failures = 0
    for entry in args.lists:
        level, _, path = entry.partition("=")
        ok, detail, problems = judge(level, path, args.limit)
        for problem in problems[:10]:
            print(f"     {problem}")
        print(f"{'PASS' if ok else 'FAIL'} {level:14s} {detail}")
        failures += not ok
    if failures:
        print(f"check_vt: {failures} failed")
        return 1
    print("check_vt: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
