#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import textwrap
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))

# bufinv is an inverter, whatever its name says
REPEATER = re.compile(r"^(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s|inv|clkinv|clkinvlp|bufinv)_\d+$")
CARRY = re.compile(r"^(fa|ha|maj3)_\d+$")
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
CLOCK_EDGE = re.compile(r"^clock \S+ \((rise|fall) edge\)$")


class PathError(Exception):
    pass


# CONFIGURATION

def load_config(path):
    with open(path, "rb") as text:
        data = tomllib.load(text)
    if "include" in data:
        base = load_config(data.pop("include"))
        for key, value in base.items():
            if key not in data:
                data[key] = value
            elif isinstance(value, list) and isinstance(data[key], list):
                data[key] = value + data[key]
    return data


def expand(value, variables):
    value = re.sub(r"\$(\w+)", lambda match: variables.get(match.group(1), match.group(0)), value)
    return os.path.expandvars(value)


def corner_with(config, role):
    for corner in config.get("corner", []):
        if corner.get("role") == role:
            return corner["name"]
    raise PathError("the configuration names no corner of role %s" % role)


def liberty_files(config, templates, corner):
    role = {entry["name"]: entry.get("role") for entry in config.get("corner", [])}[corner]
    variables = config.get("vars", {})
    files = [os.path.expandvars(template.format(corner=corner)) for template in templates]
    for macro in config.get("macro", []):
        views = macro.get("lib", {})
        if views:
            if role not in views:
                raise PathError("macro %s has no %s view" % (macro["name"], role))
            files.append(expand(views[role], variables))
    missing = [name for name in files if not os.path.exists(name)]
    if missing:
        raise PathError("missing Liberty files: %s" % ", ".join(missing))
    return files


# TIMING SESSION

def run_session(args, config, top, mode, corner, work):
    os.makedirs(work, exist_ok=True)
    netlist = os.path.join(args.run, "layout", "final.v")
    spef = os.path.join(args.run, "parasitics", corner + ".spef")
    for name in (netlist, spef):
        if not os.path.exists(name):
            raise PathError("the run folder lacks %s" % name)
    environment = dict(os.environ,
                       PATHS_LIBERTY=" ".join(os.path.abspath(name) for name in liberty_files(config, args.liberty, corner)),
                       PATHS_NETLIST=os.path.abspath(netlist), PATHS_TOP=top, PATHS_SPEF=os.path.abspath(spef),
                       PATHS_SDC=" ".join(os.path.abspath(name) for name in mode["sdc"]),
                       PATHS_WORK=os.path.abspath(work), PATHS_COUNT=str(args.count))
    log_path = os.path.join(work, "session.log")
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(shlex.split(args.timer) + [os.path.join(HERE, "worst_paths.tcl")],
                                    env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            raise PathError("timing session timed out after %d s (%s)" % (args.timeout, log_path))
    if status:
        raise PathError("timing session exited %d (%s)" % (status, log_path))
    with open(log_path) as log:
        errors = [line.strip() for line in log if line.startswith("Error")]
    if errors:
        raise PathError("timing session reported %s (%s)" % (errors[0], log_path))
    figures = {}
    with open(os.path.join(work, "figures.txt")) as text:
        for line in text:
            name, value = line.split()
            figures[name] = float(value)
    return figures


# REPORT PARSING

def parse_point(line):
    words = line.split()
    numbers = []
    while words and NUMBER.match(words[0]):
        numbers.append(float(words.pop(0)))
    edge = words.pop(0) if words and words[0] in ("^", "v") else ""
    return {"numbers": numbers, "edge": edge, "text": " ".join(words)}


def read_paths(report_path):
    """Each path of a report_checks report in full_clock_expanded format, as a dict."""
    with open(report_path) as text:
        blocks = re.split(r"^(?=Startpoint: )", text.read(), flags=re.M)
    paths = []
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        lines = block.splitlines()
        path = {"launch": [], "capture": [], "adjust": []}
        part = "header"
        for line in lines:
            if line.startswith("Startpoint: "):
                path["start"] = line.split(None, 1)[1]
            elif line.startswith("Endpoint: "):
                path["end"] = line.split(None, 1)[1]
            elif line.startswith("Path Group: "):
                path["group"] = line.split(None, 2)[2]
            elif line.startswith("Path Type: "):
                path["type"] = line.split()[2]
            elif line.startswith("-----") and part == "header":
                part = "launch"
            elif "(net)" in line or not line.strip() or line.startswith("-----"):
                continue
            elif line.rstrip().endswith("data arrival time"):
                if part == "launch":
                    path["arrival"] = float(line.split()[0])
                    part = "capture"
            elif line.rstrip().endswith("data required time"):
                path["required"] = float(line.split()[0])
                part = "done"
            elif re.search(r"slack \((MET|VIOLATED)\)", line):
                path["slack"] = float(line.split()[0])
            elif part in ("launch", "capture"):
                point = parse_point(line)
                if not point["numbers"]:
                    raise PathError("unparsed line in %s: %s" % (report_path, line.strip()))
                if part == "capture" and len(point["numbers"]) == 2 and not CLOCK_EDGE.match(point["text"]) \
                        and point["text"] != "clock source latency" and "(in)" not in point["text"]:
                    path["adjust"].append((point["text"], point["numbers"][0]))
                else:
                    path[part].append(point)
        for key in ("start", "end", "group", "arrival", "slack"):
            if key not in path:
                raise PathError("a path in %s lacks its %s" % (report_path, key))
        paths.append(path)
    return paths


def pin_of(point):
    return point["text"].split(" (")[0]


def cell_of(point):
    match = re.search(r"\(([^()]*)\)$", point["text"])
    return re.sub(r"^\w+?__", "", match.group(1)) if match else ""


def describe(path):
    """Launch, stages and capture of one path."""
    start_name = path["start"].split(" (")[0]
    launch = path["launch"]
    first = None
    for index, point in enumerate(launch):
        pin = pin_of(point)
        if len(point["numbers"]) == 5 and (pin == start_name or pin.startswith(start_name + "/")):
            first = index
            break
    if first is None:
        raise PathError("cannot find the startpoint %s in its path" % start_name)
    launch_time = launch[first - 1]["numbers"][-1] if first > 0 else 0.0
    launch_pin = pin_of(launch[first - 1]) if first > 0 else ""

    stages = []
    previous = launch_time
    for point in launch[first:]:
        if len(point["numbers"]) != 5:
            continue
        time = point["numbers"][-1]
        stages.append({"pin": pin_of(point), "cell": cell_of(point), "delay": time - previous, "time": time,
                       "edge": point["edge"]})
        previous = time
    end_point = launch[-1]
    end_pin = pin_of(end_point)
    wire_in = end_point["numbers"][-1] - previous

    capture_pin, capture_time, capture_edge = "", None, ""
    for point in path["capture"]:
        if CLOCK_EDGE.match(point["text"]):
            capture_edge = point["text"]
        if len(point["numbers"]) == 3:
            capture_pin, capture_time = pin_of(point), point["numbers"][-1]
    return {"launch_time": launch_time, "launch_pin": launch_pin, "stages": stages,
            "end_pin": end_pin, "end_cell": cell_of(end_point), "wire_in": wire_in, "capture_pin": capture_pin,
            "capture_time": capture_time, "capture_edge": capture_edge}


def groups_of(stages):
    """Runs of repeaters and of one carry cell folded into single lines."""
    runs = []
    for stage in stages:
        kind = "repeater" if REPEATER.match(stage["cell"]) else stage["cell"]
        if runs and runs[-1]["kind"] == kind and (kind == "repeater" or CARRY.match(kind)):
            runs[-1]["stages"].append(stage)
        else:
            runs.append({"kind": kind, "stages": [stage]})
    return runs


def facts(path, shape, partitions):
    found = []
    group = path["group"]
    stages = shape["stages"]
    data_time = path["arrival"] - shape["launch_time"]
    if group == "path delay":
        bound = [value for text, value in path["adjust"] if text.startswith("max_delay") or text.startswith("min_delay")]
        found.append("bound of %.1f ns from %s" % (bound[0], path["start"].split(" (")[0]) if bound else "path delay bound")
    elif group == "asynchronous":
        found.append("reset %s" % ("recovery" if path["type"] == "max" else "removal"))
    if "input port" in path["start"]:
        if group != "path delay":
            found.append("input budget at %s" % path["start"].split(" (")[0])
    if "output port" in path["end"]:
        found.append("output budget at %s" % path["end"].split(" (")[0])
    start_cell = stages[0]["cell"] if stages else ""
    if start_cell.startswith("sky130_sram"):
        found.append("SRAM read from %s" % stages[0]["pin"].split("/")[-1])
    elif start_cell in partitions:
        found.append("partition output %s" % stages[0]["pin"])
    if shape["end_cell"].startswith("sky130_sram"):
        found.append("SRAM input %s" % shape["end_pin"].split("/")[-1])
    elif shape["end_cell"] in partitions:
        found.append("partition input %s" % shape["end_pin"])
    if "fall edge" in shape["capture_edge"]:
        found.append("captured on the falling edge")
    if any(CLOCK_EDGE.match(point["text"]) and "fall edge" in point["text"] for point in path["launch"]):
        found.append("launched on the falling edge")
    for run in groups_of(stages):
        delay = sum(stage["delay"] for stage in run["stages"])
        if CARRY.match(run["kind"]) and len(run["stages"]) >= 4:
            found.append("carry chain of %d %s, %.2f ns" % (len(run["stages"]), run["kind"], delay))
    repeaters = [stage for stage in stages if REPEATER.match(stage["cell"])]
    repeater_delay = sum(stage["delay"] for stage in repeaters)
    if len(repeaters) >= 3 and repeater_delay >= 0.3 * data_time:
        found.append("%d repeaters, %.2f ns" % (len(repeaters), repeater_delay))
    if shape["end_pin"].endswith("/SCD"):
        found.append("scan hop into SCD")
    if path["type"] == "min" and shape["capture_time"] is not None and shape["launch_pin"] != "input external delay":
        skew = shape["capture_time"] - shape["launch_time"]
        if skew > 0.05:
            found.append("capture clock %.2f ns later than launch" % skew)
    return found or ["logic depth"]


# RESTRUCTUREDTEXT

def table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def short(name):
    return re.sub(r"\$_\w+$", "", name.split(" (")[0])


def excerpt(path, shape, shared=0, reference=""):
    """The path's stages, or only those after the first shared ones of a path shown before."""
    lines = []
    if shared:
        stage = shape["stages"][shared - 1]
        lines.append("%8.3f          as %s up to %s" % (stage["time"], reference, stage["pin"]))
    elif shape["launch_pin"] == "input external delay":
        lines.append("%8.3f          input delay at %s" % (shape["launch_time"], path["start"].split(" (")[0]))
    elif shape["launch_pin"]:
        lines.append("%8.3f          launch clock at %s" % (shape["launch_time"], shape["launch_pin"]))
    for run in groups_of(shape["stages"][shared:]):
        stages = run["stages"]
        delay = sum(stage["delay"] for stage in stages)
        end = stages[-1]["time"]
        if run["kind"] == "repeater" and len(stages) > 1:
            text = "%d repeaters, %s to %s" % (len(stages), stages[0]["pin"].split("/")[0], stages[-1]["pin"].split("/")[0])
        elif len(stages) > 1:
            text = "%d x %s, %s to %s" % (len(stages), run["kind"], stages[0]["pin"], stages[-1]["pin"])
        else:
            text = "%s (%s)" % (stages[0]["pin"], stages[0]["cell"])
        lines.append("%8.3f %+7.3f  %s" % (end, delay, text))
    if shape["wire_in"] > 0.0005:
        lines.append("%8.3f %+7.3f  wire to %s" % (path["arrival"], shape["wire_in"], shape["end_pin"]))
    lines.append("%8.3f          data arrival at %s" % (path["arrival"], shape["end_pin"]))
    if shape["capture_time"] is not None:
        lines.append("%8.3f          capture clock at %s (%s)" % (shape["capture_time"], shape["capture_pin"],
                                                                  shape["capture_edge"].replace("clock ", "")))
    for text, value in path["adjust"]:
        lines.append("         %+7.3f  %s" % (value, text))
    if "required" in path:
        lines.append("%8.3f          data required" % path["required"])
    lines.append("%8.3f          slack" % path["slack"])
    return lines


def in_run_reports(args, entry):
    """Whether the run's own report of the same mode and corner holds the path, to the picosecond."""
    name = os.path.join(args.run, "timing", entry["mode"], entry["corner"],
                        "setup.rpt" if entry["check"] == "setup" else "hold.rpt")
    if not os.path.exists(name):
        return None
    for path in read_paths(name):
        if path["start"] == entry["path"]["start"] and pin_of(path["launch"][-1]) == entry["shape"]["end_pin"] \
                and abs(path["slack"] - entry["path"]["slack"]) < 0.0015:
            return True
    return False


def gate_section(args, report, sessions):
    """Worst setup at the enable of each group of clock gates, in every mode's late session."""
    lines = []
    for mode, check, corner, timed, key in sessions:
        if check != "setup":
            continue
        name = os.path.join(args.work, report["name"], "%s_%s" % (mode, corner), "gates.rpt")
        if not os.path.exists(name):
            continue
        groups = {}
        for path in read_paths(name):
            gate = path["end"].split(" (")[0].split("/")[0]
            group = re.sub(r"\.u_cell$", "", re.sub(r"\[\d+\]", "[*]", gate))
            entry = groups.setdefault(group, {"gates": set(), "worst": None})
            entry["gates"].add(gate)
            if entry["worst"] is None or path["slack"] < entry["worst"]["slack"]:
                entry["worst"] = path
        if not groups:
            raise PathError("%s holds no clock gate path" % name)
        rows = []
        for group, entry in sorted(groups.items(), key=lambda item: item[1]["worst"]["slack"]):
            path = entry["worst"]
            rows.append([group, str(len(entry["gates"])), "%.3f" % path["slack"], short(path["start"])])
        lines += ["Worst setup at the enables of the clock gates, mode %s, %s:" % (mode, corner), ""]
        lines += table(["Gates", "Count", "Slack, ns", "Startpoint of the worst path"], rows)
        lines.append("")
    return lines


def level_section(args, report, sessions, run_paths):
    name = report["name"]
    lines = []
    title = "%s (%s)" % (name, args.run_name) if args.run_name else name
    lines += [title, "-" * len(title), ""]
    lines += textwrap.wrap("Timed by ``scripts/worst_paths.py`` from the final netlist and parasitics of the sign-off "
                           "run in ``%s``, with OpenSTA, one session for each mode and corner. Times are in ns from "
                           "the clock edge at the clock pin, so the launch line gives the clock latency."
                           % os.path.normpath(args.run), 100)
    lines.append("")

    rows = []
    for mode, check, corner, timed, key in sessions:
        run_value = report["figures"].get(key)
        difference = "" if run_value is None else "%.1f" % (1000 * (timed - run_value))
        rows.append([mode, check, corner, "%.3f" % timed, "missing" if run_value is None else "%.3f" % run_value,
                     difference])
    lines += table(["Mode", "Check", "Corner", "Timed, ns", "Run's report, ns", "Difference, ps"], rows)
    lines.append("")

    rows = []
    for entry in run_paths:
        path = entry["path"]
        rows.append([entry["mode"], entry["check"], "%.3f" % path["slack"], "%.3f" % path["arrival"], short(path["start"]),
                     entry["shape"]["end_pin"] if "/" in entry["shape"]["end_pin"] else short(path["end"]),
                     "; ".join(entry["facts"])])
    lines += table(["Mode", "Check", "Slack, ns", "Arrival, ns", "Startpoint", "Endpoint", "Seen on the path"], rows)
    lines.append("")

    lines += gate_section(args, report, sessions)

    found = [in_run_reports(args, entry) for entry in run_paths]
    if None in found:
        text = "The run folder holds no path reports of its own to compare the paths with."
    else:
        text = "%d of these %d paths also stand in the run's own path reports with the same slack to 1 ps." % (
            found.count(True), len(found))
        if not all(found):
            text += " The others lie beyond the paths that those reports hold for their path group."
    lines += textwrap.wrap(text, 100) + [""]

    # A path shown before is named, not repeated, and one that shares its first stages shows only the rest
    shown = []
    for entry in run_paths:
        path = entry["path"]
        title = "%s %s %d" % (entry["mode"], entry["check"], entry["rank"])
        pins = [stage["pin"] for stage in entry["shape"]["stages"]]
        same = [earlier for earlier in shown if earlier["pins"] == pins and earlier["end"] == entry["shape"]["end_pin"]
                and abs(earlier["slack"] - path["slack"]) < 0.0005]
        if same:
            lines += ["%s, %s: the path of %s." % (title, entry["corner"], same[0]["title"]), ""]
            continue
        shared, reference = 0, ""
        for earlier in shown:
            common = 0
            while common < min(len(pins), len(earlier["pins"])) and pins[common] == earlier["pins"][common]:
                common += 1
            if common >= 3 and common > shared:
                shared, reference = common, earlier["title"]
        lines.append("%s, %s, group %s, %s to %s:" % (title, entry["corner"], path["group"], path["start"].split(" (")[0],
                                                     entry["shape"]["end_pin"]))
        lines += ["", "::", ""]
        lines += ["   " + line for line in excerpt(path, entry["shape"], shared, reference)]
        lines.append("")
        shown.append({"title": title, "pins": pins, "end": entry["shape"]["end_pin"], "slack": path["slack"]})
    return lines


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold paths of a sign-off run, as reStructuredText")
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--liberty", action="append", required=True, help="{corner} stands for the corner")
    parser.add_argument("--work", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--run-name", default="")
    parser.add_argument("--count", type=int, default=3)
    parser.add_argument("--tolerance", type=float, default=0.005, help="ns")
    parser.add_argument("--timer", default="sta -threads 4 -no_splash -exit")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    try:
        config = load_config(args.config)
        with open(os.path.join(args.run, "report.json")) as text:
            report = json.load(text)
        modes = config.get("mode", [])
        if not modes:
            raise PathError("%s lists no [[mode]]" % args.config)
        slow, fast = corner_with(config, "slow"), corner_with(config, "fast")
        partitions = {macro["name"] for macro in config.get("macro", []) if macro.get("lib")}

        sessions, run_paths = [], []
        for mode in modes:
            for check, corner, side in (("setup", slow, "max"), ("hold", fast, "min")):
                work = os.path.join(args.work, report["name"], "%s_%s" % (mode["name"], corner))
                figures = run_session(args, config, report["top"], mode, corner, work)
                timed = figures["setup_ns" if side == "max" else "hold_ns"]
                sessions.append((mode["name"], check, corner, timed, "%s_slack_%s_%s_ns" % (check, mode["name"], corner)))
                paths = read_paths(os.path.join(work, "setup.rpt" if side == "max" else "hold.rpt"))
                paths.sort(key=lambda path: path["slack"])
                wanted = args.count if side == "max" else 1
                if len(paths) < wanted:
                    raise PathError("%s holds %d paths, %d wanted" % (work, len(paths), wanted))
                if abs(paths[0]["slack"] - timed) > 0.0015:
                    raise PathError("%s: worst path %.3f ns against worst slack %.3f ns" % (work, paths[0]["slack"], timed))
                for rank, path in enumerate(paths[:wanted], 1):
                    shape = describe(path)
                    run_paths.append({"mode": mode["name"], "check": check, "corner": corner, "rank": rank,
                                      "path": path, "shape": shape, "facts": facts(path, shape, partitions)})
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError, PathError) as error:
        print("FAIL worst paths: %s" % error)
        return 1

    lines = level_section(args, report, sessions, run_paths)
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as output:
        output.write("\n".join(lines).rstrip() + "\n")

    off = [row for row in sessions if row[4] not in report["figures"]
           or abs(row[3] - report["figures"][row[4]]) > args.tolerance]
    for mode, check, corner, timed, key in off:
        print("FAIL %s %s %s: timed %.3f ns, the run's report %s" % (
            report["name"], mode, check, timed, report["figures"].get(key, "has no figure")))
    if off:
        return 1
    print("PASS worst paths %s: %s" % (report["name"], ", ".join(
        "%s %s %.3f" % (mode, check, timed) for mode, check, corner, timed, key in sessions)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
