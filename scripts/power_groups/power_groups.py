#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

CLOCK_CELLS = re.compile(r"sg13g2_(buf|inv|clkbuf|clkinv)_")
GATE_CELLS = re.compile(r"sg13g2_s?lgcp_")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}
UNIT_NAMES = {
    "u_input": "input",
    "u_feature_plane": "feature plane",
    "u_resampler": "resampler",
    "u_normalizer": "normalizer",
    "u_operand_rf": "register file",
    "u_weight_mem": "weight memory",
    "u_sequencer": "sequencer",
    "u_detect": "detect",
    "u_ahb_slave": "AHB slave",
    "u_regs": "registers",
    "u_reset_sync": "reset synchronizer",
}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def unit_of(name):
    head = name.split("/")[0]
    if head.startswith("g_column["):
        return "columns"
    if "/" not in name:
        return "top"
    return UNIT_NAMES.get(head, head)


def register_of(name):
    base = name.split("$")[0]
    return re.sub(r"\[\d+\]$", "", base)


# INPUTS
def read_instances(path):
    power = {}
    with open(path) as table:
        reader = csv.reader(table, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path} has an unknown header {header}")
        for row in reader:
            if len(row) != 6:
                fail(f"{path}: unparsed line {row}")
            power[row[0]] = (row[1], float(row[2]), float(row[3]), float(row[5]))
    if not power:
        fail(f"{path} lists no instance")
    return power


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as lines:
        for line in lines:
            match = pattern.match(line.rstrip("\n"))
            if match:
                name = match.group(1).replace("\\", "")
                activity[name] = (float(match.group(2)), float(match.group(3)))
            elif line.startswith("set "):
                fail(f"{path}: unparsed line {line.strip()}")
    if "clk" not in activity:
        fail(f"{path} has no activity on clk")
    return activity


def read_netlist(path):
    text = Path(path).read_text()
    instance = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)
    cells = {}
    driver = {}
    for match in instance.finditer(text):
        cell, name = match.group(1), match.group(2).lstrip("\\")
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in connection.findall(match.group(3))}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = (name, pin)
    if not cells:
        fail(f"{path} holds no cell")
    return cells, driver


def trace_clock(net, cells, driver):
    """Gates and buffers from a clock pin back to the port, and the buffers below the first gate."""
    gates, buffers, below = [], [], []
    for _ in range(64):
        if net not in driver:
            return gates, buffers, below, net
        name, _pin = driver[net]
        cell, pins = cells[name]
        if GATE_CELLS.match(cell):
            gates.append(name)
            net = pins["CLK"]
        elif CLOCK_CELLS.match(cell):
            buffers.append(name)
            if not gates:
                below.append(name)
            net = pins["A"]
        else:
            return gates, buffers, below, f"logic {name}"
    fail(f"clock of net {net} does not reach a port")


def read_saif(path):
    """Share of time high and toggles of every net, by hierarchical name below the top."""
    duty = {}
    stack = []
    field = re.compile(r"\((T0|T1|TX|TZ|TC) (\d+)\)")
    with open(path) as lines:
        for line in lines:
            stripped = line.strip()
            if stripped.startswith("(INSTANCE"):
                stack.append(stripped.split()[1].replace("\\", ""))
            elif stripped == "(NET":
                stack.append(None)
            elif stripped == ")":
                if stack:
                    stack.pop()
            elif stripped.startswith("(") and "(T0 " in stripped and stack and stack[-1] is None:
                name = stripped[1:].split()[0].replace("\\", "")
                values = dict((key, int(value)) for key, value in field.findall(stripped))
                if not {"T0", "T1", "TC"} <= values.keys():
                    fail(f"{path}: unparsed net line {stripped}")
                total = values["T0"] + values["T1"] + values.get("TX", 0) + values.get("TZ", 0)
                scope = [part for part in stack[1:] if part is not None]
                duty[".".join(scope + [name])] = (values["T1"] / total if total else 0.0, values["TC"])
    if not duty:
        fail(f"{path} holds no net")
    return duty


def fit_flop_power(rows):
    """Least squares of flop power on clock-pin and output toggle rates, per cell."""
    import numpy

    models = {}
    by_cell = defaultdict(list)
    for row in rows:
        by_cell[row["cell"]].append(row)
    for cell, members in by_cell.items():
        if len(members) < 20:
            continue
        matrix = numpy.array([[1.0, row["clk_rate"], row["q_rate"]] for row in members])
        target = numpy.array([row["power"] for row in members])
        coefficients, *_ = numpy.linalg.lstsq(matrix, target, rcond=None)
        models[cell] = coefficients
    if not models:
        fail("no flop cell has enough instances to fit its power")
    return models


def main():
    parser = argparse.ArgumentParser(description="Power of the workload by register group and clock gate")
    parser.add_argument("--instances", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--saif", required=True)
    parser.add_argument("--candidates", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    power = read_instances(args.instances)
    activity = read_activity(args.activity)
    cells, driver = read_netlist(args.netlist)
    saif = read_saif(args.saif)

    missing = [name for name in cells if name not in power]
    if missing:
        fail(f"{len(missing)} cells of the netlist have no power, {missing[0]} first")

    # FLOPS AND THEIR CLOCKS
    flops = []
    clock_buffers = defaultdict(set)
    for name, (cell, pins) in cells.items():
        if "CLK" not in pins or GATE_CELLS.match(cell) or cell.startswith("RM_"):
            continue
        gates, buffers, below, root = trace_clock(pins["CLK"], cells, driver)
        if root not in ("clk", "hclk"):
            fail(f"clock of {name} comes from {root}")
        root_rate = activity[root][0]
        clk_pin = activity.get(f"{name.replace('/', '.')}.CLK")
        q_pin = activity.get(f"{name.replace('/', '.')}.Q")
        if clk_pin is None or q_pin is None:
            fail(f"{name} has no activity on CLK or Q")
        enable = bool(re.search(r"\$_(S?DFFC?E|DFFSRE|ALDFFE)_", name))
        flops.append({
            "name": name, "cell": cell, "unit": unit_of(name), "register": register_of(name),
            "enable": enable, "gates": gates, "root": root, "root_rate": root_rate,
            "clk_rate": clk_pin[0], "q_rate": q_pin[0], "power": power[name][3], "below": below,
        })
        for buffer in buffers:
            clock_buffers[buffer].add(name)
    if not flops:
        fail("no flop found")
    models = fit_flop_power(flops)

    def clock_pin_power(row, rate):
        model = models.get(row["cell"])
        return model[1] * rate if model is not None else 0.0

    # CLOCK TREE BY PART
    gate_cells = [name for name, (cell, _) in cells.items() if GATE_CELLS.match(cell)]
    buffer_internal = sum(power[name][1] for name in clock_buffers)
    buffer_switching = sum(power[name][2] for name in clock_buffers)
    buffer_total = sum(power[name][3] for name in clock_buffers)
    sink_internal = sum(clock_pin_power(row, row["clk_rate"]) for row in flops)
    gate_total = sum(power[name][3] for name in gate_cells)

    lines = []
    total = sum(value[3] for value in power.values())
    lines.append(f"workload power of the instances {total * 1e3:.3f} mW")
    lines.append("")
    lines.append("flop power model, W = a + b x clock pin toggles/s + c x output toggles/s")
    for cell, (a, b, c) in sorted(models.items()):
        lines.append(f"  {cell:22s} a {a * 1e6:7.3f} uW  b {b * 1e15:7.3f} fJ  c {c * 1e15:7.3f} fJ")
    lines.append("")
    lines.append("clock tree")
    lines.append(f"  clock buffers, internal                {buffer_internal * 1e3:7.3f} mW ({len(clock_buffers)} cells)")
    lines.append(f"  clock nets, wire and sink pins          {buffer_switching * 1e3:7.3f} mW (switching of the buffers)")
    lines.append(f"  flop clock pins, internal (model)       {sink_internal * 1e3:7.3f} mW ({len(flops)} flops)")
    lines.append(f"  clock gates                             {gate_total * 1e3:7.3f} mW ({len(gate_cells)} cells)")
    lines.append("")

    # UNDER EACH GATE
    lines.append("under each clock gate: flops, clock share, buffers below it, their power")
    below = defaultdict(lambda: [0, 0.0, set()])
    for row in flops:
        if row["gates"]:
            entry = below[row["gates"][0]]
            entry[0] += 1
            entry[1] += row["clk_rate"] / row["root_rate"]
            entry[2].update(row["below"])
    for gate in sorted(below):
        count, share, buffers = below[gate]
        lines.append(f"  {gate:50s} {count:5d} flops  clock share {share / count:5.3f}  "
                     f"{len(buffers):3d} buffers {sum(power[name][3] for name in buffers) * 1e3:6.3f} mW")
    lines.append("")

    # REGISTER GROUPS
    groups = defaultdict(list)
    for row in flops:
        groups[(row["unit"], row["register"])].append(row)
    lines.append("register groups (flops of one register)")
    lines.append(f"  {'unit':15s} {'register':42s} {'flops':>5s} {'load':>6s} {'gated':>5s} {'clock':>6s} "
                 f"{'change':>6s} {'mW':>7s} {'uW/flop':>7s}")
    unit_total = defaultdict(lambda: [0, 0, 0.0])
    for (unit, register), members in sorted(groups.items(), key=lambda item: -sum(r["power"] for r in item[1])):
        count = len(members)
        gated = sum(1 for row in members if row["gates"])
        clock = sum(row["clk_rate"] / row["root_rate"] for row in members) / count
        change = sum(row["q_rate"] / row["root_rate"] for row in members) / count
        group_power = sum(row["power"] for row in members)
        load = "enable" if all(row["enable"] for row in members) else (
            "every" if not any(row["enable"] for row in members) else "mixed")
        unit_total[unit][0] += count
        unit_total[unit][1] += gated
        unit_total[unit][2] += group_power
        lines.append(f"  {unit:15s} {register[-42:]:42s} {count:5d} {load:>6s} {gated:5d} {clock:6.3f} {change:6.3f} "
                     f"{group_power * 1e3:7.3f} {group_power / count * 1e6:7.2f}")
    lines.append("")
    lines.append("flops by unit")
    for unit, (count, gated, unit_power) in sorted(unit_total.items(), key=lambda item: -item[1][2]):
        lines.append(f"  {unit:15s} {count:5d} flops {gated:5d} gated {unit_power * 1e3:7.3f} mW")
    all_flops = sum(value[0] for value in unit_total.values())
    all_gated = sum(value[1] for value in unit_total.values())
    lines.append(f"  block gate share {all_gated / all_flops * 100:.1f}% of {all_flops} flops")
    lines.append("")

    # CANDIDATE GATES
    lines.append("candidate gates: flops, enable share on the workload, saving less the gate's own power")
    estimate = 0.0
    gate_power = gate_total / len(gate_cells) if gate_cells else fail("no clock gate to price a new one")
    with open(args.candidates) as table:
        for candidate in csv.DictReader(table):
            patterns = candidate["registers"].split()
            matchers = [re.compile(re.escape(pattern).replace(r"\*", ".*") + "$") for pattern in patterns]
            members = [row for row in flops if any(matcher.match(row["name"].split("$")[0]) for matcher in matchers)]
            if not members:
                fail(f"candidate {candidate['gate']} matches no flop")
            # An enable given as several signals is priced at the sum of their shares, an upper bound.
            share = 0.0
            for signal in candidate["enable"].split("|"):
                if signal not in saif:
                    fail(f"candidate {candidate['gate']}: no activity for {signal}")
                share += saif[signal][0]
            share = min(share, 1.0)
            flop_saving = sum(clock_pin_power(row, row["clk_rate"] - share * row["root_rate"]) for row in members)
            names = {row["name"] for row in members}
            tree_saving = 0.0
            for buffer, sinks in clock_buffers.items():
                inside = len(sinks & names)
                if inside and not any(row["gates"] for row in members if row["name"] in sinks):
                    tree_saving += power[buffer][3] * inside / len(sinks) * (1 - share)
            saving = flop_saving + tree_saving - gate_power
            chosen = candidate["selected"] == "yes"
            if candidate["selected"] not in ("yes", "no"):
                fail(f"candidate {candidate['gate']}: selected must be yes or no")
            if chosen:
                estimate += saving
            lines.append(f"  {candidate['gate']:28s} {len(members):5d} flops  {candidate['kind']:8s} "
                         f"enable share {share:6.4f}  flops {flop_saving * 1e3:6.3f} + tree {tree_saving * 1e3:6.3f} "
                         f"- gate {gate_power * 1e3:5.3f} = {saving * 1e3:6.3f} mW  {'selected' if chosen else 'left out'}")
    lines.append(f"estimate with the selected gates {(total - estimate) * 1e3:.3f} mW (saving {estimate * 1e3:.3f} mW)")

    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
