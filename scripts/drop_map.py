#!/usr/bin/env python3
# ------------------------------------------------------------------
# drop_map.py
# Static IR-drop maps from the sign-off voltage files
# ------------------------------------------------------------------

import argparse
import csv
import os
import sys

import numpy
import pya

MICRON = 1000
COLUMNS = ("X location", "Y location", "Voltage")

# Colour scale from no drop to the worst, after the turbo map
ANCHORS = [0x3b4cc0, 0x4686fb, 0x1ae4b6, 0xa2fc3c, 0xfabc2a, 0xe4460a, 0x7a0403]
LEVELS  = 24

MACRO_COLOUR = 0x606060
DIE_COLOUR   = 0x000000
TEXT_COLOUR  = 0x000000

# KLayout stipple numbers
SOLID   = 0
HOLLOW  = 1
HATCHED = 5


def fail(message):
    sys.exit(f"DROP MAP FAIL: {message}")


def level_colour(level):
    position = level / (LEVELS - 1) * (len(ANCHORS) - 1)
    low = min(int(position), len(ANCHORS) - 2)
    weight = position - low
    channels = []
    for shift in (16, 8, 0):
        start = (ANCHORS[low] >> shift) & 0xff
        end = (ANCHORS[low + 1] >> shift) & 0xff
        channels.append(round(start + (end - start) * weight))
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

def read_voltages(path):
    """Points and voltages of one net, by the header's column names."""
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = [name.strip() for name in next(reader, [])]
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            fail(f"{path} has no column {', '.join(repr(name) for name in missing)} (its header: {', '.join(header) or 'none'})")
        columns = [header.index(name) for name in COLUMNS]
        instance = header.index("Instance") if "Instance" in header else None
        values, names = [], []
        for number, row in enumerate(reader, 2):
            if not row:
                continue
            try:
                values.append([float(row[column]) for column in columns])
            except (ValueError, IndexError):
                fail(f"{path}:{number} has no number in every needed column")
            names.append(row[instance].replace("\\", "") if instance is not None else "")
    if not values:
        fail(f"{path} holds no voltages")
    table = numpy.array(values)
    return table[:, 0], table[:, 1], table[:, 2], names


def read_outline(path):
    """Die and macro boxes from the layout picture's box file."""
    die, macros = None, []
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if fields and fields[0] in ("die", "macro"):
                box = pya.DBox(*(float(value) for value in fields[-4:]))
                if fields[0] == "die":
                    die = box
                else:
                    macros.append(box)
    if die is None or die.empty():
        fail(f"{path} gives no die area")
    return die, macros


# ------------------------------------------------------------------
# Map
# ------------------------------------------------------------------

def render(net, x, y, drop, title, picture, width, bin_size, die, macros):
    layout = pya.Layout()
    layout.dbu = 1.0 / MICRON
    top = layout.create_cell(net)
    styles = []

    def layer(colour, pattern=SOLID, frame=0):
        styles.append((layout.layer(len(styles) + 1, 0), colour, pattern, frame))
        return top.shapes(styles[-1][0])

    top_drop = max(float(drop.max()), 1e-9)
    level_layers = [layer(level_colour(level)) for level in range(LEVELS)]

    def level_of(value):
        return min(LEVELS - 1, int(value / top_drop * LEVELS))

    # A macro takes the worst drop of its own pins over its whole box
    in_macro = numpy.zeros(len(drop), dtype=bool)
    for box in macros:
        inside = (x >= box.left) & (x <= box.right) & (y >= box.bottom) & (y <= box.top)
        if inside.any():
            level_layers[level_of(drop[inside].max())].insert(box.to_itype(layout.dbu))
            in_macro |= inside

    # Worst drop of each bin, on a grid anchored at the die corner
    columns = max(1, int(numpy.ceil(die.width() / bin_size)))
    rows = max(1, int(numpy.ceil(die.height() / bin_size)))
    cells = ~in_macro
    column = numpy.clip(((x[cells] - die.left) / bin_size).astype(int), 0, columns - 1)
    row = numpy.clip(((y[cells] - die.bottom) / bin_size).astype(int), 0, rows - 1)
    grid = numpy.full((rows, columns), -1.0)
    numpy.maximum.at(grid, (row, column), drop[cells])
    for bin_row, bin_column in zip(*numpy.nonzero(grid >= 0)):
        level = level_of(grid[bin_row, bin_column])
        left = die.left + bin_column * bin_size
        bottom = die.bottom + bin_row * bin_size
        box = pya.DBox(left, bottom, min(left + bin_size, die.right), min(bottom + bin_size, die.top))
        level_layers[level].insert(box.to_itype(layout.dbu))

    # Macro outlines, worst point and die outline
    shapes = layer(MACRO_COLOUR, HATCHED, frame=1)
    for box in macros:
        shapes.insert(box.to_itype(layout.dbu))
    worst = int(numpy.argmax(drop))
    marker = pya.DBox(x[worst], y[worst], x[worst], y[worst]).enlarged(2 * bin_size, 2 * bin_size)
    layer(TEXT_COLOUR, HOLLOW, frame=2).insert(marker.to_itype(layout.dbu))
    outline = die.to_itype(layout.dbu)
    layer(DIE_COLOUR, HOLLOW, frame=2).insert(outline)

    # Title above, colour bar below
    generator = pya.TextGenerator.default_generator()
    text_height = round(max(min(outline.width(), outline.height()) * 0.025, 11 * outline.width() / width))
    text = generator.text(title.upper(), 1.0 / MICRON, text_height / MICRON)
    text.move(outline.left, outline.top + text_height)

    bar_top = outline.bottom - 2 * text_height
    bar_height = round(text_height * 1.5)
    bar_width = outline.width() * 3 // 4
    for level in range(LEVELS):
        left = outline.left + bar_width * level // LEVELS
        right = outline.left + bar_width * (level + 1) // LEVELS
        level_layers[level].insert(pya.Box(left, bar_top - bar_height, right, bar_top))
    for tick in range(5):
        label = generator.text(f"{top_drop * 1e3 * tick / 4:.2f}", 1.0 / MICRON, text_height / MICRON)
        x_tick = outline.left + bar_width * tick // 4
        text += label.moved(x_tick - label.bbox().center().x if tick else x_tick - label.bbox().left,
                            bar_top - bar_height - 2 * text_height - label.bbox().bottom)
    unit = generator.text("MILLIVOLTS", 1.0 / MICRON, text_height / MICRON)
    text += unit.moved(outline.left + bar_width + 2 * text_height - unit.bbox().left,
                       bar_top - bar_height // 2 - text_height // 2 - unit.bbox().bottom)
    layer(TEXT_COLOUR).insert(text)

    # View and image
    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = net
    view.clear_layers()
    for layer_index, colour, pattern, frame in styles:
        properties = pya.LayerPropertiesNode()
        info = layout.get_info(layer_index)
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        properties.width = frame
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    margin = text_height
    target = pya.Box(outline.left - margin, bar_top - bar_height - 3 * text_height - margin,
                     outline.right + margin, outline.top + 2 * text_height + margin)
    height = round(width * target.height() / target.width())
    if os.path.exists(picture):
        os.remove(picture)
    try:
        view.save_image_with_options(picture, width, height, 0, 2, 0, target.to_dtype(layout.dbu), False)
    except RuntimeError as error:
        fail(f"{picture} was not written ({error})")
    if not os.path.isfile(picture) or os.path.getsize(picture) == 0:
        fail(f"{picture} was not written")


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Render static IR-drop maps from analyze_power_grid voltage files.")
    parser.add_argument("--vdd", nargs=2, metavar=("CSV", "PICTURE"), help="power net voltages and the map to write")
    parser.add_argument("--vss", nargs=2, metavar=("CSV", "PICTURE"), help="ground net voltages and the map to write")
    parser.add_argument("--supply", type=float, help="supply voltage of the analysis in V, needed with --vdd")
    parser.add_argument("--boxes", help="box file of layout_picture.tcl, for the die outline and macros")
    parser.add_argument("--bin", type=float, default=3.0, help="map resolution in um (default 3.0)")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels (default 1600)")
    arguments = parser.parse_args()

    if not arguments.vdd and not arguments.vss:
        parser.error("give --vdd, --vss or both")
    if arguments.vdd and (arguments.supply is None or arguments.supply <= 0):
        parser.error("--vdd needs the supply voltage of the analysis, --supply VOLTS")
    if arguments.bin <= 0:
        parser.error("--bin must be positive")
    outline = read_outline(arguments.boxes) if arguments.boxes else None

    for net, files in (("VDD", arguments.vdd), ("VSS", arguments.vss)):
        if not files:
            continue
        path, picture = files
        x, y, volts, names = read_voltages(path)

        # Drop from the ideal rail, which must never be negative
        if net == "VDD":
            drop = arguments.supply - volts
            if drop.min() < -1e-6:
                fail(f"{path} reaches {volts.max():.4f} V, above the supply of {arguments.supply:.4f} V; check --supply")
        else:
            drop = volts.copy()
            if drop.min() < -1e-6:
                fail(f"{path} reaches {volts.min():.4f} V, below ground")

        if outline:
            die, macros = outline
            outside = numpy.count_nonzero((x < die.left) | (x > die.right) | (y < die.bottom) | (y > die.top))
            if outside:
                fail(f"{outside} points of {path} lie outside the die of {arguments.boxes}")
        else:
            die = pya.DBox(x.min(), y.min(), x.max(), y.max()).enlarged(arguments.bin, arguments.bin)
            macros = []

        worst = int(numpy.argmax(drop))
        worst_mv = 1e3 * drop[worst]
        mean_mv = 1e3 * float(drop.mean())
        title = f"{net} static drop, worst {worst_mv:.2f} and mean {mean_mv:.2f} millivolts"
        render(net, x, y, drop, title, picture, arguments.width, arguments.bin, die, macros)
        print(f"{net:4} worst {worst_mv:8.3f} mV   mean {mean_mv:8.3f} mV   points {len(drop):7d}   "
              f"worst at {names[worst] or 'no instance'} ({x[worst]:.2f}, {y[worst]:.2f})   {picture}")


if __name__ == "__main__":
    main()
