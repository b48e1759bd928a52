#!/usr/bin/env python3
"""Routed wire of the top's clock network by layer.

The clock network is traced from the clock port through the tree's buffers, inverters and delay
cells and through the clock gates. Each net of it is an upper-level net when every load on it is
another tree cell (it drives no register, clock gate or macro clock pin), and a leaf otherwise.
The table gives the wire by layer of all clock nets, of the upper levels, of the leaves and of
the nets under each non-default rule, with the rules' spacing and width by layer.

Reads a database that OpenROAD wrote (the sign-off run's layout/final.odb) or a DEF with its
LEF files (the flow's results/6_final.def).
"""
import argparse
import collections
import os
import re
import sys

try:
    import odb
except ImportError:
    # The database API exists only inside OpenROAD's own Python
    os.execvp("openroad", ["openroad", "-no_splash", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

LAYERS = ["met1", "met2", "met3", "met4", "met5"]
# Cells that pass the clock on: the tree's buffers, inverters and delay cells
TREE_CELL = re.compile(r"__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s|inv|clkinv|clkinvlp|bufinv)_\d+$")
# Clock gates, which end a branch as a sink and start the gated one
CLOCK_GATE = re.compile(r"dlclkp")


def load(args):
    db = odb.dbDatabase.create()
    if args.odb:
        odb.read_db(db, args.odb)
    else:
        for lef in args.lef:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), args.def_file)
    block = db.getChip().getBlock()
    if block is None:
        raise SystemExit("FAIL clock wire: no block in %s" % (args.odb or args.def_file))
    return db, block


def wire_by_layer(net, unit):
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
                lengths[layer] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / unit
            previous = point
        elif step in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            # A path goes on from a via on the via's other layer
            via = decoder.getTechVia() if step == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            bottom, top = via.getBottomLayer().getName(), via.getTopLayer().getName()
            layer = top if layer == bottom else bottom
    return lengths


def clock_nets(block, port):
    """Nets of the clock network with their kind (upper or leaf), from the port on."""
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        raise SystemExit("FAIL clock wire: no port %s" % port)
    kinds, queue = {}, [bterm.getNet()]
    while queue:
        net = queue.pop()
        if net.getId() in kinds:
            continue
        upper, loads = True, 0
        for term in net.getITerms():
            if not term.isInputSignal():
                continue
            loads += 1
            inst = term.getInst()
            master = inst.getMaster().getName()
            outputs = [other.getNet() for other in inst.getITerms()
                       if other.isOutputSignal() and other.getNet() is not None]
            if TREE_CELL.search(master) and len(outputs) == 1:
                queue.append(outputs[0])
                continue
            upper = False
            if CLOCK_GATE.search(master) and term.getMTerm().getName() == "CLK" and outputs:
                queue.extend(outputs)
        kinds[net.getId()] = (net, "upper" if upper and loads else "leaf")
    return list(kinds.values())


def rule_layers(rule, tech, unit):
    text = []
    for name in LAYERS:
        layer = tech.findLayer(name)
        layer_rule = rule.getLayerRule(layer) if layer is not None else None
        if layer_rule is not None:
            text.append("%s %.3g/%.3g" % (name, layer_rule.getSpacing() / unit, layer_rule.getWidth() / unit))
    return ", ".join(text)


def main():
    parser = argparse.ArgumentParser(description="The clock network's routed wire by layer")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="routed database written by OpenROAD, as the sign-off run's layout/final.odb")
    source.add_argument("--def", dest="def_file", help="routed DEF, read with the --lef files")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then the cells and macros")
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--output", required=True, help="table in reStructuredText")
    args = parser.parse_args()
    if args.def_file and not args.lef:
        parser.error("--def needs --lef")

    db, block = load(args)
    unit = db.getTech().getDbUnitsPerMicron()
    nets = clock_nets(block, args.clock_port)

    groups = collections.OrderedDict()
    groups["all clock nets"] = []
    groups["upper levels (no register, gate or macro pin)"] = []
    groups["leaves"] = []
    rules = collections.OrderedDict()
    for net, kind in sorted(nets, key=lambda entry: entry[0].getName()):
        wire = wire_by_layer(net, unit)
        groups["all clock nets"].append(wire)
        groups["upper levels (no register, gate or macro pin)" if kind == "upper" else "leaves"].append(wire)
        rule = net.getNonDefaultRule()
        if rule is not None:
            rules.setdefault(rule.getName(), (rule, []))[1].append((net.getName(), kind, wire))
    for name, (rule, members) in rules.items():
        groups["under rule %s" % name] = [wire for _, _, wire in members]
        upper = [wire for _, kind, wire in members if kind == "upper"]
        if len(upper) != len(members):
            groups["under rule %s, upper levels" % name] = upper

    header = ["Nets", "Count", "Wire, mm"] + ["%s, mm" % layer for layer in LAYERS] + ["met4+met5"]
    rows = []
    for name, wires in groups.items():
        total = collections.Counter()
        for wire in wires:
            total.update(wire)
        length = sum(total[layer] for layer in LAYERS)
        upper = total["met4"] + total["met5"]
        rows.append([name, "{:,}".format(len(wires)), "%.2f" % (length / 1000)] +
                    ["%.2f" % (total[layer] / 1000) for layer in LAYERS] +
                    ["%.0f%%" % (100.0 * upper / length) if length else "-"])

    columns = list(zip(header, *rows))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule_line = "  ".join("=" * width for width in widths)
    lines = ["Clock wire by layer",
             "===================",
             "",
             "Source: %s" % (args.odb or args.def_file),
             "",
             rule_line, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule_line]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule_line, ""]
    defined = list(block.getNonDefaultRules())
    for rule in defined:
        count = len(rules.get(rule.getName(), (None, []))[1])
        lines.append("Rule %s (spacing/width, um): %s; %d clock nets" % (rule.getName(), rule_layers(rule, db.getTech(), unit), count))
    if not defined:
        lines.append("No non-default rule is defined.")
    lines.append("")
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as out:
        out.write("\n".join(lines))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
