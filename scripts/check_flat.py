#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checks_common import CheckError, expect, read_config, read_figures, record, signoff_run  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))

# Port groups of the partition's budget table. A port outside them is a group of its own.
GROUPS = [
    ("ev_valid, ev_data", r"ev_(valid|data)\["),
    ("ev_ready", r"ev_ready\["),
    ("fl_ready", r"fl_ready$"),
    ("fl_ outputs", r"fl_"),
    ("cfg_ inputs", r"cfg_(valid|write|arm|addr|wdata)\b"),
    ("cfg_rdata, cfg_lane_error", r"cfg_(rdata|lane_error)\["),
    ("rst_n", r"rst_n$"),
    ("scan_in", r"scan_in\["),
    ("scan_out", r"scan_out\["),
]


def session(timer, script, folder, environment, timeout, figures=True):
    """One session of the timer command on a Tcl script; its figures, or an error."""
    os.makedirs(folder, exist_ok=True)
    environment = dict(os.environ, **environment)
    log_path = os.path.join(folder, "session.log")
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(shlex.split(timer) + [os.path.join(HERE, script)], cwd=folder,
                                    env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckError("timing session timed out after %d s (%s)" % (timeout, log_path))
    if status:
        raise CheckError("timing session exited %d (%s)" % (status, log_path))
    return read_figures(os.path.join(folder, "figures.txt")) if figures else None


def group_of(port):
    for label, pattern in GROUPS:
        if re.match(pattern, port):
            return label
    return re.sub(r"\[\d+\]$", "", port)


def read_budgets(path):
    """The clock period less its setup uncertainty, and each port's maximum and minimum input or
    output delay, from the constraints that a session wrote out."""
    periods, uncertainty, budgets, minimums = [], 0.0, {}, {}
    with open(path) as text:
        for line in text:
            match = re.match(r"create_clock .*-period ([\d.]+)", line)
            if match:
                periods.append(float(match.group(1)))
            match = re.match(r"set_clock_uncertainty -setup ([\d.]+)", line)
            if match:
                uncertainty = float(match.group(1))
            match = re.match(r"set_(input|output)_delay ([-\d.]+) .*-max .*\[get_ports \{(.+)\}\]$", line)
            if match:
                budgets[match.group(3)] = max(budgets.get(match.group(3), -1e9), float(match.group(2)))
            match = re.match(r"set_(input|output)_delay ([-\d.]+) .*-min .*\[get_ports \{(.+)\}\]$", line)
            if match:
                minimums[match.group(3)] = min(minimums.get(match.group(3), 1e9), float(match.group(2)))
    if len(periods) != 1:
        raise CheckError("%s has %d clocks, where the budgets need exactly one" % (path, len(periods)))
    if not budgets:
        raise CheckError("%s sets no maximum input or output delay" % path)
    return periods[0] - uncertainty, budgets, minimums


def read_through(path):
    """Worst setup slack through each pin, None where no timed path passes."""
    slacks = {}
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) != 2:
                raise CheckError("unparsed line in %s: %s" % (path, line.strip()))
            try:
                slacks[words[0]] = None if words[1] == "none" else float(words[1])
            except ValueError:
                raise CheckError("unparsed slack in %s: %s" % (path, line.strip()))
    return slacks


def compare_budgets(mode, partition_folder, flat_folder, instances, tolerance, earliest=False):
    """Per instance and port group, the pin whose top side comes closest to its budget or past it.
    The top side is budget + partition slack - flat slack, and the partition side is what is
    left of the period after the budget and the partition's slack. With earliest, the hold slacks
    and the minimum budgets are compared the same way: the top side is then the earliest arrival
    at the pin after the partition's mean clock, which must not come before the minimum budget."""
    window, budgets, minimums = read_budgets(os.path.join(partition_folder, "constraints.sdc"))
    name = "through_min.txt" if earliest else "through.txt"
    own = read_through(os.path.join(partition_folder, name))
    flat = read_through(os.path.join(flat_folder, name))
    side = "hold" if earliest else "setup"
    rows, problems = {}, []
    for instance in instances:
        for port, budget in sorted((minimums if earliest else budgets).items()):
            pin = "%s/%s" % (instance, port)
            if own.get(port) is None or flat.get(pin) is None:
                problems.append("%s %s: no timed %s path through %s" % (
                    mode, pin, side, "the partition's port" if own.get(port) is None else "the flat design's pin"))
                continue
            margin = flat[pin] - own[port]
            row = {"pin": port, "budget_ns": round(budget, 4),
                   "top_side_ns": round(budget + margin if earliest else budget - margin, 4),
                   "margin_ns": round(margin, 4), "flat_slack_ns": round(flat[pin], 4),
                   "partition_slack_ns": round(own[port], 4)}
            if not earliest:
                row["partition_side_ns"] = round(window - budget - own[port], 4)
            rows.setdefault(instance, {}).setdefault(group_of(port), []).append(row)

    order = [label for label, pattern in GROUPS]
    groups = {}
    for instance, by_group in rows.items():
        for group in sorted(by_group, key=lambda name: (order.index(name) if name in order else len(order), name)):
            pins = by_group[group]
            worst = dict(min(pins, key=lambda row: row["margin_ns"]), pins=len(pins),
                         over=sum(row["margin_ns"] < -tolerance for row in pins))
            groups.setdefault(instance, {})[group] = worst
            if worst["over"] and earliest:
                problems.append("%s %s %s: earliest top side %.3f ns against a minimum budget of %.3f ns at %s "
                                "(%d of %d pins under)" % (mode, instance, group, worst["top_side_ns"],
                                                          worst["budget_ns"], worst["pin"], worst["over"], worst["pins"]))
            elif worst["over"]:
                problems.append("%s %s %s: top side %.3f ns against a budget of %.3f ns at %s (%d of %d pins over)" % (
                    mode, instance, group, worst["top_side_ns"], worst["budget_ns"], worst["pin"], worst["over"],
                    worst["pins"]))
    return groups, problems


def budget_table(budgets, corner=None):
    lines = ["%-6s %-8s %-26s %-18s %7s %9s %9s %7s  %s" % (
        "Mode", "Instance", "Group", "Worst pin", "Budget", "Top side", "Partition", "Margin", "Over")]
    for mode, instances in budgets.items():
        for instance, rows in (instances[corner] if corner else instances).items():
            for group, row in rows.items():
                partition = "%9.3f" % row["partition_side_ns"] if "partition_side_ns" in row else "%9s" % "-"
                lines.append("%-6s %-8s %-26s %-18s %7.3f %9.3f %s %7.3f  %d of %d" % (
                    mode, instance, group, row["pin"], row["budget_ns"], row["top_side_ns"],
                    partition, row["margin_ns"], row["over"], row["pins"]))
    return lines


def level_inputs(args, build=None):
    """Netlists and SPEF paths of the flat design at one corner, from each level's sign-off run."""
    build = build or args.build
    top_folder, top_report = signoff_run(args.level, args.config, args.signoff, build=build,
                                         files=["layout/final.v"] + ["parasitics/%s.spef" % c for c in args.corners])
    runs = {args.level: (top_folder, top_report)}
    netlists = [os.path.join(top_folder, "layout", "final.v")]
    spef = {corner: [".", os.path.join(top_folder, "parasitics", corner + ".spef")] for corner in args.corners}
    for entry in args.partition:
        name, config, instances = entry.split(":")
        folder, report = signoff_run(name, config, args.signoff, build=build,
                                     files=["layout/final.v"] + ["parasitics/%s.spef" % c for c in args.corners])
        runs[name] = (folder, report)
        netlists.append(os.path.join(folder, "layout", "final.v"))
        for corner in args.corners:
            for instance in instances.split(","):
                spef[corner] += [instance, os.path.join(folder, "parasitics", corner + ".spef")]
    return runs, netlists, spef


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="name of the level's sign-off runs and records")
    parser.add_argument("--top", help="the level's module, when its name is not the level's")
    parser.add_argument("--config", required=True)
    parser.add_argument("--partition", action="append", default=[],
                        help="NAME:CONFIG:INSTANCE,INSTANCE for each hardened partition")
    parser.add_argument("--signoff", action="append", required=True, help="folder of sign-off runs")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="{corner} stands for the corner")
    parser.add_argument("--timer", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--setup-margin", type=float, default=0.10)
    parser.add_argument("--hold-margin", type=float, default=0.05)
    parser.add_argument("--budget-corner", default="ss_100C_1v60")
    parser.add_argument("--budget-tolerance", type=float, default=0.0)
    parser.add_argument("--build", help="build folder, where the configurations say build/")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--expect")
    args = parser.parse_args()

    figures = {"setup_margin_ns": args.setup_margin, "hold_margin_ns": args.hold_margin, "runs": {}, "scenes": {},
               "budget_corner": args.budget_corner, "budget_tolerance_ns": args.budget_tolerance, "budgets": {},
               "minimum_budgets": {}}
    problems = []
    partitions = [entry.split(":") for entry in args.partition]
    instances = [instance for name, config, names in partitions for instance in names.split(",")]
    try:
        modes = read_config(args.config).get("mode", [])
        if not modes:
            raise CheckError("%s lists no [[mode]]" % args.config)
        runs, netlists, spef = level_inputs(args)
        figures["runs"] = {name: folder for name, (folder, report) in runs.items()}
        if partitions and args.budget_corner not in args.corners:
            raise CheckError("the budgets are compared at %s, which is not among the corners" % args.budget_corner)
        for mode in modes:
            for corner in args.corners:
                scene = "%s_%s" % (mode["name"], corner)
                folder = os.path.join(args.work, args.level, scene)
                environment = {
                    "CHECK_LIBERTY": " ".join(path.format(corner=corner) for path in args.liberty),
                    "CHECK_NETLISTS": " ".join(os.path.abspath(path) for path in netlists),
                    "CHECK_TOP": args.top or args.level,
                    "CHECK_SPEF": " ".join(path if index % 2 == 0 else os.path.abspath(path)
                                           for index, path in enumerate(spef[corner])),
                    "CHECK_SDC": " ".join(os.path.abspath(path) for path in mode["sdc"]),
                    "CHECK_FIGURES": "figures.txt",
                    "CHECK_REPORTS": ".",
                }
                at_budget_corner = bool(partitions) and corner == args.budget_corner
                if partitions:
                    environment["CHECK_THROUGH"] = " ".join(instances)
                flat = session(args.timer, "flat_timing.tcl", folder, environment, args.timeout)
                if "setup_ns" not in flat or "hold_ns" not in flat:
                    raise CheckError("no slack in %s/figures.txt" % folder)
                entry = {"flat_setup_ns": round(flat["setup_ns"], 4), "flat_hold_ns": round(flat["hold_ns"], 4),
                         "unannotated_drivers": int(flat.get("unannotated_drivers", -1))}
                if "top_mean_clock_ns" in flat:
                    entry["top_mean_clock_ns"] = round(flat["top_mean_clock_ns"], 4)
                for side in ("setup", "hold"):
                    key = "%s_slack_%s_ns" % (side, scene)
                    values = [report["figures"].get(key) for folder_, report in runs.values()]
                    if None in values:
                        raise CheckError("a sign-off report of %s lacks %s" % (", ".join(runs), key))
                    entry["hier_%s_ns" % side] = round(min(values), 4)
                    entry["%s_difference_ns" % side] = round(entry["flat_%s_ns" % side] - min(values), 4)
                figures["scenes"][scene] = entry
                if entry["unannotated_drivers"]:
                    problems.append("%s: %d loaded drivers lack parasitics (%s/annotation.rpt)" % (
                        scene, entry["unannotated_drivers"], folder))
                if flat["setup_ns"] < 0 or flat["hold_ns"] < 0:
                    problems.append("%s: flat slack is negative (setup %.3f, hold %.3f ns)" % (
                        scene, flat["setup_ns"], flat["hold_ns"]))
                # Budgets may be pessimistic. The levels must never claim more slack than flat.
                if -entry["setup_difference_ns"] > args.setup_margin:
                    problems.append("%s: flat setup %.3f ns against %.3f by the levels, worse by more than %.2f ns" % (
                        scene, flat["setup_ns"], entry["hier_setup_ns"], args.setup_margin))
                if -entry["hold_difference_ns"] > args.hold_margin:
                    problems.append("%s: flat hold %.3f ns against %.3f by the levels, worse by more than %.2f ns" % (
                        scene, flat["hold_ns"], entry["hier_hold_ns"], args.hold_margin))

                # PORT BUDGETS
                # Each partition alone, with its own SDC of the mode, against the flat design
                for name, config, names in partitions:
                    sdc = [entry["sdc"] for entry in read_config(config).get("mode", []) if entry["name"] == mode["name"]]
                    if not sdc:
                        raise CheckError("%s has no mode %s" % (config, mode["name"]))
                    partition_folder = os.path.join(folder, name)
                    run = os.path.abspath(runs[name][0])
                    partition = dict(environment, CHECK_NETLISTS=os.path.join(run, "layout", "final.v"),
                                     CHECK_TOP=name, CHECK_THROUGH=".",
                                     CHECK_SPEF=". " + os.path.join(run, "parasitics", corner + ".spef"),
                                     CHECK_SDC=" ".join(os.path.abspath(path) for path in sdc[0]))
                    session(args.timer, "flat_timing.tcl", partition_folder, partition, args.timeout, figures=False)
                    if at_budget_corner:
                        groups, misses = compare_budgets(mode["name"], partition_folder, folder, names.split(","),
                                                         args.budget_tolerance)
                        figures["budgets"].setdefault(mode["name"], {}).update(groups)
                        problems += misses
                    groups, misses = compare_budgets(mode["name"], partition_folder, folder, names.split(","),
                                                     args.budget_tolerance, earliest=True)
                    figures["minimum_budgets"].setdefault(mode["name"], {}).setdefault(corner, {}).update(groups)
                    problems += ["%s %s" % (corner, miss) for miss in misses]
    except (OSError, CheckError) as error:
        problems.append(str(error))

    figures["passed"] = not problems
    figures["problems"] = problems
    record(args.output, args.level, figures)
    print("%s flat %s:" % ("PASS" if not problems else "FAIL", args.level))
    for scene, entry in figures["scenes"].items():
        print("  %-20s setup flat %7.3f levels %7.3f   hold flat %7.3f levels %7.3f ns" % (
            scene, entry["flat_setup_ns"], entry["hier_setup_ns"], entry["flat_hold_ns"], entry["hier_hold_ns"]))
    if figures["budgets"]:
        table = budget_table(figures["budgets"])
        with open(os.path.join(args.work, args.level, "budgets.txt"), "w") as output:
            output.write("\n".join(table) + "\n")
        print("  Port budgets at %s, setup, ns:" % args.budget_corner)
        for line in table:
            print("  " + line)
    for corner in args.corners if figures["minimum_budgets"] else []:
        table = budget_table(figures["minimum_budgets"], corner)
        with open(os.path.join(args.work, args.level, "minimum_budgets_%s.txt" % corner), "w") as output:
            output.write("\n".join(table) + "\n")
        print("  Minimum port budgets at %s, hold, ns:" % corner)
        for line in table:
            print("  " + line)
    for problem in problems:
        print("  " + problem)
    if args.expect:
        return expect(args.expect, problems)
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
