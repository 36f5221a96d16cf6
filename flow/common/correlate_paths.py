#!/usr/bin/env python3
"""Splits the estimate's setup error on the worst paths into its parts, from the tables that
flow/common/correlate_paths.tcl writes, and the clock arrivals' error by unit."""
import argparse
import collections
import csv
import statistics
import sys

from correlate_rc import read_spef


def read(path):
    with open(path) as handle:
        return list(csv.DictReader(handle))


def number(row, key):
    value = row[key]
    if value in ("", "INF", "-INF"):
        sys.exit(f"correlate_paths: {key} of {row} is not a number")
    return float(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--extracted", required=True, help="the extracted SPEF that the correlation read")
    args = parser.parse_args()
    ends = read(f"{args.folder}/path_ends.csv")
    points = read(f"{args.folder}/path_points.csv")
    clocks = read(f"{args.folder}/clock_arrival.csv")
    if not ends or not points or not clocks:
        sys.exit("correlate_paths: a table is empty")

    by_path = collections.defaultdict(list)
    for row in points:
        by_path[row["path"]].append(row)
    print("Worst setup paths at SS on the extracted routes, timed again through the same pins under the")
    print("global-route estimate. Each part is estimate less extracted, in ps; slack = required - launch -")
    print("cells - wires. Cells are each cell's delay; wires each net's delay from driver to load pin.")
    print(f"{'path':>4} {'slack ext':>9} {'slack est':>9} {'diff':>6} {'launch':>7} {'cells':>7} {'wires':>7} "
          f"{'required':>8}  worst wire (ps)")
    totals = collections.Counter()
    for end in ends:
        rows = by_path[end["path"]]
        diff = [number(r, "arrival_estimate") - number(r, "arrival_extracted") for r in rows]
        launch = diff[0]
        cells = wires = 0.0
        worst = (0.0, "")
        for i in range(1, len(rows)):
            step = diff[i] - diff[i - 1]
            if rows[i]["direction"] == "input":
                wires += step
                if step < worst[0]:
                    worst = (step, rows[i]["pin"])
            else:
                cells += step
        required = number(end, "required_estimate") - number(end, "required_extracted")
        slack = number(end, "slack_estimate") - number(end, "slack_extracted")
        if abs(slack - (required - launch - cells - wires)) > 0.5:
            sys.exit(f"correlate_paths: path {end['path']} parts do not add up")
        for key, value in (("slack", slack), ("launch", launch), ("cells", cells), ("wires", wires),
                           ("required", required)):
            totals[key] += value
        print(f"{end['path']:>4} {number(end, 'slack_extracted'):9.1f} {number(end, 'slack_estimate'):9.1f} "
              f"{slack:+6.1f} {launch:+7.1f} {cells:+7.1f} {wires:+7.1f} {required:+8.1f}  "
              f"{worst[0]:+.1f} at {worst[1]}")
    n = len(ends)
    print(f"mean {'':>19} {totals['slack'] / n:+6.1f} {totals['launch'] / n:+7.1f} {totals['cells'] / n:+7.1f} "
          f"{totals['wires'] / n:+7.1f} {totals['required'] / n:+8.1f}")

    cells_y = {}
    for row in points:
        if row["y"]:
            cells_y[row["pin"].rsplit("/", 1)[0]] = float(row["y"])
    if not cells_y:
        sys.exit("correlate_paths: no cell location on the paths")
    height = number(ends[0], "die_height")
    north = sum(1 for y in cells_y.values() if y > 2 * height / 3)
    ys = sorted(cells_y.values())
    print(f"cells on the paths: {len(ys)}, {north} of them in the north third of the die "
          f"(y above {2 * height / 3:.1f} um); median y {ys[len(ys) // 2]:.1f} um")

    print()
    print("Wire R and C of the nets on these paths (each net once), and of every net in both SPEFs,")
    print("as the ratio estimate / extracted of their sums.")
    extracted = read_spef(args.extracted)
    estimate = read_spef(f"{args.folder}/estimate_flow_SS.spef")
    on_paths = {row["net"].replace("\\", "") for row in points if row["direction"] == "input" and row["net"]}
    missing = [net for net in on_paths if net not in extracted or net not in estimate]
    if missing:
        sys.exit(f"correlate_paths: {len(missing)} path nets are not in both SPEFs, such as {missing[0]}")
    every_net = [net for net in extracted if net in estimate and extracted[net][1] > 0]
    for label, nets in (("nets on the paths", sorted(on_paths)), ("every net", every_net)):
        r = sum(estimate[n][0] for n in nets) / sum(extracted[n][0] for n in nets)
        c = sum(estimate[n][1] for n in nets) / sum(extracted[n][1] for n in nets)
        print(f"  {label:<18} {len(nets):6d} nets   R {r:.3f}   C {c:.3f}")

    print()
    print("Register clock arrival at SS (max rise), estimate less extracted, by unit (ps).")
    units = collections.defaultdict(list)
    for row in clocks:
        if row["arrival_extracted"] == "" or row["arrival_estimate"] == "":
            continue
        name = row["pin"]
        unit = name.split(".")[0] if "." in name else "(top)"
        units[unit].append(number(row, "arrival_estimate") - number(row, "arrival_extracted"))
    every = [value for values in units.values() for value in values]
    if not every:
        sys.exit("correlate_paths: no clock arrival")
    print(f"{'unit':<24} {'pins':>5} {'mean':>6} {'least':>6} {'most':>6}")
    for unit, values in sorted(units.items(), key=lambda item: -len(item[1])):
        print(f"{unit:<24} {len(values):5d} {statistics.mean(values):+6.1f} {min(values):+6.1f} {max(values):+6.1f}")
    print(f"{'all':<24} {len(every):5d} {statistics.mean(every):+6.1f} {min(every):+6.1f} {max(every):+6.1f}")


if __name__ == "__main__":
    main()
