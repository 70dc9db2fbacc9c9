#!/usr/bin/env python3
# ============================================================================
# drc_windows.py: die windows that the sign-off command's drc draws reached
# ============================================================================
# scripts/drc_windows.py --def TOP.def [--partition-def PART.def --partition-lef PART.lef]
#     --sram-lef SRAM.lef [--channel] DRAW_FOLDER ...
#
# The drc check runs the kit's deck on a draw of the die's windows: a grid of
# ceil(width / 10 um) x ceil(height / 10 um) equal windows. Each drawn window
# is a cut (windowN.gds in the draw's drc folder), which holds the shapes
# that touch the window whole; its window is the grid square that holds the
# most of the cut's small shapes. The windows of interest are
# those that overlap an SRAM (inside the placed partitions, at a top) and, with
# --channel, the row channel between the two rows of partitions. The script
# prints, for each draw folder in order, the windows of interest that it adds,
# and then those that no draw reached. Run with the Python that has klayout.
import argparse
import math
import pathlib
import re
import sys

import klayout.db as kdb

GRID_UM = 10.0


def fail(message):
    print(f"drc_windows: {message}", file=sys.stderr)
    sys.exit(2)


def def_units(text, path):
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        fail(f"{path}: no UNITS")
    return int(match.group(1))


def die_box(text, path):
    match = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if not match:
        fail(f"{path}: no DIEAREA")
    points = [tuple(map(int, p)) for p in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1))]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return min(xs), min(ys), max(xs), max(ys)


def components(text, master):
    pattern = re.compile(r"^\s*-\s+(\S+)\s+" + re.escape(master) +
                         r"\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M)
    return [(name, int(x), int(y), orient) for name, x, y, orient in pattern.findall(text)]


def lef_size(path, macro=None):
    text = pathlib.Path(path).read_text()
    match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not match:
        fail(f"{path}: no SIZE")
    return float(match.group(1)), float(match.group(2))


def mirrored(orient):
    # FN and FS mirror x; N and S keep it (the deep floorplan places no rotated block)
    if orient not in ("N", "FN"):
        fail(f"orientation {orient} is not handled")
    return orient == "FN"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--partition-def")
    parser.add_argument("--partition-lef")
    parser.add_argument("--partition-master", default="lane_partition")
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--sram-master", default="fakeregfile_64x64")
    parser.add_argument("--channel", action="store_true")
    parser.add_argument("folders", nargs="+")
    args = parser.parse_args()

    text = pathlib.Path(args.def_path).read_text()
    units = def_units(text, args.def_path)
    x0, y0, x1, y1 = die_box(text, args.def_path)
    width = (x1 - x0) / units
    height = (y1 - y0) / units
    columns = math.ceil(width / GRID_UM)
    rows = math.ceil(height / GRID_UM)
    step_x = width / columns
    step_y = height / rows
    sram_w, sram_h = lef_size(args.sram_lef)

    # SRAM boxes in um, in the die's frame
    boxes = []
    srams = components(text, args.sram_master)
    if args.partition_def:
        part_text = pathlib.Path(args.partition_def).read_text()
        part_units = def_units(part_text, args.partition_def)
        part_w, part_h = lef_size(args.partition_lef)
        inner = components(part_text, args.sram_master)
        copies = components(text, args.partition_master)
        if not copies or not inner:
            fail("no partition copy or no SRAM inside it")
        for _, px, py, orient in copies:
            px, py = px / units, py / units
            for _, sx, sy, _ in inner:
                sx, sy = sx / part_units, sy / part_units
                if mirrored(orient):
                    sx = part_w - sx - sram_w
                boxes.append((px + sx, py + sy, px + sx + sram_w, py + sy + sram_h))
        if args.channel:
            rows_y = sorted({py for _, _, py, _ in copies})
            if len(rows_y) != 2:
                fail("the row channel needs two rows of partitions")
            left = min(px for _, px, _, _ in copies) / units
            right = max(px for _, px, _, _ in copies) / units + part_w
            boxes.append((left, rows_y[0] / units + part_h, right, rows_y[1] / units))
    for _, sx, sy, _ in srams:
        boxes.append((sx / units, sy / units, sx / units + sram_w, sy / units + sram_h))
    if not boxes:
        fail("no SRAM found")

    interest = set()
    for bx0, by0, bx1, by1 in boxes:
        for column in range(columns):
            for row in range(rows):
                wx0, wy0 = column * step_x, row * step_y
                if wx0 < bx1 and wx0 + step_x > bx0 and wy0 < by1 and wy0 + step_y > by0:
                    interest.add((column, row))
    print(f"grid {columns} x {rows} windows of {step_x:.3f} x {step_y:.3f} um; {len(interest)} of interest")

    reached = set()
    for folder in args.folders:
        # The windows of a draw once read are kept beside its cuts (windows_drawn.txt), so that the cuts
        # can be deleted; the file names its cuts' count and each cut's window.
        cache = pathlib.Path(folder) / "windows_drawn.txt"
        if cache.is_file():
            lines = cache.read_text().split("\n")
            count = int(lines[0].split()[0])
            drawn = {tuple(map(int, line.split())) for line in lines[1:] if line.strip()}
            added = sorted((drawn & interest) - reached)
            reached |= drawn & interest
            print(f"{folder}: {count} cuts, {len(drawn & interest)} of interest, adds "
                  f"{', '.join(f'({c}, {r})' for c, r in added) or 'none'}; covered {len(reached)} of {len(interest)}")
            continue
        cuts = sorted(pathlib.Path(folder).glob("window*.gds"))
        if not cuts:
            fail(f"{folder}: no window*.gds")
        drawn = set()
        for cut in cuts:
            layout = kdb.Layout()
            layout.read(str(cut))
            top = layout.top_cell()
            # A cut holds the window's shapes whole, so wires reach far beyond it; its window is the grid
            # square that holds the most small shapes (cells' and vias' shapes, under 1 um across).
            counts = {}
            for layer in layout.layer_indexes():
                iterator = top.begin_shapes_rec(layer)
                while not iterator.at_end():
                    shape_box = iterator.shape().dbbox().transformed(iterator.dtrans())
                    if shape_box.width() < 1.0 and shape_box.height() < 1.0:
                        centre = shape_box.center()
                        square = (int((centre.x - x0 / units) // step_x), int((centre.y - y0 / units) // step_y))
                        counts[square] = counts.get(square, 0) + 1
                    iterator.next()
            if not counts:
                fail(f"{cut}: no small shapes")
            drawn.add(max(sorted(counts), key=lambda square: counts[square]))
        cache.write_text(f"{len(cuts)} cuts\n" + "".join(f"{c} {r}\n" for c, r in sorted(drawn)))
        added = sorted((drawn & interest) - reached)
        reached |= drawn & interest
        print(f"{folder}: {len(cuts)} cuts, {len(drawn & interest)} of interest, adds "
              f"{', '.join(f'({c}, {r})' for c, r in added) or 'none'}; covered {len(reached)} of {len(interest)}")
    missing = sorted(interest - reached)
    print(f"not reached ({len(missing)}): {', '.join(f'({c}, {r})' for c, r in missing) or 'none'}")


if __name__ == "__main__":
    main()
