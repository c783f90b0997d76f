#!/usr/bin/env python3
# Bad inputs for the clock table

import subprocess
import sys
import tempfile
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "flow" / "clock_table.py"

ROWS = [
    "registers\tclk\t5\t-4.00\t0.00\t6.00",
    "free\tclk\t3\t-4.00\t-1.00\t2.00",
    "gated\tall\t2\t0.50\t1.50\t6.00",
    "port\trecord\t2\t-4.00\t-1.00\t2.00",
    "port\tpoint\t1\t6.00\t6.00\t6.00",
    "macro\tu_bank.g_bank[*].u_macro/clk\t2\t-10.00\t5.00\t20.00",
    "gate\tu_gate.u_icg\t2\t0.50\t1.50\t6.00",
    "gate\tu_word_gate.u_icg\t1\t2.00\t2.00\t2.00",
    "pin\tu_bank.g_bank[0].u_macro/clk\t1\t-10.00\t-10.00\t-10.00",
    "pin\tu_bank.g_bank[1].u_macro/clk\t1\t20.00\t20.00\t20.00",
]
SLOW = ["mean\tslow\t277.53"] + ROWS + [f"end\t{len(ROWS)}"]
FAST = ["mean\tfast\t160.10"] + ROWS + [f"end\t{len(ROWS)}"]

# Rows of the good report, compared with spaces collapsed
GOOD_ROWS = [
    "All registers 5 -4.0 0.0 6.0 -4.0 0.0 6.0",
    "``u_bank.g_bank[*].u_macro/clk`` 2 -10.0 5.0 20.0 -10.0 5.0 20.0",
    "``u_gate.u_icg`` 2 0.5 1.5 6.0 0.5 1.5 6.0",
    "``u_bank.g_bank[1].u_macro/clk`` 20.0 20.0",
]


def text(lines):
    return "".join(line + "\n" for line in lines)


def replaced(lines, old, new):
    return text([new if line == old else line for line in lines])


# Every bad case: name, slow file, fast file (None for no file), expected message
BAD_CASES = [
    ("missing fast corner", text(SLOW), None, "the fast corner is missing"),
    ("missing slow corner", None, text(FAST), "the slow corner is missing"),
    ("empty table", "", text(FAST), "is empty"),
    ("table cut inside a line", text(SLOW)[:-30], text(FAST), "cut short"),
    ("table cut at a line end", text(SLOW[:-3]), text(FAST), "no end row"),
    ("end row miscounted", replaced(SLOW, SLOW[-1], "end\t9"), text(FAST), "the end row counts"),
    ("row after the end row", text(SLOW + [ROWS[0]]), text(FAST), "after the end row"),
    ("header of the wrong corner", replaced(SLOW, SLOW[0], "mean\tfast\t277.53"), text(FAST), "expected slow"),
    ("header without a mean", replaced(SLOW, SLOW[0], "mean\tslow"), text(FAST), "unknown form of the header"),
    ("unknown kind", replaced(SLOW, ROWS[6], ROWS[6].replace("gate\t", "latch\t", 1)), text(FAST), "unknown form"),
    ("missing field", replaced(SLOW, ROWS[3], ROWS[3].rsplit("\t", 1)[0]), text(FAST), "unknown form"),
    ("spaces for tabs", replaced(SLOW, ROWS[4], ROWS[4].replace("\t", " ")), text(FAST), "unknown form"),
    ("mean not a number", replaced(SLOW, ROWS[1], ROWS[1].replace("-1.00", "nan")), text(FAST), "is not a number"),
    ("time with a unit", replaced(SLOW, ROWS[1], ROWS[1].replace("2.00", "2.00ps")), text(FAST), "is not a number"),
    ("empty group", replaced(SLOW, ROWS[4], ROWS[4].replace("\t1\t", "\t0\t", 1)), text(FAST), "not a positive number"),
    ("min above mean", replaced(SLOW, ROWS[1], "free\tclk\t3\t4.00\t-1.00\t2.00"), text(FAST), "out of order"),
    ("row twice", text(SLOW[:2] + SLOW[1:-1] + ["end\t11"]), text(FAST), "appears twice"),
    ("no port row", text([line for line in SLOW[:-1] if "\trecord\t" not in line] + ["end\t9"]), text(FAST),
     "no port record row"),
    ("free and gated do not add up", replaced(SLOW, ROWS[1], ROWS[1].replace("\t3\t", "\t4\t", 1)), text(FAST),
     "free and gated registers"),
    ("pin rows short of the group", replaced(SLOW, ROWS[5], ROWS[5].replace("\t2\t", "\t3\t", 1)), text(FAST),
     "do not add up"),
    ("gate only at FF", text([line for line in SLOW[:-1] if "u_gate" not in line] + ["end\t9"]), text(FAST),
     "gate u_gate.u_icg is missing at SS"),
]


def say(message):
    print(f"clock_table_test: {message}", flush=True)


def run(work, name, slow, fast):
    stem = name.replace(" ", "_")
    paths = []
    for corner, content in (("slow", slow), ("fast", fast)):
        path = work / f"{stem}_{corner}.tsv"
        if content is not None:
            path.write_text(content)
        paths.append(path)
    out = work / f"{stem}.rst"
    out.write_text("stale report\n")
    result = subprocess.run([sys.executable, str(SCRIPT), "--slow", str(paths[0]), "--fast", str(paths[1]),
                             "--layout", "6_final.odb", "--spef", "6_final.spef", "--out", str(out)],
                            capture_output=True, text=True)
    return result, out


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as directory:
        work = Path(directory)

        # Check that good tables pass, so that the bad cases mean something
        result, out = run(work, "good", text(SLOW), text(FAST))
        report = out.read_text() if out.exists() else ""
        lines = {" ".join(line.split()) for line in report.splitlines()}
        missing = [row for row in GOOD_ROWS if row not in lines]
        if result.returncode != 0 or missing or "277.53 ps at SS and 160.10 ps at FF" not in " ".join(report.split()):
            failures += 1
            say(f"FAIL good tables: exit {result.returncode}, {len(missing)} expected rows missing")
            sys.stderr.write(result.stdout + result.stderr)
        else:
            say("ok   good tables: exit 0, every expected row present")

        # Run every bad case and expect exit 1, the message and no report
        for name, slow, fast, expected in BAD_CASES:
            result, out = run(work, name, slow, fast)
            message = result.stderr.strip().splitlines()[-1] if result.stderr.strip() else ""
            if result.returncode == 1 and "clock_table: FAIL" in message and expected in message and not out.exists():
                say(f"ok   {name}: exit 1, {message}")
            else:
                failures += 1
                state = "left behind" if out.exists() else "removed"
                say(f"FAIL {name}: exit {result.returncode}, report {state}, message {message!r}")

    total = len(BAD_CASES) + 1
    print(f"{total - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
