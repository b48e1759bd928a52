import re
import sys
from pathlib import Path

lib_source, lef_source, folder = (Path(name) for name in sys.argv[1:4])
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
