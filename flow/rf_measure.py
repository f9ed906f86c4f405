#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from floorplan import leaf_cells, read_netlist  # noqa: E402
from image_units import UNITS, draw_box, draw_text, write_png  # noqa: E402

LOAD_LIMIT = 40.0
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna|tap)")
PORT_COLOURS = [(228, 26, 28), (31, 120, 180), (51, 160, 44), (255, 127, 0), (106, 61, 154), (166, 86, 40)]
SELECT_INK = (20, 20, 20)
MACRO_FILL = (200, 200, 200)
REGION_INK = (110, 110, 110)
STORAGE_INK = (185, 165, 215)
OVERFLOW_INK = (215, 0, 0)
BACKGROUND = (255, 255, 255)


def plain(name):
    return name.replace("\\", "")


def unit_of(name):
    for label, prefix, _ in UNITS:
        if name.startswith(prefix):
            return label
    return "top"


# READERS
def read_measurement(path):
    nets, registers, slacks, cells, regions = [], [], {}, [], []
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        kind = fields[0]
        if kind == "net" and len(fields) == 10:
            port, role, name, length, method, load, driver, master, points = fields[1:]
            pins = [tuple(float(value) for value in point.split(",")) for point in points.split()]
            nets.append({"port": int(port), "role": role, "name": plain(name), "length": float(length),
                         "method": method, "load": float(load), "driver": plain(driver), "master": master,
                         "pins": pins})
        elif kind == "register" and len(fields) == 6:
            registers.append({"port": int(fields[1]), "name": plain(fields[2]), "master": fields[3],
                              "net": plain(fields[4]), "load": float(fields[5])})
        elif kind == "slack" and len(fields) == 3:
            slacks[int(fields[1])] = float(fields[2])
        elif kind == "cell" and len(fields) in (7, 8):
            nets_of = fields[7].split() if len(fields) == 8 else []
            cells.append({"name": plain(fields[1]), "master": fields[2], "x": float(fields[3]), "y": float(fields[4]),
                          "area": float(fields[5]), "type": fields[6], "nets": [plain(net) for net in nets_of]})
        elif kind == "region" and len(fields) == 6:
            regions.append((fields[1], tuple(float(value) for value in fields[2:])))
        else:
            raise SystemExit(f"FAIL unparsed line in {path}: {line[:120]}")
    if not nets or not cells:
        raise SystemExit(f"FAIL {path} holds no read port nets or no cells")
    return nets, registers, slacks, cells, regions


def read_congestion(path):
    edges = []
    box = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    sources = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line.startswith("srcs:"):
            sources = [plain(word[4:]) for word in line.split()[1:] if word.startswith("net:")]
        match = box.search(line)
        if match:
            edges.append((tuple(float(value) for value in match.groups()), sources))
            sources = []
    return edges


def first_overflow(path):
    for line in Path(path).read_text().splitlines():
        match = re.search(r"Overflow of the first routes: (\d+) tracks", line)
        if match:
            return int(match.group(1))
    raise SystemExit(f"FAIL no first-route overflow in {path}")


# ADDED CELLS
def added_cells(cells, original):
    """Cells that synthesis did not write, each given the unit of the original cells it connects to."""
    by_net = defaultdict(list)
    for cell in cells:
        for net in cell["nets"]:
            by_net[net].append(cell)
    added = [cell for cell in cells if cell["name"] not in original and cell["type"] == "CORE"
             and not PHYSICAL.match(cell["master"])]
    unit = {cell["name"]: unit_of(cell["name"]) for cell in cells if cell["name"] in original}
    pending = added
    while pending:
        left = []
        for cell in pending:
            votes = Counter(unit[other["name"]] for net in cell["nets"] for other in by_net[net]
                            if other is not cell and other["name"] in unit)
            if votes:
                unit[cell["name"]] = votes.most_common(1)[0][0]
            else:
                left.append(cell)
        if len(left) == len(pending):
            for cell in left:
                unit[cell["name"]] = "top"
            break
        pending = left
    return added, unit


def distance_to_boxes(x, y, boxes):
    best = None
    for left, bottom, right, top in boxes:
        dx = max(left - x, 0.0, x - right)
        dy = max(bottom - y, 0.0, y - top)
        distance = dx + dy
        best = distance if best is None else min(best, distance)
    return best


def nearest_distance(points, targets):
    if len(targets) == 0 or len(points) == 0:
        return np.zeros(len(points))
    result = np.empty(len(points))
    for start in range(0, len(points), 256):
        chunk = points[start:start + 256]
        gaps = np.abs(chunk[:, None, :] - targets[None, :, :]).sum(axis=2)
        result[start:start + 256] = gaps.min(axis=1)
    return result


# REPORT
def main():
    parser = argparse.ArgumentParser(description="Wire, load and placement figures of the register file's read ports")
    parser.add_argument("--measurement", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--route-log", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    nets, registers, slacks, cells, regions = read_measurement(args.measurement)
    modules = read_netlist(args.netlist)
    original = {path for path, _ in leaf_cells(modules, "hog")}
    edges = read_congestion(args.congestion)
    overflow = first_overflow(args.route_log)
    floorplan = json.loads(Path(args.floorplan).read_text())
    # Regions come from the database where they are still in it, else from the floorplan that made them.
    planned = floorplan.get("regions", {})
    if not regions:
        regions = [(name, tuple(box)) for name, region in planned.items() for box in region["boxes"]]

    lines = [args.title, ""]

    # READ PORTS
    lines.append("port  slack ns  mux nets  mux um    longest mux net um  select nets  select um  longest select um"
                 "  operand um")
    heavy = []
    ports = sorted({net["port"] for net in nets})
    for port in ports:
        mux = [net for net in nets if net["port"] == port and net["role"] == "mux"]
        select = [net for net in nets if net["port"] == port and net["role"] == "select"]
        operand = [net for net in nets if net["port"] == port and net["role"] == "operand"]
        longest_mux = max(mux, key=lambda net: net["length"])
        longest_select = max(select, key=lambda net: net["length"])
        longest_operand = max(operand, key=lambda net: net["length"])
        slack = f"{slacks[port]:8.3f}" if port in slacks else "      --"
        lines.append(f"{port:4d}  {slack}  {len(mux):8d}  {sum(net['length'] for net in mux):8.0f}  "
                     f"{longest_mux['length']:18.1f}  {len(select):11d}  {sum(net['length'] for net in select):9.0f}"
                     f"  {longest_select['length']:17.1f}  {longest_operand['length']:10.1f}")
        for net in mux + select + operand:
            if net["load"] > LOAD_LIMIT:
                heavy.append(net)
        for register in registers:
            if register["port"] == port and register["load"] > LOAD_LIMIT and \
                    register["net"] not in {net["name"] for net in select + operand}:
                heavy.append({"port": port, "role": "register", "driver": register["name"],
                              "master": register["master"], "load": register["load"], "length": 0.0,
                              "name": register["net"]})
    methods = sorted({net["method"] for net in nets})
    lines.append(f"lengths: {', '.join(methods)} (routed: wire length; hpwl: half perimeter of the pins' cells)")
    lines.append("")
    lines.append(f"cells on the read paths driving more than {LOAD_LIMIT:.0f} fF: {len(heavy)}")
    lines.append("port  role      load fF  length um  driver (cell)")
    for net in sorted(heavy, key=lambda net: (net["port"], -net["load"])):
        lines.append(f"{net['port']:4d}  {net['role']:8s}  {net['load']:7.1f}  {net['length']:9.1f}  "
                     f"{net['driver']} ({net['master']})")
    lines.append("")

    # REGIONS AND ADDED CELLS
    boxes = defaultdict(list)
    for name, box in regions:
        boxes[unit_of(planned[name]["unit"] if name in planned else f"u_{name}/")].append(box)
    area_by_unit = Counter()
    for cell in cells:
        if cell["name"] in original and cell["type"] == "CORE":
            area_by_unit[unit_of(cell["name"])] += cell["area"]
    if boxes:
        lines.append("region          um2       cell um2  density")
        for unit, unit_boxes in sorted(boxes.items()):
            region_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in unit_boxes)
            inside = sum(cell["area"] for cell in cells if cell["type"] == "CORE" and
                         distance_to_boxes(cell["x"], cell["y"], unit_boxes) == 0.0)
            lines.append(f"{unit:14s}  {region_area:9.0f}  {inside:9.0f}  {inside / region_area:7.2f}")
        lines.append("")

    added, unit = added_cells(cells, original)
    lines.append(f"cells added after synthesis: {len(added)} (repair, hold and port buffers, clock tree, scan "
                 "lockup latches, ties)")
    lines.append("unit            added  outside region  farthest um  median um to own cells  farthest um to own cells")
    own = defaultdict(list)
    for cell in cells:
        if cell["name"] in original and cell["type"] == "CORE":
            own[unit_of(cell["name"])].append((cell["x"], cell["y"]))
    for label in [label for label, _, _ in UNITS] + ["top"]:
        members = [cell for cell in added if unit[cell["name"]] == label]
        if not members:
            continue
        points = np.array([(cell["x"], cell["y"]) for cell in members])
        gaps = nearest_distance(points, np.array(own[label])) if own[label] else np.zeros(len(members))
        if label in boxes:
            outside = [distance_to_boxes(cell["x"], cell["y"], boxes[label]) for cell in members]
            outside = [value for value in outside if value > 0.0]
            region_text = f"{len(outside):14d}  {max(outside, default=0.0):11.1f}"
        else:
            region_text = f"{'--':>14s}  {'--':>11s}"
        lines.append(f"{label:14s}  {len(members):5d}  {region_text}  {np.median(gaps):22.1f}  {gaps.max():24.1f}")
    lines.append("")

    # CONGESTION
    lines.append(f"first global route: {overflow} tracks over capacity; after one rip-up pass, "
                 f"{len(edges)} gcell edges still over")
    # each edge goes to the unit with the most cell area within 20 um of it
    bins = defaultdict(Counter)
    for cell in cells:
        if cell["name"] in original and cell["type"] == "CORE":
            bins[(int(cell["x"] // 20), int(cell["y"] // 20))][unit_of(cell["name"])] += cell["area"]
    by_unit = Counter()
    for (left, bottom, right, top), _ in edges:
        near = Counter()
        column, row = int((left + right) / 40), int((bottom + top) / 40)
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                near.update(bins.get((column + dx, row + dy), Counter()))
        by_unit[near.most_common(1)[0][0] if near else "none"] += 1
    lines.append("edges by the unit with most cell area around them: " +
                 ", ".join(f"{label} {count}" for label, count in by_unit.most_common()))
    lines.append("")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    draw(args, floorplan, nets, cells, regions, edges, ports)


# PICTURE
def draw(args, floorplan, nets, cells, regions, edges, ports):
    die = floorplan["die"]
    width_px = 1200
    scale = width_px / (die[2] - die[0])
    margin = 34
    height_px = int(round((die[3] - die[1]) * scale))
    image = np.empty((height_px + 2 * margin, width_px + 2 * margin, 3))
    image[:] = BACKGROUND

    def column(x):
        return margin + (x - die[0]) * scale

    def row(y):
        return margin + (die[3] - y) * scale

    for cell in cells:
        if cell["type"] == "BLOCK":
            half_w, half_h = 392.24, 95.67
            image[int(row(cell["y"] + half_h)):int(row(cell["y"] - half_h)),
                  int(column(cell["x"] - half_w)):int(column(cell["x"] + half_w))] = MACRO_FILL
        elif cell["name"].startswith("u_operand_rf/g_slot"):
            image[int(row(cell["y"])), int(column(cell["x"]))] = STORAGE_INK
    for _, box in regions:
        draw_box(image, column(box[0]), row(box[3]), column(box[2]), row(box[1]), REGION_INK, 2)

    def segment(x0, y0, x1, y1, colour):
        steps = int(max(abs(column(x1) - column(x0)), abs(row(y1) - row(y0)))) + 1
        xs = np.linspace(column(x0), column(x1), steps).astype(int)
        ys = np.linspace(row(y0), row(y1), steps).astype(int)
        image[ys, xs] = colour

    for net in nets:
        if len(net["pins"]) < 2:
            continue
        colour = SELECT_INK if net["role"] == "select" else PORT_COLOURS[net["port"] % len(PORT_COLOURS)]
        x0, y0 = net["pins"][0]
        for x1, y1 in net["pins"][1:]:
            segment(x0, y0, x1, y1, colour)
    for (left, bottom, right, top), _ in edges:
        image[int(row(top)) - 1:int(row(bottom)) + 2, int(column(left)) - 1:int(column(right)) + 2] = OVERFLOW_INK

    draw_text(image, args.title, margin, margin - 12, 13)
    x = margin
    legend = [(f"port {port}", PORT_COLOURS[port % len(PORT_COLOURS)]) for port in ports] + \
        [("select nets", SELECT_INK), ("storage flops", STORAGE_INK), ("overflow after one pass", OVERFLOW_INK)]
    for label, colour in legend:
        image[height_px + margin + 12:height_px + margin + 22, x:x + 10] = colour
        draw_text(image, label, x + 14, height_px + margin + 22, 11)
        x += 40 + len(label) * 9
    write_png(args.png, image)


if __name__ == "__main__":
    main()
