#!/usr/bin/env python3
# Bad models for the boundary check

import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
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


def expect_failure(name, command, row):
    say(f"{name}: running the check")
    result = subprocess.run(command, capture_output=True, text=True)
    failed_rows = [line for line in result.stdout.splitlines() if re.match(row, line) and "FAIL" in line]
    print("\n".join(line for line in result.stdout.splitlines() if re.match(row, line)))
    if result.returncode == 0 or not failed_rows:
        say(f"FAIL {name}: the check passed (exit {result.returncode}), or did not flag '{row}'")
        return False
    say(f"{name}: the check failed as it must ({failed_rows[0].split()[-2]} ps off)")
    return True


def main():
    parser = argparse.ArgumentParser(description="Show that the boundary check fails on bad models.")
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--design", default="trisoup_recon")
    parser.add_argument("--delta", type=float, default=25.0, help="ps added to the edited arcs")
    parser.add_argument("check", nargs=argparse.REMAINDER, help="-- and the command of the check, without --model")
    arguments = parser.parse_args()
    check = arguments.check[1:] if arguments.check[:1] == ["--"] else arguments.check
    if not check:
        parser.error("give the check's command after --")
    arguments.work.mkdir(parents=True, exist_ok=True)

    # Raise every record input's setup arc at SS
    # The check compares each group's worst slack, so an error on one arc
    # shows only where that arc is the group's worst. Every arc of the group
    # is raised, so that the group's worst moves by the whole delta.
    slow = arguments.views / f"{arguments.design}_func_slow.lib"
    pins = setup_pins(slow, "s_axis_")
    edited = arguments.work / f"{arguments.design}_func_slow_edited.lib"
    count = 0
    source = slow
    for pin in pins:
        count += edit_setup_arc(source, edited, pin, arguments.delta)
        source = edited
    say(f"{edited.name}: setup of {len(pins)} record inputs raised by {arguments.delta:g} ps on {count} table lines")
    passed = expect_failure("record setup arcs edited", check + ["--only", "func_slow", "--model", f"func_slow={edited}"],
                            r"^func\s+slow\s+record\s+input_setup")

    # Time the slow model at the fast corner
    passed &= expect_failure("slow model at FF", check + ["--only", "func_fast", "--model", f"func_fast={slow}"],
                             r"^func\s+fast\s+")

    say("PASS every bad model failed the check" if passed else "FAIL a bad model passed the check")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
