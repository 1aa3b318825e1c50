# =====================================================================
# scd_model.py : bit-exact reference model of Sundance-SCD
# =====================================================================

from dataclasses import dataclass

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

# =====================================================================
# Constants
# =====================================================================

RESET = "reset"

STRIP_LINES   = 64
BLOCK         = 8
REGION        = 64
DECIMATION    = 16
SEARCH_DX     = 32
SEARCH_DY     = 8
SUM_MAX       = (1 << 24) - 1
DELTA_MIN     = -(1 << 23)
DELTA_MAX     = (1 << 23) - 1
OFFSET_MIN    = -32768
OFFSET_MAX    = 32767
COUNTER_MAX   = 15

MODE_PLANAR   = 0
MODE_DC       = 1
LANE_MODES    = (MODE_PLANAR, MODE_DC, 26, 10, 18, 2, 34, 22)

INTRA_PRED_ANGLE = {
    2: 32, 3: 26, 4: 21, 5: 17, 6: 13, 7: 9, 8: 5, 9: 2, 10: 0,
    11: -2, 12: -5, 13: -9, 14: -13, 15: -17, 16: -21, 17: -26,
    18: -32, 19: -26, 20: -21, 21: -17, 22: -13, 23: -9, 24: -5,
    25: -2, 26: 0, 27: 2, 28: 5, 29: 9, 30: 13, 31: 17, 32: 21,
    33: 26, 34: 32,
}
INV_ANGLE = {
    11: -4096, 12: -1638, 13: -910, 14: -630, 15: -482, 16: -390,
    17: -315, 18: -256, 19: -315, 20: -390, 21: -482, 22: -630,
    23: -910, 24: -1638, 25: -4096,
}

# =====================================================================
# Configuration packet
# =====================================================================


@dataclass(frozen=True)
class Config:
    width:     int = 1920
    height:    int = 1088
    w_intra:   int = 1
    w_inter:   int = 32
    shift:     int = 8
    threshold: int = 0
    gain:      int = 256

    @property
    def strips(self):
        return -(-self.height // STRIP_LINES)

    def strip_lines(self, strip):
        if strip < self.strips - 1:
            return STRIP_LINES
        return self.height - STRIP_LINES * (self.strips - 1)


def size_in_range(width, height):
    width_ok = 512 <= width <= 7680 and width % 64 == 0
    height_ok = 128 <= height <= 4320 and height % 16 == 0
    return width_ok and height_ok


def decode_packet(beat0, beat1):
    """Fields of a two-beat packet, or None when the size is out of range."""
    width = beat0 & 0x1FFF
    height = (beat0 >> 16) & 0x1FFF
    if not size_in_range(width, height):
        return None
    gain = (beat1 >> 32) & 0xFFFF
    if gain >= 0x8000:
        gain -= 0x10000
    return Config(
        width=width,
        height=height,
        w_intra=(beat0 >> 32) & 0xFF,
        w_inter=(beat0 >> 40) & 0xFF,
        shift=(beat0 >> 48) & 0x1F,
        threshold=beat1 & 0xFFFFFFFF,
        gain=gain,
    )


def encode_packet(config, beat0_extra=0, beat1_extra=0):
    """The two tdata words of a packet; the extras go into reserved bits."""
    beat0 = (config.width
             | config.height << 16
             | config.w_intra << 32
             | config.w_inter << 40
             | config.shift << 48
             | beat0_extra)
    beat1 = (config.threshold & 0xFFFFFFFF) | (config.gain & 0xFFFF) << 32 | beat1_extra
    return beat0, beat1


# =====================================================================
# Luma beats and decimation
# =====================================================================


def analysis_samples(tdata):
    """Upper eight bits of the four 10-bit samples of each beat."""
    words = np.asarray(tdata, dtype=np.uint64)
    lanes = [(words >> np.uint64(16 * k + 2)) & np.uint64(0xFF) for k in range(4)]
    return np.stack(lanes, axis=-1).astype(np.uint8)


def strip_from_beats(tdata, width, lines):
    samples = analysis_samples(tdata)
    blocks = samples.reshape(lines // BLOCK, width // BLOCK, BLOCK, 2, 4)
    return blocks.transpose(0, 2, 1, 3, 4).reshape(lines, width)


def strip_to_beats(luma):
    """Inverse of strip_from_beats, for 8-bit samples (no extra bits)."""
    lines, width = luma.shape
    blocks = luma.reshape(lines // BLOCK, BLOCK, width // BLOCK, 2, 4).transpose(0, 2, 1, 3, 4)
    samples = blocks.reshape(-1, 4).astype(np.uint64) << np.uint64(2)
    words = np.zeros(samples.shape[0], dtype=np.uint64)
    for k in range(4):
        words |= samples[:, k] << np.uint64(16 * k)
    return words


def decimate_strip(luma):
    """Four decimated rows of one strip, with copies below a short strip."""
    lines, width = luma.shape
    real_rows = lines // DECIMATION
    sums = luma.reshape(real_rows, DECIMATION, width // DECIMATION, DECIMATION)
    sums = sums.sum(axis=(1, 3), dtype=np.int64)
    rows = ((sums + 128) >> 8).astype(np.int32)
    copies = np.repeat(rows[-1:], 4 - real_rows, axis=0)
    return np.concatenate([rows, copies], axis=0)


# =====================================================================
# Region search
# =====================================================================


def search_key(sad, dx, dy):
    return (sad << 17) | ((abs(dx) + abs(dy)) << 11) | ((dy + SEARCH_DY) << 6) | (dx + SEARCH_DX)


def search_strip(current, reference, strip):
    """Best SAD, dx and dy of each region of a strip.

    current: the strip's four decimated rows; reference: the whole
    decimated previous frame (Hd x Wd).
    """
    rows, width = reference.shape
    y0 = 4 * strip
    row_index = np.clip(np.arange(y0 - SEARCH_DY, y0 + 4 + SEARCH_DY), 0, rows - 1)
    column_index = np.clip(np.arange(-SEARCH_DX, width + SEARCH_DX - 1), 0, width - 1)
    window = reference[np.ix_(row_index, column_index)].astype(np.int32)

    # candidates[dy, dx, i, x] = ref(y0 + i + dy, x + dx)
    candidates = sliding_window_view(window, (4, width))
    differences = np.abs(candidates - current[None, None, :, :].astype(np.int32))
    regions = width // 4
    sad = differences.reshape(2 * SEARCH_DY + 1, 2 * SEARCH_DX, 4, regions, 4).sum(axis=(2, 4))

    dy = np.arange(-SEARCH_DY, SEARCH_DY + 1)[:, None, None]
    dx = np.arange(-SEARCH_DX, SEARCH_DX)[None, :, None]
    key = search_key(sad.astype(np.int64), dx, dy)
    best = key.reshape(-1, regions).argmin(axis=0)
    best_dy, best_dx = np.unravel_index(best, (2 * SEARCH_DY + 1, 2 * SEARCH_DX))
    best_sad = sad.reshape(-1, regions)[best, np.arange(regions)]
    return best_sad.astype(np.int64), best_dx - SEARCH_DX, best_dy - SEARCH_DY


# =====================================================================
# Intra prediction (ITU-T H.265, 8.4.4.2, nTbS = 8, bit depth 8)
# =====================================================================
# Neighbor arrays are (N, 17): top[:, x + 1] is p[x][-1] and
# left[:, y + 1] is p[-1][y], for x, y from -1 to 15. Predictions
# are (N, 8, 8), indexed [n, y, x].


def substitute_sequence(sequence, available):
    """Substitution along p[-1][15] .. p[-1][-1], p[0][-1] .. p[15][-1]."""
    sequence = np.array(sequence, dtype=np.int32)
    available = np.asarray(available, dtype=bool)
    none = ~available.any(axis=1)
    first = available.argmax(axis=1)
    rows = np.arange(sequence.shape[0])
    start = np.where(available[:, 0], sequence[:, 0], sequence[rows, first])
    sequence[:, 0] = np.where(none, 128, start)
    for i in range(1, sequence.shape[1]):
        keep = available[:, i] & ~none
        sequence[:, i] = np.where(keep, sequence[:, i], sequence[:, i - 1])
    left = np.concatenate([sequence[:, 16:17], sequence[:, 15::-1]], axis=1)
    top = sequence[:, 16:33]
    return left, top


def predict(mode, left, top):
    left = np.asarray(left, dtype=np.int32)
    top = np.asarray(top, dtype=np.int32)
    count = top.shape[0]
    pred = np.zeros((count, 8, 8), dtype=np.int32)

    def p_top(x):
        return top[:, x + 1]

    def p_left(y):
        return left[:, y + 1]

    if mode == MODE_PLANAR:
        for y in range(8):
            for x in range(8):
                pred[:, y, x] = ((7 - x) * p_left(y) + (x + 1) * p_top(8)
                                 + (7 - y) * p_top(x) + (y + 1) * p_left(8) + 8) >> 4
        return pred

    if mode == MODE_DC:
        dc = (top[:, 1:9].sum(axis=1) + left[:, 1:9].sum(axis=1) + 8) >> 4
        pred[:] = dc[:, None, None]
        pred[:, 0, 0] = (p_left(0) + 2 * dc + p_top(0) + 2) >> 2
        for x in range(1, 8):
            pred[:, 0, x] = (p_top(x) + 3 * dc + 2) >> 2
        for y in range(1, 8):
            pred[:, y, 0] = (p_left(y) + 3 * dc + 2) >> 2
        return pred

    angle = INTRA_PRED_ANGLE[mode]
    vertical = mode >= 18
    main, side = (p_top, p_left) if vertical else (p_left, p_top)

    # ref[x] for x from -8 to 16, stored at x + 8
    ref = np.zeros((count, 25), dtype=np.int32)
    for x in range(0, 9):
        ref[:, x + 8] = main(x - 1)
    if angle < 0:
        if (8 * angle) >> 5 < -1:
            for x in range((8 * angle) >> 5, 0):
                ref[:, x + 8] = side(-1 + ((x * INV_ANGLE[mode] + 128) >> 8))
    else:
        for x in range(9, 17):
            ref[:, x + 8] = main(x - 1)

    for along in range(8):
        index = ((along + 1) * angle) >> 5
        fraction = ((along + 1) * angle) & 31
        for across in range(8):
            if fraction:
                value = ((32 - fraction) * ref[:, across + index + 9]
                         + fraction * ref[:, across + index + 10] + 16) >> 5
            else:
                value = ref[:, across + index + 9]
            if vertical:
                pred[:, along, across] = value
            else:
                pred[:, across, along] = value

    # boundary filters of modes 26 and 10
    if mode == 26:
        for y in range(8):
            pred[:, y, 0] = np.clip(p_top(0) + ((p_left(y) - p_left(-1)) >> 1), 0, 255)
    elif mode == 10:
        for x in range(8):
            pred[:, 0, x] = np.clip(p_left(0) + ((p_top(x) - p_top(-1)) >> 1), 0, 255)
    return pred


HADAMARD = np.array([[1]], dtype=np.int64)
for _ in range(3):
    HADAMARD = np.block([[HADAMARD, HADAMARD], [HADAMARD, -HADAMARD]])


def satd(residual):
    residual = np.asarray(residual, dtype=np.int64)
    transform = HADAMARD @ residual @ HADAMARD
    return (np.abs(transform).sum(axis=(-2, -1)) + 2) >> 2


def block_neighbors(luma, above, block_row):
    """Substituted neighbors of every block of one block row.

    luma is the block row (8 x W); above is the line above (None in
    the first block row of the frame).
    """
    width = luma.shape[1]
    blocks = width // BLOCK
    bx = np.arange(blocks)
    sequence = np.zeros((blocks, 33), dtype=np.int32)
    available = np.zeros((blocks, 33), dtype=bool)

    # left column, p[-1][0..7]
    left_ok = bx > 0
    left_column = np.zeros((blocks, 8), dtype=np.int32)
    left_column[1:] = luma[:, BLOCK - 1:width - 1:BLOCK].T
    for y in range(8):
        sequence[:, 15 - y] = left_column[:, y]
        available[:, 15 - y] = left_ok

    if above is not None and block_row > 0:
        line = np.asarray(above, dtype=np.int32)
        padded = np.concatenate([[0], line, np.zeros(BLOCK, dtype=np.int32)])
        for x in range(-1, 16):
            sequence[:, 17 + x] = padded[BLOCK * bx + x + 1]
        available[:, 16] = left_ok
        available[:, 17:25] = True
        available[:, 25:33] = (bx < blocks - 1)[:, None]

    return substitute_sequence(sequence, available)


def block_costs(luma, above, first_block_row, lanes):
    """Smallest SATD over the lanes for every block of a strip.

    luma is the strip (L x W), above the line above it or None, and
    first_block_row the frame block row of the strip's first.
    """
    lines, width = luma.shape
    costs = np.zeros((lines // BLOCK, width // BLOCK), dtype=np.int64)
    for row in range(lines // BLOCK):
        band = luma[BLOCK * row:BLOCK * row + BLOCK].astype(np.int32)
        line = luma[BLOCK * row - 1] if row > 0 else above
        left, top = block_neighbors(band, line, first_block_row + row)
        samples = band.reshape(BLOCK, width // BLOCK, BLOCK).transpose(1, 0, 2)
        best = None
        for mode in LANE_MODES[:lanes]:
            cost = satd(samples - predict(mode, left, top))
            best = cost if best is None else np.minimum(best, cost)
        costs[row] = best
    return costs


# =====================================================================
# Strip logic
# =====================================================================


def budget_offset(cost, previous_cost, gain, shift):
    delta = min(max(cost - previous_cost, DELTA_MIN), DELTA_MAX)
    product = delta * gain
    if shift > 0:
        product = (product + (1 << (shift - 1))) >> shift
    return min(max(product, OFFSET_MIN), OFFSET_MAX)


def refresh_flag(reference_valid, intra_sum, inter_sum, config):
    if not reference_valid:
        return 1
    return int(config.w_inter * inter_sum > config.w_intra * intra_sum + config.threshold)


# =====================================================================
# Records
# =====================================================================


def region_record(strip, region, reference_valid, intra_cost, sad, dx, dy):
    assert intra_cost < 1 << 21 and sad < 1 << 12
    assert -32 <= dx < 32 and -8 <= dy <= 8
    return (0b01 << 62
            | strip << 55
            | region << 48
            | reference_valid << 47
            | intra_cost << 26
            | sad << 14
            | (dx & 0x3F) << 8
            | (dy & 0x1F))


def strip_record(strip, frame, reference_valid, refresh, last, offset, intra_sum,
                 inter_sum, errors):
    assert intra_sum <= SUM_MAX and inter_sum <= SUM_MAX
    first = (0b10 << 62
             | strip << 55
             | (frame & 0xFF) << 47
             | reference_valid << 46
             | refresh << 45
             | last << 44
             | (offset & 0xFFFF) << 24
             | intra_sum)
    packet_errors, size_errors, framing_errors = errors
    second = (0b11 << 62
              | strip << 55
              | inter_sum << 12
              | packet_errors << 8
              | size_errors << 4
              | framing_errors)
    return first, second


# =====================================================================
# Stream processing
# =====================================================================


@dataclass
class Frame:
    config:    Config
    number:    int
    reference: object
    luma:      np.ndarray
    decimated: np.ndarray
    costs:     list


class Segment:
    """Block state between two resets."""

    def __init__(self, lanes):
        self.lanes = lanes
        self.shadow = Config()
        self.packet = []
        self.packet_errors = 0
        self.size_errors = 0
        self.framing_errors = 0
        self.records = []

    def config_beat(self, tlast, tdata):
        self.packet.append(tdata)
        if not tlast:
            return
        if len(self.packet) != 2:
            self.packet_errors += 1
        else:
            config = decode_packet(*self.packet)
            if config is None:
                self.size_errors += 1
            else:
                self.shadow = config
        self.packet = []

    def errors(self):
        return (min(self.packet_errors, COUNTER_MAX),
                min(self.size_errors, COUNTER_MAX),
                min(self.framing_errors, COUNTER_MAX))

    def run(self, tuser, tlast, tdata):
        config_positions = np.flatnonzero(tuser)
        luma_positions = np.flatnonzero(~tuser)
        next_config = 0

        def take_config(before):
            nonlocal next_config
            while next_config < len(config_positions) and config_positions[next_config] < before:
                position = config_positions[next_config]
                self.config_beat(bool(tlast[position]), int(tdata[position]))
                next_config += 1

        previous = None
        number = 0
        next_luma = 0
        while next_luma < len(luma_positions):
            take_config(luma_positions[next_luma])
            config = self.shadow
            reference_valid = (previous is not None
                               and previous.config.width == config.width
                               and previous.config.height == config.height)
            frame = Frame(config, number, previous if reference_valid else None,
                          np.zeros((config.height, config.width), dtype=np.uint8),
                          np.zeros((4 * config.strips, config.width // DECIMATION), dtype=np.int32),
                          [])

            for strip in range(config.strips):
                lines = config.strip_lines(strip)
                count = config.width * lines // 4
                if next_luma + count > len(luma_positions):
                    return self.records
                positions = luma_positions[next_luma:next_luma + count]
                next_luma += count
                take_config(positions[-1])
                flags = tlast[positions]
                self.framing_errors += int(np.count_nonzero(flags[:-1])) + (0 if flags[-1] else 1)
                self.strip(frame, strip, strip_from_beats(tdata[positions], config.width, lines))

            previous = frame
            number += 1
        return self.records

    def strip(self, frame, strip, luma):
        config = frame.config
        lines = luma.shape[0]
        top = STRIP_LINES * strip
        frame.luma[top:top + lines] = luma
        current = decimate_strip(luma)
        frame.decimated[4 * strip:4 * strip + 4] = current

        above = frame.luma[top - 1] if strip > 0 else None
        costs = block_costs(luma, above, 8 * strip, self.lanes)
        regions = config.width // REGION
        region_costs = costs.reshape(costs.shape[0], regions, 8).sum(axis=(0, 2))
        intra_sum = min(int(costs.sum()), SUM_MAX)
        frame.costs.append(intra_sum)

        reference = frame.reference
        valid = int(reference is not None)
        if valid:
            sad, dx, dy = search_strip(current, reference.decimated, strip)
        else:
            sad = dx = dy = np.zeros(regions, dtype=np.int64)
        inter_sum = min(int(sad.sum()), SUM_MAX)

        for region in range(regions):
            self.records.append((0, region_record(strip, region, valid, int(region_costs[region]),
                                                  int(sad[region]), int(dx[region]), int(dy[region]))))

        # A refreshed strip is coded intra on the intra budget, so it
        # carries no offset.
        refresh = refresh_flag(valid, intra_sum, inter_sum, config)
        if valid and not refresh:
            offset = budget_offset(intra_sum, reference.costs[strip], config.gain, config.shift)
        else:
            offset = 0
        last = int(strip == config.strips - 1)
        first, second = strip_record(strip, frame.number, valid, refresh, last, offset,
                                     intra_sum, inter_sum, self.errors())
        self.records.append((0, first))
        self.records.append((1, second))


def run_segment(beats, lanes):
    if not beats:
        return []
    tuser = np.array([beat[0] for beat in beats], dtype=bool)
    tlast = np.array([beat[1] for beat in beats], dtype=bool)
    tdata = np.array([beat[2] for beat in beats], dtype=np.uint64)
    return Segment(lanes).run(tuser, tlast, tdata)


def run(beats, lanes):
    """Result beats (tlast, tdata) for a beat stream of (tuser, tlast, tdata).

    RESET in the input stands for a reset and is copied to the output
    at the same point.
    """
    records = []
    segment = []
    for beat in beats:
        if beat == RESET:
            records.extend(run_segment(segment, lanes))
            records.append(RESET)
            segment = []
        else:
            segment.append(beat)
    records.extend(run_segment(segment, lanes))
    return records


# =====================================================================
# Case files
# =====================================================================

END_LINE = "F0000000000000000"
RESET_LINE = "E0000000000000000"


def write_input(path, beats):
    with open(path, "w") as stream:
        for beat in beats:
            if beat == RESET:
                stream.write(RESET_LINE + "\n")
            else:
                tuser, tlast, tdata = beat
                stream.write(f"{tuser << 1 | tlast:x}{tdata:016x}\n")
        stream.write(END_LINE + "\n")


def write_expected(path, records):
    with open(path, "w") as stream:
        for record in records:
            if record == RESET:
                stream.write(RESET_LINE + "\n")
            else:
                tlast, tdata = record
                stream.write(f"{tlast:x}{tdata:016x}\n")
        stream.write(END_LINE + "\n")


def read_lines(path):
    items = []
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if not line:
                continue
            if line[0] in "Ee":
                items.append(RESET)
            elif line[0] in "Ff":
                break
            else:
                items.append((int(line[0], 16), int(line[1:], 16)))
    return items


def read_input(path):
    return [item if item == RESET else (item[0] >> 1, item[0] & 1, item[1])
            for item in read_lines(path)]
