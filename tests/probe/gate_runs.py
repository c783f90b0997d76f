#!/usr/bin/env python3
# Clock gate probe runs

import argparse
import json
import os
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--probe", required=True, help="the built probe")
    parser.add_argument("--out", required=True, help="folder for the logs")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--test", default="workload", help="testbench run to measure")
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)
    period = design["clocks"][0]["period_ns"]
    os.makedirs(arguments.out, exist_ok=True)

    # Run the testbench under the probe
    command = [arguments.probe, "+test=%s" % arguments.test, "+period_ns=%g" % period]
    print("gate_probe: run %s" % arguments.test, flush=True)
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log = result.stdout
    with open(os.path.join(arguments.out, arguments.test + ".log"), "w") as handle:
        handle.write(log)
    passed = "BENCH PASS" in log and "BENCH FAIL" not in log

    # Collect the open cycles of each gate and the lane figures
    groups = {}
    figures = {}
    for line in log.splitlines():
        match = re.match(r"PROBE gate (\S+) (\d+) of (\d+)", line)
        if match:
            name = re.sub(r"^.*?\.dut\.", "", match.group(1)).replace(".u_count", "")
            group = re.sub(r"\[\d+\]", "[*]", name)
            groups.setdefault(group, []).append((int(match.group(2)), int(match.group(3))))
            continue
        match = re.match(r"PROBE (\w+) (\d+)$", line)
        if match:
            figures[match.group(1)] = int(match.group(2))
    if result.returncode != 0 or not passed or not groups or "cycles" not in figures:
        print("gate_probe: FAIL %s (exit %d, bench %s, %d gates, cycles %s)" % (arguments.test, result.returncode,
              "passed" if passed else "failed", sum(len(group) for group in groups.values()),
              "found" if "cycles" in figures else "missing"))
        return 1

    # Report each group of gates
    print("gate_probe: %d cycles" % figures["cycles"])
    print("%-56s %5s %9s %9s %9s" % ("gate", "count", "mean %", "min %", "max %"))
    for group, counts in sorted(groups.items()):
        shares = [100.0 * opened / cycles for opened, cycles in counts]
        print("%-56s %5d %9.2f %9.2f %9.2f" % (group, len(counts), sum(shares) / len(shares), min(shares), max(shares)))

    # Report how often the ray lanes can change
    cycles = figures["cycles"]
    for key in ["lane_issue", "lane_busy", "lane0_changed"]:
        if key in figures:
            print("gate_probe: %s %d cycles, %.1f %%" % (key, figures[key], 100.0 * figures[key] / cycles))
    print("gate_probe: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
