#!/usr/bin/env python3
import argparse
import math
import re
import sys

SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
CELL_PREFIX = "sky130_fd_sc_hd__"


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def count_cells(netlist_path):
    counts = {}
    instance = re.compile(r"^\s*(" + CELL_PREFIX + r"\w+)\s+\S+\s*\(")
    with open(netlist_path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if match:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


# Flops count at the area of their scan twins, because the swap to scan flops comes after the
# floorplan and would otherwise raise the starting utilization by several points.
def scan_twin(cell):
    base = cell[len(CELL_PREFIX):]
    if re.match(r"e?df", base):
        return CELL_PREFIX + "s" + base
    return cell


def snap(value, step):
    return math.ceil(value / step - 1e-9) * step


def read_settings(path):
    settings = {}
    with open(path) as lines:
        for line in lines:
            match = re.match(r"^\s*export\s+(\w+)\s*=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization", type=float, default=0.50)
    parser.add_argument("--tolerance", type=float, default=0.01)
    parser.add_argument("--aspect", type=float, default=760 / 490, help="width over height")
    parser.add_argument("--margin-x", type=float, default=5.52)
    parser.add_argument("--margin-y", type=float, default=5.44)
    parser.add_argument("--outline", required=True, help="committed outline that the floorplan reads")
    parser.add_argument("--output", help="the committed outline with this synthesis's cell area, for the floorplan check")
    parser.add_argument("--derive", action="store_true", help="write the outline of this synthesis into --outline")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    counts = count_cells(args.netlist)
    missing = sorted(cell for cell in counts if scan_twin(cell) not in sizes)
    if missing:
        sys.exit("outline.py: no LEF size for " + ", ".join(missing))

    # SIZING
    plain_area = sum(sizes[cell] * number for cell, number in counts.items())
    area = sum(sizes[scan_twin(cell)] * number for cell, number in counts.items())
    core_area = area / args.utilization
    core_height = snap(math.sqrt(core_area / args.aspect), ROW_HEIGHT)
    core_width = snap(core_area / core_height, SITE_WIDTH)
    die_width = core_width + 2 * args.margin_x
    die_height = core_height + 2 * args.margin_y
    print(f"outline: {sum(counts.values())} cells, {plain_area:.0f} um2 as synthesized, {area:.0f} um2 with "
          f"scan flops; at {100 * args.utilization:.0f}% the die would be {die_width:.2f} x {die_height:.2f} um")

    if args.derive:
        with open(args.outline, "w") as out:
            out.write(f"# Fixed at {100 * args.utilization:.0f}% starting utilization of the synthesized area "
                      f"with scan flops ({area:,.0f} um2).\n")
            out.write(f"export DIE_AREA = 0 0 {die_width:.2f} {die_height:.2f}\n")
            out.write(f"export CORE_AREA = {args.margin_x:.2f} {args.margin_y:.2f} "
                      f"{args.margin_x + core_width:.2f} {args.margin_y + core_height:.2f}\n")

    # CHECK AGAINST THE COMMITTED OUTLINE
    settings = read_settings(args.outline)
    x0, y0, x1, y1 = (float(value) for value in settings["CORE_AREA"].split())
    utilization = area / ((x1 - x0) * (y1 - y0))
    print(f"outline: committed die {settings['DIE_AREA'].split()[2]} x {settings['DIE_AREA'].split()[3]} um, "
          f"core {x1 - x0:.2f} x {y1 - y0:.2f} um, {100 * utilization:.1f}% utilization")
    if args.output:
        with open(args.output, "w") as out:
            out.write(f"export QUAD_CELL_AREA = {area:.1f}\n")
            out.write(f"export DIE_AREA = {settings['DIE_AREA']}\n")
            out.write(f"export CORE_AREA = {settings['CORE_AREA']}\n")
    if abs(utilization - args.utilization) > args.tolerance + 1e-9:
        sys.exit(f"outline.py: utilization {100 * utilization:.1f}% is outside "
                 f"{100 * (args.utilization - args.tolerance):.0f} to {100 * (args.utilization + args.tolerance):.0f}%")


if __name__ == "__main__":
    main()
