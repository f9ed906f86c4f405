#!/usr/bin/env python3
import argparse
import math
import sys
from pathlib import Path

import numpy as np

# PYRAMID GEOMETRY
OCTAVE_WIDTH = (80, 40, 20)
OCTAVE_HEIGHT = (60, 30, 15)
SCALE_WIDTH = ((80, 63, 50), (40, 31, 25), (20, 15, 12))
SCALE_HEIGHT = ((60, 47, 37), (30, 23, 18), (15, 11, 9))
STEP = (4096, 5161, 6502)              # Q12, scale 0 is the octave itself
BINS = 8
WIN_W = 6
WIN_H = 12
BLK_X = 5
BLK_Y = 11
BLK_FEATURES = 32
WIN_FEATURES = BLK_X * BLK_Y * BLK_FEATURES
WEIGHT_WORDS = 512
NUM_COLUMNS = 5

# ARITHMETIC
ACC_BITS = 28
ACC_MASK = (1 << ACC_BITS) - 1
GAIN_ONE = 1 << 14

# STATUS BITS
ROW_LONG = 1 << 8
ROW_SHORT = 1 << 9
OCTAVE_SHORT = 1 << 10
ROWS_EXTRA = 1 << 11
OCTAVE_BAD = 1 << 12

# RECORD FIELDS
REC_TEMPLATE = 28
REC_SCALE = 32
REC_OCTAVE = 34
REC_X = 36
REC_Y = 43
REC_FRAME = 56

SEED = np.array([math.floor(2**15 / math.sqrt((k + 0.5) / 64) + 0.5) for k in range(16, 64)],
                dtype=np.int64)


def to_signed(value, bits=ACC_BITS):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# RESAMPLER

def bilinear(a, b, c, d, fx, fy, gain):
    top = a * (256 - fx) + b * fx
    bottom = c * (256 - fx) + d * fx
    value = top * (256 - fy) + bottom * fy
    scaled = value * gain
    return np.minimum(255, (scaled + (1 << 29)) >> 30)


def resample(octave_cells, octave, scale, gain):
    if scale == 0:
        return octave_cells.copy()

    width = SCALE_WIDTH[octave][scale]
    height = SCALE_HEIGHT[octave][scale]
    u = np.arange(width, dtype=np.int64) * STEP[scale]
    v = np.arange(height, dtype=np.int64) * STEP[scale]
    x0 = u >> 12
    y0 = v >> 12
    fx = ((u >> 4) & 255)[None, :, None]
    fy = ((v >> 4) & 255)[:, None, None]

    cells = octave_cells.astype(np.int64)
    a = cells[y0][:, x0]
    b = cells[y0][:, x0 + 1]
    c = cells[y0 + 1][:, x0]
    d = cells[y0 + 1][:, x0 + 1]
    return bilinear(a, b, c, d, fx, fy, gain)


# NORMALIZER

def normalize(features):
    f = features.astype(np.int64)
    total = 1 + (f * f).sum(axis=-1)

    shift = np.full(total.shape, -1, dtype=np.int64)
    for p in range(0, 21, 2):
        m = total << p
        shift[(m >= 1 << 20) & (m < 1 << 22)] = p
    assert (shift >= 0).all()
    m = total << shift

    y0 = SEED[(m >> 16) - 16]
    q = (y0 * y0) >> 15
    t = (m * q) >> 22
    r = 3 * 2**15 - t
    y1 = (y0 * r) >> 16

    scaled = (f * y1[..., None]) << (shift[..., None] // 2)
    return np.minimum(255, (scaled + (1 << 17)) >> 18)


def block_features(cells):
    # blocks[y, x] has its top left cell at (x, y)
    return np.concatenate([cells[:-1, :-1], cells[:-1, 1:], cells[1:, :-1], cells[1:, 1:]], axis=2)


# SCORING

def unpack_weights(words):
    weights = np.zeros((WIN_FEATURES, 2), dtype=np.int64)
    for k in range(WIN_FEATURES):
        word = int(words[k >> 2])
        for template in range(2):
            byte = (word >> (8 * (k & 3) + 32 * template)) & 255
            weights[k, template] = byte - 256 if byte >= 128 else byte
    return weights


def window_sums(blocks, weights):
    rows = blocks.shape[0] - (BLK_Y - 1)
    cols = blocks.shape[1] - (BLK_X - 1)
    sums = np.zeros((rows, cols, 2), dtype=np.int64)
    for by in range(BLK_Y):
        for bx in range(BLK_X):
            k = (by * BLK_X + bx) * BLK_FEATURES
            patch = blocks[by:by + rows, bx:bx + cols, :]
            sums += patch @ weights[k:k + BLK_FEATURES]
    return sums


def pack_record(score, template, scale, octave, x, y, frame):
    return ((score & ACC_MASK)
            | template << REC_TEMPLATE
            | scale << REC_SCALE
            | octave << REC_OCTAVE
            | x << REC_X
            | y << REC_Y
            | frame << REC_FRAME)


def unpack_record(record):
    return {
        "score": to_signed(record & ACC_MASK),
        "template": (record >> REC_TEMPLATE) & 1,
        "scale": (record >> REC_SCALE) & 3,
        "octave": (record >> REC_OCTAVE) & 3,
        "x": (record >> REC_X) & 127,
        "y": (record >> REC_Y) & 63,
        "frame": (record >> REC_FRAME) & 255,
    }


def item_row(scale, wy):
    # highest octave row that window row wy of the scale reads
    if scale == 0:
        return wy + WIN_H - 1
    return (((wy + WIN_H - 1) * STEP[scale]) >> 12) + 1


def octave_items(octave):
    items = []
    for scale in range(3):
        height = SCALE_HEIGHT[octave][scale]
        for wy in range(max(0, height - WIN_H + 1)):
            items.append((item_row(scale, wy), scale, wy))
    return sorted(items)


# INPUT RULES

class Octave:
    def __init__(self, frame, octave):
        self.frame = frame
        self.octave = octave
        self.width = OCTAVE_WIDTH[octave]
        self.height = OCTAVE_HEIGHT[octave]
        self.cells = np.zeros((self.height, self.width, BINS), dtype=np.int64)
        self.row = 0
        self.column = 0


def split_bins(data):
    return [(data >> (8 * b)) & 255 for b in range(BINS)]


def assemble(beats):
    """Return the octaves as stored, whether the last one is still open, the status bits and the frame counter."""
    octaves = []
    current = None
    synced = False
    status = 0
    counter = 0

    for frame_first, row_last, octave, data in beats:
        if octave == 3:
            status |= OCTAVE_BAD
            continue
        if not synced:
            if not frame_first:
                continue
            synced = True

        if frame_first or octave != current.octave:
            if current is not None:
                if current.row < current.height:
                    status |= OCTAVE_SHORT
                octaves.append(current)
            if frame_first:
                frame = counter
                counter = (counter + 1) & 255
            else:
                frame = current.frame
            current = Octave(frame, octave)

        if current.row >= current.height:
            status |= ROWS_EXTRA
            continue
        if current.column < current.width:
            current.cells[current.row, current.column] = split_bins(data)
            current.column += 1
        else:
            status |= ROW_LONG
        if row_last:
            if current.column < current.width:
                status |= ROW_SHORT
            current.row += 1
            current.column = 0

    open_octave = current is not None and current.row < current.height
    if current is not None:
        octaves.append(current)
    return octaves, open_octave, status, counter


# ENGINE

def score_octave(octave_state, rows_ready, gains, weights):
    """Return the window sums of every item whose rows are present, in processing order."""
    scales = {}
    for scale in range(3):
        if SCALE_HEIGHT[octave_state.octave][scale] < WIN_H:
            continue
        gain = GAIN_ONE if scale == 0 else gains[scale - 1]
        cells = resample(octave_state.cells, octave_state.octave, scale, gain)
        blocks = normalize(block_features(cells))
        scales[scale] = window_sums(blocks, weights)

    items = []
    for highest_row, scale, wy in octave_items(octave_state.octave):
        if highest_row < rows_ready:
            items.append((scale, wy, scales[scale][wy]))
    return items


def run(beats, gains, biases, thresholds, weight_words, num_columns=NUM_COLUMNS, template_off=0):
    """Return the records of a beat stream in order, the sticky status bits and the frame counter."""
    weights = unpack_weights(weight_words)
    bias = [to_signed(b) for b in biases]
    threshold = [to_signed(t) for t in thresholds]

    octaves, open_octave, status, counter = assemble(beats)

    records = []
    for index, state in enumerate(octaves):
        rows_ready = state.row if (open_octave and index == len(octaves) - 1) else state.height
        for scale, wy, sums in score_octave(state, rows_ready, gains, weights):
            windows = sums.shape[0]
            for x0 in range(0, windows, num_columns):
                for column in range(num_columns):
                    x = x0 + column
                    if x >= windows:
                        continue
                    for template in range(2):
                        score = to_signed(bias[template] + int(sums[x, template]))
                        if score >= threshold[template] and not (template_off >> template) & 1:
                            records.append(pack_record(score, template, scale, state.octave, x, wy, state.frame))
    return records, status, counter


# CASE FILES

def read_hex(path):
    lines = Path(path).read_text().splitlines()
    return [int(line, 16) for line in lines if line.strip() and not line.startswith("//")]


def beat_from_word(word):
    return ((word >> 67) & 1, (word >> 66) & 1, (word >> 64) & 3, word & ((1 << 64) - 1))


def check_case(folder, num_columns, template_off=0):
    folder = Path(folder)
    beats = [beat_from_word(w) for w in read_hex(folder / "input.hex")]
    weights = read_hex(folder / "weights.hex")
    config = read_hex(folder / "config.hex")
    expected = read_hex(folder / "expect.hex")
    gains, biases, thresholds = config[0:2], config[2:4], config[4:6]
    beat_count, record_count, status_word, frame_word = config[6:10]

    records, status, counter = run(beats, gains, biases, thresholds, weights, num_columns, template_off)
    errors = []
    if len(beats) != beat_count:
        errors.append(f"beats {len(beats)} against {beat_count}")
    if len(expected) != record_count:
        errors.append(f"expect.hex has {len(expected)} records, config says {record_count}")
    if records != expected:
        first = next((i for i, (a, b) in enumerate(zip(records, expected)) if a != b),
                     min(len(records), len(expected)))
        errors.append(f"records differ from index {first} ({len(records)} against {len(expected)})")
    if status != status_word:
        errors.append(f"status {status:#x} against {status_word:#x}")
    if counter != frame_word:
        errors.append(f"frame {counter} against {frame_word}")
    return len(records), errors


def derive_case(source, target, template_off):
    # same input, weights and parameters, records of the given CTRL.TEMPLATE_OFF
    source, target = Path(source), Path(target)
    beats = [beat_from_word(w) for w in read_hex(source / "input.hex")]
    weights = read_hex(source / "weights.hex")
    config = read_hex(source / "config.hex")
    records, status, counter = run(beats, config[0:2], config[2:4], config[4:6], weights,
                                   template_off=template_off)
    removed = len(run(beats, config[0:2], config[2:4], config[4:6], weights)[0]) - len(records)
    if not records or not removed:
        sys.exit(f"{target}: {len(records)} records kept and {removed} removed, so the case checks nothing")

    header = f"// generated by model/hog_model.py --template-off {template_off} from {source.name}; do not edit"
    target.mkdir(parents=True, exist_ok=True)
    for name in ("input.hex", "weights.hex"):
        (target / name).write_text((source / name).read_text())
    config[7:10] = [len(records), status, counter]
    (target / "config.hex").write_text("\n".join([header] + [f"{value:08X}" for value in config]) + "\n")
    (target / "expect.hex").write_text("\n".join([header] + [f"{r:016X}" for r in records]) + "\n")
    print(f"{target}: {len(records)} records kept, {removed} removed")


# SELF-TEST

def selftest():
    failures = []

    def expect(name, got, want):
        if got != want:
            failures.append(f"{name}: got {got}, expected {want}")

    # seed table against exact integer rounding
    exact = []
    for k in range(16, 64):
        root = math.isqrt(2**39 // (2 * k + 1))
        odd = root if root % 2 else root - 1
        exact.append((odd + 1) // 2)
    expect("seed table", SEED.tolist(), exact)
    expect("seed ends", (int(SEED[0]), int(SEED[-1])), (64535, 32897))

    # lone feature of 200
    # S = 40001, p = 6, M = 2560064, index 39, seed 41710, y1 = 41941
    # ((200 * 41941 << 3) + 2^17) >> 18 = 256, saturated to 255
    block = np.zeros(32, dtype=np.int64)
    block[5] = 200
    out = normalize(block)
    expect("lone 200", int(out[5]), 255)
    expect("lone 200 others", int(out.sum()), 255)

    # lone feature of 100: 256 * 100 / 100.005 = 255.99, still saturated
    block[5] = 100
    expect("lone 100", int(normalize(block)[5]), 255)

    # uniform 100: S = 320001, p = 2, M = 1280004, index 19, seed 59364, y1 = 59316
    # ((100 * 59316 << 1) + 2^17) >> 18 = 45 (256 / sqrt(32) = 45.25)
    expect("uniform 100", normalize(np.full(32, 100)).tolist(), [45] * 32)

    # all zero: S = 1, every output 0
    expect("zero block", normalize(np.zeros(32, dtype=np.int64)).tolist(), [0] * 32)

    # uniform 255: S = 2080801, p = 0, 256 / sqrt(32) again
    expect("uniform 255", normalize(np.full(32, 255)).tolist(), [45] * 32)

    # within one step of the real quotient on random blocks
    rng = np.random.default_rng(1)
    blocks = rng.integers(0, 256, size=(20000, 32)) * (rng.random((20000, 1)) < 0.9)
    ideal = 256 * blocks / np.sqrt(1 + (blocks.astype(np.float64) ** 2).sum(axis=1, keepdims=True))
    error = np.abs(normalize(blocks) - np.minimum(255, ideal)).max()
    if error > 1.0:
        failures.append(f"normalizer error {error:.3f} above one step")

    # resampler, scale 1 cell (1, 1): x0 = y0 = 1, fx = fy = 66
    # top = 10*190 + 20*66 = 3220, bottom = 30*190 + 40*66 = 8340
    # v = 3220*190 + 8340*66 = 1162240, out = (v * 2^14 + 2^29) >> 30 = 18
    octave_cells = np.zeros((15, 20, BINS), dtype=np.int64)
    octave_cells[1, 1, 3] = 10
    octave_cells[1, 2, 3] = 20
    octave_cells[2, 1, 3] = 30
    octave_cells[2, 2, 3] = 40
    scaled = resample(octave_cells, 2, 1, GAIN_ONE)
    expect("resample (1, 1)", int(scaled[1, 1, 3]), 18)
    expect("resample shape", scaled.shape, (11, 15, BINS))

    # same cell with GAIN 0x4C00: v * 19456 / 2^30 = 21.06
    expect("resample gain", int(resample(octave_cells, 2, 1, 0x4C00)[1, 1, 3]), 21)

    # exact half rounds up: v = 1.5 * 2^16
    expect("round half up", int(bilinear(1, 2, 1, 2, 128, 0, GAIN_ONE)), 2)
    expect("round below half", int(bilinear(1, 2, 1, 2, 127, 0, GAIN_ONE)), 1)

    # 255 with gain above one saturates
    expect("resample saturation", int(bilinear(255, 255, 255, 255, 66, 66, 0x4C00)), 255)

    # highest source row and column of each scale stay inside the octave
    for octave in range(3):
        for scale in (1, 2):
            last_x = ((SCALE_WIDTH[octave][scale] - 1) * STEP[scale]) >> 12
            last_y = ((SCALE_HEIGHT[octave][scale] - 1) * STEP[scale]) >> 12
            if last_x + 1 >= OCTAVE_WIDTH[octave] or last_y + 1 >= OCTAVE_HEIGHT[octave]:
                failures.append(f"octave {octave} scale {scale} reads outside the octave")
            expect(f"scale size {octave} {scale}", SCALE_WIDTH[octave][scale],
                   math.floor(OCTAVE_WIDTH[octave] * 2 ** (-scale / 3)))

    # item order of octave 0 up to R = 18
    first_items = [(11, 0, 0), (12, 0, 1), (13, 0, 2), (14, 0, 3), (14, 1, 0), (15, 0, 4), (16, 0, 5),
                   (16, 1, 1), (17, 0, 6), (17, 1, 2), (18, 0, 7), (18, 1, 3), (18, 2, 0)]
    expect("item order", octave_items(0)[:13], first_items)
    expect("item count", [len(octave_items(o)) for o in range(3)], [49 + 36 + 26, 19 + 12 + 7, 4])

    # window score summed feature by feature
    words = [int(w) for w in rng.integers(0, 2**63, size=WEIGHT_WORDS, dtype=np.uint64)]
    words = [w | (int(rng.integers(0, 2)) << 63) for w in words]
    cells = rng.integers(0, 256, size=(15, 20, BINS))
    blocks = normalize(block_features(cells))
    sums = window_sums(blocks, unpack_weights(words))
    for wx, wy in ((0, 0), (14, 3), (7, 2)):
        totals = [0, 0]
        for by in range(BLK_Y):
            for bx in range(BLK_X):
                x = wx + bx
                y = wy + by
                corners = [cells[y, x], cells[y, x + 1], cells[y + 1, x], cells[y + 1, x + 1]]
                features = normalize(np.concatenate(corners))
                for i in range(BLK_FEATURES):
                    k = (by * BLK_X + bx) * BLK_FEATURES + i
                    for template in range(2):
                        byte = (words[k // 4] >> (8 * (k % 4) + 32 * template)) & 0xFF
                        totals[template] += int(features[i]) * (byte - 256 if byte > 127 else byte)
        expect(f"window ({wx}, {wy})", [int(sums[wy, wx, 0]), int(sums[wy, wx, 1])], totals)

    # record packing
    record = pack_record(-5, 1, 2, 1, 3, 4, 0xA5)
    expect("record", f"{record:016X}", "A50020361FFFFFFB")
    expect("record fields", unpack_record(record),
           {"score": -5, "template": 1, "scale": 2, "octave": 1, "x": 3, "y": 4, "frame": 0xA5})

    # 28-bit wrap and signed compare
    expect("wrap", to_signed(0x7FFFFFF + 1), -(1 << 27))
    expect("signed", to_signed(0x8000000), -(1 << 27))

    # input rules on a short stream of octave 2
    def row(length, value, first=False, last=True):
        beats = [(0, 0, 2, value)] * length
        if first:
            beats[0] = (1, 0, 2, value)
        if last:
            beats[-1] = (beats[-1][0], 1, 2, value)
        return beats

    stream = [(0, 1, 2, 7)] * 3 + row(20, 1, first=True) + row(19, 2) + row(22, 3) + [(0, 1, 3, 9)]
    stream += row(20, 4, last=False) + row(20, 5)
    octaves, open_octave, status, counter = assemble(stream)
    state = octaves[0]
    expect("rows stored", (state.row, open_octave, counter), (4, True, 1))
    expect("short row padded", (int(state.cells[1, 18, 0]), int(state.cells[1, 19, 0])), (2, 0))
    expect("long row cut", int(state.cells[2, 19, 0]), 3)
    expect("merged row", int(state.cells[3, 19, 0]), 4)
    expect("status", status, ROW_SHORT | ROW_LONG | OCTAVE_BAD)

    stream = row(20, 1, first=True) + row(20, 1) * 14 + row(20, 6) + [(1, 0, 2, 1)]
    octaves, open_octave, status, counter = assemble(stream)
    expect("extra rows", (status, counter, len(octaves)), (ROWS_EXTRA, 2, 2))
    stream = row(20, 1, first=True) + row(20, 1) * 5 + [(0, 0, 1, 1)]
    octaves, open_octave, status, counter = assemble(stream)
    expect("short octave", (status, octaves[0].row, octaves[1].octave, octaves[1].frame),
           (OCTAVE_SHORT, 6, 1, 0))

    # record order does not depend on the column count
    beats = [(int(i == 0), int(i % 20 == 19), 2, int(w))
             for i, w in enumerate(rng.integers(0, 2**63, size=300, dtype=np.uint64))]
    orders = [run(beats, (GAIN_ONE, GAIN_ONE), (0, 0), (0, 0), words, n)[0] for n in (4, 5, 6)]
    expect("column count 4", orders[0], orders[1])
    expect("column count 6", orders[2], orders[1])
    if len(orders[1]) < 20:
        failures.append("column count check has too few records")

    # CTRL.TEMPLATE_OFF drops the records of each template whose bit is set and keeps the others in order
    for template_off in range(4):
        kept = [r for r in orders[1] if not (template_off >> ((r >> REC_TEMPLATE) & 1)) & 1]
        expect(f"template off {template_off}",
               run(beats, (GAIN_ONE, GAIN_ONE), (0, 0), (0, 0), words, template_off=template_off)[0], kept)
    if {(r >> REC_TEMPLATE) & 1 for r in orders[1]} != {0, 1}:
        failures.append("template off check lacks records of a template")

    for failure in failures:
        print("FAIL", failure)
    print(f"selftest: {len(failures)} failures")
    return 0 if not failures else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", help="case folders to check against their expect.hex")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--columns", type=int, default=NUM_COLUMNS)
    parser.add_argument("--template-off", type=int, choices=range(4), default=0,
                        help="CTRL.TEMPLATE_OFF: bit 0 drops template 0's records, bit 1 template 1's")
    parser.add_argument("--derive", metavar="FOLDER",
                        help="write the one case given, with the records of --template-off, into FOLDER")
    args = parser.parse_args()

    if args.selftest:
        return selftest()
    if not args.cases:
        parser.error("give --selftest or case folders")
    if args.derive:
        if len(args.cases) != 1:
            parser.error("--derive takes one case folder")
        derive_case(args.cases[0], args.derive, args.template_off)
        return 0

    result = 0
    for folder in args.cases:
        count, errors = check_case(folder, args.columns, args.template_off)
        print(f"{folder}: {count} records, {'ok' if not errors else 'FAIL'}")
        for error in errors:
            print("  ", error)
        result |= bool(errors)
    return result


if __name__ == "__main__":
    sys.exit(main())
