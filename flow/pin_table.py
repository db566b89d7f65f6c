"""Pin table of the routed top"""
import argparse
import re
import sys

# Interfaces by port name, first match wins
INTERFACES = [
    (r"car_", "carrier generator"),
    (r"out_", "DAC interface"),
    (r"ref_", "capture interface"),
    (r"ring_(in|out)_", "configuration ring"),
    (r"(ring_)?clk$", "clocks"),
    (r"(ring_)?rst_n$", "resets"),
    (r"(scan_|test_mode$)", "test"),
]

# Edges in the order of the table, each read along increasing x or y
EDGES = ["west", "north", "east", "south"]

# Pins closer than this to a die edge sit on it, in um
EDGE_REACH_UM = 1.0

# Supply pin pieces at a strap's end, where the chip's ring joins, are at most this long, in um
END_PIECE_UM = 2.5


def interface_of(name):
    for pattern, interface in INTERFACES:
        if re.match(pattern, name):
            return interface
    sys.exit("pin %s belongs to no known interface; add it to INTERFACES" % name)


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    start = text.index("\nPINS ")
    section = text[start:text.index("\nEND PINS", start)]
    signals = []
    supplies = {}
    for statement in section.split(";")[1:]:
        header = re.match(r"\s*-\s+(\S+)\s", statement)
        if not header:
            continue
        name = header.group(1)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not place:
            sys.exit("pin %s is not placed" % name)
        origin = (int(place.group(1)) / units, int(place.group(2)) / units)
        if place.group(3) != "N":
            sys.exit("pin %s has orientation %s, which this script does not turn" % (name, place.group(3)))
        shapes = []
        for layer, *corners in re.findall(
                r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            x_low, y_low, x_high, y_high = (int(value) / units for value in corners)
            shapes.append((layer, origin[0] + x_low, origin[1] + y_low,
                           origin[0] + x_high, origin[1] + y_high))
        if not shapes:
            sys.exit("pin %s has no shape" % name)
        use = re.search(r"\+ USE (\S+)", statement)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies[name] = shapes
            continue
        direction = re.search(r"\+ DIRECTION (\S+)", statement).group(1).lower()
        signals.append((name, direction, shapes))
    return die, signals, supplies


def edge_of(name, shapes, die):
    layer, x_low, y_low, x_high, y_high = shapes[0]
    x_centre = (x_low + x_high) / 2
    y_centre = (y_low + y_high) / 2
    if x_low - die[0] < EDGE_REACH_UM:
        return "west", y_centre, layer
    if die[2] - x_high < EDGE_REACH_UM:
        return "east", y_centre, layer
    if y_low - die[1] < EDGE_REACH_UM:
        return "south", x_centre, layer
    if die[3] - y_high < EDGE_REACH_UM:
        return "north", x_centre, layer
    sys.exit("pin %s lies on no die edge" % name)


def split_bit(name):
    match = re.match(r"(.+)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


# Join neighbouring bits of one bus at one pitch into a row
def runs(pins):
    rows = []
    for position, name, direction, layer in pins:
        base, index = split_bit(name)
        if rows:
            row = rows[-1]
            step = None if index is None or row["last"] is None else index - row["last"]
            pitch = position - row["positions"][-1]
            joins = (base == row["base"] and direction == row["direction"] and layer == row["layer"]
                     and step in (1, -1) and (row["step"] in (None, step))
                     and (row["pitch"] is None or abs(pitch - row["pitch"]) < 0.005))
            if joins:
                row["step"] = step
                row["pitch"] = pitch
                row["last"] = index
                row["positions"].append(position)
                continue
        rows.append({"base": base, "first": index, "last": index, "step": None, "pitch": None,
                     "direction": direction, "layer": layer, "positions": [position]})
    return rows


def row_name(row):
    if row["first"] is None:
        return "``%s``" % row["base"]
    if row["first"] == row["last"]:
        return "``%s[%d]``" % (row["base"], row["first"])
    return "``%s[%d]`` to ``[%d]``" % (row["base"], row["first"], row["last"])


def supply_rows(supplies, die):
    rows = []
    for name in sorted(supplies):
        straps = []
        others = 0
        for layer, x_low, y_low, x_high, y_high in supplies[name]:
            at_west = x_low - die[0] < 0.001
            at_east = die[2] - x_high < 0.001
            if at_west and at_east:
                straps.append((layer, (y_low + y_high) / 2, y_high - y_low))
            elif (at_west or at_east) and x_high - x_low <= END_PIECE_UM:
                continue
            else:
                others += 1
        if not straps:
            sys.exit("supply pin %s has no strap from the west edge to the east edge" % name)
        layers = sorted({strap[0] for strap in straps})
        widths = sorted({round(strap[2], 3) for strap in straps})
        centres = sorted({round(strap[1], 3) for strap in straps})
        pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        rows.append((name, layers, len(centres), centres[0], centres[-1], pitches, widths, others))
    return rows


def write_table(path, die, signals, supplies, run):
    by_edge = {edge: [] for edge in EDGES}
    for name, direction, shapes in signals:
        edge, position, layer = edge_of(name, shapes, die)
        by_edge[edge].append((position, name, direction, layer))
    shapes = set()
    for name, direction, pin_shapes in signals:
        layer, x_low, y_low, x_high, y_high = pin_shapes[0]
        shapes.add((layer, round(x_high - x_low, 3), round(y_high - y_low, 3)))
    lines = [
        ".. Generated by flow/pin_table.py from the routed top's DEF (run %s); rerun it rather than edit"
        " this file." % run,
        "",
        "Die outline (0, 0) to (%.2f, %.2f) um. Positions are pin centres in um, along y on the west and"
        % (die[2], die[3]),
        "east edges and along x on the north and south edges, and each edge is listed from its lower end.",
        "Signal pins touch the die edge and are %s (x by y)." % ", ".join(
            "%.2f by %.2f um on %s" % (width, height, layer) for layer, width, height in sorted(shapes)),
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Edge",
        "     - Pins",
        "     - Dir",
        "     - Layer",
        "     - From",
        "     - To",
        "     - Pitch",
        "     - Interface",
    ]
    for edge in EDGES:
        pins = sorted(by_edge[edge])
        print("  %-5s %3d pins" % (edge, len(pins)))
        for row in runs(pins):
            lines += [
                "   * - %s" % edge,
                "     - %s" % row_name(row),
                "     - %s" % ("in" if row["direction"] == "input" else "out"),
                "     - %s" % row["layer"],
                "     - %.2f" % row["positions"][0],
                "     - %.2f" % row["positions"][-1] if len(row["positions"]) > 1 else "     -",
                "     - %.2f" % row["pitch"] if row["pitch"] is not None else "     -",
                "     - %s" % interface_of(row["base"]),
            ]
    lines += [
        "",
        "Supply pins are horizontal straps across the whole die. Positions are strap centres in um along"
        " y.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Pin",
        "     - Layer",
        "     - Straps",
        "     - First",
        "     - Last",
        "     - Pitch",
        "     - Width",
        "     - Shapes short of the edges",
    ]
    for name, layers, count, first, last, pitches, widths, others in supply_rows(supplies, die):
        print("  %-5s %3d straps" % (name, count))
        lines += [
            "   * - ``%s``" % name,
            "     - %s" % ", ".join(layers),
            "     - %d" % count,
            "     - %.2f" % first,
            "     - %.2f" % last,
            "     - %s" % ", ".join("%.2f" % pitch for pitch in pitches),
            "     - %s" % ", ".join("%.2f" % width for width in widths),
            "     - %d" % others,
        ]
    with open(path, "w") as table:
        table.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the top's pin table as reStructuredText.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the top")
    parser.add_argument("--run", required=True, help="run that made the DEF, named in the table")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    args = parser.parse_args()

    print("Reading %s" % args.def_file)
    die, signals, supplies = read_def(args.def_file)
    print("  %d signal pins, %d supply pins" % (len(signals), len(supplies)))

    write_table(args.out, die, signals, supplies, args.run)
    print("Written: %s" % args.out)


if __name__ == "__main__":
    main()
