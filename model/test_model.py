# =====================================================================
# test_model.py : hand-worked checks of the reference model
# =====================================================================

import numpy as np
import pytest

import scd_model as model

# =====================================================================
# Helpers
# =====================================================================


def luma_beats(luma):
    beats = []
    for top in range(0, luma.shape[0], 64):
        words = model.strip_to_beats(luma[top:top + 64])
        strip = [(0, 0, int(word)) for word in words]
        strip[-1] = (0, 1, strip[-1][2])
        beats.extend(strip)
    return beats


def flat_frame(value=100, width=512, height=128):
    return luma_beats(np.full((height, width), value, dtype=np.uint8))


def packet(**fields):
    beat0, beat1 = model.encode_packet(model.Config(**fields))
    return [(1, 0, beat0), (1, 1, beat1)]


def strip_records(records):
    """(first, second, region count) of every strip record, resets skipped."""
    result = []
    regions = 0
    for index, record in enumerate(records):
        if record == model.RESET:
            continue
        kind = record[1] >> 62
        if kind == 0b01:
            regions += 1
        elif kind == 0b11:
            result.append((records[index - 1][1], record[1], regions))
            regions = 0
    return result


def errors(second):
    return ((second >> 8) & 15, (second >> 4) & 15, second & 15)


# Neighbors used by the predictor tests: top p[x][-1] = 16 + 8x,
# left p[-1][y] = 100 - 4y, corner 60, and p[-1][8..15] substituted
# with p[-1][7] = 72 as the model does for a block whose bottom left
# is missing.
TOP = np.array([[60] + [16 + 8 * x for x in range(16)]])
LEFT = np.array([[60] + [100 - 4 * y for y in range(8)] + [72] * 8])

# =====================================================================
# Beats and decimation
# =====================================================================


def test_beat_layout_and_ignored_bits():
    words = np.zeros(16 * 64, dtype=np.uint64)
    # block 1, row 3, columns 4 to 7: beat 16 + 2 * 3 + 1
    sample = (0x3F << 10) | (0xA5 << 2) | 0x3
    words[16 + 7] = np.uint64(sample << 16 * 2)
    luma = model.strip_from_beats(words, 512, 8)
    assert luma[3, 8 + 6] == 0xA5
    assert np.count_nonzero(luma) == 1


def test_decimation_rounding():
    luma = np.zeros((64, 512), dtype=np.uint8)
    luma[0, 16] = 127                   # sum 127 -> 0
    luma[0, 32] = 128                   # sum 128 -> 1, a half rounds up
    luma[0, 48:50] = [255, 128]         # sum 383 -> 1
    luma[0, 64:66] = [255, 129]         # sum 384 -> 2
    luma[16:32, 0:16] = 255             # sum 65280 -> 255
    rows = model.decimate_strip(luma)
    assert rows[0, :5].tolist() == [0, 0, 1, 1, 2]
    assert rows[1, 0] == 255


def test_short_strip_copies_last_row():
    luma = np.zeros((16, 512), dtype=np.uint8)
    luma[:, :16] = 77
    rows = model.decimate_strip(luma)
    assert rows.shape == (4, 32)
    assert rows[:, 0].tolist() == [77, 77, 77, 77]
    assert rows[:, 1].tolist() == [0, 0, 0, 0]

# =====================================================================
# Region search
# =====================================================================


def test_sad_equal_everywhere_takes_zero_offset():
    reference = np.full((8, 32), 50, dtype=np.int32)
    current = np.full((4, 32), 53, dtype=np.int32)
    sad, dx, dy = model.search_strip(current, reference, 0)
    assert sad.tolist() == [48] * 8
    assert dx.tolist() == [0] * 8
    assert dy.tolist() == [0] * 8


def test_sad_tie_break():
    # Region 2 of strip 1 (x0 = 8, y0 = 4) holds 0 to 15. Exact copies
    # sit at (dx, dy) = (0, -4), (4, 0) and (-4, 0), all with
    # |dx| + |dy| = 4.
    patch = np.arange(16, dtype=np.int32).reshape(4, 4)
    current = np.full((4, 32), 100, dtype=np.int32)
    current[:, 8:12] = patch
    reference = np.full((8, 32), 100, dtype=np.int32)
    reference[0:4, 8:12] = patch
    reference[4:8, 12:16] = patch
    reference[4:8, 4:8] = patch
    sad, dx, dy = model.search_strip(current, reference, 1)
    assert (sad[2], dx[2], dy[2]) == (0, 0, -4)

    # without the vertical copy, the lower dx wins
    reference[0:4, 8:12] = 100
    sad, dx, dy = model.search_strip(current, reference, 1)
    assert (sad[2], dx[2], dy[2]) == (0, -4, 0)

    # a smaller offset beats a lower dy at equal SAD
    reference[0:4, 9:13] = patch
    sad, dx, dy = model.search_strip(current, reference, 1)
    assert (sad[2], dx[2], dy[2]) == (0, -4, 0)


def test_search_clamps_rows_and_columns():
    # Row -1 and column -1 replicate row 0 and column 0, so a frame
    # shifted down and right by one matches at (-1, -1) at the corner.
    rng = np.random.default_rng(5)
    reference = rng.integers(0, 256, (8, 32)).astype(np.int32)
    current = np.empty((4, 32), dtype=np.int32)
    padded = np.pad(reference, 1, mode="edge")
    current[:] = padded[0:4, 0:32]
    sad, dx, dy = model.search_strip(current, reference, 0)
    assert (sad[0], dx[0], dy[0]) == (0, -1, -1)

def test_search_matches_direct_formula():
    rng = np.random.default_rng(9)
    reference = rng.integers(0, 256, (8, 32))
    current = np.roll(reference[3:7], 3, axis=1) + rng.integers(-2, 3, (4, 32))
    current = np.clip(current, 0, 255)
    current[:, 16:24] = 77
    sad, dx, dy = model.search_strip(current, reference, 1)
    for region in range(8):
        best = None
        for offset_y in range(-8, 9):
            for offset_x in range(-32, 32):
                total = 0
                for i in range(4):
                    for j in range(4):
                        y = min(max(4 + i + offset_y, 0), 7)
                        x = min(max(4 * region + j + offset_x, 0), 31)
                        total += abs(int(current[i, 4 * region + j]) - int(reference[y, x]))
                key = (total, abs(offset_x) + abs(offset_y), offset_y + 8, offset_x + 32)
                if best is None or key < best[0]:
                    best = (key, offset_x, offset_y)
        assert (sad[region], dx[region], dy[region]) == (best[0][0], best[1], best[2])


# =====================================================================
# Intra prediction
# =====================================================================


def test_substitution_all_missing():
    band = np.full((8, 512), 9, dtype=np.int32)
    left, top = model.block_neighbors(band, None, 0)
    assert (left[0] == 128).all() and (top[0] == 128).all()


def test_substitution_left_only():
    band = np.zeros((8, 512), dtype=np.int32)
    band[:, 7] = np.arange(10, 18)
    left, top = model.block_neighbors(band, None, 0)
    assert left[1].tolist() == [10] + list(range(10, 18)) + [17] * 8
    assert top[1].tolist() == [10] * 17


def test_substitution_top_only():
    band = np.zeros((8, 512), dtype=np.int32)
    above = np.arange(512) % 251 + 5
    left, top = model.block_neighbors(band, above, 3)
    assert left[0].tolist() == [5] * 17
    assert top[0].tolist() == [5] + list(range(5, 21))


def test_substitution_last_column():
    band = np.zeros((8, 512), dtype=np.int32)
    band[:, 503] = 40
    above = np.arange(512) % 200
    left, top = model.block_neighbors(band, above, 1)
    # corner p[-1][-1] is above[503]; top right repeats p[7][-1]
    assert top[63].tolist() == [103] + list(range(104, 112)) + [111] * 8
    assert left[63].tolist() == [103] + [40] * 16


PLANAR = [
    [60, 63, 65, 67, 69, 72, 74, 76],
    [62, 64, 66, 68, 70, 72, 74, 76],
    [64, 66, 67, 69, 71, 73, 74, 76],
    [66, 67, 69, 70, 72, 73, 75, 76],
    [67, 69, 70, 71, 72, 74, 75, 76],
    [69, 70, 71, 72, 73, 74, 75, 76],
    [71, 72, 72, 73, 74, 75, 75, 76],
    [73, 73, 74, 74, 75, 75, 76, 76],
]

DC = [
    [62, 55, 57, 59, 61, 63, 65, 67],
    [73, 65, 65, 65, 65, 65, 65, 65],
    [72, 65, 65, 65, 65, 65, 65, 65],
    [71, 65, 65, 65, 65, 65, 65, 65],
    [70, 65, 65, 65, 65, 65, 65, 65],
    [69, 65, 65, 65, 65, 65, 65, 65],
    [68, 65, 65, 65, 65, 65, 65, 65],
    [67, 65, 65, 65, 65, 65, 65, 65],
]

VERTICAL = [
    [36, 24, 32, 40, 48, 56, 64, 72],
    [34, 24, 32, 40, 48, 56, 64, 72],
    [32, 24, 32, 40, 48, 56, 64, 72],
    [30, 24, 32, 40, 48, 56, 64, 72],
    [28, 24, 32, 40, 48, 56, 64, 72],
    [26, 24, 32, 40, 48, 56, 64, 72],
    [24, 24, 32, 40, 48, 56, 64, 72],
    [22, 24, 32, 40, 48, 56, 64, 72],
]

# ref[-4..8] = 72, 76, 84, 96, 60, 16, 24, ..., 72 (invAngle -630)
MODE_22 = [
    [34, 21, 29, 37, 45, 53, 61, 69],
    [52, 18, 26, 34, 42, 50, 58, 66],
    [68, 26, 22, 30, 38, 46, 54, 62],
    [83, 44, 19, 27, 35, 43, 51, 59],
    [96, 61, 17, 24, 32, 40, 48, 56],
    [91, 76, 35, 21, 29, 37, 45, 53],
    [86, 90, 53, 17, 25, 33, 41, 49],
    [82, 93, 69, 27, 22, 30, 38, 46],
]


@pytest.mark.parametrize("mode, expected", [
    (model.MODE_PLANAR, PLANAR),
    (model.MODE_DC, DC),
    (26, VERTICAL),
    (22, MODE_22),
])
def test_predictor_tables(mode, expected):
    assert model.predict(mode, LEFT, TOP)[0].tolist() == expected


def test_mode_10():
    pred = model.predict(10, LEFT, TOP)[0]
    assert pred[0].tolist() == [78 + 4 * x for x in range(8)]
    for y in range(1, 8):
        assert pred[y].tolist() == [100 - 4 * y] * 8


def test_mode_18():
    pred = model.predict(18, LEFT, TOP)[0]
    for y in range(8):
        for x in range(8):
            if x > y:
                expected = 16 + 8 * (x - y - 1)
            elif x < y:
                expected = 100 - 4 * (y - x - 1)
            else:
                expected = 60
            assert pred[y, x] == expected


def test_mode_2_and_34():
    left_value = [100 - 4 * y for y in range(8)] + [72] * 8
    diagonal_down = model.predict(2, LEFT, TOP)[0]
    diagonal_up = model.predict(34, LEFT, TOP)[0]
    for y in range(8):
        for x in range(8):
            assert diagonal_down[y, x] == left_value[x + y + 1]
            assert diagonal_up[y, x] == 16 + 8 * (x + y + 1)


def test_edge_filters_clip_and_floor():
    top = np.array([[0] + [255] * 16])
    left = np.array([[0] + [255] * 16])
    assert (model.predict(26, left, top)[0] == 255).all()

    top = np.array([[200] + [0] * 16])
    left = np.array([[200] + [10] * 16])
    pred = model.predict(10, left, top)[0]
    assert pred[0].tolist() == [0] * 8
    assert (pred[1:] == 10).all()

    # (0 - 255) >> 1 is -128, so the filtered row is 127
    top = np.array([[255] + [0] * 16])
    left = np.array([[255] + [255] * 16])
    assert model.predict(10, left, top)[0, 0].tolist() == [127] * 8

# =====================================================================
# SATD and block cost
# =====================================================================


def test_satd_known_residuals():
    assert model.satd(np.ones((8, 8))) == 16
    single = np.zeros((8, 8))
    single[5, 2] = 3
    assert model.satd(single) == 48
    # e(y, x) = x: H v = (28, -4, -8, 0, -16, 0, 0, 0), times 8
    ramp = np.tile(np.arange(8), (8, 1))
    assert model.satd(ramp) == 112
    assert model.satd(np.zeros((8, 8))) == 0


def test_block_cost_uses_first_lanes():
    # vertical stripes are predicted exactly by mode 26 (third lane)
    luma = np.zeros((16, 512), dtype=np.uint8)
    luma[:, 1::2] = 200
    with_vertical = model.block_costs(luma[8:], luma[7], 1, 3)
    without = model.block_costs(luma[8:], luma[7], 1, 2)
    assert with_vertical[0, 5] == 0
    assert without[0, 5] > 0

# =====================================================================
# Strip logic
# =====================================================================


@pytest.mark.parametrize("cost, previous, gain, shift, expected", [
    (103, 100, 5, 2, 4),                   # 15 / 4 = 3.75
    (97, 100, 5, 2, -4),                   # -15 / 4 = -3.75
    (101, 100, 2, 2, 1),                   # 0.5 rounds up
    (99, 100, 2, 2, 0),                    # -0.5 rounds up
    (97, 100, 2, 2, -1),                   # -1.5 rounds up
    (107, 100, -3, 0, -21),                # shift 0
    (1000, 0, 100, 0, 32767),              # output saturates
    (0, 1000, 100, 0, -32768),
    ((1 << 24) - 1, 0, 1, 10, 8192),       # delta saturates at 2^23 - 1
    (0, (1 << 24) - 1, 1, 10, -8192),      # and at -2^23
    ((1 << 24) - 1, 0, 32767, 31, 128),
])
def test_budget_offset(cost, previous, gain, shift, expected):
    assert model.budget_offset(cost, previous, gain, shift) == expected


def test_refresh_without_overflow():
    config = model.Config(w_intra=255, w_inter=255, threshold=0xFFFFFFFF)
    assert model.refresh_flag(1, model.SUM_MAX, model.SUM_MAX, config) == 0
    config = model.Config(w_intra=0, w_inter=1, threshold=0)
    assert model.refresh_flag(1, 500, 1, config) == 1
    assert model.refresh_flag(1, 500, 0, config) == 0
    assert model.refresh_flag(0, 500, 0, config) == 1


def test_refreshed_strip_has_no_offset():
    # Frame 1 refreshes strip 0 (100 to 200) and turns strip 1 into a
    # checkerboard of mean 100, which keeps an exact match. Frame 2 does the
    # same to strip 0 at mean 200.
    beats = packet(width=512, height=128, w_intra=1, w_inter=64, shift=2, threshold=0, gain=1)
    grid = np.add.outer(np.arange(128), np.arange(512)) % 2 == 1
    flat = np.full((128, 512), 100, dtype=np.uint8)
    cut = flat.copy()
    cut[:64] = 200
    cut[64:] = np.where(grid[64:], 110, 90)
    after = cut.copy()
    after[:64] = np.where(grid[:64], 210, 190)
    for luma in (flat, cut, after):
        beats += luma_beats(luma)
    strips = strip_records(model.run(beats, 6))
    refresh = [(first >> 45) & 1 for first, _, _ in strips]
    offset = [((first >> 24) + 0x8000) % 0x10000 - 0x8000 for first, _, _ in strips]
    cost = [first & model.SUM_MAX for first, _, _ in strips]
    assert refresh == [1, 1, 1, 0, 0, 0]

    # the old rule would give strip 0 of frame 1 an offset
    assert model.budget_offset(cost[2], cost[0], 1, 2) != 0
    assert offset[2] == 0
    assert offset[3] == model.budget_offset(cost[3], cost[1], 1, 2) != 0

    # the refreshed strip still keeps its cost for the next frame
    assert offset[4] == model.budget_offset(cost[4], cost[2], 1, 2)
    assert offset[4] != model.budget_offset(cost[4], cost[0], 1, 2)
    assert offset[5] == model.budget_offset(cost[5], cost[3], 1, 2)

# =====================================================================
# Records
# =====================================================================


def test_region_record_layout():
    word = model.region_record(3, 5, 1, 0x1FFFFF, 0xABC, -32, -8)
    assert word == (1 << 62 | 3 << 55 | 5 << 48 | 1 << 47 | 0x1FFFFF << 26
                    | 0xABC << 14 | 0x20 << 8 | 0x18)


def test_strip_record_layout():
    first, second = model.strip_record(67, 257, 1, 0, 1, -2, 0xFFFFFF, 0x123456, (15, 2, 9))
    assert first == 2 << 62 | 67 << 55 | 1 << 47 | 1 << 46 | 1 << 44 | 0xFFFE << 24 | 0xFFFFFF
    assert second == 3 << 62 | 67 << 55 | 0x123456 << 12 | 15 << 8 | 2 << 4 | 9

# =====================================================================
# Packets, errors and frames
# =====================================================================


def test_packet_decode():
    beat0 = 0xFFE0_0000_E000_E000 | 1 << 48 | 7 << 40 | 9 << 32 | 144 << 16 | 576
    beat1 = 0xFFFF_0000_0000_0000 | 0x8001 << 32 | 0xFFFFFFFE
    config = model.decode_packet(beat0, beat1)
    assert config == model.Config(width=576, height=144, w_intra=9, w_inter=7, shift=1,
                                  threshold=0xFFFFFFFE, gain=-32767)


@pytest.mark.parametrize("width, height, valid", [
    (512, 128, True), (7680, 4320, True), (576, 144, True),
    (500, 128, False), (7744, 128, False), (520, 128, False),
    (512, 120, False), (512, 4336, False), (512, 136, False), (448, 128, False),
])
def test_packet_size_range(width, height, valid):
    beat0, beat1 = model.encode_packet(model.Config(width=width, height=height))
    assert (model.decode_packet(beat0, beat1) is not None) == valid


def test_packet_rules():
    beats = []
    beats += [(1, 1, 0)]                                  # one beat
    beats += [(1, 0, 0), (1, 0, 0), (1, 1, 0)]            # three beats
    beats += packet(width=500, height=128)                # size
    beats += packet(width=576, height=128)                # valid
    first = flat_frame(width=576)

    # A packet split by luma beats completes inside frame 0 and
    # applies to frame 1. One completing after frame 1 starts waits.
    split = packet(width=640, height=128)
    first = first[:10] + split[:1] + first[10:20] + split[1:] + first[20:]
    second = flat_frame(width=640)
    late = packet(width=704, height=128)
    second = second[:1] + late + second[1:]
    records = model.run(beats + first + second, 6)
    strips = strip_records(records)
    assert [regions for _, _, regions in strips] == [9, 9, 10, 10]
    assert [errors(second) for _, second, _ in strips] == [(2, 1, 0)] * 4


def test_framing_errors_and_saturation():
    beats = packet(width=512, height=128)
    frame = [list(beat) for beat in flat_frame()]
    frame[5][1] = 1                       # tlast inside strip 0
    frame[8191][1] = 0                    # strip 0 ends without tlast
    for index in range(8300, 8300 + 20):  # 20 more in strip 1
        frame[index][1] = 1
    beats += [tuple(beat) for beat in frame]
    beats += [(1, 1, 0)] * 17
    beats += flat_frame()
    strips = strip_records(model.run(beats, 6))
    assert [errors(second) for _, second, _ in strips] == [
        (0, 0, 2), (0, 0, 15), (15, 0, 15), (15, 0, 15)]


def test_reference_and_frame_numbers():
    beats = packet(width=512, height=128)
    beats += flat_frame() + flat_frame()
    beats += packet(width=512, height=192)
    beats += flat_frame(height=192)
    beats += packet(width=512, height=128)
    beats += flat_frame()
    beats += packet(width=512, height=128)                # same size again
    beats += flat_frame()
    strips = strip_records(model.run(beats, 6))
    valid = [(first >> 46) & 1 for first, _, _ in strips]
    frames = [(first >> 47) & 0xFF for first, _, _ in strips]
    last = [(first >> 44) & 1 for first, _, _ in strips]
    assert valid == [0, 0, 1, 1, 0, 0, 0, 0, 0, 1, 1]
    assert frames == [0, 0, 1, 1, 2, 2, 2, 3, 3, 4, 4]
    assert last == [0, 1, 0, 1, 0, 0, 1, 0, 1, 0, 1]


def test_reset_restarts_everything():
    beats = packet(width=512, height=128)
    beats += [(1, 1, 0)]
    beats += flat_frame()
    beats += flat_frame()[:100]
    beats += [(1, 0, 0)]                                   # half a packet
    beats += [model.RESET]
    beats += packet(width=512, height=128)
    beats += flat_frame()
    records = model.run(beats, 6)
    assert records.count(model.RESET) == 1
    cut = records.index(model.RESET)
    before = strip_records(records[:cut])
    after = strip_records(records[cut + 1:])
    assert [errors(second) for _, second, _ in before] == [(1, 0, 0)] * 2
    assert [errors(second) for _, second, _ in after] == [(0, 0, 0)] * 2
    assert [(first >> 46) & 1 for first, _, _ in after] == [0, 0]
    assert [(first >> 47) & 0xFF for first, _, _ in after] == [0, 0]


def test_reset_values_apply_without_packet():
    # 1920 wide: 30 regions a strip
    beats = luma_beats(np.full((64, 1920), 30, dtype=np.uint8)) + flat_frame()[:5]
    strips = strip_records(model.run(beats, 6))
    assert len(strips) == 1 and strips[0][2] == 30


def test_case_file_round_trip(tmp_path):
    beats = packet(width=512, height=128) + flat_frame() + [model.RESET] + [(1, 1, 5)]
    model.write_input(tmp_path / "case.in", beats)
    assert model.read_input(tmp_path / "case.in") == beats
    lines = (tmp_path / "case.in").read_text().splitlines()
    assert lines[0][0] == "2" and len(lines[0]) == 17
    assert lines[2][0] == "0" and lines[8193][0] == "1"
    assert lines[-3:] == ["E0000000000000000", "30000000000000005", "F0000000000000000"]
