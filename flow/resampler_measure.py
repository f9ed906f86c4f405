#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from floorplan import SRAM, lef_sizes  # noqa: E402
from rf_measure import first_overflow  # noqa: E402

UNIT = "u_resampler/"
HALO = 40.0
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
SCAN_PINS = {"SCD", "SCE"}

# group, register pattern, direction of the data between the resampler and the register
# Release 1.1 names the bank registers by bank, release 1.2 by scale and bank of the pair.
BANK_GROUPS = [(f"address, bank {bank}",
                rf"^u_feature_plane/(bank_addr_q\[{bank}\]|g_scale\[{bank // 2}\]\.addr_q\[{bank % 2}\])\[", "write")
               for bank in range(6)]
BANK_GROUPS += [(f"write data, scale {scale}",
                 rf"^u_feature_plane/(scale_wdata_q\[{scale}\]|g_scale\[{scale}\]\.wdata_q)\[", "write")
                for scale in (1, 2)]
BANK_GROUPS += [(f"read data, bank {bank}",
                 rf"^u_feature_plane/(bank_rdata_q\[{bank}\]|g_scale\[{bank // 2}\]\.rdata_q\[{bank % 2}\])\[", "read")
                for bank in (0, 1)]


def plain(name):
    return name.replace("\\", "")


# READERS
def read_layout(path):
    cells, nets = {}, {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "cell" and len(fields) == 6:
            cells[plain(fields[1])] = {"master": fields[2], "x": float(fields[3]), "y": float(fields[4]),
                                       "sequential": fields[5] == "1"}
        elif fields[0] == "net" and len(fields) >= 2:
            pins = []
            for pin in fields[2:]:
                direction, name, inst = pin.split(":", 2)
                if direction not in ("I", "O"):
                    raise SystemExit(f"FAIL unparsed pin in {path}: {pin}")
                pins.append((direction, name, plain(inst)))
            nets[plain(fields[1])] = pins
        else:
            raise SystemExit(f"FAIL unparsed line in {path}: {line[:120]}")
    if not cells or not nets:
        raise SystemExit(f"FAIL {path} holds no cells or no nets")
    unknown = {inst for pins in nets.values() for _, _, inst in pins if inst not in cells}
    if unknown:
        raise SystemExit(f"FAIL {len(unknown)} cells on nets of {path} are not in its cell list, such as {min(unknown)}")
    return cells, nets


def read_wire(path):
    wire = {}
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("tool net total_wl"):
        raise SystemExit(f"FAIL {path} is not a wire length table")
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 4 or fields[0] != "grt:":
            raise SystemExit(f"FAIL unparsed line in {path}: {line[:120]}")
        wire[plain(fields[1])] = float(fields[2])
    return wire


def read_edges(path):
    edges, sources, congestion = [], [], None
    box = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line.startswith("srcs:"):
            sources = [plain(word[4:]) for word in line.split()[1:] if word.startswith("net:")]
        elif line.startswith("comment:"):
            congestion = int(re.search(r"congestion:(\d+)", line).group(1))
        elif line.startswith("bbox"):
            match = box.search(line)
            if not match or congestion is None:
                raise SystemExit(f"FAIL unparsed edge in {path}: {line}")
            edges.append({"box": tuple(float(value) for value in match.groups()), "nets": sources,
                          "tracks": congestion})
            sources, congestion = [], None
        elif line and not line.startswith("violation type:"):
            raise SystemExit(f"FAIL unparsed line in {path}: {line[:120]}")
    return edges


# CONES
# Combinational cells pass a cone on; registers, SRAMs and ports end it. Scan pins are left out, because the chains
# join every unit.
def fanout(nets, cells, start_nets):
    loads = defaultdict(list)
    for net, pins in nets.items():
        for direction, pin, inst in pins:
            if direction == "I" and pin not in SCAN_PINS:
                loads[net].append(inst)
    outputs = defaultdict(list)
    for net, pins in nets.items():
        for direction, _, inst in pins:
            if direction == "O":
                outputs[inst].append(net)
    seen, queue = set(), list(start_nets)
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst in loads[net]:
            if not cells[inst]["sequential"]:
                queue.extend(outputs[inst])
    return seen


def fanin(nets, cells, start_nets):
    driver, inputs = {}, defaultdict(list)
    for net, pins in nets.items():
        for direction, pin, inst in pins:
            if direction == "O":
                driver[net] = inst
            elif pin not in SCAN_PINS:
                inputs[inst].append(net)
    seen, queue = set(), list(start_nets)
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        inst = driver.get(net)
        if inst and not cells[inst]["sequential"]:
            queue.extend(inputs[inst])
    return seen


def register_nets(nets, names, direction):
    """Output nets (direction O) or data input nets (I) of the given registers."""
    found = set()
    for net, pins in nets.items():
        for pin_direction, pin, inst in pins:
            if inst in names and pin_direction == direction and pin not in SCAN_PINS and pin != "CLK":
                found.add(net)
    return found


# FIGURES
def measure(cells, nets, wire, edges, overflow, floorplan, macro_size):
    figures = {"first_route_tracks": overflow}
    own = [name for name in cells if name.startswith(UNIT)]
    if not own:
        raise SystemExit(f"FAIL no cells of {UNIT} in the layout")
    xs = sorted(cells[name]["x"] for name in own)
    ys = sorted(cells[name]["y"] for name in own)
    tenth = len(own) // 10
    figures["cells"] = len(own)
    figures["centroid"] = [round(sum(xs) / len(xs), 1), round(sum(ys) / len(ys), 1)]
    figures["bounding_box"] = [xs[0], ys[0], xs[-1], ys[-1]]
    figures["box_80_percent"] = [xs[tenth], ys[tenth], xs[-1 - tenth], ys[-1 - tenth]]
    band_a, band_b = floorplan["band_a"], floorplan["band_b"]
    figures["cells_in_band_a"] = sum(band_a[0] <= cells[name]["y"] <= band_a[1] for name in own)
    figures["cells_in_band_b"] = sum(band_b[0] <= cells[name]["y"] <= band_b[1] for name in own)

    # BANK REGISTERS
    sequential = {name for name in own if cells[name]["sequential"]}
    from_unit = fanout(nets, cells, register_nets(nets, sequential, "O"))
    into_unit = fanin(nets, cells, register_nets(nets, sequential, "I"))
    interface = set()
    figures["banks"] = {}
    for label, pattern, direction in BANK_GROUPS:
        registers = {name for name in cells if re.match(pattern, name) and cells[name]["sequential"]}
        if not registers:
            raise SystemExit(f"FAIL no registers match {pattern}")
        if direction == "write":
            path_nets = fanin(nets, cells, register_nets(nets, registers, "I")) & from_unit
        else:
            path_nets = fanout(nets, cells, register_nets(nets, registers, "O")) & into_unit
        if not path_nets:
            raise SystemExit(f"FAIL no path between {UNIT} and {label}")
        missing = [net for net in path_nets if net not in wire]
        if missing:
            raise SystemExit(f"FAIL {len(missing)} nets to {label} have no global route, such as {missing[0]}")
        xs = [cells[name]["x"] for name in registers]
        ys = [cells[name]["y"] for name in registers]
        figures["banks"][label] = {"nets": len(path_nets), "wire_um": round(sum(wire[net] for net in path_nets)),
                                   "registers_at": [round(sum(xs) / len(xs)), round(sum(ys) / len(ys))]}
        interface |= path_nets

    # NETS OF THE UNIT
    # Its own nets, the paths to the bank registers, and the links of repeater chains that repair added to them.
    unit_nets = {net for net, pins in nets.items() if any(inst.startswith(UNIT) for _, _, inst in pins)} | interface
    repeaters = {name for name in cells if "/" not in name and REPEATER.match(cells[name]["master"])}
    grown = True
    while grown:
        touched = {inst for net in unit_nets for _, _, inst in nets[net] if inst in repeaters}
        links = {net for net, pins in nets.items() if net not in unit_nets and len(pins) == 2
                 and all(inst in touched for _, _, inst in pins)}
        unit_nets |= links
        grown = bool(links)
    figures["nets"] = len(unit_nets)
    figures["wire_um"] = round(sum(wire.get(net, 0.0) for net in unit_nets))
    figures["interface_wire_um"] = round(sum(wire[net] for net in interface))

    # FIRST ROUTE
    # The report holds the edges still over after one pass. An edge is over the bank stacks when its centre lies on a bank or its halo.
    width, height = macro_size
    stacks = [(macro["x"] - HALO, macro["y"] - HALO, macro["x"] + width + HALO, macro["y"] + height + HALO)
              for macro in floorplan["macros"].values() if macro["slot"].startswith("bank")]

    def over_stacks(box):
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        return any(left <= x <= right and bottom <= y <= top for left, bottom, right, top in stacks)

    crossing = set()
    for scope in ("all", "stacks"):
        chosen = [edge for edge in edges if scope == "all" or over_stacks(edge["box"])]
        touched = [edge for edge in chosen if unit_nets.intersection(edge["nets"])]
        share = sum(edge["tracks"] * len(unit_nets.intersection(edge["nets"])) / len(edge["nets"])
                    for edge in chosen if edge["nets"])
        for edge in touched:
            crossing |= unit_nets.intersection(edge["nets"])
        figures[f"edges_{scope}"] = {"edges": len(chosen), "tracks": sum(edge["tracks"] for edge in chosen),
                                     "edges_with_unit_nets": len(touched),
                                     "tracks_on_those": sum(edge["tracks"] for edge in touched),
                                     "unit_share_tracks": round(share, 1)}
    figures["unit_nets_on_overflow"] = len(crossing)
    return figures


# REPORT
def report(title, figures, reference):
    rows = [("first global route, tracks over", "first_route_tracks"),
            ("resampler cells", "cells"),
            ("cells in band A", "cells_in_band_a"),
            ("cells in band B", "cells_in_band_b"),
            ("centroid x, y um", "centroid"),
            ("bounding box um", "bounding_box"),
            ("box of the middle 80% um", "box_80_percent"),
            ("resampler nets", "nets"),
            ("resampler wire um", "wire_um"),
            ("of it to the bank registers um", "interface_wire_um")]
    for label, _, _ in BANK_GROUPS:
        rows.append((f"{label} um (nets)", ("banks", label)))
    for scope, text in (("all", "after one pass"), ("stacks", "after one pass, over the banks")):
        rows += [(f"{text}: edges over (tracks)", (f"edges_{scope}", "edges", "tracks")),
                 (f"{text}: edges with resampler nets (tracks)",
                  (f"edges_{scope}", "edges_with_unit_nets", "tracks_on_those")),
                 (f"{text}: resampler share, tracks", (f"edges_{scope}", "unit_share_tracks"))]
    rows.append(("resampler nets on overflowing edges", "unit_nets_on_overflow"))

    def value(source, key):
        if isinstance(key, str):
            item = source[key]
            return " ".join(f"{part:.0f}" for part in item) if isinstance(item, list) else f"{item:g}"
        group = source[key[0]][key[1]] if key[0] == "banks" else source[key[0]]
        if key[0] == "banks":
            return f"{group['wire_um']:g} ({group['nets']})"
        if len(key) == 3:
            return f"{group[key[1]]:g} ({group[key[2]]:g})"
        return f"{group[key[1]]:g}"

    lines = [title, ""]
    header = f"{'figure':62s}  {'this layout':>24s}"
    if reference:
        header += f"  {'reference':>24s}"
    lines.append(header)
    for label, key in rows:
        line = f"{label:62s}  {value(figures, key):>24s}"
        if reference:
            line += f"  {value(reference, key):>24s}"
        lines.append(line)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Placement, wire and first-route congestion of the resampler")
    parser.add_argument("--layout", required=True)
    parser.add_argument("--wire", required=True)
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--route-log", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--reference", help="figures of an earlier layout, written by --json")
    args = parser.parse_args()

    cells, nets = read_layout(args.layout)
    figures = measure(cells, nets, read_wire(args.wire), read_edges(args.congestion), first_overflow(args.route_log),
                      json.loads(Path(args.floorplan).read_text()), lef_sizes([args.lef])[SRAM])
    Path(args.json).write_text(json.dumps(figures, indent=2) + "\n")
    reference = json.loads(Path(args.reference).read_text()) if args.reference else None
    text = report(args.title, figures, reference)
    Path(args.report).write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
