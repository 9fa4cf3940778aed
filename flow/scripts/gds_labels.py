# PIN SHAPES
# Every pin shape of the top cell is copied to its layer's label datatype,
# next to the pin's text, and to the drawing datatype where the stream left
# it without metal, so that the top's router and extraction find the whole
# pin.
import klayout.db as db

PIN, DRAWING, LABEL = 2, 0, 25
METALS = (8, 10, 30, 50, 67, 126, 134)

layout = db.Layout()
layout.read(input)
top = layout.top_cell()

for metal in METALS:
    pin_layer = layout.find_layer(metal, PIN)
    if pin_layer is None:
        continue
    pins = db.Region(top.shapes(pin_layer))
    drawing = layout.layer(metal, DRAWING)
    bare = pins - db.Region(top.shapes(drawing))
    top.shapes(drawing).insert(bare)
    top.shapes(layout.layer(metal, LABEL)).insert(pins)
    print(f"layer {metal}: {pins.count()} pin shapes copied, {bare.count()} without metal")

layout.write(output)
