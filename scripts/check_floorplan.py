#!/usr/bin/env python3
import argparse
import re
import sys

NORTH = re.compile(r"^(ev_valid|ev_ready|ev_data|clk|rst_n|scan_en|test_mode|scan_in|scan_out)(\[\d+\])?$")
SOUTH = re.compile(r"^(fl_|cfg_)")
MIDDLE = re.compile(r"^(clk|rst_n|scan_en|test_mode|scan_in|scan_out)(\[\d+\])?$")
FLOP = re.compile(r"__s?e?df")
SCAN_FLOP = re.compile(r"__se?df")
FILL = re.compile(r"__(fill|decap)")
METALS = ["met1", "met2", "met3", "met4", "met5"]


def read_make_settings(path):
    settings = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    sizes, blocks = {}, set()
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["CLASS", "BLOCK"]:
                    blocks.add(macro)
    return sizes, blocks


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as text:
        content = text.read()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special": {}}
    design["scale"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", content).group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", content)
    design["die"] = [int(value) for value in die.groups()]
    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", content, re.M):
        x, y, count, step = (int(value) for value in row.groups())
        design["rows"].append((x, y, x + count * step))

    def section(name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), content, re.M | re.S)
        return [entry.strip() for entry in match.group(1).split(";") if entry.strip()] if match else []

    for entry in section("COMPONENTS"):
        words = entry.split()
        status = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        design["components"][unescape(words[1])] = {
            "master": words[2],
            "placed": bool(status),
            "x": int(status.group(2)) if status else None,
            "y": int(status.group(3)) if status else None,
            "orient": status.group(4) if status else None,
        }
    for entry in section("PINS"):
        words = entry.split()
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        design["pins"][unescape(words[1])] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) if place else None,
            "y": int(place.group(2)) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    for entry in section("NETS"):
        name = unescape(entry.split()[1])
        design["nets"][name] = [tuple(unescape(word) for word in pair.split())
                                for pair in re.findall(r"\(\s*([^()]*?)\s*\)", entry)]
    for entry in section("SPECIALNETS"):
        name = entry.split()[1]
        design["special"][name] = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry))
    return design


def trace_chain(design, index):
    start = "scan_in[%d]" % index
    end = "scan_out[%d]" % index
    pin_net = {}
    for net, members in design["nets"].items():
        for member in members:
            pin_net[member] = net
    net = pin_net.get(("PIN", start))
    order, seen = [], set()
    while net is not None:
        members = design["nets"][net]
        if ("PIN", end) in members:
            return order, None
        following = [inst for inst, pin in members if pin == "SCD"]
        buffers = [inst for inst, pin in members
                   if pin == "A" and "__buf" in design["components"].get(inst, {}).get("master", "")]
        if len(following) == 1 and following[0] not in seen:
            flop = following[0]
            seen.add(flop)
            order.append(flop)
            net = pin_net.get((flop, "Q"))
        elif not following and len(buffers) == 1:
            net = pin_net.get((buffers[0], "X"))
        else:
            return order, "chain %d stops after %d flops at net %s" % (index, len(order), net)
    return order, "chain %d stops after %d flops with no net" % (index, len(order))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--utilization", type=float, default=50.0)
    parser.add_argument("--utilization-tolerance", type=float, default=1.0)
    parser.add_argument("--placed-utilization-limit", type=float, default=60.0)
    parser.add_argument("--expect-failures")
    args = parser.parse_args()

    config = read_make_settings(args.config)
    outline = read_make_settings(args.outline)
    sizes, blocks = read_lef(args.lef)
    design = read_def(args.def_path)
    scale = design["scale"]
    results = []

    def report(check, passed, detail):
        results.append((check, passed))
        print("%s %s: %s" % ("PASS" if passed else "FAIL", check, detail))

    # OUTLINE AND KEEP-OUTS
    die = [value / scale for value in design["die"]]
    planned_die = [float(value) for value in outline["DIE_AREA"].split()]
    planned_core = [float(value) for value in outline["CORE_AREA"].split()]
    rows = design["rows"]
    core = [min(r[0] for r in rows) / scale, min(r[1] for r in rows) / scale,
            max(r[2] for r in rows) / scale, (max(r[1] for r in rows) / scale + 2.72)]
    report("outline", all(abs(a - b) < 0.01 for a, b in zip(die, planned_die))
           and all(abs(a - b) < 0.01 for a, b in zip(core, planned_core)),
           "die %.2f x %.2f um, core %s, planned %s" % (die[2], die[3], core, planned_core))

    outside, unplaced = [], []
    for name, cell in design["components"].items():
        if not cell["placed"]:
            unplaced.append(name)
            continue
        width, height = sizes.get(cell["master"], (0, 0))
        x, y = cell["x"] / scale, cell["y"] / scale
        if x < core[0] - 1e-6 or y < core[1] - 1e-6 or x + width > core[2] + 1e-6 or y + height > core[3] + 1e-6:
            outside.append(name)
    report("keepout", not outside and not unplaced,
           "%d cells in the edge margin (%s), %d unplaced" % (len(outside), ", ".join(outside[:3]), len(unplaced)))

    # UTILIZATION
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    start = 100 * float(outline["QUAD_CELL_AREA"]) / core_area
    report("utilization_start", abs(start - args.utilization) <= args.utilization_tolerance,
           "%.1f%% of the core at the floorplan, target %.0f%%" % (start, args.utilization))
    missing = sorted({cell["master"] for cell in design["components"].values() if cell["master"] not in sizes})
    placed_area = sum(sizes[cell["master"]][0] * sizes[cell["master"]][1]
                      for cell in design["components"].values()
                      if cell["master"] in sizes and not FILL.search(cell["master"]))
    placed = 100 * placed_area / core_area
    report("utilization_placed", placed <= args.placed_utilization_limit and not missing,
           "%.1f%% of the core after placement, limit %.0f%%%s" % (
               placed, args.placed_utilization_limit, ", no LEF for " + " ".join(missing) if missing else ""))

    # PINS
    top, bottom = design["die"][3], design["die"][1]
    wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if NORTH.match(name) and pin["y"] is not None and abs(pin["y"] - top) < 1 * scale:
            continue
        if SOUTH.match(name) and pin["y"] is not None and abs(pin["y"] - bottom) < 1 * scale:
            continue
        wrong.append(name)
    report("pin_sides", not wrong, "%d pins off their edge (%s)" % (len(wrong), ", ".join(sorted(wrong)[:4])))

    def lane_x(lane):
        width = len([n for n in design["pins"] if n.startswith("ev_data[")]) // 2
        names = ["ev_valid[%d]" % lane, "ev_ready[%d]" % lane] + [
            "ev_data[%d]" % (lane * width + bit) for bit in range(width)]
        return [design["pins"][n]["x"] for n in names if n in design["pins"]]

    middle = [pin["x"] for name, pin in design["pins"].items() if MIDDLE.match(name)]
    lanes = (lane_x(0), lane_x(1))
    ordered = all(lanes) and middle and max(lanes[0]) < min(middle) and max(middle) < min(lanes[1])
    report("lane_order", bool(ordered), "lane 0, then clock, reset and test pins, then lane 1, west to east")

    # LAYERS
    bottom_layer = config.get("MIN_ROUTING_LAYER")
    top_layer = config.get("MAX_ROUTING_LAYER")
    allowed = METALS[METALS.index(bottom_layer):METALS.index(top_layer) + 1] if top_layer in METALS else []
    report("routing_layers", (bottom_layer, top_layer) == ("met1", "met4"),
           "MIN_ROUTING_LAYER %s, MAX_ROUTING_LAYER %s" % (bottom_layer, top_layer))
    signal_layers = {pin["layer"] for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND")}
    supply_layers = {pin["layer"] for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")}
    grid_layers = set().union(*design["special"].values()) if design["special"] else set()
    report("pin_layers", signal_layers <= set(allowed) and supply_layers == {"met4"},
           "signal pins on %s, supply pins on %s" % (sorted(signal_layers), sorted(supply_layers)))
    report("grid_layers", bool(grid_layers) and grid_layers <= set(allowed) and "met4" in grid_layers,
           "supply wires on %s" % sorted(grid_layers))

    # MACROS
    macros = {name: cell for name, cell in design["components"].items() if cell["master"] in blocks}
    turned = [name for name, cell in macros.items() if cell["orient"] not in ("N", "FS")]
    report("macros", not turned, "%d macros, %d in a turned orientation" % (len(macros), len(turned)))

    # SCAN CHAINS
    flops = {name for name, cell in design["components"].items() if FLOP.search(cell["master"])}
    plain = sorted(name for name in flops if not SCAN_FLOP.search(design["components"][name]["master"]))
    chains, faults = [], []
    for index in (0, 1):
        order, fault = trace_chain(design, index)
        chains.append(order)
        if fault:
            faults.append(fault)
    on_chains = set(chains[0]) | set(chains[1])
    lengths = [len(chain) for chain in chains]
    report("chains", not faults and not plain and on_chains == flops and max(lengths) - min(lengths) <= 1,
           "lengths %s of %d flops, %d plain flops%s" % (
               lengths, len(flops), len(plain), "; " + "; ".join(faults) if faults else ""))

    failed = sorted(check for check, passed in results if not passed)
    if args.expect_failures:
        with open(args.expect_failures) as text:
            expected = sorted(line.split()[0] for line in text if line.strip() and not line.startswith("#"))
        if failed == expected:
            print("Expected failures seen: %s" % ", ".join(failed))
            return 0
        print("Failures %s, expected %s" % (", ".join(failed), ", ".join(expected)))
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
