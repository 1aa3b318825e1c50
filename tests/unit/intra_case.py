#!/usr/bin/env python3
# =====================================================================
# intra_case.py : stimulus and expected costs of the intra unit test
# =====================================================================

import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))
import scd_model as model  # noqa: E402

BLOCK = 8


# =====================================================================
# Frame content
# =====================================================================


def mixed_frame(rng, height, width):
    """Blocks of seven kinds, so that every lane wins somewhere."""
    luma = np.zeros((height, width), dtype=np.int64)
    ramp = np.arange(BLOCK)
    for top in range(0, height, BLOCK):
        for left in range(0, width, BLOCK):
            kind = rng.integers(0, 7)
            if kind == 0:
                block = np.full((BLOCK, BLOCK), rng.integers(0, 256))
            elif kind == 1:
                slope_x, slope_y = rng.integers(-20, 21, 2)
                block = rng.integers(0, 256) + slope_x * ramp[None, :] + slope_y * ramp[:, None]
            elif kind == 2:
                block = rng.choice([0, 255], size=(BLOCK, BLOCK))
            elif kind == 3:
                block = rng.integers(0, 256) + rng.integers(-6, 7, size=(BLOCK, BLOCK))
            elif kind == 4:
                slant = rng.integers(-2, 3)
                block = (ramp[None, :] + slant * ramp[:, None]) * rng.integers(5, 40) % 256
            elif kind == 5:
                block = np.full((BLOCK, BLOCK), rng.choice([0, 255]))
            else:
                block = rng.integers(0, 256, size=(BLOCK, BLOCK))
            luma[top:top + BLOCK, left:left + BLOCK] = np.clip(block, 0, 255)
    return luma


# =====================================================================
# Beats and expected results
# =====================================================================


def block_row_costs(luma, block_row):
    """SATD of every mode for each block of one frame block row (blocks x 8)."""
    band = luma[BLOCK * block_row:BLOCK * block_row + BLOCK].astype(np.int32)
    above = luma[BLOCK * block_row - 1] if block_row > 0 else None
    left, top = model.block_neighbors(band, above, block_row)
    samples = band.reshape(BLOCK, -1, BLOCK).transpose(1, 0, 2)
    return np.stack([model.satd(samples - model.predict(mode, left, top))
                     for mode in model.LANE_MODES], axis=1)


def lane_beat(data, beat, column, block_row, strip, last_column, last_row, strip_end, lines):
    return (data | beat << 32 | column << 36 | block_row << 46 | strip << 49
            | last_column << 56 | last_row << 57 | strip_end << 58 | (lines // 16) << 59)


def frame_words(luma, lanes):
    height, width = luma.shape
    columns = width // BLOCK
    regions = width // model.REGION
    beats, blocks, records = [], [], []
    for strip in range(-(-height // model.STRIP_LINES)):
        lines = min(model.STRIP_LINES, height - model.STRIP_LINES * strip)
        region_sum = np.zeros(regions, dtype=np.int64)
        for row in range(lines // BLOCK):
            block_row = model.STRIP_LINES // BLOCK * strip + row
            costs = block_row_costs(luma, block_row)
            region_sum += costs[:, :lanes].min(axis=1).reshape(regions, -1).sum(axis=1)
            for column in range(columns):
                blocks.append(costs[column])
                last_column = int(column == columns - 1)
                last_row = int(row == lines // BLOCK - 1)
                for beat in range(16):
                    y, half = beat >> 1, beat & 1
                    samples = luma[BLOCK * block_row + y, BLOCK * column + 4 * half:][:4]
                    data = sum(int(sample) << (8 * k) for k, sample in enumerate(samples))
                    strip_end = int(beat == 15 and last_column and last_row)
                    beats.append(lane_beat(data, beat, column, row, strip, last_column,
                                           last_row, strip_end, lines))
        for region in range(regions):
            last = int(region == regions - 1)
            records.append(strip | region << 7 | last << 14 | int(region_sum[region]) << 16)
    return beats, blocks, records


def main():
    parser = argparse.ArgumentParser(description="Write one intra unit test case.")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--frames", default="512x128", help="WxH, with commas between frames")
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--seed", type=int, default=5)
    arguments = parser.parse_args()

    rng = np.random.default_rng(arguments.seed)
    beats, blocks, records = [], [], []
    for size in arguments.frames.split(","):
        width, height = (int(value) for value in size.split("x"))
        frame = frame_words(mixed_frame(rng, height, width), arguments.lanes)
        beats += frame[0]
        blocks += frame[1]
        records += frame[2]

    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "beats.hex").write_text("".join(f"{word:016x}\n" for word in beats))
    (arguments.out / "blocks.hex").write_text(
        "".join("".join(f"{int(cost):04x}" for cost in reversed(costs)) + "\n" for costs in blocks))
    (arguments.out / "regions.hex").write_text("".join(f"{word:016x}\n" for word in records))
    (arguments.out / "counts.txt").write_text(f"{len(beats)} {len(blocks)} {len(records)}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
