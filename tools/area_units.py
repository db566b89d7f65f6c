#!/usr/bin/env python3
# Area by unit of one level

import argparse
import concurrent.futures
import csv
import os
import re
import shlex
import subprocess
import sys


def read_hierarchy(path):
    """Modules of gatesyn's elaborated design: ports by direction and width, and child instances."""
    text = open(path).read()
    modules = {}
    for match in re.finditer(r"^module (\S+?)\((.*?)\);(.*?)^endmodule", text, re.M | re.S):
        name, body = match.group(1), match.group(3)
        ports = []
        for direction, width, port in re.findall(r"^  (input|output|inout) (\[[^\]]+\] )?(\S+);", body, re.M):
            ports.append((direction, port, bool(width)))
        instances = re.findall(r"^  (\S+) (\\\S+ |\S+) +\($", body, re.M)
        modules[name] = {"ports": ports, "instances": [(kind, instance.strip()) for kind, instance in instances]}
    return modules


def count_instances(modules, top, boxes):
    """Instances of each module in the level, and the modules that hold each one."""
    counts = {}
    parents = {}

    def walk(module, factor):
        for kind, _ in modules[module]["instances"]:
            if kind in boxes or kind not in modules:
                continue
            counts[kind] = counts.get(kind, 0) + factor
            parents.setdefault(kind, set()).add(module)
            walk(kind, factor)

    walk(top, 1)
    return counts, parents


def read_library(liberty):
    """Cells of the standard-cell library, and its flip-flops, which are the registers counted."""
    cells = set()
    registers = set()
    cell = None
    for line in open(liberty):
        found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if found:
            cell = found.group(1)
            cells.add(cell)
        elif cell and re.match(r"\s*ff\s*\(", line):
            registers.add(cell)
    return cells, registers


def read_cell_usage(path, library):
    """Standard cells, their area, registers and register area; macros, and black boxes, which have no area."""
    cells, registers = library
    figures = {"cells": 0, "area": 0.0, "registers": 0, "register_area": 0.0, "macros": 0,
               "macro_area": 0.0, "boxes": 0}
    for line in open(path):
        found = re.match(r"\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
        if not found or found.group(3) == "cells":
            continue
        count, area, cell = int(found.group(1)), float(found.group(2)), found.group(3)
        if cell in cells:
            figures["cells"] += count
            figures["area"] += area
            if cell in registers:
                figures["registers"] += count
                figures["register_area"] += area
        elif area > 0.0:
            figures["macros"] += count
            figures["macro_area"] += area
        else:
            figures["boxes"] += count
    return figures


def read_estimate(path):
    """Worst slack of the layout estimate, and the products that synthesis built, as widths."""
    slack = None
    products = []
    in_operators = False
    for line in open(path):
        for value in re.findall(r"slack (-?[\d.]+)", line):
            slack = float(value) if slack is None else min(slack, float(value))
        if line.startswith("Operators"):
            in_operators = True
            continue
        if not in_operators or not line.startswith(" "):
            continue
        widths = re.findall(r"product (\d+) x (\d+)", line)
        listed = [f"{max(int(a), int(b))}x{min(int(a), int(b))}" for a, b in widths]
        more = re.search(r"(\d+) more products?", line)
        if more:
            # The unlisted products of a sum take the width of the listed ones when those agree
            same = listed[0] if len(set(listed)) == 1 else "?"
            listed += [same] * int(more.group(1))
        products += listed
    return slack, products


def describe_slack(slack):
    return "" if slack is None else f"{slack:+.3f}"


def describe_products(products):
    if not products:
        return "0"
    widths = {}
    for width in products:
        widths[width] = widths.get(width, 0) + 1
    return f"{len(products)} (" + ", ".join(f"{count} of {width}" for width, count in
                                           sorted(widths.items(), key=lambda item: -item[1])) + ")"


def unit_sdc(level_sdc, units_sdc, ports, output):
    """Constraints of a unit: the level's clocks on its own clock ports, then the port delays."""
    clocks = [port for direction, port, _ in ports if direction == "input" and port in ("clk", "ring_clk")]
    test_ports = [port for direction, port, _ in ports if port in ("scan_en", "test_mode", "test_enable")]
    inputs = [f"{port}[*]" if bus else port for direction, port, bus in ports
              if direction == "input" and port not in clocks and port not in test_ports]
    outputs = [f"{port}[*]" if bus else port for direction, port, bus in ports
               if direction == "output" and not port.endswith("clk")]
    lines = ["# Unit constraints, written by tools/area_units.py from the level's own", ""]
    for line in open(level_sdc):
        clock_port = re.match(r"create_clock .*\[get_ports (\w+)\]", line)
        if clock_port and clock_port.group(1) in clocks:
            lines.append(line.rstrip())
        elif re.match(r"set_(clock_uncertainty|timing_derate) ", line):
            lines.append(line.rstrip())
        elif "-from [get_clocks" in line and len(clocks) > 1:
            lines.append(line.rstrip())
    lines += ["", f"set unit_clocks {{{' '.join(clocks)}}}", f"set unit_inputs {{{' '.join(inputs)}}}",
              f"set unit_outputs {{{' '.join(outputs)}}}", f"set unit_test_ports {{{' '.join(test_ports)}}}", ""]
    lines += open(units_sdc).read().splitlines()
    with open(output, "w") as sdc:
        sdc.write("\n".join(lines) + "\n")


def synthesize(synthesis, design, files, sdc, boxes, folder, extra=None):
    """One run of the team's synthesis script; the settings of the level come from the environment."""
    os.makedirs(folder, exist_ok=True)
    environment = dict(os.environ, DESIGN_NAME=design, SYNTH_DIR=os.path.abspath(folder),
                       RTL_FILES=" ".join(files), SYNTH_SDC=os.path.abspath(sdc),
                       SYNTH_BLACKBOXES=" ".join(boxes), **(extra or {}))
    with open(os.path.join(folder, "synth.log"), "w") as log:
        status = subprocess.run(shlex.split(synthesis), env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise RuntimeError(f"synthesis of {design} failed with exit {status}; see {folder}/synth.log")
    return folder


def figures_of(folder, library):
    figures = read_cell_usage(os.path.join(folder, "cells.txt"), library)
    figures["slack"], figures["products"] = read_estimate(os.path.join(folder, "estimate.txt"))
    return figures


def run_all(jobs, runs):
    """Run the syntheses side by side; the first failure cancels those not yet started."""
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {pool.submit(*run): name for name, run in runs.items()}
        try:
            for done, future in enumerate(concurrent.futures.as_completed(futures), 1):
                name = futures[future]
                results[name] = future.result()
                print(f"   {name} synthesized ({done} of {len(runs)})", flush=True)
        except RuntimeError:
            pool.shutdown(cancel_futures=True)
            raise
    return results


def write_tables(level, rows, own, total, whole, partition, output):
    """The level's table as text for reading and as CSV for the documents."""
    header = ["unit", "within", "instances", "cells each", "cells total", "area each (um2)", "area total (um2)",
              "registers each", "registers total", "register area total (um2)", "multipliers each", "share of level",
              "slack (ns)"]
    records = []
    for row in rows:
        figures = row["figures"]
        instances = row["instances"]
        records.append([row["name"], row["within"], str(instances), f"{figures['cells']}",
                        f"{figures['cells'] * instances}", f"{figures['area']:.1f}",
                        f"{figures['area'] * instances:.1f}", f"{figures['registers']}",
                        f"{figures['registers'] * instances}", f"{figures['register_area'] * instances:.1f}",
                        describe_products(figures["products"]),
                        f"{100.0 * figures['area'] * instances / whole['area']:.1f}%",
                        describe_slack(figures["slack"])])
    summary = [
        ("own logic of the level, units as black boxes", own),
        ("sum of the units and own logic", total),
        ("level synthesized whole", whole),
    ]
    for name, figures in summary:
        records.append([name, "", "", "", f"{figures['cells']}", "", f"{figures['area']:.1f}", "",
                        f"{figures['registers']}", f"{figures['register_area']:.1f}",
                        describe_products(figures["products"]),
                        f"{100.0 * figures['area'] / whole['area']:.1f}%", describe_slack(figures.get("slack"))])
    difference_cells = whole["cells"] - total["cells"]
    difference_area = whole["area"] - total["area"]
    records.append(["difference, whole less sum", "", "", "", f"{difference_cells:+d}", "",
                    f"{difference_area:+.1f}", "", f"{whole['registers'] - total['registers']:+d}",
                    f"{whole['register_area'] - total['register_area']:+.1f}", "",
                    f"{100.0 * difference_area / total['area']:+.1f}% of the sum", ""])
    if partition:
        name, instances, figures = partition
        records.append([f"{name}, synthesized whole, times {instances}", "", str(instances), f"{figures['cells']}",
                        f"{figures['cells'] * instances}", f"{figures['area']:.1f}",
                        f"{figures['area'] * instances:.1f}", f"{figures['registers']}",
                        f"{figures['registers'] * instances}", f"{figures['register_area'] * instances:.1f}",
                        describe_products(figures["products"]),
                        f"{100.0 * figures['area'] * instances / whole['area']:.1f}%",
                        describe_slack(figures["slack"])])
        block_area = whole["area"] + figures["area"] * instances
        block_cells = whole["cells"] + figures["cells"] * instances
        records.append(["block, level and partitions", "", "", "", f"{block_cells}", "", f"{block_area:.1f}", "",
                        f"{whole['registers'] + figures['registers'] * instances}",
                        f"{whole['register_area'] + figures['register_area'] * instances:.1f}", "", "", ""])

    with open(output + ".csv", "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(header)
        writer.writerows(records)

    widths = [max(len(str(record[column])) for record in [header] + records) for column in range(len(header))]
    with open(output + ".txt", "w") as table:
        table.write(f"Area by unit of {level}, standard cells at the slow corner; SRAM macros and "
                    f"black boxes are not counted\n\n")
        for record in [header] + records:
            table.write("  ".join(str(field).ljust(width) if column < 2 else str(field).rjust(width)
                                  for column, (field, width) in enumerate(zip(record, widths))).rstrip() + "\n")
        table.write(f"\nSRAM macros of the level: {whole['macros']}, {whole['macro_area']:.1f} um2. "
                    f"Worst slack by the layout estimate: {whole['slack']:+.3f} ns whole.\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--sdc", required=True, help="the level's functional constraints")
    parser.add_argument("--units-sdc", required=True, help="port delays of a unit synthesized alone")
    parser.add_argument("--synthesis", required=True, help="command of the team's synthesis script")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--out", required=True)
    parser.add_argument("--partition", help="folder of the partition's run, counted at the top by its instances")
    parser.add_argument("--trial", action="append", default=[],
                        help="NAME=OPTIONS|RULES|REGISTERS: build the level whole and --trial-unit alone with other settings")
    parser.add_argument("--trial-unit", help="the unit that the trials build alone")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    libraries = os.environ["SYNTH_LIBS"].split()
    boxes = os.environ.get("SYNTH_BLACKBOXES", "").split()
    folder = os.path.join(args.out, "trials" if args.trial else args.level)
    os.makedirs(folder, exist_ok=True)
    program = shlex.split(args.synthesis)[0]

    # Elaborate the level with its hierarchy, to find every unit and its instances
    print(f"== {args.level}: hierarchy", flush=True)
    hierarchy = os.path.join(folder, "hierarchy.sv")
    command = [program, "elab", "--keep-hier", "--top", args.top]
    for library in libraries:
        command += ["--lib", library]
    for box in boxes:
        command += ["--blackbox", box]
    command += ["-o", hierarchy] + args.files
    with open(os.path.join(folder, "hierarchy.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise RuntimeError(f"elaboration of {args.top} failed; see {folder}/hierarchy.log")
    modules = read_hierarchy(hierarchy)
    counts, parents = count_instances(modules, args.top, set(boxes))
    declared = set(re.findall(r"^module\s+(\w+)", "".join(open(file).read() for file in args.files), re.M))
    for unit in counts:
        if unit not in declared:
            raise RuntimeError(f"unit {unit} of the elaborated design has no module of that name in the sources")
    direct = {}
    for kind, _ in modules[args.top]["instances"]:
        if kind in counts:
            direct[kind] = direct.get(kind, 0) + 1
    print(f"   {len(counts)} units, {sum(counts.values())} instances", flush=True)
    library = read_library(libraries[0])
    if args.trial:
        run_trials(args, modules, boxes, library)
        return

    # Synthesize each unit alone, the level's own logic with its units as black boxes, and the level whole
    runs = {}
    for unit in counts:
        unit_folder = os.path.join(folder, "units", unit)
        os.makedirs(unit_folder, exist_ok=True)
        unit_sdc(args.sdc, args.units_sdc, modules[unit]["ports"], os.path.join(unit_folder, "unit.sdc"))
        runs[unit] = (synthesize, args.synthesis, unit, args.files, os.path.join(unit_folder, "unit.sdc"), [],
                      unit_folder)
    runs["own logic"] = (synthesize, args.synthesis, args.top, args.files, args.sdc, sorted(set(direct) | set(boxes)),
                         os.path.join(folder, "own"))
    runs["whole"] = (synthesize, args.synthesis, args.top, args.files, args.sdc, boxes, os.path.join(folder, "whole"))
    print(f"== area by unit of {args.level}: {len(runs)} syntheses, {args.jobs} at a time", flush=True)
    folders = run_all(args.jobs, runs)

    # Count cells, registers and products of each run
    figures = {name: figures_of(path, library) for name, path in folders.items()}

    # List the units by their area in the level, those that the level holds directly first
    rows = []
    for unit in counts:
        within = sorted(parents[unit] - {args.top})
        rows.append({"name": unit, "instances": counts[unit], "figures": figures[unit],
                     "within": ", ".join(within + (["the level"] if unit in direct and within else []))})
    rows.sort(key=lambda row: (row["name"] not in direct, -row["figures"]["area"] * row["instances"]))

    # Add up the level's own logic and the units that it holds directly
    total = dict(figures["own logic"], slack=None)
    total["products"] = list(figures["own logic"]["products"])
    for unit, instances in direct.items():
        for key in ("cells", "area", "registers", "register_area"):
            total[key] += figures[unit][key] * instances
        total["products"] += figures[unit]["products"] * instances

    partition = None
    if args.partition:
        name = os.path.basename(os.path.normpath(args.partition))
        partition = (name, count_boxes(modules, args.top, name),
                     figures_of(os.path.join(args.partition, "whole"), library))

    output = os.path.join(args.out, args.level)
    write_tables(args.level, rows, figures["own logic"], total, figures["whole"], partition, output)
    print(open(output + ".txt").read(), flush=True)


def run_trials(args, modules, boxes, library):
    """Each trial's settings on the level whole and on one unit alone, with the default build first."""
    folder = os.path.join(args.out, "trials")
    unit = args.trial_unit
    unit_folder = os.path.join(folder, unit)
    os.makedirs(unit_folder, exist_ok=True)
    unit_sdc(args.sdc, args.units_sdc, modules[unit]["ports"], os.path.join(unit_folder, "unit.sdc"))
    runs = {}
    trials = []
    for trial in args.trial:
        name, settings = trial.split("=", 1)
        options, rules, registers = [part.strip() for part in (settings.split("|") + ["", ""])[:3]]
        extra = {"SYNTH_TRIAL_OPTIONS": options, "SYNTH_TRIAL_RULES": rules, "SYNTH_TRIAL_REGISTERS": registers}
        trials.append((name, options, " ".join(part for part in (rules, registers and f"registers {registers}") if part)))
        runs[f"{args.top} {name}"] = (synthesize, args.synthesis, args.top, args.files, args.sdc, boxes,
                                      os.path.join(folder, args.top, name), extra)
        runs[f"{unit} {name}"] = (synthesize, args.synthesis, unit, args.files, os.path.join(unit_folder, "unit.sdc"),
                                  [], os.path.join(unit_folder, name), extra)
    print(f"== synthesis trials on {args.top} and {unit}: {len(runs)} syntheses, {args.jobs} at a time", flush=True)
    folders = run_all(args.jobs, runs)

    header = ["design", "trial", "options", "design rules, registers", "cells", "area (um2)", "area against default",
              "slack (ns)", "cpu (s)"]
    records = []
    for design in (args.top, unit):
        default = None
        for name, options, rules in trials:
            path = folders[f"{design} {name}"]
            figures = figures_of(path, library)
            default = default or figures
            cpu = re.search(r"^cpu ([\d.]+)", open(os.path.join(path, "results.txt")).read(), re.M)
            records.append([design, name, options, rules, f"{figures['cells']}", f"{figures['area']:.1f}",
                            f"{100.0 * (figures['area'] / default['area'] - 1.0):+.2f}%",
                            describe_slack(figures["slack"]), cpu.group(1) if cpu else ""])
    output = os.path.join(args.out, "trials")
    with open(output + ".csv", "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(header)
        writer.writerows(records)
    widths = [max(len(record[column]) for record in [header] + records) for column in range(len(header))]
    with open(output + ".txt", "w") as table:
        table.write(f"Synthesis trials on {args.top} whole and on {unit} alone; standard cells at the slow corner, "
                    f"slack by the layout estimate\n\n")
        for record in [header] + records:
            table.write("  ".join(field.ljust(width) if column < 4 else field.rjust(width)
                                  for column, (field, width) in enumerate(zip(record, widths))).rstrip() + "\n")
    print(open(output + ".txt").read(), flush=True)


def count_boxes(modules, top, box):
    """Instances of a black box anywhere below the top."""
    found = 0
    for kind, _ in modules[top]["instances"]:
        if kind == box:
            found += 1
        elif kind in modules:
            found += count_boxes(modules, kind, box)
    return found


if __name__ == "__main__":
    try:
        main()
    except (RuntimeError, subprocess.CalledProcessError, OSError) as error:
        print(f"area by unit failed: {error}", file=sys.stderr)
        sys.exit(1)
