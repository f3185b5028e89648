#!/usr/bin/env python3
import argparse
import random
import sys
import time

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

# register addresses
CAPABILITY = 0x00
FRAME_SIZE = 0x04
REFRESH = 0x08
STRENGTH = 0x0C
CONTROL = 0x10
STATUS = 0x14
PERF_BLOCK = 0x18
PERF_PROPAGATE = 0x1C

FRAME_SIZE_RESET = 0x010E01E0
REFRESH_RESET = 0x00000000
STRENGTH_RESET = 0x00000020
VERSION = 1

# frame and search limits
WIDTH_MIN = 8
WIDTH_MAX = 480
HEIGHT_MIN = 8
HEIGHT_MAX = 272
RANGE_X = 32
RANGE_Y = 16
NO_CANDIDATE_COST = 8191

# propagation and output
WINDOW_FRAMES = 4
PROPAGATE_MAX = 65535
OFFSET_MIN = -32768
LOG_TABLE = (0, 22, 44, 63, 82, 100, 118, 134, 150, 165, 179, 193, 207, 220, 232, 244, 256)


def clamp_size(value, low, high):
    return min(max(value, low), high)


def blocks(pixels):
    return (pixels + 7) // 8


class FrameRecord:
    def __init__(self, width, height, refresh_enable, refresh_column, strength):
        self.width = width
        self.height = height
        self.refresh_enable = refresh_enable
        self.refresh_column = refresh_column
        self.strength = strength

    @property
    def width_blocks(self):
        return blocks(self.width)

    @property
    def height_blocks(self):
        return blocks(self.height)

    @property
    def block_count(self):
        return self.width_blocks * self.height_blocks


class WindowFrame:
    def __init__(self, record, store):
        self.record = record
        self.store = store
        self.propagate = [0] * record.block_count


def pad_frame(pixels, width, height):
    """Pad an H x W frame to multiples of 8 by repeating the last column, then the last row."""
    frame = np.asarray(pixels, dtype=np.int16)
    if frame.shape != (height, width):
        raise ValueError(f"frame is {frame.shape[1]}x{frame.shape[0]}, record says {width}x{height}")
    if frame.min() < 0 or frame.max() > 255:
        raise ValueError("pixel values must be 0 to 255")
    padded_width = 8 * blocks(width)
    padded_height = 8 * blocks(height)
    return np.pad(frame, ((0, padded_height - height), (0, padded_width - width)), mode="edge")


def frame_store_word(vx, vy, intra, inter):
    return ((vx & 0x7F) << 32) | ((vy & 0x3F) << 26) | ((intra & 0x1FFF) << 13) | (inter & 0x1FFF)


def propagate_amount(intra, inter, propagate):
    if inter >= intra:
        return 0
    return (intra + propagate) * (intra - inter) // intra


def output_word(index, offset):
    return ((index & 0x7FF) << 16) | (offset & 0xFFFF)


class LookaheadModel:
    def __init__(self, lanes: int = 4):
        if not 3 <= lanes <= 6:
            raise ValueError("lanes must be 3 to 6")
        self.lanes = lanes
        self.drained_frames = []
        self.register_reset()
        self.reset()

    # clk domain reset
    def reset(self):
        self.window = []
        self.previous_record = None
        self.frame_store = []

    # reg_clk domain reset
    def register_reset(self):
        self.frame_size = FRAME_SIZE_RESET
        self.refresh = REFRESH_RESET
        self.strength = STRENGTH_RESET

    def write_register(self, address: int, value: int):
        value &= 0xFFFFFFFF
        if address == FRAME_SIZE:
            self.frame_size = value & 0x01FF01FF
        elif address == REFRESH:
            self.refresh = value & 0x0000013F
        elif address == STRENGTH:
            self.strength = value & 0x000000FF
        elif address == CONTROL and value & 1:
            self.drained_frames = self.end_of_sequence()

    def read_register(self, address: int) -> int:
        if address == CAPABILITY:
            return (VERSION << 8) | self.lanes
        if address == FRAME_SIZE:
            return self.frame_size
        if address == REFRESH:
            return self.refresh
        if address == STRENGTH:
            return self.strength
        if address == STATUS:
            return len(self.window)
        return 0

    def frame(self, current, previous) -> list[list[int]]:
        record, refresh = self.snapshot()
        current_padded = pad_frame(current, record.width, record.height)
        previous_padded = pad_frame(previous, record.width, record.height)
        self.refresh = refresh

        # refresh clamp from the previous frame of the sequence
        clamp_column = None
        previous_record = self.previous_record
        if record.refresh_enable and previous_record is not None and previous_record.refresh_enable:
            clamp_column = previous_record.refresh_column

        store = []
        for by in range(record.height_blocks):
            for bx in range(record.width_blocks):
                clamp = clamp_column if clamp_column is not None and bx < record.refresh_column else None
                store.append(self.search_block(current_padded, previous_padded,
                                               record.width_blocks, record.height_blocks, bx, by, clamp))
        self.frame_store = [frame_store_word(*entry) for entry in store]
        self.previous_record = record
        self.window.append(WindowFrame(record, store))

        if len(self.window) == WINDOW_FRAMES:
            return [self.chain_and_stream()]
        return []

    def end_of_sequence(self) -> list[list[int]]:
        drained = []
        while self.window:
            drained.append(self.chain_and_stream())
        self.previous_record = None
        return drained

    def snapshot(self):
        width = clamp_size(self.frame_size & 0x1FF, WIDTH_MIN, WIDTH_MAX)
        height = clamp_size((self.frame_size >> 16) & 0x1FF, HEIGHT_MIN, HEIGHT_MAX)

        # the size is taken only with an empty window
        if self.window:
            width = self.window[0].record.width
            height = self.window[0].record.height

        column = self.refresh & 0x3F
        record = FrameRecord(width, height, bool(self.refresh & 0x100), column, self.strength & 0xFF)

        # advance the sweep, wrapping at the register width
        register_width = clamp_size(self.frame_size & 0x1FF, WIDTH_MIN, WIDTH_MAX)
        column = column + 1
        if column >= blocks(register_width):
            column = 0
        return record, (self.refresh & 0x100) | column

    def search_block(self, current_padded, previous_padded, width_blocks, height_blocks, bx, by, clamp) -> tuple[int, int, int, int]:
        """Return (vx, vy, intra, inter) of block (bx, by); clamp is the previous frame's refresh column, or None."""
        current = np.asarray(current_padded, dtype=np.int16)
        reference = np.asarray(previous_padded, dtype=np.int16)
        padded_width = 8 * width_blocks
        padded_height = 8 * height_blocks
        if current.shape != (padded_height, padded_width) or reference.shape != (padded_height, padded_width):
            raise ValueError("padded frames must be 8*height_blocks x 8*width_blocks")
        x0 = 8 * bx
        y0 = 8 * by
        intra = self.intra_cost(current, bx, by)

        # candidates inside the padded frame and the clamp
        dx_low = max(-RANGE_X, -x0)
        dx_high = min(RANGE_X, padded_width - 8 - x0)
        dy_low = max(-RANGE_Y, -y0)
        dy_high = min(RANGE_Y, padded_height - 8 - y0)
        if clamp is not None:
            dx_high = min(dx_high, 8 * (clamp - bx))
        if dx_high < dx_low or dy_high < dy_low:
            return 0, 0, intra, NO_CANDIDATE_COST

        # argmin keeps the first minimum in row-major order, so least dy then least dx
        block = current[y0:y0 + 8, x0:x0 + 8]
        region = reference[y0 + dy_low:y0 + dy_high + 8, x0 + dx_low:x0 + dx_high + 8]
        windows = sliding_window_view(region, (8, 8))
        sad = np.abs(windows - block).sum(axis=(2, 3), dtype=np.int32)
        row, column = divmod(int(np.argmin(sad)), sad.shape[1])
        return dx_low + column, dy_low + row, intra, int(sad[row, column]) >> 1

    @staticmethod
    def intra_cost(current, bx, by):
        x0 = 8 * bx
        y0 = 8 * by
        block = [[int(current[y0 + j][x0 + i]) for i in range(8)] for j in range(8)]
        top = [int(current[y0 - 1][x0 + i]) for i in range(8)] if by > 0 else None
        left = [int(current[y0 + j][x0 - 1]) for j in range(8)] if bx > 0 else None

        # dc value
        if top is not None and left is not None:
            dc = (sum(top) + sum(left) + 8) >> 4
        elif top is not None:
            dc = (sum(top) + 4) >> 3
        elif left is not None:
            dc = (sum(left) + 4) >> 3
        else:
            dc = 128

        costs = [sum(abs(block[j][i] - dc) for j in range(8) for i in range(8))]
        if top is not None:
            costs.append(sum(abs(block[j][i] - top[i]) for j in range(8) for i in range(8)))
        if left is not None:
            costs.append(sum(abs(block[j][i] - left[j]) for j in range(8) for i in range(8)))
        return max(1, min(costs) >> 1)

    @staticmethod
    def lg(value: int) -> int:
        if value < 1:
            raise ValueError("lg needs a value of at least 1")
        exponent = value.bit_length() - 1
        fraction = ((value << 16) >> exponent) & 0xFFFF
        index = fraction >> 12
        step = (fraction >> 4) & 0xFF
        return 256 * exponent + LOG_TABLE[index] + (((LOG_TABLE[index + 1] - LOG_TABLE[index]) * step) >> 8)

    def last_frame_store(self) -> list[int]:
        return list(self.frame_store)

    def chain_and_stream(self):
        for frame in self.window:
            assert not any(frame.propagate), "a chain must start from zero"
        for source in range(len(self.window) - 1, 0, -1):
            self.propagate_pass(self.window[source], self.window[source - 1])
        oldest = self.window.pop(0)
        return self.stream(oldest)

    @staticmethod
    def propagate_pass(source, reference):
        record = source.record
        width_blocks = reference.record.width_blocks
        height_blocks = reference.record.height_blocks
        for index, (vx, vy, intra, inter) in enumerate(source.store):
            propagate = source.propagate[index]
            source.propagate[index] = 0
            bx = index % record.width_blocks
            by = index // record.width_blocks

            # refresh column blocks pass nothing
            if record.refresh_enable and bx == record.refresh_column:
                continue
            amount = propagate_amount(intra, inter, propagate)
            if amount == 0:
                continue

            # bilinear split over four blocks
            x = 8 * bx + vx
            y = 8 * by + vy
            fx = x & 7
            fy = y & 7
            parts = ((0, 0, (8 - fx) * (8 - fy)), (1, 0, fx * (8 - fy)),
                     (0, 1, (8 - fx) * fy), (1, 1, fx * fy))
            for i, j, weight in parts:
                target_x = (x >> 3) + i
                target_y = (y >> 3) + j
                if not (0 <= target_x < width_blocks and 0 <= target_y < height_blocks):
                    continue
                part = (amount * weight) >> 6
                if part == 0:
                    continue
                target = target_y * width_blocks + target_x
                reference.propagate[target] = min(PROPAGATE_MAX, reference.propagate[target] + part)

    def stream(self, frame):
        words = []
        strength = frame.record.strength
        for index, (_, _, intra, _) in enumerate(frame.store):
            difference = self.lg(intra + frame.propagate[index]) - self.lg(intra)
            offset = max(OFFSET_MIN, -((strength * difference) >> 4))
            words.append(output_word(index, offset))
        return words


# self-test

def scalar_search(current, reference, width_blocks, height_blocks, bx, by, clamp):
    padded_width = 8 * width_blocks
    padded_height = 8 * height_blocks
    best = None
    vector = (0, 0)
    for dy in range(-RANGE_Y, RANGE_Y + 1):
        for dx in range(-RANGE_X, RANGE_X + 1):
            x = 8 * bx + dx
            y = 8 * by + dy
            if x < 0 or x + 7 > padded_width - 1 or y < 0 or y + 7 > padded_height - 1:
                continue
            if clamp is not None and dx > 8 * (clamp - bx):
                continue
            sad = 0
            for j in range(8):
                for i in range(8):
                    sad += abs(int(current[8 * by + j][8 * bx + i]) - int(reference[y + j][x + i]))
            if best is None or sad < best:
                best = sad
                vector = (dx, dy)
    if best is None:
        return vector[0], vector[1], NO_CANDIDATE_COST
    return vector[0], vector[1], best >> 1


def uniform(width, height, value):
    return [[value] * width for _ in range(height)]


def random_frame(generator, width, height):
    return [[generator.randrange(256) for _ in range(width)] for _ in range(height)]


def offset_of(word):
    offset = word & 0xFFFF
    return offset - 0x10000 if offset & 0x8000 else offset


def self_test():
    results = {"passed": 0, "failed": 0}
    try:
        run_checks(results)
    except Exception as error:
        results["failed"] += 1
        print(f"FAIL self-test stopped: {error!r}")
    print(f"{results['passed']} passed, {results['failed']} failed")
    return 1 if results["failed"] else 0


def run_checks(results):

    def check(name, actual, expected):
        if actual == expected:
            results["passed"] += 1
        else:
            results["failed"] += 1
            print(f"FAIL {name}: got {actual!r}, expected {expected!r}")

    generator = random.Random(1)
    lg = LookaheadModel.lg

    # logarithm
    check("lg table", list(LOG_TABLE), [round(256 * np.log2(1 + k / 16)) for k in range(17)])
    for value, expected in ((1, 0), (2, 256), (3, 406), (5, 594), (7, 719), (17, 1046), (33, 1291),
                            (1000, 2551), (1280, 2642), (1920, 2792), (2720, 2920), (2840, 2937),
                            (65536, 4096), (73726, 4139)):
        check(f"lg({value})", lg(value), expected)

    # divider width and saturation
    check("amount 17 bits", propagate_amount(4000, 0, 65535), 69535)
    check("amount zero when inter >= intra", propagate_amount(100, 100, 500), 0)
    source = WindowFrame(FrameRecord(8, 8, False, 0, 32), [(0, 0, 4000, 0)])
    reference = WindowFrame(FrameRecord(8, 8, False, 0, 32), [(0, 0, 1, 0)])
    source.propagate[0] = 65535
    LookaheadModel.propagate_pass(source, reference)
    check("propagate saturates", reference.propagate[0], PROPAGATE_MAX)
    check("source cleared", source.propagate[0], 0)

    # bilinear split, dropped targets and refresh column
    record = FrameRecord(32, 32, True, 3, 32)
    store = [(0, 0, 1, 1)] * 16
    store[5] = (3, -5, 1000, 360)
    store[0] = (-3, -3, 1000, 360)
    store[3] = (0, 0, 1000, 0)
    source = WindowFrame(record, store)
    reference = WindowFrame(record, [(0, 0, 1, 0)] * 16)
    LookaheadModel.propagate_pass(source, reference)
    expected = [0] * 16
    expected[0] = 250
    expected[1] = 250
    expected[2] = 150
    expected[5] = 150
    expected[6] = 90
    check("bilinear split", reference.propagate, expected)

    # output word and offset saturation
    model = LookaheadModel()
    frame = WindowFrame(FrameRecord(16, 8, False, 0, 255), [(0, 0, 1, 0), (0, 0, 1280, 0)])
    frame.propagate = [65535, 1560]
    words = model.stream(frame)
    check("offset saturates", words[0], output_word(0, -32768))
    check("output word", words[1], 0x0001EDA3)

    # padding
    pixels = [[16 * y + x for x in range(12)] for y in range(10)]
    padded = pad_frame(pixels, 12, 10)
    check("padded shape", padded.shape, (16, 16))
    check("padded columns", [int(padded[4][x]) for x in range(11, 16)], [75] * 5)
    check("padded rows", [int(padded[y][15]) for y in range(9, 16)], [155] * 7)
    check("padded corner", int(padded[15][13]), 155)
    check("padded row copy", padded[12].tolist(), padded[9].tolist())

    # tie order with a periodic reference
    tile = [[generator.randrange(256) for _ in range(8)] for _ in range(8)]
    periodic = [[tile[y % 8][x % 8] for x in range(64)] for y in range(48)]
    vx, vy, _, inter = model.search_block(periodic, periodic, 8, 6, 4, 3, None)
    check("tie periodic", (vx, vy, inter), (-32, -16, 0))
    vx, vy, _, inter = model.search_block(periodic, periodic, 8, 6, 0, 0, None)
    check("tie periodic corner", (vx, vy, inter), (0, 0, 0))
    flat = uniform(64, 48, 77)
    check("tie flat", model.search_block(flat, flat, 8, 6, 7, 5, None)[:2], (-32, -16))

    # tie order with two planted matches
    reference = np.array(random_frame(generator, 64, 48), dtype=np.int16)
    current = np.array(random_frame(generator, 64, 48), dtype=np.int16)
    x0, y0 = 24, 16
    patch = reference[y0 - 3:y0 + 5, x0 + 5:x0 + 13].copy()
    reference[y0 - 3:y0 + 5, x0 - 7:x0 + 1] = patch
    current[y0:y0 + 8, x0:x0 + 8] = patch
    check("tie same row", model.search_block(current, reference, 8, 6, 3, 2, None)[:2], (-7, -3))
    patch = reference[y0 + 2:y0 + 10, x0 - 9:x0 - 1].copy()
    reference[y0 - 4:y0 + 4, x0 + 9:x0 + 17] = patch
    current[y0:y0 + 8, x0:x0 + 8] = patch
    check("tie least dy", model.search_block(current, reference, 8, 6, 3, 2, None)[:2], (9, -4))

    # clamp
    reference = np.array(random_frame(generator, 64, 16), dtype=np.int16)
    current = np.array(random_frame(generator, 64, 16), dtype=np.int16)
    current[0:8, 8:16] = reference[0:8, 24:32]
    check("unclamped", model.search_block(current, reference, 8, 2, 1, 0, None)[:2], (16, 0))
    vx, vy, _, inter = model.search_block(current, reference, 8, 2, 1, 0, 2)
    check("clamped limit", vx <= 8, True)
    check("clamped scalar", (vx, vy, inter), scalar_search(current, reference, 8, 2, 1, 0, 2))
    check("clamp leaves nothing", model.search_block(current, reference, 8, 2, 7, 0, 2)[0:4:3],
          (0, NO_CANDIDATE_COST))
    check("clamp leaves nothing vy", model.search_block(current, reference, 8, 2, 7, 0, 2)[1], 0)

    # clamp through the sweep
    model = LookaheadModel()
    model.write_register(FRAME_SIZE, (16 << 16) | 32)
    model.write_register(REFRESH, 0x100)
    first = random_frame(generator, 32, 16)
    shifted = [row[:1] * 4 + row[:-4] for row in first]
    model.frame(first, first)
    check("sweep advanced", model.read_register(REFRESH), 0x101)
    model.frame(first, shifted)
    check("clamp applied to bx < C", (model.last_frame_store()[0] >> 32) & 0x7F, 0)
    check("no clamp at bx = C", (model.last_frame_store()[1] >> 32) & 0x7F, 4)
    model.write_register(REFRESH, 0x100)
    model.frame(first, first)
    model.end_of_sequence()
    model.write_register(REFRESH, 0x101)
    model.frame(first, shifted)
    check("clamp forgotten at end of sequence", (model.last_frame_store()[0] >> 32) & 0x7F, 4)
    model.write_register(REFRESH, 0x100)
    model.frame(first, first)
    model.reset()
    model.write_register(REFRESH, 0x101)
    model.frame(first, shifted)
    check("clamp forgotten at reset", (model.last_frame_store()[0] >> 32) & 0x7F, 4)

    # intra availability
    pixels = uniform(16, 16, 100)
    for y in range(8, 16):
        for x in range(8):
            pixels[y][x] = 60
        for x in range(8, 16):
            pixels[y][x] = 120
    padded = pad_frame(pixels, 16, 16)
    check("intra neither", LookaheadModel.intra_cost(padded, 0, 0), 896)
    check("intra left floor", LookaheadModel.intra_cost(padded, 1, 0), 1)
    check("intra top", LookaheadModel.intra_cost(padded, 0, 1), 1280)
    check("intra both", LookaheadModel.intra_cost(padded, 1, 1), 640)
    pixels[7] = [100, 101, 102, 103, 104, 105, 106, 107] + [100] * 8
    padded = pad_frame(pixels, 16, 16)
    check("intra dc rounding", LookaheadModel.intra_cost(padded, 0, 1), 1392)

    # numpy search against the scalar search
    for width, height, clamp in ((24, 16, None), (40, 24, 3), (16, 8, None), (72, 40, None)):
        current = pad_frame(random_frame(generator, width, height), width, height)
        reference = pad_frame(random_frame(generator, width, height), width, height)
        reference[:, :] = np.roll(current, (2, -3), axis=(0, 1)) ^ (reference & 3)
        mismatches = 0
        for by in range(blocks(height)):
            for bx in range(blocks(width)):
                vx, vy, _, inter = model.search_block(current, reference, blocks(width), blocks(height), bx, by, clamp)
                if (vx, vy, inter) != scalar_search(current, reference, blocks(width), blocks(height), bx, by, clamp):
                    mismatches += 1
        check(f"scalar agreement {width}x{height}", mismatches, 0)

    # full 4-frame window of single blocks
    model = LookaheadModel()
    model.write_register(FRAME_SIZE, (8 << 16) | 8)
    outputs = []
    for previous_value in (0, 158, 148, 138):
        outputs.append(model.frame(uniform(8, 8, 168), uniform(8, 8, previous_value)))
        check("frame store intra", (model.last_frame_store()[0] >> 13) & 0x1FFF, 1280)
    check("window outputs", [len(output) for output in outputs], [0, 0, 0, 1])
    check("window offset", outputs[3], [[0x0000FDB2]])
    check("window frames left", model.read_register(STATUS), 3)

    # drains of 1, 3 and 6 frames
    for count, expected_outputs, expected_drain in ((1, [0], [[0]]), (3, [0, 0, 0], [[0xFDD4], [0xFED4], [0]]),
                                                    (6, [0, 0, 0, 1, 1, 1], None)):
        model = LookaheadModel()
        model.write_register(FRAME_SIZE, (8 << 16) | 8)
        produced = []
        for index in range(count):
            previous_value = (168, 158, 148, 168, 158, 148)[index]
            produced.append(len(model.frame(uniform(8, 8, 168), uniform(8, 8, previous_value))))
        check(f"drain {count} outputs", produced, expected_outputs)
        drained = model.end_of_sequence()
        check(f"drain {count} frames", len(drained), min(count, 3))
        if expected_drain is not None:
            check(f"drain {count} words", drained, expected_drain)
        check(f"drain {count} empty", model.read_register(STATUS), 0)

    # drain through CONTROL with a multi-block window
    model = LookaheadModel()
    model.write_register(FRAME_SIZE, (24 << 16) | 40)
    sequence = [random_frame(generator, 40, 24)]
    for _ in range(5):
        sequence.append([row[1:] + row[:1] for row in sequence[-1][1:] + sequence[-1][:1]])
    produced = []
    for index in range(1, 6):
        produced.extend(model.frame(sequence[index], sequence[index - 1]))
    model.write_register(CONTROL, 1)
    produced.extend(model.drained_frames)
    check("control drain count", len(produced), 5)
    check("control drain indices", all([word >> 16 for word in frame] == list(range(15)) for frame in produced), True)
    check("control drain last frame", [offset_of(word) for word in produced[-1]], [0] * 15)

    # registers
    model = LookaheadModel(lanes=5)
    check("capability", model.read_register(CAPABILITY), 0x105)
    check("frame size reset", model.read_register(FRAME_SIZE), 0x010E01E0)
    check("strength reset", model.read_register(STRENGTH), 0x20)
    model.write_register(FRAME_SIZE, 0xFFFFFFFF)
    model.write_register(REFRESH, 0xFFFFFFFF)
    model.write_register(STRENGTH, 0xFFFFFFFF)
    check("register masks", [model.read_register(address) for address in (FRAME_SIZE, REFRESH, STRENGTH, CONTROL)],
          [0x01FF01FF, 0x13F, 0xFF, 0])
    model.register_reset()
    check("register reset", [model.read_register(address) for address in (FRAME_SIZE, REFRESH, STRENGTH)],
          [0x010E01E0, 0, 0x20])

    # size rule and sweep wrap
    model = LookaheadModel()
    model.write_register(FRAME_SIZE, (4 << 16) | 20)
    model.write_register(REFRESH, 0x101)
    model.frame(uniform(20, 8, 9), uniform(20, 8, 9))
    check("size clamped", len(model.last_frame_store()), 3)
    check("sweep wraps", model.read_register(REFRESH), 0x102)
    model.frame(uniform(20, 8, 9), uniform(20, 8, 9))
    check("sweep wrapped", model.read_register(REFRESH), 0x100)
    model.write_register(FRAME_SIZE, (300 << 16) | 500)
    model.write_register(REFRESH, 0x102)
    model.frame(uniform(20, 8, 9), uniform(20, 8, 9))
    check("size kept with frames in window", len(model.last_frame_store()), 3)
    check("sweep at register width", model.read_register(REFRESH), 0x103)
    model.end_of_sequence()
    model.write_register(FRAME_SIZE, (8 << 16) | 480)
    model.frame(uniform(480, 8, 9), uniform(480, 8, 9))
    check("size taken after drain", len(model.last_frame_store()), 60)

    # strength from the frame's own record
    model = LookaheadModel()
    model.write_register(FRAME_SIZE, (8 << 16) | 8)
    model.write_register(STRENGTH, 16)
    model.frame(uniform(8, 8, 168), uniform(8, 8, 168))
    model.write_register(STRENGTH, 0)
    model.frame(uniform(8, 8, 168), uniform(8, 8, 158))
    drained = model.end_of_sequence()
    check("own strength", drained, [[output_word(0, -((16 * (lg(2240) - lg(1280))) >> 4))], [0]])

    # speed
    model = LookaheadModel()
    model.write_register(FRAME_SIZE, (48 << 16) | 64)
    current = random_frame(generator, 64, 48)
    start = time.perf_counter()
    model.frame(current, [row[2:] + row[:2] for row in current])
    elapsed = time.perf_counter() - start
    check("64x48 under a second", elapsed < 1.0, True)


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        sys.exit(self_test())
    parser.print_help()
