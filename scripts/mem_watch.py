#!/usr/bin/env python3
"""Run a command and record its peak memory.

usage: mem_watch.py REPORT -- COMMAND [ARG ...]

Every few seconds it sums the resident set of the command and all its descendants
(from /proc/PID/statm; pages shared between processes count once per process, so the
sum is an upper bound) and reads the machine's memory in use (MemTotal - MemAvailable).
When the command ends, REPORT gets the peaks, the time into the run at which each was
seen, the run time and the exit status, and this script exits with the command's status.
A run in which no sample could be read ends with status 1 even if the command passed.
"""
import os
import subprocess
import sys
import time

INTERVAL_S = 5
PAGE = os.sysconf("SC_PAGE_SIZE")
GIB = 1024.0 ** 3


def parents():
    """pid -> parent pid of every process readable now"""
    table = {}
    for name in os.listdir("/proc"):
        if not name.isdigit():
            continue
        try:
            with open(f"/proc/{name}/stat") as f:
                text = f.read()
        except OSError:
            continue
        # the command name may hold spaces and brackets: fields follow the last ')'
        fields = text[text.rindex(")") + 2:].split()
        table[int(name)] = int(fields[1])
    return table


def tree_rss(root):
    table = parents()
    children = {}
    for pid, ppid in table.items():
        children.setdefault(ppid, []).append(pid)
    total, todo = 0, [root]
    while todo:
        pid = todo.pop()
        todo.extend(children.get(pid, []))
        try:
            with open(f"/proc/{pid}/statm") as f:
                total += int(f.read().split()[1]) * PAGE
        except OSError:
            pass
    return total


def system_used():
    info = {}
    with open("/proc/meminfo") as f:
        for line in f:
            key, value = line.split(":")
            info[key] = int(value.split()[0]) * 1024
    return info["MemTotal"] - info["MemAvailable"]


def main():
    if len(sys.argv) < 4 or sys.argv[2] != "--":
        sys.exit(__doc__)
    report, command = sys.argv[1], sys.argv[3:]
    start = time.time()
    child = subprocess.Popen(command)
    peak_tree = peak_sys = 0
    at_tree = at_sys = 0.0
    samples = 0
    while child.poll() is None:
        try:
            rss, used = tree_rss(child.pid), system_used()
        except (OSError, ValueError, KeyError) as error:
            print(f"mem_watch: sample failed: {error}", file=sys.stderr)
        else:
            samples += 1
            now = time.time() - start
            if rss > peak_tree:
                peak_tree, at_tree = rss, now
            if used > peak_sys:
                peak_sys, at_sys = used, now
        time.sleep(INTERVAL_S)
    status = child.returncode
    seconds = time.time() - start
    with open(report, "w") as f:
        f.write(f"command: {' '.join(command)}\n")
        f.write(f"samples: {samples} at {INTERVAL_S} s\n")
        f.write(f"peak_tree_rss_gib: {peak_tree / GIB:.2f} at {at_tree / 60:.1f} min\n")
        f.write(f"peak_machine_used_gib: {peak_sys / GIB:.2f} at {at_sys / 60:.1f} min\n")
        f.write(f"run_minutes: {seconds / 60:.1f}\n")
        f.write(f"exit_status: {status}\n")
    if samples == 0:
        print("mem_watch: no memory sample was read", file=sys.stderr)
        sys.exit(status or 1)
    sys.exit(status)


if __name__ == "__main__":
    main()
