#!/usr/bin/env python3
# Hand-over tables of a sign-off run

import argparse
import fnmatch
import json
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
COPIES = ["u_part0", "u_part1", "u_part2", "u_part3"]
CORNERS = {"slow": "SS", "fast": "FF"}


class Missing(Exception):
    pass


def progress(text):
    print(f"handover_tables: {text}", file=sys.stderr)


def read_text(path):
    if not path.is_file():
        raise Missing(f"{path}: no such file")
    progress(f"reading {path}")
    return path.read_text().splitlines()


# The one line that matches a pattern. A line that starts like the pattern's
# literal head but does not match is reported as not parsing.
def one_match(lines, pattern, path, what):
    found = [match for match in map(re.compile(pattern).match, lines) if match]
    if not found:
        head = re.match(r"\^([A-Za-z ,:]+)", pattern)
        for number, line in enumerate(lines, start=1):
            if head and len(head.group(1).strip()) > 4 and line.startswith(head.group(1).rstrip()):
                raise Missing(f"{path}:{number}: line does not parse: {line[:80]}")
        raise Missing(f"{path}: no line with {what}")
    if len(found) > 1:
        raise Missing(f"{path}: {len(found)} lines with {what}, expected one")
    return found[0]


def thousands(text):
    return f"{int(text):,}"


def area(text):
    return f"{float(text):,.1f}"


def ps_of_ns(value):
    return f"{value * 1000:.1f}".removesuffix(".0")


# Sign-off configurations, with their includes
def config_rows(path, table, root):
    if not path.is_file():
        raise Missing(f"{path}: no such file")
    with path.open("rb") as file:
        try:
            data = tomllib.load(file)
        except tomllib.TOMLDecodeError as error:
            raise Missing(f"{path}: does not parse ({error})")
    rows = []
    included = data.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        rows += config_rows(root / name, table, root)
    node = data
    for key in table.split("."):
        node = node.get(key, {}) if isinstance(node, dict) else {}
    return rows + (node if isinstance(node, list) else [])


def budget_text(pair, path, name):
    if not (isinstance(pair, list) and len(pair) == 2 and all(isinstance(item, (int, float)) for item in pair)):
        raise Missing(f"{path}: timing.port {name}: budget {pair!r} is not a pair of numbers")
    return f"{ps_of_ns(pair[0])} .. {ps_of_ns(pair[1])}"


# Partition budget of a port group in mode func, as flat timing applies it:
# a named row tightens the catch-all, so the widest bounds of both bind
def partition_budget(rows, group, key, path):
    wide = None
    named = []
    for row in rows:
        if key not in row or "func" not in row.get("modes", ["func"]):
            continue
        name = row.get("name", "*")
        if name == "*" and "modes" not in row:
            wide = row[key]
        elif fnmatch.fnmatchcase(group, name):
            named.append(row[key])
    if wide is None:
        raise Missing(f"{path}: no catch-all timing.port row with {key}")
    budget_text(wide, path, "*")
    bounds = [wide] + named
    return [min(pair[0] for pair in bounds), max(pair[1] for pair in bounds)]


# Flat timing
PATH_LINE = re.compile(r"^(\S+) \((\S+)\) (\S+) \((\S+)\)\s+(-?\d+\.\d+)$")
MARGIN = r"(-?\d+\.\d+ \S+|held [01]|unused|no setup|-)"
BUDGET_ROW = re.compile(rf"^  (\S+)\s+(input|output)\s+(-?\d+\.\.-?\d+)\s+{MARGIN}\s+{MARGIN}\s*$")


def read_flat(path):
    lines = read_text(path)
    flat = {"paths": {}, "checks": {}, "annotation": {}, "arrival": {}, "budgets": {}, "copy_verdict": {}}
    index = 0
    while index < len(lines):
        line = lines[index]
        heading = re.match(r"^flat (SS|FF): (setup|hold), 10 worst paths$", line)
        if heading:
            corner, check = heading.groups()
            if index + 2 >= len(lines) or not lines[index + 1].startswith("Startpoint") or not lines[index + 2].startswith("---"):
                raise Missing(f"{path}:{index + 2}: no path table under '{line}'")
            paths = []
            index += 3
            while index < len(lines) and lines[index].strip():
                match = PATH_LINE.match(lines[index])
                if not match:
                    raise Missing(f"{path}:{index + 1}: path line does not parse: {lines[index][:80]}")
                start, _, end, _, slack = match.groups()
                paths.append({"start": start, "end": end, "slack": slack})
                index += 1
            if not paths:
                raise Missing(f"{path}: no paths under '{line}'")
            flat["paths"][(check, corner)] = paths
            continue
        check = re.match(r"^check (setup|hold)\s+(SS|FF)\s+worst (-?[\d.]+) ps\s+total (-?[\d.]+) ps\s+"
                         r"failing endpoints (\d+)\s+(PASS|FAIL)$", line)
        if check:
            flat["checks"][check.group(1, 2)] = dict(zip(["worst", "total", "failing", "verdict"], check.group(3, 4, 5, 6)))
        elif line.startswith("check "):
            raise Missing(f"{path}:{index + 1}: check line does not parse: {line[:80]}")
        annotation = re.match(r"^flat (SS|FF): (\d+) loaded drivers without full parasitics, (\d+) drivers with no load left out$", line)
        if annotation:
            flat["annotation"][annotation.group(1)] = annotation.group(2, 3)
        arrival = re.match(r"^budgets: (u_part\d) clock arrival at (\d+) registers, mean early (-?[\d.]+) ps, "
                           r"late (-?[\d.]+) ps at (SS|FF)$", line)
        if arrival:
            flat["arrival"][arrival.group(1, 5)] = arrival.group(2, 3, 4)
        block = re.match(r"^budgets of (u_part\d) \(margin in ps, worst pin\)$", line)
        if block:
            copy = block.group(1)
            if index + 1 >= len(lines) or not lines[index + 1].split()[:2] == ["group", "dir"]:
                raise Missing(f"{path}:{index + 2}: no column heading under '{line}'")
            rows = {}
            index += 2
            while index < len(lines) and not lines[index].startswith(f"budgets {copy}:"):
                match = BUDGET_ROW.match(lines[index])
                if not match:
                    raise Missing(f"{path}:{index + 1}: budget row does not parse: {lines[index][:80]}")
                group, direction, budget, latest, earliest = match.groups()
                rows[group] = {"direction": direction, "budget": budget, "max": latest, "min": earliest}
                index += 1
            if index >= len(lines):
                raise Missing(f"{path}: no verdict line 'budgets {copy}:' after its table")
            verdict = re.match(rf"^budgets {copy}: (PASS|FAIL at \d+ pins)$", lines[index])
            if not verdict:
                raise Missing(f"{path}:{index + 1}: verdict line does not parse: {lines[index][:80]}")
            if not rows:
                raise Missing(f"{path}: the budget table of {copy} is empty")
            flat["budgets"][copy] = rows
            flat["copy_verdict"][copy] = verdict.group(1)
        index += 1

    # Every figure that the tables take
    for key in [("setup", "SS"), ("hold", "SS"), ("hold", "FF")]:
        if key not in flat["paths"]:
            raise Missing(f"{path}: no section 'flat {key[1]}: {key[0]}, 10 worst paths'")
        if key not in flat["checks"]:
            raise Missing(f"{path}: no line 'check {key[0]} {key[1]}'")
        worst = f"{float(flat['paths'][key][0]['slack']):.1f}"
        if worst != flat["checks"][key]["worst"]:
            raise Missing(f"{path}: worst {key[0]} path at {key[1]} is {worst} ps, its check line says {flat['checks'][key]['worst']} ps")
    for corner in ["SS", "FF"]:
        if corner not in flat["annotation"]:
            raise Missing(f"{path}: no parasitic annotation line of {corner}")
        for copy in COPIES:
            if (copy, corner) not in flat["arrival"]:
                raise Missing(f"{path}: no clock arrival line of {copy} at {corner}")
    for copy in COPIES:
        if copy not in flat["budgets"]:
            raise Missing(f"{path}: no budget table of {copy}")
        if set(flat["budgets"][copy]) != set(flat["budgets"][COPIES[0]]):
            raise Missing(f"{path}: the budget table of {copy} has other port groups than that of {COPIES[0]}")
    flat["verdict"] = one_match(lines, r"^(FLAT PASS|FLAT FAIL: .*)$", path, "the verdict 'FLAT PASS' or 'FLAT FAIL'").group(1)
    return flat


# Clock report and tap table of the top at one corner
def read_clock(reports, corner):
    path = reports / f"clock_mps_top_{corner}.txt"
    lines = read_text(path)
    one_match(lines, rf"^Clock report, mps_top, corner {corner}$", path, f"'Clock report, mps_top, corner {corner}'")
    clock = {"taps": {}}
    number = r"(-?\d+\.\d)"
    for line in lines:
        tap = re.match(rf"^(u_part\d)\s+{number}\s+{number}\s+{number}\s+{number}\s+{number}$", line)
        if tap:
            clock["taps"][tap.group(1)] = dict(zip(["tap", "offset", "min", "mean", "max"], tap.group(2, 3, 4, 5, 6)))
    if sorted(clock["taps"]) != COPIES:
        raise Missing(f"{path}: tap rows for {sorted(clock['taps']) or 'no copy'}, expected {', '.join(COPIES)}")
    own = one_match(lines, rf"^mps_top all\s+(\d+)\s+{number}\s+{number}\s+{number}\s+\S+$", path, "the row 'mps_top all'")
    clock["own"] = dict(zip(["count", "min", "mean", "max"], own.groups()))
    spread = one_match(lines, rf"^check taps\s+(pass|FAIL)\s+spread {number} ps, from {number} to {number} ps, limit (\d+) ps$",
                       path, "'check taps'")
    clock["spread"] = dict(zip(["verdict", "value", "low", "high", "limit"], spread.groups()))
    insertion = one_match(lines, rf"^check insertion\s+(pass|FAIL)\s+max {number} ps at (.+), limit (\d+) ps$", path, "'check insertion'")
    clock["insertion"] = dict(zip(["verdict", "value", "where", "limit"], insertion.groups()))
    skew = one_match(lines, rf"^check skew\s+(pass|FAIL)\s+{number} ps across both levels, from {number} ps at (.+) "
                     rf"to {number} ps at (.+), limit (\d+) ps$", path, "'check skew'")
    clock["skew"] = dict(zip(["verdict", "value", "early", "early_at", "late", "late_at", "limit"], skew.groups()))
    clock["verdict"] = one_match(lines, r"^CLOCK REPORT (PASS|FAIL)", path, "a 'CLOCK REPORT' verdict").group(1)

    # The tap table handed over must agree with the report
    path = reports / f"taps_mps_top_{corner}.csv"
    lines = read_text(path)
    heading = "corner,instance,tap_ps,offset_ps,register_min_ps,register_mean_ps,register_max_ps"
    if not lines or lines[0] != heading:
        raise Missing(f"{path}: first line is not '{heading}'")
    seen = set()
    for number_of_line, line in enumerate(lines[1:], start=2):
        fields = line.split(",")
        if len(fields) != 7 or fields[0] != corner or fields[1] not in COPIES:
            raise Missing(f"{path}:{number_of_line}: line does not parse: {line[:80]}")
        expected = clock["taps"][fields[1]]
        if fields[2:] != [expected[key] for key in ["tap", "offset", "min", "mean", "max"]]:
            raise Missing(f"{path}:{number_of_line}: {fields[1]} differs from clock_mps_top_{corner}.txt")
        seen.add(fields[1])
    if sorted(seen) != COPIES:
        raise Missing(f"{path}: rows for {sorted(seen) or 'no copy'}, expected {', '.join(COPIES)}")
    return clock


# Hold buffers of one level
def read_cells(reports, level):
    path = reports / f"cell_targets_{level}.txt"
    lines = read_text(path)
    hold = one_match(lines, r"^check hold\s+(pass|FAIL)\s+(\d+\.\d+)% of standard-cell area \((\d+) buffers, (\d+\.\d+) um2\), "
                     r"limit (\d+)%$", path, "'check hold'")
    cells = one_match(lines, r"^Standard cells (\d+), (\d+\.\d+) um2; macros", path, "'Standard cells'")
    return dict(zip(["verdict", "share", "count", "area", "limit"], hold.groups())) | {"cells": cells.group(1), "cell_area": cells.group(2)}


# Sign-off report of one level
def read_signoff(directory, level):
    path = directory / level / "report.json"
    if not path.is_file():
        raise Missing(f"{path}: no such file")
    progress(f"reading {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Missing(f"{path}: does not parse ({error})")
    if report.get("name") != level:
        raise Missing(f"{path}: is the report of {report.get('name')!r}, not {level}")
    if "verdict" not in report or "checks" not in report:
        raise Missing(f"{path}: no verdict or no checks")
    return report


def signoff_item(report, check, item, level):
    for entry in report["checks"].get(check, {}).get("items", []):
        if entry.get("name") == item:
            if not entry.get("text"):
                raise Missing(f"report.json of {level}: item {check} {item} has no text")
            return entry
    raise Missing(f"report.json of {level}: no item {item} in check {check}")


def signoff_figure(report, check, name, level):
    figure = report["checks"].get(check, {}).get("figures", {}).get(name)
    if not isinstance(figure, dict) or not isinstance(figure.get("value"), (int, float)):
        raise Missing(f"report.json of {level}: no figure {name} in check {check}")
    return figure["value"]


def slack_text(report, item, level):
    entry = signoff_item(report, "slack", item, level)
    match = re.match(r"^(-?\d+(?:\.\d+)?) ns \(at least 0\), (\S+) to (\S+)$", entry["text"])
    if not match:
        raise Missing(f"report.json of {level}: slack item {item} does not parse: {entry['text'][:80]}")
    slack, start, end = match.groups()
    return f"{float(slack) * 1000:+.1f} ps", start, end


def port_skew_text(report, corner, level):
    entry = signoff_item(report, "clocks", f"port_skew/func/{corner}/clk", level)
    match = re.match(r"^(\d+\.\d+) ns \(at most (\d+\.\d+)\), \S+ at \d+\.\d+, mean \d+\.\d+; (\d+) of (\d+) port registers over$", entry["text"])
    if not match:
        raise Missing(f"report.json of {level}: clocks item port_skew/func/{corner}/clk does not parse: {entry['text'][:80]}")
    skew, limit, over, registers = match.groups()
    return f"{float(skew) * 1000:.1f} ps of {float(limit) * 1000:.1f} ps, {over} of {registers} port registers over"


# Clock trunk and H of the top, from the script and the log of its run.
# A call 'set net [tree_buffer NAME $net ...]' drives its loads from the
# buffer that last set net, and a call on another net starts at the pin.
def read_tree(script, log_path):
    lines = read_text(script)
    text = "\n".join(lines)
    cell = re.search(r"^set ::trunk_cell (\S+)$", text, re.MULTILINE)
    if not cell:
        raise Missing(f"{script}: no line 'set ::trunk_cell'")
    calls = []
    driver = "the clk pin"
    for match in re.finditer(r"^\s*(?:set (\w+) \[)?tree_buffer (\w+?)(\$\w+)? (\S+) ", text, re.MULTILINE):
        target, base, variable, net = match.groups()
        names = [base]
        if variable:
            loop = re.search(rf"foreach {variable[1:]} \{{([\d ]+)\}}", text)
            if not loop:
                raise Missing(f"{script}: no 'foreach {variable[1:]} {{...}}' for the buffer name {base}{variable}")
            names = [base + value for value in loop.group(1).split()]
        source = driver if net == "$net" else "the clk pin"
        calls += [{"name": name, "driver": source} for name in names]
        if target == "net":
            driver = names[-1]
    if not calls:
        raise Missing(f"{script}: no tree_buffer call")

    lines = read_text(log_path)
    centre = one_match(lines, r"^H centre (\d+\.\d+) (\d+\.\d+) um, arms (\d+\.\d+) um, bar (\d+\.\d+) and (\d+\.\d+) um$",
                       log_path, "'H centre' (the top's clock-tree stage must have run in this build)")
    placed = [match for match in map(re.compile(r"^Clock buffer (\S+)\s+at\s+(\d+\.\d+)\s+(\d+\.\d+) um, drives \S+$").match, lines) if match]
    if len(placed) < len(calls):
        raise Missing(f"{log_path}: {len(placed)} 'Clock buffer' lines, expected at least {len(calls)} from {script.name}")
    buffers = {}
    for call, match in zip(calls, placed):
        instance, x, y = match.groups()
        if not (instance.startswith(call["name"]) and instance[len(call["name"]):].isdigit()):
            raise Missing(f"{log_path}: clock buffer {instance} is not {call['name']} of {script.name}, in its order")
        buffers[call["name"]] = call | {"instance": instance, "x": float(x), "y": float(y)}
    later = [match.group(1) for match in placed[len(calls):]]
    return {"cell": cell.group(1), "buffers": buffers, "later": later, "centre": centre.groups()}


# reStructuredText
def list_table(title, heading, rows, widths=None):
    for row in rows:
        if len(row) != len(heading) or any(str(cell).strip() == "" for cell in row):
            raise Missing(f"table '{title}': a row has an empty or missing cell: {row}")
    out = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        out.append(f"   :widths: {' '.join(map(str, widths))}")
    out.append("")
    for row in [heading] + rows:
        out.append(f"   * - {row[0]}")
        out += [f"     - {cell}" for cell in row[1:]]
    return out + [""]


def section(title, mark="-"):
    return [title, mark * len(title), ""]


def literal(name):
    return f"``{name}``"


# A margin as flat timing prints it, without its pin
def margin_of(text):
    if text == "-":
        return "not timed"
    if re.match(r"^-?\d", text):
        return text.split()[0]
    return text


ROLES = {
    "clk_port": "buffers the clock port",
    "clk_trunk0": "trunk, where it enters the band over u_part0",
    "clk_trunk1": "trunk, along the band's south edge",
    "clk_hcentre": "H centre",
    "clk_own": "root of the top's own register tree",
}


def role_of(name):
    if name in ROLES:
        return ROLES[name]
    arm = re.fullmatch(r"clk_harm(\d)", name)
    if arm and f"u_part{arm.group(1)}" in COPIES:
        return f"H arm to the tap of u_part{arm.group(1)}"
    raise Missing(f"no role is known for the clock buffer {name} of the H-tree script")


def tables(arguments):
    reports = Path(arguments.reports)
    run = arguments.run
    flat_log = Path(arguments.flat_log) if arguments.flat_log else reports / "flat_timing.log"
    flat = read_flat(flat_log)
    clocks = {corner: read_clock(reports, corner) for corner in CORNERS}
    cells = {level: read_cells(reports, level) for level in ["mps_part", "mps_top"]}
    suffix = arguments.suffix
    signoff = {level: read_signoff(Path(arguments.signoff_dir), level + suffix) for level in ["mps_part", "mps_top"]}
    root = Path(arguments.root)
    tree = read_tree(root / "flow/mps_top/htree.tcl", Path(arguments.tree_log) if arguments.tree_log else reports / "build.log")
    top_config = root / f"signoff/mps_top{suffix}.toml"
    part_config = root / f"signoff/mps_part{suffix}.toml"
    top_rows = config_rows(top_config, "timing.port", root)
    part_rows = config_rows(part_config, "timing.port", root)
    if not top_rows:
        raise Missing(f"{top_config}: no timing.port rows")
    if not part_rows:
        raise Missing(f"{part_config}: no timing.port rows")

    out = [f".. Generated by scripts/handover_tables.py from {reports}, {arguments.signoff_dir} and {flat_log}; do not edit.", ""]
    out += section(f"Hand-over tables, {run}", "=")
    out += [f"Sign-off verdicts of {run}: ``mps_part`` {signoff['mps_part']['verdict']}, "
            f"``mps_top`` {signoff['mps_top']['verdict']}. Flat timing across both levels: {flat['verdict']}.", ""]

    # Top budgets
    out += section("Port budgets")
    rows = []
    for row in top_rows:
        name = row.get("name", "*")
        modes = ", ".join(row.get("modes", ["func", "shift"]))
        inputs = budget_text(row["input_ns"], top_config, name) if "input_ns" in row else "none"
        outputs = budget_text(row["output_ns"], top_config, name) if "output_ns" in row else "none"
        rows.append([literal(name) if name != "*" else "every other port", modes, inputs, outputs])
    out += list_table(f"Port budgets of mps_top in ps, min..max, from the mean clock arrival at its port registers ({run})",
                      ["Ports", "Modes", "Input delay outside", "Output delay outside"], rows)

    top = signoff["mps_top"]
    rows = []
    for corner in ["SS", "TT", "FF"]:
        arrival = signoff_figure(top, "clocks", f"clock_arrival_clk_func_{corner}_ns", "mps_top")
        rows.append([f"Mean clock arrival at the port registers, {corner}", f"{arrival * 1000:.1f} ps after the ``clk`` pin"])
    for corner in ["SS", "FF"]:
        rows.append([f"Port registers off the mean, {corner}", port_skew_text(top, corner, "mps_top")])
    for item, label in [("output_setup/func/SS", "Output setup, SS"), ("output_hold/func/FF", "Output hold, FF")]:
        slack, start, end = slack_text(top, item, "mps_top")
        rows.append([label, f"{slack}, {literal(start)} to {literal(end)}"])
    out += list_table(f"Port figures of mps_top from its sign-off, mode func ({run})", ["Figure", "Measured"], rows, [40, 60])
    notes = top["checks"].get("slack", {}).get("notes", [])
    if notes:
        out += [f"Sign-off notes on the top's timing: {'; '.join(notes)}.", ""]

    # Partition budgets, checked in each placement by flat timing
    rows = []
    for group in sorted(flat["budgets"][COPIES[0]]):
        entry = flat["budgets"][COPIES[0]][group]
        key = "input_ns" if entry["direction"] == "input" else "output_ns"
        configured = partition_budget(part_rows, group, key, part_config)
        configured_text = f"{round(configured[0] * 1000)}..{round(configured[1] * 1000)}"
        for copy in COPIES:
            if flat["budgets"][copy][group]["budget"] != configured_text:
                raise Missing(f"flat_timing.log: {copy} {group} has the budget {flat['budgets'][copy][group]['budget']}, "
                              f"{part_config.name} gives {configured_text}")
        margins = []
        for copy in COPIES:
            figures = flat["budgets"][copy][group]
            margins.append(" / ".join(margin_of(figures[side]) for side in ["max", "min"]))
        rows.append([literal(group), entry["direction"], configured_text.replace("..", " .. ")] + margins)
    out += list_table(f"Port budgets of mps_part in ps, one set for all four placements, and the worst margin of each copy in flat timing, "
                      f"latest pin at SS / earliest pin at FF ({run})",
                      ["Port group", "Dir", "Budget", *COPIES], rows, [18, 8, 12, 15, 15, 16, 16])
    verdicts = ", ".join(f"{copy} {flat['copy_verdict'][copy]}" for copy in COPIES)
    out += [f"Budget verdicts of flat timing: {verdicts}.", ""]
    rows = []
    for copy in COPIES:
        registers, _, late = flat["arrival"][(copy, "SS")]
        _, early, _ = flat["arrival"][(copy, "FF")]
        rows.append([copy, thousands(registers), f"{late} ps", f"{early} ps"])
    out += list_table(f"Reference of the partition budgets in flat timing: mean clock arrival at each copy's registers ({run})",
                      ["Copy", "Registers", "Late at SS", "Early at FF"], rows)

    # Flat timing
    out += section("Flat timing")
    rows = []
    for check, corner in [("setup", "SS"), ("hold", "SS"), ("hold", "FF")]:
        figures = flat["checks"][(check, corner)]
        rows.append([f"{check.capitalize()} at {corner}", f"{figures['worst']} ps", f"{figures['total']} ps", figures["failing"], figures["verdict"]])
    out += list_table(f"Flat timing of both levels, mode func, on extracted parasitics with 5% OCV ({run})",
                      ["Check", "Worst slack", "Total negative", "Failing endpoints", "Verdict"], rows)
    annotated = ", ".join(f"{loaded} loaded drivers without full parasitics at {corner}"
                          for corner, (loaded, _) in sorted(flat["annotation"].items(), reverse=True))
    out += [f"Parasitics: {annotated}.", ""]
    rows = []
    for check, corner in [("setup", "SS"), ("hold", "SS"), ("hold", "FF")]:
        for path in flat["paths"][(check, corner)][:3]:
            rows.append([f"{check.capitalize()} at {corner}", literal(path["start"]), literal(path["end"]), f"{path['slack']} ps"])
    out += list_table(f"Worst flat paths, three of each check ({run})", ["Check", "Startpoint", "Endpoint", "Slack"], rows, [12, 38, 38, 12])

    # Clock taps, insertion, skew and hold buffers
    out += section("Clock and hold buffers")
    slow, fast = clocks["slow"], clocks["fast"]
    rows = []
    for copy in COPIES:
        rows.append([f"Tap of {copy}", f"{slow['taps'][copy]['tap']} ps at SS, {fast['taps'][copy]['tap']} ps at FF",
                     f"spread {slow['spread']['limit']} ps"])
    for key, label in [("spread", "Tap spread"), ("insertion", "Insertion, latest register or SRAM"), ("skew", "Skew across both levels")]:
        rows.append([label, f"{slow[key]['value']} ps at SS, {fast[key]['value']} ps at FF", f"{slow[key]['limit']} ps"])
    for level in ["mps_part", "mps_top"]:
        figures = cells[level]
        rows.append([f"Hold buffers, {level}",
                     f"{thousands(figures['count'])} buffers, {area(figures['area'])} um2, {figures['share']}% of {area(figures['cell_area'])} um2 of standard cells",
                     f"{figures['limit']}%"])
    out += list_table(f"Tap arrivals, insertion and skew from the clk pin, and hold buffers ({run})",
                      ["Figure", "Measured", "Limit"], rows, [34, 50, 16])

    # H-tree
    out += section("Clock trunk and H-tree")
    centre_x, centre_y, arms, bar_north, bar_south = tree["centre"]
    out += [f"The trunk and the H are built by ``flow/mps_top/htree.tcl`` of ``{tree['cell']}`` cells. "
            f"The H centre is at ({centre_x}, {centre_y}) um. Its bar runs {bar_north} um north and {bar_south} um south "
            f"to the band edges, and each arm runs {arms} um along a band edge to its tap.", ""]
    rows = []
    for name, buffer in tree["buffers"].items():
        source = tree["buffers"].get(buffer["driver"])
        wire = (f"{abs(buffer['x'] - source['x']) + abs(buffer['y'] - source['y']):.1f} um from {source['name']}"
                if source else f"from {buffer['driver']}")
        rows.append([literal(buffer["instance"]), role_of(name), f"{buffer['x']:.3f}, {buffer['y']:.3f}", wire])
    out += list_table(f"Trunk and H buffers as placed, with the Manhattan distance from their driver ({run})",
                      ["Instance", "Role", "Location (um)", "Wire"], rows, [22, 36, 20, 22])
    if tree["later"]:
        out += [f"After the tree, the flow placed {len(tree['later'])} more clock buffers on this path: "
                f"{', '.join(literal(name) for name in tree['later'])}.", ""]
    rows = []
    for copy in COPIES:
        rows.append([f"Tap of {copy}", f"{slow['taps'][copy]['tap']} ps", f"{fast['taps'][copy]['tap']} ps",
                     f"{slow['taps'][copy]['max']} ps", f"{fast['taps'][copy]['max']} ps"])
    own_slow, own_fast = slow["own"], fast["own"]
    rows.append(["Top's own registers and SRAMs, mean", f"{own_slow['mean']} ps", f"{own_fast['mean']} ps",
                 f"{own_slow['max']} ps", f"{own_fast['max']} ps"])
    out += list_table(f"Measured clock arrivals from the clk pin, midway between early and late ({run})",
                      ["Sink", "At SS", "At FF", "Latest register below it at SS", "Latest register below it at FF"], rows)
    return out


def main():
    parser = argparse.ArgumentParser(description="Write the hand-over tables of a sign-off run as reStructuredText.")
    parser.add_argument("--run", required=True, help='run name for the table titles, for example "run 011"')
    parser.add_argument("--reports", default="build/reports", help="reports folder of make signoff")
    parser.add_argument("--signoff-dir", default="build/signoff", help="folder of the sign-off outputs, NAME/report.json")
    parser.add_argument("--out", help="file to write, else standard output")
    parser.add_argument("--flat-log", help="log of flat timing (default: REPORTS/flat_timing.log)")
    parser.add_argument("--tree-log", help="log of the top's clock-tree stage (default: REPORTS/build.log)")
    parser.add_argument("--suffix", default="", help='suffix of the levels\' sign-off names, "_compact" for release 2.0')
    parser.add_argument("--root", default=str(ROOT),
                        help="checkout that the run was built from, for its sign-off configurations and H-tree script (default: this one)")
    arguments = parser.parse_args()
    try:
        text = "\n".join(tables(arguments)).rstrip() + "\n"
    except Missing as error:
        print(f"HANDOVER TABLES FAIL: {error}", file=sys.stderr)
        return 1
    if arguments.out:
        Path(arguments.out).write_text(text)
        progress(f"wrote {arguments.out}")
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
