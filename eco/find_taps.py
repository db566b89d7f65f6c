#!/usr/bin/env python3
"""Taps for an ECO: nets of a flat netlist that carry a given function.

Every register output, block output and input port of the netlist gets random values, the
combinational cells are evaluated from their Liberty functions, and each target, an expression over
named nets, is compared with every net. A net that matches on all patterns is printed as a candidate,
with its polarity and driver. A candidate is only a lead: the ECO's equivalence check proves the
patched netlist.

    find_taps.py --netlist final.v --liberty cells.lib --targets targets.txt [--patterns 4096]

A target line reads NAME = EXPRESSION, with nets in braces and Python's ~ & | ^ operators, such as
    access = {u_ring_head.u_bridge.bus_valid} & ~{u_registers.finished}
A line 'bias NET = P' gives a register or port output the value 1 with probability P instead of 1/2,
so that a decoded address is hit often enough to tell the nets apart.
"""

import argparse
import random
import re
import sys


def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cell = {"inputs": [], "outputs": {}, "sequential": False}
                cells[match.group(1)] = cell
                continue
            if cell is None:
                continue
            if re.match(r'\s*(ff|latch|statetable)\s*\(', line):
                cell["sequential"] = True
            match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and pin:
                if match.group(1) == "input":
                    cell["inputs"].append(pin)
                elif match.group(1) == "output":
                    cell["outputs"].setdefault(pin, None)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and pin:
                cell["outputs"][pin] = match.group(1)
    return cells


def python_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return compile(expression, text, "eval")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    instances = []
    ports = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("wire", "output", "inout"):
            continue
        if words[0] == "input":
            ports.extend(name.strip() for name in expand_declaration(words[1]))
            continue
        if words[0] == "assign":
            raise SystemExit(f"find_taps: assign statements are not read: {statement[:80]}")
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"find_taps: unread statement: {statement[:80]}")
        master, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)", connections):
            if net and net.startswith("{"):
                for bit, part in enumerate(reversed(net[1:-1].split(","))):
                    pins[f"{pin}[{bit}]"] = clean(part)
            elif net:
                pins[pin] = clean(net)
        instances.append((master, clean(name), pins))
    return instances, ports


def expand_declaration(text):
    match = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", text, re.S)
    names = [clean(name) for name in (match.group(3) if match else text).split(",")]
    if not match:
        return names
    high, low = int(match.group(1)), int(match.group(2))
    return [f"{name}[{bit}]" for name in names for bit in range(min(high, low), max(high, low) + 1)]


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--targets", required=True)
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--limit", type=int, default=8)
    options = parser.parse_args()

    print(f"find_taps: reading {options.liberty}", flush=True)
    cells = read_liberty(options.liberty)
    print(f"find_taps: reading {options.netlist}", flush=True)
    instances, ports = read_netlist(options.netlist)
    mask = (1 << options.patterns) - 1
    generator = random.Random(1)
    targets = []
    biases = {}
    with open(options.targets) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            name, expression = (part.strip() for part in line.split("=", 1))
            if name.startswith("bias "):
                biases[name[5:].strip()] = float(expression)
            else:
                targets.append((name, expression))

    def random_value(net):
        if net not in biases:
            return generator.getrandbits(options.patterns)
        return sum(1 << bit for bit in range(options.patterns) if generator.random() < biases[net])

    # Give every register, block and port output a random value
    values = {}
    drivers = {}
    for port in ports:
        values[port] = random_value(port)
        drivers[port] = "input port"
    driven = set()
    for master, name, pins in instances:
        if master in cells:
            driven.update(net for pin, net in pins.items() if pin in cells[master]["outputs"])
    combinational = []
    for master, name, pins in instances:
        cell = cells.get(master)
        if cell is None or cell["sequential"]:
            for pin, net in pins.items():
                if cell is None and (net in driven or net in values or net.startswith(("1'b", "1'h"))):
                    continue
                if cell is None or pin in cell["outputs"]:
                    values[net] = random_value(net)
                    drivers[net] = f"{master} {name}/{pin}"
            continue
        if master.startswith("sg13g2_tie"):
            for pin, net in pins.items():
                values[net] = mask if pin == "L_HI" else 0
                drivers[net] = f"{master} {name}/{pin}"
            continue
        combinational.append((master, name, pins))

    # Evaluate the combinational cells in the order their inputs become known
    compiled = {}
    pending = combinational
    while pending:
        waiting = []
        for master, name, pins in pending:
            cell = cells[master]
            inputs = {pin: pins[pin] for pin in cell["inputs"] if pin in pins}
            if any(net not in values for net in inputs.values()):
                waiting.append((master, name, pins))
                continue
            scope = {pin: values[net] for pin, net in inputs.items()}
            for pin, function in cell["outputs"].items():
                if pin not in pins or function is None:
                    continue
                key = (master, pin)
                if key not in compiled:
                    compiled[key] = python_function(function)
                values[pins[pin]] = eval(compiled[key], {}, scope) & mask
                drivers[pins[pin]] = f"{master} {name}/{pin}"
        if len(waiting) == len(pending):
            raise SystemExit(f"find_taps: {len(waiting)} cells in a loop or on undriven nets, "
                             f"such as {waiting[0][1]}")
        pending = waiting
    print(f"find_taps: {len(values)} nets evaluated on {options.patterns} patterns", flush=True)

    # Compare each target with every net
    index = {}
    for net, value in values.items():
        index.setdefault(value, []).append(net)
    failed = False
    missing_biases = [net for net in biases if net not in values]
    if missing_biases:
        print(f"bias: unknown nets {', '.join(missing_biases)}")
        failed = True
    for target, expression in targets:
        missing = [net for net in re.findall(r"\{([^}]*)\}", expression) if net not in values]
        if missing:
            print(f"{target}: unknown nets {', '.join(missing)}")
            failed = True
            continue
        value = eval(re.sub(r"\{([^}]*)\}", lambda match: f"values[{match.group(1)!r}]", expression),
                     {"values": values}) & mask
        found = [(net, "true") for net in index.get(value, [])]
        found += [(net, "complement") for net in index.get(value ^ mask, [])]
        print(f"{target}: {len(found)} nets")
        for net, polarity in found[:options.limit]:
            print(f"  {polarity:10s} {net:50s} {drivers.get(net, '')}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
