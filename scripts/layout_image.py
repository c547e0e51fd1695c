#!/usr/bin/env python3
# Layout and placement-density pictures of kvc_slice or kvc_top from an OpenROAD database
#
#   $PYTHON_EXE scripts/layout_image.py design.odb out.png --run NAME [--density [--bin UM]]

import argparse
import os
import re
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

# The database goes through openroad once, and KLayout only draws what it wrote.
# Clock nets are those tagged CLOCK or ending at a clock pin, and every net ahead
# of them through a buffer, an inverter or the clock input of a clock gate.
DUMP_TCL = r"""
read_db $::env(KVC_ODB)
set block [ord::get_db_block]
set out [open $::env(KVC_DUMP) w]
puts $out "level [$block getName] [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# Clock nets
set pending {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend pending $net
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
      lappend pending $net
      break
    }
  }
}
array set clock_nets {}
array set clock_cells {}
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[info exists clock_nets([$net getId])]} {
    continue
  }
  set clock_nets([$net getId]) $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isOutputSignal] || ![regexp {^(BUF|HB|CKBUF|INV|CKINV|ICG)} $master]} {
      continue
    }
    set clock_cells([$inst getId]) 1
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      if {[string match ICG* $master] && [[$input getMTerm] getName] ne "CLK"} {
        continue
      }
      lappend pending [$input getNet]
    }
  }
}

# Instances, without taps, end caps, fill and decaps
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]
      || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  if {[$master isBlock]} {
    set kind macro
  } elseif {[info exists clock_cells([$inst getId])]} {
    set kind clock
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  puts $out "inst $kind [$master getName] [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Power straps, without the rails and the metal of the via stacks
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} {
        continue
      }
      puts $out "strap [$net getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}

# Routed clock wires
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach id [array names clock_nets] {
  set wire [$clock_nets($id) getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [odb::dbWirePathShape_shape_get $shape]
      if {[$box isVia]} {
        continue
      }
      puts $out "clock [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $out
"""

UNIT_COLOURS = [0x4e79a7, 0x59a14f, 0xb07aa1, 0x76b7b2, 0xff9da7, 0x9c755f, 0xf28e2b, 0x8cd17d]
OTHER_UNITS = 0x6f6f9f
OWN_LOGIC = 0x8f8f6f
FLOW_BUFFERS = 0x4f6f4f
MACRO = 0x383838
MACRO_FRAME = 0xb0b0b0
STRAP = 0xffd700
CLOCK = 0xff2020
TEXT = 0xffffff

# Buffers that the flow adds outside any module: port buffers, repair and hold
FLOW_BUFFER = re.compile(r"^(input|output|place|hold|wire|rebuffer|split|load_slew|max_cap|max_length|fanout)\d+$")

WIDTH = 1000
MARGIN = 12
SWATCH = 11
LINE = 18
CHARACTER = 8

# The tree's own routing layers. The M2 and M3 stubs down to the clock pins are
# left out, because at this scale they cover the logic strip.
CLOCK_LAYERS = ("M4", "M5", "M6", "M7")

# A unit under this share of the cells goes with the other units
MINIMUM_SHARE = 0.01


class Dump:
    def __init__(self, path):
        self.macros = []
        self.cells = []
        self.straps = []
        self.clock_wires = []
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields[0] == "level":
                    self.level, self.dbu = fields[1], int(fields[2])
                elif fields[0] == "die":
                    self.die = db.Box(*map(int, fields[1:5]))
                elif fields[0] == "inst":
                    kind, master, name = fields[1:4]
                    box = db.Box(*map(int, fields[4:8]))
                    if kind == "macro":
                        self.macros.append((master, name, box))
                    else:
                        self.cells.append((kind, name, box))
                elif fields[0] == "strap":
                    self.straps.append((fields[2], db.Box(*map(int, fields[3:7]))))
                elif fields[0] == "clock":
                    self.clock_wires.append((fields[1], db.Box(*map(int, fields[2:6]))))
                else:
                    raise ValueError(f"unknown line in the database dump: {line.strip()}")


def dump_database(odb, folder):
    script = os.path.join(folder, "dump.tcl")
    path = os.path.join(folder, "dump.txt")
    with open(script, "w") as handle:
        handle.write(DUMP_TCL)
    environment = dict(os.environ, KVC_ODB=os.path.abspath(odb), KVC_DUMP=path)
    result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", script],
                            capture_output=True, text=True, env=environment)
    if result.returncode != 0 or not os.path.exists(path):
        sys.exit(f"layout_image: openroad could not read {odb}\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return Dump(path)


def unit_of(name):
    if "/" in name:
        return name.split("/")[0]
    if FLOW_BUFFER.match(name):
        return "flow buffers"
    return "own logic"


class Picture:
    """A KLayout view of shapes in database units, one layer a colour."""

    def __init__(self, dbu):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / dbu
        self.top = self.layout.create_cell("picture")
        self.layers = []
        self.legend = []

    def layer(self, colour, frame=None, pattern=0, width=1, legend=None):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((index, colour, frame if frame is not None else colour, pattern, width))
        if legend:
            self.legend.append((legend, index))
        return index

    def add(self, index, shape):
        self.top.shapes(index).insert(shape)

    def render(self, path, region, title):
        # Legend entries run left to right below the region, then the title line.
        # An entry without a label is a bare swatch, so a row of them makes a colour bar.
        scale = (WIDTH - 2 * MARGIN) / region.width()
        pixel = 1.0 / scale
        placed = []
        x = row = 0
        for label, index in self.legend:
            width = SWATCH + (6 + CHARACTER * len(label) + 24 if label else 0)
            if x > 0 and x + width > WIDTH - 2 * MARGIN:
                x, row = 0, row + 1
            placed.append((x, row, label, index))
            x += width
        rows = row + 2 if placed else 1
        legend_px = rows * LINE + MARGIN
        height = round(region.height() * scale) + 2 * MARGIN + legend_px

        text_layer = self.layer(TEXT)
        for x, row, label, index in placed:
            left = region.left + x * pixel
            bottom = region.bottom - (MARGIN + (row + 1) * LINE) * pixel
            if index is not None:
                self.add(index, db.Box(round(left), round(bottom),
                                       round(left + SWATCH * pixel), round(bottom + SWATCH * pixel)))
            if label:
                self.add(text_layer, db.Text(label, db.Trans(db.Point(round(left + (SWATCH + 6) * pixel),
                                                                      round(bottom)))))
        bottom = region.bottom - (MARGIN + rows * LINE) * pixel
        self.add(text_layer, db.Text(title, db.Trans(db.Point(region.left, round(bottom)))))

        view = lay.LayoutView()
        view.set_config("background-color", "#000000")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-color", "#ffffff")
        view.set_config("text-font", "0")
        view.set_config("default-text-size", "1")
        view.set_config("apply-text-trans", "false")
        view.set_config("inst-visible", "false")
        index = view.show_layout(self.layout, False)
        view.clear_layers()
        for layer, colour, frame, pattern, width in self.layers:
            props = lay.LayerProperties()
            props.source_cellview = index
            props.source_layer_index = layer
            props.fill_color = colour
            props.frame_color = frame
            props.dither_pattern = pattern
            props.width = width
            view.insert_layer(view.end_layers(), props)
        view.max_hier()
        box = db.Box(round(region.left - MARGIN * pixel), round(region.bottom - (MARGIN + legend_px) * pixel),
                     round(region.right + MARGIN * pixel), round(region.top + MARGIN * pixel))
        view.zoom_box(box.to_dtype(self.layout.dbu))
        view.save_image(path, WIDTH, height)
        return WIDTH, height


def layout_picture(dump, path, title):
    picture = Picture(dump.dbu)

    # Units by cell count, the largest with their own colour
    counts = {}
    for kind, name, _ in dump.cells:
        if kind == "cell":
            unit = unit_of(name)
            counts[unit] = counts.get(unit, 0) + 1
    modules = sorted((unit for unit in counts if unit not in ("own logic", "flow buffers")),
                     key=lambda unit: -counts[unit])
    total = sum(counts.values())
    coloured = [unit for unit in modules[:len(UNIT_COLOURS)] if counts[unit] >= MINIMUM_SHARE * total]
    others = modules[len(coloured):]

    layers = {}
    for unit, colour in zip(coloured, UNIT_COLOURS):
        layers[unit] = picture.layer(colour, legend=f"{unit} ({counts[unit]:,})")
    if others:
        other = picture.layer(OTHER_UNITS, legend=f"{len(others)} other units ({sum(counts[unit] for unit in others):,})")
        for unit in others:
            layers[unit] = other
    for unit, colour in (("own logic", OWN_LOGIC), ("flow buffers", FLOW_BUFFERS)):
        if unit in counts:
            label = f"{dump.level} own logic" if unit == "own logic" else "flow buffers"
            layers[unit] = picture.layer(colour, legend=f"{label} ({counts[unit]:,})")
    macro_layer = picture.layer(MACRO, frame=MACRO_FRAME, legend=f"macros ({len(dump.macros)})")
    strap_layers = " ".join(sorted({layer for layer, _ in dump.straps}))
    strap_label = f"power straps {strap_layers}, centre lines" if dump.straps else "power straps (none)"
    strap_layer = picture.layer(STRAP, legend=strap_label)
    clock_count = sum(1 for kind, _, _ in dump.cells if kind == "clock")
    clock_wires = [box for layer, box in dump.clock_wires if layer in CLOCK_LAYERS]
    clock_label = f"clock tree ({clock_count:,} cells" + (", wires from M4)" if clock_wires else ", not routed)")
    clock_layer = picture.layer(CLOCK, legend=clock_label)
    outline_layer = picture.layer(0x000000, frame=TEXT, pattern=1)
    label_layer = picture.layer(TEXT)

    for kind, name, box in dump.cells:
        picture.add(clock_layer if kind == "clock" else layers[unit_of(name)], box)
    for master, name, box in dump.macros:
        picture.add(macro_layer, box)
        label = name.split("/")[0]
        room = box.width() * (WIDTH - 2 * MARGIN) / dump.die.width() - 4
        if len(label) * CHARACTER > room and "_" in label:
            label = "\n".join(label.rsplit("_", 1))
        if max(len(line) for line in label.split("\n")) * CHARACTER < room:
            text = db.Text(label, db.Trans(box.center()))
            text.halign = db.Text.HAlignCenter
            text.valign = db.Text.VAlignCenter
            picture.add(label_layer, text)

    # A strap pair is a few pixels wide and would hide the cells below it
    for _, box in dump.straps:
        centre = box.center()
        if box.width() > box.height():
            picture.add(strap_layer, db.Box(box.left, centre.y, box.right, centre.y + 1))
        else:
            picture.add(strap_layer, db.Box(centre.x, box.bottom, centre.x + 1, box.top))
    for box in clock_wires:
        picture.add(clock_layer, box)
    picture.add(outline_layer, dump.die)
    return picture.render(path, dump.die, title)


def logic_strip(dump):
    """The tallest stretch of the die's height that no macro reaches, across the whole width."""
    edges = sorted((box.bottom, box.top) for _, _, box in dump.macros)
    free = []
    bottom = dump.die.bottom
    for low, high in edges:
        if low > bottom:
            free.append((bottom, low))
        bottom = max(bottom, high)
    if dump.die.top > bottom:
        free.append((bottom, dump.die.top))
    if not free:
        sys.exit("layout_image: no part of the die's height is free of macros")
    low, high = max(free, key=lambda span: span[1] - span[0])
    return db.Box(dump.die.left, low, dump.die.right, high)


def ramp(value):
    # dark blue through green and yellow to red at 100%
    stops = [(0.0, (20, 30, 90)), (0.4, (40, 120, 200)), (0.6, (60, 190, 90)),
             (0.8, (240, 220, 40)), (1.0, (230, 30, 30))]
    value = min(max(value, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if value <= high:
            fraction = (value - low) / (high - low)
            red, green, blue = (round(a + (b - a) * fraction) for a, b in zip(low_colour, high_colour))
            return (red << 16) | (green << 8) | blue
    return 0xe61e1e


def density_picture(dump, path, title, bin_um):
    die = dump.die
    strip = logic_strip(dump)
    step = round(bin_um * dump.dbu)
    columns = max(1, round(die.width() / step))
    rows = max(1, round(die.height() / step))
    width = die.width() / columns
    height = die.height() / rows

    # Cell area of a bin over its area outside the macros
    area = [[0.0] * columns for _ in range(rows)]
    free = [[width * height] * columns for _ in range(rows)]

    def spread(box, grid, sign):
        first_column = int((box.left - die.left) // width)
        last_column = min(columns - 1, int((box.right - 1 - die.left) // width))
        first_row = int((box.bottom - die.bottom) // height)
        last_row = min(rows - 1, int((box.top - 1 - die.bottom) // height))
        for row in range(max(0, first_row), last_row + 1):
            y0 = die.bottom + row * height
            overlap_y = min(box.top, y0 + height) - max(box.bottom, y0)
            for column in range(max(0, first_column), last_column + 1):
                x0 = die.left + column * width
                overlap_x = min(box.right, x0 + width) - max(box.left, x0)
                if overlap_x > 0 and overlap_y > 0:
                    grid[row][column] += sign * overlap_x * overlap_y

    for _, _, box in dump.cells:
        spread(box, area, 1)
    for _, _, box in dump.macros:
        spread(box, free, -1)

    picture = Picture(dump.dbu)
    levels = 21
    shades = [picture.layer(ramp(level / (levels - 1))) for level in range(levels)]
    macro_layer = picture.layer(MACRO, frame=MACRO_FRAME)
    outline_layer = picture.layer(0x000000, frame=TEXT, pattern=1, width=2)

    # Bins mostly under a macro are left out
    everywhere = []
    in_strip = []
    for row in range(rows):
        for column in range(columns):
            if free[row][column] < 0.5 * width * height:
                continue
            x0 = die.left + column * width
            y0 = die.bottom + row * height
            box = db.Box(round(x0), round(y0), round(x0 + width), round(y0 + height))
            value = area[row][column] / free[row][column]
            everywhere.append(value)
            if strip.contains(box.center()):
                in_strip.append(value)
            picture.add(shades[min(levels - 1, round(value * (levels - 1)))], box)
    for _, _, box in dump.macros:
        picture.add(macro_layer, box)
    picture.add(outline_layer, strip)
    if not in_strip:
        sys.exit("layout_image: no density bin in the logic strip")

    mean = sum(in_strip) / len(in_strip)
    peak = max(in_strip)
    for shade in shades:
        picture.legend.append(("", shade))
    picture.legend.append(("0 to 100% in steps of 5%", None))
    picture.legend.append((f"logic strip (outlined) mean {100 * mean:.1f}%, highest {100 * peak:.1f}%", None))
    caption = f"{title}; placement density per {width / dump.dbu:.2f} x {height / dump.dbu:.2f} um bin"
    size = picture.render(path, die, caption)
    return size, mean, peak, max(everywhere)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("png")
    parser.add_argument("--run", required=True, help="the run named in the picture, for example 'run 12'")
    parser.add_argument("--density", action="store_true", help="placement density of the logic strip")
    parser.add_argument("--bin", type=float, default=2.0, help="density bin in um")
    args = parser.parse_args()

    with tempfile.TemporaryDirectory(dir=os.path.dirname(os.path.abspath(args.png))) as folder:
        dump = dump_database(args.odb, folder)
    title = f"{dump.level}, {os.path.basename(args.odb)}, {args.run}"
    if args.density:
        (width, height), mean, peak, overall = density_picture(dump, args.png, title, args.bin)
        print(f"layout_image: {args.png}, {width} x {height}, logic strip density mean {100 * mean:.1f}%, "
              f"highest {100 * peak:.1f}%, highest anywhere {100 * overall:.1f}%")
    else:
        width, height = layout_picture(dump, args.png, title + "; signal wires not drawn")
        print(f"layout_image: {args.png}, {width} x {height}, {len(dump.cells):,} cells, {len(dump.macros)} macros, "
              f"{len(dump.straps):,} strap shapes, {len(dump.clock_wires):,} clock wire shapes")


if __name__ == "__main__":
    main()
