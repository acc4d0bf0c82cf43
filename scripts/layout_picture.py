# ------------------------------------------------------------------
# layout_picture.py
# Layout picture of the tae block with KLayout
# ------------------------------------------------------------------

import argparse
import re
import sys

import pya

MICRON = 1000

# ------------------------------------------------------------------
# Colours
# ------------------------------------------------------------------

MACRO_KINDS = {
    "fakeram_256x64":     ("history",    0x8c510a),
    "fakeram7_64x256":    ("scenario",   0x4d4d4d),
    "fakeregfile_128x64": ("event FIFO", 0x01665e),
}

ENGINE_COLOURS = [0x1f77b4, 0x2ca02c, 0x17becf, 0x393b79, 0x98df8a, 0x6baed6,
                  0x637939, 0x9c9ede, 0x006d2c, 0xc6dbef, 0x74c476, 0x08519c]

UNIT_COLOURS = {
    "predicate":   ("predicates",      0x9467bd),
    "capture":     ("capture",         0xff7f0e),
    "history":     ("history logic",   0xdfc27d),
    "scenario":    ("scenario logic",  0xf4a582),
    "event_fifo":  ("event FIFO logic", 0x80cdc1),
    "regs":        ("AXI registers",   0xbcbd22),
    "trigger":     ("trigger matrix",  0xe377c2),
    "clock_reset": ("clock and reset", 0x8c564b),
    "other":       ("other logic",     0xa0a0a0),
    "clock":       ("clock tree",      0xff00ff),
    "physical":    ("taps and fill",   0xe4e4e4),
}

OTHER_MACRO_COLOUR = 0x333333
STRAP_COLOUR       = 0x8090d0
PIN_COLOUR         = 0xff0000
DIE_COLOUR         = 0x000000
TEXT_COLOUR        = 0x000000
LABEL_COLOUR       = 0xffffff

# KLayout stipple numbers
SOLID   = 0
HOLLOW  = 1
HATCHED = 5

# ------------------------------------------------------------------
# Box file
# ------------------------------------------------------------------

def read_boxes(path):
    die = None
    macros, cells, straps, pins = [], {}, [], []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                box = pya.Box(*(round(float(value) * MICRON) for value in fields[-4:]))
            except ValueError:
                sys.exit(f"LAYOUT PICTURE FAIL: {path}:{number} has no box")
            if fields[0] == "die":
                die = box
            elif fields[0] == "macro":
                macros.append((fields[1], fields[2], box))
            elif fields[0] == "cell":
                cells.setdefault(fields[1], []).append(box)
            elif fields[0] == "strap":
                straps.append(box)
            elif fields[0] == "pin":
                pins.append(box)
    if die is None or die.width() <= 0 or die.height() <= 0:
        sys.exit(f"LAYOUT PICTURE FAIL: {path} gives no die area")
    return die, macros, cells, straps, pins


def macro_label(kind, name):
    """Lines of text that name one macro from its instance path."""
    numbers = [int(value) for value in re.findall(r"\[(\d+)\]", name)]
    if kind == "fakeram_256x64" and len(numbers) == 2:
        return ["HISTORY", f"BANK {numbers[0]}", f"SLICE {numbers[1]}"]
    if kind == "fakeram7_64x256" and numbers:
        return [f"SCENARIO {numbers[0]}"]
    if kind == "fakeregfile_128x64" and numbers:
        return [f"EVENT FIFO {numbers[0]}"]
    return [kind.upper()]


def pin_mark(pin, die, depth, width):
    """A mark from the die edge inward, larger than the pin itself."""
    centre = pin.center()
    distances = {
        "west":  centre.x - die.left,
        "east":  die.right - centre.x,
        "south": centre.y - die.bottom,
        "north": die.top - centre.y,
    }
    side = min(distances, key=distances.get)
    half = width // 2
    if side == "west":
        return pya.Box(die.left, centre.y - half, die.left + depth, centre.y + half)
    if side == "east":
        return pya.Box(die.right - depth, centre.y - half, die.right, centre.y + half)
    if side == "south":
        return pya.Box(centre.x - half, die.bottom, centre.x + half, die.bottom + depth)
    return pya.Box(centre.x - half, die.top - depth, centre.x + half, die.top)


def text_region(lines, height, centre, rotate=False):
    """Polygon text, one region per label, centred on a point."""
    generator = pya.TextGenerator.default_generator()
    region = pya.Region()
    pitch = round(height * 1.5)
    for index, line in enumerate(lines):
        row = generator.text(line, 1.0 / MICRON, height / MICRON)
        row.move(-row.bbox().center().x, -index * pitch)
        region += row
    region.move(-region.bbox().center().x, -region.bbox().center().y)
    if rotate:
        region.transform(pya.Trans(pya.Trans.R90))
    region.move(centre.x, centre.y)
    return region


# ------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Render the layout picture from a box file.")
    parser.add_argument("boxes", help="box file written by layout_picture.tcl")
    parser.add_argument("picture", help="PNG file to write")
    parser.add_argument("width", type=int, help="picture width in pixels")
    arguments = parser.parse_args()

    die, macros, cells, straps, pins = read_boxes(arguments.boxes)
    layout = pya.Layout()
    layout.dbu = 1.0 / MICRON
    top = layout.create_cell("tae")
    styles = []
    legend = []

    def layer(colour, pattern=SOLID, frame=0):
        styles.append((layout.layer(len(styles) + 1, 0), colour, pattern, frame))
        return top.shapes(styles[-1][0])

    # Text at least 10 pixels high, so the small picture stays readable
    text_height = round(max(min(die.width(), die.height()) * 0.02, 10 * die.width() / arguments.width))

    # Standard cells by unit, clock tree last
    engines = sorted((name for name in cells if name.startswith("engine_")), key=lambda name: int(name[7:]))
    units = [name for name in UNIT_COLOURS if name not in ("physical", "other", "clock")]
    for name in ["physical", "other"] + engines + units + ["clock"]:
        if name not in cells:
            continue
        if name.startswith("engine_"):
            number = int(name[7:])
            title, colour = f"engine {number}", ENGINE_COLOURS[number % len(ENGINE_COLOURS)]
        else:
            title, colour = UNIT_COLOURS[name]
        shapes = layer(colour)
        for box in cells[name]:
            shapes.insert(box)
        legend.append((title, colour, SOLID))
    unknown = sorted(cells.keys() - set(engines) - UNIT_COLOURS.keys())
    if unknown:
        sys.exit(f"LAYOUT PICTURE FAIL: unknown cell class {unknown[0]} in {arguments.boxes}")

    # M9 supply straps, hatched over the cells
    if straps:
        shapes = layer(STRAP_COLOUR, HATCHED)
        for box in straps:
            shapes.insert(box)
        legend.append(("M9 supply straps", STRAP_COLOUR, HATCHED))

    # Macros by kind, with their labels
    labels = pya.Region()
    order = list(MACRO_KINDS)
    for kind in sorted({master for master, _, _ in macros}, key=lambda kind: (order.index(kind) if kind in order else len(order), kind)):
        title, colour = MACRO_KINDS.get(kind, (kind, OTHER_MACRO_COLOUR))
        shapes = layer(colour)
        for master, name, box in macros:
            if master != kind:
                continue
            shapes.insert(box)
            lines = macro_label(kind, name)
            label = text_region(lines, text_height, box.center())
            if label.bbox().width() > box.width() * 0.9:
                label = text_region(lines, text_height, box.center(), rotate=True)
            labels += label
        legend.append((f"{title} {kind}", colour, SOLID))
    layer(LABEL_COLOUR).insert(labels)

    # Ports and die outline
    shapes = layer(PIN_COLOUR)
    for pin in pins:
        shapes.insert(pin_mark(pin, die, round(text_height * 0.6), round(text_height * 0.1)))
    if pins:
        legend.append(("ports", PIN_COLOUR, SOLID))
    layer(DIE_COLOUR, HOLLOW, frame=2).insert(die)

    # Legend strip below the die, as many columns as fit its width
    generator = pya.TextGenerator.default_generator()
    titles = [generator.text(title.upper(), 1.0 / MICRON, text_height / MICRON) for title, _, _ in legend]
    swatch_width = round(text_height * 2.5)
    gap = text_height * 2
    for columns in range(6, 0, -1):
        rows = (len(legend) + columns - 1) // columns
        widths = [max(title.bbox().width() for title in titles[column * rows:(column + 1) * rows])
                  for column in range((len(legend) + rows - 1) // rows)]
        if sum(swatch_width + text_height + width + gap for width in widths) - gap <= die.width():
            break
    row_pitch = round(text_height * 2.2)
    strip_top = die.bottom - round(text_height * 2.5)
    legend_text = pya.Region()
    x = die.left
    for index, (title, colour, pattern) in enumerate(legend):
        column, row = divmod(index, rows)
        if row == 0 and column > 0:
            x += swatch_width + text_height + widths[column - 1] + gap
        y = strip_top - row * row_pitch
        swatch = pya.Box(x, y - text_height, x + swatch_width, y)
        layer(colour, pattern, frame=1).insert(swatch)
        legend_text += titles[index].moved(swatch.right + text_height, y - text_height)
    layer(TEXT_COLOUR).insert(legend_text)

    # View and image
    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "tae"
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

    margin = round(text_height * 1.5)
    bottom = strip_top - (rows - 1) * row_pitch - text_height
    target = pya.Box(die.left - margin, bottom - margin, die.right + margin, die.top + margin)
    height = round(arguments.width * target.height() / target.width())
    try:
        view.save_image_with_options(arguments.picture, arguments.width, height, 0, 2, 0,
                                     target.to_dtype(layout.dbu), False)
    except RuntimeError as error:
        sys.exit(f"LAYOUT PICTURE FAIL: {arguments.picture} was not written ({error})")
    print(f"{arguments.picture}: {arguments.width} x {height} pixels")


if __name__ == "__main__":
    main()
