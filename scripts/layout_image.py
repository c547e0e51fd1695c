#!/usr/bin/env python3
# Render a placed or routed DEF (or an odb, through openroad) to a PNG with KLayout
#
#   $PYTHON_EXE scripts/layout_image.py design.odb|design.def out.png [--lef extra.lef ...]

import argparse
import os
import re
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM_LEF = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")
TECH_LEF = "asap7_tech_1x_201209.lef"
CELL_LEFS = [
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_DFFHQNV2X.lef",
]

# Routing colours and dither patterns
LAYER_STYLE = {
    "M2": (0x2060ff, 1),
    "M3": (0x20c040, 1),
    "M4": (0xffa000, 1),
    "M5": (0xe03030, 1),
    "M6": (0xc040ff, 1),
    "M7": (0x40e0e0, 1),
}


def def_from_odb(odb, folder):
    path = os.path.join(folder, "design.def")
    script = os.path.join(folder, "write_def.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{odb}}}\nwrite_def {{{path}}}\n")
    result = subprocess.run(["openroad", "-exit", "-no_splash", script],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(path):
        sys.exit(f"layout_image: openroad could not write a DEF from {odb}\n{result.stdout}{result.stderr}")
    return path


def layer_by_name(layout, name):
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            return index
    return layout.layer(db.LayerInfo(name))


def lef_sizes(lef_paths):
    sizes = {}
    for lef in lef_paths:
        with open(lef) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def placed_boxes(def_path, sizes, dbu):
    with open(def_path) as handle:
        text = handle.read()
    def_units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pattern = r"^\s*-\s+\S+\s+(\S+)\s+.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for master, x, y, orient in re.findall(pattern, text, re.M):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0 = int(x) / def_units
        y0 = int(y) / def_units
        yield db.DBox(x0, y0, x0 + width, y0 + height).to_itype(dbu)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    with tempfile.TemporaryDirectory(dir=os.path.dirname(os.path.abspath(args.png))) as folder:
        design = args.design
        if design.endswith(".odb"):
            design = def_from_odb(os.path.abspath(design), folder)

        options = db.LoadLayoutOptions()
        config = options.lefdef_config
        config.read_lef_with_def = False
        config.lef_files = [os.path.join(PLATFORM_LEF, TECH_LEF)] + \
            [os.path.join(PLATFORM_LEF, name) for name in CELL_LEFS] + \
            [os.path.abspath(path) for path in args.lef]
        config.produce_cell_outlines = True
        config.cell_outline_layer = "OUTLINE"
        config.produce_obstructions = False
        config.produce_lef_pins = False
        config.produce_pins = False
        config.produce_via_geometry = False
        config.produce_labels = False
        config.produce_lef_labels = False
        config.produce_special_routing = False
        config.produce_blockages = False

        # The DEF outline layer carries the die area only, because the LEF cells
        # stay empty without pins and obstructions.
        view = lay.LayoutView()
        view.set_config("background-color", "#000000")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.set_config("inst-visible", "false")
        view.set_config("ghost-cells-visible", "false")
        index = view.load_layout(design, options, True)
        layout = view.cellview(index).layout()
        top = view.cellview(index).cell

        # Cells and macros from the DEF placement and the LEF sizes
        # KLayout draws the empty LEF cells only as ghost boxes, so their
        # outlines are added here.
        cell_layer = layer_by_name(layout, "CELLS")
        for box in placed_boxes(design, lef_sizes(config.lef_files[1:len(CELL_LEFS) + 1]), layout.dbu):
            top.shapes(cell_layer).insert(box)
        macro_layer = layer_by_name(layout, "MACRO")
        for box in placed_boxes(design, lef_sizes(args.lef), layout.dbu):
            top.shapes(macro_layer).insert(box)

        # Layer list, top of the list drawn last
        styles = {"CELLS": (0x3a5a8c, 0), "MACRO": (0xd8d8d8, 0), "OUTLINE": (0xffffff, 1)}
        styles.update(LAYER_STYLE)
        view.clear_layers()
        for name in ["OUTLINE", "M7", "M6", "M5", "M4", "M3", "M2", "MACRO", "CELLS"]:
            layer_index = layer_by_name(layout, name)
            colour, pattern = styles[name]
            props = lay.LayerProperties()
            props.source_cellview = index
            props.source_layer_index = layer_index
            props.fill_color = colour
            props.frame_color = 0x505050 if name == "MACRO" else colour
            props.dither_pattern = pattern
            view.insert_layer(view.end_layers(), props)

        view.max_hier()
        view.zoom_fit()
        bbox = top.dbbox()
        height = int(args.width * bbox.height() / bbox.width())
        view.save_image(args.png, args.width, height)


if __name__ == "__main__":
    main()
