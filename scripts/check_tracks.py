#!/usr/bin/env python3
import argparse
import json
import os
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checks_common import CheckError, expect, record  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limit", type=float, required=True, help="most share of wire off the tracks, percent")
    parser.add_argument("--reader", default="openroad -python -exit")
    parser.add_argument("--work", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--expect")
    args = parser.parse_args()

    figures = {"def": args.def_file, "limit_pct": args.limit}
    problems = []
    try:
        if not os.path.exists(args.def_file):
            raise CheckError("%s has no routed DEF (%s)" % (args.level, args.def_file))
        os.makedirs(args.work, exist_ok=True)
        log_path = os.path.join(args.work, args.level + ".log")
        result_path = os.path.join(args.work, args.level + ".json")
        if os.path.exists(result_path):
            os.remove(result_path)
        command = shlex.split(args.reader) + [os.path.join(HERE, "track_share.py"), args.def_file, result_path] + args.lef
        with open(log_path, "w") as log:
            try:
                status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
            except subprocess.TimeoutExpired:
                raise CheckError("track reading timed out after %d s (%s)" % (args.timeout, log_path))
        if status or not os.path.exists(result_path):
            raise CheckError("track reading exited %d without figures (%s)" % (status, log_path))
        with open(result_path) as text:
            result = json.load(text)
        if result["wire_mm"] <= 0:
            raise CheckError("%s has no routed signal wire" % args.level)
        share = 100.0 * result["off_track_mm"] / result["wire_mm"]
        figures.update(result)
        figures["off_track_pct"] = round(share, 2)
        for layer in result["layers"].values():
            layer["off_track_pct"] = round(100.0 * layer["off_track_mm"] / layer["wire_mm"], 2) if layer["wire_mm"] else 0.0
        if share > args.limit:
            problems.append("%s: %.2f%% of the routed wire lies off the tracks, over %.1f%%" % (args.level, share, args.limit))
    except (OSError, KeyError, ValueError, CheckError) as error:
        problems.append(str(error))

    figures["passed"] = not problems
    figures["problems"] = problems
    record(args.output, args.level, figures)
    print("%s tracks %s: %s" % ("PASS" if not problems else "FAIL", args.level,
                                "%.2f%% of %.1f mm off the tracks" % (figures["off_track_pct"], figures["wire_mm"])
                                if "off_track_pct" in figures else "no figures"))
    for name, layer in sorted(figures.get("layers", {}).items()):
        print("  %-5s %9.1f mm  %6.2f%% off" % (name, layer["wire_mm"], layer["off_track_pct"]))
    for problem in problems:
        print("  " + problem)
    if args.expect:
        return expect(args.expect, problems)
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
