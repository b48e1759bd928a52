#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys


def drop_group(text, start, path):
    """Text without the brace group that begins at start, and the line it ends."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if not depth:
                return text[:start] + text[text.index("\n", index) + 1:]
    sys.exit("unclosed group in %s" % path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--lef-pin", required=True, help="pin left out of the LEF")
    parser.add_argument("--liberty-pin", required=True, help="pin left out of the Liberty view")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    os.makedirs(args.output, exist_ok=True)
    shutil.copy(os.path.join(args.views, args.block + ".v"), args.output)

    path = os.path.join(args.views, args.block + ".lef")
    with open(path) as text:
        lef = text.read()
    match = re.search(r"^  PIN %s\n.*?^  END %s\n" % (re.escape(args.lef_pin), re.escape(args.lef_pin)), lef, re.S | re.M)
    if not match:
        sys.exit("%s has no pin %s" % (path, args.lef_pin))
    with open(os.path.join(args.output, args.block + ".lef"), "w") as output:
        output.write(lef[:match.start()] + lef[match.end():])

    name = "%s_%s.lib" % (args.block, args.corner)
    path = os.path.join(args.views, name)
    with open(path) as text:
        liberty = text.read()
    start = liberty.find('pin("%s")' % args.liberty_pin)
    if start < 0:
        sys.exit("%s has no pin %s" % (path, args.liberty_pin))
    with open(os.path.join(args.output, name), "w") as output:
        output.write(drop_group(liberty, liberty.rindex("\n", 0, start) + 1, path))
    print("views without %s in the LEF and %s in the %s Liberty view written to %s" % (
        args.lef_pin, args.liberty_pin, args.corner, args.output))


if __name__ == "__main__":
    main()
