#!/usr/bin/env python3
"""Run one step of make signoff and record its wall time and memory.

usage: step_time.py TIMES_DIR STEP COMMAND [ARG ...]

The command runs under /usr/bin/time -v, whose report goes to
TIMES_DIR/STEP.time. Its "Maximum resident set size" is that of the largest
single process, so the script also sums the resident memory of the whole
process tree every two seconds and keeps the peak of that sum, which is what
steps run side by side must share. One line goes to TIMES_DIR/steps.tsv:
step, start and end (UTC), wall seconds, largest process and tree peak in MB,
and the exit status, which the script returns.
"""
import os
import subprocess
import sys
import threading
import time

PAGE_KB = os.sysconf("SC_PAGE_SIZE") // 1024


def tree_rss_kb(root):
    """Resident memory of root and all its descendants, in kB."""
    children = {}
    rss = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as f:
                stat = f.read()
            with open(f"/proc/{entry}/statm") as f:
                resident = int(f.read().split()[1])
        except (OSError, IndexError, ValueError):
            continue
        # The command name may hold spaces: fields follow its closing bracket.
        fields = stat[stat.rindex(")") + 2:].split()
        pid, ppid = int(entry), int(fields[1])
        children.setdefault(ppid, []).append(pid)
        rss[pid] = resident * PAGE_KB
    total, todo = 0, [root]
    while todo:
        pid = todo.pop()
        total += rss.get(pid, 0)
        todo.extend(children.get(pid, []))
    return total


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    times_dir, step, command = sys.argv[1], sys.argv[2], sys.argv[3:]
    os.makedirs(times_dir, exist_ok=True)
    report = os.path.join(times_dir, step + ".time")
    start = time.time()
    proc = subprocess.Popen(["/usr/bin/time", "-v", "-o", report] + command)
    peak = [0]
    done = threading.Event()

    def sample():
        while not done.wait(2.0):
            peak[0] = max(peak[0], tree_rss_kb(proc.pid))

    sampler = threading.Thread(target=sample, daemon=True)
    sampler.start()
    status = proc.wait()
    done.set()
    sampler.join()
    end = time.time()
    largest_kb = None
    try:
        with open(report) as f:
            for line in f:
                if "Maximum resident set size" in line:
                    largest_kb = int(line.rsplit(":", 1)[1])
    except (OSError, ValueError):
        pass
    largest = "unknown" if largest_kb is None else f"{largest_kb / 1024:.0f}"
    stamp = lambda t: time.strftime("%Y-%m-%dT%H:%M:%S", time.gmtime(t))
    with open(os.path.join(times_dir, "steps.tsv"), "a") as f:
        f.write(f"{step}\t{stamp(start)}\t{stamp(end)}\t{end - start:.0f}\t"
                f"{largest}\t{peak[0] / 1024:.0f}\t{status}\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
