#!/usr/bin/env python3
# =====================================================================
# gen_cases.py : test case generator for the Sundance-SCD testbench
# =====================================================================

import argparse
import pathlib
import re
import sys
import time

import numpy as np

import scd_model as model

ROOT = pathlib.Path(__file__).resolve().parent.parent
TOP_RTL = ROOT / "rtl" / "sundance_scd.sv"
DEFAULT_LANES = 6

# Bits 15:10 and 1:0 of every sample carry noise, which the block must ignore.
IGNORED_BITS = 0xFC03FC03FC03FC03

# =====================================================================
# Synthetic luma
# =====================================================================


def box_blur(image, size, axis):
    padded = np.concatenate([np.take(image, [0] * size, axis=axis), image,
                             np.take(image, [-1] * size, axis=axis)], axis=axis)
    total = np.cumsum(padded, axis=axis)
    length = image.shape[axis]
    upper = np.take(total, np.arange(size, size + length) + size // 2, axis=axis)
    lower = np.take(total, np.arange(size, size + length) + size // 2 - size, axis=axis)
    return (upper - lower) / size


def smooth_noise(rng, height, width, cell):
    coarse = rng.integers(0, 256, (height // cell + 2, width // cell + 2)).astype(np.float64)
    fine = np.kron(coarse, np.ones((cell, cell)))[:height, :width]
    return box_blur(box_blur(fine, cell, 0), cell, 1)


class Scene:
    """A textured canvas that pans by a fixed step, with static and moving parts.

    Columns 128 to 319 hold vertical stripes of period 64 that move by
    32 per frame, so that dx = -2 and dx = 2 match equally well.
    """

    def __init__(self, seed, width, height, step=(16, 32), object_step=(-16, 48), invert=False):
        self.rng = np.random.default_rng(seed)
        self.width = width
        self.height = height
        self.step = step
        self.object_step = object_step
        self.invert = invert
        margin = 1024
        self.margin = margin
        canvas_height = height + 2 * margin
        canvas_width = width + 2 * margin

        # textured background
        texture = 0.6 * smooth_noise(self.rng, canvas_height, canvas_width, 8)
        texture += 0.4 * self.rng.integers(0, 256, (canvas_height, canvas_width))
        texture = 0.5 * texture + 0.5 * smooth_noise(self.rng, canvas_height, canvas_width, 32)
        rows = np.arange(canvas_height)[:, None]
        columns = np.arange(canvas_width)[None, :]
        texture = 1.4 * (texture - 128) + 128 + 40 * np.sin(columns / 23.0) + 30 * np.cos(rows / 17.0)
        self.canvas = np.clip(texture, 0, 255).astype(np.uint8)

        # moving object with sharp edges
        object_height = min(96, height // 2)
        object_width = 160
        sprite = smooth_noise(self.rng, object_height, object_width, 4)
        sprite[8:24, :] = 250
        sprite[:, 100:108] = 5
        self.sprite = np.clip(sprite, 0, 255).astype(np.uint8)

    def frame(self, number):
        top = self.margin + self.step[0] * number
        left = self.margin + self.step[1] * number
        luma = self.canvas[top:top + self.height, left:left + self.width].copy()

        # stripes, gradient, flat band and a noise patch
        columns = np.arange(192)[None, :] + 32 * number
        luma[:, 128:320] = np.where(columns % 64 < 32, 40, 210)
        rows = np.arange(self.height)[:, None]
        columns = np.arange(64)[None, :]
        luma[:, 320:384] = np.clip(30 + rows * 150 // self.height + 2 * columns, 0, 255)
        luma[:, 384:448] = 90
        start = self.height // 2
        luma[start:start + 32, 64:192] = self.rng.integers(0, 256, (32, 128))

        sprite_height, sprite_width = self.sprite.shape
        sprite_top = (16 + self.object_step[0] * number) % max(1, self.height - sprite_height)
        sprite_left = (64 + self.object_step[1] * number) % max(1, self.width - sprite_width)
        luma[sprite_top:sprite_top + sprite_height, sprite_left:sprite_left + sprite_width] = self.sprite
        if self.invert:
            luma = 255 - luma[:, ::-1]
        return luma


def checkerboard(height, width, size, phase=0):
    rows = (np.arange(height)[:, None] // size)
    columns = ((np.arange(width)[None, :] + phase) // size)
    return np.where((rows + columns) % 2 == 0, 255, 0).astype(np.uint8)


# =====================================================================
# Beat streams
# =====================================================================


class Stream:
    def __init__(self, seed):
        self.rng = np.random.default_rng(seed)
        self.beats = []

    def packet(self, config, beat0_extra=0, beat1_extra=0):
        beat0, beat1 = model.encode_packet(config, beat0_extra, beat1_extra)
        self.beats.append((1, 0, beat0))
        self.beats.append((1, 1, beat1))

    def raw_packet(self, words):
        for index, word in enumerate(words):
            self.beats.append((1, int(index == len(words) - 1), word))

    def reset(self):
        self.beats.append(model.RESET)

    def frame_beats(self, luma):
        """Luma beats of one frame, tlast on the last beat of each strip."""
        beats = []
        for top in range(0, luma.shape[0], model.STRIP_LINES):
            words = model.strip_to_beats(luma[top:top + model.STRIP_LINES])
            noise = self.rng.integers(0, 1 << 63, words.size, dtype=np.uint64) << np.uint64(1)
            noise |= self.rng.integers(0, 2, words.size, dtype=np.uint64)
            words |= noise & np.uint64(IGNORED_BITS)
            strip = [(0, 0, int(word)) for word in words]
            strip[-1] = (0, 1, strip[-1][2])
            beats.extend(strip)
        return beats

    def frame(self, luma):
        self.beats.extend(self.frame_beats(luma))


def splice(beats, insertions):
    """Insert beat lists at positions of a luma beat list (position, beats)."""
    result = []
    start = 0
    for position, extra in sorted(insertions, key=lambda item: item[0]):
        result.extend(beats[start:position])
        result.extend(extra)
        start = position
    result.extend(beats[start:])
    return result


def with_tlast(beats, positions, value):
    changed = list(beats)
    for position in positions:
        tuser, _, tdata = changed[position]
        changed[position] = (tuser, value, tdata)
    return changed


def packet_beats(config, beat0_extra=0, beat1_extra=0):
    beat0, beat1 = model.encode_packet(config, beat0_extra, beat1_extra)
    return [(1, 0, beat0), (1, 1, beat1)]


def strip_beats(width, lines=64):
    return width * lines // 4


# =====================================================================
# Cases
# =====================================================================


def case_workload():
    config = model.Config(width=512, height=128, w_intra=1, w_inter=200, shift=12,
                          threshold=100000, gain=300)
    stream = Stream(101)
    stream.packet(config)
    scene = Scene(1, 512, 128)
    stream.frame(scene.frame(0))
    stream.frame(scene.frame(1))

    # scene cut: 16x16 tiles of black and white over an inverted scene
    cut = Scene(2, 512, 128, invert=True).frame(0)
    tiles = np.kron(stream.rng.integers(0, 2, (8, 32)), np.ones((16, 16), dtype=np.int64)) * 255
    cut[:, :384] = tiles[:, :384]
    stream.frame(cut)
    return stream.beats, "3 x 512x128", "gap-free frames, panning texture, scene cut in frame 2"


def case_random_a():
    config = model.Config(width=640, height=192, w_intra=2, w_inter=40, shift=11,
                          threshold=5000, gain=-700)
    stream = Stream(102)
    stream.packet(config)
    scene = Scene(3, 640, 192, step=(-32, 16), object_step=(16, -32))
    stream.frame(scene.frame(0))
    stream.frame(scene.frame(1))
    return stream.beats, "2 x 640x192", "motion in both directions, three strips"


def case_random_b():
    config = model.Config(width=768, height=208, w_intra=1, w_inter=16, shift=10,
                          threshold=1000, gain=77)
    stream = Stream(103)
    stream.packet(config)
    scene = Scene(4, 768, 208, step=(48, -80), object_step=(32, 64))
    stream.frame(scene.frame(0))
    stream.frame(scene.frame(1))
    return stream.beats, "2 x 768x208", "short last strip (16 lines) with copied decimated rows"


def case_config_swap():
    first = model.Config(width=1024, height=128, w_intra=1, w_inter=20, shift=12,
                         threshold=3000, gain=500)
    second = model.Config(width=512, height=192, w_intra=3, w_inter=2, shift=2,
                          threshold=123456, gain=-9000)
    stream = Stream(104)
    stream.packet(first)
    wide = Scene(5, 1024, 128)
    stream.frame(wide.frame(0))

    # The packet is split by luma beats of the last strip and completes
    # one beat before the frame ends.
    last_frame = stream.frame_beats(wide.frame(1))
    beat0, beat1 = packet_beats(second)
    end = len(last_frame)
    last_strip = end - strip_beats(1024)
    stream.beats.extend(splice(last_frame, [(last_strip + 1000, [beat0]), (end - 1, [beat1])]))

    tall = Scene(6, 512, 192, step=(-16, -32))
    stream.frame(tall.frame(0))
    stream.frame(tall.frame(1))
    return (stream.beats, "2 x 1024x128, 2 x 512x192",
            "packet in the last strip changes size and gains (DR-3)")


def case_edge_rows():
    config = model.Config(width=512, height=320, w_intra=1, w_inter=28, shift=13,
                          threshold=8000, gain=1000)
    stream = Stream(105)
    stream.packet(config)
    scene = Scene(7, 512, 320, step=(-64, 32), object_step=(48, 16))
    for number in range(3):
        luma = scene.frame(number)
        luma[:16, :] = 200 - 40 * number
        luma[-16:, :] = 30 + 50 * number
        stream.frame(luma)
    return stream.beats, "3 x 512x320", "bank of row 0 moves by 3 each frame, edge rows (DR-4)"


def case_malformed():
    config = model.Config(width=512, height=128, w_intra=2, w_inter=30, shift=4,
                          threshold=40000, gain=-1200)
    later = model.Config(width=512, height=128, w_intra=1, w_inter=60, shift=14,
                         threshold=0, gain=2500)
    ignored = model.Config(width=512, height=128, w_intra=9, w_inter=9, shift=0,
                           threshold=7, gain=32767)
    stream = Stream(106)
    good0, good1 = model.encode_packet(config)

    # packets of one and three beats
    stream.raw_packet([good1])
    stream.raw_packet([good0, good1, good1])

    # sizes out of range
    for width, height in ((500, 128), (7744, 128), (512, 120), (512, 4336), (520, 128), (512, 136)):
        stream.packet(model.Config(width=width, height=height))

    # valid packet with reserved bits set
    stream.packet(config, beat0_extra=0xFFE0_0000_E000_E000, beat1_extra=0xFFFF_0000_0000_0000)

    scene = Scene(8, 512, 128, step=(32, 16))
    first = stream.frame_beats(scene.frame(0))
    first = with_tlast(first, (10, 4000), 1)
    first = with_tlast(first, [strip_beats(512) - 1], 0)
    later0, later1 = packet_beats(later)
    first = splice(first, [
        (100, [later0]),
        (3000, [later1]),
        (3500, [(1, 1, good0)]),
        (5000, [(1, 0, good0)]),
        (5500, [(1, 0, good0)]),
        (6000, [(1, 1, good1)]),
        (9000, packet_beats(model.Config(width=7744))),
    ])
    stream.beats.extend(first)

    # A packet that completes after frame 1 has started does not apply to it.
    second = stream.frame_beats(scene.frame(1))
    second = with_tlast(second, range(20, 20 + 14 * 300, 300), 1)
    second = with_tlast(second, [len(second) - 1], 0)
    ignored0, ignored1 = packet_beats(ignored)
    insertions = [(5, [ignored1]), (1, [ignored0])]
    insertions += [(200 + 50 * index, [(1, 1, good0)]) for index in range(14)]
    insertions += [(2000 + 50 * index, packet_beats(model.Config(width=448)))
                   for index in range(12)]
    stream.beats.extend(splice(second, insertions))
    return stream.beats, "2 x 512x128", "bad packets, sizes and tlast, counters saturate"


def case_reset_mid():
    config = model.Config(width=512, height=128, w_intra=1, w_inter=24, shift=12,
                          threshold=6000, gain=400)
    after = model.Config(width=512, height=128, w_intra=2, w_inter=36, shift=3,
                         threshold=100, gain=-50)
    stream = Stream(107)
    stream.packet(config)
    scene = Scene(9, 512, 128, step=(16, -16))
    stream.frame(scene.frame(0))
    stream.raw_packet([0x1234])

    # The reset cuts frame 1 inside strip 1, with a packet half received.
    cut = stream.frame_beats(scene.frame(1))[:strip_beats(512) + 37]
    stream.beats.extend(cut)
    stream.beats.append((1, 0, model.encode_packet(config)[0]))
    stream.reset()

    stream.packet(after)
    scene = Scene(10, 512, 128, step=(-16, 32))
    stream.frame(scene.frame(0))
    stream.frame(scene.frame(1))
    return stream.beats, "1.5 + 2 x 512x128", "reset inside frame 1 with a packet half received"


def case_narrow():
    config = model.Config(width=512, height=128, w_intra=0, w_inter=255, shift=0,
                          threshold=0, gain=-32768)
    stream = Stream(108)
    stream.packet(config)
    stream.frame(np.zeros((128, 512), dtype=np.uint8))

    # Against the black frame every offset has the same SAD, 4080 where
    # the current region is white. The second pair repeats the patterns
    # shifted, so that several offsets match exactly.
    for number in range(2):
        luma = np.zeros((128, 512), dtype=np.uint8)
        luma[:64, :256] = 255
        luma[:64, 256:384] = checkerboard(64, 128, 1, phase=number)
        luma[:64, 384:512] = checkerboard(64, 128, 16, phase=16 * number)
        luma[64:, :] = checkerboard(64, 512, 32, phase=32 * number)
        stream.frame(luma)

    # A one-sample checkerboard of 30 and 250 decimates to 140, a level that
    # frame 2 lacks, so frame 3 refreshes. Frame 4 keeps the checkerboard only
    # in its left half, beside flat 140, so it matches frame 3 exactly at about
    # half the cost. Its refresh stays clear and its offset saturates high,
    # which it does only when taken from the cost that frame 3 kept.
    fine = np.where(checkerboard(128, 512, 1) > 0, 250, 30).astype(np.uint8)
    stream.frame(fine)
    luma = np.full((128, 512), 140, dtype=np.uint8)
    luma[:, :256] = fine[:, :256]
    stream.frame(luma)
    return (stream.beats, "5 x 512x128",
            "all 0, all 255 and checkerboards, ties, saturation, cost kept through a refresh")


def case_long_1920():
    stream = Stream(201)
    stream.packet(model.Config(width=1920, height=1088, w_intra=1, w_inter=32, shift=8,
                               threshold=200000, gain=256))
    scene = Scene(11, 1920, 1088)
    stream.frame(scene.frame(0))
    stream.frame(scene.frame(1))
    return stream.beats, "2 x 1920x1088", "bank of row 0 fixed at 0"


def case_long_1280():
    stream = Stream(202)
    stream.packet(model.Config(width=1280, height=720, w_intra=1, w_inter=32, shift=8,
                               threshold=100000, gain=-256))
    scene = Scene(12, 1280, 720, step=(-32, 48))
    for number in range(3):
        stream.frame(scene.frame(number))
    return stream.beats, "3 x 1280x720", "bank of row 0 moves by 14 each frame"


def case_long_7680():
    stream = Stream(203)
    stream.packet(model.Config(width=7680, height=128, w_intra=1, w_inter=32, shift=9,
                               threshold=0, gain=1))

    # A blurred first frame keeps its cost low, so the cost step into
    # the second frame passes the delta clamp.
    scene = Scene(13, 7680, 128, step=(16, 64))
    blurred = box_blur(box_blur(scene.frame(0).astype(np.float64), 16, 0), 16, 1)
    stream.frame(np.clip(blurred, 0, 255).astype(np.uint8))
    stream.frame(scene.frame(1))
    return stream.beats, "2 x 7680x128", "widest frame, 120 regions, intra sum and delta saturate"


def case_ring_wrap():
    # Hd = 68 is a multiple of 17, so frame 1 finds row 0 of its reference
    # in bank 0 and the bottom edge row in bank 16.
    stream = Stream(109)
    stream.packet(model.Config(width=512, height=1040, w_intra=1, w_inter=24, shift=10,
                               threshold=60000, gain=200))
    tall = Scene(16, 512, 1040, step=(16, -32), object_step=(32, 16))
    stream.frame(tall.frame(0))
    stream.frame(tall.frame(1))

    # Binary noise after a flat frame saturates the strip intra sum and drives
    # the cost delta past the high clamp, and the next frame drives it past the
    # low clamp. Strip 1 of that frame is textured, so it keeps refresh clear
    # and carries the clamped offset, while the flat strip 0 refreshes.
    stream.packet(model.Config(width=1536, height=128, w_intra=1, w_inter=1, shift=9,
                               threshold=0, gain=1))
    stream.frame(np.full((128, 1536), 77, dtype=np.uint8))
    stream.frame((stream.rng.integers(0, 2, (128, 1536)) * 255).astype(np.uint8))
    luma = np.full((128, 1536), 180, dtype=np.uint8)
    luma[64:] = Scene(18, 1536, 128).frame(0)[64:]
    stream.frame(luma)

    stream.packet(model.Config(width=512, height=128))
    stream.frame(Scene(17, 512, 128).frame(0))

    # Frame 10 of the 512x144 run starts at ring row 288, so its rows and
    # the reference of frame 11 cross the end of the ring.
    stream.packet(model.Config(width=512, height=144, w_intra=1, w_inter=24, shift=10,
                               threshold=20000, gain=-600))
    scene = Scene(14, 512, 144, step=(8, 24), object_step=(8, -16))
    for number in range(12):
        stream.frame(scene.frame(number))
    return (stream.beats, "2 x 512x1040, 3 x 1536x128, 512x128, 12 x 512x144",
            "ring wraps, Hd = 68, intra sum and cost delta saturate")


def case_pan():
    stream = Stream(110)
    stream.packet(model.Config(width=1024, height=128, w_intra=1, w_inter=8, shift=10,
                               threshold=5000, gain=300))

    # The whole frame moves left by 96 samples, so the best offset is dx = 6
    # everywhere. In regions 6 and 7 that window spans two ring words.
    rng = np.random.default_rng(15)
    width = 1024 + 96 * 5
    canvas = 0.5 * smooth_noise(rng, 128, width, 8) + 0.5 * rng.integers(0, 256, (128, width))
    canvas = np.clip(1.5 * (canvas - 128) + 128, 0, 255).astype(np.uint8)
    for number in range(5):
        stream.frame(canvas[:, 96 * number:96 * number + 1024])
    return stream.beats, "5 x 1024x128", "uniform pan, best windows across two ring words"


def clamp_shift(image, rows, columns):
    """The image moved up and left, with its bottom and right edges replicated."""
    height, width = image.shape
    row_index = np.minimum(np.arange(height) + rows, height - 1)
    column_index = np.minimum(np.arange(width) + columns, width - 1)
    return image[row_index][:, column_index]


def case_edge_sizes():
    # Each size puts the right edge at another lane of a ring word (Wd mod
    # 32 = 4, 12, 20, 28 and 28 in the third word) and the bottom edge after
    # 16, 48, 32, 64 and 64 lines of the last strip. The second frame is the
    # first moved up and left by whole 16x16 blocks with replicated edges,
    # so the exact match of the last regions of the last strip lies across
    # the right and bottom edges.
    sizes = ((576, 144, 2, 3), (704, 176, 3, 6), (832, 160, 1, 7),
             (960, 192, 4, 2), (1472, 128, 8, 5))
    stream = Stream(111)
    for width, height, rows, columns in sizes:
        stream.packet(model.Config(width=width, height=height, w_intra=1, w_inter=16,
                                   shift=10, threshold=4000, gain=150))
        blocks = stream.rng.integers(0, 256, (height // 16, width // 16))
        first = np.kron(blocks, np.ones((16, 16), dtype=np.int64)).astype(np.uint8)
        stream.frame(first)
        stream.frame(clamp_shift(first, 16 * rows, 16 * columns))
    return (stream.beats, "2 x 576x144, 704x176, 832x160, 960x192, 1472x128",
            "right edge at four ring word lanes, short last strips")


CASES = {
    "workload":    case_workload,
    "random_a":    case_random_a,
    "random_b":    case_random_b,
    "config_swap": case_config_swap,
    "edge_rows":   case_edge_rows,
    "malformed":   case_malformed,
    "reset_mid":   case_reset_mid,
    "narrow":      case_narrow,
    "ring_wrap":   case_ring_wrap,
    "pan":         case_pan,
    "edge_sizes":  case_edge_sizes,
}

LONG_CASES = {
    "long_1920x1088": case_long_1920,
    "long_1280x720":  case_long_1280,
    "long_7680x128":  case_long_7680,
}

# =====================================================================
# Output
# =====================================================================


def default_lanes():
    if TOP_RTL.exists():
        match = re.search(r"parameter\s+int\s+INTRA_LANES\s*=\s*(\d+)", TOP_RTL.read_text())
        if match:
            return int(match.group(1))
    return DEFAULT_LANES


def write_cases(cases, folder, lanes):
    folder.mkdir(parents=True, exist_ok=True)
    rows = []
    for name, build in cases.items():
        start = time.time()
        beats, frames, purpose = build()
        records = model.run(beats, lanes)
        model.write_input(folder / f"{name}.in", beats)
        model.write_expected(folder / f"{name}.exp", records)
        size = (folder / f"{name}.in").stat().st_size + (folder / f"{name}.exp").stat().st_size
        rows.append((name, frames, purpose, len(beats), len(records), size))
        print(f"{name:16s} {len(beats):8d} beats {len(records):6d} records "
              f"{size / 1e6:6.2f} MB {time.time() - start:6.1f} s")
    return rows


def write_readme(folder, rows, lanes, command):
    header = ("Case", "Frames", "Exercises", "Beats in", "Beats out")
    table = [header] + [(name, frames, purpose, str(beats), str(results))
                        for name, frames, purpose, beats, results, _ in rows]
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    text = [
        ".. " + "=" * 69,
        ".. README.rst : Sundance-SCD testbench cases",
        ".. " + "=" * 69,
        "",
        "=======================",
        "Sundance-SCD Test Cases",
        "=======================",
        "",
        f"These files were generated by ``{command}`` with INTRA_LANES = {lanes}.",
        "They must be generated again whenever the model or the lane count changes.",
        "",
        "1. Files",
        "========",
        "",
        "Each case has an input stream ``NAME.in`` and the expected results",
        "``NAME.exp``, one beat a line, read with ``$readmemh``. An input line",
        "holds 17 hex digits, of which the first is {pix_tuser, pix_tlast} and",
        "the other 16 are ``pix_tdata``. An expected line holds ``res_tlast`` and",
        "then ``res_tdata``. A line starting with ``E`` is a reset point and",
        "``F0000000000000000`` ends the file. Before a reset point the received",
        "beats must be a prefix of the expected ones, and after it they must",
        "match exactly.",
        "",
        "2. Cases",
        "========",
        "",
        "The cases are listed in the following table. The frame content is",
        "fixed by seeds in the generator.",
        "",
        rule,
        line(header),
        rule,
    ]
    text += [line(row) for row in table[1:]]
    text += [
        rule,
        "",
        "The longer cases (1920x1088, 1280x720 and 7680x128) are not kept here.",
        "They are written into a build folder by ``make test-long``.",
        "",
    ]
    (folder / "README.rst").write_text("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description="Write the Sundance-SCD test cases.")
    parser.add_argument("--lanes", type=int, default=None, help="intra lanes (2 to 8)")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--long", type=pathlib.Path, default=None, metavar="FOLDER",
                        help="write the longer cases into FOLDER instead")
    parser.add_argument("--only", nargs="*", default=None, help="case names")
    arguments = parser.parse_args()

    lanes = arguments.lanes if arguments.lanes is not None else default_lanes()
    if not 2 <= lanes <= 8:
        parser.error("the lane count must be 2 to 8")

    start = time.time()
    if arguments.long is not None:
        cases = LONG_CASES
        folder = arguments.long
    else:
        cases = CASES
        folder = arguments.out
    if arguments.only:
        cases = {name: cases[name] for name in arguments.only}
    rows = write_cases(cases, folder, lanes)
    if arguments.long is None and arguments.only is None:
        command = "python3 model/gen_cases.py"
        if arguments.lanes is not None:
            command += f" --lanes {lanes}"
        write_readme(folder, rows, lanes, command)
    print(f"{len(rows)} cases, INTRA_LANES = {lanes}, {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
