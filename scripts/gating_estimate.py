#!/usr/bin/env python3
"""Expected saving of each clock-gated register group, from a sign-off power table and enable duties."""
import argparse
import re
import sys

# GROUPS
# Register names as synthesis writes them for the RTL without the new gates (release 1.2), each
# with the name of its enable's line in the duty log, its number of gates and its enable.
GROUPS = [
    ("top_readout_fifo", "entries", r"u_fifo\.entries", "fifo entry 0", 8, "``push`` and the entry's write pointer"),
    ("top_link_entry", "entry_sums", r"gen_link\[\d\]\.u_link\.entry_sums", "link entry 0", 4, "``fl_valid`` and ``fl_ready``"),
    ("top_sequencer", "closed", r"u_sequencer\.closed", "zone closes of bank 0", 8, "the bank's close event, or the clear after a drain"),
    ("top_sequencer", "zone, quadrant, beat, last_bank, issue_*",
     r"u_sequencer\.(zone|quadrant|beat|last_bank|issue_bank|issue_addr|issue_quadrant|issue_zone)\[", "drain walk and address", 1, "``issue``"),
    ("top_bank_arbiter", "word_addr, word_index, word_valid, owner",
     r"gen_bank\[\d\]\.u_arbiter\.(word_addr|word_index|word_valid|owner)", "flush word count of bank 0", 8, "``count`` = 0 or ``word_valid``"),
    ("top_peak_tracker", "pair stage",
     r"u_tracker\.(low_index|low_pair|high_index|high_pair|pair_beat|pair_quadrant|pair_last|pair_first|beat_number)", "tracker pair stage", 1, "``return_valid``"),
    ("top_peak_tracker", "beat stage",
     r"u_tracker\.(stage_value|stage_index|stage_quadrant|stage_first|stage_last)", "tracker beat stage", 1, "``pair_valid``"),
    ("top_peak_tracker", "best_value, best_index", r"u_tracker\.(best_value|best_index)", "tracker record maximum", 1, "a new maximum"),
    ("top_peak_tracker", "queue_index, queue_detected", r"u_tracker\.(queue_index|queue_detected)", "tracker results of entry 0", 4, "``result_valid`` and the entry's fill pointer"),
    ("top_peak_tracker", "queue_zone", r"u_tracker\.queue_zone", "tracker queue zones", 1, "``drain_start``"),
    ("top_peak_tracker", "head_found, search_move, track_move", r"u_tracker\.(head_found|search_move|track_move)", "tracker moves", 1, "release step 0 or ``move``"),
    ("top_peak_tracker", "release_entry", r"u_tracker\.release_entry", "tracker new entry", 1, "``move``"),
    ("top_readout_skid", "spare_data, spare_last", r"u_skid\.spare_(data|last)", "skid spare register", 1, "``spare_load``"),
    ("top_cfg_arbiter", "cfg_wdata", r"u_cfg\.cfg_wdata", "cfg write data", 1, "a release or register access"),
    ("top_registers", "enable, threshold, zone_select", r"u_registers\.(enable|threshold|zone_select)\b", "register settings", 1, "a register write"),
    ("top_registers", "frames", r"u_registers\.frames", "frame counter", 1, "``frame_taken``"),
]

# A closed gate leaves a register about a tenth of its free power, for its data pin and leakage.
# The gate cell draws about 3.4 uW (the bank pipeline gates of release 1.2), and the tree's power
# per sink is release 1.2's 6.87 mW spread over its 3,624 sinks, a rough figure.
GATE_POWER_UW = 3.4
TREE_PER_SINK_UW = 1.9


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="instances.tsv of a sign-off power run")
    parser.add_argument("--duty", required=True, help="log with DUTY lines of the workload run")
    args = parser.parse_args()

    duties = {}
    for line in open(args.duty):
        match = re.match(r"DUTY (.+?)\s+(\d+) of\s+(\d+) cycles", line)
        if match:
            duties[match.group(1)] = int(match.group(2)) / int(match.group(3))
    power = []
    for line in open(args.power):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "instance":
            continue
        if re.search(r"__s?e?df", fields[1]):
            power.append((fields[0], float(fields[5])))
    if not power:
        sys.exit("no register in the power table")

    rows = []
    total = [0, 0.0, 0.0, 0.0]
    for unit, registers, pattern, duty_name, gates, enable in GROUPS:
        if duty_name not in duties:
            sys.exit(f"no duty for {duty_name}")
        members = [watts for name, watts in power if re.match(pattern, name)]
        if not members:
            sys.exit(f"no register matches {pattern}")
        duty = duties[duty_name]
        before = sum(members) * 1e3
        register_saving = before * (1.0 - duty) * 0.9 - gates * GATE_POWER_UW * 1e-3
        tree_saving = len(members) * TREE_PER_SINK_UW * 1e-3 * (1.0 - duty)
        rows.append((unit, registers, enable, len(members), gates, duty, before, register_saving, tree_saving))
        total[0] += len(members)
        total[1] += before
        total[2] += register_saving
        total[3] += tree_saving

    header = ("Unit", "Registers", "Enable", "Bits", "Gates", "Enable high", "1.2 power mW", "Register saving mW", "Tree saving mW")
    lines = []
    for unit, registers, enable, bits, gates, duty, before, register_saving, tree_saving in rows:
        lines.append((f"``{unit}``", registers, enable, f"{bits:,}", str(gates), f"{100 * duty:.1f}%",
                      f"{before:.3f}", f"{register_saving:.3f}", f"{tree_saving:.3f}"))
    lines.append(("All", "", "", f"{total[0]:,}", str(sum(row[4] for row in rows)), "", f"{total[1]:.3f}",
                  f"{total[2]:.3f}", f"{total[3]:.3f}"))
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
