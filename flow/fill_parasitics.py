#!/usr/bin/env python3
"""Fill timing comparison"""

import argparse
import json
import math
import os
import re
import sys

WORST_COUNT = 100


class InputError(Exception):
    pass


def read_lines(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise InputError(f"missing or empty: {path}")
    with open(path) as source:
        return [line.rstrip("\n") for line in source]


def number(text, path, index):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{path}:{index}: not a number: {text}")
    if not math.isfinite(value):
        raise InputError(f"{path}:{index}: not a finite number: {text}")
    return value


def read_paths(path):
    slacks = {}
    for index, line in enumerate(read_lines(path), 1):
        fields = line.split()
        if len(fields) != 3:
            raise InputError(f"{path}:{index}: expected slack, endpoint and startpoint: {line}")
        slacks[fields[1]] = (number(fields[0], path, index), fields[2])
    return slacks


def read_clocks(path):
    arrivals = {}
    for index, line in enumerate(read_lines(path), 1):
        fields = line.split()
        if len(fields) != 5 or fields[0] not in ("register", "boundary", "partition"):
            raise InputError(f"{path}:{index}: expected kind, clock, pin, early and late: {line}")
        arrivals[fields[2]] = (fields[0], fields[1], number(fields[3], path, index),
                               number(fields[4], path, index))
    return arrivals


def read_slews(path):
    slews = {}
    for index, line in enumerate(read_lines(path), 1):
        fields = line.split()
        if len(fields) != 2:
            raise InputError(f"{path}:{index}: expected slew and pin: {line}")
        slews[fields[1]] = number(fields[0], path, index)
    return slews


def read_summary(path):
    worst = {}
    for index, line in enumerate(read_lines(path), 1):
        fields = line.split()
        if len(fields) != 2 or fields[0] not in ("setup", "hold"):
            raise InputError(f"{path}:{index}: expected setup or hold and a slack: {line}")
        worst[fields[0]] = number(fields[1], path, index)
    if set(worst) != {"setup", "hold"}:
        raise InputError(f"{path}: setup or hold missing")
    return worst


def read_session(folder):
    return {
        "summary": read_summary(os.path.join(folder, "summary.txt")),
        "setup": read_paths(os.path.join(folder, "setup.txt")),
        "hold": read_paths(os.path.join(folder, "hold.txt")),
        "clocks": read_clocks(os.path.join(folder, "clocks.txt")),
        "slews": read_slews(os.path.join(folder, "slews.txt")),
    }


def net_capacitances(path):
    """Total capacitance of each net of a SPEF file, in pF"""
    names = {}
    capacitances = {}
    unit = None
    for index, line in enumerate(read_lines(path), 1):
        if line.startswith("*C_UNIT"):
            fields = line.split()
            if len(fields) != 3 or fields[2] != "PF":
                raise InputError(f"{path}:{index}: unexpected capacitance unit: {line}")
            unit = number(fields[1], path, index)
        elif line.startswith("*D_NET"):
            fields = line.split()
            if len(fields) != 3:
                raise InputError(f"{path}:{index}: unexpected net header: {line}")
            capacitances[fields[1]] = number(fields[2], path, index)
        elif not capacitances and re.match(r"^\*\d+ ", line):
            key, name = line.split(None, 1)
            names[key] = name.strip()
    if unit is None or not capacitances:
        raise InputError(f"{path}: no capacitance unit or no net")
    return {names.get(key, key).replace("\\", ""): value * unit for key, value in capacitances.items()}


def parasitics_section(work, corners):
    for variant in ("no_fill", "fill"):
        for corner in corners:
            path = os.path.join(work, variant, f"{corner}.spef")
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise InputError(f"missing or empty: {path}")
    extract = {}
    for index, line in enumerate(read_lines(os.path.join(work, "extract.txt")), 1):
        fields = line.split()
        if not fields:
            continue
        extract[fields[0]] = fields[1:]
    if not {"added", "rectangles", "trimmed"} <= set(extract):
        raise InputError(f"{work}/extract.txt: no rectangle counts")
    try:
        added = int(extract["added"][0])
        trimmed = int(extract["trimmed"][0])
        counts = extract["rectangles"]
        layers = ", ".join(f"{counts[i]} {int(counts[i + 1]):,}" for i in range(0, len(counts), 2))
    except (IndexError, ValueError):
        raise InputError(f"{work}/extract.txt: rectangle counts can't be read")

    # Compare the nominal capacitance of every net, from the first corner
    corner = corners[0]
    before = net_capacitances(os.path.join(work, "no_fill", f"{corner}.spef"))
    after = net_capacitances(os.path.join(work, "fill", f"{corner}.spef"))
    if set(before) != set(after):
        raise InputError(f"the SPEF files of {corner} with and without fill hold different nets")
    scale_before = sum(before.values())
    scale_after = sum(after.values())
    gained = [name for name in before if after[name] > before[name] * 1.001]
    largest = max(before, key=lambda name: after[name] - before[name])
    lines = [
        f"Fill: {added:,} rectangles on routing layers, from a file of {layers}.",
        f"{trimmed:,} of them, with both sides odd in database units, are 1 nm narrower in the extraction.",
        "The fill is tied to ground, so these figures are a bound: floating fill adds less capacitance.",
        f"Wire capacitance at {corner}: {scale_before:.3f} pF without fill, {scale_after:.3f} pF with fill"
        f" ({100 * (scale_after / scale_before - 1):+.2f}%); {len(gained):,} of {len(before):,} nets gain"
        " more than 0.1%.",
        f"Largest gain: {largest}, {1000 * before[largest]:.2f} fF to {1000 * after[largest]:.2f} fF.",
    ]
    if added > 0 and scale_after <= scale_before:
        raise InputError("the extraction with fill shows no more capacitance than without: the fill was not seen")
    return lines


def path_table(kind, before, after):
    worst = sorted(before, key=lambda end: before[end][0])[:WORST_COUNT]
    if len(worst) < WORST_COUNT:
        raise InputError(f"only {len(worst)} {kind} endpoints without fill")
    rows = []
    for rank, end in enumerate(worst, 1):
        if end not in after:
            raise InputError(f"{kind} endpoint {end} has no path with fill")
        change = after[end][0] - before[end][0]
        rows.append((rank, end, before[end][0], after[end][0], change))
    largest = max(rows, key=lambda row: abs(row[4]))
    common = [end for end in before if end in after]
    overall = max(common, key=lambda end: abs(after[end][0] - before[end][0]))
    lines = [f"{kind.capitalize()}: the {WORST_COUNT} worst endpoints without fill, slack in ns", ""]
    width = max(len(row[1]) for row in rows)
    lines.append(f"{'rank':>4}  {'endpoint':<{width}}  {'no fill':>8}  {'fill':>8}  {'change':>8}")
    for rank, end, slack_before, slack_after, change in rows:
        lines.append(f"{rank:>4}  {end:<{width}}  {slack_before:8.4f}  {slack_after:8.4f}  {change:+8.4f}")
    lines.append("")
    lines.append(f"Largest change among them: {largest[4]:+.4f} ns at {largest[1]}.")
    lines.append(f"Largest change over all {len(common):,} endpoints: "
                 f"{after[overall][0] - before[overall][0]:+.4f} ns at {overall} "
                 f"({before[overall][0]:.4f} to {after[overall][0]:.4f}).")
    return lines


def clock_lines(before, after):
    if set(before) != set(after):
        raise InputError("the clock pins with and without fill differ")
    groups = {}
    for pin, (kind, clock, _, _) in before.items():
        if kind in ("register", "boundary"):
            groups.setdefault(("registers", clock), []).append(pin)
        if kind != "register":
            groups.setdefault((kind, clock), []).append(pin)
    lines = ["Clock arrival, change with fill in ps (late and early, rising edge)", ""]
    lines.append(f"{'pins':<20} {'clock':<9} {'count':>6} {'mean late':>10} {'largest late':>13} "
                 f"{'largest early':>14}  pin of the largest late change")
    for (kind, clock), pins in sorted(groups.items()):
        late = {pin: 1000 * (after[pin][3] - before[pin][3]) for pin in pins}
        early = {pin: 1000 * (after[pin][2] - before[pin][2]) for pin in pins}
        largest_late = max(pins, key=lambda pin: abs(late[pin]))
        largest_early = max(pins, key=lambda pin: abs(early[pin]))
        name = {"registers": "all registers", "boundary": "boundary registers",
                "partition": "partition pins"}[kind]
        lines.append(f"{name:<20} {clock:<9} {len(pins):>6} {sum(late.values()) / len(pins):+10.2f} "
                     f"{late[largest_late]:+13.2f} {early[largest_early]:+14.2f}  {largest_late}")
    partition_pins = sorted(pin for pin, entry in before.items() if entry[0] == "partition")
    if partition_pins:
        lines.append("")
        lines.append(f"{'partition pin':<20} {'late, no fill (ns)':>19} {'late, fill (ns)':>16} "
                     f"{'change (ps)':>12}")
        for pin in partition_pins:
            lines.append(f"{pin:<20} {before[pin][3]:19.4f} {after[pin][3]:16.4f} "
                         f"{1000 * (after[pin][3] - before[pin][3]):+12.2f}")
    return lines


def slew_line(before, after):
    common = [pin for pin in before if pin in after]
    if not common:
        raise InputError("no pin has a slew with and without fill")
    pin = max(common, key=lambda name: abs(after[name] - before[name]))
    return (f"Largest slew change: {1000 * (after[pin] - before[pin]):+.2f} ps at {pin} "
            f"({1000 * before[pin]:.2f} to {1000 * after[pin]:.2f} ps), over {len(common):,} pins.")


def main():
    parser = argparse.ArgumentParser(description="Compare timing with and without metal fill.")
    parser.add_argument("--work", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off's report.json of the level")
    parser.add_argument("--signoff-corners", required=True, help="CORNER=SIGNOFF_CORNER pairs")
    parser.add_argument("--partitions", default="")
    parser.add_argument("--setup-corners", required=True, help="corners whose setup slack with fill is judged")
    parser.add_argument("--hold-corners", required=True, help="corners whose hold slack with fill is judged")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    modes = arguments.modes.split()
    corners = arguments.corners.split()
    judged = {"setup": arguments.setup_corners.split(), "hold": arguments.hold_corners.split()}
    for kind, names in judged.items():
        if not names or not set(names) <= set(corners):
            raise InputError(f"{kind} is judged at {names}, which the timed corners {corners} do not cover")

    # Read sign-off's figures
    signoff_corners = dict(pair.split("=", 1) for pair in arguments.signoff_corners.split())
    try:
        with open(arguments.signoff) as source:
            figures = json.load(source)["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise InputError(f"{arguments.signoff}: {error}")

    print(f"Comparing {arguments.level} in {arguments.work}")
    text = [f"Timing of {arguments.level} with and without metal fill", ""]
    text += parasitics_section(arguments.work, corners)
    summaries = []
    misses = []
    for mode in modes:
        for corner in corners:
            print(f"Reading {mode} {corner}")
            before = read_session(os.path.join(arguments.work, "no_fill", f"{mode}_{corner}"))
            after = read_session(os.path.join(arguments.work, "fill", f"{mode}_{corner}"))
            if arguments.partitions and not any(entry[0] == "partition" for entry in before["clocks"].values()):
                raise InputError(f"{mode} {corner}: no partition pin among the clock arrivals")
            signoff = {}
            for kind in ("setup", "hold"):
                key = f"{kind}_slack_{mode}_{signoff_corners[corner]}_ns"
                if key not in figures:
                    raise InputError(f"{arguments.signoff}: no figure {key}")
                signoff[kind] = figures[key]
            worst_before = before["summary"]
            worst_after = after["summary"]
            summary = (f"{mode:<5} {corner:<4} setup {worst_before['setup']:.4f} -> {worst_after['setup']:.4f} "
                       f"({worst_after['setup'] - worst_before['setup']:+.4f})  "
                       f"hold {worst_before['hold']:.4f} -> {worst_after['hold']:.4f} "
                       f"({worst_after['hold'] - worst_before['hold']:+.4f})  "
                       f"no fill against sign-off: setup {worst_before['setup'] - signoff['setup']:+.4f}, "
                       f"hold {worst_before['hold'] - signoff['hold']:+.4f}")
            summaries.append(summary)
            for kind in ("setup", "hold"):
                if corner in judged[kind] and worst_after[kind] < 0:
                    misses.append(f"{mode} {corner}: {kind} slack with fill {worst_after[kind]:+.4f} ns, "
                                  f"{-worst_after[kind]:.4f} ns short of zero")
            text += ["", "", f"== Mode {mode}, corner {corner}", "", summary, ""]
            text.append(f"Sign-off's worst slack: setup {signoff['setup']:.4f}, hold {signoff['hold']:.4f} ns.")
            for kind in ("setup", "hold"):
                text.append("")
                text += path_table(kind, before[kind], after[kind])
            text.append("")
            text += clock_lines(before["clocks"], after["clocks"])
            text.append("")
            text.append(slew_line(before["slews"], after["slews"]))

    # Judge the slack with fill at the given corners
    scope = (f"setup at {', '.join(judged['setup'])}, hold at {', '.join(judged['hold'])}, "
             f"modes {', '.join(modes)}")
    if misses:
        verdict = [f"FAIL: the margins do not cover the fill ({scope})"] + [f"FAIL: {miss}" for miss in misses]
    else:
        verdict = [f"PASS: no negative slack with fill ({scope})"]

    # Put the summary lines and the verdict first
    text = (text[:2] + ["Worst slack in ns, without -> with fill:", ""] + summaries + [""] + verdict + [""]
            + text[2:])
    with open(arguments.output, "w") as target:
        target.write("\n".join(text) + "\n")
    for summary in summaries:
        print(summary)
    print(f"Comparison written: {arguments.output}")
    for line in verdict:
        print(line)
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"fill comparison failed: {error}", file=sys.stderr)
        sys.exit(1)
