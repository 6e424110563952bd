#!/usr/bin/env python3
"""Machine memory and each running sign-off's process tree, sampled until SIGTERM."""

import argparse
import os
import re
import signal
import sys
import time

SIGNOFF_RUN = re.compile(r"(?:^|/)signoff\x00run\x00signoff/([A-Za-z0-9_]+)\.toml")
GIB = 1024.0 * 1024.0


def meminfo():
    values = {}
    with open("/proc/meminfo") as info:
        for line in info:
            key, rest = line.split(":", 1)
            values[key] = int(rest.split()[0])
    return values["MemTotal"], values["MemAvailable"]


def processes():
    table = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        pid = int(entry)
        try:
            with open(f"/proc/{pid}/stat") as stat:
                fields = stat.read().rsplit(")", 1)[1].split()
            with open(f"/proc/{pid}/cmdline", "rb") as cmdline:
                command = cmdline.read().decode(errors="replace")
            size = None
            try:
                with open(f"/proc/{pid}/smaps_rollup") as rollup:
                    for line in rollup:
                        if line.startswith("Pss:"):
                            size = int(line.split()[1])
                            break
            except OSError:
                pass
            if size is None:
                with open(f"/proc/{pid}/statm") as statm:
                    size = int(statm.read().split()[1]) * os.sysconf("SC_PAGE_SIZE") // 1024
        except (OSError, IndexError, ValueError):
            continue
        table[pid] = (int(fields[1]), command, size)
    return table


def tree_sizes(table):
    roots = {}
    for pid, (_, command, _) in table.items():
        match = SIGNOFF_RUN.search(command)
        if match:
            roots[pid] = match.group(1)
    sizes = {}
    for pid, (parent, _, size) in table.items():
        node = pid
        seen = 0
        while node in table and node not in roots and seen < 64:
            node = table[node][0]
            seen += 1
        if node in roots:
            name = roots[node]
            sizes[name] = sizes.get(name, 0) + size
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", help="CSV of samples; the peaks go to OUTPUT with .peaks")
    parser.add_argument("--interval", type=float, default=10.0)
    arguments = parser.parse_args()

    stopping = []
    signal.signal(signal.SIGTERM, lambda *_: stopping.append(1))
    signal.signal(signal.SIGINT, lambda *_: stopping.append(1))

    peaks = {}
    lowest = None
    started = time.time()
    with open(arguments.output, "w") as samples:
        samples.write("seconds,used_gib,available_gib,signoff,tree_gib\n")
        while not stopping:
            total, available = meminfo()
            sizes = tree_sizes(processes())
            now = round(time.time() - started)
            used = (total - available) / GIB
            free = available / GIB
            if lowest is None or free < lowest[1]:
                lowest = (now, free, used, sorted(sizes))
            samples.write(f"{now},{used:.2f},{free:.2f},,\n")
            for name, size in sorted(sizes.items()):
                samples.write(f"{now},,,{name},{size / GIB:.2f}\n")
                if size > peaks.get(name, (0, 0))[1]:
                    peaks[name] = (now, size)
            samples.flush()
            deadline = time.time() + arguments.interval
            while not stopping and time.time() < deadline:
                time.sleep(0.5)

    with open(arguments.output + ".peaks", "w") as report:
        if lowest is None:
            report.write("no sample taken\n")
            return 1
        report.write(f"sampled {now} s every {arguments.interval:g} s\n")
        report.write(f"least available {lowest[1]:.1f} GiB ({lowest[2]:.1f} GiB used) at {lowest[0]} s, "
                     f"sign-offs running: {' '.join(lowest[3]) or 'none'}\n")
        for name, (when, size) in sorted(peaks.items(), key=lambda item: -item[1][1]):
            report.write(f"peak {name} {size / GIB:.1f} GiB at {when} s\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
