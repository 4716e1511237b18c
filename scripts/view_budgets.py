#!/usr/bin/env python3
"""Hold a partition's timing view to its input budgets.

write_timing_model gives each input pin the setup and hold constraints of
the partition's own paths, relative to its clk pin. The top is timed by that
view, so it can deliver an input later (or earlier) than the partition's
budget allows wherever the partition has slack inside, and the budget then
does not hold in that placement. This script raises every setup and hold
constraint of an input pin to what its budget of mode func asks, where the
budget is the tighter:

  budget: A - R <= max and A - R >= min, with R = clk pin + insertion
  view:   A <= clk pin + period - setup - setup uncertainty
          A >= clk pin + hold + hold uncertainty
  so      setup >= period - setup uncertainty - insertion - max
          hold  >= insertion + min - hold uncertainty

R is the partition's mean clock arrival at its registers, which the view's
session records as the insertion of its corner. The budget rows are the
[[timing.port]] rows of the partition's sign-off configuration, read as the
flat timing script reads them: a named row matching the pin and the mode
first, else the catch-all row. Usage:

  view_budgets.py CONFIG INSERTION IN.lib OUT.lib
"""

import fnmatch
import re
import sys
import tomllib
from pathlib import Path

MODE = "func"


def fail(message):
    print(f"view_budgets: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def load_config(path):
    data = tomllib.loads(Path(path).read_text())
    rows = list(data.get("timing", {}).get("port", []))
    clocks = list(data.get("timing", {}).get("clock", []))
    for included in ([data["include"]] if isinstance(data.get("include"), str) else data.get("include", [])):
        more = tomllib.loads(Path(included).read_text())
        rows = list(more.get("timing", {}).get("port", [])) + rows
        clocks = list(more.get("timing", {}).get("clock", [])) + clocks
    return rows, clocks


def in_mode(row):
    return "modes" not in row or MODE in row["modes"]


def input_budget(rows, pin):
    port = re.sub(r"\[\d+\]$", "", pin)
    named = [row for row in rows if row.get("name", "*") != "*"]
    wide = [row for row in rows if row.get("name", "*") == "*"]
    for row in named + wide:
        if "input_ns" not in row or not in_mode(row):
            continue
        names = row.get("name", "*")
        names = names if isinstance(names, list) else [names]
        if any(fnmatch.fnmatchcase(pin, name) or fnmatch.fnmatchcase(port, name) for name in names):
            low, high = row["input_ns"]
            return low * 1000.0, high * 1000.0
    return None


def clock_of(clocks):
    for row in clocks:
        if row.get("name") in ("clk", "*") and in_mode(row):
            if "period_ns" in row and "uncertainty_ns" in row:
                hold, setup = row["uncertainty_ns"]
                return row["period_ns"] * 1000.0, setup * 1000.0, hold * 1000.0
    fail(f"no clock of mode {MODE} with period_ns and uncertainty_ns")


def main():
    if len(sys.argv) != 5:
        fail("usage: view_budgets.py CONFIG INSERTION IN.lib OUT.lib")
    config, insertion_path, source, target = sys.argv[1:]
    rows, clocks = load_config(config)
    period, setup_uncertainty, hold_uncertainty = clock_of(clocks)
    text = Path(insertion_path).read_text().strip()
    try:
        insertion = float(text)
    except ValueError:
        fail(f"{insertion_path} holds '{text}', not an insertion in ps")
    if insertion <= 0.0:
        fail(f"{insertion_path} gives an insertion of {insertion} ps, from a database without a clock tree")
    if "time_unit                      : \"1ps\"" not in Path(source).read_text():
        fail(f"{source} is not in ps")

    lines = Path(source).read_text().split("\n")
    pin = None
    kind = None
    inside = None
    raised = {"setup_rising": 0, "hold_rising": 0}
    seen = {"setup_rising": 0, "hold_rising": 0}
    pins_seen = set()
    out = []
    for number, line in enumerate(lines, 1):
        match = re.match(r'^\s*pin\("([^"]+)"\)\s*\{\s*$', line)
        if match:
            pin = match.group(1)
            kind = None
        match = re.match(r"^\s*timing_type\s*:\s*(\w+)\s*;\s*$", line)
        if match:
            kind = match.group(1)
        match = re.match(r"^\s*(rise|fall)_constraint\((\w+)\)\s*\{\s*$", line)
        if match:
            if kind not in raised:
                fail(f"{source}:{number}: a constraint of type {kind} on {pin}, which this script does not handle")
            if match.group(2) != "scalar":
                fail(f"{source}:{number}: a table constraint on {pin}, which this script does not handle")
            inside = kind
        match = re.match(r'^(\s*)values\("([-0-9.eE+]+)"\);\s*$', line)
        if inside and match:
            budget = input_budget(rows, pin)
            if budget is None:
                fail(f"{source}:{number}: {pin} has a {inside} constraint and no input budget of mode {MODE}")
            low, high = budget
            value = float(match.group(2))
            if inside == "setup_rising":
                bound = period - setup_uncertainty - insertion - high
            else:
                bound = insertion + low - hold_uncertainty
            seen[inside] += 1
            pins_seen.add(pin)
            if bound > value:
                raised[inside] += 1
                line = f'{match.group(1)}values("{bound:.5f}");'
            inside = None
        elif inside and "values" in line:
            fail(f"{source}:{number}: unparsed constraint line: {line.strip()}")
        out.append(line)
    if not seen["setup_rising"] or not seen["hold_rising"]:
        fail(f"{source}: no setup or no hold constraint found")
    Path(target).write_text("\n".join(out))
    print(f"view_budgets: {Path(target).name}: insertion {insertion:.1f} ps, {len(pins_seen)} input pins, "
          f"setup raised to the budget at {raised['setup_rising']} of {seen['setup_rising']} edges, "
          f"hold at {raised['hold_rising']} of {seen['hold_rising']}")


if __name__ == "__main__":
    main()
