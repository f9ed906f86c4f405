#!/usr/bin/env python3
import argparse
from pathlib import Path

# Findings of the reference after which an x of the RTL may take any value in the netlist.
OPEN_VALUES = {"x", "undriven", "full_case", "parallel_case"}


def main():
    parser = argparse.ArgumentParser(description="Job file for proving the layout netlist against the RTL")
    parser.add_argument("--findings", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--budget", type=int, default=3600)
    parser.add_argument("--clock-gates", choices=["as_cells", "as_enables"])
    args = parser.parse_args()

    kinds = set()
    for line in Path(args.findings).read_text().splitlines():
        words = line.split()
        if words:
            kinds.add(words[0])
    if "stop" in kinds:
        raise SystemExit("the reference was not written; see its findings")

    constants = ", ".join(item.replace("=", ": ") for item in args.constant)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: 'hog'",
        "verilog_design2_top: 'hog'",
        f"liberty_files: [{', '.join(repr(path) for path in args.lib)}]",
        "mode: replace",
        f"golden_x: {'dont_care' if kinds & OPEN_VALUES else 'free'}",
        "coarse_cells: true",
        f"clock: [{', '.join(args.clock)}]",
        # Two clocks: glitches and crossings are left to the crossing check of sign-off.
        "control_rule: off",
        f"constants: {{{constants}}}",
        *([f"clock_gates: {args.clock_gates}"] if args.clock_gates else []),
        "hints: ['in/stages']",
        f"budget_wall_s: {args.budget}",
        "threads: 4",
        "report_json: 'report.json'",
    ]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
