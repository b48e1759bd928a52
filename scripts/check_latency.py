#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checks_common import expect, record, stale  # noqa: E402

BANKS = 8


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlists", required=True, help="what the run simulated, for the record")
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", type=int, required=True)
    parser.add_argument("--bound", type=int, default=6)
    parser.add_argument("--output", required=True)
    parser.add_argument("--stamp", action="append", default=[], help="flow stamp that must exist")
    parser.add_argument("--require", action="append", default=[], help="a source of the netlists that must exist")
    parser.add_argument("--expect")
    args = parser.parse_args()

    problems = ["%s is missing" % path for path in args.require if not os.path.exists(path)]
    problems += stale(args.stamp)
    problems += ["%s is missing" % path for path in args.netlists.split()
                 if not os.path.exists(path) and path not in args.require]
    flush, drain, beats, errors, passed_line = {}, {}, {}, [], False
    try:
        with open(args.log) as log:
            for line in log:
                match = re.match(r"^FIGURE (flush|drain)_latency_bank(\d+) (\d+)$", line.strip())
                if match:
                    (flush if match.group(1) == "flush" else drain)[int(match.group(2))] = int(match.group(3))
                match = re.match(r"^bank (\d+): (\d+) flush beats, (\d+) drain reads$", line.strip())
                if match:
                    beats[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
                if line.startswith("ERROR"):
                    errors.append(line.strip())
                if line.strip() == "LATENCY PASS":
                    passed_line = True
    except OSError as error:
        problems.append(str(error))
    if args.status:
        problems.append("simulator exited %d (log %s)" % (args.status, args.log))
    problems += errors[:5]
    if not passed_line:
        problems.append("the bench did not print LATENCY PASS")
    if not flush and not drain and not beats:
        problems.append("no latency figures for any bank")
    for bank in range(BANKS if flush or drain or beats else 0):
        if bank not in flush or bank not in drain or bank not in beats:
            problems.append("bank %d: no latency figures" % bank)
        elif flush[bank] > args.bound or drain[bank] > args.bound or 0 in beats[bank]:
            problems.append("bank %d: flush %d and drain %d cycles over %d flush beats and %d drain reads" % (
                bank, flush[bank], drain[bank], beats[bank][0], beats[bank][1]))
    figures = {
        "files": args.netlists.split(),
        "bound_cycles": args.bound,
        "flush_cycles": [flush.get(bank) for bank in range(BANKS)],
        "drain_cycles": [drain.get(bank) for bank in range(BANKS)],
        "flush_beats": [beats.get(bank, (None, None))[0] for bank in range(BANKS)],
        "drain_reads": [beats.get(bank, (None, None))[1] for bank in range(BANKS)],
        "passed": not problems,
        "problems": problems,
    }
    record(args.output, args.level, figures)
    print("%s latency %s: flush %s, drain %s cycles by bank, bound %d" % (
        "PASS" if not problems else "FAIL", args.level, figures["flush_cycles"], figures["drain_cycles"], args.bound))
    for problem in problems:
        print("  " + problem)
    if args.expect:
        return expect(args.expect, problems)
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
