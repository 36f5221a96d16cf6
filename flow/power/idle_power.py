#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

FLOW_DIR = Path(__file__).resolve().parent
ROOT = FLOW_DIR.parent.parent
PERIOD_NS = "1.0417"
SCOPE = "power_harness/bench/dut"
WINDOWS = {"idle": ("idle_start_ns", "idle_end_ns"), "workload": ("load_start_ns", "load_end_ns")}
VTS = ("LVT", "RVT", "SLVT")
FAMILIES = ("AO", "OA", "SIMPLE")
MACRO_MODELS = ("rtl/macros/fakeregfile_128x64.sv", "rtl/macros/fakeregfile_64x64.sv")
BENCH_FILES = ("tb/mielec_rop_tb_pkg.sv", "tb/mielec_rop_tb.sv")
SIM_ARGUMENTS = ("+verilator+seed+1", "+verilator+rand+reset+2")


class Failure(Exception):
    pass


def run(command, log, cwd=ROOT, env=None):
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, env=env).returncode
        except OSError as error:
            raise Failure(f"{command[0]} did not start: {error}")
    if status != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise Failure(f"{command[0]} exited {status} (log {log})\n  " + "\n  ".join(tail))


def require(path):
    if not Path(path).is_file():
        raise Failure(f"missing file {path}")
    return Path(path)


# CELL MODELS
def liberty_files(kit):
    lib_dir = kit / "lib" / "NLDM"
    files = []
    for vt in VTS:
        files += [lib_dir / f"asap7sc7p5t_{family}_{vt}_TT_nldm_211120.lib.gz" for family in FAMILIES]
        files.append(lib_dir / f"asap7sc7p5t_INVBUF_{vt}_TT_nldm_220122.lib.gz")
        files.append(lib_dir / f"asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib")
    return [require(path) for path in files]


def cell_models(kit, out, netlists):
    raw = out / "liberty_cells.v"
    script = "read_liberty -ignore_miss_func -ignore_miss_data_latch " + " ".join(map(str, liberty_files(kit)))
    run(["yosys", "-q", "-l", str(out / "cell_models.log"), "-p", f"{script}; write_verilog -noattr {raw}"],
        out / "cell_models.yosys.log")

    # Only the cell ports are traced. The power tool annotates pins, and the models' own
    # registers and wires would only swell the trace.
    lines = []
    ports = set()
    hidden = False
    for line in raw.read_text().splitlines():
        header = re.match(r"module (\S+)\((.*)\);", line)
        if header:
            ports = {name.strip() for name in header.group(2).split(",")}
            hidden = False
        declaration = re.match(r"\s*(?:wire|reg)\s+(?:\[[^]]*\]\s*)?(\S+);", line)
        if declaration and declaration.group(1) not in ports and not hidden:
            lines.append("/* verilator tracing_off */")
            hidden = True
        if line.startswith("endmodule") and hidden:
            lines.append("/* verilator tracing_on */")
        lines.append(line)

    # Taps and other cells without pins have no Liberty function: give them empty modules.
    defined = set(re.findall(r"^module (\S+)\(", raw.read_text(), re.M))
    physical = set()
    for netlist in netlists:
        physical |= set(re.findall(r"^\s+(\S+)\s+\S+\s*\(\);", netlist.read_text(), re.M))
    lines += [f"module {name};\nendmodule" for name in sorted(physical - defined)]
    models = out / "cells.v"
    models.write_text("\n".join(lines) + "\n")

    macros = out / "macros.sv"
    macros.write_text("/* verilator tracing_off */\n" + "".join(f'`include "{ROOT / name}"\n' for name in MACRO_MODELS)
                      + "/* verilator tracing_on */\n")
    return [models, FLOW_DIR / "icg_cell.v", macros]


# SIMULATION
def build_simulator(top_netlist, bank_netlist, models, out):
    sources = models + [top_netlist, bank_netlist] + [require(ROOT / name) for name in BENCH_FILES]
    sources.append(FLOW_DIR / "power_harness.sv")
    # The simulator traces names with a leading underscore, which most synthesized cells and
    # nets have, only on request, and then also the ports of the cells that it inlines.
    command = ["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
               "--x-initial", "unique", "--x-assign", "unique", "--top-module", "power_harness",
               "-j", "4", "--Mdir", str(out / "obj"), "-o", "sim",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1"] + [str(source) for source in sources]
    run(command, out / "build.log")
    return out / "obj" / "sim"


def figures(log):
    values = {}
    for line in Path(log).read_text(errors="replace").splitlines():
        if line.startswith("FIGURE"):
            fields = line.split()
            if len(fields) != 3:
                raise Failure(f"unparsed figure line in {log}: {line}")
            values[fields[1]] = float(fields[2])
    return values


def simulate(simulator, test, out):
    # First run to its verdict, untraced, to learn the window.
    log = out / f"{test}.log"
    run([str(simulator), f"+test={test}", *SIM_ARGUMENTS, f"+period_ns={PERIOD_NS}"], log)
    text = log.read_text(errors="replace")
    if "BENCH PASS" not in text or "BENCH FAIL" in text:
        raise Failure(f"bench run {test} did not pass (log {log})")
    start_name, end_name = WINDOWS[test]
    window = figures(log)
    if start_name not in window or end_name not in window:
        raise Failure(f"{log} gives no {start_name} and {end_name}")
    start, end = window[start_name], window[end_name]
    if not 0 < start < end:
        raise Failure(f"window {start} to {end} ns of {test} is empty")

    # Same run again, traced over the window only.
    trace = out / f"{test}.vcd"
    trace_log = out / f"{test}.trace.log"
    run([str(simulator), f"+test={test}", *SIM_ARGUMENTS, f"+power_trace={trace}",
         f"+power_start_ns={start}", f"+power_end_ns={end}", f"+period_ns={PERIOD_NS}"], trace_log)
    again = figures(trace_log)
    if again.get(start_name) != start:
        raise Failure(f"traced run of {test} left the first run's path ({trace_log})")
    ended = re.search(r"^POWER TRACE END (\S+)", trace_log.read_text(errors="replace"), re.M)
    if not ended or abs(float(ended.group(1)) - end) > 0.002:
        raise Failure(f"trace of {test} did not end at {end} ns ({trace_log})")
    require(trace)
    (out / f"{test}.window").write_text(f"{start} {end}\n")
    return trace, start, end


# POWER
def read_report(path):
    # Instance names keep their bus escapes, which JSON does not allow.
    try:
        return json.loads(require(path).read_text().replace("\\", "\\\\"))
    except ValueError as error:
        raise Failure(f"unreadable power report {path}: {error}")


def stdcell_power(kit, trace, label, netlists, parasitics, out):
    top_netlist, bank_netlist = netlists
    prefix = out / f"power_{label}"
    env = dict(os.environ, PLATFORM_DIR=str(kit), POWER_OUT=str(prefix), POWER_VCD=str(trace), POWER_SCOPE=SCOPE,
               POWER_TOP_NETLIST=str(top_netlist), POWER_BANK_NETLIST=str(bank_netlist),
               POWER_SDC=str(require(ROOT / "constraints" / "mielec_rop.func.sdc")),
               POWER_TOP_SPEF=str(parasitics[0]) if parasitics else "",
               POWER_BANK_SPEF=str(parasitics[1]) if parasitics else "")
    log = Path(f"{prefix}.log")
    run(["sta", "-no_init", "-no_splash", "-threads", "4", "-exit", str(FLOW_DIR / "power.tcl")], log, env=env)
    text = log.read_text(errors="replace")
    if re.search(r"^Error", text, re.M):
        raise Failure(f"power analysis of {label} reported an error ({log})")

    if re.search(r"^Warning 1452", text, re.M):
        raise Failure(f"the trace's clock period differs from the constraints' ({log})")
    clock_pins = re.search(r"^clock pins from trace (\d+), from clock (\d+), without activity (\d+)", text, re.M)
    annotation = Path(f"{prefix}.annotation.txt").read_text()
    counts = dict(re.findall(r"^(vcd|unannotated)\s+(\d+)", annotation, re.M))
    if clock_pins is None or "vcd" not in counts or "unannotated" not in counts:
        raise Failure(f"annotation figures of {label} not found ({log})")
    annotated, unannotated = int(counts["vcd"]), int(counts["unannotated"])

    total = read_report(Path(f"{prefix}.total.json"))["Total"]
    macros = read_report(Path(f"{prefix}.macros.json"))
    power = {kind: total[kind] - sum(entry[kind] for entry in macros)
             for kind in ("internal", "switching", "leakage", "total")}
    power["macro_total"] = sum(entry["total"] for entry in macros)
    power["coverage"] = annotated / max(1, annotated + unannotated)
    power["clock_pins"] = [int(count) for count in clock_pins.groups()]
    return power


def main():
    parser = argparse.ArgumentParser(description="Idle against full-load standard-cell power from gate-level runs")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--bank-netlist", required=True)
    parser.add_argument("--top-spef", help="parasitics of the top; without them, pin loads only")
    parser.add_argument("--bank-spef", help="parasitics of the bank, read for each copy")
    parser.add_argument("--out", default="build/power")
    parser.add_argument("--limit-pct", type=float, default=15.0)
    parser.add_argument("--idle-run", choices=sorted(WINDOWS), default="idle",
                        help="run whose window stands for idle; only the fault check changes it")
    parser.add_argument("--reuse", action="store_true", help="reuse the traces of an earlier call")
    arguments = parser.parse_args()

    began = time.time()
    out = (ROOT / arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    try:
        kit = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
        top_netlist = require(ROOT / arguments.top_netlist)
        bank_netlist = require(ROOT / arguments.bank_netlist)
        if bool(arguments.top_spef) != bool(arguments.bank_spef):
            raise Failure("parasitics are given for one level only")
        parasitics = None
        if arguments.top_spef:
            parasitics = (require(ROOT / arguments.top_spef), require(ROOT / arguments.bank_spef))
        traces = {}
        if arguments.reuse:
            for test in WINDOWS:
                start, end = require(out / f"{test}.window").read_text().split()
                traces[test] = (require(out / f"{test}.vcd"), float(start), float(end))
        else:
            models = cell_models(kit, out, (top_netlist, bank_netlist))
            simulator = build_simulator(top_netlist, bank_netlist, models, out)
            print(f"simulator built in {time.time() - began:.0f} s", flush=True)
            for test in WINDOWS:
                traces[test] = simulate(simulator, test, out)
                print(f"{test}: window {traces[test][1]:.3f} to {traces[test][2]:.3f} ns, "
                      f"traced at {time.time() - began:.0f} s", flush=True)

        idle = stdcell_power(kit, traces[arguments.idle_run][0], f"idle_from_{arguments.idle_run}",
                             (top_netlist, bank_netlist), parasitics, out)
        load = stdcell_power(kit, traces["workload"][0], "workload", (top_netlist, bank_netlist), parasitics, out)
    except Failure as failure:
        print(f"IDLE POWER FAIL: {failure}")
        return 1

    loads = f"parasitics {arguments.top_spef} and {arguments.bank_spef}" if parasitics else "no parasitics"
    lines = [f"netlists {arguments.top_netlist} and {arguments.bank_netlist}, TT corner, {loads}"]
    for label, power, test in (("idle", idle, arguments.idle_run), ("workload", load, "workload")):
        lines.append(f"{label:9s} {power['total'] * 1e3:9.3f} mW standard cells "
                     f"(internal {power['internal'] * 1e3:.3f}, switching {power['switching'] * 1e3:.3f}, "
                     f"leakage {power['leakage'] * 1e3:.4f}; macros {power['macro_total'] * 1e3:.3f} mW apart), "
                     f"window {traces[test][1]:.3f} to {traces[test][2]:.3f} ns of run {test}, "
                     f"{100 * power['coverage']:.1f}% of pins traced, clock pins {power['clock_pins'][0]} "
                     f"from the trace and {power['clock_pins'][1]} on the free clock")
    if load["total"] <= 0:
        print("IDLE POWER FAIL: no power at full load")
        return 1
    ratio = 100.0 * idle["total"] / load["total"]
    lines.append(f"idle_power_pct {ratio:.2f} (limit {arguments.limit_pct:g}), {time.time() - began:.0f} s")
    failed = []
    if ratio > arguments.limit_pct:
        failed.append(f"idle power {ratio:.2f}% of full load, above {arguments.limit_pct:g}%")
    for label, power in (("idle", idle), ("workload", load)):
        if power["clock_pins"][2]:
            failed.append(f"{power['clock_pins'][2]} clock pins without activity in the {label} run")
        if power["coverage"] < 0.95:
            failed.append(f"{100 * power['coverage']:.1f}% of pins traced in the {label} run, below 95%")
    lines.append("IDLE POWER FAIL: " + "; ".join(failed) if failed else "IDLE POWER PASS")
    (out / f"idle_power_from_{arguments.idle_run}.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
