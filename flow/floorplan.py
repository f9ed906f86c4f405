#!/usr/bin/env python3
import argparse
import json
import math
import re
from pathlib import Path

SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
MARGIN_X = 21 * SITE_WIDTH
MARGIN_Y = 3 * ROW_HEIGHT
HALO = 40.0
CHANNEL = 100.0
WEST_CHANNEL = 80.0
KEEP_OUT = 200.0
MOUTH_DEPTH = 40.0
STACK_GAP = ROW_HEIGHT
PIN_EDGE_GAP = 10.0
WEST_PIN_LAYER = "Metal3"
SOUTH_PIN_LAYER = "Metal2"
WEST_PIN_PITCH = 0.48
SOUTH_PIN_PITCH = 0.42

# Flops take these scan twins after the floorplan, so the starting utilization counts them.
SCAN_TWIN = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}

# Units whose cells sit in band A, between the top macro row and the scale 1 row.
BAND_A_UNITS = ("u_input/", "u_feature_plane/", "u_resampler/", "u_normalizer/")

# BAND B REGIONS
# Global placement holds the register file above the weight SRAM and two columns on each side of it. The densities
# are derived in the specification's floorplan section from the wire that the read multiplexers need.
RF_DENSITY = 0.55
COLUMN_DENSITY = 0.6
PIN_STRIP = 20.0
REGION_GAP = 20.0
RF_PATTERN = r"^u_operand_rf/"
PORT_REGISTER = r"^u_operand_rf/g_read\[(\d+)\]\.data\["
COLUMN_PATTERN = r"^g_column\[(\d+)\]\.u_column/"

# RESAMPLER REGION
# For global placement only. The resampler is held in band A at the central channel, under the scale 0 pin edges,
# so that only its writes to scale 2 cross the bank stacks. With the clock-gated netlist of release 1.2 the first
# global route overflowed least there (run R08). Band B west of the weight SRAM, where release 1.1's placement put it,
# and band A's west end are kept as options.
RESAMPLER_PATTERN = r"^u_resampler/"
RESAMPLER_DENSITY = 0.5
RESAMPLER_HEIGHT = 128.52

# RESET SYNCHRONIZER REGION
# For global placement only, in the rows next to the rst_n pin. The synchronizer drives the whole reset tree, so the
# placer finds no pull on it and may leave it far from its pin, whose path to it is bounded from the port.
RESET_PATTERN = r"^u_reset_sync/"
RESET_WIDTH = 40.32
RESET_HEIGHT = 5 * ROW_HEIGHT

# slot, instance path pattern, orientation
MACRO_SLOTS = [
    ("bank0", r"^u_feature_plane/u_bank0/", "R0"),
    ("bank1", r"^u_feature_plane/u_bank1/", "R0"),
    ("bank2", r"^u_feature_plane/u_bank2/", "MX"),
    ("bank3", r"^u_feature_plane/u_bank3/", "MX"),
    ("bank4", r"^u_feature_plane/u_bank4/", "R0"),
    ("bank5", r"^u_feature_plane/u_bank5/", "R0"),
    ("weights", r"^u_weight_mem/", "MX"),
]

DEF_ORIENT = {"R0": "N", "MX": "FS"}


def snap_down(value, step, origin=0.0):
    return origin + math.floor((value - origin) / step + 1e-9) * step


def snap_up(value, step, origin=0.0):
    return origin + math.ceil((value - origin) / step - 1e-9) * step


def clean_name(name):
    return name[1:] if name.startswith("\\") else name


# NETLIST
def read_netlist(path):
    modules = {}
    current = None
    instance = re.compile(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
    port = re.compile(r"^\s+(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[\w$]+)\s*;")
    keywords = {"input", "output", "inout", "wire", "assign", "module", "endmodule", "reg"}
    for line in Path(path).read_text().splitlines():
        if line.startswith("module "):
            name = line.split()[1].split("(")[0]
            current = {"ports": [], "cells": []}
            modules[name] = current
            continue
        if current is None:
            continue
        if line.startswith("endmodule"):
            current = None
            continue
        match = port.match(line)
        if match:
            direction, high, low, name = match.groups()
            name = clean_name(name)
            if high is None:
                current["ports"].append((direction, name))
            else:
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(low), int(high) + step, step):
                    current["ports"].append((direction, f"{name}[{bit}]"))
            continue
        match = instance.match(line)
        if match and match.group(1) not in keywords:
            current["cells"].append((match.group(1), clean_name(match.group(2))))
    return modules


def leaf_cells(modules, top):
    leaves = []

    def walk(module, prefix):
        for master, name in modules[module]["cells"]:
            path = prefix + name
            if master in modules:
                walk(master, path + "/")
            else:
                leaves.append((path, master))

    walk(top, "")
    return leaves


# LIBRARY VIEWS
def lef_sizes(paths):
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


# OUTLINES
# The main layout's outline was frozen with the RTL. The specification derives it from the four-column netlist at
# 52% starting utilization, and the compact derivative's from the same netlist at 60%. The main layout gives band A
# its units' share of the free height. The derivative sizes band B first from its regions, which would not fit
# beside each other in the narrower core at band A's share, and its top macro row stands flush with the core's west
# edge to clear the keep-out. Its clock tree is bounded at 0.12 ns of skew, because routing its denser wiring added
# 0.16 ns to the 0.15 ns bound and spread the clk registers over 0.310 ns (run R14a).
LAYOUTS = {
    "base": {"die": (2030.88, 1625.40), "utilization": 0.52, "band_rule": "share", "top_row_west": False,
             "pin_halo": 40.0, "keep_out_rows": False, "reset_region": False, "clock_skew": 0.15},
    "compact": {"die": (1892.16, 1515.78), "utilization": 0.60, "band_rule": "regions", "top_row_west": True,
                "pin_halo": 20.0, "keep_out_rows": True, "reset_region": True, "clock_skew": 0.12},
}


# A read port's data register goes with its column, so that it sits on the file's side that faces the column.
def region_group(path):
    match = re.match(PORT_REGISTER, path) or re.match(COLUMN_PATTERN, path)
    if match:
        return f"column_{match.group(1)}"
    if re.match(RF_PATTERN, path):
        return "operand_rf"
    if re.match(RESAMPLER_PATTERN, path):
        return "resampler"
    if re.match(RESET_PATTERN, path):
        return "reset_sync"
    return None


# Rows of the register file's region, fewest first, at which the file and a column on each side fit across the core
# at their densities. Band B is then sized from them.
def band_b_rows(group_area, columns, core_width):
    half = len(columns) // 2
    for rows in range(40, 120):
        height = rows * ROW_HEIGHT
        column_height = snap_down((height - REGION_GAP) / 2, ROW_HEIGHT)
        widths = [group_area[f"column_{column}"] / (column_height * COLUMN_DENSITY) for column in columns]
        rf_width = group_area["operand_rf"] / (height * RF_DENSITY)
        side = max(max(widths[:half]), max(widths[half:]))
        if rf_width / 2 + REGION_GAP + side + 2 * SITE_WIDTH <= core_width / 2:
            return rows
    raise SystemExit("no height of band B fits the register file and the columns across the core")


def spread(first, last, count, pitch):
    if count == 1:
        return [snap_down((first + last) / 2, pitch)]
    step = (last - first) / (count - 1)
    if step < 2 * pitch:
        raise SystemExit(f"{count} pins do not fit between {first:.1f} and {last:.1f} um")
    return [snap_down(first + index * step, pitch) for index in range(count)]


def main():
    parser = argparse.ArgumentParser(description="Floorplan of hog from its synthesized netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--layout", choices=sorted(LAYOUTS), default="base")
    parser.add_argument("--resampler-region", choices=("channel", "band-b", "west"), default="channel",
                        help="hold the resampler during global placement in band A at the central channel, in "
                             "band B west of the weight SRAM, or at band A's west end")
    args = parser.parse_args()

    platform = Path(args.platform)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    modules = read_netlist(args.netlist)
    leaves = leaf_cells(modules, "hog")
    sizes = lef_sizes([platform / "lef/sg13g2_stdcell.lef", platform / f"lef/{SRAM}.lef"])

    # CELL AREA
    macros = [path for path, master in leaves if master == SRAM]
    cell_area = 0.0
    band_a_area = 0.0
    flops = 0
    group_area = {}
    for path, master in leaves:
        if master == SRAM:
            continue
        if master not in sizes:
            raise SystemExit(f"no LEF size for {master} ({path})")
        if master in SCAN_TWIN:
            master = SCAN_TWIN[master]
            flops += 1
        width, height = sizes[master]
        cell_area += width * height
        if path.startswith(BAND_A_UNITS):
            band_a_area += width * height
        group = region_group(path)
        if group:
            group_area[group] = group_area.get(group, 0.0) + width * height
    macro_width, macro_height = sizes[SRAM]
    macro_area = len(macros) * macro_width * macro_height

    # MACRO SLOTS
    slots = {}
    for path in macros:
        found = [slot for slot, pattern, _ in MACRO_SLOTS if re.match(pattern, path)]
        if len(found) != 1:
            raise SystemExit(f"macro {path} matches {len(found)} slots")
        if found[0] in slots:
            raise SystemExit(f"slot {found[0]} taken by {slots[found[0]]} and {path}")
        slots[found[0]] = path
    missing = [slot for slot, _, _ in MACRO_SLOTS if slot not in slots]
    if missing:
        raise SystemExit(f"no macro for slots {missing}")

    # DIE AND CORE
    layout = LAYOUTS[args.layout]
    die_width, die_height = layout["die"]
    pin_halo = layout["pin_halo"]
    core = (MARGIN_X, MARGIN_Y, die_width - MARGIN_X, die_height - MARGIN_Y)
    core_left, core_bottom, core_right, core_top = core
    core_width = core_right - core_left

    # COLUMNS
    # A channel on the west edge carries wires between the two bands there. With the left column flush to the core,
    # global routing crowded them over the left macros. The central channel is wider, since it also takes the wires
    # that turn round the inner corners of the scale 2 banks into band B.
    left_x = core_left + WEST_CHANNEL
    right_x = snap_up(left_x + macro_width + CHANNEL, SITE_WIDTH, core_left)
    channel = (left_x + macro_width, right_x)
    top_left_x, top_right_x = left_x, right_x
    if layout["top_row_west"]:
        top_left_x = core_left
        top_right_x = snap_up(top_left_x + macro_width + CHANNEL, SITE_WIDTH, core_left)
    top_channel = (top_left_x + macro_width, top_right_x)
    if top_right_x + macro_width > die_width - KEEP_OUT:
        raise SystemExit("the top macro row runs into the keep-out")
    weight_x = snap_down(core_left + (core_width - macro_width) / 2, SITE_WIDTH, core_left)

    # BANDS
    # Band A gets its units' share of the free height. Band B also has the room beside the weight SRAM.
    free_height = (core_top - core_bottom) - 4 * macro_height - STACK_GAP
    top_row_y = snap_down(core_top - macro_height, ROW_HEIGHT, core_bottom)
    weight_y = core_bottom
    rf_bottom = snap_up(weight_y + macro_height + pin_halo + PIN_STRIP, ROW_HEIGHT, core_bottom)
    columns = sorted(int(group.split("_")[1]) for group in group_area if group.startswith("column_"))
    if layout["band_rule"] == "share":
        beside_weights = (core_width - macro_width) * macro_height / core_width
        band_a = band_a_area / cell_area * (free_height + beside_weights)
        least_band = 2 * pin_halo + 40.0
        band_a = min(max(band_a, least_band), free_height - least_band)
        band_a_bottom = snap_down(top_row_y - band_a, ROW_HEIGHT, core_bottom)
    else:
        rf_rows = band_b_rows(group_area, columns, core_width)
        scale2_least = rf_bottom + rf_rows * ROW_HEIGHT + MOUTH_DEPTH + pin_halo
        band_a_bottom = snap_up(scale2_least + 2 * macro_height + STACK_GAP, ROW_HEIGHT, core_bottom)
    scale1_y = band_a_bottom - macro_height
    # The scale 1 and scale 2 rows stand a row apart. Abutted, the SRAMs' Metal2 shapes on their shared edge lie
    # 0.05 um apart, which breaks M2.b.
    scale2_y = scale1_y - macro_height - STACK_GAP
    band_b = (weight_y + macro_height, scale2_y)
    if band_a_bottom + pin_halo + PIN_STRIP > top_row_y - pin_halo - PIN_STRIP:
        raise SystemExit(f"band A of {top_row_y - band_a_bottom:.1f} um leaves no rows between its pin strips")

    place = {
        "bank0": (top_left_x, top_row_y),
        "bank1": (top_right_x, top_row_y),
        "bank2": (left_x, scale1_y),
        "bank3": (right_x, scale1_y),
        "bank4": (left_x, scale2_y),
        "bank5": (right_x, scale2_y),
        "weights": (weight_x, weight_y),
    }
    orient = {slot: orientation for slot, _, orientation in MACRO_SLOTS}
    keep_out = (die_width - KEEP_OUT, die_height - KEEP_OUT, die_width, die_height)
    # In the derivative's row grid the row under the keep-out's edge has its VDD rail next to the keep-out, where no
    # via stack to TopMetal1 fits, so the placement blockage takes that row as well and the row is cut.
    placement_keep_out = keep_out
    if layout["keep_out_rows"]:
        row_below = snap_down(keep_out[1], ROW_HEIGHT, core_bottom) - ROW_HEIGHT
        placement_keep_out = (keep_out[0], row_below, *keep_out[2:])

    # Wires leave the column channel into band A at both ends of the band and into band B at its top.
    mouths = [
        (top_channel[0] - HALO, top_row_y - pin_halo - MOUTH_DEPTH, top_channel[1] + HALO, top_row_y - pin_halo),
        (channel[0] - HALO, band_a_bottom + pin_halo, channel[1] + HALO, band_a_bottom + pin_halo + MOUTH_DEPTH),
        (channel[0] - HALO, scale2_y - pin_halo - MOUTH_DEPTH, channel[1] + HALO, scale2_y - pin_halo),
    ]
    # Scale 2's data and the normalizer's lanes turn from the east strip into band A at its bottom edge, where
    # cells left global routing a few tracks short.
    east_x = right_x + macro_width + HALO
    mouths.append((east_x, band_a_bottom - MOUTH_DEPTH, core_right, band_a_bottom + pin_halo + MOUTH_DEPTH))

    # BAND B REGIONS
    # The register file sits above the weight SRAM, clear of the SRAMs' pin edges, which keep their halo and a strip
    # of rows for their read, address and data registers, and below the central channel's mouth. The columns stand
    # beside it, two on each side, a gap away so that wires can pass between the regions.
    rf_top = snap_down(scale2_y - pin_halo - MOUTH_DEPTH, ROW_HEIGHT, core_bottom)
    rf_height = rf_top - rf_bottom
    rf_width = snap_up(group_area["operand_rf"] / (rf_height * RF_DENSITY), SITE_WIDTH)
    rf_left = snap_down(weight_x + macro_width / 2 - rf_width / 2, SITE_WIDTH, core_left)
    rf_right = rf_left + rf_width
    rf_boxes = [(rf_left, rf_bottom, rf_right, rf_top)]
    regions = {"operand_rf": {"unit": "u_operand_rf/", "boxes": rf_boxes}}
    column_height = snap_down((rf_height - REGION_GAP) / 2, ROW_HEIGHT)
    for index, column in enumerate(columns):
        west = index < len(columns) // 2
        upper = index % 2 == 0 if west else index % 2 == 1
        width = snap_up(group_area[f"column_{column}"] / (column_height * COLUMN_DENSITY), SITE_WIDTH)
        left = rf_left - REGION_GAP - width if west else rf_right + REGION_GAP
        bottom = rf_top - column_height if upper else rf_bottom
        if left < core_left or left + width > core_right:
            raise SystemExit(f"column {column} region does not fit beside the register file")
        regions[f"column_{column}"] = {"unit": f"g_column[{column}].u_column/",
                                       "boxes": [(left, bottom, left + width, bottom + column_height)]}

    # RESAMPLER REGION
    # In band B it fills the core's width west of the weight SRAM from the bottom up. At the central channel it is centred between the read registers of banks 0 and 1 and stays below the channel's
    # mouth. At the west end it spans band A between the pin strips, so that the writes to scale 2 can run down the
    # west channel.
    if args.resampler_region == "channel":
        top = snap_down(top_row_y - pin_halo - MOUTH_DEPTH, ROW_HEIGHT, core_bottom)
        bottom = top - RESAMPLER_HEIGHT
        width = snap_up(group_area["resampler"] / (RESAMPLER_HEIGHT * RESAMPLER_DENSITY), SITE_WIDTH)
        left = snap_down((top_channel[0] + top_channel[1]) / 2 - width / 2, SITE_WIDTH, core_left)
        if bottom < band_a_bottom + pin_halo + PIN_STRIP:
            raise SystemExit("the resampler region does not fit in band A")
        regions["resampler"] = {"unit": "u_resampler/", "boxes": [(left, bottom, left + width, top)]}
    elif args.resampler_region == "band-b":
        right = snap_down(weight_x - HALO, SITE_WIDTH, core_left)
        height = snap_up(group_area["resampler"] / ((right - core_left) * RESAMPLER_DENSITY), ROW_HEIGHT)
        if core_bottom + height > rf_bottom - REGION_GAP:
            raise SystemExit("the resampler region does not fit beside the weight SRAM")
        regions["resampler"] = {"unit": "u_resampler/", "boxes": [(core_left, core_bottom, right, core_bottom + height)]}
    elif args.resampler_region == "west":
        top = snap_down(top_row_y - pin_halo - PIN_STRIP, ROW_HEIGHT, core_bottom)
        bottom = snap_up(band_a_bottom + pin_halo + PIN_STRIP, ROW_HEIGHT, core_bottom)
        width = snap_up(group_area["resampler"] / ((top - bottom) * RESAMPLER_DENSITY), SITE_WIDTH)
        regions["resampler"] = {"unit": "u_resampler/", "boxes": [(core_left, bottom, core_left + width, top)]}

    # PINS
    # The histogram input enters band A from the west, where the gradient block sits. Detection output and
    # AHB-Lite leave south, right of the weight SRAM, where the detection FIFO and the AHB slave are placed.
    # The compute clock, its reset and the test pins take the south edge left of the weight SRAM, under band B,
    # which holds most of the registers.
    ports = modules["hog"]["ports"]
    names = [name for _, name in ports]

    def group(*patterns):
        found = [name for name in names if any(re.fullmatch(p, name) for p in patterns)]
        return found

    west = group(r"hist_valid", r"hist_ready", r"hist_frame_first", r"hist_row_last",
                 r"hist_octave\[\d+\]", r"hist_data\[\d+\]")
    south_right = group(r"det_ready", r"det_valid", r"det_data\[\d+\]") + \
        group(r"hclk", r"hresetn") + \
        group(r"ahb_h(sel|ready|trans|write|size|burst|prot)(\[\d+\])?", r"ahb_haddr\[\d+\]",
              r"ahb_hwdata\[\d+\]", r"ahb_hreadyout", r"ahb_hresp", r"ahb_hrdata\[\d+\]")
    south_left = group(r"scan_in\[\d+\]", r"scan_out\[\d+\]", r"scan_en", r"test_mode") + \
        group(r"rst_n", r"clk")
    placed = west + south_right + south_left
    unplaced = [name for name in names if name not in placed]
    if unplaced or len(set(placed)) != len(placed):
        raise SystemExit(f"ports without a side: {unplaced}")

    pins = []
    for name, y in zip(west, spread(band_a_bottom + PIN_EDGE_GAP, top_row_y - PIN_EDGE_GAP,
                                    len(west), WEST_PIN_PITCH)):
        pins.append((name, "west", WEST_PIN_LAYER, 0.0, y))
    right_start = weight_x + macro_width + PIN_EDGE_GAP
    for name, x in zip(south_right, spread(right_start, core_right - PIN_EDGE_GAP,
                                           len(south_right), SOUTH_PIN_PITCH)):
        pins.append((name, "south", SOUTH_PIN_LAYER, x, 0.0))
    for name, x in zip(south_left, spread(core_left + PIN_EDGE_GAP, weight_x - PIN_EDGE_GAP,
                                          len(south_left), SOUTH_PIN_PITCH)):
        pins.append((name, "south", SOUTH_PIN_LAYER, x, 0.0))

    # RESET SYNCHRONIZER REGION
    if layout["reset_region"]:
        pin_x = {name: x for name, _, _, x, _ in pins}["rst_n"]
        right = snap_down(min(pin_x, weight_x - HALO), SITE_WIDTH, core_left)
        regions["reset_sync"] = {"unit": "u_reset_sync/",
                                 "boxes": [(right - RESET_WIDTH, core_bottom, right, core_bottom + RESET_HEIGHT)]}

    # OUTPUTS
    (out / "floorplan.mk").write_text(
        "# Written by flow/floorplan.py from the synthesized netlist; do not edit.\n"
        f"export DIE_AREA = 0 0 {die_width:.2f} {die_height:.2f}\n"
        f"export CORE_AREA = {core_left:.2f} {core_bottom:.2f} {core_right:.2f} {core_top:.2f}\n"
        f"export HOG_MACRO_HALO = {HALO:.2f} {pin_halo:.2f}\n"
        f"export HOG_CLOCK_SKEW = {layout['clock_skew']:.2f}\n")

    lines = ["# Written by flow/floorplan.py from the synthesized netlist; do not edit.",
             "set block [ord::get_db_block]",
             "set tech [ord::get_db_tech]",
             "set dbu [$block getDbUnitsPerMicron]",
             "proc dbu_box {dbu box} { lmap value $box { expr {round($value * $dbu)} } }",
             "",
             "# MACROS"]
    for slot, _, _ in MACRO_SLOTS:
        x, y = place[slot]
        lines.append(f"place_macro -macro_name {slots[slot]} -location {{{x:.2f} {y:.2f}}} "
                     f"-orientation {orient[slot]} -exact")
        lines.append(f"[$block findInst {slots[slot]}] setPlacementStatus FIRM")
    lines += ["", "# KEEP-OUT",
              f"set keep_out [dbu_box $dbu {{{keep_out[0]:.2f} {keep_out[1]:.2f} "
              f"{keep_out[2]:.2f} {keep_out[3]:.2f}}}]",
              f"odb::dbBlockage_create $block {{*}}[dbu_box $dbu {{{placement_keep_out[0]:.2f} "
              f"{placement_keep_out[1]:.2f} {placement_keep_out[2]:.2f} {placement_keep_out[3]:.2f}}}]",
              "foreach layer [$tech getLayers] {",
              "  if {[$layer getType] eq \"ROUTING\" && [$layer getName] ne \"TopMetal2\"} {",
              "    odb::dbObstruction_create $block $layer {*}$keep_out",
              "  }",
              "}",
              "", "# CHANNEL MOUTHS"]
    for box in mouths:
        lines.append(f"[odb::dbBlockage_create $block {{*}}[dbu_box $dbu {{{box[0]:.2f} {box[1]:.2f} "
                     f"{box[2]:.2f} {box[3]:.2f}}}]] setSoft")
    lines += ["", "# BAND B REGIONS",
              "# They bind global placement only. The hook after it removes them, so that the cells added later",
              "# are placed beside their nets.",
              "proc plain_name {inst} { string map {\\\\ {}} [$inst getName] }"]
    for name, region in regions.items():
        lines.append(f"set region [odb::dbRegion_create $block {name}]")
        for box in region["boxes"]:
            lines.append(f"odb::dbBox_create $region {{*}}[dbu_box $dbu {{{box[0]:.2f} {box[1]:.2f} {box[2]:.2f} "
                         f"{box[3]:.2f}}}]")
        lines += ["$region setRegionType EXCLUSIVE",
                  f"odb::dbGroup_create $region {name}"]
    lines += ["foreach inst [$block getInsts] {",
              "  set name [plain_name $inst]",
              f"  if {{[regexp {{{PORT_REGISTER}}} $name -> column] || [regexp {{{COLUMN_PATTERN}}} $name -> column]}} {{",
              "    [$block findGroup column_$column] addInst $inst",
              f"  }} elseif {{[regexp {{{RF_PATTERN}}} $name]}} {{",
              "    [$block findGroup operand_rf] addInst $inst",
              "  }",
              "}"]
    if "resampler" in regions:
        lines[-1:-1] = [f"  if {{[regexp {{{RESAMPLER_PATTERN}}} $name]}} {{",
                        "    [$block findGroup resampler] addInst $inst",
                        "  }"]
    if "reset_sync" in regions:
        lines[-1:-1] = [f"  if {{[regexp {{{RESET_PATTERN}}} $name]}} {{",
                        "    [$block findGroup reset_sync] addInst $inst",
                        "  }"]
    (out / "macros.tcl").write_text("\n".join(lines) + "\n")

    lines = ["# Written by flow/floorplan.py from the synthesized netlist; do not edit."]
    for name, _, layer, x, y in pins:
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.2f} {y:.2f}}} "
                     "-force_to_die_boundary")
    (out / "pins.tcl").write_text("\n".join(lines) + "\n")

    summary = {
        "layout": args.layout,
        "target_utilization": layout["utilization"],
        "cell_area_um2": round(cell_area, 1),
        "macro_area_um2": round(macro_area, 1),
        "flops": flops,
        "die": [0.0, 0.0, round(die_width, 2), round(die_height, 2)],
        "core": [round(value, 2) for value in core],
        "keep_out": [round(value, 2) for value in keep_out],
        "pin_halo": pin_halo,
        "band_a": [round(band_a_bottom, 2), round(top_row_y, 2)],
        "band_b": [round(value, 2) for value in band_b],
        "macros": {slots[slot]: {"slot": slot, "orient": DEF_ORIENT[orient[slot]],
                                  "x": round(place[slot][0], 2), "y": round(place[slot][1], 2)}
                   for slot, _, _ in MACRO_SLOTS},
        "pin_sides": {"hist_*": "west", "det_*": "south", "ahb_*": "south"},
        "regions": {name: {"unit": region["unit"],
                           "boxes": [[round(value, 2) for value in box] for box in region["boxes"]],
                           "cell_area_um2": round(group_area[name], 1)}
                    for name, region in regions.items()},
    }
    (out / "floorplan.json").write_text(json.dumps(summary, indent=2) + "\n")
    print(f"die {die_width:.2f} x {die_height:.2f} um, cells {cell_area:.0f} um2 with {flops} scan flops, "
          f"starting utilization {(cell_area + macro_area) / ((core[2] - core[0]) * (core[3] - core[1])):.3f}, "
          f"macros {macro_area:.0f} um2, band A {top_row_y - band_a_bottom:.1f} um, "
          f"band B {band_b[1] - band_b[0]:.1f} um")
    for name, region in regions.items():
        area = sum((right - left) * (top - bottom) for left, bottom, right, top in region["boxes"])
        shapes = ", ".join(f"{right - left:.1f} x {top - bottom:.1f} um at ({left:.1f}, {bottom:.1f})"
                           for left, bottom, right, top in region["boxes"])
        print(f"region {name}: {shapes}, cells {group_area[name]:.0f} um2, density {group_area[name] / area:.2f}")


if __name__ == "__main__":
    main()
