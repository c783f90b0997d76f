#!/usr/bin/env python3
# Pipeline probe runs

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
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)
    period = design["clocks"][0]["period_ns"]
    os.makedirs(arguments.out, exist_ok=True)

    # Run every testbench run under the probe
    failed = False
    totals = {}
    intervals = {}
    for plusargs in design["bench"]["plusargs"]:
        name = plusargs.replace("+", "").replace(" ", ",")
        command = [arguments.probe] + plusargs.split() + ["+period_ns=%g" % period]
        print("probe: %s" % name, flush=True)
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        log = result.stdout
        with open(os.path.join(arguments.out, name + ".log"), "w") as handle:
            handle.write(log)
        passed = "BENCH PASS" in log and "BENCH FAIL" not in log
        figures = {}
        for line in log.splitlines():
            match = re.match(r"PROBE last_triangle_interval (\d+) cycles: (\d+) times", line)
            if match:
                intervals.setdefault(name, {})[int(match.group(1))] = int(match.group(2))
                continue
            match = re.match(r"PROBE (\w+) (\d+)", line)
            if match:
                figures[match.group(1)] = int(match.group(2))
        needed = ["cycles", "triangle_words_stalled_by_swap", "hit_merge_tiles", "hit_merge_tiles_slowed_by_write_select"]
        missing = [key for key in needed if key not in figures]
        if result.returncode != 0 or not passed or missing:
            print("probe: FAIL %s (exit %d, bench %s, missing %s)" % (name, result.returncode,
                  "passed" if passed else "failed", ", ".join(missing) or "nothing"))
            failed = True
            continue
        for key in needed:
            totals[key] = totals.get(key, 0) + figures[key]
        print("probe: %s cycles %d, swap stalls %d, tiles %d, slowed by the write select %d" % (
              name, figures["cycles"], figures["triangle_words_stalled_by_swap"], figures["hit_merge_tiles"],
              figures["hit_merge_tiles_slowed_by_write_select"]))

    # Report the figures over all runs
    for name, counts in intervals.items():
        text = ", ".join("%d x %d cycles" % (counts[interval], interval) for interval in sorted(counts))
        print("probe: %s intervals between last words of consecutive 12-triangle blocks: %s" % (name, text))
    if totals:
        print("probe: all runs: %d tiles with hits, %d slowed by the write select, %d triangle words stalled by a swap" % (
              totals["hit_merge_tiles"], totals["hit_merge_tiles_slowed_by_write_select"],
              totals["triangle_words_stalled_by_swap"]))
    if failed:
        print("probe: FAIL")
        return 1
    print("probe: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
