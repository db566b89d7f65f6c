#!/usr/bin/env python3
# Supply current density check

import argparse
import csv
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET = 20000
VIA_REACH = 1.0
ORIENTATIONS = ("N", "S", "FN", "FS")


class CheckError(Exception):
    pass


def lef_statements(path):
    text = re.sub(r"#[^\n]*", "", Path(path).read_text()).replace(";", " ;")
    return [line.split() for line in text.splitlines() if line.split()]


def read_lef(path, layers, order, vias, macros):
    lines = lef_statements(path)
    index = 0
    while index < len(lines):
        words = lines[index]
        keyword = words[0].upper()

        # Read a layer and its DC limit, in the stack order
        if keyword == "LAYER" and len(words) == 2:
            name = words[1]
            layer = layers.setdefault(name, {"name": name})
            if name not in order:
                order.append(name)
            index += 1
            while lines[index][:2] != ["END", name]:
                statement = lines[index]
                head = statement[0].upper()
                if head == "TYPE":
                    layer["type"] = statement[1].upper()
                elif head == "WIDTH" and len(statement) >= 2 and "width" not in layer:
                    layer["width"] = float(statement[1])
                elif head == "DCCURRENTDENSITY":
                    if statement[1:2] != ["AVERAGE"] or len(statement) != 4 or statement[3] != ";":
                        raise CheckError(f"{path}: {name}: DCCURRENTDENSITY form not handled: {' '.join(statement)}")
                    layer["density"] = float(statement[2])
                index += 1

        # Read a fixed via
        elif keyword == "VIA" and len(words) >= 2 and words[-1] != ";":
            name = words[1]
            shapes = []
            current = None
            index += 1
            while lines[index][:2] != ["END", name]:
                statement = lines[index]
                if statement[0].upper() == "LAYER":
                    current = statement[1]
                elif statement[0].upper() == "RECT":
                    x0, y0, x1, y1 = (float(value) for value in statement[1:5])
                    shapes.append((current, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                elif statement[0].upper() in ("POLYGON", "VIARULE"):
                    raise CheckError(f"{path}: via {name}: {statement[0]} not handled")
                index += 1
            vias[name] = shapes

        # Skip property definitions, which name layers and macros too
        elif keyword == "PROPERTYDEFINITIONS":
            while lines[index][:2] != ["END", "PROPERTYDEFINITIONS"]:
                index += 1

        # Read the supply pins of a cell or macro
        elif keyword == "MACRO" and len(words) == 2:
            name = words[1]
            macro = {"origin": (0.0, 0.0), "size": None, "pins": {}}
            index += 1
            while lines[index][:2] != ["END", name]:
                statement = lines[index]
                head = statement[0].upper()
                if head == "ORIGIN":
                    macro["origin"] = (float(statement[1]), float(statement[2]))
                elif head == "SIZE":
                    macro["size"] = (float(statement[1]), float(statement[3]))
                elif head == "PIN":
                    pin = statement[1]
                    use = None
                    shapes = []
                    current = None
                    index += 1
                    while lines[index][:2] != ["END", pin]:
                        statement = lines[index]
                        head = statement[0].upper()
                        if head == "USE":
                            use = statement[1].upper()
                        elif head == "LAYER":
                            current = statement[1]
                        elif head == "RECT":
                            x0, y0, x1, y1 = (float(value) for value in statement[1:5])
                            shapes.append((current, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                        elif head == "POLYGON" and use in ("POWER", "GROUND"):
                            raise CheckError(f"{path}: {name}/{pin}: supply pin polygon not handled")
                        index += 1
                    if use in ("POWER", "GROUND"):
                        macro["pins"][pin] = shapes
                elif head == "OBS":
                    while lines[index][0] != "END":
                        index += 1
                index += 1
            if macro["pins"]:
                macros[name] = macro
        index += 1


def def_tokens(text):
    return re.findall(r"\(|\)|;|[^\s();]+", text)


def section(text, name):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    if not match:
        raise CheckError(f"DEF has no {name} section")
    return match.group(1)


def read_def_vias(text, dbu, vias):
    match = re.search(r"^\s*VIAS\s+\d+\s*;(.*?)^\s*END\s+VIAS\b", text, re.S | re.M)
    if not match:
        return
    for statement in match.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise CheckError(f"DEF via not understood: {' '.join(words[:6])}")
        name = words[1]
        fields = {}
        key = None
        for word in words[2:]:
            if word == "+":
                key = None
            elif key is None:
                key = word
                fields[key] = []
            else:
                fields[key].append(word)
        if "VIARULE" in fields:
            if "PATTERN" in fields:
                raise CheckError(f"DEF via {name}: cut pattern not handled")
            cut_width, cut_height = (int(value) for value in fields["CUTSIZE"])
            bottom, cut, top = fields["LAYERS"]
            space_x, space_y = (int(value) for value in fields["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"])
            rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = (int(value) for value in fields.get("ORIGIN", ["0", "0"]))
            offsets = [int(value) for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
            width = columns * cut_width + (columns - 1) * space_x
            height = rows * cut_height + (rows - 1) * space_y
            shapes = []
            for layer, grow_x, grow_y, shift_x, shift_y in (
                    (bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                    (top, top_x, top_y, offsets[2], offsets[3])):
                shapes.append((layer,
                               (origin_x + shift_x - width / 2 - grow_x) / dbu,
                               (origin_y + shift_y - height / 2 - grow_y) / dbu,
                               (origin_x + shift_x + width / 2 + grow_x) / dbu,
                               (origin_y + shift_y + height / 2 + grow_y) / dbu))
            for row in range(rows):
                for column in range(columns):
                    x0 = origin_x - width / 2 + column * (cut_width + space_x)
                    y0 = origin_y - height / 2 + row * (cut_height + space_y)
                    shapes.append((cut, x0 / dbu, y0 / dbu, (x0 + cut_width) / dbu, (y0 + cut_height) / dbu))
            vias[name] = shapes
        elif "RECT" in fields:
            shapes = []
            tokens = words[2:]
            for position, word in enumerate(tokens):
                if word == "RECT":
                    layer = tokens[position + 1]
                    numbers = [int(value) for value in tokens[position + 2:position + 10] if value not in "()"]
                    x0, y0, x1, y1 = numbers[:4]
                    shapes.append((layer, min(x0, x1) / dbu, min(y0, y1) / dbu, max(x0, x1) / dbu, max(y0, y1) / dbu))
                elif word == "POLYGON":
                    raise CheckError(f"DEF via {name}: polygon not handled")
            vias[name] = shapes
        else:
            raise CheckError(f"DEF via {name} not understood")


def read_components(text, macros):
    placed = {}
    for statement in section(text, "COMPONENTS").split(";"):
        words = def_tokens(statement)
        if len(words) < 3 or words[2] not in macros:
            continue
        if "PLACED" not in words and "FIXED" not in words:
            raise CheckError(f"instance {words[1]} is not placed")
        at = words.index("FIXED") if "FIXED" in words else words.index("PLACED")
        x, y, orientation = int(words[at + 2]), int(words[at + 3]), words[at + 5]
        if orientation not in ORIENTATIONS:
            raise CheckError(f"instance {words[1]} in orientation {orientation}, which is not handled")
        placed[words[1]] = (words[2], x, y, orientation)
    return placed


def place_rect(macro, x, y, orientation, rect, dbu):
    width, height = macro["size"]
    origin_x, origin_y = macro["origin"]
    layer, x0, y0, x1, y1 = rect
    x0, x1 = x0 + origin_x, x1 + origin_x
    y0, y1 = y0 + origin_y, y1 + origin_y
    if orientation in ("S", "FN"):
        x0, x1 = width - x1, width - x0
    if orientation in ("S", "FS"):
        y0, y1 = height - y1, height - y0
    return (layer, round(x + x0 * dbu), round(y + y0 * dbu), round(x + x1 * dbu), round(y + y1 * dbu))


def read_special_net(tokens, dbu, vias):
    wires = []
    placed_vias = []
    position = 0
    layer = None
    width = 0
    last = None
    wiring = False
    shape = ""
    while position < len(tokens):
        token = tokens[position]
        if token == "+":
            keyword = tokens[position + 1]
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
                wiring = True
                position += 2
                if keyword == "SHIELD":
                    position += 1
                if tokens[position] == "+":
                    continue
                layer, width, last, shape = tokens[position], int(tokens[position + 1]), None, ""
                position += 2
                continue
            if wiring and keyword in ("SHAPE", "STYLE", "MASK"):
                shape = tokens[position + 2] if keyword == "SHAPE" else shape
                position += 3
                continue
            if wiring and keyword == "RECT":
                layer = tokens[position + 2]
                numbers = tokens[position + 3:position + 11]
                x0, y0, x1, y1 = int(numbers[1]), int(numbers[2]), int(numbers[5]), int(numbers[6])
                wires.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), "RECT"))
                position += 11
                continue
            if wiring and keyword in ("POLYGON", "VIA"):
                raise CheckError(f"special wiring + {keyword} not handled")
            wiring = False
            position += 2
            continue
        if not wiring:
            position += 1
            continue
        if token == "NEW":
            layer, width, last, shape = tokens[position + 1], int(tokens[position + 2]), None, ""
            position += 3
            continue
        if token == "(":
            end = tokens.index(")", position)
            values = tokens[position + 1:end]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None and width > 0:
                half = width // 2
                if x != last[0] and y != last[1]:
                    raise CheckError(f"diagonal special wire on {layer}")
                wires.append((layer, min(x, last[0]) - half, min(y, last[1]) - half,
                              max(x, last[0]) + half, max(y, last[1]) + half, shape))
            last = (x, y)
            position = end + 1
            continue
        if token in vias:
            columns, rows, step_x, step_y = 1, 1, 0, 0
            if position + 1 < len(tokens) and tokens[position + 1] == "DO":
                columns, rows = int(tokens[position + 2]), int(tokens[position + 4])
                step_x, step_y = int(tokens[position + 6]), int(tokens[position + 7])
                position += 7
            for column in range(columns):
                for row in range(rows):
                    placed_vias.append((token, last[0] + column * step_x, last[1] + row * step_y))
            position += 1
            continue
        if token == ";":
            break
        raise CheckError(f"special wiring token not understood: {token}")
    return wires, placed_vias


def read_def(path, vias, macros):
    text = Path(path).read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise CheckError(f"{path}: no UNITS DISTANCE")
    dbu = int(units.group(1))
    read_def_vias(text, dbu, vias)
    placed = read_components(text, macros)
    nets = {}
    for statement in re.split(r"\n\s*(?=- )", section(text, "SPECIALNETS")):
        tokens = def_tokens(statement)
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        name = tokens[1]
        use = tokens[tokens.index("USE") + 1] if "USE" in tokens else ""
        connections = []
        position = 2
        while position < len(tokens) and tokens[position] == "(":
            connections.append((tokens[position + 1], tokens[position + 2]))
            position = tokens.index(")", position) + 1
        wires, placed_vias = read_special_net(tokens[position:], dbu, vias)
        nets[name] = {"use": use, "connections": connections, "wires": wires, "vias": placed_vias}
    return dbu, placed, nets


class ShapeIndex:
    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, layer, x0, y0, x1, y1, item):
        for bucket_x in range(math.floor(x0 / BUCKET), math.floor(x1 / BUCKET) + 1):
            for bucket_y in range(math.floor(y0 / BUCKET), math.floor(y1 / BUCKET) + 1):
                self.buckets[(layer, bucket_x, bucket_y)].append((x0, y0, x1, y1, item))

    def holding(self, layer, point, margin=1):
        x, y = point
        found = []
        keys = {(layer, math.floor((x + dx) / BUCKET), math.floor((y + dy) / BUCKET))
                for dx in (-margin, margin) for dy in (-margin, margin)}
        for key in keys:
            for x0, y0, x1, y1, item in self.buckets.get(key, ()):
                if x0 - margin <= x <= x1 + margin and y0 - margin <= y <= y1 + margin:
                    found.append((x0, y0, x1, y1, item))
        return found


def main():
    parser = argparse.ArgumentParser(description="Hold the supply currents of the sign-off IR run to the DC limits")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then macro LEFs")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF that the IR run read")
    parser.add_argument("run", help="sign-off output folder, holding ir/NET.current.csv")
    arguments = parser.parse_args()

    try:
        failures = check(arguments)
    except (CheckError, OSError, ValueError, KeyError, IndexError, StopIteration) as error:
        print(f"FAIL: current density could not be checked: {error}")
        return 1
    if failures:
        print(f"FAIL: current density, {failures} layers over their DC limit")
        return 1
    print("PASS: current density within the DC limits on every layer")
    return 0


def check(arguments):
    # Read the limits and the views
    layers, order, vias, macros = {}, [], {}, {}
    for path in arguments.lef:
        print(f"Reading {path}")
        read_lef(path, layers, order, vias, macros)
    routing = [name for name in order if layers[name].get("type") == "ROUTING"]
    cuts = {}
    for lower, upper in zip(routing, routing[1:]):
        between = order[order.index(lower) + 1:order.index(upper)]
        between = [name for name in between if layers[name].get("type") == "CUT"]
        if len(between) != 1:
            raise CheckError(f"no single cut layer between {lower} and {upper}")
        cuts[(lower, upper)] = between[0]
    print("DC limits: " + ", ".join(
        f"{name} {layers[name]['density']:g} mA/{'um' if layers[name]['type'] == 'ROUTING' else 'cut'}"
        for name in order if "density" in layers[name]))

    print(f"Reading {arguments.layout}")
    dbu, placed, nets = read_def(arguments.layout, vias, macros)
    supplies = [name for name, net in nets.items() if net["use"] in ("POWER", "GROUND")]
    if not supplies:
        raise CheckError("the DEF has no supply net")

    # Name the power corner of the run
    # The LEF gives one limit for each layer, with no temperature, so it holds at that corner as it is.
    run = Path(arguments.run)
    report = json.loads((run / "report.json").read_text())
    ir = report["checks"]["ir"]
    if ir["status"] not in ("pass", "fail"):
        raise CheckError(f"the IR check of {run} ended {ir['status']}")
    corner = "not stated"
    for item in report["checks"]["power"]["items"]:
        match = re.search(r"corner (\S+)", item.get("text", ""))
        corner = match.group(1) if match else corner
    print(f"Currents of {run}, power corner {corner}")

    failures = 0
    for net_name in supplies:
        failures += check_net(net_name, nets[net_name], run / "ir" / f"{net_name}.current.csv",
                              layers, routing, cuts, vias, macros, placed, dbu)
    return failures


def check_net(net_name, net, csv_path, layers, routing, cuts, vias, macros, placed, dbu):
    # Index the net's conductors: wires, via pads and macro supply pins
    conductors = ShapeIndex()
    for layer, x0, y0, x1, y1, shape in net["wires"]:
        conductors.add(layer, x0, y0, x1, y1, min(x1 - x0, y1 - y0))
    pads = ShapeIndex()
    for name, x, y in net["vias"]:
        if name not in vias:
            raise CheckError(f"via {name} of {net_name} is defined nowhere")
        shapes = vias[name]
        layer_names = {shape[0] for shape in shapes}
        cut_count = 0
        for layer, x0, y0, x1, y1 in shapes:
            box = (round(x + x0 * dbu), round(y + y0 * dbu), round(x + x1 * dbu), round(y + y1 * dbu))
            if layers.get(layer, {}).get("type") == "CUT":
                cut_count += 1
            else:
                conductors.add(layer, *box, min(box[2] - box[0], box[3] - box[1]))
        metal = [name for name in routing if name in layer_names]
        if len(metal) != 2 or cut_count == 0:
            raise CheckError(f"via {name} has no cut between two metals")
        outline = [round(x + min(s[1] for s in shapes) * dbu), round(y + min(s[2] for s in shapes) * dbu),
                   round(x + max(s[3] for s in shapes) * dbu), round(y + max(s[4] for s in shapes) * dbu)]
        pads.add(tuple(metal), *outline, (name, x, y, cut_count))
    pins = 0
    for instance, (master, x, y, orientation) in placed.items():
        for pin, shapes in macros[master]["pins"].items():
            if ("*", pin) in net["connections"] or (instance, pin) in net["connections"]:
                for rect in shapes:
                    layer, x0, y0, x1, y1 = place_rect(macros[master], x, y, orientation, rect, dbu)
                    conductors.add(layer, x0, y0, x1, y1, min(x1 - x0, y1 - y0))
                    pins += 1
    print(f"{net_name}: {len(net['wires'])} wires, {len(net['vias'])} vias, {pins} macro pin shapes")

    # Read the currents
    if not csv_path.is_file():
        raise CheckError(f"{csv_path} is missing")
    segments = []
    via_currents = defaultdict(float)
    lone_vias = []
    with csv_path.open(newline="") as source:
        reader = csv.reader(source)
        if next(reader, None) != HEADER:
            raise CheckError(f"{csv_path}: the header is not {','.join(HEADER)}")
        for line, row in enumerate(reader, start=2):
            if len(row) != 7:
                raise CheckError(f"{csv_path}:{line}: {len(row)} fields, not 7")
            try:
                values = [float(row[index]) for index in (1, 2, 4, 5, 6)]
            except ValueError:
                raise CheckError(f"{csv_path}:{line}: a number is malformed: {','.join(row)}")
            if not all(math.isfinite(value) for value in values):
                raise CheckError(f"{csv_path}:{line}: a number is not finite: {','.join(row)}")
            x0, y0, x1, y1, amperes = values
            first, second = row[0], row[3]
            for layer in (first, second):
                if layer not in layers or "density" not in layers[layer]:
                    raise CheckError(f"{csv_path}:{line}: layer {layer} has no DC limit")
            points = [(round(x0 * dbu), round(y0 * dbu)), (round(x1 * dbu), round(y1 * dbu))]
            milliamperes = abs(amperes) * 1000.0
            if first == second:
                segments.append((first, points, milliamperes))
                continue
            pair = tuple(sorted((first, second), key=routing.index))
            if pair not in cuts:
                raise CheckError(f"{csv_path}:{line}: {first} and {second} are not adjacent metals")
            # Take the via nearest to either node, within reach, since a node can sit just off its via
            found = pads.holding(pair, points[0], VIA_REACH * dbu) + pads.holding(pair, points[1], VIA_REACH * dbu)
            if found:
                via = min(found, key=lambda entry: min(abs(entry[4][1] - x) + abs(entry[4][2] - y) for x, y in points))[4]
                via_currents[via] += milliamperes
            else:
                lone_vias.append((pair, points, milliamperes))
    if not segments and not via_currents and not lone_vias:
        raise CheckError(f"{csv_path} has no rows")

    # Judge each segment by the narrower of its two ends
    # Each end takes the widest conductor that holds it. A segment between two overlapping shapes,
    # such as a rail and a cell pin, so takes the narrower shape, and an end that no shape holds
    # takes the layer's minimum width.
    worst = {}
    assumed = defaultdict(int)
    rows = defaultdict(int)
    for layer, points, milliamperes in segments:
        ends = [[entry[4] for entry in conductors.holding(layer, point)] for point in points]
        if all(ends):
            width = min(max(end) for end in ends) / dbu
        else:
            width = layers[layer]["width"]
            assumed[layer] += 1
        limit = layers[layer]["density"] * width
        keep_worst(worst, layer, milliamperes / limit, points, f"{milliamperes:.4g} mA over {width:g} um", rows)

    # Judge each via by its current shared evenly between its cuts
    # The IR run models a via array as one resistor, so it gives no share of each cut.
    # The kit's cut limits are read per cut, although LEF defines them per um2 of cut area. A Via1
    # cut then carries 0.4 mA, as a Metal2 wire of minimum width does, where the area reading would
    # allow 0.014 mA.
    for (name, x, y, cut_count), milliamperes in via_currents.items():
        shapes = vias[name]
        metal = tuple(sorted({shape[0] for shape in shapes if shape[0] in routing}, key=routing.index))
        cut = cuts[metal]
        limit = layers[cut]["density"] * cut_count
        keep_worst(worst, cut, milliamperes / limit, [(x, y)],
                   f"{milliamperes:.4g} mA over {cut_count} cuts", rows)
    for pair, points, milliamperes in lone_vias:
        cut = cuts[pair]
        assumed[cut] += 1
        keep_worst(worst, cut, milliamperes / layers[cut]["density"], points,
                   f"{milliamperes:.4g} mA through one cut", rows)

    # Report the worst ratio of each layer
    failures = 0
    for layer in sorted(worst, key=lambda name: list(layers).index(name)):
        ratio, points, text = worst[layer]
        where = " to ".join(f"({x / dbu:.3f}, {y / dbu:.3f})" for x, y in points)
        note = f", {assumed[layer]} at the minimum width or one cut" if assumed[layer] else ""
        verdict = "pass" if ratio <= 1.0 else "FAIL"
        failures += verdict == "FAIL"
        print(f"  {verdict}  {net_name} {layer}: worst {ratio:.4f} of the limit, {text} at {where}"
              f" ({rows[layer]} items{note})")
    return failures


def keep_worst(worst, layer, ratio, points, text, rows):
    rows[layer] += 1
    if layer not in worst or ratio > worst[layer][0]:
        worst[layer] = (ratio, points, text)


if __name__ == "__main__":
    sys.exit(main())
