"""GDS view of the block read back: one top cell, the die's size, the notch free"""

import re
import sys

import klayout.db as db


def main():
    gds, top_name, width, height, notch_x, notch_y, layer_file = sys.argv[1:]
    width, height, notch_x, notch_y = map(float, (width, height, notch_x, notch_y))
    failures = 0

    # metal and via layers by the platform's layer map (M1 : 19/0 and so on)
    text = open(layer_file).read()
    layers = [(int(number), int(datatype)) for name, number, datatype
              in re.findall(r"'(M\d+|V\d+) : (\d+)/(\d+)'", text)]
    if not layers:
        print(f"FAIL  no metal or via layers in the layer map {layer_file}")
        return 1

    layout = db.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        print(f"FAIL  {gds} has the top cells {tops}, not {top_name} alone")
        return 1
    top = layout.top_cell()

    # Rails may stand out of the die by up to half a wire width.
    box = top.dbbox()
    if max(abs(box.left), abs(box.bottom), abs(box.right - width), abs(box.top - height)) > 0.05:
        print(f"FAIL  {top_name}'s outline {box} is not the die of {width} x {height} um")
        failures += 1
    else:
        print(f"ok    {top_name}.gds has one top cell {top_name} of {width} x {height} um")

    notch = db.DBox(notch_x, notch_y, width, height).enlarged(-0.001)
    found = []
    for number, datatype in layers:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec_touching(index, notch)
        while not shapes.at_end():
            found.append(f"{number}/{datatype}")
            shapes.next()
    if found:
        print(f"FAIL  {top_name}.gds has {len(found)} metal or via shapes in the notch, on {sorted(set(found))}")
        failures += 1
    else:
        print(f"ok    {top_name}.gds has no metal or via in the notch above x {notch_x} and y {notch_y}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
