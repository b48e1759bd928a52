#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checks_common import CheckError, expect, record  # noqa: E402
from check_flat import session  # noqa: E402


def query(args, name, database):
    if not os.path.exists(database):
        raise CheckError("%s has no floorplan database (%s)" % (name, database))
    folder = os.path.join(args.work, name)
    environment = {"CHECK_DB": os.path.abspath(database), "CHECK_FIGURES": "figures.txt",
                   "CHECK_LEF": " ".join(os.path.abspath(path) for path in args.lef)}
    session(args.timer, "floorplan_query.tcl", folder, environment, args.timeout, figures=False)
    found = {"blocks": []}
    with open(os.path.join(folder, "figures.txt")) as text:
        for line in text:
            words = line.split()
            try:
                if words[0] in ("core", "die"):
                    found[words[0]] = [float(value) for value in words[1:]]
                    if len(found[words[0]]) != 4:
                        raise ValueError
                elif words[0] in ("logic_area", "physical_area"):
                    found[words[0]] = float(words[1])
                elif words[0] == "block":
                    found["blocks"].append((words[1], words[2], [float(value) for value in words[3:7]]))
                else:
                    raise ValueError
            except (IndexError, ValueError):
                raise CheckError("unparsed line in %s/figures.txt: %s" % (folder, line.strip()))
    if "core" not in found or "logic_area" not in found or "die" not in found:
        raise CheckError("%s/figures.txt lacks the die, the core or the cell area" % folder)
    return found


def partition_figures(args, problems):
    found = query(args, args.partition_master, args.partition_db)
    x0, y0, x1, y1 = found["core"]
    utilization = 100 * found["logic_area"] / ((x1 - x0) * (y1 - y0))
    die = found["die"]
    figures = {"core_um": [round(x1 - x0, 3), round(y1 - y0, 3)],
               "die_um": [round(die[2] - die[0], 3), round(die[3] - die[1], 3)],
               "logic_area_um2": round(found["logic_area"], 1),
               "start_utilization_pct": round(utilization, 2),
               "target_pct": args.utilization, "tolerance_pct": args.utilization_tolerance}
    if abs(utilization - args.utilization) > args.utilization_tolerance:
        problems.append("%s starts at %.2f%% of its core, target %.0f%% within %.1f points" % (
            args.partition_master, utilization, args.utilization, args.utilization_tolerance))
    return figures


def top_figures(args, partition, problems):
    found = query(args, args.top, args.top_db)
    placed = sorted((box for name, master, box in found["blocks"] if master == args.partition_master),
                    key=lambda box: box[0])
    names = [name for name, master, box in sorted(found["blocks"], key=lambda entry: entry[2][0])
             if master == args.partition_master]
    figures = {"partitions": names, "channels_um": [], "limit_um": args.channel_limit}
    if len(placed) != args.partitions:
        problems.append("%s holds %d instances of %s, %d planned" % (
            args.top, len(placed), args.partition_master, args.partitions))
        return figures
    width, height = partition["die_um"]
    for name, box in zip(names, placed):
        size = (round(box[2] - box[0], 3), round(box[3] - box[1], 3))
        if abs(size[0] - width) > 0.01 or abs(size[1] - height) > 0.01:
            problems.append("%s is %.2f x %.2f um in the top, its own die is %.2f x %.2f um" % (
                name, size[0], size[1], width, height))
    for (left, right), west in zip(zip(placed, placed[1:]), names):
        if min(left[3], right[3]) <= max(left[1], right[1]):
            problems.append("%s and its east neighbour share no rows" % west)
            continue
        figures["channels_um"].append(round(right[0] - left[2], 3))
    for index, width in enumerate(figures["channels_um"]):
        if width > args.channel_limit + 0.005 or width < 0:
            problems.append("channel %d between %s and %s is %.2f um, limit %.0f um" % (
                index, names[index], names[index + 1], width, args.channel_limit))
    figures["widest_channel_um"] = max(figures["channels_um"]) if figures["channels_um"] else None
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-db", required=True)
    parser.add_argument("--partition-master", required=True)
    parser.add_argument("--top-db", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partitions", type=int, required=True)
    parser.add_argument("--utilization", type=float, default=50.0)
    parser.add_argument("--utilization-tolerance", type=float, default=1.0)
    parser.add_argument("--channel-limit", type=float, default=40.0)
    parser.add_argument("--lef", action="append", default=[], help="LEF files, where a database is a DEF")
    parser.add_argument("--timer", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--expect")
    args = parser.parse_args()

    partition_problems, top_problems = [], []
    partition, top = {}, {}
    try:
        partition = partition_figures(args, partition_problems)
        top = top_figures(args, partition, top_problems)
    except (OSError, CheckError) as error:
        (top_problems if partition else partition_problems).append(str(error))

    problems = partition_problems + top_problems
    record(args.output, args.partition_master, {**partition, "passed": not partition_problems,
                                                "problems": partition_problems})
    record(args.output, args.top, {**top, "passed": not top_problems and bool(partition), "problems": top_problems})
    print("%s floorplan: %s starts at %s%% of its core; channels between partitions %s um" % (
        "PASS" if not problems else "FAIL", args.partition_master, partition.get("start_utilization_pct", "-"),
        " ".join("%.2f" % width for width in top.get("channels_um", [])) or "-"))
    for problem in problems:
        print("  " + problem)
    if args.expect:
        return expect(args.expect, problems)
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
