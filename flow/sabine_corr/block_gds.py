import sys

import klayout.db as db

# sky130 layer numbers of li1 and met1 to met5
METAL_LAYERS = (67, 68, 69, 70, 71, 72)
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20

source, output = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

# PIN SHAPES
# The stream holds the block's pins on the pin datatype only, and a top wire that ends on such
# a pin would stop short of drawn metal. Each pin shape is drawn on the metal too.
copied = 0
for number in METAL_LAYERS:
    pin = layout.find_layer(number, PIN_DATATYPE)
    if pin is None:
        continue
    top.shapes(layout.layer(number, DRAWING_DATATYPE)).insert(top.shapes(pin))
    copied += top.shapes(pin).size()

layout.write(output)
print(f"{output}: {copied} pin shapes drawn on datatype {DRAWING_DATATYPE}")
