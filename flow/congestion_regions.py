#!/usr/bin/env python3
import argparse
import json
import re
import sys
from bisect import bisect_right
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from floorplan import HALO, MACRO_SLOTS, PIN_STRIP, SRAM, lef_sizes  # noqa: E402
from rf_measure import first_overflow, plain, unit_of  # noqa: E402

REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
CLOCK_TREE = "clock tree"
TOP = "top"
SCAN = "scan chain"
SCAN_PINS = {"SCD", "SCE"}
DIRECTIONS = {"Horizontal": "HORIZONTAL", "Vertical": "VERTICAL"}
CROSSING_REGIONS = ("west channel", "central channel", "east strip", "band A", "band B")
BANK_ROWS = (("bank0", "bank1"), ("bank2", "bank3"), ("bank4", "bank5"))
TOP_UNITS = 6


# READERS
def read_report(path):
    """Gcell edges over capacity: direction, box, nets, overflow."""
    edges, edge = [], None
    box = re.compile(r"^bbox = \((-?[\d.]+), (-?[\d.]+)\) - \((-?[\d.]+), (-?[\d.]+)\) on Layer \S+$")
    comment = re.compile(r"^comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$")
    for line in Path(path).read_text().splitlines():
        text = line.strip()
        words = text.split()
        if words[:2] == ["violation", "type:"] and len(words) == 4 and words[2] in DIRECTIONS \
                and words[3] == "congestion" and edge is None:
            edge = {"direction": DIRECTIONS[words[2]]}
        elif words[:1] == ["srcs:"] and edge is not None and "nets" not in edge \
                and all(word.startswith("net:") for word in words[1:]):
            edge["nets"] = [plain(word[4:]) for word in words[1:]]
        elif comment.match(text) and edge is not None and "nets" in edge and "overflow" not in edge:
            capacity, usage, overflow = (int(value) for value in comment.match(text).groups())
            edge.update({"capacity": capacity, "usage": usage, "overflow": overflow})
        elif box.match(text) and edge is not None and "overflow" in edge:
            edge["box"] = tuple(float(value) for value in box.match(text).groups())
            edges.append(edge)
            edge = None
        else:
            raise SystemExit(f"FAIL unparsed line in {path}: {line[:120]}")
    if edge is not None:
        raise SystemExit(f"FAIL {path} ends inside an edge")
    return edges


def read_segments(path, dbu):
    """Global route of each net as planar wires (layer, x0, y0, x1, y1) in um."""
    routes = {}
    lines = Path(path).read_text().splitlines()
    index = 0
    while index < len(lines):
        name = plain(lines[index])
        if index + 1 >= len(lines) or lines[index + 1] != "(" or not name or name in routes:
            raise SystemExit(f"FAIL unparsed line {index + 1} in {path}: {lines[index][:120]}")
        index += 2
        wires = []
        while index < len(lines) and lines[index] != ")":
            fields = lines[index].split()
            if len(fields) != 6:
                raise SystemExit(f"FAIL unparsed line {index + 1} in {path}: {lines[index][:120]}")
            x0, y0, x1, y1 = (int(fields[at]) / dbu for at in (0, 1, 3, 4))
            if fields[2] == fields[5]:
                if x0 != x1 and y0 != y1:
                    raise SystemExit(f"FAIL diagonal wire on line {index + 1} in {path}")
                wires.append((fields[2], min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif (x0, y0) != (x1, y1):
                raise SystemExit(f"FAIL via between two places on line {index + 1} in {path}")
            index += 1
        if index == len(lines):
            raise SystemExit(f"FAIL {path} ends inside the route of {name}")
        routes[name] = wires
        index += 1
    if not routes:
        raise SystemExit(f"FAIL {path} holds no routes")
    return routes


def read_table(path):
    dbu, cells, ports, nets, over = None, {}, {}, {}, []
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        kind = fields[0]
        if kind == "units" and len(fields) == 2:
            dbu = int(fields[1])
        elif kind == "cell" and len(fields) == 5:
            cells[plain(fields[1])] = {"master": fields[2], "x": float(fields[3]), "y": float(fields[4])}
        elif kind == "port" and len(fields) == 4:
            ports[plain(fields[1])] = (float(fields[2]), float(fields[3]))
        elif kind == "net" and len(fields) == 5 and fields[2] in ("SIGNAL", "CLOCK"):
            pins = [fields[3]] + fields[4].split()
            if pins[0] != "-" and ":" not in pins[0] or any(":" not in pin for pin in pins[1:]):
                raise SystemExit(f"FAIL unparsed pin in {path}: {line[:120]}")
            driver, *loads = [tuple(plain(part) for part in pin.split(":", 1)) if pin != "-" else ("-", "-")
                              for pin in pins]
            nets[plain(fields[1])] = {"type": fields[2], "driver": driver, "loads": loads}
        elif kind == "over" and len(fields) == 9 and fields[2] in DIRECTIONS.values():
            box = tuple(float(value) for value in fields[3:7])
            over.append({"layer": fields[1], "direction": fields[2], "box": box,
                         "overflow": float(fields[7]) - float(fields[8])})
        else:
            raise SystemExit(f"FAIL unparsed line in {path}: {line[:120]}")
    if dbu is None or not cells or not nets:
        raise SystemExit(f"FAIL {path} lacks its units, cells or nets")
    for name, net in nets.items():
        for pin, inst in [net["driver"]] + net["loads"]:
            if inst != "-" and inst not in (ports if pin == "" else cells):
                raise SystemExit(f"FAIL {pin}:{inst} on net {name} in {path} is neither a cell pin nor a port")
    return dbu, cells, ports, nets, over


# Rows of the layer table that the router prints with -verbose, as layer and total overflow; the last table counts.
def layer_totals(path):
    row = re.compile(r"^(\w+)\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)$")
    totals = {}
    for line in Path(path).read_text().splitlines():
        match = row.match(line.strip())
        if match:
            totals[match.group(1)] = int(match.group(2))
    if "Total" not in totals or len(totals) < 2:
        raise SystemExit(f"FAIL no overflow by layer in {path}")
    return totals


# REGIONS
# Ordered: a point belongs to the first region whose boxes hold it, and the rest holds the die's leftovers.
def define_regions(floorplan, macro_size):
    width, height = macro_size
    for key in ("die", "core", "keep_out", "band_a", "band_b", "macros"):
        if key not in floorplan:
            raise SystemExit(f"FAIL the floorplan has no {key}")
    core_left, _, core_right, _ = floorplan["core"]
    macros = {}
    for name, macro in floorplan["macros"].items():
        if macro["slot"] in macros:
            raise SystemExit(f"FAIL slot {macro['slot']} holds two macros")
        macros[macro["slot"]] = dict(macro, name=name)
    missing = [slot for slot, _, _ in MACRO_SLOTS if slot not in macros]
    if missing:
        raise SystemExit(f"FAIL the floorplan has no macro in slot {', '.join(missing)}")

    # MACRO ROWS
    # The scale 1 and scale 2 rows stand a row apart, closer than their halos, so the channels run on through the gap.
    rows = []
    for left, right in BANK_ROWS:
        west, east = macros[left], macros[right]
        if west["y"] != east["y"] or west["x"] + width > east["x"]:
            raise SystemExit(f"FAIL {left} and {right} do not stand side by side")
        rows.append([west["y"], west["y"] + height, west["x"], east["x"]])
    rows.sort()
    merged = [rows[0]]
    for row in rows[1:]:
        last = merged[-1]
        if row[0] - last[1] < 2 * HALO and row[2:] == last[2:]:
            last[1] = row[1]
        else:
            merged.append(row)
    stack = [row for row in rows if row[1] <= floorplan["band_a"][0] + 0.01]
    if not stack:
        raise SystemExit("FAIL no macro row below band A")

    # The pin edge's halo is the layout's own, and layouts written before it was recorded have the main layout's.
    pin_halo = floorplan.get("pin_halo", HALO)
    regions = []
    for slot, _, _ in MACRO_SLOTS:
        macro = macros[slot]
        x, y = macro["x"], macro["y"]
        if macro["orient"] == "N":
            box = (x, y - pin_halo - PIN_STRIP, x + width, y)
        elif macro["orient"] == "FS":
            box = (x, y + height, x + width, y + height + pin_halo + PIN_STRIP)
        else:
            raise SystemExit(f"FAIL {macro['name']} has orientation {macro['orient']}, whose pin edge is not known")
        regions.append((f"pin strip {slot}", [box]))
    regions.append(("west channel", [(core_left, bottom, left, top) for bottom, top, left, _ in merged
                                     if left > core_left]))
    regions.append(("central channel", [(left + width, bottom, right, top) for bottom, top, left, right in merged]))
    east_left = max(right + width for _, _, _, right in stack)
    regions.append(("east strip", [(east_left, min(bottom for bottom, _, _, _ in stack), core_right,
                                    floorplan["keep_out"][1])]))
    regions.append(("band A", [(core_left, floorplan["band_a"][0], core_right, floorplan["band_a"][1])]))
    regions.append(("band B", [(core_left, floorplan["band_b"][0], core_right, floorplan["band_b"][1])]))
    srams = {slot: (macro["x"], macro["y"], macro["x"] + width, macro["y"] + height) for slot, macro in macros.items()}
    regions.append(("over the SRAMs", list(srams.values())))
    regions.append(("rest", [tuple(floorplan["die"])]))
    for name, boxes in regions:
        if not boxes or any(box[2] <= box[0] or box[3] <= box[1] for box in boxes):
            raise SystemExit(f"FAIL region {name} has an empty box: {boxes}")
    return regions, srams


class RegionMap:
    """Region of a point on the grid of all box edges, and each region's area."""

    def __init__(self, regions, die):
        self.names = [name for name, _ in regions]
        self.xs = sorted({value for _, boxes in regions for box in boxes for value in (box[0], box[2])})
        self.ys = sorted({value for _, boxes in regions for box in boxes for value in (box[1], box[3])})
        self.grid = []
        self.area = Counter()
        for i in range(len(self.xs) + 1):
            column = []
            for j in range(len(self.ys) + 1):
                x = self._middle(self.xs, i, die[0], die[2])
                y = self._middle(self.ys, j, die[1], die[3])
                name = next((name for name, boxes in regions
                             if any(box[0] <= x < box[2] and box[1] <= y < box[3] for box in boxes)), regions[-1][0])
                column.append(name)
                if 0 < i < len(self.xs) and 0 < j < len(self.ys):
                    self.area[name] += (self.xs[i] - self.xs[i - 1]) * (self.ys[j] - self.ys[j - 1])
            self.grid.append(column)
        empty = [name for name in self.names if self.area[name] <= 0]
        if empty:
            raise SystemExit(f"FAIL regions {', '.join(empty)} are covered by earlier ones")

    @staticmethod
    def _middle(cuts, index, low, high):
        if index == 0:
            return low - 1.0
        if index == len(cuts):
            return high + 1.0
        return (cuts[index - 1] + cuts[index]) / 2

    def at(self, x, y):
        return self.grid[bisect_right(self.xs, x)][bisect_right(self.ys, y)]

    def pieces(self, wire):
        """Lengths of a planar wire by region, cut at the box edges."""
        _, x0, y0, x1, y1 = wire
        if y0 == y1:
            cuts = [x0] + self.xs[bisect_right(self.xs, x0):bisect_right(self.xs, x1 - 1e-9)] + [x1]
            return [(self.at((low + high) / 2, y0), high - low) for low, high in zip(cuts, cuts[1:]) if high > low]
        cuts = [y0] + self.ys[bisect_right(self.ys, y0):bisect_right(self.ys, y1 - 1e-9)] + [y1]
        return [(self.at(x0, (low + high) / 2), high - low) for low, high in zip(cuts, cuts[1:]) if high > low]


# UNITS
# Repair's repeaters and the hold buffers stand at the top level, so a net that one of them drives takes the unit of
# the net that feeds it, and a repeater among the loads passes on to the loads of the net it drives. Scan inputs
# count as the scan chain, which links every unit.
def net_units(nets, cells):
    def driving_cell(net):
        pin, inst = net["driver"]
        return inst if pin not in ("", "-") else None

    def repeater(inst):
        return inst in cells and "/" not in inst and REPEATER.match(cells[inst]["master"])

    inputs, outputs = defaultdict(list), defaultdict(list)
    for name, net in nets.items():
        for pin, load in net["loads"]:
            if pin:
                inputs[load].append(name)
        if driving_cell(net):
            outputs[driving_cell(net)].append(name)

    drivers, loads = {}, {}
    for name, net in nets.items():
        if net["type"] == "CLOCK":
            drivers[name] = CLOCK_TREE
        else:
            current, seen = name, set()
            while repeater(driving_cell(nets[current])) and len(inputs[driving_cell(nets[current])]) == 1 \
                    and current not in seen:
                seen.add(current)
                current = inputs[driving_cell(nets[current])][0]
            source = driving_cell(nets[current])
            drivers[name] = unit_of(source) if source else TOP
        found, queue, seen = set(), [name], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for pin, load in nets[current]["loads"]:
                if pin in SCAN_PINS:
                    found.add(SCAN)
                elif pin and repeater(load) and nets[current]["type"] != "CLOCK":
                    queue.extend(outputs[load])
                else:
                    found.add(TOP if pin == "" else unit_of(load))
        loads[name] = found
    return drivers, loads


def pairs(names, drivers, loads):
    return Counter(f"{drivers[name]} -> {unit}" for name in names for unit in loads[name] if unit != SCAN)


def pin_places(net, cells, ports):
    for pin, inst in [net["driver"]] + net["loads"]:
        if pin == "":
            yield ports[inst]
        elif pin != "-":
            yield cells[inst]["x"], cells[inst]["y"]


# FIGURES
def measure(edges, routes, table, totals, first, regions, srams, floorplan, sizes):
    _, cells, ports, nets, over = table
    layout = RegionMap(regions, floorplan["die"])
    drivers, loads = net_units(nets, cells)
    unknown = sorted({name for edge in edges for name in edge["nets"] if name not in nets} |
                     {name for name in routes if name not in nets})
    if unknown:
        raise SystemExit(f"FAIL {len(unknown)} routed or reported nets are not in the net table, such as {unknown[0]}")
    unrouted = sorted(name for name, net in nets.items() if net["driver"][0] != "-" and net["loads"]
                      and name not in routes)
    if unrouted:
        raise SystemExit(f"FAIL {len(unrouted)} nets with a driver and loads have no global route, "
                         f"such as {unrouted[0]}")

    # REPORT AGAINST THE GCELL GRID
    by_gcell = Counter()
    for edge in edges:
        box = edge["box"]
        by_gcell[(edge["direction"], round(box[0], 2), round(box[1], 2))] += edge["overflow"]
    grid = Counter()
    layers = Counter()
    for item in over:
        grid[(item["direction"], round(item["box"][0], 2), round(item["box"][1], 2))] += item["overflow"]
        layers[item["layer"]] += item["overflow"]
    differing = [key for key in set(by_gcell) | set(grid) if abs(by_gcell[key] - grid[key]) > 1e-6]
    if differing:
        direction, x, y = sorted(differing)[0]
        raise SystemExit(f"FAIL the report and the gcell grid differ at {len(differing)} gcell edges, such as "
                         f"{direction.lower()} at ({x}, {y}): {by_gcell[(direction, x, y)]} against "
                         f"{grid[(direction, x, y)]}")
    for layer, total in totals.items():
        value = sum(layers.values()) if layer == "Total" else layers[layer]
        if abs(value - total) > 1e-6:
            raise SystemExit(f"FAIL the router's table gives {layer} {total} tracks over, the gcell grid {value:g}")
    overflow_total = sum(edge["overflow"] for edge in edges)
    layer_names = sorted(layer for layer, total in totals.items() if layer != "Total" and total > 0) or \
        sorted(layer for layer in totals if layer != "Total")

    figures = {"first_routes_tracks": first, "after_first_pass": {
        "edges": len(edges), "tracks": overflow_total, "by_layer": {layer: layers[layer] for layer in layer_names}},
        "regions": {}}
    region = {name: {"boxes": [[round(value, 2) for value in box] for box in boxes],
                     "area_mm2": layout.area[name] / 1e6, "edges": 0, "overflow": 0, "by_direction": Counter(),
                     "by_layer": Counter(), "overflow_by_unit": Counter(), "wire_um": 0.0,
                     "wire_by_layer": Counter(), "wire_by_unit": Counter(), "cells_by_unit": Counter(), "nets": set(),
                     "cell_area_um2": 0.0}
              for name, boxes in regions}
    for name, cell in cells.items():
        if cell["master"] not in sizes:
            raise SystemExit(f"FAIL no LEF size for {cell['master']} ({name})")
        figure = region[layout.at(cell["x"], cell["y"])]
        figure["cells_by_unit"][unit_of(name)] += 1
        if cell["master"] != SRAM:
            width, height = sizes[cell["master"]]
            figure["cell_area_um2"] += width * height

    # OVERFLOW
    # An edge's tracks over are shared evenly among the nets the report lists on it.
    for edge in edges:
        box = edge["box"]
        figure = region[layout.at((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)]
        figure["edges"] += 1
        figure["overflow"] += edge["overflow"]
        figure["by_direction"][edge["direction"]] += edge["overflow"]
        for name in edge["nets"]:
            figure["overflow_by_unit"][drivers[name]] += edge["overflow"] / len(edge["nets"])
    for item in over:
        box = item["box"]
        region[layout.at((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)]["by_layer"][item["layer"]] += item["overflow"]

    # OVER EACH SRAM
    figures["srams"] = {}
    for slot, (left, bottom, right, top) in srams.items():
        inside = [edge for edge in edges if left <= (edge["box"][0] + edge["box"][2]) / 2 < right
                  and bottom <= (edge["box"][1] + edge["box"][3]) / 2 < top]
        names = {name for edge in inside for name in edge["nets"]}
        figures["srams"][slot] = {
            "edges": len(inside), "overflow": sum(edge["overflow"] for edge in inside),
            "by_layer": Counter(), "nets": len(names),
            "overflow_by_unit": Counter(), "pairs": pairs(names, drivers, loads)}
        for edge in inside:
            for name in edge["nets"]:
                figures["srams"][slot]["overflow_by_unit"][drivers[name]] += edge["overflow"] / len(edge["nets"])
        for item in over:
            x, y = (item["box"][0] + item["box"][2]) / 2, (item["box"][1] + item["box"][3]) / 2
            if left <= x < right and bottom <= y < top:
                figures["srams"][slot]["by_layer"][item["layer"]] += item["overflow"]

    # WIRE
    for name, wires in routes.items():
        for wire in wires:
            for where, length in layout.pieces(wire):
                figure = region[where]
                figure["wire_um"] += length
                figure["wire_by_layer"][wire[0]] += length
                figure["wire_by_unit"][drivers[name]] += length
                figure["nets"].add(name)
    wire_total = sum(figure["wire_um"] for figure in region.values())

    # CROSSING NETS
    for name, figure in region.items():
        crossing = figure.pop("nets")
        through = {net for net in crossing
                   if all(layout.at(x, y) != name for x, y in pin_places(nets[net], cells, ports))}
        figure["crossing"] = {"nets": len(crossing), "through": len(through),
                              "by_driver": Counter(drivers[net] for net in crossing),
                              "by_load": Counter(unit for net in crossing for unit in loads[net]),
                              "pairs": pairs(crossing, drivers, loads),
                              "through_by_driver": Counter(drivers[net] for net in through)}
        figure["share"] = figure["overflow"] / overflow_total if overflow_total else 0.0
        figure["wire_share"] = figure["wire_um"] / wire_total if wire_total else 0.0
        figure["density"] = figure["cell_area_um2"] / (figure["area_mm2"] * 1e6) if figure["area_mm2"] else 0.0
        figures["regions"][name] = figure
    figures["wire_um"] = wire_total
    return figures, layer_names


# REPORT
def shares(counter, total, count=TOP_UNITS):
    if not total:
        return "-"
    items = counter.most_common()
    text = [f"{unit} {value / total:.0%}" for unit, value in items[:count]]
    rest = sum(value for _, value in items[count:])
    if rest:
        text.append(f"others {rest / total:.0%}")
    return ", ".join(text)


def counts(counter, count=TOP_UNITS):
    items = counter.most_common()
    text = [f"{unit} {value}" for unit, value in items[:count]]
    rest = sum(value for _, value in items[count:])
    if rest:
        text.append(f"others {rest}")
    return ", ".join(text) or "-"


def report(title, figures, layer_names):
    after = figures["after_first_pass"]
    lines = [f"{title}: first global route by region of the floorplan", "",
             f"first routes: {figures['first_routes_tracks']} tracks over (router log, total only)",
             f"after the first pass: {after['tracks']} tracks over on {after['edges']} gcell edges (report), "
             + ", ".join(f"{layer} {value:g}" for layer, value in after["by_layer"].items()),
             f"global route wire: {figures['wire_um'] / 1000:.1f} mm", ""]

    # TABLE
    header = f"{'region':<20}{'area mm2':>9}{'edges':>7}{'over':>7}{'share':>7}{'H':>6}{'V':>6}"
    header += "".join(f"{layer:>8}" for layer in layer_names)
    header += f"{'wire mm':>9}{'share':>7}{'nets':>7}{'through':>9}{'cells um2':>11}{'density':>9}"
    lines += [header, "-" * len(header)]
    total = Counter()
    for name, figure in figures["regions"].items():
        line = f"{name:<20}{figure['area_mm2']:>9.3f}{figure['edges']:>7}{figure['overflow']:>7}" \
               f"{figure['share']:>7.1%}{figure['by_direction']['HORIZONTAL']:>6}" \
               f"{figure['by_direction']['VERTICAL']:>6}"
        line += "".join(f"{figure['by_layer'][layer]:>8g}" for layer in layer_names)
        line += f"{figure['wire_um'] / 1000:>9.1f}{figure['wire_share']:>7.1%}{figure['crossing']['nets']:>7}" \
                f"{figure['crossing']['through']:>9}{figure['cell_area_um2']:>11.0f}{figure['density']:>9.2f}"
        lines.append(line)
        for key in ("area_mm2", "edges", "overflow", "wire_um", "cell_area_um2"):
            total[key] += figure[key]
        for direction in ("HORIZONTAL", "VERTICAL"):
            total[direction] += figure["by_direction"][direction]
        for layer in layer_names:
            total[layer] += figure["by_layer"][layer]
    line = f"{'total':<20}{total['area_mm2']:>9.3f}{total['edges']:>7}{total['overflow']:>7}{1:>7.1%}" \
           f"{total['HORIZONTAL']:>6}{total['VERTICAL']:>6}"
    line += "".join(f"{total[layer]:>8g}" for layer in layer_names)
    line += f"{total['wire_um'] / 1000:>9.1f}{1:>7.1%}{'':>16}{total['cell_area_um2']:>11.0f}"
    lines += ["-" * len(header), line, "",
              "edges, over: gcell edges still over capacity after the first pass and their tracks over, by the gcell's "
              "centre; H, V by direction; layers from the gcell grid; nets: nets with global route wire in the region, "
              "through: of them with no pin in it; cells um2: standard cells by their centre, density: their area over "
              "the region's", ""]

    # UNITS
    lines.append("UNITS BY REGION (overflow and wire by the unit of the net's driver, through top-level repeaters; "
                 "cells by their centre)")
    for name, figure in figures["regions"].items():
        lines.append(f"{name}")
        lines.append(f"  overflow  {shares(figure['overflow_by_unit'], figure['overflow'])}")
        lines.append(f"  wire      {shares(figure['wire_by_unit'], figure['wire_um'])}")
        lines.append(f"  cells     {counts(figure['cells_by_unit'])}")
    lines.append("")

    # CROSSINGS
    lines.append("NETS CROSSING THE CHANNELS AND BANDS")
    for name in CROSSING_REGIONS:
        crossing = figures["regions"][name]["crossing"]
        lines.append(f"{name}: {crossing['nets']} nets, {crossing['through']} passing through")
        lines.append(f"  by driver          {counts(crossing['by_driver'])}")
        lines.append(f"  by load            {counts(crossing['by_load'])}")
        lines.append(f"  driver -> load     {counts(crossing['pairs'])}")
        between = Counter({pair: count for pair, count in crossing["pairs"].items()
                           if len(set(pair.split(" -> "))) == 2})
        lines.append(f"  between units      {counts(between)}")
        lines.append(f"  through, by driver {counts(crossing['through_by_driver'])}")
    lines.append("")

    # SRAMS
    lines.append("OVER EACH SRAM (nets: nets on its overflowing edges)")
    for slot, figure in figures["srams"].items():
        layers = ", ".join(f"{layer} {value:g}" for layer, value in sorted(figure["by_layer"].items()))
        lines.append(f"{slot}: {figure['overflow']} tracks over on {figure['edges']} edges ({layers or '-'}), "
                     f"{figure['nets']} nets")
        if figure["overflow"]:
            lines.append(f"  overflow       {shares(figure['overflow_by_unit'], figure['overflow'])}")
            lines.append(f"  driver -> load {counts(figure['pairs'])}")
    lines.append("")

    # BOXES
    lines.append("REGIONS (um; a point belongs to the first region listed that holds it)")
    for name, figure in figures["regions"].items():
        boxes = "  ".join("(" + " ".join(f"{value:.2f}" for value in box) + ")" for box in figure["boxes"])
        lines.append(f"  {name:<20}{boxes}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="First global route's overflow, wire and nets by floorplan region")
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--segments", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--route-log", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--lef", required=True, nargs="+")
    parser.add_argument("--title", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    for path in (args.congestion, args.segments, args.table, args.route_log, args.floorplan, *args.lef):
        if not Path(path).is_file():
            raise SystemExit(f"FAIL no file {path}")
    floorplan = json.loads(Path(args.floorplan).read_text())
    sizes = lef_sizes(args.lef)
    if SRAM not in sizes:
        raise SystemExit(f"FAIL no size of {SRAM} in {' '.join(args.lef)}")
    regions, srams = define_regions(floorplan, sizes[SRAM])
    table = read_table(args.table)
    edges = read_report(args.congestion)
    routes = read_segments(args.segments, table[0])
    figures, layer_names = measure(edges, routes, table, layer_totals(args.route_log), first_overflow(args.route_log),
                                   regions, srams, floorplan, sizes)
    Path(args.json).write_text(json.dumps(figures, indent=2) + "\n")
    text = report(args.title, figures, layer_names)
    Path(args.report).write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
