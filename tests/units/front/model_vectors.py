#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
import hog_model as model  # noqa: E402

MAX_OCTAVES = 64
ROWS = 60
COLUMNS = 80


def octave_beats(rng, octave, frame_first, defect):
    """Beats of one octave as (frame_first, row_last, octave, data), with at most one defect."""
    width = model.OCTAVE_WIDTH[octave]
    height = model.OCTAVE_HEIGHT[octave]
    rows = height
    defect_row = int(rng.integers(0, height - 1))
    if defect in ("early", "inside"):
        rows = int(rng.integers(1, height))
    if defect == "extra":
        rows = height + 2

    beats = []
    for y in range(rows):
        length = width
        last_flag = True
        if y == defect_row and defect == "long":
            length = width + 6
        if y == defect_row and defect == "short":
            length = int(rng.integers(1, width))
        if y == defect_row and defect == "unterminated":
            last_flag = False
        if y == rows - 1 and defect == "inside":
            length = int(rng.integers(1, width))
            last_flag = False
        for x in range(length):
            data = int(rng.integers(0, 1 << 63)) * 2 + int(rng.integers(0, 2))
            first = frame_first and y == 0 and x == 0
            beats.append((first, last_flag and x == length - 1, octave, data))
            if defect == "bad" and y == defect_row and x == 3:
                beats.append((False, True, 3, data))
    return beats


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    plan = [
        (0, True, "none"), (1, False, "long"), (2, False, "short"),
        (0, True, "unterminated"), (1, False, "bad"), (2, False, "none"),
        (1, True, "early"), (0, False, "inside"), (2, True, "extra"),
        (1, True, "none"), (2, False, "none"),
    ]
    beats = []
    for octave, frame_first, defect in plan:
        beats += octave_beats(rng, octave, frame_first, defect)
    gains = (int(rng.integers(0x2000, 0x6000)), 0xFFFF)

    octaves, open_octave, status, counter = model.assemble(beats)
    if open_octave or len(octaves) > MAX_OCTAVES:
        sys.exit("generated stream leaves an open octave")

    cells = np.zeros((MAX_OCTAVES, 3, ROWS, COLUMNS, model.BINS), dtype=np.int64)
    for index, state in enumerate(octaves):
        for scale in range(3):
            gain = model.GAIN_ONE if scale == 0 else gains[scale - 1]
            plane = model.resample(state.cells, state.octave, scale, gain)
            cells[index, scale, :plane.shape[0], :plane.shape[1], :] = plane

    shifts = np.arange(model.BINS, dtype=np.uint64) * np.uint64(8)
    words = np.bitwise_or.reduce(cells[:len(octaves)].astype(np.uint64) << shifts, axis=-1)
    with open(out / "cells.hex", "w") as handle:
        handle.write("".join(f"{int(word):016x}\n" for word in words.reshape(-1)))
    with open(out / "beats.hex", "w") as handle:
        for frame_first, row_last, octave, data in beats:
            handle.write(f"{int(frame_first)}{int(row_last)}{octave}{data:016x}\n")
    with open(out / "config.hex", "w") as handle:
        words = [len(beats), len(octaves), gains[0], gains[1], status, counter]
        words += [state.octave * 256 + state.frame for state in octaves]
        handle.write("".join(f"{word:08x}\n" for word in words))
    print(f"{len(beats)} beats, {len(octaves)} octaves, gains {gains[0]:#06x} {gains[1]:#06x}, "
          f"status {status:#06x}")


if __name__ == "__main__":
    main()
