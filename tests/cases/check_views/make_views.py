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


def pin_start(text, pin, path):
    start = text.find('pin("%s")' % pin)
    if start < 0:
        sys.exit("%s has no pin %s" % (path, pin))
    return text.rindex("\n", 0, start) + 1


def drop_arc(text, pin, kind, path):
    """Text without the timing group of one type on a pin."""
    start = pin_start(text, pin, path)
    end = text.find("pin(", text.index("pin(", start) + 1)
    match = re.search(r"timing_type\s*:\s*%s\s*;" % kind, text[start:end])
    if not match:
        sys.exit("%s has no %s arc on %s" % (path, kind, pin))
    group = text.rindex("timing()", start, start + match.start())
    return drop_group(text, text.rindex("\n", 0, group) + 1, path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--lef-pin", required=True, help="pin left out of the LEF")
    parser.add_argument("--drop-pin", action="append", default=[], help="VIEW:PIN, a pin left out of a Liberty view")
    parser.add_argument("--drop-arc", action="append", default=[], help="VIEW:PIN:TYPE, a timing group left out")
    parser.add_argument("--copy", action="append", default=[], help="VIEW, a Liberty view copied as it is")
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

    edits = {view: [] for view in args.copy}
    for entry in args.drop_pin + args.drop_arc:
        view, change = entry.split(":", 1)
        edits.setdefault(view, []).append(change.split(":"))
    for view, changes in edits.items():
        path = os.path.join(args.views, view + ".lib")
        with open(path) as text:
            liberty = text.read()
        for change in changes:
            if len(change) == 1:
                liberty = drop_group(liberty, pin_start(liberty, change[0], path), path)
            else:
                liberty = drop_arc(liberty, change[0], change[1], path)
        with open(os.path.join(args.output, view + ".lib"), "w") as output:
            output.write(liberty)
        dropped = ", ".join(":".join(change) for change in changes) or "nothing"
        print("%s written to %s without %s" % (view, args.output, dropped))
    print("LEF without %s written to %s" % (args.lef_pin, args.output))


if __name__ == "__main__":
    main()
