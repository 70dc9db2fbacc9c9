#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py: power by cell class and RTL unit
# ============================================================================
# scripts/power_breakdown.py --run NAME --level LEVEL --instances TSV --netlist V
#     [--report JSON] [--macro-mw CELL=MW ...] [--partition-report JSON] [--out RST]
import argparse
import collections
import json
import re
import sys

# Cell classes, in the order of the tables
CLASSES = ["SRAM", "partition", "flip-flop", "clock gate", "clock tree", "hold buffer",
           "repair buffer", "port buffer", "logic", "spare", "fill and tap"]

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
REPAIR_PREFIXES = ("rebuffer", "split", "wire", "max_length", "max_cap", "fanout", "load_slew")
PORT_PREFIXES = ("input", "output")
FILL_CELLS = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLOP_CELLS = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
SEARCH_DEPTH = 64

# Columns of the unit table
UNIT_GROUPS = {"flip-flop": "flip-flops", "clock gate": "flip-flops", "logic": "logic",
               "hold buffer": "buffers", "repair buffer": "buffers", "port buffer": "buffers"}


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report")
    parser.add_argument("--macro-mw", action="append", default=[])
    parser.add_argument("--partition-report")
    parser.add_argument("--out")
    return parser.parse_args()


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


# ============================================================================
# Inputs
# ============================================================================
def read_instances(path):
    power = {}
    cells = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            fail(f"unexpected header in {path}: {header}")
        total_column = header.index("total_w")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: unparsed line")
            try:
                value = float(fields[total_column])
            except ValueError:
                fail(f"{path}:{number}: no power figure")
            power[fields[0]] = value * 1e3
            cells[fields[0]] = fields[1]
    if not power:
        fail(f"no instances in {path}")
    return power, cells


def clean_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    instance_pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);",
                                  re.MULTILINE | re.DOTALL)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
    pins = {}
    for match in instance_pattern.finditer(text):
        cell, instance, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        connections = []
        for pin, net in pin_pattern.findall(body):
            if net:
                connections.append((pin, clean_name(net)))
        pins[clean_name(instance)] = (cell, connections)
    if not pins:
        fail(f"no instances in {path}")
    return pins


# ============================================================================
# Classes and units
# ============================================================================
def cell_class(instance, cell, macros):
    if cell.startswith("fakeregfile"):
        return "SRAM"
    if cell in macros:
        return "partition"
    if FILL_CELLS.match(cell):
        return "fill and tap"
    if cell.startswith("ICG"):
        return "clock gate"
    if instance.startswith(("clkbuf", "clkload", "clkinv")):
        return "clock tree"
    if instance.startswith("hold"):
        return "hold buffer"
    if instance.startswith(REPAIR_PREFIXES):
        return "repair buffer"
    if instance.startswith(PORT_PREFIXES):
        return "port buffer"
    if instance.startswith("spare"):
        return "spare"
    if FLOP_CELLS.match(cell):
        return "flip-flop"
    return "logic"


def unit_of_name(instance):
    if "." not in instance:
        return None
    unit = instance.rsplit(".", 1)[0]
    return re.sub(r"\[\d+\]", "[*]", unit)


def assign_units(power, cells, netlist, classes):
    loads = collections.defaultdict(list)
    for instance, (cell, connections) in netlist.items():
        for pin, net in connections:
            if pin not in OUTPUT_PINS:
                loads[net].append(instance)

    units = {}
    for instance in power:
        if classes[instance] in ("clock tree", "fill and tap", "spare"):
            units[instance] = f"({classes[instance]})"
        elif classes[instance] == "partition":
            units[instance] = "(partitions)"
        else:
            units[instance] = unit_of_name(instance)

    # An unnamed cell belongs to the unit of the first named cell it feeds.
    for instance in power:
        if units[instance] is not None:
            continue
        if instance not in netlist:
            units[instance] = "(not in netlist)"
            continue
        frontier = [instance]
        seen = {instance}
        found = None
        for _ in range(SEARCH_DEPTH):
            following = []
            for current in frontier:
                for pin, net in netlist[current][1]:
                    if pin not in OUTPUT_PINS:
                        continue
                    for load in loads.get(net, []):
                        if load in seen:
                            continue
                        seen.add(load)
                        named = unit_of_name(load)
                        if named is not None and found is None:
                            found = named
                        elif classes.get(load) == "partition" and found is None:
                            found = "(partition inputs)"
                        following.append(load)
            if found is not None or not following:
                break
            frontier = following
        units[instance] = found if found is not None else "(ports)"
    return units


# ============================================================================
# Tables
# ============================================================================
def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(header[column]).ljust(widths[column]) for column in range(len(header))), rule]
    for row in rows:
        lines.append("  ".join(str(row[column]).ljust(widths[column]) for column in range(len(row))))
    lines += [rule, ""]
    return lines


def main():
    arguments = parse_arguments()
    power, cells = read_instances(arguments.instances)
    netlist = read_netlist(arguments.netlist)

    macro_mw = {}
    for entry in arguments.macro_mw:
        name, _, value = entry.partition("=")
        macro_mw[name] = float(value)

    partition_mw = None
    if arguments.partition_report:
        figures = json.load(open(arguments.partition_report)).get("figures", {})
        if "power_mw" not in figures:
            fail(f"no power_mw in {arguments.partition_report}")
        partition_mw = figures["power_mw"]
        macro_mw["lane_partition"] = partition_mw

    # A partition's own run gives its power; the top's report counts it only where that run passed.
    macros = {"lane_partition"}
    classes = {instance: cell_class(instance, cells[instance], macros) for instance in power}
    for instance, cell in cells.items():
        if classes[instance] == "partition":
            if partition_mw is None:
                fail(f"{instance} is a partition: give --partition-report")
            power[instance] = 0.0
        elif cell in macro_mw:
            power[instance] += macro_mw[cell]
    own_sum = sum(power.values())
    for instance in power:
        if classes[instance] == "partition":
            power[instance] = partition_mw
    units = assign_units(power, cells, netlist, classes)

    by_class = collections.defaultdict(lambda: [0, 0.0])
    by_unit = collections.defaultdict(lambda: [0, 0.0])
    unit_groups = collections.defaultdict(lambda: collections.defaultdict(float))
    for instance, value in power.items():
        by_class[classes[instance]][0] += 1
        by_class[classes[instance]][1] += value
        by_unit[units[instance]][0] += 1
        by_unit[units[instance]][1] += value
        unit_groups[units[instance]][UNIT_GROUPS.get(classes[instance], "other")] += value

    total = sum(power.values())
    own = total - by_class["partition"][1]
    lines = [f"Power of {arguments.level}, run {arguments.run} (mW, from {arguments.instances})", ""]
    if arguments.report:
        report = json.load(open(arguments.report))
        figures = report.get("figures", {})
        if "power_mw" not in figures:
            fail(f"no power_mw in {arguments.report}")
        lines.append(f"Sign-off figure power_mw {figures['power_mw']:.2f}, macro_power_mw "
                     f"{figures.get('macro_power_mw', 0.0):.2f}, workload_ns {figures.get('workload_ns', 0.0):.0f}")
        lines.append("")
        # At the top the report counts the partitions as macros, at their own runs' figures.
        if by_class["partition"][0]:
            expected = figures["power_mw"] - figures.get("macro_power_mw", 0.0)
        else:
            expected = figures["power_mw"]
        if abs(expected - own_sum) > 0.01 * max(own_sum, 1.0):
            fail(f"instances sum to {own_sum:.2f} mW without partitions, the report gives {expected:.2f} mW")

    rows = [[name, by_class[name][0], f"{by_class[name][1]:.2f}"] for name in CLASSES if by_class[name][0]]
    rows.append(["total", sum(count for count, _ in by_class.values()), f"{total:.2f}"])
    if by_class["partition"][0]:
        rows.append([f"own cells (partitions at {partition_mw:.2f} mW each)", sum(count for name, (count, _) in by_class.items() if name != "partition"), f"{own:.2f}"])
    lines += table("By cell class:", ["Class", "Cells", "mW"], rows)

    ordered = sorted(by_unit.items(), key=lambda item: -item[1][1])
    group_names = ["flip-flops", "logic", "buffers", "other"]
    rows = []
    for name, (count, value) in ordered:
        if value >= 0.005:
            rows.append([name, count] + [f"{unit_groups[name][group]:.2f}" for group in group_names] + [f"{value:.2f}"])
    small = [name for name, (_, value) in ordered if value < 0.005]
    rows.append(["others", sum(by_unit[name][0] for name in small)]
                + [f"{sum(unit_groups[name][group] for name in small):.2f}" for group in group_names]
                + [f"{sum(by_unit[name][1] for name in small):.2f}"])
    lines += table("By RTL unit, mW (an unnamed cell counts with the first named cell it feeds; "
                   "buffers are repair, hold and port buffers):",
                   ["Unit", "Cells"] + group_names + ["total"], rows)

    text = "\n".join(lines)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    print(text)


if __name__ == "__main__":
    main()
