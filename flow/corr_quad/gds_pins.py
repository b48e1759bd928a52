#!/usr/bin/env python3
import argparse

import klayout.db as db

# sky130 layer numbers of li1 and met1 to met5
METAL_LAYERS = (67, 68, 69, 70, 71, 72)
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


# The stream holds the block's pins on the pin datatype only. A wire of the top that ends on
# such a pin would stop short of drawn metal, so each pin shape is drawn on the metal too.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--output")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    copied = 0
    for number in METAL_LAYERS:
        pin = layout.find_layer(number, PIN_DATATYPE)
        if pin is None:
            continue
        drawing = layout.layer(number, DRAWING_DATATYPE)
        shapes = top.shapes(pin)
        top.shapes(drawing).insert(shapes)
        copied += shapes.size()
    layout.write(args.output or args.gds)
    print(f"gds_pins: {copied} pin shapes of {top.name} drawn on datatype {DRAWING_DATATYPE}")


if __name__ == "__main__":
    main()
