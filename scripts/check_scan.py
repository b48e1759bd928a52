#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
from checks_common import expect, record, stale  # noqa: E402

SHIFT_PINS = {"scan_en": "1'b1", "test_mode": "1'b1", "rst_n": "1'b1"}
EXTRA_CYCLES = 200


def next_stops(design, path, net, parity):
    """Every flop scan input or top port that a net reaches through buffers, inverters and hierarchy."""
    stops, queue, seen = [], [(path, net, parity)], set()
    while queue:
        path, net, parity = queue.pop()
        if (path, net) in seen:
            continue
        seen.add((path, net))
        module = design.module_at(path)
        for instance, pin, position in module.connections().get(net, []):
            cell, pins = module.instances[instance]
            if cell in design.modules:
                port = design.modules[cell]
                if port.direction.get(pin) == "input":
                    queue.append((path + (instance,), design.inner_net(path, instance, pin, position), parity))
            elif pin == "SCD" and netlist.SCAN_FLOP.search(cell):
                stops.append(("flop", path + (instance,), parity))
            elif pin == "A" and netlist.BUFFER.search(cell) and pins.get("X"):
                queue.append((path, pins["X"][0], parity))
            elif pin == "A" and netlist.INVERTER.search(cell) and pins.get("Y"):
                queue.append((path, pins["Y"][0], parity ^ 1))
        for sink in design.assign_sinks(module).get(net, []):
            queue.append((path, sink, parity))
        place = design.port_position(module, net)
        if place and module.direction[place[0]] == "output":
            if path:
                outer = design.outer_net(path, *place)
                if outer is not None:
                    queue.append((path[:-1], outer, parity))
            elif place[0] == "scan_out":
                stops.append(("port", net, parity))
    return stops


def trace(design, index):
    start = "scan_in[%d]" % index
    end = "scan_out[%d]" % index
    order, seen = [], set()
    path, net, parity = (), start, 0
    while True:
        stops = next_stops(design, path, net, parity)
        if len(stops) != 1:
            where = "/".join(path + (net,))
            return order, parity, "chain %d has %d successors at %s after %d flops" % (
                index, len(stops), where, len(order))
        kind, place, parity = stops[0]
        if kind == "port":
            if place != end:
                return order, parity, "chain %d ends at %s, not %s" % (index, place, end)
            return order, parity, None
        if place in seen:
            return order, parity, "chain %d loops at %s" % (index, "/".join(place))
        seen.add(place)
        order.append(place)
        module = design.module_at(place[:-1])
        pins = module.instances[place[-1]][1]
        if pins.get("Q"):
            path, net = place[:-1], pins["Q"][0]
        elif pins.get("Q_N"):
            path, net, parity = place[:-1], pins["Q_N"][0], parity ^ 1
        else:
            return order, parity, "chain %d: %s drives nothing" % (index, "/".join(place))


def write_bench(path, module, chains, lengths, period, seed):
    cycles = max(lengths) + EXTRA_CYCLES
    generator = random.Random(seed)
    connections = []
    for port in module.ports:
        direction = module.direction[port]
        width = len(module.port_bits(port))
        if port == "clk":
            value = "clk"
        elif port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif port in SHIFT_PINS:
            value = SHIFT_PINS[port]
        elif direction == "input":
            value = "%d'b0" % width
        else:
            value = ""
        connections.append("    .%s(%s)" % (port, value))
    patterns = ["%d'b%s" % (chains, "".join(generator.choice("01") for _ in range(chains)))
                for _ in range(cycles)]
    lines = [
        "module scan_tb;",
        "  timeunit 1ns;",
        "  timeprecision 1ps;",
        "",
        "  logic clk = 1'b0;",
        "  logic [%d:0] scan_in = '0;" % (chains - 1),
        "  wire [%d:0] scan_out;" % (chains - 1),
        "  logic [%d:0] pattern [%d];" % (chains - 1, cycles),
        "",
        "  %s dut (" % module.name,
        ",\n".join(connections),
        "  );",
        "",
        "  always #%.3f clk = ~clk;" % (period / 2),
        "",
        "  initial begin",
    ]
    lines += ["    pattern[%d] = %s;" % (cycle, value) for cycle, value in enumerate(patterns)]
    lines += [
        "    for (int cycle = 0; cycle < %d; cycle++) begin" % cycles,
        "      @(negedge clk);",
        "      scan_in = pattern[cycle];",
        '      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);',
        "    end",
        '    $display("SHIFT DONE");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as bench:
        bench.write("\n".join(lines) + "\n")
    return cycles


def trace_command(args):
    result = {"level": args.top, "chains": [], "flops": 0, "flops_off_chains": 0, "faults": [], "cycles": 0}
    try:
        design = netlist.Design(netlist.read(args.netlist), args.top)
        module = design.modules[args.top]
        chains = len(module.port_bits("scan_in"))
        if chains != args.chains or len(module.port_bits("scan_out")) != args.chains:
            raise netlist.NetlistError("%s has %d scan inputs and %d scan outputs, %d expected" % (
                args.top, chains, len(module.port_bits("scan_out")), args.chains))
    except (OSError, netlist.NetlistError) as error:
        result["faults"].append(str(error))
        with open(args.chains_json, "w") as output:
            json.dump(result, output, indent=1)
        print("cannot trace the chains: %s" % error)
        return 0

    on_chains = set()
    for index in range(chains):
        order, parity, fault = trace(design, index)
        on_chains.update(order)
        result["chains"].append({"index": index, "length": len(order), "inverted": parity,
                                 "first": "/".join(order[0]) if order else None,
                                 "last": "/".join(order[-1]) if order else None})
        if fault:
            result["faults"].append(fault)
    flops = {path for path, cell, pins in design.leaf_instances() if netlist.FLOP.search(cell)}
    result["flops"] = len(flops)
    result["flops_off_chains"] = len(flops - on_chains)
    lengths = [chain["length"] for chain in result["chains"]]
    result["cycles"] = write_bench(args.bench, module, chains, lengths, args.period, args.seed)
    with open(args.chains_json, "w") as output:
        json.dump(result, output, indent=1)
    print("traced %d chains of %s: lengths %s, %d flops, %d off the chains" % (
        chains, args.top, lengths, len(flops), result["flops_off_chains"]))
    for fault in result["faults"]:
        print("  " + fault)
    return 0


def read_shift_log(path):
    rows = {}
    done = False
    with open(path) as log:
        for line in log:
            if line.startswith("SHIFT DONE"):
                done = True
            elif line.startswith("SHIFT "):
                words = line.split()
                if len(words) != 4:
                    raise ValueError("unparsed line in %s: %s" % (path, line.strip()))
                rows[int(words[1])] = (words[2][::-1], words[3][::-1])
    return rows, done


def judge_command(args):
    try:
        with open(args.chains_json) as text:
            traced = json.load(text)
    except (OSError, ValueError) as error:
        traced = {"level": None, "chains": [], "flops": 0, "flops_off_chains": 0, "cycles": 0,
                  "faults": ["no traced chains: %s" % error]}
    figures = {"level": traced["level"], "flops": traced["flops"], "flops_off_chains": traced["flops_off_chains"],
               "period_ns": args.period, "chains": []}
    problems = stale(args.stamp) + list(traced["faults"])
    if traced["flops_off_chains"]:
        problems.append("%d flops on no chain" % traced["flops_off_chains"])
    rows, done = {}, False
    if args.status < 0:
        problems.append("no simulation, since no bench could be written")
    else:
        try:
            rows, done = read_shift_log(args.log)
        except (OSError, ValueError) as error:
            problems.append(str(error))
        if args.status:
            problems.append("simulator exited %d (log %s)" % (args.status, args.log))
    if args.status >= 0 and (not done or len(rows) != traced["cycles"]):
        problems.append("simulation gave %d of %d cycles%s" % (
            len(rows), traced["cycles"], "" if done else " and did not finish"))
    for chain in traced["chains"]:
        index, length, inverted = chain["index"], chain["length"], chain["inverted"]
        compared, mismatched, unknown, first_bad = 0, 0, 0, None
        for cycle in range(length, traced["cycles"]):
            if cycle not in rows or cycle - length not in rows:
                continue
            seen = rows[cycle][1][index] if index < len(rows[cycle][1]) else "x"
            sent = rows[cycle - length][0][index]
            expected = str(int(sent) ^ inverted) if sent in "01" else "x"
            compared += 1
            if seen not in "01":
                unknown += 1
            if seen != expected:
                mismatched += 1
                first_bad = cycle if first_bad is None else first_bad
        measured = None
        for delay in range(0, traced["cycles"] - 32):
            window = [c for c in range(delay, traced["cycles"]) if c in rows and c - delay in rows]
            if len(window) >= 32 and all(
                    rows[c][1][index] in "01" and int(rows[c][1][index]) == int(rows[c - delay][0][index]) ^ inverted
                    for c in window):
                measured = delay
                break
        figures["chains"].append({"index": index, "length": length, "measured": measured,
                                  "compared": compared, "mismatches": mismatched, "unknown": unknown})
        if compared < EXTRA_CYCLES or mismatched:
            problems.append("chain %d (%d flops): %d of %d bits wrong, %d unknown, first at cycle %s, "
                            "pattern seen after %s cycles" % (index, length, mismatched, compared, unknown,
                                                              first_bad, measured))
    figures["passed"] = not problems
    figures["problems"] = problems
    record(args.output, args.level, figures)
    lengths = " ".join("%d:%d" % (c["index"], c["length"]) for c in figures["chains"])
    print("%s scan %s: chains %s, %d flops, %d off the chains, %d cycles at %.0f ns" % (
        "PASS" if not problems else "FAIL", args.level, lengths, traced["flops"],
        traced["flops_off_chains"], len(rows), args.period))
    for problem in problems:
        print("  " + problem)
    if args.expect:
        return expect(args.expect, problems)
    return 0 if not problems else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    tracing = commands.add_parser("trace")
    tracing.add_argument("--top", required=True)
    tracing.add_argument("--chains", type=int, required=True)
    tracing.add_argument("--netlist", action="append", required=True)
    tracing.add_argument("--bench", required=True)
    tracing.add_argument("--chains-json", required=True)
    tracing.add_argument("--period", type=float, default=40.0)
    tracing.add_argument("--seed", type=int, default=1)
    judging = commands.add_parser("judge")
    judging.add_argument("--chains-json", required=True)
    judging.add_argument("--log", required=True)
    judging.add_argument("--output", required=True)
    judging.add_argument("--level", required=True, help="name of the level's record")
    judging.add_argument("--status", type=int, default=0)
    judging.add_argument("--stamp", action="append", default=[], help="flow stamp that must exist")
    judging.add_argument("--period", type=float, default=40.0)
    judging.add_argument("--expect")
    args = parser.parse_args()
    if args.command == "trace":
        return trace_command(args)
    return judge_command(args)


if __name__ == "__main__":
    sys.exit(main())
