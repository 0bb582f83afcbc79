#!/usr/bin/env python3
import argparse
import re
import sys


def read_sizes(paths):
    sizes = {}
    for path in paths:
        cell = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    cell = words[1]
                elif words[:1] == ["SIZE"] and cell:
                    sizes[cell] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--bin", type=float, default=100.0, help="bin edge in um")
    parser.add_argument("--skip", default="sg13g2_fill_,sg13g2_decap_", help="cell prefixes left out")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    skip = tuple(args.skip.split(","))
    text = open(args.def_file).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    outline = re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)
    if not units or not outline or "\nCOMPONENTS" not in text:
        sys.exit(f"{args.def_file}: no units, die area or components")
    units = float(units.group(1))
    die = [float(v) / units for v in outline.groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    place = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", re.S)

    columns = int(die[2] // args.bin) + 1
    rows = int(die[3] // args.bin) + 1
    cell_area = [[0.0] * columns for _ in range(rows)]
    blocked = [[0.0] * columns for _ in range(rows)]
    count = 0
    for entry in components.split(";"):
        match = place.search(entry)
        if not match:
            continue
        name, cell, x, y, orient = match.groups()
        if cell not in sizes:
            sys.exit(f"no LEF size for {cell}")
        if cell.startswith(skip):
            continue
        width, height = sizes[cell]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        x0, y0 = int(x) / units, int(y) / units
        target = blocked if width > args.bin or height > args.bin else cell_area
        # Spread each cell or macro over the bins it covers.
        for row in range(int(y0 // args.bin), int((y0 + height) // args.bin) + 1):
            for column in range(int(x0 // args.bin), int((x0 + width) // args.bin) + 1):
                overlap_x = min(x0 + width, (column + 1) * args.bin) - max(x0, column * args.bin)
                overlap_y = min(y0 + height, (row + 1) * args.bin) - max(y0, row * args.bin)
                if overlap_x > 0 and overlap_y > 0 and row < rows and column < columns:
                    target[row][column] += overlap_x * overlap_y
        count += target is cell_area

    print(f"{count} cells, bins of {args.bin:.0f} um, density in % of the bin area not under a macro")
    print("row y0 " + " ".join(f"{int(c * args.bin):>5}" for c in range(columns)))
    for row in reversed(range(rows)):
        values = []
        for column in range(columns):
            free = args.bin * args.bin - blocked[row][column]
            values.append("    -" if free < 0.1 * args.bin * args.bin else f"{100 * cell_area[row][column] / free:5.0f}")
        print(f"{int(row * args.bin):>6} " + " ".join(values))
    half = die[2] / 2
    for label, test in (("west half", lambda c: (c + 0.5) * args.bin < half),
                        ("east half", lambda c: (c + 0.5) * args.bin >= half)):
        area = sum(cell_area[r][c] for r in range(rows) for c in range(columns) if test(c))
        free = sum(args.bin * args.bin - blocked[r][c] for r in range(rows) for c in range(columns) if test(c))
        print(f"{label}: {area:.0f} um2 of cells over {free:.0f} um2 not under macros, {100 * area / free:.1f}%")


if __name__ == "__main__":
    main()
