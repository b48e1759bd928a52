import re
import sys
from pathlib import Path

lib_source, lef_source, folder, tech_source = (Path(name) for name in sys.argv[1:5])
folder.mkdir(parents=True, exist_ok=True)

# LIBERTY
# The address and mask buses carry a 0.04 ns slew limit that no cell meets at the slow corner.
# The limit goes, and the SDC holds these pins to the design limit instead.
text = lib_source.read_text()
text, removed = re.subn(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", text, flags=re.M)
if removed == 0:
    sys.exit(f"{lib_source}: no 0.04 ns limit found")
(folder / (lef_source.stem + ".lib")).write_text(text)

# LEF
# The SRAM LEF has no antenna data, so every input pin gets a gate area and the flow can repair
# the nets into it.
lines = []
for line in lef_source.read_text().splitlines():
    lines.append(line)
    if re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
        lines.append(line[: len(line) - len(line.lstrip())] + "ANTENNAGATEAREA 0.06 ;")
(folder / lef_source.name).write_text("\n".join(lines) + "\n")
print(f"{folder}: {removed} slew limits dropped")

# TECHNOLOGY LEF
# The platform's technology LEF gives the smallest enclosed area on met1 and met2 only. The kit's
# deck also holds met3 and met4 to 0.2 um2 and met5 to 0.14 um2 (m3.7, m4.7, m5.7), and a met4
# loop of the router failed it. The copy gives the router these three rules too.
holes = {"met3": "0.2", "met4": "0.2", "met5": "0.14"}
lines = []
layer = None
added = 0
for line in tech_source.read_text().splitlines():
    match = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
    if match:
        layer = match.group(1)
    if layer in holes and re.match(rf"\s*END\s+{layer}\s*$", line):
        lines.append(f"  MINENCLOSEDAREA {holes[layer]} ;")
        added += 1
        layer = None
    lines.append(line)
if added != len(holes):
    sys.exit(f"{tech_source}: {added} of {len(holes)} layers found")
(folder / tech_source.name).write_text("\n".join(lines) + "\n")
print(f"{folder}: hole rules added on {added} layers")
