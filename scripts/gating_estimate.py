#!/usr/bin/env python3
"""Expected saving of each clock-gated register group, from a sign-off power table and enable duties."""
import argparse
import collections
import re
import sys

# GROUPS
# Register names as synthesis writes them for the RTL without the new gates (release 1.2), each
# with the name of its enable's line in the duty log, its number of gates and its enable. The
# gates are matched by their instance names in the gated netlist, and the registers behind them
# by the same names as before unless the group gives the gated ones.
Group = collections.namedtuple("Group", "unit registers pattern duty gates enable gate gated", defaults=(None,))

GROUPS = [
    Group("top_link_entry", "entry_sums", r"gen_link\[\d\]\.u_link\.entry_sums", "link entry 0", 4, "``fl_valid`` and ``fl_ready``",
          r"gen_link\[\d\]\.u_link\.u_gate\."),
    Group("top_sequencer", "closed", r"u_sequencer\.closed", "zone closes of bank 0", 8, "the bank's close event, or the clear after a drain",
          r"u_sequencer\.gen_close\[\d\]\.u_gate\.", r"u_sequencer\.gen_close\[\d\]\.zones"),
    Group("top_bank_arbiter", "word_addr, word_index, word_valid, owner",
          r"gen_bank\[\d\]\.u_arbiter\.(word_addr|word_index|word_valid|owner)", "flush word count of bank 0", 8, "``count`` = 0 or ``word_valid``",
          r"gen_bank\[\d\]\.u_arbiter\.u_word_gate\."),
    Group("top_peak_tracker", "pair stage",
          r"u_tracker\.(low_index|low_pair|high_index|high_pair|pair_beat|pair_quadrant|pair_last|pair_first|beat_number)", "tracker pair stage", 1, "``return_valid``",
          r"u_tracker\.u_pair_gate\."),
    Group("top_peak_tracker", "beat stage",
          r"u_tracker\.(stage_value|stage_index|stage_quadrant|stage_first|stage_last)", "tracker beat stage", 1, "``pair_valid``",
          r"u_tracker\.u_stage_gate\."),
    Group("top_peak_tracker", "best_value, best_index", r"u_tracker\.(best_value|best_index)", "tracker record maximum", 1, "a new maximum",
          r"u_tracker\.u_best_gate\."),
    Group("top_peak_tracker", "queue_index, queue_detected", r"u_tracker\.(queue_index|queue_detected)", "tracker results of entry 0", 4, "``result_valid`` and the entry's fill pointer",
          r"u_tracker\.gen_result\[\d\]\.u_gate\."),
    Group("top_peak_tracker", "queue_zone", r"u_tracker\.queue_zone", "tracker queue zones", 1, "``drain_start``",
          r"u_tracker\.u_zone_gate\."),
    Group("top_peak_tracker", "head_found, search_move, track_move", r"u_tracker\.(head_found|search_move|track_move)", "tracker moves", 1, "release step 0 or ``move``",
          r"u_tracker\.u_move_gate\."),
    Group("top_peak_tracker", "release_entry", r"u_tracker\.release_entry", "tracker new entry", 1, "``move``",
          r"u_tracker\.u_entry_gate\."),
    Group("top_readout_skid", "spare_data, spare_last", r"u_skid\.spare_(data|last)", "skid spare register", 1, "``spare_load``",
          r"u_skid\.u_spare_gate\."),
    Group("top_cfg_arbiter", "cfg_wdata", r"u_cfg\.cfg_wdata", "cfg write data", 1, "a release or register access",
          r"u_cfg\.u_wdata_gate\."),
    Group("top_registers", "enable, threshold, zone_select", r"u_registers\.(enable|threshold|zone_select)\b", "register settings", 1, "a register write",
          r"u_registers\.u_settings_gate\."),
    Group("top_registers", "frames", r"u_registers\.frames", "frame counter", 1, "``frame_taken``",
          r"u_registers\.u_frames_gate\."),
]

# A closed gate leaves a register about a tenth of its free power, for its data pin and leakage.
# The gate cell draws about 3.4 uW (the bank pipeline gates of release 1.2), and the tree's power
# per sink is release 1.2's 6.87 mW spread over its 3,624 sinks, a rough figure.
GATE_POWER_UW = 3.4
TREE_PER_SINK_UW = 1.9
FLOP = re.compile(r"__s?e?df")
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

Estimate = collections.namedtuple("Estimate", "group members duty before register_saving tree_saving")


def read_duties(path):
    """Share of cycles of each enable, by its name in the log."""
    duties = {}
    with open(path) as log:
        for line in log:
            if not line.startswith("DUTY"):
                continue
            match = re.match(r"DUTY (.+?)\s+(\d+) of\s+(\d+) cycles", line)
            if not match or not int(match.group(3)):
                raise ValueError("unparsed line in %s: %s" % (path, line.strip()))
            duties[match.group(1)] = int(match.group(2)) / int(match.group(3))
    return duties


def read_flops(path):
    """Total power in watts of each flip-flop of a sign-off power table, by instance name."""
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != POWER_COLUMNS:
            raise ValueError("%s has columns %s, not %s" % (path, header, POWER_COLUMNS))
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields == [""]:
                continue
            try:
                if len(fields) != len(POWER_COLUMNS):
                    raise ValueError
                watts = [float(value) for value in fields[2:]]
            except ValueError:
                raise ValueError("unparsed line in %s: %s" % (path, line.strip()))
            if fields[0] in power:
                raise ValueError("%s lists %s twice" % (path, fields[0]))
            if FLOP.search(fields[1]):
                power[fields[0]] = watts[3]
    if not power:
        raise ValueError("no register in the power table %s" % path)
    return power


def estimate(power, duties):
    """Each group's registers in the table with their power in mW and the expected savings."""
    rows = []
    for group in GROUPS:
        if group.duty not in duties:
            raise ValueError(f"no duty for {group.duty}")
        members = [name for name in power if re.match(group.pattern, name)]
        if not members:
            raise ValueError(f"no register matches {group.pattern}")
        duty = duties[group.duty]
        before = sum(power[name] for name in members) * 1e3
        register_saving = before * (1.0 - duty) * 0.9 - group.gates * GATE_POWER_UW * 1e-3
        tree_saving = len(members) * TREE_PER_SINK_UW * 1e-3 * (1.0 - duty)
        rows.append(Estimate(group, members, duty, before, register_saving, tree_saving))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="instances.tsv of a sign-off power run")
    parser.add_argument("--duty", required=True, help="log with DUTY lines of the workload run")
    args = parser.parse_args()

    try:
        rows = estimate(read_flops(args.power), read_duties(args.duty))
    except (OSError, ValueError) as error:
        sys.exit(str(error))

    header = ("Unit", "Registers", "Enable", "Bits", "Gates", "Enable high", "1.2 power mW", "Register saving mW", "Tree saving mW")
    lines = []
    for row in rows:
        lines.append((f"``{row.group.unit}``", row.group.registers, row.group.enable, f"{len(row.members):,}",
                      str(row.group.gates), f"{100 * row.duty:.1f}%", f"{row.before:.3f}", f"{row.register_saving:.3f}",
                      f"{row.tree_saving:.3f}"))
    lines.append(("All", "", "", f"{sum(len(row.members) for row in rows):,}", str(sum(row.group.gates for row in rows)), "",
                  f"{sum(row.before for row in rows):.3f}", f"{sum(row.register_saving for row in rows):.3f}",
                  f"{sum(row.tree_saving for row in rows):.3f}"))
    widths = [max(len(header[i]), *(len(line[i]) for line in lines)) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(header[i].ljust(widths[i]) for i in range(len(header))).rstrip())
    print(rule)
    for line in lines:
        print("  ".join(line[i].ljust(widths[i]) for i in range(len(header))).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
