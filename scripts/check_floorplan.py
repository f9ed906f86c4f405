#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

# Outline and placed utilization of each layout: the main layout's outline frozen at 52% starting utilization, and
# the compact derivative's at 60%.
OUTLINES = {
    "base": {"die": (2030.88, 1625.40), "utilization": (0.50, 0.65)},
    "compact": {"die": (1892.16, 1515.78), "utilization": (0.58, 0.73)},
}
KEEP_OUT = 200.0
KEEP_OUT_LAYER = "TopMetal2"
TOP_SIGNAL_LAYER = "Metal5"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PIN_SIDES = {"hist_": "west", "det_": "south", "ahb_": "south"}
PIN_EDGE_ORIENT = {"N": "south", "FS": "north", "S": "north", "FN": "south"}
CHAINS = 4
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbp")
LOCKUP_LATCH = re.compile(r"^sg13g2_dllrq")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv")
CLOCK_CELL = {"sg13g2_slgcp_1": ("CLK", "GCLK"), "sg13g2_lgcp_1": ("CLK", "GCLK")}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}


# READERS
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [item.strip() for item in match.group(1).split(";") if item.strip()]


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    layout = {"units": units, "die": die, "components": [], "pins": [], "blockages": [], "shapes": [],
              "vias": []}

    for item in statements(text, "COMPONENTS"):
        words = item.split()
        placed = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", item)
        layout["components"].append({
            "name": words[1], "master": words[2],
            "x": float(placed.group(2)) / units if placed else None,
            "y": float(placed.group(3)) / units if placed else None,
            "orient": placed.group(4) if placed else None,
        })

    for item in statements(text, "PINS"):
        name = item.split()[1]
        layer = re.search(r"\+\s*LAYER\s+(\S+)", item)
        placed = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        layout["pins"].append({
            "name": name, "layer": layer.group(1) if layer else None,
            "x": float(placed.group(2)) / units if placed else None,
            "y": float(placed.group(3)) / units if placed else None,
        })

    for item in statements(text, "BLOCKAGES"):
        kind = "placement" if re.search(r"-\s*PLACEMENT", item) else "routing"
        layer = re.search(r"-\s*LAYER\s+(\S+)", item)
        soft = bool(re.search(r"\+\s*SOFT", item))
        for rect in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
            layout["blockages"].append({
                "kind": kind, "soft": soft, "layer": layer.group(1) if layer else None,
                "box": [float(value) / units for value in rect],
            })

    layout["nets"] = {}
    for section in ("SPECIALNETS", "NETS"):
        for item in statements(text, section):
            read_wiring(item, units, section == "SPECIALNETS", layout)
            if section == "NETS":
                head = item.split("+", 1)[0]
                layout["nets"][head.split()[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return layout


def read_wiring(item, units, special, layout):
    for piece in re.split(r"\+\s*ROUTED|\bNEW\b|\+\s*FIXED|\+\s*COVER", item)[1:]:
        words = re.match(r"\s*(\S+)\s*(\d+)?", piece)
        layer = words.group(1)
        width = float(words.group(2)) / units if special and words.group(2) else 0.0
        points = []
        for x, y, via in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(?:-?\d+\s*)?\)\s*(\w+)?", piece):
            last = points[-1] if points else (0.0, 0.0)
            point = (last[0] if x == "*" else float(x) / units, last[1] if y == "*" else float(y) / units)
            points.append(point)
            if via and via not in ("NEW", "SHAPE"):
                layout["vias"].append({"name": via, "x": point[0], "y": point[1]})
        # Special wires end at their points; only their width spreads across the path.
        for start, end in zip(points, points[1:]):
            half = width / 2
            across_x = half if start[0] == end[0] else 0.0
            across_y = half if start[1] == end[1] else 0.0
            layout["shapes"].append({
                "layer": layer,
                "box": [min(start[0], end[0]) - across_x, min(start[1], end[1]) - across_y,
                        max(start[0], end[0]) + across_x, max(start[1], end[1]) + across_y],
            })
        for rect in re.findall(r"RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", piece):
            layout["shapes"].append({"layer": rect[0], "box": [float(value) / units for value in rect[1:]]})


def overlaps(first, second):
    return first[0] < second[2] and first[2] > second[0] and first[1] < second[3] and first[3] > second[1]


def covers(outer, inner, slack=0.001):
    return outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack and \
        outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack


# CHECKS
def check(layout, settings, floorplan, sizes, outline):
    failures = []
    frozen = outline["die"]
    bounds = outline["utilization"]
    die = layout["die"]
    core = floorplan["core"]
    keep_out = [round(die[2] - KEEP_OUT, 3), round(die[3] - KEEP_OUT, 3), die[2], die[3]]

    # outline
    if [round(value, 3) for value in die] != [0.0, 0.0, *frozen]:
        failures.append(f"outline ({die[0]:.2f}, {die[1]:.2f}) to ({die[2]:.2f}, {die[3]:.2f}) is not the frozen "
                        f"{frozen[0]:.2f} x {frozen[1]:.2f} um")

    # utilization
    area = 0.0
    fill = set(settings.get("FILL_CELLS", "").split())
    for component in layout["components"]:
        if component["master"] in fill:
            continue
        if component["master"] not in sizes:
            failures.append(f"utilization: no size for master {component['master']}")
            continue
        width, height = sizes[component["master"]]
        area += width * height
    utilization = area / ((core[2] - core[0]) * (core[3] - core[1]))
    if not bounds[0] <= utilization <= bounds[1]:
        failures.append(f"utilization {utilization:.3f} is outside {bounds[0]:.2f} to {bounds[1]:.2f}")

    # keep-out
    for component in layout["components"]:
        if component["x"] is None:
            failures.append(f"keep-out: {component['name']} is not placed")
            continue
        width, height = sizes.get(component["master"], (0.0, 0.0))
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = [component["x"], component["y"], component["x"] + width, component["y"] + height]
        if overlaps(box, keep_out):
            failures.append(f"keep-out holds cell {component['name']}")
    for shape in layout["shapes"]:
        if shape["layer"] != KEEP_OUT_LAYER and overlaps(shape["box"], keep_out):
            failures.append(f"keep-out holds a {shape['layer']} shape at {shape['box']}")
    for via in layout["vias"]:
        if keep_out[0] < via["x"] < keep_out[2] and keep_out[1] < via["y"] < keep_out[3]:
            failures.append(f"keep-out holds via {via['name']} at ({via['x']}, {via['y']})")
    for pin in layout["pins"]:
        if pin["x"] is not None and pin["layer"] != KEEP_OUT_LAYER and \
                keep_out[0] <= pin["x"] <= keep_out[2] and keep_out[1] <= pin["y"] <= keep_out[3]:
            failures.append(f"keep-out holds pin {pin['name']}")
    placement = [b for b in layout["blockages"] if b["kind"] == "placement" and not b["soft"]]
    if not any(covers(b["box"], keep_out) for b in placement):
        failures.append("keep-out has no hard placement blockage")
    routing_layers = {b["layer"] for b in layout["blockages"]
                      if b["kind"] == "routing" and covers(b["box"], keep_out)}
    for layer in SIGNAL_LAYERS + ["TopMetal1"]:
        if layer not in routing_layers:
            failures.append(f"keep-out has no routing blockage on {layer}")
    if KEEP_OUT_LAYER in routing_layers:
        failures.append(f"keep-out blocks {KEEP_OUT_LAYER}, which the grid must cross")

    # pin sides
    tolerance = 1.0
    for pin in layout["pins"]:
        if pin["x"] is None:
            failures.append(f"pin side: {pin['name']} is not placed")
            continue
        side = None
        if abs(pin["x"] - die[0]) < tolerance:
            side = "west"
        elif abs(pin["x"] - die[2]) < tolerance:
            side = "east"
        elif abs(pin["y"] - die[1]) < tolerance:
            side = "south"
        elif abs(pin["y"] - die[3]) < tolerance:
            side = "north"
        wanted = next((edge for prefix, edge in PIN_SIDES.items() if pin["name"].startswith(prefix)), None)
        if pin["layer"] in ("TopMetal1", "TopMetal2") and wanted is None:
            continue
        if side is None:
            failures.append(f"pin side: {pin['name']} is not on the die edge")
        elif wanted and side != wanted:
            failures.append(f"pin side: {pin['name']} is on the {side} edge, not the {wanted}")

    # macro orientations
    macros = {c["name"]: c for c in layout["components"] if c["name"] in floorplan["macros"]}
    for name, plan in floorplan["macros"].items():
        component = macros.get(name)
        if component is None:
            failures.append(f"orientation: macro {name} is missing")
        elif component["orient"] != plan["orient"]:
            failures.append(f"orientation: macro {name} is {component['orient']}, the plan has {plan['orient']}")
    for name, component in macros.items():
        edge = PIN_EDGE_ORIENT.get(component["orient"])
        width, height = sizes[component["master"]]
        box = [component["x"], component["y"], component["x"] + width, component["y"] + height]
        front = [box[0], box[1] - 1.0, box[2], box[1]] if edge == "south" else [box[0], box[3], box[2], box[3] + 1.0]
        facing = [other for other, item in macros.items() if other != name and
                  overlaps(front, [item["x"], item["y"], item["x"] + width, item["y"] + height])]
        if edge is None or facing or front[1] < core[1] or front[3] > core[3]:
            failures.append(f"orientation: the pins of macro {name} do not face a logic band")

    # routing layers
    order = SIGNAL_LAYERS + ["TopMetal1", "TopMetal2"]
    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("MAX_ROUTING_LAYER")
    if high != TOP_SIGNAL_LAYER or low not in SIGNAL_LAYERS:
        failures.append(f"routing layers {low} to {high} in the flow settings; signals must stay on Metal1 to "
                        f"{TOP_SIGNAL_LAYER}")
    for pin in layout["pins"]:
        if pin["layer"] in order and order.index(pin["layer"]) > order.index(TOP_SIGNAL_LAYER) and \
                not pin["name"].startswith(("VDD", "VSS")):
            failures.append(f"routing layers: signal pin {pin['name']} is on {pin['layer']}")

    failures += check_chains(layout)
    return failures, utilization


# SCAN CHAINS
# Each chain is followed from scan_in through buffers to the next SCD pin or lockup latch, up to its last register,
# which must reach scan_out through the gate that holds it low outside shift.
def check_chains(layout):
    failures = []
    masters = {c["name"]: c["master"] for c in layout["components"]}
    pin_net = {}
    for net, pins in layout["nets"].items():
        for pin in pins:
            pin_net[pin] = net

    # Repair builds buffers from pairs of inverters, so an odd count on a link means inverted scan data.
    def loads(net, wanted):
        found, nets, seen = [], [(net, 0)], set()
        while nets:
            current, inversions = nets.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in layout["nets"].get(current, []):
                master = masters.get(component, "")
                if BUFFER.match(master) and pin == "A" and (component, "X") in pin_net:
                    nets.append((pin_net[(component, "X")], inversions))
                elif INVERTER.match(master) and pin == "A" and (component, "Y") in pin_net:
                    nets.append((pin_net[(component, "Y")], inversions + 1))
                elif wanted(master, pin):
                    found.append((component, inversions % 2))
        return found

    def driver_through_buffers(net):
        inversions = 0
        for _ in range(64):
            driver = next(((c, p) for c, p in layout["nets"].get(net, []) if p in OUTPUT_PINS), None)
            master = masters.get(driver[0], "") if driver else ""
            if not (BUFFER.match(master) or INVERTER.match(master)):
                return (driver[0], inversions % 2) if driver else None
            inversions += 1 if INVERTER.match(master) else 0
            net = pin_net.get((driver[0], "A"))
        return None

    def clock_root(component):
        net = pin_net.get((component, "CLK")) or pin_net.get((component, "GATE_N"))
        for _ in range(64):
            if net is None:
                return None
            if ("PIN", net) in layout["nets"].get(net, []):
                return net
            driver = next(((c, p) for c, p in layout["nets"].get(net, []) if p in OUTPUT_PINS), None)
            if driver is None:
                return None
            master = masters.get(driver[0], "")
            if master in CLOCK_CELL:
                net = pin_net.get((driver[0], CLOCK_CELL[master][0]))
            else:
                net = pin_net.get((driver[0], "A"))
        return None

    def chain_load(master, pin):
        return (SCAN_FLOP.match(master) and pin == "SCD") or (LOCKUP_LATCH.match(master) and pin == "D")

    scan_flops = {name for name, master in masters.items() if SCAN_FLOP.match(master)}
    stitched = set()
    lengths = []
    for index in range(CHAINS):
        port = f"scan_in[{index}]"
        net = pin_net.get(("PIN", port))
        if net is None:
            failures.append(f"chain {index}: {port} drives no net")
            continue
        flops, last, last_clock, latched = [], None, None, False
        while True:
            found = loads(net, chain_load)
            if not found:
                break
            if len(found) > 1:
                failures.append(f"chain {index}: {net} feeds {len(found)} scan inputs")
                break
            element, inverted = found[0]
            if inverted:
                failures.append(f"chain {index}: the link into {element} inverts the scan data")
            if element in stitched:
                failures.append(f"chain {index}: {element} is reached twice")
                break
            stitched.add(element)
            if LOCKUP_LATCH.match(masters[element]):
                latched = True
            else:
                clock = clock_root(element)
                if last_clock and clock != last_clock and not latched:
                    failures.append(f"chain {index}: {element} on {clock} follows {last} on {last_clock} with no "
                                    f"lockup latch")
                flops.append(element)
                last, last_clock, latched = element, clock, False
            net = pin_net.get((element, "Q"))
            if net is None:
                break
        lengths.append(len(flops))
        if not flops:
            failures.append(f"chain {index}: {port} reaches no scan flop")
            continue
        if last.split("/")[-1].startswith("stage1"):
            failures.append(f"chain {index}: ends on the synchronizer's first stage {last}")
        out_net = pin_net.get(("PIN", f"scan_out[{index}]"))
        gate = driver_through_buffers(out_net) if out_net else None
        inputs = [pin_net.get((gate[0], pin)) for pin in ("A", "B")] if gate else []
        sources = [driver_through_buffers(source) for source in inputs if source]
        if not any(source and source == (last, 0) for source in sources):
            failures.append(f"chain {index}: scan_out[{index}] is not driven from its last flop {last}")

    missing = scan_flops - stitched
    if missing:
        failures.append(f"chains: {len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
    if lengths and max(lengths) - min(lengths) > max(2, sum(lengths) // 100 // CHAINS):
        failures.append(f"chains: lengths {lengths} are not balanced")
    print(f"chains: {len(lengths)} with {lengths} scan flops")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Holds a placed layout to the floorplan targets")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--layout", choices=sorted(OUTLINES), default="base")
    args = parser.parse_args()

    layout = read_def(args.def_file)
    settings = read_config(args.config)
    floorplan = json.loads(Path(args.floorplan).read_text())
    sizes = read_lef_sizes(args.lef)
    failures, utilization = check(layout, settings, floorplan, sizes, OUTLINES[args.layout])

    for failure in failures[:50]:
        print(f"FAIL {failure}")
    if len(failures) > 50:
        print(f"FAIL and {len(failures) - 50} more")
    print(f"{len(layout['components'])} components, {len(layout['pins'])} pins, utilization {utilization:.3f}, "
          f"{len(failures)} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
