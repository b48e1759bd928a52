#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import math
import os
import re
import sys

try:
    import odb
except ImportError:
    # The database API exists only inside OpenROAD's own Python
    os.execvp("openroad", ["openroad", "-no_splash", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gating_estimate  # noqa: E402
from checks_common import expect  # noqa: E402

REPEATER = re.compile(r"__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s|inv|clkinv|clkinvlp|bufinv)_\d+$")
# bufinv is an inverter, whatever its name says
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")
SYNTH_LOGIC = re.compile(r"^_\d+_$")
# Flip-flops and latches; clock gates (dlclkp, sdlclkp) are told apart before these
REGISTER = re.compile(r"__(s?e?df[a-z]+|dl[xr][a-z]+)_\d+$")
CLOCK_GATE = re.compile(r"dlclkp")
SRAM_INSTANCE = re.compile(r"^u_bank\d+\.u_sram$")
QUAD_INSTANCE = re.compile(r"^u_quad\d+$")
# The top's own cells in sign-off's table must sum to its power_mw - macro_power_mw within this
POWER_TOLERANCE_MW = 0.05
LAYERS = ["met1", "met2", "met3", "met4", "met5"]
GROUPS = [
    ("flush", "flush links and their broadcast to the banks"),
    ("return", "drain return"),
    ("cfg", "``cfg_`` bus"),
    ("lanes", "event lanes"),
    ("hold", "hold buffers"),
    ("rest", "the rest"),
]


def plain(name):
    return name.replace("\\", "")


def family(text):
    text = re.sub(r"\[\d+\]", "[*]", text)
    return re.sub(r"^(u_quad|u_bank)\d+", r"\1*", text)


class Design:
    def __init__(self, odb_path, synth_path):
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, odb_path)
        self.block = self.db.getChip().getBlock()
        self.unit = self.db.getTech().getDbUnitsPerMicron()

        masters = {master.getName() for library in self.db.getLibs() for master in library.getMasters()}
        pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)
        with open(synth_path) as text:
            self.synthesized = {plain(match.group(2)) for match in pattern.finditer(text.read())
                                if match.group(1) in masters}
        if not self.synthesized:
            raise SystemExit("FAIL repeater breakdown: no cell instances found in %s" % synth_path)
        self.source_memo, self.sink_memo = {}, {}

    # INSTANCE KINDS

    def named(self, inst):
        name = plain(inst.getName())
        return name in self.synthesized and not SYNTH_LOGIC.match(name)

    def inserted_repeater(self, inst):
        master = inst.getMaster()
        return master.getType() == "CORE" and REPEATER.search(master.getName()) is not None \
            and plain(inst.getName()) not in self.synthesized

    def on_clock(self, inst):
        return any(term.isInputSignal() and term.getNet() is not None and term.getNet().getSigType() == "CLOCK"
                   for term in inst.getITerms())

    # UNITS
    # A named register or macro pin ends a cone, and its hierarchy names the unit.

    def unit_of(self, term):
        inst = term.getInst()
        pin = re.sub(r"\[\d+\]$", "", term.getMTerm().getName())
        name = plain(inst.getName())
        if inst.getMaster().isBlock():
            return ("pin", family(name) + "/" + pin)
        path = re.sub(r"\$_\w+$", "", name)
        module = path.rsplit(".", 1)[0] if "." in path else "top"
        if term.isInputSignal() and pin in ("RESET_B", "SET_B"):
            return ("reset", family(module))
        if term.isInputSignal() and pin == "SCD":
            return ("scan", family(module))
        if term.isInputSignal() and pin == "SCE":
            return ("scan_en", family(module))
        return ("reg", family(module))

    def sources(self, net):
        key = net.getId()
        if key in self.source_memo:
            return self.source_memo[key]
        self.source_memo[key] = frozenset()
        found = set()
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                found.add(("port", re.sub(r"\[\d+\]$", "", plain(bterm.getName()))))
        for term in net.getITerms():
            if not term.isOutputSignal():
                continue
            inst = term.getInst()
            if inst.getMaster().isBlock() or self.named(inst):
                found.add(self.unit_of(term))
                continue
            for other in inst.getITerms():
                if other.isInputSignal() and other.getNet() is not None:
                    found |= self.sources(other.getNet())
        self.source_memo[key] = frozenset(found)
        return self.source_memo[key]

    def sinks(self, net):
        key = net.getId()
        if key in self.sink_memo:
            return self.sink_memo[key]
        self.sink_memo[key] = frozenset()
        found = set()
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found.add(("port", re.sub(r"\[\d+\]$", "", plain(bterm.getName()))))
        for term in net.getITerms():
            if not term.isInputSignal():
                continue
            inst = term.getInst()
            if inst.getMaster().isBlock() or self.named(inst):
                found.add(self.unit_of(term))
                continue
            for other in inst.getITerms():
                if other.isOutputSignal() and other.getNet() is not None:
                    found |= self.sinks(other.getNet())
        self.sink_memo[key] = frozenset(found)
        return self.sink_memo[key]

    # WIRES

    def wire(self, net):
        lengths = collections.Counter()
        wire = net.getWire()
        if wire is None:
            return lengths
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        layer, previous = None, None
        while True:
            step = decoder.next()
            if step == odb.dbWireDecoder.END_DECODE:
                break
            if step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                        odb.dbWireDecoder.VWIRE):
                layer, previous = decoder.getLayer().getName(), None
            elif step in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                point = decoder.getPoint()
                if previous is not None:
                    lengths[layer] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / self.unit
                previous = point
        return lengths


def classify(name, sources, sinks, hold_prefix):
    if re.match(re.escape(hold_prefix) + r"\d+$", name):
        return "hold"
    # Resets, scan enables and scan chains reach every unit, so they do not decide the group
    touched = {(kind, text) for kind, text in sources | sinks if kind in ("reg", "pin", "port")}
    pins = {text.split("/")[1] for kind, text in touched if kind == "pin" and text.startswith("u_quad")}
    if any(pin.startswith("ev_") for pin in pins):
        return "lanes"
    if any(pin.startswith("cfg_") for pin in pins):
        return "cfg"
    if any(pin.startswith("fl_") for pin in pins) or any(text.startswith("gen_link") for kind, text in touched):
        return "flush"
    if ("reg", "u_return") in sinks:
        return "return"
    return "rest"


def label(units):
    data = {(kind, text) for kind, text in units if kind in ("reg", "pin", "port")}
    units = data or units
    words = sorted({"%s %s" % ({"reg": "", "pin": "", "port": "pin", "reset": "resets of", "scan": "scan chain in",
                                "scan_en": "scan enables in"}[kind], text) for kind, text in units})
    words = [word.strip() for word in words]
    if len(words) > 3:
        words = words[:3] + ["%d more" % (len(words) - 3)]
    return ", ".join(words) or "nothing"


def table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="The top's inserted buffers and inverters by the nets that they drive")
    parser.add_argument("--odb", required=True, help="routed database, as the sign-off run's layout/final.odb")
    parser.add_argument("--synth", required=True, help="synthesized netlist, to tell the inserted cells")
    parser.add_argument("--output", required=True)
    parser.add_argument("--hold-prefix", default="hold", help="instance name prefix of hold repair's buffers")
    parser.add_argument("--pairs", type=int, default=3, help="source and load pairs shown for each named group")
    parser.add_argument("--rest-floor", type=int, default=50, help="fewest cells of a source of the rest shown alone")
    parser.add_argument("--power", metavar="TSV",
                        help="sign-off's power of each instance (power/instances.tsv), for the power split of the top")
    parser.add_argument("--report", metavar="JSON", help="sign-off's report.json, whose power figures the split must meet")
    parser.add_argument("--baseline-power", metavar="TSV",
                        help="power table of the release without the top's enable gates, for the savings by clock gate")
    parser.add_argument("--duty", metavar="LOG", help="DUTY lines of the workload run, for the planned savings")
    parser.add_argument("--expect", help="failures that must all be seen, for a bad-input case")
    args = parser.parse_args()
    if bool(args.power) != bool(args.report):
        parser.error("--power and --report go together")
    if bool(args.baseline_power) != bool(args.duty):
        parser.error("--baseline-power and --duty go together")
    if args.baseline_power and not args.power:
        parser.error("--baseline-power needs --power")

    sys.setrecursionlimit(100000)
    design = Design(args.odb, args.synth)
    block = design.block
    unit = design.unit

    clock, other_inserted = [], collections.Counter()
    repeaters = []
    kept = 0
    for inst in block.getInsts():
        if inst.getMaster().getType() not in ("CORE", "CORE_ANTENNACELL"):
            continue
        if plain(inst.getName()) in design.synthesized:
            kept += 1
        elif not design.inserted_repeater(inst):
            other_inserted[re.sub(r"_\d+$", "", inst.getMaster().getName().split("__")[-1])] += 1
        elif design.on_clock(inst):
            clock.append(inst)
        else:
            repeaters.append(inst)
    if not repeaters:
        raise SystemExit("FAIL repeater breakdown: no inserted buffers or inverters found")
    members = {inst.getId() for inst in repeaters}

    # TREES
    # Each repeater is traced up through other inserted repeaters to the pin that drives its tree.
    root_memo = {}

    def root_net(inst):
        if inst.getId() in root_memo:
            return root_memo[inst.getId()]
        net = next(term.getNet() for term in inst.getITerms() if term.isInputSignal() and term.getNet() is not None)
        drivers = [term.getInst() for term in net.getITerms() if term.isOutputSignal()]
        found = net
        if drivers and drivers[0].getId() in members:
            found = root_net(drivers[0])
        root_memo[inst.getId()] = found
        return found

    totals = {key: {"cells": 0, "inverters": 0, "area": 0.0, "wire": collections.Counter(), "trees": set()}
              for key, _ in GROUPS}
    pairs = {key: collections.Counter() for key, _ in GROUPS}
    rest_sources = collections.Counter()
    rest_wire = collections.Counter()
    group_of = {}
    pair_wire = {key: collections.Counter() for key, _ in GROUPS}
    for inst in repeaters:
        net = root_net(inst)
        sources, sinks = design.sources(net), design.sinks(net)
        key = classify(plain(inst.getName()), sources, sinks, args.hold_prefix)
        master = inst.getMaster()
        group_of[inst.getId()] = key
        entry = totals[key]
        entry["cells"] += 1
        entry["inverters"] += 1 if INVERTER.search(master.getName()) else 0
        entry["area"] += master.getWidth() * master.getHeight() / unit / unit
        entry["trees"].add(net.getId())
        driven = collections.Counter()
        for term in inst.getITerms():
            if term.isOutputSignal() and term.getNet() is not None:
                driven.update(design.wire(term.getNet()))
        entry["wire"].update(driven)
        pair = "%s to %s" % (label(sources), label(sinks))
        pairs[key][pair] += 1
        pair_wire[key][pair] += sum(driven.values())
        if key == "rest":
            rest_sources[label(sources)] += 1
            rest_wire[label(sources)] += sum(driven.values())

    clock_entry = {"cells": len(clock), "inverters": sum(1 for inst in clock if INVERTER.search(inst.getMaster().getName())),
                   "area": sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in clock) / unit / unit,
                   "wire": collections.Counter()}
    for inst in clock:
        for term in inst.getITerms():
            if term.isOutputSignal() and term.getNet() is not None:
                clock_entry["wire"].update(design.wire(term.getNet()))

    # TABLES
    def row(title, entry, trees=""):
        wire = entry["wire"]
        return [title, "{:,}".format(entry["cells"]), "{:,}".format(entry["inverters"]), trees,
                "{:,.0f}".format(entry["area"]), "%.1f" % (sum(wire.values()) / 1000)] + \
            ["%.1f" % (wire[layer] / 1000) for layer in LAYERS]

    header = ["Group", "Cells", "Inverters", "Trees", "Area, um2", "Wire, mm"] + ["%s, mm" % layer for layer in LAYERS]
    rows = [row(title, totals[key], "{:,}".format(len(totals[key]["trees"]))) for key, title in GROUPS]
    summed = {"cells": sum(entry["cells"] for entry in totals.values()),
              "inverters": sum(entry["inverters"] for entry in totals.values()),
              "area": sum(entry["area"] for entry in totals.values()),
              "wire": sum((entry["wire"] for entry in totals.values()), collections.Counter())}
    if not sum(summed["wire"].values()):
        raise SystemExit("FAIL repeater breakdown: the database holds no routed wire on the repeaters' nets")
    rows.append(row("all inserted", summed))
    rows.append(row("clock tree", clock_entry))

    lines = ["Written by ``scripts/repeater_breakdown.py`` from ``%s``." % os.path.normpath(args.odb), ""]
    lines += table(header, rows)
    lines.append("")
    lines.append("Largest source and load pairs of each group (cells, wire of the nets they drive):")
    lines.append("")
    detail = []
    for key, title in GROUPS[:-1]:
        for pair, count in pairs[key].most_common(args.pairs):
            detail.append([title, pair, "{:,}".format(count), "%.1f" % (pair_wire[key][pair] / 1000)])
    lines += table(["Group", "Sources to loads", "Cells", "Wire, mm"], detail)
    lines.append("")
    lines.append("The rest by the units that drive it:")
    lines.append("")
    shown = [[source, "{:,}".format(count), "%.1f" % (rest_wire[source] / 1000)]
             for source, count in rest_sources.most_common() if count >= args.rest_floor]
    left = [source for source, count in rest_sources.items() if count < args.rest_floor]
    if left:
        shown.append(["%d other sources" % len(left), "{:,}".format(sum(rest_sources[source] for source in left)),
                      "%.1f" % (sum(rest_wire[source] for source in left) / 1000)])
    lines += table(["Sources", "Cells", "Wire, mm"], shown)
    lines.append("")
    counts = [["synthesized logic kept", "{:,}".format(kept)],
              ["inserted repeaters, groups above", "{:,}".format(len(repeaters))],
              ["clock tree", "{:,}".format(len(clock))],
              ["other inserted cells: %s" % ", ".join("%d %s" % (count, name) for name, count in other_inserted.most_common(6)),
               "{:,}".format(sum(other_inserted.values()))],
              ["placed cells", "{:,}".format(kept + len(repeaters) + len(clock) + sum(other_inserted.values()))]]
    lines += table(["Placed cells", "Count"], counts)
    lines.append("")
    failures, summaries = [], []
    if args.power:
        clock_ids = {inst.getId() for inst in clock}
        power_lines, failures, summary, split = power_split(args, design, clock_ids, group_of)
        gate_lines, gate_failures, gate_summary = gate_split(args, design, clock_ids, split)
        lines += power_lines + gate_lines
        failures += gate_failures
        summaries = [summary, gate_summary]
    if failures:
        print("\n".join(lines[lines.index(POWER_TITLE):]))
        for failure in failures:
            print("FAIL repeater breakdown: %s" % failure)
        # An older output would pass for this run's, so none is left
        if os.path.exists(args.output):
            os.remove(args.output)
        if args.expect:
            return expect(args.expect, failures)
        return 1
    if args.expect:
        print("FAIL repeater breakdown: no failure seen, %s expects one" % args.expect)
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("repeater breakdown: %s" % ", ".join("%s %d" % (key, totals[key]["cells"]) for key, _ in GROUPS) +
          ", clock tree %d" % len(clock))
    for summary in summaries:
        print(summary)
    return 0


# POWER
# Sign-off's table gives each instance's power on the workload, at its typical corner. Its own
# figures add to the macros what the limits give them beyond Liberty (power.macro_mw, and for a
# hardened block the power of its own run), so only the top's own cells compare one to one.

POWER_TITLE = "Power of the top's own cells on the sign-off workload, in mW:"


def power_split(args, design, clock_ids, group_of):
    """Lines of the power split, failures, a summary line, and each instance's group and power."""
    failures = []
    with open(args.power) as source:
        reader = csv.reader(source, delimiter="\t")
        header = next(reader, [])
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise SystemExit("FAIL repeater breakdown: %s has columns %s, not %s" % (args.power, header, expected))
        rows = [row for row in reader if row]
    with open(args.report) as source:
        report = json.load(source)
    figures = report.get("figures", {})
    names = ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw")
    if any(not isinstance(figures.get(name), (int, float)) for name in names):
        raise SystemExit("FAIL repeater breakdown: %s lacks one of %s" % (args.report, ", ".join(names)))

    instances = {plain(inst.getName()): inst for inst in design.block.getInsts()}
    groups = ["clock", "registers"] + ["repeaters/" + key for key, _ in GROUPS] + ["rest", "sram", "quad"]
    sums = {group: [0, 0.0, 0.0, 0.0, 0.0] for group in groups}
    filler, filler_mw = 0, 0.0
    seen, unknown = set(), []
    placed = {}
    for row in rows:
        if len(row) != 6:
            failures.append("a row of %s has %d columns: %s" % (args.power, len(row), "\t".join(row)))
            continue
        name, cell = row[0], row[1]
        try:
            watts = [float(value) for value in row[2:]]
        except ValueError:
            failures.append("%s has a power that is not a number in %s" % (args.power, "\t".join(row)))
            continue
        if name in seen:
            failures.append("%s lists %s twice" % (args.power, name))
            continue
        seen.add(name)
        inst = instances.get(name)
        master = inst.getMaster() if inst is not None else None
        if master is None or master.getName() != cell:
            group = None
        elif master.isBlock():
            group = "sram" if SRAM_INSTANCE.match(name) else "quad" if QUAD_INSTANCE.match(name) else None
        elif inst.getId() in clock_ids or CLOCK_GATE.search(cell):
            group = "clock"
        elif REGISTER.search(cell):
            group = "registers"
        elif inst.getId() in group_of:
            group = "repeaters/" + group_of[inst.getId()]
        else:
            group = "rest"
            if master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
                filler += 1
                filler_mw += watts[3] * 1e3
        if group is None:
            unknown.append("%s (%s)" % (name, cell))
            continue
        placed[name] = (group, watts[3] * 1e3)
        entry = sums[group]
        entry[0] += 1
        for index, value in enumerate(watts, 1):
            entry[index] += value * 1e3
    if unknown:
        failures.append("%d instances of the table are in no group (not in the database, another cell there, or an "
                        "unknown macro): %s" % (len(unknown), ", ".join(unknown[:5]) + (" ..." if len(unknown) > 5 else "")))
    missing = sorted(set(instances) - seen)
    if missing:
        failures.append("%d instances of the database are not in the table: %s" %
                        (len(missing), ", ".join(missing[:5]) + (" ..." if len(missing) > 5 else "")))

    def added(keys):
        return [sum(sums[key][index] for key in keys) for index in range(5)]

    def power_row(title, entry):
        return [title, "{:,}".format(entry[0])] + ["%.3f" % value for value in entry[1:]]

    repeaters = ["repeaters/" + key for key, _ in GROUPS]
    own_keys = ["clock", "registers"] + repeaters + ["rest"]
    own, srams, quads = added(own_keys), sums["sram"], sums["quad"]
    body = [power_row("clock tree, with the clock gates", sums["clock"]),
            power_row("registers (flip-flops and latches)", sums["registers"])]
    body += [power_row("inserted repeaters: " + title, sums["repeaters/" + key]) for key, title in GROUPS]
    body += [power_row("inserted repeaters, all", added(repeaters)),
             power_row("the rest (other cells)", sums["rest"]),
             power_row("top's own cells", own),
             power_row("SRAMs (u_bank*.u_sram), Liberty", srams),
             power_row("partitions (u_quad*), zero in the table", quads),
             power_row("all instances of the table", added(own_keys + ["sram", "quad"]))]

    block_mw, macro_mw = figures["power_mw"], figures["macro_power_mw"]
    own_signoff = block_mw - macro_mw
    combinational = added(repeaters + ["rest"])
    compared = [["power_mw, the block", "%.3f" % block_mw, "%.3f" % added(own_keys + ["sram", "quad"])[4],
                 "all instances of the table"],
                ["macro_power_mw, SRAMs and partitions", "%.3f" % macro_mw, "%.3f" % (srams[4] + quads[4]),
                 "SRAMs and partitions"],
                ["power_mw - macro_power_mw, the top's own", "%.3f" % own_signoff, "%.3f" % own[4], "top's own cells"],
                ["clock_power_mw", "%.3f" % figures["clock_power_mw"], "%.3f" % sums["clock"][4], "clock tree"],
                ["sequential_power_mw", "%.3f" % figures["sequential_power_mw"], "%.3f" % sums["registers"][4],
                 "registers"],
                ["combinational_power_mw", "%.3f" % figures["combinational_power_mw"], "%.3f" % combinational[4],
                 "inserted repeaters and the rest"]]

    difference = own[4] - own_signoff
    if not abs(difference) <= POWER_TOLERANCE_MW:
        failures.append("the top's own cells sum to %.3f mW in %s, but sign-off's power_mw - macro_power_mw is %.3f mW "
                        "(%+.3f mW, more than %.2f)" % (own[4], args.power, own_signoff, difference, POWER_TOLERANCE_MW))

    # What sign-off adds to the macros beyond their Liberty power
    extra = macro_mw - srams[4] - quads[4]
    notes = " ".join(report.get("checks", {}).get("power", {}).get("notes", []))
    block_note = re.search(r"each (\S+) counts with the ([\d.]+) mW of its own run", notes)
    if block_note and quads[0]:
        quad_mw = quads[0] * float(block_note.group(2))
        sram_mw = extra - quad_mw
        explained = ("Sign-off's macro_power_mw of %.2f mW is more than the %.2f mW of the SRAMs and %.2f mW of the partitions "
                     "above, since it adds %.2f mW per macro beyond Liberty: %d x %s mW for the partitions (each %s at "
                     "the power of its own run, report.json's note) and %.2f mW for the %d SRAMs (%.2f mW each, the "
                     "limits' power.macro_mw); so the partitions count %.2f mW and the SRAMs %.2f mW." %
                     (macro_mw, srams[4], quads[4], extra, quads[0], block_note.group(2), block_note.group(1), sram_mw,
                      srams[0], sram_mw / srams[0] if srams[0] else 0.0, quads[4] + quad_mw, srams[4] + sram_mw))
    else:
        explained = ("Sign-off's macro_power_mw of %.2f mW is more than the %.2f mW of the SRAMs and %.2f mW of the "
                     "partitions above, since it adds %.2f mW per macro beyond Liberty (the limits' power.macro_mw, "
                     "and for a hardened block the power of its own run)." % (macro_mw, srams[4], quads[4], extra))

    lines = [POWER_TITLE, "",
             "Written from ``%s`` and ``%s``." % (os.path.normpath(args.power), os.path.normpath(args.report)), ""]
    lines += table(["Group", "Cells", "Internal", "Switching", "Leakage", "Total"], body)
    lines.append("")
    lines.append("The clock tree is the cells counted as such above and the clock gates (``*dlclkp*``). "
                 "The rest holds %s fill and tap cells with %.3f mW. The partitions' view states no power, "
                 "so their rows are zero." % ("{:,}".format(filler), filler_mw))
    lines.append("")
    lines += table(["Sign-off figure", "Sign-off, mW", "Split, mW", "Split rows"], compared)
    lines.append("")
    lines.append(explained)
    lines.append("")
    verdict = "PASS" if abs(difference) <= POWER_TOLERANCE_MW else "FAIL"
    lines.append("%s: the top's own cells, %.3f mW, against sign-off's power_mw - macro_power_mw, %.3f mW: "
                 "%+.3f mW, at most %.2f allowed." % (verdict, own[4], own_signoff, difference, POWER_TOLERANCE_MW))
    lines.append("")
    summary = "power split: clock tree %.3f, registers %.3f, inserted repeaters %.3f, rest %.3f, top's own %.3f mW " \
              "against sign-off's %.3f mW" % (sums["clock"][4], sums["registers"][4], added(repeaters)[4],
                                              sums["rest"][4], own[4], own_signoff)
    return lines, failures, summary, {"placed": placed, "clock": sums["clock"], "registers": sums["registers"]}


# CLOCK GATES
# A register or clock tree cell counts with the gate that its clock reaches through the tree's
# buffers and inverters, and with the free clock when the trace ends at the clock port. The rows
# must hold exactly the cells and power of the split's clock tree and registers.

GATE_TITLE = "Power by clock gate on the sign-off workload, in mW:"
CLOCK_PINS = ("CLK", "CLK_N", "GATE", "GATE_N")
# Row sums and the split's totals add the same figures in another order
SUM_TOLERANCE_MW = 1e-9
FREE = "free clock"
BANK_PIPELINE = gating_estimate.Group(
    "top_bank_pipe", "pipeline",
    r"gen_bank\[\d\]\.u_pipe\.((request|memory|add)_(addr|sums)|read0|read1|clear_(addr|all|record|word))\b",
    None, 8, None, r"gen_bank\[\d\]\.u_pipe\.u_clock_gate\.")


def gate_split(args, design, clock_ids, split):
    """Lines of the split by clock gate, failures, and a summary line."""
    failures = []
    groups = gating_estimate.GROUPS + [BANK_PIPELINE]
    keys = groups + [FREE]
    rows = {key: {"gates": [], "tree": [], "registers": []} for key in keys}

    # CELLS OF THE TREE
    gates, tree, registers = {}, [], []
    for inst in design.block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        if CLOCK_GATE.search(master.getName()):
            gates[inst.getId()] = inst
        elif inst.getId() in clock_ids:
            tree.append(inst)
        elif REGISTER.search(master.getName()):
            registers.append(inst)

    group_of_gate = {}
    for key, inst in gates.items():
        name = plain(inst.getName())
        matched = [group for group in groups if re.match(group.gate, name)]
        if len(matched) != 1:
            failures.append("clock gate %s matches %d groups' gate names, not one" % (name, len(matched)))
            continue
        group_of_gate[key] = matched[0]
        rows[matched[0]]["gates"].append(name)

    # TRACE
    memo = {}

    def source(net):
        """The id of the gate above the net, FREE at the clock port, or why the trace stops."""
        key = net.getId()
        if key not in memo:
            drivers = [term.getInst() for term in net.getITerms() if term.isOutputSignal()]
            if not drivers:
                ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
                memo[key] = FREE if ports else ValueError("net %s has no driver" % plain(net.getName()))
            elif len(drivers) > 1:
                memo[key] = ValueError("net %s has %d drivers" % (plain(net.getName()), len(drivers)))
            elif drivers[0].getId() in gates:
                memo[key] = drivers[0].getId()
            elif drivers[0].getId() in clock_ids:
                memo[key] = source(input_net(drivers[0]))
            else:
                memo[key] = ValueError("net %s is driven by %s (%s), neither a clock gate nor a tree cell" % (
                    plain(net.getName()), plain(drivers[0].getName()), drivers[0].getMaster().getName()))
        return memo[key]

    def input_net(inst):
        nets = [term.getNet() for term in inst.getITerms() if term.isInputSignal() and term.getNet() is not None]
        if len(nets) != 1:
            return ValueError("tree cell %s has %d inputs" % (plain(inst.getName()), len(nets)))
        return nets[0]

    def row_of(name, net):
        """The row of the cell whose clock is on the net, or None where the trace fails."""
        found = net if isinstance(net, ValueError) else source(net)
        if isinstance(found, ValueError):
            failures.append("the clock of %s cannot be traced: %s" % (name, found))
            return None
        return FREE if found == FREE else group_of_gate.get(found)

    for inst in tree:
        name = plain(inst.getName())
        row = row_of(name, input_net(inst))
        if row is not None:
            rows[row]["tree"].append(name)

    stray, misnamed = [], collections.defaultdict(list)
    for inst in registers:
        name = plain(inst.getName())
        pin = next((term for term in map(inst.findITerm, CLOCK_PINS) if term is not None and term.getNet() is not None), None)
        row = row_of(name, pin.getNet()) if pin is not None else None
        if pin is None:
            failures.append("register %s has no connected clock pin" % name)
        elif row == FREE and any(re.match(group.gated or group.pattern, name) for group in groups):
            stray.append(name)
        elif row not in (None, FREE) and not re.match(row.gated or row.pattern, name):
            misnamed[row].append(name)
        if row is not None:
            rows[row]["registers"].append(name)
    if stray:
        failures.append("%d registers of gated groups are on the free clock: %s" % (len(stray), ", ".join(stray[:5])))
    for group, names in misnamed.items():
        failures.append("%d registers behind the gates of %s match none of its register names: %s" %
                        (len(names), title_of(group), ", ".join(names[:5])))

    for group in groups:
        if len(rows[group]["gates"]) != group.gates:
            failures.append("%s %s has %d clock gates, not %d" % (group.unit, group.registers, len(rows[group]["gates"]),
                                                                 group.gates))

    # POWER
    def power(names, kind):
        values = []
        for name in names:
            group, value = split["placed"].get(name, (None, 0.0))
            if group != kind:
                failures.append("%s has no row of the %s group in %s" % (name, kind, args.power))
            values.append(value)
        return math.fsum(values)

    measured = {key: (power(rows[key]["registers"], "registers"), power(rows[key]["gates"] + rows[key]["tree"], "clock"))
                for key in keys}
    balanced = True
    for kind, title, index, count in (("clock", "clock tree", 1, lambda row: len(row["gates"]) + len(row["tree"])),
                                      ("registers", "registers", 0, lambda row: len(row["registers"]))):
        cells = sum(count(rows[key]) for key in keys)
        total = math.fsum(measured[key][index] for key in keys)
        if cells != split[kind][0] or abs(total - split[kind][4]) > SUM_TOLERANCE_MW:
            balanced = False
            failures.append("the clock gate rows hold %d cells with %.6f mW of the %s, but the split's row holds %d with "
                            "%.6f mW" % (cells, total, title, split[kind][0], split[kind][4]))

    # RELEASE WITHOUT THE GATES
    baseline = {}
    if args.baseline_power:
        try:
            old = gating_estimate.read_flops(args.baseline_power)
            planned = {row.group: row for row in gating_estimate.estimate(old, gating_estimate.read_duties(args.duty))}
        except (OSError, ValueError) as error:
            failures.append(str(error))
            old, planned = {}, {}
        taken = collections.Counter()
        for key in keys:
            if key in planned:
                names, saving = planned[key].members, planned[key].register_saving + planned[key].tree_saving
            else:
                # The bank pipeline and the free clock keep their register names
                names, saving = rows[key]["registers"], None
                missing = [name for name in names if name not in old]
                if old and missing:
                    failures.append("%d registers are not in %s: %s" % (len(missing), args.baseline_power,
                                                                       ", ".join(missing[:5])))
            if old and len(names) != len(rows[key]["registers"]):
                failures.append("%s has %d registers in %s but %d here" % (title_of(key), len(names), args.baseline_power,
                                                                         len(rows[key]["registers"])))
            taken.update(names)
            before = math.fsum(old.get(name, 0.0) for name in names) * 1e3
            baseline[key] = (before, len(names) * gating_estimate.TREE_PER_SINK_UW * 1e-3, saving)
        twice = [name for name, count in taken.items() if count > 1]
        if twice:
            failures.append("%d registers of %s fall in two rows: %s" % (len(twice), args.baseline_power, ", ".join(twice[:5])))
        left = [name for name in old if name not in taken]
        if left:
            failures.append("%d registers of %s fall in no row: %s" % (len(left), args.baseline_power, ", ".join(left[:5])))

    # TABLE
    def figures(chosen):
        """Counts and power added over the rows, with a baseline also its power and the savings."""
        values = {kind: sum(len(rows[key][kind]) for key in chosen) for kind in ("gates", "tree", "registers")}
        values["register_mw"] = math.fsum(measured[key][0] for key in chosen)
        values["tree_mw"] = math.fsum(measured[key][1] for key in chosen)
        values["total_mw"] = values["register_mw"] + values["tree_mw"]
        if baseline:
            values["before_mw"] = math.fsum(baseline[key][0] for key in chosen)
            values["share_mw"] = math.fsum(baseline[key][1] for key in chosen)
            planned = [baseline[key][2] for key in chosen if baseline[key][2] is not None]
            values["planned_mw"] = math.fsum(planned) if planned else None
            values["saved_mw"] = values["before_mw"] + values["share_mw"] - values["total_mw"]
        return values

    columns = ["gates", "tree", "registers", "register_mw", "tree_mw", "total_mw"]
    header = ["Group", "Gates", "Tree cells", "Registers", "Registers mW", "Gates and tree mW", "Total mW"]
    if baseline:
        columns += ["before_mw", "share_mw", "planned_mw", "saved_mw"]
        header += ["1.2 registers mW", "1.2 tree mW", "Planned saving mW", "Measured saving mW"]

    def cells(title, values):
        return [title] + ["-" if values[column] is None else "{:,}".format(values[column])
                          if isinstance(values[column], int) else "%.3f" % values[column] for column in columns]

    enable = figures(gating_estimate.GROUPS)
    everything = figures(keys)
    body = [cells(title_of(group), figures([group])) for group in gating_estimate.GROUPS]
    body += [cells("enable groups, together", enable), cells(title_of(BANK_PIPELINE), figures([BANK_PIPELINE])),
             cells(title_of(FREE), figures([FREE])), cells("all", everything)]

    lines = [GATE_TITLE, ""]
    lines += table(header, body)
    lines.append("")
    lines.append("A gate's row holds the gate cells, the clock tree cells between their GCLK and the registers, and "
                 "those registers. The free clock holds the tree above the gates and the registers on no gate.")
    if baseline:
        lines.append("The 1.2 registers column is release 1.2's power of the same registers in ``%s``." %
                     os.path.normpath(args.baseline_power))
        lines.append("The 1.2 tree column is an estimate of %.1f uW a register (release 1.2's tree power over its sinks), "
                     "and the measured saving takes it in. As an average it is too high for the bank pipeline, whose "
                     "registers were gated in release 1.2 as well, and too low for the free clock, so only the sum of "
                     "the two rows compares." % gating_estimate.TREE_PER_SINK_UW)
        lines.append("The planned saving is the estimate of ``scripts/gating_estimate.py`` from that table and the "
                     "enable duties in ``%s``." % os.path.normpath(args.duty))
    lines.append("")
    lines.append("%s: the rows hold %s clock tree cells and %s registers, against the split's %s and %s." % (
        "PASS" if balanced else "FAIL", "{:,}".format(everything["gates"] + everything["tree"]),
        "{:,}".format(everything["registers"]), "{:,}".format(split["clock"][0]), "{:,}".format(split["registers"][0])))
    lines.append("")

    free = figures([FREE])
    summary = "clock gates: %d gates over %s registers with %.3f mW, free clock %s registers with %.3f mW" % (
        everything["gates"], "{:,}".format(everything["registers"] - free["registers"]),
        everything["total_mw"] - free["total_mw"], "{:,}".format(free["registers"]), free["total_mw"])
    if baseline:
        summary += "; the enable groups save %.3f mW against %.3f mW planned, all rows %.3f mW" % (
            enable["saved_mw"], enable["planned_mw"] or 0.0, everything["saved_mw"])
    return lines, failures, summary


def title_of(key):
    return key if key == FREE else "``%s`` %s" % (key.unit, key.registers)

if __name__ == "__main__":
    sys.exit(main())
