#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checks_common import CheckError, expect, record  # noqa: E402

LAYERS = ["li1", "m1", "m2", "m3", "m4", "m5"]


def violations(path):
    """Items in a KLayout report database, by category."""
    counts = {}
    root = ElementTree.parse(path).getroot()
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        counts[category] = counts.get(category, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="name of the level's records")
    parser.add_argument("--top", help="the GDS's top cell, when its name is not the level's")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--deck", required=True, help="the kit's density deck")
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--work", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--expect")
    args = parser.parse_args()

    figures = {"gds": args.gds}
    problems = []
    try:
        if not os.path.exists(args.gds):
            raise CheckError("%s has no GDS (%s)" % (args.level, args.gds))
        os.makedirs(args.work, exist_ok=True)
        log_path = os.path.join(args.work, args.level + ".log")
        report_path = os.path.join(args.work, args.level + ".lyrdb")
        if os.path.exists(report_path):
            os.remove(report_path)
        command = [args.klayout, "-b", "-r", args.deck, "-rd", "input=" + os.path.abspath(args.gds),
                   "-rd", "top_cell=" + (args.top or args.level), "-rd", "report=" + os.path.abspath(report_path)]
        with open(log_path, "w") as log:
            try:
                status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
            except subprocess.TimeoutExpired:
                raise CheckError("density deck timed out after %d s (%s)" % (args.timeout, log_path))
        if status:
            raise CheckError("density deck exited %d (%s)" % (status, log_path))
        with open(log_path) as log:
            text = log.read()
        for layer in LAYERS:
            found = re.findall(r"^%s_ca_density is ([-+0-9.eE]+)$" % layer, text, re.MULTILINE)
            if len(found) != 1:
                raise CheckError("no single clear-area figure for %s in %s" % (layer, log_path))
            figures["%s_density_pct" % layer] = round(100 * (1 - float(found[0])), 2)
        if not os.path.exists(report_path):
            raise CheckError("density deck wrote no report (%s)" % log_path)
        counts = violations(report_path)
        figures["violations"] = counts
        for category, count in sorted(counts.items()):
            problems.append("%s: %s (%d)" % (args.level, category, count))
    except (OSError, ElementTree.ParseError, CheckError) as error:
        problems.append(str(error))

    figures["passed"] = not problems
    figures["problems"] = problems
    record(args.output, args.level, figures)
    print("%s density %s: %s" % ("PASS" if not problems else "FAIL", args.level, ", ".join(
        "%s %.1f%%" % (layer, figures["%s_density_pct" % layer]) for layer in LAYERS
        if "%s_density_pct" % layer in figures) or "no figures"))
    for problem in problems:
        print("  " + problem)
    if args.expect:
        return expect(args.expect, problems)
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
