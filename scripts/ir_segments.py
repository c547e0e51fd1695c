#!/usr/bin/env python3
# Static IR drop of kvc_top split by grid segment, from sign-off's ir/NET.voltage.csv and ir/NET.current.csv
#
#   python3 scripts/ir_segments.py build/signoff_ir14/ir VDD [--sources signoff/kvc_top.power.toml]

import argparse
import bisect
import csv
import heapq
import math
import os
import re
import sys
import tomllib
from collections import defaultdict

VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_COLUMNS = [
    "Node0 Layer", "Node0 X location", "Node0 Y location",
    "Node1 Layer", "Node1 X location", "Node1 Y location", "Current",
]

# Layer resistances
# Sign-off's sheet resistance (ohm per square) and cut resistance (ohm), which are the platform's.
SHEET = {"M1": 1.268, "M2": 0.832, "M3": 0.654, "M4": 0.487, "M5": 0.463, "M6": 0.38, "M7": 0.401}
CUT = {"M1-M2": 17.2, "M2-M3": 17.2, "M3-M4": 17.2, "M4-M5": 11.8, "M5-M6": 11.8, "M6-M7": 8.2}

# Widths and cut counts of the grid as pdn_top.tcl and pdn_slice.tcl build it. The M4 wires are the
# register files' supply pins. The cut counts are those the solver gives pdngen's via arrays.
WIDTH = {"M2": 0.018, "M3": 0.018, "M4": 0.096, "M5": 0.12, "M6": 0.288, "M7": 0.288}
CUTS = {"M2-M3": 3, "M3-M4": 2, "M4-M5": 2, "M5-M6": 16, "M6-M7": 32}

SEGMENTS = ["M7 strap", "M6-M7 via", "slice M6 pin", "band M5/M6", "band M2-M5 stack", "band rails"]
SLICE_SEGMENTS = ["M7 strap", "M6-M7 via", "slice M6 pin"]
BAND_SEGMENTS = ["M7 strap", "M6-M7 via", "band M5/M6", "band M2-M5 stack", "band rails"]


class InputError(Exception):
    pass


def micro(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: cannot parse '{text}' as a number")
    if not math.isfinite(value):
        raise InputError(f"{where}: '{text}' is not a finite number")
    return round(value * 1000)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: cannot parse '{text}' as a number")
    if not math.isfinite(value):
        raise InputError(f"{where}: '{text}' is not a finite number")
    return value


def read_table(path, columns):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None:
            raise InputError(f"{path}: empty file")
        header = [name.strip() for name in header]
        missing = [name for name in columns if name not in header]
        if missing:
            raise InputError(f"{path}: missing column(s) {', '.join(missing)}")
        index = [header.index(name) for name in columns]
        rows = []
        for line_number, row in enumerate(reader, start=2):
            if len(row) != len(header):
                raise InputError(f"{path}:{line_number}: {len(row)} fields, the header has {len(header)}")
            rows.append((line_number, [row[i].strip() for i in index]))
    if not rows:
        raise InputError(f"{path}: header only, no data")
    return rows


def read_currents(path):
    edges = []
    for line_number, row in read_table(path, CURRENT_COLUMNS):
        where = f"{path}:{line_number}"
        layer0, layer1 = row[0], row[3]
        for layer in (layer0, layer1):
            if not re.fullmatch(r"M\d+", layer):
                raise InputError(f"{where}: unknown layer '{layer}'")
        node0 = (layer0, micro(row[1], where), micro(row[2], where))
        node1 = (layer1, micro(row[4], where), micro(row[5], where))
        current = number(row[6], where)
        if current < 0:
            raise InputError(f"{where}: negative current {row[6]}")
        if int(layer0[1:]) > int(layer1[1:]):
            node0, node1 = node1, node0
        edges.append((node0, node1, current))
    return edges


def read_voltages(path):
    cells = []
    for line_number, row in read_table(path, VOLTAGE_COLUMNS):
        where = f"{path}:{line_number}"
        if not row[0]:
            raise InputError(f"{where}: empty instance name")
        cells.append({
            "name": row[0].replace("\\", ""),
            "layer": row[2],
            "x": micro(row[3], where),
            "y": micro(row[4], where),
            "voltage": number(row[5], where),
        })
    return cells


def read_sources(path, net):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    try:
        with open(path, "rb") as handle:
            table = tomllib.load(handle)
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: {error}")
    points = table.get("power", {}).get("sources", {}).get(net)
    if not points:
        raise InputError(f"{path}: no power.sources.{net}")
    result = []
    for point in points:
        if len(point) != 3 or point[0] != "M7":
            raise InputError(f"{path}: feed point {point} is not [\"M7\", x, y]")
        result.append((round(point[1] * 1000), round(point[2] * 1000)))
    return result


def edge_kind(node0, node1):
    if node0[0] == node1[0]:
        return node0[0]
    return f"{node0[0]}-{node1[0]}"


def resistance(node0, node1, kind):
    if node0[0] == node1[0]:
        length = (abs(node0[1] - node1[1]) + abs(node0[2] - node1[2])) / 1000.0
        return SHEET[kind] / WIDTH[kind] * length
    return CUT[kind] / CUTS[kind]


def segment_of(kind, on_slice_pin):
    if kind == "M7":
        return "M7 strap"
    if kind == "M6-M7":
        return "M6-M7 via"
    if kind == "M6" and on_slice_pin:
        return "slice M6 pin"
    if kind in ("M6", "M5-M6", "M5"):
        return "band M5/M6"
    if kind == "M2":
        return "band rails"
    return "band M2-M5 stack"


def percentile(values, fraction):
    ordered = sorted(values)
    position = fraction * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def main():
    parser = argparse.ArgumentParser(description="Split sign-off's static IR drop by grid segment.")
    parser.add_argument("ir_folder")
    parser.add_argument("net")
    default_sources = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "kvc_top.power.toml")
    parser.add_argument("--sources", default=os.path.normpath(default_sources),
                        help="feed points, as written by scripts/power_sources.tcl")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--slices", default=r"u_slice_\w+", help="instance names of the slices (regex)")
    parser.add_argument("--width", action="append", default=[], metavar="LAYER=UM",
                        help="strap width of a layer, when the grid differs from pdn_top.tcl")
    parser.add_argument("--cuts", action="append", default=[], metavar="VIA=N", help="cuts per via, e.g. M6-M7=32")
    parser.add_argument("--tolerance", type=float, default=0.1, help="mV, allowed mismatch with sign-off's voltages")
    args = parser.parse_args()

    for text in args.width:
        layer, _, value = text.partition("=")
        if layer not in WIDTH:
            raise InputError(f"--width {text}: no layer {layer} in the model")
        WIDTH[layer] = float(value)
    for text in args.cuts:
        via, _, value = text.partition("=")
        if via not in CUTS:
            raise InputError(f"--cuts {text}: no via {via} in the model")
        CUTS[via] = int(value)

    net = args.net
    ground = net.upper() in ("VSS", "GND")
    voltage_path = os.path.join(args.ir_folder, f"{net}.voltage.csv")
    current_path = os.path.join(args.ir_folder, f"{net}.current.csv")
    cells = read_voltages(voltage_path)
    edges = read_currents(current_path)
    feeds = read_sources(args.sources, net)
    slice_pattern = re.compile(args.slices)

    # Grid graph
    # The M1 rails and the M1-M2 vias stay out, because the solver gives those vias a cut count that varies
    # from node to node. The drop from the M2 rail to a cell is what is left of sign-off's drop at the cell.
    neighbours = defaultdict(list)
    nodes_at = defaultdict(list)
    m2_on_row = defaultdict(list)
    via_nodes = set()
    for node0, node1, current in edges:
        kind = edge_kind(node0, node1)
        if kind in ("M1", "M1-M2"):
            continue
        if kind not in WIDTH and kind not in CUTS:
            raise InputError(f"{current_path}: no width or cut count for {kind} edges; pass --width or --cuts")
        drop = current * resistance(node0, node1, kind)
        neighbours[node0].append((node1, drop, kind, current))
        neighbours[node1].append((node0, drop, kind, current))
        if node0[0] != node1[0]:
            via_nodes.update((node0, node1))
    for node in neighbours:
        nodes_at[(node[1], node[2])].append(node)
        if node[0] == "M2":
            m2_on_row[node[2]].append(node[1])
    for row in m2_on_row.values():
        row.sort()

    # Feed points
    m7_on_strap = defaultdict(list)
    for node in neighbours:
        if node[0] == "M7":
            m7_on_strap[node[1]].append(node[2])
    for ys in m7_on_strap.values():
        ys.sort()
    sources = []
    for x, y in feeds:
        ys = m7_on_strap.get(x)
        if not ys:
            raise InputError(f"{args.sources}: feed point ({x / 1000:.3f}, {y / 1000:.3f}) is on no M7 strap of the grid")
        nearest = min(ys, key=lambda value: abs(value - y))
        if abs(nearest - y) > 500:
            raise InputError(f"{args.sources}: feed point ({x / 1000:.3f}, {y / 1000:.3f}) is {abs(nearest - y)} nm from the grid")
        sources.append(("M7", x, nearest))

    # Drop from the feed points
    # With every load drawing current, a node's drop is the least sum of |I|R over paths from a feed point,
    # and that path follows the current upstream.
    drop_at = {}
    order = []
    heap = [(0.0, source) for source in sources]
    while heap:
        drop, node = heapq.heappop(heap)
        if node in drop_at:
            continue
        drop_at[node] = drop
        order.append(node)
        for other, step, _, _ in neighbours[node]:
            if other not in drop_at:
                heapq.heappush(heap, (drop + step, other))

    # Slice load points
    # The solver ties every M6 pin of a slice, at the slice's centre x, to one node that draws the whole
    # slice's current. The tie points are the slice's load points, and they all sit at the slice's voltage.
    slice_reports = [cell for cell in cells if slice_pattern.fullmatch(cell["name"])]
    if not slice_reports:
        raise InputError(f"{voltage_path}: no instance matches --slices {args.slices}")
    # The slices' M6 pins are the M6 wires with no M5 below them. A tie point within a strap's width of
    # a via lands on the via's node.
    band_m6 = set()
    pending = [node for node in neighbours if node[0] == "M6" and any(kind == "M5-M6" for _, _, kind, _ in neighbours[node])]
    while pending:
        node = pending.pop()
        if node not in band_m6:
            band_m6.add(node)
            pending.extend(other for other, _, kind, _ in neighbours[node] if kind == "M6")
    nearest_on_pin = {}
    for node in neighbours:
        if node[0] != "M6" or node in band_m6:
            continue
        owners = [cell for cell in slice_reports if abs(cell["x"] - node[1]) <= 300]
        if not owners:
            continue
        owner = min(owners, key=lambda cell: abs(cell["y"] - node[2]))
        pin = (owner["name"], node[2])
        if pin not in nearest_on_pin or abs(node[1] - owner["x"]) < abs(nearest_on_pin[pin][1] - owner["x"]):
            nearest_on_pin[pin] = node
    slice_loads = defaultdict(list)
    reported = {}
    for (name, y), node in nearest_on_pin.items():
        slice_loads[name].append(node)
    for cell in slice_reports:
        node = nearest_on_pin.get((cell["name"], cell["y"]))
        if node is None:
            raise InputError(f"{voltage_path}: slice {cell['name']} is on no M6 pin of the grid")
        reported[cell["name"]] = node

    slice_pins = set()
    pending = [node for nodes in slice_loads.values() for node in nodes]
    while pending:
        node = pending.pop()
        if node not in slice_pins:
            slice_pins.add(node)
            pending.extend(other for other, _, kind, _ in neighbours[node] if kind == "M6")

    # Split by segment
    # Where the current into a node comes from several sides, its split is the current-weighted mean of
    # the splits upstream, so it does not depend on which of the equal-drop paths is taken.
    index = {segment: i for i, segment in enumerate(SEGMENTS)}
    splits = {}
    for node in order:
        inflow = 0.0
        total = [0.0] * len(SEGMENTS)
        for other, step, kind, current in neighbours[node]:
            if other in drop_at and drop_at[other] < drop_at[node] and current > 0:
                upper = splits[other]
                for i in range(len(SEGMENTS)):
                    total[i] += current * upper[i]
                total[index[segment_of(kind, other in slice_pins and node in slice_pins)]] += current * step
                inflow += current
        if inflow > 0:
            splits[node] = [value / inflow for value in total]
            continue
        upper = [(drop_at[other], other, step, kind) for other, step, kind, _ in neighbours[node] if other in splits]
        if upper:
            _, other, step, kind = min(upper)
            total = list(splits[other])
            total[index[segment_of(kind, other in slice_pins and node in slice_pins)]] += step
        splits[node] = total

    def path_segments(node):
        return dict(zip(SEGMENTS, splits[node]))

    # Cells
    m4_nodes = [node for node in neighbours if node[0] == "M4"]
    results = defaultdict(list)
    mismatches = []
    unmatched = []
    for cell in cells:
        drop_signoff = cell["voltage"] if ground else args.supply - cell["voltage"]
        name = cell["name"]
        if slice_pattern.fullmatch(name):
            node = reported[name]
            if node not in drop_at:
                raise InputError(f"{name}: its load point is not connected to a feed point")
            mismatches.append((abs(drop_at[node] - drop_signoff), name, drop_at[node], drop_signoff))
            continue
        row = m2_on_row.get(cell["y"])
        if not row:
            # Register files and other macros in the band are tied at their centre x to their M4 pins.
            ties = [node for node in m4_nodes if abs(node[1] - cell["x"]) <= 300 and node in drop_at]
            if not ties:
                unmatched.append(name)
                continue
            node = min(ties, key=lambda node: abs(node[2] - cell["y"]))
            split = path_segments(node)
            split["band rails"] += drop_signoff - drop_at[node]
        else:
            position = bisect.bisect_left(row, cell["x"])
            stacks = [("M2", row[i], cell["y"]) for i in (position - 1, position) if 0 <= i < len(row)]
            stacks = [node for node in stacks if node in drop_at]
            if not stacks:
                unmatched.append(name)
                continue
            node = min(stacks, key=lambda node: drop_at[node])
            split = path_segments(node)
            split["band rails"] += drop_signoff - drop_at[node]
        split["total"] = drop_signoff
        results["band"].append((name, cell["x"], cell["y"], split))

    for name, nodes in slice_loads.items():
        for node in nodes:
            if node not in drop_at:
                raise InputError(f"{name}: load point {node} is not connected to a feed point")
            split = path_segments(node)
            split["total"] = drop_at[node]
            results[name].append((name, node[1], node[2], split))

    # Agreement with sign-off
    worst_mismatch = max(mismatches)
    for name, entries in results.items():
        if name == "band":
            continue
        totals = [entry[3]["total"] for entry in entries]
        spread = max(totals) - min(totals)
        if spread > worst_mismatch[0]:
            worst_mismatch = (spread, f"{name} load points", max(totals), min(totals))
    negative_rails = [entry for entry in results["band"] if entry[3]["band rails"] < -args.tolerance / 1000]
    loose = max(abs(sum(splits[node]) - drop_at[node]) for node in order)
    failed = worst_mismatch[0] > args.tolerance / 1000 or negative_rails or unmatched

    supply = args.supply

    def show(value):
        return f"{value * 1000:7.2f} mV {100 * value / supply:5.2f}%"

    print(f"{net}: {len(cells)} cells, {len(edges)} grid edges, {len(sources)} feed points, supply {supply} V")
    print(f"check: slice load points within {worst_mismatch[0] * 1e6:.1f} uV of sign-off ({worst_mismatch[1]}),"
          f" {len(negative_rails)} band cells with a negative rail drop, {len(unmatched)} cells on no supply row or pin,"
          f" splits within {loose * 1e6:.1f} uV of the node drops")
    print()
    groups = sorted(name for name in results if name != "band") + ["band"]
    for group in groups:
        entries = results[group]
        worst = max(entries, key=lambda entry: entry[3]["total"])
        segments = BAND_SEGMENTS if group == "band" else SLICE_SEGMENTS
        where = "cells" if group == "band" else "load points"
        print(f"{group}: {len(entries)} {where}, worst {worst[0]} at ({worst[1] / 1000:.3f}, {worst[2] / 1000:.3f})")
        print(f"  {'segment':18} {'worst cell':>18} {'mean':>18} {'99th percentile':>18}")
        for segment in segments + ["total"]:
            values = [entry[3][segment] for entry in entries]
            print(f"  {segment:18} {show(worst[3][segment]):>18} {show(sum(values) / len(values)):>18}"
                  f" {show(percentile(values, 0.99)):>18}")
        if group != "band":
            print(f"  {'inside the slice':18} {'not in this analysis (abstract, see the slice sign-off)':>56}")
        print()

    # Currents
    print("currents")
    for group in groups[:-1]:
        rails = set()
        pending = list(slice_loads[group])
        while pending:
            node = pending.pop()
            if node in rails:
                continue
            rails.add(node)
            pending.extend(other for other, _, kind, _ in neighbours[node] if kind == "M6")
        vias = [current for node in rails for _, _, kind, current in neighbours[node] if kind == "M6-M7"]
        straps = defaultdict(float)
        for node in rails:
            for other, _, kind, current in neighbours[node]:
                if kind == "M6-M7":
                    straps[other[1]] += current
        top = sorted(straps.items(), key=lambda item: -item[1])[:3]
        listing = ", ".join(f"x {x / 1000:.3f} {current * 1000:.2f} mA" for x, current in top)
        print(f"  {group}: {sum(vias) * 1000:.1f} mA through {len(vias)} M6-M7 vias (largest {max(vias) * 1000:.2f} mA),"
              f" most into the straps at {listing}")
    strap_edges = defaultdict(float)
    for node0, node1, current in edges:
        if node0[0] == node1[0] == "M7":
            strap_edges[node0[1]] = max(strap_edges[node0[1]], current)
    x_worst, current_worst = max(strap_edges.items(), key=lambda item: item[1])
    print(f"  largest M7 strap current {current_worst * 1000:.2f} mA, strap at x {x_worst / 1000:.3f}")
    feed_rows = defaultdict(list)
    for _, x, y in sources:
        feed_rows[x].append(y)
    gaps = sorted(b - a for ys in feed_rows.values() for a, b in zip(sorted(ys), sorted(ys)[1:]))
    if gaps:
        gap = gaps[len(gaps) // 2] / 1000
        print(f"  M7 strap between feed points: {gap:.2f} um, {SHEET['M7'] / WIDTH['M7'] * gap:.1f} ohm"
              f" ({SHEET['M7'] / WIDTH['M7']:.3f} ohm/um at {WIDTH['M7']} um)")

    if failed:
        if worst_mismatch[0] > args.tolerance / 1000:
            print(f"error: {worst_mismatch[1]} rebuilt at {worst_mismatch[2] * 1000:.3f} mV against"
                  f" {worst_mismatch[3] * 1000:.3f} mV; the grid differs from the model (see --width and --cuts),"
                  f" or a load point feeds current back into the grid", file=sys.stderr)
        if unmatched:
            print(f"error: {len(unmatched)} cells are on no supply row or pin of the grid, first {unmatched[0]}",
                  file=sys.stderr)
        if negative_rails:
            print(f"error: {len(negative_rails)} band cells would have a negative rail drop, so the grid above the"
                  f" rails differs from the model; see --width and --cuts", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"ir_segments: {error}", file=sys.stderr)
        sys.exit(2)
