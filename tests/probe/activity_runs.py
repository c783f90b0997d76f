#!/usr/bin/env python3
# Activity probe run

import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

PREFIX = "activity_probe.bench.dut."

# Macro wrappers and the number of each the design holds
MACROS = [
    ("Edge banks", "u_edge_store.g_bank[*].u_bank", 24, ["ce", "we"]),
    ("Triangle buffers", "u_triangle_buffer.g_bank[*].u_sram", 2, ["ce", "we"]),
    ("Bitmap register files", "u_voxel_bitmap.g_bank[*].u_bank", 8, ["ren", "wen"]),
    ("Record buffer register files", "u_record_buffer.g_part[*].u_regfile", 4, ["ren", "wen"]),
]


def fail(message):
    print(f"activity_probe: FAIL {message}")
    sys.exit(1)


def table(header, body):
    widths = [max(len(text) for text in column) for column in zip(header, *body)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for line in body:
        lines.append("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    lines.append(rule)
    return lines


def share_text(counts, cycles):
    shares = [count / cycles for count in counts]
    text = f"{sum(shares) / len(shares):.4f}"
    if len(shares) > 1 and min(shares) != max(shares):
        text += f" ({min(shares):.4f} to {max(shares):.4f})"
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--probe", required=True, help="the built probe")
    parser.add_argument("--out", required=True, help="folder for the log and the table")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--test", default="workload", help="run of the locked testbench")
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)
    period = design["clocks"][0]["period_ns"]
    os.makedirs(arguments.out, exist_ok=True)

    # Run the testbench under the probe
    print(f"activity_probe: running {arguments.test}", flush=True)
    command = [arguments.probe, f"+test={arguments.test}", "+period_ns=%g" % period]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"the probe did not run: {error}")
    log = result.stdout
    with open(os.path.join(arguments.out, arguments.test + ".log"), "w") as handle:
        handle.write(log)
    if result.returncode != 0 or "BENCH PASS" not in log or "BENCH FAIL" in log:
        fail(f"{arguments.test} exit {result.returncode}, bench {'passed' if 'BENCH PASS' in log else 'failed'}")

    # Read the counts
    figures = {}
    accesses = defaultdict(list)
    changes = defaultdict(list)
    for line in log.splitlines():
        if not line.startswith("PROBE "):
            continue
        words = line.split()
        if len(words) == 3 and words[1] in ("cycles", "record_head_changes"):
            figures[words[1]] = int(words[2])
        elif len(words) == 5 and words[1] == "access" and words[2].startswith(PREFIX):
            wrapper = re.sub(r"\[\d+\]", "[*]", words[2][len(PREFIX):].rsplit(".", 1)[0])
            accesses[(wrapper, words[3])].append(int(words[4]))
        elif len(words) == 5 and words[1] == "change" and words[2].startswith(PREFIX):
            scope, _, name = words[2][len(PREFIX):].rpartition(".")
            scope = re.sub(r"\[\d+\]", "[*]", scope)
            name = name[len("probe_"):]
            group = f"{scope} (own registers)" if name == "registers" else f"{scope}.{name}"
            changes[(group, int(words[3]))].append(int(words[4]))
        else:
            fail(f"can't read '{line}'")
    for key in ("cycles", "record_head_changes"):
        if key not in figures:
            fail(f"no PROBE {key} line in the log")
    if not changes:
        fail("no register group was counted")
    cycles = figures["cycles"]
    if cycles <= 0:
        fail("no clk cycles counted")
    print(f"activity_probe: {arguments.test} ran {cycles} cycles")

    # Macro ports
    lines = [f"Run ``{arguments.test}`` of the locked testbench takes {cycles} cycles of clk.", ""]
    body = []
    for label, wrapper, expected, ports in MACROS:
        for port in ports:
            counts = accesses.get((wrapper, port), [])
            if len(counts) != expected:
                fail(f"{label}: {len(counts)} counts of {port}, expected {expected}")
            body.append([label, port, str(expected), str(round(sum(counts) / len(counts))),
                         share_text(counts, cycles)])
        if wrapper.startswith("u_record_buffer"):
            head = figures["record_head_changes"]
            body.append([label, "head changes", "1", str(head), share_text([head], cycles)])
    lines += table(["Macros", "Port", "Macros", "Cycles per macro", "Share of cycles (least to most)"], body)
    lines.append("")

    # Register groups
    body = []
    for (group, width), counts in sorted(changes.items()):
        body.append([group, str(width), str(len(counts)), str(round(sum(counts) / len(counts))),
                     share_text(counts, cycles)])
    lines += table(["Register group", "Bits", "Instances", "Cycles with a change", "Share of cycles"], body)

    text = "\n".join(lines) + "\n"
    with open(os.path.join(arguments.out, "activity.rst"), "w") as handle:
        handle.write(text)
    print(text, end="")
    print("activity_probe: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
