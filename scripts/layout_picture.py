#!/usr/bin/env python3
# ------------------------------------------------------------------
# layout_picture.py: PNG picture of a routed layout by unit
# ------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_reader as reader

WIDTH = 1400
MAX_BYTES = 600_000

# classes in legend order: label, fill colour
CLASSES = [
    ("lane 0", 0x2166ac),
    ("lane 1", 0xe08214),
    ("lane 2", 0x1a9850),
    ("lane 3", 0xd6604d),
    ("register file", 0x8073ac),
    ("line buffers", 0x35978f),
    ("register port", 0xde77ae),
    ("clock tree", 0xf2c80f),
    ("other logic", 0xb0b0b0),
]
SRAM_FILL = 0xe8e8e8
# cells that an ECO added or changed, drawn as squares of this side over
# the rest, since most are a few microns wide
ECO_COLOUR = 0xff00ff
ECO_MARK_UM = 14.0
BLACK = 0x000000
STRIP_LINE = 0x000000

# strips of the middle band, south to north, as flow/config.tcl orders them
STRIPS = [("lane0", "lane 0"), ("lane1", "lane 1"), ("regfile", "register file"),
          ("lane2", "lane 2"), ("lane3", "lane 3")]

TEXT_UM = 34.0
SMALL_UM = 28.0
COLUMN_UM = 420.0
DASH_UM = 24.0
LEGEND_COLUMNS = 5


def cell_class(unit, clock):
    if clock:
        return "clock tree"
    kind, lane = unit
    if kind == "lane":
        return f"lane {lane}"
    return {"linebuf": "line buffers", "regfile": "register file",
            "regport": "register port"}.get(kind, "other logic")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF of the run")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and SRAM LEF")
    parser.add_argument("--run", help="number of the run that made the layout")
    parser.add_argument("--commit", required=True, help="commit of the flow that made the layout")
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=WIDTH, help="picture width in pixels")
    parser.add_argument("--base", help="routed DEF of the base revision: mark the cells that the layout adds or changes")
    arguments = parser.parse_args()

    masters = reader.read_lefs(arguments.lef)
    design = reader.read_def(arguments.layout, masters)
    connectivity = reader.Connectivity(design, masters)
    units, clock = reader.assign_units(design, masters, connectivity)
    counts = {label: 0 for label, colour in CLASSES}

    layout = db.Layout()
    layout.dbu = 1.0 / design.units
    top = layout.create_cell("hts_top")
    layers = {label: layout.layer(index + 1, 0) for index, (label, colour) in enumerate(CLASSES)}
    sram_layer = layout.layer(100, 0)
    outline_layer = layout.layer(101, 0)
    text_layer = layout.layer(102, 0)
    strip_layer = layout.layer(103, 0)
    um = design.units
    generator = db.TextGenerator.default_generator()

    def text(words, x, y, height=TEXT_UM):
        """Text as polygons of the vector font, lower left at (x, y)."""
        region = generator.text(words, layout.dbu, height / (generator.height() * generator.dbu()))
        return region.moved(x, y)

    def outline(box, width):
        corners = [box.p1, db.Point(box.left, box.top), box.p2, db.Point(box.right, box.bottom), box.p1]
        top.shapes(outline_layer).insert(db.Path(corners, round(width * um)))

    # cells by unit
    for name, unit in units.items():
        label = cell_class(unit, name in clock)
        counts[label] += 1
        top.shapes(layers[label]).insert(db.Box(*design.box(design.components[name], masters)))

    # cells added, resized or moved against the base revision, fill aside
    eco_layer = layout.layer(104, 0)
    marked = 0
    if arguments.base:
        base = reader.read_def(arguments.base, masters, nets=False)
        half = round(ECO_MARK_UM * um / 2)
        for name, component in design.components.items():
            if "fill" in component.master.lower():
                continue
            old = base.components.get(name)
            if old is not None and (old.master, old.x, old.y) == (component.master, component.x, component.y):
                continue
            box = db.Box(*design.box(component, masters))
            centre = box.center()
            top.shapes(eco_layer).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
            marked += 1
        if marked == 0:
            reader.fail("layout_picture", f"{arguments.layout} changes no cell of {arguments.base}")

    # SRAMs, outlined and labelled by lane and bank
    srams = 0
    for name, component in design.components.items():
        if not reader.SRAM.match(component.master):
            continue
        box = db.Box(*design.box(component, masters))
        top.shapes(sram_layer).insert(box)
        outline(box, 3)
        found = re.match(r"gen_lane\[(\d+)\]\.u_lane\.u_linebuf\.gen_bank\[(\d+)\]", name)
        if not found:
            reader.fail("layout_picture", f"SRAM {name} names no lane and bank")
        label = text(f"lane {found.group(1)} bank {found.group(2)}", 0, 0)
        bounds = label.bbox()
        label.move(box.center().x - bounds.center().x, box.center().y - bounds.center().y)
        top.shapes(text_layer).insert(label)
        srams += 1
    if srams == 0:
        reader.fail("layout_picture", f"{arguments.layout} places no SRAM")

    # die and core
    die = db.Box(*design.die)
    core = db.Box(*design.core())
    outline(die, 4)
    outline(core, 2)

    # Planned strips of the middle band, dashed over the cells and named
    # beside the die, so that the cells can be read against them.
    x = die.right + round(40 * um)
    for (strip, name), (key, y0, y1) in zip(STRIPS, reader.strips(design, masters, [s for s, n in STRIPS])):
        for y in (round(y0), round(y1)):
            for start in range(core.left, core.right, round(DASH_UM * 2 * um)):
                end = min(core.right, start + round(DASH_UM * um))
                top.shapes(strip_layer).insert(db.Path([db.Point(start, y), db.Point(end, y)], round(5 * um)))
        top.shapes(text_layer).insert(text(name, x, round((y0 + y1) / 2 - TEXT_UM * um / 2)))
    band_top = reader.strips(design, masters, ["band"])[0][2]
    top.shapes(text_layer).insert(text("planned", x, round(band_top + 1.8 * SMALL_UM * um), SMALL_UM))
    top.shapes(text_layer).insert(text("strips", x, round(band_top + 0.4 * SMALL_UM * um), SMALL_UM))

    # legend under the die, caption above it
    step_x = round((die.width() + COLUMN_UM * um) / LEGEND_COLUMNS)
    entries = [(label, layers[label]) for label, colour in CLASSES] + [("SRAM", sram_layer)]
    if arguments.base:
        entries.append(("added or changed by the ECO", eco_layer))
    for place, (label, layer) in enumerate(entries):
        x = die.left + (place % LEGEND_COLUMNS) * step_x
        y = die.bottom - round((2.0 + 1.8 * (place // LEGEND_COLUMNS)) * TEXT_UM * um)
        swatch = db.Box(x, y, x + round(TEXT_UM * um), y + round(TEXT_UM * um))
        top.shapes(layer).insert(swatch)
        if layer == sram_layer:
            outline(swatch, 3)
        top.shapes(text_layer).insert(text(label, x + round(1.6 * TEXT_UM * um), y))
    bottom = die.bottom - round((2.0 + 1.8 * ((len(entries) - 1) // LEGEND_COLUMNS) + 0.8) * TEXT_UM * um)

    if arguments.run:
        caption = f"hts_top, routed layout of run {arguments.run} (commit {arguments.commit})"
    else:
        caption = f"hts_top, routed layout of commit {arguments.commit}"
    if arguments.base:
        caption = caption.replace("routed layout", "ECO revision's routed layout")
    caption += f", die {die.width() / um:,.0f} x {die.height() / um:,.0f} um, supply wiring not drawn"
    top.shapes(text_layer).insert(text(caption, die.left, die.top + round(0.8 * TEXT_UM * um)))

    # view
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()

    def show(layer, fill, frame):
        node = lay.LayerPropertiesNode()
        node.source_layer = layout.get_info(layer).layer
        node.source_datatype = 0
        node.source_cellview = index
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)

    show(sram_layer, SRAM_FILL, SRAM_FILL)
    for label, colour in CLASSES:
        show(layers[label], colour, colour)
    show(strip_layer, STRIP_LINE, STRIP_LINE)
    show(eco_layer, ECO_COLOUR, ECO_COLOUR)
    show(outline_layer, BLACK, BLACK)
    show(text_layer, BLACK, BLACK)
    view.max_hier()

    margin = round(30 * um)
    target = db.Box(die.left - margin, bottom - margin, die.right + round(COLUMN_UM * um),
                    die.top + round(2.4 * TEXT_UM * um))
    height = round(arguments.width * target.height() / target.width())
    view.save_image_with_options(arguments.output, arguments.width, height, 0, 2, 0,
                                 db.DBox(target.left * layout.dbu, target.bottom * layout.dbu,
                                         target.right * layout.dbu, target.top * layout.dbu), False)

    size = os.path.getsize(arguments.output)
    print(f"wrote {arguments.output}: {arguments.width} x {height} pixels, {size} bytes")
    for label, colour in CLASSES:
        print(f"  {label:14s} {counts[label]:7d} cells")
    if arguments.base:
        print(f"  {'ECO marks':14s} {marked:7d} cells added or changed")
    if size > MAX_BYTES:
        print(f"FAIL  picture of {size} bytes, over {MAX_BYTES}")
        os.remove(arguments.output)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
