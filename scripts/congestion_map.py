# Global-routing congestion map
import argparse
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

# Ten steps of 10%, low to high, then overflow
PALETTE = (0x313695, 0x4575B4, 0x74ADD1, 0xABD9E9, 0xE0F3F8,
           0xFEE090, 0xFDAE61, 0xF46D43, 0xD73027, 0xA50026)
OVERFLOW = 0xFF00FF

HEADER = ("database", "die", "layers", "directions", "columns", "rows")


def fail(message):
    sys.exit("congestion: " + message)


def read_dump(path):
    # Sort the lines by their first word
    header = {}
    macros = []
    cells = []
    try:
        stream = open(path)
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error.strerror))
    with stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "cell":
                cells.append(fields[1:])
            elif key == "macro":
                macros.append([float(value) for value in fields[2:6]])
            elif key in HEADER:
                header[key] = fields[1:]
            else:
                fail("%s:%d: unknown line '%s'" % (path, number, key))
    missing = [key for key in HEADER if key not in header]
    if missing:
        fail("%s has no %s line" % (path, ", ".join(missing)))

    # Check the cell table against the grid
    columns = np.array(header["columns"], float)
    rows = np.array(header["rows"], float)
    layers = header["layers"]
    width = 2 + 2 * len(layers)
    if len(cells) != len(columns) * len(rows) or any(len(cell) != width for cell in cells):
        fail("%s has %d cell lines, expected %d of %d fields"
             % (path, len(cells), len(columns) * len(rows), width))
    table = np.array(cells, float)
    table = table[np.lexsort((table[:, 0], table[:, 1]))]
    if (np.any(table[:, 0] != np.tile(np.arange(len(columns)), len(rows)))
            or np.any(table[:, 1] != np.repeat(np.arange(len(rows)), len(columns)))):
        fail("%s does not cover every gcell exactly once" % path)
    shape = (len(rows), len(columns), len(layers))
    return {
        "database": header["database"][0],
        "die": [float(value) for value in header["die"]],
        "layers": layers,
        "directions": header["directions"],
        "columns": columns,
        "rows": rows,
        "macros": macros,
        "capacity": table[:, 2::2].reshape(shape),
        "usage": table[:, 3::2].reshape(shape),
    }


def main():
    parser = argparse.ArgumentParser(description="Draw the global-routing congestion map")
    parser.add_argument("dump", help="gcell table from scripts/congestion_map.tcl")
    parser.add_argument("png", help="picture to write")
    args = parser.parse_args()

    grid = read_dump(args.dump)
    die = grid["die"]
    print("congestion: read %d x %d gcells and %d macros of %s"
          % (len(grid["columns"]), len(grid["rows"]), len(grid["macros"]), grid["database"]))

    # Report each layer
    for index, name in enumerate(grid["layers"]):
        capacity = grid["capacity"][:, :, index]
        usage = grid["usage"][:, :, index]
        print("congestion: %s usage %.0f of capacity %.0f (%.1f%%), %d gcells over capacity"
              % (name, usage.sum(), capacity.sum(), 100 * usage.sum() / max(capacity.sum(), 1),
                 np.count_nonzero(usage > capacity)))

    # Sum each routing direction over its layers
    panels = []
    for direction, title in (("H", "Horizontal"), ("V", "Vertical")):
        chosen = [index for index, value in enumerate(grid["directions"]) if value == direction]
        if not chosen:
            fail("no %s layer in %s" % (title.lower(), " ".join(grid["layers"])))
        capacity = grid["capacity"][:, :, chosen].sum(axis=2)
        usage = grid["usage"][:, :, chosen].sum(axis=2)
        ratio = np.divide(usage, capacity, out=np.full(capacity.shape, np.nan), where=capacity > 0)
        names = " ".join(grid["layers"][index] for index in chosen)
        panels.append(("%s (%s)" % (title, names), ratio))
        print("congestion: %s %s mean %.1f%%, worst %.1f%%, %d gcells over capacity"
              % (title.lower(), names, 100 * np.nanmean(ratio), 100 * np.nanmax(ratio),
                 np.count_nonzero(ratio > 1)))

    # Fit two die panels and the colour bar into the picture width
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    scale = (WIDTH - 2 * MARGIN - 2 * GAP - BAR - BAR_LABELS) / (2 * die_width)
    height = int(round(2 * MARGIN + 3 * LINE + die_height * scale))

    # Build the picture as a layout with a layer for each colour
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("CONGESTION")
    bins = [layout.layer(100 + index, 0) for index in range(len(PALETTE))]
    overflow = layout.layer(120, 0)
    outline = layout.layer(1, 0)
    macro = layout.layer(2, 0)
    label = layout.layer(3, 0)

    def text(string, x, y, valign=db.VAlign.VAlignBottom):
        shape = db.DText(string, db.DTrans(db.DVector(x, y)))
        shape.valign = valign
        top.shapes(label).insert(shape)

    # Draw the gcells of each panel
    columns = np.append(grid["columns"], die[2])
    rows = np.append(grid["rows"], die[3])
    for panel, (title, ratio) in enumerate(panels):
        shift = panel * (die_width + GAP / scale)
        step = np.minimum(np.floor(np.nan_to_num(ratio) * len(PALETTE)).astype(int), len(PALETTE) - 1)
        for row in range(len(grid["rows"])):
            for column in range(len(grid["columns"])):
                value = ratio[row, column]
                if np.isnan(value):
                    continue
                layer = overflow if value > 1 else bins[step[row, column]]
                top.shapes(layer).insert(db.DBox(columns[column] + shift, rows[row],
                                                 columns[column + 1] + shift, rows[row + 1]))
        top.shapes(outline).insert(db.DBox(die[0] + shift, die[1], die[2] + shift, die[3]))
        for box in grid["macros"]:
            top.shapes(macro).insert(db.DBox(box[0] + shift, box[1], box[2] + shift, box[3]))
        text(title, die[0] + shift, die[3] + 6 / scale)

    # Draw the colour bar beside the panels
    bar_left = die[0] + 2 * die_width + 2 * GAP / scale
    bar_right = bar_left + BAR / scale
    step_height = die_height / (len(PALETTE) + 2)
    for index, layer in enumerate(bins):
        bottom = die[1] + index * step_height
        top.shapes(layer).insert(db.DBox(bar_left, bottom, bar_right, bottom + step_height))
        if index % 2 == 0:
            text("%d%%" % (100 * index // len(PALETTE)), bar_right + 5 / scale, bottom,
                 valign=db.VAlign.VAlignCenter)
    text("100%", bar_right + 5 / scale, die[1] + len(PALETTE) * step_height, valign=db.VAlign.VAlignCenter)
    bottom = die[1] + (len(PALETTE) + 1) * step_height
    top.shapes(overflow).insert(db.DBox(bar_left, bottom, bar_right, bottom + step_height))
    text("over 100%", bar_right + 5 / scale, bottom + step_height / 2, valign=db.VAlign.VAlignCenter)
    top.shapes(outline).insert(db.DBox(bar_left, die[1], bar_right, die[1] + len(PALETTE) * step_height))

    # Write the title lines
    text("Global-routing congestion of " + grid["database"], die[0], die[3] + (4 + 2 * LINE) / scale)
    text("Usage over capacity per gcell, blocked tracks counted as used", die[0], die[3] + (4 + LINE) / scale)

    # Render it in the viewer's own font
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("default-font-size", "1")
    view.show_layout(layout, False)
    view.max_hier()

    # Colour the layers
    # Labels get a white frame, which hides the dot drawn at each text origin.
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
    show(overflow, OVERFLOW, OVERFLOW, True)
    show(outline, 0, 0, False)
    show(macro, 0, 0, False, 2)
    show(label, 0, 0xFFFFFF, False)

    # Save at the chosen scale
    left = die[0] - MARGIN / scale
    bottom = die[1] - MARGIN / scale
    picture = db.DBox(left, bottom, left + WIDTH / scale, bottom + height / scale)
    view.save_image_with_options(args.png, WIDTH, height, 1, 1, 0, picture, False)
    print("congestion: wrote %s (%d x %d px)" % (args.png, WIDTH, height))


if __name__ == "__main__":
    main()
