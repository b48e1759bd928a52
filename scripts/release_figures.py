#!/usr/bin/env python3
"""Tables of the own checks' records for the documents.

Reads the records that the own checks leave in build/checks (scan, flat, port-skew, ir,
density, tracks, views) and writes the figures of one layout as reStructuredText between the
markers of a document's generated part:

    .. figures: begin checks
    ...
    .. figures: end checks

Every record must name the same commit, which the tables then give with the runs named on the
command line. A record that is missing, failed, or lacks a figure stops the script.
"""
import argparse
import json
import os
import re
import sys

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]


def load(folder, name):
    path = os.path.join(folder, name + ".json")
    if not os.path.exists(path):
        sys.exit("%s is missing" % path)
    with open(path) as handle:
        return json.load(handle)


def table(header, rows):
    """A simple table, each column as wide as its widest cell."""
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def ns(value, digits=3):
    if value is None:
        sys.exit("a figure is missing")
    return "%.*f" % (digits, value)


class Records:
    def __init__(self, folder):
        self.scan = load(folder, "scan")
        self.flat = load(folder, "flat")
        self.skew = load(folder, "port-skew")
        self.ir = load(folder, "ir")
        self.density = load(folder, "density")
        self.tracks = load(folder, "tracks")
        self.views = load(folder, "views")
        commits = set()
        for name, record in [("scan", self.scan), ("flat", self.flat), ("port-skew", self.skew),
                             ("ir", self.ir), ("density", self.density), ("tracks", self.tracks),
                             ("views", self.views)]:
            for level, entry in record.items():
                if not isinstance(entry, dict) or "passed" not in entry:
                    continue
                if not entry["passed"]:
                    sys.exit("%s of %s did not pass" % (name, level))
                commits.add(entry["commit"])
        if len(commits) != 1:
            sys.exit("the records name commits %s" % ", ".join(sorted(commits)))
        self.commit = commits.pop()


def checks_part(records, runs):
    out = []
    out.append("Figures of the own checks on the sign-off runs %s at commit ``%s``, written by"
               % (runs, records.commit))
    out.append("``scripts/release_figures.py`` from the records in ``build/checks``.")
    out.append("")

    out.append("Scan shift, chains traced in the routed netlists:")
    out.append("")
    rows = []
    for level in ["corr_quad", "sabine_corr"]:
        entry = records.scan[level]
        lengths = sorted({chain["length"] for chain in entry["chains"]})
        mismatches = sum(chain["mismatches"] + chain["unknown"] for chain in entry["chains"])
        rows.append([level, len(entry["chains"]), " to ".join(str(x) for x in (lengths[0], lengths[-1]))
                     if len(lengths) > 1 else lengths[0], "{:,}".format(entry["flops"]),
                     entry["flops_off_chains"], mismatches])
    out += table(["Level", "Chains", "Flops a chain", "Flops", "Off the chains", "Bits wrong"], rows)
    out.append("")

    flat = records.flat["sabine_corr"]
    out.append("Flat timing of the top with the partitions' netlists against the levels' own timing,")
    out.append("worst slacks in ns:")
    out.append("")
    rows = []
    for scene in sorted(flat["scenes"]):
        entry = flat["scenes"][scene]
        mode, corner = scene.split("_", 1)
        rows.append([mode, corner, ns(entry["flat_setup_ns"]), ns(entry["hier_setup_ns"]),
                     ns(entry["flat_hold_ns"]), ns(entry["hier_hold_ns"])])
    out += table(["Mode", "Corner", "Flat setup", "Levels' setup", "Flat hold", "Levels' hold"], rows)
    out.append("")

    out.append("Partition budgets path by path in the functional mode, the smallest margin of each")
    out.append("port group over the four partitions (maximum budgets at %s, minimum budgets at"
               % flat["budget_corner"])
    out.append("each corner), in ns:")
    out.append("")
    rows = []
    groups = sorted({group for instance in flat["budgets"]["func"].values() for group in instance})
    for group in groups:
        worst = None
        for instance, entries in sorted(flat["budgets"]["func"].items()):
            entry = entries.get(group)
            if entry is None or entry.get("margin_ns") is None:
                continue
            if worst is None or entry["margin_ns"] < worst[1]["margin_ns"]:
                worst = (instance, entry)
        if worst:
            rows.append(["``%s``" % group, "maximum", flat["budget_corner"], worst[0], "``%s``" % worst[1]["pin"],
                         ns(worst[1]["budget_ns"], 2), ns(worst[1]["top_side_ns"]), ns(worst[1]["margin_ns"])])
        for corner in sorted(flat["minimum_budgets"]["func"]):
            worst = None
            for instance, entries in sorted(flat["minimum_budgets"]["func"][corner].items()):
                entry = entries.get(group)
                if entry is None or entry.get("margin_ns") is None:
                    continue
                if worst is None or entry["margin_ns"] < worst[1]["margin_ns"]:
                    worst = (instance, entry)
            if worst:
                rows.append(["``%s``" % group, "minimum", corner, worst[0], "``%s``" % worst[1]["pin"],
                             ns(worst[1]["budget_ns"], 2), ns(worst[1]["top_side_ns"]),
                             ns(worst[1]["margin_ns"])])
    out += table(["Group", "Budget", "Corner", "Instance", "Pin", "Budget, ns", "Top side", "Margin"], rows)
    out.append("")

    out.append("Port registers' clock arrival against the mean of the level's own registers, partitions")
    out.append("traced, in ns (the bar is 0.5 ns at ss_100C_1v60 for the top):")
    out.append("")
    rows = []
    for level in ["corr_quad", "sabine_corr"]:
        for corner in CORNERS:
            entry = records.skew[level]["corners"].get(corner)
            if entry is None:
                continue
            rows.append([level, corner, "{:,}".format(entry["port_registers"]), ns(entry["own_mean_ns"]),
                         ns(entry["port_insertion_min_ns"]), ns(entry["port_insertion_max_ns"]),
                         ns(entry["port_skew_ns"]), ns(entry["bar_ns"], 2)])
    out += table(["Level", "Corner", "Port registers", "Mean", "Earliest", "Latest", "Farthest", "Bar"], rows)
    out.append("")
    entry = records.skew["sabine_corr"]["corners"]["ss_100C_1v60"]
    rows = []
    for group, values in entry["groups"].items():
        rows.append([group, values["registers"], ns(values["earliest_ns"]), ns(values["latest_ns"]),
                     ns(values["worst_distance_ns"]), "``%s``" % values["worst_register"]])
    out.append("At the top, ss_100C_1v60, by group:")
    out.append("")
    out += table(["Group", "Registers", "Earliest", "Latest", "Farthest from the mean", "Register"], rows)
    out.append("")

    ir = records.ir
    out.append("Static IR drop at the workload's power: %.3f%% in the partition (limit %.1f%%), %.3f%% at"
               % (ir["corr_quad"]["ir_drop_pct"], ir["corr_quad"]["limit_pct"], ir["sabine_corr"]["ir_drop_pct"]))
    out.append("the top (limit %.1f%%), %.3f%% together (limit %.1f%%)."
               % (ir["sabine_corr"]["limit_pct"], ir["total"]["ir_drop_pct"], ir["total"]["limit_pct"]))
    out.append("")

    out.append("Metal density of the GDS files, in percent:")
    out.append("")
    rows = []
    for level in ["corr_quad", "sabine_corr"]:
        entry = records.density[level]
        rows.append([level] + ["%.2f" % entry["%s_density_pct" % layer] for layer in
                               ["li1", "m1", "m2", "m3", "m4", "m5"]])
    out += table(["Level", "li1", "met1", "met2", "met3", "met4", "met5"], rows)
    out.append("")

    tracks = records.tracks["sabine_corr"]
    out.append("The top's routed wire off its layer's tracks (limit %.0f%%):" % tracks["limit_pct"])
    out.append("")
    rows = []
    for layer, entry in tracks["layers"].items():
        rows.append([layer, "%.1f" % entry["wire_mm"], "%.1f" % entry["off_track_mm"], "%.2f" % entry["off_track_pct"]])
    rows.append(["all", "%.1f" % tracks["wire_mm"], "%.1f" % tracks["off_track_mm"], "%.2f" % tracks["off_track_pct"]])
    out += table(["Layer", "Wire, mm", "Off the tracks, mm", "Share, %"], rows)
    return out


def integration_part(records, runs):
    views = records.views["sabine_corr"]
    out = []
    out.append("Figures of the hand-off views of the sign-off runs %s at commit ``%s``, as the"
               % (runs, records.commit))
    out.append("consumer check read them, written by ``scripts/release_figures.py`` from its record.")
    out.append("")
    out.append("Clock insertion delay on ``clk`` in the functional views (rising edge, no slew at the pin):")
    out.append("")
    rows = []
    for corner in CORNERS:
        entry = views["timed"]["sabine_corr_%s" % corner]
        rows.append([corner, ns(entry["insertion_ns"][0], 2), ns(entry["insertion_ns"][1], 2)])
    out += table(["Corner", "Earliest, ns", "Latest, ns"], rows)
    out.append("")
    out.append("Worst slack of each port group in the consumer check, every port timed, in ns:")
    out.append("")
    rows = []
    for mode in ["func", "shift"]:
        for corner in CORNERS:
            name = "sabine_corr_%s" % corner if mode == "func" else "sabine_corr_shift_%s" % corner
            entry = views["timed"][name]
            for group, values in entry["groups"].items():
                if values.get("held", 0) >= values["ports"]:
                    continue
                rows.append([mode, corner, "``%s``" % group, values["ports"],
                             ns(values["setup_ns"]) if values["setup_ns"] is not None else "no arc",
                             ns(values["hold_ns"]) if values["hold_ns"] is not None else "no arc"])
    out += table(["Mode", "Corner", "Group", "Ports", "Setup", "Hold"], rows)
    return out


def update(document, part, lines):
    with open(document) as handle:
        text = handle.read()
    begin = ".. figures: begin %s\n" % part
    end = ".. figures: end %s\n" % part
    if text.count(begin) != 1 or text.count(end) != 1:
        sys.exit("%s has no single pair of markers for %s" % (document, part))
    head, rest = text.split(begin)
    _, tail = rest.split(end)
    with open(document, "w") as handle:
        handle.write(head + begin + "\n" + "\n".join(lines) + "\n\n" + end + tail)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--records", default="build/checks")
    parser.add_argument("--runs", required=True, help="the sign-off runs' names, as the tables give them")
    parser.add_argument("--checks", help="document whose 'checks' part is written")
    parser.add_argument("--integration", help="document whose 'integration' part is written")
    args = parser.parse_args()
    records = Records(args.records)
    if args.checks:
        update(args.checks, "checks", checks_part(records, args.runs))
    if args.integration:
        update(args.integration, "integration", integration_part(records, args.runs))
    if not args.checks and not args.integration:
        print("\n".join(checks_part(records, args.runs) + [""] + integration_part(records, args.runs)))


if __name__ == "__main__":
    main()
