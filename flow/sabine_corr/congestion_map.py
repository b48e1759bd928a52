import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

report, def_file, image, *lef_files = sys.argv[1:]
GCELL = 6.9
SCALE = 2 / GCELL  # two pixels a gcell

# MACRO SIZES
sizes = {}
for lef in lef_files:
    macro = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif macro and words[:1] == ["SIZE"]:
            sizes[macro] = (float(words[1]), float(words[3]))
            macro = None

# PLACED MACROS
die = None
macros = []
with open(def_file) as handle:
    for line in handle:
        match = re.match(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
        if match:
            die = (int(match.group(3)) / 1000, int(match.group(4)) / 1000)
        match = re.match(r"\s*- (\S+) (\S+) \+ (?:FIXED|FIRM) \( (\d+) (\d+) \)", line)
        if match and match.group(2) in sizes:
            width, height = sizes[match.group(2)]
            x, y = int(match.group(3)) / 1000, int(match.group(4)) / 1000
            macros.append((match.group(1), x, y, x + width, y + height))
        if line.startswith("END COMPONENTS"):
            break

# OVERFLOW
pattern = (r"violation type: (\w+) congestion\n\tsrcs:[^\n]*\n\tcomment: capacity:\d+ usage:\d+ congestion:(\d+)\n"
           r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
edges = [(kind, int(over), *map(float, box)) for kind, over, *box in re.findall(pattern, open(report).read())]
total = Counter()
for kind, over, *box in edges:
    total[kind] += over
print(f"overflow: horizontal {total['Horizontal']}, vertical {total['Vertical']}, {len(edges)} gcells")

# Horizontal and vertical overflow by strip, split at the macro edges, and by 400 um column.
cuts = sorted({0.0, die[1]} | {y for macro in macros for y in (macro[2], macro[4])}, reverse=True)
columns = list(range(0, int(die[0]) + 400, 400))
table = defaultdict(lambda: [0, 0])
for kind, over, x1, y1, x2, y2 in edges:
    x, y = (x1 + x2) / 2, (y1 + y2) / 2
    strip = next(index for index in range(len(cuts) - 1) if cuts[index + 1] <= y <= cuts[index])
    table[strip, int(x // 400)][0 if kind == "Horizontal" else 1] += over
print("y (um)".ljust(16) + "".join(f"x {column}".rjust(11) for column in columns[:-1]))
for strip in range(len(cuts) - 1):
    row = f"{cuts[strip + 1]:7.0f}-{cuts[strip]:<7.0f} "
    for column in range(len(columns) - 1):
        horizontal, vertical = table[strip, column]
        row += (f"{horizontal}/{vertical}" if horizontal or vertical else ".").rjust(11)
    print(row)

# PICTURE
# Partitions grey and SRAMs yellow, horizontal overflow red and vertical blue, deeper with more.
width, height = int(die[0] * SCALE) + 1, int(die[1] * SCALE) + 1
pixels = [[(255, 255, 255)] * width for _ in range(height)]


def paint(x1, y1, x2, y2, colour):
    for row in range(max(int(y1 * SCALE), 0), min(int(y2 * SCALE), height)):
        for column in range(max(int(x1 * SCALE), 0), min(int(x2 * SCALE), width)):
            pixels[height - 1 - row][column] = colour


for name, *box in macros:
    paint(*box, (200, 200, 200) if "quad" in name else (225, 225, 170))
for kind, over, *box in edges:
    fade = int(200 * (1 - min(over, 10) / 10))
    paint(*box, (255, fade, fade) if kind == "Horizontal" else (fade, fade, 255))


def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)
with open(image, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                 + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
