#!/usr/bin/env python3
# Bad models for the boundary check

import argparse
import csv
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from check_boundary import compare  # noqa: E402
from check_views import liberty_pins, parse_liberty  # noqa: E402

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:e-?\d+)?")


def say(message):
    print(f"check_boundary_test: {message}", flush=True)


# Find the record inputs with a setup arc
def setup_pins(library_path, prefix):
    library = parse_liberty(library_path)
    cell = next(node for node in library["groups"] if node["kind"] == "cell")
    pins = []
    for name, pin in liberty_pins(cell).items():
        if not name.startswith(prefix) or pin["attrs"].get("direction") != "input":
            continue
        if any(arc["kind"] == "timing" and arc["attrs"].get("timing_type") == "setup_rising" for arc in pin["groups"]):
            pins.append(name)
    if not pins:
        raise SystemExit(f"check_boundary_test: FAIL no setup arc on a {prefix}* input in {library_path}")
    return pins


# Add a delay to every value of one pin's setup arc
def edit_setup_arc(source, target, pin, delta):
    lines = source.read_text().splitlines(keepends=True)
    start = next((index for index, line in enumerate(lines) if line.strip() == f'pin("{pin}") {{'), None)
    if start is None:
        raise SystemExit(f"check_boundary_test: FAIL no pin {pin} in {source}")
    depth = 0
    timing_depth = None
    in_setup = False
    in_values = False
    edited = 0
    for index in range(start, len(lines)):
        line = lines[index]
        if line.strip().startswith("timing()"):
            timing_depth = depth
        if timing_depth is not None and "timing_type : setup_rising;" in line:
            in_setup = True
        if in_setup and "values(" in line:
            in_values = True
        if in_values:
            head, quote, rest = line.partition('"')
            body, closing, tail = rest.rpartition('"')
            body = NUMBER.sub(lambda match: f"{float(match.group()) + delta:.2f}", body)
            lines[index] = head + quote + body + closing + tail
            edited += 1
            in_values = ");" not in line
        depth += line.count("{") - line.count("}")
        if timing_depth is not None and depth == timing_depth:
            timing_depth = None
            in_setup = False
        if depth == 0:
            break
    if not edited:
        raise SystemExit(f"check_boundary_test: FAIL no setup values on {pin} in {source}")
    target.write_text("".join(lines))
    return edited


# Leave one pin out of the model
def drop_pin(source, target, pin):
    lines = source.read_text().splitlines(keepends=True)
    start = next((index for index, line in enumerate(lines) if line.strip() == f'pin("{pin}") {{'), None)
    if start is None:
        raise SystemExit(f"check_boundary_test: FAIL no pin {pin} in {source}")
    depth = 0
    for end in range(start, len(lines)):
        depth += lines[end].count("{") - lines[end].count("}")
        if depth == 0:
            break
    target.write_text("".join(lines[:start] + lines[end + 1:]))
    return end + 1 - start


# Run the check and read back every arc it compared
def run_check(name, command, work, pairs):
    say(f"{name}: running the check on {pairs}")
    for pair in pairs.split(","):
        (work / f"arcs_{pair}.tsv").unlink(missing_ok=True)
    result = subprocess.run(command + ["--work", str(work), "--only", pairs], capture_output=True, text=True)
    rows = {}
    for pair in pairs.split(","):
        path = work / f"arcs_{pair}.tsv"
        if not path.exists():
            print(result.stdout[-3000:] + result.stderr[-3000:])
            raise SystemExit(f"check_boundary_test: FAIL {name}: the check wrote no {path.name}")
        with open(path) as stream:
            for row in csv.DictReader(stream, delimiter="\t"):
                rows[(row["mode"], row["corner"], row["kind"], row["port"])] = row
    say(f"{name}: exit {result.returncode}, {len(rows)} arcs, {len(failed(rows))} of them fail")
    return result.returncode, rows, result.stdout


def number(value):
    return None if value == "-" else float(value)


def failed(rows):
    return {key for key, row in rows.items() if row["result"] == "FAIL"}


# Give a group's worst slack on both sides, all that the old check compared
def group_worst(rows, mode, corner, group, kind):
    chosen = [row for key, row in rows.items() if key[:3] == (mode, corner, kind) and row["group"] == group
              and row["difference"] != "-"]
    return min(number(row["bare"]) for row in chosen), min(number(row["model"]) for row in chosen)


# Judge small made-up reports by the comparison's rules
def check_rules(tolerance):
    flat_ports = {
        "s_axis_tdata[0]": ("input", "data"),
        "s_axis_tdata[1]": ("input", "unloaded"),
        "m_axis_tdata[0]": ("output", "data"),
        "apb_psel": ("input", "data"),
        "scan_in[0]": ("input", "data"),
        "rst_n": ("input", "data"),
        "clk": ("input", "clock"),
    }
    flat_arcs = {
        ("s_axis_tdata[0]", "input_setup"): (50.0, 50.0, "clk"),
        ("s_axis_tdata[0]", "input_hold"): (20.0, 20.0, "clk"),
        ("s_axis_tdata[1]", "input_setup"): (None, None, "-"),
        ("s_axis_tdata[1]", "input_hold"): (None, None, "-"),
        ("m_axis_tdata[0]", "output_setup"): (70.0, 65.0, "clk"),
        ("m_axis_tdata[0]", "output_hold"): (25.0, 20.0, "clk"),
        ("apb_psel", "input_setup"): (4000.0, 4000.0, "apb_pclk"),
        ("apb_psel", "input_hold"): (40.0, 40.0, "apb_pclk"),
        ("scan_in[0]", "input_setup"): (150.0, 150.0, "clk"),
        ("scan_in[0]", "input_hold"): (60.0, 60.0, "clk"),
        ("rst_n", "input_setup"): (600.0, 600.0, "clk"),
        ("rst_n", "input_hold"): (None, None, "-"),
    }
    model_arcs = {key: (bare, bare, clock) for key, (_, bare, clock) in flat_arcs.items()}
    model_arcs[("rst_n", "input_setup")] = (800.0, 800.0, "clk")

    cases = [
        ("the model as it is", {}, {}, None),
        ("a record input 4 ps off", {("s_axis_tdata[0]", "input_setup"): 54.0}, {}, None),
        ("a record input 6 ps off", {("s_axis_tdata[0]", "input_setup"): 44.0}, {}, "s_axis_tdata[0]: flat 50.0"),
        ("an arc the model leaves untimed", {("s_axis_tdata[0]", "input_hold"): None}, {},
         "only the flat block times it"),
        ("an arc only the model times", {("s_axis_tdata[1]", "input_setup"): 30.0}, {}, "only the model times it"),
        ("a listed miss within the tolerance", {("rst_n", "input_setup"): 601.0}, {}, "drop it from the list"),
        ("a port on the flat block only", {}, {"apb_psel": None}, "apb_psel is on the flat block only"),
        ("a port on the model only", {}, {"apb_pwrite": ("input", "data")}, "apb_pwrite is on the model only"),
        ("a port turned round", {}, {"scan_in[0]": ("output", "data")}, "an input of the flat block and an output"),
    ]
    passed = True
    for name, slacks, ports, expected in cases:
        top_ports = dict(flat_ports)
        for port, value in ports.items():
            if value is None:
                top_ports.pop(port)
            else:
                top_ports[port] = value
        top_arcs = dict(model_arcs)
        for key, value in slacks.items():
            top_arcs[key] = (value, value, "clk")
        rows, problems = compare("func", "slow", (flat_ports, flat_arcs), (top_ports, top_arcs), tolerance,
                                 ["reset:input_setup"])
        untimed = sum(row["result"] == "untimed" for row in rows)
        missed = sum(row["result"] == "MISS" for row in rows)
        if expected is None and not problems and untimed == 3 and missed == 1:
            say(f"rules: {name}: passes, with {untimed} untimed arcs and {missed} listed miss counted")
        elif expected is not None and any(expected in problem for problem in problems):
            say(f"rules: {name}: fails as it must ({next(problem for problem in problems if expected in problem)})")
        else:
            say(f"FAIL rules: {name}: problems {problems}, {untimed} untimed arcs, {missed} listed misses")
            passed = False
    return passed


def main():
    parser = argparse.ArgumentParser(description="Show that the boundary check fails on bad models.")
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--design", default="trisoup_recon")
    parser.add_argument("--delta", type=float, default=25.0, help="ps added to the edited arcs")
    parser.add_argument("--tolerance", type=float, default=5.0, help="the check's tolerance in ps")
    parser.add_argument("check", nargs=argparse.REMAINDER, help="-- and the command of the check, without --model")
    arguments = parser.parse_args()
    check = arguments.check[1:] if arguments.check[:1] == ["--"] else arguments.check
    if not check:
        parser.error("give the check's command after --")
    arguments.work.mkdir(parents=True, exist_ok=True)
    work = arguments.work

    # Judge made-up reports
    passed = check_rules(arguments.tolerance)

    # Time the views as they are
    # The bad models are judged against this run, so that an arc that already
    # fails on the views is never taken for one that a bad model broke.
    _, baseline, _ = run_check("views", check, work, "func_slow,func_fast")
    slow = arguments.views / f"{arguments.design}_func_slow.lib"
    pins = setup_pins(slow, "s_axis_")

    # Raise every record input's setup arc at SS
    edited = work / f"{arguments.design}_func_slow_edited.lib"
    count = 0
    source = slow
    for pin in pins:
        count += edit_setup_arc(source, edited, pin, arguments.delta)
        source = edited
    say(f"{edited.name}: setup of {len(pins)} record inputs raised by {arguments.delta:g} ps on {count} table lines")
    status, rows, _ = run_check("record setup arcs raised", check + ["--model", f"func_slow={edited}"], work,
                                "func_slow")
    expected = {("func", "slow", "input_setup", pin) for pin in pins} - failed(baseline)
    missing = expected - failed(rows)
    if status == 0 or missing:
        say(f"FAIL record setup arcs raised: exit {status}, {len(missing)} raised arcs pass, such as"
            f" {sorted(missing)[:3]}")
        passed = False
    else:
        say(f"record setup arcs raised: the check failed as it must, on all {len(expected)} raised arcs that"
            f" passed before")

    # Raise one record input's setup arc far from the group's worst
    # Choose the arc with the most setup slack on the model, so that it stays
    # clear of the group's worst after the raise. A check of the group's worst
    # alone then passes the model.
    worst_flat, worst_model = group_worst(baseline, "func", "slow", "record", "input_setup")
    candidates = [row for key, row in baseline.items() if key[:3] == ("func", "slow", "input_setup")
                  and row["port"] in pins and row["result"] == "ok"]
    chosen = max(candidates, key=lambda row: number(row["model"]))
    pin = chosen["port"]
    key = ("func", "slow", "input_setup", pin)
    if number(chosen["model"]) - arguments.delta < worst_model + 2 * arguments.tolerance:
        say(f"FAIL no record input has {arguments.delta + 2 * arguments.tolerance:g} ps more setup slack than the"
            f" group's worst ({worst_model:.1f} ps)")
        return 1
    single = work / f"{arguments.design}_func_slow_one_arc.lib"
    edit_setup_arc(slow, single, pin, arguments.delta)
    say(f"{single.name}: setup of {pin} raised by {arguments.delta:g} ps, from a model slack of {chosen['model']} ps"
        f" where the group's worst is {worst_model:.1f} ps")
    status, rows, _ = run_check("one record setup arc raised", check + ["--model", f"func_slow={single}"], work,
                             "func_slow")
    new_flat, new_model = group_worst(rows, "func", "slow", "record", "input_setup")
    moved = sorted(other for other in rows if rows[other]["model"] != baseline[other]["model"])
    say(f"one record setup arc raised: the group's worst is {new_flat:.1f} ps flat and {new_model:.1f} ps on the"
        f" model, {new_model - new_flat:.1f} ps apart, so a check of the worst alone passes")
    say(f"one record setup arc raised: {pin} flat {rows[key]['bare']} ps, model {rows[key]['model']} ps,"
        f" {rows[key]['difference']} ps off, {rows[key]['result']}; arcs moved: {[other[3] for other in moved]}")
    if abs(new_model - new_flat) > arguments.tolerance or abs(new_model - worst_model) > 0.05:
        say("FAIL one record setup arc raised: the group's worst moved, so the raised arc is not behind it")
        passed = False
    elif status == 0 or moved != [key] or failed(rows) - failed(baseline) != {key}:
        say(f"FAIL one record setup arc raised: exit {status}, new failures"
            f" {sorted(failed(rows) - failed(baseline))}")
        passed = False
    else:
        say("one record setup arc raised: the check failed as it must, on that arc alone")

    # Time the slow model at the fast corner
    status, rows, _ = run_check("slow model at FF", check + ["--model", f"func_fast={slow}"], work, "func_fast")
    caught = failed(rows) - failed(baseline)
    if status == 0 or not caught:
        say(f"FAIL slow model at FF: exit {status}, no arc newly fails")
        passed = False
    else:
        say(f"slow model at FF: the check failed as it must, {len(caught)} of {len(rows)} arcs newly fail")

    # Leave a record input out of the SS model
    pin = next(pin for pin in pins if "[" not in pin)
    dropped = work / f"{arguments.design}_func_slow_no_pin.lib"
    count = drop_pin(slow, dropped, pin)
    say(f"{dropped.name}: pin {pin} left out, {count} lines")
    status, rows, output = run_check("pin left out", check + ["--model", f"func_slow={dropped}"], work, "func_slow")
    expected = f"port {pin} is on the flat block only"
    if status == 0 or expected not in output or failed(rows) - failed(baseline):
        say(f"FAIL pin left out: exit {status}, '{expected}' {'found' if expected in output else 'not found'},"
            f" new arc failures {sorted(failed(rows) - failed(baseline))}")
        passed = False
    else:
        say(f"pin left out: the check failed as it must, saying {expected}")

    say("PASS every bad model failed the check" if passed else "FAIL a bad model passed the check")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
