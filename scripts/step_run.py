#!/usr/bin/env python3
# Time and peak memory of one step of make signoff
import os
import subprocess
import sys
import threading
import time

SAMPLE_SECONDS = 5


def tree_rss_kb(root):
    children = {}
    rss = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
            with open(f"/proc/{entry}/statm") as handle:
                pages = int(handle.read().split()[1])
        except (OSError, IndexError, ValueError):
            continue
        pid = int(entry)
        children.setdefault(int(fields[1]), []).append(pid)
        rss[pid] = pages * os.sysconf("SC_PAGE_SIZE") // 1024
    total = 0
    stack = [root]
    while stack:
        pid = stack.pop()
        total += rss.get(pid, 0)
        stack.extend(children.get(pid, []))
    return total


def machine_used_kb():
    values = {}
    with open("/proc/meminfo") as handle:
        for line in handle:
            key, value = line.split(":")
            values[key] = int(value.split()[0])
    return values["MemTotal"] - values["MemAvailable"]


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: step_run.py LOG NAME COMMAND...")
    log, name, command = sys.argv[1], sys.argv[2], sys.argv[3:]
    start = time.time()
    process = subprocess.Popen(command)
    peak = {"tree": 0, "machine": 0}
    done = threading.Event()

    def sample():
        while not done.is_set():
            peak["tree"] = max(peak["tree"], tree_rss_kb(process.pid))
            peak["machine"] = max(peak["machine"], machine_used_kb())
            done.wait(SAMPLE_SECONDS)

    sampler = threading.Thread(target=sample, daemon=True)
    sampler.start()
    status = process.wait()
    done.set()
    sampler.join()
    end = time.time()
    clock = lambda moment: time.strftime("%H:%M:%S", time.localtime(moment))
    line = (f"{name} start {clock(start)} end {clock(end)} minutes {(end - start) / 60:.1f} "
            f"peak_gb {peak['tree'] / 1048576:.1f} machine_gb {peak['machine'] / 1048576:.1f} "
            f"status {status}\n")
    os.makedirs(os.path.dirname(os.path.abspath(log)), exist_ok=True)
    with open(log, "a") as handle:
        handle.write(line)
    sys.stdout.write(f"step {line}")
    return status


if __name__ == "__main__":
    sys.exit(main())
