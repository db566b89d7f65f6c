#!/usr/bin/env python3
# Worst timing paths for the run records

import argparse
import os
import re
import sys

LEVELS = ("amp_model", "mimetite")
MODES = ("func", "shift")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
FLAT_CORNERS = {"slow_1p08V_125C": "slow", "typ_1p20V_25C": "typ", "fast_1p32V_m40C": "fast"}
CHECKS = (("setup", "max"), ("hold", "min"))
COUNT = 5

NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
PIN = re.compile(r"^([\^v]) (\S+) \(([^()\s]+)\)$")
LABEL = re.compile(
    r"^([\^v] )?(clock \S+ \((rise|fall) edge\)|clock source latency|clock network delay \((ideal|propagated)\)"
    r"|input external delay|output external delay|clock uncertainty|clock reconvergence pessimism"
    r"|library (setup|hold|recovery|removal) time|clock gating (setup|hold) time|data check (setup|hold) time"
    r"|max_delay|min_delay|time borrowed from endpoint|time given to startpoint)$")
COLUMNS = {"Fanout", "Cap", "Slew", "Delay", "Time", "Description"}
BORROW = re.compile(r"^\S.*\s-?\d+\.\d+$")


class ReportError(Exception):
    pass


class Lines:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise ReportError(f"{path}: report missing")
        with open(path) as source:
            self.text = source.read().split("\n")
        self.path = path
        self.index = 0

    def done(self):
        return self.index >= len(self.text)

    def peek(self):
        return self.text[self.index] if not self.done() else None

    def take(self):
        if self.done():
            raise ReportError(f"{self.path}: report ends inside a path")
        self.index += 1
        return self.text[self.index - 1]

    def fail(self, message):
        raise ReportError(f"{self.path}:{self.index}: {message}")


# Split one row of a path into its numbers and description
def split_row(lines, line):
    fields = line.split()
    numbers = []
    while fields and NUMBER.match(fields[0]):
        numbers.append(fields.pop(0))
    description = " ".join(fields)
    if not numbers or not description:
        lines.fail(f"row not understood: {line.strip()}")
    row = {"time": numbers[-1], "delay": numbers[-2] if len(numbers) > 1 else None,
           "description": description, "pin": None, "cell": None, "edge": None}
    found = PIN.match(description)
    if found:
        row["edge"], row["pin"], row["cell"] = found.groups()
    elif not LABEL.match(description) and description not in ("data arrival time", "data required time"):
        lines.fail(f"row not understood: {line.strip()}")
    return row


# Read the name and kind of a startpoint or endpoint
def read_point(lines, key):
    line = lines.take()
    if not line.startswith(key):
        lines.fail(f"expected '{key}', found: {line.strip()}")
    found = re.match(r"^(\S+)(?:\s+\((.+)\))?$", line[len(key):].strip())
    if not found:
        lines.fail(f"{key.strip()} not understood: {line.strip()}")
    name, kind = found.groups()
    if kind is None:
        following = lines.peek()
        if following is None or not re.match(r"^\s+\(.+\)$", following):
            lines.fail(f"{key.strip()} {name} has no kind")
        kind = lines.take().strip()[1:-1]
    return name, kind


def expect(lines, pattern, what):
    line = lines.take()
    found = re.match(pattern, line)
    if not found:
        lines.fail(f"expected {what}, found: {line.strip()}")
    return found


def digits(number):
    return len(number.partition(".")[2])


def tolerance(number):
    return 1.5 * 10 ** -digits(number) + 1e-9


# Rows up to a closing row, each time checked against the one before plus its delay
def read_rows(lines, closing):
    rows = []
    previous = 0.0
    while True:
        line = lines.take()
        if not line.strip():
            lines.fail(f"path has no '{closing}' row")
        row = split_row(lines, line)
        if row["description"] == closing:
            if row["delay"] is not None or abs(float(row["time"]) - previous) > tolerance(row["time"]):
                lines.fail(f"'{closing}' does not close the rows above it")
            return rows, row["time"]
        if row["delay"] is None:
            lines.fail(f"row has no delay: {line.strip()}")
        if abs(previous + float(row["delay"]) - float(row["time"])) > tolerance(row["time"]):
            lines.fail(f"time does not follow from the row above: {line.strip()}")
        previous = float(row["time"])
        rows.append(row)


def read_path(lines, side):
    path = {"line": lines.index + 1}
    path["start"], path["start_kind"] = read_point(lines, "Startpoint: ")
    path["end"], path["end_kind"] = read_point(lines, "Endpoint: ")
    path["group"] = expect(lines, r"^Path Group: (.+)$", "a path group").group(1).strip()
    path_type = expect(lines, r"^Path Type: (max|min)$", "a path type").group(1)
    if path_type != side:
        lines.fail(f"path type {path_type} in a {side} report")
    expect(lines, r"^\s*$", "a blank line")
    header = lines.take().split()
    if not {"Delay", "Time", "Description"} <= set(header) or not set(header) <= COLUMNS:
        lines.fail(f"column header not understood: {' '.join(header)}")
    expect(lines, r"^-+$", "a rule")

    # Launch rows, then capture rows
    path["launch"], path["arrival"] = read_rows(lines, "data arrival time")
    expect(lines, r"^\s*$", "a blank line")
    path["capture"], path["required"] = read_rows(lines, "data required time")

    # Closing sums and the slack, which must follow from them
    expect(lines, r"^-+$", "a rule")
    required = expect(lines, r"^\s+(-?\d+\.\d+)\s+data required time$", "the required time").group(1)
    arrival = expect(lines, r"^\s+(-?\d+\.\d+)\s+data arrival time$", "the arrival time").group(1)
    expect(lines, r"^-+$", "a rule")
    found = expect(lines, r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$", "the slack")
    path["slack"], path["status"] = found.groups()
    if float(required) != float(path["required"]) or float(arrival) != -float(path["arrival"]):
        lines.fail("closing sums differ from the rows above")
    expected = float(required) + float(arrival)
    if side == "min":
        expected = -expected
    if abs(expected - float(path["slack"])) > tolerance(path["slack"]):
        lines.fail(f"slack {path['slack']} does not follow from the required and arrival times")
    return path


# Skip the borrowing summary that follows a latch path
def skip_borrowing(lines):
    while not lines.done():
        line = lines.peek()
        if not line.strip():
            return
        lines.take()
        if not (re.match(r"^-+$", line) or BORROW.match(line)):
            lines.fail(f"time borrowing line not understood: {line.strip()}")


def read_report(path, side):
    lines = Lines(path)
    paths = []
    while not lines.done():
        line = lines.peek()
        if not line.strip() or line.startswith("[WARNING") or line.startswith("[INFO"):
            lines.take()
        elif line.startswith("Startpoint: "):
            paths.append(read_path(lines, side))
        elif line.strip() == "Time Borrowing Information":
            lines.take()
            skip_borrowing(lines)
        else:
            lines.take()
            lines.fail(f"section not understood: {line.strip()}")
    return paths


# Pick the worst paths, and say what the report cannot show
def worst_paths(paths):
    ranked = sorted(paths, key=lambda path: float(path["slack"]))
    chosen = ranked[:COUNT]
    notes = []
    if len(paths) < COUNT:
        notes.append(f"The report holds only {len(paths)} paths for this level, mode and corner.")
    groups = {}
    for path in paths:
        groups.setdefault(path["group"], []).append(path)
    per_group = max((len(members) for members in groups.values()), default=0)
    if len(paths) >= COUNT and per_group < COUNT:
        for group, members in groups.items():
            if len(members) == per_group and all(member in chosen for member in members):
                notes.append(f"The report holds {per_group} paths of group {group}, all of them listed here, "
                             "so a further path of that group may be missing from this list.")
    return chosen, notes


def literal(text):
    return f"``{text}``"


def simple_table(headers, rows):
    widths = [max(len(str(row[column])) for row in [headers] + rows) for column in range(len(headers))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


# Write the stages of one path, with each clock network on one line
def stage_lines(path):
    places = digits(path["slack"])
    start = path["start"]
    boundary = None
    for index, row in enumerate(path["launch"]):
        if row["pin"] and row["pin"].rpartition("/")[0] == start:
            boundary = index
            break
        if row["description"].endswith("input external delay"):
            boundary = index
            break
    if boundary is None:
        raise ReportError(f"path to {path['end']}: start of the data path not found")
    lines = []

    def add(delay, time, text):
        lines.append(f"{delay or '':>9} {time:>9}  {text}")

    def add_clock(rows):
        before = 0.0
        network = []
        for row in rows + [None]:
            if row is not None and row["pin"]:
                network.append(row)
                continue
            if network:
                delay = float(network[-1]["time"]) - before
                count = len(network)
                add(f"{delay:.{places}f}", network[-1]["time"],
                    f"clock network to {network[-1]['pin']} ({count} pin{'s' if count > 1 else ''})")
                network = []
            if row is not None:
                add(row["delay"], row["time"], row["description"])
                before = float(row["time"])

    add_clock(path["launch"][:boundary + 1])
    for row in path["launch"][boundary + 1:]:
        add(row["delay"], row["time"], f"{row['edge']} {row['pin']} ({row['cell']})" if row["pin"] else row["description"])
    add(None, path["arrival"], "data arrival time")
    add_clock(path["capture"])
    add(None, path["required"], "data required time")
    add(None, path["slack"], f"slack ({path['status']})")
    return lines


def section(out, title, mark):
    out.append(title)
    out.append(mark * len(title))
    out.append("")


# Read one report into its worst paths, the notes on them and the stages of the worst
def read_check(check, side, source):
    paths = read_report(source, side)
    chosen, notes = worst_paths(paths)
    stages = stage_lines(chosen[0]) if chosen else []
    groups = sorted({path["group"] for path in paths})
    return {"check": check, "source": source, "count": len(paths), "groups": groups,
            "chosen": chosen, "notes": notes, "stages": stages}


def write_check(out, record):
    chosen = record["chosen"]
    out.append(f"{record['check'].capitalize()}: the {len(chosen)} worst of {record['count']} paths in "
               f"{len(record['groups'])} groups ({', '.join(record['groups'])}), from ``{record['source']}``.")
    out.append("")
    for note in record["notes"]:
        out.append(note)
        out.append("")
    if not chosen:
        return
    rows = [[path["slack"], path["group"], literal(path["start"]), literal(path["end"])] for path in chosen]
    out.extend(simple_table(["Slack (ns)", "Group", "Start", "End"], rows))
    out.append("")
    out.append(f"Stages of the worst {record['check']} path, delay and time in ns::")
    out.append("")
    out.extend("  " + line for line in record["stages"])
    out.append("")


def main():
    parser = argparse.ArgumentParser(description="List the worst setup and hold paths of the timing reports.")
    parser.add_argument("output", help="reStructuredText file to write")
    parser.add_argument("--signoff", default="build/signoff", help="sign-off folder holding one folder per level")
    parser.add_argument("--flat", default="build/flat", help="flat timing folder")
    parser.add_argument("--run", default="", help="run name for the title")
    arguments = parser.parse_args()

    # Read every report first, so that a fault leaves no output
    sources = []
    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                folder = os.path.join(arguments.signoff, level, "timing", mode, corner)
                sources.append((level, mode, corner, [(check, side, os.path.join(folder, f"{check}.rpt"))
                                                      for check, side in CHECKS]))
    for mode in MODES:
        for corner in CORNERS:
            folder = os.path.join(arguments.flat, f"{mode}_{FLAT_CORNERS[corner]}")
            sources.append(("flat", mode, corner, [(check, side, os.path.join(folder, f"{check}_paths.txt"))
                                                   for check, side in CHECKS]))
    failures = []
    tables = []
    for level, mode, corner, reports in sources:
        checks = []
        for check, side, source in reports:
            print(f"reading {source}")
            try:
                checks.append(read_check(check, side, source))
            except ReportError as error:
                failures.append(str(error))
        tables.append((level, mode, corner, checks))
    if failures:
        for failure in failures:
            print(f"FAIL: {failure}", file=sys.stderr)
        print(f"path records not written: {len(failures)} reports could not be read", file=sys.stderr)
        return 1

    # Write the excerpt
    out = [f".. Generated by flow/path_records.py from {arguments.signoff} and {arguments.flat}. Do not edit.", ""]
    title = f"Worst paths of run {arguments.run}" if arguments.run else "Worst paths"
    out += ["=" * len(title), title, "=" * len(title), ""]
    out.append(f"The {COUNT} worst setup and hold paths of every level, mode and corner, in the order of their slack, "
               "as the sign-off reports and the flat timing reports give them. The stages of the worst path of each "
               "list follow it, with each clock network drawn as one line that ends at the last pin of that network.")
    out.append("")
    current = None
    for level, mode, corner, checks in tables:
        if level != current:
            section(out, "Flat, both levels" if level == "flat" else level, "=")
            current = level
        section(out, f"{mode}, {corner}", "-")
        for record in checks:
            write_check(out, record)

    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as target:
        target.write("\n".join(out).rstrip() + "\n")
    print(f"path records written: {arguments.output}, {len(tables)} tables")
    return 0


if __name__ == "__main__":
    sys.exit(main())
