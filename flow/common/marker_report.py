#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

BOX = re.compile(r"bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\) on Layer (\S+)")


def read_markers(path):
    markers = []
    kind = None
    for line in path.read_text().splitlines():
        line = line.strip()
        if line.startswith("violation type:"):
            kind = line.split(":", 1)[1].strip()
        elif line.startswith("bbox"):
            match = BOX.search(line)
            if not match or kind is None:
                sys.exit(f"{path}: cannot read '{line}'")
            x0, y0, x1, y1 = map(float, match.groups()[:4])
            markers.append((kind, match.group(5), (x0 + x1) / 2, (y0 + y1) / 2))
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="route_drc-N.rpt files, one a pass")
    parser.add_argument("--regions", required=True,
                        help="name:x0,y0,x1,y1 separated by spaces, in um; the first that holds a marker counts it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    regions = []
    for entry in args.regions.split():
        name, box = entry.split(":")
        regions.append((name, [float(value) for value in box.split(",")]))

    def region_of(x, y):
        for name, (x0, y0, x1, y1) in regions:
            if x0 <= x <= x1 and y0 <= y <= y1:
                return name
        return "elsewhere"

    def pass_of(path):
        match = re.search(r"-(\d+)\.rpt$", path.name)
        if not match:
            sys.exit(f"{path}: no pass number in the name")
        return int(match.group(1))

    lines = []
    for path in sorted((pathlib.Path(name) for name in args.reports), key=pass_of):
        markers = read_markers(path)
        kinds = collections.Counter(kind for kind, _, _, _ in markers)
        layers = collections.Counter(layer for _, layer, _, _ in markers)
        places = collections.Counter(region_of(x, y) for _, _, x, y in markers)
        lines.append(f"pass {pass_of(path)}: {len(markers)} markers")
        for title, counter in (("type", kinds), ("layer", layers), ("region", places)):
            lines.append(f"  by {title}: " + ", ".join(f"{key} {count}" for key, count in counter.most_common()))
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
