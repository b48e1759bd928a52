#!/usr/bin/env python3
import argparse
import os
import random
import sys

PERIOD = 2044
CHIPS = 511
MARKER = 0x1FFFF
PHOTON_LIMIT = 2047
ZONES = 64
QUADRANTS = 4
LANES = 8
SUM_MIN, SUM_MAX = -2048, 2047
COUNT_MIN, COUNT_MAX = -32768, 32767

# REGISTER MAP
CTRL = 0x00
STATUS = 0x01
THRESHOLD = 0x02
LANE_ERR = 0x03
ZONE_SEL = 0x04
ZONE_DATA = 0x05
CODE_BASE = 0x10
CODE_WORDS = 16
THRESHOLD_RESET = 32


def check_taps(taps):
    if taps < 24 or taps > 32 or taps % 4:
        raise ValueError("TAPS must be 24 to 32 and a multiple of 4")


# FUNCTION

def phase(timestamp):
    return timestamp % PERIOD


def folded_phase(timestamp):
    chip = (timestamp >> 11) + ((timestamp >> 2) & 511)
    if chip >= CHIPS:
        chip -= CHIPS
    return 4 * chip + (timestamp & 3)


def tap_signs(code, center, photon_phase, taps):
    signs = []
    for k in range(taps):
        lag = (photon_phase - center - k + taps // 2) % PERIOD
        signs.append(1 if code[lag >> 2] else -1)
    return signs


def saturate(value):
    return max(COUNT_MIN, min(COUNT_MAX, value))


def track(counts, center, lock, threshold, taps):
    peak = max(counts)
    best = counts.index(peak)
    offset = best - taps // 2
    detected = peak >= threshold
    if lock == 0:
        if detected:
            return (center + 4 * (offset // 4)) % PERIOD, 1
        return (center + taps) % PERIOD, 0
    if detected:
        return (center + offset) % PERIOD, min(lock + 1, 3)
    return center, lock - 1


def m_sequence(state=0x1FF):
    # x^9 + x^5 + 1, 256 ones and 255 zeros over one period
    chips = []
    for _ in range(CHIPS):
        chips.append(state & 1)
        feedback = (state ^ (state >> 4)) & 1
        state = (state >> 1) | (feedback << 8)
    return chips


def code_words(chips):
    words = []
    for w in range(CODE_WORDS):
        value = 0
        for j in range(32):
            chip = 32 * w + j
            if chip < CHIPS and chips[chip]:
                value |= 1 << j
        words.append(value)
    return words


def event_word(last, zone, timestamp):
    return (last << 23) | ((zone & 63) << 17) | (timestamp & 0x1FFFF)


def beat_data(counts, beat):
    value = 0
    for i in range(4):
        value |= (counts[4 * beat + i] & 0xFFFF) << (16 * i)
    return value


# PARTITION AND TOP

class ZoneEntry:
    def __init__(self):
        self.center = 0
        self.lock = 0
        self.armed = False


class Slot:
    def __init__(self, taps):
        self.taps = taps
        self.key = None
        self.ended = set()
        self.clear()

    def clear(self):
        self.sums = [0] * self.taps
        self.photons = 0


class Partition:
    def __init__(self, model, quadrant):
        self.model = model
        self.quadrant = quadrant
        self.slots = [Slot(model.taps), Slot(model.taps)]
        self.positions = [(0, 0), (0, 0)]
        self.closed = set()

    def entry(self, zone):
        return self.model.entries[64 * self.quadrant + zone]

    def offer(self, side, word):
        """Take one lane word if the partition can; False makes the lane wait."""
        model = self.model
        frame, zone = self.positions[side]
        last = (word >> 23) & 1
        timestamp = word & 0x1FFFF
        lane = 2 * self.quadrant + side

        slot = self.slots[zone % 2]
        key = (frame, zone)
        if slot.key != key:
            if slot.key is not None or not self.entry(zone).armed:
                return False
            slot.key = key
            slot.ended = set()
            slot.clear()
            slot.center = self.entry(zone).center
            model.records[(frame, 64 * self.quadrant + zone)] = [0] * model.taps

        if ((word >> 17) & 63) != zone:
            model.lane_errors |= 1 << lane
        if timestamp == MARKER and not last:
            return True

        if timestamp != MARKER:
            if slot.photons == PHOTON_LIMIT:
                self.copy(slot, final=False)
            signs = tap_signs(model.code, slot.center, phase(timestamp), model.taps)
            for k in range(model.taps):
                slot.sums[k] += signs[k]
            slot.photons += 1
            model.photons_counted += 1

        if last:
            slot.ended.add(side)
            zone += 1
            if zone == ZONES:
                zone = 0
                frame += 1
            self.positions[side] = (frame, zone)
            if len(slot.ended) == 2:
                self.copy(slot, final=True)
                self.entry(key[1]).armed = False
                self.closed.add(key)
                slot.key = None
        return True

    def copy(self, slot, final):
        frame, zone = slot.key
        record = self.model.records[(frame, 64 * self.quadrant + zone)]
        for k in range(self.model.taps):
            assert SUM_MIN <= slot.sums[k] <= SUM_MAX
            record[k] = saturate(record[k] + slot.sums[k])
        self.model.flushes.append((self.quadrant, zone, final, slot.photons))
        slot.clear()


class Model:
    def __init__(self, taps=32):
        check_taps(taps)
        self.taps = taps
        self.entries = [ZoneEntry() for _ in range(QUADRANTS * ZONES)]
        self.beats = []
        self.reset()

    def reset(self):
        """Reset of the block and the TDC array: every zone entry to center 0, lock 0, unarmed."""
        for entry in self.entries:
            entry.center = 0
            entry.lock = 0
            entry.armed = False
        self.enable = False
        self.armed_once = False
        self.threshold = THRESHOLD_RESET
        self.lane_errors = 0
        self.zone_select = 0
        self.code = [0] * CHIPS
        self.partitions = [Partition(self, q) for q in range(QUADRANTS)]
        self.queues = [[] for _ in range(LANES)]
        self.records = {}
        self.pending_releases = []
        self.drain_frame = 0
        self.drain_zone = 0
        self.frames_read = 0
        self.photons_counted = 0
        self.flushes = []

    # REGISTER PORT

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == CTRL:
            self.enable = bool(data & 1)
            if self.enable and not self.armed_once:
                self.armed_once = True
                for entry in self.entries:
                    entry.armed = True
            self.release()
        elif address == THRESHOLD:
            self.threshold = data & 0xFFFF
        elif address == LANE_ERR:
            self.lane_errors &= ~data & 0xFF
        elif address == ZONE_SEL:
            self.zone_select = data & 0xFF
        elif address == ZONE_DATA:
            entry = self.entries[self.zone_select]
            entry.center = (data & 0x7FF) % PERIOD
            entry.lock = (data >> 11) & 3
        elif CODE_BASE <= address < CODE_BASE + CODE_WORDS:
            for j in range(32):
                chip = 32 * (address - CODE_BASE) + j
                if chip < CHIPS:
                    self.code[chip] = (data >> j) & 1
        self.run()

    def read(self, address):
        if address == CTRL:
            return int(self.enable)
        if address == STATUS:
            armed = min(255, sum(entry.armed for entry in self.entries))
            return 1 | (armed << 1) | (self.drain_zone << 9) | ((self.frames_read & 0xFFFF) << 16)
        if address == THRESHOLD:
            return self.threshold
        if address == LANE_ERR:
            return self.lane_errors
        if address == ZONE_SEL:
            return self.zone_select
        if address == ZONE_DATA:
            entry = self.entries[self.zone_select]
            return entry.center | (entry.lock << 11) | (int(entry.armed) << 13)
        if CODE_BASE <= address < CODE_BASE + CODE_WORDS:
            return code_words(self.code)[address - CODE_BASE]
        return 0

    # LANES

    def push(self, lane, words):
        self.queues[lane].extend(words)
        self.run()

    def run(self):
        """Offer one word a lane a round, lanes in order, until no lane moves."""
        moved = True
        while moved:
            moved = False
            for lane in range(LANES):
                queue = self.queues[lane]
                if queue and self.partitions[lane // 2].offer(lane % 2, queue[0]):
                    queue.pop(0)
                    moved = True
            self.drain()

    # SEQUENCER AND PEAK TRACKER

    def drain(self):
        while all((self.drain_frame, self.drain_zone) in p.closed for p in self.partitions):
            frame, zone = self.drain_frame, self.drain_zone
            for quadrant in range(QUADRANTS):
                self.partitions[quadrant].closed.discard((frame, zone))
                counts = self.records.pop((frame, 64 * quadrant + zone), [0] * self.taps)
                for beat in range(self.taps // 4):
                    last = zone == ZONES - 1 and quadrant == QUADRANTS - 1 and beat == self.taps // 4 - 1
                    self.beats.append((beat_data(counts, beat), int(last)))
                self.pending_releases.append((64 * quadrant + zone, counts))
            self.drain_zone += 1
            if self.drain_zone == ZONES:
                self.drain_zone = 0
                self.drain_frame += 1
                self.frames_read += 1
            self.release()

    def release(self):
        if not self.enable:
            return
        for zone, counts in self.pending_releases:
            entry = self.entries[zone]
            entry.center, entry.lock = track(counts, entry.center, entry.lock, self.threshold, self.taps)
            entry.armed = True
        self.pending_releases = []

    def blocked_lanes(self):
        return [lane for lane in range(LANES) if self.queues[lane]]


# VECTOR CASE

def zone_words(rng, zone, photons, true_phase, markers=0, wrong_zone=False):
    words = []
    for i in range(photons):
        if rng.random() < 0.6:
            stamp = (true_phase + rng.randint(-2, 2)) % PERIOD + PERIOD * rng.randint(0, 63)
        else:
            stamp = rng.randint(0, MARKER - 1)
        words.append(event_word(int(i == photons - 1), zone, stamp))
    for _ in range(markers):
        words.insert(rng.randint(0, len(words) - 1), event_word(0, zone, MARKER))
    if not photons:
        words.append(event_word(1, zone, MARKER))
    if wrong_zone:
        words[-1] = event_word(1, zone + 1, words[-1] & 0x1FFFF)
    return words


def vector_case(seed, taps, frames):
    """Register set-up, lane words, expected readout and final register reads."""
    rng = random.Random(seed)
    model = Model(taps)
    setup = [("w", THRESHOLD, 24)]
    for w, value in enumerate(code_words(m_sequence())):
        setup.append(("w", CODE_BASE + w, value))
    for zone in range(QUADRANTS * ZONES):
        setup.append(("w", ZONE_SEL, zone))
        setup.append(("w", ZONE_DATA, rng.randint(0, PERIOD - 1) | (rng.randint(0, 3) << 11)))
    setup.append(("w", CTRL, 1))
    for kind, address, data in setup:
        model.write(address, data)

    true_phase = [rng.randint(0, PERIOD - 1) for _ in range(QUADRANTS * ZONES)]
    lanes = [[] for _ in range(LANES)]
    for frame in range(frames):
        for zone in range(ZONES):
            for lane in range(LANES):
                quadrant = lane // 2
                photons = rng.choice([0, 1, 2, 3, 5, 8, 12, 20, 30, 40])
                if frame == 0 and quadrant == 1 and zone == 5:
                    photons = 1100
                if quadrant == 3 and lane % 2 == 1 and zone == 63:
                    photons = 0
                markers = 1 if rng.random() < 0.1 and photons else 0
                wrong = frame == 0 and lane == 6 and zone == 20
                lanes[lane] += zone_words(rng, zone, photons, true_phase[64 * quadrant + zone], markers, wrong)
    for lane in range(LANES):
        model.push(lane, lanes[lane])
    if model.blocked_lanes():
        raise RuntimeError("lanes blocked in the vector case")

    final = []
    for kind, address, data in [("r", LANE_ERR, 0), ("r", STATUS, 0)] + [
            ("w", ZONE_SEL, zone) for zone in (0, 5, 69, 130, 255)] + [("w", LANE_ERR, 0xFF), ("r", LANE_ERR, 0)]:
        if kind == "w":
            model.write(address, data)
            final.append((kind, address, data))
        else:
            final.append((kind, address, model.read(address)))
        if address == ZONE_SEL:
            final.append(("r", ZONE_DATA, model.read(ZONE_DATA)))
    return setup, lanes, model.beats, final


def write_vectors(directory, seed, taps, frames):
    setup, lanes, beats, final = vector_case(seed, taps, frames)
    os.makedirs(directory, exist_ok=True)
    note = "// Generated by model/sabine_corr.py vectors %s --seed %d --taps %d --frames %d. Do not edit.\n" % (
        directory, seed, taps, frames)

    def register_lines(commands):
        # [43:40] 1 write, 2 read and compare, [39:32] address, [31:0] data
        lines = ["%011x" % ((1 if kind == "w" else 2) << 40 | address << 32 | data) for kind, address, data in commands]
        return lines

    with open(os.path.join(directory, "setup.hex"), "w") as handle:
        handle.write(note)
        handle.write("%011x\n" % (3 << 40 | taps))
        handle.write("\n".join(register_lines(setup)) + "\n")
    with open(os.path.join(directory, "final.hex"), "w") as handle:
        handle.write(note)
        handle.write("\n".join(register_lines(final)) + "\n")
    with open(os.path.join(directory, "lanes.hex"), "w") as handle:
        # [26:24] lane, [23:0] word, lanes one after another
        handle.write(note)
        for lane in range(LANES):
            handle.write("".join("%07x\n" % (lane << 24 | word) for word in lanes[lane]))
    with open(os.path.join(directory, "expect.hex"), "w") as handle:
        # [64] last, [63:0] beat
        handle.write(note)
        handle.write("".join("%017x\n" % (last << 64 | data) for data, last in beats))
    return len(beats), sum(len(words) for words in lanes)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Sabine-CORR reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    vectors = commands.add_parser("vectors", help="write a vector case for the testbench")
    vectors.add_argument("directory")
    vectors.add_argument("--seed", type=int, default=1)
    vectors.add_argument("--taps", type=int, default=32)
    vectors.add_argument("--frames", type=int, default=2)
    args = parser.parse_args(argv)
    beats, words = write_vectors(args.directory, args.seed, args.taps, args.frames)
    print("wrote %s: %d lane words, %d readout beats" % (args.directory, words, beats))
    return 0


if __name__ == "__main__":
    sys.exit(main())
