import argparse
import json
import re
import sys

import numpy

# Units by the first level of the instance path, in legend order
UNITS = [
    ("stream input", "#17becf", ["u_stream_in"]),
    ("line buffers", "#8c564b", ["u_line_buffers"]),
    ("block matcher", "#1f77b4", ["u_block_matcher"]),
    ("window unit", "#2ca02c", ["u_window_unit"]),
    ("tap lanes", "#ff7f0e", ["u_tap_lanes"]),
    ("divide and blend", "#9467bd", ["u_divide_blend"]),
    ("stream output", "#e377c2", ["u_stream_out"]),
    ("AHB slave and tables", "#bcbd22", ["u_ahb_regs", "u_table_copy"]),
]
CLASSES = UNITS + [
    ("clock tree", "#d62728", []),
    ("hold and repair buffers", "#111111", []),
    ("other logic", "#8f8f8f", []),
    ("tap and end cells", "#dddddd", []),
]

# The clock cells of the flow's own tree scripts and of the stock tree builder. Every one of
# them also drives a net typed CLOCK, and the names only catch cells left without a load.
CLOCK_NAME = re.compile(r"^core_clk_|_tree_|_leaf\d+$|^clkbuf|^clkload|^clock_delay_|_clock_(buffer|tap|delay\d+)$")
CLOCK_MASTER = re.compile(r"^(BUF|INV|CKINV|HB|ICG)")

# The resizer names each buffer it adds by its purpose and a number (place123, hold45,
# load_slew67), and the scan stitcher gives each chain end a buffer of its own.
FLOW_BUFFER_NAME = re.compile(r"^[a-z][a-z_]*\d+$|^scan_(in|out)_\d+_buffer$")
BUFFER_MASTER = re.compile(r"^(BUF|INV|HB)")


# DATABASE DUMP
def classify(inst, unit_of_prefix):
    master = inst.getMaster()
    master_name = master.getName()
    name = inst.getName()
    base = name.rsplit("/", 1)[-1]
    kind = master.getType()
    if kind in ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"):
        return "tap and end cells"

    drives_clock = any(iterm.isOutputSignal() and iterm.getNet() is not None
                       and iterm.getNet().getSigType() == "CLOCK" for iterm in inst.getITerms())
    if CLOCK_MASTER.match(master_name) and (drives_clock or CLOCK_NAME.search(base)):
        return "clock tree"
    if BUFFER_MASTER.match(master_name) and FLOW_BUFFER_NAME.match(base):
        return "hold and repair buffers"
    return unit_of_prefix.get(name.split("/", 1)[0], "other logic")


def read_cells(odb_path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"{odb_path} holds no design")
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()

    unit_of_prefix = {prefix: label for label, colour, prefixes in UNITS for prefix in prefixes}
    boxes = {label: [] for label, colour, prefixes in CLASSES}
    macros = []
    fill_count = 0
    for inst in block.getInsts():
        if not inst.isPlaced():
            sys.exit(f"{inst.getName()} is not placed")
        box = inst.getBBox()
        corners = [box.xMin(), box.yMin(), box.xMax(), box.yMax()]
        master = inst.getMaster()
        if master.isBlock():
            path = inst.getName().split("/")
            short = path[-2] if len(path) > 1 else path[-1]
            macros.append({"name": re.sub(r"^u_", "", short), "box": corners})
        elif master.getType() == "CORE_SPACER":
            fill_count += 1
        else:
            boxes[classify(inst, unit_of_prefix)].extend(corners)

    die = block.getDieArea()
    core = block.getCoreArea()
    record = {
        "design": block.getName(),
        "dbu": dbu,
        "die": [die.xMin(), die.yMin(), die.xMax(), die.yMax()],
        "core": [core.xMin(), core.yMin(), core.xMax(), core.yMax()],
        "macros": sorted(macros, key=lambda macro: macro["name"]),
        "cells": boxes,
    }
    counts = ", ".join(f"{label} {len(corners) // 4}" for label, corners in boxes.items())
    print(f"layout_pictures: {odb_path}: {len(macros)} macros, {counts}, {fill_count} fill cells left out")
    return record


# DRAWING
LEGEND_TEXT = 4.5                                 # magnification of the text generator, about 3 um
MACRO_TEXT = 5.0
IMAGE_WIDTH = 1200


class Canvas:
    def __init__(self, record):
        try:
            import klayout.db as kdb
        except ImportError:
            sys.exit("layout_pictures: drawing needs KLayout's Python module")
        self.kdb = kdb
        self.layout = kdb.Layout()
        self.layout.dbu = 1.0 / record["dbu"]
        self.top = self.layout.create_cell(record["design"])
        self.text_generator = kdb.TextGenerator.default_generator()
        self.styles = []

    def layer(self, name, fill, frame=None, hollow=False, width=1):
        index = self.layout.layer(len(self.styles) + 1, 0, name)
        self.styles.append((index, name, fill, frame or fill, hollow, width))
        return index

    def boxes(self, layer, corners):
        shapes = self.top.shapes(layer)
        for offset in range(0, len(corners), 4):
            shapes.insert(self.kdb.Box(*corners[offset:offset + 4]))

    def text(self, layer, string, x, y, magnification, rotated=False):
        region = self.text_generator.text(string, self.layout.dbu, magnification)
        if rotated:
            region.transform(self.kdb.Trans(self.kdb.Trans.R90))
        box = region.bbox()
        region.move(x - box.center().x, y - box.center().y)
        self.top.shapes(layer).insert(region)

    def label(self, layer, string, x, y):
        """Legend text starting at x, centred on y."""
        width = self.text_generator.text(string, self.layout.dbu, LEGEND_TEXT).bbox().width()
        self.text(layer, string, x + width // 2, y, LEGEND_TEXT)

    def save(self, path):
        import klayout.lay as lay
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.set_config("cell-box-visible", "false")
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()

        # Layers are made from the bottom up, and KLayout paints the last entry of its list on top.
        for index, name, fill, frame, hollow, width in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = f"{self.layout.get_info(index).layer}/0@1"
            node.name = name
            node.fill_color = int(fill[1:], 16)
            node.frame_color = int(frame[1:], 16)
            node.dither_pattern = 1 if hollow else 0
            node.width = width
            view.insert_layer(view.end_layers(), node)

        extent = self.top.bbox().enlarged(round(2 / self.layout.dbu))
        height = round(IMAGE_WIDTH * extent.height() / extent.width())
        view.save_image_with_options(path, IMAGE_WIDTH, height, 0, 2, 0,
                                     extent.to_dtype(self.layout.dbu), False)

    def outline_and_macros(self, record, macro_fill):
        """Layers above the cells, with the layer that takes the texts."""
        macros = self.layer("macros", macro_fill, "#000000", width=2)
        core = self.layer("core", "#808080", hollow=True)
        die = self.layer("die", "#000000", hollow=True, width=2)
        texts = self.layer("texts", "#000000")
        self.boxes(core, record["core"])
        self.boxes(die, record["die"])
        for macro in record["macros"]:
            self.boxes(macros, macro["box"])
            x0, y0, x1, y1 = macro["box"]
            self.text(texts, macro["name"], (x0 + x1) // 2, (y0 + y1) // 2, MACRO_TEXT,
                      rotated=y1 - y0 > x1 - x0)
        return texts


def placement_picture(record, path):
    canvas = Canvas(record)
    entries = [(canvas.layer(label, colour), label) for label, colour, prefixes in CLASSES]
    for layer, label in entries:
        canvas.boxes(layer, record["cells"][label])
    texts = canvas.outline_and_macros(record, "#f2f2f2")

    # Legend
    dbu = record["dbu"]
    die = record["die"]
    columns = 3
    column_width = (die[2] - die[0]) // columns
    swatch = round(4 * dbu)
    for position, (layer, label) in enumerate(entries):
        x = die[0] + position % columns * column_width
        y = die[1] - round(13 * dbu) - position // columns * round(7 * dbu)
        canvas.boxes(layer, [x, y, x + 2 * swatch, y + swatch])
        canvas.label(texts, label, x + 2 * swatch + round(2 * dbu), y + swatch // 2)
    canvas.save(path)


# DENSITY
def overlap(low, high, origin, step, count):
    """Length of [low, high) in each of count bins."""
    edges = origin + step * numpy.arange(count + 1)
    return (numpy.minimum(high, edges[1:]) - numpy.maximum(low, edges[:-1])).clip(0)


def box_cover(corners, core, step, rows, columns):
    x0, y0, x1, y1 = corners
    return numpy.outer(overlap(y0, y1, core[1], step, rows), overlap(x0, x1, core[0], step, columns))


def cell_cover(corners, core, step, rows, columns):
    """Area of the cells in each bin. A cell is far smaller than a bin, so it reaches into the
    next bin at most, in each direction."""
    area = numpy.zeros((rows, columns))
    boxes = numpy.array(corners, dtype=numpy.int64).reshape(-1, 4)
    boxes[:, 0::2] -= core[0]
    boxes[:, 1::2] -= core[1]
    first_column = boxes[:, 0] // step
    first_row = boxes[:, 1] // step
    for column in (first_column, first_column + 1):
        width = numpy.minimum(boxes[:, 2], (column + 1) * step) - numpy.maximum(boxes[:, 0], column * step)
        for row in (first_row, first_row + 1):
            height = numpy.minimum(boxes[:, 3], (row + 1) * step) - numpy.maximum(boxes[:, 1], row * step)
            inside = (width > 0) & (height > 0) & (column < columns) & (row < rows)
            numpy.add.at(area, (row[inside], column[inside]), width[inside] * height[inside])
    return area


# Colour scale from empty to full, as in the usual yellow to red maps
SCALE = ["#ffffe5", "#fff7bc", "#fee391", "#fec44f", "#fe9929",
         "#ec7014", "#cc4c02", "#993404", "#662506", "#3b1a05"]


def density_picture(record, path, bin_size):
    dbu = record["dbu"]
    core = record["core"]
    step = round(bin_size * dbu)
    columns = -(-(core[2] - core[0]) // step)
    rows = -(-(core[3] - core[1]) // step)

    cell_corners = [value for label, colour, prefixes in CLASSES for value in record["cells"][label]]
    cell_area = cell_cover(cell_corners, core, step, rows, columns)
    macro_area = numpy.zeros((rows, columns))
    for macro in record["macros"]:
        macro_area += box_cover(macro["box"], core, step, rows, columns)
    bin_area = box_cover(core, core, step, rows, columns)
    free = bin_area - macro_area

    canvas = Canvas(record)
    levels = [canvas.layer(f"density {index}", colour) for index, colour in enumerate(SCALE)]
    used = numpy.divide(cell_area, free, out=numpy.zeros_like(cell_area), where=free > 0)
    for row in range(rows):
        for column in range(columns):
            if free[row, column] < 0.25 * bin_area[row, column]:
                continue
            level = min(int(used[row, column] * len(SCALE)), len(SCALE) - 1)
            x = core[0] + column * step
            y = core[1] + row * step
            canvas.boxes(levels[level], [x, y, min(x + step, core[2]), min(y + step, core[3])])
    texts = canvas.outline_and_macros(record, "#ffffff")

    # Scale
    die = record["die"]
    bar = round(10 * dbu)
    x = die[0] + round(6 * dbu)
    y = die[1] - round(16 * dbu)
    top = y + round(5 * dbu)
    for index, layer in enumerate(levels):
        canvas.boxes(layer, [x + index * bar, y, x + (index + 1) * bar, top])
    canvas.boxes(canvas.layer("scale frame", "#000000", hollow=True), [x, y, x + len(levels) * bar, top])
    for index in range(0, len(levels) + 1, 2):
        canvas.text(texts, f"{100 * index // len(levels)}", x + index * bar, y - round(4 * dbu), LEGEND_TEXT)
    canvas.label(texts, f"placed cell area, % of each {bin_size:g} um bin outside the macros",
                 x + len(levels) * bar + round(6 * dbu), (y + top) // 2)
    print(f"layout_pictures: density in {rows} x {columns} bins, "
          f"mean {100 * cell_area.sum() / free.clip(0).sum():.1f}%, highest {100 * used.max():.1f}%")
    canvas.save(path)


def main():
    parser = argparse.ArgumentParser(description="Placement and cell density pictures of a placed or routed database.")
    parser.add_argument("--odb", help="database to read, under openroad -python")
    parser.add_argument("--cells", help="cell boxes by unit, written when --odb is given and read otherwise")
    parser.add_argument("--placement", help="placement picture (PNG)")
    parser.add_argument("--density", help="density picture (PNG)")
    parser.add_argument("--bin", type=float, default=5.0, help="density bin in um")
    arguments = parser.parse_args()
    if not arguments.odb and not arguments.cells:
        parser.error("give --odb, --cells or both")

    if arguments.odb:
        record = read_cells(arguments.odb)
        if arguments.cells:
            with open(arguments.cells, "w") as stream:
                json.dump(record, stream)
    else:
        with open(arguments.cells) as stream:
            record = json.load(stream)
    if arguments.placement:
        placement_picture(record, arguments.placement)
    if arguments.density:
        density_picture(record, arguments.density, arguments.bin)


main()
