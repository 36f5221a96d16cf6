#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BANK = "rop_bank"
TOP = "mielec_rop"
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
COPIES = 4
PARTS = ("views", "gds", "timing")
KIT_GDS = [f"gds/asap7sc7p5t_28_{tag}_220121a.gds" for tag in ("L", "R", "SL")]
TIMEOUT = 3600
DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "bidirect"}
PHYSICAL_ONLY = ("CORE_SPACER", "CORE_WELLTAP")


class Report:
    def __init__(self):
        self.lines = []
        self.failed = 0
        self.passed = 0

    def check(self, passed, level, item, text):
        self.lines.append(f"{'PASS' if passed else 'FAIL'} {level:<10} {item:<22} {text}")
        if passed:
            self.passed += 1
        else:
            self.failed += 1

    def note(self, text):
        self.lines.append(f"     {text}")


def view_files(level, folder):
    files = {"gds": f"{level}.gds", "lef": f"{level}.lef", "netlist": f"{level}.v", "spef": f"{level}.spef"}
    files.update({corner: f"{level}_{corner}.lib" for corner in CORNERS})
    files.update({mode: f"{level}.{mode}.sdc" for mode in MODES})
    return {key: os.path.join(folder, name) for key, name in files.items()}


def run(name, command, env, log_dir):
    log = os.path.join(log_dir, f"{name}.log")
    try:
        result = subprocess.run(command, cwd=ROOT, env={**os.environ, **env}, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, errors="replace", timeout=TIMEOUT)
        output, status = result.stdout, result.returncode
    except subprocess.TimeoutExpired as error:
        output, status = (error.stdout or b"").decode(errors="replace"), f"timed out after {TIMEOUT} s"
    except OSError as error:
        output, status = "", f"could not start: {error}"
    with open(log, "w") as handle:
        handle.write(output)
    return status, output.splitlines(), log


def openroad(script, threads=1):
    return ["openroad", "-exit", "-no_init", "-threads", str(threads), script]


def last_error(lines):
    for pattern in (r"\[ERROR", r"Error|Signal \d+ received|Exception|Traceback"):
        for line in reversed(lines):
            if re.search(pattern, line):
                return line.strip()
    return lines[-1].strip() if lines else "no output"


def die_size(def_file):
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("DIEAREA"):
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                return (max(points[0::2]) - min(points[0::2])) / units, (max(points[1::2]) - min(points[1::2])) / units
            if line.startswith("COMPONENTS"):
                break
    raise ValueError(f"{def_file}: no DIEAREA")


# A session's output that can't be parsed fails its check.
def guarded(judge, report, level, item, result, *args):
    try:
        return judge(report, level, item, result, *args)
    except (KeyError, ValueError, IndexError) as error:
        report.check(False, level, item, f"output not understood ({type(error).__name__}: {error}); see {result[2]}")
        return None


# ABSTRACT AND TIMING MODELS
def judge_view(report, level, item, result, corner, files):
    status, lines, log = result
    if status != 0 or "VIEW done" not in lines:
        report.check(False, level, item, f"session failed ({status}): {last_error(lines)}; see {log}")
        return None
    facts = {"lef_pin": [], "liberty_pin": [], "arc_count": {}, "arc": {}}
    for line in lines:
        words = line.split()
        if len(words) < 2 or words[0] != "VIEW":
            continue
        key, values = words[1], words[2:]
        if key in ("lef_pin", "liberty_pin"):
            facts[key].append(values)
        elif key == "arc_count":
            facts[key][values[0]] = int(values[1])
        elif key == "arc":
            facts[key][values[0]] = None if values[1] == "none" else (values[1], float(values[2]))
        else:
            facts[key] = values
    name, kind, width, height = facts["lef_macro"]
    library, cell, area = facts["liberty_cell"]
    lef_pins = {pin: (direction, use) for pin, direction, use in facts["lef_pin"]}
    power = {pin for pin, (direction, use) in lef_pins.items() if use in ("POWER", "GROUND")}
    buses = {pin.split("[")[0] for pin, direction in facts["liberty_pin"] if "[" in pin}
    liberty_pins = {pin: direction for pin, direction in facts["liberty_pin"] if pin not in buses and pin not in power}
    signal = {pin: DIRECTIONS.get(direction, direction) for pin, (direction, use) in lef_pins.items() if pin not in power}

    mismatched = sorted(set(signal) ^ set(liberty_pins))
    turned = sorted(pin for pin in set(signal) & set(liberty_pins) if signal[pin] != liberty_pins[pin])
    arcs = facts["arc"]
    counts = facts["arc_count"]
    problems = []
    if name != level or kind != "BLOCK":
        problems.append(f"LEF macro {name} of class {kind}")
    if library != f"{level}_{corner}" or cell != level:
        problems.append(f"Liberty library {library} cell {cell}")
    if mismatched:
        problems.append(f"{len(mismatched)} pins in only one of LEF and Liberty ({' '.join(mismatched[:4])})")
    if turned:
        problems.append(f"{len(turned)} pins of another direction ({' '.join(turned[:4])})")
    if not counts.get("setup") or not counts.get("hold") or not counts.get("Reg_Clk_to_Q"):
        problems.append("no setup, hold or clock-to-output arcs")
    if None in arcs.values() or len(arcs) != 4:
        problems.append("an arc kind could not be timed")
    text = (f"{os.path.basename(files['lef'])} + {os.path.basename(files[corner])}: {name} {float(width):g} x "
            f"{float(height):g} um, {len(signal)} signal pins in both, obstructions {' '.join(facts['lef_obstructions'])}; "
            f"{counts.get('setup', 0)} setup, {counts.get('hold', 0)} hold, {counts.get('Reg_Clk_to_Q', 0)} "
            f"clock-to-output arcs")
    report.check(not problems, level, item, "; ".join(problems) if problems else text)
    if None not in arcs.values() and len(arcs) == 4:
        report.note(f"{corner}: clock to {arcs['clock_to_output_max'][0]} {arcs['clock_to_output_max'][1]:.1f} ps "
                    f"(slowest), to {arcs['clock_to_output_min'][0]} {arcs['clock_to_output_min'][1]:.1f} ps (fastest); "
                    f"setup {arcs['setup'][1]:.1f} ps at {arcs['setup'][0]}, hold {arcs['hold'][1]:.1f} ps at {arcs['hold'][0]}")
    return {"size": (float(width), float(height)), "arcs": arcs}


def judge_corners(report, level, facts):
    if any(facts.get(corner) is None for corner in CORNERS):
        report.check(False, level, "corner order", "not every corner could be read")
        return
    delays = [facts[corner]["arcs"]["clock_to_output_max"][1] for corner in CORNERS]
    ordered = delays[0] > delays[1] > delays[2]
    text = ", ".join(f"{corner} {delay:.1f} ps" for corner, delay in zip(CORNERS, delays))
    report.check(ordered, level, "corner order", f"slowest clock-to-output {text}"
                 + ("" if ordered else ": the corners do not differ as SS > TT > FF"))


# NETLIST, PARASITICS AND CONSTRAINTS
def judge_timing(report, level, item, result, mode, blocks):
    status, lines, log = result
    if status != 0 or "TIMING done" not in lines:
        report.check(False, level, item, f"session failed ({status}): {last_error(lines)}; see {log}")
        return
    problems = []
    warnings = []
    inside = False
    values = {}
    for line in lines:
        words = line.split()
        if words[:1] == ["TIMING"]:
            if words[1] in ("begin", "end"):
                inside = words[1] == "begin"
            elif words[1] in ("no_liberty", "unloaded_port", "unannotated_driver", "block", "clock"):
                values.setdefault(words[1], []).append(words[2:])
            else:
                values[words[1]] = words[2:]
        elif inside and re.search(r"warning", line, re.I) and "ORD-2011" not in line:
            warnings.append(line.strip())
    if warnings:
        problems.append(f"{len(warnings)} warnings while reading ({warnings[0]})")
    for name, kind, count in values.get("no_liberty", []):
        if kind not in PHYSICAL_ONLY:
            problems.append(f"{count} instances of {name} ({kind}) have no Liberty")
    for name, count in values.get("block", []):
        if int(count) != blocks.get(name, int(count)):
            problems.append(f"{count} instances of {name}, not {blocks[name]}")
    unannotated, partial = (int(value) for value in values["unannotated"])
    if unannotated or partial:
        drivers = " ".join(driver[0] for driver in values.get("unannotated_driver", [])[:4])
        problems.append(f"{unannotated} unannotated and {partial} partially annotated drivers ({drivers})")
    clocks = ", ".join(f"{name} {float(period):g} ps" for name, period in values.get("clock", []))
    if not clocks:
        problems.append("no clock defined")
    blocks_text = "".join(f", {count} {name}" for name, count in values.get("block", []))
    unloaded = " ".join(port[0] for port in values.get("unloaded_port", []))
    text = (f"{values['instances'][0]} instances{blocks_text}, parasitics on every driver"
            + (f" (port {unloaded} drives nothing)" if unloaded else "") + f", clock {clocks}")
    report.check(not problems, level, item, "; ".join(problems) if problems else text)
    # The views are those of a signed-off layout, so they must time clean as handed off. The
    # sign-off itself is not repeated here: only SS is read, and only the worst slack of each kind.
    if "slack" not in values:
        report.check(False, level, f"slack {mode} SS", "the session gave no slack line")
        return
    setup, hold = float(values["slack"][1]), float(values["slack"][3])
    report.check(setup >= 0 and hold >= 0, level, f"slack {mode} SS",
                 f"setup WNS {setup:.1f} ps, hold WNS {hold:.1f} ps"
                 + ("" if setup >= 0 and hold >= 0 else ": the handed-off views do not time clean"))


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views of both levels as an integrator would.")
    parser.add_argument("--bank", required=True, help="folder of the bank's hand-off views")
    parser.add_argument("--top", required=True, help="folder of the top's hand-off views")
    parser.add_argument("--top-def", required=True, help="the top's final DEF, to compare the GDS with")
    parser.add_argument("--report", required=True)
    parser.add_argument("--log-dir", required=True)
    parser.add_argument("--parts", default=",".join(PARTS), help=f"any of {','.join(PARTS)}")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    parts = args.parts.split(",")
    if set(parts) - set(PARTS):
        parser.error(f"unknown part in {args.parts}")
    os.makedirs(args.log_dir, exist_ok=True)
    log_dir = os.path.abspath(args.log_dir)
    levels = {BANK: view_files(BANK, os.path.abspath(args.bank)), TOP: view_files(TOP, os.path.abspath(args.top))}
    top_def = os.path.abspath(args.top_def)
    report = Report()

    # FILES
    needed = {"views": ["lef", *CORNERS], "gds": ["gds", "lef"], "timing": ["lef", "SS", "netlist", "spef", *MODES]}
    present = {}
    for level, files in levels.items():
        keys = sorted({key for part in parts for key in needed[part]}, key=list(files).index)
        absent = [os.path.basename(files[key]) for key in keys if not os.path.isfile(files[key])
                  or os.path.getsize(files[key]) == 0]
        report.check(not absent, level, "files", f"missing or empty: {' '.join(absent)}" if absent
                     else f"{len(keys)} files in {os.path.dirname(files['lef'])}")
        present[level] = not absent
    if "gds" in parts and not os.path.isfile(top_def):
        report.check(False, TOP, "files", f"missing {top_def}")
        present[TOP] = False

    # SESSIONS
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for level, files in levels.items():
            if not present[level]:
                continue
            if "views" in parts:
                for corner in CORNERS:
                    env = {"CELL": level, "CLOCK_PIN": "clk", "VIEW_LEF": files["lef"], "VIEW_LIBERTY": files[corner]}
                    jobs[(level, corner)] = pool.submit(run, f"{level}_view_{corner}",
                                                        openroad("flow/handoff/read_view.tcl"), env, log_dir)
            if "timing" in parts and present[BANK]:
                block = {"BLOCK_LEF": "", "BLOCK_LIBERTY": "", "BLOCK_CELLS": ""}
                if level == TOP:
                    block = {"BLOCK_LEF": levels[BANK]["lef"], "BLOCK_LIBERTY": levels[BANK]["SS"], "BLOCK_CELLS": BANK}
                for mode in MODES:
                    env = {"LEVEL_SETTINGS": f"flow/{'bank' if level == BANK else 'top'}/settings.tcl",
                           "NETLIST": files["netlist"], "SPEF": files["spef"], "SDC": files[mode], **block}
                    jobs[(level, mode)] = pool.submit(run, f"{level}_timing_{mode}",
                                                      openroad("flow/handoff/read_timing.tcl"), env, log_dir)
        if "gds" in parts and present[TOP] and present[BANK]:
            variables = {"gds_file": levels[TOP]["gds"], "def_file": top_def, "bank_gds": levels[BANK]["gds"],
                         "bank_lef": levels[BANK]["lef"], "bank_cell": BANK, "copies": str(COPIES),
                         "kit_gds": " ".join(os.path.join(os.environ.get("PLATFORM_DIR", ""), path) for path in KIT_GDS)}
            command = ["klayout", "-zz", "-r", "flow/handoff/read_gds.py"]
            for name, value in variables.items():
                command += ["-rd", f"{name}={value}"]
            jobs[(TOP, "gds")] = pool.submit(run, f"{TOP}_gds", command, {}, log_dir)
        results = {key: job.result() for key, job in jobs.items()}

    # JUDGEMENT
    for level, files in levels.items():
        if "views" in parts and present[level]:
            facts = {corner: guarded(judge_view, report, level, f"lef+liberty {corner}",
                                     results[(level, corner)], corner, files) for corner in CORNERS}
            judge_corners(report, level, facts)
            if level == TOP and facts["SS"]:
                try:
                    width, height = die_size(top_def)
                except (OSError, ValueError, IndexError, UnboundLocalError) as error:
                    report.check(False, level, "lef size", f"no die size from {top_def}: {error}")
                else:
                    lef_width, lef_height = facts["SS"]["size"]
                    same = abs(lef_width - width) < 1e-6 and abs(lef_height - height) < 1e-6
                    report.check(same, level, "lef size", f"LEF {lef_width:g} x {lef_height:g} um, "
                                 f"DEF die {width:g} x {height:g} um")
        if "timing" in parts and present[level] and present[BANK]:
            for mode in MODES:
                guarded(judge_timing, report, level, f"netlist+spef+sdc {mode}", results[(level, mode)], mode,
                        {BANK: COPIES} if level == TOP else {})
    if (TOP, "gds") in results:
        status, lines, log = results[(TOP, "gds")]
        checks = [line.split(maxsplit=3) for line in lines if re.match(r"GDS (PASS|FAIL) \S+ ", line)]
        for words in checks:
            report.check(words[1] == "PASS", TOP, f"gds {words[2]}", words[3])
        failed = any(words[1] == "FAIL" for words in checks)
        if "GDS done" not in lines or not checks or (status != 0 and not failed):
            report.check(False, TOP, "gds", f"KLayout session failed ({status}): {last_error(lines)}; see {log}")

    # REPORT
    skipped = [part for part in PARTS if part not in parts]
    verdict = "PASS" if not report.failed else f"FAIL ({report.failed} of {report.passed + report.failed} checks)"
    header = [f"Hand-off read-back of {args.bank} and {args.top}", f"top DEF {args.top_def}", f"logs in {args.log_dir}"]
    if skipped:
        header.append(f"not read in this run: {', '.join(skipped)}")
    footer = f"HANDOFF READ-BACK {verdict}" + (f", {', '.join(parts)} only" if skipped else "")
    text = "\n".join(header + [""] + report.lines + ["", footer]) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
