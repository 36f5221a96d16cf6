#!/usr/bin/env python3
import argparse
import json
import re
import sys

VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
KINDS = [
    ("flop", re.compile(r"^(DFF|SDF)")),
    ("clock gate", re.compile(r"^ICG")),
    ("buffer", re.compile(r"^(BUF|HB)")),
    ("inverter", re.compile(r"^INV")),
    ("tie", re.compile(r"^TIE")),
    ("tap", re.compile(r"^TAPCELL")),
]


def read_yosys(path):
    text = open(path).read()
    stat = json.loads(text[text.index("{"):])
    module = next(iter(stat["modules"].values()))
    return {name: (count, None) for name, count in module["num_cells_by_type"].items()}


def read_list(path):
    cells = {}
    for line in open(path):
        name, count, area = line.split()
        cells[name] = (int(count), float(area))
    return cells


def kind_of(master):
    if not VT_SUFFIX.search(master):
        return "macro"
    for kind, pattern in KINDS:
        if pattern.search(master):
            return kind
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("--list", action="store_true", help="source is 'master count area' lines")
    parser.add_argument("--slvt-limit", type=float)
    args = parser.parse_args()

    cells = read_list(args.source) if args.list else read_yosys(args.source)
    by_kind = {}
    by_vt = {}
    for master, (count, _) in cells.items():
        kind = kind_of(master)
        by_kind[kind] = by_kind.get(kind, 0) + count
        match = VT_SUFFIX.search(master)
        if match and kind != "tap":
            vt = VT_NAMES[match.group(1)]
            by_vt[vt] = by_vt.get(vt, 0) + count

    standard = sum(by_vt.values())
    print(f"{'cells (standard, taps aside)':32s} {standard:8d}")
    print(f"{'cells (all, macros included)':32s} {sum(c for c, _ in cells.values()):8d}")
    for kind in ["logic", "flop", "clock gate", "buffer", "inverter", "tie", "tap", "macro"]:
        print(f"{kind:32s} {by_kind.get(kind, 0):8d}")
    for vt in ["LVT", "RVT", "SLVT"]:
        count = by_vt.get(vt, 0)
        share = 100.0 * count / standard if standard else 0.0
        print(f"{vt:32s} {count:8d} {share:6.1f}%")
    if args.slvt_limit is not None and standard:
        share = by_vt.get("SLVT", 0) / standard
        if share > args.slvt_limit:
            print(f"SLVT share {100 * share:.1f}% is over the limit of {100 * args.slvt_limit:.0f}%")
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
