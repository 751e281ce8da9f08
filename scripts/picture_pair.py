"""Final layouts side by side at one scale, drawn from their GDS files into one PNG."""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

MACRO_PREFIX = "sky130_sram_"
CELL_PREFIX = "sky130_fd_sc_hd__"
FILLER_NAMES = ("__fill_", "__decap_", "__tapvpwrvgnd_")
MET5 = (72, 20)
GAP_UM = 150.0
LABEL_UM = 90.0
SCALE_BAR_UM = 500.0
# KLayout's plain stroke font, which scales with the text size and has lower case
LABEL_FONT = 2

# picture layers: name, colour
STYLE = [
    ("die", 0x303030),
    ("filler", 0xd8d8d8),
    ("cells", 0x6f8fb8),
    ("macros", 0xe0a040),
    ("met5", 0xc03a3a),
    ("text", 0x101010),
]


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", action="append", required=True, metavar="NAME=GDS",
                        help="a label and its final GDS, left to right")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1400, help="picture width in pixels")
    parser.add_argument("--max-bytes", type=int, default=250_000)
    return parser.parse_args()


def fail(message):
    print("FAIL: picture-pair: " + message)
    sys.exit(1)


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail("cannot read %s: %s" % (path, error))
    tops = layout.top_cells()
    if len(tops) != 1:
        fail("%s has %d top cells" % (path, len(tops)))
    return layout, tops[0]


def draw(picture, layers, name, path, x_offset):
    """Add one layout at x_offset, return its die box in um."""
    layout, top = read_layout(path)
    scale = layout.dbu / picture.dbu
    shift = db.ICplxTrans(scale, 0, False, db.Vector(int(round(x_offset / picture.dbu)), 0))
    die = top.bbox().transformed(shift)
    if die.empty():
        fail("%s is empty" % path)

    boxes = {"filler": db.Region(), "cells": db.Region(), "macros": db.Region()}
    counts = {"filler": 0, "cells": 0, "macros": 0}
    for inst in top.each_inst():
        cell_name = inst.cell.name
        if cell_name.startswith(MACRO_PREFIX):
            kind = "macros"
        elif cell_name.startswith(CELL_PREFIX):
            kind = "filler" if any(part in cell_name for part in FILLER_NAMES) else "cells"
        else:
            continue
        boxes[kind].insert(inst.bbox().transformed(shift))
        counts[kind] += 1
    if counts["macros"] == 0 or counts["cells"] == 0:
        fail("%s holds %d macros and %d standard cells" % (path, counts["macros"], counts["cells"]))

    target = picture.top_cell()
    target.shapes(layers["die"]).insert(die)
    for kind, region in boxes.items():
        target.shapes(layers[kind]).insert(region.merged())
    # met5 alone: the supply straps over the macros and rows
    met5 = layout.find_layer(*MET5)
    if met5 is None:
        fail("%s has no met5" % path)
    target.shapes(layers["met5"]).insert(db.Region(top.shapes(met5)).transformed(shift))

    target.shapes(layers["text"]).insert(label(name, die.left, die.top + 0.5 * LABEL_UM / picture.dbu, picture))
    die_um = die.to_dtype(picture.dbu)
    print("%s: %s, die %.2f x %.2f um, %d macros, %d cells, %d filler"
          % (name, path, die_um.width(), die_um.height(), counts["macros"], counts["cells"], counts["filler"]))
    return die_um


def label(text, x, y, picture, halign=db.HAlign.HAlignLeft):
    shape = db.Text(text, db.Trans(db.Vector(int(x), int(y))), int(LABEL_UM / picture.dbu), LABEL_FONT)
    shape.halign = halign
    return shape


def main():
    args = parse_args()
    picture = db.Layout()
    picture.dbu = 0.001
    picture.create_cell("pair")
    layers = {name: picture.layer(index + 1, 0) for index, (name, _) in enumerate(STYLE)}

    x_offset = 0.0
    dies = []
    for entry in args.layout:
        name, separator, path = entry.partition("=")
        if not separator or not name or not path:
            fail("--layout takes NAME=GDS, not %s" % entry)
        dies.append(draw(picture, layers, name, path, x_offset))
        x_offset = dies[-1].right + GAP_UM

    # scale bar under the last layout, at its right edge
    bar_top = dies[-1].bottom - 0.5 * LABEL_UM
    bar = db.DBox(dies[-1].right - SCALE_BAR_UM, bar_top - 0.25 * LABEL_UM, dies[-1].right, bar_top)
    top = picture.top_cell()
    top.shapes(layers["text"]).insert(bar.to_itype(picture.dbu))
    top.shapes(layers["text"]).insert(label("%.0f um" % SCALE_BAR_UM, (bar.left - 0.5 * LABEL_UM) / picture.dbu,
                                            (bar_top - 0.9 * LABEL_UM) / picture.dbu, picture, db.HAlign.HAlignRight))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", str(LABEL_FONT))
    view.set_config("apply-text-trans", "true")
    view.set_config("text-lazy-rendering", "false")
    view.show_layout(picture, False)
    view.clear_layers()
    for index, (name, colour) in enumerate(STYLE):
        node = lay.LayerPropertiesNode()
        node.source = "%d/0@1" % (index + 1)
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 1 if name == "die" else 0
        # A text's frame width draws a dot at its origin, so the labels have none.
        node.width = 0 if name == "text" else 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier_levels = 1

    # A text's box is its origin alone, so the frame makes room for the labels above and below.
    frame = top.bbox().to_dtype(picture.dbu).enlarged(40.0, 40.0 + 1.1 * LABEL_UM)
    height = int(round(args.width * frame.height() / frame.width()))
    view.zoom_box(frame)
    view.save_image(args.out, args.width, height)

    size = len(open(args.out, "rb").read())
    print("wrote %s, %d x %d pixels, %d bytes" % (args.out, args.width, height, size))
    if size > args.max_bytes:
        fail("%s is %d bytes, over %d" % (args.out, size, args.max_bytes))


if __name__ == "__main__":
    main()
