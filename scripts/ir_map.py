# Static IR drop map
import argparse
import csv
import re
import sys

import numpy as np
import klayout.db as db
import klayout.lay as lay

WIDTH = 780
MARGIN = 12
LINE = 18
GAP = 24
BAR = 16
BAR_LABELS = 80
CELL = 1.08

# Ten steps from no drop to the worst drop of either rail
PALETTE = (0x313695, 0x4575B4, 0x74ADD1, 0xABD9E9, 0xE0F3F8,
           0xFEE090, 0xFDAE61, 0xF46D43, 0xD73027, 0xA50026)


def fail(message):
    sys.exit("ir-map: " + message)


def read_voltages(path, supply):
    # Keep the drop at every supply pin
    points = []
    try:
        with open(path) as stream:
            for row in csv.DictReader(stream):
                voltage = float(row["Voltage"])
                drop = supply - voltage if supply > 0 else voltage
                points.append((float(row["X location"]), float(row["Y location"]), drop))
    except (OSError, KeyError, ValueError) as error:
        fail("cannot read %s (%s)" % (path, error))
    if not points:
        fail("%s holds no pin" % path)
    return np.array(points)


def read_pads(path):
    pads = []
    try:
        with open(path) as stream:
            for row in csv.DictReader(stream):
                if row["shape"] == "pad":
                    pads.append((row["net"], [float(row[key]) for key in ("x1_um", "y1_um", "x2_um", "y2_um")]))
    except (OSError, KeyError, ValueError) as error:
        fail("cannot read %s (%s)" % (path, error))
    return pads


def read_size(path):
    try:
        with open(path) as stream:
            match = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", stream.read(), re.M)
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error.strerror))
    if not match:
        fail("%s has no SIZE" % path)
    return float(match.group(1)), float(match.group(2))


def main():
    parser = argparse.ArgumentParser(description="Draw the static IR drop of both rails")
    parser.add_argument("vdd", help="VDD voltage file of analyze_power_grid")
    parser.add_argument("vss", help="VSS voltage file of analyze_power_grid")
    parser.add_argument("bumps", help="bump table of scripts/handoff_bumps.tcl")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--lef", required=True, help="abstract of the block, for its size")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    die_width, die_height = read_size(args.lef)
    rails = [("VDD", read_voltages(args.vdd, args.supply)), ("VSS", read_voltages(args.vss, 0.0))]
    pads = read_pads(args.bumps)
    worst = max(points[:, 2].max() for _, points in rails)
    if worst <= 0:
        fail("no drop on either rail")
    for name, points in rails:
        print("ir-map: %s %d pins, worst drop %.2f mV" % (name, len(points), 1e3 * points[:, 2].max()))

    # Fit two die panels and the colour bar into the picture width
    scale = (WIDTH - 2 * MARGIN - 2 * GAP - BAR - BAR_LABELS) / (2 * die_width)
    height = int(round(2 * MARGIN + 3 * LINE + die_height * scale))

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("IR")
    bins = [layout.layer(100 + index, 0) for index in range(len(PALETTE))]
    outline = layout.layer(1, 0)
    pad_layer = layout.layer(2, 0)
    marker = layout.layer(4, 0)
    label = layout.layer(3, 0)

    def text(string, x, y, valign=db.VAlign.VAlignBottom):
        shape = db.DText(string, db.DTrans(db.DVector(x, y)))
        shape.valign = valign
        top.shapes(label).insert(shape)

    # Draw outlines as thin solid edges, so that cells without a pin stay white
    def frame(x1, y1, x2, y2):
        edge = 0.5 / scale
        for box in ((x1 - edge, y1 - edge, x2 + edge, y1), (x1 - edge, y2, x2 + edge, y2 + edge),
                    (x1 - edge, y1, x1, y2), (x2, y1, x2 + edge, y2)):
            top.shapes(outline).insert(db.DBox(*box))

    # Draw the worst drop in each cell of each panel
    columns = int(np.ceil(die_width / CELL))
    rows = int(np.ceil(die_height / CELL))
    for panel, (name, points) in enumerate(rails):
        shift = panel * (die_width + GAP / scale)
        grid = np.full((rows, columns), -1.0)
        column = np.clip((points[:, 0] / CELL).astype(int), 0, columns - 1)
        row = np.clip((points[:, 1] / CELL).astype(int), 0, rows - 1)
        np.maximum.at(grid, (row, column), points[:, 2])
        step = np.minimum((grid / worst * len(PALETTE)).astype(int), len(PALETTE) - 1)
        for index in range(rows):
            for place in range(columns):
                if grid[index, place] < 0:
                    continue
                top.shapes(bins[step[index, place]]).insert(
                    db.DBox(place * CELL + shift, index * CELL, (place + 1) * CELL + shift, (index + 1) * CELL))
        frame(shift, 0, die_width + shift, die_height)
        for net, (x1, y1, x2, y2) in pads:
            if net == name:
                top.shapes(pad_layer).insert(db.DBox(x1 + shift, y1, x2 + shift, y2))
        x, y, drop = points[points[:, 2].argmax()]
        top.shapes(marker).insert(db.DBox(x - 1.5 + shift, y - 1.5, x + 1.5 + shift, y + 1.5))
        text("%s, worst %.1f mV (%.2f%%)" % (name, 1e3 * drop, 100 * drop / args.supply), shift, die_height + 6 / scale)

    # Draw the colour bar in mV
    bar_left = 2 * die_width + 2 * GAP / scale
    bar_right = bar_left + BAR / scale
    step_height = die_height / (len(PALETTE) + 2)
    for index, layer in enumerate(bins):
        bottom = index * step_height
        top.shapes(layer).insert(db.DBox(bar_left, bottom, bar_right, bottom + step_height))
        if index % 2 == 0:
            text("%.1f mV" % (1e3 * worst * index / len(PALETTE)), bar_right + 5 / scale, bottom,
                 valign=db.VAlign.VAlignCenter)
    text("%.1f mV" % (1e3 * worst), bar_right + 5 / scale, len(PALETTE) * step_height, valign=db.VAlign.VAlignCenter)
    frame(bar_left, 0, bar_right, len(PALETTE) * step_height)

    text(args.title or "Static IR drop", 0, die_height + (4 + 2 * LINE) / scale)
    text("Worst drop in each %.2f um square, bump pads outlined, worst pin boxed" % CELL,
         0, die_height + (4 + LINE) / scale)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("default-font-size", "1")
    view.show_layout(layout, False)
    view.max_hier()

    def show(layer, fill, frame, solid, width=1):
        info = layout.get_info(layer)
        node = lay.LayerPropertiesNode()
        node.source = "%d/%d@1" % (info.layer, info.datatype)
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 0 if solid else 1
        node.width = width
        view.insert_layer(view.end_layers(), node)

    for layer, colour in zip(bins, PALETTE):
        show(layer, colour, colour, True)
    show(outline, 0, 0, True)
    show(pad_layer, 0, 0, False, 2)
    show(marker, 0, 0xFF00FF, False, 3)
    show(label, 0, 0xFFFFFF, False)

    left = -MARGIN / scale
    bottom = -MARGIN / scale
    picture = db.DBox(left, bottom, left + WIDTH / scale, bottom + height / scale)
    view.save_image_with_options(args.png, WIDTH, height, 1, 1, 0, picture, False)
    print("ir-map: wrote %s (%d x %d px)" % (args.png, WIDTH, height))


if __name__ == "__main__":
    main()
