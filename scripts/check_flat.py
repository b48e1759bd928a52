#!/usr/bin/env python3
import argparse
import os
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checks_common import CheckError, expect, read_config, read_figures, record, signoff_run  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))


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


def level_inputs(args, build="build"):
    """Netlists and SPEF paths of the flat design at one corner, from each level's sign-off run."""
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
    parser.add_argument("--level", required=True)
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
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--expect")
    args = parser.parse_args()

    figures = {"setup_margin_ns": args.setup_margin, "hold_margin_ns": args.hold_margin, "runs": {}, "scenes": {}}
    problems = []
    try:
        modes = read_config(args.config).get("mode", [])
        if not modes:
            raise CheckError("%s lists no [[mode]]" % args.config)
        runs, netlists, spef = level_inputs(args)
        figures["runs"] = {name: folder for name, (folder, report) in runs.items()}
        for mode in modes:
            for corner in args.corners:
                scene = "%s_%s" % (mode["name"], corner)
                folder = os.path.join(args.work, args.level, scene)
                environment = {
                    "CHECK_LIBERTY": " ".join(path.format(corner=corner) for path in args.liberty),
                    "CHECK_NETLISTS": " ".join(os.path.abspath(path) for path in netlists),
                    "CHECK_TOP": args.level,
                    "CHECK_SPEF": " ".join(path if index % 2 == 0 else os.path.abspath(path)
                                           for index, path in enumerate(spef[corner])),
                    "CHECK_SDC": " ".join(os.path.abspath(path) for path in mode["sdc"]),
                    "CHECK_FIGURES": "figures.txt",
                    "CHECK_REPORTS": ".",
                }
                flat = session(args.timer, "flat_timing.tcl", folder, environment, args.timeout)
                if "setup_ns" not in flat or "hold_ns" not in flat:
                    raise CheckError("no slack in %s/figures.txt" % folder)
                entry = {"flat_setup_ns": round(flat["setup_ns"], 4), "flat_hold_ns": round(flat["hold_ns"], 4),
                         "unannotated_drivers": int(flat.get("unannotated_drivers", -1))}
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
    except (OSError, CheckError) as error:
        problems.append(str(error))

    figures["passed"] = not problems
    figures["problems"] = problems
    record(args.output, args.level, figures)
    print("%s flat %s:" % ("PASS" if not problems else "FAIL", args.level))
    for scene, entry in figures["scenes"].items():
        print("  %-20s setup flat %7.3f levels %7.3f   hold flat %7.3f levels %7.3f ns" % (
            scene, entry["flat_setup_ns"], entry["hier_setup_ns"], entry["flat_hold_ns"], entry["hier_hold_ns"]))
    for problem in problems:
        print("  " + problem)
    if args.expect:
        return expect(args.expect, problems)
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
