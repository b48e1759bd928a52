#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import os
import re
import sys

try:
    import odb
except ImportError:
    # The database API exists only inside OpenROAD's own Python
    os.execvp("openroad", ["openroad", "-no_splash", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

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
    args = parser.parse_args()
    if bool(args.power) != bool(args.report):
        parser.error("--power and --report go together")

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
    failures, summary = [], None
    if args.power:
        power_lines, failures, summary = power_split(args, design, {inst.getId() for inst in clock}, group_of)
        lines += power_lines
    if failures:
        print("\n".join(lines[lines.index(POWER_TITLE):]))
        for failure in failures:
            print("FAIL repeater breakdown: %s" % failure)
        # An older output would pass for this run's, so none is left
        if os.path.exists(args.output):
            os.remove(args.output)
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("repeater breakdown: %s" % ", ".join("%s %d" % (key, totals[key]["cells"]) for key, _ in GROUPS) +
          ", clock tree %d" % len(clock))
    if summary:
        print(summary)
    return 0


# POWER
# Sign-off's table gives each instance's power on the workload, at its typical corner. Its own
# figures add to the macros what the limits give them beyond Liberty (power.macro_mw, and for a
# hardened block the power of its own run), so only the top's own cells compare one to one.

POWER_TITLE = "Power of the top's own cells on the sign-off workload, in mW:"


def power_split(args, design, clock_ids, group_of):
    """Lines of the power split, failures, and a summary line."""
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
    return lines, failures, summary


if __name__ == "__main__":
    sys.exit(main())
