import re
import sys
from pathlib import Path

LINE = re.compile(r"^\s*(\d+)\s+([0-9.]+)\s+(\S+)\s*$")
REGISTER = re.compile(r"^sg13g2_(s?df|dl)")


def counts(report):
    cells = 0
    registers = 0
    macros = 0
    for line in Path(report).read_text().splitlines():
        match = LINE.match(line)
        if not match or match.group(3) == "cells":
            continue
        count = int(match.group(1))
        cell = match.group(3)
        cells += count
        if REGISTER.match(cell):
            registers += count
        if cell.startswith("RM_"):
            macros += count
    if cells == 0:
        sys.exit(f"trial: no cells read from {report}")
    return cells, registers, macros


def main():
    trial = Path(sys.argv[1])
    design = sys.argv[2]
    print(f"{'CANDIDATES':>10}  {'cells':>7}  {'registers':>9}  {'resolver cells':>14}")
    for value in sys.argv[3:]:
        cells, registers, macros = counts(trial / f"{design}_{value}" / "reports" / "synth_cells.rpt")
        resolver, _, _ = counts(trial / f"resolver_{value}" / "reports" / "synth_cells.rpt")
        if macros != 10:
            sys.exit(f"trial: {macros} macros at CANDIDATES {value}, not 10")
        print(f"{value:>10}  {cells:>7,}  {registers:>9,}  {resolver:>14,}")


if __name__ == "__main__":
    main()
