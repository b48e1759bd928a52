#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

PARTITIONS = 4
BANKS = 8
SIMPLE = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def written(module, bit):
    """A net bit as Verilog source: a bit of a declared vector, a plain name or an escaped one."""
    if bit.startswith("'"):
        return "1'b" + bit[1:]
    match = re.match(r"^(.*)\[(\d+)\]$", bit)
    if match and match.group(1) in module.ranges:
        return "%s[%s]" % (written(module, match.group(1)), match.group(2))
    return bit if SIMPLE.match(bit) else "\\%s " % bit


def pin_bits(module, instance, pin):
    if instance not in module.instances:
        raise netlist.NetlistError("no instance %s in %s" % (instance, module.name))
    bits = module.instances[instance][1].get(pin)
    if not bits:
        raise netlist.NetlistError("%s has nothing on %s" % (instance, pin))
    return bits


def register_output(module, register):
    """The Q net of the register that synthesis kept under its RTL name."""
    found = [name for name in module.instances if name.startswith(register + "$")]
    if len(found) != 1:
        raise netlist.NetlistError("%d registers named %s" % (len(found), register))
    return pin_bits(module, found[0], "Q")


def probes(module):
    """Each probe of the latency bench as (declaration, bits msb first, inverted)."""
    found = []
    for name, width in (("fl_valid", 1), ("fl_ready", 1), ("fl_zone", 6), ("fl_beat", 3)):
        bits = []
        for quadrant in reversed(range(PARTITIONS)):
            bits += pin_bits(module, "u_quad%d" % quadrant, name)
        found.append((name, PARTITIONS * width, bits, False))
    sram = {}
    for name, (cell, pins) in module.instances.items():
        match = re.match(r"^u_bank(\d+)\.", name)
        if match and "csb0" in pins:
            sram[int(match.group(1))] = name
    if sorted(sram) != list(range(BANKS)):
        raise netlist.NetlistError("SRAMs found for banks %s" % sorted(sram))
    for name, pin, width, inverted in (("bank_port0_enable", "csb0", 1, True), ("bank_port0_write", "web0", 1, True),
                                       ("bank_port0_addr", "addr0", 9, False)):
        bits = []
        for bank in reversed(range(BANKS)):
            bits += pin_bits(module, sram[bank], pin)
        found.append((name, BANKS * width, bits, inverted))
    found.append(("issue_valid", 1, register_output(module, "u_sequencer.issue_valid"), False))
    bits = []
    for index in reversed(range(3)):
        bits += register_output(module, "u_sequencer.issue_bank[%d]" % index)
    found.append(("issue_bank", 3, bits, False))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="sabine_corr")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        with open(args.netlist) as text:
            source = text.read()
        module = netlist.Parser(source, args.netlist).modules().get(args.top)
        if module is None:
            raise netlist.NetlistError("no module %s in %s" % (args.top, args.netlist))
        lines = ["", " // latency bench probes"]
        for name, width, bits, inverted in probes(module):
            if name in module.ranges or name in module.direction or any(
                    bit == name or bit.startswith(name + "[") and name in module.ranges for bit in bits):
                raise netlist.NetlistError("%s already names a net of %s" % (name, args.top))
            if len(bits) != width:
                raise netlist.NetlistError("%s: %d bits found, %d expected" % (name, len(bits), width))
            value = "{%s}" % ", ".join(written(module, bit) for bit in bits)
            lines.append(" wire [%d:0] %s = %s%s;" % (width - 1, name, "~" if inverted else "", value))
    except (OSError, netlist.NetlistError) as error:
        print("FAIL latency probes: %s" % error)
        return 1

    start = re.search(r"^module\s+%s\b" % re.escape(args.top), source, re.M)
    end = re.search(r"^\s*endmodule\b", source[start.end():], re.M)
    at = start.end() + end.start()
    with open(args.output, "w") as output:
        output.write(source[:at] + "\n".join(lines) + "\n" + source[at:])
    print("latency probes written into %s" % args.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
