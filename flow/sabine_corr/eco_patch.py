#!/usr/bin/env python3
"""Logic patch of a functional ECO, written as OpenROAD commands for the routed database."""
import argparse
import difflib
import math
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import netlist  # noqa: E402

FLOP = re.compile(r"__s?(df|dlx|dlr)\w*_\d+$")
CLOCK_GATE = re.compile(r"__(s?dlclkp)\w*_\d+$")
BUFFER = netlist.BUFFER
PHYSICAL = re.compile(r"__(fill|tap|decap|diode)\w*_\d+$")
PREFIX = "eco1"
PLAIN_BUFFER = re.compile(r"__(buf|clkbuf)_\d+$")
PLAIN_INVERTER = re.compile(r"__(inv|clkinv)_\d+$")
CONTROL_PINS = ("CLK", "RESET_B", "SET_B", "SCE", "SCD", "GATE_N")


# LIBRARY PIN DIRECTIONS
def read_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";").upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


# NETLIST GRAPH
class Graph:
    def __init__(self, path, top, directions):
        modules = netlist.read([path])
        self.module = modules[top]
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.module.instances.items():
            self.cells[name] = cell
            self.pins[name] = {}
            pin_directions = directions.get(cell)
            if pin_directions is None:
                raise SystemExit("no LEF view of %s (%s)" % (cell, name))
            # A macro's bus pin lists its bits from the highest index down, as its view names them.
            bits = []
            for pin, nets in pins.items():
                if len(nets) == 1 and pin in pin_directions:
                    bits.append((pin, nets[0]))
                else:
                    bits.extend(("%s[%d]" % (pin, len(nets) - 1 - i), net) for i, net in enumerate(nets))
            for pin, net in bits:
                if pin not in pin_directions:
                    raise SystemExit("%s (%s) has no pin %s in its view" % (name, cell, pin))
                self.pins[name][pin] = net
                if pin_directions.get(pin) == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit("net %s has two drivers" % net)
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.inputs = set()
        self.outputs = set()
        for port in self.module.ports:
            for bit in self.module.port_bits(port):
                if self.module.direction[port] == "input":
                    self.inputs.add(bit)
                else:
                    self.outputs.add(bit)
                    self.loads.setdefault(bit, []).append(("", bit))

    def is_boundary(self, name):
        cell = self.cells[name]
        return bool(FLOP.search(cell) or CLOCK_GATE.search(cell)) or "__" not in cell

    def is_flop(self, name):
        return bool(FLOP.search(self.cells[name]))


# FUNCTIONAL SIGNATURES
# Each net's value under the same random patterns on the registers, ports and macro pins of both
# synthesis results. A patched net whose patterns equal a frozen net's computes the same
# function, so the frozen database's net serves it. Equal patterns over many vectors are not a
# proof: the equivalence checks of sign-off and the flow prove the patched layout afterwards.
VECTORS = 4096
sys.setrecursionlimit(20000)
MASK = (1 << VECTORS) - 1


def read_functions(path):
    functions = {}
    cell = None
    pin = None
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                functions.setdefault(cell, {})[pin] = compile_function(match.group(1))
    return functions


def compile_function(text):
    """A Liberty function as a tree: a pin name, a constant, or (operator, operands)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!&|^+*()]|'?[01]'?", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            inner = either()
            take()
            return inner
        if token.strip("'") in ("0", "1"):
            return ("constant", token.strip("'") == "1")
        return token

    def both():
        terms = [primary()]
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else ("and",) + tuple(terms)

    def exclusive():
        left = both()
        while peek() == "^":
            take()
            left = ("xor", left, both())
        return left

    def either():
        terms = [exclusive()]
        while peek() in ("|", "+"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("or",) + tuple(terms)

    return either()


def evaluate(tree, values):
    if isinstance(tree, str):
        return values[tree]
    operator = tree[0]
    if operator == "constant":
        return MASK if tree[1] else 0
    if operator == "not":
        return MASK ^ evaluate(tree[1], values)
    results = [evaluate(t, values) for t in tree[1:]]
    value = results[0]
    for other in results[1:]:
        if operator == "and":
            value &= other
        elif operator == "or":
            value |= other
        else:
            value ^= other
    return value


# EXACT COMPARISON
# A patched net and a frozen net are compared by a SAT solver on a miter of their cones, with
# the registers, ports and macro pins of equal names as shared inputs.
class Prover:
    def __init__(self, functions, solver, work):
        self.functions = functions
        self.solver = solver
        self.work = work
        self.calls = 0

    def equal(self, graphs, nets):
        clauses = []
        count = [0]
        shared = {}
        memos = [{}, {}]

        def variable():
            count[0] += 1
            return count[0]

        def boundary(key):
            if key not in shared:
                shared[key] = variable()
            return shared[key]

        def gate(operator, literals):
            if operator == "xor":
                value = literals[0]
                for literal in literals[1:]:
                    out = variable()
                    clauses.extend([(-out, value, literal), (-out, -value, -literal),
                                    (out, -value, literal), (out, value, -literal)])
                    value = out
                return value
            out = variable()
            if operator == "and":
                for literal in literals:
                    clauses.append((-out, literal))
                clauses.append(tuple([out] + [-l for l in literals]))
            else:
                for literal in literals:
                    clauses.append((out, -literal))
                clauses.append(tuple([-out] + list(literals)))
            return out

        def tree_literal(tree, pins):
            if isinstance(tree, str):
                return pins[tree]
            if tree[0] == "constant":
                return boundary(("true",)) if tree[1] else -boundary(("true",))
            if tree[0] == "not":
                return -tree_literal(tree[1], pins)
            return gate(tree[0], [tree_literal(t, pins) for t in tree[1:]])

        def literal(side, net):
            graph = graphs[side]
            memo = memos[side]
            stack = [net]
            while stack:
                current = stack[-1]
                if current in memo:
                    stack.pop()
                    continue
                if current.startswith("'"):
                    memo[current] = boundary(("true",)) if current == "'1" else -boundary(("true",))
                    stack.pop()
                    continue
                driver = graph.driver.get(current)
                if driver is None:
                    memo[current] = boundary(("port", current))
                    stack.pop()
                    continue
                name, pin = driver
                if graph.is_boundary(name):
                    memo[current] = boundary(("register", name, pin))
                    stack.pop()
                    continue
                inputs = input_pins(graph, name)
                missing = [n for p, n in inputs if n not in memo]
                if missing:
                    stack.extend(missing)
                    continue
                tree = self.functions[graph.cells[name]][pin]
                memo[current] = tree_literal(tree, {p: memo[n] for p, n in inputs})
                stack.pop()
            return memo[net]

        first = literal(0, nets[0])
        second = literal(1, nets[1])
        true = boundary(("true",))
        clauses.append((true,))
        difference = gate("xor", [first, second])
        clauses.append((difference,))
        path = os.path.join(self.work, "miter.cnf")
        with open(path, "w") as cnf:
            cnf.write("p cnf %d %d\n" % (count[0], len(clauses)))
            for clause in clauses:
                cnf.write(" ".join(str(l) for l in clause) + " 0\n")
        self.calls += 1
        answer = subprocess.run([self.solver, path], capture_output=True, text=True, timeout=600)
        verdict = answer.stdout.strip().split()
        if answer.returncode != 0 or not verdict or verdict[0] not in ("sat", "unsat"):
            raise SystemExit("the SAT solver gave no answer on %s: %s %s" % (path, answer.stdout, answer.stderr))
        return verdict[0] == "unsat"


class Signatures:
    def __init__(self, functions, seed):
        self.functions = functions
        self.seed = seed

    def boundary(self, *key):
        import hashlib
        import random
        digest = hashlib.sha256(repr((self.seed,) + key).encode()).digest()
        return random.Random(digest).getrandbits(VECTORS)

    def of(self, graph, memo, net):
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current.startswith("'"):
                memo[current] = MASK if current == "'1" else 0
                stack.pop()
                continue
            driver = graph.driver.get(current)
            if driver is None:
                if current not in graph.inputs:
                    raise SystemExit("net %s has no driver" % current)
                memo[current] = self.boundary("port", current)
                stack.pop()
                continue
            name, pin = driver
            if graph.is_boundary(name):
                memo[current] = self.boundary("register", name, pin)
                stack.pop()
                continue
            inputs = input_pins(graph, name)
            missing = [n for p, n in inputs if n not in memo]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions.get(graph.cells[name], {}).get(pin)
            if function is None:
                raise SystemExit("no function for %s/%s (%s)" % (name, pin, graph.cells[name]))
            memo[current] = evaluate(function, {p: memo[n] for p, n in inputs})
            stack.pop()
        return memo[net]


def input_pins(graph, name):
    """Data inputs of an instance as (pin, net), in pin order."""
    result = []
    for pin, net in sorted(graph.pins[name].items()):
        if graph.driver.get(net) != (name, pin):
            result.append((pin, net))
    return result


# DEF PLACEMENT
def read_locations(path):
    locations = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = pattern.match(line)
                if match:
                    locations[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    return locations


def tcl_name(name):
    """The database spells brackets in names with a backslash."""
    return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched-synth", required=True)
    parser.add_argument("--routed", required=True, help="netlist written from the routed database")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed database as DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", required=True, help="cell functions")
    parser.add_argument("--solver", default="yices-sat", help="SAT solver on DIMACS files")
    parser.add_argument("--work", required=True, help="folder for the solver's files")
    parser.add_argument("--top", default="sabine_corr")
    parser.add_argument("--chains", default="8,9", help="scan chains of this level")
    parser.add_argument("--leaf-growth", type=int, default=8, help="sinks that a leaf clock net may gain")
    parser.add_argument("--inserted-ports", nargs="*", default=["scan_out"], help="outputs that the layout drives")
    parser.add_argument("--expect", action="append", default=[],
                        help="register name pattern that the change may touch; others fail")
    parser.add_argument("--output", required=True, help="Tcl edits")
    parser.add_argument("--report", required=True)
    parser.add_argument("--frozen-table", help="sign-off's [frozen] table for the patched layout")
    parser.add_argument("--start", help="the start layout that the [frozen] table names")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    # The frozen design is read as routed: repair renames, inverts and rebuffers nets, so the
    # frozen synthesis does not tell what a routed net carries.
    routed = Graph(args.routed, args.top, directions)
    frozen = routed
    patched = Graph(args.patched_synth, args.top, directions)
    rename_registers(frozen, patched)
    locations = read_locations(args.def_file)
    signatures = Signatures(read_functions(args.liberty), "eco")
    frozen_memo = {}
    patched_memo = {}
    report = []

    # FROZEN NETS BY SIGNATURE
    frozen_by_signature = {}
    # Nets of logic cells first, then those of inverters; a buffer's net equals its input's.
    for inverters in (False, True):
        for net in sorted(set(frozen.driver) | frozen.inputs):
            driver = frozen.driver.get(net)
            cell = frozen.cells[driver[0]] if driver else ""
            if BUFFER.search(cell) or bool(netlist.INVERTER.search(cell)) != inverters:
                continue
            frozen_by_signature.setdefault(signatures.of(frozen, frozen_memo, net), net)

    # Different patterns show a different function at once; equal ones are proved.
    prover = Prover(signatures.functions, args.solver, args.work)
    proofs = {}

    def same_function(patched_net, frozen_net):
        if signatures.of(patched, patched_memo, patched_net) != signatures.of(frozen, frozen_memo, frozen_net):
            return False
        key = (patched_net, frozen_net)
        if key not in proofs:
            proofs[key] = prover.equal((patched, frozen), (patched_net, frozen_net))
        return proofs[key]

    # CHANGED ENDPOINTS
    # A boundary instance's input (register, clock gate or macro pin) or an output port whose
    # signature differs from the frozen synthesis, or that the frozen synthesis lacks.
    new_flops = []
    changed = []
    for name in sorted(patched.cells):
        if not patched.is_boundary(name):
            continue
        if name not in frozen.cells:
            if not patched.is_flop(name):
                raise SystemExit("new boundary cell %s is not a register" % name)
            new_flops.append(name)
            continue
        # Clock, reset and scan nets of a frozen register stay as the tree and the chains built
        # them; only its data inputs are compared.
        for pin, net in input_pins(patched, name):
            if pin in CONTROL_PINS:
                continue
            old = frozen.pins[name].get(pin)
            if old is None or not same_function(net, old):
                changed.append((name, pin))
    # Scan outputs come from the chains that the layout stitched, not from the RTL.
    for bit in sorted(patched.outputs):
        if bit.split("[")[0] in args.inserted_ports:
            continue
        if not same_function(bit, bit):
            changed.append(("", bit))
    removed_registers = sorted(n for n in frozen.cells if frozen.is_boundary(n) and n not in patched.cells)
    if removed_registers:
        raise SystemExit("registers removed by the patch are not handled: %s" % " ".join(removed_registers))

    # An endpoint whose function changed outside the registers that the plan names stops the
    # patch, since the change would then be larger than planned.
    outside = sorted(set("%s/%s" % c for c in changed if not any(re.search(e, c[0]) for e in args.expect)))
    if outside:
        raise SystemExit("endpoints outside the expected change compute a new function: %s" % " ".join(outside))
    stray = [n for n in new_flops if not any(re.search(e, n) for e in args.expect)]
    if stray:
        raise SystemExit("new registers outside the expected change: %s" % " ".join(stray))
    touched = sorted(set(n for n, p in changed) | set(new_flops))
    for name in touched:
        if name not in new_flops and name not in routed.cells:
            raise SystemExit("register %s is not in the routed database" % name)

    # EDITS
    lines = ["set block [ord::get_db_block]", "set db [ord::get_db]"]
    created_cells = []
    created_nets = []
    realized = {}
    kept = set()
    flop_q = {}
    counter = [0]

    def new_net(name=None):
        counter[0] += 1
        net = name or "%s_net_%d" % (PREFIX, counter[0])
        created_nets.append(net)
        lines.append("set net(%s) [odb::dbNet_create $block %s]" % (net, tcl_name(net)))
        return ("new", net)

    def routed_net(instance, pin):
        net = routed.pins.get(instance, {}).get(pin)
        if net is None:
            return None
        return ("old", net)

    # Siblings: registers of the frozen design that share the new register's clock net in the
    # patched synthesis; the closest name gives the clock, reset and scan enable nets.
    def sibling(name):
        clock = patched.pins[name].get("CLK")
        candidates = [n for n in sorted(patched.cells) if n in frozen.cells and n in routed.cells
                      and patched.is_flop(n) and patched.pins[n].get("CLK") == clock]
        if not candidates:
            raise SystemExit("no register shares the clock of %s" % name)
        return max(candidates, key=lambda n: (difflib.SequenceMatcher(None, n, name).ratio(), n))

    def realize(net):
        key = signatures.of(patched, patched_memo, net)
        if net in realized:
            return realized[net]
        result = None
        driver = patched.driver.get(net)
        if net in flop_q:
            result = flop_q[net]
        elif driver is not None and patched.is_boundary(driver[0]):
            result = routed_net(*driver)
            if result is None:
                raise SystemExit("no routed net for %s/%s" % driver)
        elif net.startswith("'"):
            raise SystemExit("constant %s in the new logic is not handled" % net)
        else:
            frozen_net = frozen_by_signature.get(key)
            if frozen_net is not None and not same_function(net, frozen_net):
                report.append("patterns alike but functions differ: %s and frozen %s" % (net, frozen_net))
                frozen_net = None
            if frozen_net is not None:
                if frozen_net in frozen.inputs:
                    result = ("old", frozen_net)
                else:
                    instance, pin = frozen.driver[frozen_net]
                    result = routed_net(instance, pin)
            if result is None:
                instance, pin = patched.driver[net]
                if patched.is_boundary(instance):
                    raise SystemExit("no routed net for %s/%s" % (instance, pin))
                counter[0] += 1
                cell_name = "%s_%d" % (PREFIX, counter[0])
                created_cells.append((cell_name, patched.cells[instance], instance))
                lines.append("set inst(%s) [odb::dbInst_create $block [$db findMaster %s] %s]"
                             % (cell_name, patched.cells[instance], cell_name))
                output = new_net()
                lines.append("[$inst(%s) findITerm %s] connect $net(%s)" % (cell_name, pin, output[1]))
                realized[net] = output
                for input_pin, input_net in input_pins(patched, instance):
                    source = realize(input_net)
                    connect(cell_name, input_pin, source)
                return output
        realized[net] = result
        return result

    def connect(cell_name, pin, source):
        if source[0] == "old":
            kept.add(source[1])
        if source[0] == "new":
            lines.append("[$inst(%s) findITerm %s] connect $net(%s)" % (cell_name, pin, source[1]))
        else:
            lines.append("[$inst(%s) findITerm %s] connect [$block findNet %s]"
                         % (cell_name, pin, tcl_name(source[1])))

    # NEW REGISTERS
    # Made as scan flops under their synthesized names, on the clock, reset and scan enable nets
    # of their sibling in the routed database.
    # A leaf of the clock tree takes at most LEAF_GROWTH sinks more than it had, to keep its
    # slew. Flops beyond that get a leaf of their own: a copy of the full leaf's driver on the
    # same input net, so they stay on their group's gated clock at the same depth of the tree.
    leaf_sinks = {}
    new_leaves = {}

    def clock_net(leaf, name):
        start = len([l for l in routed.loads.get(leaf, []) if l[0]])
        count = leaf_sinks.setdefault(leaf, start)
        if count < start + args.leaf_growth:
            leaf_sinks[leaf] += 1
            return ("old", leaf)
        if leaf not in new_leaves:
            driver, pin = routed.driver[leaf]
            cell = routed.cells[driver]
            if not (PLAIN_BUFFER.search(cell) or PLAIN_INVERTER.search(cell)):
                raise SystemExit("leaf %s of %s is full and driven by %s" % (leaf, name, cell))
            counter[0] += 1
            copy = "%s_clock_%d" % (PREFIX, counter[0])
            created_cells.append((copy, cell, driver))
            clock_cells.append(copy)
            lines.append("set inst(%s) [odb::dbInst_create $block [$db findMaster %s] %s]" % (copy, cell, copy))
            output = new_net("%s_net_%d" % (PREFIX, counter[0]))
            lines.append("[$inst(%s) findITerm %s] connect $net(%s)" % (copy, pin, output[1]))
            lines.append("$net(%s) setSigType CLOCK" % output[1])
            connect(copy, "A", ("old", routed.pins[driver]["A"]))
            new_leaves[leaf] = output[1]
            report.append("new leaf %s (%s) beside %s, for the flops over %s's room" % (copy, cell, driver, leaf))
        return ("new", new_leaves[leaf])

    clock_cells = []
    placements = {}
    from_sibling = set()
    for name in new_flops:
        cell = patched.cells[name]
        scan_cell = re.sub(r"__(df\w+)$", r"__s\1", cell)
        created_cells.append((name, scan_cell, name))
        lines.append("set inst(%s) [odb::dbInst_create $block [$db findMaster %s] %s]"
                     % (name, scan_cell, tcl_name(name)))
        for pin, net in patched.pins[name].items():
            if patched.driver.get(net) == (name, pin):
                flop_q[net] = new_net(net)
                lines.append("[$inst(%s) findITerm %s] connect $net(%s)" % (name, pin, net))
        other = sibling(name)
        placements[name] = locations[other]
        report.append("new register %s (%s) beside %s, clock net %s" % (name, scan_cell, other,
                                                                       routed.pins[other].get("CLK")))
        for pin in ("CLK", "RESET_B", "SET_B", "SCE"):
            if pin not in directions[scan_cell]:
                continue
            if pin != "SCE" and patched.pins[name].get(pin) != patched.pins[other].get(pin):
                continue
            source = routed_net(other, pin)
            if source is None:
                raise SystemExit("sibling %s has no %s net" % (other, pin))
            if pin == "CLK":
                source = clock_net(source[1], name)
            connect(name, pin, source)
            if pin != "SCE":
                from_sibling.add((name, pin))

    for name in new_flops:
        for pin, net in input_pins(patched, name):
            if (name, pin) in from_sibling:
                continue
            connect(name, pin, realize(net))

    # CHANGED REGISTERS
    # Each changed input leaves its frozen net for the new logic, and the frozen net's cone
    # is swept where nothing else reads it.
    released = []
    for name, pin in changed:
        if not name:
            raise SystemExit("output port %s changed, which the patch does not handle" % pin)
        if pin in CONTROL_PINS:
            raise SystemExit("%s/%s changed: clock, reset and scan nets are not patched" % (name, pin))
        source = realize(patched.pins[name][pin])
        old = routed.pins[name].get(pin)
        if source == ("old", old):
            continue
        lines.append("[[$block findInst %s] findITerm %s] disconnect" % (tcl_name(name), pin))
        if source[0] == "new":
            lines.append("[[$block findInst %s] findITerm %s] connect $net(%s)" % (tcl_name(name), pin, source[1]))
        else:
            lines.append("[[$block findInst %s] findITerm %s] connect [$block findNet %s]"
                         % (tcl_name(name), pin, tcl_name(source[1])))
        report.append("changed input %s/%s" % (name, pin))
        if old is not None:
            routed.loads[old] = [load for load in routed.loads.get(old, []) if load != (name, pin)]
            released.append(old)

    # Loads that the new cells put on frozen nets keep those nets alive.

    # DEAD LOGIC
    removed_cells = []
    queue = list(released)
    while queue:
        net = queue.pop()
        loads = [load for load in routed.loads.get(net, []) if not PHYSICAL.search(routed.cells.get(load[0], "__x_1"))]
        if loads or net in routed.outputs or net in kept:
            continue
        driver = routed.driver.get(net)
        if driver is None:
            continue
        name = driver[0]
        if routed.is_boundary(name) or name in removed_cells:
            continue
        outputs = [n for p, n in routed.pins[name].items() if routed.driver.get(n) == (name, p)]
        if any([l for l in routed.loads.get(n, []) if not PHYSICAL.search(routed.cells.get(l[0], "__x_1"))]
               or n in routed.outputs or n in kept for n in outputs):
            continue
        removed_cells.append(name)
        for dead in outputs:
            for load in routed.loads.get(dead, []):
                if load[0] and PHYSICAL.search(routed.cells.get(load[0], "__x_1")) and load[0] not in removed_cells:
                    removed_cells.append(load[0])
        for pin, input_net in input_pins(routed, name):
            routed.loads[input_net] = [load for load in routed.loads.get(input_net, []) if load[0] != name]
            queue.append(input_net)
    for name in sorted(removed_cells):
        lines.append("odb::dbInst_destroy [$block findInst %s]" % tcl_name(name))
    lines.append("foreach empty [$block getNets] { if {![$empty isSpecial] && [llength [$empty getITerms]] == 0 "
                 "&& [llength [$empty getBTerms]] == 0} { odb::dbNet_destroy $empty } }")

    # SCAN CHAINS
    # Each new register goes in front of the nearest scan flop of the chains that are shortest
    # at that moment, so the chains stay within one flop of each other.
    chains = {}
    for number in args.chains.split(","):
        chains[int(number)] = trace_chain(routed, "scan_in[%s]" % number, "scan_out[%s]" % number)
    report.append("chains before: %s" % ", ".join("%d: %d" % (c, len(f)) for c, f in sorted(chains.items())))
    scan_source = {}
    for name in new_flops:
        shortest = min(len(f) for f in chains.values())
        eligible = [c for c in sorted(chains) if len(chains[c]) == shortest]
        x, y = placements[name]
        best = None
        for chain in eligible:
            for index, member in enumerate(chains[chain]):
                if member in new_flops:
                    mx, my = placements[member]
                else:
                    mx, my = locations[member]
                distance = abs(mx - x) + abs(my - y)
                if best is None or distance < best[0]:
                    best = (distance, chain, index, member)
        distance, chain, index, member = best
        chains[chain].insert(index, name)
        if member in new_flops:
            before = scan_source[member]
            lines.append("[$inst(%s) findITerm SCD] disconnect" % member)
            lines.append("[$inst(%s) findITerm SCD] connect $net(%s)" % (member, flop_q_net(patched, flop_q, name)))
        else:
            before = ("old", routed.pins[member]["SCD"])
            lines.append("[[$block findInst %s] findITerm SCD] disconnect" % tcl_name(member))
            lines.append("[[$block findInst %s] findITerm SCD] connect $net(%s)"
                         % (tcl_name(member), flop_q_net(patched, flop_q, name)))
        scan_source[name] = before
        scan_source[member] = ("new", flop_q_net(patched, flop_q, name))
        connect(name, "SCD", before)
        report.append("scan: %s in chain %d before %s (%.1f um away)" % (name, chain, member, distance / 1000.0))
    report.append("chains after: %s" % ", ".join("%d: %d" % (c, len(f)) for c, f in sorted(chains.items())))

    # PLACEMENT HINTS
    # New logic starts at the mean place of the cells that it drives, working back from the
    # registers that take it, so that it stands where the frozen cone stood and reaches its
    # inputs through the frozen repeater trees. The new registers stand beside their siblings.
    # The legalizer then finds free sites.
    masters = {name: cell for name, cell, origin in created_cells}
    driven = {}
    net_loads = {}
    for line in lines:
        match = re.match(r"\[\$inst\((\S+)\) findITerm (\S+)\] connect \$net\((\S+)\)$", line)
        if match:
            cell_name, pin, net = match.groups()
            if directions[masters[cell_name]].get(pin) == "OUTPUT":
                driven.setdefault(cell_name, []).append(net)
            else:
                net_loads.setdefault(net, []).append(("new", cell_name))
            continue
        match = re.match(r"\[\[\$block findInst \{(.*)\}\] findITerm (\S+)\] connect \$net\((\S+)\)$", line)
        if match:
            name = match.group(1).replace("\\[", "[").replace("\\]", "]")
            net_loads.setdefault(match.group(3), []).append(("old", name))
    for _ in range(64):
        moved = False
        for cell_name, cell, origin in created_cells:
            if cell_name in new_flops:
                continue
            points = []
            for net in driven.get(cell_name, []):
                for kind, load in net_loads.get(net, []):
                    if kind == "old" and load in locations:
                        points.append(locations[load])
                    elif kind == "new" and load in placements:
                        points.append(placements[load])
            if points:
                place = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
                if placements.get(cell_name) != place:
                    placements[cell_name] = place
                    moved = True
        if not moved:
            break

    # CELLS BY UNIT
    # A new cell belongs to the units of the registers that its output reaches.
    units = {}

    def unit_of(cell_name, seen=()):
        if cell_name in units:
            return units[cell_name]
        if cell_name in new_flops:
            units[cell_name] = {cell_name.split(".")[0]}
            return units[cell_name]
        found = set()
        for net in driven.get(cell_name, []):
            for kind, load in net_loads.get(net, []):
                if kind == "old":
                    found.add(load.split(".")[0])
                elif load not in seen:
                    found |= unit_of(load, seen + (cell_name,))
        units[cell_name] = found
        return found

    by_unit = {}
    for cell_name, cell, origin in created_cells:
        key = "+".join(sorted(unit_of(cell_name))) or "none"
        registers, logic = by_unit.get(key, (0, 0))
        by_unit[key] = (registers + 1, logic) if cell_name in new_flops else (registers, logic + 1)
    report.append("cells added by unit (registers, logic): %s"
                  % ", ".join("%s %d, %d" % (k, v[0], v[1]) for k, v in sorted(by_unit.items())))

    # NEAREST TAP OF A REPEATER TREE
    # A frozen signal that repair buffered is taken from the buffer of its tree nearest to the new
    # load, not from its root, whose wire already reaches far.
    taps = {}

    def tree_nets(root):
        if root not in taps:
            found = []
            queue = [(root, 0)]
            while queue:
                net, inverted = queue.pop()
                driver = routed.driver.get(net, ("", ""))[0]
                if driver in removed_cells:
                    continue
                if not inverted and driver in locations:
                    found.append((net, locations[driver]))
                for name, pin in routed.loads.get(net, []):
                    cell = routed.cells.get(name, "")
                    if PLAIN_BUFFER.search(cell) and pin == "A" and "X" in routed.pins[name]:
                        queue.append((routed.pins[name]["X"], inverted))
                    elif PLAIN_INVERTER.search(cell) and pin == "A" and "Y" in routed.pins[name]:
                        queue.append((routed.pins[name]["Y"], 1 - inverted))
            taps[root] = found
        return taps[root]

    moved_taps = 0
    for index, line in enumerate(lines):
        match = re.match(r"(\[\$inst\((\S+)\) findITerm \S+\] connect )\[\$block findNet \{(.*)\}\]$", line)
        if not match or match.group(2) not in placements or match.group(2) in new_flops \
                or match.group(2) in clock_cells:
            continue
        root = match.group(3).replace("\\[", "[").replace("\\]", "]")
        x, y = placements[match.group(2)]
        candidates = tree_nets(root)
        if not candidates:
            continue
        net, place = min(candidates, key=lambda c: (abs(c[1][0] - x) + abs(c[1][1] - y), c[0]))
        if net != root:
            lines[index] = match.group(1) + "[$block findNet %s]" % tcl_name(net)
            kept.add(net)
            moved_taps += 1
    report.append("loads taken from a repeater tree's nearest buffer: %d" % moved_taps)

    for cell_name, cell, origin in created_cells:
        if cell_name not in placements:
            raise SystemExit("no place found for %s" % cell_name)
        x, y = placements[cell_name]
        lines.append("$inst(%s) setLocation %d %d" % (cell_name, x, y))
        lines.append("$inst(%s) setPlacementStatus PLACED" % cell_name)

    # Tcl array keys of their own, since the names hold brackets and dollar signs
    keys = {}

    def key(match):
        kind, name = match.group(1), match.group(2)
        if (kind, name) not in keys:
            keys[(kind, name)] = "%s%d" % (kind[0], len(keys))
        return "%s(%s)" % (kind, keys[(kind, name)])

    with open(args.output, "w") as out:
        for line in lines:
            out.write(re.sub(r"\b(inst|net)\(([^()]*)\)", key, line).replace("$inst(", "$eco_inst(")
                      .replace("$net(", "$eco_net(").replace("set inst(", "set eco_inst(")
                      .replace("set net(", "set eco_net(") + "\n")
    if args.frozen_table:
        names = sorted(removed_cells) + sorted(new_flops) + sorted(clock_cells)
        with open(args.frozen_table, "w") as out:
            out.write("# Written by flow/sabine_corr/eco_patch.py (make eco-patch) from the patched synthesis.\n")
            out.write("[frozen]\n")
            out.write('start = "%s"\n' % args.start)
            out.write('keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]\n')
            out.write("except = [\n%s]\n" % "".join('  "%s",\n' % n for n in names))
            out.write('reason = "ECO 1 removes %d frozen cells whose logic the patch replaced and nothing '
                      'else reads, adds %d registers to the gated clock nets of their groups, and adds %d '
                      'leaf driver%s beside a leaf that the new registers would fill past the clock slew limit"\n'
                      % (len(removed_cells), len(new_flops), len(clock_cells), "" if len(clock_cells) == 1 else "s"))
    with open(args.report, "w") as out:
        out.write("Registers added: %d\n" % len(new_flops))
        out.write("Register inputs changed: %d\n" % len([c for c in changed if c[0]]))
        out.write("Cells added: %d (%d registers, %d logic)\n"
                  % (len(created_cells), len(new_flops), len(created_cells) - len(new_flops)))
        out.write("Cells removed: %d\n" % len(removed_cells))
        out.write("\n".join(report) + "\n")
        out.write("Added:\n" + "".join("  %s %s (from %s)\n" % c for c in created_cells))
        out.write("Removed:\n" + "".join("  %s %s\n" % (n, routed.cells[n]) for n in sorted(removed_cells)))
    print("ECO patch: %d proofs" % prover.calls)
    print("ECO patch: %d registers added, %d inputs changed, %d cells added, %d removed"
          % (len(new_flops), len([c for c in changed if c[0]]), len(created_cells), len(removed_cells)))


def register_base(name):
    return re.sub(r"\$_\w+_$", "", name)


def rename_registers(frozen, patched):
    """A register whose synthesized cell kind changed keeps its frozen instance name."""
    frozen_names = {}
    for name in frozen.cells:
        if frozen.is_boundary(name):
            frozen_names[register_base(name)] = name
    for name in list(patched.cells):
        if not patched.is_boundary(name) or name in frozen.cells:
            continue
        old = frozen_names.get(register_base(name))
        if old is None or old in patched.cells:
            continue
        patched.cells[old] = patched.cells.pop(name)
        patched.pins[old] = patched.pins.pop(name)
        for net, driver in list(patched.driver.items()):
            if driver[0] == name:
                patched.driver[net] = (old, driver[1])
        for net, loads in patched.loads.items():
            patched.loads[net] = [(old if n == name else n, p) for n, p in loads]


def flop_q_net(patched, flop_q, name):
    for pin, net in patched.pins[name].items():
        if pin == "Q":
            return flop_q[net][1]
    raise SystemExit("register %s has no Q" % name)


def trace_chain(graph, scan_in, scan_out):
    """Scan flops from scan_in to scan_out, through buffers and inverter pairs."""
    order = []
    net = scan_in
    seen = set()
    while True:
        frontier = [(net, 0)]
        found = None
        while frontier:
            current, inverted = frontier.pop()
            for name, pin in graph.loads.get(current, []):
                if not name:
                    if pin == scan_out and not inverted:
                        return order
                    continue
                cell = graph.cells[name]
                if pin == "SCD" and not inverted:
                    if found is not None and found != name:
                        raise SystemExit("scan net %s reaches two flops" % current)
                    found = name
                elif BUFFER.search(cell) and pin == "A" and "X" in graph.pins[name]:
                    frontier.append((graph.pins[name]["X"], inverted))
                elif netlist.INVERTER.search(cell) and pin == "A" and "Y" in graph.pins[name]:
                    frontier.append((graph.pins[name]["Y"], 1 - inverted))
        if found is None:
            raise SystemExit("chain from %s ends at %s" % (scan_in, net))
        if found in seen:
            raise SystemExit("chain from %s loops at %s" % (scan_in, found))
        seen.add(found)
        order.append(found)
        net = graph.pins[found]["Q"]


if __name__ == "__main__":
    main()
