#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checks_common import CheckError, expect, read_config, record  # noqa: E402
from check_flat import level_inputs, session  # noqa: E402

WORST_LISTED = 10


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


def read_buses(path):
    """Partition bus to (pin count, worst setup, worst hold) through it, None where no path is timed."""
    buses = {}
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) != 4:
                raise CheckError("unparsed line in %s: %s" % (path, line.strip()))
            try:
                buses[words[0]] = (int(words[1]),) + tuple(None if word == "-" else float(word) for word in words[2:])
            except ValueError:
                raise CheckError("unparsed line in %s: %s" % (path, line.strip()))
    return buses


def owner(name, instances, level):
    return next((instance for instance in instances if name.startswith(instance + "/")), level)


def summary(times, mean):
    worst = max(times, key=lambda name: abs(times[name] - mean))
    return {
        "registers": len(times),
        "earliest_ns": round(min(times.values()), 4),
        "latest_ns": round(max(times.values()), 4),
        "mean_ns": round(sum(times.values()) / len(times), 4),
        "worst_distance_ns": round(times[worst] - mean, 4),
        "worst_register": worst,
    }


def write_table(path, level, corners):
    lines = []
    for corner, entry in corners.items():
        lines += ["%s at %s: mean %.3f ns over %d registers, bar %.3f ns" % (
                      level, corner, entry["insertion_mean_ns"], entry["mean_registers"], entry["bar_ns"]), "",
                  "%-14s %9s %9s %9s %9s %9s %7s %9s" % ("Group", "Registers", "Earliest", "Latest", "Mean",
                                                        "Worst", "Beyond", "Offset"),
                  "%-14s %9s %9s %9s %9s %9s %7s %9s" % ("", "", "ns", "ns", "ns", "ns", "", "ns")]
        for name, group in entry["groups"].items():
            offset = group.get("clock_offset_ns")
            lines.append("%-14s %9d %9.3f %9.3f %9.3f %+9.3f %7d %9s" % (
                name, group["registers"], group["earliest_ns"], group["latest_ns"], group["mean_ns"],
                group["worst_distance_ns"], group["beyond_bar"], "-" if offset is None else "%.3f" % offset))
        lines += ["", "%-24s %5s %10s %10s" % ("Partition pins", "Pins", "Setup ns", "Hold ns")]
        for name, group in entry["groups"].items():
            for bus, pins in group.get("pins", {}).items():
                lines.append("%-24s %5d %10s %10s" % (name + "/" + bus, pins["pins"], *(
                    "-" if pins[key] is None else "%.3f" % pins[key] for key in ("setup_ns", "hold_ns"))))
        lines += ["", "%-64s %9s %9s" % ("Farthest port registers", "Arrival", "Distance")]
        lines += ["%-64s %9.3f %+9.3f" % tuple(worst) for worst in entry["worst"]]
        lines += ["", ""]
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as table:
        table.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="name of the level's sign-off runs and records")
    parser.add_argument("--top", help="the level's module, when its name is not the level's")
    parser.add_argument("--config", required=True)
    parser.add_argument("--partition", action="append", default=[])
    parser.add_argument("--signoff", action="append", required=True)
    parser.add_argument("--build", default="build", help="folder that the configurations' build/ paths stand for")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macros", default="", help="cell name patterns that are no tree sinks")
    parser.add_argument("--controls", default="rst_n scan_en test_mode")
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--bar", nargs=2, type=float, required=True, metavar=("PERCENT", "NS"),
                        help="allowed distance from the mean: the larger of a share of the period and a time")
    parser.add_argument("--offsets", action="store_true",
                        help="print how much later each partition's clock pin must be reached")
    parser.add_argument("--timer", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--expect")
    args = parser.parse_args()

    instances = [instance for entry in args.partition for instance in entry.split(":")[2].split(",")]
    table = os.path.join(args.work, args.level, "groups.txt")
    figures = {"corners": {}, "table": table}
    problems = []
    try:
        modes = read_config(args.config).get("mode", [])
        if not modes:
            raise CheckError("%s lists no [[mode]]" % args.config)
        mode = modes[0]
        figures["mode"] = mode["name"]
        runs, netlists, spef = level_inputs(args, args.build)
        figures["runs"] = {name: folder for name, (folder, report) in runs.items()}
        for corner in args.corners:
            folder = os.path.join(args.work, args.level, "%s_%s" % (mode["name"], corner))
            environment = {
                "CHECK_LIBERTY": " ".join(path.format(corner=corner) for path in args.liberty),
                "CHECK_NETLISTS": " ".join(os.path.abspath(path) for path in netlists),
                "CHECK_TOP": args.top or args.level,
                "CHECK_SPEF": " ".join(path if index % 2 == 0 else os.path.abspath(path)
                                       for index, path in enumerate(spef[corner])),
                "CHECK_SDC": " ".join(os.path.abspath(path) for path in mode["sdc"]),
                "CHECK_MACROS": args.macros or "-",
                "CHECK_CLOCK_PORT": args.clock_port,
                "CHECK_CONTROL_PORTS": args.controls,
                "CHECK_ARRIVALS": "arrivals.txt",
                "CHECK_PINS": "pins.txt",
                "CHECK_FIGURES": "figures.txt",
            }
            period = session(args.timer, "port_skew.tcl", folder, environment, args.timeout).get("period_ns")
            if not period:
                raise CheckError("no clock period in %s/figures.txt" % folder)
            arrivals = read_arrivals(os.path.join(folder, "arrivals.txt"))
            buses = read_buses(os.path.join(folder, "pins.txt"))

            # Port registers by group, the level's own first
            own = {name: time for name, (time, side) in arrivals.items()
                   if owner(name, instances, args.level) == args.level}
            groups = {group: {} for group in [args.level] + instances}
            for name, (time, side) in arrivals.items():
                if side != "inside":
                    groups[owner(name, instances, args.level)][name] = time
            for group, times in groups.items():
                if not times:
                    raise CheckError("%s: no port register traced %s" % (
                        corner, "in the level's own logic" if group == args.level else "into " + group))

            # The mean is the level's own, which its port budgets count from, with the port registers
            # inside the partitions added. A partition's other registers stay out of it.
            inside = [time for group in instances for time in groups[group].values()]
            mean = (sum(own.values()) + sum(inside)) / (len(own) + len(inside))
            own_mean = sum(own.values()) / len(own)
            bar = max(args.bar[0] / 100 * period, args.bar[1])
            ports = {name: time for times in groups.values() for name, time in times.items()}
            farthest = sorted(ports, key=lambda name: -abs(ports[name] - mean))
            entry = {
                "registers": len(arrivals),
                "own_registers": len(own),
                "mean_registers": len(own) + len(inside),
                "port_registers": len(ports),
                "insertion_mean_ns": round(mean, 4),
                "own_mean_ns": round(own_mean, 4),
                "port_insertion_min_ns": round(min(ports.values()), 4),
                "port_insertion_max_ns": round(max(ports.values()), 4),
                "port_skew_ns": round(abs(ports[farthest[0]] - mean), 4),
                "worst_register": farthest[0],
                "bar_ns": round(bar, 4),
                "beyond_bar": sum(abs(time - mean) > bar for time in ports.values()),
                "groups": {},
                "worst": [[name, round(ports[name], 4), round(ports[name] - mean, 4)]
                          for name in farthest[:WORST_LISTED]],
            }
            for group, times in groups.items():
                entry["groups"][group] = summary(times, mean)
                beyond = [name for name, time in times.items() if abs(time - mean) > bar]
                entry["groups"][group]["beyond_bar"] = len(beyond)
                worst = entry["groups"][group]["worst_register"]
                if beyond:
                    where = "" if group == args.level else "of %s " % group
                    problems.append("%s: %d port registers %sbeyond %.3f ns of the mean %.3f ns, worst %s at %.3f ns"
                                    % (corner, len(beyond), where, bar, mean, worst, times[worst]))
                if group == args.level:
                    continue

                # A partition's clock moves all of its registers alike. With every partition moved
                # onto the mean, the mean settles on the level's own, so each offset counts from that.
                offset = own_mean - sum(times.values()) / len(times)
                entry["groups"][group]["clock_offset_ns"] = round(offset, 4)
                pins = {bus.split("/", 1)[1]: {"pins": count, "setup_ns": setup, "hold_ns": hold}
                        for bus, (count, setup, hold) in buses.items() if bus.startswith(group + "/")}
                untimed = sorted(bus for bus, slack in pins.items() if None in (slack["setup_ns"], slack["hold_ns"]))
                if untimed:
                    problems.append("%s: no timed path through %s of %s" % (corner, ", ".join(untimed), group))
                entry["groups"][group]["pins"] = pins
            figures["corners"][corner] = entry
    except (OSError, CheckError) as error:
        problems.append(str(error))

    figures["passed"] = not problems
    figures["problems"] = problems
    record(args.output, args.level, figures)
    if figures["corners"]:
        write_table(table, args.level, figures["corners"])
    print("%s port skew %s:" % ("PASS" if not problems else "FAIL", args.level))
    for corner, entry in figures["corners"].items():
        print("  %-14s %d of %d registers at ports, insertion mean %.3f ns over %d registers, ports %.3f to "
              "%.3f ns, skew %.3f ns against %.3f" % (
                  corner, entry["port_registers"], entry["registers"], entry["insertion_mean_ns"],
                  entry["mean_registers"], entry["port_insertion_min_ns"], entry["port_insertion_max_ns"],
                  entry["port_skew_ns"], entry["bar_ns"]))
        for group, group_figures in entry["groups"].items():
            print("  %-14s %-12s %4d port registers, mean %.3f ns, worst %+.3f ns" % (
                "", group, group_figures["registers"], group_figures["mean_ns"], group_figures["worst_distance_ns"]))
    if args.offsets:
        print("  Clock pin offsets that put each partition's port registers on the mean:")
        for corner, entry in figures["corners"].items():
            for group, group_figures in entry["groups"].items():
                if "clock_offset_ns" in group_figures:
                    print("  %-14s %-12s %+.3f ns" % (corner, group, group_figures["clock_offset_ns"]))
    for problem in problems:
        print("  " + problem)
    if args.expect:
        return expect(args.expect, problems)
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
