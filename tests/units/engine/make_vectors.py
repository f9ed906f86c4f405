#!/usr/bin/env python3
"""Turn a top-level case into ring contents and expected records for the engine harness."""
import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "model"))
import hog_model as hm  # noqa: E402


def cell_word(bins):
    word = 0
    for b, value in enumerate(bins):
        word |= int(value) << (8 * b)
    return word


def rows_available(octave, scale, rows_ready):
    # scale rows whose source rows are all stored
    height = hm.SCALE_HEIGHT[octave][scale]
    if scale == 0:
        return min(height, rows_ready)
    count = 0
    for y in range(height):
        if ((y * hm.STEP[scale]) >> 12) + 1 < rows_ready:
            count = y + 1
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", help="case folder with input, weights, config and expect files")
    parser.add_argument("out", help="folder for the harness files")
    args = parser.parse_args()

    case = Path(args.case)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    beats = [hm.beat_from_word(w) for w in hm.read_hex(case / "input.hex")]
    weights = hm.read_hex(case / "weights.hex")
    config = hm.read_hex(case / "config.hex")
    expected = hm.read_hex(case / "expect.hex")
    gains, biases, thresholds = config[0:2], config[2:4], config[4:6]

    records, _, _ = hm.run(beats, gains, biases, thresholds, weights)
    if records != expected:
        raise SystemExit(f"{case}: the model does not reproduce expect.hex")

    octaves, open_octave, _, _ = hm.assemble(beats)
    header = []
    cells = []
    for index, state in enumerate(octaves):
        rows_ready = state.row if (open_octave and index == len(octaves) - 1) else state.height
        available = []
        for scale in range(3):
            if hm.SCALE_HEIGHT[state.octave][scale] < hm.WIN_H:
                available.append(0)
                continue
            gain = hm.GAIN_ONE if scale == 0 else gains[scale - 1]
            grid = hm.resample(state.cells, state.octave, scale, gain)
            rows = rows_available(state.octave, scale, rows_ready)
            available.append(rows)
            for y in range(rows):
                for x in range(hm.SCALE_WIDTH[state.octave][scale]):
                    cells.append(f"{cell_word(grid[y, x]):016X}")
        header.append(f"{state.frame:02X}{state.octave:02X}{available[0]:02X}{available[1]:02X}{available[2]:02X}")

    (out / "octaves.hex").write_text("\n".join(header) + "\n")
    (out / "cells.hex").write_text("\n".join(cells) + "\n")
    (out / "weights.hex").write_text("\n".join(f"{w:016X}" for w in weights) + "\n")
    settings = [b & hm.ACC_MASK for b in biases] + [t & hm.ACC_MASK for t in thresholds]
    settings += [len(octaves), len(cells), len(expected)]
    (out / "config.hex").write_text("\n".join(f"{v:08X}" for v in settings) + "\n")
    (out / "expect.hex").write_text("\n".join(f"{r:016X}" for r in expected) + "\n")
    print(f"{case.name}: {len(octaves)} octaves, {len(cells)} cells, {len(expected)} records")


if __name__ == "__main__":
    main()
