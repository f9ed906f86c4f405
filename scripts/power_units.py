#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from image_units import UNITS  # noqa: E402

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLOCK_PREFIXES = ("clkbuf_", "clkload", "cts_")


def unit_of(name):
    for label, prefix, _ in UNITS:
        if name.startswith(prefix):
            return label
    if name.startswith(CLOCK_PREFIXES):
        return "clock tree buffers"
    return "top (repair buffers, ties, fill)"


def read_power(path):
    totals = {}
    with open(path, newline="") as table:
        reader = csv.DictReader(table, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            raise SystemExit(f"{path}: columns {reader.fieldnames}, expected {COLUMNS}")
        for number, row in enumerate(reader, start=2):
            try:
                watts = float(row["total_w"])
            except (TypeError, ValueError):
                raise SystemExit(f"{path}:{number}: cannot read the power of {row.get('instance')!r}")
            unit = unit_of(row["instance"].replace("\\", ""))
            totals[unit] = totals.get(unit, 0.0) + watts
    if not totals:
        raise SystemExit(f"{path}: no instances")
    return totals


def main():
    parser = argparse.ArgumentParser(description="power of a sign-off run by unit, beside a reference run")
    parser.add_argument("power", help="instances.tsv of the sign-off run's power check")
    parser.add_argument("--reference", help="instances.tsv of an earlier run")
    args = parser.parse_args()

    run = read_power(args.power)
    reference = read_power(args.reference) if args.reference else {}
    labels = [label for label, _, _ in UNITS] + ["clock tree buffers", "top (repair buffers, ties, fill)"]
    print(f"{'unit':34s} {'mW':>8s}" + (f" {'reference':>10s} {'change':>8s}" if reference else ""))
    for label in labels + ["total"]:
        value = sum(run.values()) if label == "total" else run.get(label, 0.0)
        line = f"{label:34s} {value * 1e3:8.3f}"
        if reference:
            before = sum(reference.values()) if label == "total" else reference.get(label, 0.0)
            line += f" {before * 1e3:10.3f} {(value - before) * 1e3:+8.3f}"
        print(line)


if __name__ == "__main__":
    main()
