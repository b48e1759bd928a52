#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checks_common import CheckError, expect, read_config, read_figures, record  # noqa: E402
from check_flat import level_inputs, session  # noqa: E402


def read_arrivals(path):
    """Register name to (midway arrival, side) in ns, side being input, output, both or inside."""
    arrivals = {}
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) != 4:
                raise CheckError("unparsed line in %s: %s" % (path, line.strip()))
            name, early, late, side = words
            if side == "none":
                raise CheckError("register %s has no clock pin" % name)
            try:
                arrivals[name] = ((float(early) + float(late)) / 2, side)
            except ValueError:
                raise CheckError("register %s has no clock arrival (%s %s)" % (name, early, late))
    return arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--partition", action="append", default=[])
    parser.add_argument("--signoff", action="append", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macros", default="", help="cell name patterns that are no tree sinks")
    parser.add_argument("--controls", default="rst_n scan_en test_mode")
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--bar", nargs=2, type=float, required=True, metavar=("PERCENT", "NS"),
                        help="allowed distance from the mean: the larger of a share of the period and a time")
    parser.add_argument("--timer", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--expect")
    args = parser.parse_args()

    figures = {"corners": {}}
    problems = []
    try:
        modes = read_config(args.config).get("mode", [])
        if not modes:
            raise CheckError("%s lists no [[mode]]" % args.config)
        mode = modes[0]
        figures["mode"] = mode["name"]
        runs, netlists, spef = level_inputs(args)
        figures["runs"] = {name: folder for name, (folder, report) in runs.items()}
        for corner in args.corners:
            folder = os.path.join(args.work, args.level, "%s_%s" % (mode["name"], corner))
            environment = {
                "CHECK_LIBERTY": " ".join(path.format(corner=corner) for path in args.liberty),
                "CHECK_NETLISTS": " ".join(os.path.abspath(path) for path in netlists),
                "CHECK_TOP": args.level,
                "CHECK_SPEF": " ".join(path if index % 2 == 0 else os.path.abspath(path)
                                       for index, path in enumerate(spef[corner])),
                "CHECK_SDC": " ".join(os.path.abspath(path) for path in mode["sdc"]),
                "CHECK_MACROS": args.macros or "-",
                "CHECK_CLOCK_PORT": args.clock_port,
                "CHECK_CONTROL_PORTS": args.controls,
                "CHECK_ARRIVALS": "arrivals.txt",
                "CHECK_FIGURES": "figures.txt",
            }
            period = session(args.timer, "port_skew.tcl", folder, environment, args.timeout).get("period_ns")
            if not period:
                raise CheckError("no clock period in %s/figures.txt" % folder)
            arrivals = read_arrivals(os.path.join(folder, "arrivals.txt"))
            ports = {name: time for name, (time, side) in arrivals.items() if side != "inside"}
            if not ports:
                raise CheckError("%s: no register on a port path" % corner)
            # The level's port budgets count from the mean over its own registers, as in its own
            # sign-off run, so the partitions' registers are left out of the mean, though not out
            # of the port registers.
            partitions = tuple(instance + "/" for entry in args.partition
                               for instance in entry.split(":")[2].split(","))
            own = [time for name, (time, side) in arrivals.items() if not name.startswith(partitions)]
            inside = [time for name, (time, side) in arrivals.items() if name.startswith(partitions)]
            if not own:
                raise CheckError("%s: no register of the level's own" % corner)
            mean = sum(own) / len(own)
            bar = max(args.bar[0] / 100 * period, args.bar[1])
            worst = max(ports, key=lambda name: abs(ports[name] - mean))
            beyond = sorted(name for name, time in ports.items() if abs(time - mean) > bar)
            figures["corners"][corner] = {
                "registers": len(arrivals),
                "port_registers": len(ports),
                "own_registers": len(own),
                "insertion_mean_ns": round(mean, 4),
                "partition_mean_ns": round(sum(inside) / len(inside), 4) if inside else None,
                "port_insertion_min_ns": round(min(ports.values()), 4),
                "port_insertion_max_ns": round(max(ports.values()), 4),
                "port_skew_ns": round(abs(ports[worst] - mean), 4),
                "worst_register": worst,
                "bar_ns": round(bar, 4),
                "beyond_bar": len(beyond),
            }
            if beyond:
                problems.append("%s: %d port registers beyond %.3f ns of the mean %.3f ns, worst %s at %.3f ns" % (
                    corner, len(beyond), bar, mean, worst, ports[worst]))
    except (OSError, CheckError) as error:
        problems.append(str(error))

    figures["passed"] = not problems
    figures["problems"] = problems
    record(args.output, args.level, figures)
    print("%s port skew %s:" % ("PASS" if not problems else "FAIL", args.level))
    for corner, entry in figures["corners"].items():
        print("  %-14s %d of %d registers at ports, insertion mean %.3f ns over %d own registers, ports %.3f to "
              "%.3f ns, skew %.3f ns against %.3f" % (
                  corner, entry["port_registers"], entry["registers"], entry["insertion_mean_ns"],
                  entry["own_registers"], entry["port_insertion_min_ns"], entry["port_insertion_max_ns"],
                  entry["port_skew_ns"], entry["bar_ns"]))
        if entry["partition_mean_ns"] is not None:
            print("  %-14s partitions' registers: mean %.3f ns" % ("", entry["partition_mean_ns"]))
    for problem in problems:
        print("  " + problem)
    if args.expect:
        return expect(args.expect, problems)
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
