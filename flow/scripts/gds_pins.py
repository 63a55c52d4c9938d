# Pin shapes of the lane's top cell, copied onto the drawn metal layers

# The layout merge writes pin shapes on datatype 251 only, while the kit's
# DRC deck and a top that reads this layout take metal from datatype 0.
import klayout.db as db

PIN, DRAWN = 251, 0

layout = db.Layout()
layout.read(gds)
cell = layout.cell(top)
copied = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype != PIN:
        continue
    shapes = cell.shapes(index)
    copied += shapes.size()
    drawn = layout.layer(info.layer, DRAWN)
    region = db.Region(shapes) + db.Region(cell.shapes(drawn))
    cell.shapes(drawn).clear()
    cell.shapes(drawn).insert(region.merged())
layout.write(gds)
print(f"gds_pins: {copied} pin shapes copied to datatype {DRAWN}")
