#!/usr/bin/env python3
"""Writes the signal pins of a DEF edge in order, west to east, one per line with its x in um."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--edge", default="north", choices=["north", "south"])
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nPINS"):text.index("END PINS")]

    pins = []
    for match in re.finditer(r"- (\S+) \+ NET \S+(.*?);", section, re.S):
        name, body = match.group(1), match.group(2)
        if "USE POWER" in body or "USE GROUND" in body:
            continue
        place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
        if not place:
            sys.exit(f"pin {name} is not placed")
        x, y = int(place.group(1)), int(place.group(2))
        on_edge = y >= die[3] - units if args.edge == "north" else y <= die[1] + units
        if on_edge:
            pins.append((x, name))

    if not pins:
        sys.exit(f"no signal pin on the {args.edge} edge")
    with open(args.output, "w") as out:
        for x, name in sorted(pins):
            out.write(f"{name} {x / units:.3f}\n")
    print(f"{len(pins)} pins on the {args.edge} edge written to {args.output}")


if __name__ == "__main__":
    main()
