#!/usr/bin/env python3
import argparse
import csv
import datetime
import hashlib
import os
import re
import sys

import numpy as np

UNIT_SCALE = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6, "F": 1e15, "PF": 1e3, "FF": 1.0, "NF": 1e6}
MIN_SHARE = 0.005       # share of the total length or via count that a layer needs to be fitted
TRIM = 5.0              # robust deviations of log(fit / extracted) beyond which a net is dropped


# SPEF
def read_spef(path):
    """Total wire resistance (ohm) and capacitance (fF) of every net, by unescaped name."""
    names = {}
    nets = {}
    r_scale = c_scale = 1.0
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*"):
                words = line.split()
                key = words[0]
                if key == "*R_UNIT":
                    r_scale = float(words[1]) * UNIT_SCALE[words[2].upper()]
                elif key == "*C_UNIT":
                    c_scale = float(words[1]) * UNIT_SCALE[words[2].upper()]
                elif key == "*NAME_MAP":
                    section = "names"
                elif key == "*D_NET":
                    name = names.get(words[1], words[1]).replace("\\", "")
                    net = [0.0, float(words[2]) * c_scale]
                    nets[name] = net
                    section = None
                elif key == "*RES":
                    section = "res"
                elif key in ("*CONN", "*CAP", "*END", "*PORTS"):
                    section = None
                elif section == "names":
                    names[key] = words[1]
            elif section == "res":
                words = line.split()
                if len(words) >= 4:
                    net[0] += float(words[3]) * r_scale
    return nets


# LAYER RC FILES
def read_rc(path):
    """Layer, via and wire values of a set_layer_rc and set_wire_rc file, in its own units."""
    layers, vias, wires = {}, {}, {}
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words or words[0] not in ("set_layer_rc", "set_wire_rc"):
                continue
            options = {}
            flags = set()
            index = 1
            while index < len(words):
                if index + 1 < len(words) and not words[index + 1].startswith("-"):
                    options[words[index]] = words[index + 1]
                    index += 2
                else:
                    flags.add(words[index])
                    index += 1
            if words[0] == "set_layer_rc" and "-layer" in options:
                layers[options["-layer"]] = (float(options.get("-resistance", 0)),
                                             float(options.get("-capacitance", 0)))
            elif words[0] == "set_layer_rc" and "-via" in options:
                vias[options["-via"]] = float(options["-resistance"])
            elif words[0] == "set_wire_rc" and "-resistance" in options:
                value = (float(options["-resistance"]), float(options["-capacitance"]))
                for kind in ("signal", "clock"):
                    if "-" + kind in flags or not flags & {"-signal", "-clock"}:
                        wires[kind] = value
    return layers, vias, wires


# NET TABLE
class Nets:
    def __init__(self, path):
        self.database = None
        with open(path) as handle:
            lines = handle.read().splitlines()
        for line in lines:
            if line.startswith("# routed database "):
                self.database = line.split(" ", 3)[3]
            elif line.startswith("# units "):
                words = line.split()
                self.r_unit = float(words[2])               # ohm per user unit
                self.c_unit = float(words[3]) * 1e15        # fF per user unit
        rows = list(csv.reader(line for line in lines if not line.startswith("#")))
        if len(rows) < 2:
            sys.exit(f"correlate_rc: {path} holds no routed net")
        header = rows[0]
        self.names = [row[0].replace("\\", "") for row in rows[1:]]
        self.types = np.array([row[1] for row in rows[1:]])
        values = np.array([[float(value) for value in row[2:]] for row in rows[1:]]).reshape(len(rows) - 1, -1)
        columns = header[2:]
        half = len(columns) // 2
        self.layers = [name.split("_", 1)[1] for name in columns[:half]]
        self.is_cut = np.array([not re.match(r"M\d+$", name) for name in self.layers])
        self.detailed = values[:, :half]
        self.global_ = values[:, half:]

    def length(self, source):
        return source[:, ~self.is_cut].sum(axis=1)

    def lookup(self, spef):
        """R and C arrays in the net table's order, NaN where the SPEF has no such net."""
        resistance = np.full(len(self.names), np.nan)
        capacitance = np.full(len(self.names), np.nan)
        for index, name in enumerate(self.names):
            if name in spef:
                resistance[index], capacitance[index] = spef[name]
        return resistance, capacitance


# NON-NEGATIVE LEAST SQUARES
def nnls(matrix, target, iterations=200):
    """Lawson and Hanson's active set method."""
    scale = np.linalg.norm(matrix, axis=0)
    scale[scale == 0] = 1.0
    a = matrix / scale
    columns = a.shape[1]
    x = np.zeros(columns)
    passive = np.zeros(columns, dtype=bool)
    gradient = a.T @ (target - a @ x)
    tolerance = 1e-10 * max(1.0, np.abs(gradient).max())
    for _ in range(iterations):
        if passive.all() or gradient[~passive].max() <= tolerance:
            break
        candidate = np.where(~passive, gradient, -np.inf).argmax()
        passive[candidate] = True
        while True:
            z = np.zeros(columns)
            z[passive] = np.linalg.lstsq(a[:, passive], target, rcond=None)[0]
            if z[passive].min() > 0:
                break
            blocked = passive & (z <= 0)
            step = np.min(x[blocked] / (x[blocked] - z[blocked]))
            x = x + step * (z - x)
            passive &= x > 1e-12 * np.abs(x).max(initial=1.0)
        x = z
        gradient = a.T @ (target - a @ x)
    return x / scale


def fit(regressors, target, fixed, keep):
    """Fit the free columns with the fixed ones held, then drop outliers and fit again."""
    free = np.isnan(fixed)
    offset = regressors[:, ~free] @ fixed[~free] if (~free).any() else np.zeros(len(target))
    selected = keep.copy()
    for attempt in range(2):
        values = fixed.copy()
        values[free] = nnls(regressors[selected][:, free], target[selected] - offset[selected])
        if attempt == 0:
            with np.errstate(divide="ignore", invalid="ignore"):
                deviation = np.log(regressors @ values / target)
            centre = np.median(deviation[selected])
            spread = 1.4826 * np.median(np.abs(deviation[selected] - centre))
            selected = keep & np.isfinite(deviation) & (np.abs(deviation - centre) <= TRIM * max(spread, 0.01))
    return values, int(keep.sum() - selected.sum())


def ratio_stats(estimate, extracted, keep):
    use = keep & np.isfinite(estimate) & np.isfinite(extracted) & (extracted > 0)
    ratio = estimate[use] / extracted[use]
    return {
        "nets": int(use.sum()),
        "sum": estimate[use].sum() / extracted[use].sum(),
        "mean": ratio.mean(),
        "p5": np.percentile(ratio, 5),
        "p50": np.percentile(ratio, 50),
        "p95": np.percentile(ratio, 95),
    }


def file_digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:16]


# FIT
def run_fit(args):
    nets = Nets(args.nets)
    extracted_r, extracted_c = nets.lookup(read_spef(args.extracted))
    estimate_r, estimate_c = nets.lookup(read_spef(args.estimate))
    for name, values in (("extraction", extracted_c), ("estimate", estimate_c)):
        found = np.isfinite(values).sum()
        print(f"correlate_rc: {found} of {len(nets.names)} routed nets found in the {name}")
        if found < 0.95 * len(nets.names):
            sys.exit(f"correlate_rc: the {name} lacks {len(nets.names) - found} routed nets")
    flow_layers, flow_vias, _ = read_rc(args.flow_rc)
    layers = nets.layers
    flow_r = np.array([(flow_vias.get(name, 0.0) if cut else flow_layers.get(name, (0.0, 0.0))[0]) * nets.r_unit
                       for name, cut in zip(layers, nets.is_cut)])
    flow_c = np.array([0.0 if cut else flow_layers.get(name, (0.0, 0.0))[1] * nets.c_unit
                       for name, cut in zip(layers, nets.is_cut)])

    length = nets.length(nets.detailed)
    keep = (length >= args.min_length) & (extracted_r > 0) & (extracted_c > 0)
    print(f"correlate_rc: {len(nets.names)} routed nets, {int(keep.sum())} of them with at least "
          f"{args.min_length} um of wire and extracted R and C")
    if keep.sum() < 10 * len(layers):
        sys.exit("correlate_rc: too few nets to fit")

    # The estimate joins every pin to its global route through a via of the lowest cut layer, which
    # the router's counts leave out. Their number is recovered from the flow's estimate, so that the
    # linear model reproduces what estimate_parasitics computes.
    pin_cut = int(np.argmax(nets.is_cut))
    model_r = nets.global_ @ flow_r
    global_routes = nets.global_.copy()
    global_routes[:, pin_cut] += np.clip(np.nan_to_num(estimate_r - model_r), 0, None) / flow_r[pin_cut]
    print("linear model against the flow's estimate (median ratio): C {:.3f}, R {:.3f}".format(
        np.nanmedian((global_routes @ flow_c / estimate_c)[keep]),
        np.nanmedian((global_routes @ flow_r / estimate_r)[keep])))

    # The placement estimate's wire runs along each net's Steiner tree, and set_wire_rc is fitted to it.
    steiner = nets.lookup(read_spef(args.steiner))[1] / nets.c_unit

    os.makedirs(args.out, exist_ok=True)
    for source, suffix, wire_length in ((nets.detailed, "detailed_fit", nets.length(nets.detailed)),
                                        (global_routes, "global_fit", steiner)):
        totals = source[keep].sum(axis=0)
        shares = np.where(nets.is_cut, totals / max(totals[nets.is_cut].sum(), 1.0),
                          totals / max(totals[~nets.is_cut].sum(), 1.0))
        held = shares < MIN_SHARE
        fixed_c = np.where(held | nets.is_cut, flow_c, np.nan)
        fixed_r = np.where(held, flow_r, np.nan)
        values_c, trimmed_c = fit(source, extracted_c, fixed_c, keep)
        values_r, trimmed_r = fit(source, extracted_r, fixed_r, keep)

        wires = {}
        for kind in ("signal", "clock"):
            chosen = keep & (nets.types == kind) & (np.nan_to_num(wire_length) > 0)
            if chosen.any():
                total = wire_length[chosen][:, None]
                wires[kind] = (nnls(total, extracted_r[chosen])[0], nnls(total, extracted_c[chosen])[0])

        path = os.path.join(args.out, f"rc_{suffix}.tcl")
        write_rc(path, nets, args, suffix, values_r, values_c, held, wires, keep.sum(), trimmed_r, trimmed_c)
        print(f"{path}: trimmed {trimmed_r} nets from the R fit and {trimmed_c} from the C fit")


def write_rc(path, nets, args, suffix, values_r, values_c, held, wires, count, trimmed_r, trimmed_c):
    if suffix == "detailed_fit":
        basis = "detailed-route lengths and vias (set_wire_rc against the routed length)"
    else:
        basis = "global-route lengths and vias (set_wire_rc against the Steiner length)"
    database = nets.database
    with open(path, "w") as handle:
        handle.write(f"# Generated by flow/common/correlate_rc.py from the routed database {database}\n")
        handle.write(f"# (sha256 {file_digest(database)}, "
                     f"{datetime.datetime.fromtimestamp(os.path.getmtime(database)):%Y-%m-%d %H:%M}), fitted to\n")
        handle.write(f"# OpenRCX's {os.path.basename(args.extracted)} against {basis}\n")
        handle.write(f"# of {count} nets, {trimmed_r} and {trimmed_c} outliers dropped from R and C.\n")
        handle.write("# Units are those of the Liberty read first (kOhm/um and fF/um for the kit). Layers marked\n"
                     f"# kept carry too little wire to fit and keep the values of {os.path.basename(args.flow_rc)}.\n")
        for index, name in enumerate(nets.layers):
            note = "   ;# kept" if held[index] else ""
            resistance = values_r[index] / nets.r_unit
            if nets.is_cut[index]:
                handle.write(f"set_layer_rc -via {name} -resistance {resistance:.5E}{note}\n")
            else:
                capacitance = max(values_c[index], 1e-6) / nets.c_unit
                handle.write(f"set_layer_rc -layer {name} -resistance {resistance:.5E} "
                             f"-capacitance {capacitance:.5E}{note}\n")
        for kind, value in wires.items():
            handle.write(f"set_wire_rc -{kind} -resistance {value[0] / nets.r_unit:.5E} "
                         f"-capacitance {value[1] / nets.c_unit:.5E}\n")


# REPORT
def run_report(args):
    nets = Nets(args.nets)
    extracted_r, extracted_c = nets.lookup(read_spef(args.extracted))
    length = nets.length(nets.detailed)
    keep = (length >= args.min_length) & (extracted_r > 0) & (extracted_c > 0)
    spef = lambda case: os.path.join(args.out, f"estimate_{case}_{args.corner}.spef")
    steiner = nets.lookup(read_spef(spef("steiner")))[1] / nets.c_unit
    files = [("flow", args.flow_rc), ("detailed_fit", os.path.join(args.out, "rc_detailed_fit.tcl")),
             ("global_fit", os.path.join(args.out, "rc_global_fit.tcl"))]
    rc = {case: read_rc(path) for case, path in files}
    nan = float("nan")
    lines = []
    write = lines.append

    write(f"Routed database {nets.database} (sha256 {file_digest(nets.database)}), extracted as")
    write(f"{args.extracted}. {len(nets.names)} routed signal and clock nets, {int(keep.sum())} of them with at "
          f"least {args.min_length} um of wire in the statistics.")
    write("Cases: flow is the kit's setRC.tcl, detailed_fit the values fitted against detailed-route lengths, "
          "global_fit those fitted against global-route lengths (rc_detailed_fit.tcl, rc_global_fit.tcl).")
    write("")
    write("Per layer: R in ohm/um (a via: ohm), C in fF/um, length in um (a via: count) summed over every routed "
          "net, detour = global / detailed.")
    write(f"{'layer':6} {'R flow':>7} {'R det':>7} {'R glob':>7} {'C flow':>7} {'C det':>7} {'C glob':>7} "
          f"{'detailed':>10} {'global':>10} {'detour':>7}")
    detailed = nets.detailed.sum(axis=0)
    global_ = nets.global_.sum(axis=0)
    for index, name in enumerate(nets.layers):
        ratio = global_[index] / detailed[index] if detailed[index] else nan
        if nets.is_cut[index]:
            values = [rc[case][1].get(name, nan) * nets.r_unit for case, _ in files]
            write(f"{name:6} {values[0]:7.2f} {values[1]:7.2f} {values[2]:7.2f} {'':7} {'':7} {'':7} "
                  f"{detailed[index]:10.0f} {global_[index]:10.0f} {ratio:7.3f}")
        else:
            values = [rc[case][0].get(name, (nan, nan)) for case, _ in files]
            write(f"{name:6} " + " ".join(f"{value[0] * nets.r_unit:7.2f}" for value in values) + " "
                  + " ".join(f"{value[1] * nets.c_unit:7.4f}" for value in values)
                  + f" {detailed[index]:10.1f} {global_[index]:10.1f} {ratio:7.3f}")
    write("")
    write("set_wire_rc for the placement estimate (flow: the kit's values; the tree stage takes M5's for clocks). "
          "detour = Steiner / detailed length.")
    for kind in ("signal", "clock"):
        values = [rc[case][2].get(kind, (nan, nan)) for case, _ in files]
        chosen = nets.types == kind
        ratio = np.nansum(steiner[chosen]) / length[chosen].sum()
        write(f"{kind:6} " + " ".join(f"{value[0] * nets.r_unit:7.2f}" for value in values) + " "
              + " ".join(f"{value[1] * nets.c_unit:7.4f}" for value in values)
              + f" {length[chosen].sum():10.1f} {np.nansum(steiner[chosen]):10.1f} {ratio:7.3f}")
    write("")

    write("Net wire R and C of each estimate against extraction, ratio estimate / extracted.")
    write(f"{'quantity':14} {'case':16} {'nets':>6} {'sum':>6} {'mean':>6} {'p5':>6} {'p50':>6} {'p95':>6}")
    clock = nets.types == "clock"
    for case in ("flow", "detailed_fit", "global_fit", "placement_flow", "placement_fit"):
        estimate_r, estimate_c = nets.lookup(read_spef(spef(case)))
        for quantity, estimate, extracted, subset in (
                ("R", estimate_r, extracted_r, keep), ("C", estimate_c, extracted_c, keep),
                ("R clock nets", estimate_r, extracted_r, keep & clock),
                ("C clock nets", estimate_c, extracted_c, keep & clock)):
            if subset.any():
                stats = ratio_stats(estimate, extracted, subset)
                write(f"{quantity:14} {case:16} {stats['nets']:6d} {stats['sum']:6.3f} {stats['mean']:6.3f} "
                      f"{stats['p5']:6.3f} {stats['p50']:6.3f} {stats['p95']:6.3f}")
    write("")

    timing = list(csv.DictReader(open(os.path.join(args.out, "timing.csv"))))
    write("Timing (ps): setup at SS, hold at SS and FF, largest slew (max over the corners).")
    write(f"{'case':16} {'setup WNS':>9} {'setup TNS':>10} {'hold SS':>8} {'hold FF':>8} {'max slew':>9}  pin")
    for row in timing:
        write(f"{row['case']:16} {float(row['setup_wns_SS']):9.1f} {float(row['setup_tns_SS']):10.1f} "
              f"{float(row['hold_wns_SS']):8.1f} {float(row['hold_wns_FF']):8.1f} {float(row['max_slew']):9.1f}  "
              f"{row['max_slew_pin']}")
    write("")

    endpoints = list(csv.DictReader(open(os.path.join(args.out, "endpoints.csv"))))
    slews = list(csv.DictReader(open(os.path.join(args.out, "slews.csv"))))
    setup = [row for row in endpoints if row["check"] == "setup"]
    hold = [row for row in endpoints if row["check"] == "hold"]
    write(f"Matched endpoints and pins of the extracted case: the {len(setup)} worst setup endpoints at SS, the "
          f"{len(hold)} worst hold endpoints at FF and the {len(slews)} pins of largest slew (one a net).")
    write("Each estimate's difference from extraction in ps, mean (least, most).")
    write(f"{'case':16} {'setup slack':>24} {'hold slack':>24} {'setup endpoint slew':>24} {'pin slew':>24}")
    for row in timing[1:]:
        case = row["case"]
        columns = []
        for table, key in ((setup, "slack"), (hold, "slack"), (setup, "slew"), (slews, "slew")):
            difference = np.array([float(entry[f"{key}_{case}"]) - float(entry[f"{key}_extracted"]) for entry in table])
            columns.append(f"{difference.mean():+7.1f} ({difference.min():+6.1f} {difference.max():+6.1f})")
        write(f"{case:16} " + " ".join(f"{column:>24}" for column in columns))

    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "correlation.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")


def main():
    parser = argparse.ArgumentParser(description="Fit layer RC to extracted net parasitics and compare the "
                                     "global-route estimate with extraction.")
    parser.add_argument("step", choices=["fit", "report"])
    parser.add_argument("--nets", required=True, help="net table of correlate_rc.tcl")
    parser.add_argument("--extracted", required=True, help="SPEF of the routed database")
    parser.add_argument("--estimate", help="SPEF of the flow's estimate on the global routes (fit)")
    parser.add_argument("--steiner", help="SPEF of the placement estimate with unit wire values (fit)")
    parser.add_argument("--flow-rc", required=True, help="the flow's set_layer_rc file")
    parser.add_argument("--corner", default="SS", help="corner of the estimate SPEFs (report)")
    parser.add_argument("--min-length", type=float, default=2.0,
                        help="um of detailed route below which a net is left out of the fits and statistics")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.step == "fit":
        run_fit(args)
    else:
        run_report(args)


if __name__ == "__main__":
    main()
