#!/usr/bin/env python3
# Bad inputs for the slack profile

import subprocess
import sys
import tempfile
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "flow" / "slack_profile.py"

GOOD = [
    "sdc\tcreate_clock\t-name\tclk\t-period\t0.709000\tports:clk",
    "register\tu_alpha.count[0]$_DFF_P_/CLK\t0\t0\t1\t0\t0.028545\t0.023792",
    "slack\tmax\tsetup\t0\t0.010500\tu_alpha.count[0]$_DFF_P_/D\tu_alpha.count[3]$_DFF_P_/QN",
    "slack\tmax\tsetup\t0\t0.030000\tu_alpha.count[1]$_DFF_P_/D\tu_alpha.count[2]$_DFF_P_/QN",
    "slack\tmax\tsetup\t0\t0.200000\tu_alpha.count[1]$_DFF_P_/D\tu_beta.state$_SDFF_PP0_/QN",
    "slack\tmax\tsetup\t0\t0.090000\tu_beta.g_bank[1].u_macro/wd_in[4]\tu_alpha.count[0]$_DFF_P_/QN",
    "slack\tmax\tsetup\t0\t0.120000\tu_beta.state$_SDFF_PP0_/D\tin_valid",
    "slack\tmax\toutput setup\t1\t0.060000\tout_data[2]\tu_beta.state$_SDFF_PP0_/QN",
    "worst\tmax\t0.010500",
    "slack\tmin\thold\t0\t0.020000\tu_alpha.count[0]$_DFF_P_/D\tu_alpha.count[0]$_DFF_P_/QN",
    "slack\tmin\toutput hold\t1\t0.110000\tout_data[2]\tu_beta.state$_SDFF_PP0_/QN",
    "worst\tmin\t0.020000",
    "width\t4.948727\tu_alpha.count[0]$_DFF_P_/CLK",
    "end",
]

# Expected rows of the good report, compared with spaces collapsed
GOOD_ROWS = [
    "``u_alpha`` 2 1 2 2 2 10.5",
    "``u_beta`` 2 0 0 0 2 90.0",
    "``ports`` 1 0 0 1 1 60.0",
    "Total 5 1 2 3 5 10.5",
    "``u_alpha.count[*]/QN`` ``u_alpha.count[*]/D`` 10.5 2",
    "``u_beta.state/QN`` ``u_alpha.count[*]/D`` 200.0 1",
    "``u_alpha.count[*]/QN`` ``u_beta.g_bank[*].u_macro/wd_in[*]`` 90.0 1",
    "``in_valid`` ``u_beta.state/D`` 120.0 1",
    "``u_beta.state/QN`` ``out_data[*]`` 60.0 1",
]

SETUP_ROW = GOOD[2]


def replaced(old, new):
    return [new if line == old else line for line in GOOD]


# Every bad case: name, file lines (None for no file), expected message
BAD_CASES = [
    ("missing file", None, "missing"),
    ("empty file", [], "is empty"),
    ("hold rows only", [line for line in GOOD if "\tmax\t" not in line], "no setup slack rows"),
    ("output check split over two fields",
     replaced(GOOD[7], "slack\tmax\toutput\tsetup\t1\t0.060000\tout_data[2]\tu_beta.state$_SDFF_PP0_/QN"),
     "unknown form"),
    ("unknown check", replaced(SETUP_ROW, SETUP_ROW.replace("\tsetup\t", "\trecovery\t")), "unknown form"),
    ("missing startpoint", replaced(SETUP_ROW, SETUP_ROW.rsplit("\t", 1)[0]), "unknown form"),
    ("setup row flagged as a port", replaced(SETUP_ROW, SETUP_ROW.replace("\tsetup\t0\t", "\tsetup\t1\t")), "unknown form"),
    ("slack not a number", replaced(SETUP_ROW, SETUP_ROW.replace("0.010500", "nan")), "not a number"),
    ("slack with a unit", replaced(SETUP_ROW, SETUP_ROW.replace("0.010500", "0.010500ns")), "not a number"),
    ("register endpoint without a pin", replaced(SETUP_ROW, SETUP_ROW.replace("$_DFF_P_/D", "$_DFF_P_")), "is not a pin"),
    ("output endpoint on a pin", replaced(GOOD[7], GOOD[7].replace("out_data[2]", "u_beta.out_reg/D")), "is not an output port"),
    ("empty endpoint", replaced(SETUP_ROW, SETUP_ROW.replace("u_alpha.count[0]$_DFF_P_/D", "")), "empty endpoint"),
    ("file cut short", GOOD[:-1], "no end row"),
    ("rows after the end row", GOOD + [SETUP_ROW], "after the end row"),
    ("worst slack disagrees", replaced("worst\tmax\t0.010500", "worst\tmax\t0.009000"), "disagrees"),
]


def say(message):
    print(f"slack_profile_test: {message}", flush=True)


def run(work, name, lines):
    source = work / f"{name.replace(' ', '_')}.tsv"
    if lines is not None:
        source.write_text("".join(line + "\n" for line in lines))
    out = work / f"{name.replace(' ', '_')}.rst"
    out.write_text("stale report\n")
    result = subprocess.run([sys.executable, str(SCRIPT), str(source), "--out", str(out)],
                            capture_output=True, text=True)
    return result, out


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as directory:
        work = Path(directory)

        # Check that a well-formed file passes, so that the bad cases mean something
        result, out = run(work, "good", GOOD)
        report = out.read_text() if out.exists() else ""
        lines = {" ".join(line.split()) for line in report.splitlines()}
        missing = [row for row in GOOD_ROWS if row not in lines]
        if result.returncode != 0 or missing:
            failures += 1
            say(f"FAIL good file: exit {result.returncode}, {len(missing)} expected rows missing")
            for row in missing:
                say(f"  missing: {row}")
            sys.stderr.write(result.stdout + result.stderr)
        else:
            say("ok   good file: exit 0, every expected row present")

        # Run every bad case and expect exit 1, the message and no report
        for name, lines, expected in BAD_CASES:
            result, out = run(work, name, lines)
            message = result.stderr.strip().splitlines()[-1] if result.stderr.strip() else ""
            if result.returncode == 1 and "slack_profile: FAIL" in message and expected in message and not out.exists():
                say(f"ok   {name}: exit 1, {message}")
            else:
                failures += 1
                state = "left behind" if out.exists() else "removed"
                say(f"FAIL {name}: exit {result.returncode}, report {state}, message {message!r}")

    total = len(BAD_CASES) + 1
    if failures:
        say(f"FAIL {failures} of {total} cases")
        sys.exit(1)
    say(f"PASS {total} cases")


if __name__ == "__main__":
    main()
