#!/usr/bin/env python3
# ------------------------------------------------------------------
# merge_gds.py: final GDS from the routed DEF and the kit's cells
# ------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db

# The SRAM library holds a few bit-cell views that are empty on purpose.
EMPTY_ALLOWED = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|"
                           r"LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")

# Pin names are written as text on the label datatype of their metal.
LABEL_DATATYPE = 25


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # ------------------------------------------------------------------
    # Routed layout
    # ------------------------------------------------------------------

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = arguments.map
    config.lef_files = arguments.lef
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False

    layout = db.Layout()
    layout.read(arguments.def_path, options)
    top = layout.top_cell()
    print(f"read {arguments.def_path}: top cell {top.name}, {layout.cells()} cells")

    # Cells drawn from their LEF views are emptied, so that the kit's GDS
    # fills them. Vias stay as the DEF made them.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.upper().startswith("VIA"):
            cell.clear()

    # ------------------------------------------------------------------
    # Kit cells
    # ------------------------------------------------------------------

    for path in arguments.gds:
        layout.read(path)
        print(f"merged {path}")

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(top.name)
    merged_top.copy_tree(layout.cell(top.name))

    # ------------------------------------------------------------------
    # Checks
    # ------------------------------------------------------------------

    failures = 0
    for cell in merged.each_cell():
        if cell.cell_index() == merged_top.cell_index():
            continue
        if cell.is_empty() and not EMPTY_ALLOWED.match(cell.name):
            print(f"FAIL  cell {cell.name} has no layout")
            failures += 1

    pin_names = set()
    with open(arguments.def_path) as handle:
        in_pins = False
        for line in handle:
            if line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins and line.strip().startswith("- "):
                pin_names.add(line.split()[1].replace("\\", ""))

    labels = set()
    for layer_index in merged.layer_indexes():
        info = merged.get_info(layer_index)
        if info.datatype != LABEL_DATATYPE:
            continue
        for shape in merged_top.shapes(layer_index).each(db.Shapes.STexts):
            labels.add(shape.text_string.replace("\\", ""))
    missing = sorted(pin_names - labels)
    for name in missing[:20]:
        print(f"FAIL  port {name} has no label on datatype {LABEL_DATATYPE}")
    failures += len(missing)
    print(f"ports {len(pin_names)}, labelled {len(pin_names) - len(missing)}")

    if failures:
        print(f"merge_gds: {failures} faults, no GDS written")
        return 1
    merged.write(arguments.output)
    print(f"wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
