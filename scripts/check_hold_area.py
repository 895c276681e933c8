#!/usr/bin/env python3
"""Hold-buffer area against the standard-cell area of a netlist."""

import argparse
import re
import sys

LIMIT_PCT = 10.0
HOLD_CELL = re.compile(r"^sg13g2_dlygate")
PAD_CELL = re.compile(r"^sg13g2_(IO|Corner|Filler)")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antennanp)")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+\S+\s*\(", re.MULTILINE)


def cell_areas(lef_path):
    areas = {}
    name = None
    with open(lef_path) as file:
        for line in file:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                areas[name] = float(words[1]) * float(words[3])
    return areas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", required=True, help="the kit's standard-cell LEF")
    arguments = parser.parse_args()

    print(f"check_hold_area: reading {arguments.lef}")
    areas = cell_areas(arguments.lef)
    if not areas:
        print("check_hold_area: FAIL (no cell sizes in the LEF)")
        return 1
    print(f"check_hold_area: reading {arguments.netlist}")
    with open(arguments.netlist) as file:
        cells = INSTANCE.findall(file.read())
    unknown = sorted({cell for cell in cells if cell not in areas and not PAD_CELL.match(cell)})
    if not cells or unknown:
        print(f"check_hold_area: FAIL ({len(cells)} cells, unknown masters {unknown[:5]})")
        return 1

    total = sum(areas.get(cell, 0.0) for cell in cells if not PHYSICAL.match(cell))
    hold = [cell for cell in cells if HOLD_CELL.match(cell)]
    hold_area = sum(areas[cell] for cell in hold)
    share = 100.0 * hold_area / total
    print(f"  {len(hold)} hold buffers, {hold_area:.0f} um2 of {total:.0f} um2 of standard cells ({share:.1f}%)")
    if share >= LIMIT_PCT:
        print(f"check_hold_area: FAIL (hold buffers {share:.1f}% of cell area, limit {LIMIT_PCT:.0f}%)")
        return 1
    print("check_hold_area: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
