#!/usr/bin/env python3
# Power by clock group

import argparse
import math
import os
import re
import sys
import tomllib
from collections import defaultdict

# Macro groups: label, cell, clock pins with their access enables
MACRO_GROUPS = [
    ("Edge banks", "fakeram7_256x32", [("clk", "ce_in")]),
    ("Triangle buffers", "fakeram7_64x256", [("clk", "ce_in")]),
    ("Bitmap register files", "fakeregfile_32x46", [("rclk", "ren_in"), ("wclk", "wen_in")]),
    ("Record buffer register files", "fakeregfile_64x64", [("rclk", "ren_in"), ("wclk", "wen_in")]),
]

FLOP_RE = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
GATE_RE = re.compile(r"^ICG")
CLOCK_TREE_PREFIX = "clkbuf_"
ACTIVITY_RE = re.compile(r'^set "::so::activity\((?P<pin>.+)\)" \{(?P<toggles>\S+) (?P<duty>\S+)\}$')
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOP_REGISTERS = 25


def fail(message):
    print(f"power_table: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def real(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        fail(f"{where}: '{text}' is not finite")
    return value


def read_activity(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    activity = {}
    applier = []
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            where = f"{path}:{number}"

            # Take the closing loop that applies the values as a whole
            if applier or line.startswith("foreach "):
                applier.append(line)
                continue

            match = ACTIVITY_RE.match(line)
            if not match:
                fail(f"{where}: can't read '{line[:120]}'")
            pin = match.group("pin").replace("\\", "")
            activity[pin] = (real(match.group("toggles"), where), real(match.group("duty"), where))

    # A file cut short loses the loop, or leaves it open
    text = "\n".join(applier)
    if not applier or "::so::activity" not in text or text.count("{") != text.count("}"):
        fail(f"{path}: the closing loop that applies the activity is missing or cut short")
    return activity


def read_instances(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail(f"{path}:1: header is '{' '.join(header)}', expected '{' '.join(HEADER)}'")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{number}"
            if len(fields) != len(HEADER):
                fail(f"{where}: {len(fields)} fields, expected {len(HEADER)}")
            name, cell = fields[0], fields[1]
            if not name or not cell:
                fail(f"{where}: empty instance or cell name")
            powers = [real(text, where) for text in fields[2:]]
            rows.append((name, cell, powers))
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_macro_addon(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except tomllib.TOMLDecodeError as error:
        fail(f"{path}: {error}")
    addon = limits.get("power", {}).get("macro_mw", {})
    if not isinstance(addon, dict):
        fail(f"{path}: power.macro_mw is not a table")
    return {cell: real(str(value), f"{path}: macro_mw.{cell}") for cell, value in addon.items()}


def register_name(instance):
    base = instance.split("$", 1)[0]
    return re.sub(r"\[\d+\]", "", base)


def milliwatts(value):
    return f"{value * 1e3:.2f}"


def table(header, body):
    widths = [max(len(text) for text in column) for column in zip(header, *body)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for line in body:
        lines.append("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    lines.append(rule)
    return lines


def heading(text, mark, over=False):
    rule = mark * len(text)
    return ([rule] if over else []) + [text, rule, ""]


def add(total, powers):
    for index, value in enumerate(powers):
        total[index] += value


def main():
    parser = argparse.ArgumentParser(description="Print the sign-off power by clock group as RST")
    parser.add_argument("folder", nargs="?", default="build/signoff/trisoup_recon",
                        help="sign-off output folder of the design")
    parser.add_argument("--limits", default="signoff/trisoup_recon.limits.toml",
                        help="limits file that holds the fixed power added to each macro")
    arguments = parser.parse_args()

    activity = read_activity(os.path.join(arguments.folder, "activity", "activity.tcl"))
    rows = read_instances(os.path.join(arguments.folder, "power", "instances.tsv"))
    addon = read_macro_addon(arguments.limits)

    if "clk" not in activity:
        fail("the activity file has no entry for the port clk")
    clk_toggles = activity["clk"][0]
    if clk_toggles <= 0:
        fail("clk does not toggle in the activity file")
    cycles_per_second = clk_toggles / 2

    # Sort every instance into its group
    macro_cells = {cell for _, cell, _ in MACRO_GROUPS}
    macros = defaultdict(list)
    groups = {name: [0.0] * 4 for name in ("macros", "flops", "tree", "gates", "other")}
    counts = defaultdict(int)
    modules = defaultdict(lambda: [0, [0.0] * 4])
    registers = defaultdict(lambda: [0, [0.0] * 4])
    instance_total = [0.0] * 4
    for name, cell, powers in rows:
        add(instance_total, powers)
        if cell in macro_cells:
            macros[cell].append((name, powers))
            group = "macros"
        elif FLOP_RE.match(cell):
            group = "flops"
            module = name.split(".", 1)[0] if "." in name else "(top)"
            modules[module][0] += 1
            add(modules[module][1], powers)
            register = register_name(name)
            registers[register][0] += 1
            add(registers[register][1], powers)
        elif GATE_RE.match(cell):
            group = "gates"
        elif name.rsplit(".", 1)[-1].startswith(CLOCK_TREE_PREFIX):
            group = "tree"
        else:
            group = "other"
        counts[group] += 1
        add(groups[group], powers)

    # Every macro clock pin of the activity must belong to a listed instance
    clock_pins = {pin for _, _, pins in MACRO_GROUPS for pin, _ in pins}
    listed = {name for instances in macros.values() for name, _ in instances}
    for pin in sorted(activity):
        instance, _, last = pin.rpartition(".")
        if last in clock_pins and instance.endswith("u_macro") and instance not in listed:
            fail(f"macro {instance} has activity but is not in the instance list")

    lines = heading("Power by clock group", "=", over=True)
    lines += [
        "The figures come from the sign-off power check: run ``workload`` of the locked",
        "testbench on the routed netlist at TT, with the activity of every pin. Power is",
        f"in mW. The clock runs at {cycles_per_second / 1e9:.3f} GHz, and a free-running clock pin",
        "toggles twice per cycle.",
        "",
    ]

    # Macros
    lines += heading("Macros", "=")
    lines += [
        "A macro draws its clock pin power on every edge, whether or not it is accessed.",
        "The enable duty is the share of cycles with an access. The clock pin power is",
        "the macro's internal power, shared among its clock pins by their toggles. The",
        "saving is what a clock gated to the access cycles would remove. The fixed power",
        "that the limits add to each macro does not change with activity.",
        "",
    ]
    summary = []
    body = []
    addon_total = 0.0
    for label, cell, pins in MACRO_GROUPS:
        instances = sorted(macros.get(cell, []))
        if not instances:
            fail(f"no instance of {cell} ({label})")
        group_power = [0.0] * 4
        for _, powers in instances:
            add(group_power, powers)
        fixed = addon.get(cell, 0.0) * 1e-3 * len(instances)
        addon_total += fixed
        summary.append([label, cell, str(len(instances)), milliwatts(group_power[0]), milliwatts(group_power[1]),
                        milliwatts(group_power[2]), milliwatts(group_power[3]), milliwatts(fixed)])

        # Each clock pin and its enable, over the group's macros
        for clock_pin, enable_pin in pins:
            toggles = []
            duties = []
            pin_power = 0.0
            saving = 0.0
            for name, powers in instances:
                clock_toggles = {}
                for pin, _ in pins:
                    key = f"{name}.{pin}"
                    if key not in activity:
                        fail(f"macro pin {key} is missing from the activity file")
                    clock_toggles[pin] = activity[key][0]
                key = f"{name}.{enable_pin}"
                if key not in activity:
                    fail(f"macro pin {key} is missing from the activity file")
                duty = activity[key][1]
                per_cycle = clock_toggles[clock_pin] / cycles_per_second
                all_toggles = sum(clock_toggles.values())
                power = powers[0] * clock_toggles[clock_pin] / all_toggles if all_toggles > 0 else 0.0
                toggles.append(per_cycle)
                duties.append(duty)
                pin_power += power
                if per_cycle > 0:
                    saving += power * max(0.0, 1.0 - 2.0 * duty / per_cycle)
            duty_text = f"{sum(duties) / len(duties):.4f}"
            if len(duties) > 1:
                duty_text += f" ({min(duties):.4f} to {max(duties):.4f})"
            body.append([label, clock_pin, f"{sum(toggles) / len(toggles):.3f}", enable_pin, duty_text,
                         milliwatts(pin_power), milliwatts(saving)])
    lines += table(["Group", "Cell", "Macros", "Internal", "Switching", "Leakage", "Total", "Fixed"], summary)
    lines.append("")
    lines += table(["Group", "Clock pin", "Toggles per cycle", "Enable", "Enable duty (least to most)",
                    "Clock pin power", "Saving if gated"], body)
    lines.append("")

    # Flops by module
    lines += heading("Flops by module", "=")
    lines += [
        f"Flops are the cells DFF* and SDF*, {counts['flops']} in all. The module is the first",
        "component of the instance path.",
        "",
    ]
    body = []
    for module, (count, powers) in sorted(modules.items(), key=lambda item: (-item[1][1][3], item[0])):
        body.append([module, str(count), milliwatts(powers[0]), milliwatts(powers[1]), milliwatts(powers[2]),
                     milliwatts(powers[3]), f"{powers[3] / count * 1e6:.2f}"])
    lines += table(["Module", "Flops", "Internal", "Switching", "Leakage", "Total", "Per flop (uW)"], body)
    lines.append("")

    # Registers
    lines += heading("Registers", "=")
    lines += [
        f"The {TOP_REGISTERS} registers with the most flop power, by the register's name with its",
        "indices taken off.",
        "",
    ]
    body = []
    ranked = sorted(registers.items(), key=lambda item: (-item[1][1][3], item[0]))
    for register, (count, powers) in ranked[:TOP_REGISTERS]:
        body.append([register, str(count), milliwatts(powers[3]), f"{powers[3] / count * 1e6:.2f}"])
    lines += table(["Register", "Flops", "Total", "Per flop (uW)"], body)
    lines.append("")

    # Clock network and totals
    lines += heading("Totals", "=")
    lines += [
        "Clock tree cells are the buffers that the tree builder named clkbuf_*. Clock gates",
        "are the cells ICG*. The sign-off total adds the fixed macro power to the",
        "instances' power.",
        "",
    ]
    body = []
    labels = [("macros", "Macros"), ("flops", "Flops"), ("tree", "Clock tree cells"),
              ("gates", "Clock gates"), ("other", "Other cells")]
    for key, label in labels:
        powers = groups[key]
        body.append([label, str(counts[key]), milliwatts(powers[0]), milliwatts(powers[1]), milliwatts(powers[2]),
                     milliwatts(powers[3])])
    body.append(["Instances", str(len(rows)), milliwatts(instance_total[0]), milliwatts(instance_total[1]),
                 milliwatts(instance_total[2]), milliwatts(instance_total[3])])
    body.append(["Fixed macro power", str(sum(len(macros[cell]) for cell in macro_cells)), "..", "..", "..",
                 milliwatts(addon_total)])
    body.append(["Sign-off total", "..", "..", "..", "..", milliwatts(instance_total[3] + addon_total)])
    lines += table(["Group", "Cells", "Internal", "Switching", "Leakage", "Total"], body)

    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
