#!/usr/bin/env python3
"""Samples memory while a build runs, and summarises the samples.

    memory_sampler.py sample OUT.csv [--pid PID] [--interval S]
        Every S seconds (default 5) writes one row: the time, the machine's memory in use
        (MemTotal - MemAvailable), swap in use, the resident memory of PID's process tree (or of every
        process) and its three largest commands. Ends when PID ends, or on SIGTERM.
    memory_sampler.py summary OUT.csv
        Prints the peak of each column, when it came and what ran then. Fails on a file with no rows,
        an unreadable row, or a run that used swap.
"""
import csv
import os
import signal
import sys
import time

FIELDS = ["seconds", "used_gib", "swap_gib", "tree_gib", "processes", "largest"]


def meminfo():
    values = {}
    with open("/proc/meminfo") as file:
        for line in file:
            name, rest = line.split(":", 1)
            values[name] = int(rest.split()[0]) * 1024
    return values


def processes():
    """Every process: pid -> (parent, resident bytes, short command)."""
    found = {}
    page = os.sysconf("SC_PAGE_SIZE")
    for name in os.listdir("/proc"):
        if not name.isdigit():
            continue
        try:
            with open(f"/proc/{name}/stat") as file:
                stat = file.read()
            with open(f"/proc/{name}/statm") as file:
                resident = int(file.read().split()[1]) * page
            with open(f"/proc/{name}/cmdline", "rb") as file:
                words = [w.decode(errors="replace") for w in file.read().split(b"\0") if w]
        except (OSError, ValueError, IndexError):
            continue
        parent = int(stat[stat.rindex(")") + 2:].split()[1])
        command = os.path.basename(words[0]) if words else stat[stat.index("(") + 1:stat.rindex(")")]
        # The interpreter's script or the tool's first argument tells runs of one program apart.
        for word in words[1:3]:
            if not word.startswith("-"):
                command += " " + os.path.basename(word)
                break
        found[int(name)] = (parent, resident, command[:60])
    return found


def tree(found, root):
    children = {}
    for pid, (parent, _, _) in found.items():
        children.setdefault(parent, []).append(pid)
    members, queue = [], [root]
    while queue:
        pid = queue.pop()
        if pid in found:
            members.append(pid)
        queue.extend(children.get(pid, []))
    return members


def sample(out, root, interval):
    stop = []
    signal.signal(signal.SIGTERM, lambda *_: stop.append(1))
    start = time.time()
    with open(out, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(FIELDS)
        while not stop:
            info = meminfo()
            found = processes()
            if root is not None and root not in found:
                break
            members = tree(found, root) if root is not None else list(found)
            sizes = {}
            for pid in members:
                sizes[found[pid][2]] = sizes.get(found[pid][2], 0) + found[pid][1]
            largest = sorted(sizes.items(), key=lambda item: -item[1])[:3]
            writer.writerow([
                f"{time.time() - start:.0f}",
                f"{(info['MemTotal'] - info['MemAvailable']) / 2**30:.2f}",
                f"{(info['SwapTotal'] - info['SwapFree']) / 2**30:.2f}",
                f"{sum(found[pid][1] for pid in members) / 2**30:.2f}",
                len(members),
                "; ".join(f"{name} {size / 2**30:.1f}" for name, size in largest),
            ])
            file.flush()
            time.sleep(interval)


def summary(path):
    with open(path, newline="") as file:
        rows = list(csv.DictReader(file))
    if not rows:
        sys.exit(f"FAIL: {path} has no samples")
    for number, row in enumerate(rows, 2):
        if set(row) != set(FIELDS) or None in row.values():
            sys.exit(f"FAIL: {path} line {number} is not a sample: {row}")
        try:
            [float(row[name]) for name in FIELDS[:4]]
        except ValueError:
            sys.exit(f"FAIL: {path} line {number} has a figure that is not a number: {row}")
    print(f"samples: {len(rows)} over {int(rows[-1]['seconds']) / 3600:.2f} h")
    for name in ("used_gib", "tree_gib", "swap_gib"):
        peak = max(rows, key=lambda row: float(row[name]))
        print(f"peak {name}: {float(peak[name]):.2f} GiB at {int(peak['seconds']) / 60:.0f} min ({peak['largest']})")
    if max(float(row["swap_gib"]) for row in rows) > 0:
        sys.exit("FAIL: swap was used")


if __name__ == "__main__":
    if len(sys.argv) >= 3 and sys.argv[1] == "sample":
        arguments = sys.argv[3:]
        pid = int(arguments[arguments.index("--pid") + 1]) if "--pid" in arguments else None
        interval = float(arguments[arguments.index("--interval") + 1]) if "--interval" in arguments else 5.0
        sample(sys.argv[2], pid, interval)
    elif len(sys.argv) == 3 and sys.argv[1] == "summary":
        summary(sys.argv[2])
    else:
        sys.exit(__doc__)
