#!/usr/bin/env python3
import math
import os
import random
import sys
import traceback

# keep the source folder free of bytecode
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rvd_encoder as encoder
import rvd_model as model
from rvd_model import CMD_BEAT, CMD_READ, CMD_WAIT, CMD_WRITE, RING_WINDOW

JPEG_ZIGZAG = [0, 1, 8, 16, 9, 2, 3, 10, 17, 24, 32, 25, 18, 11, 4, 5, 12, 19, 26, 33, 40, 48, 41, 34, 27, 20,
               13, 6, 7, 14, 21, 28, 35, 42, 49, 56, 57, 50, 43, 36, 29, 22, 15, 23, 30, 37, 44, 51, 58, 59, 52,
               45, 38, 31, 39, 46, 53, 60, 61, 54, 47, 55, 62, 63]

SYMBOL_BITS = {0: 4, 1: 6, 2: 7, 3: 8, 4: 9, 5: 10, 6: 11, 7: 12, 8: 13, 9: 14, 10: 15, 11: 14, 12: 18,
               13: 26, 14: 48, 15: 42}

FLAT = [[1, 1, 1, 1] * 16, [1, 1, 1, 1] * 16]


def beats(packets):
    steps = []
    for packet in packets:
        steps.extend((CMD_BEAT, last, data) for data, last in packet)
    return steps


def frame_steps(cols, rows, phase, payloads, matrices=FLAT):
    steps = [(CMD_WRITE, 0, ((RING_WINDOW + model.OFFSET_GEOMETRY) << 32) | ((rows - 1) << 16) | (cols - 1)),
             (CMD_WRITE, 0, ((RING_WINDOW + model.OFFSET_BAYER) << 32) | phase)]
    for index, matrix in enumerate(matrices):
        for word in range(16):
            value = sum(matrix[4 * word + i] << (8 * i) for i in range(4))
            steps.append((CMD_WRITE, 0, ((RING_WINDOW + 0x100 + 0x40 * index + 4 * word) << 32) | value))
    steps.append((CMD_WRITE, 0, ((RING_WINDOW + model.OFFSET_CTRL) << 32) | 1))
    steps.append((CMD_BEAT, 1, 0))
    packets = []
    for n, payload in enumerate(payloads):
        c, r = n % cols, n // cols
        packets.append(encoder.packet_beats(payload, 1 if n == 0 else 0, 0, c, r))
    return steps + beats(packets)


def test_idct_constants():
    assert model.IDCT_C[0] == [1448] * 8
    assert model.IDCT_C[1][0] == 2009
    assert all(-2048 <= value < 2048 for row in model.IDCT_C for value in row)


def test_idct_dc_only():
    # a DC-only block is flat at 16 * DC / 8, the orthonormal DC gain with four fraction bits
    block = [0] * 64
    block[0] = 1024
    assert model.idct_block(block) == [[2048] * 8 for _ in range(8)]
    for dc in (-5000, -1, 0, 1, 7, 333, 32767):
        block[0] = dc
        samples = model.idct_block(block)
        assert len({value for row in samples for value in row}) == 1
        assert abs(samples[0][0] - min(65535, max(0, 2 * dc))) <= 1 + abs(dc) / 1000


def test_idct_single_cosine():
    # one AC coefficient gives the cosine basis function, to within the integer rounding
    for u, v in ((0, 1), (3, 0), (5, 7)):
        block = [0] * 64
        block[u * 8 + v] = 400
        samples = model.idct_block(block)
        for n in range(8):
            for m in range(8):
                cu = math.sqrt(1 / 8) if u == 0 else 0.5
                cv = math.sqrt(1 / 8) if v == 0 else 0.5
                expected = 16 * 400 * cu * cv * math.cos((2 * n + 1) * u * math.pi / 16) * \
                    math.cos((2 * m + 1) * v * math.pi / 16)
                assert abs(samples[n][m] - max(0.0, expected)) <= 1.5


def test_zigzag():
    assert model.ZIGZAG == JPEG_ZIGZAG


def test_symbol_lengths():
    for h, bits in SYMBOL_BITS.items():
        assert model.symbol_length(h) == bits
        symbol = (h, 0 if h <= 10 else 5, 0 if h == 0 else -1)
        value, length = encoder.symbol_bits(symbol, extension=0x3FFFFF)
        assert length == bits
        words = encoder.pack_symbols([symbol, (0, 0, 0)])
        reader = model.BitReader(words)
        kind, run, level = model.read_symbol(reader)
        assert reader.position == bits
        assert kind == ("eob" if h == 0 else "coef")
        if h:
            assert (run, level) == (symbol[1], -1)


def test_wide_level_saturates():
    words = encoder.pack_symbols([(15, 0, 1 << 20)] + [(0, 0, 0)] * 16)
    blocks, error = model.decode_symbols(words, 0, [[1] * 64, [1] * 64], 0)
    assert error is None
    assert blocks[0][0] == 32767
    words = encoder.pack_symbols([(13, 0, -300)] + [(0, 0, 0)] * 16)
    blocks, error = model.decode_symbols(words, 7, [[200] * 64, [200] * 64], 0)
    assert blocks[0][0] == -32768


def test_round_trip():
    rng = random.Random(3)
    tile = [[int(2000 + 900 * math.sin(x / 13.0) * math.cos(y / 5.0)) + rng.randint(-20, 20)
             for x in range(64)] for y in range(16)]
    for qshift, entry, bound in ((0, 1, 1.0), (1, 4, 6.0), (3, 8, 40.0)):
        matrices = [[entry] * 64, [entry] * 64]
        for every in (False, True):
            payload = encoder.encode_tile(tile, qshift, matrices, 0, every_coefficient=every)
            assert len(payload) <= 256
            decoded, error = model.decode_tile(payload, qshift, matrices, 0)
            assert error is None
            mean = sum(abs(decoded[y][x] / 16.0 - tile[y][x]) for y in range(16) for x in range(64)) / 1024
            assert mean <= bound, (qshift, entry, mean)


def test_every_coefficient_has_no_eob():
    levels = [0] * 64
    symbols = encoder.block_symbols(levels, every_coefficient=True)
    assert len(symbols) == 64
    assert all(h == 1 and run == 0 for h, run, _ in symbols)


def test_symbol_errors():
    matrices = [[1] * 64, [1] * 64]
    words = encoder.pack_symbols([(0, 0, 0)] + encoder.past63_symbols() + [(0, 0, 0)] * 14)
    blocks, error = model.decode_symbols(words, 0, matrices, 0)
    assert error == model.ERR_PAST63
    assert blocks[1][0] == 1 and not any(blocks[1][1:]) and not any(map(any, blocks[2:]))
    words = encoder.pack_symbols([(10, 0, 500), (0, 0, 0)])
    blocks, error = model.decode_symbols(words, 0, matrices, 0)
    assert error == model.ERR_PAST_END
    assert blocks[0][0] == 500
    blocks, error = model.decode_symbols([], 0, matrices, 0)
    assert error is None


def test_output_tile_shapes():
    for rows, shapes in ((1, [16]), (2, [15, 17]), (3, [15, 16, 17]), (4, [15, 16, 16, 17])):
        cols = 2
        output, registers = model.run(frame_steps(cols, rows, 0, [[]] * (cols * rows)))
        lengths = []
        count = 0
        for data, last, user in output:
            count += 1
            if last:
                lengths.append(count)
                count = 0
        assert lengths == [16 * shape for shape in shapes for _ in range(cols)], (rows, lengths)
        assert [index for index, beat in enumerate(output) if beat[2]] == [0]
        assert registers["TILES"] == cols * rows


def plane_name(x, y, phase):
    names = ["RGGB", "GRBG", "GBRG", "BGGR"][phase]
    return names[2 * (y & 1) + (x & 1)]


def reference_pixel(image, x, y, phase):
    height = len(image)
    width = len(image[0])

    def value(i, j):
        i = abs(i) if i < width else 2 * (width - 1) - i
        j = abs(j) if j < height else 2 * (height - 1) - j
        return image[j][i]

    centre = value(x, y)
    cross = (value(x - 1, y) + value(x + 1, y) + value(x, y - 1) + value(x, y + 1) + 2) // 4
    corner = (value(x - 1, y - 1) + value(x + 1, y - 1) + value(x - 1, y + 1) + value(x + 1, y + 1) + 2) // 4
    across = (value(x - 1, y) + value(x + 1, y) + 1) // 2
    down = (value(x, y - 1) + value(x, y + 1) + 1) // 2
    colour = plane_name(x, y, phase)
    if colour == "R":
        rgb = (centre, cross, corner)
    elif colour == "B":
        rgb = (corner, cross, centre)
    elif plane_name(x + 1, y, phase) == "R":
        rgb = (across, centre, down)
    else:
        rgb = (down, centre, across)
    return [min(1023, (channel + 32) // 64) for channel in rgb]


def test_mirror_at_edges():
    rng = random.Random(9)
    cols, rows = 2, 2
    image = [[rng.randrange(65536) for _ in range(64 * cols)] for _ in range(16 * rows)]
    tiles = {(c, r): [line[64 * c:64 * c + 64] for line in image[16 * r:16 * r + 16]]
             for c in range(cols) for r in range(rows)}
    for phase in range(4):
        for c in range(cols):
            for r in range(rows):
                output = model.output_tile(tiles, c, r, cols, rows, phase)
                frame_rows = model.output_rows(r, rows)
                for index, (data, _, _) in enumerate(output):
                    y = frame_rows[index // 16]
                    for i in range(4):
                        x = 64 * c + 4 * (index % 16) + i
                        pixel = (data >> (32 * i)) & 0xFFFFFFFF
                        got = [(pixel >> 20) & 1023, (pixel >> 10) & 1023, pixel & 1023]
                        assert pixel >> 30 == 0
                        assert got == reference_pixel(image, x, y, phase), (phase, x, y)


def test_green_planes():
    for phase in range(4):
        for plane in range(4):
            x, y = plane & 1, plane >> 1
            assert model.plane_is_green(plane, phase) == (plane_name(x, y, phase) == "G")


def test_dispatcher_rules():
    payload = encoder.pack_symbols([(10, 0, 300), (0, 0, 0)] * 16)
    good = [encoder.packet_beats(payload, 1 if n == 0 else 0, 0, n % 2, n // 2) for n in range(4)]
    bad_sync = encoder.packet_beats(payload, 0, 0, 0, 1, sync=0x1111)
    steps = frame_steps(2, 2, 0, [payload] * 0)
    steps += beats(good[:2] + [bad_sync] + good[3:])
    steps += [(CMD_WAIT, 0, 0)] + [(CMD_READ, 0, (RING_WINDOW + offset) << 32) for offset in (0x10, 0x1C, 0x20)]
    runner = model.Model()
    for step in steps:
        runner.step(*step)
    assert runner.reads == [0x101, 1, 1]
    assert runner.tile_log[2]["empty"]

    # a mid-frame sof ends the frame with empty tiles
    runner = model.Model()
    for step in frame_steps(2, 2, 0, []) + beats(good[:1] + good) + [(CMD_WAIT, 0, 0)]:
        runner.step(*step)
    assert [entry["empty"] for entry in runner.tile_log] == [False, True, True, True, False, False, False, False]
    assert runner.counters == {"tiles": 8, "frames": 2, "dropped": 1, "empty": 3}


def test_commit_inside_dropped_packet():
    payload = encoder.pack_symbols([(10, 0, 300), (0, 0, 0)] * 16)
    good = encoder.packet_beats(payload, 1, 0, 0, 0)
    bad_sync = encoder.packet_beats(payload, 1, 0, 0, 0, sync=0x1111)
    commit = (CMD_WRITE, 0, ((RING_WINDOW + model.OFFSET_CTRL) << 32) | 1)
    runner = model.Model()
    for step in frame_steps(1, 1, 0, []) + beats([good]) + [(CMD_WAIT, 0, 0)] + beats([bad_sync[:2]]) + [commit]:
        runner.step(*step)
    assert runner.pending is None
    assert runner.errors == 0 and runner.counters["dropped"] == 0

    # a packet that is decoded still takes no ring write
    runner = model.Model()
    for step in frame_steps(1, 1, 0, []) + beats([good[:2]]):
        runner.step(*step)
    try:
        runner.step(*commit)
    except model.ModelError:
        return
    raise AssertionError("ring write inside a decoded packet was taken")


def test_injected_errors():
    expected = {"bad_sync": (0x100, 0, 1), "length_over": (0x200, 0, 0), "tlast_early": (0x400, 0, 0),
                "tlast_late": (0x400, 0, 0), "position": (0x800, 0, 0), "past63": (0x1000, 0, 0),
                "past_end": (0x2000, 0, 0), "no_sof": (0, 4, 0)}
    symbols = [(10, 0, 300), (0, 0, 0)] * 16
    for error in encoder.ERRORS:
        fault = (0, 0) if error == "no_sof" else (1, 0)
        packets = [encoder.error_packet(symbols, error if (n % 2, n // 2) == fault else None, 0, n % 2, n // 2)
                   for n in range(4)]
        output, registers = model.run(frame_steps(2, 2, 0, []) + beats(packets))
        status, dropped, empty = expected[error]
        assert registers["STATUS"] == 1 | status, error
        assert registers["DROPPED"] == 1 + dropped, error
        assert registers["EMPTY"] == empty, error
        assert len(output) == (0 if error == "no_sof" else 16 * 64), error


def test_resets():
    payload = encoder.pack_symbols([(10, 0, 300), (0, 0, 0)] * 16)
    packet = encoder.packet_beats(payload, 1, 0, 0, 0)
    runner = model.Model()
    for step in frame_steps(1, 1, 2, []) + beats([packet]):
        runner.step(*step)
    runner.step(CMD_WRITE, 0, ((RING_WINDOW + model.OFFSET_BAYER) << 32) | 1)
    runner.ring_reset()
    assert runner.ring_read(RING_WINDOW + model.OFFSET_GEOMETRY) == model.GEOMETRY_RESET
    assert runner.active.bayer == 2
    runner.step(CMD_WRITE, 0, ((RING_WINDOW + model.OFFSET_GEOMETRY) << 32))
    runner.core_reset()
    assert runner.active.bayer == 0 and runner.active.cols() == 1 and runner.active.rows() == 1
    before = len(runner.beats)
    for step in beats([packet, packet]):
        runner.step(*step)
    assert len(runner.beats) - before == 256
    assert runner.counters == {"tiles": 1, "frames": 1, "dropped": 1, "empty": 0}


TESTS = [value for name, value in sorted(globals().items()) if name.startswith("test_")]


def main():
    failed = 0
    for test in TESTS:
        try:
            test()
            print("pass  %s" % test.__name__)
        except Exception:
            failed += 1
            print("FAIL  %s" % test.__name__)
            traceback.print_exc()
    print("%d of %d checks failed" % (failed, len(TESTS)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
