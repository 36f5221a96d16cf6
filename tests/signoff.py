#!/usr/bin/env python3
import collections
import os
import shlex
import subprocess
import sys
import time
from pathlib import Path

Step = collections.namedtuple("Step", "name threads memory seconds waits command")

# STEPS
# Threads are what the command asks for (set_thread_count in the stage scripts, openroad -threads,
# signoff -j, parallel sessions). Memory is in GB: the top's route from run T1 (16.7 GB), the
# router taking the routed top again from run E1 (24 GB), flat timing from flow/flat/flat.mk (2 GB a
# session), the rest estimated. Seconds are run S1's wall times, with the top's route stage at
# 7,200 s in place of its 13,863 s, and serve the dry run only.
#
# A make evaluates the content stamp of every stage behind its target, and flow/common/stamp.py
# rewrites a stamp, in place, whenever the hash of its inputs differs. A make that hashed a database
# while another make was writing it would rewrite that stamp and build the stage a second time, so
# each step waits for the step that builds every stage behind its own target.
STEPS = [
    # LAYOUT
    # The top is built in two steps, so that the time to its routed layout and the time after it
    # are recorded apart.
    Step("bank-synth", 1, 2, 55, [], "make synth-bank"),
    Step("bank", 8, 6, 5950, ["bank-synth"], "make views-bank"),
    Step("top-synth", 1, 2, 74, [], "make synth-top"),
    Step("top-route", 10, 17, 8845, ["top-synth", "bank"], "make route-top"),
    Step("top", 10, 24, 900, ["top-route"], "make final-top"),

    # SIGN-OFF
    # Each level is signed off twice. The first run writes its figures to runs/signoff.csv, and the
    # second applies the release bars, whose own check compares the figures with that record; the
    # tool takes --release and --record only in runs of their own. The top's record waits for the
    # bank's to avoid a lost row.
    Step("signoff-bank", 4, 8, 1295, ["bank"], "make signoff-bank SIGNOFF_FLAGS=--record"),
    Step("signoff-bank-release", 4, 8, 1295, ["signoff-bank"],
         'make signoff-bank SIGNOFF_FLAGS="--release --out build/signoff_release/rop_bank"'),
    Step("signoff-top", 10, 24, 3220, ["top", "signoff-bank"], 'make signoff-top SIGNOFF_FLAGS="--record -j 10"'),
    Step("signoff-top-release", 10, 24, 3220, ["signoff-top"],
         'make signoff-top SIGNOFF_FLAGS="--release -j 10 --out build/signoff_release/mielec_rop"'),

    # OWN CHECKS
    # The fault case waits for the check only because both build build/flat_timing/liberty.
    Step("flat-timing", 4, 8, 323, ["signoff-bank", "signoff-top"], "make flat-timing"),
    Step("flat-timing-fault", 2, 4, 315, ["flat-timing"], "make flat-timing-fault"),
    # The top and fault runs wait for the bank's only because all three build build/scan_shift/cells.v.
    Step("scan-shift-bank", 1, 2, 159, ["bank"], "make scan-shift-bank"),
    Step("scan-shift-top", 1, 4, 3647, ["top", "scan-shift-bank"], "make scan-shift-top"),
    Step("scan-shift-fault", 1, 2, 123, ["scan-shift-bank"], "make scan-shift-fault"),
    Step("idle-power", 4, 4, 1361, ["top"], "make idle-power POWER_STAGE=final"),
    Step("idle-power-fault", 4, 4, 513, ["idle-power"], "make idle-power-fault POWER_STAGE=final"),
    Step("vt", 1, 1, 1, ["top"], "make check-vt"),
    Step("vt-fault", 1, 1, 1, [], "make check-vt-fault"),
    Step("floorplan-bank", 4, 2, 5, ["bank"], "make check-floorplan-bank"),
    Step("floorplan-top", 1, 2, 38, ["top"], "make check-floorplan-top TOP_CHECK_ODB=build/mielec_rop/final.odb"),
    Step("fold-bank", 1, 2, 377, ["bank-synth"], "make prove-fold-bank"),
    Step("fold-top", 1, 4, 3648, ["top-synth"], "make prove-fold-top"),
    Step("fourstate", 1, 1, 15, [], "make fourstate"),
    Step("reset-bypass", 1, 1, 1, [], "make prove-reset-bypass"),

    # HAND-OFF
    Step("handoff", 2, 4, 600, ["top"], "make handoff"),
    Step("handoff-fault", 2, 2, 3, ["handoff"], "make handoff-read-back-fault"),
    Step("handoff-slack-fault", 2, 2, 149, ["handoff"], "make handoff-read-back-slack-fault"),
    Step("handoff-gds-fault", 1, 2, 30, ["handoff"], "make handoff-read-back-gds-fault"),
]

THREADS = int(os.environ.get("SIGNOFF_THREADS", "15"))
MEMORY = int(os.environ.get("SIGNOFF_MEMORY", "40"))
LOG_DIR = Path(os.environ.get("SIGNOFF_LOG_DIR", "build/signoff_suite"))
# SIGNOFF_DRY=1 sleeps for each step's S1 time divided by DRY_SPEEDUP, and SIGNOFF_DRY_FAIL names
# the steps whose stand-in fails.
DRY = os.environ.get("SIGNOFF_DRY", "0") == "1"
DRY_FAIL = os.environ.get("SIGNOFF_DRY_FAIL", "").split(",")
DRY_SPEEDUP = 2000


def start(step, log_path):
    with open(log_path, "w") as log:
        if DRY:
            log.write(f"dry run of: {step.command}\n")
            log.flush()
            command = ["sh", "-c", f"sleep {step.seconds / DRY_SPEEDUP:.3f}; exit {int(step.name in DRY_FAIL)}"]
        else:
            command = shlex.split(step.command)
        return subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)


def main():
    os.chdir(Path(__file__).resolve().parent.parent)
    sys.stdout.reconfigure(line_buffering=True)
    LOG_DIR.mkdir(parents=True, exist_ok=True)
    above = set()
    for step in STEPS:
        if not set(step.waits) <= above:
            sys.exit(f"sign-off suite: {step.name} waits for a step that is not listed above it")
        above.add(step.name)

    begin = time.monotonic()
    scale = DRY_SPEEDUP if DRY else 1

    def clock():
        return (time.monotonic() - begin) * scale

    if DRY:
        print(f"dry run: every command sleeps for S1's time / {DRY_SPEEDUP}; times are given in S1 seconds")
    print(f"budget {THREADS} threads, {MEMORY} GB; logs in {LOG_DIR}")

    # SCHEDULE
    # Steps start in list order. A ready step that does not fit holds back every step below it, so
    # that small steps cannot keep a large one waiting. A step above the budget runs alone.
    waiting = list(STEPS)
    running = {}
    results = {}
    while waiting or running:
        held = False
        for step in list(waiting):
            failed = [name for name in step.waits if name in results and results[name][2] != "passed"]
            if failed:
                waiting.remove(step)
                results[step.name] = (None, None, f"not run: {failed[0]} failed")
                print(f"[{clock():7.0f} s] --- {step.name} not run: {failed[0]} failed")
                continue
            if held or not all(name in results for name in step.waits):
                continue
            threads = sum(entry[0].threads for entry in running.values())
            memory = sum(entry[0].memory for entry in running.values())
            if running and (threads + step.threads > THREADS or memory + step.memory > MEMORY):
                held = True
                continue
            waiting.remove(step)
            process = start(step, LOG_DIR / f"{step.name}.log")
            running[process.pid] = (step, process, clock())
            print(f"[{clock():7.0f} s] === {step.name} (threads {step.threads}, {step.memory} GB)")

        if not running:
            continue
        pid, status = os.wait()
        step, process, started = running.pop(pid)
        process.returncode = os.waitstatus_to_exitcode(status)
        duration = clock() - started
        result = "passed" if process.returncode == 0 else "FAILED"
        results[step.name] = (started, duration, result)
        print(f"[{clock():7.0f} s] --- {step.name} {result} in {duration:.0f} s")
        if result != "passed":
            lines = (LOG_DIR / f"{step.name}.log").read_text(errors="replace").splitlines()
            print("\n".join(lines[-30:]))

    # TIMES
    table = [f"{'step':<20} {'start s':>8} {'time s':>8}  result"]
    for step in STEPS:
        started, duration, result = results[step.name]
        if started is None:
            table.append(f"{step.name:<20} {'-':>8} {'-':>8}  {result}")
        else:
            table.append(f"{step.name:<20} {started:8.0f} {duration:8.0f}  {result}")
    table.append(f"wall time {clock():.0f} s")
    (LOG_DIR / "times.txt").write_text("\n".join(table) + "\n")
    print()
    print("\n".join(table))

    failed = [step.name for step in STEPS if results[step.name][2] != "passed"]
    if failed:
        print(f"failed: {' '.join(failed)}")
    print(f"sign-off suite: {len(STEPS) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
