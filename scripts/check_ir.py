#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checks_common import CheckError, expect, record, signoff_run  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, metavar="NAME:CONFIG:LIMIT",
                        help="the top first, then each partition, with its share of the drop in percent")
    parser.add_argument("--total", type=float, required=True, help="limit of the levels' drops added up")
    parser.add_argument("--signoff", action="append", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--expect")
    args = parser.parse_args()

    problems = []
    drops = {}
    for entry in args.level:
        name, config, limit = entry.split(":")
        figures = {"limit_pct": float(limit)}
        level_problems = []
        try:
            folder, report = signoff_run(name, config, args.signoff, figures=["ir_drop_pct"])
            drop = float(report["figures"]["ir_drop_pct"])
            drops[name] = drop
            figures.update({"ir_drop_pct": round(drop, 4), "run": folder})
            if drop > float(limit):
                level_problems.append("%s drops %.3f%%, its share is %.1f%%" % (name, drop, float(limit)))
        except (OSError, ValueError, CheckError) as error:
            level_problems.append(str(error))
        record(args.output, name, {**figures, "passed": not level_problems, "problems": level_problems})
        problems += level_problems

    total = sum(drops.values()) if len(drops) == len(args.level) else None
    if total is not None and total > args.total:
        problems.append("the levels drop %.3f%% together, limit %.1f%%" % (total, args.total))
    record(args.output, "total", {"ir_drop_pct": round(total, 4) if total is not None else None,
                                  "limit_pct": args.total, "passed": not problems, "problems": problems})
    print("%s ir: %s; together %s%% against %.1f%%" % (
        "PASS" if not problems else "FAIL",
        ", ".join("%s %.3f%%" % (name, drop) for name, drop in drops.items()) or "no figures",
        "%.3f" % total if total is not None else "-", args.total))
    for problem in problems:
        print("  " + problem)
    if args.expect:
        return expect(args.expect, problems)
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
