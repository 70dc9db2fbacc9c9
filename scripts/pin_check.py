#!/usr/bin/env python3
# ============================================================================
# pin_check.py: top-level pin names, edges and order against a reference
# ============================================================================
import argparse
import sys

EDGES = ("south", "west", "north", "east")
TOLERANCE = 0.0005


def fail(message):
    print(f"pin_check: {message}", file=sys.stderr)
    sys.exit(2)


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

def read_lef(path, macro):
    """Size and pins of one macro: {name: {direction, use, layers, boxes}}."""
    size = None
    pins = {}
    inside = False
    pin = None
    layer = None
    obstruction = False
    for number, raw in enumerate(open(path), start=1):
        words = raw.replace(";", " ").split()
        if not words:
            continue
        if words[:2] == ["MACRO", macro]:
            inside = True
            continue
        if not inside:
            continue
        if words[:2] == ["END", macro]:
            break
        if obstruction:
            obstruction = words != ["END"]
            continue
        if pin is None:
            if words[0] == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    fail(f"{path}:{number}: unparsed SIZE line")
                size = (float(words[1]), float(words[3]))
            elif words[0] == "OBS":
                obstruction = True
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                if pin in pins:
                    fail(f"{path}:{number}: pin {pin} given twice")
                pins[pin] = {"direction": None, "use": "SIGNAL", "layers": set(), "boxes": []}
                layer = None
            continue
        entry = pins[pin]
        if words[:2] == ["END", pin]:
            pin = None
        elif words[0] == "DIRECTION":
            entry["direction"] = words[1]
        elif words[0] == "USE":
            entry["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
            entry["layers"].add(layer)
        elif words[0] == "RECT":
            if len(words) != 5 or layer is None:
                fail(f"{path}:{number}: unparsed RECT line in pin {pin}")
            entry["boxes"].append(tuple(float(value) for value in words[1:]))
        elif words[0] in ("PORT", "END", "SHAPE", "CLASS"):
            continue
        else:
            fail(f"{path}:{number}: unparsed line in pin {pin}: {raw.strip()}")
    if not inside:
        fail(f"no macro {macro} in {path}")
    if size is None:
        fail(f"no SIZE for {macro} in {path}")
    if not pins:
        fail(f"no pins for {macro} in {path}")
    return size, pins


def pin_edge(name, boxes, size):
    """Edge that the pin's shape touches on the bounding box, and its place along that edge."""
    if len(boxes) != 1:
        fail(f"signal pin {name} has {len(boxes)} shapes, not one")
    x1, y1, x2, y2 = boxes[0]
    width, height = size
    touched = []
    if abs(y1) < TOLERANCE:
        touched.append(("south", (x1 + x2) / 2))
    if abs(x1) < TOLERANCE:
        touched.append(("west", (y1 + y2) / 2))
    if abs(y2 - height) < TOLERANCE:
        touched.append(("north", (x1 + x2) / 2))
    if abs(x2 - width) < TOLERANCE:
        touched.append(("east", (y1 + y2) / 2))
    if len(touched) != 1:
        where = "no edge" if not touched else "a corner"
        return None, f"pin {name} lies on {where} of the {width:.3f} x {height:.3f} um outline"
    return touched[0], None


def pin_table(size, pins):
    """Reference rows {name: (edge, position, direction, use, layer)} and any pin off the outline."""
    rows = {}
    faults = []
    places = {edge: [] for edge in EDGES}
    for name, entry in pins.items():
        layers = " ".join(sorted(entry["layers"]))
        if entry["use"] in ("POWER", "GROUND"):
            rows[name] = ("supply", 0, entry["direction"], entry["use"], layers)
            continue
        place, fault = pin_edge(name, entry["boxes"], size)
        if fault:
            faults.append(fault)
            continue
        places[place[0]].append((place[1], name))
        rows[name] = (place[0], None, entry["direction"], entry["use"], layers)

    # West to east along the south and north edges, south to north along the others
    for edge, entries in places.items():
        entries.sort()
        for index, (offset, name) in enumerate(entries):
            if index and abs(offset - entries[index - 1][0]) < TOLERANCE:
                faults.append(f"pins {entries[index - 1][1]} and {name} share one place on the {edge} edge")
            rows[name] = (edge, index + 1) + rows[name][2:]
    return rows, faults


# ----------------------------------------------------------------------------
# Reference file
# ----------------------------------------------------------------------------

def write_reference(path, rows, header):
    order = {edge: index for index, edge in enumerate(EDGES + ("supply",))}
    with open(path, "w") as handle:
        handle.write(f"# {header}\n")
        handle.write("# edge position pin direction use layer\n")
        for name, row in sorted(rows.items(), key=lambda item: (order[item[1][0]], item[1][1], item[0])):
            edge, position, direction, use, layers = row
            handle.write(f"{edge} {position} {name} {direction} {use} {layers}\n")


def read_reference(path):
    rows = {}
    for number, raw in enumerate(open(path), start=1):
        words = raw.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) < 6 or words[0] not in EDGES + ("supply",) or not words[1].isdigit():
            fail(f"{path}:{number}: unparsed reference line")
        rows[words[2]] = (words[0], int(words[1]), words[3], words[4], " ".join(words[5:]))
    if not rows:
        fail(f"empty reference {path}")
    return rows


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def compare(reference, found):
    faults = []
    for name in sorted(set(reference) - set(found)):
        faults.append(f"pin {name}: missing, expected on the {reference[name][0]} edge")
    for name in sorted(set(found) - set(reference)):
        faults.append(f"pin {name}: not in the reference, found on the {found[name][0]} edge")

    common = sorted(set(reference) & set(found))
    for name in common:
        expected, seen = reference[name], found[name]
        if expected[0] != seen[0]:
            faults.append(f"pin {name}: on the {seen[0]} edge, expected on the {expected[0]} edge")
        for label, index in (("direction", 2), ("use", 3), ("layer", 4)):
            if expected[index] != seen[index]:
                faults.append(f"pin {name}: {label} {seen[index]}, expected {expected[index]}")

    # Order of the pins that both put on the same edge: a pin whose neighbour towards the edge's start
    # differs from the reference's is out of order. A moved pin names itself and the pins that follow
    # its old and new places.
    for edge in EDGES:
        on_edge = [name for name in common if reference[name][0] == edge and found[name][0] == edge]
        expected = sorted(on_edge, key=lambda name: reference[name][1])
        seen = sorted(on_edge, key=lambda name: found[name][1])
        expected_before = dict(zip(expected, ["the edge's start"] + expected[:-1]))
        seen_before = dict(zip(seen, ["the edge's start"] + seen[:-1]))
        for name in seen:
            if seen_before[name] != expected_before[name]:
                faults.append(f"pin {name}: out of order on the {edge} edge, after {seen_before[name]}, "
                              f"expected after {expected_before[name]}")
    return faults


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Pin names, edges and order of an abstract against a reference.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", default="belluno_fec")
    parser.add_argument("--reference", help="compare with this reference; exit 1 on any difference")
    parser.add_argument("--write", help="write the reference to this file")
    parser.add_argument("--header", default="", help="first line of the written reference")
    arguments = parser.parse_args()

    size, pins = read_lef(arguments.lef, arguments.macro)
    rows, faults = pin_table(size, pins)

    if arguments.write:
        if faults:
            fail("; ".join(faults[:5]))
        if not arguments.header:
            fail("give the reference's --header, naming its source and generator")
        write_reference(arguments.write, rows, arguments.header)
        print(f"pin_check: wrote {len(rows)} pins to {arguments.write}")
        return

    if not arguments.reference:
        fail("give --reference or --write")
    reference = read_reference(arguments.reference)
    faults += compare(reference, rows)
    for fault in faults[:40]:
        print(fault)
    if len(faults) > 40:
        print(f"... and {len(faults) - 40} more")

    counts = {edge: sum(1 for row in rows.values() if row[0] == edge) for edge in EDGES + ("supply",)}
    summary = ", ".join(f"{counts[edge]} {edge}" for edge in EDGES) + f", {counts['supply']} supply"
    if faults:
        print(f"FAIL pin check: {len(faults)} differences from {arguments.reference} "
              f"({len(rows)} pins of {arguments.macro}: {summary})")
        sys.exit(1)
    print(f"PASS pin check: {len(rows)} pins of {arguments.macro} ({summary}) keep the names, edges, "
          f"order, directions and layers of {arguments.reference}; outline {size[0]:.3f} x {size[1]:.3f} um")


if __name__ == "__main__":
    main()
