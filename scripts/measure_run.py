#!/usr/bin/env python3
"""Run a command and write its wall time and peak memory to a file.

Usage: measure_run.py OUT LABEL -- COMMAND...

Every two seconds the resident memory of the command and all of its descendants is summed from
/proc; the file gets the label, the start and end (UTC), the wall time, the exit status, the peak of
that sum and the largest single process seen. The command's exit status is passed on. A command that
cannot be started, or a /proc that cannot be read, fails the run.
"""
import datetime
import os
import subprocess
import sys
import time

PAGE_KB = os.sysconf("SC_PAGE_SIZE") // 1024


def tree_rss_kb(root):
    """Sum and largest RSS (kB) over root and its descendants."""
    children = {}
    rss = {}
    for name in os.listdir("/proc"):
        if not name.isdigit():
            continue
        try:
            with open(f"/proc/{name}/stat") as f:
                stat = f.read()
            with open(f"/proc/{name}/statm") as f:
                statm = f.read().split()
        except OSError:
            continue  # the process ended while it was read
        fields = stat[stat.rfind(")") + 2:].split()
        ppid = int(fields[1])
        pid = int(name)
        children.setdefault(ppid, []).append(pid)
        rss[pid] = int(statm[1]) * PAGE_KB
    total = largest = 0
    stack = [root]
    while stack:
        pid = stack.pop()
        total += rss.get(pid, 0)
        largest = max(largest, rss.get(pid, 0))
        stack.extend(children.get(pid, []))
    return total, largest


def main(argv):
    if len(argv) < 5 or argv[3] != "--":
        sys.exit("usage: measure_run.py OUT LABEL -- COMMAND...")
    out, label, command = argv[1], argv[2], argv[4:]
    if not os.path.isdir("/proc/self"):
        sys.exit("FAIL: no /proc to read memory from")
    start = datetime.datetime.now(datetime.timezone.utc)
    t0 = time.monotonic()
    proc = subprocess.Popen(command)
    peak = largest = 0
    while proc.poll() is None:
        total, big = tree_rss_kb(proc.pid)
        peak, largest = max(peak, total), max(largest, big)
        time.sleep(2)
    wall = time.monotonic() - t0
    end = datetime.datetime.now(datetime.timezone.utc)
    os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
    with open(out, "w") as f:
        f.write(f"{label}\tstart {start:%F %T} UTC\tend {end:%F %T} UTC\twall {wall / 60:.1f} min"
                f"\texit {proc.returncode}\tpeak memory {peak / 1048576:.2f} GB"
                f"\tlargest process {largest / 1048576:.2f} GB\n")
    return proc.returncode


if __name__ == "__main__":
    sys.exit(main(sys.argv))
