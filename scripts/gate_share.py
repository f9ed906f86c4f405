#!/usr/bin/env python3
"""Share of a module's flip-flops whose clock comes from a clock gate, in a mapped netlist."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)")


def sequential_cells(liberty_paths):
    cells = set()
    for path in liberty_paths:
        text = open(path).read()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            if re.search(r"\bff\s*\(", text[start:end]):
                cells.add(name)
    return cells


def module_body(netlist, module):
    start = re.search(r"^module\s+" + re.escape(module) + r"\s*\(", netlist, re.M)
    if not start:
        return None
    end = netlist.find("\nendmodule", start.end())
    if end < 0:
        raise SystemExit(f"FAIL module {module} has no endmodule")
    return netlist[start.end():end]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", default="hog_operand_rf")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--min-percent", type=float, default=95.0)
    args = parser.parse_args()

    flop_cells = sequential_cells(args.lib)
    if not flop_cells:
        raise SystemExit("FAIL no flip-flop cells found in the Liberty files")

    netlist = open(args.netlist).read()
    body = module_body(netlist, args.module)
    if body is None:
        raise SystemExit(f"FAIL module {args.module} is not in {args.netlist}")

    # GATED CLOCK NETS
    instances = []
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("wire", "input", "output", "inout", "assign", "reg"):
            continue
        instances.append((cell, name.strip(), dict((pin, net.strip()) for pin, net in PIN.findall(pins))))
    gated = set()
    for cell, name, pins in instances:
        if cell == "hog_clock_gate" and "gated_clk" in pins:
            gated.add(pins["gated_clk"])
        if cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_lgcp"):
            gated.add(pins.get("GCLK"))
    gated.discard(None)

    # FLOPS
    flops = [(name, pins) for cell, name, pins in instances if cell in flop_cells]
    if not flops:
        raise SystemExit(f"FAIL no flip-flops found in {args.module}")
    ungated = []
    for name, pins in flops:
        clock = pins.get("CLK")
        if clock is None:
            raise SystemExit(f"FAIL flop {name} has no CLK connection")
        if clock not in gated:
            ungated.append(name)

    share = 100.0 * (len(flops) - len(ungated)) / len(flops)
    print(f"{args.module}: {len(flops)} flops, {len(flops) - len(ungated)} behind {len(gated)} gated clocks, "
          f"{share:.1f}% gated (limit {args.min_percent:.0f}%)")
    for name in ungated:
        print(f"  ungated {name}")
    if share < args.min_percent:
        print(f"FAIL clock-gate share {share:.1f}% is below {args.min_percent:.0f}%")
        sys.exit(1)
    print("PASS clock-gate share")


if __name__ == "__main__":
    main()
