#!/usr/bin/env python3
import argparse
import glob
import json
import math
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LANES_LINE = re.compile(r"^(\s*localparam int LANES = )\d+;", re.M)


def fail(message):
    print(f"FAIL lanes: {message}")
    sys.exit(1)


def schedule_bound(groups, lanes):
    return 36 * (groups + math.ceil(512 / lanes) + math.ceil(4 / lanes)) + 120


def workload_groups():
    path = ROOT / "tests/cases/workload/config.hex"
    try:
        words = path.read_text().split()
        return int(words[1], 16) & 0xFF
    except (OSError, IndexError, ValueError) as error:
        fail(f"cannot read the tone groups from {path}: {error}")


def copy_design(design, work, lanes):
    if work.exists():
        shutil.rmtree(work)
    for name in design["files"]:
        target = work / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / name, target)

    # LANE COUNT
    package = work / design["files"][0]
    text, count = LANES_LINE.subn(rf"\g<1>{lanes};", package.read_text())
    if count != 1:
        fail(f"{design['files'][0]} holds {count} LANES lines, not one")
    package.write_text(text)

    # FILE LIST
    models = sorted(glob.glob(str(ROOT / "tb/models/*.v")))
    sources = [str(work / name) for name in design["files"]] + models
    sources += [str(ROOT / name) for name in design["bench"]["files"]]
    (work / "files.f").write_text("\n".join(sources) + "\n")
    return work / "files.f"


def run_bench(simulator, files, test, lanes, work, timeout, period):
    log = work / "sim.log"
    command = simulator + [str(files), f"+test={test}"]
    if period is not None:
        command.append(f"+period_ns={period}")
    # The run gets its own process group, so that a time-out also ends what it started.
    try:
        with open(log, "w") as out:
            run = subprocess.Popen(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT,
                                   start_new_session=True)
            status = run.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(run.pid, signal.SIGKILL)
        run.wait()
        fail(f"the run at {lanes} lanes timed out after {timeout} s, see {log}")
    except OSError as error:
        fail(f"the simulator did not start: {error}")

    lines = log.read_text(errors="replace").splitlines()
    if status != 0 or "BENCH PASS" not in lines[-1:] or any("BENCH FAIL" in line for line in lines):
        fail(f"the run at {lanes} lanes failed (status {status}), see {log}")

    figures = {}
    for line in lines:
        if line.startswith("FIGURE "):
            words = line.split()
            if len(words) != 3 or not words[2].isdigit():
                fail(f"unreadable line in {log}: {line}")
            figures[words[1]] = int(words[2])
    for name in ("estimate_cycles", "lanes"):
        if name not in figures:
            fail(f"no FIGURE {name} in {log}")
    if figures["lanes"] != lanes:
        fail(f"the bench ran {figures['lanes']} lanes where the copy sets {lanes}, see {log}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lanes", type=int, nargs="+")
    parser.add_argument("--work", default="build/lanes")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--groups", type=int, help="tone groups of the bound; the workload case's by default")
    parser.add_argument("--timeout", type=float, default=900)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--period", type=float, help="clk period in ns; the bench's own by default")
    args = parser.parse_args()

    simulator = shlex.split(os.environ.get("LANES_SIM", ""))
    if not simulator:
        fail("no simulator command in LANES_SIM")
    if shutil.which(simulator[0]) is None:
        fail(f"the simulator {simulator[0]} is not installed")
    try:
        design = json.loads((ROOT / args.design).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read the design file {args.design}: {error}")
    groups = args.groups if args.groups is not None else workload_groups()
    work = Path(args.work)
    if not work.is_absolute():
        work = ROOT / work

    # RUNS
    rows = []
    for lanes in args.lanes:
        folder = work / f"lanes_{lanes}"
        files = copy_design(design, folder, lanes)
        figures = run_bench(simulator, files, args.test, lanes, folder, args.timeout, args.period)
        rows.append((lanes, figures["estimate_cycles"], schedule_bound(groups, lanes),
                     figures.get("beamscan_cycles")))

    # REPORT
    table = [f"{'lanes':>5} {'measured':>9} {'bound':>7} {'margin':>7} {'beamscan share':>15}"]
    for lanes, cycles, bound, share in rows:
        table.append(f"{lanes:>5} {cycles:>9} {bound:>7} {bound - cycles:>7} {share if share is not None else '-':>15}")
    table.append(f"G = {groups}; bound 36 (G + ceil(512 / LANES) + ceil(4 / LANES)) + 120")
    table.append(f"design {args.design}, clk period {args.period if args.period is not None else 'of the bench'} ns")
    print("\n".join(table))
    (work / "lanes.txt").write_text("\n".join(table) + "\n")

    over = [f"{cycles} > {bound} at {lanes} lanes" for lanes, cycles, bound, _ in rows if cycles > bound]
    if over:
        fail("estimate above the schedule bound: " + ", ".join(over))
    print(f"PASS lanes: {', '.join(str(row[0]) for row in rows)} lanes within the schedule bound")


if __name__ == "__main__":
    main()
